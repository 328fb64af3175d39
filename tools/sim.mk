# Simulation targets of the top-level and partition testbenches

SIM_DIR        ?= build/tb
SIM_PERIOD_NS  ?= 7.2727
SIM_SEED       ?= 1
SIM_RANDOM     ?= 1 2 3
SIM_THREADS    ?= 3

SIM_RTL        := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_CELLS      := tb/models/sg13g2_slgcp_1.sv
SIM_BENCH      := tb/grouper_tb_pkg.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/grouper_tb.sv
SIM_SOURCES    := $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH)
SIM_RUNS       := workload bist_fault bist_clean regs stream integrate \
                  reset_core reset_port reset_tap reset_all
SIM_RESET_RUNS := reset_core reset_port reset_tap reset_all

# the partition's own bench, at its ports
SIM_PART_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/canceller.json'))['files']))")
SIM_PART_BENCH   := tb/grouper_tb_pkg.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/canceller_tb.sv
SIM_PART_SOURCES := $(SIM_PART_RTL) $(SIM_CELLS) $(SIM_PART_BENCH)
SIM_PART_RUNS    := reset_release

VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY

# check that a log ends in BENCH PASS
define sim_judge
	@if [ "$$(grep -v '^- ' $(1) | grep -E 'BENCH (PASS|FAIL)' | tail -1)" = "BENCH PASS" ] && \
	    ! grep -q -E 'BENCH FAIL|%Error|^ERROR|error:' $(1); then \
	  echo "  $(2): pass"; \
	else \
	  echo "  $(2): FAIL (see $(1))"; grep -E 'ERROR|MISMATCH|Error|error' $(1) | head -5; exit 1; \
	fi
endef

.PHONY: sim sim-verilator sim-random sim-ii1 coverage-fsm

# all runs in Poppy, four-state
$(SIM_DIR)/poppy/files.f: design.json $(SIM_SOURCES)
	@mkdir -p $(dir $@)
	@printf '%s\n' --timescale 1ns/1ps $(SIM_SOURCES) > $@

$(SIM_DIR)/poppy/part_files.f: designs/canceller.json $(SIM_PART_SOURCES)
	@mkdir -p $(dir $@)
	@printf '%s\n' --timescale 1ns/1ps $(SIM_PART_SOURCES) > $@

sim: $(SIM_DIR)/poppy/files.f $(SIM_DIR)/poppy/part_files.f
	@echo "Poppy: $(words $(SIM_RUNS)) runs of the top-level bench, $(words $(SIM_PART_RUNS)) of the partition's"
	@fail=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy/$$run.log; \
	  poppy sim --threads $(SIM_THREADS) -f $(SIM_DIR)/poppy/files.f --top grouper_tb --cache $(SIM_DIR)/poppy/cache --seed $(SIM_SEED) \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN=$$run || fail=1; \
	done; \
	for run in $(SIM_PART_RUNS); do \
	  log=$(SIM_DIR)/poppy/part_$$run.log; \
	  poppy sim --threads $(SIM_THREADS) -f $(SIM_DIR)/poppy/part_files.f --top canceller_tb --cache $(SIM_DIR)/poppy/part_cache --seed $(SIM_SEED) \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN="partition $$run" || fail=1; \
	done; exit $$fail

# all runs in Verilator, as the sign-off bench check builds them
$(SIM_DIR)/vl/grouper_tb: design.json $(SIM_SOURCES)
	@echo "Verilator: building the top-level bench"
	@mkdir -p $(SIM_DIR)/vl
	@verilator $(VERILATOR_FLAGS) --top-module grouper_tb -Mdir $(SIM_DIR)/vl -o grouper_tb $(SIM_SOURCES) \
	  > $(SIM_DIR)/vl_build.log 2>&1 || (tail -20 $(SIM_DIR)/vl_build.log; exit 1)

