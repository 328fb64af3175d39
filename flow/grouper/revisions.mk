# Flow variants of the top's revisions of releases 1.3 to 1.5

# Each variant starts from the routed top of the release before it and was
# built from release 1.2's sources with the patches in eco/. The current
# sources lay out a new top, so these rules are no longer part of the build
# and no makefile includes this file. Each runs at the commit that the
# README names for its release, where the rules stand in
# flow/grouper/grouper.mk.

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

# Hand-off of a metal revision of the top: the revised top's files in place
# of release 1.2's top, with the partition's files of release 1.2, and their
# read-back. handoff_revision(revision) gives the settings from the
# revision's results folder, its work folder with the views, its layout and
# views targets, and the lists of used spares of every revision up to it.
handoff_revision = HANDOFF=$(BUILD)/handoff_$(1) HANDOFF_LOGS=$(BUILD)/handoff_$(1)_logs \
    HANDOFF_READBACK=$(BUILD)/handoff_$(1)_readback HANDOFF_grouper_RESULTS=$(HANDOFF_$(1)_RESULTS) \
    HANDOFF_grouper_SPEF=$(HANDOFF_$(1)_RESULTS)/6_final.spef HANDOFF_grouper_VIEWS=$(HANDOFF_$(1)_WORK)/views \
    HANDOFF_grouper_SPEF_DIR=$(GROUPER_BUILD)/spef_$(1) HANDOFF_grouper_SPARES_USED='$(HANDOFF_$(1)_USED)' \
    HANDOFF_VIEW_TARGETS='$(HANDOFF_$(1)_VIEWS)' HANDOFF_EXTRACT_TARGETS="extract-canceller extract-grouper" \
    CHECKS_grouper_DEF=$(HANDOFF_$(1)_RESULTS)/6_final.def CHECKS_grouper_SPEF_DIR=$(GROUPER_BUILD)/spef_$(1)

# Release 1.3
HANDOFF_eco_RESULTS ?= $(GROUPER_ECO_RESULTS)
HANDOFF_eco_WORK    ?= $(GROUPER_ECO_WORK)
HANDOFF_eco_USED    ?= $(HANDOFF_eco_RESULTS)/eco_spares.csv
HANDOFF_eco_LAYOUT  ?= gds-grouper-eco
HANDOFF_eco_VIEWS   ?= views-grouper-eco

# Release 1.4, whose spare table marks the spares of both revisions
HANDOFF_eco2_RESULTS ?= $(GROUPER_BUILD)/orfs/results/ihp-sg13g2/grouper/eco2
HANDOFF_eco2_WORK    ?= $(GROUPER_BUILD)/eco2
HANDOFF_eco2_USED    ?= $(HANDOFF_eco_USED) $(HANDOFF_eco2_RESULTS)/eco_spares.csv
HANDOFF_eco2_LAYOUT  ?= gds-grouper-eco2
HANDOFF_eco2_VIEWS   ?= views-grouper-eco2

# Release 1.5, the functional revision, which uses no spare of its own
HANDOFF_eco3_RESULTS ?= $(GROUPER_BUILD)/orfs/results/ihp-sg13g2/grouper/eco3
HANDOFF_eco3_WORK    ?= $(GROUPER_BUILD)/eco3
HANDOFF_eco3_USED    ?= $(HANDOFF_eco2_USED)
HANDOFF_eco3_LAYOUT  ?= gds-grouper-eco3
HANDOFF_eco3_VIEWS   ?= views-grouper-eco3

.PHONY: handoff-eco handoff-eco2 handoff-eco3
handoff-eco: $(HANDOFF_eco_LAYOUT)
	@$(MAKE) --no-print-directory handoff-readback $(call handoff_revision,eco)

handoff-eco2: $(HANDOFF_eco2_LAYOUT)
	@$(MAKE) --no-print-directory handoff-readback $(call handoff_revision,eco2)

handoff-eco3: $(HANDOFF_eco3_LAYOUT)
	@$(MAKE) --no-print-directory handoff-readback $(call handoff_revision,eco3)
