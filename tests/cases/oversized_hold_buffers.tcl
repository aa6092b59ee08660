# ============================================================================
# oversized_hold_buffers.tcl  Final database with hold buffers upsized
# ============================================================================

read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]

# Every hold buffer becomes the largest buffer, about six times its area
set large [[ord::get_db] findMaster sg13g2_buf_16]
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    $inst swapMaster $large
    incr count
  }
}
if {$count == 0} {
  error "no hold buffer found in $::env(BUILD_DIR)/final.odb"
}
puts "upsized $count hold buffers"

file mkdir build/flow_scratch
write_db build/flow_scratch/oversized_hold_buffers.odb
