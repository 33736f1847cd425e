# Loads the database that CLOCK_FALLBACK_ODB names in the flow variant of the run and runs the check of
# flow/clock_fallback.tcl: no clock buffer may serve only gates that stop in fallback. The final database must pass;
# the clock-tree stage's database, which still holds the tree builder's buffers and the padding in front of stream 1's
# gates that the ECO stage takes out, must fail.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_FALLBACK_ODB) $::env(CLOCK_FALLBACK_SDC)
source $::env(PROJECT_DIR)/flow/clock_tree.tcl
source $::env(PROJECT_DIR)/flow/clock_fallback.tcl
::clock_fallback_check
