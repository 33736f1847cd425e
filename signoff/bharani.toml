include = "signoff/bharani.limits.toml"
design = "design.json"
# A flat block of about 150,000 cells: every tool gets four times its default time.
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/bharani/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/bharani/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/bharani/eco/6_final.gds"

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

# BIST must see a port-B fault that the March C- on port A cannot reach
[[fault]]
patch = "tests/faults/obuf_port_b_stuck.patch"
fails = "bench:run/test=bist"

# CROSSINGS
# Handshake requests, acknowledgements and the domain-export levels, each into its own two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_fab.req", "u_bridge_sym.ack", "u_clock_control.bist_ack_sym", "u_clock_control.bist_req_q",
        "u_clock_control.dec_export_dec", "u_clock_control.fab_export_fab", "u_clock_control.sym_export_sym",
        "u_commit_fab.commit_req", "u_commit_sym.cfg_request", "u_commit_sym.commit_ack", "u_irq.report_ack",
        "u_irq.report_req", "u_mbist.u_request.ack", "u_mbist.u_request.request", "u_mbist.u_result.ack",
        "u_mbist.u_result.request", "u_obuf.g_stream[*].u_stream.u_reader.restart_ack",
        "u_obuf.g_stream[*].u_stream.u_reader.taken", "u_obuf.g_stream[*].u_stream.u_writer.full",
        "u_obuf.g_stream[*].u_stream.u_writer.restart_req"]
reason = "four-phase handshake signals and reset-export levels, held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["rst_sym_n", "rst_dec_n", "rst_fab_n"]
modes = ["func"]
reason = "each domain's reset pin asserts at once and is released through its own two-flop synchronizer"

# Words held by the sending side until the synchronized request or acknowledgement tells the receiver to take them.
# They have no reset, so a reset of the sending side cannot clear them while the receiver still sees the qualifier.
[[crossing]]
scheme = "qualified"
from = ["u_bridge_fab.req_addr", "u_bridge_fab.req_wdata", "u_bridge_fab.req_write", "u_bridge_sym.ack_rdata",
        "u_bridge_sym.ack_error", "u_mbist.fail", "u_mbist.u_request.dst_data", "u_mbist.u_result.dst_data",
        "u_obuf.g_stream[*].u_stream.u_writer.last"]
reason = "bus request and response words, BIST requests and results, and the last-word flag of a handed-over bank, none of them cleared by a reset"

# The report words have no reset either. A symbol reset of a few ns can cut a request short while the fabric side
# still takes the words, so the first report after the reset leaves only when the symbol reset export has ended, by
# which time that answer is over.
[[crossing]]
scheme = "qualified"
from = ["u_irq.report_events", "u_irq.report_lock"]
reason = "interrupt and lock reports, held from the send to the acknowledge; after a symbol reset the next send waits for the reset export to end"

# The configuration is held with the commit request. A fabric reset clears it together with the request, and the
# symbol side makes its copy active only after 4 clk_sym cycles with the request still seen and the fabric reset
# export clear, so a copy that met the reset is discarded.
[[crossing]]
scheme = "qualified"
from = ["u_regfile.cfg", "u_regfile.lms_en", "u_regfile.lock_thr", "u_regfile.loop_en", "u_regfile.loop_gain",
        "u_regfile.mu", "u_regfile.qam0", "u_regfile.qam1", "u_regfile.stream_en", "u_commit_fab.restart"]
reason = "the configuration copy, taken on the synchronized commit request and discarded when a fabric reset meets it"

# scan_out carries a chain's last flop and is read only in shift mode, where every chain runs on the scan clock.
[[crossing]]
scheme = "other"
from = ["u_*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "scan_out has no functional receiver; the tester reads it only in shift mode"

# AHB-Lite HTRANS[0] tells SEQ from NONSEQ. The slave serves every single transfer alike and needs only HTRANS[1].
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ and NONSEQ alike, so only HTRANS[1] is read"

# Over 10,000 cells the kit's extra DRC rules are left out, as a release run does: on this die two of their tiles had
# not finished after two hours (run r13). The main rules run in full.
[decks]
extra_rules = false

# POWER AND IR AT FULL LOAD
# Power, and the static drop taken at it, come from the full-load window of the workload run: lines 1800 to 2800 of
# its second capture block, with both streams at 1024-QAM and adaptation, capture and tracing running. It is the
# window of make power's full-load figure, which the gate-level run reaches at these times. At that power the
# specification's 2% drop at 1.25 times full load is the locked 1.6%.
[power]
workload = "test=workload"
from_ns = 20589.2
to_ns = 30113.2
