# Flow tools

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr
LAYPNR_THREADS := 8
EQCHECK := eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM         ?= RM_IHPSG13_2P_256x32_c2_bm_bist

# Views for synthesis, reports and checks: the cells first, since the first
# library sets the units, and the memories last
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
TYP_LIBS  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
TECH_LEF  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM).lef

# Flops stay single-output with a reset, so that each has a scan form, and
# latches and clock gates come only from the sources.
SYNTH_DONT_USE := sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* \
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
SYNTH_THREADS := 6

STAGE_KEY := $(PYTHON) scripts/stage_key.py

# synthesize(prefix): netlist, inner stages for the equivalence check, reports
define synthesize
	@echo "synthesis: $($(1)_TOP)"
	@mkdir -p $($(1)_BUILD)/synth
	@$($(1)_SYNTH_ENV) SYNTH_TOP='$($(1)_TOP)' \
	SYNTH_RTL='$(abspath $($(1)_RTL))' \
	SYNTH_SDC='$(abspath $($(1)_SDC))' \
	SYNTH_SDC_DIRS='$(abspath $(dir $($(1)_SDC))) /opt/signoff' \
	SYNTH_LIBS='$(SLOW_LIBS) $($(1)_SYNTH_LIBS)' \
	SYNTH_TECH_LEF='$(TECH_LEF)' \
	SYNTH_LEFS='$(CELL_LEFS) $($(1)_SYNTH_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_KEEP_MODULES='$($(1)_KEEP_MODULES)' \
	SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_NETLIST=$($(1)_BUILD)/synth/$($(1)_TOP).v \
	SYNTH_STAGES=$($(1)_BUILD)/synth/stages \
	SYNTH_REPORTS=$($(1)_BUILD)/synth/reports \
	$(GATESYN) tools/synth.tcl > $($(1)_BUILD)/synth/synth.log 2>&1 \
	    || { tail -30 $($(1)_BUILD)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042\|FLOW-046" $($(1)_BUILD)/synth/synth.log || true
	@head -4 $($(1)_BUILD)/synth/reports/synth_results.txt
endef

# orfs(prefix, steps, log): run steps of the ORFS flow on laypnr
define orfs
	@echo "layout: $(2)"
	@mkdir -p $($(1)_BUILD)/logs
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $($(1)_CONFIG)) $($(1)_ORFS_ARGS) \
	    OPENROAD_EXE=$(LAYPNR) $(2) > $($(1)_BUILD)/logs/$(3).log 2>&1 \
	    || { tail -30 $($(1)_BUILD)/logs/$(3).log; exit 1; }
	@grep -h "Elapsed time" $($(1)_BUILD)/logs/$(3).log | awk '{split($$3, t, ":"); s += t[1] * 60 + t[2]} END {printf "layout: %.1f s\n", s}'
endef

# orfs_vars(prefix, names, file): the values that the flow gives to names.
# The file is replaced in one step, so that a second make reading the key
# at the same time never sees it half written and rebuilds.
define orfs_vars
	@mkdir -p $(dir $(3))
	@$(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $($(1)_CONFIG)) $($(1)_ORFS_ARGS) \
	    OPENROAD_EXE=$(LAYPNR) $(addprefix print-,$(2)) > $(3).$$$$ && mv $(3).$$$$ $(3)
endef

# save_stage(prefix, stage): DEF and netlist beside the stage's ODB
define save_stage
	@echo "save: $(2).def and $(2).v"
	@STAGE_ODB=$($(1)_RESULTS)/$(2).odb STAGE_DEF=$($(1)_RESULTS)/$(2).def \
	STAGE_NETLIST=$($(1)_RESULTS)/$(2).v \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/save_stage.tcl > $($(1)_RESULTS)/$(2).save.log 2>&1 \
	    || { tail -20 $($(1)_RESULTS)/$(2).save.log; exit 1; }
endef

