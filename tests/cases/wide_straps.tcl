# ============================================================================
# wide_straps.tcl  Chip straps too wide for their pitch
# ============================================================================

# VDD and VSS straps stand 151.2 um apart centre to centre, so straps of
# 148 um leave 3.2 um between them across the whole block, where TM2.bR
# needs 5.0 um
set strap_width 148.0
