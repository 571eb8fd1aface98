# openroad -exit -no_init scripts/plan_buses.tcl, with PDN_ODB (the power
# grid stage's database), MACRO_HALO, FLOW_HOME, VT_LIST and PLAN_DIR set.
# Writes the bus plan's tables into PLAN_DIR.

source flow/common.tcl
source flow/stations.tcl
source flow/bus_chains.tcl

load_checkpoint $::env(PDN_ODB)
set block [ord::get_db_block]
set placed [place_stations]
set logic [place_chain_logic]
set through {}
foreach entry $logic_placed {
  dict set through [lindex $entry 1] 1
}

# Routed length over the Manhattan distance of the pin centres, by that
# distance: two-pin nets on the final database of run release-1.0 routed
# this much longer in total (scripts/route_detour.tcl).
proc detour {manhattan} {
  if {$manhattan < 5.0} {
    return 0.0
  } elseif {$manhattan < 40.0} {
    return 0.02
  } elseif {$manhattan < 80.0} {
    return 0.05
  }
  return 0.08
}

# Hold delay cells that hold repair may add a bit, from the hold need at FF:
# the flop's 13 ps hold, 8 ps of uncertainty, up to 30 ps between two
# registers' clocks and repair's 10 ps margin, less a flop's 37 ps clock to
# output, in the smallest delay cell (HB1xp67, 15 ps). A port input has only
# its 18 ps input buffer.
set hold_register 2
set hold_input 3

set segments {}
proc segment {bus port name keep hold pairs} {
  global segments
  lappend segments [list $bus $port $name $keep $hold $pairs]
}

proc sram {port column} {
  return "u_port$port.g_column\[$column\].u_sram.u_macro"
}

