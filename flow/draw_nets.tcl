# picture of one area of a layout from its DEF: the cells, and the nets of NETS highlighted
# without the other wires, AREA {x0 y0 x1 y1} in microns. The highlight needs the viewer's
# GUI, which runs offscreen.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

set group 0
foreach name $::env(NETS) {
    select -type Net -name $name -highlight $group
    incr group
}
lassign $::env(AREA) x0 y0 x1 y1
save_image -area [list $x0 $y0 $x1 $y1] -width 600 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(IMAGE)
exit
