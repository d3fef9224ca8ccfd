# ----------------------------------------------------------------------------
# config.mk : ORFS settings for the dbf_tile partition
# ----------------------------------------------------------------------------

export DESIGN_NAME     = dbf_tile
export DESIGN_NICKNAME = dbf_tile
export PLATFORM        = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES  := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# Thread count is part of the result. A lone run takes 8, and two side by side take 4 each.
export NUM_CORES ?= 8

# ============================================================================
# Sources and constraints
# ============================================================================

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/dbf_tile*.v)) \
                       $(PROJECT_DIR)/rtl/dbf_fir_coeff.v \
                       $(PROJECT_DIR)/rtl/dbf_sram_dp256x32.v \
                       $(PROJECT_DIR)/rtl/dbf_sram_sp256x64.v
export MODE_SDC     = $(PROJECT_DIR)/flow/sdc/dbf_tile.sdc
export SDC_FILE     ?= $(PROJECT_DIR)/flow/scripts/scan_enable_free.sdc

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS  = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)

# ============================================================================
# Corners
# ============================================================================

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_SCRIPT           = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_REPEATABLE_BUILD = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407
export REMOVE_ABC_BUFFERS     = 1

# ============================================================================
# Floorplan
# ============================================================================

# Width is the SRAM row (784.48 + 702.83 um) with a 53.5 um gap between the
# macros and 9.6 um margins. The first synthesis gave 224,000 um2 of cells,
# 219,600 without the ABC buffers and 238,100 once the 1,277 flops take
# their scan twins. With 189,400 um2 of SRAM, 138 rows of 3.78 um put the
# starting utilization at 53.2 %.
export DIE_AREA  = 0 0 1560.0 536.76
export CORE_AREA = 9.6 7.56 1550.4 529.2

export MAKE_TRACKS          = $(PROJECT_DIR)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL        = $(PROJECT_DIR)/flow/scripts/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export IO_CONSTRAINTS       = $(PROJECT_DIR)/flow/scripts/pins_tile.tcl
export MACRO_PLACEMENT_TCL  = $(PROJECT_DIR)/flow/scripts/macro_place_tile.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/blockages_tile.tcl
export PDN_TCL              = $(PROJECT_DIR)/flow/scripts/pdn_tile.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ============================================================================
# Placement
# ============================================================================

# Timing-driven placement stays off once scan flops are in on this kit
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/scripts/repair_place.tcl

# ============================================================================
# Clock tree and later stages
# ============================================================================

export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)
# Routing took about 35 ps of hold from the SRAM inputs after a 0.05 ns
# margin at global route (-0.013 ns on A_DIN at the fast corner)
export HOLD_SLACK_MARGIN      = 0.1

# Sign-off extracts the slow corner with 1.12 times the capacitance and 5 %
# derates. After run 024 it read -0.19 ns where the flow's final report read
# +0.18, and an SRAM output at 79 fF against 64, so setup and load are
# repaired with margin.
export SETUP_SLACK_MARGIN     = 0.3
export CAP_MARGIN             = 25

# Fill comes after detailed routing, where the decap cells are not clean
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2