$(SIM_DIR)/vl_part/canceller_tb: designs/canceller.json $(SIM_PART_SOURCES)
	@echo "Verilator: building the partition bench"
	@mkdir -p $(SIM_DIR)/vl_part
	@verilator $(VERILATOR_FLAGS) --top-module canceller_tb -Mdir $(SIM_DIR)/vl_part -o canceller_tb $(SIM_PART_SOURCES) \
	  > $(SIM_DIR)/vl_part_build.log 2>&1 || (tail -20 $(SIM_DIR)/vl_part_build.log; exit 1)

sim-verilator: $(SIM_DIR)/vl/grouper_tb $(SIM_DIR)/vl_part/canceller_tb
	@echo "Verilator: $(words $(SIM_RUNS)) runs of the top-level bench, $(words $(SIM_PART_RUNS)) of the partition's"
	@start=$$(date +%s.%N); fail=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/vl/$$run.log; \
	  $(SIM_DIR)/vl/grouper_tb +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN=$$run || fail=1; \
	done; \
	for run in $(SIM_PART_RUNS); do \
	  log=$(SIM_DIR)/vl_part/$$run.log; \
	  $(SIM_DIR)/vl_part/canceller_tb +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN="partition $$run" || fail=1; \
	done; \
	echo "  all runs: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; exit $$fail

# reset runs from random start states of the design, one seed each
sim-random: $(SIM_DIR)/poppy/files.f $(SIM_DIR)/poppy/part_files.f
	@echo "Poppy: reset runs from random start states ($(SIM_RANDOM))"
	@fail=0; for seed in $(SIM_RANDOM); do for run in $(SIM_RESET_RUNS); do \
	  log=$(SIM_DIR)/poppy/$$run.random$$seed.log; \
	  poppy sim --threads $(SIM_THREADS) -f $(SIM_DIR)/poppy/files.f --top grouper_tb --cache $(SIM_DIR)/poppy/cache --seed $$seed \
	    --two-state=random:$$seed --two-state-module grouper \
	    +test=$$run +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN="$$run from random start $$seed" || fail=1; \
	done; \
	for run in $(SIM_PART_RUNS); do \
	  log=$(SIM_DIR)/poppy/part_$$run.random$$seed.log; \
	  poppy sim --threads $(SIM_THREADS) -f $(SIM_DIR)/poppy/part_files.f --top canceller_tb --cache $(SIM_DIR)/poppy/part_cache --seed $$seed \
	    --two-state=random:$$seed --two-state-module canceller \
	    +test=$$run +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN="partition $$run from random start $$seed" || fail=1; \
	done; done; exit $$fail

# all runs against a copy of the sources with UPDATE_II = 1 in the package
SIM_II1_DIR := $(SIM_DIR)/ii1

$(SIM_II1_DIR)/files.f: design.json designs/canceller.json $(SIM_SOURCES) $(SIM_PART_SOURCES)
	@mkdir -p $(SIM_II1_DIR)/rtl
	@grep -q '^  localparam int UPDATE_II = 2;$$' rtl/grouper_pkg.sv || \
	  (echo "sim-ii1: 'localparam int UPDATE_II = 2;' not found in rtl/grouper_pkg.sv"; exit 1)
	@cp $(SIM_RTL) $(SIM_II1_DIR)/rtl/
	@sed -i 's/^  localparam int UPDATE_II = 2;$$/  localparam int UPDATE_II = 1;/' $(SIM_II1_DIR)/rtl/grouper_pkg.sv
	@grep -q '^  localparam int UPDATE_II = 1;$$' $(SIM_II1_DIR)/rtl/grouper_pkg.sv || \
	  (echo "sim-ii1: the copy of rtl/grouper_pkg.sv was not set to 1"; exit 1)
	@printf '%s\n' --timescale 1ns/1ps $(addprefix $(SIM_II1_DIR)/,$(SIM_RTL)) $(SIM_CELLS) $(SIM_BENCH) > $@
	@printf '%s\n' --timescale 1ns/1ps $(addprefix $(SIM_II1_DIR)/,$(SIM_PART_RTL)) $(SIM_CELLS) $(SIM_PART_BENCH) \
	  > $(SIM_II1_DIR)/part_files.f

