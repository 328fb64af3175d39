# Project checks beyond sign-off

CHECKS_BUILD ?= $(BUILD)/checks
include tools/checks_tools.mk

# Run the checks one by one through the makefile that included this one, so
# that a failing check does not stop the others
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECKS_MAKE      = $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE)

# Levels whose routed layout is checked: the partition, and the top once
# its routed database exists
CHECKS_LEVELS ?= canceller $(if $(wildcard $(GROUPER_RESULTS)/6_final.def),grouper)

CHECKS_MODES      := func shift capture bist
CHECKS_CORNERS    := slow fast
CHECKS_SKEW_LIMIT := 0.7
CHECKS_SEED       ?= 1
CHECKS_WORKLOADS  := workload bist_clean
CHECKS_TYP_LIBS   ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
CHECKS_LIBS_slow   = $(SLOW_LIBS)
CHECKS_LIBS_fast   = $(FAST_LIBS)

# Grade of the core clock for every check that times or simulates at it:
# the constraints' variables in the timing and power sessions, and the
# bench's period. The specification's grade keeps the plain names, and
# another grade's sign-off configurations and hand-off files end in
# _<grade>. Timing and power results of each grade have folders of their own.
CHECKS_GRADE ?= $(firstword $(GRADES))
ifeq ($(filter $(CHECKS_GRADE),$(GRADES)),)
$(error checks: CHECKS_GRADE $(CHECKS_GRADE) is none of the grades $(GRADES))
endif
CHECKS_PERIOD = $(GRADE_PERIOD_NS_$(CHECKS_GRADE))
CHECKS_GRADE_MODES := func capture bist
grade_suffix = $(if $(filter $(firstword $(GRADES)),$(1)),,_$(1))

# RC corners as sign-off takes them: one extraction with the kit's rules and
# via resistances, whose capacitance is then scaled by 1.12 for maximum RC
# and by 0.88 for minimum RC. Resistance stays as extracted.
CHECKS_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CHECKS_RC_slow      := max
CHECKS_RC_fast      := min
CHECKS_RC_SCALE_max := 1.12
CHECKS_RC_SCALE_min := 0.88
CHECKS_RC_SCALES    := $(foreach rc,max min,$(rc) $(CHECKS_RC_SCALE_$(rc)))

# checks_corner_spef(level, corner): the level's SPEF at the corner's RC
checks_corner_spef = $(CHECKS_$(1)_SPEF_DIR)/$(1)_$(CHECKS_RC_$(2)).spef

# checks_block_spefs(level, corner): each partition instance under the level
# with the partition's SPEF at the corner's RC
checks_block_spefs = $(foreach instance,$(CHECKS_$(1)_BLOCKS),$(instance) \
    $(call checks_corner_spef,$(CHECKS_$(1)_BLOCK_LEVEL),$(2)))

CHECKS_TOP_RTL := $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])')
CHECKS_PARTITION_RTL := $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/canceller.json"))["files"])')
CHECKS_BENCH := tb/grouper_tb_pkg.sv tb/models/$(SRAM).sv tb/grouper_tb.sv scripts/checks/power_dump_tb.sv

# Partition inputs. Power is taken at the typical corner on the flow's
# nominal SPEF, as sign-off takes it at nominal RC, and the timing sessions
# read the extraction at each RC corner. Both ports of every memory are
# clocked by clk, and the skew counts their clock pins.
CHECKS_canceller_NETLISTS    ?= $(CANCELLER_RESULTS)/6_final.v
CHECKS_canceller_SPEF        ?= $(CANCELLER_RESULTS)/6_final.spef
CHECKS_canceller_BLOCK_SPEFS ?=
CHECKS_canceller_DEF         ?= $(CANCELLER_RESULTS)/6_final.def
CHECKS_canceller_LEFS        ?= $(TECH_LEF) $(CELL_LEFS)
CHECKS_canceller_SPEF_DIR    ?= $(CANCELLER_BUILD)/spef
CHECKS_canceller_BLOCKS      :=
CHECKS_canceller_BLOCK_LEVEL :=
CHECKS_canceller_MEMORY_PINS := clk=8
CHECKS_canceller_VARS        ?= $(CANCELLER_BUILD)/keys/floorplan.vars
CHECKS_canceller_CHAINS      ?= $(CANCELLER_BUILD)/handoff/canceller_scan_chains.txt
CHECKS_canceller_CHAIN_COUNT := 8
CHECKS_canceller_CLOCKS      := clk
CHECKS_canceller_SCAN_HOLD   := test_mode=1 rst_n=1
CHECKS_canceller_UNGATED_CLOCKS :=
CHECKS_canceller_CHAINS_ARGS  =
CHECKS_canceller_FLOORPLAN_DEF ?= $(CANCELLER_RESULTS)/2_floorplan.def
CHECKS_canceller_SPARES      ?= $(CANCELLER_RESULTS)/spares.csv
CHECKS_canceller_SPARES_ARGS  =
CHECKS_canceller_USED        ?=
CHECKS_canceller_SDC_DIR     ?= constraints/canceller
CHECKS_canceller_SIGNOFF     ?= signoff/canceller$(call grade_suffix,$(CHECKS_GRADE)).toml

