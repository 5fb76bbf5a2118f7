# floorplan settings

# utilization by the specification: scan-netlist cell area over the core outside the macros
UTIL_A = 52
UTIL_B = 57
ASPECT_MIN = 1.5
ASPECT_MAX = 1.6

# die margin around the core, in rows and sites
CORE_MARGIN_X = 5.52
CORE_MARGIN_Y = 5.44

# macro halos: along pin stretches and elsewhere
HALO_PIN = 20
HALO = 10

# band of logic between a macro row's pin halo and the core edge (outer-port registers, AXI slave)
STRIP_SOUTH = 50
STRIP_NORTH = 40

# usable met2 and met4 tracks per um of gap between straps
TRACKS_PER_UM = 2.1

# SRAM top edges lie this far above a multiple of the grid step
MACRO_GRID = 6.9
MACRO_GRID_OFFSET = 0.8

# logic that sits beside the south row, by cell name; its links to the core cross the row
SOUTH_LOGIC = u_csr*

# channels narrower than this between macros of one row get a soft placement blockage
SOFT_CHANNEL = 120

# pins: pitch limits on the west and east edges, south pitch, north pins at fixed offsets from the west edge
PIN_PITCH_MAX = 6.8
SOUTH_PIN_PITCH = 2.76
NORTH_PINS = gate_sweep_start gate_step
NORTH_PIN_OFFSETS = 1300.0 1340.0

# power grid
RAIL_WIDTH = 0.48
STRAP4_WIDTH = 1.6
STRAP4_PITCH = 27.14
STRAP5_WIDTH = 1.6
STRAP5_PITCH = 27.2

# routing layers
SIGNAL_LAYERS = met1-met4
CLOCK_LAYERS = met3-met4

FLOORPLAN_SETTINGS = UTIL_A UTIL_B ASPECT_MIN ASPECT_MAX CORE_MARGIN_X CORE_MARGIN_Y HALO_PIN HALO STRIP_SOUTH STRIP_NORTH TRACKS_PER_UM MACRO_GRID MACRO_GRID_OFFSET SOUTH_LOGIC SOFT_CHANNEL PIN_PITCH_MAX SOUTH_PIN_PITCH NORTH_PINS NORTH_PIN_OFFSETS RAIL_WIDTH STRAP4_WIDTH STRAP4_PITCH STRAP5_WIDTH STRAP5_PITCH SIGNAL_LAYERS CLOCK_LAYERS
export $(FLOORPLAN_SETTINGS)
