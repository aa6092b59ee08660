# ============================================================================
# eco_credit.tcl  Saturating credit counters on the signed-off database
# ============================================================================

source flow/load.tcl

set start_database $::env(ECO_START)
set start_time [clock seconds]
proc report_step {step} {
  utl::info FLW 140 [format "%-34s at %5d s" $step [expr {[clock seconds] - $::start_time}]]
}

proc stop {message} {
  utl::error FLW 141 "credit ECO stopped: $message"
}

# The outputs of an earlier run go first. A link left in their place is
# removed rather than written through, so the start database is never touched.
if {[file normalize $start_database] eq [file normalize $build/final.odb]} {
  stop "the start database $start_database is the output $build/final.odb"
}
file mkdir $build/reports $build/logs
foreach name {final.odb final.def final.v credit_candidate.odb reports/eco_credit.txt} {
  file delete $build/$name
}

# ----------------------------------------------------------------------------
# Extraction and timing in both modes
# ----------------------------------------------------------------------------

# As in the post-route repair, each database is extracted and timed in
# sessions of its own, one for each mode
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

extract $start_database credit_start
set before [mode_timing $start_database credit_start]
report_step "start extracted and timed"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_physical_libraries
read_db $start_database
source flow/antenna.tcl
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
  read_spef -corner $corner $build/credit_start_$corner.spef
}
read_constraints constraints/jrp_func.sdc

# Layer settings of the route stage, for the global route of the changed nets
source $platform/setRC.tcl
set_layer_rc -layer Metal5 -capacitance 1.84e-4
set_global_routing_layer_adjustment Metal2 $route_adjust_metal2
set_global_routing_layer_adjustment Metal3 $route_adjust_metal3
set_global_routing_layer_adjustment Metal4 $route_adjust_upper
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Snapshots of the start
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
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    dict set snapshot [$net getName] [lsort $pins]
  }
  return $snapshot
}

# A checksum of each net's encoded wire
proc wire_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set data {}
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set snapshot [$net getName] [zlib crc32 $data]
  }
  return $snapshot
}

set placement_before  [placement_snapshot]
set connection_before [connection_snapshot]
set wires_before      [wire_snapshot]
set input_antenna_nets [check_antennas -report_file $build/reports/credit_input_antennas.rpt]
report_step "start read"

# ----------------------------------------------------------------------------
# Counter structure
# ----------------------------------------------------------------------------

proc is_register {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc signal_inputs {inst} {
  return [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set iterm
  }]
}

proc output_net {inst} {
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    $iterm getNet
  }]
  if {[llength $outputs] != 1} {
    stop "[$inst getName] ([[$inst getMaster] getName]) has [llength $outputs] driven outputs, not one"
  }
  return [lindex $outputs 0]
}

set pulse_registers {}
set count_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_dispatch\.credit_pulse_q\\\[([0-9]+)\\\]$} [$inst getName] -> index]} {
    dict set pulse_registers $index $inst
  } elseif {[regexp {^u_dispatch\.credit_q\\\[([0-9]+)\\\]$} [$inst getName] -> index]} {
    dict set count_registers $inst $index
  }
}
if {[dict size $pulse_registers] != 8 || [dict size $count_registers] != 32} {
  stop "found [dict size $pulse_registers] credit_pulse_q and [dict size $count_registers] credit_q registers, not 8 and 32"
}
foreach inst [concat [dict values $pulse_registers] [dict keys $count_registers]] {
  if {![is_register $inst]} {
    stop "[$inst getName] is a [[$inst getMaster] getName], not a flip-flop"
  }
}

