# ============================================================================
# scan_enable.tcl  scan_en against the flow bound, one corner
# ============================================================================

# ----------------------------------------------------------------------------
# Flow constraints of scan_en
# ----------------------------------------------------------------------------

namespace eval scan_enable {
  variable valued {-clock -reference_pin -from -to -through -rise_from -fall_from -rise_to -fall_to
                   -rise_through -fall_through -comment}
}

# Complete commands of one ruled section of an SDC file, comments left out
proc scan_enable::section {file title} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set start [lsearch -exact $lines "# $title"]
  if {$start < 0 || ![string match "# ---*" [lindex $lines [expr {$start + 1}]]]} {
    error "$file has no section $title"
  }
  set commands {}
  set pending ""
  foreach line [lrange $lines [expr {$start + 2}] end] {
    if {[string match "# ---*" $line]} {
      break
    }
    if {$pending eq "" && [regexp {^\s*(#|$)} $line]} {
      continue
    }
    append pending $line \n
    if {[info complete $pending]} {
      lappend commands [string trim $pending]
      set pending ""
    }
  }
  return $commands
}

# Value and objects of an SDC command, its options apart
proc scan_enable::positional {words} {
  variable valued
  set found {}
  for {set index 1} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in $valued} {
      incr index
    } elseif {![string match -* $word] || [string is double -strict $word]} {
      lappend found $word
    }
  }
  return $found
}

proc scan_enable::option {words name} {
  set index [lsearch -exact $words $name]
  return [expr {$index < 0 ? "" : [lindex $words [expr {$index + 1}]]}]
}

# The flow's scan-control section, evaluated in this session after a mode's
# constraints, which define the clocks and the outside arrivals it uses. A
# bound given here replaces the flow's own. Returns the bound and each input
# delay as {side clock value}.
proc scan_enable::apply_flow_constraints {file {bound ""}} {
  set applied [dict create bound "" inputs {}]
  foreach command [section $file "Scan controls"] {
    set words [uplevel #0 "list $command"]
    switch [lindex $words 0] {
      set_max_delay {
        set from [lmap object [option $words -from] {get_full_name $object}]
        set value {}
        foreach word [positional $words] {
          if {[string is double -strict $word]} {
            lappend value $word
          }
        }
        if {"scan_en" in $from && [llength $value] == 1} {
          if {$bound ne ""} {
            lset words [lsearch -exact $words $value] $bound
            set value $bound
          }
          dict set applied bound $value
        }
      }
      set_input_delay {
        set value [lindex [positional $words] 0]
        set objects [lmap object [lindex [positional $words] 1] {get_full_name $object}]
        if {"scan_en" in $objects} {
          foreach side {max min} {
            if {"-$side" in $words || ("-max" ni $words && "-min" ni $words)} {
              dict lappend applied inputs [list $side [option $words -clock] $value]
            }
          }
        }
      }
    }
    uplevel #0 $words
  }
  if {[dict get $applied bound] eq ""} {
    error "the section Scan controls of $file sets no set_max_delay from scan_en"
  }
  return $applied
}

# Sourced for the procedures alone unless a session's inputs are given
if {![info exists ::env(SCAN_ENABLE_OUT)]} {
  return
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

source flow/load.tcl

set corner $::env(SCAN_ENABLE_CORNER)
set odb    $::env(SCAN_ENABLE_ODB)
set spef   $::env(SCAN_ENABLE_SPEF)
set out    $::env(SCAN_ENABLE_OUT)
set bound  [expr {[info exists ::env(SCAN_ENABLE_BOUND)] ? $::env(SCAN_ENABLE_BOUND) : ""}]

set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cell_library macro_corner

read_db $odb
define_corners $corner
read_liberty $platform/lib/$cell_library.lib
foreach macro $macros {
  read_liberty $build/kit/${macro}_$macro_corner.lib
}
read_spef $spef

# ----------------------------------------------------------------------------
# Shift mode with scan_en free
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints constraints/jrp_shift.sdc
unset_case_analysis [get_ports scan_en]
set applied [scan_enable::apply_flow_constraints $flow_sdc $bound]

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

proc ns {seconds} {
  format %.4f [expr {1e9 * $seconds}]
}

set handle [open $out w]
puts $handle "bound\t[dict get $applied bound]\t$flow_sdc"
foreach input [dict get $applied inputs] {
  puts $handle "input\t[join $input \t]"
}

# Scan enable pins of every scan flop and clock gate
foreach pin [get_pins -quiet */SCE] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^sg13g2_(sdf|slgcp)} $cell]} {
    puts $handle "pin\t[get_full_name $pin]\t$cell"
  }
}

set path_ends [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1]
foreach path_end $path_ends {
  set pin [$path_end pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $handle [join [list end [get_full_name $pin] $cell [ns [[[$path_end path] start_path] arrival]] \
    [ns [$path_end data_arrival_time]] [ns [$path_end data_required_time]] [ns [$path_end slack]] \
    [$path_end is_path_delay]] \t]
}
close $handle
utl::info FLW 120 "scan_en at $corner: [llength $path_ends] endpoints written to $out"
