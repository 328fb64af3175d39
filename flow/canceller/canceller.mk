# IF partition build

CANCELLER_BUILD   := $(BUILD)/canceller
CANCELLER_TOP     := canceller
CANCELLER_RTL     ?= $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/canceller.json"))["files"])')
CANCELLER_SDC     ?= $(firstword $(wildcard constraints/canceller/flow.sdc) constraints/canceller/func.sdc)
CANCELLER_CONFIG  := flow/canceller/config.mk
CANCELLER_RESULTS  = $(CANCELLER_BUILD)/orfs/results/ihp-sg13g2/canceller/base
CANCELLER_ORFS_ARGS = CANCELLER_BUILD=$(abspath $(CANCELLER_BUILD)) CANCELLER_SDC=$(abspath $(CANCELLER_SDC)) \
    RC_CAP_SCALE='$(CANCELLER_RC_CAP_SCALE)'
CANCELLER_SCAN_OUTPUTS := scan_out
CANCELLER_SCAN_ENABLE := scan_en
CANCELLER_SCAN_LOCKUPS := scan_lockup_*
CANCELLER_EQUIVALENCE_JOBS := tools/equivalence_canceller.yaml tools/equivalence_canceller_test.yaml
CANCELLER_VIEW_SDC ?= $(CANCELLER_SDC)

# The layout's estimates, its ECO and its reports take each corner at
# sign-off's RC, as the project's flat timing does
CANCELLER_RC_CAP_SCALE = $(foreach corner,slow fast,$(corner) $(CHECKS_RC_SCALE_$(CHECKS_RC_$(corner))))
CANCELLER_RC_TCL       = flow/scripts/rc_corners.tcl
CANCELLER_LAYER_CAPACITANCE = $(shell sed -n 's/^LAYER_CAPACITANCE: //p' $(CANCELLER_BUILD)/keys/floorplan.vars)

# Every constraint file beside the one read, since it may source them
CANCELLER_SDC_FILES = $(sort $(CANCELLER_SDC) $(wildcard $(dir $(CANCELLER_SDC))*.sdc))

# Settings that each layout stage reads from the flow's configuration
CANCELLER_COMMON_VARS := PLATFORM DESIGN_NAME SDC_FILE NUM_CORES OPENROAD_EXE PNR_SEED CORNERS \
    SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS DONT_USE_CELLS LAYER_PARASITICS_FILE RC_CAP_SCALE TECH_LEF \
    LAYER_CAPACITANCE
CANCELLER_FLOORPLAN_VARS := $(CANCELLER_COMMON_VARS) SYNTH_NETLIST_FILES DIE_AREA CORE_AREA \
    MAKE_TRACKS FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V \
    IO_CONSTRAINTS MACRO_PLACEMENT_TCL MACRO_PLACE_HALO TAPCELL_TCL PDN_TCL \
    PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_STRAP_OFFSET PDN_MESH_WIDTH PDN_MESH_PITCH PDN_MESH_OFFSET PDN_MESH_SPACING \
    POST_FLOORPLAN_TCL SCAN_CELL SCAN_CLOCKS SCAN_ENABLE_PORT PLACE_DENSITY \
    REMOVE_ABC_BUFFERS SETUP_SLACK_MARGIN TIE_SEPARATION POST_PDN_TCL SPARE_TCL SPARE_CELLS SPARE_TIE_CELL \
    SPARE_TIES SPARE_TIE_FANOUT SPARE_REACH SPARE_REGIONS SPARE_FENCES
CANCELLER_GLOBAL_PLACE_VARS := $(CANCELLER_COMMON_VARS) PLACE_DENSITY GPL_TIMING_DRIVEN \
    GPL_ROUTABILITY_DRIVEN POST_GLOBAL_PLACE_TCL SCAN_STITCH_TCL TIE_SHARE_TCL TIE_FANOUT TIE_DISTANCE PLACE_PINS_ARGS \
    DONT_BUFFER_PORTS GLOBAL_PLACEMENT_ARGS CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
CANCELLER_DETAIL_PLACE_VARS := $(CANCELLER_COMMON_VARS) CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
    DETAIL_PLACEMENT_ARGS TNS_END_PERCENT EARLY_SIZING_CAP_RATIO CAP_MARGIN SLEW_MARGIN
