# ============================================================================
# corner_views.tcl  Extraction and timing model at one corner
# ============================================================================

source flow/load.tcl

# write_timing_model folds every library loaded into its arcs, so each
# corner gets a session of its own
set corner $::env(VIEW_CORNER)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cell_library macro_corner

read_db $build/final.odb
define_corners $corner
read_liberty $platform/lib/$cell_library.lib
foreach macro $macros {
  read_liberty $build/kit/${macro}_$macro_corner.lib
}
file mkdir $build/views

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's extraction rules hold one process corner. The slow and fast
# corners get 12% more and less capacitance than nominal, as flow/extract.tcl
# gives the ECO stage and as the sign-off extraction counts its corners, and
# the typical corner keeps the nominal values.
set capacitance_factors {slow 1.12 typ 1.0 fast 0.88}
set factor [dict get $capacitance_factors $corner]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$factor != 1.0} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
}
write_spef $build/views/jrp_$corner.spef
read_spef $build/views/jrp_$corner.spef
utl::info FLW 82 "jrp_$corner.spef written with capacitance at $factor of nominal"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The clock ports get no driving cell, since write_timing_model would add its
# delay to every arc that starts at a clock. The SDC calls the command by its
# global name, which is an alias of the one in ::sta, so both are replaced.
rename ::sta::set_driving_cell ::sta::set_driving_cell_all
rename ::set_driving_cell ""
set clock_drivers_removed 0
proc ::sta::set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_name $port] ni {core_clk cfg_clk}} {
      lappend ports $port
    } else {
      incr ::clock_drivers_removed
    }
  }
  ::sta::set_driving_cell_all {*}[lrange $args 0 end-1] $ports
}
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell

set ::clock_tree_built 1
read_constraints constraints/jrp_func.sdc
check_constraints views_$corner
if {$clock_drivers_removed != 2} {
  utl::error FLW 80 "expected driving cells on both clock ports, removed $clock_drivers_removed"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set scene [sta::find_scene $corner]
set line [format "%-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
  [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
  [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
  [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
set handle [open $build/reports/views_$corner.txt w]
puts $handle $line
close $handle
utl::info FLW 81 $line
write_timing_model -library_name jrp_$corner -cell_name jrp $build/views/jrp_$corner.lib

# ----------------------------------------------------------------------------
# Supply pins, slew limits and derates
# ----------------------------------------------------------------------------

# write_timing_model writes the supplies as plain inputs and gives no slew
# limit or derate, so scripts/liberty_view.py adds them from the facts below:
# the supply nets of the database, the constraints as the timer holds them,
# and for every port the pins on its net with their slews at this corner.
set facts $build/reports/views_${corner}_facts.txt
write_sdc $build/reports/views_${corner}_held.sdc
set handle [open $facts w]
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    puts $handle "supply $name [string tolower [$bterm getSigType]]"
    continue
  }
  set port [get_ports $name]
  set is_clock [expr {[llength [get_clocks -quiet $name]] > 0}]
  puts $handle [format "port %s %s %d %.6f" $name [get_property $port direction] $is_clock \
    [get_property $port slew_max]]
  foreach pin [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]]] {
    set instance [get_cells -of_objects $pin]
    puts $handle [format "pin %s %s %s %s %.6f" $name [get_property $pin direction] \
      [get_property [get_property $instance liberty_cell] name] [get_property $pin lib_pin_name] \
      [get_property $pin slew_max]]
  }
}
close $handle

# ----------------------------------------------------------------------------
# scan_en arcs
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, so write_timing_model gives it
# no arc. Its setup and hold against each clock are found here as that command
# finds them for other inputs (delay from the pin, less the clock latency,
# plus the check), but with the constraints' derates, and
# scripts/liberty_view.py adds them to the view. Lifting the case analysis
# for the whole model would also change the clock-to-output arcs, since the
# scan flops' clock-to-Q arcs depend on SCE.
set scan_enable [get_ports scan_en]
set scan_value [sta::pin_case_logic_value [sta::get_port_pin $scan_enable]]
unset_case_analysis $scan_enable
set added_arcs $build/reports/views_${corner}_added_arcs.txt
set handle [open $added_arcs w]
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set_input_delay 0.0 -clock $clock $scan_enable
  foreach {check side} {setup max hold min} {
    foreach edge {rise fall} {
      set worst {}
      foreach path_end [find_timing_paths -${edge}_from $scan_enable -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_full_name [$path_end target_clk]] ne $clock_name} {
          continue
        }
        if {![$path_end is_check]} {
          utl::error FLW 126 "scan_en reaches [get_full_name [$path_end pin]] on $clock_name by no register check"
        }
        set delay [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        set value [expr {$check eq "setup" ? $delay - $latency : $latency - $delay}]
        set value [expr {1e9 * ($value + [$path_end margin])}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
        }
      }
      if {$worst ne ""} {
        puts $handle [format "arc scan_en %s %s %s %.6f" $clock_name $check $edge $worst]
      }
    }
  }
  unset_input_delay -clock $clock $scan_enable
}
close $handle
set_case_analysis $scan_value $scan_enable