# eco(prefix, from, to): repair what the routed stage still misses into the
# stage that the final one reads, with the flow's settings as the ECO's key
# read them
define eco
	@mkdir -p $($(1)_BUILD)/logs $($(1)_BUILD)/reports/eco
	@echo "eco: $(2) to $(3)"
	@while IFS= read -r line; do export "$${line%%:*}=$${line#*: }"; done < $($(1)_BUILD)/keys/eco.vars; \
	ECO_INPUT_ODB=$($(1)_RESULTS)/$(2).odb ECO_OUTPUT_ODB=$($(1)_RESULTS)/$(3).odb \
	ECO_REPORT_DIR=$($(1)_BUILD)/reports/eco \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/eco.tcl > $($(1)_BUILD)/logs/eco.log 2>&1 \
	    || { tail -30 $($(1)_BUILD)/logs/eco.log; exit 1; }
	@grep -h "^eco: " $($(1)_BUILD)/logs/eco.log | grep -v "^eco: \(before\|after\):" || true
	@grep -h "Number of violations" $($(1)_BUILD)/logs/eco.log | tail -1 || true
	@cat $($(1)_BUILD)/reports/eco/eco.figures
endef

# metal_eco(prefix): the metal revision's connections on the start's routed
# database (by prefix_CONNECT_TCL, with the floorplan's spare table
# prefix_SPARE_TABLE and the start's used spares prefix_START_SPARES), the
# changed nets routed alone with every other wire held, their wiring spliced
# into the DEF, and the variant's database from that DEF
define metal_eco
	@rm -rf $($(1)_WORK) && mkdir -p $($(1)_WORK) $($(1)_RESULTS)
	@echo "metal eco: connections on $($(1)_START_RESULTS)/6_final.odb"
	@ECO_INPUT_ODB=$($(1)_START_RESULTS)/6_final.odb ECO_SPARES=$($(1)_SPARE_TABLE) \
	ECO_START_SPARES=$($(1)_START_SPARES) ECO_HELD_LAYERS='$($(1)_HELD_LAYERS)' \
	SPARE_REGIONS='$($(1)_SPARE_REGIONS)' SPARE_TIE_CELL=$($(1)_SPARE_TIE_CELL) \
	ECO_LIST_DIR=$($(1)_WORK) ECO_PATCH_DEF=$($(1)_WORK)/patched.def \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) $($(1)_CONNECT_TCL) > $($(1)_WORK)/connect.log 2>&1 \
	    || { tail -20 $($(1)_WORK)/connect.log; exit 1; }
	@grep "^metal_eco[0-9]*:" $($(1)_WORK)/connect.log
	@echo "metal eco: routing the changed nets alone"
	@ECO_LEFS='$($(1)_LEFS)' ECO_PATCH_DEF=$($(1)_WORK)/patched.def ECO_CHANGED_NETS=$($(1)_WORK)/eco_changed_nets.txt \
	ECO_MIN_LAYER=$($(1)_MIN_LAYER) ECO_MAX_LAYER=$($(1)_MAX_LAYER) ECO_REPORT_DIR=$($(1)_WORK) \
	ECO_ROUTED_DEF=$($(1)_WORK)/routed.def \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/metal_eco_route.tcl > $($(1)_WORK)/route.log 2>&1 \
	    || { tail -20 $($(1)_WORK)/route.log; exit 1; }
	@grep -h "^metal_eco_route:\|Number of violations\|GRT-0018" $($(1)_WORK)/route.log
	@$(PYTHON) flow/scripts/splice_nets.py --def $($(1)_WORK)/patched.def --routed $($(1)_WORK)/routed.def \
	    --nets $($(1)_WORK)/eco_changed_nets.txt --before $($(1)_WORK)/eco_nets_before.csv --tech-lef $(TECH_LEF) \
	    --out $($(1)_WORK)/spliced.def --list $($(1)_RESULTS)/eco_nets.csv \
	    --layer-order $($(1)_LAYER_ORDER) --held-layers $($(1)_HELD_LAYERS)
	@cp $($(1)_WORK)/eco_spares.csv $($(1)_RESULTS)/eco_spares.csv
	@ECO_LEFS='$($(1)_LEFS)' ECO_SPLICED_DEF=$($(1)_WORK)/spliced.def ECO_OUTPUT_ODB=$($(1)_RESULTS)/6_1_fill.odb \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/metal_eco_final.tcl > $($(1)_WORK)/final.log 2>&1 \
	    || { tail -20 $($(1)_WORK)/final.log; exit 1; }
	@grep -h "^metal_eco_final:" $($(1)_WORK)/final.log
	@cp $($(1)_START_RESULTS)/5_route.sdc $($(1)_START_RESULTS)/6_1_fill.sdc $($(1)_RESULTS)/
