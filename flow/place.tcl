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

# station arrays of the bus plan, fixed before global placement
source flow/stations.tcl
source flow/bus_chains.tcl
set placed [place_stations]
lassign [bus_read_table doc/bus_plan_stations.csv] header planned
if {[llength $planned] != $placed} {
  utl::error FLW 53 "$placed station registers placed, [llength $planned] in the plan: make bus-plan"
}
foreach row $planned {
  set inst [station_inst [dict get $row instance]]
  lassign [$inst getLocation] x y
  if {abs([station_um $x] - [dict get $row x_um]) > 0.0005 || abs([station_um $y] - [dict get $row y_um]) > 0.0005} {
    utl::error FLW 54 "[dict get $row instance] placed away from the plan's position: make bus-plan"
  }
}
utl::info FLW 55 "$placed station registers fixed at the plan's positions"
set logic [place_chain_logic]
lassign [bus_read_table doc/bus_plan_logic.csv] header planned
if {[llength $planned] != $logic} {
  utl::error FLW 57 "$logic chain logic cells placed, [llength $planned] in the plan: make bus-plan"
}
foreach row $planned entry $logic_placed {
  set inst [lindex $entry 0]
  lassign [$inst getLocation] x y
  if {[string map {\\ ""} [$inst getName]] ne [dict get $row instance]
      || abs([station_um $x] - [dict get $row x_um]) > 0.0005 || abs([station_um $y] - [dict get $row y_um]) > 0.0005} {
    utl::error FLW 58 "[dict get $row instance] placed away from the plan's position: make bus-plan"
  }
}
utl::info FLW 59 "$logic chain logic cells at the plan's positions"

pin_row_blockages

# Timing-driven global placement keeps the buffers of its own repair, so
# the kept segments are don't-touch while it runs.
bus_keep_nets setup

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The partial blockages over the write channels steer global placement only;
# the legalizer would take them as hard and find no room for the channel's
# own registers.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}

# scan chains
# Stitching and the port buffers connect to the kept nets, which are kept
# again once both are in.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
source flow/scan.tcl
stitch_scan_chains $::env(SCAN_CHAINS) $::env(STAGE_DIR)/scan_chains.rpt
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $scan_tie_net

# A kept net is not repaired, so each of its loads off the plan's chains
# that lies more than 25 um from the driver and from the net's chain loads,
# such as a scan link or the buffer controller's own use of a station
# register, is moved behind a buffer beside the driver. A load near a chain
# load, such as a column's parity gate beside its write register, shares
# the chain's wire and stays on the net: behind a buffer at the driver it
# would have a wire of its own across the band, which doubled the entry
# bus's M6 demand over the first SRAMs (3,731 overflowed GCell edges before
# the router's congestion passes, all in x 80 to 125 um).
lassign [bus_kept_chains] kept_nets chain_loads
set side_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach net [dict keys $kept_nets] {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set near [list [bus_end_centre $driver]]
  foreach load [concat [$net getITerms] [$net getBTerms]] {
    if {[dict exists $chain_loads $load]} {
      lappend near [bus_end_centre $load]
    }
  }
  set far {}
  foreach load [concat [$net getITerms] [$net getBTerms]] {
    if {$load eq $driver || [dict exists $chain_loads $load]} continue
    if {![bus_is_port $load] && ([$load getSigType] ne "SIGNAL" || [$load getIoType] ne "INPUT")} continue
    lassign [bus_end_centre $load] x1 y1
    set distance [lmap point $near { expr {abs($x1 - [lindex $point 0]) + abs($y1 - [lindex $point 1])} }]
    if {[tcl::mathfunc::min {*}$distance] > [ord::microns_to_dbu 25.0]} {
      lappend far $load
    }
  }
  if {![llength $far]} continue
  set buffer [odb::dbInst_create $block $buffer_master bus_side_$side_buffers]
  set side [odb::dbNet_create $block bus_side_net_$side_buffers]
  foreach load $far {
    $load disconnect
    $load connect $side
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $side
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  incr side_buffers
}
utl::info FLW 56 "$side_buffers kept nets have their distant side loads behind a buffer"

# The level station's outputs run west through the comparison cells. In run
# bus-plan-10 a scan link from the same pin, to the other port's station
# 4 um north, and its hold cells drew those routes north, up to 2 um over
# the first leg's Manhattan distance. Every load of a level station register
# other than a comparison cell goes behind a buffer beside the register.
lassign [bus_read_table doc/bus_plan_logic.csv] header logic_rows
set comparison {}
foreach row $logic_rows {
  if {[dict get $row bus] eq "level"} {
    dict set comparison [dict get $row instance] 1
  }
}
set level_buffers 0
foreach port {0 1} {
  for {set bit 0} {$bit < 9} {incr bit} {
    set register [station_inst "u_port$port.u_level_station.data_q\[$bit\]_reg"]
    set driver [$register findITerm QN]
    set net [$driver getNet]
    set others [lmap load [$net getITerms] {
      expr {[$load getIoType] eq "INPUT" && ![dict exists $comparison [string map {\\ ""} [[$load getInst] getName]]] ? $load : [continue]}
    }]
    if {![llength $others]} continue
    set buffer [odb::dbInst_create $block $buffer_master bus_side_$side_buffers]
    set side [odb::dbNet_create $block bus_side_net_$side_buffers]
    foreach load $others {
      $load disconnect
      $load connect $side
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $side
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    incr side_buffers
    incr level_buffers
  }
}
utl::info FLW 79 "$level_buffers level station registers have their side loads behind a buffer"

# electrical repair and legal placement
# Port buffers and the scan_en tree are built with the case analysis on
# scan_en lifted, because the resizer skips a net held at a constant. The
# value is the functional constraints' own.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
# the plan's pins have their buffers, and buffer_ports skips don't-touch nets
foreach end [pin_segment_ends] {
  [[bus_end [lindex $end 0]] getNet] setDoNotTouch 1
}
buffer_ports -inputs -outputs
bus_keep_nets setup
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
bus_release_grown_logic
detailed_placement
if {[catch {check_placement_in_rows} message]} {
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
set ::env(STATIONS) 1
set failed [catch {exec openroad -exit -no_init scripts/check_bus_plan.tcl > $::env(STAGE_DIR)/bus_plan.rpt 2>@1}]
file delete $::env(STAGE_DIR)/stations.odb
puts [exec grep -E "^(FAIL|bus plan)" $::env(STAGE_DIR)/bus_plan.rpt]
if {$failed} {
  write_db $::env(STAGE_DIR)/failed.odb
  utl::error FLW 52 "stations away from the bus plan, see $::env(STAGE_DIR)/bus_plan.rpt"
}

write_checkpoint $::env(STAGE_DIR)
write_def $::env(STAGE_DIR)/txc.def
