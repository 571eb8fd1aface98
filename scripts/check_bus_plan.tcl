# openroad -exit -no_init scripts/check_bus_plan.tcl, with DATABASE set and
# the plan's tables in BUS_PLAN_DIR (default doc). STATIONS=1 judges the
# station positions alone, as on a placed database. With MEASURE set to a
# file name, it also writes each segment's planned figures beside this
# database's.

source flow/bus_chains.tcl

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
    puts "bus plan check: $failures failed"
    exit 1
  }
  puts "bus plan check: all passed"
  exit 0
}

set plan_dir [expr {[info exists ::env(BUS_PLAN_DIR)] ? $::env(BUS_PLAN_DIR) : "doc"}]
if {[catch {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  lassign [bus_read_table $plan_dir/bus_plan.csv] header segments
  lassign [bus_read_table $plan_dir/bus_plan_bits.csv] bits_header bits
  lassign [bus_read_table $plan_dir/bus_plan_stations.csv] stations_header stations
  lassign [bus_read_table $plan_dir/bus_plan_logic.csv] logic_header logic_cells
  lassign [bus_read_table $plan_dir/bus_plan_misses.csv] misses_header misses
} message]} {
  puts "FAIL read: $message"
  puts "bus plan check: not run"
  exit 1
}
set columns {bus port segment bits from to keep repeaters port_buffers hold_cells upper_um manhattan_mean_um
  manhattan_longest_um length_mean_um length_longest_um}
if {[lrange $header 0 end] ne [lrange $columns 0 end] || [llength $stations] == 0 || [llength $bits] == 0} {
  puts "FAIL read: $plan_dir/bus_plan.csv has columns '$header', [llength $bits] bits, [llength $stations] stations"
  puts "bus plan check: not run"
  exit 1
}
set stations_only [expr {[info exists ::env(STATIONS)] && $::env(STATIONS) eq "1"}]
set dbu [bus_dbu]

# A hold cell on a bit over the SRAMs stands outside the span of the SRAMs
# that the bit crosses, in the load's channel or beside the driver, so that
# the bit never drops from M5 to M7 between two of them.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc hold_between_srams {x y x0 x1} {
  global srams
  set west {}
  set east {}
  foreach sram $srams {
    lassign $sram sx0 sy0 sx1 sy1
    if {$y < $sy0 || $y > $sy1 || $sx1 <= min($x0, $x1) || $sx0 >= max($x0, $x1)} continue
    set west [expr {$west eq "" ? $sx0 : min($west, $sx0)}]
    set east [expr {$east eq "" ? $sx1 : max($east, $sx1)}]
  }
  return [expr {$west ne "" && $x > $west && $x < $east}]
}

# stations at the plan's positions, one line for each array
set groups {}
foreach station $stations {
  set name [dict get $station instance]
  regsub -all {\[\d+\]} $name {[*]} group
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    dict lappend groups $group [list $name missing]
    continue
  }
  lassign [$inst getLocation] x y
  set dx [expr {$x / $dbu - [dict get $station x_um]}]
  set dy [expr {$y / $dbu - [dict get $station y_um]}]
  if {abs($dx) > 0.0005 || abs($dy) > 0.0005 || [$inst getOrient] ne [dict get $station orient]} {
    dict lappend groups $group [list $name [format "moved %.3f, %.3f um" $dx $dy]]
  } else {
    dict lappend groups $group {}
  }
}
dict for {group members} $groups {
  set moved [lmap member $members { expr {[llength $member] ? [join $member " "] : [continue]} }]
  report [expr {[llength $moved] == 0}] "stations $group" \
    "[expr {[llength $members] - [llength $moved]}] of [llength $members] at the plan's positions[expr {[llength $moved] ? ", [join [lrange $moved 0 2] {; }]" : ""}]"
}

