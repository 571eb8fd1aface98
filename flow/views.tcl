source flow/common.tcl

# Hand-off views of the final database for chip integration: an abstract LEF
# and an early and a late Liberty timing model. Each run loads one corner
# only; with both corners loaded, a fast view would take the slow corner's
# clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set stage_dir $::env(STAGE_DIR)
set tags {slow SS fast FF}
if {![dict exists $tags $corner]} {
  utl::error FLW 90 "no corner $corner; the views are written at slow or fast"
}
set tag [dict get $tags $corner]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  set lef_tag [string map {VT ""} $vt]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${lef_tag}_1x_220121a.lef
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $tag]
  }
}
read_lef $platform_dir/lef/$sram_master.lef
read_liberty $lib_dir/$sram_master.lib
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# The functional constraints without their driving cells: the model's input
# arcs then start at the pins, and the top adds its own drivers once.
set source [open $::env(FUNC_SDC)]
set constraints [open $stage_dir/txc_views.sdc w]
set dropped 0
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  puts $constraints $line
}
close $source
close $constraints
if {$dropped != 1} {
  utl::error FLW 91 "expected one set_driving_cell line in $::env(FUNC_SDC), found $dropped"
}
set ::clock_tree_built 1
read_sdc $stage_dir/txc_views.sdc
# The SDC's port loads fixed each net's reduced parasitics, and the model
# drops those loads again, so without a second read every output arc counts
# the load twice (5 to 13 ps late in the hand-off read-back).
read_spef $::env(FINAL_SPEF)

# late model
# For the same reason the model must be the session's first timing (timed
# once before it, its arcs came out 10 to 12 ps late at SS).
write_timing_model -library_name txc_${corner}_late $stage_dir/txc_${corner}_late.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/txc.lef
}

# earliest and latest arrival at each output, by launching clock and edge
# They are timed without derates, as write_timing_model times, and at the
# constraints' load, where the read-back holds the models to the block. The
# parasitics are read again to drop the reductions of the model's timing.
unset_timing_derate
read_spef $::env(FINAL_SPEF)
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set clock_pins {}
foreach clock [all_clocks] {
  dict set clock_pins [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set arrivals {}
foreach port [get_ports -filter "direction == output" *] {
  set name [get_full_name $port]
  foreach vertex [[sta::get_port_pin $port] vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } [$path tag] -> clock edge]
              || ![dict exists $clock_pins $clock]} {
            continue
          }
          set type [dict get {^ rising_edge v falling_edge} $edge]
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time [dict get {^ rise v fall} $edge]]) * 1e12}]
          set key [list $name [dict get $clock_pins $clock] $type $transition $side]
          if {![dict exists $arrivals $key] || [tcl::mathfunc::$side $time [dict get $arrivals $key]] == $time} {
            dict set arrivals $key $time
          }
        }
        $paths finish
      }
    }
  }
}

# early model
# write_timing_model gives each output its latest clock-to-output only. The
# early model is the late one with each clock-to-output table moved by the
# output's earliest less its latest arrival; its transitions stay the late
# path's.
set source [open $stage_dir/txc_${corner}_late.lib]
set late_text [read $source]
close $source
if {![regexp {\n\s*time_unit\s*:\s*"1ps";} $late_text]} {
  utl::error FLW 92 "txc_${corner}_late.lib is not in ps"
}
set early_lines {}
set moved {}
set pin ""
set related ""
set type ""
set table ""
set libraries 0
foreach line [split $late_text \n] {
  if {[regexp {^library \(txc_\w+_late\) \{$} $line]} {
    set line "library (txc_${corner}_early) \{"
    incr libraries
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
  } elseif {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head values tail]} {
    set transition [dict get {cell_rise rise cell_fall fall} $table]
    set key [list $pin $related $type $transition]
    if {![dict exists $arrivals [concat $key min]] || ![dict exists $arrivals [concat $key max]]} {
      utl::error FLW 93 "$pin: the late model has a $type $transition arc from $related that the block's paths do not give"
    }
    set shift [expr {[dict get $arrivals [concat $key min]] - [dict get $arrivals [concat $key max]]}]
    if {$shift > 0} {
      utl::error FLW 94 "$pin: earliest $transition arrival from $related after the latest"
    }
    set values [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }]
    set line "$head[join $values ,]$tail"
    dict set moved $key 1
  }
  lappend early_lines $line
}
if {$libraries != 1} {
  utl::error FLW 95 "txc_${corner}_late.lib holds $libraries libraries txc_*_late"
}
foreach key [dict keys $arrivals] {
  if {![dict exists $moved [lrange $key 0 3]]} {
    utl::error FLW 96 "[lindex $key 0]: the block has a [lindex $key 2] [lindex $key 3] path from [lindex $key 1] that the late model has no arc for"
  }
}
set early [open $stage_dir/txc_${corner}_early.lib.new w]
puts -nonewline $early [join $early_lines \n]
close $early
file rename -force $stage_dir/txc_${corner}_early.lib.new $stage_dir/txc_${corner}_early.lib
utl::info FLW 97 "txc_${corner}_early.lib: [dict size $moved] clock-to-output tables moved"
