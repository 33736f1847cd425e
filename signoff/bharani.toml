include = "signoff/bharani.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/bharani/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bharani/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bharani/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops at the floorplan and the chains are stitched after global placement; the RTL wires scan_out to scan_in"

# The locked antenna entry is named ant_*, which matches ant_valid and ant_pilot but not the sample buses
# ant0_i, ant0_q, ant1_i and ant1_q. The requirements give every antenna input the same 4.3 ns, so the buses get it here.
[[timing.port]]
name = ["ant0_*", "ant1_*"]
modes = ["func"]
input_ns = [0.0, 4.3]

# BIST must see a port-B fault that the March C- on port A cannot reach
[[fault]]
patch = "tests/faults/obuf_port_b_stuck.patch"
fails = "bench:run/test=bist"
