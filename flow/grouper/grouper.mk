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
    SETUP_SLACK_MARGIN TNS_END_PERCENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT CTS_REMOVE_UNLOADED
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
	@$(STAGE_KEY) $@ --files $(GROUPER_RESULTS)/3_place.odb $(GROUPER_SDC_FILES) tools/cts_pre.tcl flow/scripts/cts_post.tcl \
	    flow/scripts/unloaded.tcl flow/scripts/rc_corners.tcl --vars $(GB)/keys/cts.vars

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

# Metal revision of the top, the flow variant eco: the ECO stage on release
# 1.2's routed top changes metal alone, then the final stage and the GDS
# of the variant. Spares come from the start's own table and regions.
GROUPER_ECO_BUILD          = $(GROUPER_BUILD)
GROUPER_ECO_CONFIG         = $(GROUPER_CONFIG)
GROUPER_ECO_ORFS_ARGS      = $(GROUPER_ORFS_ARGS) FLOW_VARIANT=eco
GROUPER_ECO_START_RESULTS  = $(GROUPER_RESULTS)
GROUPER_ECO_RESULTS        = $(GROUPER_BUILD)/orfs/results/ihp-sg13g2/grouper/eco
GROUPER_ECO_WORK           = $(GROUPER_BUILD)/eco
GROUPER_ECO_TOP            = $(GROUPER_TOP)
GROUPER_ECO_LEFS           = $(TECH_LEF) $(CELL_LEFS) $(GROUPER_VIEWS)/canceller.lef
GROUPER_ECO_SPARE_REGIONS  = $(shell sed -n 's/^SPARE_REGIONS: //p' $(GB)/keys/floorplan.vars)
GROUPER_ECO_SPARE_TIE_CELL = $(shell sed -n 's/^SPARE_TIE_CELL: //p' $(GB)/keys/floorplan.vars)
GROUPER_ECO_SCAN_ENABLE    = $(GROUPER_SCAN_ENABLE)
GROUPER_ECO_SCAN_END       = $(GROUPER_SCAN_END)
GROUPER_ECO_SCAN_PARTITION_CHAINS = $(GROUPER_SCAN_PARTITION_CHAINS)
GROUPER_ECO_CONNECT_TCL    = flow/scripts/metal_eco.tcl
GROUPER_ECO_SPARE_TABLE    = $(GROUPER_RESULTS)/spares.csv
GROUPER_ECO_START_SPARES   =

# New wiring stays in Metal1 to Metal4; no changed net may use a layer from
# Via4 up, which the revision holds as it was
GROUPER_ECO_MIN_LAYER    := Metal2
GROUPER_ECO_MAX_LAYER    := Metal4
GROUPER_ECO_LAYER_ORDER  := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
GROUPER_ECO_HELD_LAYERS  := Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

# Reports of the variant, with the partitions' views as the top's own
GROUPER_ECO_LAYOUT_BUILD       = $(GROUPER_ECO_WORK)
GROUPER_ECO_LAYOUT_RESULTS     = $(GROUPER_ECO_RESULTS)
GROUPER_ECO_LAYOUT_SDC         = $(GROUPER_SDC)
GROUPER_ECO_LAYOUT_SYNTH_LIBS  = $(GROUPER_LAYOUT_SYNTH_LIBS)
GROUPER_ECO_LAYOUT_FAST_LIBS   = $(GROUPER_LAYOUT_FAST_LIBS)
GROUPER_ECO_LAYOUT_TYP_LIBS    = $(GROUPER_LAYOUT_TYP_LIBS)
GROUPER_ECO_LAYOUT_RC_TCL      = $(GROUPER_LAYOUT_RC_TCL)
GROUPER_ECO_LAYOUT_RC_CAP_SCALE = $(GROUPER_RC_CAP_SCALE)
GROUPER_ECO_LAYOUT_LAYER_CAPACITANCE = $(GROUPER_LAYOUT_LAYER_CAPACITANCE)

# The changed registers, whose slack the stage reads before and after
GROUPER_ECO_LAYOUT_ENDPOINTS = {u_ctl_core.reply_rdata[0]$$_DFF_P_/D} {u_ctl_core.reply_rdata[1]$$_DFF_P_/D}
GROUPER_START_LAYOUT_BUILD      = $(GROUPER_ECO_WORK)
GROUPER_START_LAYOUT_RESULTS    = $(GROUPER_RESULTS)
GROUPER_START_LAYOUT_SDC        = $(GROUPER_SDC)
GROUPER_START_LAYOUT_SYNTH_LIBS = $(GROUPER_LAYOUT_SYNTH_LIBS)
GROUPER_START_LAYOUT_FAST_LIBS  = $(GROUPER_LAYOUT_FAST_LIBS)
GROUPER_START_LAYOUT_RC_CAP_SCALE = $(GROUPER_RC_CAP_SCALE)
GROUPER_START_LAYOUT_ENDPOINTS  = $(GROUPER_ECO_LAYOUT_ENDPOINTS)

