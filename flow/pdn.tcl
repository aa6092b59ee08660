# ============================================================================
# pdn.tcl  Power grid: Metal1 rails, Metal5 over macros, TopMetal1 pins
# ============================================================================

source flow/load.tcl
load_checkpoint scan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The macros' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -spacing 35.6 \
  -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# Metal5 straps cross every Metal4 supply pin of the macros. A pitch of 12 um
# puts each net over the shortest supply region (19 um of VDDARRAY!) at least once.
define_pdn_grid -macro -name sram_grid -cells $macros -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.2 -pitch 12.0 -offset 3.0 -spacing 4.8
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  utl::error FLW 40 "[llength $unconnected] supply pins are unconnected, first [lrange $unconnected 0 4]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/reports/pdn_$net.rpt
}
utl::info FLW 41 "every supply pin is connected and both grids are whole"

save_checkpoint pdn
