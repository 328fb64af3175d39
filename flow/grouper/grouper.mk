# Top level build

GROUPER_BUILD    := $(BUILD)/grouper
GROUPER_TOP      := grouper
GROUPER_RTL      ?= rtl/grouper_pkg.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv \
    rtl/bist_collar.sv rtl/bist_gate.sv rtl/sram_2p_256x32.sv rtl/squarer.sv rtl/integrator.sv \
    rtl/ctl_frontend.sv rtl/ctl_core.sv rtl/reg_file.sv rtl/tap_controller.sv rtl/bist_controller.sv \
    rtl/canceller.sv rtl/grouper.sv
GROUPER_BLACKBOXES := canceller
GROUPER_SDC      ?= $(firstword $(wildcard constraints/grouper/flow.sdc) constraints/grouper/func.sdc)
GROUPER_CONFIG   := flow/grouper/config.mk
GROUPER_RESULTS   = $(GROUPER_BUILD)/orfs/results/ihp-sg13g2/grouper/base

# The partitions enter the layout as the abstract and timing views of the
# placed partition.
GROUPER_VIEWS      ?= $(BUILD)/canceller/views
GROUPER_VIEW_FILES  = $(GROUPER_VIEWS)/canceller.lef $(GROUPER_VIEWS)/canceller_slow.lib \
    $(GROUPER_VIEWS)/canceller_fast.lib
GROUPER_ORFS_ARGS   = GROUPER_BUILD=$(abspath $(GROUPER_BUILD)) GROUPER_SDC=$(abspath $(GROUPER_SDC)) \
    CANCELLER_VIEWS=$(abspath $(GROUPER_VIEWS)) CANCELLER_RESULTS=$(abspath $(CANCELLER_RESULTS)) \
    RC_CAP_SCALE='$(GROUPER_RC_CAP_SCALE)'

# The layout's estimates, its ECO and its reports take each corner at
# sign-off's RC, as the project's flat timing does
GROUPER_RC_CAP_SCALE = $(foreach corner,slow fast,$(corner) $(CHECKS_RC_SCALE_$(CHECKS_RC_$(corner))))

# Reports and gates of the layout time the partitions by their views
GROUPER_LAYOUT_BUILD       = $(GROUPER_BUILD)
GROUPER_LAYOUT_RESULTS     = $(GROUPER_RESULTS)
GROUPER_LAYOUT_SDC         = $(GROUPER_SDC)
GROUPER_LAYOUT_SYNTH_LIBS  = $(GROUPER_VIEWS)/canceller_slow.lib
GROUPER_LAYOUT_FAST_LIBS   = $(GROUPER_VIEWS)/canceller_fast.lib
GROUPER_LAYOUT_TYP_LIBS    = $(GROUPER_VIEWS)/canceller_typ.lib
GROUPER_LAYOUT_RC_TCL      = flow/scripts/rc_corners.tcl
GROUPER_LAYOUT_RC_CAP_SCALE = $(GROUPER_RC_CAP_SCALE)
GROUPER_LAYOUT_LAYER_CAPACITANCE = $(shell sed -n 's/^LAYER_CAPACITANCE: //p' $(GROUPER_BUILD)/keys/floorplan.vars)
GROUPER_SCAN_ENABLE       := scan_en
GROUPER_SCAN_END          := flop
GROUPER_SCAN_PARTITION_CHAINS = $(CANCELLER_BUILD)/handoff/canceller_scan_chains.txt

# Every constraint file beside the one read, since it may source them
GROUPER_SDC_FILES = $(sort $(GROUPER_SDC) $(wildcard $(dir $(GROUPER_SDC))*.sdc))

# Settings that each layout stage reads from the flow's configuration
GROUPER_COMMON_VARS := PLATFORM DESIGN_NAME SDC_FILE NUM_CORES OPENROAD_EXE PNR_SEED CORNERS \
    SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS DONT_USE_CELLS LAYER_PARASITICS_FILE RC_CAP_SCALE TECH_LEF \
    LAYER_CAPACITANCE
GROUPER_FLOORPLAN_VARS := $(GROUPER_COMMON_VARS) SYNTH_NETLIST_FILES DIE_AREA CORE_AREA \
    MAKE_TRACKS MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V \
    POST_FLOORPLAN_TCL SCAN_CELL SCAN_CLOCKS SCAN_ENABLE_PORT MACRO_PLACEMENT_TCL \
    POST_MACRO_PLACE_TCL TAPCELL_TCL PDN_TCL POST_PDN_TCL REMOVE_ABC_BUFFERS SETUP_SLACK_MARGIN \
    TIE_SEPARATION FASTROUTE_TCL SPARE_TCL SPARE_CELLS SPARE_TIE_CELL SPARE_TIES SPARE_TIE_FANOUT SPARE_REACH \
    SPARE_REGIONS SPARE_FENCES
