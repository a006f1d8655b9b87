# Hand-off views in a fresh session

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir flat_liberty.tcl]

# Stop at an input that can't be read. Exit code 2 keeps it apart from a miss.
proc cannot {message} {
    puts "views_check: cannot run: $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        cannot "$name is not set"
    }
    return $default
}

proc readable {path} {
    if {![file readable $path]} {
        cannot "missing file $path"
    }
    return $path
}

# Run a reading command, and stop if it fails
proc load {what command} {
    puts "views_check: reading $what"
    if {[catch {uplevel #0 $command} message]} {
        cannot "$what: $message"
    }
    puts "views_check: read $what"
}

# JSON text
proc json_string {value} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n} $value]\""
}

proc json_list {values} {
    return "\[[join [lmap value $values { json_string $value }] {, }]\]"
}

proc json_object {args} {
    set items {}
    foreach {key value} $args {
        lappend items "[json_string $key]: $value"
    }
    return "\{[join $items {, }]\}"
}

proc write_json {path text} {
    set handle [open $path w]
    puts $handle $text
    close $handle
    puts "views_check: wrote $path"
}

set task [setting CHECK_TASK]
set design [setting CHECK_DESIGN]
set out [setting CHECK_OUT]
set platform [setting CHECK_PLATFORM /opt/orfs/flow/platforms/asap7]

# Abstract: the LEF and each Liberty view, read as an integrator reads them
if {$task eq "abstract"} {
    set lef [readable [setting CHECK_LEF]]
    set tech_lef [readable [setting CHECK_TECH_LEF [file join $platform lef asap7_tech_1x_201209.lef]]]
    set libraries [lmap path [setting CHECK_LIBS] { readable $path }]

    # Read the LEF and list the macro's pins, their layers and the obstructions
    load "technology LEF [file tail $tech_lef]" [list read_lef -tech $tech_lef]
    load "LEF [file tail $lef]" [list read_lef -library $lef]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        cannot "[file tail $lef] holds no macro $design"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set pins {}
    foreach term [$master getMTerms] {
        set layers {}
        set on_edge 0
        foreach mpin [$term getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL"} {
                    continue
                }
                lappend layers [$layer getName]
                if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} {
                    set on_edge 1
                }
            }
        }
        lappend pins [$term getName] [json_object type [json_string [$term getSigType]] \
            direction [json_string [$term getIoType]] layers [json_list [lsort -unique $layers]] \
            on_edge [expr {$on_edge ? "true" : "false"}]]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            lappend obstructions [$layer getName]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts "views_check: $design is [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, [llength [$master getMTerms]] pins"

    # Read each timing view and list the cell's pins
    set views {}
    foreach library $libraries {
        set before [lmap item [get_libs -quiet *] { get_name $item }]
        load "Liberty [file tail $library]" [list read_liberty $library]
        set added [lmap item [get_libs -quiet *] {
            if {[get_name $item] in $before} continue
            get_name $item
        }]
        if {[llength $added] != 1} {
            cannot "[file tail $library] gave [llength $added] libraries"
        }
        set cell [get_lib_cells -quiet [lindex $added 0]/$design]
        if {![llength $cell]} {
            cannot "[file tail $library] holds no cell $design"
        }
        set names [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
        dict set views [lindex $added 0] [json_object file [json_string $library] pins [json_list $names]]
    }
    write_json $out [json_object design [json_string $design] \
        size_um [format {[%.3f, %.3f]} [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] \
        pins [json_object {*}$pins] obstructions [json_list [lsort -unique $obstructions]] \
        views [json_object {*}$views]]
    exit 0
}

if {$task ne "timing"} {
    cannot "CHECK_TASK is abstract or timing, not $task"
}

# Timing: the netlist with the block views, the SPEF and the stand-alone SDC
set mode [setting CHECK_MODE]
set corner [setting CHECK_CORNER]
if {$corner ni {slow fast}} {
    cannot "CHECK_CORNER is slow or fast, not $corner"
}
set thresholds [setting CHECK_THRESHOLDS {LVT RVT SLVT}]
set netlist [readable [setting CHECK_NETLIST]]
set spef [readable [setting CHECK_SPEF]]
set sdc [readable [setting CHECK_SDC]]
set macro_libraries {}
if {[info exists ::env(CHECK_MACRO_LIBS)]} {
    set macro_libraries [lmap path $::env(CHECK_MACRO_LIBS) { readable $path }]
}
puts "views_check: $design, mode $mode, corner $corner"

# Read the corner's libraries
set library_corner [dict get {slow WC fast BC} $corner]
if {[catch {platform_liberty $platform $library_corner $thresholds} libraries]} {
    cannot $libraries
}
foreach library $libraries {
    read_liberty $library
}
foreach library $macro_libraries {
    load "Liberty [file tail $library]" [list read_liberty $library]
}

# Read the netlist, its parasitics and its constraints
load "netlist [file tail $netlist]" [list read_verilog $netlist]
load "design $design" [list link_design $design]
load "SPEF [file tail $spef]" [list read_spef $spef]
load "SDC [file tail $sdc]" [list read_sdc $sdc]
if {![llength [all_clocks]]} {
    cannot "[file tail $sdc] defines no clock"
}

# Time recovery, removal and clock gates, as the sign-off does
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Count drivers without parasitics
with_output_to_variable annotation {report_parasitic_annotation}
set unannotated {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        lappend unannotated [expr {$partial eq "" ? "none" : "partial"}] $count
    }
}
if {[llength $unannotated] != 4} {
    cannot "the annotation report has no count of unannotated drivers"
}
puts "views_check: drivers without parasitics [dict get $unannotated none], partly without [dict get $unannotated partial]"

