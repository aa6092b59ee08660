# ============================================================================
# eco_timing.tcl  Extracted timing of one database in one mode
# ============================================================================

# Run by flow/eco.tcl in a session for each mode, since the two modes'
# constraints cannot be loaded into one session. The parasitics are those
# that flow/extract.tcl wrote for the same database.
source flow/load.tcl
source flow/eco_capacitance.tcl
set database $::env(ECO_TIMING_DB)
set spef     $::env(ECO_TIMING_SPEF)
set mode     $::env(ECO_TIMING_MODE)
set figures  $::env(ECO_TIMING_OUT)

set ::clock_tree_built 1
read_physical_libraries
read_db $database

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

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

# The port budgets count from the mean clock arrival, so the parasitics come
# before the constraints
foreach corner {slow typ fast} {
  read_spef -corner $corner ${spef}_$corner.spef
}
read_constraints constraints/jrp_$mode.sdc

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# The cap figure counts the driver pins within eco_cap_margin of their
# limit (flow/eco_capacitance.tcl), not only those that OpenSTA reports
# as over it

proc violations {args} {
  utl::redirectStringBegin
  report_check_types {*}$args -violators -no_line_splits
  return [regexp -all -line {\(VIOLATED\)$} [utl::redirectStringEnd]]
}

set handle [open $figures w]
foreach corner {slow typ fast} {
  set scene [sta::find_scene $corner]
  puts $handle [list $mode $corner \
    [format %.4f [expr {1e9 * [sta::worst_slack_scene $scene max]}]] \
    [format %.4f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]] \
    [violations -scenes $corner -max_delay -format end] \
    [format %.4f [expr {1e9 * [sta::worst_slack_scene $scene min]}]] \
    [format %.4f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]] \
    [violations -scenes $corner -min_delay -format end] \
    [violations -scenes $corner -max_slew] \
    [llength [capacitance_near_limit $corner]]]
}

# Register arrival spread of core_clk. The late arrival of a pin is the
# largest over the corners, which is that of the slow corner. A register
# that flow/eco.tcl moved ahead of its pads for its launch is early by
# design, and is left out, as the trim leaves it.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[odb::dbBoolProperty_find $inst launch_advance] ne "NULL"} {
    continue
  }
  if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]
      && "core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
puts $handle [list $mode spread [format %.4f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]]
close $handle

# Hold slack of every register input under 1 ns, for the capture pads of
# flow/eco.tcl, which see only the functional mode in their session
set handle [open [file rootname $figures]_hold.txt w]
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < 1.0} {
    puts $handle [list [get_full_name $pin] [format %.4f $slack]]
  }
}
close $handle

set prefix [file rootname $figures]
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > ${prefix}_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded > ${prefix}_hold_fast.txt