GROUPER_GLOBAL_PLACE_VARS := $(GROUPER_COMMON_VARS) PLACE_DENSITY GPL_TIMING_DRIVEN \
    GPL_ROUTABILITY_DRIVEN POST_GLOBAL_PLACE_TCL SCAN_STITCH_TCL SCAN_CHAINS SCAN_PARTITION_CHAINS \
    SCAN_IN_PORT SCAN_OUT_PORT SCAN_HOP_LIMIT SCAN_LOCKUP_CELL SCAN_TIE_CELL SCAN_BUFFER_CELL SCAN_SYNC_FIRST \
    TIE_SHARE_TCL TIE_FANOUT TIE_DISTANCE \
    PLACE_PINS_ARGS DONT_BUFFER_PORTS GLOBAL_PLACEMENT_ARGS CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
GROUPER_DETAIL_PLACE_VARS := $(GROUPER_COMMON_VARS) CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
    DETAIL_PLACEMENT_ARGS TNS_END_PERCENT EARLY_SIZING_CAP_RATIO HOLD_SLACK_MARGIN CAP_MARGIN SLEW_MARGIN
GROUPER_CTS_VARS := $(GROUPER_COMMON_VARS) CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
    CTS_SKEW_LIMIT CTS_BUF_LIST PRE_CTS_TCL SKIP_CTS_REPAIR_TIMING POST_CTS_TCL REPAIR_SDC HOLD_SLACK_MARGIN \
    SETUP_SLACK_MARGIN TNS_END_PERCENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT CTS_REMOVE_UNLOADED CTS_REPAIR_TCL \
    READ_CLOCK_MACROS READ_CLOCK_CELL READ_CLOCK_NAME READ_CLOCK_LEAD READ_CLOCK_REACH \
    READ_CLOCK_FANOUT READ_CLOCK_TRIALS READ_CLOCK_MAX_SLEW
GROUPER_GLOBAL_ROUTE_VARS := $(GROUPER_COMMON_VARS) FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    GLOBAL_ROUTE_ARGS PRE_GLOBAL_ROUTE_TCL ANTENNA_BUFFER_CELL ANTENNA_BUFFER_REACH POST_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR \
    MAX_REPAIR_ANTENNAS_ITER_GRT HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT CAP_MARGIN SLEW_MARGIN
GROUPER_DETAIL_ROUTE_VARS := $(GROUPER_COMMON_VARS) DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION \
    MAX_REPAIR_ANTENNAS_ITER_DRT OR_SEED FILL_CELLS
GROUPER_ECO_VARS := $(GROUPER_COMMON_VARS) PLATFORM_DIR TECH_LEF RCX_RULES REPAIR_SDC ECO_CAP_SCALE \
    ECO_REPAIRS ECO_HOLD_GUARD SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT SLEW_MARGIN CAP_MARGIN \
    CELL_PAD_IN_SITES_DETAIL_PLACEMENT FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER OR_SEED \
    DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS
GROUPER_FINAL_VARS := $(GROUPER_COMMON_VARS) RCX_RULES PWR_NETS_VOLTAGES GND_NETS_VOLTAGES \
    GDS_FILES ADDITIONAL_GDS KLAYOUT_TECH_FILE

GB := $(GROUPER_BUILD)

.PHONY: synth-grouper floorplan-grouper global-place-grouper place-grouper check-grouper \
    check-floorplan-grouper check-floorplan-canceller clean-grouper cts-grouper global-route-grouper \
    route-grouper eco-grouper gds-grouper signoff-grouper picture-grouper congestion-grouper

synth-grouper: $(GB)/synth.done
floorplan-grouper: $(GB)/floorplan.done
global-place-grouper: $(GB)/global_place.done
place-grouper: $(GB)/detail_place.done
cts-grouper: $(GB)/cts.done
global-route-grouper: $(GB)/global_route.done
route-grouper: $(GB)/detail_route.done
eco-grouper: $(GB)/eco.done
gds-grouper: $(GB)/gds.done

# Synthesis, with the partitions as black boxes
$(GB)/keys/synth.key: FORCE
	@$(STAGE_KEY) $@ --files $(GROUPER_RTL) $(GROUPER_SDC_FILES) tools/synth.tcl \
	    --text "libs $(SLOW_LIBS)" --text "dont_use $(SYNTH_DONT_USE)" --text "threads $(SYNTH_THREADS)" \
	    --text "blackboxes $(GROUPER_BLACKBOXES)"

