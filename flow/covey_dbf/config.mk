# ----------------------------------------------------------------------------
# config.mk : ORFS settings for the covey_dbf top level
# ----------------------------------------------------------------------------

export DESIGN_NAME     = covey_dbf
export DESIGN_NICKNAME = covey_dbf
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME   := RM_IHPSG13_2P_256x32_c2_bm_bist
TILE_VIEWS  := $(PROJECT_DIR)/build/flow/dbf_tile/results/ihp-sg13g2/dbf_tile/base

# Thread count is part of the result. A lone run takes 8, and two side by side take 4 each.
export NUM_CORES ?= 8

# ============================================================================
# Sources and constraints
# ============================================================================

export VERILOG_FILES    = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SYNTH_BLACKBOXES = dbf_tile
export MODE_SDC        = $(PROJECT_DIR)/flow/sdc/covey_dbf.sdc
export SDC_FILE        ?= $(PROJECT_DIR)/flow/scripts/scan_enable_free_top.sdc

# The tile comes in as its abstract and one Liberty view a corner
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(TILE_VIEWS)/dbf_tile.lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# ============================================================================
# Corners
# ============================================================================

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib \
                        $(TILE_VIEWS)/dbf_tile_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib \
                        $(TILE_VIEWS)/dbf_tile_fast.lib
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib \
                        $(TILE_VIEWS)/dbf_tile_typ.lib

# Synthesis needs no tile views. It still reads the tile RTL before the
# tile becomes a black box, so the tile's beam-state SRAM must resolve.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib \
                   $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# ============================================================================
# Synthesis
# ============================================================================

# The top takes the stock script, without inferred clock gates. Its
# clk_cfg registers are clocked from a register on clk_sample, so in
# zero-delay gate-level simulation an inferred gate on clk_cfg latched its
# enable before the new clk_sample values reached it while the data had
# them, and the window accesses failed. Synthesized without the gates, the
# same netlist passed every gate-level run (run 032).
export SYNTH_REPEATABLE_BUILD = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407
export REMOVE_ABC_BUFFERS     = 1

# ============================================================================
# Floorplan
# ============================================================================

# Four tiles of 1560 x 536.76 um (142 rows) are stacked west of the spine
# with channels of 5 rows (18.9 um), under a north band of 63 rows
# (238.14 um). A column of 19.2 um west of the tiles takes the element port
# buffers, the spine is 110.4 um wide, and the margins are 9.6 um across
# and 7.56 um up, so the core is 1689.6 um wide and 646 rows tall.
#
# The band had 53 rows (200.34 um) up to run 044. Under the cascade SRAM
# that left 63 um, in which the cascade ports, capture registers, their
# hold cells and the clk_casc tree overflowed global routing at any layer
# reserve (design review L15). Ten more rows give that gap 101 um; the
# outline, 1,708.8 x 2,457.0 um (4,198,522 um2), stays under the
# specification's ceiling of 4,200,000 um2.
export TOP_BAND_ROWS = 63
export DIE_AREA  = 0 0 1708.8 2457.0
export CORE_AREA = 9.6 7.56 1699.2 2449.44