# The counter bits of an engine are the credit_q registers whose D input
# the adder drives. Every gate that the adder reaches must lead to them.
proc counter_bits {engine adder_pins} {
  set queue [lmap iterm $adder_pins {$iterm getInst}]
  set seen {}
  set bits {}
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[dict size $seen] > 60} {
      stop "the adder of engine $engine reaches more than 60 gates"
    }
    set net [output_net $inst]
    if {[llength [$net getBTerms]]} {
      stop "the adder of engine $engine reaches the port [[lindex [$net getBTerms] 0] getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $load]} {
        if {$pin ne "D" || ![dict exists $::count_registers $load]} {
          stop "the adder of engine $engine reaches [$load getName]/$pin, which is no credit_q D input"
        }
        dict set bits [dict get $::count_registers $load] $load
      } elseif {[[$load getMaster] isBlock]} {
        stop "the adder of engine $engine reaches the macro [$load getName]"
      } else {
        lappend queue $load
      }
    }
  }
  set indices [lsort -integer [dict keys $bits]]
  set first [lindex $indices 0]
  if {[llength $indices] != 4 || $first % 4 != 0 || [lindex $indices end] != $first + 3} {
    stop "the adder of engine $engine feeds credit_q bits {$indices}, not one aligned group of four"
  }
  return [lmap index $indices {dict get $bits $index}]
}

# A net's value from the Liberty functions of the gates that drive it, where
# values gives those of the register outputs and other nets the cone ends on
proc net_value {net values} {
  set name [$net getName]
  if {[dict exists $values $name]} {
    return [dict get $values $name]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_register [$driver getInst]] || [[[$driver getInst] getMaster] isBlock]} {
    stop "a counter cone reaches $name, which is none of the counter's own inputs"
  }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  set function [[lindex [get_lib_pins */$cell/[[$driver getMTerm] getName]] 0] function]
  set pins {}
  foreach iterm [signal_inputs $inst] {
    lappend pins [[$iterm getMTerm] getName] [net_value [$iterm getNet] $values]
  }
  # Longer pin names first, so that A_N is not read as A
  set mapping {* && + ||}
  foreach {pin value} [lsort -stride 2 -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} $pins] {
    lappend mapping $pin $value
  }
  return [expr [string map $mapping $function]]
}

# Returns taken or not_taken, checked over every dispatch and engine value
proc term_polarity {engine net} {
  set polarity ""
  foreach dispatched {0 1} {
    for {set selected 0} {$selected < 8} {incr selected} {
      set values [dict create count_dispatched $dispatched]
      for {set bit 0} {$bit < 3} {incr bit} {
        dict set values "count_engine\\\[$bit\\\]" [expr {($selected >> $bit) & 1}]
      }
      set taken [expr {$dispatched && $selected == $engine}]
      set seen [expr {[net_value $net $values] == $taken ? "taken" : "not_taken"}]
      if {$polarity ne "" && $seen ne $polarity} {
        stop "[$net getName] beside the pulse of engine $engine is neither taken nor its inverse"
      }
      set polarity $seen
    }
  }
  return $polarity
}

# Every input of a counter's cone, low but for the values given
proc counter_inputs {engine record given} {
  dict with record {}
  set values [dict create count_dispatched 0 [$pulse getName] 0]
  for {set bit 0} {$bit < 3} {incr bit} {
    dict set values "count_engine\\\[$bit\\\]" [expr {($engine >> $bit) & 1}]
  }
  for {set index 0} {$index < 8} {incr index} {
    dict set values "credit_load\\\[$index\\\]" 0
  }
  for {set index 0} {$index < 32} {incr index} {
    dict set values "credit_init\\\[$index\\\]" 0
  }
  foreach bit $bits {
    dict set values [[[$bit findITerm Q] getNet] getName] 0
  }
  return [dict merge $values $given]
}

proc next_state {bits values} {
  return [lmap bit $bits {net_value [[$bit findITerm D] getNet] $values}]
}

