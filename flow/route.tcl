source flow/common.tcl
source flow/corners.tcl

load_corner_checkpoint $::env(CTS_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set report_file $::env(STAGE_DIR)/route.rpt
close [open $report_file w]

# global route
# Signals stay on M1 to M7; M8 and M9 carry only the grid. M2 and M3 lose
# most capacity to pin access and the rails' vias, so they take the largest
# adjustments. M5 to M7 have no pin access and keep their whole capacity:
# over the SRAMs M6 is the only horizontal layer, and with 15% taken off it
# the entry and read bits were sent round through the centre channel (bits
# up to 38 um over their pins' box in global routing, the longest routed bit
# up to 46% over plan); with none taken off, global routing converged in 2
# congestion passes and no bit came more than 14 um over its box.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.0
global_route -congestion_iterations 100 -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

# bus across the SRAMs
# The router takes no layer range for a net, and left to itself it ran some
# entry and read bits near an SRAM row's edge over part of the row on M2 to M4
# beside it (1, 4, 28 and 28 bits in the global routes of release 1.1). The
# nets of the kept segments that cross the SRAMs are routed again on M5 to M7
# around all other routes. The incremental router reroutes only nets whose
# pins have changed, and ignores set_nets_to_route, so each net is rebuilt
# under its own name inside the window. Strips without M2 and M4 beside the
# rows only moved the detours further out, with 4 bits short at best.
proc route_band_nets {} {
  set block [ord::get_db_block]
  set plan_dir [expr {[info exists ::env(BUS_PLAN_DIR)] ? $::env(BUS_PLAN_DIR) : "doc"}]
  lassign [bus_read_table $plan_dir/bus_plan.csv] header segments
  lassign [bus_read_table $plan_dir/bus_plan_bits.csv] header bits
  set crossing {}
  foreach segment $segments {
    if {[dict get $segment keep] == 1 && [dict get $segment upper_um] > 0} {
      dict set crossing [dict get $segment bus],[dict get $segment port],[dict get $segment segment] 1
    }
  }
  set ::bus_manhattan_only 1
  set band_nets {}
  foreach bit $bits {
    if {![dict exists $crossing [dict get $bit bus],[dict get $bit port],[dict get $bit segment]]} continue
    set chain [bus_chain [bus_end [dict get $bit from]] [bus_end [dict get $bit to]]]
    if {![llength $chain]} {
      utl::error FLW 81 "no chain from [dict get $bit from] to [dict get $bit to]"
    }
    foreach net [lindex $chain 2] {
      dict set band_nets [$net getName] 1
    }
  }
  unset ::bus_manhattan_only
  unset -nocomplain ::bus_length_cache

  global_route -start_incremental
  set_routing_layers -signal M5-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  foreach name [dict keys $band_nets] {
    set old [$block findNet $name]
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    set new [odb::dbNet_create $block band_net]
    $new setSigType [$old getSigType]
    foreach iterm [$old getITerms] {
      $iterm connect $new
    }
    foreach bterm [$old getBTerms] {
      $bterm connect $new
    }
    odb::dbNet_destroy $old
    $new rename $name
    $new setDoNotTouch $keep
  }
  utl::info FLW 78 "bus plan: [dict size $band_nets] nets across the SRAMs routed again on M5 to $::env(MAX_ROUTING_LAYER)"
  global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_band.rpt -verbose
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
route_band_nets

# timing on the global routes, repaired at both corners
estimate_parasitics -global_routing
set channel [open $report_file a]
puts $channel "global route"
close $channel
report_corner_slack $report_file
# Margins cover the difference between the global routes and the extracted
# detailed ones. In the first whole sign-off run, repair without a slew
# margin left 8 pins up to 3.7% over the 320 ps slew limit, and a 5 ps hold
# margin left 1.6 ps of hold slack at FF after extraction. The worst setup
# path of runs bus-plan-5 and bus-plan-6 moved by -10 and +16 ps from global
# route to extraction, so setup is repaired to 25 ps.
hold_sram_inputs
bus_keep_nets setup
# The resizer skips a net held at a constant, so the scan_en tree is
# repaired with the case analysis lifted, as at placement. Left alone after
# placement, one of its nets of run bus-plan-13 reached 478 ps of slew.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 25
bus_keep_nets hold
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
bus_keep_nets setup

# The resizer keeps the routes of the nets it changes; only the nets of the
# cells that legalization moves are routed again.
global_route -start_incremental
bus_release_grown_logic
place_pin_hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
if {[catch {check_placement_in_rows} message]} {
  utl::error FLW 82 "placement is not legal after repair: $message"
}

# Hold repair splits band nets at its delay cells, which now stand beside
# their loads, and the incremental router took some of the new nets off M5
# to M7 over the SRAMs (4 and 9 entry bits in run bus-plan-11).
route_band_nets
estimate_parasitics -global_routing
set channel [open $report_file a]
puts $channel "global route, repaired"
close $channel
report_corner_slack $report_file

# antennas
# The ASAP7 technology LEF states no antenna rules, so the check can find
# nothing and no diode is inserted.
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt

# detailed route
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

global_connect
check_supplies
set channel [open $report_file a]
puts $channel "detailed route: $violations violations"
close $channel
report_design_area >> $report_file
puts [exec cat $report_file]

write_checkpoint $::env(STAGE_DIR)
if {$violations > 0} {
  utl::error FLW 83 "detailed route left $violations violations"
}
