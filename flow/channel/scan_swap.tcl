# Scan flops in place of plain flops

# Swap each DFFHQN for its scan twin SDFH, of the same drive, Vt and QN
# polarity. The twin adds SE, tied to scan_en here, and SI, which the
# stitch after the first placement connects.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }

set swapped 0
set left 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        if {[string match DFF* $master_name]} { incr left }
        continue
    }
    set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    if {$twin eq "NULL"} { error "scan: no scan twin of $master_name" }

    # Record the flop's connections and place
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # Replace it under the same name
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

global_connect
figure scan_flops $swapped
check scan_every_flop [expr {$left == 0}] "$left flops without a scan twin"