endef

eco_comma := ,
eco_empty :=
eco_space := $(eco_empty) $(eco_empty)

# eco_plan(prefix): the command of the plan of new cells
eco_plan = $(PYTHON) flow/scripts/eco3_plan.py --def $($(1)_START_RESULTS)/6_final.def --lef $($(1)_LEFS) \
    --netlist $($(1)_NETLIST) --edit $($(1)_EDIT) --edit-ports $($(1)_EDIT_PORTS) \
    --register-slack $(foreach mode,$($(1)_SLACK_MODES),$($(1)_WORK)/reports/start_slack_$(mode).slow.csv) \
        $($(1)_WORK)/reports/start_slack_flow.fast.csv \
    --area $(subst $(eco_space),$(eco_comma),$(strip $($(1)_AREA))) --scan-chains $($(1)_START_CHAINS) --out $($(1)_WORK)

# functional_eco(prefix): a revision with new cells on a routed top. The
# start's register slack at the tighter grade, the plan of new cells from the
# resynthesized netlist, their placement and repair in a session of their
# own, the changed nets routed alone with every other wire held, and the
# spliced database.
define functional_eco
	@rm -rf $($(1)_WORK) && mkdir -p $($(1)_WORK)/reports $($(1)_RESULTS)
	@for mode in $($(1)_SLACK_MODES); do \
	    $(call grade_env,$($(1)_SLACK_GRADE)) REPORT_DIR=$($(1)_WORK)/reports REPORT_NAME=start_slack_$$mode REPORT_CORNER=slow \
	    REPORT_LIBS='$(SLOW_LIBS) $($(1)_SYNTH_LIBS)' STAGE_ODB=$($(1)_START_RESULTS)/6_final.odb \
	    REPORT_SDC=$(abspath constraints/grouper/$$mode.sdc) REPORT_SPEF=$($(1)_START_RESULTS)/6_final.spef \
	    RC_CAP_SCALE='$($(1)_RC_CAP_SCALE)' \
	    $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/report_register_slack.tcl \
	        > $($(1)_WORK)/reports/start_slack_$$mode.log 2>&1 || { tail -20 $($(1)_WORK)/reports/start_slack_$$mode.log; exit 1; }; \
	    grep -h "^report_register_slack:" $($(1)_WORK)/reports/start_slack_$$mode.log; \
	done
	@$(call grade_env,$($(1)_SLACK_GRADE)) REPORT_DIR=$($(1)_WORK)/reports REPORT_NAME=start_slack_flow REPORT_CORNER=fast \
	REPORT_LIBS='$(FAST_LIBS) $($(1)_FAST_LIBS)' STAGE_ODB=$($(1)_START_RESULTS)/6_final.odb \
	REPORT_SDC=$(abspath $($(1)_SDC)) REPORT_SPEF=$($(1)_START_RESULTS)/6_final.spef \
	RC_CAP_SCALE='$($(1)_RC_CAP_SCALE)' \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/report_register_slack.tcl \
	    > $($(1)_WORK)/reports/start_slack_flow_fast.log 2>&1 || { tail -20 $($(1)_WORK)/reports/start_slack_flow_fast.log; exit 1; }
	@grep -h "^report_register_slack:" $($(1)_WORK)/reports/start_slack_flow_fast.log
	@$(call eco_plan,$(1)) > $($(1)_WORK)/plan.log 2>&1 || { cat $($(1)_WORK)/plan.log; exit 1; }
	@cat $($(1)_WORK)/plan.log
	@echo "functional eco: new cells on $($(1)_START_RESULTS)/6_final.odb"
	@ECO_SLOW_LIBS='$(SLOW_LIBS) $($(1)_SYNTH_LIBS)' ECO_FAST_LIBS='$(FAST_LIBS) $($(1)_FAST_LIBS)' \
	ECO_INPUT_ODB=$($(1)_START_RESULTS)/6_final.odb ECO_SDC=$(abspath $($(1)_SDC)) ECO_RC_TCL=$($(1)_RC_TCL) \
	PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) LAYER_CAPACITANCE='$($(1)_LAYER_CAPACITANCE)' \
	RC_CAP_SCALE='$($(1)_RC_CAP_SCALE)' ECO_EDITS=$($(1)_WORK)/eco3_edits.tcl \
	ECO_SETUP_MARGIN=$($(1)_SETUP_MARGIN) ECO_HOLD_MARGIN=$($(1)_HOLD_MARGIN) ECO_FILL_CELLS='$($(1)_FILL_CELLS)' \
	ECO_SETUP_PERIOD_NS=$(GRADE_PERIOD_NS_$($(1)_SLACK_GRADE)) \
	ECO_LIST_DIR=$($(1)_WORK) ECO_PATCH_DEF=$($(1)_WORK)/patched.def \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/eco3.tcl > $($(1)_WORK)/place.log 2>&1 \
	    || { tail -20 $($(1)_WORK)/place.log; exit 1; }
	@grep "^eco3:" $($(1)_WORK)/place.log
	@echo "functional eco: routing the changed nets alone"
	@ECO_LEFS='$($(1)_LEFS)' ECO_PATCH_DEF=$($(1)_WORK)/patched.def ECO_CHANGED_NETS=$($(1)_WORK)/eco_changed_nets.txt \
	ECO_MIN_LAYER=$($(1)_MIN_LAYER) ECO_MAX_LAYER=$($(1)_MAX_LAYER) ECO_REPORT_DIR=$($(1)_WORK) \
	ECO_ROUTED_DEF=$($(1)_WORK)/routed.def ECO_ROUTE_OPTIONS=-bridge_antennas \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/metal_eco_route.tcl > $($(1)_WORK)/route.log 2>&1 \
	    || { tail -20 $($(1)_WORK)/route.log; exit 1; }
	@grep -h "^metal_eco_route:\|GRT-0018" $($(1)_WORK)/route.log; grep "Number of violations" $($(1)_WORK)/route.log | tail -1
	@if [ "$$(grep 'Number of violations' $($(1)_WORK)/route.log | tail -1 | awk '{print $$NF}')" != "0." ] || \
	    ! grep -q "^metal_eco_route: antenna faults 0$$" $($(1)_WORK)/route.log; then \
	    echo "functional eco: the changed nets did not route clean"; exit 1; fi
	@$(PYTHON) flow/scripts/splice_nets.py --def $($(1)_WORK)/patched.def --routed $($(1)_WORK)/routed.def \
	    --nets $($(1)_WORK)/eco_changed_nets.txt --before $($(1)_WORK)/eco_nets_before.csv --tech-lef $(TECH_LEF) \
	    --out $($(1)_WORK)/spliced.def --list $($(1)_RESULTS)/eco_nets.csv \
	    --layer-order $($(1)_LAYER_ORDER) --held-layers $($(1)_HELD_LAYERS) > $($(1)_WORK)/splice.log 2>&1 \
	    || { tail -20 $($(1)_WORK)/splice.log; exit 1; }
	@head -1 $($(1)_WORK)/splice.log
	@cp $($(1)_WORK)/eco_spares.csv $($(1)_WORK)/eco_cells_added.csv $($(1)_WORK)/eco_cells_removed.csv \
	    $($(1)_WORK)/eco3_scan.csv $($(1)_WORK)/eco3_clock.csv $($(1)_RESULTS)/
	@ECO_LEFS='$($(1)_LEFS)' ECO_SPLICED_DEF=$($(1)_WORK)/spliced.def ECO_OUTPUT_ODB=$($(1)_RESULTS)/6_1_fill.odb \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/metal_eco_final.tcl > $($(1)_WORK)/final.log 2>&1 \
	    || { tail -20 $($(1)_WORK)/final.log; exit 1; }
	@grep -h "^metal_eco_final:" $($(1)_WORK)/final.log
	@cp $($(1)_START_RESULTS)/5_route.sdc $($(1)_START_RESULTS)/6_1_fill.sdc $($(1)_RESULTS)/
