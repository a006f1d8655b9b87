# Stand-alone constraints of one mode and corner
#
# Runs in OpenROAD, the timer that the sign-off uses. The working
# constraints count the port budgets from the register nearest the mean clock
# arrival, and on the same parasitics the layout tool's timer picked another
# register than the sign-off's, whose late arrival lay 3.1 ps apart (record
# views, release run of 1.0).

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir flat_liberty.tcl]

# Stop at an input that can't be read or a constraint that can't be written
proc cannot {message} {
    puts "standalone_sdc: cannot run: $message"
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

# Settings
set design [setting STANDALONE_DESIGN]
set mode [setting STANDALONE_MODE]
set corner [setting STANDALONE_CORNER]
if {$mode ni {func shift}} {
    cannot "STANDALONE_MODE is func or shift, not $mode"
}
if {$corner ni {slow typical fast}} {
    cannot "STANDALONE_CORNER is slow, typical or fast, not $corner"
}
set platform [setting STANDALONE_PLATFORM /opt/orfs/flow/platforms/asap7]
set thresholds [setting STANDALONE_THRESHOLDS {LVT RVT SLVT}]
set lefs [lmap path [setting STANDALONE_LEFS] { readable $path }]
set def [readable [setting STANDALONE_DEF]]
set spef [readable [setting STANDALONE_SPEF]]
set sdc [readable [file normalize [setting STANDALONE_SDC]]]
set macro_libraries [lmap path [setting STANDALONE_MACRO_LIBS] { readable $path }]
set out [setting STANDALONE_OUT]
puts "standalone_sdc: $design, mode $mode, corner $corner"

# Read the corner's libraries and the routed design
set library_corner [dict get {slow WC typical TC fast BC} $corner]
if {[catch {platform_liberty $platform $library_corner $thresholds} libraries]} {
    cannot $libraries
}
foreach library [concat $libraries $macro_libraries] {
    read_liberty $library
}
foreach lef $lefs {
    read_lef $lef
}
read_def $def

# Read the parasitics with the hierarchy divider that their header names.
# Instance names of the flat netlist hold '/', so the views' SPEF divides
# with '|', as the sign-off's does.
set handle [open $spef]
set divider ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $handle
if {$divider eq ""} {
    cannot "no *DIVIDER line in $spef"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Record each constraint as the working SDC issues it
# Every command of the SDC that the timer keeps is wrapped, so that a command
# missing from this list shows up below as a kind that write_sdc has and the
# record lacks.
set recorded_commands {
    create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency
    set_clock_groups set_clock_transition set_timing_derate set_case_analysis set_disable_timing
    set_driving_cell set_input_transition set_load set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path
    set_max_transition set_max_capacitance set_max_fanout
}
set exception_commands {
    create_generated_clock set_clock_groups set_case_analysis set_disable_timing
    set_max_delay set_min_delay set_false_path set_multicycle_path
}
set calls {}
proc record {command arguments} {
    set sites {}
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]
                && [dict get $frame file] ne $::this_script} {
            lappend sites [list [file normalize [dict get $frame file]] [dict get $frame line] \
                [dict exists $frame proc]]
        }
    }
    lappend ::calls [list $command $arguments $sites]
}
set this_script [file normalize [info script]]
foreach command $recorded_commands {
    rename ::$command ::standalone_$command
    # The body stays a proper list: OpenROAD's timer reads the command of
    # each frame as one when it names an exception's SDC line.
    proc ::$command {args} [format {
        record %1$s $args
        uplevel 1 [linsert $args 0 ::standalone_%1$s]
    } $command]
}

# Read the working SDC as the sign-off reads it after the clock tree
foreach name {SDC_SCAN_FREE SDC_WITHOUT_DRIVERS} {
    if {[info exists ::env($name)]} {
        unset ::env($name)
    }
}
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $sdc]} message]} {
    cannot "$sdc: $message"
}
foreach command $recorded_commands {
    rename ::$command ""
    rename ::standalone_$command ::$command
}
set_propagated_clock [all_clocks]
puts "standalone_sdc: [llength $calls] constraint commands recorded"

# Check the record against the timer's own copy
set written [file join [file dirname $out] [file rootname [file tail $out]].write_sdc]
file mkdir [file dirname $out]
write_sdc -no_timestamp $written
set handle [open $written]
set kinds {}
foreach line [split [read $handle] "\n"] {
    if {[regexp {^([a-z_]+)\s} $line -> kind] && $kind ni {current_design}} {
        dict set kinds $kind 1
    }
}
close $handle
set seen [lsort -unique [lmap call $calls { lindex $call 0 }]]
foreach kind [dict keys $kinds] {
    if {$kind ni $seen} {
        cannot "the timer holds $kind constraints that were not recorded"
    }
}

