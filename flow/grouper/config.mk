# Top level layout settings

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
include $(PROJECT_DIR)/tools/orfs.mk

export DESIGN_NAME     = grouper
export DESIGN_NICKNAME = grouper
export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 6

# Inputs
GROUPER_BUILD   ?= $(PROJECT_DIR)/build/grouper
GROUPER_SDC     ?= $(PROJECT_DIR)/constraints/grouper/func.sdc
CANCELLER_VIEWS ?= $(PROJECT_DIR)/build/canceller/views
export SYNTH_NETLIST_FILES = $(GROUPER_BUILD)/synth/grouper.v
export SDC_FILE            = $(GROUPER_SDC)
export WORK_HOME           = $(GROUPER_BUILD)/orfs

# Macros: the four partitions by their placed views, and the residual
# memories with their views at every corner
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM     = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef $(CANCELLER_VIEWS)/canceller.lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(CANCELLER_VIEWS)/canceller_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(CANCELLER_VIEWS)/canceller_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS              = slow fast

# Cells kept out of sizing and repair. Flops stay single-output with a reset
# so that every one has a scan form.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 \
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
    sg13g2_sdfbbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# Floorplan: the die is the whole site grid (0.48 by 3.78 um) nearest to
# 3,340 by 2,570 um, 6,958 sites by 680 rows, and the core keeps ten sites
# and one row clear of each edge for the pins.
export DIE_AREA             = 0 0 3339.84 2570.40
export CORE_AREA            = 4.80 3.78 3335.04 2566.62
export MAKE_TRACKS          = $(PROJECT_DIR)/flow/scripts/make_tracks.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL              = $(FLOW_DIR)/grid.tcl
export POST_PDN_TCL         = $(FLOW_DIR)/straps.tcl

# Scan: swap the flops of clk and pclk right after the floorplan, before
# the grid. The TAP's tck flops stay plain.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export SCAN_CELL          = sg13g2_sdfrbpq_1
export SCAN_CLOCKS        = clk pclk
export SCAN_ENABLE_PORT   = scan_en

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scripts/global_place_post.tcl
export SCAN_STITCH_TCL       ?=

# Repair
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0