endef

# report_endpoints(prefix, stage, name, spef): setup and hold slack at the
# pins of prefix_ENDPOINTS, one session a corner at that corner's RC
define report_endpoints
	@for corner in slow fast; do \
	    case $$corner in slow) libs='$(SLOW_LIBS) $($(1)_SYNTH_LIBS)';; fast) libs='$(FAST_LIBS) $($(1)_FAST_LIBS)';; esac; \
	    REPORT_DIR=$($(1)_BUILD)/reports REPORT_NAME=$(3) REPORT_CORNER=$$corner REPORT_LIBS="$$libs" \
	    STAGE_ODB=$($(1)_RESULTS)/$(2).odb REPORT_SDC=$(abspath $($(1)_SDC)) REPORT_SPEF=$(4) \
	    RC_CAP_SCALE='$($(1)_RC_CAP_SCALE)' REPORT_PINS='$($(1)_ENDPOINTS)' \
	    $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/report_endpoints.tcl \
	        > $($(1)_BUILD)/reports/$(3).$$corner.log 2>&1 || { tail -20 $($(1)_BUILD)/reports/$(3).$$corner.log; exit 1; }; \
	    grep -h "^report_endpoints:" $($(1)_BUILD)/reports/$(3).$$corner.log; \
	done
endef

