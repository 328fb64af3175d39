# IF partition build

CANCELLER_BUILD   := $(BUILD)/canceller
CANCELLER_TOP     := canceller
CANCELLER_RTL     ?= $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/canceller.json"))["files"])')
CANCELLER_SDC     ?= $(firstword $(wildcard constraints/canceller/flow.sdc) constraints/canceller/func.sdc)
CANCELLER_CONFIG  := flow/canceller/config.mk
CANCELLER_RESULTS  = $(CANCELLER_BUILD)/orfs/results/ihp-sg13g2/canceller/base
CANCELLER_ORFS_ARGS = CANCELLER_BUILD=$(abspath $(CANCELLER_BUILD)) CANCELLER_SDC=$(abspath $(CANCELLER_SDC))
CANCELLER_SCAN_OUTPUTS := scan_out
CANCELLER_EQUIVALENCE_JOBS := tools/equivalence_canceller.yaml tools/equivalence_canceller_test.yaml
CANCELLER_VIEW_SDC ?= $(CANCELLER_SDC)

# Every constraint file beside the one read, since it may source them
CANCELLER_SDC_FILES = $(sort $(CANCELLER_SDC) $(wildcard $(dir $(CANCELLER_SDC))*.sdc))

# Settings that each layout stage reads from the flow's configuration
CANCELLER_COMMON_VARS := PLATFORM DESIGN_NAME SDC_FILE NUM_CORES OPENROAD_EXE PNR_SEED CORNERS \
    SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS DONT_USE_CELLS
CANCELLER_FLOORPLAN_VARS := $(CANCELLER_COMMON_VARS) SYNTH_NETLIST_FILES DIE_AREA CORE_AREA \
    MAKE_TRACKS FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V \
    IO_CONSTRAINTS MACRO_PLACEMENT_TCL MACRO_PLACE_HALO TAPCELL_TCL PDN_TCL \
    POST_FLOORPLAN_TCL SCAN_CELL SCAN_CLOCKS SCAN_ENABLE_PORT PLACE_DENSITY \
    REMOVE_ABC_BUFFERS SETUP_SLACK_MARGIN TIE_SEPARATION
CANCELLER_GLOBAL_PLACE_VARS := $(CANCELLER_COMMON_VARS) PLACE_DENSITY GPL_TIMING_DRIVEN \
    GPL_ROUTABILITY_DRIVEN POST_GLOBAL_PLACE_TCL SCAN_STITCH_TCL PLACE_PINS_ARGS \
    DONT_BUFFER_PORTS GLOBAL_PLACEMENT_ARGS CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
CANCELLER_DETAIL_PLACE_VARS := $(CANCELLER_COMMON_VARS) CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
    DETAIL_PLACEMENT_ARGS TNS_END_PERCENT EARLY_SIZING_CAP_RATIO

CB := $(CANCELLER_BUILD)

.PHONY: synth-canceller floorplan-canceller global-place-canceller place-canceller \
    check-canceller equivalence-canceller views-canceller ci-flow-canceller clean-canceller

synth-canceller: $(CB)/synth.done
floorplan-canceller: $(CB)/floorplan.done
global-place-canceller: $(CB)/global_place.done
place-canceller: $(CB)/detail_place.done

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
	@$(STAGE_KEY) $@ --files $(CB)/synth/canceller.v $(CANCELLER_SDC_FILES) --vars $(CB)/keys/floorplan.vars

$(CB)/floorplan.done: $(CB)/keys/floorplan.key
	@rm -f $@
	$(call orfs,CANCELLER,do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro \
	    do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,floorplan)
	$(call save_stage,CANCELLER,2_floorplan)
	@touch $@

# Global placement, with the pins placed between its two passes
$(CB)/keys/global_place.key: $(CB)/floorplan.done FORCE
	$(call orfs_vars,CANCELLER,$(CANCELLER_GLOBAL_PLACE_VARS),$(CB)/keys/global_place.vars)
	@$(STAGE_KEY) $@ --files $(CANCELLER_RESULTS)/2_floorplan.odb --vars $(CB)/keys/global_place.vars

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

# Gate on the placed partition
check-canceller: $(CB)/detail_place.done
	$(call check_placed,CANCELLER,3_place,0)

# Equivalence of the last netlist with the sources
equivalence-canceller: $(CB)/detail_place.done
	$(call equivalence,CANCELLER,3_place)

# Abstract and timing views for the top, one session per corner
views-canceller: $(CB)/detail_place.done
	$(call write_views,CANCELLER,3_place,fast)
	$(call write_views,CANCELLER,3_place,slow)
	@ls -l $(CB)/views/*.lib $(CB)/views/*.lef

clean: clean-canceller
clean-canceller:
	rm -rf $(CB)/synth $(CB)/orfs $(CB)/logs $(CB)/keys $(CB)/reports $(CB)/equivalence $(CB)/views $(CB)/*.done

# What CI runs: through global placement, the gate, and equivalence
ci-flow-canceller: $(CB)/global_place.done
	$(call check_placed,CANCELLER,3_3_place_gp,1)
	$(call equivalence,CANCELLER,3_3_place_gp)
