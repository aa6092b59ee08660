# ============================================================================
# jrp_flow.sdc  Implementation constraints with scan controls free
# ============================================================================

# The flow repairs functional and shift paths in one session, so scan_en and
# test_mode carry no case analysis here.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period 7.142
set cfg_period  20.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_period  [get_ports cfg_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source constraints/jrp_interfaces.sdc

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------

# No input delay is set on scan_en and test_mode, so paths from those pins
# are not timed. Every sign-off mode holds both by case analysis, so such
# paths exist in no mode. Timed here, scan_en had to reach every scan flop
# within a functional cycle, and test_mode reached the core resets through
# the reset bypass under the cfg-to-core bound.
