source flow/common.tcl
source scripts/handoff_corner.tcl

set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(WORK_DIR)
set late_path $::env(VIEWS_DIR)/txc_${corner}_late.lib

read_corner $corner
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
write_view_constraints $::env(FUNC_SDC) $work_dir/model_constraints_$corner.sdc
set_signoff_analysis
read_sdc $work_dir/model_constraints_$corner.sdc
unset_timing_derate

# write_timing_model's model: each output's capacitance and the load index
# of its tables
set source [open $late_path]
set late_text [read $source]
close $source
if {![regexp {\n\s*time_unit\s*:\s*"1ps";} $late_text] || ![regexp {\n\s*capacitive_load_unit \(1,fF\);} $late_text]} {
  utl::error FLW 130 "$late_path is not in ps and fF"
}
set capacitance {}
set loads {}
set pin ""
set direction ""
# A bus group states its own direction and capacitance (0) ahead of its
# pins, which must not land on the pin before the group.
foreach line [split $late_text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
  } elseif {[regexp {^\s*bus\("([^"]+)"\)} $line]} {
    set pin ""
    set direction ""
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {$pin ne "" && $direction eq "output" && [regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> value]} {
    dict set capacitance $pin $value
  } elseif {$direction eq "output" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
    foreach load [split $index ,] {
      dict set loads [format %.5f $load] 1
    }
  }
}
if {![dict size $loads]} {
  utl::error FLW 131 "$late_path has no output table"
}

# The early and the late path timed at each load of the tables. The model's
# load axis is the whole capacitance on the output, its own capacitance
# included, so the port gets the load less that capacitance. The parasitics
# are read again after each change, because their reduction keeps the load it
# was made with.
set clock_pins {}
foreach clock [all_clocks] {
  dict set clock_pins [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set outputs [get_ports -filter "direction == output" *]
set timed {}
foreach load [lsort -real [dict keys $loads]] {
  foreach port $outputs {
    set name [get_full_name $port]
    if {![dict exists $capacitance $name]} {
      utl::error FLW 132 "$name has no capacitance in $late_path"
    }
    set port_load [expr {$load - [dict get $capacitance $name]}]
    if {$port_load < 0} {
      utl::error FLW 133 "$name: load $load fF is below its own capacitance"
    }
    set_load $port_load $port
  }
  read_spef $::env(FINAL_SPEF)
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  foreach port $outputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    foreach transition {rise fall} {
      foreach side {min max} {
        set slew [get_property $pin slew_${side}_$transition]
        foreach vertex [$pin vertices] {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [\^v](min|max) (\S+) ([\^v]) } [$path tag] -> path_side clock edge]
                || $path_side ne $side || ![dict exists $clock_pins $clock]} {
              continue
            }
            set type [dict get {^ rising_edge v falling_edge} $edge]
            set time [expr {([$path arrival] - [[sta::find_clock $clock] time [dict get {^ rise v fall} $edge]]) * 1e12}]
            set key [list $side $name [dict get $clock_pins $clock] $type $transition $load]
            if {![dict exists $timed $key] || [tcl::mathfunc::$side $time [lindex [dict get $timed $key] 0]] == $time} {
              dict set timed $key [list $time $slew]
            }
          }
          $paths finish
        }
      }
    }
  }
}

# Each model is write_timing_model's with every clock-to-output table written
# again from its own path: the arrival for cell_rise and cell_fall, the pin's
# transition on that side for rise_transition and fall_transition. The other
# arcs, the pins and their capacitances stay as written.
proc write_model {side view} {
  global late_text timed corner handoff_dir late_path
  set tables {cell_rise {rise 0} cell_fall {fall 0} rise_transition {rise 1} fall_transition {fall 1}}
  set lines {}
  set written {}
  set libraries 0
  set pin ""
  set related ""
  set type ""
  set table ""
  set index ""
  foreach line [split $late_text \n] {
    if {[regexp {^library \(txc_\w+_late\) \{$} $line]} {
      set line "library (txc_${corner}_$view) \{"
      incr libraries
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
      set index ""
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);} $line -> index]} {
    } elseif {$type in {rising_edge falling_edge} && [dict exists $tables $table]
              && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
      lassign [dict get $tables $table] transition column
      if {[llength [split $values ,]] != [llength [split $index ,]]} {
        utl::error FLW 134 "$pin: $table from $related has no index of its own length"
      }
      set values {}
      foreach load [split $index ,] {
        set key [list $side $pin $related $type $transition [format %.5f $load]]
        if {![dict exists $timed $key]} {
          utl::error FLW 135 "$pin: $late_path has a $type $transition arc from $related that the block's $view paths do not give"
        }
        lappend values [format %.5f [lindex [dict get $timed $key] $column]]
      }
      set line "$head[join $values ,]$tail"
      dict set written [lrange $key 1 4] 1
    }
    lappend lines $line
  }
  if {$libraries != 1} {
    utl::error FLW 136 "$late_path holds $libraries libraries txc_*_late"
  }
  foreach key [dict keys $timed] {
    if {[lindex $key 0] eq $side && ![dict exists $written [lrange $key 1 4]]} {
      utl::error FLW 137 "[lindex $key 1]: the block has a $view [lindex $key 3] [lindex $key 4] path from [lindex $key 2] that $late_path has no arc for"
    }
  }
  set path $handoff_dir/txc_${corner}_$view.lib
  set channel [open $path.new w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  file rename -force $path.new $path
  utl::info FLW 138 "txc_${corner}_$view.lib: [dict size $written] clock-to-output arcs timed at [llength [split $index ,]] loads"
}

write_model min early
write_model max late
