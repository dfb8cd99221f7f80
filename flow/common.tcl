# asap7 kit, read where the platform installs it
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# threshold flavours, in order of preference
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# nldm liberty by corner (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, as the libraries state)
foreach corner {SS TT FF} {
  set liberty($corner) {}
  foreach vt $vt_names {
    lappend liberty($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

foreach path [concat $tech_lef $cell_lefs $liberty(SS) $liberty(TT) $liberty(FF)] {
  if {![file exists $path]} {
    error "kit file missing: $path"
  }
}

# cells
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer {BUFx2_ASAP7_75t_L A Y}

# The platform bars the sub-x1 sizes to ease routing. DFFHQx4 has no scan twin and
# the SDFH swap keeps QN polarity, so plain flops map to DFFHQNx1 and x2 only.
set dont_use_common {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFL* DFFASR* DHL* DLL*}
set dont_use_synth [concat $dont_use_common {DFFHQx4* DFFHQNx3* SDF*}]
set dont_use_place [concat $dont_use_common {DFFHQx4* DFFHQN*}]
