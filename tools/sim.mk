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

.PHONY: sim sim-verilator sim-random sim-ii1 sim-eco sim-eco-gate sim-eco2 sim-eco2-gate coverage-fsm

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

# all runs of the revision's bench on the revision's sources, both patched
# copies that eco/eco.mk writes
SIM_ECO_DIR     := $(SIM_DIR)/eco
SIM_ECO_SOURCES  = $(patsubst rtl/reg_file.sv,$(ECO_SRC)/rtl/reg_file.sv,$(SIM_RTL)) $(SIM_CELLS) \
                   $(patsubst tb/grouper_tb.sv,$(ECO_SRC)/tb/grouper_tb.sv,$(SIM_BENCH))

sim-eco: eco-sources
	@mkdir -p $(SIM_ECO_DIR)
	@printf '%s\n' --timescale 1ns/1ps $(SIM_ECO_SOURCES) > $(SIM_ECO_DIR)/files.f
	@echo "Poppy: $(words $(SIM_RUNS)) runs of the revision's bench on the revision's RTL"
	@start=$$(date +%s.%N); fail=0; for run in $(SIM_RUNS); do \
	  log=$(SIM_ECO_DIR)/$$run.log; \
	  poppy sim --threads $(SIM_THREADS) -f $(SIM_ECO_DIR)/files.f --top grouper_tb --cache $(SIM_ECO_DIR)/cache --seed $(SIM_SEED) \
	    +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN=$$run || fail=1; \
	done; \
	echo "  all runs: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; exit $$fail

# the revision's bench on netlists, four-state from X with the kit's cell
# models, in every run that reads ID. The bench holds scan_en and scan_in
# at 0 and test_mode at 0 outside its own test_mode window.
SIM_ECO_GATE_DIR     := $(SIM_DIR)/eco_gate
SIM_ECO_GATE_RUNS    := regs reset_core reset_all
ECO_GATE_NETLISTS    ?= $(GROUPER_BUILD)/orfs/results/ihp-sg13g2/grouper/eco/6_final.v $(CANCELLER_RESULTS)/6_final.v
SIM_ECO_GATE_SOURCES  = rtl/grouper_pkg.sv $(CHECKS_CELL_MODELS) $(ECO_GATE_NETLISTS) \
                        $(patsubst tb/grouper_tb.sv,$(ECO_SRC)/tb/grouper_tb.sv,$(SIM_BENCH))

sim-eco-gate: eco-sources
	@for netlist in $(ECO_GATE_NETLISTS); do \
	  [ -f $$netlist ] || { echo "sim-eco-gate: netlist $$netlist not found"; exit 1; }; \
	done
	@mkdir -p $(SIM_ECO_GATE_DIR)
	@printf '%s\n' --timescale 1ns/1ps -nospecify -DFUNCTIONAL $(SIM_ECO_GATE_SOURCES) > $(SIM_ECO_GATE_DIR)/files.f
	@echo "Poppy: $(words $(SIM_ECO_GATE_RUNS)) runs of the revision's bench on $(ECO_GATE_NETLISTS)"
	@start=$$(date +%s.%N); fail=0; for run in $(SIM_ECO_GATE_RUNS); do \
	  log=$(SIM_ECO_GATE_DIR)/$$run.log; \
	  poppy sim --threads $(SIM_THREADS) -f $(SIM_ECO_GATE_DIR)/files.f --top grouper_tb --cache $(SIM_ECO_GATE_DIR)/cache \
	    --seed $(SIM_SEED) +test=$$run +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN=$$run || fail=1; \
	done; \
	echo "  all runs: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; exit $$fail

# eco_bench_runs(folder, runs, periods): each run of the bench in the file
# list of folder, at each core period, judged from its own log. The periods
# run side by side, with SIM_ECO_THREADS threads each. A log that does not
# show the period asked for fails, so a plusarg that the bench ignores
# cannot pass at the wrong clock.
SIM_ECO_THREADS ?= 2

define eco_bench_runs
	@start=$$(date +%s.%N); jobs=""; for period in $(3); do \
	  mkdir -p $(1)/$$period; \
	  ( fail=0; for run in $(2); do \
	      log=$(1)/$$period/$$run.log; \
	      poppy sim --threads $(SIM_ECO_THREADS) -f $(1)/files.f --top grouper_tb --cache $(1)/$$period/cache \
	        --seed $(SIM_SEED) +test=$$run +seed=$(SIM_SEED) +period_ns=$$period > $$log 2>&1; \
	      if ! grep -q "clk $$(printf '%.4f' $$period) ns" $$log; then \
	        echo "  $$run at $$period ns: FAIL (not run at $$period ns, see $$log)"; fail=1; continue; fi; \
	      $(MAKE) -s -f tools/sim.mk sim-judge LOG=$$log RUN="$$run at $$period ns" || fail=1; \
	    done; exit $$fail ) & jobs="$$jobs $$!"; \
	done; \
	fail=0; for job in $$jobs; do wait $$job || fail=1; done; \
	echo "  all runs: $$(echo "$$(date +%s.%N) - $$start" | bc) s"; exit $$fail
endef

# all runs of release 1.4's bench on release 1.4's sources, at the core
# period of each grade (137.5 and 150 MHz)
SIM_ECO2_DIR     := $(SIM_DIR)/eco2
SIM_ECO2_PERIODS ?= $(foreach grade,$(GRADES),$(GRADE_PERIOD_NS_$(grade)))
SIM_ECO2_SOURCES  = $(patsubst rtl/reg_file.sv,$(ECO2_SRC)/rtl/reg_file.sv,$(SIM_RTL)) $(SIM_CELLS) \
                    $(patsubst tb/grouper_tb.sv,$(ECO2_SRC)/tb/grouper_tb.sv,$(SIM_BENCH))

