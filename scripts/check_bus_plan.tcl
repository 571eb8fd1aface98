# openroad -exit -no_init scripts/check_bus_plan.tcl, with DATABASE, PLAN and REGIONS (the bus plan's tables) set.
# STATIONS=1 judges only the floorplan and the stations, as on a placed database.
# With MEASURE set to a file name, it also writes each row's planned figures beside this database's.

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

proc read_table {path} {
  set source [open $path]
  set header {}
  set rows {}
  while {[gets $source line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {![llength $header]} {
      set header [split [string trim $line] ,]
      continue
    }
    set values [split $line ,]
    if {[llength $values] != [llength $header]} {
      close $source
      error "$path: [llength $values] fields where the header has [llength $header]: $line"
    }
    set row {}
    foreach key $header value $values {
      dict set row $key [string trim $value]
    }
    lappend rows $row
  }
  close $source
  return [list $header $rows]
}

if {[catch {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [read_table $::env(PLAN)] header rows
  lassign [read_table $::env(REGIONS)] region_header region_rows
  set regions {}
  foreach region $region_rows {
    dict set regions [dict get $region region] [lmap key {x0_um y0_um x1_um y1_um} { dict get $region $key }]
  }
  set band_line [exec grep "^# band " $::env(REGIONS)]
  if {![regexp {^# band ([0-9.]+) to ([0-9.]+) um} $band_line -> plan_band_start plan_band_end]} {
    error "no band line in $::env(REGIONS)"
  }
} message]} {
  puts "FAIL read: $message"
  puts "bus plan check: not run"
  exit 1
}
set columns {bus port segment width from from_region to to_region layers upper_um repeaters span_um length_um}
if {$header ne $columns} {
  puts "FAIL read: $::env(PLAN) has columns '$header'"
  puts "bus plan check: not run"
  exit 1
}
set stations_only [expr {[info exists ::env(STATIONS)] && $::env(STATIONS) eq "1"}]

# The plan's regions come from the floorplan settings; the database must
# have been built from the same ones.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $dbu} }]
set band_start [odb::dbDoubleProperty_find $block sram_band_start]
set band_end [odb::dbDoubleProperty_find $block sram_band_end]
set agree [expr {[dict exists $regions CORE] && $band_start ne "NULL" && $band_end ne "NULL"}]
if {$agree} {
  foreach planned [dict get $regions CORE] built $core_box {
    if {abs($planned - $built) > 0.002} { set agree 0 }
  }
  if {abs([$band_start getValue] - $plan_band_start) > 0.002 || abs([$band_end getValue] - $plan_band_end) > 0.002} {
    set agree 0
  }
}
report $agree "floorplan" [format "core %s and SRAM band %s to %s um in the database, plan's band %s to %s um" \
  [join [lmap value $core_box { format %.3f $value }] " "] \
  [expr {$band_start eq "NULL" ? "unset" : [format %.3f [$band_start getValue]]}] \
  [expr {$band_end eq "NULL" ? "unset" : [format %.3f [$band_end getValue]]}] $plan_band_start $plan_band_end]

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

# routed length, layers and length on M5 to M7 of a net's wires
proc wire_figures {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0.0 {} 0.0}
  }
  set length 0.0
  set upper 0.0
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
        set step [expr {(abs([lindex $point 0] - [lindex $previous 0])
          + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
        set length [expr {$length + $step}]
        if {$layer in {M5 M6 M7}} { set upper [expr {$upper + $step}] }
      }
      set previous [lrange $point 0 1]
    }
  }
  return [list $length $layers $upper]
}

# Members of a SLOT region must lie in the slot of their own column.
proc member_box {region name} {
  global regions
  if {[regexp {^SLOT([01])$} $region -> port]} {
    if {![regexp {g_column\[(\d+)\]} $name -> column]} {
      return {}
    }
    set region SLOT$port.$column
  }
  if {![dict exists $regions $region]} {
    return {}
  }
  return [dict get $regions $region]
}

proc outside {members region} {
  set names {}
  foreach member $members {
    lassign $member object x y
    set name [expr {[string match *dbBTerm* $object] ? [$object getName] : [string map {\\ ""} [$object getName]]}]
    set box [member_box $region $name]
    if {![llength $box]} {
      lappend names "$name (no region $region)"
      continue
    }
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      lappend names [format "%s at (%.1f, %.1f)" $name $x $y]
    }
  }
  return $names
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

  # stations by name, each pattern matching something, each member in its region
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
  set strays [concat [outside $from [dict get $row from_region]] [outside $to [dict get $row to_region]]]
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  report [expr {[llength $strays] == 0}] "$name stations" [format \
    "%d in %s and %d in %s, %d outside their region %s" [llength $from] [dict get $row from_region] \
    [llength $to] [dict get $row to_region] [llength $strays] [lrange $strays 0 2]]
  if {$stations_only} continue

  lassign [segment_nets $from] nets repeaters spans
  set total 0.0
  set upper 0.0
  set used {}
  foreach net $nets {
    lassign [wire_figures $net] length layers upper_length
    set total [expr {$total + $length}]
    set upper [expr {$upper + $upper_length}]
    foreach layer $layers {
      if {$layer ni $used} { lappend used $layer }
    }
  }
  set per_bit [expr {$total / $width}]
  set upper_bit [expr {$upper / $width}]
  lappend measured [list $row [dict create layers [join [lsort -dictionary $used] " "] \
    upper_um [format %.1f $upper_bit] repeaters $repeaters span_um [format %.1f $span] \
    length_um [format %.1f $per_bit]]]
  if {!$routed} continue

  report [expr {$repeaters <= [dict get $row repeaters]}] "$name repeaters" \
    "$repeaters buffers, inverters and delay cells, at most [dict get $row repeaters] planned"
  set planned_layers [split [dict get $row layers] " "]
  set extra [lmap layer $used { expr {$layer in $planned_layers ? [continue] : $layer} }]
  report [expr {[llength $extra] == 0}] "$name layers" \
    "wires on [lsort -dictionary $used], planned [dict get $row layers]"
  if {[dict get $row upper_um] > 0} {
    report [expr {$upper_bit >= [dict get $row upper_um]}] "$name upper layers" \
      [format "%.1f um a bit on M5 to M7, at least %.1f planned" $upper_bit [dict get $row upper_um]]
  }
  report [expr {$per_bit > 0 && $per_bit <= [dict get $row length_um]}] "$name length" \
    [format "%.1f um routed a bit over %d nets, at most %.1f planned (span %.1f um)" $per_bit [llength $nets] \
    [dict get $row length_um] $span]
}

if {[info exists ::env(MEASURE)]} {
  set out [open $::env(MEASURE) w]
  puts $out "# planned and measured figures of each segment on [file normalize $::env(DATABASE)],"
  puts $out "# written by scripts/check_bus_plan.tcl (make measure-bus-plan); the plan is doc/bus_plan.csv"
  puts $out "bus,port,segment,from_region,to_region,repeaters_planned,repeaters,upper_um_planned,upper_um,span_um_planned,span_um,length_um_planned,length_um,layers"
  foreach entry $measured {
    lassign $entry row figures
    puts $out [join [list [dict get $row bus] [dict get $row port] [dict get $row segment] [dict get $row from_region] \
      [dict get $row to_region] [dict get $row repeaters] [dict get $figures repeaters] [dict get $row upper_um] \
      [dict get $figures upper_um] [dict get $row span_um] [dict get $figures span_um] [dict get $row length_um] \
      [dict get $figures length_um] [dict get $figures layers]] ,]
  }
  close $out
  puts "INFO measured [llength $measured] segments into $::env(MEASURE)"
}
if {!$stations_only} {
  report $routed "routing" [expr {$routed ? "signal nets have wires" : "not routed: no signal net has wires, so repeaters, layers and lengths cannot be judged"}]
}
finish
