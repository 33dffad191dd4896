# Cut cone onto spare kinds

proc setting {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    error "remap: $name is not set"
}

set_thread_count 1

# Read slow Liberty, and bar every cell but the spare kinds
foreach lib [setting REMAP_LIBS] { read_liberty $lib }
set_dont_use [get_lib_cells *]
unset_dont_use [setting REMAP_CELLS]

# Build the cone for area
read_rtl -top [setting REMAP_TOP] [setting REMAP_SOURCE]
synthesize -goal area
report_results
write_netlist -flat -noattr [setting REMAP_OUT]