# The flops as a CREDIT write leaves them: a write of zero shows the flops
# that hold their bit inverted, and a write of each single bit its flop.
# Returns each flop's weight and inversion.
proc counter_encoding {engine record} {
  set load [dict create "credit_load\\\[$engine\\\]" 1]
  set bits [dict get $record bits]
  set zero [next_state $bits [counter_inputs $engine $record $load]]
  set weights [lrepeat 4 ""]
  for {set weight 0} {$weight < 4} {incr weight} {
    set init [dict create "credit_init\\\[[expr {4 * $engine + $weight}]\\\]" 1]
    set one [next_state $bits [counter_inputs $engine $record [dict merge $load $init]]]
    set changed [lmap before $zero after $one index {0 1 2 3} {
      if {$before eq $after} {
        continue
      }
      set index
    }]
    if {[llength $changed] != 1 || [lindex $weights [lindex $changed 0]] ne ""} {
      stop "a CREDIT write of bit $weight of engine $engine does not set one counter flop"
    }
    lset weights [lindex $changed 0] $weight
  }
  return [lmap weight $weights inverted $zero {list $weight $inverted}]
}

# Steps the counter through every count, with and without a pulse, and with
# no header or one taken for this engine or the next, and compares the flops'
# next state with the count that the RTL gives
proc check_counter {engine record saturating} {
  dict with record {}
  set cases {}
  foreach pulse_value {0 1} {
    foreach dispatched {0 1} {
      foreach selected [list $engine [expr {($engine + 1) % 8}]] {
        lappend cases $pulse_value $dispatched $selected
      }
    }
  }
  foreach {pulse_value dispatched selected} $cases {
    set taken_value [expr {$dispatched && $selected == $engine}]
    for {set count 0} {$count < 16} {incr count} {
      set given [dict create [$pulse getName] $pulse_value count_dispatched $dispatched]
      for {set bit 0} {$bit < 3} {incr bit} {
        dict set given "count_engine\\\[$bit\\\]" [expr {($selected >> $bit) & 1}]
      }
      foreach bit $bits flop $encoding {
        lassign $flop weight inverted
        dict set given [[[$bit findITerm Q] getNet] getName] [expr {(($count >> $weight) & 1) ^ $inverted}]
      }
      set kept [expr {$pulse_value && !($saturating && $count == 15 && !$taken_value)}]
      set expected [expr {($count + $kept - $taken_value) & 15}]
      set next 0
      foreach value [next_state $bits [counter_inputs $engine $record $given]] flop $encoding {
        lassign $flop weight inverted
        set next [expr {$next | (($value ^ $inverted) << $weight)}]
      }
      if {$next != $expected} {
        stop "engine $engine goes from $count to $next with pulse $pulse_value and taken $taken_value, not to $expected"
      }
    }
  }
}

