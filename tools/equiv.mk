EQUIV_RUN = tools/equiv.sh

# The scan outputs carry the chains in the netlist and are tied low in the RTL, so they come off
# both sides, and scan_en is held low.
EQUIV_REMOVED_PORTS = scan_out
EQUIV_HOLD = scan_en=0

# A proof of the whole block takes under a minute on 8 threads. A search that finds no relation
# runs to the budget and ends with exit 2, so the budget is kept short for CI.
EQUIV_BUDGET_S = 600
