# floorplan settings

# Utilization by the specification: scan-netlist cell area over the core outside the macros.
# The specification's 52% and 57% outlines do not route with the tiles. 27% is the smallest
# outline at which both revisions sign off; at 28% both route, but rev B's setup does not
# close (runs/area_recovery.rst, runs/floor_demand.rst). Rev B is rev A less the strip
# between the specification's two outlines (38.08 um, 14 rows).
SPEC_UTIL_A = 52
SPEC_UTIL_B = 57
UTIL_A = 27
ASPECT = 1.5
ASPECT_MIN = 1.5
ASPECT_MAX = 1.6

# A DEF whose die the floorplan keeps, whatever the netlist's cell area: rev B after the output
# FIFO ECO keeps release 1.2's rev B outline (eco/eco.mk). Empty: the outline follows the cell
# area by UTIL_A.
OUTLINE_DEF =

# die margin around the core, in rows and sites
CORE_MARGIN_X = 5.52
CORE_MARGIN_Y = 5.44

# macro halos along stretches of connected pins and elsewhere (runs/halos.rst)
HALO_PIN = 10
HALO = 5

# macros: edge channels, bank rows STRIP_END from the south and north edges, the inner gaps
# from west to east by weight
EDGE_CHANNEL = 30
STRIP_END = 8
COLUMN_GAP_WEIGHTS = 1 1 1 1

# Tiles: quadrants (tile 2q the lower banks of a pair of columns, 2q + 1 the upper ones) or
# columns (tile l one column). Their cells are held in regions only if TILE_REGIONS names
# channels (the channels and passage beside their banks) or passage (their part of the
# passage); none routed best (runs/tiles_study.rst).
TILE_SHAPE = quadrants
TILE_REGIONS = none

# Bank port 0 (write data and second read) faces across the channel inside each pair of
# columns (pair), or the nearer core edge (edge). Facing the edges leaves no channel with two
# port 0 sides and routed rev B at 28% where the pairs did not, with EDGE_CHANNEL = 60 and
# COLUMN_GAP_WEIGHTS = 4 3 3 4 (runs/area_recovery.rst).
PORT0_FACING = pair

# table column in the middle or at the west edge; the rescale table at the bottom of it
# under twiddle copy 0, just above a turned copy 0 (low), in the middle, or at the north end
# under an unturned copy 1 with copy 0 alone at the bottom (north)
TABLE_COLUMN = middle
RESCALE_PLACE = bottom
RESCALE_SOUTH = 40
RESCALE_GAP = 40

# Rev B: the upper bank row stands NORTH_CHANNEL_B um lower than STRIP_END allows, which
# leaves a routing channel over the banks' north ends, and global placement keeps out of the
# last NORTH_KEEPOUT_B um of the channels beside the upper banks. Pins keep their places.
# Both are off: 13.8 um of channel made the route worse, and a 120 um keepout moved the
# setup miss elsewhere and left router violations (runs 84 and 85, runs/signoff_revb.rst).
NORTH_CHANNEL_B = 0
NORTH_KEEPOUT_B = 0

# R0 and MX SRAM top edges lie this far above a multiple of the grid step
MACRO_GRID = 6.9
MACRO_GRID_OFFSET = 0.8

# placement regions and soft blockages: feedthrough stages at the west and east edges,
# register interface at the south ends of the channels beside the table column, output FIFO
# at the east end of the passage if OUTPUT_REGION_WIDTH is set, no global placement in the
# last MOUTH_KEEPOUT um of each channel or CROSSING_KEEPOUT um around the table column's
# crossings with the passage
FEEDTHROUGH_REGION_WIDTH = 60
CSR_HEIGHT = 450
OUTPUT_REGION_WIDTH = 0
MOUTH_KEEPOUT = 40
CROSSING_KEEPOUT = 0

# room beside the SRAM data pins that no region takes, for the read registers
PIN_REGISTER_CLEARANCE = 30

# largest net that votes when a gate is given the unit of its neighbours
LABEL_FANOUT_MAX = 24

# pins: west and east pitch (every met3 track), south pitch and the channel mouths that
# hold the south pins, north pins at fixed offsets from the west edge
PIN_PITCH = 0.68
PIN_BAND_ALIGN = centre
PIN_BAND_MARGIN = 10
SOUTH_PIN_PITCH = 0.92
SOUTH_MOUTHS = 2
NORTH_PINS = gate_sweep_start gate_step
NORTH_PIN_OFFSETS = 1300.0 1340.0

# power grid: met5 straps in sets of four at twice the plain pitch, so that each turned
# SRAM's bars at both ends lie under a strap pair of the right nets; the period is fitted to
# the bank columns near STRAP5_PERIOD
RAIL_WIDTH = 0.48
STRAP4_WIDTH = 1.6
STRAP4_PITCH = 27.14
STRAP5_WIDTH = 1.6
STRAP5_PERIOD = 54.4
STRAP5_PAIR_GAP = 1.8

# routing layers
SIGNAL_LAYERS = met1-met4
CLOCK_LAYERS = met3-met4

FLOORPLAN_SETTINGS = SPEC_UTIL_A SPEC_UTIL_B UTIL_A ASPECT ASPECT_MIN ASPECT_MAX CORE_MARGIN_X CORE_MARGIN_Y HALO_PIN HALO \
	EDGE_CHANNEL STRIP_END NORTH_CHANNEL_B NORTH_KEEPOUT_B COLUMN_GAP_WEIGHTS TILE_SHAPE PORT0_FACING TILE_REGIONS TABLE_COLUMN RESCALE_PLACE RESCALE_SOUTH \
	RESCALE_GAP MACRO_GRID MACRO_GRID_OFFSET FEEDTHROUGH_REGION_WIDTH CSR_HEIGHT OUTPUT_REGION_WIDTH \
	MOUTH_KEEPOUT CROSSING_KEEPOUT PIN_REGISTER_CLEARANCE LABEL_FANOUT_MAX PIN_PITCH PIN_BAND_ALIGN PIN_BAND_MARGIN SOUTH_PIN_PITCH SOUTH_MOUTHS NORTH_PINS \
	NORTH_PIN_OFFSETS RAIL_WIDTH STRAP4_WIDTH STRAP4_PITCH STRAP5_WIDTH STRAP5_PERIOD STRAP5_PAIR_GAP \
	SIGNAL_LAYERS CLOCK_LAYERS OUTLINE_DEF
export $(FLOORPLAN_SETTINGS)
