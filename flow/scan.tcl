# ============================================================================
# scan.tcl  Scan flop replacement before the power grid
# ============================================================================

source flow/load.tcl
load_checkpoint floorplan

# scan_replace stops on IHP once the grid exists, so it runs here
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfr} $master]} {
    utl::error FLW 30 "[$inst getName] ($master) has no scan replacement"
  }
  if {[regexp {^sg13g2_sdfr} $master]} {
    [$inst findITerm SCE] connect $scan_enable
    incr replaced
  }
}
utl::info FLW 31 "$replaced scan flops, scan enable connected; chains are stitched after global placement"

save_checkpoint scan
