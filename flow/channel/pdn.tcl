# Channel power grid

# Connect the supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Tie the SRAMs' M4 supply stripes to the core's M5 straps that cross them
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram_256x128} \
    -orient {R0 MY} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Make the supply pins short M6 shapes, only where the top's M7 straps cross
# the channel's M6 straps. The channel's own drop analysis then starts at the
# top's vias and counts the run along each M6 strap between them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set half_pin [expr {int($top_m7_width * $dbu / 2)}]

foreach {net_name offset signal} [list VDD $top_m7_vdd_offset POWER VSS $top_m7_vss_offset GROUND] {
    set net [$block findNet $net_name]
    $net setSpecial
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setSigType $signal
    $bterm setIoType INOUT
    $bterm setSpecial

    # Collect the M6 straps of this net
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
            lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }

    set pins 0
    for {set x [expr {int($offset * $dbu)}]} {$x + $half_pin <= [$die xMax]} {incr x [expr {int($top_m7_pitch * $dbu)}]} {
        foreach strap $straps {
            lassign $strap x1 y1 x2 y2
            if {$x - $half_pin < $x1 || $x + $half_pin > $x2} continue
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m6 [expr {$x - $half_pin}] $y1 [expr {$x + $half_pin}] $y2
            $bpin setPlacementStatus FIRM
            incr pins
        }
    }
    figure supply_pins_$net_name $pins
    check supply_pins_$net_name [expr {$pins > 0}]
}
