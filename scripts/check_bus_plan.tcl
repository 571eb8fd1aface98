# openroad -exit -no_init scripts/check_bus_plan.tcl, with DATABASE and PLAN (the bus plan's CSV) set.
# With MEASURE set to a file name, it writes the plan's rows again with the figures of this database instead.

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

if {[catch {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set source [open $::env(PLAN)]
  # lines that start with # are comments
  set header {}
  while {[gets $source line] >= 0} {
    if {![string match "#*" $line]} {
      set header [split [string trim $line] ,]
      break
    }
  }
  set rows {}
  while {[gets $source line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    set row {}
    foreach key $header value [split $line ,] {
      dict set row $key [string trim $value]
    }
    lappend rows $row
  }
  close $source
} message]} {
  puts "FAIL read: $message"
  puts "bus plan check: not run"
  exit 1
}
if {$header ne {bus port segment width from to layers repeaters span_um length_um}} {
  puts "FAIL read: $::env(PLAN) has columns '$header'"
  puts "bus plan check: not run"
  exit 1
}

# names without the escapes that the database keeps before brackets
set instances {}
foreach inst [$block getInsts] {
  lappend instances [string map {\\ ""} [$inst getName]] $inst
}
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName] $bterm
}

# A pattern's only wildcard is *. Each match is an instance or a port, with
# its centre in um.
proc resolve {patterns} {
  global instances ports dbu
  set found {}
  foreach pattern $patterns {
    set glob [string map {\[ \\[ \] \\] ? \\?} $pattern]
    foreach {name object} [concat $instances $ports] {
      if {![string match $glob $name]} continue
      if {[string match *dbBTerm* $object]} {
        set box [[lindex [$object getBPins] 0] getBBox]
      } else {
        set box [$object getBBox]
      }
      lappend found [list $object [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return $found
}

proc centre {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# half-perimeter of the box around a net's pins, in um
proc half_perimeter {net} {
  global dbu
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes [$bpin getBBox]
    }
  }
  if {[llength $boxes] < 2} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# The nets that leave a group, followed through buffers and inverters, which
# are the segment's repeaters.
proc segment_nets {members} {
  set nets {}
  set pending {}
  foreach member $members {
    set object [lindex $member 0]
    if {[string match *dbBTerm* $object]} {
      if {[$object getIoType] eq "INPUT" && [$object getNet] ne "NULL"} { lappend pending [$object getNet] }
      continue
    }
    foreach iterm [$object getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set repeaters 0
  set spans 0.0
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    lappend nets $net
    set spans [expr {$spans + [half_perimeter $net]}]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      incr repeaters
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
  return [list $nets $repeaters $spans]
}

# routed length and layers of a net's wires
proc wire_figures {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0.0 {}}
  }
  set length 0.0
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
      continue
    }
    if {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$layer ni $layers} { lappend layers $layer }
      if {[llength $previous]} {
        set length [expr {$length + (abs([lindex $point 0] - [lindex $previous 0])
          + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
      }
      set previous [lrange $point 0 1]
    }
  }
  return [list $length $layers]
}

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set measured {}
foreach row $rows {
  set name "[dict get $row bus], port [dict get $row port], [dict get $row segment]"
  set width [dict get $row width]

  # stations by name, each pattern matching something
  set from {}
  set to {}
  set unmatched {}
  foreach side {from to} {
    foreach pattern [dict get $row $side] {
      set found [resolve [list $pattern]]
      if {![llength $found]} { lappend unmatched $pattern }
      lappend $side {*}$found
    }
  }
  if {[llength $unmatched]} {
    report 0 "$name stations" "nothing matches $unmatched"
    continue
  }
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  lassign [segment_nets $from] nets repeaters spans
  report 1 "$name stations" [format "%d and %d instances or pins, centres (%.1f, %.1f) and (%.1f, %.1f) um" \
    [llength $from] [llength $to] $x0 $y0 $x1 $y1]
  # routed length a bit on a routed database, else the half-perimeter estimate
  set total 0.0
  set used {}
  if {$routed} {
    foreach net $nets {
      lassign [wire_figures $net] length layers
      set total [expr {$total + $length}]
      foreach layer $layers {
        if {$layer ni $used} { lappend used $layer }
      }
    }
    set per_bit [expr {$total / $width}]
  } else {
    set per_bit [expr {$spans / $width}]
  }
  set measured_row [dict merge $row [dict create repeaters $repeaters span_um [format %.1f $span] \
    length_um [format %.1f $per_bit]]]
  if {$routed} {
    dict set measured_row layers [join [lsort -dictionary $used] " "]
  }
  lappend measured $measured_row
  if {[info exists ::env(MEASURE)]} continue
  if {!$routed} continue

  # repeaters, layers and routed length a bit
  report [expr {$repeaters == [dict get $row repeaters]}] "$name repeaters" \
    "$repeaters buffers and inverters, [dict get $row repeaters] planned"
  set planned_layers [lsort -dictionary [split [dict get $row layers] " "]]
  report [expr {[lsort -dictionary $used] eq $planned_layers}] "$name layers" \
    "wires on [lsort -dictionary $used], planned exactly $planned_layers"
  set planned [dict get $row length_um]
  report [expr {$planned > 0 && abs($per_bit - $planned) <= 0.1 * $planned}] "$name length" \
    [format "%.1f um routed a bit over %d nets, %.1f um planned, within 10%%" $per_bit [llength $nets] $planned]
}

if {[info exists ::env(MEASURE)]} {
  set out [open $::env(MEASURE) w]
  puts $out "# bus plan rows with the figures of [file tail [file dirname $::env(DATABASE)]]/[file tail $::env(DATABASE)],"
  puts $out "# written by scripts/check_bus_plan.tcl (make measure-bus-plan)"
  puts $out [join $header ,]
  foreach row $measured {
    puts $out [join [lmap key $header { dict get $row $key }] ,]
  }
  close $out
  puts "INFO measured [llength $measured] segments into $::env(MEASURE)"
  if {$failures} {
    puts "bus plan measurement: $failures failed"
    exit 1
  }
  puts "bus plan measurement: written"
  exit 0
}
report $routed "routing" [expr {$routed ? "signal nets have wires" : "not routed: no signal net has wires, so repeaters, layers and lengths cannot be judged"}]
finish
