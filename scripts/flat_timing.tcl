# Flat timing across both levels

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir flat_liberty.tcl]

set failures {}
set notes {}

# Stop at an input that can't be read. Exit code 2 keeps it apart from a miss.
proc unreadable {message} {
    puts "flat_timing: cannot run: $message"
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

proc fail {message} {
    lappend ::failures $message
    puts "flat_timing: FAIL $message"
}

proc note {message} {
    lappend ::notes $message
    puts "flat_timing: note: $message"
}

# Settings
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$mode ni {func shift}} {
    unreadable "FLAT_MODE is func or shift, not $mode"
}
if {$corner ni {slow fast}} {
    unreadable "FLAT_CORNER is slow or fast, not $corner"
}
set platform [setting FLAT_PLATFORM /opt/orfs/flow/platforms/asap7]
set thresholds [setting FLAT_THRESHOLDS {LVT RVT SLVT}]
set slice_netlist [readable [setting FLAT_SLICE_NETLIST]]
set slice_spef [readable [setting FLAT_SLICE_SPEF]]
set top_netlist [readable [setting FLAT_TOP_NETLIST]]
set top_spef [readable [setting FLAT_TOP_SPEF]]
set top_estimate [expr {[setting FLAT_TOP_ESTIMATE 0] eq "1"}]
set sdc [readable [setting FLAT_SDC [file normalize [file join $script_dir .. constraints pdcp_top.sdc]]]]
set slice_count [setting FLAT_SLICES 6]
set report_dir [setting FLAT_REPORT_DIR]
file mkdir $report_dir
set run ${mode}_${corner}
puts "flat_timing: mode $mode, corner $corner"
if {$top_estimate} {
    note "top parasitics are placement estimates ($top_spef), so every figure is an estimate"
}

# Limits in ps
set insertion_limit [dict create clk_core 650.0 clk_axil 760.0]
set skew_limit 120.0
set offset_limit 60.0

# Liberty
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
set library_corner [dict get {slow WC fast BC} $corner]
if {[catch {platform_liberty $platform $library_corner $thresholds} libraries]} {
    unreadable $libraries
}
foreach library $libraries {
    read_liberty $library
}

# Find the SRAMs that have only a typical view
set typical_only {}
foreach master $sram_masters {
    set path [readable [file join $platform lib NLDM $master.lib]]
    read_liberty $path
    set handle [open $path]
    set header [read $handle 20000]
    close $handle
    if {[regexp {default_operating_conditions\s*:\s*"?([^;"]+)} $header -> condition]
            && [string match -nocase {t[ty]*} [string trim $condition]]} {
        lappend typical_only $master
    }
}
if {[llength $typical_only]} {
    note "typical view only for [join $typical_only {, }]: figures on paths or pins at these SRAMs are estimates"
}

# Netlists
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design pdcp_top]} {
    unreadable "pdcp_top does not link"
}
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == pdcp_slice" *] { get_full_name $cell }]]
if {[llength $slices] != $slice_count} {
    unreadable "[llength $slices] pdcp_slice instances at the top, expected $slice_count"
}
puts "flat_timing: slices [join $slices {, }]"

# Parasitics
read_spef $top_spef
foreach slice $slices {
    read_spef -path $slice $slice_spef
}

# Check the annotation
# Drivers without loads (unused ports and SRAM outputs) have no extracted net,
# and tie cells drive constants, so both are left out of the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set missing {}
set constants 0
set seen 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
        incr seen
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} {
        continue
    }
    set name [string map {\\ ""} $name]
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set cell [get_property [get_property $pin instance] ref_name]
        if {[string match {TIE*} $cell]} {
            incr constants
            continue
        }
        set loads [expr {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] - 1}]
    } else {
        set port [get_ports -quiet $name]
        if {![llength $port]} {
            unreadable "annotation report names $name, which is neither pin nor port"
        }
        set loads [llength [get_pins -of_objects [get_nets -of_objects $port]]]
    }
    if {$loads > 0} {
        lappend missing "$name ($section)"
    }
}
if {$seen != 2} {
    unreadable "the annotation report has no count of unannotated drivers"
}
puts "flat_timing: loaded nets without parasitics: [llength $missing]"
if {$constants} {
    note "$constants tie-cell drivers without parasitics (constant nets)"
}
if {[llength $missing]} {
    foreach name [lrange $missing 0 19] {
        puts "  $name"
    }
    unreadable "[llength $missing] loaded nets have no parasitics"
}

