# Repair on the routed database, in the finish stage and in the B stepping's ECO, keeps the cells of
# the start where they stand and their logic as it is. These options stop the layout tool's timing
# repair from moving cells and from rebuilding logic cones.
export ECO_REPAIR_ARGS = -skip_cell_moves -skip_remap