$(GB)/synth.done: $(GB)/keys/synth.key
	@rm -f $@
	$(call synthesize,GROUPER)
	@touch $@

# Views of the partition, from its own flow. Views given from elsewhere
# (GROUPER_VIEWS=...) are taken as they are.
ifeq ($(GROUPER_VIEWS),$(BUILD)/canceller/views)
$(GROUPER_VIEW_FILES) &: $(BUILD)/canceller/gds.done flow/scripts/write_views.tcl flow/scripts/spef_corner.tcl
	$(MAKE) --no-print-directory views-canceller
endif

# Floorplan: scan flops, partitions and memories, fences, pins, grid
$(GB)/keys/floorplan.key: $(GB)/synth.done $(GROUPER_VIEW_FILES) FORCE
	$(call orfs_vars,GROUPER,$(GROUPER_FLOORPLAN_VARS),$(GB)/keys/floorplan.vars)
	@$(STAGE_KEY) $@ --files $(GB)/synth/grouper.v $(GROUPER_SDC_FILES) $(GROUPER_VIEW_FILES) \
	    flow/grouper/floorplan.tcl flow/grouper/pins.tcl flow/grouper/grid.tcl flow/grouper/straps.tcl flow/grouper/fastroute.tcl \
	    flow/scripts/rc_corners.tcl flow/scripts/make_tracks.tcl flow/scripts/scan_replace.tcl flow/scripts/spares.tcl \
	    --vars $(GB)/keys/floorplan.vars

$(GB)/floorplan.done: $(GB)/keys/floorplan.key
	@rm -f $@
	$(call orfs,GROUPER,do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	    do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,floorplan)
	$(call save_stage,GROUPER,2_floorplan)
	@cp $(GROUPER_RESULTS)/power_sources.toml $(GB)/power_sources.toml
	@touch $@

# Global placement, with the south pins placed between its two passes
$(GB)/keys/global_place.key: $(GB)/floorplan.done FORCE
	$(call orfs_vars,GROUPER,$(GROUPER_GLOBAL_PLACE_VARS),$(GB)/keys/global_place.vars)
	@$(STAGE_KEY) $@ --files $(GROUPER_RESULTS)/2_floorplan.odb flow/grouper/scan_stitch.tcl \
	    flow/scripts/global_place_post.tcl flow/scripts/share_ties.tcl \
	    --vars $(GB)/keys/global_place.vars

$(GB)/global_place.done: $(GB)/keys/global_place.key
	@rm -f $@
	$(call orfs,GROUPER,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,global_place)
	$(call save_stage,GROUPER,3_3_place_gp)
	$(call report_stage,GROUPER_LAYOUT,3_3_place_gp)
	@touch $@

# Repair and detailed placement
$(GB)/keys/detail_place.key: $(GB)/global_place.done FORCE
	$(call orfs_vars,GROUPER,$(GROUPER_DETAIL_PLACE_VARS),$(GB)/keys/detail_place.vars)
	@$(STAGE_KEY) $@ --files $(GROUPER_RESULTS)/3_3_place_gp.odb --vars $(GB)/keys/detail_place.vars

$(GB)/detail_place.done: $(GB)/keys/detail_place.key
	@rm -f $@
	$(call orfs,GROUPER,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,detail_place)
	$(call save_stage,GROUPER,3_place)
	$(call report_stage,GROUPER_LAYOUT,3_place)
	@touch $@

# Clock trees and the repair behind them
$(GB)/keys/cts.key: $(GB)/detail_place.done FORCE
	$(call orfs_vars,GROUPER,$(GROUPER_CTS_VARS),$(GB)/keys/cts.vars)
	@$(STAGE_KEY) $@ --files $(GROUPER_RESULTS)/3_place.odb $(GROUPER_SDC_FILES) tools/cts_pre.tcl flow/grouper/cts_post.tcl \
	    flow/scripts/cts_post.tcl flow/scripts/unloaded.tcl flow/scripts/rc_corners.tcl --vars $(GB)/keys/cts.vars

$(GB)/cts.done: $(GB)/keys/cts.key
	@rm -f $@
	$(call orfs,GROUPER,do-4_1_cts do-4_cts,cts)
	$(call save_stage,GROUPER,4_cts)
	$(call report_stage,GROUPER_LAYOUT,4_cts,placement,1)
	$(call report_clocks,GROUPER_LAYOUT,4_cts,placement)
	@touch $@

