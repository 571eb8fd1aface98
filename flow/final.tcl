source flow/common.tcl
source flow/corners.tcl

load_corner_checkpoint $::env(ROUTED_ODB)
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set report_file $stage_dir/final.rpt
close [open $report_file w]

# the pin rows' blockages are lifted, so that fill covers those rows too
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Every row is filled with plain filler. Decap cells carry M1 shapes that
# could break spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
if {[catch {check_placement -verbose} message]} {
  utl::error FLW 80 "placement is not legal after fill: $message"
}
check_supplies
check_macros

# Views are written before extraction, which drops the router's patches.
# The database takes its final name only once the reports are done, so a
# failed run leaves no checkpoint behind.
write_db $stage_dir/txc.odb.new
write_def $stage_dir/txc.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $stage_dir/txc.v

# Parasitics by OpenRCX. The kit has one rule set, so both corners read the
# same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/txc.spef
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/txc.spef
}

# timing with extracted parasitics
set channel [open $report_file a]
puts $channel "extracted parasitics"
close $channel
report_corner_slack $report_file

# worst hold at the SRAM inputs, with sign-off's constraints and no margin
set sram_inputs [get_pins {*.u_macro/addr_in* *.u_macro/wd_in* *.u_macro/we_in *.u_macro/ce_in}]
set channel [open $report_file a]
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -path_delay min -to $sram_inputs -scenes $corner] 0]
  puts $channel [format "%-5s SRAM input hold %6.1f ps at %s (%d inputs, margin %s ps)" $corner \
    [expr {[$path slack] * 1e12}] [get_full_name [$path pin]] [llength $sram_inputs] $::env(SRAM_HOLD_MARGIN)]
}
close $channel
foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 >> $report_file
  report_clock_skew -setup -scenes $corner -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $stage_dir/timing.rpt
puts [exec cat $report_file]

file rename -force $stage_dir/txc.odb.new $stage_dir/txc.odb
