# ----------------------------------------------------------------------------
# dbf_tile.toml : sign-off configuration of the tile partition
# ----------------------------------------------------------------------------

include = "signoff/dbf_tile.limits.toml"
design  = "designs/dbf_tile.json"

[vars]
results = "build/flow/dbf_tile/results/ihp-sg13g2/dbf_tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/dbf_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/dbf_tile.sdc"]

# ============================================================================
# Port budgets, the top's share of each cycle
# ============================================================================

[[timing.port]]
name     = ["elem_*"]
modes    = ["func"]
input_ns = [0.0, 3.0]                 # the top's 2.6 ns plus its port buffer and run

[[timing.port]]
name     = ["acc_sel", "acc_op", "acc_index", "acc_half", "acc_wdata", "acc_wstrb", "apply"]
modes    = ["func"]
input_ns = [0.0, 3.0]                 # from the access engine, up to 2.8 mm away

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 1.5]                 # from the tile's reset synchronizer in the spine

[[timing.port]]
name      = ["sum_*"]
modes     = ["func"]
output_ns = [0.0, 1.5]                # to the tile sample register beside the tile

[[timing.port]]
name      = ["acc_rdata"]
modes     = ["func"]
output_ns = [0.0, 3.5]                # through the four-tile OR to the access engine

[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chain is stitched after global placement"
