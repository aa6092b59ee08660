# ============================================================================
# global_place.tcl  Port buffers and global placement
# ============================================================================

source flow/load.tcl
load_checkpoint pdn

# Every port that switches gets its own buffer at the pin
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

global_placement -timing_driven -routability_driven -density $place_density

# Legal positions before the chains are ordered by them
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

save_checkpoint global_place
