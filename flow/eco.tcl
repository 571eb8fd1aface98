source flow/common.tcl
source flow/corners.tcl

# ECO on the routed database: the last slew, capacitance and hold misses
# that only extracted parasitics show, mended by sizing and buffering, with
# only the touched nets routed again.
load_corner_checkpoint $::env(ROUTED_ODB)
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set report_file $stage_dir/eco.rpt
close [open $report_file w]
set ::clock_tree_built 1
read_constraints
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Parasitics of the routed wires, extracted in a session of its own, read
# at both corners
proc extract_and_read {odb spef} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -exit -no_init -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_violations {title} {
  global report_file
  set channel [open $report_file a]
  puts $channel $title
  close $channel
  report_corner_slack $report_file
  set channel [open $report_file a]
  puts $channel [format "max slew violations %d, max capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $channel
}

extract_and_read $::env(ROUTED_ODB) $stage_dir/routed.spef
report_violations "routed, extracted"
report_check_types -max_slew -max_capacitance -violators >> $report_file

# what each instance is before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

hold_sram_inputs
bus_keep_nets setup
global_route -start_incremental
# The margins cover the difference between this extraction and sign-off's.
# Delay cells stay out of slew repair: taken as buffers, HB1xp67 cells left
# two 90 um scan links at 391 and 394 ps against 320.
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The resizer skips a net held at a constant, so the scan_en tree is
# repaired with the case analysis lifted, as at placement. Left alone after
# placement, one of its nets of run bus-plan-13 reached 478 ps of slew.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
bus_keep_nets hold
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
bus_keep_nets setup
repair_timing -setup -setup_margin 10

# New and resized cells are legalized; the others stay where they are.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
bus_release_grown_logic
place_pin_hold_cells
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement_in_rows} message]} {
  utl::error FLW 100 "placement is not legal after the ECO: $message"
}

# The nets of every new, resized or moved cell lose their wires and are
# routed again, with the nets of the cells beside them and beside their
# sinks and drivers: the wires that stay are fixed obstacles, and around a
# new cell they can leave a pin without an access point (DRT-1231).
set changed {}
set new_cells 0
set resized_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr new_cells
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized_cells
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved_cells
  } else {
    continue
  }
  lappend changed $inst
}
set removed_cells 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed_cells
  }
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# instances in buckets of 5 um, to find neighbours
set bucket_size [ord::microns_to_dbu 5.0]
set buckets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend buckets [list [expr {[$box xMin] / $bucket_size}] [expr {[$box yMin] / $bucket_size}]] $inst
}
proc neighbours {inst reach} {
  global buckets bucket_size
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set found {}
  for {set bx [expr {$x0 / $bucket_size - 1}]} {$bx <= $x1 / $bucket_size} {incr bx} {
    for {set by [expr {$y0 / $bucket_size - 1}]} {$by <= $y1 / $bucket_size} {incr by} {
      if {![dict exists $buckets [list $bx $by]]} continue
      foreach other [dict get $buckets [list $bx $by]] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
          lappend found $other
        }
      }
    }
  }
  return $found
}

# Wires of these nets are destroyed; the global route keeps their guides.
proc free_nets_around {insts reach} {
  upvar touched touched
  set centres {}
  foreach inst $insts {
    dict set centres [$inst getName] $inst
    foreach net [signal_nets $inst] {
      dict set touched [$net getName] $net
      foreach iterm [$net getITerms] {
        dict set centres [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  foreach inst [dict values $centres] {
    foreach other [neighbours $inst $reach] {
      foreach net [signal_nets $other] {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set touched {}
set reach [ord::microns_to_dbu 1.0]
free_nets_around $changed $reach
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
set channel [open $report_file a]
puts $channel "ECO: $new_cells new cells, $resized_cells resized, $moved_cells moved, $removed_cells removed;\
 [dict size $touched] nets routed again"
close $channel

# A pin left without an access point frees the nets around its cell too, and
# the router runs again, at most three more times.
set violations 0
if {[llength $changed] > 0 || $removed_cells > 0} {
  set attempt 0
  while 1 {
    incr attempt
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1} message]
    set router_log [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $router_log -> pin_name]} {
      utl::error FLW 102 "detailed route failed after the ECO: $message"
    }
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 103 "no instance $inst_name for the pin without access: $message"
    }
    set channel [open $report_file a]
    puts $channel "detailed route attempt $attempt: $pin_name has no access point; the nets within 2 um of it are routed again"
    close $channel
    free_nets_around [list $inst] [ord::microns_to_dbu 2.0]
  }
  set violations [detailed_route_num_drvs]

  # Violations that the incremental router leaves are routed once more from
  # the guides with every signal wire destroyed. After a pin without access
  # in a trial run, 60 iterations kept 420 markers.
  if {$violations > 0} {
    set channel [open $report_file a]
    puts $channel "detailed route: $violations violations left; every signal net routed again from its guides"
    close $channel
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    if {[catch {detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1} message]} {
      utl::error FLW 104 "detailed route from the guides failed after the ECO: $message"
    }
    set violations [detailed_route_num_drvs]
  }
}
global_connect
check_supplies
set channel [open $report_file a]
puts $channel "detailed route: $violations violations"
close $channel

write_checkpoint $stage_dir
extract_and_read $stage_dir/txc.odb $stage_dir/eco.spef
report_violations "after the ECO, extracted"
puts [exec cat $report_file]
if {$violations > 0} {
  utl::error FLW 101 "detailed route left $violations violations after the ECO"
}
