# Grouper-RFI build

BUILD  ?= build
PYTHON ?= python3

# Installed flow and kit
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

.PHONY: all ci ci-flow signoff handoff clean FORCE
all: gds-canceller gds-grouper

# Grades, tools, then each level's flow; later includes add their own targets
include flow/grades.mk
include tools/flow.mk
include flow/canceller/canceller.mk
-include flow/grouper/grouper.mk
-include tools/sim.mk
include scripts/checks/checks.mk
include tools/handoff.mk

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
ci: tools-present ci-function ci-directed ci-flow ci-early ci-floorplan

# The directed benches: resets that clear a toggle crossing's two flops
# apart, BIST with masks that leave partitions out, and control-port
# requests raised as soon as ctl_ack is seen low
.PHONY: ci-directed
ci-directed: sim-reset-skew sim-bist-partial sim-ack-turnaround

# The whole sign-off: both levels to GDS, then the sign-off command on the
# partition and on the top at each grade, partition first, then the
# project's own checks on both levels at each grade, with the top's tap
# currents from its IR run at 150 MHz. Each step runs to its verdict, and the
# target fails if any of them failed.
signoff:
	$(MAKE) --no-print-directory gds-canceller gds-grouper
	@failed=""; \
	for target in signoff-canceller signoff-canceller-150 signoff-grouper signoff-grouper-150 \
	    checks checks-150; do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $${target%% *}"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Hand-off views of both levels for chip integration: for each level its
# GDS, its netlists for timing and for LVS (the second with supplies, both
# without fill cells), its SPEF at both extraction corners, standalone
# constraints of every mode at each grade of the core clock, its scan chain
# definition, its spare cell table, and its abstract and timing views at
# each corner; then the interface and integration documents. Every file is
# written by the flow from the routed databases.
HANDOFF          = $(BUILD)/handoff
HANDOFF_LOGS     = $(BUILD)/handoff_logs
HANDOFF_READBACK = $(BUILD)/handoff_readback
HANDOFF_THREADS := 4
HANDOFF_LEVELS  := canceller grouper
HANDOFF_MODES   := func shift capture bist
HANDOFF_CORNERS := slow typ fast

# Standalone constraints of each grade: <level>_<mode>.sdc at the
# specification's grade and <level>_<mode>_<grade>.sdc at the others. Scan
# shift keeps its own clocks at every grade, and its files are written per
# grade all the same, so that each grade has a whole set.
HANDOFF_GRADES  := $(GRADES)
handoff_sdc = $(HANDOFF)/$(1)/$(1)_$(2)$(call grade_suffix,$(3)).sdc
handoff_compare_sdc = $(call compare_sdc,$(1),$(2),$(call handoff_sdc,$(1),$(2),$(3)),$(HANDOFF_READBACK)/sdc/$(3),$(3))

# The timing views and their comparison with flat timing take each corner
# at sign-off's RC: the nominal extraction with its capacitance scaled
RC_CORNER_SCALES = $(foreach corner,slow fast,$(corner) $(CHECKS_RC_SCALE_$(CHECKS_RC_$(corner))))

# A timing model may be more pessimistic than flat timing of the same
# layout by a little, and more optimistic by a few picoseconds at most (ns)
HANDOFF_VIEW_OPTIMISM  := 0.005
HANDOFF_VIEW_PESSIMISM := 0.050

# Targets that write the views and the extraction that the hand-off takes,
# and each level's files.
HANDOFF_VIEW_TARGETS    = views-canceller views-grouper
HANDOFF_EXTRACT_TARGETS = extract-canceller extract-grouper
HANDOFF_canceller_VIEWS       = $(BUILD)/canceller/views
HANDOFF_canceller_SPEF_DIR    = $(CHECKS_canceller_SPEF_DIR)
HANDOFF_canceller_SPARES_USED =
HANDOFF_grouper_VIEWS         = $(BUILD)/grouper/views
HANDOFF_grouper_SPEF_DIR      = $(CHECKS_grouper_SPEF_DIR)
HANDOFF_grouper_SPARES_USED   =

