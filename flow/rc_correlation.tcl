# estimates against sign-off's extraction of one routed database (env: DB_IN SIGNOFF_SPEF RC_DIR, optional RC_FIT HYBRID_SPEFS)

source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out $::env(RC_DIR)
file mkdir $out
file delete $out/slack.txt

proc report_case {name} {
    set file [open $::out/slack.txt a]
    puts $file [format "%s %.3f %.3f" $name [worst_slack -max] [total_negative_slack -max]]
    close $file
    report_checks -path_delay max -group_path_count 100000 -format end -digits 3 > $::out/ends_$name.txt
}

# nets with their routed and global-route lengths
set names {}
set file [open $out/nets.txt w]
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $file "[$net getName] [$net getSigType]"
    lappend names [$net getName]
}
close $file
report_wire_length -net $names -global_route -detailed_route -verbose -file $out/wire_length.txt

# The global-route estimates are built on the guides that the database holds, which are
# the ones the detailed router followed, so no global route is run here.
proc estimate_cases {rc} {
    estimate_parasitics -placement -spef_file $::out/place_$rc.spef
    report_case place_$rc
    estimate_parasitics -global_routing -spef_file $::out/groute_$rc.spef
    report_case groute_$rc
    if {![info exists ::env(HYBRID_SPEFS)]} return

    # Each file holds sign-off's parasitics of one set of nets, and the estimates stay on
    # all others.
    foreach spef $::env(HYBRID_SPEFS) {
        foreach {kind label} {-placement place -global_routing groute} {
            estimate_parasitics $kind
            read_spef $spef
            report_case ${label}_${rc}_[file rootname [file tail $spef]]
        }
    }
}

# stock RC of the platform
estimate_cases stock

# fitted RC
if {[info exists ::env(RC_FIT)]} {
    set file [open $::env(RC_FIT)]
    puts [read $file]
    close $file
    source $::env(RC_FIT)
    estimate_cases fit
}

# Sign-off's parasitics go last, because an estimate replaces every net that they set.
read_spef $::env(SIGNOFF_SPEF)
report_case signoff
