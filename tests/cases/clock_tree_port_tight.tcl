# ----------------------------------------------------------------------------
# clock_tree_port_tight.tcl : port group limits that no tree meets
# ----------------------------------------------------------------------------

# Planted case of the clock-tree check: the port register group held to 1 ps of its reference
set port_group_offset 1.0
set port_group_spread 1.0