# Comment lines that stand right above a line of a file, or with nearest set,
# the first line of the nearest comment above it
array set file_lines {}
proc comment_above {path line {nearest 0}} {
    if {![info exists ::file_lines($path)]} {
        set handle [open $path]
        set ::file_lines($path) [split [read $handle] "\n"]
        close $handle
    }
    set lines $::file_lines($path)
    set block {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {[string match "#*" $text]} {
            set block [linsert $block 0 $text]
        } elseif {[llength $block] || !$nearest} {
            break
        }
    }
    if {$nearest && $line > 1 && ![string match "#*" [string trim [lindex $lines $line-2]]]} {
        return [lrange $block 0 0]
    }
    return $block
}

# Return the reason of an exception, written right above its own line
proc exception_reason {sites} {
    lassign [lindex $sites 0] path line
    return [comment_above $path $line]
}

# Return the label of another command: the comment above the line that
# issued it from the top of the file
proc call_label {sites} {
    foreach site [lreverse $sites] {
        lassign $site path line in_proc
        if {!$in_proc} {
            return [comment_above $path $line 1]
        }
    }
    return {}
}

# Names of timer objects, as SDC object queries
proc object_kind {value} {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $value -> kind]} {
        return $kind
    }
    return ""
}

proc port_patterns {ports} {
    set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
    set buses {}
    set singles {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $name
        } else {
            lappend singles $name
        }
    }
    set patterns $singles
    dict for {base members} $buses {
        set whole [get_ports -quiet "$base\[*\]"]
        if {[llength $whole] == [llength $members]} {
            lappend patterns "$base\[*\]"
        } else {
            lappend patterns {*}$members
        }
    }
    return $patterns
}

proc query_text {command patterns} {
    if {[llength $patterns] == 1} {
        return "\[$command [list [lindex $patterns 0]]\]"
    }
    if {[llength $patterns] <= 6} {
        return "\[$command {[join $patterns { }]}\]"
    }
    set rows {}
    for {set index 0} {$index < [llength $patterns]} {incr index 4} {
        lappend rows "    [join [lrange $patterns $index [expr {$index + 3}]] { }]"
    }
    return "\[$command {\n[join $rows "\n"]\n}\]"
}

# Write a list of objects as a query, and check that the query finds them all
proc objects_text {value} {
    set kinds [lsort -unique [lmap item $value { object_kind $item }]]
    if {[llength $kinds] != 1 || [lindex $kinds 0] eq ""} {
        return [list $value]
    }
    switch $kinds {
        Port {
            set patterns [port_patterns $value]
            set found [get_ports $patterns]
            set command get_ports
        }
        Pin {
            set patterns [lsort -dictionary [lmap pin $value { get_full_name $pin }]]
            set found [get_pins $patterns]
            set command get_pins
        }
        Instance {
            set patterns [lsort -dictionary [lmap cell $value { get_full_name $cell }]]
            set found [get_cells $patterns]
            set command get_cells
        }
        Net {
            set patterns [lsort -dictionary [lmap net $value { get_full_name $net }]]
            set found [get_nets $patterns]
            set command get_nets
        }
        Clock {
            set patterns [lsort -dictionary [lmap clock $value { get_name $clock }]]
            set found [get_clocks $patterns]
            set command get_clocks
        }
        LibertyCell {
            set patterns [lmap cell $value { format %s/%s [get_name [$cell liberty_library]] [get_name $cell] }]
            set found [get_lib_cells $patterns]
            set command get_lib_cells
        }
        default {
            cannot "no query for objects of kind $kinds"
        }
    }
    if {[llength $found] != [llength [lsort -unique $value]]} {
        cannot "[llength $found] objects found again of [llength $value] from $command $patterns"
    }
    return [query_text $command $patterns]
}

proc number_text {value} {
    set text [format %.3f $value]
    regsub {\.?0+$} $text "" text
    if {$text eq "-0"} {
        set text 0
    }
    return $text
}

