# ----------------------------------------------------------------------------
# Makefile : Covey-DBF flow, views and checks
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
MAKEFLAGS   += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3
SIGNOFF   ?= signoff

BUILD      := $(CURDIR)/build
FLOW_BUILD := $(BUILD)/flow
PLATFORM   := ihp-sg13g2

.PHONY: all FORCE
all: tile-place

FORCE:

# ============================================================================
# ORFS invocation
# ============================================================================

# $(call orfs,DESIGN) runs the ORFS makefile on one design, with its own
# work folder under build/flow/DESIGN. It runs one step at a time (-j1),
# also under make -j, so that its results repeat at NUM_CORES threads.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
       WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_VARIANT=base

results = $(FLOW_BUILD)/$(1)/results/$(PLATFORM)/$(1)/base
stamps  = $(FLOW_BUILD)/$(1)/stamps

# $(call abstract_views,DESIGN,STAGE[,EXTRACTION,CLOCK]) writes the LEF and
# one Liberty view a corner. Each corner is timed at every input slew of
# VIEWS_SLEWS, each in a session of its own, because with several corners
# loaded every view gets the slow clock-to-output and write_timing_model
# times every constraint at the one slew of its session; view_tables.py
# joins a corner's views into one whose constraints are tables over the
# constrained pin's slew. Each library is renamed after its corner, since
# OpenSTA keeps only the first library of a name. With EXTRACTION, the
# folder of sign-off's parasitics of the routed block, each view is timed
# on them, and with CLOCK its constraints carry the block's derates, its
# inputs the slew limit VIEWS_INPUT_SLEW, and the clock port the slew
# VIEWS_CLOCK_SLEW_<corner> that the top delivers there.
# The views' input slews, in a file of their own so that the views' stage
# hash counts them
comma := ,
empty :=
space := $(empty) $(empty)
include flow/dbf_tile/views.mk
include flow/covey_dbf/route.mk
include flow/covey_dbf/grt.mk
corner_spef_slow := slow_1p08V_125C
corner_spef_typ  := typ_1p20V_25C
corner_spef_fast := fast_1p32V_m40C
define abstract_views
	for corner in slow typ fast; do \
	  lib=$(call results,$(1))/$(1)_$$corner.lib; \
	  rm -f $$lib $(call results,$(1))/$(1)_$${corner}_slew_*.lib; \
	  case $$corner in slow) spef=$(corner_spef_slow);; typ) spef=$(corner_spef_typ);; fast) spef=$(corner_spef_fast);; esac; \
	  case $$corner in slow) clock_slew=$(VIEWS_CLOCK_SLEW_slow);; typ) clock_slew=$(VIEWS_CLOCK_SLEW_typ);; fast) clock_slew=$(VIEWS_CLOCK_SLEW_fast);; esac; \
	  for slew in $(VIEWS_SLEWS); do \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	      RUN_LOG_NAME_STEM=views_$${corner}_$$slew CORNERS=$$corner ABSTRACT_SOURCE=$(2) \
	      VIEWS_SLEW=$$slew VIEWS_LIB=$(call results,$(1))/$(1)_$${corner}_slew_$$slew.lib \
	      VIEWS_SPEF=$(if $(3),$(3)/$$spef.spef) \
	      $(if $(4),VIEWS_CLOCK_PORT=$(4) VIEWS_CLOCK_SLEW=$$clock_slew) || exit 1; \
	    test -f $(call results,$(1))/$(1)_$${corner}_slew_$$slew.lib || exit 1; \
	  done; \
	  $(PYTHON) flow/scripts/view_tables.py --slews $(subst $(space),$(comma),$(strip $(VIEWS_SLEWS))) \
	    $(foreach slew,$(VIEWS_SLEWS),$(call results,$(1))/$(1)_$${corner}_slew_$(slew).lib) \
	    --out $$lib || exit 1; \
	  sed -i "0,/^library (\(.*\))/s//library (\1_$$corner)/" $$lib || exit 1; \
	  grep -q "^library ($(1)_$$corner)" $$lib || exit 1; \
	  $(if $(4),$(PYTHON) flow/scripts/view_derates.py $$lib \
	    --late 1.05 --early 0.95 --input-slew $(VIEWS_INPUT_SLEW) --clock $(4) || exit 1;) \
	done
endef

# A stage runs again only when the content of its inputs changes. Each
# stage keeps a hash of its inputs' content, not of their paths (the
# previous stage's results, which repeat exactly at a fixed thread count,
# its settings and its scripts), and the file is rewritten, and its date
# moved, only when the hash differs.
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(1) | cut -d" " -f1 | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

