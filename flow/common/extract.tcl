# Extraction of a routed layout

proc env_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "extract: $name is not set" }
    return $::env($name)
}

# Read the technology, the cells and the layout
read_lef [env_setting TECH_LEF]
foreach lef [concat [env_setting CELL_LEFS] [env_setting MACRO_LEFS]] { read_lef $lef }
if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}
read_def [env_setting DEF_FILE]

# Give every via cut its resistance
# The kit's technology LEF has none, so the extraction would take each cut
# as a short. The figures are those of the kit's own RC script, in kohm.
set rc_script [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
set tech [ord::get_db_tech]
foreach line [split [read $rc_script] "\n"] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} continue
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { error "extract: no cut layer $name in the technology" }
    $layer setResistance [expr {1000.0 * $kohms}]
    puts [format "via cut %s %.1f ohm" $name [expr {1000.0 * $kohms}]]
    incr cuts
}
close $rc_script
if {$cuts == 0} { error "extract: no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl" }

# Extract and write the wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [env_setting SPEF_FILE]
puts "DONE extraction of [env_setting DEF_FILE] into [env_setting SPEF_FILE]"
