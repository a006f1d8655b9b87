# Views of a layout database

# Paths from the environment
if {![info exists ::env(VIEW_ODB)] || ![file readable $::env(VIEW_ODB)]} {
    puts "layout_views: VIEW_ODB is not set or cannot be read"
    exit 1
}
proc wanted {name} {
    expr {[info exists ::env($name)] && $::env($name) ne ""}
}

# Load the layout
puts "layout_views: reading $::env(VIEW_ODB)"
read_db $::env(VIEW_ODB)

# Write the placed design
if {[wanted VIEW_DEF]} {
    file mkdir [file dirname $::env(VIEW_DEF)]
    write_def $::env(VIEW_DEF)
    puts "layout_views: wrote $::env(VIEW_DEF)"
}

# Write the netlist without fill, tap and decap cells
if {[wanted VIEW_VERILOG]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    file mkdir [file dirname $::env(VIEW_VERILOG)]
    write_verilog -remove_cells $physical $::env(VIEW_VERILOG)
    puts "layout_views: wrote $::env(VIEW_VERILOG)"
}

# Estimate the wires from the placement
# A level without extracted parasitics gets the placement estimate of the
# platform's layer values. These are in Liberty units, so a library is read first.
if {[wanted VIEW_ESTIMATE_SPEF]} {
    source [file join [file dirname [file normalize [info script]]] flat_liberty.tcl]
    set platform $::env(FLOW_HOME)/platforms/asap7
    foreach library [platform_liberty $platform WC {LVT RVT SLVT}] {
        read_liberty $library
    }
    source $platform/setRC.tcl
    file mkdir [file dirname $::env(VIEW_ESTIMATE_SPEF)]
    estimate_parasitics -placement -spef_file $::env(VIEW_ESTIMATE_SPEF)
    if {![file exists $::env(VIEW_ESTIMATE_SPEF)]} {
        puts "layout_views: $::env(VIEW_ESTIMATE_SPEF) was not written"
        exit 1
    }
    puts "layout_views: wrote $::env(VIEW_ESTIMATE_SPEF) (placement estimate)"
}