sim-ii1: $(SIM_II1_DIR)/files.f
	@echo "Poppy: $(words $(SIM_RUNS)) runs of the top-level bench, $(words $(SIM_PART_RUNS)) of the partition's, at UPDATE_II = 1"
	@fail=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_II1_DIR)/$$run.log; \
	  poppy sim --threads $(SIM_THREADS) -f $(SIM_II1_DIR)/files.f --top grouper_tb --cache $(SIM_II1_DIR)/cache --seed $(SIM_SEED) \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if ! grep -q 'UPDATE_II 1,' $$log; then echo "  $$run: FAIL (not built with UPDATE_II = 1, see $$log)"; fail=1; continue; fi; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN=$$run || fail=1; \
	done; \
	for run in $(SIM_PART_RUNS); do \
	  log=$(SIM_II1_DIR)/part_$$run.log; \
	  poppy sim --threads $(SIM_THREADS) -f $(SIM_II1_DIR)/part_files.f --top canceller_tb --cache $(SIM_II1_DIR)/part_cache --seed $(SIM_SEED) \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if ! grep -q 'UPDATE_II 1,' $$log; then echo "  partition $$run: FAIL (not built with UPDATE_II = 1, see $$log)"; fail=1; continue; fi; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN="partition $$run" || fail=1; \
	done; exit $$fail

# state-transition coverage from a traced build of the same bench
$(SIM_DIR)/cov/grouper_tb_trace.sv:
	@mkdir -p $(dir $@)
	@printf '%s\n' \
	  '// Traced top of the testbench' \
	  'module grouper_tb_trace;' \
	  '  grouper_tb bench ();' \
	  '  initial begin' \
	  '    string path;' \
	  '    if (!$$value$$plusargs("vcd=%s", path))' \
	  '      path = "trace.vcd";' \
	  '    $$dumpfile(path);' \
	  '    $$dumpvars(0, bench);' \
	  '  end' \
	  'endmodule' > $@

$(SIM_DIR)/cov/trace.vlt: design.json
	@mkdir -p $(dir $@)
	@python3 scripts/fsm_coverage.py --tracing-config $@

$(SIM_DIR)/cov/grouper_tb_trace: $(SIM_DIR)/cov/grouper_tb_trace.sv $(SIM_DIR)/cov/trace.vlt $(SIM_SOURCES)
	@echo "Verilator: building the traced bench"
	@verilator $(VERILATOR_FLAGS) --trace --top-module grouper_tb_trace -Mdir $(SIM_DIR)/cov -o grouper_tb_trace \
	  $(SIM_DIR)/cov/trace.vlt $(SIM_SOURCES) $< > $(SIM_DIR)/cov_build.log 2>&1 || (tail -20 $(SIM_DIR)/cov_build.log; exit 1)

coverage-fsm: $(SIM_DIR)/cov/grouper_tb_trace
	@echo "FSM coverage: $(words $(SIM_RUNS)) traced runs"
	@for run in $(SIM_RUNS); do \
	  echo "  $$run"; \
	  $< +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) +vcd=$(SIM_DIR)/cov/$$run.vcd \
	    > $(SIM_DIR)/cov/$$run.log 2>&1 || true; \
	done
	@python3 scripts/fsm_coverage.py $(addprefix $(SIM_DIR)/cov/,$(addsuffix .vcd,$(SIM_RUNS)))

.PHONY: sim-judge
sim-judge:
	$(call sim_judge,$(LOG),$(RUN))

# every run of the BIST partial-mask bench in Verilator, as sign-off builds
# its extra bench, at each grade's core period
SIM_PARTIAL_DIR     := $(SIM_DIR)/bist_partial
SIM_PARTIAL_RUNS    := +mask=0000F +mask=000F0 +mask=80000 +test=id
SIM_PARTIAL_SOURCES := $(SIM_RTL) $(SIM_CELLS) tb/grouper_tb_pkg.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
                       tb/bist_partial_tb.sv

