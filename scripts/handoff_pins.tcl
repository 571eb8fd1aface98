# The block's own timing at its ports, in the terms of its Liberty models, at
# one corner. The constraints are those the models were written from, taken as
# they stand, then without their derates as write_timing_model takes them, at
# their own output load and at HANDOFF_SMALL_LOAD (fF), then without derates
# but with the driving cells put back.
source flow/common.tcl
source scripts/handoff_corner.tcl

set corner $::env(HANDOFF_CORNER)
set work_dir $::env(WORK_DIR)

read_corner $corner
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set driving_cells [write_view_constraints $::env(FUNC_SDC) $work_dir/view_constraints_$corner.sdc]
set_signoff_analysis
read_sdc $work_dir/view_constraints_$corner.sdc
read_spef $::env(FINAL_SPEF)

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    continue
  } elseif {$direction eq "input"} {
    lappend inputs $port
  } elseif {$direction eq "output"} {
    lappend outputs $port
  }
}

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

proc clock_port {path_end} {
  get_full_name [lindex [get_property [$path_end target_clk] sources] 0]
}

# The model's check value is the largest, over every register that the
# input reaches, of data delay less clock delay plus the register's own
# setup, or of clock delay less data delay plus its hold.
proc input_checks {port found_name} {
  upvar $found_name found
  set name [get_full_name $port]
  foreach transition {rise fall} {
    foreach side {max min} {
      set check [dict get {max setup min hold} $side]
      foreach path_end [sta::find_timing_paths -${transition}_from $port -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set path [$path_end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        set clock [$path_end target_clk_delay]
        if {$side eq "max"} {
          set value [expr {$data - $clock + [$path_end margin]}]
        } else {
          set value [expr {$clock - $data + [$path_end margin]}]
        }
        set key [list $name $check $transition [clock_port $path_end]]
        if {![dict exists $found $key] || $value > [dict get $found $key]} {
          dict set found $key $value
        }
      }
    }
  }
}

# Latest arrival at the output after the launching edge, and the earliest,
# each with the pin's transition on that side. The transition is the pin's,
# not the path's, as the timer keeps one a side.
proc output_delays {port found_name} {
  upvar $found_name found
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  foreach transition {rise fall} {
    foreach {side check} {max clock_to_output min clock_to_output_early} {
      set slew [expr {[get_property $pin slew_${side}_$transition] * 1e-12}]
      foreach path_end [sta::find_timing_paths -${transition}_to $port -path_delay $side \
                          -group_path_count 1000 -endpoint_path_count 1] {
        set clock [get_property $path_end startpoint_clock]
        set value [expr {[[$path_end path] arrival] - [$clock time rise]}]
        set key [list $name $check $transition [get_full_name [lindex [get_property $clock sources] 0]]]
        if {![dict exists $found $key] || [tcl::mathfunc::$side $value [dict get $found $key]] == $value} {
          dict set found $key $value
        }
        dict set found [list $name ${check}_transition $transition [lindex $key 3]] $slew
      }
    }
  }
}

# Pin properties are not brought up to date by themselves after a change of
# load, so both sides are timed first.
proc measure {{outputs_only 0}} {
  global inputs outputs
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set found {}
  foreach port $outputs {
    output_delays $port found
  }
  if {$outputs_only} {
    return $found
  }
  foreach port $inputs {
    input_checks $port found
  }
  dict for {key value} [clock_insertion_delays] {
    dict set found $key $value
  }
  return $found
}

set derated [measure]
unset_timing_derate
set plain [measure]

# outputs at the small load, then the constraints' loads again
set small_load $::env(HANDOFF_SMALL_LOAD)
set_load $small_load $outputs
read_spef $::env(FINAL_SPEF)
set small [measure 1]
set source [open $work_dir/view_constraints_$corner.sdc]
set loads [lsearch -all -inline -glob [split [read $source] \n] "set_load *"]
close $source
if {![llength $loads]} {
  utl::error FLW 116 "view_constraints_$corner.sdc sets no output load"
}
foreach line $loads {
  uplevel #0 $line
}

foreach line $driving_cells {
  uplevel #0 $line
}
read_spef $::env(FINAL_SPEF)
set driven [measure]

set path $work_dir/block_$corner.tsv
set channel [open $path.new w]
puts $channel "pin\tcheck\ttransition\trelated\tplain_ps\tderated_ps\tdriven_ps\tsmall_load_ps"
dict for {key value} $plain {
  set row [concat $key [ps $value]]
  foreach other [list $derated $driven $small] {
    lappend row [expr {[dict exists $other $key] ? [ps [dict get $other $key]] : "-"}]
  }
  puts $channel [join $row \t]
}
puts $channel end
close $channel
file rename -force $path.new $path