export MAKE_TRACKS          = $(PROJECT_DIR)/flow/scripts/make_tracks.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/scripts/macro_place_top.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/pins_top.tcl
export PDN_TCL              = $(PROJECT_DIR)/flow/scripts/pdn_top.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Global-route layer reserves: a flat 0.2 (fastroute_top.tcl, design review
# L8). The kit's platform sets FASTROUTE_TCL to its own flat 0.05, and the
# floorplan step then ignores ROUTING_LAYER_ADJUSTMENT, so the reserve is
# named here by a script of the project's.
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/scripts/fastroute_top.tcl

# ============================================================================
# Placement
# ============================================================================

# Band and spine hold about 60 % of their area in cells and SRAM.
# Timing-driven placement stays off once scan flops are in on this kit.
export PLACE_DENSITY          = 0.70
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scripts/scan_stitch_top.tcl

# The clock root, the tile gates, the clk_cfg divider and the reset
# synchronizers of clk_sample and the tiles are placed beside the clk_sample
# pin before the placer runs, and stay there
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/clock_root_top.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/scripts/repair_place_top.tcl

# Repair buffers on nets that cross the tiles can land over a tile, and the
# nearest free row is then up to 1,600 sites away in the spine or the column
export DETAIL_PLACEMENT_ARGS  = -max_displacement {1700 150}
# The flow keeps DETAIL_PLACEMENT_ARGS for its placement stage, so the
# legalizations after the tree and at global route take this copy
export TOP_LEGALIZE_ARGS      = $(DETAIL_PLACEMENT_ARGS)

# Chain k collects the flops clocked through the first source named here
# on the way up their clock. Chains 1 to 4 then run into tiles 0 to 3.
export SCAN_CHAINS = *u_gate_tile0* 1 *u_gate_tile1* 2 *u_gate_tile2* 3 *u_gate_tile3* 4 \
                     *u_cfg_mux* 5 *u_casc_mux* 6 *u_sample_mux* 0

# ============================================================================
# Clock tree and later stages
# ============================================================================

export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
# The top's clk_sample registers lie in the east channel and the north
# band, an L around the tiles. With the tree builder's default cluster
# diameter, run 061's tree placed buffers of its upper levels in the
# channel, far from the clusters they drive (a level-5 buffer at y 1266 um
# drove a leaf at y 2272 um), and the top's registers spread from 2.87 to
# 3.68 ns at the tree stage (slow, placement parasitics) and from 3.04 to
# 3.47 ns in run 062's flat timing, the late end of its 0.774 ns skew. At
# 100 um the same placement gave 2.98 to 3.38 ns at the tree stage (60 um:
# 2.86 to 3.37 ns, 150 um: 2.96 to 3.69 ns; scratch trees of this session).
export CTS_CLUSTER_DIAMETER   = 100
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/scripts/pre_cts_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/scripts/post_cts_top.tcl

# Buffers in the hand-built trunks ahead of the top's clk_sample and clk_cfg
# trees, which balance them with the tile insertion, and along the trunk of
# each tile from tile 0 to tile 3 (pre_cts_top.tcl, run 029). Run 054's
# flat skew of 1.048 ns (slow) came from groups, not one sink: the clk_cfg
# registers at 2.45 to 2.61 ns, tiles 1 and 2 from 2.72 ns, the top's
# clk_sample registers up to 3.34 ns. Three more clk_cfg stages (4 to 7,
# about 0.1 ns each at the tree stage) and one more on tiles 1 and 2 (7 and
# 6 to 8 and 7) took it to 0.543 ns in run 055. The clk_cfg stages spend
# the setup of the clk_cfg to clk_sample paths (+0.340 ns in run 054).
# Run 059 (views timed at each pin's slew) moved the top's placement, and
# with it the skew, to 0.672 ns: the clk_cfg registers from 2.727 ns, the
# top's clk_sample registers up to 3.353 ns (slow), where run 058 gave
# 2.801 and 3.282 ns. An eighth clk_cfg stage puts them with the tiles'
# registers (from 2.82 ns in both runs); the clk_cfg to clk_sample paths
# had +0.355 ns of setup in run 059's flat timing.
export TOP_SAMPLE_STAGES      ?= 8
export TOP_CFG_STAGES         ?= 8
export TOP_TILE_STAGES        ?= 6 8 7 5

# Buffers in the clock chain of each tile's reset synchronizer. Run 033's 24
# stages put the synchronizers 1.5 ns after the tile's registers at the
# slow corner (0.155 ns a stage after extraction, against the 0.105 ns
# that had been assumed), which cost tile 1 0.9 ns of recovery in flat
# timing and tile 0 its scan_out hold. Thirteen stages aimed the
# synchronizers at the tile clock pin plus the tile's own insertion, but
# left them at 2.30 to 2.43 ns in run 054's flat timing, 0.3 to 0.8 ns
# ahead of the tiles' registers and the late end of the skew; seventeen
# put them at 2.75 to 3.00 ns (run 055). One count a tile, from tile 0 to
# tile 3: tile 2's synchronizers were the earliest sinks of the tree in
# runs 058 and 059 (2.757 and 2.681 ns at the slow corner, 0.05 and 0.14 ns
# ahead of tile 2's own registers, where the other tiles' lay among
# theirs), so tile 2 has one stage more. In run 062 tile 1's synchronizers
# were the earliest sinks (2.699 ns, 0.11 ns ahead of tile 1's registers;
# 2.53 ns at the tree stage, where the others read 2.61 to 2.76 ns), so
# tile 1 has one stage more too (2.67 ns at the tree stage).
export TOP_SYNC_STAGES        ?= 17 18 18 17

# Buffers ahead of the clk_cfg multiplexer's test input, which stand in for
# the divider and its gate in shift mode (1.85 ns at the slow corner in run
# 033, about twelve sg13g2_buf_2 stages)
export TOP_SCAN_CFG_STAGES    ?= 12

# Buffers ahead of the clk_casc multiplexer's test input. At global route
# of run 036, in shift mode, the cascade registers were clocked 1.67 ns
# (slow) and 0.82 ns (fast) ahead of the clk_sample synchronizers that
# take their count; ten sg13g2_buf_2 stages at about 0.155 ns close most
# of it at both corners and stay short of it
export TOP_SCAN_CASC_STAGES   ?= 10
export FLOW_SDC               = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.05

# Sign-off's extraction gave 1.3 to 1.5 times the capacitance that the flow
# estimated on the top's long nets, which left 40 pins over their slew or
# load limit and 1.9 ns of setup on weakly driven nets into the band
# (run 032). Repair therefore keeps wide margins.
export CAP_MARGIN             = 50
export SLEW_MARGIN            = 50
export SETUP_SLACK_MARGIN     = 0.3

# Diodes at the tile boundaries ahead of global routing, since the tile's
# abstract has no antenna areas
# (and the global-route stage's legalization at the design's reach)
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_DIR)/flow/scripts/pre_grt_top.tcl

# Fill comes after detailed routing, where the decap cells are not clean
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2

# The stage reports stop OpenSTA with an assertion in its required-time
# pass on this design, so they are skipped at the top
export SKIP_REPORT_METRICS    = 1
