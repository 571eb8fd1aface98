source flow/common.tcl
source flow/corners.tcl

load_corner_checkpoint $::env(PLACED_ODB)
set block [ord::get_db_block]
read_constraints
set report_file $::env(STAGE_DIR)/clocks.rpt
close [open $report_file w]

# Clock wires are estimated on M5, whose resistance is under half the
# platform's default clock figure.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The SRAM clock pins leave the clk net while the register tree is built.
# On it, the builder would give them a macro tree of their own and balance
# it against the flops; each SRAM gets its own buffer from an early tap below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {[[$iterm getNet] getName] ne "clk"} {
    utl::error FLW 60 "SRAM [$inst getName] is not clocked by clk"
  }
  lappend sram_clock_pins $iterm
  $iterm disconnect
}

# register trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

source /opt/signoff/sdc.tcl

# The mean register arrival of a clock at the slow corner, in ps.
proc mean_arrival {clock} {
  return [mean_clock_arrival $clock slow]
}

# clk and axi_clk to one insertion delay
# The earlier tree gets buffers between its port and its root until the two
# means are within half a buffer, because the table-to-classifier and
# counter-to-register paths cross between the clocks in one core cycle.
set balance_cell BUFx4_ASAP7_75t_L
set balance_count 0
set buffer_delay 20.0
set difference [expr {[mean_arrival clk] - [mean_arrival axi_clk]}]
set early [expr {$difference > 0 ? "axi_clk" : "clk"}]
set port [$block findBTerm $early]
set port_box [$port getBBox]
while {abs($difference) > $buffer_delay / 2.0 && $balance_count < 12} {
  set location [list [ord::dbu_to_microns [$port_box xMin]] \
    [expr {[ord::dbu_to_microns [$port_box yMin]] - 3.0 - 0.3 * $balance_count}]]
  set root_net [$port getNet]
  insert_buffer -buffer_cell $balance_cell -net [$root_net getName] -location $location \
    -buffer_name ${early}_balance_$balance_count -net_name ${early}_balance
  incr balance_count
  estimate_parasitics -placement
  set previous $difference
  set difference [expr {[mean_arrival clk] - [mean_arrival axi_clk]}]
  set buffer_delay [expr {max(abs($previous - $difference), 5.0)}]
}
set balance_note [format "balance: %d %s buffers on %s, clk %.1f ps, axi_clk %.1f ps at slow" \
  $balance_count $balance_cell $early [mean_arrival clk] [mean_arrival axi_clk]]
puts $balance_note

# Port registers: those that an input reaches or that reach an output,
# scan ports aside. Their arrivals are judged against each clock's mean.
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers {}
set port_pins [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
  [get_fanin -to $data_outputs -startpoints_only -flat]]
foreach pin $port_pins {
  if {![$pin is_top_level_port]} {
    lappend port_registers [sta::get_full_name [$pin instance]]
  }
}
set port_registers [lsort -unique $port_registers]

# SRAM clock taps
# Every clk tree buffer ahead of the clock gates can feed an SRAM's own
# buffer. An SRAM takes the latest tap within 25 um of its clock pin that
# still clocks it about 40 ps before the registers, else the nearest early
# enough tap. The delay from tap to SRAM pin is first guessed, then measured
# and the choice made again, twice.
proc tree_taps {net} {
  set taps {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lappend taps $output
    lappend taps {*}[tree_taps [$output getNet]]
  }
  return $taps
}

# The path iterator reads stored arrivals, so a slack query first brings
# them up to date after an edit.
proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins [$iterm getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc choose_tap {taps pin_x pin_y limit reach} {
  set best {}
  set best_arrival -1e18
  set nearest {}
  set nearest_distance 1e18
  foreach tap $taps {
    lassign $tap tap_iterm arrival x y
    if {$arrival > $limit} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance <= $reach && $arrival > $best_arrival} {
      set best [list $tap_iterm $arrival $distance]
      set best_arrival $arrival
    }
    if {$distance < $nearest_distance} {
      set nearest [list $tap_iterm $arrival $distance]
      set nearest_distance $distance
    }
  }
  if {$best eq ""} {
    return $nearest
  }
  return $best
}