# Constraints, as the sign-off reads them after the tree
set ::env(SIGNOFF_MODE) $mode
if {[info exists ::env(SDC_SCAN_FREE)]} {
    unset ::env(SDC_SCAN_FREE)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach clock {clk_core clk_axil} {
    if {![llength [get_clocks -quiet $clock]]} {
        unreadable "the constraints define no clock $clock"
    }
}

# Name the pins that the port budgets count from
# In the flat design the mean arrival takes in the slices' registers too, where
# the top's own sign-off sees only the hub's, so port paths can differ from it.
if {[info commands at_mean_arrival] ne ""} {
    foreach clock {clk_core clk_axil} {
        set reference [at_mean_arrival $clock]
        set at [lsearch $reference -reference_pin]
        if {$at >= 0} {
            puts "flat_timing: $clock port budgets count from [get_full_name [lindex $reference $at+1]]"
        } else {
            puts "flat_timing: $clock port budgets count from the clock's source"
        }
    }
}

# Apply the sign-off derates
# The top's constraints hold no SRAM, so the double derate of the typical-only
# views is set here as the slice's constraints set it.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach master $typical_only {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# Return the worst path found with the given options, as a dict
proc worst_path {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {![dict size $worst] || $slack < [dict get $worst slack]} {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            set worst [dict create slack $slack start [get_full_name $start] end [get_full_name $end]]
        }
    }
    if {[dict size $worst]} {
        set estimate 0
        foreach key {start end} {
            set pin [get_pins -quiet [dict get $worst $key]]
            if {[llength $pin] && [get_property [get_property $pin instance] ref_name] in $::typical_only} {
                set estimate 1
            }
        }
        dict set worst estimate $estimate
    }
    return $worst
}

proc path_text {path} {
    if {![dict size $path]} {
        return "no path"
    }
    set text [format "%+.1f ps  %s -> %s" [dict get $path slack] [dict get $path start] [dict get $path end]]
    if {[dict get $path estimate]} {
        append text "  (estimate, typical SRAM view)"
    }
    return $text
}

# Worst slack of the corner
set side [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set overall [worst_path $side]
if {![dict size $overall]} {
    unreadable "no constrained $check path"
}
puts "flat_timing: worst $check slack [path_text $overall]"
if {[dict get $overall slack] < 0} {
    fail [format "worst %s slack %.1f ps" $check [dict get $overall slack]]
}
report_checks -path_delay $side -format full_clock_expanded -digits 1 -group_path_count 5 \
    > [file join $report_dir ${run}_worst.rpt]

# Sort register pins by slice
proc owner {name} {
    foreach slice $::slices {
        if {[string first "$slice/" $name] == 0} {
            return $slice
        }
    }
    return hub
}

set clock_pins_by_owner [dict create]
set data_pins_by_owner [dict create]
foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins_by_owner [owner [get_full_name $pin]] $pin
}
foreach pin [all_registers -data_pins] {
    dict lappend data_pins_by_owner [owner [get_full_name $pin]] $pin
}

# Worst path at each slice place
set places {}
puts "flat_timing: $check slack at each slice place (into, inside, out of)"
foreach slice $slices {
    set cell [get_cells $slice]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![dict exists $clock_pins_by_owner $slice] || ![dict exists $data_pins_by_owner $slice]} {
        unreadable "no register in $slice"
    }
    set into [worst_path $side -through $inputs]
    set inside [worst_path $side -from [dict get $clock_pins_by_owner $slice] -to [dict get $data_pins_by_owner $slice]]
    set out [worst_path $side -through $outputs]
    if {![dict size $into] || ![dict size $out] || ![dict size $inside]} {
        unreadable "no constrained path into, inside or out of $slice"
    }
    set margin [expr {min([dict get $into slack], [dict get $out slack])}]
    dict set places $slice [dict create into $into inside $inside out $out margin $margin]
    puts "  $slice"
    puts "    into    [path_text $into]"
    puts "    inside  [path_text $inside]"
    puts "    out of  [path_text $out]"
    puts [format "    budget margin %+.1f ps" $margin]
    foreach {kind label} {into "into" inside "inside" out "out of"} {
        set slack [dict get [set $kind] slack]
        if {$slack < 0} {
            fail [format "%s slack %.1f ps %s %s" $check $slack $label $slice]
        }
    }
    report_checks -path_delay $side -format full_clock_expanded -digits 1 -through $inputs \
        > [file join $report_dir ${run}_[string map {[ "" ] "" . _} $slice]_into.rpt]
    report_checks -path_delay $side -format full_clock_expanded -digits 1 -through $outputs \
        > [file join $report_dir ${run}_[string map {[ "" ] "" . _} $slice]_out.rpt]
}