# ----------------------------------------------------------------------------
# Derated port arcs
# ----------------------------------------------------------------------------

# write_timing_model leaves set_timing_derate out of its arcs: its model is
# the same at derates of 1.0, 0.95/1.05 and 0.5/1.5. Every port is therefore
# timed here with the constraints' derates and again without them, and
# scripts/liberty_view.py moves each setup and hold value by the difference
# and scales each clock-to-output table by the ratio. A setup value is the
# capture edge less uncertainty, the path's start arrival and its slack, so
# its difference needs only the last two. The fast view carries the early
# clock-to-output that hold at the chip needs, the others the late one.
# This is the session's last timing, since the derates are not restored.
set output_side [expr {$corner eq "fast" ? "min" : "max"}]
proc port_timing {output_side} {
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set checks {setup max hold min}
      set through from
    } else {
      set checks [list output $output_side]
      set through to
    }
    foreach {check side} $checks {
      foreach edge {rise fall} {
        set ends [find_timing_paths -${edge}_$through $port -path_delay $side -group_path_count 1 \
          -endpoint_path_count 1]
        if {![llength $ends]} {
          continue
        }
        set path_end [lindex $ends 0]
        if {$check eq "output"} {
          dict set figures $name $check $edge [$path_end data_arrival_time]
        } else {
          dict set figures $name $check $edge \
            [list [[[$path_end path] start_path] arrival] [$path_end slack]]
        }
      }
    }
  }
  return $figures
}
set derated [port_timing $output_side]
unset_timing_derate
set nominal [port_timing $output_side]

set arcs $build/reports/views_${corner}_derated_arcs.txt
set handle [open $arcs w]
dict for {name checks} $derated {
  dict for {check edges} $checks {
    dict for {edge value} $edges {
      if {![dict exists $nominal $name $check $edge]} {
        utl::error FLW 84 "$name has a $check path with derates and none without"
      }
      set plain [dict get $nominal $name $check $edge]
      switch $check {
        setup  { set change [expr {1e9 * (-([lindex $value 0] - [lindex $plain 0]) - ([lindex $value 1] - [lindex $plain 1]))}] }
        hold   { set change [expr {1e9 * (([lindex $value 0] - [lindex $plain 0]) - ([lindex $value 1] - [lindex $plain 1]))}] }
        output { set change [expr {$value / $plain}] }
      }
      puts $handle [format "arc %s %s %s %.6f" $name $check $edge $change]
    }
  }
}
close $handle

set libraries [list $platform/lib/$cell_library.lib]
foreach macro $macros {
  lappend libraries $build/kit/${macro}_$macro_corner.lib
}
set view $build/views/jrp_$corner.lib
set summary [exec python3 scripts/liberty_view.py --view $view --facts $facts --arcs $arcs --added-arcs $added_arcs \
  --constraints $build/reports/views_${corner}_held.sdc --report $build/reports/views_${corner}_limits.txt \
  {*}$libraries]
utl::info FLW 83 $summary

# Generator line, so that a committed copy names its source
set handle [open $view]
set text [read $handle]
close $handle
set handle [open $view w]
puts $handle "/* jrp_$corner.lib  generated by flow/corner_views.tcl (make views) from final.odb */"
puts -nonewline $handle $text
close $handle