# $(call eco_round,DESIGN,MODE) repairs the routed database on sign-off's own
# extraction of it, in one mode, and writes the final database again. The
# flow's estimates gave 1.3 to 1.5 times less capacitance than that
# extraction, which no margin at the earlier stages fully covers.
# Ports whose hold the ECO leaves to sign-off, being timed against forwarded
# clocks, whose latency mixes the corners in one session
eco_untimed_hold_covey_dbf := beam_* axi_*
# Levels whose ECO round adds repeater chains on nets over their slew limit
# and relieves clock leaves over the fanout limit (chain_buffers.tcl): the
# top, whose scan_mode net crosses the die unbuffered. The round keeps
# sg13g2_buf_1 out of its repair, since it times the nets that it makes on
# placement estimates (review L21: a buf_1 wire repeater at 1.16 ns slew),
# and gives a register on a branch of the clock tree whose clock slew
# exceeds the typical corner's 150 ps limit a clock buffer of its own.
# Nets on setup paths under the repair's 0.3 ns margin whose slew at a
# load on the path exceeds 0.5 ns get a sg13g2_buf_4 beside their driver
# after the repair (setup_slew_buffers): the kit's xnor2 and xor2 come in
# size 1 only, and in run 053's first build one drove 90 fF over 276 um
# into u_sum.g_tile[1].sc_i[15] (-0.133 ns at sign-off after two rounds).
eco_chain_covey_dbf := ECO_CHAIN=1 ECO_CHAIN_CELL=sg13g2_buf_8 ECO_CHAIN_NETS=scan_mode \
  ECO_UNTIMED_HOLD_PINS="u_tile*/*" ECO_DONT_USE_EXTRA=sg13g2_buf_1 ECO_CLOCK_SLEW_LIMIT=0.15 \
  ECO_CHAIN_SETUP_SLACK=0.3 ECO_CHAIN_SETUP_SLEW=0.5 ECO_CHAIN_SETUP_CELL=sg13g2_buf_4
# At the top, each round puts a diode beside every gate pin at 0.9 of the
# antenna rule or above (antenna_near.tcl): the strict deck read the D input
# of u_sum.p23_i[2] at 200.86 against 200 in run 055, where OpenROAD's
# checker read 199.91. The tile's nets gave the strict deck no item in runs
# 048 to 055, and its signed-off database is left as it is. The checker
# sees no gate at a tile input, whose abstract has no antenna areas, so the
# round gives each tile input a gate area of 0.05 um2 (ECO_TILE_GATE_AREA,
# antenna_near.tcl), which stands in for the input cell's gate and the
# tile's wire in front of it: the strict deck read u_tile2/acc_wdata[30] of
# run 062 at 272 against 200, where its diode was joined on Metal4.
eco_antenna_covey_dbf := ECO_ANTENNA_NEAR=0.9 ECO_TILE_GATE_AREA=0.05
# Levels whose func rounds swap the weak buffers on recovery paths under the
# repair's margin (eco.tcl), ahead of the repair
eco_recovery_covey_dbf := ECO_RECOVERY_BUFFER=sg13g2_buf_4
# Hold that the round cannot time with both corners loaded is read with the
# fast corner alone ahead of the round (eco_port_hold.tcl), one session a
# mode, and met by delay cells in it: in shift mode the scan outputs and the
# register inputs below ECO_PIN_HOLD_TRIGGER, in func mode the beam outputs,
# timed against the forwarded clk_beam (review L18). The register inputs'
# target of 0.15 ns covers flat timing, which read the shift-mode removal
# of rst_n 0.11 ns worse than the whole run in run 051; shift mode has over
# 10 ns of setup slack.
# The slacks are read on the routed database, before the round's own repair,
# which moved scan_out[4] by -0.127 ns in run 047 (+0.126 ns before it,
# -0.0008 ns at sign-off after it), so the scan outputs' target covers that
# movement. The beam outputs missed by up to 0.041 ns in run 051 and their
# setup slack was 3.07 ns, so their target of 0.12 ns takes one or two cells.
eco_hold_modes_covey_dbf := shift func
eco_hold_shift_covey_dbf := ECO_PORT_HOLD="scan_out*" ECO_PORT_HOLD_TARGET=0.2 \
  ECO_PIN_HOLD_TRIGGER=0.03 ECO_PIN_HOLD_TARGET=0.15
eco_hold_func_covey_dbf  := ECO_PORT_HOLD="beam_*" ECO_PORT_HOLD_TARGET=0.12
eco_port_hold_covey_dbf := ECO_PORT_HOLD_FILE="$(foreach m,$(eco_hold_modes_covey_dbf),$(call results,covey_dbf)/eco_port_hold_$(m).txt)" \
  ECO_PORT_HOLD_STEP=0.08 ECO_PORT_HOLD_CELL=sg13g2_dlygate4sd1_1

