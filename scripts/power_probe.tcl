# ============================================================================
# power_probe.tcl  Typical-corner power of one database on workload activity
# ============================================================================

source flow/load.tcl

set ::clock_tree_built [expr {$::env(PROBE_CLOCK_TREE) eq "yes"}]

# ----------------------------------------------------------------------------
# Database and typical views
# ----------------------------------------------------------------------------

read_physical_libraries
read_db $::env(PROBE_ODB)

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $build/kit/${macro}_typ_1p20V_25C.lib
}

# ----------------------------------------------------------------------------
# Parasitics, then constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, so the parasitics are
# loaded first
if {$::env(PROBE_SPEF) ne ""} {
  read_spef $::env(PROBE_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
read_constraints constraints/jrp_func.sdc

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_saif -scope $::env(PROBE_SCOPE) $::env(PROBE_ACTIVITY)

utl::redirectStringBegin
report_activity_annotation
set annotation [utl::redirectStringEnd]
puts $annotation
set annotated 0
set unannotated 0
regexp -line {^saif\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -digits 5

# design_power lists internal, switching, leakage and total watts for each
# group, in the order of the list below
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]

set handle [open $::env(PROBE_REPORT) w]
foreach group $groups index {0 1 2 3 4 5} {
  puts $handle [format "%s_mw %.6f" $group [expr {1e3 * [lindex $values [expr {4 * $index + 3}]]}]]
}
foreach kind {internal switching leakage} index {0 1 2} {
  puts $handle [format "%s_mw %.6f" $kind [expr {1e3 * [lindex $values $index]}]]
}
puts $handle "annotated_pins $annotated"
puts $handle "pins [expr {$annotated + $unannotated}]"
close $handle
