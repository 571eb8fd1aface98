source flow/common.tcl

load_checkpoint $::env(PINS_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set band_start [[odb::dbDoubleProperty_find $block sram_band_start] getValue]
set band_end [[odb::dbDoubleProperty_find $block sram_band_end] getValue]

# SRAMs by master, keyed by port and column from their instance path
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_port(\d)\..*g_column\\?\[(\d+)\\?\]} $name -> port column]} {
    utl::error FLW 30 "SRAM $name has no port and column in its path"
  }
  dict set srams $port $column $inst
}
foreach port {0 1} {
  for {set column 0} {$column < 8} {incr column} {
    if {![dict exists $srams $port $column]} {
      utl::error FLW 31 "no SRAM for port $port column $column"
    }
  }
}

# Eight columns share the band. Each column is an SRAM at the east end of its
# slot with the write channel west of it; port 0 stands flush with the north
# core edge and port 1 flush with the south edge. MX on the north row and R0
# on the south row keep the pins on the west edge and bring both SRAMs'
# address and control pins to the centre line, where the request nets run.
set master [$db findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set site_width 0.054
set slot [expr {($band_end - $band_start) / 8.0}]
set channel_width [expr {$slot - $sram_width}]
if {$channel_width < 6.0} {
  utl::error FLW 32 "write channel of $channel_width um is under 6 um"
}
# The SRAM's pins are M4 rectangles on its west edge, all at one offset from
# the M4 track pitch. Each SRAM stands as close to its core edge as puts those
# pin centres on M4 tracks: a pin between tracks gets access vias that the
# detailed router leaves unconnected (DRT-0206, port 0 in the first routing).
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set height_dbu [$master getHeight]
set pin_offsets {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "M4"} {
        utl::error FLW 34 "SRAM pin [$mterm getName] is not on M4"
      }
      set centre [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
      dict set pin_offsets [expr {$centre % $m4_pitch}] [$mterm getName]
    }
  }
}
if {[dict size $pin_offsets] != 1} {
  utl::error FLW 35 "SRAM pin centres lie at [dict size $pin_offsets] offsets from the M4 pitch"
}
set pin_offset [lindex [dict keys $pin_offsets] 0]
# the smallest step from the core edge into the core that puts the pins on tracks
proc track_step {pin_y} {
  upvar m4_origin origin m4_pitch pitch
  return [expr {(($pin_y - $origin) % $pitch + $pitch) % $pitch}]
}
set north_y [expr {[$core yMax] - $height_dbu}]
set north_step [track_step [expr {$north_y + $height_dbu - $pin_offset}]]
set north_y [expr {$north_y - $north_step}]
set south_step [expr {(-[track_step [expr {[$core yMin] + $pin_offset}]] % $m4_pitch + $m4_pitch) % $m4_pitch}]
set south_y [expr {[$core yMin] + $south_step}]

set report [open $::env(STAGE_DIR)/macros.rpt w]
puts $report [format "M4 tracks from %.3f um at %.3f um; SRAM pins %.3f um above a track multiple" \
  [ord::dbu_to_microns $m4_origin] [ord::dbu_to_microns $m4_pitch] [ord::dbu_to_microns $pin_offset]]
puts $report [format "north row %.3f um below the core edge, south row %.3f um above it" \
  [ord::dbu_to_microns $north_step] [ord::dbu_to_microns $south_step]]
puts $report [format "slot %.3f um, channel %.3f um" $slot $channel_width]
for {set column 0} {$column < 8} {incr column} {
  set east [expr {$band_start + ($column + 1) * $slot}]
  set x [expr {$core_left + floor(($east - $sram_width - $core_left) / $site_width) * $site_width}]
  set x [expr {round($x * 1000.0) / 1000.0}]
  foreach port {0 1} {
    set inst [dict get $srams $port $column]
    if {$port == 0} {
      set y [ord::dbu_to_microns $north_y]
      set orientation MX
    } else {
      set y [ord::dbu_to_microns $south_y]
      set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts $report [format "port %d column %d  %-44s %s  x %.3f to %.3f  y %.3f to %.3f" $port $column \
      [$inst getName] [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# within one M4 pitch of the core edges, every pin on an M4 track
foreach column [dict keys [dict get $srams 0]] {
  set north [dict get $srams 0 $column]
  set south [dict get $srams 1 $column]
  set north_gap [expr {[$core yMax] - [[$north getBBox] yMax]}]
  set south_gap [expr {[[$south getBBox] yMin] - [$core yMin]}]
  if {$north_gap < 0 || $north_gap >= $m4_pitch || $south_gap < 0 || $south_gap >= $m4_pitch} {
    utl::error FLW 33 "column $column is not within one M4 pitch of the core edges"
  }
  foreach inst [list $north $south] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[track_step $centre] != 0} {
        utl::error FLW 36 "pin [$iterm getName] of [$inst getName] is off the M4 tracks"
      }
    }
  }
}

# Rows stop 1 um short of the SRAMs on the pin side too, which leaves pin
# access and the channel's supply straps clear of cells; the rest of each
# channel is rows, with a tap cell at both ends of every row piece.
lassign $::env(MACRO_HALO) halo_x halo_y
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$primary_tag \
  -endcap_master TAPCELL_ASAP7_75t_$primary_tag \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Partial blockages over the channels hold them at half density, so that
# the write registers, which their SRAM pins pull in, keep routing room and
# other logic does not crowd the mouths.
for {set column 0} {$column < 8} {incr column} {
  set box [[dict get $srams 1 $column] getBBox]
  set east [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}]
  set west [expr {$east - $channel_width + 2.0 * $halo_x}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $west] [$core yMin] \
    [ord::microns_to_dbu $east] [$core yMax]]
  $blockage setMaxDensity 50.0
}

check_macros
close $report
puts [exec cat $::env(STAGE_DIR)/macros.rpt]

read_constraints
check_constraints
write_checkpoint $::env(STAGE_DIR)
