# Worst setup paths of a stage at the slow corner, one per endpoint, for slack_classes.py
# Environment: BLOCK, BUILD_DIR, STAGE (the database read), SPEF, OUT

source flow/common.tcl
set ::clock_tree_built 1
read_timing_views
read_db $build/$::env(SOURCE_STAGE).odb
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -format summary > $::env(OUT)
