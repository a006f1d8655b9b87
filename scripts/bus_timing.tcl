# Worst slack on each long bus of the top

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir flat_liberty.tcl]

# Stop at an input that can't be read
proc unreadable {message} {
    puts "bus_timing: cannot run: $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        unreadable "$name is not set"
    }
    return $default
}

proc readable {path} {
    if {![file readable $path]} {
        unreadable "missing file $path"
    }
    return $path
}

# Settings
set corner [setting BUS_CORNER]
if {$corner ni {slow fast}} {
    unreadable "BUS_CORNER is slow or fast, not $corner"
}
set mode [setting BUS_MODE func]
set platform [setting BUS_PLATFORM /opt/orfs/flow/platforms/asap7]
set netlist [readable [setting BUS_NETLIST]]
set spef [readable [setting BUS_SPEF]]
set slice_lib [readable [setting BUS_SLICE_LIB]]
set pin_file [readable [setting BUS_PINS]]
set sdc [readable [setting BUS_SDC [file normalize [file join $script_dir .. constraints pdcp_top.sdc]]]]
puts "bus_timing: corner $corner, mode $mode"

# Views, with the slices by their timing view as the sign-off reads them
if {[catch {platform_liberty $platform [dict get {slow WC fast BC} $corner] {LVT RVT SLVT}} libraries]} {
    unreadable $libraries
}
foreach library $libraries {
    read_liberty $library
}
read_liberty $slice_lib
puts "bus_timing: reading $netlist"
read_verilog $netlist
if {![link_design pdcp_top]} {
    unreadable "pdcp_top does not link"
}
read_spef $spef

# Check that the parasitics cover the design
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    unreadable "the annotation report has no count of unannotated drivers"
}
puts "bus_timing: note: $unannotated drivers without parasitics (unloaded or constant nets among them)"

# Constraints as the sign-off reads them after the tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Pins of each bus: the pins that its paths pass, then those where they end
set handle [open $pin_file]
set lines [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $lines]} {
    unreadable "$pin_file lists no bus"
}

proc find_pins {bus names} {
    set found {}
    set lost 0
    foreach name $names {
        if {[string match port:* $name]} {
            set object [get_ports -quiet [string range $name 5 end]]
        } else {
            set object [get_pins -quiet $name]
        }
        if {[llength $object]} {
            lappend found $object
        } else {
            incr lost
            if {$lost <= 5} {
                puts "bus_timing: note: $bus pin $name is not in the netlist"
            }
        }
    }
    if {$lost} {
        unreadable "$lost of [llength $names] pins of bus $bus are not in the netlist"
    }
    return $found
}

proc worst {side through ends} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -through $through -to $ends -group_path_count 1] {
        set slack [get_property $path slack]
        if {![dict size $worst] || $slack < [dict get $worst slack]} {
            set worst [dict create slack $slack \
                           start [get_full_name [get_property $path startpoint]] \
                           end [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set buses {}
foreach line $lines {
    lassign $line bus kind
    if {$kind ni {through to}} {
        unreadable "$pin_file: line for bus $bus is neither through nor to"
    }
    dict set buses $bus $kind [find_pins $bus [lrange $line 2 end]]
}

# Report setup and hold on each bus
dict for {bus pins} $buses {
    if {![dict exists $pins through] || ![dict exists $pins to]} {
        unreadable "$pin_file: bus $bus lacks its through or to pins"
    }
    foreach {check side} {setup max hold min} {
        set path [worst $side [dict get $pins through] [dict get $pins to]]
        if {[dict size $path]} {
            puts [format "bus_timing: %s %s %+.1f %s -> %s" $bus $check [dict get $path slack] \
                      [dict get $path start] [dict get $path end]]
        } else {
            puts "bus_timing: $bus $check none"
        }
    }
}
