# ============================================================================
# place.tcl  Detailed placement and repair at both corners
# ============================================================================

source flow/load.tcl
load_checkpoint stitch

set block [ord::get_db_block]

detailed_placement
estimate_parasitics -placement
report_corner_timing stitched

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin 10 -cap_margin 10
detailed_placement
estimate_parasitics -placement
report_corner_timing repaired_design

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 2000
detailed_placement
estimate_parasitics -placement
report_corner_timing repaired_setup

# Delay cells are withdrawn, so hold is mended with buffers alone
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/place_$net.rpt
}

check_constraints place
report_corner_timing placed

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded > $build/reports/place_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded > $build/reports/place_hold_$corner.txt
}
report_worst_paths $build/reports/place_worst_paths.txt 25
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
report_design_area

save_checkpoint placed
