# LAYOUT TOOL
# The layout scripts keep to OpenROAD's commands. What the router offers beyond
# them comes in through this hook file, which every layout stage sources.
PNR_HOOKS = tools/pnr_hooks.tcl
export FLOW_HOOKS = $(PNR_HOOKS)