# report_changed_clocks(prefix, stage, name, spef, grade): slack of every
# path that the clock pins of prefix_CHANGED_CLOCKS launch or capture, in the
# main mode at the grade, one session a corner at that corner's RC
define report_changed_clocks
	@for corner in slow fast; do \
	    case $$corner in slow) libs='$(SLOW_LIBS) $($(1)_SYNTH_LIBS)';; fast) libs='$(FAST_LIBS) $($(1)_FAST_LIBS)';; esac; \
	    $(call grade_env,$(5)) REPORT_DIR=$($(1)_BUILD)/reports REPORT_NAME=$(3) REPORT_CORNER=$$corner \
	    REPORT_LIBS="$$libs" STAGE_ODB=$($(1)_RESULTS)/$(2).odb REPORT_SDC=$(abspath $($(1)_MODE_SDC)) REPORT_SPEF=$(4) \
	    RC_CAP_SCALE='$($(1)_RC_CAP_SCALE)' REPORT_CHANGED='$($(1)_CHANGED_CLOCKS)' REPORT_CHANGED_FILE='$($(1)_CHANGED_CLOCKS_FILE)' \
	    $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/report_changed_clocks.tcl \
	        > $($(1)_BUILD)/reports/$(3).$$corner.log 2>&1 || { tail -20 $($(1)_BUILD)/reports/$(3).$$corner.log; exit 1; }; \
	    grep -h "^report_changed_clocks:" $($(1)_BUILD)/reports/$(3).$$corner.log; \
	done
endef

