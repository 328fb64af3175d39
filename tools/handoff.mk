# Hand-off recipes on laypnr

# Cell and memory views of each corner
HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_typ  = $(TYP_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIBS)

# handoff_session(script, log, settings): one laypnr session, its inputs in
# the environment; on failure the end of its log
define handoff_session
	@mkdir -p $(dir $(2))
	@env $(3) $(LAYPNR) -exit -no_init -threads $(LAYPNR_THREADS) $(1) > $(2) 2>&1 \
	    || { grep -v "STA-16[45][0-9]" $(2) | tail -20; exit 1; }
endef

# write_macro_views(prefix, stage, corner, spef, macro libs): abstract and
# one corner's timing model, with the views of the level's own partitions
# at that corner, from a session with only that corner loaded
define write_macro_views
	@echo "views: $($(1)_TOP), $(3) corner"
	$(call handoff_session,flow/scripts/write_views.tcl,$($(1)_BUILD)/views/$(3).log, \
	    PLATFORM_DIR=$(PLATFORM_DIR) STAGE_ODB=$($(1)_RESULTS)/$(2).odb VIEW_SDC=$(abspath $($(1)_VIEW_SDC)) \
	    VIEW_CORNER=$(3) VIEW_LIBS='$(HANDOFF_LIBS_$(3)) $(5)' VIEW_DIR=$($(1)_BUILD)/views \
	    VIEW_NAME=$($(1)_TOP) VIEW_SPEF=$(4) VIEW_CAP_SCALES='$(RC_CORNER_SCALES)')
	@grep -h "^write_views" $($(1)_BUILD)/views/$(3).log
endef

# compare_views(level, corner, model lib, out): the level's timing model
# against flat timing of its netlists, at one corner
define compare_views
	@echo "views: $(1) model against flat timing, $(2) corner"
	$(call handoff_session,flow/scripts/compare_views.tcl,$(4)/flat_$(2).log, \
	    COMPARE_SIDE=flat COMPARE_CORNER=$(2) COMPARE_TOP=$(1) COMPARE_DIR=$(4) \
	    COMPARE_LIBS='$(HANDOFF_LIBS_$(2))' COMPARE_NETLISTS='$(HANDOFF_$(1)_NETLISTS)' \
	    COMPARE_SPEF=$(HANDOFF_$(1)_SPEF) COMPARE_BLOCK_SPEFS='$(HANDOFF_$(1)_BLOCK_SPEFS)' \
	    COMPARE_CAP_SCALES='$(RC_CORNER_SCALES)' COMPARE_SDC=$(abspath $(HANDOFF_$(1)_VIEW_SDC)))
	$(call handoff_session,flow/scripts/compare_views.tcl,$(4)/model_$(2).log, \
	    COMPARE_SIDE=model COMPARE_CORNER=$(2) COMPARE_TOP=$(1) COMPARE_DIR=$(4) \
	    COMPARE_LIBS='$(3)' COMPARE_OPTIMISM=$(HANDOFF_VIEW_OPTIMISM) COMPARE_PESSIMISM=$(HANDOFF_VIEW_PESSIMISM))
	@grep -h "^compare_views: PASS" $(4)/model_$(2).log
endef

# write_standalone_sdc(level, mode, file, grade): the mode's constraints at
# the core clock's grade with every budget resolved on the routed database
define write_standalone_sdc
	$(call handoff_session,flow/scripts/write_standalone_sdc.tcl,$(HANDOFF_LOGS)/$(notdir $(3)).log, \
	    $(call grade_env,$(4)) \
	    SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_FILE=$(3) SDC_SOURCE=$(abspath constraints/$(1)/$(2).sdc) \
	    PLATFORM_DIR=$(PLATFORM_DIR) STAGE_ODB=$(HANDOFF_$(1)_RESULTS)/6_final.odb SDC_SPEF=$(HANDOFF_$(1)_SPEF) \
	    SDC_SLOW_LIBS='$(HANDOFF_LIBS_slow) $(HANDOFF_$(1)_MACRO_LIBS_slow)' \
	    SDC_FAST_LIBS='$(HANDOFF_LIBS_fast) $(HANDOFF_$(1)_MACRO_LIBS_fast)')
	@grep -h "^write_standalone_sdc: [^ ]*\.sdc, " $(HANDOFF_LOGS)/$(notdir $(3)).log
