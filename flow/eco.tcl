# ============================================================================
# eco.tcl  Repair on extracted parasitics of the routed database
# ============================================================================

source flow/load.tcl
source flow/eco_capacitance.tcl

# The stage runs twice (Makefile). The first pass repairs routed.odb into
# eco_first.odb, and the second repairs that into eco.odb on its extracted
# parasitics, since the first pass judges the nets that it changes on their
# global route: on the release run of 0c3b730 its repair ended with 3
# endpoints short by 0.059 ns at worst, and the extracted result had 12,
# short by 0.097 ns. Each pass has its own names for its parasitics and
# reports, and keeps its input whenever it keeps nothing.
set eco_input  $build/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "routed"}].odb
set eco_output $build/[expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}].odb
set eco_name   [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]

set start [clock seconds]
proc report_step {step} {
  utl::info FLW 99 [format "%-28s at %5d s" $step [expr {[clock seconds] - $::start}]]
}

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------

# Every changed net loses its wires and is routed again around the wires of
# all others. The first ECO on the pre-freeze layout routed 9,713 nets again,
# and they detoured round the SRAM columns (setup -1.60 to -3.63 ns). A repair
# larger than these bounds belongs to the stages before detailed routing.
set eco_max_instances  1500
set eco_max_nets       3000

# Setup is repaired to 0.03 ns above zero, because the new nets of the clock
# trim and the splits are timed on estimates (on the 1318d68 run the repair
# ended at +0.006 ns and the extracted result at -0.021 ns). Hold keeps
# 0.02 ns in hand, because a hold buffer's new nets are judged on their
# global route until extracted.
set eco_setup_margin   0.03
set eco_hold_margin    0.02
set eco_setup_passes   200

# The router gets 30 iterations. On release run 3d1f985 the repaired nets
# still held 2 violations after 27 iterations and 2 h 20 min, and a stage
# that does not converge must fall back to its input within the hour.
set route_arguments [list -output_drc $build/reports/${eco_name}_drc.rpt -droute_end_iter 30 -verbose 1]

# ----------------------------------------------------------------------------
# Extraction and timing in both modes
# ----------------------------------------------------------------------------

# Each database is extracted and timed in sessions of their own, one for
# each mode, since the modes' constraints cannot share a session
proc extract {database name} {
  exec env EXTRACT_DB=$database EXTRACT_SPEF=$::build/$name \
    openroad -no_splash -threads [ord::thread_count] -exit flow/extract.tcl >& $::build/logs/extract_$name.log
}

proc mode_timing {database name} {
  set figures {}
  foreach mode {func shift} {
    set out $::build/reports/${name}_$mode.txt
    file delete $out
    exec env ECO_TIMING_DB=$database ECO_TIMING_SPEF=$::build/$name ECO_TIMING_MODE=$mode \
      ECO_TIMING_OUT=$out openroad -no_splash -threads [ord::thread_count] -exit flow/eco_timing.tcl \
      >& $::build/logs/timing_${name}_$mode.log
    set handle [open $out]
    foreach line [split [string trim [read $handle]] \n] {
      set values [lassign $line mode corner]
      if {$corner eq "spread"} {
        dict set figures $mode slow spread [lindex $values 0]
        continue
      }
      set record {}
      foreach key {setup_wns setup_tns setup_ends hold_wns hold_tns hold_ends slew cap} value $values {
        dict set record $key $value
      }
      dict set figures $mode $corner $record
    }
    close $handle
  }
  return $figures
}

proc report_figures {name figures} {
  dict for {mode corners} $figures {
    dict for {corner record} $corners {
      set line [format "%-12s %-5s %-4s setup WNS %7.3f TNS %8.3f (%3d)  hold WNS %7.3f TNS %8.3f (%3d)  slew %2d  cap %2d" \
        $name $mode $corner {*}[lrange [dict values $record] 0 7]]
      if {[dict exists $record spread]} {
        append line [format "  spread %.3f" [dict get $record spread]]
      }
      utl::info FLW 97 $line
    }
  }
}

# A figure counts as better or worse against the input. Slack above zero
# counts as zero, so a passing figure that moves does not decide.
proc compare_figures {before after} {
  set worse {}
  set better {}
  dict for {mode corners} $before {
    dict for {corner record} $corners {
      set checks {hold_wns hold_tns slew cap}
      if {$corner eq "slow"} {
        lappend checks setup_wns setup_tns spread
      }
      foreach key $checks {
        set old [dict get $record $key]
        set new [dict get $after $mode $corner $key]
        set tolerance 1e-4
        if {$key in {slew cap}} {
          set old [expr {-$old}]
          set new [expr {-$new}]
        } elseif {$key eq "spread"} {
          # Routing the changed nets moves the coupling of the clock wires
          # beside them, so the spread counts only when it moves by 5 ps
          set old [expr {-$old}]
          set new [expr {-$new}]
          set tolerance 0.005
        } else {
          set old [expr {min($old, 0.0)}]
          set new [expr {min($new, 0.0)}]
        }
        if {$new < $old - $tolerance} {
          lappend worse "$mode/$corner/$key"
        } elseif {$new > $old + $tolerance} {
          lappend better "$mode/$corner/$key"
        }
      }
    }
  }
  return [list $worse $better]
}

# The stage's output is its input when nothing is kept
proc keep_input {reason} {
  utl::warn FLW 98 "ECO not kept, [file tail $::eco_output] is [file tail $::eco_input]: $reason"
  file copy -force $::eco_input $::eco_output
  report_step "input written as output"
  exit
}

# Nets whose extracted network leaves a pin apart from the rest. The
# extractor reorders each net's wires before it measures them and can lose a
# branch that starts part way along a segment: on the release run of 9698146
# the tie net of the key-store SRAM 3's test inputs was routed whole (LVS
# clean), yet its A_BIST_ADDR[0] stub came out unconnected, and the sign-off
# failed the net as partly extracted. Such a net is routed again.
proc split_extraction_nets {spef} {
  set handle [open $spef]
  set names {}
  set split {}
  set net ""
  set section ""
  while {[gets $handle line] >= 0} {
    switch -glob -- $line {
      "\\*D_NET *" {
        set net [lindex $line 1]
        set section ""
        set pins {}
        array unset parent
      }
      "\\*CONN*" { set section conn }
      "\\*CAP*" { set section cap }
      "\\*RES*" { set section res }
      "\\*END*" {
        if {$net ne "" && [llength $pins] > 1} {
          set roots {}
          foreach pin $pins {
            while {[info exists parent($pin)]} {
              set pin $parent($pin)
            }
            dict set roots $pin 1
          }
          if {[dict size $roots] > 1} {
            lappend split $net
          }
        }
        set net ""
      }
      default {
        if {$net eq "" && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
          dict set names $index [string map {\\ ""} $name]
        } elseif {$section eq "conn" && [regexp {^\*[IP] (\S+)} $line -> pin]} {
          lappend pins $pin
        } elseif {$section eq "res" && [llength $line] >= 3} {
          set from [lindex $line 1]
          set to [lindex $line 2]
          while {[info exists parent($from)]} {
            set from $parent($from)
          }
          while {[info exists parent($to)]} {
            set to $parent($to)
          }
          if {$from ne $to} {
            set parent($from) $to
          }
        }
      }
    }
  }
  close $handle
  return [lmap net $split {dict get $names $net}]
}

