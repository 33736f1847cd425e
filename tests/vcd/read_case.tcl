# Reads the dump VCD_CASE_DUMP for the two-buffer netlist of tests/cases/vcd_hash_id.v, as the power estimate reads a
# dump, and prints the annotation.
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $::env(PROJECT_DIR)/tests/cases/vcd_hash_id.v
link_design vcd_hash_id
create_clock -name case_clock -period 2 [get_ports a]
read_vcd -scope bench/dut $::env(VCD_CASE_DUMP)
report_activity_annotation