.PHONY: eco-grouper-metal gds-grouper-eco
eco-grouper-metal: $(GB)/eco_metal.done
gds-grouper-eco: $(GB)/eco_gds.done

$(GB)/keys/eco_metal.key: $(GB)/gds.done FORCE
	@$(STAGE_KEY) $@ --files $(GROUPER_RESULTS)/6_final.odb $(GROUPER_RESULTS)/spares.csv $(GROUPER_RESULTS)/5_route.sdc \
	    $(GROUPER_VIEWS)/canceller.lef flow/scripts/metal_eco.tcl flow/scripts/metal_eco_common.tcl flow/scripts/metal_eco_route.tcl \
	    flow/scripts/metal_eco_final.tcl flow/scripts/splice_nets.py \
	    --text "regions $(GROUPER_ECO_SPARE_REGIONS) tie $(GROUPER_ECO_SPARE_TIE_CELL)" \
	    --text "layers $(GROUPER_ECO_MIN_LAYER) $(GROUPER_ECO_MAX_LAYER) held $(GROUPER_ECO_HELD_LAYERS)"

$(GB)/eco_metal.done: $(GB)/keys/eco_metal.key
	@rm -f $@
	$(call metal_eco,GROUPER_ECO)
	@touch $@

# Final stage and GDS of the variant, as the top's own, and its slack at the
# changed registers beside the start's
$(GB)/keys/eco_final.key: $(GB)/eco_metal.done FORCE
	$(call orfs_vars,GROUPER_ECO,$(GROUPER_FINAL_VARS),$(GB)/keys/eco_final.vars)
	@$(STAGE_KEY) $@ --files $(GROUPER_ECO_RESULTS)/6_1_fill.odb $(CANCELLER_RESULTS)/6_final.gds flow/scripts/rc_corners.tcl \
	    flow/scripts/report_endpoints.tcl --vars $(GB)/keys/eco_final.vars

$(GB)/eco_gds.done: $(GB)/keys/eco_final.key
	@rm -f $@
	$(call orfs,GROUPER_ECO,do-6_final.sdc do-6_report,eco_final)
	$(call orfs,GROUPER_ECO,do-gds,eco_gds)
	$(call save_stage,GROUPER_ECO,6_final)
	$(call report_stage,GROUPER_ECO_LAYOUT,6_final,spef,1,$(GROUPER_ECO_RESULTS)/6_final.spef)
	$(call report_clocks,GROUPER_ECO_LAYOUT,6_final,spef,$(GROUPER_ECO_RESULTS)/6_final.spef)
	$(call write_scan_chains,GROUPER_ECO,6_final,$(GB)/handoff_eco/grouper_scan_chains.txt)
	$(call report_endpoints,GROUPER_START_LAYOUT,6_final,endpoints_start,$(GROUPER_RESULTS)/6_final.spef)
	$(call report_endpoints,GROUPER_ECO_LAYOUT,6_final,endpoints_eco,$(GROUPER_ECO_RESULTS)/6_final.spef)
	@ls -l $(GROUPER_ECO_RESULTS)/6_final.gds $(GROUPER_ECO_RESULTS)/6_final.def
	@touch $@

# Sign-off of the routed top, every check. SIGNOFF_ARGS=--record writes the
# run's figures to runs/signoff.csv.
signoff-grouper: $(GB)/gds.done
	signoff run signoff/grouper.toml --out $(BUILD)/signoff/grouper -j 8 $(SIGNOFF_ARGS)

# Sign-off of the revised top, every check, against release 1.2's top as its
# frozen start
.PHONY: signoff-grouper-eco
signoff-grouper-eco: $(GB)/eco_gds.done eco-sources synth-eco
	signoff run signoff/grouper_eco.toml --out $(BUILD)/signoff/grouper_eco -j 8 $(SIGNOFF_ARGS)

