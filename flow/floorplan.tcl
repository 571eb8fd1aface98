source flow/common.tcl

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design txc
restrict_cells
set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# Every DFFHQN is rebuilt as its SDFH twin under the same name. SE and SI stay
# low until the chains are stitched after global placement.
set scan_tie_net [odb::dbNet_create $block scan_tie_low]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive tag]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$tag] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_tie_net
  [$scan_flop findITerm SI] connect $scan_tie_net
  incr swapped
}
set remaining [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$remaining != 0 || $swapped == 0} {
  utl::error FLW 10 "scan swap left $remaining flops without scan, swapped $swapped"
}
utl::info FLW 11 "$swapped flops swapped for scan flops"

# cell and SRAM area
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# frozen outline
# The die is the one of the RTL freeze, given as numbers, so that a changed
# netlist cannot move it. The margin between die and core holds the pins and
# is a whole number of rows and sites.
lassign $::env(DIE_OUTLINE) die_width die_height
set row_height 0.27
set site_width 0.054
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_width [expr {$die_width - 2.0 * $margin_x}]
set core_height [expr {$die_height - 2.0 * $margin_y}]
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
if {abs($rows * $row_height - $core_height) > 0.0005 || abs($sites * $site_width - $core_width) > 0.0005} {
  utl::error FLW 14 "die outline $die_width x $die_height um leaves a core off the row and site grid"
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set utilization [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]
lassign $::env(UTILIZATION_BAND) utilization_low utilization_high
if {$utilization < $utilization_low || $utilization > $utilization_high} {
  utl::error FLW 15 [format "cells and SRAMs fill %.1f%% of the frozen core, outside %s to %s%%" \
    $utilization $utilization_low $utilization_high]
}

set sram_height [ord::dbu_to_microns [[$db findMaster $sram_master] getHeight]]
if {$core_height < 2.0 * $sram_height + 5.0} {
  utl::error FLW 12 "core height $core_height um cannot hold two SRAM rows"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# The SRAM band spans the middle of the core, between the west data path and
# the east read stations: eight slots, each an SRAM with its write channel
# west of it. Its edges are kept on the block for the later stages.
set sram_width [ord::dbu_to_microns [[$db findMaster $sram_master] getWidth]]
set band_start [expr {$margin_x + $::env(BAND_START) * $core_width}]
set band_end [expr {$band_start + 8 * ($sram_width + $::env(CHANNEL_WIDTH))}]
if {$band_end > $margin_x + $core_width - 10.0} {
  utl::error FLW 13 "the SRAM band leaves no room for the east region"
}
odb::dbDoubleProperty_create $block sram_band_start $band_start
odb::dbDoubleProperty_create $block sram_band_end $band_end

# functional ties, one per load
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_$primary_tag/H
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_$primary_tag/L

# The scan tie drives every SE and SI pin and is added after the repair, which
# would otherwise give each of them a tie cell of its own.
set scan_tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$primary_tag] scan_tie_low]
[$scan_tie findITerm L] connect $scan_tie_net

read_constraints
check_constraints

set report [open $::env(STAGE_DIR)/floorplan.rpt w]
puts $report [format "standard cells  %10.2f um2 (scan flops included)" $cell_area]
puts $report [format "SRAMs           %10.2f um2" $sram_area]
puts $report [format "core            %10.3f x %.3f um, %.2f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die             %10.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "utilization     %10.1f %% (band %s to %s %%)" $utilization $utilization_low $utilization_high]
puts $report [format "SRAM band       %10.3f to %.3f um, %.1f %% of the core width" $band_start $band_end \
  [expr {100.0 * ($band_end - $band_start) / $core_width}]]
puts $report "scan flops      $swapped"
close $report
puts [exec cat $::env(STAGE_DIR)/floorplan.rpt]

write_checkpoint $::env(STAGE_DIR)
