include = ["signoff/ftdmx_b.limits.toml", "signoff/ftdmx_b_sources.toml"]
design = "design.json"

# rev B: rev A's netlist with its scan chains, laid out again in the shorter outline
[vars]
layout = "build/ftdmx/tiles_B"
final = "eco"

[files]
synth = "build/ftdmx/synth/ftdmx.v"
def = "$layout/$final.def"
gds = "$layout/final.gds"

# Only sizes and buffers may differ from rev A's netlist after scan, which rev B starts from.
[frozen]
start = "build/ftdmx/tiles_A/scan.v"
keep = ["logic"]
reason = "rev B is the frozen rev A netlist placed and routed again"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# run-time copies of the kit's views with antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ftdmx/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/ftdmx/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM views limit input slew to 0.04 ns, which no cell meets; release 1.2's flow reads copies without that limit, so these pins are held to the SDC's 1.5 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-register synchronizer"

[[mutants.keep]]
module = "ftdmx_clock_gate"
reason = "a wrapper of the kit's clock-gate cell, simulated as the cell"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers and table entries are whole words, and the interface ignores address bits 1:0"