file delete $eco_output $build/${eco_name}_candidate.odb
report_step "start"
extract $eco_input ${eco_name}_routed
set extraction_split [split_extraction_nets $build/${eco_name}_routed_typ.spef]
if {[llength $extraction_split]} {
  utl::warn FLW 132 "extraction leaves pins apart on [llength $extraction_split] nets, routed again: [join $extraction_split {, }]"
}
set before [mode_timing $eco_input ${eco_name}_routed]
report_figures routed $before
report_step "input extracted and timed"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The repair sees the functional mode at every corner. Shift differs from it
# in its setup period and in the reset bypass, and is judged afterwards.
set ::clock_tree_built 1
read_physical_libraries
read_db $eco_input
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
foreach corner {slow typ fast} {
  read_spef -corner $corner $build/${eco_name}_routed_$corner.spef
}
read_constraints constraints/jrp_func.sdc

# New and changed nets are judged on their global route, with the Metal5
# capacitance and the layer adjustments of the route stage
source $platform/setRC.tcl
set_layer_rc -layer Metal5 -capacitance 1.84e-4
set_global_routing_layer_adjustment Metal2 $route_adjust_metal2
set_global_routing_layer_adjustment Metal3 $route_adjust_metal3
set_global_routing_layer_adjustment Metal4 $route_adjust_upper
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal $signal_layers -clock $clock_layers

# A net that broke the antenna ratio in the input is judged against it, so
# that the stage is not refused for what it did not touch. SRAM inputs count
# with the ratio inside the macro.
source flow/antenna.tcl
set input_antenna_nets [check_antennas -report_file $build/reports/${eco_name}_input_antennas.rpt]
incr input_antenna_nets [report_macro_antennas $build/reports/${eco_name}_input_antennas.rpt]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc connection_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

remove_fillers
set placement_before  [placement_snapshot]
set connection_before [connection_snapshot]
set block [ord::get_db_block]
set wireless_before {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    dict set wireless_before [$net getName] 1
  }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock arrival trim
# ----------------------------------------------------------------------------

# The clock tree stage trims the arrivals on the placement estimate, which
# gives every clock wire the same capacitance per um. Extracted, the Metal4
# and Metal5 clock wires in the SRAM channels carry two to three times the
# coupling of those in the open south of the die, so the channel regions
# arrive late and the spread grows from 0.32 to 0.47 ns. Here each subtree
# whose earliest register is more than the spread goal before the latest
# register of core_clk gets pad buffers ahead of it, as many as it takes
# without passing the latest register, so that the pads stand as high in the
# tree as possible. A subtree that holds an SRAM clock pin is never padded
# as a whole, so the SRAM clock pins keep their arrival.
set clock_spread_goal 0.25

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend loads [list $iterm macro ""]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp_* $master]} {
      set output [$inst findITerm [expr {[string match *lgcp* $master] ? "GCLK" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend loads [list $iterm stage [$output getNet]]
      }
    } elseif {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_register_clock]} {
      lappend loads [list $iterm register ""]
    }
    # Any other load is no sink of the tree. An antenna diode on the trunk
    # read as a register at 1.019 ns on a trial of 9a53c37, and the trim
    # padded it and moved the latest register from 3.360 to 3.546 ns.
  }
  return $loads
}

# A register that the ECO moved ahead of pads for its launch (below)
proc advanced_register {inst} {
  return [expr {[odb::dbBoolProperty_find $inst launch_advance] ne "NULL"}]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Earliest and latest register below a net, and whether an SRAM hangs below it
proc clock_span {net} {
  if {[dict exists $::clock_spans [$net getName]]} {
    return [dict get $::clock_spans [$net getName]]
  }
  set earliest 1e9
  set latest -1.0
  set macro 0
  foreach load [clock_loads $net] {
    lassign $load iterm kind child
    if {$kind eq "register"} {
      if {[advanced_register [$iterm getInst]]} {
        continue
      }
      set arrival [pin_arrival $iterm]
      set earliest [expr {min($earliest, $arrival)}]
      set latest [expr {max($latest, $arrival)}]
    } elseif {$kind eq "macro"} {
      set macro 1
    } else {
      lassign [clock_span $child] child_earliest child_latest child_macro
      set earliest [expr {min($earliest, $child_earliest)}]
      set latest [expr {max($latest, $child_latest)}]
      set macro [expr {$macro || $child_macro}]
    }
  }
  dict set ::clock_spans [$net getName] [list $earliest $latest $macro]
  return [list $earliest $latest $macro]
}

proc pad_count {earliest latest added} {
  if {$latest < 0 || $earliest + $added >= $::clock_floor} {
    return 0
  }
  set room [expr {int(floor(($::clock_latest - $latest - $added) / $::clock_pad_delay))}]
  set need [expr {int(ceil(($::clock_floor - $earliest - $added) / $::clock_pad_delay))}]
  return [expr {max(0, min($room, $need))}]
}

proc pad_ahead {iterm count} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lassign [[$iterm getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clock_trim_[incr ::clock_trims]
    insert_buffer -buffer_cell $::clock_pad_buffer -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] -buffer_name $name -net_name ${name}_net
  }
  if {$count > 0} {
    incr ::clock_trim_sites
  }
}

proc lift_early {net added} {
  foreach load [clock_loads $net] {
    lassign $load iterm kind child
    if {$kind eq "register"} {
      if {[advanced_register [$iterm getInst]]} {
        continue
      }
      set arrival [pin_arrival $iterm]
      set count [pad_count $arrival $arrival $added]
      pad_ahead $iterm $count
      set ::clock_lift [expr {$::clock_lift + $added + $count * $::clock_pad_delay}]
    } elseif {$kind eq "stage"} {
      lassign [clock_span $child] earliest latest macro
      set count [expr {$macro ? 0 : [pad_count $earliest $latest $added]}]
      pad_ahead $iterm $count
      lift_early $child [expr {$added + $count * $::clock_pad_delay}]
    }
  }
}

