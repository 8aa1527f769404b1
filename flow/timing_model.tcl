# Liberty model of the partition at one corner

source flow/common.tcl
# One corner a session: with several loaded, every model would take the slow corner's clock to output
set corner $::env(CORNER)
set source_stage $::env(SOURCE_STAGE)

foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]
  }
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
# A level around a hardened partition reads the partition's view at the same corner, since the scan
# inputs and scan_en reach registers inside it
if {[file exists flow/$block/views.tcl]} {
  source flow/$block/views.tcl
  read_liberty $partition_views/${partition}_$corner.lib
}
read_db $build/$source_stage.odb

# The constraints without their driving cells, which the model would otherwise add to every arc
set ::clock_tree_built 1
set ::env(MSE_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

if {[file exists $build/$source_stage.spef]} {
  read_spef $build/$source_stage.spef
} else {
  estimate_parasitics -placement
}

file mkdir [file dirname $::env(LIB)]
write_timing_model -library_name ${block}_$corner -cell_name $block $::env(LIB)
