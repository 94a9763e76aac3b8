source [file dirname [info script]]/open_design.tcl
set ::clock_tree_built 1
open_stage $build_dir/cts.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# any overflow stops the stage, and the congestion report shows where
global_route -verbose -congestion_report_file $report_dir/global_route.congestion.rpt

estimate_parasitics -global_routing
report_stage global_route_before_repair
repair_clocked

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route.congestion.rpt
check_placement -verbose

# more rounds on the legalized and rerouted result, where the build asks for them
# legalizing the first round's buffers moves cells and wires that it had judged, and a
# design with no ECO after it has no later repair to mend that
set repairs 1
if { [info exists ::env(GLOBAL_ROUTE_REPAIRS)] } {
  set repairs $::env(GLOBAL_ROUTE_REPAIRS)
}
for {set round 2} {$round <= $repairs} {incr round} {
  estimate_parasitics -global_routing
  report_stage global_route_before_repair_$round
  repair_clocked

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/global_route.congestion.rpt
  check_placement -verbose
}

estimate_parasitics -global_routing
report_stage global_route

check_constraints
connect_supplies

save_stage global_route