# Register and SRAM clock pins below a net, with their arrivals
proc clock_sinks {net} {
  set sinks {}
  foreach load [clock_loads $net] {
    lassign $load iterm kind child
    if {$kind eq "stage"} {
      lappend sinks {*}[clock_sinks $child]
    } else {
      lappend sinks [list $iterm $kind [pin_arrival $iterm]]
    }
  }
  return $sinks
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock-path slew
# The resizer leaves clock nets alone, so every tree net that reaches a pin
# over the limit less 15 ps at slow, extracted, is mended here. A clock
# gate's net sheds load, since the gate has the kit's weakest drive: its
# sg13g2_buf_16 loads become sg13g2_buf_8. The first buffer behind a gate is
# taken one size up only while the gate's own net stays under the ceiling
# with the larger input, and is put back otherwise. Any other tree buffer is
# taken one size up. On release 1.3's routed layout a pad buffer that the
# clock tree stage left driving two SRAM tap buffers across a channel read
# 0.176 ns. A gate's net with no sg13g2_buf_16 load to shed gets an
# sg13g2_buf_4 beside the gate, which takes over the net's loads and wire:
# on the routed layout of 776fe2d two ingress gates in the gap between two
# west SRAMs drove their first buffer 80 um away in the register channel, at
# 0.176 and 0.158 ns, with a single sg13g2_buf_8 load.
set clock_slew_ceiling [expr {$clock_path_slew - $clock_slew_margin}]
set clock_resized 0
set clock_shed 0
set clock_gate_buffers 0
# First buffers behind a gate taken a size up although the gate's net then
# passes the ceiling, which its gate must not shed again
set gate_sized [dict create]

proc clock_tree_nets {net} {
  set nets [list $net]
  foreach load [clock_loads $net] {
    lassign $load iterm kind child
    if {$kind eq "stage"} {
      lappend nets {*}[clock_tree_nets $child]
    }
  }
  return $nets
}

proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc clock_slew_misses {} {
  set misses {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set root [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
      foreach net [clock_tree_nets $root] {
        set worst [clock_net_slew $net]
        if {$worst > $::clock_slew_ceiling} {
          lappend misses [list $net $worst]
        }
      }
    }
  }
  return $misses
}

# The new net is given the extracted wire of the gate's net, whose wire it
# takes over, so that its slew is judged with the wire until extracted
proc buffer_gate {net gate worst} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set wire [expr {1e12 * [sta::Net_wire_capacitance [get_nets -of_objects [lindex $loads 0]] [sta::find_scene slow] max]}]
  lassign [$gate getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set name eco_gate_buffer_[incr ::clock_gate_buffers]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net
  # With a single load the resizer names the new net itself
  set new_net [get_nets -of_objects [lindex $loads 0]]
  [sta::sta_to_db_net $new_net] setSigType CLOCK
  set_load [format %.5f $wire] $new_net
  utl::info FLW 138 [format "clock net %s reached %.3f ns at slow, gate %s has no sg13g2_buf_16 load to shed: %s beside it takes its %d loads and %.1f fF of wire on net %s" \
    [$net getName] $worst [$gate getName] $name [llength $loads] [expr {1e3 * $wire}] [get_full_name $new_net]]
}

proc repair_clock_slew {stage} {
  set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set kept {}
  set misses [clock_slew_misses]
  for {set round 1} {$round <= 3 && [llength $misses]} {incr round} {
    set mended 0
    foreach miss $misses {
      lassign $miss net worst
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]

      if {[string match sg13g2_*lgcp_* $master]} {
        set shed 0
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && [[$load getMaster] getName] eq "sg13g2_buf_16"
              && ![dict exists $::gate_sized [$load getName]]} {
            replace_cell [$load getName] sg13g2_buf_8
            incr ::clock_shed
            incr mended
            incr shed
            utl::info FLW 121 [format "clock net %s reached %.3f ns at slow, load %s of gate %s made sg13g2_buf_8" \
              [$net getName] $worst [$load getName] [$inst getName]]
          }
        }
        if {!$shed} {
          buffer_gate $net $inst $worst
          incr mended
        }
        continue
      }
      if {![dict exists $larger $master] || [dict exists $kept [$inst getName]]} {
        continue
      }

      replace_cell [$inst getName] [dict get $larger $master]
      set input [$inst findITerm A]
      set feeder [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "" : [net_driver [$input getNet]]}]
      if {$feeder ne "" && [string match sg13g2_*lgcp_* [[[$feeder getInst] getMaster] getName]]} {
        set gate_slew [clock_net_slew [$input getNet]]
        if {$gate_slew > $::clock_slew_ceiling} {
          # The larger buffer stays when the worse of the two nets is then
          # better than the buffer's net was, and the gate's net keeps it
          set after [clock_net_slew $net]
          if {max($gate_slew, $after) >= $worst} {
            replace_cell [$inst getName] $master
            dict set kept [$inst getName] 1
            utl::info FLW 122 [format "clock net %s reached %.3f ns at slow, driver %s kept, since %s would take gate %s to %.3f ns" \
              [$net getName] $worst [$inst getName] [dict get $larger $master] [[$feeder getInst] getName] $gate_slew]
            continue
          }
          dict set ::gate_sized [$inst getName] 1
          incr ::clock_resized
          incr mended
          utl::info FLW 131 [format "clock net %s reached %.3f ns at slow, driver %s made %s, which takes it to %.3f ns and gate %s to %.3f ns" \
            [$net getName] $worst [$inst getName] [dict get $larger $master] $after [[$feeder getInst] getName] $gate_slew]
          continue
        }
      }
      incr ::clock_resized
      incr mended
      utl::info FLW 111 [format "clock net %s reached %.3f ns at slow, driver %s made %s" \
        [$net getName] $worst [$inst getName] [dict get $larger $master]]
    }
    set misses [clock_slew_misses]
    if {!$mended} {
      break
    }
  }
  if {[llength $misses]} {
    utl::warn FLW 123 [format "clock slew %s: %d tree nets stay over %.3f ns at slow: %s" $stage [llength $misses] \
      $::clock_slew_ceiling [join [lmap miss $misses {format "%s %.3f" [[lindex $miss 0] getName] [lindex $miss 1]}] {, }]]
  }
}

# The tree is mended before the arrivals are measured, because a buffer
# taken one size up is faster and moves every register below it, and the
# trim and the SRAM lead below must work from the final sizes. The pads are
# judged again once placed, with the same rules.
repair_clock_slew tree

