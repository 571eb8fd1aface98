# Hand-off views read in a fresh session, with what the tools made of them
# written to DUMP: a netlist linked against the kit cells (NETLIST, with its
# parasitics if SPEF is set), or the abstract and the early and late Liberty
# models of one corner (HANDOFF_CORNER), instantiated once under a wrapper.
source flow/common.tcl
source scripts/handoff_corner.tcl

set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(WORK_DIR)
set dump_path $::env(DUMP)
set dump [open $dump_path.new w]

proc emit {args} {
  global dump
  puts $dump [join $args \t]
}

proc local_name {pin} {
  regsub {^u_txc/} [get_full_name $pin] {}
}

if {[info exists ::env(NETLIST)]} {
  read_corner slow
  read_verilog $::env(NETLIST)
  link_design txc
  set block [ord::get_db_block]
  set instances 0
  set physical 0
  foreach inst [$block getInsts] {
    incr instances
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      incr physical
    }
  }
  emit instances $instances
  emit physical $physical
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      emit port [$bterm getName] [string tolower [$bterm getIoType]]
    }
  }

  # Drivers without loads (unread inputs, dummy clock loads) carry no
  # parasitics, so only loaded ones count.
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
      utl::error FLW 113 "report_parasitic_annotation gave nothing to read"
    }
    set loaded 0
    foreach line [lrange [split $text \n] 1 end] {
      set name [string map {\\ {}} [string trim $line]]
      if {$name eq "" || [string match "Found *" $name]} {
        continue
      }
      set bterm [$block findBTerm $name]
      set term [expr {$bterm ne "NULL" ? $bterm : [$block findITerm $name]}]
      if {$term eq "NULL"} {
        utl::error FLW 115 "unannotated driver $name is neither a port nor a pin"
      }
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
      set ports [lmap bterm [$net getBTerms] { if {[$bterm getIoType] ne "OUTPUT"} continue; set bterm }]
      if {[llength $loads] + [llength $ports]} {
        incr loaded
        emit unannotated $name
      }
    }
    emit unannotated_drivers $count
    emit unannotated_loaded $loaded
  }
  emit end
  close $dump
  file rename -force $dump_path.new $dump_path
  exit
}

set corner $::env(HANDOFF_CORNER)
read_corner $corner
read_lef $handoff_dir/txc.lef
read_liberty -max $handoff_dir/txc_${corner}_late.lib
read_liberty -min $handoff_dir/txc_${corner}_early.lib

# abstract
set master [[ord::get_db] findMaster txc]
if {$master eq "NULL"} {
  utl::error FLW 114 "txc.lef holds no macro txc"
}
emit lef_size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    emit lef_pin [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

# wrapper with one instance of the model, port for port
set cell [get_lib_cells txc_${corner}_late/txc]
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  set name [get_name $port]
  if {$direction ni {input output}} {
    continue
  }
  if {[$port is_bus]} {
    regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> first last
    lappend declarations "  $direction \[$first:$last\] $name"
    set members [$port member_iterator]
    while {[$members has_next]} {
      emit liberty_pin [get_name [$members next]] $direction
    }
    $members finish
  } else {
    lappend declarations "  $direction $name"
    emit liberty_pin $name $direction
  }
  lappend connections "    .$name\($name\)"
}
$ports finish
set wrapper [open $work_dir/wrapper_$corner.v w]
puts $wrapper "module txc_readback (\n[join $declarations ,\n]\n);\n  txc u_txc (\n[join $connections ,\n]\n  );\nendmodule"
close $wrapper
read_verilog $work_dir/wrapper_$corner.v
link_design txc_readback

set driving_cells [write_view_constraints $::env(FUNC_SDC) $work_dir/wrapper_constraints_$corner.sdc]
read_sdc $work_dir/wrapper_constraints_$corner.sdc
unset_timing_derate
sta::worst_slack_cmd max

# every arc of the models at the constraints' output load: the early
# model's as the timer takes it for hold, the late model's for setup
set scene [sta::cmd_scene]
set roles {setup setup hold hold {Reg Clk to Q} clock_to_output}
foreach pin [get_pins u_txc/*] {
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {![dict exists $roles [$edge role]]} {
        continue
      }
      set check [dict get $roles [$edge role]]
      foreach arc [$edge timing_arcs] {
        if {[$arc from_edge_name] ne "rise"} {
          set check ${check}_falling
        }
        set values [lmap side {min max} { format %.4f [expr {[$edge arc_delay $arc $scene $side] * 1e12}] }]
        emit arc [local_name [$edge to_pin]] $check [$arc to_edge_name] [local_name [$edge from_pin]] {*}$values
      }
    }
    $edges finish
  }
}

# Every clock-to-output arc of both models with the output's transition, at
# the constraints' load and at HANDOFF_SMALL_LOAD (fF). Pin properties are not
# brought up to date by themselves after a change of load, so both sides are
# timed first.
proc emit_outputs {load_name} {
  global scene
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach pin [get_pins u_txc/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "Reg Clk to Q"} {
          continue
        }
        foreach arc [$edge timing_arcs] {
          set transition [$arc to_edge_name]
          set check [expr {[$arc from_edge_name] eq "rise" ? "clock_to_output" : "clock_to_output_falling"}]
          set values [lmap side {min max} { format %.4f [expr {[$edge arc_delay $arc $scene $side] * 1e12}] }]
          foreach side {min max} {
            lappend values [format %.4f [get_property $pin slew_${side}_$transition]]
          }
          emit output $load_name [local_name $pin] $check $transition [local_name [$edge from_pin]] {*}$values
        }
      }
      $edges finish
    }
  }
}

set source [open $work_dir/wrapper_constraints_$corner.sdc]
set loads [regexp -all -inline -line {^set_load (\S+) \[all_outputs\]$} [read $source]]
close $source
if {[llength $loads] != 2} {
  utl::error FLW 117 "wrapper_constraints_$corner.sdc sets no single load on all outputs"
}
emit load constraints [lindex $loads 1]
emit_outputs constraints
set small_load $::env(HANDOFF_SMALL_LOAD)
set_load $small_load [all_outputs]
emit load small $small_load
emit_outputs small

# The driving cells' own delay into the clock pins, which the top adds to
# the model's insertion delay.
foreach line $driving_cells {
  uplevel #0 $line
}
dict for {key value} [clock_insertion_delays] {
  lassign $key pin check transition
  emit pin_delay [string map {insertion_ {}} $check] $transition $pin [format %.4f [expr {$value * 1e12}]]
}

emit end
close $dump
file rename -force $dump_path.new $dump_path