# Global routing, with antenna cells at the partitions, repair and diodes on
# its parasitics. Judge congestion and timing here before detailed routing.
$(GB)/keys/global_route.key: $(GB)/cts.done FORCE
	$(call orfs_vars,GROUPER,$(GROUPER_GLOBAL_ROUTE_VARS),$(GB)/keys/global_route.vars)
	@$(STAGE_KEY) $@ --files $(GROUPER_RESULTS)/4_cts.odb flow/grouper/antennas.tcl flow/grouper/fastroute.tcl \
	    flow/scripts/rc_corners.tcl --vars $(GB)/keys/global_route.vars

$(GB)/global_route.done: $(GB)/keys/global_route.key
	@rm -f $@
	$(call orfs,GROUPER,do-5_1_grt,global_route)
	@grep -h "^antennas:" $(GB)/logs/global_route.log || true
	@grep -h "GRT-9010\|GRT-0018" $(GB)/logs/global_route.log | tail -3 || true
	$(call report_stage,GROUPER_LAYOUT,5_1_grt,global_routing,1)
	@touch $@

# Detailed routing and fill
$(GB)/keys/detail_route.key: $(GB)/global_route.done FORCE
	$(call orfs_vars,GROUPER,$(GROUPER_DETAIL_ROUTE_VARS),$(GB)/keys/detail_route.vars)
	@$(STAGE_KEY) $@ --files $(GROUPER_RESULTS)/5_1_grt.odb --vars $(GB)/keys/detail_route.vars

$(GB)/detail_route.done: $(GB)/keys/detail_route.key
	@rm -f $@
	$(call orfs,GROUPER,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,detail_route)
	@grep -h "Number of violations\|DRT-0199" $(GB)/logs/detail_route.log | tail -2 || true
	@touch $@

# ECO on the routed database: the repairs that the misses at both corners
# call for, with incremental routing. The router's database stays as
# 5_3_fillcell.odb, and the ECO writes 5_route.odb, which the final stage
# reads. A new route copies the router's database there again, so the ECO
# then runs again, whether or not its key changed.
$(GB)/keys/eco.key: $(GB)/detail_route.done FORCE
	$(call orfs_vars,GROUPER,$(GROUPER_ECO_VARS),$(GB)/keys/eco.vars)
	@$(STAGE_KEY) $@ --files $(GROUPER_RESULTS)/5_3_fillcell.odb $(GROUPER_SDC_FILES) flow/scripts/eco.tcl flow/scripts/unloaded.tcl \
	    flow/scripts/rc_corners.tcl --vars $(GB)/keys/eco.vars

$(GB)/eco.done: $(GB)/keys/eco.key $(GB)/detail_route.done
	@rm -f $@
	$(call eco,GROUPER,5_3_fillcell,5_route)
	@touch $@

# Final database with extracted parasitics, then the GDS with the
# partitions' own merged in
$(GB)/keys/final.key: $(GB)/eco.done FORCE
	$(call orfs_vars,GROUPER,$(GROUPER_FINAL_VARS),$(GB)/keys/final.vars)
	@$(STAGE_KEY) $@ --files $(GROUPER_RESULTS)/5_route.odb $(CANCELLER_RESULTS)/6_final.gds flow/scripts/rc_corners.tcl \
	    --vars $(GB)/keys/final.vars

$(GB)/gds.done: $(GB)/keys/final.key
	@rm -f $@
	$(call orfs,GROUPER,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,final)
	$(call orfs,GROUPER,do-gds,gds)
	$(call save_stage,GROUPER,6_final)
	$(call report_stage,GROUPER_LAYOUT,6_final,spef,1,$(GROUPER_RESULTS)/6_final.spef)
	$(call report_clocks,GROUPER_LAYOUT,6_final,spef,$(GROUPER_RESULTS)/6_final.spef)
	$(call write_scan_chains,GROUPER,6_final,$(GB)/handoff/grouper_scan_chains.txt)
	@ls -l $(GROUPER_RESULTS)/6_final.gds $(GROUPER_RESULTS)/6_final.def
	@touch $@

# Sign-off of the routed top, every check, at each grade. Each names its
# own grade's partition run. SIGNOFF_ARGS=--record writes the run's figures
# to runs/signoff.csv.
.PHONY: signoff-grouper signoff-grouper-150
signoff-grouper: $(GB)/gds.done
	signoff run signoff/grouper.toml --out $(BUILD)/signoff/grouper -j 8 $(SIGNOFF_ARGS)