set dbu [$block getDbUnitsPerMicron]
set clock_spans [dict create]
set clock_trims 0
set clock_trim_sites 0
set clock_lift 0.0
set core_clock_net [[$block findBTerm core_clk] getNet]
lassign [clock_span $core_clock_net] clock_earliest clock_latest
set clock_floor [expr {$clock_latest - $clock_spread_goal}]

set register_count 0
set register_sum 0.0
set sram_clock_pins {}
foreach sink [clock_sinks $core_clock_net] {
  lassign $sink iterm kind arrival
  if {$kind eq "register"} {
    incr register_count
    set register_sum [expr {$register_sum + $arrival}]
  } else {
    lappend sram_clock_pins [list $iterm $arrival]
  }
}
set register_mean [expr {$register_sum / $register_count}]

# A pad moves an arrival by 0.12 ns, and rerouting the padded clock nets
# moves the others by tens of ps, so a spread that is already near the goal
# is left as it is. On the 1318d68 ECO output (0.278 ns) a second trim of 49
# pads ended at 0.307 ns.
set clock_trim_tolerance 0.05
if {$clock_latest - $clock_earliest > $clock_spread_goal + $clock_trim_tolerance} {
  lift_early $core_clock_net 0.0
}
utl::info FLW 105 [format "clock trim: registers %.3f to %.3f ns extracted, %d pad buffers at %d places lift those before %.3f ns" \
  $clock_earliest $clock_latest $clock_trims $clock_trim_sites $clock_floor]

# SRAM clock lead
# The trim never pads an SRAM's subtree, so it widens each SRAM's lead by the
# mean lift of the registers. Release 1.3's trim took the lead from about
# 0.64 to 0.756 ns. Each SRAM whose lead would end more than half a pad over
# the goal gets pads ahead of its tap buffer.
set sram_lead_goal 0.6
set register_mean_after [expr {$register_mean + $clock_lift / $register_count}]
set sram_pads 0
foreach entry $sram_clock_pins {
  lassign $entry iterm arrival
  set lead [expr {$register_mean_after - $arrival}]
  set count [expr {int(round(($lead - $sram_lead_goal) / $clock_pad_delay))}]
  set tap [net_driver [$iterm getNet]]
  if {$count > 0 && $tap ne ""} {
    pad_ahead [[$tap getInst] findITerm A] $count
    incr sram_pads $count
  }
  utl::info FLW 112 [format "SRAM %s: arrival %.3f ns, lead %.3f ns after the trim, %d pads" \
    [[$iterm getInst] getName] $arrival $lead [expr {max($count, 0)}]]
}

# A pad of sg13g2_buf_2 that now drives a large input or a long wire is
# taken up here. It loses part of its delay, which the spread of the result
# counts.
repair_clock_slew pads
utl::info FLW 113 [format "clock: %d drivers sized up, %d gate loads made smaller, %d gates buffered, mean register lift %.3f ns, %d SRAM pads" \
  $clock_resized $clock_shed $clock_gate_buffers [expr {$clock_lift / $register_count}] $sram_pads]
report_step "clock arrivals trimmed"

# ----------------------------------------------------------------------------
# Capacitance and slew
# ----------------------------------------------------------------------------

# The long data nets were buffered on their global route, and extracted at
# slow some carry three times their Steiner estimate (net28474 is estimated
# at 0.10 pF and extracted at 0.32 pF). repair_design places its buffers by
# the same estimate and leaves most of these nets as they are, so each
# violating net is split here instead. The limit of 0.3 pF is set on the
# whole design, so a larger driver never clears it. A net with one load gets
# a buffer halfway along, which halves its wire, and a stronger one when the
# load has little slow setup slack. Of a net with several loads, only those
# with slack to spare are handed to one buffer halfway to them, so that no
# critical load gets another stage. A net whose loads are all critical is
# left as it is. An input near its slew limit gets a buffer of its own.
# Clock nets are left to the trim above, and ports keep the load that the
# constraints give them.
set split_buffer        sg13g2_buf_4
set split_strong_buffer sg13g2_buf_8
set split_slack         0.3
set split_count         0
set split_skipped       {}
set slow_scene          [sta::find_scene slow]

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] _ x y
  return [list $x $y]
}

proc pin_span {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# The split net keeps its extracted parasitics, wire and all, while the new
# net has none and would be timed as pin load alone. The new net is given
# the share of the extracted wire that its span takes, so that the setup
# repair below sees the stage that the split adds. The wire is then counted
# twice, which errs on the slow side.
proc split_off {net driver loads buffer {at halfway}} {
  set wire [expr {1e12 * [sta::Net_wire_capacitance $net $::slow_scene max]}]
  set span [pin_span [concat $driver $loads]]
  lassign [pin_location $driver] x y
  set load_x 0.0
  set load_y 0.0
  foreach load $loads {
    lassign [pin_location $load] pin_x pin_y
    set load_x [expr {$load_x + $pin_x}]
    set load_y [expr {$load_y + $pin_y}]
  }
  if {$at eq "driver"} {
    set x [expr {$x / double($::dbu)}]
    set y [expr {$y / double($::dbu)}]
  } else {
    set x [expr {($x + $load_x / [llength $loads]) / 2.0 / $::dbu}]
    set y [expr {($y + $load_y / [llength $loads]) / 2.0 / $::dbu}]
  }
  set name eco_split_[incr ::split_count]
  insert_buffer -buffer_cell $buffer -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set new_net [get_nets -of_objects [lindex $loads 0]]
  set new_pins [get_pins -of_objects $new_net]
  if {$span > 0} {
    set_load [format %.4f [expr {$wire * [pin_span $new_pins] / $span}]] $new_net
  }
}

proc split_violating {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq "" || [dict exists $::split_nets [get_full_name $net]]
      || [[[sta::sta_to_db_pin $pin] getNet] getSigType] eq "CLOCK"} {
    return
  }
  dict set ::split_nets [get_full_name $net] 1

  if {[get_property $pin direction] eq "input"} {
    split_off $net $driver $pin $::split_buffer
    return
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1} {
    set buffer [expr {[get_property $loads slack_max] < $::split_slack ? $::split_strong_buffer : $::split_buffer}]
    split_off $net $driver $loads $buffer
    return
  }
  set spare [lmap load $loads {
    if {[get_property $load slack_max] < $::split_slack} {
      continue
    }
    set load
  }]
  if {![llength $spare]} {
    lappend ::split_skipped [get_full_name $net]
    return
  }
  split_off $net $driver $spare $::split_buffer
}

