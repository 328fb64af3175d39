# Grouper-RFI build

BUILD  ?= build
PYTHON ?= python3

# Installed flow and kit
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

.PHONY: all ci ci-flow clean FORCE
all: place-canceller

# Tools, then each level's flow; later includes add their own targets
include tools/flow.mk
include flow/canceller/canceller.mk
-include flow/grouper/grouper.mk
-include tools/sim.mk

# What CI runs of the layout: the partition through global placement, the
# gate on it, and the equivalence of its netlist with the sources
ci-flow: ci-flow-canceller

# Everything CI runs; other includes add their own parts
ci: tools-present ci-flow

# Each level adds its own clean target
clean:

FORCE:
