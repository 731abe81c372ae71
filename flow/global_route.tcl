# Select padding, for the legalization after repair
source $::env(SELECT_PADDING_TCL)

# Global route layer adjustments

# M6 already loses a third of its tracks to the via stacks of the M9 straps,
# where the other layers lose about a quarter, so it gets a smaller reserve on
# top of that than the platform's 25%.
set_global_routing_layer_adjustment M6 0.10

# Repair after global routing sees the shift mode too.
set ::clock_tree_built 1
source $::env(SHIFT_MODE_TCL)