sim-eco2: eco2-sources
	@mkdir -p $(SIM_ECO2_DIR)
	@printf '%s\n' --timescale 1ns/1ps $(SIM_ECO2_SOURCES) > $(SIM_ECO2_DIR)/files.f
	@echo "Poppy: $(words $(SIM_RUNS)) runs of release 1.4's bench on release 1.4's RTL at $(SIM_ECO2_PERIODS) ns"
	$(call eco_bench_runs,$(SIM_ECO2_DIR),$(SIM_RUNS),$(SIM_ECO2_PERIODS))

# release 1.4's bench on netlists, as sim-eco-gate runs release 1.3's
SIM_ECO2_GATE_DIR     := $(SIM_DIR)/eco2_gate
ECO2_GATE_NETLISTS    ?= $(GROUPER_BUILD)/orfs/results/ihp-sg13g2/grouper/eco2/6_final.v $(CANCELLER_RESULTS)/6_final.v
SIM_ECO2_GATE_SOURCES  = rtl/grouper_pkg.sv $(CHECKS_CELL_MODELS) $(ECO2_GATE_NETLISTS) \
                         $(patsubst tb/grouper_tb.sv,$(ECO2_SRC)/tb/grouper_tb.sv,$(SIM_BENCH))

sim-eco2-gate: eco2-sources
	@for netlist in $(ECO2_GATE_NETLISTS); do \
	  [ -f $$netlist ] || { echo "sim-eco2-gate: netlist $$netlist not found"; exit 1; }; \
	done
	@mkdir -p $(SIM_ECO2_GATE_DIR)
	@printf '%s\n' --timescale 1ns/1ps -nospecify -DFUNCTIONAL $(SIM_ECO2_GATE_SOURCES) > $(SIM_ECO2_GATE_DIR)/files.f
	@echo "Poppy: $(words $(SIM_ECO_GATE_RUNS)) runs of release 1.4's bench on $(ECO2_GATE_NETLISTS)"
	$(call eco_bench_runs,$(SIM_ECO2_GATE_DIR),$(SIM_ECO_GATE_RUNS),$(SIM_PERIOD_NS))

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

# all runs of release 1.5's bench (with its clip run) on release 1.5's
# sources, at the core period of each grade
SIM_ECO3_DIR     := $(SIM_DIR)/eco3
SIM_ECO3_RUNS    := $(SIM_RUNS) clip
SIM_ECO3_PERIODS ?= $(foreach grade,$(GRADES),$(GRADE_PERIOD_NS_$(grade)))
SIM_ECO3_SOURCES  = $(foreach file,$(SIM_RTL),$(if $(filter $(file),$(ECO3_PATCHED_RTL)),$(ECO3_SRC)/$(file),$(file))) \
                    $(SIM_CELLS) $(patsubst tb/grouper_tb.sv,$(ECO3_SRC)/tb/grouper_tb.sv,$(SIM_BENCH))

.PHONY: sim-eco3 sim-eco3-gate
sim-eco3: eco3-sources
	@mkdir -p $(SIM_ECO3_DIR)
	@printf '%s\n' --timescale 1ns/1ps $(SIM_ECO3_SOURCES) > $(SIM_ECO3_DIR)/files.f
	@echo "Poppy: $(words $(SIM_ECO3_RUNS)) runs of release 1.5's bench on release 1.5's RTL at $(SIM_ECO3_PERIODS) ns"
	$(call eco_bench_runs,$(SIM_ECO3_DIR),$(SIM_ECO3_RUNS),$(SIM_ECO3_PERIODS))

# release 1.5's bench on netlists: the revision's routed top passes it, and
# release 1.4's (ECO3_GATE_NETLISTS pointing at eco2) fails it
SIM_ECO3_GATE_DIR     := $(SIM_DIR)/eco3_gate
ECO3_GATE_NETLISTS    ?= $(GROUPER_BUILD)/orfs/results/ihp-sg13g2/grouper/eco3/6_final.v $(CANCELLER_RESULTS)/6_final.v
SIM_ECO3_GATE_SOURCES  = rtl/grouper_pkg.sv $(CHECKS_CELL_MODELS) $(ECO3_GATE_NETLISTS) \
                         $(patsubst tb/grouper_tb.sv,$(ECO3_SRC)/tb/grouper_tb.sv,$(SIM_BENCH))

sim-eco3-gate: eco3-sources
	@for netlist in $(ECO3_GATE_NETLISTS); do \
	  [ -f $$netlist ] || { echo "sim-eco3-gate: netlist $$netlist not found"; exit 1; }; \
	done
	@mkdir -p $(SIM_ECO3_GATE_DIR)
	@printf '%s\n' --timescale 1ns/1ps -nospecify -DFUNCTIONAL $(SIM_ECO3_GATE_SOURCES) > $(SIM_ECO3_GATE_DIR)/files.f
	@echo "Poppy: $(words $(SIM_ECO_GATE_RUNS) clip) runs of release 1.5's bench on $(ECO3_GATE_NETLISTS)"
	$(call eco_bench_runs,$(SIM_ECO3_GATE_DIR),$(SIM_ECO_GATE_RUNS) clip,$(SIM_PERIOD_NS))