# Slews within eco_slew_margin of their limit at slow, and capacitance
# within eco_cap_margin of it (flow/eco_capacitance.tcl says why). Routing
# the changed nets moves the coupling of the nets beside them. On the release
# run of 9698146 the first pass left u_cpl_tracker.u_record_high.u_macro/
# A_DIN[17] at its 0.4166 ns limit, the second pass took it just over, and
# that pass was not kept, with three SRAM outputs over their capacitance.
set eco_slew_margin 0.05
set split_nets {}
utl::redirectStringBegin
report_check_types -max_slew -max_count 1000 -digits 4 -no_line_splits -scenes slow
set slew_report [utl::redirectStringEnd]
set violating_pins {}
foreach line [split $slew_report \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((VIOLATED|MET)\)$} $line -> pin_name limit slew]
      && $slew > $limit * (1.0 - $eco_slew_margin)} {
    lappend violating_pins $pin_name
  }
}
set near_limit [capacitance_near_limit slow]
foreach pin_name [concat $violating_pins $near_limit] {
  set pin [get_pins -quiet $pin_name]
  if {$pin ne ""} {
    split_violating $pin
  }
}
utl::info FLW 110 "capacitance: [llength $near_limit] pins within [expr {100 * $eco_cap_margin}]% of their limit at slow, [llength $violating_pins] within [expr {100 * $eco_slew_margin}]% of their slew limit"
utl::info FLW 106 "capacitance and slew: [expr {[dict size $split_nets] - [llength $split_skipped]}] nets split by $split_count buffers"
if {[llength $split_skipped]} {
  utl::warn FLW 107 "capacitance and slew: nets left with critical loads only: [join $split_skipped {, }]"
}
report_step "violating nets split"

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# Setup is mended by sizing alone, hold by buffers of the approved cells
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_setup_passes -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
report_step "setup repaired"

# ----------------------------------------------------------------------------
# Endpoints that the sizing leaves short
# ----------------------------------------------------------------------------

# On the release run of 0c3b730 at 6.25 ns the sizing above left 12
# endpoints short, by 0.097 ns at worst, for two causes that sizing cannot
# reach:
# - A weak gate drives a long wire. On the key-store read request
#   (u_interp.key_req_slot to u_key_store.key_ar_valid) an sg13g2_nand2_2,
#   the largest NAND2 of the kit, drove 194.5 fF at a slew of 0.95 ns, and
#   that stage and the next took 1.19 ns. The split above leaves it, since
#   the net is far within its capacitance limit. Every driver on the worst
#   path of a short endpoint whose slew at slow is over weak_slew has its
#   net split by a strong buffer beside the driver, which then drives the
#   whole wire. Halfway to the loads, as above, served while the wire ran
#   straight; on the routed layout of 8d7ac95 an sg13g2_nand2_2 drove
#   0.163 pF to loads 175 um away through a wire round an SRAM, the
#   legalizer put the halfway buffer beside the loads, and the gate still
#   drove the detour at 0.663 ns of slew. A driver whose only load is such
#   a buffer is not split again: the second pass of that run split it once
#   more and took its endpoints from -0.031 to -0.259 ns.
# - The capture clock is early. The interpreter's command register is
#   captured 0.31 ns before the program counter that launches its worst path
#   is clocked, while the latest register of core_clk is later than both. A
#   register that is still short gets pad buffers ahead of its clock pin, as
#   many as make up its shortfall, bounded so that it stays a guard before
#   the latest register (the spread does not grow), that every path that it
#   launches keeps the setup margin, and that every path into it keeps the
#   hold margin at every corner in both modes. Each pad is counted at its
#   delay at slow, which is the largest. A clock gate's pads move every
#   register below it, and are bounded by all of them.
# Sizing then runs again on the changed paths.
set weak_slew      0.5
set capture_guard  0.03

proc read_hold_slacks {path} {
  set slacks [dict create]
  set handle [open $path]
  foreach line [split [string trim [read $handle]] \n] {
    if {[llength $line] != 2} {
      error "unparsed line in $path: $line"
    }
    dict set slacks {*}$line
  }
  close $handle
  return $slacks
}
set shift_hold [read_hold_slacks $build/reports/${eco_name}_routed_shift_hold.txt]

# Endpoint, slack and the drivers of the worst path of each endpoint under
# the setup margin. The path ends are read before any other query, which
# would free them.
proc short_endpoints {} {
  set rows {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $::eco_setup_margin -sort_by_slack] {
    set drivers {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend drivers [get_full_name $pin]
      }
    }
    lappend rows [list [get_full_name [get_property $end endpoint]] [get_property $end slack] $drivers]
  }
  return $rows
}

set weak_nets 0
foreach row [short_endpoints] {
  lassign $row endpoint slack drivers
  foreach driver_name $drivers {
    set driver [get_pins -quiet $driver_name]
    if {$driver eq "" || [get_property $driver slew_max] <= $weak_slew} {
      continue
    }
    set net [get_nets -of_objects $driver]
    if {[dict exists $split_nets [get_full_name $net]]
        || [[[sta::sta_to_db_pin $driver] getNet] getSigType] eq "CLOCK"} {
      continue
    }
    dict set split_nets [get_full_name $net] 1
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [string match eco_split_* [get_full_name [get_cells -of_objects $loads]]]} {
      utl::info FLW 137 [format "weak driver %s at %.3f ns slew on the path to %s drives a split buffer alone, kept" \
        $driver_name [get_property $driver slew_max] $endpoint]
      continue
    }
    utl::info FLW 116 [format "weak driver %s at %.3f ns slew on the path to %s, %d loads split off" \
      $driver_name [get_property $driver slew_max] $endpoint [llength $loads]]
    split_off $net $driver $loads $split_strong_buffer driver
    incr weak_nets
  }
}

proc min_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set capture_pads 0
set capture_sites 0
set capture_done {}

# Setup slack of the paths that a register launches, and hold slack of the
# paths into it (functional mode now, shift mode at the input), without
# its clock pin
proc launch_slack {cell} {
  return [min_slack [get_pins -of_objects $cell -filter "direction == output"] slack_max]
}
proc hold_slack {cell} {
  set worst 1e9
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $input] eq "[get_full_name $cell]/CLK"} {
      continue
    }
    set worst [expr {min($worst, [min_slack $input slack_min])}]
    if {[dict exists $::shift_hold [get_full_name $input]]} {
      set worst [expr {min($worst, [dict get $::shift_hold [get_full_name $input]])}]
    }
  }
  return $worst
}

