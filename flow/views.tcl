source flow/common.tcl

# Hand-off views of the final database for chip integration: an abstract LEF
# and a Liberty timing model. Each run loads one corner only; with both
# corners loaded, a fast view would take the slow corner's clock-to-output
# and hide hold misses at the top.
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

write_timing_model -library_name txc_$corner $stage_dir/txc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/txc.lef
}