# Second metal revision of the top, the flow variant eco2 (release 1.4): the
# ECO stage on release 1.3's routed top, with the floorplan's spare table and
# release 1.3's used spares, then the final stage and the GDS of the variant
GROUPER_ECO2_BUILD          = $(GROUPER_BUILD)
GROUPER_ECO2_CONFIG         = $(GROUPER_CONFIG)
GROUPER_ECO2_ORFS_ARGS      = $(GROUPER_ORFS_ARGS) FLOW_VARIANT=eco2
GROUPER_ECO2_START_RESULTS  = $(GROUPER_ECO_RESULTS)
GROUPER_ECO2_RESULTS        = $(GROUPER_BUILD)/orfs/results/ihp-sg13g2/grouper/eco2
GROUPER_ECO2_WORK           = $(GROUPER_BUILD)/eco2
GROUPER_ECO2_TOP            = $(GROUPER_TOP)
GROUPER_ECO2_LEFS           = $(GROUPER_ECO_LEFS)
GROUPER_ECO2_SPARE_REGIONS  = $(GROUPER_ECO_SPARE_REGIONS)
GROUPER_ECO2_SPARE_TIE_CELL = $(GROUPER_ECO_SPARE_TIE_CELL)
GROUPER_ECO2_SCAN_ENABLE    = $(GROUPER_SCAN_ENABLE)
GROUPER_ECO2_SCAN_END       = $(GROUPER_SCAN_END)
GROUPER_ECO2_SCAN_PARTITION_CHAINS = $(GROUPER_SCAN_PARTITION_CHAINS)
GROUPER_ECO2_CONNECT_TCL    = flow/scripts/metal_eco2.tcl
GROUPER_ECO2_SPARE_TABLE    = $(GROUPER_RESULTS)/spares.csv
GROUPER_ECO2_START_SPARES   = $(GROUPER_ECO_RESULTS)/eco_spares.csv
GROUPER_ECO2_MIN_LAYER      = $(GROUPER_ECO_MIN_LAYER)
GROUPER_ECO2_MAX_LAYER      = $(GROUPER_ECO_MAX_LAYER)
GROUPER_ECO2_LAYER_ORDER    = $(GROUPER_ECO_LAYER_ORDER)
GROUPER_ECO2_HELD_LAYERS    = $(GROUPER_ECO_HELD_LAYERS)

# Reports of the variant and of its start, with the partitions' views as the
# top's own. The changed clock pins are the first residual memory's read
# clock, with the read port's inputs that it captures, and the collar
# register's clock, with its data, scan and reset pins.
GROUPER_ECO2_CHANGED_CLOCKS = u_mem_resid1.u_macro/A_CLK \
    {u_mem_resid1.u_macro/A_ADDR* u_mem_resid1.u_macro/A_DIN* u_mem_resid1.u_macro/A_BM* u_mem_resid1.u_macro/A_MEN u_mem_resid1.u_macro/A_WEN u_mem_resid1.u_macro/A_REN} \
    {u_collar_resid3.read_data[28]$$_DFF_P_/CLK} \
    {u_collar_resid3.read_data[28]$$_DFF_P_/D u_collar_resid3.read_data[28]$$_DFF_P_/SCD u_collar_resid3.read_data[28]$$_DFF_P_/SCE u_collar_resid3.read_data[28]$$_DFF_P_/RESET_B}
GROUPER_ECO2_LAYOUT_BUILD       = $(GROUPER_ECO2_WORK)
GROUPER_ECO2_LAYOUT_RESULTS     = $(GROUPER_ECO2_RESULTS)
GROUPER_ECO2_LAYOUT_SDC         = $(GROUPER_SDC)
GROUPER_ECO2_LAYOUT_MODE_SDC    = constraints/grouper/func.sdc
GROUPER_ECO2_LAYOUT_SYNTH_LIBS  = $(GROUPER_LAYOUT_SYNTH_LIBS)
GROUPER_ECO2_LAYOUT_FAST_LIBS   = $(GROUPER_LAYOUT_FAST_LIBS)
GROUPER_ECO2_LAYOUT_TYP_LIBS    = $(GROUPER_LAYOUT_TYP_LIBS)
GROUPER_ECO2_LAYOUT_RC_TCL      = $(GROUPER_LAYOUT_RC_TCL)
GROUPER_ECO2_LAYOUT_RC_CAP_SCALE = $(GROUPER_RC_CAP_SCALE)
GROUPER_ECO2_LAYOUT_LAYER_CAPACITANCE = $(GROUPER_LAYOUT_LAYER_CAPACITANCE)
GROUPER_ECO2_LAYOUT_CHANGED_CLOCKS = $(GROUPER_ECO2_CHANGED_CLOCKS)
GROUPER_ECO2_START_BUILD        = $(GROUPER_ECO2_WORK)
GROUPER_ECO2_START_MODE_SDC     = $(GROUPER_ECO2_LAYOUT_MODE_SDC)
GROUPER_ECO2_START_SYNTH_LIBS   = $(GROUPER_LAYOUT_SYNTH_LIBS)
GROUPER_ECO2_START_FAST_LIBS    = $(GROUPER_LAYOUT_FAST_LIBS)
GROUPER_ECO2_START_RC_CAP_SCALE = $(GROUPER_RC_CAP_SCALE)
GROUPER_ECO2_START_CHANGED_CLOCKS = $(GROUPER_ECO2_CHANGED_CLOCKS)