set sram_target [expr {[mean_arrival clk] - 40.0}]
set taps {}
foreach tap [tree_taps [[$block findBTerm clk] getNet]] {
  set box [[$tap getInst] getBBox]
  lappend taps [list $tap [pin_arrival $tap] [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set tap_reach [ord::microns_to_dbu 25.0]
set halo_x [ord::microns_to_dbu [lindex $::env(MACRO_HALO) 0]]
set sram_buffers {}
set index 0
foreach iterm $sram_clock_pins {
  set pin_box [$iterm getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - $halo_x - [$sram_buffer_master getWidth] - [ord::microns_to_dbu 0.2]}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $iterm $buffer $pin_x $pin_y 60.0 $sram_target sram]
  incr index
}

# Registers far from their leaf
# Where few ungated registers stand far from the others, as the buffer
# controller's at the band's east end and the request and output valid
# registers at the east edge, the tree builder hangs them on leaf buffers in
# the band up to 110 um away. That put the east port registers up to 47 ps
# after the mean arrival, against the 50 ps that sign-off allows, and gave
# 24 clock pins more than 60 ps of slew at TT. Registers more than 40 um from
# their ungated leaf buffer are taken off it in groups that lie within 15 um
# of each other, and each group gets a buffer of its own at its centre, fed
# from the tap whose arrival, with the buffer and the wire to it, comes
# nearest the mean. Buffer and wire are taken as 60 ps and 0.2 ps a um of
# distance from the tap, as five groups measured 68 to 93 ps at 53 to 141 um
# in a trial of this stage.
# the clock port above a leaf through buffers alone, else nothing
proc ungated_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The delay from the tap to the clock pins is a base, measured on the last
# pass, plus 0.2 ps a um of distance from the tap.
proc choose_register_tap {taps pin_x pin_y target base} {
  set best {}
  foreach tap $taps {
    lassign $tap tap_iterm arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set error [expr {abs($arrival + $base + 0.2 * [ord::dbu_to_microns $distance] - $target)}]
    if {![llength $best] || $error < [lindex $best 3]} {
      set best [list $tap_iterm $arrival $distance $error]
    }
  }
  return [lrange $best 0 2]
}

# A far register group's buffer is fed through a driver beside its tap, so
# that the long wire loads the driver and not the tap's net. In run
# bus-plan-6 the output valid register's 219 um wire on a first-level
# register tree net delayed the 1,604 registers under it by about 20 ps,
# and the clk port registers spread to 38.1 ps from their mean.
set driver_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
proc clock_driver {buffer index} {
  global block driver_master
  set driver [odb::dbInst_create $block $driver_master clock_driver_$index]
  set net [odb::dbNet_create $block clock_driver_net_$index]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  $driver setLocation {*}[$buffer getLocation]
  $driver setPlacementStatus PLACED
  return $driver
}

# A register behind a wire repeater of repair_clock_nets counts its distance
# from the tree buffer ahead of the repeater. In run bus-plan-9 two port
# registers at the north-east corner hung on such a repeater, escaped the
# search and clocked 68.6 ps after the mean.
proc tree_net {net} {
  for {set step 0} {$step < 4 && ![string match clknet_* [$net getName]]} {incr step} {
    set ahead NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set ahead [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$ahead eq "NULL"} {
      break
    }
    set net $ahead
  }
  return $net
}

set register_target [mean_arrival clk]
set far_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set net [tree_net $net]
  if {![string match clknet_* [$net getName]]} continue
  set port [ungated_port $net]
  if {$port ni {clk axi_clk}} continue
  foreach driver [$net getITerms] {
    if {[$driver getIoType] ne "OUTPUT"} continue
    lassign [$driver getAvgXY] - driver_x driver_y
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 40.0]} {
      lappend far_registers [list $x $y $iterm $port]
    }
  }
}
set reach [ord::microns_to_dbu 15.0]
set groups {}
foreach entry [lsort -integer -index 0 $far_registers] {
  lassign $entry x y iterm port
  set placed 0
  for {set group 0} {$group < [llength $groups]} {incr group} {
    lassign [lindex $groups $group] seed_x seed_y members group_port
    if {$group_port eq $port && abs($x - $seed_x) + abs($y - $seed_y) <= $reach && [llength $members] < 12} {
      lset groups $group [list $seed_x $seed_y [concat $members [list $iterm]] $port]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $iterm] $port]
  }
}
# An axi_clk group has no port register to balance (its ports are budgeted
# at 100 ps) and no tap list: its buffer hangs on the first member's own
# leaf net. In run bus-plan-4, two axi_clk registers of the
# injection handshake stood in the band's centre channel, 76 and 82 um from
# their leaf, and read 75 ps of clock slew at TT against 60 ps.
set far_count 0
set former_leaves {}
foreach group $groups {
  lassign $group seed_x seed_y members port
  set xs [lmap member $members { lindex [$member getAvgXY] 1 }]
  set ys [lmap member $members { lindex [$member getAvgXY] 2 }]
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set buffer [odb::dbInst_create $block $sram_buffer_master register_clock_buffer_$index]
  set net [odb::dbNet_create $block register_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  set leaf [[lindex $members 0] getNet]
  foreach member $members {
    dict set former_leaves [$member getNet] 1
    $member disconnect
    $member connect $net
    incr far_count
  }
  $buffer setLocation $centre_x $centre_y
  $buffer setPlacementStatus PLACED
  if {$port eq "axi_clk"} {
    [$buffer findITerm A] connect $leaf
  } else {
    set driver [clock_driver $buffer $index]
    lappend sram_buffers [list [lindex $members 0] $driver $centre_x $centre_y 85.0 $register_target register]
  }
  incr index
}
utl::info FLW 65 "$far_count registers far from their leaf moved to [llength $groups] buffers of their own"

# wire repeaters left without a load
set removed 0
foreach net [dict keys $former_leaves] {
  while {$net ne "NULL" && ![string match clknet_* [$net getName]]} {
    set loads 0
    set repeater NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set repeater [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $repeater eq "NULL" || ![string match BUF* [[$repeater getMaster] getName]]} break
    set ahead [[$repeater findITerm A] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
    incr removed
    set net $ahead
  }
}
utl::info FLW 67 "$removed clock wire repeaters without a load removed"

for {set pass 0} {$pass < 3} {incr pass} {
  set tap_lines {}
  set updated {}
  foreach entry $sram_buffers {
    lassign $entry iterm buffer pin_x pin_y offset target kind
    if {$kind eq "sram"} {
      set choice [choose_tap $taps $pin_x $pin_y [expr {$target - $offset}] $tap_reach]
    } else {
      set choice [choose_register_tap $taps $pin_x $pin_y $target $offset]
    }
    if {$choice eq ""} {
      utl::error FLW 61 "no clk tree buffer arrives early enough for [[$iterm getInst] getName]"
    }
    lassign $choice tap_iterm tap_arrival distance
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$tap_iterm getNet]
    if {$kind ne "sram"} {
      $buffer setLocation {*}[[$tap_iterm getInst] getLocation]
    }
    lappend updated [list $iterm $buffer $pin_x $pin_y $offset $target $kind $tap_iterm $tap_arrival $distance]
  }
  estimate_parasitics -placement
  set sram_buffers {}
  foreach entry $updated {
    lassign $entry iterm buffer pin_x pin_y offset target kind tap_iterm tap_arrival distance
    set arrival [pin_arrival $iterm]
    set offset [expr {$arrival - $tap_arrival}]
    if {$kind ne "sram"} {
      set offset [expr {$offset - 0.2 * [ord::dbu_to_microns $distance]}]
    }
    lappend sram_buffers [list $iterm $buffer $pin_x $pin_y $offset $target $kind]
    lappend tap_lines [format "%-44s tap %-28s %6.1f ps %5.1f um, clock pin %6.1f ps" [[$iterm getInst] getName] \
      [[$tap_iterm getInst] getName] $tap_arrival [ord::dbu_to_microns $distance] $arrival]
  }
}

global_connect
bus_release_grown_logic
detailed_placement
if {[catch {check_placement_in_rows} message]} {
  utl::error FLW 62 "placement is not legal after the tree: $message"
}

# constraints against the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
check_constraints


set channel [open $report_file a]
puts $channel "before repair"
puts $channel $balance_note
puts $channel [join $tap_lines \n]
close $channel
report_corner_slack $report_file

# repair at both corners
# The SRAM inputs need about 50 ps of hold, which takes delay cells on most
# of them; the platform's dont-use list bars the hold buffers.
hold_sram_inputs
bus_keep_nets setup
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_design
repair_timing -setup -repair_tns 100 -setup_margin 0
bus_keep_nets hold
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
bus_keep_nets setup
bus_release_grown_logic
place_pin_hold_cells
detailed_placement
if {[catch {check_placement_in_rows} message]} {
  utl::error FLW 63 "placement is not legal after repair: $message"
}
estimate_parasitics -placement

# clock and timing reports
set channel [open $report_file a]
puts $channel "after repair"
close $channel
report_corner_slack $report_file
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $report_file
  report_clock_skew -setup -scenes $corner -digits 1 >> $report_file
  report_clock_skew -hold -scenes $corner -digits 1 >> $report_file
}

