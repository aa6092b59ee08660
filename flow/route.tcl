# ============================================================================
# route.tcl  Detailed routing, antenna repair and fill
# ============================================================================

source flow/load.tcl

# Clocks are propagated and port budgets count from their mean arrival
set ::clock_tree_built 1
load_checkpoint global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set route_arguments [list -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments

# Diodes go where the router left a long wire on a gate, then the router runs again
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_arguments
}
check_antennas -report_file $build/reports/route_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 60 "the design has unrouted nets"
}

# Fill has no wires of its own, so it goes in after the router
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/route_$net.rpt
}
report_design_area

save_checkpoint routed
