# Parasitics of a routed level for the hand-off

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "extract_views: cannot run: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc readable {path} {
    if {![file readable $path]} {
        puts "extract_views: cannot run: missing file $path"
        exit 2
    }
    return $path
}

set lefs [lmap path [setting EXTRACT_LEFS] { readable $path }]
set def [readable [setting EXTRACT_DEF]]
set rules [readable [setting EXTRACT_RULES]]
set timer_rc [readable [setting EXTRACT_TIMER_RC]]
set spef [setting EXTRACT_SPEF]

# Read the routed level
foreach lef $lefs {
    read_lef $lef
}
read_def $def

# Set the cut resistances
# The platform gives them to the timer in kilo-ohms, and the database holds
# ohms. Without them every via counts as a short.
set handle [open $timer_rc]
set cuts 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilo_ohms]} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} {
            puts "extract_views: cannot run: no cut layer $name in the technology"
            exit 2
        }
        $layer setResistance [expr {$kilo_ohms * 1000.0}]
        incr cuts
    }
}
close $handle
if {!$cuts} {
    puts "extract_views: cannot run: no via resistance in $timer_rc"
    exit 2
}
puts "extract_views: $cuts cut layers with their resistance"

# Extract with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef]
write_spef $spef

# Divide the hierarchy with '|', as the sign-off's parasitics do. Instance
# names of the flat netlist hold '/', and with '/' as the divider a timer
# takes them for a hierarchy and leaves their nets without parasitics (over
# a thousand nets of the top in OpenROAD's timer).
set handle [open $spef]
set text [read $handle]
close $handle
if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
    puts "extract_views: cannot run: no '*DIVIDER /' line in $spef"
    exit 2
}
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
puts "extract_views: wrote $spef"
