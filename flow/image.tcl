# Picture of a stage's layout from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
# Cells that an ECO placed or wired, picked out by name patterns, over the cells alone
if {[info exists ::env(IMAGE_SELECT)] && $::env(IMAGE_SELECT) ne ""} {
    gui::set_display_controls "Nets/*" visible false
    foreach pattern $::env(IMAGE_SELECT) {
        select -type Inst -name $pattern -highlight 0
    }
}
# Nets that an ECO routed again, picked out by name patterns, with every layer shown
if {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS) ne ""} {
    gui::set_display_controls "Layers/M7" visible true
    foreach pattern $::env(IMAGE_NETS) {
        select -type Net -name $pattern -highlight 1
    }
}
# The whole-view default fails offscreen, so the die, or the area given in um, is named as the area.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
    set area $::env(IMAGE_AREA)
}
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