foreach row [short_endpoints] {
  lassign $row endpoint slack
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[dict exists $capture_done [get_full_name $cell]] || [[$inst getMaster] isBlock]} {
    continue
  }
  dict set capture_done [get_full_name $cell] 1
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  # The registers whose clock moves: the register itself, or every one
  # below a clock gate, whose own enable is held against its clock as well
  set gate [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
  if {$gate} {
    set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  } else {
    set sinks [list [list $clock_iterm register [pin_arrival $clock_iterm]]]
  }
  if {"macro" in [lmap sink $sinks {lindex $sink 1}]} {
    continue
  }
  set latest 0.0
  set launch 1e9
  set hold [expr {$gate ? [hold_slack $cell] : 1e9}]
  foreach sink $sinks {
    lassign $sink iterm kind arrival
    set register [get_cells -of_objects [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    set latest [expr {max($latest, $arrival)}]
    set launch [expr {min($launch, [launch_slack $register])}]
    set hold [expr {min($hold, [hold_slack $register])}]
  }
  set need   [expr {int(ceil(($eco_setup_margin - $slack) / $clock_pad_delay))}]
  set room   [expr {int(floor(($clock_latest - $capture_guard - $latest) / $clock_pad_delay))}]
  set spare  [expr {int(floor(($launch - $eco_setup_margin) / $clock_pad_delay))}]
  set margin [expr {int(floor(($hold - $eco_hold_margin) / $clock_pad_delay))}]
  set count  [expr {max(0, min($need, $room, $spare, $margin))}]
  utl::info FLW 117 [format "capture %s: slack %.3f ns, %d registers, latest %.3f ns, launch %.3f ns, hold %.3f ns: %d of %d pads" \
    $endpoint $slack [llength $sinks] $latest $launch $hold $count $need]
  if {$count > 0} {
    pad_ahead $clock_iterm $count
    incr capture_pads $count
    incr capture_sites
  }
}

# - The launch clock is late. On the release run of 8d7ac95 the clock gates
#   of the prefetch hold slots were short by 0.417 ns on their enables, which
#   the dispatch's entry request registers launch 1.1 ns after the gates are
#   clocked: a gated tree of 121 registers takes its gate's clock early, and
#   the trim lifts the request registers through three pads to the mean. The
#   paths into those registers had 2.7 ns of setup slack. Such a launch
#   register has its clock pin moved ahead of pads of its own chain, one
#   pad at a time, until the endpoint reaches the setup margin, and back by
#   one when a path into the register falls under the setup margin, a path
#   that it launches under the hold margin, or the net that it joins over
#   the fanout limit. The timer judges each step on the extracted
#   parasitics, in every corner of the functional mode. A scan input that
#   the register feeds is left to the hold repair below, whose buffers on
#   a scan path cost no functional path (on that run the request registers
#   fed the next scan flops with 0.13 to 0.22 ns of hold slack); the
#   functional hold checks hold those of the shift mode too. A register on a port
#   path keeps its arrival, since the port budgets count from the mean. A
#   moved register is marked, so that the trim of the second pass does not
#   lift it again.
set launch_moves 0
set launch_pads 0
set launch_done {}

proc launch_bounds {cell} {
  set setup 1e9
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $input] ne "[get_full_name $cell]/CLK"} {
      set setup [expr {min($setup, [min_slack $input slack_max])}]
    }
  }
  set hold 1e9
  foreach path [find_timing_paths -path_delay min -from $cell -group_path_count 100 -endpoint_path_count 1 \
                  -sort_by_slack] {
    if {![string match */SCD [get_full_name [get_property $path endpoint]]]} {
      set hold [expr {min($hold, [get_property $path slack])}]
      break
    }
  }
  return [list $setup $hold]
}

# Moves the launch register of the worst path into pin ahead of pads of its
# own clock chain; returns the number of pads passed, or -1 when the
# register cannot move (again)
proc advance_launch {pin} {
  set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  if {$path eq ""} {
    return -1
  }
  set start_pin [get_property $path startpoint]
  if {[get_property $start_pin is_port]} {
    return -1
  }
  set cell [get_cells -of_objects $start_pin]
  set launch_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$launch_pin eq "" || ![get_property $launch_pin is_register_clock]} {
    return -1
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $::launch_done [$inst getName]] || [[$inst getMaster] isBlock]} {
    return -1
  }
  dict set ::launch_done [$inst getName] 1
  set clock_iterm [sta::sta_to_db_pin $launch_pin]
  set chain {}
  set net [$clock_iterm getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^clock_(pad|trim)_} [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend chain $net
  }
  if {![llength $chain]} {
    return -1
  }
  if {[llength [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to $cell]]
      || [llength [find_timing_paths -path_delay max -from $cell -to [all_outputs]]]} {
    utl::info FLW 136 "launch [$inst getName]: on a port path, kept"
    return -1
  }
  set before [get_property $launch_pin arrival_max_rise]
  set slack [get_property $pin slack_max]
  set moved 0
  foreach target $chain {
    set loads 0
    foreach iterm [$target getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads + 1 > $::cts_cluster_size} {
      break
    }
    set previous [$clock_iterm getNet]
    $clock_iterm disconnect
    $clock_iterm connect $target
    lassign [launch_bounds $cell] setup hold
    if {$setup < $::eco_setup_margin || $hold < $::eco_hold_margin} {
      $clock_iterm disconnect
      $clock_iterm connect $previous
      break
    }
    incr moved
    if {[get_property $pin slack_max] >= $::eco_setup_margin} {
      break
    }
  }
  lassign [launch_bounds $cell] setup hold
  utl::info FLW 135 [format "launch %s for %s: %d of %d pads passed, clock %.3f to %.3f ns, endpoint %.3f to %.3f ns, inputs %.3f ns, launched hold %.3f ns" \
    [$inst getName] [get_full_name $pin] $moved [llength $chain] $before [get_property $launch_pin arrival_max_rise] \
    $slack [get_property $pin slack_max] $setup $hold]
  if {$moved} {
    odb::dbBoolProperty_create $inst launch_advance 1
    incr ::launch_moves
    incr ::launch_pads $moved
  }
  return $moved
}

# An endpoint launched from several registers takes them in turn, the
# worst path's first, while its slack stays short
set launch_rounds 12
foreach row [short_endpoints] {
  lassign $row endpoint
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    continue
  }
  for {set round 0} {$round < $launch_rounds} {incr round} {
    if {[get_property $pin slack_max] >= $eco_setup_margin || [advance_launch $pin] <= 0} {
      break
    }
  }
}
utl::info FLW 118 "short endpoints: $weak_nets weak drivers split, $capture_pads capture pads at $capture_sites clock pins, $launch_moves launch registers moved ahead of $launch_pads pads"

