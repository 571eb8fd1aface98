source flow/common.tcl

load_checkpoint $::env(PDN_ODB)
set block [ord::get_db_block]
read_constraints

# The scan pins stay off the tie net during global placement, so that one
# net to every flop does not pull the registers together.
set scan_tie_net [$block findNet scan_tie_low]
foreach iterm [$scan_tie_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# write registers
# Each column's write registers belong in its own slot, where the SRAM's pins
# face west into the channel. Global placement pulled many of them across the
# SRAM into the next channel east (bus plan check, run full-pass-2), so those
# outside their slot move into their own channel before legalization.
set band_start [[odb::dbDoubleProperty_find $block sram_band_start] getValue]
set band_end [[odb::dbDoubleProperty_find $block sram_band_end] getValue]
set slot [expr {($band_end - $band_start) / 8.0}]
set channel_width $::env(CHANNEL_WIDTH)
lassign $::env(MACRO_HALO) halo_x halo_y
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_port[01]\.g_column\\?\[(\d+)\\?\]\.u_write\.} [$inst getName] -> column]} continue
  set west [expr {$band_start + $column * $slot}]
  lassign [$inst getLocation] x y
  set x [ord::dbu_to_microns $x]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set centre [expr {$x + $width / 2.0}]
  if {$centre >= $west && $centre <= $west + $slot - $halo_x} continue
  set target [expr {$centre < $west ? $west + $halo_x : $west + $channel_width - $halo_x - $width}]
  $inst setLocation [ord::microns_to_dbu $target] $y
  incr moved
}
utl::info FLW 51 "$moved write registers moved into their own channel"

# The partial blockages over the write channels steer global placement only;
# the legalizer would take them as hard and find no room for the channel's
# own registers.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# scan chains
source flow/scan.tcl
stitch_scan_chains $::env(SCAN_CHAINS) $::env(STAGE_DIR)/scan_chains.rpt
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $scan_tie_net

# electrical repair and legal placement
# Port buffers and the scan_en tree are built with the case analysis on
# scan_en lifted, because the resizer skips a net held at a constant. The
# value is the functional constraints' own.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 50 "placement is not legal: $message"
}

# timing at the slow corner
estimate_parasitics -placement
check_constraints
check_macros
check_supplies
set report_file $::env(STAGE_DIR)/timing.rpt
report_worst_slack -max > $report_file
report_tns >> $report_file
report_worst_slack -min >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $report_file
report_design_area >> $report_file
puts [exec head -12 $report_file]

# bus plan stations on the placed database
write_db $::env(STAGE_DIR)/stations.odb
set ::env(DATABASE) $::env(STAGE_DIR)/stations.odb
set ::env(PLAN) doc/bus_plan.csv
set ::env(REGIONS) doc/bus_plan_regions.csv
set ::env(STATIONS) 1
set failed [catch {exec openroad -exit -no_init scripts/check_bus_plan.tcl > $::env(STAGE_DIR)/bus_plan.rpt 2>@1}]
file delete $::env(STAGE_DIR)/stations.odb
puts [exec grep -E "^(FAIL|bus plan)" $::env(STAGE_DIR)/bus_plan.rpt]
if {$failed} {
  utl::error FLW 52 "stations outside the bus plan's regions, see $::env(STAGE_DIR)/bus_plan.rpt"
}

write_checkpoint $::env(STAGE_DIR)
write_def $::env(STAGE_DIR)/txc.def