# handoff_level(level): the level's GDS, SPEF at both extraction corners,
# abstract and timing views, and spare table
define handoff_level
	@cp $(HANDOFF_$(1)_RESULTS)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	@cp $(HANDOFF_$(1)_SPEF_DIR)/$(1)_max.spef $(HANDOFF_$(1)_SPEF_DIR)/$(1)_min.spef $(HANDOFF)/$(1)/
	@cp $(HANDOFF_$(1)_VIEWS)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(1)_VIEWS)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	@$(PYTHON) scripts/spare_table.py write --def $(HANDOFF_$(1)_RESULTS)/6_final.def --level $(1) \
	    $(if $(HANDOFF_$(1)_SPARES_USED),--used $(HANDOFF_$(1)_SPARES_USED)) --out $(HANDOFF)/$(1)/$(1)_spares.csv
endef

HANDOFF_canceller_RESULTS     = $(CANCELLER_RESULTS)
HANDOFF_canceller_VIEW_SDC    = $(CANCELLER_VIEW_SDC)
HANDOFF_canceller_NETLISTS    = $(HANDOFF)/canceller/canceller.v
HANDOFF_canceller_SPEF        = $(CANCELLER_RESULTS)/6_final.spef
HANDOFF_canceller_BLOCK_SPEFS =
HANDOFF_canceller_SCAN_ENABLE = $(CANCELLER_SCAN_ENABLE)
HANDOFF_canceller_SCAN_END    =

HANDOFF_grouper_RESULTS     = $(GROUPER_RESULTS)
HANDOFF_grouper_VIEW_SDC    = $(GROUPER_VIEW_SDC)
HANDOFF_grouper_NETLISTS    = $(HANDOFF)/grouper/grouper.v $(HANDOFF)/canceller/canceller.v
HANDOFF_grouper_SPEF        = $(GROUPER_RESULTS)/6_final.spef
HANDOFF_grouper_BLOCK_SPEFS = $(foreach index,0 1 2 3,u_if$(index) $(CANCELLER_RESULTS)/6_final.spef)
HANDOFF_grouper_SCAN_ENABLE = $(GROUPER_SCAN_ENABLE)
HANDOFF_grouper_SCAN_END    = $(GROUPER_SCAN_END)
HANDOFF_grouper_MACRO_LIBS_slow = $(GROUPER_LAYOUT_SYNTH_LIBS)
HANDOFF_grouper_MACRO_LIBS_typ  = $(GROUPER_LAYOUT_TYP_LIBS)
HANDOFF_grouper_MACRO_LIBS_fast = $(GROUPER_LAYOUT_FAST_LIBS)

.PHONY: handoff handoff-readback handoff-readback-lef handoff-readback-gds handoff-readback-netlists \
    handoff-readback-views handoff-readback-sdc handoff-readback-spares
handoff: $(HANDOFF_VIEW_TARGETS)
	@$(MAKE) --no-print-directory $(HANDOFF_EXTRACT_TARGETS)
	@rm -rf $(HANDOFF) $(HANDOFF_LOGS) && mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level))$(newline))
	$(call write_netlists,canceller,$(HANDOFF)/canceller/canceller.v,$(HANDOFF)/canceller/canceller_lvs.v)
	$(call write_netlists,grouper,$(HANDOFF)/grouper/grouper.v,$(HANDOFF)/grouper/grouper_lvs.v)
	$(call handoff_scan_chains,canceller,$(HANDOFF)/canceller/canceller_scan_chains.txt,)
	$(call handoff_scan_chains,grouper,$(HANDOFF)/grouper/grouper_scan_chains.txt,$(HANDOFF)/canceller/canceller_scan_chains.txt)
	$(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	    $(call write_standalone_sdc,$(level),$(mode),$(call handoff_sdc,$(level),$(mode),$(grade)),$(grade))$(newline))))
	@cp doc/interface.rst $(wildcard doc/integration.rst) $(HANDOFF)/
	@find $(HANDOFF) -type f | sort | xargs ls -l

