# ============================================================================
# jrp.toml  Sign-off configuration of the jrp block
# ============================================================================

include = "signoff/jrp.limits.toml"
design  = "design.json"

[files]
synth = "build/jrp/synth.v"
odb   = "build/jrp/final.odb"
gds   = "build/jrp/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/jrp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/jrp_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before the power grid and chains are stitched after global placement"