signoff-grouper-150: $(GB)/gds.done
	signoff run signoff/grouper_150.toml --out $(BUILD)/signoff/grouper_150 -j 8 $(SIGNOFF_ARGS)

# Layout picture for the run records, and a half-size copy for the README,
# cut to 64 colours to stay small
picture-grouper: $(GB)/gds.done
	@mkdir -p $(GB)/reports
	@PICTURE_DEF=$(GROUPER_RESULTS)/6_final.def PICTURE_PNG=$(GB)/reports/grouper_layout.png \
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(GROUPER_VIEWS)/canceller.lef' QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init flow/scripts/save_picture.tcl > $(GB)/reports/picture.log 2>&1 \
	    || { tail -20 $(GB)/reports/picture.log; exit 1; }
	@convert $(GB)/reports/grouper_layout.png -colors 64 PNG8:runs/grouper_layout.png
	@convert $(GB)/reports/grouper_layout.png -resize 50% -colors 64 PNG8:runs/grouper_layout_small.png
	@echo "picture: runs/grouper_layout.png, runs/grouper_layout_small.png"

# Congestion map of the top at global routing and a picture of the placed
# south-east corner, for the congestion record, cut to 64 colours
congestion-grouper: $(GB)/global_route.done
	$(call save_stage,GROUPER,5_1_grt)
	@PICTURE_DEF=$(GROUPER_RESULTS)/5_1_grt.def PICTURE_FASTROUTE=flow/grouper/fastroute.tcl \
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(GROUPER_VIEWS)/canceller.lef' PICTURE_AREA='1800 0 3340 800' \
	PICTURE_PLACEMENT=$(GB)/reports/grouper_placement.png PICTURE_CONGESTION=$(GB)/reports/grouper_congestion.png \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init flow/scripts/congestion_picture.tcl > $(GB)/reports/congestion.log 2>&1 \
	    || { tail -20 $(GB)/reports/congestion.log; exit 1; }
	@grep -h "GRT-9010\|GRT-9011\|GRT-0018" $(GB)/reports/congestion.log || true
	@convert $(GB)/reports/grouper_congestion.png -colors 64 PNG8:runs/grouper_congestion.png
	@convert $(GB)/reports/grouper_placement.png -colors 64 PNG8:runs/grouper_placement.png
	@echo "picture: runs/grouper_congestion.png, runs/grouper_placement.png"

# Gates on the placed top
check-grouper: $(GB)/detail_place.done
	$(call check_placed,GROUPER_LAYOUT,3_place,0)

check-floorplan-grouper: $(GB)/detail_place.done
	$(PYTHON) scripts/check_floorplan.py --level grouper --def $(GROUPER_RESULTS)/3_place.def \
	    --lef $(GROUPER_VIEWS)/canceller.lef --vars $(GB)/keys/floorplan.vars \
	    --partition-def $(CANCELLER_RESULTS)/3_place.def --partition-vars $(BUILD)/canceller/keys/floorplan.vars \
	    --signoff-config signoff/grouper.common.toml --self-test

# The same check on the partition, as far as CI places it
check-floorplan-canceller: $(BUILD)/canceller/global_place.done
	$(PYTHON) scripts/check_floorplan.py --level canceller --def $(CANCELLER_RESULTS)/3_3_place_gp.def \
	    --vars $(BUILD)/canceller/keys/floorplan.vars --self-test

# Abstract and timing views of the routed top for chip integration, one
# session per corner, each with the partitions' views of its corner
GROUPER_VIEW_SDC ?= constraints/grouper/views.sdc
.PHONY: views-grouper
views-grouper: $(GB)/gds.done
	$(call write_macro_views,GROUPER,6_final,fast,$(GROUPER_RESULTS)/6_final.spef,$(GROUPER_LAYOUT_FAST_LIBS))
	$(call write_macro_views,GROUPER,6_final,typ,$(GROUPER_RESULTS)/6_final.spef,$(GROUPER_LAYOUT_TYP_LIBS))
	$(call write_macro_views,GROUPER,6_final,slow,$(GROUPER_RESULTS)/6_final.spef,$(GROUPER_LAYOUT_SYNTH_LIBS))
	@ls -l $(GB)/views/*.lib $(GB)/views/*.lef

clean: clean-grouper
clean-grouper:
	rm -rf $(GB)/synth $(GB)/orfs $(GB)/logs $(GB)/keys $(GB)/reports $(GB)/handoff $(GB)/views $(GB)/*.done \
	    $(GB)/power_sources.toml
