# ============================================================================
# views.tcl  Abstract LEF and final netlists for hand-off
# ============================================================================

source flow/load.tcl

read_db $build/final.odb
file mkdir $build/views

write_verilog $build/views/jrp.v
write_verilog -include_pwr_gnd $build/views/jrp_pg.v

# Every layer that holds a shape of the block is closed to the chip's
# routing, so only TopMetal2 stays free above it
write_abstract_lef -bloat_occupied_layers $build/views/jrp.lef
