# ============================================================================
# route.tcl  Fill and detailed routing
# ============================================================================

source flow/load.tcl

# Clocks are propagated and port budgets count from their mean arrival
set ::clock_tree_built 1
load_checkpoint global_route

# Fill goes in before the router, so its wires see the final rows
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

check_antennas -report_file $build/reports/route_antennas.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/route_$net.rpt
}

save_checkpoint routed