.PHONY: eco-grouper-metal2 gds-grouper-eco2
eco-grouper-metal2: $(GB)/eco2_metal.done
gds-grouper-eco2: $(GB)/eco2_gds.done

$(GB)/keys/eco2_metal.key: $(GB)/eco_gds.done FORCE
	@$(STAGE_KEY) $@ --files $(GROUPER_ECO_RESULTS)/6_final.odb $(GROUPER_ECO_RESULTS)/eco_spares.csv \
	    $(GROUPER_RESULTS)/spares.csv $(GROUPER_ECO_RESULTS)/5_route.sdc $(GROUPER_VIEWS)/canceller.lef \
	    flow/scripts/metal_eco2.tcl flow/scripts/metal_eco_common.tcl flow/scripts/metal_eco_route.tcl \
	    flow/scripts/metal_eco_final.tcl flow/scripts/splice_nets.py \
	    --text "regions $(GROUPER_ECO2_SPARE_REGIONS) tie $(GROUPER_ECO2_SPARE_TIE_CELL)" \
	    --text "layers $(GROUPER_ECO2_MIN_LAYER) $(GROUPER_ECO2_MAX_LAYER) held $(GROUPER_ECO2_HELD_LAYERS)"

$(GB)/eco2_metal.done: $(GB)/keys/eco2_metal.key
	@rm -f $@
	$(call metal_eco,GROUPER_ECO2)
	@touch $@

