# Views of the hardened partition: its abstract and one timing model a corner

set partition_views build/$partition/views
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
set partition_lef $partition_views/$partition.lef

proc read_partition_libs {} {
  global partition partition_views
  foreach {corner suffix} {slow SS fast FF} {
    read_liberty -corner $corner $partition_views/${partition}_$suffix.lib
  }
}

# The previous stage's database, with the cells' and the partition's timing views and the constraints
proc load_top_stage {previous} {
  global build
  read_timing_views
  read_partition_libs
  read_db $build/$previous.odb
  read_constraints
}

