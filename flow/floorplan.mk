# floorplan settings

# Utilization by the specification: scan-netlist cell area over the core outside the macros.
# This outline does not route, but no smaller utilization of the columns floorplan routed
# either (15% still overflowed), so the default stays at the specification's figures
# (runs/outline_sweep.rst). A study outline keeps UTIL_B = UTIL_A * 57 / 52.
UTIL_A = 52
UTIL_B = 57
ASPECT = 1.5
ASPECT_MIN = 1.5
ASPECT_MAX = 1.6

# die margin around the core, in rows and sites
CORE_MARGIN_X = 5.52
CORE_MARGIN_Y = 5.44

# macro halos along stretches of connected pins and elsewhere; 20 and 10 um left too few
# rows for the repaired cells (runs/halos.rst)
HALO_PIN = 10
HALO = 5

# logic between the macros and the core edges
EDGE_CHANNEL = 50
COLUMN_GAP = 40
STRIP_SOUTH = 60
STRIP_NORTH = 50
STRIP_END = 8

# bands: middle band edges, outer row gaps
# The centre gap of each outer row carries the register interface, the clock trunk and the
# twiddle writes, so it takes twice the share of the other two (runs/bands.rst).
MIDDLE_EDGE = 150
ROW_GAP_WEIGHTS = 1 2 1

# R0 and MX SRAM top edges lie this far above a multiple of the grid step
MACRO_GRID = 6.9
MACRO_GRID_OFFSET = 0.8

# placement regions: feedthrough stages at the west and east edges, register interface by the south pins
FEEDTHROUGH_REGION_WIDTH = 30
CSR_REGION = 300 50

# Guides for global placement (tile size, cells over rows in each guide, and the largest
# net that votes when gates are given to units). They are off because every outline
# overflowed more with them than without (runs/compact_regions.rst).
GUIDES = 0
GUIDE_TILE = 20
GUIDE_FILL = 0.75
GUIDE_FANOUT_MAX = 24

# pins: west and east pitch, south pitch, north pins at fixed offsets from the west edge
PIN_PITCH = 2.04
SOUTH_PIN_PITCH = 2.76
NORTH_PINS = gate_sweep_start gate_step
NORTH_PIN_OFFSETS = 1300.0 1340.0

# power grid: met5 straps in sets of four at twice the plain pitch, so that each turned
# SRAM's bars at both ends lie under a strap pair of the right nets
RAIL_WIDTH = 0.48
STRAP4_WIDTH = 1.6
STRAP4_PITCH = 27.14
STRAP5_WIDTH = 1.6
STRAP5_PERIOD = 54.4
STRAP5_PAIR_GAP = 1.8

# routing layers
SIGNAL_LAYERS = met1-met4
CLOCK_LAYERS = met3-met4

FLOORPLAN_SETTINGS = UTIL_A UTIL_B ASPECT ASPECT_MIN ASPECT_MAX CORE_MARGIN_X CORE_MARGIN_Y HALO_PIN HALO EDGE_CHANNEL COLUMN_GAP MIDDLE_EDGE ROW_GAP_WEIGHTS STRIP_SOUTH STRIP_NORTH STRIP_END MACRO_GRID MACRO_GRID_OFFSET FEEDTHROUGH_REGION_WIDTH CSR_REGION GUIDES GUIDE_TILE GUIDE_FILL GUIDE_FANOUT_MAX PIN_PITCH SOUTH_PIN_PITCH NORTH_PINS NORTH_PIN_OFFSETS RAIL_WIDTH STRAP4_WIDTH STRAP4_PITCH STRAP5_WIDTH STRAP5_PERIOD STRAP5_PAIR_GAP SIGNAL_LAYERS CLOCK_LAYERS
export $(FLOORPLAN_SETTINGS)