# logic that the plan places, one line for each segment, on the placed
# database; on later ones the lengths judge it, since a cell that repair
# sizes past its room is released to the legalizer
set groups {}
foreach cell [expr {$stations_only ? $logic_cells : {}}] {
  set name [dict get $cell instance]
  set group "[dict get $cell bus], port [dict get $cell port], [dict get $cell segment]"
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict lappend groups $group [list $name missing]
    continue
  }
  lassign [$inst getLocation] x y
  set dx [expr {$x / $dbu - [dict get $cell x_um]}]
  set dy [expr {$y / $dbu - [dict get $cell y_um]}]
  if {abs($dx) > 0.0005 || abs($dy) > 0.0005} {
    dict lappend groups $group [list $name [format "moved %.3f, %.3f um" $dx $dy]]
  } else {
    dict lappend groups $group {}
  }
}
dict for {group members} $groups {
  set moved [lmap member $members { expr {[llength $member] ? [join $member " "] : [continue]} }]
  report [expr {[llength $moved] == 0}] "logic $group" \
    "[expr {[llength $members] - [llength $moved]}] of [llength $members] cells at the plan's positions[expr {[llength $moved] ? ", [join [lrange $moved 0 2] {; }]" : ""}]"
}
if {$stations_only} {
  finish
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  report 0 "routing" "not routed: no signal net has wires, so lengths, repeaters and layers cannot be judged"
  finish
}

set listed {}
foreach miss $misses {
  dict set listed [dict get $miss bus],[dict get $miss port],[dict get $miss segment],[dict get $miss figure] \
    [dict get $miss reason]
}

# each bit's chain on the routed database
set chains {}
foreach bit $bits {
  set key [dict get $bit bus],[dict get $bit port],[dict get $bit segment]
  set chain {}
  if {![catch {list [bus_end [dict get $bit from]] [bus_end [dict get $bit to]]} ends]} {
    set chain [bus_chain {*}$ends]
  }
  dict lappend chains $key [list $bit $chain]
}

# A figure listed in the misses table prints MISS while it misses, and fails
# once it meets the plan, so that the list holds only real misses.
proc judge {passed key figure item text} {
  global listed
  if {[dict exists $listed $key,$figure]} {
    if {$passed} {
      report 0 $item "$text, within the plan but listed as a miss"
    } else {
      puts "MISS $item: $text, listed: [dict get $listed $key,$figure]"
    }
  } else {
    report $passed $item $text
  }
}

proc within {measured planned} {
  return [expr {$planned > 0 && abs($measured - $planned) <= 0.1 * $planned}]
}

