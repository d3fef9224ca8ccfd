# ----------------------------------------------------------------------------
# covey_dbf.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------

include = "signoff/covey_dbf.limits.toml"
design  = "designs/covey_dbf.json"

[vars]
results = "build/flow/covey_dbf/results/ihp-sg13g2/covey_dbf/base"
tile    = "build/flow/dbf_tile/results/ihp-sg13g2/dbf_tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/covey_dbf.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/covey_dbf.sdc"]

# ============================================================================
# Scan ports in func mode
# ============================================================================

# Chain ends are plain registers of their domains outside test, so the scan
# ports keep a budget of half that domain's period.
[[timing.port]]
name       = ["scan_in", "scan_out"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ============================================================================
# Registers clocked apart
# ============================================================================

# The clk_cfg divider is clocked at the root of clk_root, ahead of the
# balanced registers, so that clk_cfg, which it generates, reaches its own
# registers together with the clk_sample and tile registers (Floorplan,
# Clocks and Power, Section 7.1). In shift mode it is a scan flop on
# clk_scan and rst_n reaches its reset pin, which puts it on a port path
# 2.8 ns ahead of the mean arrival (run 040). Its port checks are read at
# its own clock pin.
[[timing.offset]]
name   = ["u_clock.cfg_divider*"]
reason = "the clk_cfg divider is clocked at the clock root on purpose, ahead of the balanced registers, so that the clk_cfg registers that it clocks arrive with them; its port paths are timed at its own clock pin"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "dbf_tile"
lef  = "$tile/dbf_tile.lef"
gds  = "$tile/6_final.gds"
lib  = { slow = "$tile/dbf_tile_slow.lib", typical = "$tile/dbf_tile_typ.lib", fast = "$tile/dbf_tile_fast.lib" }

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_casc.wcnt*"]
to     = ["u_casc.u_sync_count.stage1"]
reason = "the cascade write count crosses to clk_sample in Gray code through a two-flop synchronizer; its top bit equals wcnt[8], with which synthesis may merge it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_casc.wcnt*"]
to     = ["u_casc.u_sync_parity.stage1"]
reason = "the parity wcnt[0] of the cascade write count crosses alone through a two-flop synchronizer on the inverted clk_sample, which takes it half a period after the count synchronizer for the phase setting"

[[crossing]]
scheme = "qualified"
from   = ["u_casc.u_flags.g_entry*"]
reason = "a strobe and lap flag is read only at the read count, which follows from the synchronized write count and trails it by at least three cycles"

[[crossing]]
scheme = "reset"
from   = ["u_control.u_regs.casc_reset_n"]
reason = "CTRL.CASC_RESET clears the cascade reset synchronizer, whose release is synchronous to clk_casc"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asserted asynchronously and released through each domain's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift mode rst_n bypasses the synchronizers to every register; the tester drives it in step with clk_scan, and it is timed as a test-port input with recovery and removal checked"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of every response is 0"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register and window half is a 32-bit word, so the byte offset is not decoded"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"