# Its share of each workload is that of u_if0, with the top's RTL around
# the partition netlists
CHECKS_canceller_POWER_SOURCES = $(filter-out rtl/canceller.sv,$(CHECKS_TOP_RTL)) $(CHECKS_canceller_NETLISTS)
CHECKS_canceller_POWER_DUMP    := POWER_SCOPE=bench.dut.u_if0
CHECKS_canceller_POWER_SCOPE   := power_dump_tb/bench/dut/u_if0

# Top inputs, with each partition read under its instance
CHECKS_grouper_NETLISTS    ?= $(GROUPER_RESULTS)/6_final.v $(CANCELLER_RESULTS)/6_final.v
CHECKS_grouper_SPEF        ?= $(GROUPER_RESULTS)/6_final.spef
CHECKS_grouper_BLOCK_SPEFS ?= $(foreach index,0 1 2 3,u_if$(index) $(CANCELLER_RESULTS)/6_final.spef)
CHECKS_grouper_DEF         ?= $(GROUPER_RESULTS)/6_final.def
CHECKS_grouper_LEFS        ?= $(TECH_LEF) $(CELL_LEFS) $(GROUPER_VIEWS)/canceller.lef
CHECKS_grouper_SPEF_DIR    ?= $(GROUPER_BUILD)/spef
CHECKS_grouper_BLOCKS      := u_if0 u_if1 u_if2 u_if3
CHECKS_grouper_BLOCK_LEVEL := canceller
CHECKS_grouper_MEMORY_PINS := clk=40
CHECKS_grouper_VARS        ?= $(GROUPER_BUILD)/keys/floorplan.vars
CHECKS_grouper_CHAINS      ?= $(GROUPER_BUILD)/handoff/grouper_scan_chains.txt
CHECKS_grouper_CHAIN_COUNT := 32
CHECKS_grouper_CLOCKS      := clk pclk tck
CHECKS_grouper_SCAN_HOLD   := test_mode=1 rst_n=1 prst_n=1 trst_n=1
CHECKS_grouper_UNGATED_CLOCKS := tck
CHECKS_grouper_CHAINS_ARGS  = --lef $(GROUPER_VIEWS)/canceller.lef --partition-def $(CHECKS_canceller_DEF)
CHECKS_grouper_FLOORPLAN_DEF ?= $(GROUPER_RESULTS)/2_floorplan.def
CHECKS_grouper_SPARES      ?= $(GROUPER_RESULTS)/spares.csv
CHECKS_grouper_SPARES_ARGS  = --lef $(GROUPER_VIEWS)/canceller.lef
CHECKS_grouper_USED        ?=
CHECKS_grouper_SDC_DIR     ?= constraints/grouper
CHECKS_grouper_SIGNOFF     ?= signoff/grouper$(call grade_suffix,$(CHECKS_GRADE)).toml
CHECKS_grouper_IR          ?= $(BUILD)/signoff/grouper$(call grade_suffix,$(CHECKS_GRADE))/ir
CHECKS_grouper_POWER_SOURCES = rtl/grouper_pkg.sv $(CHECKS_grouper_NETLISTS)
CHECKS_grouper_POWER_DUMP    := POWER_SCOPE=bench.dut POWER_PARTITIONS
CHECKS_grouper_POWER_SCOPE   := power_dump_tb/bench/dut

# Window of each workload, as the FIGURE lines of the bench name it
CHECKS_WINDOW_workload   := workload_from_ns workload_to_ns
CHECKS_WINDOW_bist_clean := bist_from_ns bist_to_ns

CHECKS_TARGETS := check-xprop check-scan check-chains check-spares check-timing check-skew check-utilization \
    check-power check-clock-slew $(if $(filter grouper,$(CHECKS_LEVELS)),check-tap-current)

.PHONY: checks $(CHECKS_TARGETS) clean-checks clock-gating

