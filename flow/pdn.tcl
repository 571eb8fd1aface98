source flow/common.tcl

load_checkpoint $::env(MACROS_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set band_start [[odb::dbDoubleProperty_find $block sram_band_start] getValue]
set band_end [[odb::dbDoubleProperty_find $block sram_band_end] getValue]

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SRAM columns by query, west to east
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [$inst getOrient] eq "R0"} {
    lappend columns [ord::dbu_to_microns [[$inst getBBox] xMin]]
  }
}
set columns [lsort -real $columns]
if {[llength $columns] != 8} {
  utl::error FLW 40 "expected eight SRAM columns, found [llength $columns]"
}
set sram_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram_master] getWidth]]

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs: every 5.4 um over the west and east regions; over the band one
# pair in each write channel and two over each SRAM column, which also land on
# the SRAMs' M4 supply pins
set m5_pitch 5.4
set m5_width 0.12
set m5_spacing 0.072
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set west_count [expr {int(($band_start - $core_left - 2.0) / $m5_pitch)}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset 1.0 -number_of_straps $west_count
set east_offset [expr {ceil(($band_end + 2.0 - $core_left) / 0.054) * 0.054}]
set east_count [expr {int(($core_right - $core_left - $east_offset - 0.5) / $m5_pitch) + 1}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $east_offset -number_of_straps $east_count

set channel_width [expr {($band_end - $band_start) / 8.0 - $sram_width}]
foreach sram_x $columns {
  set channel_centre [expr {$sram_x - $channel_width / 2.0}]
  set offsets [list [expr {$channel_centre - $m5_pair / 2.0}] \
    [expr {$sram_x + 0.25 * $sram_width - $m5_pair / 2.0}] \
    [expr {$sram_x + 0.75 * $sram_width - $m5_pair / 2.0}]]
  foreach x $offsets {
    set offset [expr {round(($x - $core_left) / 0.048) * 0.048}]
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
      -offset $offset -number_of_straps 1
  }
}

# M6 pairs every 5.4 um; the SRAM grid below replaces them over the SRAMs
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 pairs every 10.8 um over the west and east regions. Over the band each
# write channel and each SRAM column gets a pair of its own, centred on it:
# at the regular pitch some SRAMs had only a VDD strap above them, and their
# VSS current ran down the M5 straps to the nearest M6 pair outside (7.9% drop
# at the first whole sign-off run).
set m7_pitch 10.8
set m7_width 0.544
set m7_spacing 0.544
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set west_count [expr {int(($band_start - $core_left - 2.0 - $m7_pair - 1.0) / $m7_pitch) + 1}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset 2.0 -number_of_straps $west_count
set east_offset [expr {ceil(($band_end + 1.0 - $core_left) / 0.064) * 0.064}]
set east_count [expr {int(($core_right - $core_left - $east_offset - $m7_pair) / $m7_pitch) + 1}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $east_offset -number_of_straps $east_count
foreach sram_x $columns {
  set channel_centre [expr {$sram_x - $channel_width / 2.0}]
  foreach centre [list $channel_centre [expr {$sram_x + $sram_width / 2.0}]] {
    set offset [expr {round(($centre - $m7_pair / 2.0 - $core_left) / 0.064) * 0.064}]
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
      -offset $offset -number_of_straps 1
  }
}

# the M8 and M9 mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 19.44 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 19.44 -offset 3.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm apart, which the default array misses
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 arrays are thinned for the wire rules of the wide M8 and M9 straps
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Over the SRAMs the M6 pairs stand 16.2 um apart, a third of the pitch
# elsewhere, to leave M6 tracks for the buses that cross the band.
lassign $::env(MACRO_HALO) halo_x halo_y
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 16.2 -offset 3.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen

# Every SRAM has a VDD and a VSS strap on M7 wholly above it, which its M6
# pairs join.
proc check_sram_m7 {} {
  global sram_master
  set block [ord::get_db_block]
  set straps {VDD {} VSS {}}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
          dict lappend straps $net_name [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set bbox [$inst getBBox]
    foreach net_name {VDD VSS} {
      set found 0
      foreach strap [dict get $straps $net_name] {
        if {[lindex $strap 0] >= [$bbox xMin] && [lindex $strap 1] <= [$bbox xMax]} {
          set found 1
        }
      }
      if {!$found} {
        utl::error FLW 41 "SRAM [$inst getName] has no $net_name strap on M7 above it"
      }
    }
  }
}
check_sram_m7

check_supplies
check_macros
read_constraints
check_constraints
write_checkpoint $::env(STAGE_DIR)
