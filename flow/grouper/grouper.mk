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
    CANCELLER_VIEWS=$(abspath $(GROUPER_VIEWS))

# Reports and gates of the layout time the partitions by their views
GROUPER_LAYOUT_BUILD       = $(GROUPER_BUILD)
GROUPER_LAYOUT_RESULTS     = $(GROUPER_RESULTS)
GROUPER_LAYOUT_SDC         = $(GROUPER_SDC)
GROUPER_LAYOUT_SYNTH_LIBS  = $(GROUPER_VIEWS)/canceller_slow.lib
GROUPER_LAYOUT_FAST_LIBS   = $(GROUPER_VIEWS)/canceller_fast.lib

# Every constraint file beside the one read, since it may source them
GROUPER_SDC_FILES = $(sort $(GROUPER_SDC) $(wildcard $(dir $(GROUPER_SDC))*.sdc))

# Settings that each layout stage reads from the flow's configuration
GROUPER_COMMON_VARS := PLATFORM DESIGN_NAME SDC_FILE NUM_CORES OPENROAD_EXE PNR_SEED CORNERS \
    SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS DONT_USE_CELLS
GROUPER_FLOORPLAN_VARS := $(GROUPER_COMMON_VARS) SYNTH_NETLIST_FILES DIE_AREA CORE_AREA \
    MAKE_TRACKS MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V \
    POST_FLOORPLAN_TCL SCAN_CELL SCAN_CLOCKS SCAN_ENABLE_PORT MACRO_PLACEMENT_TCL \
    POST_MACRO_PLACE_TCL TAPCELL_TCL PDN_TCL POST_PDN_TCL REMOVE_ABC_BUFFERS SETUP_SLACK_MARGIN \
    TIE_SEPARATION
GROUPER_GLOBAL_PLACE_VARS := $(GROUPER_COMMON_VARS) PLACE_DENSITY GPL_TIMING_DRIVEN \
    GPL_ROUTABILITY_DRIVEN POST_GLOBAL_PLACE_TCL SCAN_STITCH_TCL PLACE_PINS_ARGS \
    DONT_BUFFER_PORTS GLOBAL_PLACEMENT_ARGS CELL_PAD_IN_SITES_GLOBAL_PLACEMENT
GROUPER_DETAIL_PLACE_VARS := $(GROUPER_COMMON_VARS) CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
    DETAIL_PLACEMENT_ARGS TNS_END_PERCENT EARLY_SIZING_CAP_RATIO HOLD_SLACK_MARGIN

GB := $(GROUPER_BUILD)

.PHONY: synth-grouper floorplan-grouper global-place-grouper place-grouper check-grouper \
    check-floorplan-grouper check-floorplan-canceller clean-grouper

synth-grouper: $(GB)/synth.done
floorplan-grouper: $(GB)/floorplan.done
global-place-grouper: $(GB)/global_place.done
place-grouper: $(GB)/detail_place.done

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
$(GROUPER_VIEW_FILES) &: $(BUILD)/canceller/gds.done
	$(MAKE) --no-print-directory views-canceller
endif

# Floorplan: scan flops, partitions and memories, fences, pins, grid
$(GB)/keys/floorplan.key: $(GB)/synth.done $(GROUPER_VIEW_FILES) FORCE
	$(call orfs_vars,GROUPER,$(GROUPER_FLOORPLAN_VARS),$(GB)/keys/floorplan.vars)
	@$(STAGE_KEY) $@ --files $(GB)/synth/grouper.v $(GROUPER_SDC_FILES) $(GROUPER_VIEW_FILES) \
	    flow/grouper/floorplan.tcl flow/grouper/pins.tcl flow/grouper/grid.tcl flow/grouper/straps.tcl \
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
	@$(STAGE_KEY) $@ --files $(GROUPER_RESULTS)/2_floorplan.odb --vars $(GB)/keys/global_place.vars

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

# Gates on the placed top
check-grouper: $(GB)/detail_place.done
	$(call check_placed,GROUPER_LAYOUT,3_place,0)

check-floorplan-grouper: $(GB)/detail_place.done
	$(PYTHON) scripts/check_floorplan.py --level grouper --def $(GROUPER_RESULTS)/3_place.def \
	    --lef $(GROUPER_VIEWS)/canceller.lef --vars $(GB)/keys/floorplan.vars \
	    --partition-def $(CANCELLER_RESULTS)/3_place.def --partition-vars $(BUILD)/canceller/keys/floorplan.vars \
	    --self-test

# The same check on the partition, as far as CI places it
check-floorplan-canceller: $(BUILD)/canceller/global_place.done
	$(PYTHON) scripts/check_floorplan.py --level canceller --def $(CANCELLER_RESULTS)/3_3_place_gp.def \
	    --vars $(BUILD)/canceller/keys/floorplan.vars --self-test

clean: clean-grouper
clean-grouper:
	rm -rf $(GB)/synth $(GB)/orfs $(GB)/logs $(GB)/keys $(GB)/reports $(GB)/*.done $(GB)/power_sources.toml