set channel [open $report_file a]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach corner {slow fast} {
    set all {}
    set ports {}
    dict for {pin corners} $pins {
      set time [sta::time_sta_ui [dict get $corners $corner]]
      lappend all $time
      if {[sta::get_full_name [$pin instance]] in $port_registers} {
        lappend ports $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts $channel [format "%-8s %-5s registers %5d mean %6.1f ps, range %6.1f to %6.1f" $clock $corner \
      [llength $all] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    if {[llength $ports]} {
      puts $channel [format "%-8s %-5s port registers %4d, from %+6.1f to %+6.1f ps of the mean" $clock $corner \
        [llength $ports] [expr {[tcl::mathfunc::min {*}$ports] - $mean}] [expr {[tcl::mathfunc::max {*}$ports] - $mean}]]
    }
  }
}
foreach corner {slow fast} {
  foreach iterm $sram_clock_pins {
    set pin [get_pins [$iterm getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    puts $channel [format "sram clock %-5s %-44s %6.1f ps" $corner [[$iterm getInst] getName] \
      [sta::time_sta_ui [dict get $times clk $corner]]]
  }
}
close $channel

report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
set timing_file $::env(STAGE_DIR)/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $timing_file
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing_file
report_design_area >> $report_file
puts [exec cat $report_file]

check_macros
check_supplies
write_checkpoint $::env(STAGE_DIR)
