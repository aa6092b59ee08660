# ============================================================================
# eco.tcl  Repair on extracted parasitics of the routed database
# ============================================================================

source flow/load.tcl

# Clocks are propagated and port budgets count from their mean arrival
set ::clock_tree_built 1
read_physical_libraries
read_db $build/routed.odb

# The typical corner joins here, because its SRAM slew limits are the tightest
define_corners slow typ fast
foreach {corner cell_corner macro_corner} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ  typ_1p20V_25C   typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $macros {
    read_liberty -corner $corner $build/kit/${macro}_$macro_corner.lib
  }
}
apply_approved_list
read_constraints $flow_sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# Each database is extracted by flow/extract.tcl in a session of its own
proc read_extracted_parasitics {database name} {
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$::build/$name \
    openroad -no_splash -threads [ord::thread_count] -exit flow/extract.tcl >& $::build/logs/extract_$name.log
  foreach corner {slow typ fast} {
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
}

# The routed design keeps its extracted parasitics in the repair. The resizer
# cannot estimate a net that it creates on a routed design, so buffering
# fails here, and the repair sizes gates, swaps pins and adds hold buffers.
set_global_routing_layer_adjustment Metal2 $route_adjust_metal2
set_global_routing_layer_adjustment Metal3 $route_adjust_metal3
set_global_routing_layer_adjustment Metal4 $route_adjust_upper
set_global_routing_layer_adjustment Metal5 $route_adjust_upper
global_route -congestion_report_file $build/reports/eco_congestion_start.rpt

read_extracted_parasitics $build/routed.odb eco_routed
report_corner_timing routed_extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical_before.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Placement and connections before the repair, to find the nets it touches
proc connection_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

remove_fillers
set before [connection_snapshot]
global_route -start_incremental

set eco_setup_margin 0.10
set eco_hold_margin  0.03
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -max_passes 2000
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
detailed_placement

# Nets whose pins were added, removed, resized or moved lose their wires and
# are routed again, while every other net keeps its detailed route
set block [ord::get_db_block]
set rerouted 0
dict for {name pins} [connection_snapshot] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 75 "ECO reroutes $rerouted nets"

global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# Diodes go on the new global routes first, so that the router seldom needs a
# second round for antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20

set route_arguments [list -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_arguments
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_arguments
}
check_antennas -report_file $build/reports/eco_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 76 "the design has unrouted nets after the ECO"
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

save_checkpoint eco

read_extracted_parasitics $build/eco.odb eco
report_corner_timing eco_extracted
report_worst_paths $build/reports/eco_worst_paths.txt 25
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.txt
report_design_area