# For each engine: the pulse net, the adder pins that read it, the counter
# bits and the taken term. An inverter on the pulse counts as part of the
# adder, and the gates behind it give the term.
set engines {}
for {set engine 0} {$engine < 8} {incr engine} {
  set register [dict get $pulse_registers $engine]
  set pulse [[$register findITerm Q] getNet]
  set adder_pins {}
  set scan_pins {}
  foreach iterm [$pulse getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![is_register [$iterm getInst]]} {
      lappend adder_pins $iterm
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan_pins $iterm
    } else {
      stop "the pulse of engine $engine reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $adder_pins] || [llength $scan_pins] > 1 || [llength [$pulse getBTerms]]} {
    stop "the pulse of engine $engine has [llength $adder_pins] adder loads, [llength $scan_pins] scan loads and [llength [$pulse getBTerms]] ports"
  }
  set bits [counter_bits $engine $adder_pins]

  set pulse_side [list [$pulse getName]]
  set readers {}
  foreach iterm $adder_pins {
    set inst [$iterm getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set inverted [output_net $inst]
      lappend pulse_side [$inverted getName]
      foreach load [$inverted getITerms] {
        if {[$load isInputSignal]} {
          lappend readers [$load getInst]
        }
      }
    } else {
      lappend readers $inst
    }
  }
  set terms {}
  foreach inst $readers {
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 2} {
      stop "[$inst getName] reads the pulse of engine $engine among [llength $inputs] inputs, not two"
    }
    foreach iterm $inputs {
      if {[[$iterm getNet] getName] ni $pulse_side} {
        dict set terms [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  if {[dict size $terms] != 1} {
    stop "the adder of engine $engine reads {[dict keys $terms]} beside the pulse, not one term"
  }
  set term [lindex [dict values $terms] 0]
  set polarity [term_polarity $engine $term]

  set record [list pulse $pulse adder_pins $adder_pins scan_pins $scan_pins bits $bits \
    term $term polarity $polarity]
  set encoding [counter_encoding $engine $record]
  dict set record encoding $encoding
  check_counter $engine $record 0
  dict set engines $engine $record
  utl::info FLW 142 [format "engine %d: pulse %s, adder %s, bits %s, %s %s" $engine [$pulse getName] \
    [join [lmap iterm $adder_pins {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] ,] \
    [join [lmap inst $bits flop $encoding {string cat [$inst getName] " weight [lindex $flop 0]" \
      [expr {[lindex $flop 1] ? " inverted" : ""}]}] ,] $polarity [$term getName]]
}
report_step "counters found"

# ----------------------------------------------------------------------------
# Gate change
# ----------------------------------------------------------------------------

# The patched counter takes pulse && !(full && !taken), with full the AND of
# its four bits. The count resets to 4 on flops that reset to 0, so one flop
# holds its bit inverted (z below) and full is b0 & b1 & b3 & !z for the
# other three bits b. The pulse is dropped when
#   b0 & b1 & b3 & (!z & !taken)
# which is an and4 of the three bits and a nor2 of z and taken (a nor2b of
# z and the adder's not-taken term where the adder reads that). A nor2b
# then passes the pulse unless it is dropped, and the adder's pins move from
# the pulse to its output. The scan input of the next flop in the chain
# stays on the pulse register's output.
set cells {
  partial_taken     sg13g2_nor2_1
  partial_not_taken sg13g2_nor2b_1
  drop              sg13g2_and4_1
  pulse             sg13g2_nor2b_1
  copy              sg13g2_buf_1
}

# Eight loads is the Liberty fanout limit, and some counter bits drive eight
# already. Such a bit feeds the new gate through a buffer that also takes
# over its scan load, the next flop's SCD, whose shift path has time to
# spare. Antenna diodes are not counted, as the sign-off does not count them.
set fanout_limit 8

proc fanout {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# The net that a new gate reads a counter flop's output from
proc bit_source {bit} {
  set output [[$bit findITerm Q] getNet]
  if {[fanout $output] < $::fanout_limit} {
    return $output
  }
  set scan [lmap iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      continue
    }
    set iterm
  }]
  if {[llength $scan] != 1} {
    stop "[$bit getName] drives $::fanout_limit loads and no single scan input to share a buffer with"
  }
  set index [dict get $::count_registers $bit]
  set copy [add_net credit_bit_$index]
  set buffer [add_cell [dict get $::cells copy] credit_bit_buffer_$index [centre [list $bit]]]
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $copy
  [lindex $scan 0] disconnect
  [lindex $scan 0] connect $copy
  lappend ::new_cells $buffer
  return $copy
}

set approved_handle [open $build/approved/approved.txt]
set approved [lmap line [split [read $approved_handle] \n] {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  string trim $line
}]
close $approved_handle
foreach master [dict values $cells] {
  if {$master ni $approved} {
    stop "$master is not on the approved list"
  }
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    stop "the net name $name is taken"
  }
  return $net
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc add_cell {master name location} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    stop "the cell name $name is taken"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

global_route -start_incremental

set new_cells {}
dict for {engine record} $engines {
  dict with record {}
  set inverted [lmap bit $bits flop $encoding {
    if {![lindex $flop 1]} {
      continue
    }
    set bit
  }]
  if {[llength $inverted] != 1} {
    stop "engine $engine holds [llength $inverted] counter bits inverted, not one"
  }
  set plain [lmap bit $bits {
    if {$bit in $inverted} {
      continue
    }
    set bit
  }]
  set register_centre [centre $bits]

  # Verilog keeps cells and nets in one name space
  set partial [add_net credit_partial_$engine]
  set drop    [add_net credit_drop_$engine]
  set kept    [add_net credit_pulse_$engine]

  set gate [add_cell [dict get $cells partial_$polarity] credit_partial_gate_$engine $register_centre]
  [$gate findITerm A] connect [bit_source [lindex $inverted 0]]
  [$gate findITerm [expr {$polarity eq "taken" ? "B" : "B_N"}]] connect $term
  [$gate findITerm Y] connect $partial
  lappend new_cells $gate

  set gate [add_cell [dict get $cells drop] credit_drop_gate_$engine $register_centre]
  foreach pin {A B C} bit $plain {
    [$gate findITerm $pin] connect [bit_source $bit]
  }
  [$gate findITerm D] connect $partial
  [$gate findITerm X] connect $drop
  lappend new_cells $gate

  set gate [add_cell [dict get $cells pulse] credit_pulse_gate_$engine \
    [centre [lmap iterm $adder_pins {$iterm getInst}]]]
  [$gate findITerm A] connect $drop
  [$gate findITerm B_N] connect $pulse
  [$gate findITerm Y] connect $kept
  lappend new_cells $gate

  foreach iterm $adder_pins {
    $iterm disconnect
    $iterm connect $kept
  }
  check_counter $engine $record 1
}
global_connect
report_step "gates changed"

# ----------------------------------------------------------------------------
# Repair of the changed paths
# ----------------------------------------------------------------------------

# Every start cell and unchanged net is held, so that sizing and hold buffers
# (approved cells only) can act on the new cells and changed nets alone. The
# changed nets lose their extracted parasitics here and are timed on the
# Liberty wire-load model until the result is extracted.
#
# Setup is repaired to zero slack, not to a margin, because the start has
# only 0.020 ns at slow on a path that the change does not touch
# (u_desc_cache.lookup_hit), which the held cells would leave unrepaired.
set setup_margin_eco  0.0
set hold_margin_eco   0.02
set hold_buffer_limit 16

set changed_nets {}
dict for {name pins} [connection_snapshot] {
  if {![dict exists $connection_before $name] || [dict get $connection_before $name] ne $pins} {
    dict set changed_nets $name 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && $inst ni $new_cells} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $changed_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

repair_timing -setup -setup_margin $setup_margin_eco -max_passes 20 -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
repair_timing -hold -setup_margin $setup_margin_eco -hold_margin $hold_margin_eco \
  -max_buffer_percent [expr {100.0 * $hold_buffer_limit / [llength [$block getInsts]]}]
foreach object $held {
  $object setDoNotTouch 0
}
dict for {name pins} [connection_snapshot] {
  if {(![dict exists $connection_before $name] || [dict get $connection_before $name] ne $pins)
      && [fanout [$block findNet $name]] > $fanout_limit} {
    stop "$name drives [fanout [$block findNet $name]] loads after the repair, more than $fanout_limit"
  }
}
report_step "changed paths repaired"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Every site is filled, so the fillers in a window round each new cell are
# taken out and the placer, with every start cell locked, puts the new cells
# in those sites. The fillers that no new cell covers go back after routing
# under their own names.
set filler_window [list [expr {12 * $dbu}] [expr {4 * $dbu}]]

set added [lmap inst [$block getInsts] {
  if {[dict exists $placement_before [$inst getName]]} {
    continue
  }
  set inst
}]
set windows [lmap inst $added {
  lassign [centre [list $inst]] x y
  lassign $filler_window half_width half_height
  list [expr {$x - $half_width}] [expr {$y - $half_height}] [expr {$x + $half_width}] [expr {$y + $half_height}]
}]

proc overlaps {box rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set removed_fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach window $windows {
    if {[overlaps $box $window]} {
      lappend removed_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      break
    }
  }
}
foreach filler $removed_fillers {
  odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  utl::info FLW 143 [format "%-18s %-16s at %8.2f %7.2f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
}
report_step "placed"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set changed_nets {}
dict for {name pins} [connection_snapshot] {
  if {![dict exists $connection_before $name] || [dict get $connection_before $name] ne $pins} {
    dict set changed_nets $name 1
  }
}
dict for {name _} $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 144 "[dict size $changed_nets] changed nets lose their wires"

file delete $build/reports/credit_congestion.rpt
global_route -end_incremental -congestion_report_file $build/reports/credit_congestion.rpt
if {[file exists $build/reports/credit_congestion.rpt]} {
  stop "the global route of the changed nets overflows ($build/reports/credit_congestion.rpt)"
}
report_step "globally routed"

set route_arguments [list -output_drc $build/reports/credit_drc.rpt -droute_end_iter 30 -verbose 1]
proc router_violations {} {
  set handle [open $::build/reports/credit_drc.rpt]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

detailed_route {*}$route_arguments
set violations [router_violations]
report_step "detailed route, $violations violations"

for {set round 1} {$round <= 3} {incr round} {
  set report $build/reports/credit_antennas_round$round.rpt
  if {[check_antennas -report_file $report] <= $input_antenna_nets
      || ![place_antenna_diodes $report credit_$round]} {
    break
  }
  detailed_route {*}$route_arguments
  set violations [router_violations]
  report_step "antenna round $round, $violations violations"
}
set antenna_nets [check_antennas -report_file $build/reports/credit_antennas.rpt]
if {$violations > 0 || $antenna_nets > $input_antenna_nets} {
  stop "$violations router violations and $antenna_nets antenna nets ($input_antenna_nets at the start)"
}
if {![design_is_routed]} {
  stop "the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Antenna diodes may have taken sites since the placement, so each removed
# filler is checked against every cell that the start lacked
set added [lmap inst [$block getInsts] {
  if {[dict exists $placement_before [$inst getName]]} {
    continue
  }
  set inst
}]
foreach filler $removed_fillers {
  lassign $filler name master x y orient
  set width [[[ord::get_db] findMaster $master] getWidth]
  set height [[[ord::get_db] findMaster $master] getHeight]
  set blocked 0
  foreach inst $added {
    if {[overlaps [$inst getBBox] [list $x $y [expr {$x + $width}] [expr {$y + $height}]]]} {
      set blocked 1
      break
    }
  }
  if {$blocked} {
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The placer reads the rows again before the fill, and must move nothing
set placement_routed [placement_snapshot]
detailed_placement
if {[placement_snapshot] ne $placement_routed} {
  stop "the placement ahead of the fill moved routed cells"
}
filler_placement -prefix CREDIT_FILL_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/credit_$net.rpt
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  stop "[llength $floating] supply pins are unconnected, first [lindex $floating 0]"
}
write_db $build/credit_candidate.odb
report_step "routed, filled and written"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Fill is counted apart, as the sign-off leaves it out of its figures
set placement_after [placement_snapshot]
set cells_added   {}
set fill_added    {}
dict for {name place} $placement_after {
  if {![dict exists $placement_before $name]} {
    lappend [expr {[string match sg13g2_fill_* [lindex $place 0]] ? "fill_added" : "cells_added"}] $name
  }
}
set cells_removed {}
set fill_removed  {}
dict for {name place} $placement_before {
  if {![dict exists $placement_after $name]} {
    lappend [expr {[string match sg13g2_fill_* [lindex $place 0]] ? "fill_removed" : "cells_removed"}] $name
  }
}
set cells_moved {}
set cells_resized {}
dict for {name place} $placement_before {
  if {![dict exists $placement_after $name]} {
    continue
  }
  set now [dict get $placement_after $name]
  if {[lrange $now 1 end] ne [lrange $place 1 end]} {
    lappend cells_moved $name
  }
  if {[lindex $now 0] ne [lindex $place 0]} {
    lappend cells_resized $name
  }
}
set nets_rerouted {}
dict for {name wire} [wire_snapshot] {
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $wire} {
    lappend nets_rerouted $name
  }
}
if {[llength $cells_moved]} {
  stop "[llength $cells_moved] start cells moved, first [lindex $cells_moved 0]"
}
set added_kinds {}
foreach name $cells_added {
  dict incr added_kinds [expr {[string match ANTENNA_* $name] ? "diodes" : [string match credit_* $name] ? "credit" : "repair"}]
}
utl::info FLW 145 "cells added [llength $cells_added] ($added_kinds), removed [llength $cells_removed], moved [llength $cells_moved], resized [llength $cells_resized], nets rerouted [llength $nets_rerouted], fillers [llength $fill_removed] replaced by [llength $fill_added]"

# ----------------------------------------------------------------------------
# Result timing
# ----------------------------------------------------------------------------

extract $build/credit_candidate.odb credit_eco
set after [mode_timing $build/credit_candidate.odb credit_eco]
report_step "result extracted and timed"

# A figure that was met and is now missed, or that was missed and is now
# worse, is broken by the change
set broken {}
dict for {mode corners} $before {
  dict for {corner record} $corners {
    foreach key {setup_wns setup_tns hold_wns hold_tns} {
      set old [expr {min([dict get $record $key], 0.0)}]
      set new [dict get $after $mode $corner $key]
      if {$new < $old - 1e-4} {
        lappend broken "$mode/$corner/$key $new"
      }
    }
    foreach key {slew cap} {
      if {[dict get $after $mode $corner $key] > [dict get $record $key]} {
        lappend broken "$mode/$corner/$key [dict get $after $mode $corner $key]"
      }
    }
  }
}

set handle [open $build/reports/eco_credit.txt w]
puts $handle "Credit-counter ECO on [file normalize $start_database]\n"
dict for {engine record} $engines {
  dict with record {}
  set flops [lmap inst $bits flop $encoding {
    string cat [dict get $count_registers $inst] ":" [lindex $flop 0] [expr {[lindex $flop 1] ? "~" : ""}]
  }]
  puts $handle [format "engine %d  pulse %-36s bits:weights %-17s %-9s %-8s adder %s" $engine [$pulse getName] \
    [join $flops ,] $polarity [$term getName] \
    [join [lmap iterm $adder_pins {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] ,]]
}
puts $handle ""
puts $handle [format "%-14s %6d  %s" "cells added" [llength $cells_added] $added_kinds]
puts $handle [format "%-14s %6d  %s" "cells removed" [llength $cells_removed] [join $cells_removed " "]]
puts $handle [format "%-14s %6d" "cells moved" [llength $cells_moved]]
puts $handle [format "%-14s %6d  %s" "cells resized" [llength $cells_resized] [join $cells_resized " "]]
puts $handle [format "%-14s %6d" "nets rerouted" [llength $nets_rerouted]]
puts $handle [format "%-14s %6d  replaced by %d: %s" "fillers" [llength $fill_removed] [llength $fill_added] \
  [join [lsort $fill_removed] " "]]
puts $handle ""
puts $handle [string trimright [format "%-5s %-6s  %-21s  %-21s  %-21s  %-21s" "" "" "setup WNS (ns)" \
  "setup TNS (ns)" "hold WNS (ns)" "hold TNS (ns)"]]
puts $handle [format "%-5s %-6s%s" mode corner [string repeat [format "  %10s %10s" before after] 4]]
dict for {mode corners} $before {
  dict for {corner record} $corners {
    set line [format "%-5s %-6s" $mode $corner]
    foreach key {setup_wns setup_tns hold_wns hold_tns} {
      append line [format "  %10.4f %10.4f" [dict get $record $key] [dict get $after $mode $corner $key]]
    }
    puts $handle $line
  }
}
puts $handle "\nnets rerouted: [join [lsort $nets_rerouted] { }]"
close $handle
puts [exec cat $build/reports/eco_credit.txt]

if {[llength $broken]} {
  stop "the change breaks [join $broken {, }] (result kept as credit_candidate.odb)"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# The database goes last, so that its presence means every output is written
write_def $build/final.def
write_verilog $build/final.v
file rename -force $build/credit_candidate.odb $build/final.odb
report_step "done"
