# ============================================================================
# skipped_scan_link.tcl  Placed netlist with one scan flop bypassed
# ============================================================================

read_db $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The load on a net through port and repair buffers, found by pin name
proc load_through_buffers {net pin} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[[$iterm getMTerm] getName] eq $pin && [regexp {^sg13g2_sdfr} $master]} {
      return $iterm
    }
    if {[regexp {^sg13g2_buf_} $master]} {
      set found [load_through_buffers [[[$iterm getInst] findITerm X] getNet] $pin]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# First and second flops of chain 3
set scan_in [[$block findBTerm "scan_in\[3\]"] getNet]
set first_scan [load_through_buffers $scan_in SCD]
set first [$first_scan getInst]
set second_scan [load_through_buffers [[$first findITerm Q] getNet] SCD]
if {$first_scan eq "" || $second_scan eq ""} {
  error "chain 3 not found from scan_in\[3\]"
}

# The second flop takes the first flop's scan input, so chain 3 loses one bit
set shared [$first_scan getNet]
$second_scan disconnect
$second_scan connect $shared
puts "bypassed [$first getName] in chain 3"

file mkdir build/dft
write_verilog build/dft/skipped_scan_link.v
