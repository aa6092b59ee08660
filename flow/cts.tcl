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
# Clock regions
# ----------------------------------------------------------------------------

# Metal1 to Metal4 are blocked over the SRAMs, so a clock wire that crosses a
# column runs round its end. The free area is cut into regions that no SRAM
# divides: the horizontal channels of each column, extended through the strip
# on the column's outer side, and bands of the strip between the columns.
set core    [$block getCoreArea]
set halo_db [expr {round($halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Macros that overlap in x form a column
set columns {}
foreach box [lsort -integer -index 0 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  set span [list [expr {$y0 - $halo_db}] [expr {$y1 + $halo_db}]]
  if {[llength $columns] && $x0 - $halo_db <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max([lindex $columns end 1], $x1 + $halo_db)}]
    lset columns end 2 [concat [lindex $columns end 2] [list $span]]
  } else {
    lappend columns [list [expr {$x0 - $halo_db}] [expr {$x1 + $halo_db}] [list $span]]
  }
}
if {[llength $columns] != 2} {
  utl::error FLW 75 "clock regions expect two SRAM columns, found [llength $columns]"
}
lassign [lindex $columns 0] west_x0 west_x1
lassign [lindex $columns 1] east_x0 east_x1

# Each region is a name, its mouth on the middle strip and its box
set regions {}
set min_channel [expr {round($clock_min_channel * $dbu)}]
foreach column $columns side {west east} {
  lassign $column x0 x1 blocked
  set free_y0 [$core yMin]
  set index 0
  foreach span [concat [lsort -integer -index 0 $blocked] [list [list [$core yMax] [$core yMax]]]] {
    lassign $span y0 y1
    if {$y0 - $free_y0 >= $min_channel} {
      set mouth_x [expr {$side eq "west" ? $x1 : $x0}]
      lappend regions [list ${side}_$index $mouth_x [expr {($free_y0 + $y0) / 2}] $x0 $free_y0 $x1 $y0]
      incr index
    }
    set free_y0 [expr {max($free_y0, $y1)}]
  }
}
set band_height [expr {([$core yMax] - [$core yMin]) / $clock_middle_bands}]
for {set band 0} {$band < $clock_middle_bands} {incr band} {
  set y0 [expr {[$core yMin] + $band * $band_height}]
  lappend regions [list middle_$band [expr {($west_x1 + $east_x0) / 2}] [expr {$y0 + $band_height / 2}] \
    $west_x1 $y0 $east_x0 [expr {$y0 + $band_height}]]
}

# A pin in a column belongs to the channel it stands in or, within a halo, to
# the nearest one. A pin in an outer strip joins the nearest channel of its
# column, which it reaches without crossing an SRAM.
proc region_of {x y} {
  if {$x > $::west_x1 && $x < $::east_x0} {
    set band [expr {int(($y - [$::core yMin]) / $::band_height)}]
    return middle_[expr {min($band, $::clock_middle_bands - 1)}]
  }
  set side [expr {$x <= $::west_x1 ? "west" : "east"}]
  set best ""
  foreach region $::regions {
    lassign $region name mouth_x mouth_y x0 y0 x1 y1
    if {![string match ${side}_* $name]} {
      continue
    }
    set distance [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  return [lindex $best 0]
}

proc pin_region {iterm} {
  return [region_of {*}[pin_center $iterm]]
}

# A tree cell whose registers all lie in one channel must stand in that
# channel. The legalizer puts a tree buffer on the nearest free site, which
# can be across the SRAM that bounds the channel, and the wires to its loads
# then run round the column's end: on the run of 3e191fa three buffers of
# clock_region_east_2 stood 110 um above their channel, and their nets were
# the ones over the clock-path slew limit and the detour limit.
proc tree_cell_output {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf_\d+|inv_\d+|slgcp_1)$} $master]} {
    return ""
  }
  set iterm [$inst findITerm [expr {[string match sg13g2_slgcp_* $master] ? "GCLK" : "X"}]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
    return ""
  }
  return $iterm
}

proc sink_regions {net} {
  set key [$net getName]
  if {[dict exists $::sink_region_memo $key]} {
    return [dict get $::sink_region_memo $key]
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set output [tree_cell_output [$iterm getInst]]
    if {$output ne ""} {
      lappend found {*}[sink_regions [$output getNet]]
    } else {
      lappend found [pin_region $iterm]
    }
  }
  set found [lsort -unique $found]
  dict set ::sink_region_memo $key $found
  return $found
}

proc keep_tree_in_regions {stage} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 3} {incr round} {
    set ::sink_region_memo [dict create]
    set moved 0
    foreach inst [$block getInsts] {
      set output [tree_cell_output $inst]
      if {$output eq ""} {
        continue
      }
      set sinks [sink_regions [$output getNet]]
      if {[llength $sinks] != 1 || [string match middle_* [lindex $sinks 0]]} {
        continue
      }
      set own [region_of {*}[pin_center $output]]
      if {$own eq [lindex $sinks 0] || [string match middle_* $own]} {
        continue
      }
      # To the mean of its loads, inside the channel's height
      set box [lrange [lindex $::regions [lsearch -index 0 $::regions [lindex $sinks 0]]] 3 6]
      lassign $box x0 y0 x1 y1
      set x 0
      set y 0
      set count 0
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [pin_center $iterm] pin_x pin_y
          incr x $pin_x
          incr y $pin_y
          incr count
        }
      }
      set inset [expr {round(5.0 * $::dbu)}]
      set x [expr {$x / $count}]
      set y [expr {max($y0 + $inset, min($y1 - $inset, $y / $count))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
    utl::info FLW 128 "channel placement, $stage, round $round: $moved clock tree cells brought back into the channel of their registers"
    if {!$moved} {
      return
    }
    detailed_placement
  }
  utl::warn FLW 129 "channel placement, $stage: clock tree cells still stand outside the channel of their registers"
}

foreach region $regions {
  lassign $region name mouth_x mouth_y x0 y0 x1 y1
  utl::info FLW 76 [format "clock region %-9s mouth %7.1f %7.1f  box %7.1f %7.1f %7.1f %7.1f" $name \
    {*}[lmap value [list $mouth_x $mouth_y $x0 $y0 $x1 $y1] {expr {$value / double($dbu)}}]]
}

# ----------------------------------------------------------------------------
# Clock gates by region
# ----------------------------------------------------------------------------

# A gate whose registers lie in several regions is copied into each of them,
# with the same clock and enables, and every gate stands among its registers
set clones 0
set port_net [[$block findBTerm core_clk] getNet]
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]
      || [[$gate findITerm CLK] getNet] ne $port_net} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set by_region [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend by_region [pin_region $iterm] $iterm
    }
  }
  set order [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} \
    [lmap name [dict keys $by_region] {list $name [dict get $by_region $name]}]]
  set first 1
  foreach item $order {
    lassign $item region loads
    if {$first} {
      set copy $gate
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$region"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_$region"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    set x 0
    set y 0
    foreach iterm $loads {
      lassign [pin_center $iterm] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    $copy setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $copy setPlacementStatus PLACED
  }
}
utl::info FLW 77 "$clones clock gates added so that each gate drives one region"

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The trunk runs from the core_clk pin up the middle strip to a hub, and from
# the hub to one root buffer at the mouth of each region
proc clock_buffer {name master x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc drive {net inst} {
  [$inst findITerm A] connect $net
}

set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

set region_nets {}
foreach region $regions {
  lassign $region name mouth_x mouth_y
  set offset [expr {[string match west_* $name] ? 2 * $halo_db : ([string match east_* $name] ? -2 * $halo_db : 0)}]
  set root [clock_buffer clock_region_$name $clock_region_buffer [expr {$mouth_x + $offset}] $mouth_y]
  dict set region_nets $name [[$root findITerm X] getNet]
  dict set region_roots $name $root
}
foreach iterm $sinks {
  set net [dict get $region_nets [pin_region $iterm]]
  $iterm disconnect
  $iterm connect $net
}
foreach name [dict keys $region_nets] {
  set count [llength [[dict get $region_nets $name] getITerms]]
  if {$count <= 1} {
    set root [dict get $region_roots $name]
    set net [dict get $region_nets $name]
    odb::dbInst_destroy $root
    odb::dbNet_destroy $net
    dict unset region_nets $name
    dict unset region_roots $name
    utl::info FLW 78 "clock region $name holds no clock pin"
  } else {
    utl::info FLW 79 [format "clock region %-9s %5d clock pins" $name [expr {$count - 1}]]
  }
}

# Port, trunk and hub. Region roots are grouped by column and half into
# branches of at most the fanout limit.
set middle_x [expr {($west_x1 + $east_x0) / 2}]
set hub_y    [expr {([$core yMin] + [$core yMax]) / 2}]
lassign [pin_center [lindex [$port_net getBTerms] 0]] port_x port_y
set trunk_root [clock_buffer clock_trunk_root $clock_trunk_buffer $port_x [expr {[$core yMin] + 4 * $halo_db}]]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
drive $port_net $trunk_root
set previous $trunk_root
set root_y [expr {[$core yMin] + 4 * $halo_db}]
set path   [expr {abs($middle_x - $port_x) + $hub_y - $root_y}]
set steps  [expr {max(1, int(ceil($path / ($clock_trunk_step * $dbu))))}]
for {set step 1} {$step <= $steps} {incr step} {
  set along [expr {$path * $step / $steps}]
  set x [expr {$port_x + ($middle_x > $port_x ? 1 : -1) * min($along, abs($middle_x - $port_x))}]
  set y [expr {$root_y + max(0, $along - abs($middle_x - $port_x))}]
  set name [expr {$step == $steps ? "clock_trunk_hub" : "clock_trunk_$step"}]
  set buffer [clock_buffer $name $clock_trunk_buffer $x $y]
  drive [[$previous findITerm X] getNet] $buffer
  set previous $buffer
}
set hub $previous

set branches [dict create]
foreach name [dict keys $region_roots] {
  set root [dict get $region_roots $name]
  lassign [pin_center [$root findITerm A]] x y
  set side [lindex [split $name _] 0]
  set half [expr {$side eq "middle" ? "" : ($y < $hub_y ? "_south" : "_north")}]
  dict lappend branches $side$half $root
}
if {[dict size $branches] > $cts_cluster_size} {
  utl::error FLW 82 "[dict size $branches] clock branches exceed the fanout limit of the hub"
}
foreach branch [dict keys $branches] {
  set roots [dict get $branches $branch]
  if {[llength $roots] > $cts_cluster_size} {
    utl::error FLW 83 "clock branch $branch has [llength $roots] regions, over the fanout limit"
  }
  set x 0
  set y 0
  foreach root $roots {
    lassign [pin_center [$root findITerm A]] root_x root_y
    incr x $root_x
    incr y $root_y
  }
  set buffer [clock_buffer clock_branch_$branch $clock_trunk_buffer [expr {$x / [llength $roots]}] [expr {$y / [llength $roots]}]]
  drive [[$hub findITerm X] getNet] $buffer
  foreach root $roots {
    drive [[$buffer findITerm X] getNet] $root
  }
}
utl::info FLW 80 "[dict size $region_roots] clock regions on [dict size $branches] branches, trunk of $steps buffers"

# The gate copies load the enable and scan enable nets further
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The tree builder buffers every net below the trunk root and builds the leaf
# trees inside each region. Its latency balancing is left out, because it
# balanced gated branches with chains of up to nine sg13g2_buf_8 above the
# gates, which ran in every cycle and lengthened the unshared clock paths.
# The arrival trim below balances with pads instead. The Liberty fanout limit
# of 8 binds clock nets too, so leaf clusters hold at most 8 sinks. The trees
# have no non-default rule, which repair after the tree does not survive on
# this kit.
clock_tree_synthesis \
  -root_buf $clock_tree_root_buffer \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -no_insertion_delay

set delay_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] delaybuf_*]]
if {$delay_buffers} {
  utl::error FLW 115 "the tree builder added $delay_buffers delay buffers to balance latencies"
}

# ----------------------------------------------------------------------------
# Clock gate outputs
# ----------------------------------------------------------------------------

# The clock gate has the weakest drive in the kit, and the tree builder puts
# the first buffer of a gated tree at the centre of its sinks, so the gate
# drove a long wire (0.31 ns of slew at slow). That buffer is moved beside its
# gate, and so is the first buffer behind each clock pin.
proc pull_to {inst anchor} {
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set pulled 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
    pull_to [lindex $loads 0] $gate
    incr pulled
  }
}
# A region root stands at the mouth of its channel, and the tree builder puts
# the first buffer below it at the centre of the region, up to 500 um away.
# That buffer is brought to within one trunk step of the root.
set reach [expr {round($clock_trunk_step * $dbu)}]
foreach root [dict values $region_roots] {
  set loads [lmap iterm [[[$root findITerm X] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
  }]
  lassign [$root getLocation] root_x root_y
  foreach load $loads {
    lassign [$load getLocation] x y
    if {abs($x - $root_x) + abs($y - $root_y) > $reach} {
      set step [expr {min(abs($x - $root_x), $reach)}]
      $load setLocation [expr {$root_x + ($x > $root_x ? $step : -$step)}] \
        [expr {$root_y + max(-$reach + $step, min($reach - $step, $y - $root_y))}]
      $load setPlacementStatus PLACED
      incr pulled
    }
  }
}
foreach port {core_clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  lassign [pin_center [lindex [$net getBTerms] 0]] x y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $inst setLocation $x [expr {max($y, [$core yMin])}]
    $inst setPlacementStatus PLACED
    incr pulled
  }
}
detailed_placement
utl::info FLW 81 "$pulled clock buffers moved beside the gate or pin that drives them"
keep_tree_in_regions "tree"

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
    if {![regexp {^(clkbuf|delaybuf|clock)_} [$inst getName]]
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
# Clock-path slew
# ----------------------------------------------------------------------------

# The resizer leaves clock nets alone, so tree pins over the clock-path limit
# are mended here by sizing. A buffer behind a clock gate sheds load, since
# the gate cannot be sized and a larger buffer would load it. Any other
# buffer that drives a pin over the limit is taken one size up. The repair
# runs again after the trim and the SRAM taps, whose pads slow the inputs of
# the buffers below them.
set slew_limit [expr {$clock_path_slew - $clock_slew_margin}]
set larger [dict create sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc repair_clock_slew {stage} {
  set small [[ord::get_db] findMaster sg13g2_buf_8]
  set large [[ord::get_db] findMaster sg13g2_buf_16]
  for {set round 1} {$round <= 3} {incr round} {
    set resized 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        continue
      }
      set worst 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
      }
      if {$worst <= $::slew_limit} {
        continue
      }
      set input [$driver findITerm A]
      set feeder [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "" : [driver_of [$input getNet]]}]
      set gated [expr {$feeder ne "" && [string match sg13g2_*lgcp_* [[$feeder getMaster] getName]]}]
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_*lgcp_* $master] || $gated} {
        set shed [expr {$gated ? $net : [[$driver findITerm GCLK] getNet]}]
        foreach iterm [$shed getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && [$load getMaster] eq $large} {
            $load swapMaster $small
            incr resized
          }
        }
      } elseif {[dict exists $::larger $master] && ![string match clock_pad_* [$driver getName]]} {
        $driver swapMaster [[ord::get_db] findMaster [dict get $::larger $master]]
        incr resized
      }
    }
    estimate_parasitics -placement
    utl::info FLW 86 "clock slew $stage round $round: $resized buffers resized for the $::clock_path_slew ns clock-path limit"
    if {!$resized} {
      break
    }
  }
}
repair_clock_slew tree

# ----------------------------------------------------------------------------
# Clock buffer sizes for power
# ----------------------------------------------------------------------------

# The tree builder and the slew repair size for drive, and the tree buffers
# above the gates draw most of the clock network's power in every cycle. Each
# of those buffers is taken down one size at a time while every pin that it
# drives stays within the sizing slew, which leaves room for the routed wires.
# The trunk, branch and region roots keep their size, since they carry the
# shared part of every clock path. Buffers behind a gate keep theirs too: they
# run only while the gate is open, and a slower gated branch would take its
# gate's clock earlier against the enable.
set sizing_slew [expr {$clock_path_slew - $clock_power_slew_margin}]
set always_on {}
proc collect_always_on {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend ::always_on $inst
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        collect_always_on $output
      }
    }
  }
}
foreach port {core_clk cfg_clk} {
  collect_always_on [[$block findBTerm $port] getNet]
}
set smaller [dict create sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4]
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}
for {set round 1} {$round <= 2} {incr round} {
  set downsized 0
  foreach inst $always_on {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] || ![dict exists $smaller $master]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set old [[ord::get_db] findMaster $master]
    $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
    if {[worst_load_slew $net] > $sizing_slew} {
      $inst swapMaster $old
    } else {
      incr downsized
    }
  }
  estimate_parasitics -placement
  utl::info FLW 114 "clock power round $round: $downsized tree buffers taken one size down within [format %.3f $sizing_slew] ns"
  if {!$downsized} {
    break
  }
}

# ----------------------------------------------------------------------------
# Arrival trim
# ----------------------------------------------------------------------------

# The tree builder balances on its own delay model, and moving the first
# buffer of each gated tree changes the balance again. Each subtree of the
# core_clk tree whose latest register is early against the latest register
# of the clock gets pad buffers ahead of it, where the subtree is widest.
# A second round pads what the first left early, with the pad delay that the
# first measured.
proc clock_children {net} {
  set children {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master]} {
      set output [$inst findITerm [expr {[string match *lgcp* $master] ? "GCLK" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend children [list $iterm [$output getNet]]
      }
    } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
      lappend registers $iterm
    }
  }
  return [list $children $registers]
}

proc latest_register {net} {
  if {[dict exists $::latest [$net getName]]} {
    return [dict get $::latest [$net getName]]
  }
  lassign [clock_children $net] children registers
  set latest -1.0
  foreach iterm $registers {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  foreach child $children {
    set latest [expr {max($latest, [latest_register [lindex $child 1]])}]
  }
  dict set ::latest [$net getName] $latest
  return $latest
}

proc trim {net target added} {
  lassign [clock_children $net] children registers
  foreach child $children {
    lassign $child iterm child_net
    set early [expr {$target - [latest_register $child_net] - $added}]
    set count [expr {int(floor($early / $::pad_delay))}]
    set extra $added
    if {$count > 0 && [latest_register $child_net] > 0} {
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [$inst getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name clock_pad_[incr ::pads]
        insert_buffer -buffer_cell $::clock_pad_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
          -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
          -buffer_name $name -net_name ${name}_net
      }
      set extra [expr {$added + $count * $::pad_delay}]
    }
    trim $child_net $target $extra
  }

  # The registers that share their net with a later subtree are padded
  # apart from it, and those that need the same number of pads share them.
  # Padded one by one, 961 registers of the run of 54c7b3a had a pad each,
  # 728 of them beside another register of the same net and count.
  set by_count [dict create]
  foreach iterm $registers {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set early [expr {$target - [get_property $pin arrival_max_rise] - $added}]
    set count [expr {int(floor($early / $::pad_delay))}]
    if {$count > 0} {
      dict lappend by_count $count $iterm
    }
  }
  dict for {count group} $by_count {
    set x 0
    set y 0
    set pins {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      incr x $pin_x
      incr y $pin_y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set location [list [expr {$x / [llength $group] / double($::dbu)}] [expr {$y / [llength $group] / double($::dbu)}]]
    for {set index 0} {$index < $count} {incr index} {
      set name clock_pad_[incr ::pads]
      insert_buffer -buffer_cell $::clock_pad_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location $location -buffer_name $name -net_name ${name}_net
    }
  }
}

set pads 0
set pad_delay $clock_pad_delay
for {set round 1} {$round <= 2} {incr round} {
  set latest [dict create]
  set root_net [[$block findBTerm core_clk] getNet]
  set target [latest_register $root_net]
  set before $pads
  trim $root_net $target 0.0
  detailed_placement
  keep_tree_in_regions "trim round $round"
  estimate_parasitics -placement
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match clock_pad_* [$inst getName]]} {
      lappend delays [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise]
                            - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    }
  }
  if {[llength $delays]} {
    set pad_delay [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
  }
  utl::info FLW 85 [format "trim round %d: %d pad buffers ahead of subtrees ending before %.3f ns, pad delay %.3f ns" \
    $round [expr {$pads - $before}] $target $pad_delay]
}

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

# Each SRAM is aimed at the mean arrival of the registers in its own region
set flop_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  if {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      dict lappend flop_arrivals [region_of {*}[$inst getLocation]] [get_property $pin arrival_max_rise]
    }
  }
}
set region_mean [dict create]
foreach region [lsort [dict keys $flop_arrivals]] {
  set values [dict get $flop_arrivals $region]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set region_mean $region $mean
  utl::info FLW 71 [format "clock region %-9s %5d registers, arrival %.3f %.3f %.3f ns" $region [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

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
  lappend taps [list $net $arrival {*}[pin_center [$inst findITerm X]] [pin_region [$inst findITerm X]]]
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
    set region [pin_region [$buffer findITerm A]]
    set macro_target [expr {[dict get $region_mean $region] - $macro_clock_advance}]
    foreach tap $taps {
      lassign $tap net arrival tap_x tap_y tap_region
      if {$tap_region ne $region} {
        continue
      }
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set predicted [expr {$arrival + $buffer_delay + $correction}]
      set score [expr {abs($predicted - $macro_target) + 0.0005 * $distance}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net $predicted]
      }
    }
    if {$best eq ""} {
      utl::error FLW 84 "no ungated clock buffer in region $region can tap [[$iterm getInst] getName]"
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

# An SRAM that no tap reaches late enough is padded like an early subtree
foreach item $buffers {
  lassign $item buffer iterm
  set region [pin_region [$buffer findITerm A]]
  set macro [[$iterm getInst] getName]
  set early [expr {[dict get $region_mean $region] - $macro_clock_advance
                   - [get_property [get_pins $macro/A_CLK] arrival_max_rise]}]
  set count [expr {int(floor($early / $pad_delay + 0.5))}]
  set pin [get_pins [$buffer getName]/A]
  lassign [$buffer getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clock_pad_[incr pads]
    insert_buffer -buffer_cell $clock_pad_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
  }
  if {$count > 0} {
    utl::info FLW 87 "$macro padded by $count buffers, $early ns early"
  }
}

detailed_placement
keep_tree_in_regions "SRAM taps"
estimate_parasitics -placement

repair_clock_slew taps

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
