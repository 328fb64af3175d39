# Tools of the project's own checks

# Simulation runs in Poppy, four-state from X. Netlists take the kit's cell
# models with their timing off, and the memory's behavioural model.
CHECKS_SIM      := poppy sim --threads 3
CHECKS_KIT_REF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_CELL_MODELS := $(CHECKS_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(CHECKS_KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECKS_SRAM_MODELS := $(CHECKS_KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(CHECKS_KIT_REF)/sg13g2_sram/verilog/$(SRAM).v

# Extraction, timing and power sessions run in laypnr
CHECKS_THREADS ?= 4
CHECKS_TIMER = $(LAYPNR) -exit -no_init -threads $(CHECKS_THREADS)

# Registers that start at 1 in place of X, since an if on an unknown
# condition takes its else branch in the RTL. The RTL start runs the top in
# two states, and the netlist start sets the cells' sequential tables and
# leaves the rest in four states.
CHECKS_SIM_START_rtl_ones     := --two-state=1 --two-state-module grouper
CHECKS_SIM_START_netlist_ones := -initreg 1

# checks_simulate(sources, top, log, plusargs[, defines[, start]]): one run,
# with its file list beside the log, and the registers from X unless a start
# above is named
define checks_simulate
	@mkdir -p $(dir $(3)) $(CHECKS_BUILD)/sim_cache
	@printf '%s\n' --timescale 1ns/1ps -nospecify -DFUNCTIONAL $(addprefix -D,$(5)) $(1) > $(basename $(3)).f
	@$(CHECKS_SIM) -f $(basename $(3)).f --top $(2) --cache $(CHECKS_BUILD)/sim_cache --seed 1 \
	    $(CHECKS_SIM_START_$(strip $(6))) $(4) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# checks_session(script, log, settings): one extraction, timing or power
# session, with its inputs in the environment
define checks_session
	@mkdir -p $(dir $(2))
	@env $(3) $(CHECKS_TIMER) $(1) > $(2) 2>&1 || { grep -v "STA-16[45][0-9]" $(2) | tail -20; exit 1; }
endef
