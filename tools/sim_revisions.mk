# Simulator targets of the top's revisions of releases 1.3 to 1.5

# Each ran a release's patched bench on its patched sources and netlists.
# The current sources lay out a new top, so these rules are no longer part
# of the build and no makefile includes this file. Each runs at the commit
# that the README names for its release, where the rules stand in
# tools/sim.mk.

.PHONY: sim-eco sim-eco-gate sim-eco2 sim-eco2-gate sim-eco3 sim-eco3-gate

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
