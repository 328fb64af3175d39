# Layout tool binding for the ORFS flow

# The stock flow runs on laypnr, which takes OpenROAD's commands and
# variables. PNR_SEED pins its placer's draws, so runs repeat.
export OPENROAD_EXE = /usr/local/bin/laypnr
export YOSYS_EXE   ?= $(shell command -v yosys)
export PNR_SEED     = 1
