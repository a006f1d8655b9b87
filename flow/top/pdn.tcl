# Top power grid

source $::env(FLOORPLAN_PLAN)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the slice columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set slice_centers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pdcp_slice"} { continue }
  set pins [[$inst findITerm VDD] getBBox]
  lappend slice_centers [expr {([$pins xMin] + [$pins xMax]) / 2.0 / $dbu}]
}
set slice_centers [lsort -real -unique $slice_centers]

# Place the M9 straps
# Sign-off draws a slice's current at the middle of each of its pin shapes, so
# a narrow VDD and VSS pair stands on either side of each column's centre. The
# pair stays under 0.5 um wide, which lets it stand 0.08 apart. Wide straps
# at about 23 um, halfway between, carry the rest of the current.
set column_count [expr {[llength $slice_centers] - 1}]
set column_span [expr {[lindex $slice_centers end] - [lindex $slice_centers 0]}]
set column_pitch [expr {round(1000.0 * $column_span / $column_count) / 1000.0}]
set pair_width 0.48
set pair_spacing 0.08
set pair_first [expr {[lindex $slice_centers 0] - ($pair_width + $pair_spacing) / 2.0 - $core_x}]
set pair_offset [expr {$pair_first - floor($pair_first / $column_pitch) * $column_pitch}]
set m9_width 1.6
set m9_spacing 1.6
set straps_per_column [expr {round($column_span / $column_count / 23.4)}]
set m9_pitch [expr {round(1000.0 * $column_span / $column_count / $straps_per_column) / 1000.0}]
set m9_first [expr {[lindex $slice_centers 0] + $m9_pitch / 2.0 - ($m9_width + $m9_spacing) / 2.0 - $core_x}]
set m9_offset [expr {$m9_first - floor($m9_first / $m9_pitch) * $m9_pitch}]

# Place the M8 straps
# A VDD and VSS pair runs along the middle of each channel and of the spine,
# and one more between each of those in the hub. The pitch keeps exactly one
# pair inside every 12 um channel, because each pair costs the channel about
# ten M6 tracks. Over the slices M8 is cut away.
proc room_middle {name} {
  foreach room $::plan_rooms {
    if {[lindex $room 0] eq $name} { return [expr {([lindex $room 2] + [lindex $room 4]) / 2.0}] }
  }
  error "no room $name in the plan"
}
set m8_width 1.6
set m8_spacing 1.6
set south_middle [room_middle south_channel]
set m8_pitch [expr {round(1000.0 * ([room_middle spine] - $south_middle) / 12) / 1000.0}]
set m8_offset [expr {$south_middle - ($m8_width + $m8_spacing) / 2.0 - $core_y}]

# Rails and M5 straps where the top's own cells stand
# The M5 pitch is half the platform's. Along the 18 nm rails and the narrow
# M5 straps the top's cells dropped over 1.5% at 10.8 um.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $pair_width -spacing $pair_spacing -pitch $column_pitch \
  -offset $pair_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join M5 to M8 through short pads
# Six rows of cuts keep the M6 pad at 0.44 um tall and leave the channel's
# other M6 tracks free. The 78 nm pitch holds V6 to its 45 nm spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M6 pins to the M9 straps that cross them
# Six columns of cuts keep the M7 pads at 0.42 um, under the 0.64 um maximum
# width, also under the wide straps. The wide-via rules are left out, because
# their bar cuts count as one cut each in the drop analysis. V8 keeps the
# 98 nm pitch of its own via rule.
define_pdn_grid -name slices -macro -cells {pdcp_slice} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M9} -cut_pitch 0.078 -max_columns 6 -dont_use_vias {.*widePWR.*}