# Read every handed-off file back in the tool that will use it: the
# abstracts placed as blocks, with their pins' antenna figures as the
# router holds them, the GDS in a layout viewer, the netlists and
# SPEF in a timer, the timing views against flat timing at each corner,
# the standalone constraints against the project's own, and the spare table
# against the GDS and the netlist. Each step runs
# to its verdict, and the target fails if any of them failed.
handoff-readback: handoff
	@rm -rf $(HANDOFF_READBACK) && mkdir -p $(HANDOFF_READBACK)
	@failed=""; \
	for step in lef gds netlists views sdc spares; do \
	    echo "== handoff-readback-$$step"; \
	    $(MAKE) --no-print-directory handoff-readback-$$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF READBACK FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF READBACK PASS"

handoff-readback-lef:
	@mkdir -p $(HANDOFF_READBACK)
	@READBACK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(HANDOFF)/canceller/canceller.lef $(HANDOFF)/grouper/grouper.lef' \
	READBACK_BLOCKS='canceller grouper' openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/read_back_lef.tcl \
	    > $(HANDOFF_READBACK)/lef.log 2>&1; status=$$?; grep "^read_back_lef\|ERROR" $(HANDOFF_READBACK)/lef.log; exit $$status
	@READBACK_LEFS='$(TECH_LEF) $(CELL_LEFS) $(HANDOFF)/canceller/canceller.lef $(HANDOFF)/grouper/grouper.lef' \
	READBACK_BLOCKS='canceller grouper' openroad -python -exit -no_init flow/scripts/read_back_antennas.py \
	    > $(HANDOFF_READBACK)/lef_antennas.log 2>&1; status=$$?; \
	    grep "^read_back_antennas\|ERROR\|Error" $(HANDOFF_READBACK)/lef_antennas.log; exit $$status

handoff-readback-gds:
	@mkdir -p $(HANDOFF_READBACK)
	@klayout -b -r flow/scripts/read_back_gds.py -rd gds=$(HANDOFF)/canceller/canceller.gds -rd top=canceller \
	    -rd children=RM_IHPSG13_2P_256x32_c2_bm_bist > $(HANDOFF_READBACK)/gds_canceller.log 2>&1; \
	    status=$$?; cat $(HANDOFF_READBACK)/gds_canceller.log; exit $$status
	@klayout -b -r flow/scripts/read_back_gds.py -rd gds=$(HANDOFF)/grouper/grouper.gds -rd top=grouper \
	    -rd children="canceller RM_IHPSG13_2P_256x32_c2_bm_bist" > $(HANDOFF_READBACK)/gds_grouper.log 2>&1; \
	    status=$$?; cat $(HANDOFF_READBACK)/gds_grouper.log; exit $$status

# Find every spare of each level's table in its GDS, of its master and at
# its place, and in its netlist with its outputs open, or on the net that
# the table gives for a used spare; a copy of the table with one spare
# moved must fail, and so must one with a used spare marked idle
handoff-readback-spares:
	@mkdir -p $(HANDOFF_READBACK)
	@for level in $(HANDOFF_LEVELS); do \
	    $(PYTHON) scripts/spare_table.py read-back --table $(HANDOFF)/$$level/$${level}_spares.csv \
	        --gds $(HANDOFF)/$$level/$$level.gds --top $$level --netlist $(HANDOFF)/$$level/$$level.v \
	        > $(HANDOFF_READBACK)/spares_$$level.log 2>&1; status=$$?; cat $(HANDOFF_READBACK)/spares_$$level.log; \
	    [ $$status -eq 0 ] || exit 1; \
	    if $(PYTHON) scripts/spare_table.py read-back --table $(HANDOFF)/$$level/$${level}_spares.csv \
	        --gds $(HANDOFF)/$$level/$$level.gds --top $$level --netlist $(HANDOFF)/$$level/$$level.v --move 0.48 \
	        > $(HANDOFF_READBACK)/spares_$${level}_moved.log 2>&1; then \
	        echo "spare_table: the read-back passed a table with a spare moved"; exit 1; fi; \
	    grep "not in" $(HANDOFF_READBACK)/spares_$${level}_moved.log; \
	    if grep -q ",used," $(HANDOFF)/$$level/$${level}_spares.csv; then \
	        if $(PYTHON) scripts/spare_table.py read-back --table $(HANDOFF)/$$level/$${level}_spares.csv \
	            --gds $(HANDOFF)/$$level/$$level.gds --top $$level --netlist $(HANDOFF)/$$level/$$level.v --unmark \
	            > $(HANDOFF_READBACK)/spares_$${level}_unmarked.log 2>&1; then \
	            echo "spare_table: the read-back passed a table with a used spare marked idle"; exit 1; fi; \
	        tail -2 $(HANDOFF_READBACK)/spares_$${level}_unmarked.log; \
	    fi; \
	done

