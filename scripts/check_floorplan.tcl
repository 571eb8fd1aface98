# openroad -exit -no_init [-db PLACED.odb] scripts/check_floorplan.tcl
# The flow's settings come from the environment, as the flow's stages get them.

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

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Area of cells and macros over the core, taps and fill aside.
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

# A single-input, single-output cell is a buffer, inverter or delay cell that
# scan and clock tracing pass through.
proc through_cell {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm getIoType] eq "INPUT"} { lappend inputs $iterm }
    if {[$iterm getIoType] eq "OUTPUT"} { lappend outputs $iterm }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

# The clock port behind a register clock pin, through buffers and clock gates.
proc clock_source {net} {
  global clock_of
  if {[info exists clock_of($net)]} { return $clock_of($net) }
  set source unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
  }
  set driver [$net getFirstOutput]
  if {$source eq "unknown" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set gate_input [$inst findITerm CLK]
    set pair [through_cell $inst]
    if {$gate_input ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
      set source [clock_source [$gate_input getNet]]
    } elseif {[llength $pair] == 2 && [[lindex $pair 0] getNet] ne "NULL"} {
      set source [clock_source [[lindex $pair 0] getNet]]
    }
  }
  set clock_of($net) $source
  return $source
}

# Scan inputs and scan outputs fed by a net, through buffers.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
      continue
    }
    set pair [through_cell $inst]
    if {[llength $pair] == 2 && [[lindex $pair 1] getNet] ne "NULL"} {
      lappend found {*}[scan_loads [[lindex $pair 1] getNet]]
    }
  }
  return $found
}

# databases and settings
set placed [setting PLACED_ODB build/flow/place/txc.odb]
set floorplan [setting FLOORPLAN_ODB build/flow/floorplan/txc.odb]
if {[catch {
  if {[ord::get_db_block] eq "NULL"} {
    read_db $placed
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan
  set floorplan_block [[$floorplan_db getChip] getBlock]
  lassign [setting DIE_OUTLINE ""] die_width_setting die_height_setting
  set die_width_setting [expr {double($die_width_setting)}]
  set die_height_setting [expr {double($die_height_setting)}]
  lassign [setting UTILIZATION_BAND ""] band_low band_high
  set band_low [expr {double($band_low)}]
  set band_high [expr {double($band_high)}]
  set freeze [open [setting FREEZE_PINS runs/rtl-freeze-pins.csv]]
  set frozen {}
  while {[gets $freeze line] >= 0} {
    if {[regexp {^# die 0 0 ([0-9.]+) ([0-9.]+) um$} $line -> frozen_width frozen_height]} {
      set frozen [list $frozen_width $frozen_height]
    }
  }
  close $freeze
  if {![llength $frozen]} {
    error "the freeze record has no die line"
  }
} message]} {
  puts "FAIL read: $placed, $floorplan, DIE_OUTLINE, UTILIZATION_BAND or the freeze record: $message"
  exit 1
}

# outline
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
lassign $frozen frozen_width frozen_height
report [expr {abs($die_width_setting - $frozen_width) < 0.0005 && abs($die_height_setting - $frozen_height) < 0.0005}] \
  "die setting" [format "DIE_OUTLINE %.3f x %.3f um, frozen %.3f x %.3f um" \
  $die_width_setting $die_height_setting $frozen_width $frozen_height]
report [expr {abs([um [$die dx]] - $frozen_width) < 0.0005 && abs([um [$die dy]] - $frozen_height) < 0.0005}] \
  "die outline" [format "%.3f x %.3f um, frozen %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $frozen_width $frozen_height]
report [expr {abs($aspect / 2.2 - 1.0) <= 0.02}] "die aspect" \
  [format "%.3f (%.1f x %.1f um), 2.2 within 2%%" $aspect [um [$die dx]] [um [$die dy]]]

# utilization
report [expr {$band_low == 49.0 && $band_high == 55.0}] "utilization band setting" \
  [format "UTILIZATION_BAND %.1f to %.1f%%, 52 within 3 points" $band_low $band_high]
set start [utilization $floorplan_block]
report [expr {$start >= $band_low && $start <= $band_high}] "floorplan utilization" \
  [format "%.1f%% of the core in cells and macros, band %.1f to %.1f%%" $start $band_low $band_high]
puts [format "INFO placed utilization: %.1f%% of the core in cells and macros" [utilization $block]]

# SRAM keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set halo_setting [setting MACRO_HALO ""]
set intruders {}
set unknown_halo {}
foreach macro $macros {
  set box [$macro getBBox]
  set halo [$macro getHalo]
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  } elseif {[llength $halo_setting] == 2} {
    lassign $halo_setting halo_x halo_y
    set margins [lmap value [list $halo_x $halo_y $halo_x $halo_y] { expr {round($value * $dbu)} }]
  } else {
    lappend unknown_halo [$macro getName]
    continue
  }
  lassign $margins left bottom right top
  set x0 [expr {[$box xMin] - $left}]
  set y0 [expr {[$box yMin] - $bottom}]
  set x1 [expr {[$box xMax] + $right}]
  set y1 [expr {[$box yMax] + $top}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      lappend intruders "[$inst getName] in [$macro getName]"
    }
  }
}
if {[llength $unknown_halo]} {
  report 0 "keep-outs" "no halo set on [llength $unknown_halo] SRAMs and no MACRO_HALO given"
} else {
  report [expr {[llength $intruders] == 0}] "keep-outs" \
    "[llength $intruders] cells inside the halo of [llength $macros] SRAMs [lrange $intruders 0 4]"
}

# SRAM orientation, pins facing west
set misplaced {}
foreach macro $macros {
  set west [[$macro getBBox] xMin]
  set far {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[[$iterm getBBox] xMax] - $west > $dbu} { lappend far [$iterm getName] }
  }
  if {[$macro getOrient] ni {R0 MX} || [llength $far]} {
    lappend misplaced "[$macro getName] [$macro getOrient]"
  }
}
report [expr {[llength $macros] == 16 && [llength $misplaced] == 0}] "SRAM orientation" \
  "[llength $macros] SRAMs (16), [llength $misplaced] not R0 or MX with pins on the west edge [lrange $misplaced 0 3]"

# pin sides and layers
set sides {}
set bits {}
set wrong_side {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend unplaced $name
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set side inside
      if {[$box xMin] <= [$die xMin]} { set side west }
      if {[$box xMax] >= [$die xMax]} { set side east }
      if {[$box yMax] >= [$die yMax]} { set side north }
      if {[$box yMin] <= [$die yMin]} { set side south }
      if {[string match {c[01]_*} $name]} {
        set wanted west
      } elseif {[string match {m[01]_*} $name]} {
        set wanted east
      } else {
        set wanted north
      }
      if {$side ne $wanted} { lappend wrong_side "$name $side" }
      if {$wanted ne "north" && $layer ni {M4 M6}} { lappend wrong_layer "$name $layer" }
      dict lappend sides [string range $name 0 1] [$box yMin]
      if {$wanted ne "north" && [regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
        dict lappend bits $bus [list $index [$box yMin]]
      }
    }
  }
}
report [expr {[llength $unplaced] == 0 && [llength $wrong_side] == 0}] "pin sides" \
  "[llength $unplaced] unplaced, [llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