# $(call eco_round,DESIGN,MODE[,ROUND,SETTINGS]): ROUND names a later round
# in the logs, SETTINGS are added to its repair session
define eco_round
	rm -rf $(FLOW_BUILD)/$(1)/eco_extraction
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/$(1).toml --only parasitics --out $(FLOW_BUILD)/$(1)/eco_extraction
	test -s $(FLOW_BUILD)/$(1)/eco_extraction/parasitics/$(corner_spef_fast).spef
	rm -f $(call results,$(1))/eco_$(2).done $(call results,$(1))/eco_port_hold*.txt
	$(foreach m,$(eco_hold_modes_$(1)),($(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_port_hold.tcl \
	  RUN_LOG_NAME_STEM=eco_port_hold_$(m)$(3) CORNERS=fast ECO_PORT_MODE=$(m) $(eco_hold_$(m)_$(1)) \
	  $(eco_port_hold_$(1)) ECO_PORT_HOLD_OUT=$(call results,$(1))/eco_port_hold_$(m).txt \
	  ECO_EXTRACTION=$(FLOW_BUILD)/$(1)/eco_extraction/parasitics ECO_SPEF_FAST=$(corner_spef_fast) && \
	  test -s $(call results,$(1))/eco_port_hold_$(m).txt) || exit 1;)
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco_$(2)$(3) \
	  ECO_MODE=$(2) ECO_EXTRACTION=$(FLOW_BUILD)/$(1)/eco_extraction/parasitics \
	  $(if $(eco_untimed_hold_$(1)),ECO_UNTIMED_HOLD="$(eco_untimed_hold_$(1))") $(eco_chain_$(1)) $(eco_antenna_$(1)) $(eco_recovery_$(1)) \
	  $(eco_port_hold_$(1)) $(4) ECO_SPEF_SLOW=$(corner_spef_slow) ECO_SPEF_FAST=$(corner_spef_fast)
	test -f $(call results,$(1))/eco_$(2).done
	$(call orfs,$(1)) do-6_report
endef

# ============================================================================
# Tile
# ============================================================================

TILE        := dbf_tile
TILE_CONFIG := flow/$(TILE)/config.mk
TILE_SDC    := flow/sdc/$(TILE).sdc
TILE_OUT    := $(call results,$(TILE))
TILE_STAMPS := $(call stamps,$(TILE))

# The tile's own sources, as its config.mk lists them
TILE_RTL := $(sort $(wildcard rtl/dbf_tile*.v)) rtl/dbf_fir_coeff.v \
            rtl/dbf_sram_dp256x32.v rtl/dbf_sram_sp256x64.v

$(TILE_STAMPS)/rtl.sum: FORCE
	$(call content_sum,$(TILE_RTL) $(TILE_CONFIG))

$(TILE_STAMPS)/rtl.done: $(TILE_STAMPS)/rtl.sum
	$(call orfs,$(TILE)) do-yosys-canonicalize
	touch $@

# The canonical RTLIL holds only what the tile reads, so edits to top-level
# modules stop here
$(TILE_STAMPS)/synth.sum: $(TILE_STAMPS)/rtl.done FORCE
	$(call content_sum,$(TILE_OUT)/1_1_yosys_canonicalize.rtlil $(TILE_SDC) \
	  flow/scripts/scan_enable_free.sdc flow/scripts/synth.tcl $(TILE_CONFIG))

$(TILE_STAMPS)/synth.done: $(TILE_STAMPS)/synth.sum
	$(call orfs,$(TILE)) do-yosys do-1_synth
	touch $@

$(TILE_STAMPS)/floorplan.sum: $(TILE_STAMPS)/synth.done FORCE
	$(call content_sum,$(TILE_CONFIG) $(TILE_OUT)/1_2_yosys.v $(TILE_OUT)/1_2_yosys.sdc \
	  $(addprefix flow/scripts/,make_tracks.tcl fastroute.tcl scan_replace.tcl \
	    pins_tile.tcl macro_place_tile.tcl blockages_tile.tcl pdn_tile.tcl))

$(TILE_STAMPS)/floorplan.done: $(TILE_STAMPS)/floorplan.sum
	$(call orfs,$(TILE)) do-floorplan
	touch $@

$(TILE_STAMPS)/gpl.sum: $(TILE_STAMPS)/floorplan.done FORCE
	$(call content_sum,$(TILE_CONFIG) $(TILE_OUT)/2_floorplan.odb $(TILE_OUT)/2_floorplan.sdc \
	  flow/scripts/scan_stitch.tcl)

# Pins are placed and fixed with the floorplan. The io_placement step would
# place them again, and stops on fixed pins in groups, so its result is a copy.
$(TILE_STAMPS)/gpl.done: $(TILE_STAMPS)/gpl.sum
	$(call orfs,$(TILE)) do-3_1_place_gp_skip_io
	cp $(TILE_OUT)/3_1_place_gp_skip_io.odb $(TILE_OUT)/3_2_place_iop.odb
	$(call orfs,$(TILE)) do-3_3_place_gp
	touch $@

$(TILE_STAMPS)/place.sum: $(TILE_STAMPS)/gpl.done FORCE
	$(call content_sum,$(TILE_CONFIG) $(TILE_OUT)/3_3_place_gp.odb \
	  flow/scripts/repair_place.tcl flow/scripts/rebuffer_chains.tcl flow/scripts/corner_slack.tcl)

$(TILE_STAMPS)/place.done: $(TILE_STAMPS)/place.sum
	$(call orfs,$(TILE)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(TILE_STAMPS)/cts.sum: $(TILE_STAMPS)/place.done FORCE
	$(call content_sum,$(TILE_CONFIG) $(TILE_SDC) flow/scripts/scan_enable_free.sdc \
	  $(TILE_OUT)/3_place.odb \
	  flow/scripts/post_cts.tcl flow/scripts/corner_slack.tcl)

$(TILE_STAMPS)/cts.done: $(TILE_STAMPS)/cts.sum
	$(call orfs,$(TILE)) do-4_1_cts do-4_cts
	touch $@

$(TILE_STAMPS)/grt.sum: $(TILE_STAMPS)/cts.done FORCE
	$(call content_sum,$(TILE_CONFIG) $(TILE_OUT)/4_cts.odb flow/scripts/fastroute.tcl)

$(TILE_STAMPS)/grt.done: $(TILE_STAMPS)/grt.sum
	$(call orfs,$(TILE)) do-5_1_grt
	touch $@

$(TILE_STAMPS)/route.sum: $(TILE_STAMPS)/grt.done FORCE
	$(call content_sum,$(TILE_CONFIG) $(TILE_OUT)/5_1_grt.odb)

$(TILE_STAMPS)/route.done: $(TILE_STAMPS)/route.sum
	$(call orfs,$(TILE)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(TILE_STAMPS)/gds.sum: $(TILE_STAMPS)/route.done FORCE
	$(call content_sum,$(TILE_OUT)/5_route.odb $(TILE_SDC) flow/scripts/eco.tcl flow/scripts/sync_pairs.tcl)

$(TILE_STAMPS)/gds.done: $(TILE_STAMPS)/gds.sum
	$(call orfs,$(TILE)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call eco_round,$(TILE),func)
	$(call orfs,$(TILE)) do-gds
	touch $@

# Views of the routed tile by default. TILE_VIEW_STAGE=cts gives views of
# the tile with its clock tree, so that the top can be placed before the
# tile is routed. Views of the placed tile are unfit for that, because its
# unbuffered clock net puts about 3.5 ns of latency into every arc.
TILE_VIEW_STAGE ?= gds
view_source_cts := 4_cts
view_source_gds := 6_final

# The routed tile's views are timed on sign-off's own extraction of it, so
# that the top sees the tile as flat timing does (run 033 differed by up to
# 0.64 ns on the reset into tile 1). The derates 1.05 and 0.95 are those of
# the tile's SDC.
TILE_EXTRACTION := $(FLOW_BUILD)/$(TILE)/extraction
view_extraction_cts :=
view_extraction_gds := $(TILE_EXTRACTION)/parasitics

$(TILE_STAMPS)/abstract.sum: $(TILE_STAMPS)/$(TILE_VIEW_STAGE).done FORCE
	$(call content_sum,$(TILE_OUT)/$(view_source_$(TILE_VIEW_STAGE)).odb $(TILE_SDC) \
	  flow/scripts/write_views.tcl flow/scripts/view_tables.py flow/scripts/view_derates.py signoff/$(TILE).toml \
	  flow/dbf_tile/views.mk)

$(TILE_STAMPS)/abstract.done: $(TILE_STAMPS)/abstract.sum
	$(if $(view_extraction_$(TILE_VIEW_STAGE)),rm -rf $(TILE_EXTRACTION) && \
	  $(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/$(TILE).toml --only parasitics --out $(TILE_EXTRACTION) && \
	  test -s $(TILE_EXTRACTION)/parasitics/$(corner_spef_fast).spef)
	$(call abstract_views,$(TILE),$(view_source_$(TILE_VIEW_STAGE)),$(view_extraction_$(TILE_VIEW_STAGE)),clk_tile)
	touch $@

# $(call placed_check,DESIGN,STAGE) holds the stage to its constraints,
# macros and supplies, and writes its DEF. ORFS's run target ends in a pipe
# to tee, so the verdict is the marker file that the script writes last.
placed_check = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=check_$(2) CHECK_STAGE=$(2) && \
	  test -f $(call results,$(1))/$(2).checked

.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-grt tile-route \
  tile-gds tile-abstract tile-check-gpl
tile-synth:     $(TILE_STAMPS)/synth.done
tile-floorplan: $(TILE_STAMPS)/floorplan.done
tile-gpl:       $(TILE_STAMPS)/gpl.done
tile-place:     $(TILE_STAMPS)/place.done
tile-cts:       $(TILE_STAMPS)/cts.done
tile-grt:       $(TILE_STAMPS)/grt.done
tile-route:     $(TILE_STAMPS)/route.done
tile-gds:       $(TILE_STAMPS)/gds.done
tile-abstract:  $(TILE_STAMPS)/abstract.done

tile-check-gpl: tile-gpl
	$(call placed_check,$(TILE),3_3_place_gp)

# ============================================================================
# Top
# ============================================================================

TOP        := covey_dbf
TOP_CONFIG := flow/$(TOP)/config.mk
TOP_SDC    := flow/sdc/$(TOP).sdc
TOP_OUT    := $(call results,$(TOP))
TOP_STAMPS := $(call stamps,$(TOP))

$(TOP_STAMPS)/rtl.sum: FORCE
	$(call content_sum,$(sort $(wildcard rtl/*.v)) $(TOP_CONFIG))

$(TOP_STAMPS)/rtl.done: $(TOP_STAMPS)/rtl.sum
	$(call orfs,$(TOP)) do-yosys-canonicalize
	touch $@

$(TOP_STAMPS)/synth.sum: $(TOP_STAMPS)/rtl.done FORCE
	$(call content_sum,$(TOP_OUT)/1_1_yosys_canonicalize.rtlil $(TOP_SDC) \
	  flow/scripts/scan_enable_free_top.sdc flow/scripts/synth.tcl $(TOP_CONFIG))

# Synthesis sees the tile as a black box, so it needs no tile views
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum
	$(call orfs,$(TOP)) do-yosys
	touch $@

$(TOP_STAMPS)/floorplan.sum: $(TOP_STAMPS)/synth.done $(TILE_STAMPS)/abstract.done FORCE
	$(call content_sum,$(TOP_CONFIG) $(TOP_OUT)/1_2_yosys.v $(TOP_OUT)/1_2_yosys.sdc \
	  $(TILE_OUT)/$(TILE).lef $(TILE_OUT)/$(TILE)_slow.lib $(TILE_OUT)/$(TILE)_fast.lib \
	  $(addprefix flow/scripts/,make_tracks.tcl fastroute_top.tcl scan_replace.tcl \
	    macro_place_top.tcl pins_top.tcl pdn_top.tcl))

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sum
	$(call orfs,$(TOP)) do-1_synth do-floorplan
	touch $@

$(TOP_STAMPS)/gpl.sum: $(TOP_STAMPS)/floorplan.done FORCE
	$(call content_sum,$(TOP_CONFIG) $(TOP_OUT)/2_floorplan.odb $(TOP_OUT)/2_floorplan.sdc \
	  flow/scripts/scan_stitch.tcl flow/scripts/scan_stitch_top.tcl flow/scripts/clock_root_top.tcl \
	  flow/scripts/capture_regs_top.tcl flow/scripts/place_scale_top.tcl)

$(TOP_STAMPS)/gpl.done: $(TOP_STAMPS)/gpl.sum
	$(call orfs,$(TOP)) do-3_1_place_gp_skip_io
	cp $(TOP_OUT)/3_1_place_gp_skip_io.odb $(TOP_OUT)/3_2_place_iop.odb
	$(call orfs,$(TOP)) do-3_3_place_gp
	touch $@

# Repair after placement times the tiles by their views, so those count too
$(TOP_STAMPS)/place.sum: $(TOP_STAMPS)/gpl.done FORCE
	$(call content_sum,$(TOP_CONFIG) $(TOP_OUT)/3_3_place_gp.odb flow/scripts/repair_place_top.tcl \
	  flow/scripts/repair_place.tcl flow/scripts/rebuffer_chains.tcl flow/scripts/corner_slack.tcl \
	  $(TILE_OUT)/$(TILE)_slow.lib $(TILE_OUT)/$(TILE)_fast.lib)

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sum
	$(call orfs,$(TOP)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(TOP_STAMPS)/cts.sum: $(TOP_STAMPS)/place.done FORCE
	$(call content_sum,$(TOP_CONFIG) $(TOP_SDC) flow/scripts/scan_enable_free_top.sdc \
	  $(TOP_OUT)/3_place.odb \
	  flow/scripts/pre_cts_top.tcl flow/scripts/post_cts_top.tcl flow/scripts/sync_pairs.tcl \
	  flow/scripts/rebuffer_chains.tcl \
	  flow/scripts/legalize_reach.tcl \
	  flow/scripts/post_cts.tcl \
	  flow/scripts/shift_hold_top.tcl flow/scripts/corner_slack.tcl)

# The flow times func mode alone, so shift-mode hold is repaired after the
# tree in a session of its own
$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sum
	$(call orfs,$(TOP)) do-4_1_cts do-4_cts
	rm -f $(TOP_OUT)/4_2_shift_hold.done
	$(call orfs,$(TOP)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/shift_hold_top.tcl \
	  RUN_LOG_NAME_STEM=4_2_shift_hold
	test -f $(TOP_OUT)/4_2_shift_hold.done
	touch $@

$(TOP_STAMPS)/grt.sum: $(TOP_STAMPS)/cts.done FORCE
	$(call content_sum,$(TOP_CONFIG) $(TOP_OUT)/4_cts.odb flow/scripts/pre_grt_top.tcl flow/scripts/legalize_reach.tcl \
	  flow/scripts/tile_antennas_top.tcl flow/covey_dbf/grt.mk)

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sum
	$(call orfs,$(TOP)) $(TOP_GRT_SETTINGS) do-5_1_grt
	touch $@

$(TOP_STAMPS)/route.sum: $(TOP_STAMPS)/grt.done FORCE
	$(call content_sum,$(TOP_CONFIG) $(TOP_OUT)/5_1_grt.odb flow/covey_dbf/route.mk)

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sum
	$(call orfs,$(TOP)) $(TOP_ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The tiles' GDS is merged into the top's, so it counts too
$(TOP_STAMPS)/gds.sum: $(TOP_STAMPS)/route.done FORCE
	@mkdir -p $(@D) && echo "TOP_ECO_MODES=$(TOP_ECO_MODES) $(eco_untimed_hold_$(TOP)) $(eco_chain_$(TOP)) $(eco_antenna_$(TOP)) $(eco_recovery_$(TOP)) $(eco_port_hold_$(TOP)) $(foreach m,$(eco_hold_modes_$(TOP)),$(m): $(eco_hold_$(m)_$(TOP)))" \
	  > $(TOP_STAMPS)/gds.settings
	$(call content_sum,$(TOP_OUT)/5_route.odb $(TILE_OUT)/6_final.gds $(TOP_SDC) flow/scripts/eco.tcl \
	  flow/scripts/sync_pairs.tcl flow/scripts/chain_buffers.tcl flow/scripts/eco_port_hold.tcl \
	  flow/scripts/antenna_near.tcl \
	  flow/scripts/fastroute_top.tcl $(TOP_STAMPS)/gds.settings)

# The tiles' GDS is merged only here, so it is named at this stage, whose
# sum counts it, beside the cascade SRAM's that the configuration gives
TOP_GDS_FILES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
                 $(TILE_OUT)/6_final.gds

# ECO rounds of the routed top. Each round routes again for 30 to 40
# minutes on a loaded machine, and shift-mode hold is repaired after the
# tree (shift_hold_top.tcl) on trees that the test-input chains balance, and
# in the func rounds by delay cells from a fast-corner reading of shift
# mode, so a round in shift mode is left to TOP_ECO_MODES="func shift".
# A second func round (TOP_ECO_MODES="func func_2") repairs on sign-off's
# extraction of the first round's routing: in run 051 the single round read
# +0.204 ns of setup before its routing, and sign-off read -0.332 ns through
# a repeater that the round had made (review L21). The second round keeps
# the forwarded clocks' leaves, since the beam outputs' delay cells follow
# hold slacks read on them. Its first round alone took 57 minutes in run
# 052, whose single round left -0.151 ns of setup through a net that the
# round had timed on placement estimates (EST-0027), so the second round is
# in the default from run 053 on. A third func round (func_3) repairs on
# sign-off's extraction of the second: in run 063 the second round read
# +0.177 ns after its repair, and sign-off then read -0.090 ns at six u_sum
# endpoints behind an sg13g2_nand3_1 that drove 78 fF at a 1.07 ns slew
# (u_sum.t23_i[5] to zs_i[24]); the kit has no larger nand3, and the slew
# buffers of a round (setup_slew_buffers) take the nets on paths under the
# repair's margin as that round reads them.
TOP_ECO_MODES ?= func func_2 func_3

$(TOP_STAMPS)/gds.done: $(TOP_STAMPS)/gds.sum
	$(call orfs,$(TOP)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(if $(filter func,$(TOP_ECO_MODES)),$(call eco_round,$(TOP),func))
	$(if $(filter func_2,$(TOP_ECO_MODES)),$(call eco_round,$(TOP),func,_2,ECO_FORWARD_KEEP=1))
	$(if $(filter func_3,$(TOP_ECO_MODES)),$(call eco_round,$(TOP),func,_3,ECO_FORWARD_KEEP=1))
	$(if $(filter shift,$(TOP_ECO_MODES)),$(call eco_round,$(TOP),shift))
	$(call orfs,$(TOP)) ADDITIONAL_GDS="$(TOP_GDS_FILES)" do-gds
	touch $@

# Hand-off views of the routed top: LEF and one Liberty view a corner
$(TOP_STAMPS)/abstract.done: $(TOP_STAMPS)/gds.done
	$(call abstract_views,$(TOP),6_final)
	touch $@

.PHONY: top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-gds \
  top-abstract top-check-gpl
top-synth:     $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-gpl:       $(TOP_STAMPS)/gpl.done
top-place:     $(TOP_STAMPS)/place.done
top-cts:       $(TOP_STAMPS)/cts.done
top-grt:       $(TOP_STAMPS)/grt.done
top-route:     $(TOP_STAMPS)/route.done
top-gds:       $(TOP_STAMPS)/gds.done
top-abstract:  $(TOP_STAMPS)/abstract.done

top-check-gpl: top-gpl
	$(call placed_check,$(TOP),3_3_place_gp)

# ============================================================================
# Floorplan and scan targets
# ============================================================================

.PHONY: check-floorplan-tile check-floorplan-top test-check-floorplan

check-floorplan-tile: tile-check-gpl
	$(PYTHON) scripts/check_floorplan.py --level tile --config $(TILE_CONFIG) \
	  --def $(TILE_OUT)/3_3_place_gp.def

check-floorplan-top: top-check-gpl
	$(PYTHON) scripts/check_floorplan.py --level top --config $(TOP_CONFIG) \
	  --def $(TOP_OUT)/3_3_place_gp.def --tile-def $(TILE_OUT)/3_3_place_gp.def \
	  --lef $(TILE_OUT)/$(TILE).lef

# The check must fail on a floorplan that breaks its rules
test-check-floorplan:
	@if $(PYTHON) scripts/check_floorplan.py --level tile --config $(TILE_CONFIG) \
	    --def tests/cases/floorplan_bad_tile.def; then \
	  echo "FAIL check_floorplan.py passed a bad floorplan"; exit 1; \
	else \
	  echo "PASS check_floorplan.py rejects a bad floorplan"; \
	fi
	@if $(PYTHON) scripts/check_floorplan.py --level tile --config $(TILE_CONFIG) \
	    --def tests/cases/missing.def; then \
	  echo "FAIL check_floorplan.py passed a missing file"; exit 1; \
	else \
	  echo "PASS check_floorplan.py rejects a missing file"; \
	fi

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff-bench signoff-early-tile signoff-early-top

signoff-bench:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench
	$(SIGNOFF) run signoff/$(TILE).toml --only lock,design,bench

signoff-early-tile: tile-check-gpl
	$(SIGNOFF) run signoff/$(TILE).toml --early $(TILE_OUT)/3_3_place_gp.odb

# CI places only the tile, so the top is judged on its netlist
signoff-early-top: top-synth
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_OUT)/1_2_yosys.v

# ============================================================================
# Model, own checks and sign-off
# ============================================================================

MODEL_BUILD := $(BUILD)/model

.PHONY: model-test
model-test:
	mkdir -p $(MODEL_BUILD)
	verilator --binary --timing -Wno-fatal --top-module dbf_model_test \
	  -Mdir $(MODEL_BUILD)/obj model/dbf_model_pkg.sv model/dbf_model_test.sv \
	  > $(MODEL_BUILD)/build.log 2>&1
	$(MODEL_BUILD)/obj/Vdbf_model_test | tee $(MODEL_BUILD)/model_test.log
	grep -q "MODEL TEST PASS" $(MODEL_BUILD)/model_test.log

.PHONY: reset-check
reset-check:
	scripts/reset_xcheck.sh

# The project's own checks read the netlists and parasitics that each
# level's whole sign-off run leaves under build/signoff
SIGNOFF_TOP  := $(BUILD)/signoff/$(TOP)
SIGNOFF_TILE := $(BUILD)/signoff/$(TILE)

.PHONY: checks check-reset check-reset-netlist check-flat check-timing-report check-scan \
  check-scan-enable check-abstract check-grt check-antenna check-final-tile check-final-top check-tests
CHECKS := check-reset check-reset-netlist check-flat check-boundary check-timing-report check-scan \
  check-scan-enable check-abstract check-grt check-antenna check-final-tile check-final-top check-tests
checks: $(CHECKS)

# Each check is a target of its own, so that make -k runs them all
check-reset:
	scripts/reset_xcheck.sh

check-reset-netlist:
	scripts/reset_xcheck.sh --netlist $(SIGNOFF_TOP)/layout/final.v \
	  $(SIGNOFF_TILE)/layout/final.v --out $(BUILD)/checks/reset_xcheck_netlist

check-flat:
	scripts/flat_timing.sh $(SIGNOFF_TOP) $(SIGNOFF_TILE)

# Hierarchical against flat slack at every tile pin, the tiles timed by
# the views that the top was built on
.PHONY: check-boundary
check-boundary:
	scripts/boundary_timing.sh $(SIGNOFF_TOP) $(SIGNOFF_TILE) $(TILE_OUT)

# Reads the flat timing logs that check-flat leaves, without running it
check-timing-report:
	$(PYTHON) scripts/timing_checks_report.py --top $(SIGNOFF_TOP) --tile $(SIGNOFF_TILE) \
	  --flat $(BUILD)/checks/flat_timing --out doc/timing_checks.rst

check-scan:
	scripts/scan_flush.sh $(SIGNOFF_TOP)/layout/final.v $(SIGNOFF_TILE)/layout/final.v

# $(call scan_enable_check,DESIGN,STAGE,SDC) finds a setup and a hold check
# from scan_en at every SCE pin in shift mode; the marker is written last
scan_enable_check = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/scan_enable_timing.tcl \
	  RUN_LOG_NAME_STEM=scan_enable_$(2) CORNERS=slow SCAN_ENABLE_STAGE=$(2) SCAN_ENABLE_SDC=$(3) && \
	  test -f $(call results,$(1))/$(2).scan_enable

check-scan-enable:
	$(call scan_enable_check,$(TILE),6_final,$(CURDIR)/flow/sdc/$(TILE).sdc)
	$(call scan_enable_check,$(TOP),6_final,$(CURDIR)/flow/sdc/$(TOP).sdc)

check-abstract:
	$(PYTHON) scripts/check_abstract.py --lef $(TILE_OUT)/$(TILE).lef

check-grt:
	scripts/check_grt.sh $(FLOW_BUILD)/$(TOP)/logs/$(PLATFORM)/$(TOP)/base/5_1_grt.log

check-antenna:
	scripts/antenna_strict.sh $(TOP_OUT)/6_final.gds $(TOP)

check-final-tile:
	$(PYTHON) scripts/check_floorplan.py --final --level tile --config $(TILE_CONFIG) --def $(TILE_OUT)/6_final.def

check-final-top:
	$(PYTHON) scripts/check_floorplan.py --final --level top --config $(TOP_CONFIG) --def $(TOP_OUT)/6_final.def \
	  --tile-def $(TILE_OUT)/6_final.def --lef $(TILE_OUT)/$(TILE).lef

check-tests:
	tests/test_checks.sh $(SIGNOFF_TOP) $(SIGNOFF_TILE)

.PHONY: signoff signoff-tile signoff-top
# Cores for each whole sign-off run. The tile's run goes on beside the
# top's flow (make -j2 signoff-levels), 8 flow threads and 6 here on 15 cores.
SIGNOFF_JOBS ?= 6
# SIGNOFF_FLAGS=--record writes the whole runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
# The own checks after the whole runs, side by side (flat timing and the
# boundary comparison run four sessions each, the strict antenna deck one),
# then the gating, recovery and removal report, which reads flat timing
CHECK_JOBS ?= 3

.PHONY: signoff-levels
# The top's run judges each tile by the tile's whole run on the same GDS
# (build/signoff/dbf_tile), so it starts once that run has ended, whatever
# its verdict; signoff-tile then gives that verdict's exit status
.PHONY: signoff-tile-run
signoff-tile-run: tile-gds tile-abstract
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$(TILE).toml; \
	  echo $$? > $(BUILD)/signoff/$(TILE).status

signoff-tile: signoff-tile-run
	@status=$$(cat $(BUILD)/signoff/$(TILE).status); echo "signoff $(TILE): exit status $$status"; \
	  test "$$status" = 0

signoff-top: top-gds signoff-tile-run
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$(TOP).toml

signoff-levels: signoff-tile signoff-top

# Both levels side by side, then the own checks on their outputs and the
# hand-off; every part runs, and the target fails if any part failed
signoff:
	rc=0; \
	$(MAKE) -k -j2 signoff-levels || rc=1; \
	$(MAKE) -k -j$(CHECK_JOBS) $(filter-out check-timing-report,$(CHECKS)) || rc=1; \
	$(MAKE) -k check-timing-report || rc=1; \
	$(MAKE) handoff || rc=1; \
	exit $$rc

# Hand-off views of both levels in one folder, each level's files named
# after it: GDS, LEF, Liberty a corner, netlist, SPEF at each extraction
# corner from the whole sign-off run, and the constraints
HANDOFF := $(BUILD)/handoff

# Short excerpts of the whole runs' timing reports and of flat timing, for
# the documents: make report-excerpts RUN=NNN COMMIT=HASH
.PHONY: report-excerpts
report-excerpts:
	test -n "$(RUN)" && test -n "$(COMMIT)"
	$(PYTHON) scripts/report_excerpts.py --signoff $(SIGNOFF_TILE) --run $(RUN) --commit $(COMMIT) \
	  --out doc/reports/$(TILE)_timing.txt
	$(PYTHON) scripts/report_excerpts.py --signoff $(SIGNOFF_TOP) --flat $(BUILD)/checks/flat_timing \
	  --run $(RUN) --commit $(COMMIT) --out doc/reports/$(TOP)_timing.txt

.PHONY: handoff
handoff: tile-abstract top-abstract
	scripts/handoff.sh --flow $(FLOW_BUILD) --signoff $(BUILD)/signoff --out $(HANDOFF)

# ============================================================================
# CI
# ============================================================================

.PHONY: ci-flow
ci-flow: tile-check-gpl check-floorplan-tile test-check-floorplan

# ============================================================================
# Pictures
# ============================================================================

# KLayout's Python module draws the routed GDS in the kit's layer colours
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: tile-picture top-picture
tile-picture: tile-gds
	$(KLAYOUT_PYTHON) flow/scripts/save_gds_picture.py $(TILE_OUT)/6_final.gds \
	  doc/images/$(TILE)_final.png 1200

top-picture: top-gds
	$(KLAYOUT_PYTHON) flow/scripts/save_gds_picture.py $(TOP_OUT)/6_final.gds \
	  doc/images/$(TOP)_final.png 1000

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_BUILD)/$(TILE) $(FLOW_BUILD)/$(TOP)