# report_stage(prefix, stage[, parasitics, clock tree, spef]): timing at both
# corners, cells and utilization. Parasitics are placement (the default),
# global_routing or spef; a clock tree of 1 has the constraints propagate it.
# A level with prefix_RC_TCL, prefix_RC_CAP_SCALE and
# prefix_LAYER_CAPACITANCE takes each corner at its RC corner.
define report_stage
	@mkdir -p $($(1)_BUILD)/reports
	@echo "report: $(2)"
	@PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DIR=$($(1)_BUILD)/reports REPORT_STAGE=$(2) \
	STAGE_ODB=$($(1)_RESULTS)/$(2).odb REPORT_SDC=$(abspath $($(1)_SDC)) \
	REPORT_PARASITICS=$(3) REPORT_CLOCK_TREE=$(if $(4),$(4),0) REPORT_SPEF=$(5) \
	REPORT_SLOW_LIBS='$(SLOW_LIBS) $($(1)_SYNTH_LIBS)' REPORT_FAST_LIBS='$(FAST_LIBS) $($(1)_FAST_LIBS)' \
	REPORT_RC_TCL=$($(1)_RC_TCL) RC_CAP_SCALE='$($(1)_RC_CAP_SCALE)' TECH_LEF=$(TECH_LEF) \
	LAYER_CAPACITANCE='$($(1)_LAYER_CAPACITANCE)' \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/report_stage.tcl > $($(1)_BUILD)/reports/$(2).log 2>&1 \
	    || { tail -20 $($(1)_BUILD)/reports/$(2).log; exit 1; }
	@cat $($(1)_BUILD)/reports/$(2).figures
endef

# report_clocks(prefix, stage, parasitics[, spef]): clock latency, spread and
# slew at each corner, each corner in a session of its own
define report_clocks
	@for corner in slow typ fast; do \
	    case $$corner in slow) libs='$(SLOW_LIBS) $($(1)_SYNTH_LIBS)';; typ) libs='$(TYP_LIBS) $($(1)_TYP_LIBS)';; \
	        fast) libs='$(FAST_LIBS) $($(1)_FAST_LIBS)';; esac; \
	    PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DIR=$($(1)_BUILD)/reports REPORT_STAGE=$(2) REPORT_CORNER=$$corner \
	    STAGE_ODB=$($(1)_RESULTS)/$(2).odb REPORT_SDC=$(abspath $($(1)_SDC)) REPORT_LIBS="$$libs" \
	    REPORT_PARASITICS=$(3) REPORT_SPEF=$(4) \
	    $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/report_clocks.tcl > $($(1)_BUILD)/reports/$(2).clocks_$$corner.log 2>&1 \
	        || { tail -20 $($(1)_BUILD)/reports/$(2).clocks_$$corner.log; exit 1; }; \
	    grep -h "^corner\|latency_spread\|latency_mean\|memory_pin\|slew_max" $($(1)_BUILD)/reports/$(2).clocks_$$corner.figures; \
	done
endef

# report_ir(prefix, stage, spef): static drop of VDD and VSS at the typical corner
define report_ir
	@PLATFORM_DIR=$(PLATFORM_DIR) REPORT_DIR=$($(1)_BUILD)/reports REPORT_STAGE=$(2) \
	STAGE_ODB=$($(1)_RESULTS)/$(2).odb REPORT_SDC=$(abspath $($(1)_SDC)) REPORT_SPEF=$(3) \
	REPORT_LIBS='$(TYP_LIBS) $($(1)_TYP_LIBS)' REPORT_NETS='VDD 1.2 VSS 0.0' \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/report_ir.tcl > $($(1)_BUILD)/reports/$(2).ir.log 2>&1 \
	    || { tail -20 $($(1)_BUILD)/reports/$(2).ir.log; exit 1; }
	@sed 's/^/ir: /' $($(1)_BUILD)/reports/$(2).ir.figures
endef

# write_scan_chains(prefix, stage, file): the chains as the database holds
# them, through the partitions whose chains prefix_SCAN_PARTITION_CHAINS gives
define write_scan_chains
	@mkdir -p $(dir $(3))
	@STAGE_ODB=$($(1)_RESULTS)/$(2).odb SCAN_CHAINS_FILE=$(3) SCAN_DESIGN=$($(1)_TOP) SCAN_ENABLE=$($(1)_SCAN_ENABLE) \
	SCAN_END=$($(1)_SCAN_END) SCAN_PARTITION_CHAINS_FILE=$($(1)_SCAN_PARTITION_CHAINS) \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/write_scan_chains.tcl > $(3).log 2>&1 \
	    || { tail -20 $(3).log; exit 1; }
	@grep "^write_scan_chains" $(3).log
endef

