# Aniso two-corner timing

# Load the slow and the fast corner together, so that repair sees setup at
# SS and hold at FF in one pass.
proc load_corners {odb} {
  global lib_dir platform
  define_corners ss ff
  foreach corner {ss ff} suffix {SS FF} {
    foreach vt {LVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_RVT_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  }
  read_db $odb
  apply_dont_use
  read_constraints
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc report_corners {stage} {
  foreach corner {ss ff} {
    puts "$stage: worst paths at $corner"
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 3
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
}

# Let hold repair use the LVT delay cells, which the platform's dont-use list
# bars with its other weak cells. They give the most delay per cell.
proc free_hold_cells {} {
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
}

# Put a delay cell in front of each endpoint that still misses hold at
# either corner. Hold repair leaves a driver alone when any of its loads is
# short of setup slack, as at a flop's QN that feeds its own logic and the
# next flop's scan input. The new cell drives the endpoint alone, so the
# next repair pass can lengthen that branch. Endpoints with less than
# min_setup of setup slack are left as they are.
proc pad_hold_endpoints {stage hold_margin min_setup cell} {
  set pins {}
  foreach corner {ss ff} {
    foreach end [find_timing_paths -path_delay min -scenes $corner \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [$end pin]
      if {[$pin is_top_level_port]} continue
      dict set pins [get_full_name $pin] 1
    }
  }
  set padded 0
  set skipped 0
  foreach name [dict keys $pins] {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {$setup ne "INF" && $setup < $min_setup} {
      incr skipped
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name ${stage}_hold_pad -net_name ${stage}_hold_pad_net
    incr padded
  }
  puts "$stage: padded $padded hold endpoints with $cell, left $skipped short of setup"
  return $padded
}
