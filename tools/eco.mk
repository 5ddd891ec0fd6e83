# Repair on the routed database, in the finish stage and in the B stepping's ECO, keeps the cells of
# the start where they stand and their logic as it is. These options stop the layout tool's timing
# repair from moving cells and from rebuilding logic cones.
export ECO_REPAIR_ARGS = -skip_cell_moves -skip_remap

# In the B stepping's rounds hold is repaired only at ends that miss the margin. By default the
# layout tool also pads ends that meet it narrowly, which took 111 buffers on the A database.
export ECO_HOLD_ARGS = -hold_missed_only