# Final stage and GDS of the variant, and the slack of every path at the
# changed clock pins, before and after, at both grades
$(GB)/keys/eco2_final.key: $(GB)/eco2_metal.done FORCE
	$(call orfs_vars,GROUPER_ECO2,$(GROUPER_FINAL_VARS),$(GB)/keys/eco2_final.vars)
	@$(STAGE_KEY) $@ --files $(GROUPER_ECO2_RESULTS)/6_1_fill.odb $(CANCELLER_RESULTS)/6_final.gds flow/scripts/rc_corners.tcl \
	    flow/scripts/report_changed_clocks.tcl $(wildcard constraints/grouper/*.sdc) flow/grades.mk \
	    --vars $(GB)/keys/eco2_final.vars

$(GB)/eco2_gds.done: $(GB)/keys/eco2_final.key
	@rm -f $@
	$(call orfs,GROUPER_ECO2,do-6_final.sdc do-6_report,eco2_final)
	$(call orfs,GROUPER_ECO2,do-gds,eco2_gds)
	$(call save_stage,GROUPER_ECO2,6_final)
	$(call report_stage,GROUPER_ECO2_LAYOUT,6_final,spef,1,$(GROUPER_ECO2_RESULTS)/6_final.spef)
	$(call report_clocks,GROUPER_ECO2_LAYOUT,6_final,spef,$(GROUPER_ECO2_RESULTS)/6_final.spef)
	$(call write_scan_chains,GROUPER_ECO2,6_final,$(GB)/handoff_eco2/grouper_scan_chains.txt)
	$(foreach grade,$(GRADES),\
	    $(call report_changed_clocks,GROUPER_ECO2_START,6_final,changed_start_$(grade),$(GROUPER_ECO_RESULTS)/6_final.spef,$(grade))$(newline)\
	    $(call report_changed_clocks,GROUPER_ECO2_LAYOUT,6_final,changed_eco2_$(grade),$(GROUPER_ECO2_RESULTS)/6_final.spef,$(grade))$(newline))
	@$(PYTHON) flow/scripts/changed_paths.py --reports $(GROUPER_ECO2_WORK)/reports --grades $(GRADES) \
	    --out $(GROUPER_ECO2_RESULTS)/changed_paths.csv
	@ls -l $(GROUPER_ECO2_RESULTS)/6_final.gds $(GROUPER_ECO2_RESULTS)/6_final.def
	@touch $@

# Sign-off of the second revision at each grade, against release 1.3's top
# as its frozen start. Each names its own grade's partition run.
.PHONY: signoff-grouper-eco2 signoff-grouper-eco2-150
signoff-grouper-eco2: $(GB)/eco2_gds.done eco2-sources synth-eco2
	signoff run signoff/grouper_eco2.toml --out $(BUILD)/signoff/grouper_eco2 -j 8 $(SIGNOFF_ARGS)

signoff-grouper-eco2-150: $(GB)/eco2_gds.done eco2-sources synth-eco2
	signoff run signoff/grouper_eco2_150.toml --out $(BUILD)/signoff/grouper_eco2_150 -j 8 $(SIGNOFF_ARGS)

# Functional revision of the top, the flow variant eco3 (release 1.5): new
# cells from the resynthesized patched sources on release 1.4's routed top,
# then the final stage and the GDS of the variant
GROUPER_ECO3_BUILD          = $(GROUPER_BUILD)
GROUPER_ECO3_CONFIG         = $(GROUPER_CONFIG)
GROUPER_ECO3_ORFS_ARGS      = $(GROUPER_ORFS_ARGS) FLOW_VARIANT=eco3
GROUPER_ECO3_START_RESULTS  = $(GROUPER_ECO2_RESULTS)
GROUPER_ECO3_START_CHAINS   = $(GB)/handoff_eco2/grouper_scan_chains.txt
GROUPER_ECO3_RESULTS        = $(GROUPER_BUILD)/orfs/results/ihp-sg13g2/grouper/eco3
GROUPER_ECO3_WORK           = $(GROUPER_BUILD)/eco3
GROUPER_ECO3_TOP            = $(GROUPER_TOP)
GROUPER_ECO3_LEFS           = $(GROUPER_ECO_LEFS)
GROUPER_ECO3_NETLIST        = $(ECO3_BUILD)/synth/grouper.v
GROUPER_ECO3_EDIT           = flow/grouper/eco3/reply_edit.v
GROUPER_ECO3_EDIT_PORTS     = flow/grouper/eco3/reply_edit.ports
GROUPER_ECO3_SDC            = $(GROUPER_SDC)
GROUPER_ECO3_SYNTH_LIBS     = $(GROUPER_LAYOUT_SYNTH_LIBS)
GROUPER_ECO3_FAST_LIBS      = $(GROUPER_LAYOUT_FAST_LIBS)
GROUPER_ECO3_RC_TCL         = $(GROUPER_LAYOUT_RC_TCL)
GROUPER_ECO3_RC_CAP_SCALE   = $(GROUPER_RC_CAP_SCALE)
GROUPER_ECO3_LAYER_CAPACITANCE = $(GROUPER_LAYOUT_LAYER_CAPACITANCE)
GROUPER_ECO3_MIN_LAYER      = $(GROUPER_ECO_MIN_LAYER)
GROUPER_ECO3_MAX_LAYER      = $(GROUPER_ECO_MAX_LAYER)
GROUPER_ECO3_LAYER_ORDER    = $(GROUPER_ECO_LAYER_ORDER)
GROUPER_ECO3_HELD_LAYERS    = $(GROUPER_ECO_HELD_LAYERS)
GROUPER_ECO3_SCAN_ENABLE    = $(GROUPER_SCAN_ENABLE)
GROUPER_ECO3_SCAN_END       = $(GROUPER_SCAN_END)
GROUPER_ECO3_SCAN_PARTITION_CHAINS = $(GROUPER_SCAN_PARTITION_CHAINS)

# New cells stand only where the spares reach, in the three spare regions
# outside the fences and macros. A clock net that reaches a residual
# memory's clock pin or a register under 0.1 ns of setup at 150 MHz, in any
# mode that runs the core clock, takes no new sink. Repair keeps the layout
# flow's margins.
GROUPER_ECO3_AREA           = $(shell sed -n 's/^SPARE_REGIONS: //p' $(GB)/keys/floorplan.vars | tr -s ' ' '\n' | grep -v '^[a-z]' | tr '\n' ' ')
GROUPER_ECO3_SLACK_MODES    = func capture bist
GROUPER_ECO3_SLACK_GRADE    = 150
GROUPER_ECO3_SETUP_MARGIN   = 0.4
GROUPER_ECO3_HOLD_MARGIN    = $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/grouper/config.mk)
GROUPER_ECO3_FILL_CELLS     = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Reports of the variant and of its start. Every sink of each clock net that
# gains a pin is timed before and after, and after also every new register.
GROUPER_ECO3_LAYOUT_BUILD       = $(GROUPER_ECO3_WORK)
GROUPER_ECO3_LAYOUT_RESULTS     = $(GROUPER_ECO3_RESULTS)
GROUPER_ECO3_LAYOUT_SDC         = $(GROUPER_SDC)
GROUPER_ECO3_LAYOUT_MODE_SDC    = constraints/grouper/func.sdc
GROUPER_ECO3_LAYOUT_SYNTH_LIBS  = $(GROUPER_LAYOUT_SYNTH_LIBS)
GROUPER_ECO3_LAYOUT_FAST_LIBS   = $(GROUPER_LAYOUT_FAST_LIBS)
GROUPER_ECO3_LAYOUT_TYP_LIBS    = $(GROUPER_LAYOUT_TYP_LIBS)
GROUPER_ECO3_LAYOUT_RC_TCL      = $(GROUPER_LAYOUT_RC_TCL)
GROUPER_ECO3_LAYOUT_RC_CAP_SCALE = $(GROUPER_RC_CAP_SCALE)
GROUPER_ECO3_LAYOUT_LAYER_CAPACITANCE = $(GROUPER_LAYOUT_LAYER_CAPACITANCE)
GROUPER_ECO3_LAYOUT_CHANGED_CLOCKS_FILE = $(GROUPER_ECO3_WORK)/eco3_changed_clocks_after.txt
GROUPER_ECO3_START_BUILD        = $(GROUPER_ECO3_WORK)
GROUPER_ECO3_START_MODE_SDC     = $(GROUPER_ECO3_LAYOUT_MODE_SDC)
GROUPER_ECO3_START_SYNTH_LIBS   = $(GROUPER_LAYOUT_SYNTH_LIBS)
GROUPER_ECO3_START_FAST_LIBS    = $(GROUPER_LAYOUT_FAST_LIBS)
GROUPER_ECO3_START_RC_CAP_SCALE = $(GROUPER_RC_CAP_SCALE)
GROUPER_ECO3_START_CHANGED_CLOCKS_FILE = $(GROUPER_ECO3_WORK)/eco3_changed_clocks_start.txt

.PHONY: eco-grouper-eco3 gds-grouper-eco3 picture-grouper-eco3
eco-grouper-eco3: $(GB)/eco3_cells.done
gds-grouper-eco3: $(GB)/eco3_gds.done

$(GB)/keys/eco3_cells.key: $(GB)/eco2_gds.done $(BUILD)/eco3/synth.done FORCE
	@$(STAGE_KEY) $@ --files $(GROUPER_ECO2_RESULTS)/6_final.odb $(GROUPER_ECO2_RESULTS)/6_final.def \
	    $(GROUPER_ECO2_RESULTS)/6_final.spef $(GROUPER_ECO3_START_CHAINS) $(GROUPER_ECO3_NETLIST) \
	    $(GROUPER_ECO3_EDIT) $(GROUPER_ECO3_EDIT_PORTS) $(GROUPER_VIEWS)/canceller.lef $(GROUPER_SDC_FILES) \
	    flow/scripts/eco3_plan.py flow/scripts/eco_design.py flow/scripts/eco3.tcl flow/scripts/report_register_slack.tcl \
	    flow/scripts/metal_eco_common.tcl flow/scripts/metal_eco_route.tcl flow/scripts/metal_eco_final.tcl \
	    flow/scripts/splice_nets.py flow/scripts/rc_corners.tcl flow/grades.mk tools/flow.mk \
	    --text "area $(GROUPER_ECO3_AREA) modes $(GROUPER_ECO3_SLACK_MODES) grade $(GROUPER_ECO3_SLACK_GRADE)" \
	    --text "margins $(GROUPER_ECO3_SETUP_MARGIN) $(GROUPER_ECO3_HOLD_MARGIN) fill $(GROUPER_ECO3_FILL_CELLS)" \
	    --text "layers $(GROUPER_ECO3_MIN_LAYER) $(GROUPER_ECO3_MAX_LAYER) held $(GROUPER_ECO3_HELD_LAYERS)"

$(GB)/eco3_cells.done: $(GB)/keys/eco3_cells.key
	@rm -f $@ $(GB)/keys/eco3_final.key
	$(call functional_eco,GROUPER_ECO3)
	@touch $@

# Final stage and GDS of the variant, the new scan chain definition, and the
# slack of every path at the changed clock nets' sinks and the new
# registers, before and after, at both grades
$(GB)/keys/eco3_final.key: $(GB)/eco3_cells.done FORCE
	$(call orfs_vars,GROUPER_ECO3,$(GROUPER_FINAL_VARS),$(GB)/keys/eco3_final.vars)
	@$(STAGE_KEY) $@ --files $(GROUPER_ECO3_RESULTS)/6_1_fill.odb $(CANCELLER_RESULTS)/6_final.gds flow/scripts/rc_corners.tcl \
	    flow/scripts/report_changed_clocks.tcl flow/scripts/changed_paths.py $(wildcard constraints/grouper/*.sdc) flow/grades.mk \
	    --vars $(GB)/keys/eco3_final.vars

$(GB)/eco3_gds.done: $(GB)/keys/eco3_final.key
	@rm -f $@
	$(call orfs,GROUPER_ECO3,do-6_final.sdc do-6_report,eco3_final)
	$(call orfs,GROUPER_ECO3,do-gds,eco3_gds)
	$(call save_stage,GROUPER_ECO3,6_final)
	$(call report_stage,GROUPER_ECO3_LAYOUT,6_final,spef,1,$(GROUPER_ECO3_RESULTS)/6_final.spef)
	$(call report_clocks,GROUPER_ECO3_LAYOUT,6_final,spef,$(GROUPER_ECO3_RESULTS)/6_final.spef)
	$(call write_scan_chains,GROUPER_ECO3,6_final,$(GB)/handoff_eco3/grouper_scan_chains.txt)
	$(foreach grade,$(GRADES),\
	    $(call report_changed_clocks,GROUPER_ECO3_START,6_final,changed_start_$(grade),$(GROUPER_ECO2_RESULTS)/6_final.spef,$(grade))$(newline)\
	    $(call report_changed_clocks,GROUPER_ECO3_LAYOUT,6_final,changed_eco3_$(grade),$(GROUPER_ECO3_RESULTS)/6_final.spef,$(grade))$(newline))
	@ls -l $(GROUPER_ECO3_RESULTS)/6_final.gds $(GROUPER_ECO3_RESULTS)/6_final.def
	@touch $@

# The table of those paths, before and after; it fails on a negative slack
# after the change
.PHONY: check-eco3-paths
check-eco3-paths: $(GB)/eco3_gds.done
	@$(PYTHON) flow/scripts/changed_paths.py --reports $(GROUPER_ECO3_WORK)/reports --grades $(GRADES) \
	    --after eco3 --out $(GROUPER_ECO3_RESULTS)/changed_paths.csv

# Sign-off of the functional revision at each grade, against release 1.4's
# top as its frozen start. Each names its own grade's partition run.
.PHONY: signoff-grouper-eco3 signoff-grouper-eco3-150
signoff-grouper-eco3: $(GB)/eco3_gds.done eco3-sources synth-eco3
	signoff run signoff/grouper_eco3.toml --out $(BUILD)/signoff/grouper_eco3 -j 8 $(SIGNOFF_ARGS)

signoff-grouper-eco3-150: $(GB)/eco3_gds.done eco3-sources synth-eco3
	signoff run signoff/grouper_eco3_150.toml --out $(BUILD)/signoff/grouper_eco3_150 -j 8 $(SIGNOFF_ARGS)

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

# Picture of the functional revision's area, its new cells in red
picture-grouper-eco3: $(GB)/eco3_gds.done
	@mkdir -p $(GB)/reports
	@PICTURE_DEF=$(GROUPER_ECO3_RESULTS)/6_final.def PICTURE_PNG=$(GB)/reports/grouper_eco3_area.png \
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(GROUPER_VIEWS)/canceller.lef' QT_QPA_PLATFORM=offscreen \
	PICTURE_NEW_CELLS=$(GROUPER_ECO3_RESULTS)/eco_cells_added.csv PICTURE_AREA='2300 0 3340 2300' PICTURE_WIDTH=1200 \
	openroad -exit -no_init flow/scripts/save_picture.tcl > $(GB)/reports/picture_eco3.log 2>&1 \
	    || { tail -20 $(GB)/reports/picture_eco3.log; exit 1; }
	@convert $(GB)/reports/grouper_eco3_area.png -colors 64 PNG8:runs/grouper_eco3_area.png
	@echo "picture: runs/grouper_eco3_area.png"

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
	    --signoff-config signoff/grouper.toml --self-test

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

# Views of the revised top, as release 1.2's top's, in the variant's folder
GROUPER_ECO_VIEWS_BUILD    = $(GROUPER_ECO_WORK)
GROUPER_ECO_VIEWS_RESULTS  = $(GROUPER_ECO_RESULTS)
GROUPER_ECO_VIEWS_VIEW_SDC = $(GROUPER_VIEW_SDC)
GROUPER_ECO_VIEWS_TOP      = $(GROUPER_TOP)
GROUPER_ECO_SPEF_DIR       = $(GROUPER_BUILD)/spef_eco
.PHONY: views-grouper-eco
views-grouper-eco: $(GB)/eco_gds.done
	$(call write_macro_views,GROUPER_ECO_VIEWS,6_final,fast,$(GROUPER_ECO_RESULTS)/6_final.spef,$(GROUPER_LAYOUT_FAST_LIBS))
	$(call write_macro_views,GROUPER_ECO_VIEWS,6_final,typ,$(GROUPER_ECO_RESULTS)/6_final.spef,$(GROUPER_LAYOUT_TYP_LIBS))
	$(call write_macro_views,GROUPER_ECO_VIEWS,6_final,slow,$(GROUPER_ECO_RESULTS)/6_final.spef,$(GROUPER_LAYOUT_SYNTH_LIBS))
	@ls -l $(GROUPER_ECO_WORK)/views/*.lib $(GROUPER_ECO_WORK)/views/*.lef

# Views of the second revision, in its variant's folder
GROUPER_ECO2_VIEWS_BUILD    = $(GROUPER_ECO2_WORK)
GROUPER_ECO2_VIEWS_RESULTS  = $(GROUPER_ECO2_RESULTS)
GROUPER_ECO2_VIEWS_VIEW_SDC = $(GROUPER_VIEW_SDC)
GROUPER_ECO2_VIEWS_TOP      = $(GROUPER_TOP)
# Views of the functional revision, in its variant's folder
GROUPER_ECO3_VIEWS_BUILD    = $(GROUPER_ECO3_WORK)
GROUPER_ECO3_VIEWS_RESULTS  = $(GROUPER_ECO3_RESULTS)
GROUPER_ECO3_VIEWS_VIEW_SDC = $(GROUPER_VIEW_SDC)
GROUPER_ECO3_VIEWS_TOP      = $(GROUPER_TOP)
.PHONY: views-grouper-eco3
views-grouper-eco3: $(GB)/eco3_gds.done
	$(call write_macro_views,GROUPER_ECO3_VIEWS,6_final,fast,$(GROUPER_ECO3_RESULTS)/6_final.spef,$(GROUPER_LAYOUT_FAST_LIBS))
	$(call write_macro_views,GROUPER_ECO3_VIEWS,6_final,typ,$(GROUPER_ECO3_RESULTS)/6_final.spef,$(GROUPER_LAYOUT_TYP_LIBS))
	$(call write_macro_views,GROUPER_ECO3_VIEWS,6_final,slow,$(GROUPER_ECO3_RESULTS)/6_final.spef,$(GROUPER_LAYOUT_SYNTH_LIBS))
	@ls -l $(GROUPER_ECO3_WORK)/views/*.lib $(GROUPER_ECO3_WORK)/views/*.lef

.PHONY: views-grouper-eco2
views-grouper-eco2: $(GB)/eco2_gds.done
	$(call write_macro_views,GROUPER_ECO2_VIEWS,6_final,fast,$(GROUPER_ECO2_RESULTS)/6_final.spef,$(GROUPER_LAYOUT_FAST_LIBS))
	$(call write_macro_views,GROUPER_ECO2_VIEWS,6_final,typ,$(GROUPER_ECO2_RESULTS)/6_final.spef,$(GROUPER_LAYOUT_TYP_LIBS))
	$(call write_macro_views,GROUPER_ECO2_VIEWS,6_final,slow,$(GROUPER_ECO2_RESULTS)/6_final.spef,$(GROUPER_LAYOUT_SYNTH_LIBS))
	@ls -l $(GROUPER_ECO2_WORK)/views/*.lib $(GROUPER_ECO2_WORK)/views/*.lef

clean: clean-grouper
clean-grouper:
	rm -rf $(GB)/synth $(GB)/orfs $(GB)/logs $(GB)/keys $(GB)/reports $(GB)/handoff $(GB)/views $(GB)/*.done \
	    $(GB)/power_sources.toml