endef

# compare_sdc(level, mode, standalone file, out, grade): worst slacks under
# the project's constraints at the grade and under the standalone file, both
# corners loaded. The standalone side runs without the grade's variables,
# since its file must stand alone.
define compare_sdc
	$(call handoff_session,flow/scripts/compare_sdc.tcl,$(4)/$(1)_$(2)_project.log, \
	    $(call grade_env,$(5)) \
	    SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_SIDE=project SDC_DIR=$(4) SDC_SOURCE=$(abspath constraints/$(1)/$(2).sdc) \
	    PLATFORM_DIR=$(PLATFORM_DIR) STAGE_ODB=$(HANDOFF_$(1)_RESULTS)/6_final.odb SDC_SPEF=$(HANDOFF_$(1)_SPEF) \
	    SDC_SLOW_LIBS='$(HANDOFF_LIBS_slow) $(HANDOFF_$(1)_MACRO_LIBS_slow)' \
	    SDC_FAST_LIBS='$(HANDOFF_LIBS_fast) $(HANDOFF_$(1)_MACRO_LIBS_fast)')
	$(call handoff_session,flow/scripts/compare_sdc.tcl,$(4)/$(1)_$(2)_standalone.log, \
	    SDC_LEVEL=$(1) SDC_MODE=$(2) SDC_SIDE=standalone SDC_DIR=$(4) SDC_SOURCE=$(abspath $(3)) \
	    PLATFORM_DIR=$(PLATFORM_DIR) STAGE_ODB=$(HANDOFF_$(1)_RESULTS)/6_final.odb SDC_SPEF=$(HANDOFF_$(1)_SPEF) \
	    SDC_SLOW_LIBS='$(HANDOFF_LIBS_slow) $(HANDOFF_$(1)_MACRO_LIBS_slow)' \
	    SDC_FAST_LIBS='$(HANDOFF_LIBS_fast) $(HANDOFF_$(1)_MACRO_LIBS_fast)')
	@for side in project standalone; do grep -o "WARNING [A-Z]*-[0-9]*\|not found" $(4)/$(1)_$(2)_$$side.log \
	    | sort | uniq -c > $(4)/$(1)_$(2)_$$side.warnings; done
	@cmp -s $(4)/$(1)_$(2)_project.warnings $(4)/$(1)_$(2)_standalone.warnings \
	    || { echo "compare_sdc: $(1) $(2): the standalone file warns otherwise than the project's"; \
	         diff $(4)/$(1)_$(2)_project.warnings $(4)/$(1)_$(2)_standalone.warnings; exit 1; }
	@grep -h "^compare_sdc: PASS" $(4)/$(1)_$(2)_standalone.log
endef

# write_netlists(level, timing file, lvs file): the routed netlist without
# and with its supplies
define write_netlists
	$(call handoff_session,flow/scripts/write_netlists.tcl,$(HANDOFF_LOGS)/$(notdir $(2)).log, \
	    STAGE_ODB=$(HANDOFF_$(1)_RESULTS)/6_final.odb NETLIST_FILE=$(2) LVS_NETLIST_FILE=$(3))
	@grep -h "^write_netlists" $(HANDOFF_LOGS)/$(notdir $(2)).log
endef

# handoff_scan_chains(level, file, partition chains): the level's scan chain
# definition, through the partitions' own
define handoff_scan_chains
	$(call handoff_session,flow/scripts/write_scan_chains.tcl,$(HANDOFF_LOGS)/$(notdir $(2)).log, \
	    STAGE_ODB=$(HANDOFF_$(1)_RESULTS)/6_final.odb SCAN_CHAINS_FILE=$(2) SCAN_DESIGN=$(1) \
	    SCAN_ENABLE=$(HANDOFF_$(1)_SCAN_ENABLE) SCAN_END=$(HANDOFF_$(1)_SCAN_END) \
	    SCAN_PARTITION_CHAINS_FILE=$(3))
	@grep -h "^write_scan_chains: [0-9]* chains" $(HANDOFF_LOGS)/$(notdir $(2)).log
endef