$(SIM_PARTIAL_DIR)/bist_partial_tb: design.json $(SIM_PARTIAL_SOURCES)
	@echo "Verilator: building the BIST partial-mask bench"
	@mkdir -p $(SIM_PARTIAL_DIR)
	@verilator $(VERILATOR_FLAGS) --top-module bist_partial_tb -Mdir $(SIM_PARTIAL_DIR) -o bist_partial_tb \
	  $(SIM_PARTIAL_SOURCES) > $(SIM_PARTIAL_DIR)/build.log 2>&1 || (tail -20 $(SIM_PARTIAL_DIR)/build.log; exit 1)

.PHONY: sim-bist-partial
sim-bist-partial: $(SIM_PARTIAL_DIR)/bist_partial_tb
	@echo "Verilator: the BIST partial-mask bench at each grade"
	@fail=0; for period in $(foreach grade,$(GRADES),$(GRADE_PERIOD_NS_$(grade))); do \
	  for run in $(SIM_PARTIAL_RUNS) "+mask=80000 +starts=16"; do \
	    log=$(SIM_PARTIAL_DIR)/$$(echo "$$run" | tr -d '+' | tr '= ' '__')_$$period.log; \
	    $(SIM_PARTIAL_DIR)/bist_partial_tb $$run +period_ns=$$period > $$log 2>&1; \
	    $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN="$$run at $$period ns" || fail=1; \
	  done; \
	done; exit $$fail

# the control port's turnaround: each request raised as soon as the host
# sees ctl_ack low, before the next pclk edge (review row R58)
SIM_TURN_DIR     := $(SIM_DIR)/ack_turnaround
SIM_TURN_SOURCES := $(SIM_RTL) $(SIM_CELLS) tb/grouper_tb_pkg.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
                    tb/ack_turnaround_tb.sv

.PHONY: sim-ack-turnaround
sim-ack-turnaround:
	@mkdir -p $(SIM_TURN_DIR)
	@printf '%s\n' --timescale 1ns/1ps $(SIM_TURN_SOURCES) > $(SIM_TURN_DIR)/files.f
	@poppy sim --threads $(SIM_THREADS) -f $(SIM_TURN_DIR)/files.f --top ack_turnaround_tb --cache $(SIM_TURN_DIR)/cache \
	    --seed $(SIM_SEED) > $(SIM_TURN_DIR)/run.log 2>&1; \
	$(MAKE) -s -f tools/sim.mk sim-judge LOG=$(SIM_TURN_DIR)/run.log RUN="control-port turnaround"

# directed runs of the reset skew bench, one case each, in Poppy, which
# applies the bench's forces and releases at their 50 ps steps
SIM_SKEW_DIR     := $(SIM_DIR)/reset_skew
SIM_SKEW_RUNS    := request completion start
SIM_SKEW_SOURCES := $(SIM_RTL) $(SIM_CELLS) tb/grouper_tb_pkg.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv \
                    tb/reset_skew_tb.sv

$(SIM_SKEW_DIR)/files.f: design.json $(SIM_SKEW_SOURCES)
	@mkdir -p $(dir $@)
	@printf '%s\n' --timescale 1ns/1ps $(SIM_SKEW_SOURCES) > $@

.PHONY: sim-reset-skew
sim-reset-skew: $(SIM_SKEW_DIR)/files.f
	@echo "Poppy: $(words $(SIM_SKEW_RUNS)) cases of the reset skew bench"
	@fail=0; for run in $(SIM_SKEW_RUNS); do \
	  log=$(SIM_SKEW_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  poppy sim --threads $(SIM_THREADS) -f $(SIM_SKEW_DIR)/files.f --top reset_skew_tb --cache $(SIM_SKEW_DIR)/cache \
	    --seed $(SIM_SEED) +case=$$run > $$log 2>&1; status=$$?; \
	  seconds=$$(( ($$(date +%s%N) - start) / 10000000 )); seconds=$$((seconds / 100)).$$(printf '%02d' $$((seconds % 100))); \
	  if [ $$status -ne 0 ] && grep -q 'BENCH PASS' $$log; then \
	    echo "  $$run: FAIL (Poppy exit $$status after BENCH PASS, see $$log)"; fail=1; continue; fi; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN="$$run ($$seconds s)" || fail=1; \
	done; exit $$fail