# Return the worst path on one side as JSON, counting as the sign-off does
# only ends that a clock checks. The layout tool also holds a pin without a
# check to a set_max_delay, such as the asserting edge of a reset at its
# synchronizer's clear pin; the worst of those is kept apart.
proc path_json {path} {
    if {![llength $path]} {
        return null
    }
    lassign $path slack start end
    return [json_object slack_ps [format %.4f $slack] start [json_string $start] end [json_string $end]]
}

proc worst_paths {side} {
    set checked {}
    set unchecked {}
    set paths [find_timing_paths -path_delay $side -group_path_count 200]
    foreach path $paths {
        set slack [get_property $path slack]
        set entry [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        if {[get_property $path endpoint_clock] ne ""} {
            if {![llength $checked] || $slack < [lindex $checked 0]} {
                set checked $entry
            }
        } elseif {![llength $unchecked] || $slack < [lindex $unchecked 0]} {
            set unchecked $entry
        }
    }
    if {![llength $checked]} {
        cannot "no path on the $side side ends at a clock check"
    }
    set check [dict get {max setup min hold} $side]
    lassign $checked slack start end
    puts [format "views_check: worst %s slack %+.2f ps, %s -> %s" $check $slack $start $end]
    if {[llength $unchecked]} {
        lassign $unchecked slack start end
        puts [format "views_check: worst %s slack without a clock check %+.2f ps, %s -> %s" $check $slack $start $end]
    }
    return [list [path_json $checked] [path_json $unchecked]]
}

lassign [worst_paths max] setup setup_unchecked
lassign [worst_paths min] hold hold_unchecked
report_checks -path_delay max -format full_clock_expanded -digits 2 > [file rootname $out]_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 2 > [file rootname $out]_hold.rpt
write_json $out [json_object design [json_string $design] mode [json_string $mode] corner [json_string $corner] \
    sdc [json_string $sdc] spef [json_string $spef] \
    unannotated [json_object none [dict get $unannotated none] partial [dict get $unannotated partial]] \
    setup $setup hold $hold setup_unchecked $setup_unchecked hold_unchecked $hold_unchecked]
