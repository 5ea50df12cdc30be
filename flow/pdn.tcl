# Power grid from M1 to M9, fed at the package bumps over the block

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Rails and lower straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The followpin rails are 18 nm wide, so the M5 pitch sets how far a cell's
# current runs along them: 2.7 um puts every cell within 1.35 um of a strap.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps
# M7 also carries signals. Each strap is centred between two M7 tracks, and the
# pitch and half pitch are whole numbers of tracks, so every strap blocks the
# same tracks. pdngen's offset is that of the first strap's centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set core_y0 [expr { [[$block getCoreArea] yMin] / double($dbu) }]
set m7_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX]
set m7_track_pitch [expr { ([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu) }]
set m7_width 0.544
set m7_pitch [expr { 170 * $m7_track_pitch }]
set between [expr { [lindex $m7_tracks 0] / double($dbu) + $m7_track_pitch / 2 }]
set m7_centre [expr { $between + ceil(($core_x0 + 2.0 - $between) / $m7_track_pitch) * $m7_track_pitch }]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr { $m7_pitch / 2 - $m7_width }] \
  -pitch $m7_pitch -offset [expr { $m7_centre - $core_x0 }] -starts_with POWER

# M8 and M9 mesh
# Interleaved VDD and VSS straps at the widest legal width (2 um) over the
# whole die, eight pairs to the 50 um bump pitch. The pattern is centred on the
# die like the bumps: under each 20 um pad, VDD gets four M9 straps and three
# M8 straps and VSS the reverse, so every pad has twelve strap crossings.
set mesh_width 2.0
set mesh_pitch 6.25
set die [$block getDieArea]
set die_centre_x [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
set die_centre_y [expr { ([$die yMin] + [$die yMax]) / 2.0 / $dbu }]
set m9_offset [expr { fmod($die_centre_x - $core_x0, $mesh_pitch) }]
set m8_offset [expr { fmod($die_centre_y - $mesh_pitch / 2 - $core_y0, $mesh_pitch) }]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr { $mesh_pitch / 2 - $mesh_width }] \
  -pitch $mesh_pitch -offset $m8_offset -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr { $mesh_pitch / 2 - $mesh_width }] \
  -pitch $mesh_pitch -offset $m9_offset -starts_with GROUND -extend_to_boundary

# Vias
# Default via arrays break the cut spacing from V6 up: V6 and V7 need a cut
# pitch of 0.078 um (46 nm between cuts) and V8 one of 0.114 um.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# M5 straps cross each fakeram's M4 supply pins and meet the core grid's M6.
set macro_masters {}
foreach inst [find_macros] {
  set master [[$inst getMaster] getName]
  if { [lsearch -exact $macro_masters $master] < 0 } {
    lappend macro_masters $master
  }
}
# Above and below a macro the core straps stop only 0.27 um short, so that they
# still reach the rails of the row next to the macro's row halo (1.08 um); with
# a halo of 1.08 here those rails were fed only from their far ends.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo {1.08 0.27 1.08 0.27}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
