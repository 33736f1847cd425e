source $::env(PROJECT_DIR)/flow/clock_tree.tcl
::clock_tree_prepare
