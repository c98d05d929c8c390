# ----------------------------------------------------------------------------
# stage.tcl: procedures shared by the layout stages
# ----------------------------------------------------------------------------

# Technology and cells of all three threshold voltages
proc read_kit_lef {} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# Liberty of one corner (SS, TT or FF), all three threshold voltages
proc read_corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
}

# Wire values of the kit, for estimates before extraction
proc set_wire_values {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

# Database, DEF and netlist of a finished stage
proc save_stage {build_dir name} {
  file mkdir $build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  write_verilog $build_dir/$name.v
}
