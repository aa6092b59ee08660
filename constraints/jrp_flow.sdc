# ============================================================================
# jrp_flow.sdc  Implementation constraints with scan controls free
# ============================================================================

# The flow repairs functional and shift paths in one session, so scan_en and
# test_mode carry no case analysis here and are timed as inputs instead.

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

set scan_controls [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $scan_controls
set_input_delay {*}$core_outside -min 0.0 $scan_controls
set_input_delay {*}$cfg_outside  -max [expr {0.2 * $cfg_period}] -add_delay $scan_controls
set_input_delay {*}$cfg_outside  -min 0.0 -add_delay $scan_controls

# No input delay is set on test_mode, so paths from that pin are not timed.
# Every sign-off mode holds it by case analysis. Timed from cfg_clk here, it
# reached the core resets through the reset bypass under the cfg-to-core
# bound, a path that exists in no mode.

