# openroad -exit -no_init scripts/measure_layout.tcl, with DATABASE set, CLOCKS=1 to ask for the clock tree
# and SPEF_DIR for the extracted parasitics of a routed database.

set failures 0

proc report {passed item text} {
  global failures
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "layout measurement: $failures failed"
    exit 1
  }
  puts "layout measurement: all passed"
  exit 0
}

set want_clocks [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "1"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
if {[catch {
  define_corners ss ff
  foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
      foreach path [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
        read_liberty -corner $corner $path
      }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x34.lib
  }
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
} message]} {
  puts "FAIL read: [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "no DATABASE"}]: $message"
  puts "layout measurement: not run"
  exit 1
}

# cells by threshold voltage
# Taps, fill and decaps are no logic, so they count in neither share.
set counts {L 0 R 0 SL 0 other 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} continue
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [dict get $counts other]}]
set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 100.0}]
report [expr {$cells > 0 && $share <= 25.0}] "SLVT share" \
  [format "%.2f%% of %d cells (%d SLVT, %d LVT, %d RVT, %d other), at most 25%%" $share $cells \
    [dict get $counts SL] [dict get $counts L] [dict get $counts R] [dict get $counts other]]

set core [$block getCoreArea]
puts [format "INFO utilization: %.1f%% of the core in cells and SRAMs, taps, fill and decaps aside" \
  [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]]

# clock tree
# A net of the clock network that still drives hundreds of sinks means that
# no tree was built there.
set tree_report {}
set largest_fanout 0
set tree_cells 0
foreach port {clk axi_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    report 0 "clock port $port" "missing or unconnected"
    continue
  }
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      incr sinks
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]]
          && [[$iterm getMTerm] getName] in {A CLK}} {
        incr tree_cells
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set largest_fanout [expr {max($largest_fanout, $sinks)}]
  }
}
set tree_built [expr {$largest_fanout > 0 && $largest_fanout <= 64}]
set tree_text "$tree_cells buffers, inverters and gates on the clock nets, largest fanout $largest_fanout (a tree has at most 64)"
if {!$want_clocks} {
  puts "INFO clock tree: [expr {$tree_built ? "built" : "not built"}], $tree_text; not asked for"
  finish
}
report $tree_built "clock tree" $tree_text
if {!$tree_built} {
  finish
}

# timing views
set ::clock_tree_built 1
if {[catch {
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file mkdir $::env(SPEF_DIR)
    write_spef $::env(SPEF_DIR)/txc.spef
    read_spef -corner ss $::env(SPEF_DIR)/txc.spef
    read_spef -corner ff $::env(SPEF_DIR)/txc.spef
  } else {
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
} message]} {
  report 0 "timing views" $message
  finish
}
puts "INFO parasitics: [expr {$routed ? "extracted from the routed wires" : "estimated from placement, not routed"}]"

# registers on port paths
set port_registers {}
set data_inputs [get_ports -quiet {c0_* c1_* m0_req m1_req s_axi_*} -filter "direction == input"]
set data_outputs [get_ports -quiet {m0_* m1_* s_axi_*} -filter "direction == output"]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs timing] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat -trace_arcs timing] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# rising-edge arrival at each flop's clock pin, late paths, by clock and corner
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [$pin instance]
  if {[string match fakeram* [[$cell cell] name]]} continue
  set instance [get_full_name $cell]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
    dict lappend arrivals [list $clock $corner] [list [expr {[$path arrival] * 1e12}] [dict exists $port_registers $instance]]
  }
  $paths finish
}

foreach clock {clk axi_clk} {
  foreach corner {ss ff} {
    if {![dict exists $arrivals [list $clock $corner]]} {
      report 0 "arrival $clock $corner" "no register clock pin reached"
      continue
    }
    set all {}
    set ports {}
    foreach entry [dict get $arrivals [list $clock $corner]] {
      lassign $entry time on_port
      lappend all $time
      if {$on_port} { lappend ports $time }
    }
    set total 0.0
    foreach time $all {
      set total [expr {$total + $time}]
    }
    set mean [expr {$total / [llength $all]}]
    set text [format "%d registers, arrival min %.1f max %.1f mean %.1f ps (insertion delay), skew %.1f ps" [llength $all] \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    if {[llength $ports]} {
      append text [format "; %d port registers, spread %.1f ps (%.1f to %.1f ps)" [llength $ports] \
        [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}] \
        [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports]]
    }
    puts "INFO clock $clock $corner: $text"
  }
}
# SRAM input hold against the specification's margin, on extracted parasitics
if {$routed} {
  set margin [expr {[info exists ::env(SRAM_HOLD_MARGIN)] ? $::env(SRAM_HOLD_MARGIN) : ""}]
  set sram_inputs [get_pins -quiet {*.u_macro/addr_in* *.u_macro/wd_in* *.u_macro/we_in *.u_macro/ce_in}]
  foreach corner {ss ff} {
    set paths {}
    if {[llength $sram_inputs]} {
      set paths [find_timing_paths -path_delay min -to $sram_inputs -scenes $corner]
    }
    if {$margin eq "" || ![llength $paths]} {
      report 0 "SRAM input hold $corner" "no SRAM_HOLD_MARGIN, or no hold path to [llength $sram_inputs] SRAM inputs"
      continue
    }
    set path [lindex $paths 0]
    set slack [expr {[$path slack] * 1e12}]
    report [expr {$slack >= $margin}] "SRAM input hold $corner" [format "%.1f ps at %s, at least %s ps, %d inputs" \
      $slack [get_full_name [[$path path] pin]] $margin [llength $sram_inputs]]
  }
} else {
  puts "INFO SRAM input hold: not judged on placement estimates"
}
finish