CANCELLER_CTS_VARS := $(CANCELLER_COMMON_VARS) CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE \
    CTS_SKEW_LIMIT CTS_BUF_LIST PRE_CTS_TCL SKIP_CTS_REPAIR_TIMING POST_CTS_TCL REPAIR_SDC HOLD_SLACK_MARGIN \
    SETUP_SLACK_MARGIN TNS_END_PERCENT CELL_PAD_IN_SITES_DETAIL_PLACEMENT SCAN_IN_PORT SCAN_HEAD_CLOCK_CELL
CANCELLER_GLOBAL_ROUTE_VARS := $(CANCELLER_COMMON_VARS) FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    GLOBAL_ROUTE_ARGS PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR \
    MAX_REPAIR_ANTENNAS_ITER_GRT HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN TNS_END_PERCENT CAP_MARGIN SLEW_MARGIN
CANCELLER_DETAIL_ROUTE_VARS := $(CANCELLER_COMMON_VARS) DETAILED_ROUTE_ARGS DETAILED_ROUTE_END_ITERATION \
    MAX_REPAIR_ANTENNAS_ITER_DRT OR_SEED FILL_CELLS
CANCELLER_ECO_VARS := $(CANCELLER_COMMON_VARS) PLATFORM_DIR TECH_LEF RCX_RULES REPAIR_SDC ECO_CAP_SCALE \
    ECO_REPAIRS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT SLEW_MARGIN CAP_MARGIN \
    CELL_PAD_IN_SITES_DETAIL_PLACEMENT FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER OR_SEED \
    DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT FILL_CELLS
CANCELLER_FINAL_VARS := $(CANCELLER_COMMON_VARS) RCX_RULES PWR_NETS_VOLTAGES GND_NETS_VOLTAGES \
    GDS_FILES ADDITIONAL_GDS KLAYOUT_TECH_FILE

CB := $(CANCELLER_BUILD)

.PHONY: synth-canceller floorplan-canceller global-place-canceller place-canceller \
    cts-canceller global-route-canceller route-canceller eco-canceller gds-canceller signoff-canceller \
    picture-canceller check-canceller equivalence-canceller views-canceller ci-flow-canceller \
    clean-canceller

synth-canceller: $(CB)/synth.done
floorplan-canceller: $(CB)/floorplan.done
global-place-canceller: $(CB)/global_place.done
place-canceller: $(CB)/detail_place.done
cts-canceller: $(CB)/cts.done
global-route-canceller: $(CB)/global_route.done
route-canceller: $(CB)/detail_route.done
eco-canceller: $(CB)/eco.done
gds-canceller: $(CB)/gds.done

# Synthesis
$(CB)/keys/synth.key: FORCE
	@$(STAGE_KEY) $@ --files $(CANCELLER_RTL) $(CANCELLER_SDC_FILES) tools/synth.tcl \
	    --text "libs $(SLOW_LIBS)" --text "dont_use $(SYNTH_DONT_USE)" --text "threads $(SYNTH_THREADS)"

$(CB)/synth.done: $(CB)/keys/synth.key
	@rm -f $@
	$(call synthesize,CANCELLER)
	@touch $@