set measured {}
foreach segment $segments {
  set key [dict get $segment bus],[dict get $segment port],[dict get $segment segment]
  set name "[dict get $segment bus], port [dict get $segment port], [dict get $segment segment]"
  set entries [expr {[dict exists $chains $key] ? [dict get $chains $key] : {}}]
  if {[llength $entries] != [dict get $segment bits]} {
    report 0 "$name bits" "[llength $entries] bits in the bits table, [dict get $segment bits] planned"
    continue
  }
  set lengths {}
  set short {}
  set broken {}
  set buffers {}
  set hold_cells {}
  set far_holds {}
  set layers {}
  foreach entry $entries {
    lassign $entry bit chain
    if {![llength $chain]} {
      lappend broken "[dict get $bit from] to [dict get $bit to]"
      continue
    }
    lassign $chain length upper nets repeaters
    lappend lengths $length
    if {$upper < [dict get $bit upper_um] - 1.0} {
      lappend short [format "%s %.1f um on M5 to M7, %.1f planned" [dict get $bit to] $upper [dict get $bit upper_um]]
    }
    # Hold repair names its cells hold*, and now and then uses a buffer.
    foreach repeater $repeaters {
      if {[bus_is_hold_cell $repeater] || [string match hold* [$repeater getName]]} {
        dict set hold_cells $repeater 1
        if {[dict get $segment keep] == 1 && [dict get $segment upper_um] > 0} {
          lassign [bus_end_centre [bus_end [dict get $bit from]]] x0 y0
          lassign [bus_end_centre [bus_end [dict get $bit to]]] x1 y1
          set box [$repeater getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          if {[hold_between_srams $x $y1 $x0 $x1]} {
            lappend far_holds [format "%s at x %.1f um, short of %s" [$repeater getName] [expr {$x / $dbu}] [dict get $bit to]]
          }
        }
      } else {
        dict set buffers $repeater 1
      }
    }
    foreach net $nets {
      foreach edges [dict values [bus_wire_graph $net]] {
        foreach edge $edges {
          dict set layers [lindex $edge 2] 1
        }
      }
    }
  }
  report [expr {[llength $broken] == 0}] "$name chains" \
    "[expr {[llength $entries] - [llength $broken]}] of [llength $entries] bits joined[expr {[llength $broken] ? ", none from [lrange $broken 0 1]" : ""}]"
  if {![llength $lengths]} continue

  set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
  set longest [tcl::mathfunc::max {*}$lengths]
  foreach {figure value planned} [list mean $mean [dict get $segment length_mean_um] \
      longest $longest [dict get $segment length_longest_um]] {
    set text [format "%.2f um routed, %.2f planned (%+.1f%%)" $value $planned [expr {100.0 * ($value / $planned - 1.0)}]]
    judge [within $value $planned] $key $figure "$name $figure length" $text
  }

  # Buffers and inverters are exact on the kept segments; on the others
  # electrical repair may add up to one a bit on the shared control nets.
  set planned_buffers [expr {[dict get $segment repeaters] + [dict get $segment port_buffers]}]
  if {[dict get $segment keep] == 1} {
    report [expr {[dict size $buffers] == $planned_buffers}] "$name repeaters" \
      "[dict size $buffers] buffers and inverters, $planned_buffers planned"
  } else {
    set most [expr {$planned_buffers + [dict get $segment bits]}]
    report [expr {[dict size $buffers] <= $most}] "$name repeaters" \
      "[dict size $buffers] buffers and inverters, $planned_buffers planned and at most $most"
  }
  judge [expr {[dict size $hold_cells] <= [dict get $segment hold_cells]}] $key "hold cells" "$name hold cells" \
    "[dict size $hold_cells] cells of hold repair, at most [dict get $segment hold_cells]"
  if {[dict get $segment keep] == 1 && [dict get $segment upper_um] > 0 && [dict size $hold_cells]} {
    report [expr {[llength $far_holds] == 0}] "$name hold cells outside the SRAM span" \
      "[expr {[dict size $hold_cells] - [llength $far_holds]}] of [dict size $hold_cells] outside the span of the SRAMs their bit crosses[expr {[llength $far_holds] ? ", not [lrange $far_holds 0 1]" : ""}]"
  }

  set used [lsort -dictionary [dict keys $layers]]
  set extra [lmap layer $used { expr {$layer in {M1 M2 M3 M4 M5 M6 M7} ? [continue] : $layer} }]
  report [expr {[llength $extra] == 0}] "$name layers" "wires on [join $used { }]"
  if {[dict get $segment keep] == 1 && [dict get $segment upper_um] > 0} {
    judge [expr {[llength $short] == 0}] $key "over the SRAMs" "$name over the SRAMs" \
      "[expr {[llength $lengths] - [llength $short]}] of [llength $lengths] bits on M5 to M7 over the SRAMs[expr {[llength $short] ? ", [lrange $short 0 1]" : ""}]"
  }

  lappend measured [list $segment [dict create length_mean_um [format %.2f $mean] length_longest_um [format %.2f $longest] \
    repeaters [dict size $buffers] hold_cells [dict size $hold_cells] layers [join $used " "]]]
}

if {[info exists ::env(MEASURE)]} {
  set out [open $::env(MEASURE) w]
  puts $out "# planned and measured figures of each segment on [file normalize $::env(DATABASE)],"
  puts $out "# written by scripts/check_bus_plan.tcl (make measure-bus-plan); the plan is doc/bus_plan.csv"
  puts $out "bus,port,segment,bits,length_mean_um_planned,length_mean_um,length_longest_um_planned,length_longest_um,repeaters_planned,repeaters,hold_cells_most,hold_cells,layers"
  foreach entry $measured {
    lassign $entry segment figures
    puts $out [join [list [dict get $segment bus] [dict get $segment port] [dict get $segment segment] [dict get $segment bits] \
      [dict get $segment length_mean_um] [dict get $figures length_mean_um] [dict get $segment length_longest_um] \
      [dict get $figures length_longest_um] [expr {[dict get $segment repeaters] + [dict get $segment port_buffers]}] \
      [dict get $figures repeaters] [dict get $segment hold_cells] [dict get $figures hold_cells] [dict get $figures layers]] ,]
  }
  close $out
  puts "INFO measured [llength $measured] segments into $::env(MEASURE)"
}
finish