# check_placed(prefix, stage, grid_only): the gate on a placed database
define check_placed
	@mkdir -p $($(1)_BUILD)/reports
	@PLATFORM_DIR=$(PLATFORM_DIR) GATE_ODB=$($(1)_RESULTS)/$(2).odb GATE_SDC=$(abspath $($(1)_SDC)) \
	GATE_LIBS='$(SLOW_LIBS) $($(1)_SYNTH_LIBS)' GATE_GRID_ONLY=$(3) \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) scripts/check_placed.tcl > $($(1)_BUILD)/reports/$(2).gate.log 2>&1; \
	    status=$$?; grep "check_placed\|^    " $($(1)_BUILD)/reports/$(2).gate.log; exit $$status
endef

# equivalence(prefix, stage): prove the stage's netlist equal to the sources.
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs in in/ below it.
define equivalence
	@rm -rf $($(1)_BUILD)/equivalence/$(2)
	@mkdir -p $($(1)_BUILD)/equivalence/$(2)/in
	@echo "equivalence: $(2) against the sources"
	@cd $$(realpath $($(1)_BUILD)/equivalence/$(2)) && \
	    cp $(SLOW_LIBS) $(abspath $($(1)_SYNTH_LIBS)) in/ && \
	    cp -r $(abspath $($(1)_BUILD))/synth/stages in/stages && \
	    $(GATESYN) ref --top $($(1)_TOP) $(foreach lib,$(SLOW_LIBS) $($(1)_SYNTH_LIBS),--lib in/$(notdir $(lib))) \
	        $(addprefix --remove-port ,$($(1)_SCAN_OUTPUTS)) --findings in/ref.findings \
	        -o in/ref.v $(abspath $($(1)_RTL)) > ref.log 2>&1 || { tail ref.log; exit 1; }
	@STAGE_ODB=$($(1)_RESULTS)/$(2).odb STAGE_NETLIST=$$(realpath $($(1)_BUILD)/equivalence/$(2))/in/net.v \
	REMOVE_PORTS='$(addsuffix *,$($(1)_SCAN_OUTPUTS))' BYPASS_LATCHES='$($(1)_SCAN_LOCKUPS)' \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/write_netlist.tcl > $($(1)_BUILD)/equivalence/$(2)/netlist.log 2>&1 \
	    || { tail $($(1)_BUILD)/equivalence/$(2)/netlist.log; exit 1; }
	@cd $$(realpath $($(1)_BUILD)/equivalence/$(2)) && for job in $(abspath $($(1)_EQUIVALENCE_JOBS)); do \
	    $(EQCHECK) --config $$job > $$(basename $$job .yaml).out 2>&1; status=$$?; \
	    grep "Verdict" $$(basename $$job .yaml).out || tail -5 $$(basename $$job .yaml).out; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: $$(basename $$job) exit $$status"; exit 1; fi; \
	done
endef

# write_views(prefix, stage, corner[, spef]): abstract and one corner's
# timing model, from a session with only that corner loaded
define write_views
	@mkdir -p $($(1)_BUILD)/views
	@echo "views: $(3) corner"
	@PLATFORM_DIR=$(PLATFORM_DIR) STAGE_ODB=$($(1)_RESULTS)/$(2).odb VIEW_SDC=$(abspath $($(1)_VIEW_SDC)) \
	VIEW_CORNER=$(3) VIEW_LIBS='$(if $(filter slow,$(3)),$(SLOW_LIBS),$(if $(filter typ,$(3)),$(TYP_LIBS),$(FAST_LIBS)))' \
	VIEW_DIR=$($(1)_BUILD)/views VIEW_NAME=$($(1)_TOP) VIEW_SPEF=$(4) VIEW_CAP_SCALES='$(RC_CORNER_SCALES)' \
	$(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) flow/scripts/write_views.tcl > $($(1)_BUILD)/views/$(3).log 2>&1 \
	    || { tail -20 $($(1)_BUILD)/views/$(3).log; exit 1; }
endef

# Stop at once when one of the flow's tools is missing
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool not found"; exit 1; }; \
	done
	@echo "tools: gatesyn, laypnr, poppy and eqcheck found"
