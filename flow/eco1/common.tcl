# Settings and loading shared by the ECO's steps at both levels

source flow/common.tcl
set ::clock_tree_built 1

# The top names some settings its own way, and has no setup floor or iteration limit of its own
if {$block eq "mse_top"} {
  source flow/$block/views.tcl
  set bottom_layer $route_bottom
  set top_layer $route_top
  set physical_cells [concat $tap_master $fill_cells]
  set eco_setup_margin 0
  set eco_hold_setup_floor 105
  set route_iterations 64
}

# A database with the cells' timing views (and at the top, the partition's), and the functional constraints
proc load_database {path} {
  global block
  read_timing_views
  if {$block eq "mse_top"} {
    read_partition_libs
  }
  read_db $path
  read_constraints
}