# Clock insertion at every register and macro clock pin
# Each pin's insertion is taken midway between its early and late arrival, as
# the sign-off's mean clock arrival takes it, so that derates do not add to skew.
proc stats {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

set clocks {}
foreach clock {clk_core clk_axil} {
    set object [get_clocks $clock]
    set period [get_property $object period]
    set by_owner [dict create]
    set all {}
    set registers {}
    set macros {}
    set extreme [dict create]
    foreach edge {rise fall} {
        set pins [all_registers -${edge}_clock $object -clock_pins]
        set shift [expr {$edge eq "rise" ? 0.0 : $period / 2.0}]
        foreach pin $pins {
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {$late eq "" || $early eq ""} {
                unreadable "no clock arrival at [get_full_name $pin]"
            }
            set latency [expr {($late + $early) / 2.0 - $shift}]
            set name [get_full_name $pin]
            lappend all $latency
            if {[get_property [get_property $pin instance] ref_name] in $::sram_masters} {
                lappend macros $latency
            } else {
                lappend registers $latency
                dict lappend by_owner [owner $name] $latency
            }
            if {![dict exists $extreme min] || $latency < [lindex [dict get $extreme min] 0]} {
                dict set extreme min [list $latency $name]
            }
            if {![dict exists $extreme max] || $latency > [lindex [dict get $extreme max] 0]} {
                dict set extreme max [list $latency $name]
            }
        }
    }
    if {![llength $all]} {
        unreadable "no register clock pin on $clock"
    }
    lassign [stats $all] count minimum mean maximum
    set skew [expr {$maximum - $minimum}]
    lassign [stats $registers] register_count register_min register_mean register_max
    set entry [dict create pins $count registers $register_count macros [llength $macros] \
        min $minimum mean $mean max $maximum skew $skew \
        register_skew [expr {$register_max - $register_min}] \
        min_pin [lindex [dict get $extreme min] 1] max_pin [lindex [dict get $extreme max] 1]]
    puts [format "flat_timing: %s insertion at %d pins (%d registers, %d macros): min %.1f, mean %.1f, max %.1f ps" \
        $clock $count $register_count [llength $macros] $minimum $mean $maximum]
    puts [format "  skew %.1f ps over all pins (%.1f over registers alone), from %s to %s" \
        $skew [dict get $entry register_skew] [dict get $entry min_pin] [dict get $entry max_pin]]
    if {$maximum > [dict get $insertion_limit $clock]} {
        fail [format "%s insertion %.1f ps over %.0f" $clock $maximum [dict get $insertion_limit $clock]]
    }
    if {$skew > $skew_limit} {
        fail [format "%s skew %.1f ps over %.0f" $clock $skew $skew_limit]
    }

    # Offset of each slice's mean arrival against the hub's
    set offsets [dict create]
    if {[dict exists $by_owner hub]} {
        lassign [stats [dict get $by_owner hub]] hub_count hub_min hub_mean hub_max
        dict set entry hub [dict create registers $hub_count min $hub_min mean $hub_mean max $hub_max]
        puts [format "  hub: %d registers, min %.1f, mean %.1f, max %.1f ps" $hub_count $hub_min $hub_mean $hub_max]
        foreach slice $slices {
            if {![dict exists $by_owner $slice]} {
                continue
            }
            lassign [stats [dict get $by_owner $slice]] slice_count slice_min slice_mean slice_max
            set offset [expr {$slice_mean - $hub_mean}]
            dict set offsets $slice [dict create registers $slice_count min $slice_min mean $slice_mean \
                max $slice_max offset $offset]
            puts [format "  %s: %d registers, min %.1f, mean %.1f, max %.1f ps, offset to the hub %+.1f ps" \
                $slice $slice_count $slice_min $slice_mean $slice_max $offset]
            if {abs($offset) > $offset_limit} {
                fail [format "%s hub-to-slice offset %.1f ps at %s over %.0f" $clock $offset $slice $offset_limit]
            }
        }
    }
    if {$clock eq "clk_core" && [dict size $offsets] != [llength $slices]} {
        unreadable "clk_core reaches no register of some slice"
    }
    dict set entry slices $offsets
    if {[llength $macros] && [llength $typical_only]} {
        dict set entry estimate 1
    } else {
        dict set entry estimate 0
    }
    dict set clocks $clock $entry
}
report_clock_latency -digits 1 > [file join $report_dir ${run}_latency.rpt]

# JSON text
proc json_string {value} {
    return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

proc json_number {value} {
    if {[string is integer -strict $value]} {
        return $value
    }
    return [format %.3f $value]
}

proc json_object {args} {
    set items {}
    foreach {key value} $args {
        lappend items "[json_string $key]: $value"
    }
    return "\{[join $items {, }]\}"
}

proc json_strings {values} {
    return "\[[join [lmap value $values { json_string $value }] {, }]\]"
}

proc json_path {path} {
    if {![dict size $path]} {
        return null
    }
    json_object slack [json_number [dict get $path slack]] start [json_string [dict get $path start]] \
        end [json_string [dict get $path end]] estimate [expr {[dict get $path estimate] ? "true" : "false"}]
}

proc json_numbers {values keys} {
    set items {}
    foreach key $keys {
        lappend items $key [json_number [dict get $values $key]]
    }
    json_object {*}$items
}

# Verdict and summary
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set place_items {}
dict for {slice place} $places {
    lappend place_items $slice [json_object into [json_path [dict get $place into]] \
        inside [json_path [dict get $place inside]] out [json_path [dict get $place out]] \
        margin [json_number [dict get $place margin]]]
}
set clock_items {}
dict for {clock entry} $clocks {
    set slice_items {}
    dict for {slice figures} [dict get $entry slices] {
        lappend slice_items $slice [json_numbers $figures {registers min mean max offset}]
    }
    set hub null
    if {[dict exists $entry hub]} {
        set hub [json_numbers [dict get $entry hub] {registers min mean max}]
    }
    lappend clock_items $clock [json_object \
        pins [dict get $entry pins] registers [dict get $entry registers] macros [dict get $entry macros] \
        min [json_number [dict get $entry min]] mean [json_number [dict get $entry mean]] \
        max [json_number [dict get $entry max]] skew [json_number [dict get $entry skew]] \
        register_skew [json_number [dict get $entry register_skew]] \
        min_pin [json_string [dict get $entry min_pin]] max_pin [json_string [dict get $entry max_pin]] \
        estimate [expr {[dict get $entry estimate] ? "true" : "false"}] \
        hub $hub slices [json_object {*}$slice_items]]
}
set inputs [json_object slice_netlist [json_string $slice_netlist] slice_spef [json_string $slice_spef] \
    top_netlist [json_string $top_netlist] top_spef [json_string $top_spef] sdc [json_string $sdc]]
set limits [json_object insertion [json_object {*}$insertion_limit] skew $skew_limit \
    hub_to_slice $offset_limit slack 0]
set summary [file join $report_dir $run.json]
set handle [open $summary w]
puts $handle [json_object mode [json_string $mode] corner [json_string $corner] check [json_string $check] \
    verdict [json_string $verdict] \
    top_parasitics [json_string [expr {$top_estimate ? "placement estimate" : "extracted"}]] \
    inputs $inputs limits $limits typical_only [json_strings $typical_only] \
    worst [json_path $overall] places [json_object {*}$place_items] clocks [json_object {*}$clock_items] \
    failures [json_strings $failures] notes [json_strings $notes]]
close $handle
puts "flat_timing: wrote $summary"
puts "flat_timing: $run $verdict"
exit [expr {[llength $failures] ? 1 : 0}]
