# ============================================================================
# broken_floorplan.tcl  Stitched design with floorplan faults planted
# ============================================================================

read_db $::env(BUILD_DIR)/stitch.odb
set block [ord::get_db_block]

# Lower cache macro turned to face away from its pair
set macro [$block findInst u_desc_cache.u_data_high.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# A west pin moved onto the east edge
set pin [lindex [[$block findBTerm s_desc_tvalid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 1000}] 690000 [$die xMax] 690200

# One chain cut short of its scan output
set chain_end [[$block findBTerm "scan_out\[3\]"] getNet]
foreach iterm [$chain_end getITerms] {
  if {[$iterm isOutputSignal]} {
    [[$iterm getInst] findITerm A] disconnect
  }
}

write_db build/flow_scratch/broken_floorplan.odb
