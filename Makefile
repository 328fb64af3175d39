# Grouper-RFI build

BUILD  ?= build
PYTHON ?= python3

# Installed flow and kit
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

.PHONY: all ci ci-flow signoff handoff clean FORCE
all: gds-canceller gds-grouper

# Tools, then each level's flow; later includes add their own targets
include tools/flow.mk
include flow/canceller/canceller.mk
-include flow/grouper/grouper.mk
-include tools/sim.mk
include scripts/checks/checks.mk

# What CI runs of the layout: the partition through global placement, the
# gate on it, and the equivalence of its netlist with the sources
ci-flow: ci-flow-canceller

# Sign-off checks that need only the sources, each run in its own folder
SIGNOFF_OUT = $(BUILD)/signoff
.PHONY: ci-function ci-early ci-floorplan
ci-function:
	signoff run signoff/canceller.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/ci_canceller_function
	signoff run signoff/grouper.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/ci_grouper_function

# Constraints and taps of each level on its placed layout
ci-early: ci-flow place-grouper
	signoff run signoff/canceller.toml --early $(CANCELLER_RESULTS)/3_3_place_gp.def --out $(SIGNOFF_OUT)/ci_canceller_early
	signoff run signoff/grouper.toml --early $(GROUPER_RESULTS)/3_place.def --out $(SIGNOFF_OUT)/ci_grouper_early

# Floorplan and scan targets of both levels
ci-floorplan: check-floorplan-canceller check-floorplan-grouper

# Everything CI runs
ci: tools-present ci-function ci-flow ci-early ci-floorplan

# The whole sign-off: both levels to GDS, then the sign-off command on the
# partition and on the top, in that order, then the project's own checks on
# both routed levels. Each step runs to its verdict, and the target fails if
# any of them failed.
signoff:
	$(MAKE) --no-print-directory gds-canceller gds-grouper
	@failed=""; \
	for target in signoff-canceller signoff-grouper checks; do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Hand-off views of both levels for chip integration: GDS, netlist, SPEF and
# the constraints of every mode of each level, the partition's abstract and
# timing views, the scan chain definitions, and the interface document with
# the TAP instruction table
HANDOFF = $(BUILD)/handoff
handoff: gds-canceller gds-grouper
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/canceller $(HANDOFF)/grouper
	@for level in canceller grouper; do \
	    results=$(BUILD)/$$level/orfs/results/ihp-sg13g2/$$level/base; \
	    cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	    cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v; \
	    cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	    cp constraints/$$level/func.sdc constraints/$$level/shift.sdc constraints/$$level/capture.sdc \
	        constraints/$$level/bist.sdc constraints/$$level/$$level.sdc $(HANDOFF)/$$level/; \
	    cp $(BUILD)/$$level/handoff/$${level}_scan_chains.txt $(HANDOFF)/$$level/; \
	done
	@cp $(BUILD)/canceller/views/canceller.lef $(BUILD)/canceller/views/canceller_*.lib $(HANDOFF)/canceller/
	@cp doc/interface.rst $(HANDOFF)/
	@find $(HANDOFF) -type f | sort | xargs ls -l

# Each level adds its own clean target
clean:

FORCE:
