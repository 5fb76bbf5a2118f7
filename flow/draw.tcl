# picture of a layout from its DEF, cells and macros without the power grid

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

set scale [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / 1000.0}]
save_image -resolution $scale \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/met4 false} -display_option {Layers/met5 false} \
    $::env(IMAGE)
