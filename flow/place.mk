# placement, clock tree and routing settings

# placement
PLACE_DENSITY = 0.62
PLACE_ROUTABILITY = 1
# The flow's estimates and extraction read up to 1.2 ns more setup slack on the lanes than
# sign-off's extraction, so the layout stages repair setup to a margin of 0.6 ns.
SETUP_MARGIN = 0.6
REGION_DENSITY_MAX = 65
REGION_AREA_MIN = 20000

# global-route capacity adjustments on met1 to met4, for the congestion check at placement
ROUTE_ADJUSTMENT = 0.45 0.35 0.1 0.1

# A site of padding at each side of the cells whose NPC shapes break npc.2 beside some
# neighbours (conb_1 by the kit's notes, and2_0 in the first sign-off run).
PADDED_CELLS = sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0

# Rev B starts from rev A's placement: each cell at its rev A location, moved with the upper
# row where it lies north of the passage, then incremental placement (flow/seed_place.tcl).
# Not a member of PLACE_SETTINGS, so that it reaches only rev B's stamp (by SEED_DEF).
PLACE_SEED_B = 1

# Cells spread by incremental global placement after the seed, every other cell held (name
# patterns; rev B after the output FIFO ECO names the patch's cells, eco/eco.mk). Empty for
# release 1.2.
SEED_SPREAD =
export SEED_SPREAD

# Placement regions (names) in which a cell that no group holds, and that lies in one when it is
# legalized, joins the region's group (flow/lib.tcl), so that buffers put under the SRAM pins
# that face the sequencer's region stay there. Empty for release 1.2; the layouts after the ECO
# name the sequencer's region (eco/eco.mk). Stamped only where it is set, as SEED_SPREAD is.
REGION_JOIN =
export REGION_JOIN

# SRAM registers held beside their pins: read (the read registers), or read write (the
# write-data and mask registers too). With port 0 facing the core edges, write registers left
# to the placer stood on the far side of their bank, and their nets ran round it
# (runs/area_recovery.rst).
PIN_REGISTERS = read

PLACE_SETTINGS = PIN_REGISTERS PLACE_DENSITY PLACE_ROUTABILITY SETUP_MARGIN REGION_DENSITY_MAX REGION_AREA_MIN ROUTE_ADJUSTMENT PADDED_CELLS
export $(PLACE_SETTINGS)

# clock tree and repair at both corners, with a hold margin at each
CORNERS = slow fast
HOLD_MARGIN = 0.05

# delay cell for the cfg_clk root, and the buffer that drives each SRAM clock pin
CLOCK_BALANCE_CELL = sky130_fd_sc_hd__clkdlybuf4s25_1
SRAM_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_4

# Rev B's clock tree takes the buffer and inverter families that the tree builder picks for
# rev A. Left to itself on rev B's seeded placement, it kept to the clkbuf family alone,
# which made the tree 1 ns later with 0.8 ns of skew (runs/signoff_revb.rst). The layouts at
# 28% gave rev A the same list and leaves (CLOCK_TREE_REVS = A B).
CLOCK_TREE_REVS = B
CLOCK_TREE_LIST = $(foreach cell,clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 clkinv_1 clkinv_2 clkinv_4 clkinv_8 clkinv_16 \
	inv_1 inv_2 inv_4 inv_6 inv_8 inv_12 inv_16 buf_1 buf_2 buf_4 buf_6 buf_8 buf_12 buf_16 bufinv_8 bufinv_16 bufbuf_8,sky130_fd_sc_hd__$(cell))
CLOCK_TREE_CELLS = $(if $(filter $(REV),$(CLOCK_TREE_REVS)),$(CLOCK_TREE_LIST))

# Leaves span at most 300 um in the same revisions. On rev B's seeded placement the output
# FIFO's widest leaves (8 registers over 340 um) came to 161 ps at tt, over sign-off's
# 150 ps (run 91); at 300 um the tree also comes earlier, with less skew.
CLOCK_LEAF_SPAN = $(if $(filter $(REV),$(CLOCK_TREE_REVS)),300)

CTS_SETTINGS = CORNERS HOLD_MARGIN CLOCK_BALANCE_CELL SRAM_CLOCK_BUFFER CLOCK_TREE_CELLS CLOCK_LEAF_SPAN

# routing: antenna diodes with a margin below the allowed ratios
DIODE_CELL = sky130_fd_sc_hd__diode_2
ANTENNA_MARGIN = 30
ROUTE_SETTINGS = DIODE_CELL ANTENNA_MARGIN

export $(CTS_SETTINGS) $(ROUTE_SETTINGS) FILL_CELLS
