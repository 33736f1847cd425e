"""Simulation copies of the kit's standard-cell models, written outside the repository at run time."""

import os
import re
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_DIR = KIT / "sg13g2_stdcell" / "verilog"
SRAM_DIR = KIT / "sg13g2_sram" / "verilog"


def _drive_delayed(module):
    names = sorted(set(re.findall(r"\bdelayed_(\w+)", module.group(0))))
    assigns = "".join(f"  assign delayed_{name} = {name};\n" for name in names)
    return module.group(0).replace("endmodule", assigns + "endmodule")


# TWO-STATE PRIMITIVES
# Verilator builds the kit's table primitives into slow generic code, and with them cannot see that a scan
# flop set to shift ignores its D cone. These modules have the same function for 0 and 1.
# Verilator takes the last value of an edge trigger from the net's random start value, so a reset that settles
# asserted at time 0 may give no edge, and a flop behind a closed clock gate would keep its start value. Each flop
# therefore also applies a held reset or set at the rise of started, the first evaluation after time 0 settles.
TWO_STATE = """
package ihp_two_state;
  bit started = 1'b0;
endpackage
module ihp_mux2_2s (output z, input a, b, s);
  assign z = s ? b : a;
endmodule
module ihp_mux4_2s (output z, input a, b, c, d, s0, s1);
  assign z = s1 ? (s0 ? d : c) : (s0 ? b : a);
endmodule
// verilator lint_off MULTIDRIVEN
module ihp_dff_r_2s (output reg q, input v, clk, d, r, xcr);
  initial ihp_two_state::started = 1'b1;
  always @(posedge ihp_two_state::started) if (r) q <= 1'b0;
  always @(posedge clk or posedge r) q <= r ? 1'b0 : d;
endmodule
module ihp_dff_sr_1_2s (output reg q, input v, clk, d, s, r, xcr);
  initial ihp_two_state::started = 1'b1;
  always @(posedge ihp_two_state::started) if (s) q <= 1'b1; else if (r) q <= 1'b0;
  always @(posedge clk or posedge s or posedge r) q <= s ? 1'b1 : r ? 1'b0 : d;
  always @(negedge s) if (r) q <= 1'b0;      // set released under a held reset
endmodule
// verilator lint_on MULTIDRIVEN
module ihp_latch_2s (output reg q, input v, clk, d);
  always_latch if (clk) q = d;
endmodule
module ihp_latch_r_2s (output reg q, input v, clk, d, r);
  always_latch if (r) q = 1'b0; else if (clk) q = d;
endmodule
"""


def _name_primitives(module):
    count = iter(range(1000))
    return re.sub(r"^(\s*)(ihp_\w+)\s*\(", lambda m: f"{m.group(1)}{m.group(2)}_2s u_primitive{next(count)} (",
                  module.group(0), flags=re.M)


def write_cells(folder, two_state=False):
    """Write the kit's cells without their specify blocks and return the files to compile.

    The kit's models take every input through the delayed_ nets of $setuphold, which neither Icarus nor
    Verilator drives once the specify block is dropped, so each such net is tied to its pin.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    source = (CELL_DIR / "sg13g2_stdcell.v").read_text()
    source = re.sub(r"\bspecify\b.*?\bendspecify\b", "", source, flags=re.S)
    source = re.sub(r"\bmodule\b.*?\bendmodule\b", _drive_delayed, source, flags=re.S)
    if two_state:
        source = re.sub(r"\bmodule\b.*?\bendmodule\b", _name_primitives, source, flags=re.S)
        primitives = folder / "primitives_2s.v"
        primitives.write_text("`timescale 1ns/10ps\n" + TWO_STATE.lstrip())
    else:
        primitives = CELL_DIR / "sg13g2_udp.v"
    cells = folder / "sg13g2_stdcell_sim.v"
    cells.write_text(source)
    return [primitives, cells]


def sram_files(macros):
    """The kit's models of the named macros with the behavioural cores they use (compile with FUNCTIONAL)."""
    files = []
    for macro in macros:
        files.append(SRAM_DIR / f"{macro}.v")
    if any("_1P_" in macro for macro in macros):
        files.append(SRAM_DIR / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in macro for macro in macros):
        files.append(SRAM_DIR / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    for path in files:
        if not path.is_file():
            raise FileNotFoundError(path)
    return files
