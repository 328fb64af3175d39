# Project checks of the top's revisions of releases 1.3 to 1.5

# These rules checked each revision's routed top beside release 1.2's
# partition. The current sources lay out a new top, so they are no longer
# part of the build and no makefile includes this file. Each runs at the
# commit that the README names for its release, where the rules stand in
# scripts/checks/checks.mk.

# The top's checks on a metal revision, in a build folder of its own, with
# release 1.2's partition under each instance. The partition is unchanged
# and make checks covers it. The spares are held to release 1.2's floorplan
# and spare table, since no cell moves, and the spares that each revision
# used to its own list. checks_revision(prefix, revision, grade) gives the
# settings from the prefix's variables: the results folder, the scan chain
# definition, the lists of used spares and the value of ID, with the sign-off
# configuration and IR run of the revision at the grade unless the prefix
# names others.
checks_revision = CHECKS_GRADE=$(3) CHECKS_BUILD=$(BUILD)/checks_$(2) CHECKS_LEVELS=grouper \
    CHECKS_grouper_NETLISTS='$($(1)_RESULTS)/6_final.v $(CANCELLER_RESULTS)/6_final.v' \
    CHECKS_grouper_DEF=$($(1)_RESULTS)/6_final.def CHECKS_grouper_SPEF=$($(1)_RESULTS)/6_final.spef \
    CHECKS_grouper_SPEF_DIR=$(GROUPER_BUILD)/spef_$(2) CHECKS_grouper_CHAINS=$($(1)_CHAINS) \
    CHECKS_grouper_USED='$($(1)_USED)' CHECKS_grouper_ID=$($(1)_ID) CHECKS_grouper_XPROP_ARGS='$($(1)_XPROP_ARGS)' \
    CHECKS_grouper_SIGNOFF=$(or $($(1)_SIGNOFF),signoff/grouper_$(2)$(call grade_suffix,$(3)).toml) \
    CHECKS_grouper_IR=$(or $($(1)_IR),$(BUILD)/signoff/grouper_$(2)$(call grade_suffix,$(3))/ir) \
    CHECKS_ANTENNA_GDS=$($(1)_RESULTS)/6_final.gds

# Release 1.3, at the grade given to make (137.5 MHz unless set)
CHECKS_ECO_RESULTS ?= $(GROUPER_BUILD)/orfs/results/ihp-sg13g2/grouper/eco
CHECKS_ECO_CHAINS  ?= $(GROUPER_BUILD)/handoff_eco/grouper_scan_chains.txt
CHECKS_ECO_USED    ?= $(CHECKS_ECO_RESULTS)/eco_spares.csv
CHECKS_ECO_ID      ?= 47524602
CHECKS_ECO_SIGNOFF ?=
CHECKS_ECO_IR      ?=
CHECKS_ECO_TARGETS ?= check-xprop-grouper-netlist check-scan-grouper check-chains-grouper check-spares-grouper \
    check-timing-grouper check-skew-grouper check-utilization check-power-grouper check-clock-slew-grouper \
    check-tap-current

.PHONY: checks-eco
checks-eco:
	@echo "checks-eco: the revised top in $(CHECKS_ECO_RESULTS) at $(CHECKS_GRADE) MHz"
	@$(CHECKS_MAKE) checks $(call checks_revision,CHECKS_ECO,eco,$(CHECKS_GRADE)) CHECKS_TARGETS='$(CHECKS_ECO_TARGETS)'

# Release 1.4, the second metal revision on release 1.3's routed top: every
# check at 150 MHz, with the spares that both revisions used, and flat
# timing at 137.5 MHz as well
CHECKS_ECO2_RESULTS ?= $(GROUPER_BUILD)/orfs/results/ihp-sg13g2/grouper/eco2
CHECKS_ECO2_CHAINS  ?= $(GROUPER_BUILD)/handoff_eco2/grouper_scan_chains.txt
CHECKS_ECO2_USED    ?= $(CHECKS_ECO_RESULTS)/eco_spares.csv $(CHECKS_ECO2_RESULTS)/eco_spares.csv
CHECKS_ECO2_ID      ?= 47524603
CHECKS_ECO2_SIGNOFF ?=
CHECKS_ECO2_IR      ?=
CHECKS_ECO2_TARGETS ?= check-xprop-grouper-netlist check-scan-grouper check-chains-grouper check-spares-grouper \
    check-timing-grouper check-skew-grouper check-utilization check-power-grouper check-clock-slew-grouper \
    check-tap-current clock-gating-grouper
CHECKS_ECO2_SPEC_TARGETS ?= check-timing-grouper check-skew-grouper check-clock-slew-grouper

.PHONY: checks-eco2 checks-eco2-137.5
checks-eco2:
	@echo "checks-eco2: the revised top in $(CHECKS_ECO2_RESULTS) at 150 MHz"
	@$(CHECKS_MAKE) checks $(call checks_revision,CHECKS_ECO2,eco2,150) CHECKS_TARGETS='$(CHECKS_ECO2_TARGETS)'

checks-eco2-137.5:
	@echo "checks-eco2-137.5: the revised top in $(CHECKS_ECO2_RESULTS) at 137.5 MHz"
	@$(CHECKS_MAKE) checks $(call checks_revision,CHECKS_ECO2,eco2,137.5) CHECKS_TARGETS='$(CHECKS_ECO2_SPEC_TARGETS)'

# Release 1.5, the functional revision on release 1.4's routed top: every
# check at 150 MHz, with the spares that the metal revisions used and the
# four CLIP registers at 0 after reset, and flat timing at 137.5 MHz
CHECKS_ECO3_RESULTS ?= $(GROUPER_BUILD)/orfs/results/ihp-sg13g2/grouper/eco3
CHECKS_ECO3_CHAINS  ?= $(GROUPER_BUILD)/handoff_eco3/grouper_scan_chains.txt
CHECKS_ECO3_USED    ?= $(CHECKS_ECO2_USED)
CHECKS_ECO3_ID      ?= 47524604
CHECKS_ECO3_XPROP_ARGS ?= +clip
CHECKS_ECO3_SIGNOFF ?=
CHECKS_ECO3_IR      ?=
CHECKS_ECO3_TARGETS ?= $(CHECKS_ECO2_TARGETS)
CHECKS_ECO3_SPEC_TARGETS ?= $(CHECKS_ECO2_SPEC_TARGETS)

.PHONY: checks-eco3 checks-eco3-137.5
checks-eco3:
	@echo "checks-eco3: the revised top in $(CHECKS_ECO3_RESULTS) at 150 MHz"
	@$(CHECKS_MAKE) checks $(call checks_revision,CHECKS_ECO3,eco3,150) CHECKS_TARGETS='$(CHECKS_ECO3_TARGETS)'

checks-eco3-137.5:
	@echo "checks-eco3-137.5: the revised top in $(CHECKS_ECO3_RESULTS) at 137.5 MHz"
	@$(CHECKS_MAKE) checks $(call checks_revision,CHECKS_ECO3,eco3,137.5) CHECKS_TARGETS='$(CHECKS_ECO3_SPEC_TARGETS)'