foreach port {0 1} {
  # client
  set pairs [list [list c${port}_valid u_port$port.input_valid_q_reg/D]]
  foreach lane {0 1} {
    for {set bit 0} {$bit < 66} {incr bit} {
      lappend pairs [list "c${port}_blk$lane\[$bit\]" "u_port$port.input_blk${lane}_q\[$bit\]_reg/D"]
    }
  }
  segment client $port "pins to input register" 1 $hold_input $pairs

  set pairs {}
  foreach lane {0 1} {
    for {set bit 0} {$bit < 66} {incr bit} {
      lappend pairs [list "u_port$port.input_blk${lane}_q\[$bit\]_reg/*" \
        "u_port$port.u_descrambler.descrambled_blk${lane}_q\[$bit\]_reg/D"]
    }
  }
  segment client $port "input register to descrambler" 1 $hold_register $pairs

  # entry
  set pairs {}
  for {set column 0} {$column < 8} {incr column} {
    for {set bit 0} {$bit < 33} {incr bit} {
      lappend pairs [list "[entry_station $port [expr {33 * $column + $bit}]]/*" \
        "u_port$port.g_column\[$column\].u_write.write_data_q\[$bit\]_reg/D"]
    }
  }
  segment entry $port "entry station to column write registers" 1 $hold_register $pairs

  # request
  segment request $port "pin to request register" 1 $hold_input \
    [list [list m${port}_req u_port$port.u_buffer.request_q_reg/D]]
  set pairs {}
  for {set column 0} {$column < 8} {incr column} {
    foreach pin {ce_in we_in addr_in[0] addr_in[1] addr_in[2] addr_in[3] addr_in[4] addr_in[5] addr_in[6] addr_in[7]} {
      lappend pairs [list u_port$port.u_buffer.request_q_reg/* "[sram $port $column]/$pin"]
    }
  }
  segment request $port "request register to SRAM enables and addresses" 0 $hold_register $pairs

  # read
  set pairs {}
  for {set column 0} {$column < 8} {incr column} {
    for {set bit 0} {$bit < 34} {incr bit} {
      lappend pairs [list "[sram $port $column]/rd_out\[$bit\]" \
        "u_port$port.u_read.station1_data_q\[[expr {34 * $column + $bit}]\]_reg/D"]
    }
  }
  segment read $port "SRAM to read station 1" 1 0 $pairs

  set pairs {}
  for {set bit 0} {$bit < 272} {incr bit} {
    lappend pairs [list "u_port$port.u_read.station1_data_q\[$bit\]_reg/*" \
      "u_port$port.u_read.station2_data_q\[$bit\]_reg/D"]
  }
  segment read $port "read station 1 to read station 2" 1 $hold_register $pairs

  set pairs {}
  set outputs {}
  for {set column 0} {$column < 8} {incr column} {
    for {set bit 0} {$bit < 34} {incr bit} {
      if {$bit < 33} {
        set entry [expr {33 * $column + $bit}]
        set output "u_port$port.u_read.output_entry_q\[$entry\]_reg"
        set pin [expr {$entry < 257 ? "m${port}_blk\[$entry\]" : "m${port}_mark\[[expr {$entry - 257}]\]"}]
      } else {
        set output "u_port$port.u_read.output_parity_q\[$column\]_reg"
        set pin "m${port}_par\[$column\]"
      }
      lappend pairs [list "u_port$port.u_read.station2_data_q\[[expr {34 * $column + $bit}]\]_reg/*" $output/D]
      lappend outputs [list $output/* $pin]
    }
  }
  segment read $port "read station 2 to output register" 1 $hold_register $pairs
  segment read $port "output register to pins" 1 $hold_register \
    [concat [list [list u_port$port.u_read.output_valid_q_reg/* m${port}_valid]] $outputs]

  # level
  set pairs {}
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend pairs [list "u_port$port.u_buffer.level_q\[$bit\]_reg/*" "u_port$port.u_level_station.data_q\[$bit\]_reg/D"]
  }
  segment level $port "level register to level station" 1 $hold_register $pairs
  set pairs {}
  for {set bit 0} {$bit < 9} {incr bit} {
    foreach mode {delete insert} {
      lappend pairs [list "u_port$port.u_level_station.data_q\[$bit\]_reg/*" "u_port$port.u_fill.${mode}_mode_q_reg/D"]
    }
  }
  segment level $port "level station to fill engine" 0 $hold_register $pairs
}

# A bit whose whole height lies within an SRAM's must cross the SRAM's width
# on M5 to M7 on any path of the Manhattan length.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc crossing {x0 y0 x1 y1} {
  global srams
  set length 0
  set west [expr {min($x0, $x1)}]
  set east [expr {max($x0, $x1)}]
  foreach box $srams {
    lassign $box sx0 sy0 sx1 sy1
    if {$sx1 <= $west || $sx0 >= $east} continue
    if {min($y0, $y1) < $sy0 || max($y0, $y1) > $sy1} continue
    incr length [expr {min($sx1, $east) - max($sx0, $west)}]
  }
  return $length
}

# A segment whose logic the plan places is planned leg by leg through it:
# each net of the chain from its driver to the chain's load, with the
# allowance of that leg's distance. Returns the planned length, the
# Manhattan sum and the crossing, in dbu.
proc planned_legs {chain} {
  set length 0.0
  set manhattan 0
  set upper 0
  set dbu [bus_dbu]
  foreach net [lindex $chain 2] load [lindex $chain 4] {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    lassign [bus_end_centre $driver] x0 y0
    lassign [bus_end_centre $load] x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    incr manhattan $leg
    incr upper [crossing $x0 $y0 $x1 $y1]
    set length [expr {$length + $leg * (1.0 + [detour [expr {$leg / $dbu}]])}]
  }
  return [list $length $manhattan $upper]
}

proc group_name {spec} {
  regsub {/.*} $spec {} spec
  regsub -all {\[\d+\]} $spec {[*]} spec
  return $spec
}

set dbu [bus_dbu]
set plan_dir $::env(PLAN_DIR)
set generator "written by scripts/plan_buses.tcl (make bus-plan) from the power grid stage's database"
set bits_out [open $plan_dir/bus_plan_bits.csv w]
puts $bits_out "# $generator; one row a bit, positions of the pin centres in um"
puts $bits_out "bus,port,segment,bit,from,to,from_x,from_y,to_x,to_y,manhattan_um,upper_um,length_um"
set plan_out [open $plan_dir/bus_plan.csv w]
puts $plan_out "# $generator; lengths in um, mean and longest bit"
puts $plan_out "bus,port,segment,bits,from,to,keep,repeaters,port_buffers,hold_cells,upper_um,manhattan_mean_um,manhattan_longest_um,length_mean_um,length_longest_um"

foreach segment $segments {
  lassign $segment bus port name keep hold pairs
  set repeaters {}
  set port_buffers 0
  set lengths {}
  set manhattans {}
  set uppers {}
  set index 0
  foreach pair $pairs {
    lassign $pair from_spec to_spec
    set from [bus_end $from_spec]
    set to [bus_end $to_spec]
    set chain [bus_chain $from $to]
    if {![llength $chain]} {
      utl::error FLW 73 "no chain from $from_spec to $to_spec"
    }
    foreach repeater [lindex $chain 3] {
      if {![regexp {^(pin_buffer_|pin_delay_)} [$repeater getName]]} {
        dict set repeaters $repeater 1
      }
    }
    if {[bus_is_port $from] || [bus_is_port $to]} {
      incr port_buffers
    }
    lassign [bus_end_centre $from] x0 y0
    lassign [bus_end_centre $to] x1 y1
    if {[dict exists $through $bus,$port,$name]} {
      lassign [planned_legs $chain] length manhattan upper
      set length [expr {$length / $dbu}]
      set manhattan [expr {$manhattan / $dbu}]
      set upper [expr {$upper / $dbu}]
    } else {
      set manhattan [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
      set upper [expr {[crossing $x0 $y0 $x1 $y1] / $dbu}]
      set length [expr {$manhattan * (1.0 + [detour $manhattan])}]
    }
    lappend manhattans $manhattan
    lappend lengths $length
    lappend uppers $upper
    puts $bits_out [join [list $bus $port $name $index [bus_end_name $from] [bus_end_name $to] \
      [format %.3f [expr {$x0 / $dbu}]] [format %.3f [expr {$y0 / $dbu}]] \
      [format %.3f [expr {$x1 / $dbu}]] [format %.3f [expr {$y1 / $dbu}]] \
      [format %.3f $manhattan] [format %.3f $upper] [format %.3f $length]] ,]
    incr index
  }
  set count [llength $pairs]
  set from_names [lsort -unique [lmap pair $pairs { group_name [lindex $pair 0] }]]
  set to_names [lsort -unique [lmap pair $pairs { group_name [lindex $pair 1] }]]
  puts $plan_out [join [list $bus $port $name $count [join $from_names " "] [join $to_names " "] $keep \
    [dict size $repeaters] $port_buffers [expr {$hold * $count}] \
    [format %.2f [expr {[tcl::mathop::+ {*}$uppers] / $count}]] \
    [format %.2f [expr {[tcl::mathop::+ {*}$manhattans] / $count}]] [format %.2f [tcl::mathfunc::max {*}$manhattans]] \
    [format %.2f [expr {[tcl::mathop::+ {*}$lengths] / $count}]] [format %.2f [tcl::mathfunc::max {*}$lengths]]] ,]
}
close $bits_out
close $plan_out

set stations_out [open $plan_dir/bus_plan_stations.csv w]
puts $stations_out "# $generator; lower left corner in um"
puts $stations_out "instance,x_um,y_um,orient"
foreach inst $stations_placed {
  lassign [$inst getLocation] x y
  puts $stations_out [join [list [string map {\\ ""} [$inst getName]] [format %.3f [expr {$x / $dbu}]] \
    [format %.3f [expr {$y / $dbu}]] [$inst getOrient]] ,]
}
close $stations_out

set logic_out [open $plan_dir/bus_plan_logic.csv w]
puts $logic_out "# $generator; lower left corner in um, fixed through the flow"
puts $logic_out "instance,master,bus,port,segment,x_um,y_um"
foreach entry $logic_placed {
  lassign $entry inst segment
  lassign [$inst getLocation] x y
  puts $logic_out [join [list [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] $segment \
    [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]]] ,]
}
close $logic_out
utl::info FLW 74 "$placed station registers, $logic chain logic cells, [llength $segments] segments written to $plan_dir"