# Every check, each to its verdict, then one verdict over all
checks:
	@failed=""; for target in $(CHECKS_TARGETS); do \
	    echo "== $$target"; \
	    $(CHECKS_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	echo "checks: levels $(strip $(CHECKS_LEVELS))"; \
	$(if $(filter grouper,$(CHECKS_LEVELS)),,echo "checks: the top has no routed database yet, so only its RTL was checked";) \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# checks_judge(logs, name): the last verdict line of every run must pass
define checks_judge
	@status=0; for log in $(1); do \
	    grep -E "^$(2) (PASS|FAIL)" $$log | tail -1 | grep -q "^$(2) PASS" \
	        || { echo "checks: no $(2) PASS line in $$log"; status=1; }; \
	done; exit $$status
endef

# Four-state runs: both levels' RTL, and the netlist of each routed level.
# The top's runs also read ID, which each metal revision of the top changes.
# Each top run is followed by two runs of a write of CTRL held on the control
# port from power-up through reset, which must never be acknowledged: one
# with the registers from X, and one with every register from 1, since the
# RTL from X takes an unknown condition as false and can hide what a
# power-up state does.
CHECKS_grouper_RTL_ID := 47524606
CHECKS_grouper_ID     ?= 47524606
check-xprop: check-xprop-canceller-rtl check-xprop-grouper-rtl $(foreach level,$(CHECKS_LEVELS),check-xprop-$(level)-netlist)

.PHONY: check-xprop-canceller-rtl check-xprop-grouper-rtl check-xprop-canceller-netlist check-xprop-grouper-netlist
check-xprop-canceller-rtl:
	@echo "xprop: partition RTL"
	$(call checks_simulate,$(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_PARTITION_RTL) \
	    scripts/checks/xprop_canceller_tb.sv,xprop_canceller_tb,$(CHECKS_BUILD)/xprop/canceller_rtl.log,+seed=$(CHECKS_SEED))
	@cat $(CHECKS_BUILD)/xprop/canceller_rtl.log
	$(call checks_judge,$(CHECKS_BUILD)/xprop/canceller_rtl.log,XPROP)

check-xprop-canceller-netlist:
	@echo "xprop: partition netlist $(CHECKS_canceller_NETLISTS)"
	$(call checks_simulate,$(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_canceller_NETLISTS) \
	    scripts/checks/xprop_canceller_tb.sv,xprop_canceller_tb,$(CHECKS_BUILD)/xprop/canceller_netlist.log,+seed=$(CHECKS_SEED))
	@cat $(CHECKS_BUILD)/xprop/canceller_netlist.log
	$(call checks_judge,$(CHECKS_BUILD)/xprop/canceller_netlist.log,XPROP)

check-xprop-grouper-rtl:
	@echo "xprop: top RTL"
	$(call checks_simulate,$(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_TOP_RTL) \
	    scripts/checks/xprop_grouper_tb.sv,xprop_grouper_tb,$(CHECKS_BUILD)/xprop/grouper_rtl.log, \
	    +seed=$(CHECKS_SEED) +id=$(CHECKS_grouper_RTL_ID))
	@cat $(CHECKS_BUILD)/xprop/grouper_rtl.log
	@echo "xprop: top RTL, request held through reset"
	$(call checks_simulate,$(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_TOP_RTL) \
	    scripts/checks/xprop_grouper_tb.sv,xprop_grouper_tb,$(CHECKS_BUILD)/xprop/grouper_rtl_held.log, \
	    +seed=$(CHECKS_SEED) +held_request)
	@cat $(CHECKS_BUILD)/xprop/grouper_rtl_held.log
	@echo "xprop: top RTL, request held through reset, registers from 1"
	$(call checks_simulate,$(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_TOP_RTL) \
	    scripts/checks/xprop_grouper_tb.sv,xprop_grouper_tb,$(CHECKS_BUILD)/xprop/grouper_rtl_held_ones.log, \
	    +seed=$(CHECKS_SEED) +held_request,,rtl_ones)
	@cat $(CHECKS_BUILD)/xprop/grouper_rtl_held_ones.log
	$(call checks_judge,$(addprefix $(CHECKS_BUILD)/xprop/grouper_rtl,.log _held.log _held_ones.log),XPROP)

check-xprop-grouper-netlist:
	@echo "xprop: top netlists $(CHECKS_grouper_NETLISTS)"
	$(call checks_simulate,$(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_grouper_NETLISTS) \
	    scripts/checks/xprop_grouper_tb.sv,xprop_grouper_tb,$(CHECKS_BUILD)/xprop/grouper_netlist.log, \
	    +seed=$(CHECKS_SEED) +id=$(CHECKS_grouper_ID) $(CHECKS_grouper_XPROP_ARGS))
	@cat $(CHECKS_BUILD)/xprop/grouper_netlist.log
	@echo "xprop: top netlists, request held through reset"
	$(call checks_simulate,$(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_grouper_NETLISTS) \
	    scripts/checks/xprop_grouper_tb.sv,xprop_grouper_tb,$(CHECKS_BUILD)/xprop/grouper_netlist_held.log, \
	    +seed=$(CHECKS_SEED) +held_request)
	@cat $(CHECKS_BUILD)/xprop/grouper_netlist_held.log
	@echo "xprop: top netlists, request held through reset, registers from 1"
	$(call checks_simulate,$(CHECKS_CELL_MODELS) $(CHECKS_SRAM_MODELS) $(CHECKS_grouper_NETLISTS) \
	    scripts/checks/xprop_grouper_tb.sv,xprop_grouper_tb,$(CHECKS_BUILD)/xprop/grouper_netlist_held_ones.log, \
	    +seed=$(CHECKS_SEED) +held_request,,netlist_ones)
	@cat $(CHECKS_BUILD)/xprop/grouper_netlist_held_ones.log
	$(call checks_judge,$(addprefix $(CHECKS_BUILD)/xprop/grouper_netlist,.log _held.log _held_ones.log),XPROP)

# Per-level rules of the layout checks
define checks_level

# Scan shift through every chain of the netlist. The TAP's registers are
# not scan flops and must keep their state through a scan test, so the
# netlist must have no clock gate, which opens on scan_en, in front of them.
.PHONY: check-scan-$(1)
check-scan-$(1):
	@echo "scan shift: $(1), chains of $$(CHECKS_$(1)_CHAINS)"
	@mkdir -p $(CHECKS_BUILD)/scan
	@$(PYTHON) scripts/clock_gating.py --netlist $$(firstword $$(CHECKS_$(1)_NETLISTS)) --module $(1) \
	    --liberty $(CHECKS_TYP_LIBS) --clocks $$(CHECKS_$(1)_CLOCKS) --blocks $$(CHECKS_$(1)_BLOCK_LEVEL) \
	    --no-gates-in $$(CHECKS_$(1)_UNGATED_CLOCKS) > $(CHECKS_BUILD)/scan/$(1)_gates.log; status=$$$$?; \
	    grep "^clock gating: clock gate\|^clock gating: [^ ]*:\|^clock gating: flops behind\|^CLOCK GATING" $(CHECKS_BUILD)/scan/$(1)_gates.log; exit $$$$status
	@$(PYTHON) scripts/checks/scan_shift.py --chains $$(CHECKS_$(1)_CHAINS) --netlist $$(firstword $$(CHECKS_$(1)_NETLISTS)) \
	    --module $(1) --clocks "$$(CHECKS_$(1)_CLOCKS)" --hold $$(CHECKS_$(1)_SCAN_HOLD) \
	    --expect-chains $$(CHECKS_$(1)_CHAIN_COUNT) --bench $(CHECKS_BUILD)/scan/$(1)_tb.sv
	$$(call checks_simulate,$$(CHECKS_CELL_MODELS) $$(CHECKS_SRAM_MODELS) $$(CHECKS_$(1)_NETLISTS) \
	    $(CHECKS_BUILD)/scan/$(1)_tb.sv,scan_shift_tb,$(CHECKS_BUILD)/scan/$(1).log)
	@grep -v " of [0-9]* cycles$$$$" $(CHECKS_BUILD)/scan/$(1).log
	$$(call checks_judge,$(CHECKS_BUILD)/scan/$(1).log,SCAN)

# Chain balance and connection lengths on the routed DEF
.PHONY: check-chains-$(1)
check-chains-$(1):
	@$(PYTHON) scripts/checks/scan_chains.py --level $(1) --def $$(CHECKS_$(1)_DEF) --chains $$(CHECKS_$(1)_CHAINS) \
	    $$(CHECKS_$(1)_CHAINS_ARGS)

# Spare clusters on the routed DEF, as the floorplan placed them and the
# spare table lists them, and none in the scan chain definition. After a
# metal change the spares that it used are held to its list instead, and
# a copy of the list without one of them must fail.
.PHONY: check-spares-$(1)
check-spares-$(1):
	@$(PYTHON) scripts/checks/spares.py --level $(1) --def $$(CHECKS_$(1)_DEF) --floorplan-def $$(CHECKS_$(1)_FLOORPLAN_DEF) \
	    --spares $$(CHECKS_$(1)_SPARES) --vars $$(CHECKS_$(1)_VARS) --chains $$(CHECKS_$(1)_CHAINS) $$(CHECKS_$(1)_SPARES_ARGS) \
	    $$(if $$(CHECKS_$(1)_USED),--used $$(CHECKS_$(1)_USED) --self-test)

# Parasitics at each RC corner, extracted from the routed DEF, and kept as
# hand-off views. The key follows the content of the layout, the LEFs, the
# rules and the script, so that an unchanged layout is not extracted again.
.PHONY: extract-$(1)
CHECKS_$(1)_EXTRACTED := $$(foreach rc,max min,$$(CHECKS_$(1)_SPEF_DIR)/$(1)_$$(rc).spef)

$$(CHECKS_$(1)_SPEF_DIR)/extract.key: FORCE
	@$$(STAGE_KEY) $$@ --files $$(CHECKS_$(1)_DEF) $$(CHECKS_$(1)_LEFS) $(CHECKS_RCX_RULES) flow/scripts/extract_corners.tcl \
	    --text "scales $(CHECKS_RC_SCALES)"

$$(CHECKS_$(1)_EXTRACTED) &: $$(CHECKS_$(1)_SPEF_DIR)/extract.key
	@echo "extract: $(1), capacitance scaled per RC corner: $(CHECKS_RC_SCALES)"
	$$(call checks_session,flow/scripts/extract_corners.tcl,$$(CHECKS_$(1)_SPEF_DIR)/extract.log, \
	    EXTRACT_NAME=$(1) EXTRACT_DIR=$$(CHECKS_$(1)_SPEF_DIR) EXTRACT_DEF=$$(CHECKS_$(1)_DEF) \
	    EXTRACT_LEFS='$$(CHECKS_$(1)_LEFS)' EXTRACT_RULES=$(CHECKS_RCX_RULES) EXTRACT_SCALES='$(CHECKS_RC_SCALES)')
	@grep "^extract: wrote\|RCX-0045" $$(CHECKS_$(1)_SPEF_DIR)/extract.log

extract-$(1): $$(CHECKS_$(1)_EXTRACTED)

# Flat timing sessions, one for each mode and corner, each on the SPEFs of
# its corner's RC, in the folder of the grade (see checks_graded)
.PHONY: check-timing-$(1) check-skew-$(1) check-clock-slew-$(1)
CHECKS_$(1)_TIMING   = $(CHECKS_BUILD)/timing/$$(CHECKS_GRADE)/$(1)
CHECKS_$(1)_SESSIONS = $$(foreach mode,$(CHECKS_MODES),$$(foreach corner,$(CHECKS_CORNERS),$$(CHECKS_$(1)_TIMING)/$$(mode)_$$(corner).figures))

check-timing-$(1): $$(CHECKS_$(1)_SESSIONS)
	@$(PYTHON) scripts/checks/flat_timing.py timing --level $(1) --figures $$(CHECKS_$(1)_TIMING) \
	    --modes "$(CHECKS_MODES)" --corners "$(CHECKS_CORNERS)" --instances "$(1) $$(CHECKS_$(1)_BLOCKS)" \
	    --scales "$$(foreach corner,$(CHECKS_CORNERS),$$(corner)=$$(CHECKS_RC_SCALE_$$(CHECKS_RC_$$(corner))))" \
	    --grade $$(CHECKS_GRADE) --period-ns $$(CHECKS_PERIOD) --grade-modes "$(CHECKS_GRADE_MODES)"

check-skew-$(1): $$(CHECKS_$(1)_SESSIONS)
	@$(PYTHON) scripts/checks/flat_timing.py skew --level $(1) --figures $$(CHECKS_$(1)_TIMING) \
	    --modes "$(CHECKS_MODES)" --corners "$(CHECKS_CORNERS)" --clocks "$$(CHECKS_$(1)_CLOCKS)" \
	    --skew-limit $(CHECKS_SKEW_LIMIT) --memory-pins $$(CHECKS_$(1)_MEMORY_PINS) \
	    --grade $$(CHECKS_GRADE) --period-ns $$(CHECKS_PERIOD) --grade-modes "$(CHECKS_GRADE_MODES)"

# Clock slew is measured only where the constraints limit it
check-clock-slew-$(1):
	@if grep -q "set_max_transition.*-clock_path" $$(CHECKS_$(1)_SDC_DIR)/*.sdc; then \
	    $$(CHECKS_MAKE) $$(CHECKS_$(1)_SESSIONS) || exit 1; fi
	@$(PYTHON) scripts/checks/flat_timing.py clock-slew --level $(1) --figures $$(CHECKS_$(1)_TIMING) \
	    --modes "$(CHECKS_MODES)" --corners "$(CHECKS_CORNERS)" --sdc $$(CHECKS_$(1)_SDC_DIR)/*.sdc \
	    --grade $$(CHECKS_GRADE) --period-ns $$(CHECKS_PERIOD) --grade-modes "$(CHECKS_GRADE_MODES)"

# Power of each workload from a netlist run of the bench at the grade's
# period, held to the grade's sign-off configuration
.PHONY: check-power-$(1)
CHECKS_$(1)_POWER = $(CHECKS_BUILD)/power/$$(CHECKS_GRADE)/$(1)

check-power-$(1): $$(foreach workload,$(CHECKS_WORKLOADS),$$(CHECKS_$(1)_POWER)/$$(workload).power.json)
	@$(PYTHON) scripts/checks/power_compare.py --level $(1) --folder $$(CHECKS_$(1)_POWER) \
	    --workloads $(CHECKS_WORKLOADS) --signoff $$(CHECKS_$(1)_SIGNOFF) --period-ns $$(CHECKS_PERIOD) \
	    --grade-modes $(CHECKS_GRADE_MODES)

# Clock gates of the netlist, with each gate's enable activity and the
# change rate of each register bank over the workload window
.PHONY: clock-gating-$(1)
CHECKS_$(1)_GATING = $(CHECKS_BUILD)/gating/$$(CHECKS_GRADE)/$(1)

clock-gating-$(1):
	@echo "clock gating: $(1), bench run workload on $$(firstword $$(CHECKS_$(1)_NETLISTS))"
	$$(call checks_simulate,$$(CHECKS_CELL_MODELS) $$(CHECKS_$(1)_POWER_SOURCES) $$(CHECKS_BENCH),power_dump_tb, \
	    $$(CHECKS_$(1)_GATING)/workload.log,+test=workload +seed=$(CHECKS_SEED) +period_ns=$$(CHECKS_PERIOD) \
	    +vcd=$$(CHECKS_$(1)_GATING)/workload.vcd,$$(CHECKS_$(1)_POWER_DUMP))
	$$(call checks_judge,$$(CHECKS_$(1)_GATING)/workload.log,BENCH)
	$$(call checks_period,$$(CHECKS_$(1)_GATING)/workload.log,$$(CHECKS_PERIOD))
	@$(PYTHON) scripts/clock_gating.py --netlist $$(firstword $$(CHECKS_$(1)_NETLISTS)) --module $(1) \
	    --liberty $(CHECKS_TYP_LIBS) --clocks $$(CHECKS_$(1)_CLOCKS) --blocks $$(CHECKS_$(1)_BLOCK_LEVEL) \
	    --vcd $$(CHECKS_$(1)_GATING)/workload.vcd --scope $$(CHECKS_$(1)_POWER_SCOPE) \
	    --log $$(CHECKS_$(1)_GATING)/workload.log --banks $$(CHECKS_$(1)_GATING)/banks.txt \
	    --out $$(CHECKS_$(1)_GATING)/gates.txt
	@rm -f $$(CHECKS_$(1)_GATING)/workload.vcd

endef
$(foreach level,canceller grouper,$(eval $(call checks_level,$(level))))

# Per-grade rules of the timing and power sessions. Each grade's results
# stand in a folder named after it, and the grade's key holds the values
# that its sessions take, so that a session reruns when its grade changes.
define checks_graded

$(CHECKS_BUILD)/timing/$(2)/$(1)/%.figures: $$(CHECKS_$(1)_NETLISTS) $$(CHECKS_$(1)_EXTRACTED) \
    $$(CHECKS_$$(CHECKS_$(1)_BLOCK_LEVEL)_EXTRACTED) $$(wildcard $$(CHECKS_$(1)_SDC_DIR)/*.sdc) scripts/checks/flat_timing.tcl \
    $(CHECKS_BUILD)/grades/$(2).key
	@echo "flat timing: $(1), $$*, $(2) MHz"
	$$(call checks_session,scripts/checks/flat_timing.tcl,$(CHECKS_BUILD)/timing/$(2)/$(1)/$$*.log, \
	    $(call grade_env,$(2)) \
	    FLAT_TOP=$(1) FLAT_MODE=$$(word 1,$$(subst _, ,$$*)) FLAT_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	    FLAT_OUT=$(CHECKS_BUILD)/timing/$(2)/$(1) FLAT_LIBS='$$(CHECKS_LIBS_$$(word 2,$$(subst _, ,$$*)))' \
	    FLAT_NETLISTS='$$(CHECKS_$(1)_NETLISTS)' \
	    FLAT_SPEF='$$(call checks_corner_spef,$(1),$$(word 2,$$(subst _, ,$$*)))' \
	    FLAT_BLOCK_SPEFS='$$(call checks_block_spefs,$(1),$$(word 2,$$(subst _, ,$$*)))' \
	    FLAT_SDC=$$(CHECKS_$(1)_SDC_DIR)/$$(word 1,$$(subst _, ,$$*)).sdc)

$(CHECKS_BUILD)/power/$(2)/$(1)/%.power.json: $$(CHECKS_$(1)_NETLISTS) $$(CHECKS_$(1)_SPEF) $$(CHECKS_BENCH) \
    scripts/checks/power.tcl $(CHECKS_BUILD)/grades/$(2).key
	@echo "power: $(1), bench run $$* on the netlist at $(2) MHz"
	$$(call checks_simulate,$$(CHECKS_CELL_MODELS) $$(CHECKS_$(1)_POWER_SOURCES) $$(CHECKS_BENCH),power_dump_tb, \
	    $(CHECKS_BUILD)/power/$(2)/$(1)/$$*.log,+test=$$* +seed=$(CHECKS_SEED) +period_ns=$(GRADE_PERIOD_NS_$(2)) \
	    +vcd=$(CHECKS_BUILD)/power/$(2)/$(1)/$$*.vcd,$$(CHECKS_$(1)_POWER_DUMP))
	@grep "FIGURE\|BENCH\|^run " $(CHECKS_BUILD)/power/$(2)/$(1)/$$*.log
	$$(call checks_period,$(CHECKS_BUILD)/power/$(2)/$(1)/$$*.log,$(GRADE_PERIOD_NS_$(2)))
	@for figure in $$(CHECKS_WINDOW_$$*); do \
	    grep "^FIGURE $$$$figure " $(CHECKS_BUILD)/power/$(2)/$(1)/$$*.log | awk '{print $$$$3}' | tail -1; \
	done | paste -s -d ' ' > $(CHECKS_BUILD)/power/$(2)/$(1)/$$*.window
	@echo "power: window $$$$(cat $(CHECKS_BUILD)/power/$(2)/$(1)/$$*.window) ns"
	$$(call checks_session,scripts/checks/power.tcl,$(CHECKS_BUILD)/power/$(2)/$(1)/$$*.session.log, \
	    $(call grade_env,$(2)) \
	    POWER_TOP=$(1) POWER_NAME=$$* POWER_OUT=$(CHECKS_BUILD)/power/$(2)/$(1) POWER_LIBS='$$(CHECKS_TYP_LIBS)' \
	    POWER_NETLISTS='$$(CHECKS_$(1)_NETLISTS)' POWER_SPEF='$$(CHECKS_$(1)_SPEF)' \
	    POWER_BLOCK_SPEFS='$$(CHECKS_$(1)_BLOCK_SPEFS)' POWER_SDC=$$(CHECKS_$(1)_SDC_DIR)/func.sdc \
	    POWER_VCD=$(CHECKS_BUILD)/power/$(2)/$(1)/$$*.vcd POWER_SCOPE=$$(CHECKS_$(1)_POWER_SCOPE) \
	    POWER_FROM_NS=$$$$(cut -d ' ' -f 1 $(CHECKS_BUILD)/power/$(2)/$(1)/$$*.window) \
	    POWER_TO_NS=$$$$(cut -d ' ' -f 2 $(CHECKS_BUILD)/power/$(2)/$(1)/$$*.window))
	@rm -f $(CHECKS_BUILD)/power/$(2)/$(1)/$$*.vcd

endef
$(foreach level,canceller grouper,$(foreach grade,$(GRADES),$(eval $(call checks_graded,$(level),$(grade)))))

# Values of each grade that its sessions take
$(CHECKS_BUILD)/grades/%.key: FORCE
	@$(STAGE_KEY) $@ --text "$(call grade_env,$*)"

# checks_period(log, period): the bench must have run at the period asked
# for, since it keeps its own period where a plusarg does not reach it
define checks_period
	@grep -q "^run .* clk $(shell printf '%.4f' $(2)) ns" $(1) \
	    || { echo "checks: $(1) shows no run at $(2) ns"; exit 1; }
endef

# One target for each check, over the levels checked
check-scan: $(foreach level,$(CHECKS_LEVELS),check-scan-$(level))
check-chains: $(foreach level,$(CHECKS_LEVELS),check-chains-$(level))
check-spares: $(foreach level,$(CHECKS_LEVELS),check-spares-$(level))
check-timing: $(foreach level,$(CHECKS_LEVELS),check-timing-$(level))
check-skew: $(foreach level,$(CHECKS_LEVELS),check-skew-$(level))
check-clock-slew: $(foreach level,$(CHECKS_LEVELS),check-clock-slew-$(level))
check-power: $(foreach level,$(CHECKS_LEVELS),check-power-$(level))
clock-gating: $(foreach level,$(CHECKS_LEVELS),clock-gating-$(level))

# Utilization of the routed partition, which every instance shares
check-utilization:
	@$(PYTHON) scripts/checks/utilization.py --def $(CHECKS_canceller_DEF) --vars $(CHECKS_canceller_VARS)

# Current of each supply tap of the top, from the segment currents of a
# sign-off IR analysis of the top at the workload
.PHONY: check-tap-current
check-tap-current:
	@test -d $(CHECKS_grouper_IR) || { echo "tap_current: FAIL: no sign-off IR analysis in $(CHECKS_grouper_IR)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/supply
	@$(PYTHON) scripts/tap_current.py --config $(CHECKS_grouper_SIGNOFF) --ir $(CHECKS_grouper_IR) \
	    --out $(CHECKS_BUILD)/supply/grouper_tap_current.txt

# Every check of both levels at the 150 MHz grade, on the same layouts
.PHONY: checks-150
checks-150:
	@echo "checks-150: both levels at 150 MHz"
	@$(CHECKS_MAKE) checks CHECKS_GRADE=150

# The partition's checks at 150 MHz on its unchanged layout
CHECKS_CANCELLER_150_TARGETS ?= check-timing check-skew check-clock-slew check-power

.PHONY: checks-canceller-150
checks-canceller-150:
	@echo "checks-canceller-150: the partition in $(CANCELLER_RESULTS) at 150 MHz"
	@$(CHECKS_MAKE) checks CHECKS_LEVELS=canceller CHECKS_GRADE=150 CHECKS_TARGETS='$(CHECKS_CANCELLER_150_TARGETS)'

# Antennas in the top's merged GDS, by the kit's deck made strict: a diode
# or a driver protects a gate on a layer only once that layer joins them.
# The deck as shipped lets a diode that only a higher metal joins protect
# the lower ones too, which passes a net across a partition's edge whose
# gate meets the diode only inside the partition. The run takes over half
# an hour, so it stays out of the checks above. scripts/checks/antenna_case.py
# writes two small layouts that it must fail (CHECKS_ANTENNA_GDS and
# CHECKS_ANTENNA_TOP=antenna_case).
CHECKS_ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
CHECKS_ANTENNA_THREADS ?= 4
CHECKS_ANTENNA_GDS     ?= $(GROUPER_RESULTS)/6_final.gds
CHECKS_ANTENNA_TOP     ?= grouper
.PHONY: check-antennas
check-antennas:
	@mkdir -p $(CHECKS_BUILD)/antennas
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(CHECKS_ANTENNA_DECKS)'|" \
	    $(CHECKS_ANTENNA_DECKS)/antenna.drc > $(CHECKS_BUILD)/antennas/strict.drc
	@echo "antennas: strict deck on $(CHECKS_ANTENNA_GDS), $(CHECKS_ANTENNA_THREADS) threads"
	@rm -f $(CHECKS_BUILD)/antennas/$(CHECKS_ANTENNA_TOP).lyrdb
	@klayout -b -r $(CHECKS_BUILD)/antennas/strict.drc -rd input=$(abspath $(CHECKS_ANTENNA_GDS)) -rd topcell=$(CHECKS_ANTENNA_TOP) \
	    -rd report=$(abspath $(CHECKS_BUILD))/antennas/$(CHECKS_ANTENNA_TOP).lyrdb -rd threads=$(CHECKS_ANTENNA_THREADS) \
	    > $(CHECKS_BUILD)/antennas/$(CHECKS_ANTENNA_TOP).log 2>&1 || { tail -20 $(CHECKS_BUILD)/antennas/$(CHECKS_ANTENNA_TOP).log; exit 1; }
	@$(PYTHON) scripts/checks/antenna_report.py --report $(CHECKS_BUILD)/antennas/$(CHECKS_ANTENNA_TOP).lyrdb \
	    --log $(CHECKS_BUILD)/antennas/$(CHECKS_ANTENNA_TOP).log

clean: clean-checks
clean-checks:
	rm -rf $(CHECKS_BUILD) $(CHECKS_canceller_SPEF_DIR) $(CHECKS_grouper_SPEF_DIR)
