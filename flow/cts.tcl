# ============================================================================
# cts.tcl  Clock trees and repair with propagated clocks
# ============================================================================

source flow/load.tcl
load_checkpoint placed

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds clock nets too, so leaf clusters hold at
# most 8 sinks. The trees have no non-default rule, which repair after the tree
# does not survive on this kit.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets \
  -dont_use_dummy_load

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Port budgets now count from the mean arrival of each clock at its registers
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement
report_corner_timing clock_tree
report_clock_arrivals $build/reports/cts_clock_arrivals.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 2000
detailed_placement
estimate_parasitics -placement
report_corner_timing cts_setup

# Delay cells are withdrawn, so hold is mended with buffers alone
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

check_placement -verbose
global_connect
check_constraints cts
report_corner_timing cts

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded > $build/reports/cts_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded > $build/reports/cts_hold_$corner.txt
}
report_clock_skew > $build/reports/cts_skew.txt
report_worst_paths $build/reports/cts_worst_paths.txt 25
report_clock_arrivals $build/reports/cts_clock_arrivals.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.txt
report_design_area

save_checkpoint cts
