# ============================================================================
# jrp_shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks shift at 25 MHz
set core_period 40.0
set cfg_period  40.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# Shift mode: both resets bypass their synchronizers and come straight from the pins
set_case_analysis 1 [get_ports test_mode]

source constraints/jrp_interfaces.sdc
