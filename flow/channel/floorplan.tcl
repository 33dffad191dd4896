# Channel floorplan

source flow/common/stage.tcl
source flow/common/grid.tcl
source flow/channel/settings.tcl

set out [env_setting OUT_DIR]
file mkdir $out

# Read the netlist
read_views slow
read_verilog [env_setting NETLIST]
link_design tdma_channel
read_constraints [env_setting SDC_FILES]

# Size the core from the synthesized cell area and the macros' outlines
set report [open [env_setting CELL_AREA_REPORT]]
set areas [dict create]
foreach line [split [read $report] "\n"] {
    if {[llength $line] == 2} { dict set areas {*}$line }
}
close $report
set cell_area [dict get $areas std_cell_area_um2]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_width [expr {[$found getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}] }
}
set rows [expr {int(ceil($macro_column_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
    error "floorplan: core width $core_width um is not a whole number of sites"
}
figure core_width_um [format %.3f $core_width]
figure start_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
figure core_height_um [format %.3f $core_height]

# Keep a narrow margin round the core, so that the edge rails' vias stay
# inside the die
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_top [expr {$core_margin_y + $core_height}]
set core_right [expr {$core_margin_x + $core_width}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
figure die_width_um [format %.3f $die_width]
figure die_height_um [format %.3f $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Find the macros by their masters
set block [ord::get_db_block]
set queue_sram {}
set staging_srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_64x256 { lappend queue_sram $inst }
        fakeram_256x128 { lappend staging_srams $inst }
    }
}
if {[llength $queue_sram] != 1 || [llength $staging_srams] != 2} {
    error "floorplan: expected one queue SRAM and two staging SRAMs"
}

# Put the staging half that holds the low 128 bits of a beat west, under
# the queue SRAM, so that the low bits of rd_data and sp_data sit west too
set staging_low [lsearch -inline -all -glob [lmap inst $staging_srams { $inst getName }] *low*]
if {[llength $staging_low] != 1} { error "floorplan: no single staging SRAM for the low half" }
foreach inst $staging_srams {
    if {[$inst getName] eq $staging_low} { set west_staging $inst } else { set east_staging $inst }
}
set queue_sram [lindex $queue_sram 0]

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size $queue_sram] queue_width queue_height
lassign [master_size $west_staging] staging_width staging_height

# Stand the west column: staging SRAM flush with the south edge, queue SRAM
# flush with the north edge, both mirrored so that their pins face east. The
# SRAMs' M4 pins stay on track only on the M4 pitch, so the queue SRAM
# steps down to it and ends less than one pitch under the core's edge.
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitchY] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set queue_y [expr {floor(($core_top - $queue_height) / $m4_pitch + 1e-6) * $m4_pitch}]
place_macro -macro_name [$west_staging getName] -location [list $core_margin_x $core_margin_y] -orientation MY
place_macro -macro_name [$queue_sram getName] -location [list $core_margin_x $queue_y] -orientation MY

# Place the east staging SRAM level with its twin, unmirrored, pins west
place_macro -macro_name [$east_staging getName] -location [list [expr {$core_right - $staging_width}] $core_margin_y] -orientation R0

foreach inst [list $west_staging $queue_sram $east_staging] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# Cut rows round the macros, wider on the pin side for the buffers that
# hold time into the SRAM pins, then add taps and end caps
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_pin_halo -halo_width_y $macro_halo

# Place pins and build the power grid
source flow/channel/pins.tcl
source flow/channel/pdn.tcl

# Swap in the scan flops
source flow/channel/scan_swap.tcl

# Cover the rows with the fewest tiles whose half-diagonal stays within
# the spare distance aim, less the margin for legalizing
source flow/common/spares.tcl
set spare_aims [read_spare_targets $spare_targets channel]
set reach [expr {([dict get $spare_aims distance_um] - $spare_distance_margin) * $dbu}]
set rows_box {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {![llength $rows_box]} { set rows_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    lassign $rows_box x1 y1 x2 y2
    set rows_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
lassign $rows_box rows_x1 rows_y1 rows_x2 rows_y2
set rows_width [expr {double($rows_x2 - $rows_x1)}]
set rows_height [expr {double($rows_y2 - $rows_y1)}]
set tiles ""
for {set columns 1} {$columns <= ceil($rows_width / $reach) + 1} {incr columns} {
    set half_width [expr {$rows_width / $columns / 2}]
    if {$half_width >= $reach} continue
    set count [expr {int(ceil($rows_height / (2 * sqrt($reach ** 2 - $half_width ** 2))))}]
    if {$tiles eq "" || $columns * $count < [lindex $tiles 0] * [lindex $tiles 1]} { set tiles [list $columns $count] }
}
lassign $tiles columns count
figure spare_tiles "$columns x $count"

# Put a group at the free sites nearest each tile's middle, inside the
# tile, with flops in the share of groups that the aims ask
find_free_rows
set tile_width [expr {$rows_width / $columns}]
set tile_height [expr {$rows_height / $count}]
set flop_share [dict get $spare_aims flop_group_share]
set groups 0
for {set row 0} {$row < $count} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x1 [expr {int($rows_x1 + $column * $tile_width)}]
        set y1 [expr {int($rows_y1 + $row * $tile_height)}]
        set x2 [expr {int($rows_x1 + ($column + 1) * $tile_width)}]
        set y2 [expr {int($rows_y1 + ($row + 1) * $tile_height)}]
        set flops [expr {ceil(($groups + 1) * $flop_share) > ceil($groups * $flop_share)}]
        set placed [add_spare_group $groups [dict get $spare_aims kinds] $flops $spare_group_lines \
            [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] [list $x1 $y1 $x2 $y2]]
        if {$placed eq ""} {
            puts "spares: tile $column $row holds no free room"
            continue
        }
        lassign $placed prefix distance cells
        puts [format "spares: %s of %d cells, %.2f um from the middle of tile %d %d" $prefix $cells [expr {$distance / $dbu}] $column $row]
        incr groups
    }
}
global_connect
keep_spares
figure spare_groups $groups
report_spares $spare_aims

# Report the starting utilization
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
}
figure utilization_pct [format %.1f [expr {100.0 * $used / ($core_width * $core_height)}]]
figure std_cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]

write_db $out/floorplan.odb
write_def $out/floorplan.def
finish_checks