# Floorplan: outline, scan flops, pin constraints, memory row, rows and grid
$(CB)/keys/floorplan.key: $(CB)/synth.done FORCE
	$(call orfs_vars,CANCELLER,$(CANCELLER_FLOORPLAN_VARS),$(CB)/keys/floorplan.vars)
	@$(STAGE_KEY) $@ --files $(CB)/synth/canceller.v $(CANCELLER_SDC_FILES) $(wildcard flow/canceller/*.tcl) \
	    flow/scripts/make_tracks.tcl flow/scripts/scan_replace.tcl flow/scripts/spares.tcl --vars $(CB)/keys/floorplan.vars

$(CB)/floorplan.done: $(CB)/keys/floorplan.key
	@rm -f $@
	$(call orfs,CANCELLER,do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	    do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,floorplan)
	$(call save_stage,CANCELLER,2_floorplan)
	@touch $@

# Global placement, with the pins placed between its two passes
$(CB)/keys/global_place.key: $(CB)/floorplan.done FORCE
	$(call orfs_vars,CANCELLER,$(CANCELLER_GLOBAL_PLACE_VARS),$(CB)/keys/global_place.vars)
	@$(STAGE_KEY) $@ --files $(CANCELLER_RESULTS)/2_floorplan.odb flow/scripts/global_place_post.tcl \
	    flow/scripts/scan_stitch.tcl flow/scripts/share_ties.tcl --vars $(CB)/keys/global_place.vars

$(CB)/global_place.done: $(CB)/keys/global_place.key
	@rm -f $@
	$(call orfs,CANCELLER,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,global_place)
	$(call save_stage,CANCELLER,3_3_place_gp)
	$(call report_stage,CANCELLER,3_3_place_gp)
	@touch $@

# Repair and detailed placement
$(CB)/keys/detail_place.key: $(CB)/global_place.done FORCE
	$(call orfs_vars,CANCELLER,$(CANCELLER_DETAIL_PLACE_VARS),$(CB)/keys/detail_place.vars)
	@$(STAGE_KEY) $@ --files $(CANCELLER_RESULTS)/3_3_place_gp.odb --vars $(CB)/keys/detail_place.vars

$(CB)/detail_place.done: $(CB)/keys/detail_place.key
	@rm -f $@
	$(call orfs,CANCELLER,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,detail_place)
	$(call save_stage,CANCELLER,3_place)
	$(call report_stage,CANCELLER,3_place)
	@touch $@

# Clock tree and the repair behind it
$(CB)/keys/cts.key: $(CB)/detail_place.done FORCE
	$(call orfs_vars,CANCELLER,$(CANCELLER_CTS_VARS),$(CB)/keys/cts.vars)
	@$(STAGE_KEY) $@ --files $(CANCELLER_RESULTS)/3_place.odb $(CANCELLER_SDC_FILES) tools/cts_pre.tcl \
	    flow/scripts/cts_post.tcl flow/scripts/unloaded.tcl --vars $(CB)/keys/cts.vars

$(CB)/cts.done: $(CB)/keys/cts.key
	@rm -f $@
	$(call orfs,CANCELLER,do-4_1_cts do-4_cts,cts)
	$(call save_stage,CANCELLER,4_cts)
	$(call report_stage,CANCELLER,4_cts,placement,1)
	$(call report_clocks,CANCELLER,4_cts,placement)
	@touch $@

# Global routing, with repair and antenna diodes on its parasitics. Judge
# congestion and timing here before detailed routing.
$(CB)/keys/global_route.key: $(CB)/cts.done FORCE
	$(call orfs_vars,CANCELLER,$(CANCELLER_GLOBAL_ROUTE_VARS),$(CB)/keys/global_route.vars)
	@$(STAGE_KEY) $@ --files $(CANCELLER_RESULTS)/4_cts.odb --vars $(CB)/keys/global_route.vars

$(CB)/global_route.done: $(CB)/keys/global_route.key
	@rm -f $@
	$(call orfs,CANCELLER,do-5_1_grt,global_route)
	@grep -h "GRT-9010\|GRT-0018" $(CB)/logs/global_route.log | tail -3 || true
	$(call report_stage,CANCELLER,5_1_grt,global_routing,1)
	@touch $@

# Detailed routing and fill
$(CB)/keys/detail_route.key: $(CB)/global_route.done FORCE
	$(call orfs_vars,CANCELLER,$(CANCELLER_DETAIL_ROUTE_VARS),$(CB)/keys/detail_route.vars)
	@$(STAGE_KEY) $@ --files $(CANCELLER_RESULTS)/5_1_grt.odb --vars $(CB)/keys/detail_route.vars

$(CB)/detail_route.done: $(CB)/keys/detail_route.key
	@rm -f $@
	$(call orfs,CANCELLER,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,detail_route)
	@grep -h "Number of violations\|DRT-0199" $(CB)/logs/detail_route.log | tail -2 || true
	@touch $@

# ECO on the routed database: the repairs that the misses at both corners
# call for, with incremental routing. The router's database stays as
# 5_3_fillcell.odb, and the ECO writes 5_route.odb, which the final stage
# reads. A new route copies the router's database there again, so the ECO
# then runs again, whether or not its key changed.
$(CB)/keys/eco.key: $(CB)/detail_route.done FORCE
	$(call orfs_vars,CANCELLER,$(CANCELLER_ECO_VARS),$(CB)/keys/eco.vars)
	@$(STAGE_KEY) $@ --files $(CANCELLER_RESULTS)/5_3_fillcell.odb $(CANCELLER_SDC_FILES) flow/scripts/eco.tcl flow/scripts/unloaded.tcl \
	    --vars $(CB)/keys/eco.vars

$(CB)/eco.done: $(CB)/keys/eco.key $(CB)/detail_route.done
	@rm -f $@
	$(call eco,CANCELLER,5_3_fillcell,5_route)
	@touch $@

# Final database with extracted parasitics, then the GDS
$(CB)/keys/final.key: $(CB)/eco.done FORCE
	$(call orfs_vars,CANCELLER,$(CANCELLER_FINAL_VARS),$(CB)/keys/final.vars)
	@$(STAGE_KEY) $@ --files $(CANCELLER_RESULTS)/5_route.odb --vars $(CB)/keys/final.vars

$(CB)/gds.done: $(CB)/keys/final.key
	@rm -f $@
	$(call orfs,CANCELLER,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,final)
	$(call orfs,CANCELLER,do-gds,gds)
	$(call report_stage,CANCELLER,6_final,spef,1,$(CANCELLER_RESULTS)/6_final.spef)
	$(call report_clocks,CANCELLER,6_final,spef,$(CANCELLER_RESULTS)/6_final.spef)
	$(call report_ir,CANCELLER,6_final,$(CANCELLER_RESULTS)/6_final.spef)
	$(call write_scan_chains,CANCELLER,6_final,$(CB)/handoff/canceller_scan_chains.txt)
	@ls -l $(CANCELLER_RESULTS)/6_final.gds $(CANCELLER_RESULTS)/6_final.def
	@touch $@

# Sign-off of the routed partition, every check. SIGNOFF_ARGS=--record
# writes the run's figures to runs/signoff.csv.
signoff-canceller: $(CB)/gds.done
	signoff run signoff/canceller.toml --out $(BUILD)/signoff/canceller -j 8 $(SIGNOFF_ARGS)

# The same layout at the 150 MHz grade
.PHONY: signoff-canceller-150
signoff-canceller-150: $(CB)/gds.done
	signoff run signoff/canceller_150.toml --out $(BUILD)/signoff/canceller_150 -j 8 $(SIGNOFF_ARGS)

# Layout picture for the run records, cut to 64 colours to stay small
picture-canceller: $(CB)/gds.done
	@mkdir -p $(CB)/reports
	@PICTURE_DEF=$(CANCELLER_RESULTS)/6_final.def PICTURE_PNG=$(CB)/reports/canceller_layout.png \
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS)' QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init flow/scripts/save_picture.tcl > $(CB)/reports/picture.log 2>&1 \
	    || { tail -20 $(CB)/reports/picture.log; exit 1; }
	@convert $(CB)/reports/canceller_layout.png -colors 64 PNG8:runs/canceller_layout.png
	@echo "picture: runs/canceller_layout.png"

# Gate on the placed partition
check-canceller: $(CB)/detail_place.done
	$(call check_placed,CANCELLER,3_place,0)

# Equivalence of the routed netlist with the sources
equivalence-canceller: $(CB)/gds.done
	$(call equivalence,CANCELLER,6_final)

# Abstract and timing views of the routed partition for the top, one
# session per corner
views-canceller: $(CB)/gds.done
	$(call write_views,CANCELLER,6_final,fast,$(CANCELLER_RESULTS)/6_final.spef)
	$(call write_views,CANCELLER,6_final,typ,$(CANCELLER_RESULTS)/6_final.spef)
	$(call write_views,CANCELLER,6_final,slow,$(CANCELLER_RESULTS)/6_final.spef)
	@ls -l $(CB)/views/*.lib $(CB)/views/*.lef

clean: clean-canceller
clean-canceller:
	rm -rf $(CB)/synth $(CB)/orfs $(CB)/logs $(CB)/keys $(CB)/reports $(CB)/equivalence $(CB)/views \
	    $(CB)/handoff $(CB)/*.done

# What CI runs: through global placement, the gate, and equivalence
ci-flow-canceller: $(CB)/global_place.done
	$(call check_placed,CANCELLER,3_3_place_gp,1)
	$(call equivalence,CANCELLER,3_3_place_gp)