# Clock arrival at a reference pin
proc reference_arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {$value eq "" || ![string is double -strict $value]} {
        cannot "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# Options that take a value; every other option is a flag
set valued_options {
    -name -period -waveform -clock -reference_pin -lib_cell -pin -from -to -through
    -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -source -master_clock
    -divide_by -multiply_by -edges -edge_shift -group -library -from_pin -to_pin -comment
    -input_transition_rise -input_transition_fall
}

# Split a command's arguments into options and positional values
proc split_arguments {arguments} {
    set options {}
    set values {}
    set count [llength $arguments]
    for {set index 0} {$index < $count} {incr index} {
        set item [lindex $arguments $index]
        if {![string match -* $item] || [string is double -strict $item]} {
            lappend values $item
        } elseif {$item in $::valued_options} {
            incr index
            lappend options [list $item [lindex $arguments $index]]
        } else {
            lappend options [list $item]
        }
    }
    return [list $options $values]
}

# Write one call as text, resolving a reference pin to numbers
proc call_text {command arguments} {
    lassign [split_arguments $arguments] options values
    set reference ""
    set side ""
    set words [list $command]
    foreach option $options {
        lassign $option name value
        switch -- $name {
            -reference_pin {
                set reference $value
                continue
            }
            -max {
                set side max
            }
            -min {
                set side min
            }
        }
        if {[llength $option] == 2} {
            lappend words $name [objects_text $value]
        } else {
            lappend words $name
        }
    }
    set head [join $words " "]
    set note ""
    if {$reference ne ""} {
        if {$command ni {set_input_delay set_output_delay} || [llength $values] != 2 || $side eq ""} {
            cannot "a reference pin on $command $arguments"
        }
        lassign $values delay objects
        set note [get_full_name $reference]

        # Count a budget from the register's arrival on its own side, late
        # for -max and early for -min, as the sign-off's timer does. The
        # layout tool's timer takes an output's reference on the other side,
        # with a credit for the shared clock path, so its own output slacks
        # under the working constraints differ from these by up to 30 ps.
        set arrival [reference_arrival $reference $side]
        if {$command eq "set_input_delay"} {
            set resolved [expr {$delay + $arrival}]
        } else {
            set resolved [expr {$delay - $arrival}]
        }
        return [list [list "$head [number_text $resolved] [objects_text $objects]"] $note]
    }
    foreach value $values {
        if {[string is double -strict $value]} {
            append head " " [number_text $value]
        } else {
            append head " " [objects_text $value]
        }
    }
    return [list [list $head] $note]
}

# Write the file
set design_file [file tail $sdc]
set lines {}
lappend lines "# $design constraints, $mode mode, $corner corner"
lappend lines ""
lappend lines "# This file is generated by scripts/standalone_sdc.tcl from $design_file and the"
lappend lines "# routed design [file tail $def] with [file tail $spef]. Port budgets count from the"
lappend lines "# clock arrival at the port registers at this corner, so the file holds for"
lappend lines "# the $corner corner only. Regenerate it with make views; do not edit it."
lappend lines ""
lappend lines "set_units -time ps -capacitance fF"
lappend lines "set_operating_conditions -analysis_type on_chip_variation"
set label {}
set exceptions 0
set noted {}
foreach call $calls {
    lassign $call command arguments sites
    lassign [call_text $command $arguments] texts pin

    # Give each exception its reason, and each group of others its label
    if {$command in $exception_commands} {
        set reason [exception_reason $sites]
        if {![llength $reason]} {
            cannot "$command at [join [lrange [lindex $sites 0] 0 1] :] has no written reason above it"
        }
        lappend lines "" {*}$reason
        set label [lrange $reason 0 0]
        set noted {}
        incr exceptions
    } else {
        set comment [call_label $sites]
        if {[llength $comment] && [lindex $comment 0] ne [lindex $label 0]} {
            lappend lines "" {*}$comment
            set label $comment
            set noted {}
        }
    }

    # Name the register that a budget counts from, once a group
    if {$pin ne "" && $pin ni $noted} {
        lappend noted $pin
        set late [number_text [reference_arrival [get_pins $pin] max]]
        set early [number_text [reference_arrival [get_pins $pin] min]]
        lappend lines "# The budgets count from the mean clock arrival at the port registers,"
        lappend lines "# taken at $pin: $late ps late and $early ps early."
    }
    lappend lines {*}$texts
}
set handle [open $out w]
puts $handle [join $lines "\n"]
close $handle
file delete $written
puts "standalone_sdc: wrote $out ([llength $calls] commands, $exceptions exceptions with reasons)"
