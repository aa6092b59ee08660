# ============================================================================
# unreset_control_flop.tcl  Placed netlist with m_axi_arvalid not reset
# ============================================================================

read_db $::env(BUILD_DIR)/placed.odb
set block [ord::get_db_block]

# The flop behind the port, through its output buffers
set net [[$block findBTerm m_axi_arvalid] getNet]
set flop ""
for {set depth 0} {$depth < 8 && $flop eq ""} {incr depth} {
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq ""} {
    break
  }
  set master [[$source getMaster] getName]
  if {[regexp {^sg13g2_sdfr} $master]} {
    set flop $source
  } elseif {[regexp {^sg13g2_buf_} $master]} {
    set net [[$source findITerm A] getNet]
  } else {
    break
  }
}
if {$flop eq ""} {
  error "no flop found behind m_axi_arvalid"
}

# Reset pin tied high, as for a register without reset
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] unreset_tie]
set high [odb::dbNet_create $block unreset_tie_high]
[$tie findITerm L_HI] connect $high
[$flop findITerm RESET_B] disconnect
[$flop findITerm RESET_B] connect $high
puts "reset removed from [$flop getName]"

file mkdir build/dft
write_verilog build/dft/unreset_control_flop.v
