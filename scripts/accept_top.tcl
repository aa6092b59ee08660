# ============================================================================
# accept_top.tcl  Top level built round the jrp abstract
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lef      $::env(ACCEPT_LEF)
set out      $::env(ACCEPT_OUT)
set margin   $::env(ACCEPT_MARGIN)
set pin_file flow/pin_order.txt
file mkdir $out

# Chip supply straps over the block (Cassowary-JRP Integration Notes, Section
# Power). The notes give the pitch and the block's share of the IR budget holds
# at the crossings. The width is taken here, wide enough to fall under the
# kit's TM2.bR rule, so that the rule is exercised.
set strap_pitch  302.4
set strap_width  10.0
set vdd_strap_y  75.6

# A settings file may replace the straps, so that a case can break the rule
if {[info exists ::env(ACCEPT_STRAPS)]} {
  source $::env(ACCEPT_STRAPS)
}
set vss_strap_y  [expr {$vdd_strap_y + $strap_pitch / 2}]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $lef

# Setup is judged at slow and hold at fast, each with the block's view of
# that corner and the kit's cells for the drivers
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $::env(ACCEPT_VIEWS)/jrp_slow.lib
read_liberty -corner fast $::env(ACCEPT_VIEWS)/jrp_fast.lib

set db     [ord::get_db]
set master [$db findMaster jrp]
if {$master eq "NULL"} {
  utl::error ACC 1 "$lef holds no macro jrp"
}
set units [[$db getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------

# One top port for every signal pin of the block, of the same name, so that
# the block's own constraints read at the top
set buses {}
set scalars {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name - bus bit]} {
    dict lappend buses $bus $bit
    dict set bus_direction $bus $direction
  } else {
    lappend scalars [list $name $direction]
  }
}
set declarations {}
set connections {}
foreach {bus bits} $buses {
  set high [tcl::mathfunc::max {*}$bits]
  if {[llength $bits] != $high + 1} {
    fail "bus $bus has [llength $bits] bits, up to $high"
  }
  lappend declarations "  [dict get $bus_direction $bus] \[$high:0\] $bus;"
  lappend connections "    .$bus\($bus\)"
}
foreach scalar [lsort -index 0 $scalars] {
  lassign $scalar name direction
  lappend declarations "  $direction $name;"
  lappend connections "    .$name\($name\)"
}
set names [concat [dict keys $buses] [lmap scalar $scalars {lindex $scalar 0}]]
set handle [open $out/top.v w]
puts $handle "module top ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  jrp u_jrp (\n[join $connections ,\n]\n  );"
puts $handle "endmodule"
close $handle

read_verilog $out/top.v
link_design top

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set block_width  [expr {double([$master getWidth]) / $units}]
set block_height [expr {double([$master getHeight]) / $units}]
set die_width    [expr {$block_width + 2 * $margin}]
set die_height   [expr {$block_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site CoreSite

# The block's signal layers use the technology LEF's pitches from its origin,
# so the top keeps that grid and the block sits on a multiple of both pitches
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
foreach pitch {0.48 0.42} {
  set steps [expr {$margin / $pitch}]
  if {abs($steps - round($steps)) > 1e-6} {
    utl::error ACC 4 "a margin of $margin um puts the block off the $pitch um track grid"
  }
}

place_inst -name u_jrp -origin [list $margin $margin] -orientation R0 -status FIRM
set block [ord::get_db_block]
set instance [$block findInst u_jrp]

# ----------------------------------------------------------------------------
# Block pins against the pin order
# ----------------------------------------------------------------------------

# Edge of every port as the pin order gives it, and the floorplan's layer for
# that edge
set expected {}
set handle [open $pin_file]
while {[gets $handle line] >= 0} {
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} {
    continue
  }
  set ports [lassign $line edge from to]
  foreach pattern $ports {
    set matched 0
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[regexp {^(.*)\[\*\]$} $pattern - bus]} {
        set hit [expr {[regexp {^(.*)\[\d+\]$} $name - prefix] && $prefix eq $bus}]
      } else {
        set hit [expr {$name eq $pattern}]
      }
      if {$hit} {
        dict set expected $name $edge
        incr matched
      }
    }
    if {!$matched} {
      fail "$pin_file: $pattern matches no pin of the abstract"
    }
  }
}
close $handle
set edge_layers {west Metal3 east Metal3 north Metal4 south Metal4}

# The edge a pin shape touches, in block coordinates
proc shape_edge {box width height} {
  set sides {}
  if {[$box xMin] == 0}       { lappend sides west }
  if {[$box xMax] == $width}  { lappend sides east }
  if {[$box yMin] == 0}       { lappend sides south }
  if {[$box yMax] == $height} { lappend sides north }
  return $sides
}

set tech [$db getTech]
set pins {}
set ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {![dict exists $expected $name]} {
    fail "pin $name is not in $pin_file"
    continue
  }
  set edge [dict get $expected $name]
  set layer [dict get $edge_layers $edge]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] != 1} {
    fail "pin $name has [llength $boxes] shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  dict set ports $name [list $edge $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set sides [shape_edge $box [$master getWidth] [$master getHeight]]
  if {$sides ne [list $edge]} {
    fail "pin $name is on the [expr {[llength $sides] ? [join $sides { and }] : {inside}}] edge, the pin order puts it on the $edge edge"
    continue
  }
  if {[[$box getTechLayer] getName] ne $layer} {
    fail "pin $name is on [[$box getTechLayer] getName], the $edge edge takes $layer"
    continue
  }
  dict set pins $name [list $edge $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "[dict size $pins] signal pins on their edge and layer"

# Pin access: no obstruction on a pin's layer comes within the layer's
# spacing of the pin, which touches the block edge
set covered 0
dict for {name pin} $pins {
  lassign $pin edge layer x0 y0 x1 y1
  set spacing [[$tech findLayer $layer] getSpacing]
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne $layer} {
      continue
    }
    if {[$obstruction xMin] < $x1 + $spacing && [$obstruction xMax] > $x0 - $spacing
        && [$obstruction yMin] < $y1 + $spacing && [$obstruction yMax] > $y0 - $spacing} {
      fail "pin $name is covered by an obstruction on $layer within [expr {double($spacing) / $units}] um"
      dict unset pins $name
      incr covered
      break
    }
  }
}
puts "[dict size $pins] signal pins open to the chip's wires, $covered covered"

# Nothing of the block on TopMetal2, which belongs to the chip
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "TopMetal2"} {
    fail "the abstract has an obstruction on TopMetal2"
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "pin [$mterm getName] has a shape on TopMetal2"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Top ports
# ----------------------------------------------------------------------------

# Each top port stands on the die edge that the pin order gives, level with
# its block pin, also where the pin failed a check above
set offset [expr {round($margin * $units)}]
dict for {name pin} $ports {
  lassign $pin edge layer x0 y0 x1 y1
  set along_x [expr {($x0 + $x1) / 2.0 / $units + $margin}]
  set along_y [expr {($y0 + $y1) / 2.0 / $units + $margin}]
  switch $edge {
    west  { set location [list 0 $along_y];           set size {1.0 0.2} }
    east  { set location [list $die_width $along_y];  set size {1.0 0.2} }
    south { set location [list $along_x 0];           set size {0.2 1.0} }
    north { set location [list $along_x $die_height]; set size {0.2 1.0} }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
}

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern u_jrp -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern u_jrp -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name chip_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid chip_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$margin + $vdd_strap_y}] -spacing [expr {$strap_pitch / 2 - $strap_width}]
define_pdn_grid -macro -name block_grid -instances u_jrp -voltage_domains CORE
add_pdn_connect -grid block_grid -layers {TopMetal1 TopMetal2}
pdngen