# A capture pad taken up lifts its registers less than counted above, which
# only eases the launch and hold bounds
repair_clock_slew capture
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_setup_passes -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
report_step "short endpoints repaired"
set hold_buffer_percent [expr {100.0 * $eco_max_instances / [llength [$block getInsts]]}]
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -max_buffer_percent $hold_buffer_percent
report_step "hold repaired"

# Cells that the repair left alone are locked, so that only new and resized
# cells move
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placement_before $name]
      || [lindex [dict get $placement_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_cells $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# A clock buffer taken a size up keeps its site, and the unchanged cells that
# its wider footprint now covers move instead. Left to the legalizer, the
# buffer itself went to the nearest free site: on the run of 3e191fa the
# buffer behind the status gate of window entry 11 moved away from its gate,
# which then drove the wire to it at 0.241 ns of slew at slow. Other new or
# resized cells under the footprint are legalized anyway and do not hold it
# back. A buffer whose site another kept buffer now covers stands just past
# that buffer instead, on the nearer side: on the clean run of 776fe2d two adjacent first
# buffers of interpreter beat gates were both taken up to sg13g2_buf_16, one
# was left to the legalizer, which put it 19 um from its gate, and the
# gate's wire grew from 2.0 to 8.5 fF (0.167 ns at slow against an estimate
# of 0.131 ns).
proc site_cover {inst} {
  set box [$inst getBBox]
  set covered {}
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] || [$other_box xMax] <= [$box xMin]
        || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
      continue
    }
    set status [$other getPlacementStatus]
    if {$status eq "PLACED"} {
      continue
    }
    if {$status ne "LOCKED" || [dict exists $::clock_kept_names [$other getName]]} {
      return [list blocked $other]
    }
    lappend covered $other
  }
  return [list free $covered]
}

set clock_kept {}
set clock_kept_names [dict create]
set clock_made_room 0
set clock_stepped 0
foreach name $changed_cells {
  if {![dict exists $placement_before $name]} {
    continue
  }
  set inst [$block findInst $name]
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  lassign [$inst getLocation] site_x site_y
  lassign [site_cover $inst] state found
  if {$state eq "blocked" && [dict exists $clock_kept_names [$found getName]]} {
    set blocker [$found getBBox]
    set width [expr {[[$inst getBBox] xMax] - [[$inst getBBox] xMin]}]
    set sides [list [$blocker xMax] [expr {[$blocker xMin] - $width}]]
    foreach x [lsort -command [list apply {{site a b} {
                 expr {abs($a - $site) < abs($b - $site) ? -1 : 1}}} $site_x] $sides] {
      $inst setLocation $x $site_y
      lassign [site_cover $inst] state found
      if {$state eq "free"} {
        incr clock_stepped
        break
      }
    }
  }
  if {$state ne "free"} {
    $inst setLocation $site_x $site_y
    continue
  }
  foreach other $found {
    $other setPlacementStatus PLACED
    set index [lsearch -exact $locked $other]
    set locked [lreplace $locked $index $index]
    incr clock_made_room
  }
  $inst setPlacementStatus LOCKED
  lappend clock_kept $inst
  dict set clock_kept_names $name 1
}
utl::info FLW 130 "[llength $clock_kept] resized clock buffers keep their sites, $clock_stepped of them just past a kept neighbour, $clock_made_room cells moved aside"
detailed_placement
foreach inst [concat $locked $clock_kept] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, removed, resized or moved lose their wires,
# and every other net keeps its detailed route
set placement_after [placement_snapshot]
set changed_nets {}
dict for {name pins} [connection_snapshot] {
  if {![dict exists $connection_before $name] || [dict get $connection_before $name] ne $pins} {
    dict set changed_nets $name 1
    continue
  }
  foreach pin $pins {
    set inst [file dirname $pin]
    if {[dict get $placement_before $inst] ne [dict get $placement_after $inst]} {
      dict set changed_nets $name 1
      break
    }
  }
}
foreach name $extraction_split {
  dict set changed_nets $name 1
}
set moved 0
dict for {name place} $placement_after {
  if {[dict exists $placement_before $name] && [dict get $placement_before $name] ne $place
      && [lindex $place 0] eq [lindex [dict get $placement_before $name] 0]} {
    incr moved
  }
}
set changed_count [expr {[llength $changed_cells] + $moved}]
set clock_nets 0
dict for {name _} $changed_nets {
  if {[[$block findNet $name] getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
utl::info FLW 95 [format "ECO changes %d cells (%d new or resized, %d moved) and %d nets, %d of them clock nets" \
  $changed_count [llength $changed_cells] $moved [dict size $changed_nets] $clock_nets]
report_step "placed"

if {$changed_count > $eco_max_instances} {
  keep_input "$changed_count changed cells, more than $eco_max_instances"
}
if {[dict size $changed_nets] > $eco_max_nets} {
  keep_input "[dict size $changed_nets] changed nets, more than $eco_max_nets"
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

dict for {name _} $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The resizer already takes the wires off the nets it changes, so the nets
# that have lost their wires in the stage are counted, not those destroyed here
set rerouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $wireless_before [$net getName]]} {
    lappend rerouted [$net getName]
  }
}
set handle [open $build/reports/${eco_name}_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle
utl::info FLW 102 "ECO reroutes [llength $rerouted] nets"

file delete $build/reports/${eco_name}_congestion.rpt
global_route -end_incremental -congestion_report_file $build/reports/${eco_name}_congestion.rpt
if {[file exists $build/reports/${eco_name}_congestion.rpt]} {
  keep_input "the global route of the changed nets overflows ($build/reports/${eco_name}_congestion.rpt)"
}
report_step "globally routed"

proc router_violations {} {
  set handle [open $::build/reports/${::eco_name}_drc.rpt]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

detailed_route {*}$route_arguments
set violations [router_violations]
report_step "detailed route, $violations violations"

# Only a changed net can break the antenna ratio, since every other net
# passed before the stage
source flow/antenna.tcl

# A database that has been through the stage before holds its diodes, named
# after the stage and the round, whose names a second pass must not reuse
# (dbInst_create returns NULL for a name in use). The first round of a pass
# that placed any diode placed ANTENNA_ROUTE_<label>_1_0.
# The kit's antenna deck reads a few tenths more than check_antennas on some
# gates: on the release run of 0c3b730 an sg13g2_buf_1 input that the check
# put at a cumulative 199.49 on Metal4 read 200.22 in the deck's strict
# variant. Every standard-cell gate within antenna_gate_slack of its
# cumulative limit gets a diode as well, as the SRAM inputs above do. The
# slack of 2.0 (1% of the limit) covers that 0.73 with room.
set antenna_gate_slack 2.0

# Appends the gates near their limit to the report in the check's own form
# and returns their number
proc report_near_antennas {report} {
  set scratch [file rootname $report]_verbose.rpt
  check_antennas -verbose -report_file $scratch
  set handle [open $scratch]
  set lines {}
  set count 0
  set net_name ""
  set gate ""
  set ratio ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
      set gate ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> gate master]} {
      set block_pin [[[ord::get_db] findMaster $master] isBlock]
      set reported 0
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
      set ratio ""
    } elseif {[regexp {^\s+Cumulative area ratio:\s+(\S+)} $line -> value] && $ratio eq ""} {
      set ratio $value
    } elseif {$gate ne "" && !$block_pin && !$reported
              && [regexp {^\s+Required ratio:\s+(\S+) \(Cumulative area\)} $line -> limit]} {
      if {$limit > 0 && $ratio >= $limit - $::antenna_gate_slack && $ratio < $limit} {
        lappend lines "Net: $net_name" "  Pin: $gate ($master)" "    Layer: $layer" \
          [format "      Cumulative area ratio: %.2f  Required ratio: %.2f less the slack of %.1f (VIOLATED)" \
            $ratio $limit $::antenna_gate_slack]
        set reported 1
        incr count
      }
    }
  }
  close $handle
  file delete $scratch
  set handle [open $report a]
  puts $handle [join $lines \n]
  close $handle
  return $count
}

