# ============================================================================
# route.tcl  Detailed routing, antenna repair and fill
# ============================================================================

source flow/load.tcl

# Clocks are propagated and port budgets count from their mean arrival
set ::clock_tree_built 1
load_checkpoint global_route

# Detailed routing starts only from a global route without overflow
set overflow_record $build/reports/global_route_overflow.txt
if {![file exists $overflow_record]} {
  utl::error FLW 61 "$overflow_record is missing"
}
set record [open $overflow_record]
set overflow [string trim [read $record]]
close $record
if {$overflow ne "overflow none"} {
  utl::error FLW 62 "the global route is not clean: $overflow"
}

# A last repair round on the clean global route. Its second route leaves a
# few nets longer than the repair saw, such as a 3.9 ns slew on a tracker
# net that ran the worst path to -0.589 ns; an incremental round of these
# few nets ends in seconds and the router keeps the guides of all others.
# Metal5 capacitance and withholding as in global_route.tcl
set metal5_capacitance 1.84e-4
set metal5_adjust 0.05
set_layer_rc -layer Metal5 -capacitance $metal5_capacitance
set_global_routing_layer_adjustment Metal2 $route_adjust_metal2
set_global_routing_layer_adjustment Metal3 $route_adjust_metal3
set_global_routing_layer_adjustment Metal4 $route_adjust_upper
set_global_routing_layer_adjustment Metal5 $metal5_adjust
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

estimate_parasitics -global_routing
report_corner_timing global_route_final
global_route -start_incremental
# The SRAM inputs allow 0.60 ns of slew, and seven of them were over because
# their drivers had inputs of up to 1.45 ns from buffers within their own
# Liberty limit (2.51 ns), which repair_design does not touch. A design-wide
# bound of 1.0 ns for this round cleared all seven.
set_max_transition 1.0 [current_design]
repair_design -slew_margin $routed_repair_margin -cap_margin $routed_repair_margin
# Buffer removal stays off in this round. On the netlist of ea24592 the
# incremental router failed to restore a removed buffer's net from its
# guides and stopped repair_timing with GRT-0229 (an edge usage of 65535),
# also after the design was routed globally again. Without it the round gave
# release 1.5's global route the same -0.119 ns as before.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200 -skip_buffer_removal
repair_timing -hold -hold_margin $clock_hold_margin -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_incremental_congestion.rpt
if {[file exists $build/reports/route_incremental_congestion.rpt]} {
  utl::error FLW 63 "the last repair round left overflow ($build/reports/route_incremental_congestion.rpt)"
}
estimate_parasitics -global_routing
report_corner_timing global_route_last_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_repair_electrical.txt

# The last round changes about 540 nets after the global route stage's
# antenna repair. On the b687c8f release run 166 nets broke the antenna ratio
# after detailed routing, and their 311 diodes reopened 2,443 router
# violations for a second detailed route. Diodes now also go on the final
# global route, with a ratio margin of 30: on that run's database this found
# 62 nets and inserted 9 diodes (setup +0.056 ns, hold +0.045 ns at fast after).
#
# On the netlist of release 1.5 the router's incremental state, rebuilt from
# the stored guides, stopped repair_antennas with GRT-0228 (an edge usage of
# 65535, an unsigned count taken below zero) after it had inserted its
# diodes. The design is then routed globally again in full, which rebuilds
# that state, and the repair is run once more.
if {[catch {repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30} message]} {
  utl::warn FLW 124 "repair_antennas stopped on the incremental route ($message); routing globally again"
  global_route -congestion_report_file $build/reports/route_reroute_congestion.rpt
  if {[file exists $build/reports/route_reroute_congestion.rpt]} {
    utl::error FLW 125 "the second global route has overflow ($build/reports/route_reroute_congestion.rpt)"
  }
  estimate_parasitics -global_routing
  report_corner_timing global_route_rerouted
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
}
check_placement -verbose

set route_arguments [list -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments
# The first detailed route is kept, so that the antenna rounds can be studied
# without routing again
save_checkpoint route_detailed

# ----------------------------------------------------------------------------
# Antenna rounds on the detailed route
# ----------------------------------------------------------------------------

source flow/antenna.tcl

# A round can leave a neighbour of a rerouted net over the ratio: the flow run
# of 6440283 went 103, 10, 3 and 1 nets, so five rounds are allowed
for {set round 1} {$round <= 5} {incr round} {
  set report $build/reports/route_antennas_round$round.rpt
  set violations [check_antennas -report_file $report]
  incr violations [report_macro_antennas $report]
  if {!$violations} {
    break
  }
  if {![place_antenna_diodes $report $round]} {
    break
  }
  detailed_route {*}$route_arguments
}
check_antennas -report_file $build/reports/route_antennas.rpt
set macro_pins [report_macro_antennas $build/reports/route_antennas.rpt]
if {$macro_pins} {
  utl::warn FLW 67 "$macro_pins SRAM inputs over the antenna ratio with the macro's own, see route_antennas.rpt"
}
if {![design_is_routed]} {
  utl::error FLW 60 "the design has unrouted nets"
}

# Fill has no wires of its own, so it goes in after the router. The placer
# keeps the rows as it read them for the last repair, and would lay fillers
# over the antenna diodes placed since. A second placement reads them again
# and moves no legal cell.
set routed_locations [lmap inst [[ord::get_db_block] getInsts] {$inst getLocation}]
detailed_placement
if {[lmap inst [[ord::get_db_block] getInsts] {$inst getLocation}] ne $routed_locations} {
  utl::error FLW 66 "the placement ahead of the fillers moved routed cells"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/route_$net.rpt
}
report_design_area

save_checkpoint routed

# ----------------------------------------------------------------------------
# Extraction and routed timing
# ----------------------------------------------------------------------------

# The database is written first, because extract_parasitics drops the router's
# patches. The extracted parasitics reach the timer only through a SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/routed.spef
}
report_corner_timing routed_extracted

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded > $build/reports/route_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded > $build/reports/route_hold_$corner.txt
}
report_worst_paths $build/reports/route_worst_paths.txt 25
report_clock_arrivals $build/reports/route_clock_arrivals.txt
report_hold_buffers $build/reports/route_hold_buffers.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_electrical.txt