# Read the timing netlists with their SPEF at each extraction corner, and
# the netlists with supplies, each in a session of the timer
handoff-readback-netlists:
	@mkdir -p $(HANDOFF_READBACK)
	@for level in $(HANDOFF_LEVELS); do \
	    case $$level in canceller) parts="";; grouper) parts="$(HANDOFF)/canceller/canceller";; esac; \
	    for corner in max min; do \
	        case $$corner in max) libs='$(SLOW_LIBS)';; min) libs='$(FAST_LIBS)';; esac; \
	        blocks=""; \
	        if [ $$level = grouper ]; then for index in 0 1 2 3; do \
	            blocks="$$blocks u_if$$index $(HANDOFF)/canceller/canceller_$$corner.spef"; done; fi; \
	        READBACK_LIBS="$$libs" READBACK_TOP=$$level READBACK_NETLISTS="$(HANDOFF)/$$level/$$level.v $${parts:+$$parts.v}" \
	        READBACK_SPEF=$(HANDOFF)/$$level/$${level}_$$corner.spef READBACK_BLOCK_SPEFS="$$blocks" \
	        sta -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/read_back_netlist.tcl \
	            > $(HANDOFF_READBACK)/netlist_$${level}_$$corner.log 2>&1 \
	            || { tail -5 $(HANDOFF_READBACK)/netlist_$${level}_$$corner.log; exit 1; }; \
	        grep "^read_back_netlist" $(HANDOFF_READBACK)/netlist_$${level}_$$corner.log; \
	    done; \
	    READBACK_LIBS='$(SLOW_LIBS)' READBACK_TOP=$$level READBACK_SUPPLIES=1 \
	    READBACK_NETLISTS="$(HANDOFF)/$$level/$${level}_lvs.v $${parts:+$${parts}_lvs.v}" \
	    sta -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/read_back_netlist.tcl \
	        > $(HANDOFF_READBACK)/netlist_$${level}_lvs.log 2>&1 \
	        || { tail -5 $(HANDOFF_READBACK)/netlist_$${level}_lvs.log; exit 1; }; \
	    grep "^read_back_netlist" $(HANDOFF_READBACK)/netlist_$${level}_lvs.log; \
	done

handoff-readback-views:
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call compare_views,$(level),$(corner),$(HANDOFF)/$(level)/$(level)_$(corner).lib,$(HANDOFF_READBACK)/views/$(level))$(newline)))
	@cat $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READBACK)/views/$(level)/compare_$(corner).txt))

# Each grade's standalone files against the project's constraints at that
# grade
handoff-readback-sdc:
	$(foreach grade,$(HANDOFF_GRADES),@echo "compare_sdc: $(grade) MHz"$(newline)$(foreach level,$(HANDOFF_LEVELS),\
	    $(foreach mode,$(HANDOFF_MODES),$(call handoff_compare_sdc,$(level),$(mode),$(grade))$(newline))))
	@for grade in $(HANDOFF_GRADES); do \
	    echo "Worst slacks in ns at $$grade MHz under the project's constraints and under the standalone files:"; \
	    printf '%-10s %-8s  %-21s  %-21s  %-21s  %-21s\n' level mode "setup, slow" "setup, fast" "hold, slow" "hold, fast"; \
	    printf '%-19s%s\n' "" "$(foreach block,1 2 3 4,     project standalone)"; \
	    for row in $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode))); do \
	        cat $(HANDOFF_READBACK)/sdc/$$grade/$$row.row || exit 1; done; \
	done

# A line break, which puts each call of a foreach on a recipe line of its own
define newline


endef

# Each level adds its own clean target
clean:

FORCE:
