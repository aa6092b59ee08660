# ============================================================================
# floorplan.tcl  Outline, macros, pins and tracks
# ============================================================================

source flow/load.tcl

read_physical_libraries
read_timing_libraries
read_verilog $build/synth.v
link_design jrp
apply_approved_list
read_constraints $flow_sdc
source $platform/setRC.tcl
check_constraints floorplan

# ABC's buffers are removed, and repair buffers the placed design again
remove_buffers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value pitch} {
  return [expr {round(double($value) / $pitch) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor(double($value) / $pitch + 1e-9) * $pitch}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set site_width     0.48
set row_height     3.78
set margin_x       [expr {21 * $site_width}]
set margin_y       [expr {3 * $row_height}]

# Flops are counted at the area of the scan flop that replaces them
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^sg13g2_dfr} [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_flop_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is frozen with the RTL. It is the one that 53% starting
# utilization at 1.7:1 gave for the frozen netlist, and the flow stops when the
# netlist no longer fills it to within 1.5 points of that, the range that the
# floorplan check accepts.
set core_width  2344.32
set core_height 1379.70
set core_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($core_utilization - $utilization) > 0.015} {
  utl::error FLW 23 [format "the netlist fills %.1f%% of the frozen core, not %.0f%%" \
    [expr {100.0 * $core_utilization}] [expr {100.0 * $utilization}]]
}
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

utl::info FLW 10 [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height $core_width $core_height]
utl::info FLW 11 [format "utilization %.1f%%: %.0f um2 of cells (%d flops at %.0f um2), %.0f um2 of macros" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $cell_area $flop_count $scan_flop_area $macro_area]

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Tracks on the cells' own grid: 0.48 um across, 0.42 um along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Signals stay on Metal5 and below, and TopMetal1 carries the supply pins.
# Clock nets take the two upper layers, whose resistance is a quarter of
# Metal2's, or the routed tree drifts 2 ns from the one that was built.
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Two columns of macro pairs. In each pair the lower macro is mirrored (MX) so
# that both face their pins across a shared channel.
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set middle  [expr {$core_y0 + $core_height / 2.0}]

proc unit_macros {pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 12 "expected $count macros matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc macro_height {name} {
  return [microns [[[$::block findInst $name] getMaster] getHeight]]
}

proc macro_width {name} {
  return [microns [[[$::block findInst $name] getMaster] getWidth]]
}

# Lower macro at bottom, upper macro one channel above it, both snapped to rows
proc place_pair {pair x bottom {channel {}}} {
  if {$channel eq {}} {
    set channel $::channel
  }
  lassign $pair lower upper
  set lower_y [expr {$::core_y0 + [snap [expr {$bottom - $::core_y0}] $::row_height]}]
  set upper_y [expr {$lower_y + [macro_height $lower] + $channel}]
  set upper_y [expr {$::core_y0 + ceil(($upper_y - $::core_y0) / $::row_height - 1e-9) * $::row_height}]
  place_macro -macro_name $lower -location [list $x $lower_y] -orientation MX -exact
  place_macro -macro_name $upper -location [list $x $upper_y] -orientation R0 -exact
  return [expr {$upper_y + [macro_height $upper]}]
}

proc pair_height {pair {channel {}}} {
  if {$channel eq {}} {
    set channel $::channel
  }
  lassign $pair lower upper
  return [expr {[macro_height $lower] + $channel + [macro_height $upper]}]
}

set cache_pair    [unit_macros u_desc_cache.* 2]
set prefetch_pair [unit_macros u_prefetch.* 2]
set key_macros    [unit_macros u_key_store.* 4]
set record_pair   [unit_macros u_cpl_tracker.* 2]
set key_pairs     [list [lrange $key_macros 0 1] [lrange $key_macros 2 3]]

set macro_width [macro_width [lindex $cache_pair 0]]
set west_x [expr {$core_x0 + [snap $column_inset $site_width]}]
set east_x [expr {$core_x0 + [snap_down [expr {$core_width - $column_inset - $macro_width}] $site_width]}]
set column_gap [expr {$east_x - $west_x - $macro_width}]
if {$column_gap < $min_column_gap} {
  utl::error FLW 13 [format "the gap between the macro columns is %.1f um, below %.0f um" $column_gap $min_column_gap]
}

# West column: descriptor-cache pair at mid-height, prefetch pair against the north edge
place_pair $cache_pair $west_x [expr {$middle - [pair_height $cache_pair] / 2.0}]
set prefetch_bottom [expr {$core_y1 - [pair_height $prefetch_pair]}]
set prefetch_bottom [expr {$core_y0 + [snap_down [expr {$prefetch_bottom - $core_y0}] $row_height] - $row_height}]
place_pair $prefetch_pair $west_x $prefetch_bottom

# East column: both key-store pairs at mid-height, two halos apart, record pair against the north edge
set key_block [expr {[pair_height [lindex $key_pairs 0]] + 2 * $halo + [pair_height [lindex $key_pairs 1]]}]
set top [place_pair [lindex $key_pairs 0] $east_x [expr {$middle - $key_block / 2.0}]]
place_pair [lindex $key_pairs 1] $east_x [expr {$top + 2 * $halo}]
set record_bottom [expr {$core_y1 - [pair_height $record_pair $record_channel]}]
set record_bottom [expr {$core_y0 + [snap_down [expr {$record_bottom - $core_y0}] $row_height] - $row_height}]
place_pair $record_pair $east_x $record_bottom $record_channel

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# No rows under a macro or its halo
cut_rows -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

set grid [[$block getTech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [dbu $core_x0] || [$box yMin] < [dbu $core_y0] ||
      [$box xMax] > [dbu $core_x1] || [$box yMax] > [dbu $core_y1]} {
    utl::error FLW 14 "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 15 "macro $name is off the manufacturing grid"
  }
  foreach other $placed {
    lassign $other other_name x0 y0 x1 y1
    set dx [expr {max($x0 - [$box xMax], [$box xMin] - $x1)}]
    set dy [expr {max($y0 - [$box yMax], [$box yMin] - $y1)}]
    if {max($dx, $dy) < [dbu [expr {2 * $halo}]]} {
      utl::error FLW 16 "macros $name and $other_name are closer than two halos"
    }
  }
  lappend placed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
utl::info FLW 17 "[llength $placed] macros placed legally"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West and east pins on Metal3, north and south pins on Metal4, on track
set pin_file flow/pin_order.txt
set placed_pins {}
set handle [open $pin_file]
while {[gets $handle line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set ports [lassign $line edge from to]
  set names {}
  foreach pattern $ports {
    set matched {}
    if {[regexp {^(.*)\[\*\]$} $pattern - bus]} {
      foreach bterm [$block getBTerms] {
        if {[regexp "^[string map {. \\.} $bus]\\\[\\d+\\\]\$" [$bterm getName]]} {
          lappend matched [$bterm getName]
        }
      }
    } elseif {[$block findBTerm $pattern] ne "NULL"} {
      lappend matched $pattern
    }
    if {![llength $matched]} {
      utl::error FLW 18 "$pin_file: $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  if {$edge in {west east}} {
    set length $die_height
    set pitch  0.42
    set layer  Metal3
    set size   {1.0 0.2}
  } else {
    set length $die_width
    set pitch  0.48
    set layer  Metal4
    set size   {0.2 1.0}
  }
  set start [expr {$from * $length}]
  set step  [expr {($to - $from) * $length / [llength $names]}]
  if {$step < 2 * $pitch} {
    utl::error FLW 19 "$pin_file: the $edge span $from to $to is too short for [llength $names] pins"
  }
  set index 0
  foreach name $names {
    if {$name in $placed_pins} {
      utl::error FLW 20 "$pin_file: $name is placed twice"
    }
    set along [snap [expr {$start + ($index + 0.5) * $step}] $pitch]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_width $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    lappend placed_pins $name
    incr index
  }
}
close $handle

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_pins} {
    utl::error FLW 21 "$pin_file does not place port [$bterm getName]"
  }
}
utl::info FLW 22 "[llength $placed_pins] pins placed from $pin_file"

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# One tie cell per load, placed beside it, in place of the single tie from
# synthesis. Once the loads are placed, nearby ones share a tie.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

save_checkpoint floorplan
