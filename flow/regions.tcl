# placement regions

proc cells_of {pattern} {
    return [lmap inst [[block] getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
}

proc pin_span {names} {
    set ys [lmap name $names { um [lindex [[[block] findBTerm $name] getFirstPinLocation] 2] }]
    return [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}

set reach $::env(FEEDTHROUGH_REGION_WIDTH)
lassign [pin_span $raw_in] low high
set count [add_region feed_west [list $cx0 [expr {$low - 10}] [expr {$cx0 + $reach}] [expr {$high + 10}]] [cells_of u_raw_first.*]]
puts "regions: feed_west holds $count cells"
set count [add_region feed_east [list [expr {$cx1 - $reach}] [expr {$low - 10}] $cx1 [expr {$high + 10}]] [cells_of u_raw_second.*]]
puts "regions: feed_east holds $count cells"

lassign $::env(CSR_REGION) csr_width csr_height
set box [list [expr {$clock_x - $csr_width / 2}] $cy0 [expr {$clock_x + $csr_width / 2}] [expr {$cy0 + $csr_height}]]
set count [add_region csr $box [cells_of u_csr.*]]
puts "regions: csr holds $count cells"
