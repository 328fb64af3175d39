# Simulation targets of the top-level testbench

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

.PHONY: sim sim-verilator sim-random sim-ii2 coverage-fsm

# all runs in Poppy, four-state
$(SIM_DIR)/poppy/files.f: design.json $(SIM_SOURCES)
	@mkdir -p $(dir $@)
	@printf '%s\n' --timescale 1ns/1ps $(SIM_SOURCES) > $@

sim: $(SIM_DIR)/poppy/files.f
	@echo "Poppy: $(words $(SIM_RUNS)) runs"
	@fail=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/poppy/$$run.log; \
	  poppy sim -f $< --top grouper_tb --cache $(SIM_DIR)/poppy/cache --seed $(SIM_SEED) \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN=$$run || fail=1; \
	done; exit $$fail

# all runs in Verilator, as the sign-off bench check builds them
$(SIM_DIR)/vl/grouper_tb: design.json $(SIM_SOURCES)
	@echo "Verilator: building the bench"
	@verilator $(VERILATOR_FLAGS) --top-module grouper_tb -Mdir $(SIM_DIR)/vl -o grouper_tb $(SIM_SOURCES) \
	  > $(SIM_DIR)/vl_build.log 2>&1 || (tail -20 $(SIM_DIR)/vl_build.log; exit 1)

sim-verilator: $(SIM_DIR)/vl/grouper_tb
	@echo "Verilator: $(words $(SIM_RUNS)) runs"
	@start=$$(date +%s.%N); fail=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/vl/$$run.log; \
	  $< +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN=$$run || fail=1; \
	done; \
	echo "  all runs: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; exit $$fail

# reset runs from random start states of the design, one seed each
sim-random: $(SIM_DIR)/poppy/files.f
	@echo "Poppy: reset runs from random start states ($(SIM_RANDOM))"
	@fail=0; for seed in $(SIM_RANDOM); do for run in $(SIM_RESET_RUNS); do \
	  log=$(SIM_DIR)/poppy/$$run.random$$seed.log; \
	  poppy sim -f $< --top grouper_tb --cache $(SIM_DIR)/poppy/cache --seed $$seed \
	    --two-state=random:$$seed --two-state-module grouper \
	    +test=$$run +seed=$$seed +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN="$$run from random start $$seed" || fail=1; \
	done; done; exit $$fail

# all runs against a copy of the sources with UPDATE_II = 2 in the package
SIM_II2_DIR := $(SIM_DIR)/ii2

$(SIM_II2_DIR)/files.f: design.json $(SIM_SOURCES)
	@mkdir -p $(SIM_II2_DIR)/rtl
	@cp $(SIM_RTL) $(SIM_II2_DIR)/rtl/
	@sed -i 's/localparam int UPDATE_II = 1;/localparam int UPDATE_II = 2;/' $(SIM_II2_DIR)/rtl/grouper_pkg.sv
	@grep -q 'localparam int UPDATE_II = 2;' $(SIM_II2_DIR)/rtl/grouper_pkg.sv || \
	  (echo "sim-ii2: UPDATE_II = 1 not found in rtl/grouper_pkg.sv"; exit 1)
	@printf '%s\n' --timescale 1ns/1ps $(addprefix $(SIM_II2_DIR)/,$(SIM_RTL)) $(SIM_CELLS) $(SIM_BENCH) > $@

sim-ii2: $(SIM_II2_DIR)/files.f
	@echo "Poppy: $(words $(SIM_RUNS)) runs at UPDATE_II = 2"
	@fail=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_II2_DIR)/$$run.log; \
	  poppy sim -f $< --top grouper_tb --cache $(SIM_II2_DIR)/cache --seed $(SIM_SEED) \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  if ! grep -q 'UPDATE_II 2,' $$log; then echo "  $$run: FAIL (not built with UPDATE_II = 2, see $$log)"; fail=1; continue; fi; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN=$$run || fail=1; \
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