# A gate that stays over the ratio after a round that gave it a diode is
# treated as an SRAM input is (flow/antenna.tcl): around the pin and its new
# diode the net keeps only the layers up to the violating one. On the clean
# run of abf73dd the first pass left net34696 at _36395_/A at 225.68 against
# 200 on Metal3 after each of its three rounds, each of which added a diode,
# and the pass was not kept.
proc violating_gates {report} {
  set gates [dict create]
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
      continue
    }
    if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer_name]} {
      continue
    }
    if {[string match *VIOLATED* $line] && ![dict exists $gates $pin_name]} {
      dict set gates $pin_name [list $net_name $layer_name]
    }
  }
  close $handle
  return $gates
}

proc hold_repeated_gate {net_name pin_name layer_name label} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {![regexp {^(\S+)/(\S+)$} $pin_name -> inst_name term_name] || $net eq "NULL"
      || [set inst [$block findInst $inst_name]] eq "NULL"
      || [set iterm [$inst findITerm $term_name]] eq "NULL"} {
    return 0
  }
  lassign [$iterm getAvgXY] _ pin_x pin_y
  set diode ""
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[string match ANTENNA_ROUTE_${label}_* [$inst getName]]} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$diode eq "" || $distance < [lindex $diode 0]} {
        set diode [list $distance $x $y]
      }
    }
  }
  if {$diode eq ""} {
    return 0
  }
  lassign $diode _ x y
  set margin [ord::microns_to_dbu $::antenna_macro_margin]
  set window [gcell_window $block [list [expr {min($x, $pin_x) - $margin}] [expr {min($y, $pin_y)}] \
    [expr {max($x, $pin_x) + $margin}] [expr {max($y, $pin_y) + 1}]]]
  keep_guides_below $net $layer_name $window
  return 1
}

set antenna_label eco
for {set pass 2} {[$block findInst ANTENNA_ROUTE_${antenna_label}_1_0] ne "NULL"} {incr pass} {
  set antenna_label eco$pass
}
set antenna_seen [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set report $build/reports/${eco_name}_antennas_round$round.rpt
  set found [check_antennas -report_file $report]
  incr found [report_macro_antennas $report]
  set near [report_near_antennas $report]
  utl::info FLW 119 "antenna round $round: $found nets over the limit, $near gates within $antenna_gate_slack of it"
  set gates [violating_gates $report]
  if {($found <= $input_antenna_nets && $near == 0) || ![place_antenna_diodes $report ${antenna_label}_$round]} {
    break
  }
  dict for {pin_name record} $gates {
    lassign $record net_name layer_name
    if {[dict exists $antenna_seen $pin_name]
        && [hold_repeated_gate $net_name $pin_name $layer_name ${antenna_label}_$round]} {
      utl::info FLW 139 "antenna round $round: $pin_name on $net_name is over the ratio again, its net is held below $layer_name around the pin and its diode"
    }
    dict set antenna_seen $pin_name 1
  }
  detailed_route {*}$route_arguments
  set violations [router_violations]
  report_step "antenna round $round, $violations violations"
}
set antenna_nets [check_antennas -report_file $build/reports/${eco_name}_antennas.rpt]
incr antenna_nets [report_macro_antennas $build/reports/${eco_name}_antennas.rpt]
set near [report_near_antennas $build/reports/${eco_name}_antennas.rpt]
if {$near > 0} {
  utl::warn FLW 120 "$near gates stay within $antenna_gate_slack of their antenna limit after the ECO route"
}
utl::info FLW 103 "ECO route: $violations router violations, $antenna_nets antenna nets"
if {$violations > 0 || $antenna_nets > $input_antenna_nets} {
  keep_input "$violations router violations and $antenna_nets antenna nets after the ECO route"
}
if {![design_is_routed]} {
  keep_input "the design has unrouted nets after the ECO"
}

# The placer keeps the rows as it read them for the placement above, and
# would lay fillers over the antenna diodes placed since. A second placement
# reads them again and moves no legal cell.
set placement_routed [placement_snapshot]
detailed_placement
if {[placement_snapshot] ne $placement_routed} {
  keep_input "the placement ahead of the fillers moved routed cells"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $build/${eco_name}_candidate.odb
report_step "routed and written"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract $build/${eco_name}_candidate.odb $eco_name
set still_split [split_extraction_nets $build/${eco_name}_typ.spef]
if {[llength $still_split]} {
  utl::warn FLW 133 "extraction still leaves pins apart on [llength $still_split] nets: [join $still_split {, }]"
}
set after [mode_timing $build/${eco_name}_candidate.odb $eco_name]
report_figures routed $before
report_figures $eco_name $after
report_step "result extracted and timed"

# The result is kept only when no figure is worse than the input's and at
# least one is better
lassign [compare_figures $before $after] worse better
if {[llength $worse]} {
  keep_input "worse than the input in [join $worse {, }]"
}
if {![llength $better]} {
  keep_input "no figure better than the input's"
}
file rename -force $build/${eco_name}_candidate.odb $eco_output
utl::info FLW 104 "ECO kept, better in [join $better {, }]"
report_step "done"