report [expr {[llength $wrong_layer] == 0}] "pin layers" \
  "[llength $wrong_layer] client or mapper pins off M4 and M6 [lrange $wrong_layer 0 4]"
set in_order 1
foreach {north south} {c0 c1 m0 m1} {
  if {![dict exists $sides $north] || ![dict exists $sides $south] ||
      [tcl::mathfunc::min {*}[dict get $sides $north]] <= [tcl::mathfunc::max {*}[dict get $sides $south]]} {
    set in_order 0
  }
}
set out_of_order {}
dict for {bus pins} $bits {
  set heights [lmap pin [lsort -integer -index 0 $pins] { lindex $pin 1 }]
  if {$heights ne [lsort -integer -decreasing -unique $heights] && $heights ne [lsort -integer -increasing -unique $heights]} {
    lappend out_of_order $bus
  }
}
report [expr {$in_order && [llength $out_of_order] == 0}] "pin order" \
  "port 0 north of port 1 on the west and east edges, [llength $out_of_order] buses out of bit order $out_of_order"

# scan chains
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
  if {[$master findMTerm SI] ne "NULL"} {
    incr scan_flops
  } elseif {[$master findMTerm D] ne "NULL"} {
    lappend plain_flops [$inst getName]
  }
}
report [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] "scan flops" \
  "$scan_flops scan flops, [llength $plain_flops] registers without scan [lrange $plain_flops 0 4]"

set chains 0
set chained 0
set broken {}
set mixed {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set name [$bterm getName]
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind load
    if {$kind eq "port"} {
      set end $load
      break
    }
    if {[incr length] > $scan_flops} {
      set end "a loop"
      break
    }
    set clock [clock_source [[$load findITerm CLK] getNet]]
    if {$clock ni $clocks} { lappend clocks $clock }
    set output [$load getFirstOutput]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  }
  if {![string match scan_out* $end] || $length == 0} {
    lappend broken "$name: $end"
    continue
  }
  incr chains
  incr chained $length
  lappend lengths $length
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk axi_clk}} {
    lappend mixed "$name: $clocks"
  }
}
set span [expr {[llength $lengths] ? "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops" : "none"}]
report [expr {$chains == 32 && [llength $broken] == 0 && $chained == $scan_flops}] "scan chains" \
  "$chains chains (32) from scan_in to scan_out, $span, $chained of $scan_flops scan flops [lrange $broken 0 3]"
report [expr {$chains > 0 && [llength $mixed] == 0}] "chain clocks" \
  "[llength $mixed] chains mix clocks or leave clk and axi_clk [lrange $mixed 0 3]"

# signal routing layers
set low [setting MIN_ROUTING_LAYER ""]
set high [setting MAX_ROUTING_LAYER ""]
set stored {}
if {[$block getMinRoutingLayer] > 0 && [$block getMaxRoutingLayer] > 0} {
  set tech [[ord::get_db] getTech]
  set stored "[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]-[[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
}
report [expr {$low in {M1 M2} && $high eq "M7" && ($stored eq "" || $stored eq "$low-$high")}] "routing layers" \
  "flow settings $low-$high, database [expr {$stored eq "" ? "unset" : $stored}], signals on M1 to M7"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
