include = ["signoff/ftdmx.limits.toml", "signoff/ftdmx_sources.toml", "signoff/ftdmx_eco_frozen.toml"]
# the patched RTL, model and bench (eco/eco.mk writes the copies)
design = "build/ftdmx/eco_src/design.json"

# Rev A of release 1.2 with the functional ECO of eco/README.rst (a 17th output FIFO entry and
# 17 output credits), made on the routed database of release 1.2
[vars]
layout = "build/ftdmx/eco_A"
final = "eco"

[files]
synth = "build/ftdmx/eco_synth/ftdmx.v"
def = "$layout/$final.def"
gds = "$layout/final.gds"

# the ECO's own bounds, set from its estimate before the layout (eco/README.rst); the limits
# already bound frame_lane_cycles at 18,800, so the ECO's tighter bound has a name of its own
[[goal]]
figure = "eco_frame_lane_cycles"
value = "bench_frame_cycles * bench_lanes"
max = 18540

[[goal]]
figure = "cells_added"
max = 2500

[[goal]]
figure = "nets_rerouted"
max = 6000

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Run-time copies of the kit's views: LEF with antenna gate areas on the inputs, and the
# typical Liberty with 0.5 ns in place of the 0.04 ns slew limit on the address and mask pins,
# which no cell meets. The layout is repaired to the same copies (eco/eco.mk).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ftdmx/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/ftdmx/views_pin_slew/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/ftdmx/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/ftdmx/views_pin_slew/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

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
