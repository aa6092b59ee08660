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
# Ports the locked limits leave out
# ----------------------------------------------------------------------------

# Scan data is timed on its chain's clock in both modes, a fifth of the period
[[timing.port]]
name       = "scan_in*"
input_pct  = [0.0, 20.0]
driver     = "sg13g2_buf_2"

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 20.0]
load_ff    = 10

# Clocks, resets and test controls come from the same drivers as the data ports
[[timing.port]]
name   = "core_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "cfg_clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "*_rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "scan_en"
driver = "sg13g2_buf_2"

[[timing.port]]
name   = "test_mode"
driver = "sg13g2_buf_2"

# ----------------------------------------------------------------------------
# Port budgets in shift mode, kept at their functional values
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "s_desc_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_2"
load_ff   = 10

[[timing.port]]
name      = "dsp_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "sts_*"
modes     = ["shift"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_2"
load_ff   = 20

[[timing.port]]
name      = "m_cpl_*"
modes     = ["shift"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_2"
load_ff   = 30

[[timing.port]]
name      = "csr_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "sg13g2_buf_2"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before the power grid and chains are stitched after global placement"

