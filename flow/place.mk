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

PLACE_SETTINGS = PLACE_DENSITY PLACE_ROUTABILITY SETUP_MARGIN REGION_DENSITY_MAX REGION_AREA_MIN ROUTE_ADJUSTMENT PADDED_CELLS
export $(PLACE_SETTINGS)

# clock tree and repair at both corners, with a hold margin at each
CORNERS = slow fast
HOLD_MARGIN = 0.05

# delay cell for the cfg_clk root, and the buffer that drives each SRAM clock pin
CLOCK_BALANCE_CELL = sky130_fd_sc_hd__clkdlybuf4s25_1
SRAM_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_4
CTS_SETTINGS = CORNERS HOLD_MARGIN CLOCK_BALANCE_CELL SRAM_CLOCK_BUFFER

# routing: antenna diodes with a margin below the allowed ratios
DIODE_CELL = sky130_fd_sc_hd__diode_2
ANTENNA_MARGIN = 30
ROUTE_SETTINGS = DIODE_CELL ANTENNA_MARGIN

export $(CTS_SETTINGS) $(ROUTE_SETTINGS) FILL_CELLS
