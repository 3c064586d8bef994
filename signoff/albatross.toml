# Albatross-FMR, flat block on sky130hd
include = "signoff/albatross.limits.toml"
design = "design.json"

# core_clk and axil_clk come from one divider, edge-aligned
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/albatross/synth.v"
def = "build/albatross/final.def"
gds = "build/albatross/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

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
