# Floorplan of the wpe level

source [file join [file dirname [info script]] setup.tcl]
set plan $::env(FLOORPLAN_PLAN)
set results $::env(RESULTS_DIR)

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
source [file join [file dirname [info script]] parasitics.tcl]
read_sdc $::env(SDC_FILE)
run_hook constraints

# Outline
source $plan/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macros
source $plan/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep-out
# The monitor's corner takes no cells and no wires on M1 to M4. Rows are cut one row and two sites short of
# it, so that no rail or cell edge reaches in, and the corner gets a placement blockage and routing blockages.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout {expr {round($value * $dbu)}}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

set row_end [expr {$keepout_x1 - round(2 * 0.054 * $dbu)}]
set row_floor [expr {$keepout_y1 - round(0.27 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $row_floor || [$box xMax] <= $row_end} continue
    set site [$row getSite]
    set sites [expr {($row_end - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

# Taps
tapcell -distance $::env(TAPCELL_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Pins
source $plan/pins.tcl

write_db $results/2_floorplan.odb
write_def $results/2_floorplan.def
write_sdc $results/2_floorplan.sdc
report_design_area
