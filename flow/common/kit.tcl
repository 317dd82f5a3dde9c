# ASAP7 kit views

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir [expr {[info exists ::env(KIT_LIB_DIR)] ? $::env(KIT_LIB_DIR) : "build/hsd_slice/kit"}]

# Layout views
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set bank_lef $kit_dir/lef/fakeram_256x64.lef

# The bank has one typical view only, which serves every corner
set bank_lib $kit_dir/lib/NLDM/fakeram_256x64.lib

# List the unzipped Liberty for one corner (SS, TT or FF) and some Vt tags (L, R, SL).
# ABC rejects a first library that holds only buffers and inverters and then maps
# without them until it crashes, so the SIMPLE group comes first.
proc kit_libs {corner vts} {
  global kit_lib_dir
  set files {}
  foreach vt $vts {
    foreach group [list SIMPLE_${vt}VT_${corner}_nldm_211120 INVBUF_${vt}VT_${corner}_nldm_220122 \
                        AO_${vt}VT_${corner}_nldm_211120 OA_${vt}VT_${corner}_nldm_211120 \
                        SEQ_${vt}VT_${corner}_nldm_220123] {
      set file $kit_lib_dir/asap7sc7p5t_$group.lib
      if {![file exists $file]} { error "missing Liberty file $file (run make kit)" }
      lappend files $file
    }
  }
  return $files
}

# Read the kit views into an OpenROAD session, standard cells first so that the SDC units are ps and fF
proc read_kit {corner vts {with_lefs 1}} {
  global tech_lef cell_lefs bank_lef bank_lib
  if {$with_lefs} {
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $bank_lef
  }
  source $::kit_dir/liberty_suppressions.tcl
  foreach lib [kit_libs $corner $vts] { read_liberty $lib }
  read_liberty $bank_lib
}
