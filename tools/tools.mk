# Tools of the flow and their fixed options. The Makefile names tools only through these.

THREADS ?= 8

# synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# place and route
PNR = laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit
PNR_HOOKS = tools/pnr_hooks.tcl
# the output FIFO ECO's own settings (eco/eco.mk), apart so that the release's stages keep theirs,
# and the routes of rev A's ECO steps that hold the other nets' wires
ECO_HOOKS = tools/eco_hooks.tcl
ECO_WIRE_HOOKS = tools/eco_hold_wires.tcl

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. At 28% rev A's
# tree came to 0.76 ns of skew, and the port registers of core_clk to 0.57 to 1.13 ns at
# ss against sign-off's 0.5 ns, which -max_skew 0.3 cured. At 27% the trees pass without it.
CTS_TOOL_OPTIONS =

# simulation and equivalence
SIM = poppy
EQUIV = eqcheck

# pictures and sign-off helpers that read the router's DEF
VIEWER = openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_splash -exit
# the same with the viewer's GUI offscreen, which highlighting needs; the script exits itself
VIEWER_GUI_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -threads $(THREADS) -no_splash
# OpenSTA, which reads the hand-off views' SDCs again in a session of its own
STA = sta
SIGNOFF = signoff
SIGNOFF_RUN = $(SIGNOFF) run -j $(THREADS)

export PNR_HOOKS ECO_HOOKS ECO_WIRE_HOOKS CTS_TOOL_OPTIONS

