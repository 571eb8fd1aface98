# Timing reports of the final database at one corner and in one mode, with
# the database's own SPEF and the mode's constraints as sign-off reads them.
# Setup is reported at slow only, hold at both corners.
source flow/common.tcl
source scripts/handoff_corner.tcl

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set report_dir $::env(REPORT_DIR)
set sides [dict get {slow {max min} fast {min}} $corner]

read_corner $corner
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set_signoff_analysis
read_sdc $::env(HANDOFF_SDC)

# The constraints ask for clock arrivals, which fixes each net's reduced
# parasitics, so the SPEF is read again to take in the loads they set.
read_spef $::env(FINAL_SPEF)

set summary_path $report_dir/${mode}_${corner}.rpt
set ports_path $report_dir/${mode}_${corner}_ports.rpt
set summary [open $summary_path.new w]
puts $summary "txc, mode $mode, corner $corner"
puts $summary "database $::env(FINAL_ODB)"
puts $summary "parasitics $::env(FINAL_SPEF)"
puts $summary "constraints $::env(HANDOFF_SDC)\n"

# worst and total negative slack
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  puts $summary [format "%-5s wns %8.1f ps  tns %10.1f ps" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# clock insertion and skew
# Port budgets count from the mean arrival at the registers.
puts $summary ""
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $summary [format "%-8s mean arrival at registers %6.1f ps" $name [mean_clock_arrival $name]]
}
close $summary
report_clock_latency -digits 1 >> $summary_path.new
foreach side $sides {
  report_clock_skew -[dict get {max setup min hold} $side] -digits 1 >> $summary_path.new
}

# worst paths of each path group
foreach side $sides {
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $summary_path.new
}

# every port's worst path with its budget
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set rows {}
set paths {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in $clock_ports} {
    continue
  }
  set row [list $name $direction]
  foreach side $sides {
    sta::redirect_string_begin
    if {$direction eq "input"} {
      report_checks -from $port -path_delay $side -format full_clock_expanded -digits 1
    } else {
      report_checks -to $port -path_delay $side -format full_clock_expanded -digits 1
    }
    set text [sta::redirect_string_end]
    set clock -
    set budget -
    set slack -
    regexp {(?:input|output) port clocked by (\S+)\)} $text -> clock
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(input|output) external delay} $text -> budget kind]
        && $kind eq "output"} {
      set budget [format %.1f [expr {$budget == 0 ? 0.0 : -$budget}]]
    }
    regexp {(-?[0-9.]+)\s+slack} $text -> slack
    lappend row $clock $budget $slack
    lappend paths "$name, [dict get {max setup min hold} $side]\n$text"
  }
  lappend rows $row
}

set channel [open $ports_path.new w]
puts $channel "txc, mode $mode, corner $corner: worst path of every port (ps)\n"
set header {port direction}
foreach side $sides {
  set check [dict get {max setup min hold} $side]
  lappend header "$check clock" "$check budget" "$check slack"
}
set layout "%-18s %-9s[string repeat { %-12s %13s %12s} [llength $sides]]"
puts $channel [format $layout {*}$header]
foreach row $rows {
  puts $channel [format $layout {*}$row]
}
puts $channel ""
foreach path $paths {
  puts $channel $path
}
close $channel

file rename -force $summary_path.new $summary_path
file rename -force $ports_path.new $ports_path
