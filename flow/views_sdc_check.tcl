# A fresh session on the hand-off views alone: the netlist, one corner's Liberty and SPEF, and
# the written SDC of one mode, without the sign-off command's helper. It reports the worst
# setup and hold, which scripts/check_views_sdc.py compares with those of flow/views_sdc.tcl.
# It runs in the flow's timer and in OpenSTA; VIEW_TIMER names the one in its report line.

read_liberty $::env(VIEW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(TOP)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
if {[info commands sta::worst_slack_cmd] ne ""} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
} else {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
}
puts [format "views_sdc_check: %s %s %s setup %.4f hold %.4f" $::env(VIEW_TIMER) $::env(VIEW_MODE) \
    $::env(VIEW_CORNER) $setup $hold]
