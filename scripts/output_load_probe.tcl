# ============================================================================
# output_load_probe.tcl  How the block's own timing counts an output's load
# ============================================================================
#
# Times the rising and falling arrival at one output port of the ECO's final
# layout at slow, without derates, with the views' slow extraction, at port
# loads of 0 to 80 fF under three of OpenSTA's delay calculators. Run by
# 'make probe-output-load' after 'make views'; prints one line a setting.

source flow/load.tcl
set port [expr {[info exists ::env(PROBE_PORT)] ? $::env(PROBE_PORT) : "dsp_valid"}]
read_db $build/final.odb
define_corners slow
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $build/kit/${macro}_slow_1p08V_125C.lib
}
read_spef $build/views/jrp_slow.spef
set ::clock_tree_built 1
read_constraints constraints/jrp_func.sdc
unset_timing_derate

proc arrival {port edge} {
  set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    utl::error PRB 1 "no $edge path to $port"
  }
  return [format %.4f [expr {1e9 * [[lindex $ends 0] data_arrival_time]}]]
}

foreach calculator {dmp_ceff_elmore arnoldi prima} {
  set_delay_calculator $calculator
  foreach load {0.0 0.010 0.020 0.040 0.080} {
    set_load $load [get_ports $port]
    puts [format "probe %-16s %-12s load %5.1f fF  rise %s ns  fall %s ns" $calculator $port \
      [expr {1000 * $load}] [arrival $port rise] [arrival $port fall]]
  }
}
