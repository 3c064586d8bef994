# Albatross-FMR release 4.0, what both speed grades of the compact
# derivative share: one netlist, layout and GDS of its own, built from the
# revision 0x02 RTL

# core_clk and axil_clk come from one divider, edge-aligned
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/albatross_c/synth.v"
def = "build/albatross_c/final.def"
gds = "build/albatross_c/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# run-time copy of the kit LEF with antenna gate areas on the input pins
lef = "build/albatross_c/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["u_mem_*/u_macro/addr0*", "u_mem_*/u_macro/addr1*", "u_mem_*/u_macro/wmask0*"]
reason = "the macro's Liberty limits these pins to 0.04 ns of transition, which no sky130hd cell meets at the slow corner; each pin has a strong driver placed at the pin, and the SDC sets the limit that holds them"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n"]
reason = "asynchronous reset ports, each taken through a two-flop synchronizer in its own domain"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[1]", "s_axil_awaddr[0]", "s_axil_araddr[1]", "s_axil_araddr[0]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]", "s_axil_wstrb[2]"]
reason = "registers are 32-bit aligned and none is wider than 16 bits, so the byte offset and the upper half of the write data are not used"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from core_clk to axil_clk registers; it feeds only a scan flop's scan data input, which scan_en at 0 leaves unread"

# hand-off views of the derivative
[[rebuilt]]
committed = "views/c/albatross.lef"
built = "build/albatross_c/handoff/albatross.lef"

[[rebuilt]]
committed = "views/c/albatross.*.lib"
built = "build/albatross_c/handoff/albatross.*.lib"

# The revision 0x02 RTL with release 3.0's sequencer planted back: the
# bench's pairing run fails on it. The fault patch applies to the copy of
# the RTL in the build folder, so make writes the copies with it.
[[fault]]
name = "pairing_base_sequencer"
build = "make m1-sources M1_RTL_FAULT=tests/faults/pairing_base_sequencer.patch"
fails = "bench"