# Straps and their vias onto the block's supply pins
set straps {}
set vias {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict lappend vias $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Straps at the places that the block's IR drop analysis feeds
foreach strap $straps {
  lassign $strap net x0 y0 x1 y1
  set centre [expr {($y0 + $y1) / 2.0 / $units - $margin - ($net eq "VDD" ? $vdd_strap_y : $vss_strap_y)}]
  set steps [expr {$centre / $strap_pitch}]
  if {abs($steps - round($steps)) > 1e-6} {
    fail [format "%s strap at y %.2f is off its pitch" $net [expr {($y0 + $y1) / 2.0 / $units}]]
  }
}

# Where each TopMetal2 strap crosses a TopMetal1 pin of its net, a via must join them
set crossings 0
set joined 0
foreach net {VDD VSS} {
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set px0 [expr {[$box xMin] + $offset}]
      set py0 [expr {[$box yMin] + $offset}]
      set px1 [expr {[$box xMax] + $offset}]
      set py1 [expr {[$box yMax] + $offset}]
      # Only the full-height straps, not their end caps
      if {$py1 - $py0 < [$master getHeight] / 2} {
        continue
      }
      foreach strap $straps {
        lassign $strap strap_net sx0 sy0 sx1 sy1
        if {$strap_net ne $net || $sx0 > $px0 || $sx1 < $px1 || $sy0 < $py0 || $sy1 > $py1} {
          continue
        }
        incr crossings
        set found 0
        if {[dict exists $vias $net]} {
          foreach via [dict get $vias $net] {
            lassign $via vx0 vy0 vx1 vy1
            if {$vx0 >= $px0 && $vx1 <= $px1 && $vy0 >= $sy0 && $vy1 <= $sy1} {
              set found 1
              break
            }
          }
        }
        if {$found} {
          incr joined
        } else {
          fail "$net strap at y [format %.2f [expr {($sy0 + $sy1) / 2.0 / $units}]] does not join the TopMetal1 pin at x [format %.2f [expr {($px0 + $px1) / 2.0 / $units}]]"
        }
      }
    }
  }
}
if {$crossings == 0} {
  fail "no TopMetal2 strap crosses a supply pin of the block"
}
puts "supply crossings $crossings, joined by vias $joined"

# TopMetal2 spacing, TM2.bR from the kit's DRC rules: lines wider than a
# width limit that run side by side beyond a length keep a wider space
set rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
set handle [open $rules_file]
set rules_text [read $handle]
close $handle
foreach key {TM2_b TM2_bR TM2_bR_w TM2_bR_cr} {
  if {![regexp "\"$key\":\\s*(\[0-9.\]+)" $rules_text - value]} {
    utl::error ACC 2 "$rules_file has no rule $key"
  }
  set rule($key) $value
}
set spacing_checks 0
set closest_space {}
set straps [lsort -integer -index 2 $straps]
for {set i 0} {$i < [llength $straps]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $straps]} {incr j} {
    lassign [lindex $straps $i] net_a ax0 ay0 ax1 ay1
    lassign [lindex $straps $j] net_b bx0 by0 bx1 by1
    set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0) / double($units)}]
    set width_b [expr {min($bx1 - $bx0, $by1 - $by0) / double($units)}]
    set run   [expr {(min($ax1, $bx1) - max($ax0, $bx0)) / double($units)}]
    set space [expr {($by0 - $ay1) / double($units)}]
    if {$closest_space eq "" || $space < $closest_space} {
      set closest_space $space
    }
    set rule_name TM2.b
    set limit $rule(TM2_b)
    if {max($width_a, $width_b) > $rule(TM2_bR_w) && $run > $rule(TM2_bR_cr)} {
      set rule_name TM2.bR
      set limit $rule(TM2_bR)
      incr spacing_checks
    }
    if {$space < $limit} {
      fail [format "TopMetal2 straps at y %.2f and %.2f are %.2f um apart, %s needs %.2f" \
        [expr {($ay0 + $ay1) / 2.0 / $units}] [expr {($by0 + $by1) / 2.0 / $units}] $space $rule_name $limit]
    }
  }
}
if {[llength $straps] < 2} {
  fail "fewer than two TopMetal2 straps"
}
puts [format "TopMetal2 straps %d, %.2f um wide, pitch %.2f um, closest %.2f um apart; %d pairs under TM2.bR (%.2f um where a line is over %.2f um wide and runs over %.2f um)" \
  [llength $straps] $strap_width $strap_pitch $closest_space $spacing_checks $rule(TM2_bR) $rule(TM2_bR_w) $rule(TM2_bR_cr)]

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

