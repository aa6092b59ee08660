# ============================================================================
# clock_tree.tcl  Clock tree pins, slews and arrivals for one scene
# ============================================================================

# Run by clock_tree.py once for each mode and corner, with its inputs in
# CLOCK_TREE_* variables of the environment.

set odb      $::env(CLOCK_TREE_ODB)
set sdc      $::env(CLOCK_TREE_SDC)
set liberty  $::env(CLOCK_TREE_LIBERTY)
set spef     $::env(CLOCK_TREE_SPEF)
set out      $::env(CLOCK_TREE_OUT)

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

read_db $odb
foreach file $liberty {
  read_liberty $file
}

# The SPEF is the scene's own corner, written by flow/extract.tcl
if {![file exists $spef]} {
  error "no SPEF $spef"
}
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The clock-path slew limits are recorded as the SDC sets them, since the
# timer gives no query for a limit on a clock
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -glob $args -*]
    set limit [lindex $words 0]
    foreach clock [get_clocks [lindex $words 1]] {
      lappend ::clock_path_limits [get_full_name $clock] $limit
    }
  }
  sdc_set_max_transition {*}$args
}

set ::clock_tree_built 1
foreach file $sdc {
  read_sdc $file
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# A pin belongs to the tree when the clock reaches it as a clock. The walk
# goes on through every cell whose output still carries the clock (buffers,
# inverters, clock gates and muxes) and stops at register and macro clock pins.
proc carries {pin clock} {
  foreach arriving [get_property $pin clocks] {
    if {[get_full_name $arriving] eq $clock} {
      return 1
    }
  }
  return 0
}

# The timer gives no net of a top port, so the database names it
proc source_net {source} {
  set name [get_full_name $source]
  if {[llength [get_ports -quiet $name]]} {
    return [get_nets [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
  }
  return [get_nets -of_objects $source]
}

proc record {handle clock kind pin} {
  set cell port
  if {[llength [get_ports -quiet [get_full_name $pin]]] == 0} {
    set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  }
  puts $handle [format "%s\t%s\t%s\t%s\t%.4f\t%.4f" $clock $kind [get_full_name $pin] $cell \
    [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
}

set handle [open $out w]
puts $handle "spef\t$spef"
foreach {clock limit} $clock_path_limits {
  puts $handle "limit\t$clock\t$limit"
}

foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {![get_property $clock is_propagated]} {
    puts $handle "ideal\t$name"
    continue
  }

  set front {}
  foreach source [get_property $clock sources] {
    record $handle $name source $source
    lappend front [source_net $source]
  }
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set load_name [get_full_name $load]
        if {[dict exists $seen $load_name]} {
          continue
        }
        dict set seen $load_name 1

        set cell [get_cells -of_objects $load]
        set outputs {}
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {[carries $output $name]} {
            lappend outputs $output
          }
        }
        if {[llength $outputs]} {
          record $handle $name stage_input $load
          foreach output $outputs {
            record $handle $name stage_output $output
            lappend next [get_nets -of_objects $output]
          }
        } elseif {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
          record $handle $name macro $load
        } elseif {[get_property $load is_register_clock]} {
          record $handle $name register $load
        } else {
          record $handle $name other $load
        }
      }
    }
    set front $next
  }
}
close $handle
