# Figures of the integration notes that no report of the flow or of sign-off
# holds, timed on the final database and its SPEF with the functional
# constraints at one corner (HANDOFF_CORNER), written to DUMP.
source flow/common.tcl
source scripts/handoff_corner.tcl

set corner $::env(HANDOFF_CORNER)
read_corner $corner
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set_signoff_analysis
read_sdc $::env(FUNC_SDC)
read_spef $::env(FINAL_SPEF)

set dump_path $::env(DUMP)
set dump [open $dump_path.new w]

proc emit {args} {
  global dump
  puts $dump [join $args \t]
}

proc ps {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

proc is_port {pin} {
  $pin is_top_level_port
}

# Worst slack of the paths asked for, with its start and end. With
# register_only set, paths that start or end at a port are passed over,
# since a port's budget is not a register of the other clock.
proc worst_path {figure side register_only args} {
  set path_ends [sta::find_timing_paths {*}$args -path_delay $side -sort_by_slack \
                   -group_path_count 1000000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {$register_only && ([is_port $start] || [is_port $end])} {
      continue
    }
    emit path $figure [ps [$path_end slack]] [get_full_name $start] [get_full_name $end]
    return
  }
  utl::error FLW 120 "$figure: no path at $::corner among [llength $path_ends] path ends"
}

# paths between the clocks
# The hold slack of the paths from one clock to the other is how much later
# the capturing clock may arrive at its pin.
foreach {launch capture} {clk axi_clk axi_clk clk} {
  set registers [all_registers -clock $launch -clock_pins]
  worst_path hold_${launch}_to_${capture} min 1 -from $registers -to [get_clocks $capture]
  worst_path setup_${launch}_to_${capture} max 1 -from $registers -to [get_clocks $capture]
}

# paths into and out of the SRAMs; hold into them is in the final stage's report
set sram_inputs [get_pins {*.u_macro/addr_in* *.u_macro/wd_in* *.u_macro/we_in *.u_macro/ce_in}]
set sram_clocks [get_pins *.u_macro/clk]
emit sram_pins [llength $sram_inputs] [llength $sram_clocks]
worst_path setup_into_sram max 0 -to $sram_inputs
worst_path setup_out_of_sram max 0 -from $sram_clocks
worst_path hold_out_of_sram min 0 -from $sram_clocks

# clock of each scan chain's first and last flop
foreach port [get_ports scan_in*] {
  set name [get_full_name $port]
  set clocks {}
  foreach path_end [sta::find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 2] {
    lappend clocks [get_name [$path_end target_clk]]
  }
  emit chain_first $name {*}[lsort -unique $clocks]
}
foreach port [get_ports scan_out*] {
  set name [get_full_name $port]
  set clocks {}
  foreach path_end [sta::find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 2] {
    lappend clocks [get_name [get_property $path_end startpoint_clock]]
  }
  emit chain_last $name {*}[lsort -unique $clocks]
}

emit end
close $dump
file rename -force $dump_path.new $dump_path