# Liberty pins against the abstract's, supplies aside
foreach corner {slow fast} {
  set cell [get_lib_cells jrp_$corner/jrp]
  set timing_pins {}
  foreach port [get_lib_pins -of_objects $cell] {
    lappend timing_pins [get_name $port]
  }
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] ni {POWER GROUND} && $name ni $timing_pins} {
      fail "jrp_$corner.lib has no pin $name"
    }
  }
}

# Timed before routing, so that the top wires stay ideal: the budgets cover
# everything outside the block and the top port stands for the block pin.
# scan_en reaches setup arcs on both clocks, so the worst of all path groups
# is taken.
read_sdc $::env(ACCEPT_SDC)
set handle [open $out/ports.txt w]
puts $handle [format "%-8s %-20s %s" corner name value]
foreach {corner side} {slow max fast min} {
  foreach object [get_ports *] {
    set port [get_full_name $object]
    set through [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $through $object -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack -scenes $corner]
    set slack none
    if {[llength $ends]} {
      set slack [format %.4f [expr {1e9 * [[lindex $ends 0] slack]}]]
    }
    puts $handle [format "%-8s %-20s %s" $corner $port $slack]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Signal routes
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 8 -verbose 0

# Every net's wire must join its top port and its block pin. Shapes are
# grouped by touch on one layer and by vias between layers.
proc touches {a b} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

set routed 0
dict for {name pin} $pins {
  lassign $pin edge layer x0 y0 x1 y1
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net $name has no route"
    continue
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set dbshape [$shape cget -shape]
      if {[$dbshape isVia]} {
        set via [$dbshape getTechVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$dbshape getTechLayer] getName]]
      }
      foreach routing_layer $layers {
        lappend shapes [list $routing_layer [$dbshape xMin] [$dbshape yMin] [$dbshape xMax] [$dbshape yMax]]
      }
    }
  }
  set block_pin [list $layer [expr {$x0 + $offset}] [expr {$y0 + $offset}] [expr {$x1 + $offset}] [expr {$y1 + $offset}]]
  set port_box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set top_pin [list [[$port_box getTechLayer] getName] [$port_box xMin] [$port_box yMin] [$port_box xMax] [$port_box yMax]]

  # Shapes reached from the top port; a via joins its two layers at one place
  set reached [list $top_pin]
  set left $shapes
  set grew 1
  while {$grew} {
    set grew 0
    set rest {}
    foreach candidate $left {
      set hit 0
      foreach done $reached {
        if {[touches $candidate $done]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend reached $candidate
        set grew 1
        foreach sibling $left {
          if {$sibling ne $candidate && [lrange $sibling 1 end] eq [lrange $candidate 1 end]} {
            lappend reached $sibling
          }
        }
      } else {
        lappend rest $candidate
      }
    }
    set left $rest
  }
  set connected 0
  foreach done [lrange $reached 1 end] {
    if {[touches $done $block_pin]} {
      set connected 1
      break
    }
  }
  if {$connected} {
    incr routed
  } else {
    fail "net $name does not reach block pin u_jrp/$name from its top port"
  }
}
puts "signal nets routed from top port to block pin: $routed of [dict size $pins]"

# Routing violations, as the detailed router counts them
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  fail "$violations routing violations remain, listed in $out/route_drc.rpt"
}
puts "routing violations $violations"

write_db $out/top.odb

write_verilog $out/top_routed.v

set handle [open $out/build.txt w]
puts $handle "pins [dict size $pins] routed $routed violations $violations crossings $crossings joined $joined"
foreach failure $failures {
  puts $handle "FAIL $failure"
}
close $handle
if {[llength $failures]} {
  utl::error ACC 3 "[llength $failures] acceptance failures, first: [lindex $failures 0]"
}
puts "PASS top level built, supplied and routed round the abstract"
