source flow/bus_chains.tcl
source flow/stations.tcl

# Views at the slow and fast corners, loaded together for repair and reports
# after the clock tree. The SRAM has one Liberty view, read for both.
proc read_corner_views {} {
  global platform_dir lib_dir vt_list sram_master
  define_corners slow fast
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    set lef_tag [string map {VT ""} $vt]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${lef_tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/$sram_master.lef
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $vt_list {
      foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $tag]
      }
    }
    read_liberty -corner $corner $lib_dir/$sram_master.lib
  }
}

proc load_corner_checkpoint {path} {
  read_corner_views
  read_db $path
  restrict_cells
}

# worst slack and total negative slack at each corner
proc report_corner_slack {file} {
  set channel [open $file a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $channel [format "%-5s %-5s wns %8.1f  tns %10.1f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $worst $total]
    }
  }
  close $channel
}

# SRAM inputs
# The SRAM's Liberty is typical only. Its inputs keep SRAM_HOLD_MARGIN of hold
# slack beyond that view, at both corners, so repair puts delay cells on them.
# A pin's clock uncertainty replaces its clock's own 8 ps, so the two add here.
proc hold_sram_inputs {} {
  set_clock_uncertainty -hold [expr {8.0 + $::env(SRAM_HOLD_MARGIN)}] [get_pins *.u_macro/clk]
}
