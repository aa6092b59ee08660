# ============================================================================
# cts.tcl  Clock trees and repair with propagated clocks
# ============================================================================

source flow/load.tcl
load_checkpoint placed

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The tree builder balances every sink and ignores set_clock_latency on pins,
# so the SRAM clock pins are taken off the clock net while the tree is built
# and hung on it afterwards at an earlier level.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set iterm [$inst findITerm A_CLK]
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}
utl::info FLW 70 "[llength $macro_clock_pins] SRAM clock pins held off the tree"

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
  -apply_ndr none \
  -repair_clock_nets \
  -dont_use_dummy_load

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------

# On a few small gated branches the tree builder merges levels, and one buffer
# drives 16 to 32 buffers, over the fanout limit of 8. Their loads are split
# west to east into groups of 8 at most, each group behind a new buffer.
set split 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set crowded {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]]
        && ![regexp {^sg13g2_slgcp_} [[$inst getMaster] getName]]} {
      continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > $cts_cluster_size} {
      lappend crowded [list $net $loads]
    }
  }
  if {![llength $crowded]} {
    break
  }
  foreach item $crowded {
    lassign $item net loads
    set keyed [lsort -integer -index 0 [lmap iterm $loads {list [lindex [pin_center $iterm] 0] $iterm}]]
    set groups [expr {([llength $keyed] + $cts_cluster_size - 1) / $cts_cluster_size}]
    set size [expr {([llength $keyed] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $keyed]} {incr first $size} {
      set x 0
      set y 0
      set pins {}
      set group [lrange $keyed $first [expr {$first + $size - 1}]]
      foreach member $group {
        set iterm [lindex $member 1]
        lassign [pin_center $iterm] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set location [list [expr {$x / [llength $group] / double($dbu)}] [expr {$y / [llength $group] / double($dbu)}]]
      insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $pins \
        -location $location -buffer_name clkbuf_split_$split -net_name clknet_split_$split
      incr split
    }
  }
}
utl::info FLW 74 "$split buffers added to keep clock nets within a fanout of $cts_cluster_size"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# A tap is the output of a buffer that the core_clk port reaches through
# buffers alone, so no clock gate lies ahead of it
proc ungated_core_buffer {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set flop_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set macro_target [expr {$flop_mean - $macro_clock_advance}]
utl::info FLW 71 [format "mean core_clk register arrival %.3f ns, SRAM clock target %.3f ns" $flop_mean $macro_target]

# A tap must have room for one more load under the fanout limit
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || ![ungated_core_buffer $inst]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {[llength [$net getITerms]] > $cts_cluster_size} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
  lappend taps [list $net $arrival {*}[pin_center [$inst findITerm X]]]
}
utl::info FLW 72 "[llength $taps] taps on the ungated core_clk tree"

# Each SRAM clock pin is driven by a buffer placed in the channel in front of
# it. The tap is chosen for the arrival it gives, with 0.1 ns charged for every
# 200 um of wire to it. A second round corrects each choice by the error of the
# first.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set buffer_delay  0.15
set offset        [expr {round(($halo + 6.0) * $dbu)}]
set buffers       {}
foreach iterm $macro_clock_pins {
  set macro [$iterm getInst]
  set index [llength $buffers]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net

  lassign [pin_center $iterm] x y
  set box [$macro getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - $offset - [[$buffer getMaster] getHeight]}]
  } else {
    set y [expr {[$box yMax] + $offset}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers [list $buffer $iterm 0.0]
}

for {set round 1} {$round <= 2} {incr round} {
  set corrected {}
  foreach item $buffers {
    lassign $item buffer iterm correction
    lassign [pin_center $iterm] x y
    set best ""
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set predicted [expr {$arrival + $buffer_delay + $correction}]
      set score [expr {abs($predicted - $macro_target) + 0.0005 * $distance}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net $predicted]
      }
    }
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [lindex $best 1]
    lappend corrected [list $buffer $iterm $correction [lindex $best 2]]
  }
  estimate_parasitics -placement

  set buffers {}
  foreach item $corrected {
    lassign $item buffer iterm correction predicted
    set macro [[$iterm getInst] getName]
    set arrival [get_property [get_pins $macro/A_CLK] arrival_max_rise]
    utl::info FLW 73 [format "round %d %s tapped on %s, arrival %.3f ns" $round $macro \
      [[[$buffer findITerm A] getNet] getName] $arrival]
    lappend buffers [list $buffer $iterm [expr {$correction + $arrival - $predicted}]]
  }
}

detailed_placement
estimate_parasitics -placement

# Port budgets now count from the mean arrival of each clock at its registers
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement
report_corner_timing clock_tree
report_clock_arrivals $build/reports/cts_tree_arrivals.txt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 2000
remove_rebuffer_runs $rebuffer_run_limit
detailed_placement
estimate_parasitics -placement
report_corner_timing cts_setup

# Delay cells are withdrawn, so hold is mended with buffers alone
repair_timing -hold -hold_margin $clock_hold_margin -allow_setup_violations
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
report_hold_buffers $build/reports/cts_hold_buffers.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.txt
report_design_area

save_checkpoint cts
