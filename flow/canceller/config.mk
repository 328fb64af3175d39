# IF partition layout settings

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
include $(PROJECT_DIR)/tools/orfs.mk

export DESIGN_NAME     = canceller
export DESIGN_NICKNAME = canceller
export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 6

# Inputs
CANCELLER_BUILD ?= $(PROJECT_DIR)/build/canceller
CANCELLER_SDC   ?= $(PROJECT_DIR)/constraints/canceller/flow.sdc
export SYNTH_NETLIST_FILES = $(CANCELLER_BUILD)/synth/canceller.v
export SDC_FILE            = $(CANCELLER_SDC)
export WORK_HOME           = $(CANCELLER_BUILD)/orfs

# Memories, with their views at every corner
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM     = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS              = slow fast

# Cells kept out of sizing and repair. Flops stay single-output with a reset
# so that every one has a scan form.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 \
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
    sg13g2_sdfbbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# Floorplan: the outline on the site grid (0.48 by 3.78 um), 136 rows in
# the die and 134 in the core
export DIE_AREA            = 0 0 2870.40 514.08
export CORE_AREA           = 4.80 3.78 2865.60 510.30
export MAKE_TRACKS         = $(PROJECT_DIR)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export IO_PLACER_H         = Metal3
export IO_PLACER_V         = Metal2
export IO_CONSTRAINTS      = $(FLOW_DIR)/io_constraints.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 10 2
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# Pins: keep 10 um of the west edge clear on each side of the clock pin,
# which io_constraints.tcl puts at the middle (257.04 um)
export PLACE_PINS_ARGS = -exclude left:247-267

# Scan: swap the flops right after the floorplan, before the grid
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export SCAN_CELL          = sg13g2_sdfrbpq_1
export SCAN_CLOCKS        = clk
export SCAN_ENABLE_PORT   = scan_en

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scripts/global_place_post.tcl
export SCAN_STITCH_TCL       ?=

# Repair. Hold into the memories needs a margin of 0.1 ns on IHP.
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0
