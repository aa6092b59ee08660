# ============================================================================
# load.tcl  Libraries, corners and checkpoints for every stage
# ============================================================================

set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros   {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set flow_sdc constraints/jrp_flow.sdc

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

proc read_physical_libraries {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  foreach macro $::macros {
    read_lef $::platform/lef/$macro.lef
  }
}

# Setup is repaired at the slow corner and hold at both, with the macros' own views
proc read_timing_libraries {} {
  define_corners slow fast
  read_liberty -corner slow $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro $::macros {
    read_liberty -corner slow $::build/kit/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $::build/kit/${macro}_fast_1p32V_m55C.lib
  }
}

# Withdrawn cells stay out of every repair, and the bus keeper is no logic cell
proc apply_approved_list {} {
  source $::build/approved/dont_use.tcl
  set_dont_use [concat $::approved_dont_use sg13g2_sighold]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# OpenSTA only warns about a name that matches nothing, so the flow stops on it
proc read_constraints {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $file failed: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(not found|matched no|no objects).*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 2 "$file names objects that do not exist:\n[join $unmatched \n]"
  }
}

# An endpoint without a constraint stops the flow
proc check_constraints {stage} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set log [string trim [utl::teeStringEnd]]
  set report $::build/reports/${stage}_check_setup.txt
  set handle [open $report w]
  puts $handle $log
  close $handle
  if {$log ne ""} {
    utl::error FLW 3 "check_setup found problems at $stage, listed in $report"
  }
  utl::info FLW 4 "check_setup clean at $stage"
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc load_checkpoint {name} {
  read_db $::build/$name.odb
  read_timing_libraries
  apply_approved_list
  read_constraints $::flow_sdc
  source $::platform/setRC.tcl
}

proc save_checkpoint {name} {
  write_db $::build/$name.odb
  write_verilog $::build/$name.v
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

proc report_corner_timing {stage} {
  set handle [open $::build/reports/timing_summary.txt a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set line [format "%-16s %-5s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $stage $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts $handle $line
    utl::info FLW 5 $line
  }
  close $handle
}

# Worst setup paths with their depth and the places of their ends
proc report_worst_paths {file count} {
  set handle [open $file w]
  puts $handle [format "%-8s %-5s %-46s %-46s %5s %5s  %-17s %-17s" slack group startpoint endpoint cells logic start_um end_um]
  set kinds [list \
    core [list -path_group core_clk] \
    reg  [list -path_group core_clk -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
    cfg  [list -path_group cfg_clk]]
  foreach {group selection} $kinds {
    foreach path_end [find_timing_paths -path_delay max {*}$selection -group_path_count $count \
                        -endpoint_path_count 1 -sort_by_slack -scenes slow] {
      # The path starts at the clock pin of the launching flop or macro, or at an input port
      set pins [[$path_end path] pins]
      for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
        set pin [lindex $pins $index]
        if {[$pin instance] ne "NULL" && [get_name [$pin port]] in {CLK A_CLK}
            && [regexp {^(sg13g2_s?dfr|RM_IHPSG13_)} [get_name [[$pin instance] cell]]]} {
          set pins [lrange $pins 0 $index]
          break
        }
      }
      set start_pin [lindex $pins end]
      set end_pin [lindex $pins 0]
      set cells 0
      set logic 0
      foreach pin [lrange $pins 0 end-1] {
        if {[$pin is_driver]} {
          incr cells
          if {![regexp {^sg13g2_(buf|inv)_} [get_name [[$pin instance] cell]]]} {
            incr logic
          }
        }
      }
      set places {}
      foreach pin [list $start_pin $end_pin] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} {
          lappend places port
        } else {
          lassign [$inst getLocation] x y
          lappend places [format "%.0f,%.0f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
        }
      }
      puts $handle [format "%8.3f %-5s %-46s %-46s %5d %5d  %-17s %-17s" [expr {1e9 * [$path_end slack]}] \
        $group [get_full_name $start_pin] [get_full_name $end_pin] $cells $logic {*}$places]
    }
  }
  close $handle
}

# Clock arrival at the flops and at the macros, for each clock, late at the
# slow corner and early at the fast corner
proc report_clock_arrivals {file} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_name [[$pin instance] cell]]
    set kind [expr {[string match RM_IHPSG13_* $cell] ? "macros" : "flops"}]
    foreach clock [get_property $pin clocks] {
      dict lappend arrivals "[get_name $clock] $kind" \
        [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  set handle [open $file w]
  puts $handle [format "%-10s %-7s %6s  %-26s  %-26s" clock sinks count "slow late min/mean/max" "fast early min/mean/max"]
  foreach key [lsort [dict keys $arrivals]] {
    set line [format "%-10s %-7s %6d" {*}$key [llength [dict get $arrivals $key]]]
    foreach index {0 1} {
      set values [lmap pair [dict get $arrivals $key] {lindex $pair $index}]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      append line [format "  %8.3f %8.3f %8.3f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
    puts $handle $line
  }
  close $handle
  puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Repair helpers
# ----------------------------------------------------------------------------

# repair_timing can string long runs of rebuffer cells on a side path, which
# then fail setup on their own. Runs longer than the limit are taken out, and
# the hold repair that follows adds only what the path needs.
proc remove_rebuffer_runs {limit} {
  set next {}
  set followed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set followed [[lindex $loads 0] getName] 1
    }
  }
  set names {}
  foreach start [dict keys $next] {
    if {[dict exists $followed $start]} {
      continue
    }
    set run [list $start]
    while {[dict exists $next [lindex $run end]]} {
      lappend run [dict get $next [lindex $run end]]
    }
    if {[llength $run] > $limit} {
      lappend names {*}$run
    }
  }
  # remove_buffers with no argument strips every buffer, the clock trees too
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  utl::info FLW 6 "[llength $names] buffers removed from rebuffer runs longer than $limit"
}

# Buffers added by hold repair, against the cell area without macros and fill
proc report_hold_buffers {file} {
  set block [ord::get_db_block]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set hold_count 0
  set hold_area 0.0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]} [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set handle [open $file w]
  puts $handle [format "hold buffers %d, %.0f um2 of %.0f um2 cell area (%.2f%%)" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
  close $handle
  puts [exec cat $file]
}
