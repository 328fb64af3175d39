# IF partition layout settings

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
include $(PROJECT_DIR)/tools/orfs.mk

export DESIGN_NAME     = canceller
export DESIGN_NICKNAME = canceller
export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 8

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

# Floorplan: the outline at 52% (plan, Sizes and margins) on the site grid
# (0.48 by 3.78 um), 125 rows in the die and 123 in the core
export DIE_AREA            = 0 0 2870.40 472.50
export CORE_AREA           = 4.80 3.78 2865.60 468.72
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

# Supply columns on TopMetal1, which are the partition's supply pins. The
# Metal1 rails between them set the drop. By vectorless power it was 2.35%
# of VDD at 10 um every 180 um, against the partition's 0.6%, and 0.5 to
# 0.7% at 4 um every 60 um, which blocks the same share of vertical tracks.
export PDN_STRAP_WIDTH     = 4.0
export PDN_STRAP_PITCH     = 60.0
export PDN_STRAP_OFFSET    = 20.0

# Metal5 straps across the logic band mesh the columns, one pair every 18
# rows (plan, Power grid). Each lies midway between two Metal1 rails, clear
# of the rails' stacks up to the columns.
export PDN_MESH_WIDTH      = 1.6
export PDN_MESH_PITCH      = 68.04
export PDN_MESH_OFFSET     = 17.01
export PDN_MESH_SPACING    = 32.42

# Pins: keep 10 um of the west edge clear on each side of the clock pin,
# which io_constraints.tcl puts at the middle (236.25 um)
export PLACE_PINS_ARGS = -exclude left:226-246

# Scan: swap the flops right after the floorplan, before the grid
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_replace.tcl
export SCAN_CELL          = sg13g2_sdfrbpq_1
export SCAN_CLOCKS        = clk
export SCAN_ENABLE_PORT   = scan_en

# Spare cells for metal-only changes, placed once the grid is built: one
# cluster of the mix with its own ties on each tile of a grid over the
# logic band, so that every cell lies within 150 um of one (plan, Spare
# cells)
export SPARE_TCL        = $(PROJECT_DIR)/flow/scripts/spares.tcl
export POST_PDN_TCL     = $(SPARE_TCL)
export SPARE_CELLS      = inv0:sg13g2_inv_2 inv1:sg13g2_inv_2 nand0:sg13g2_nand2_2 nand1:sg13g2_nand2_2 \
    nor0:sg13g2_nor2_2 nor1:sg13g2_nor2_2 aoi:sg13g2_a21oi_1 oai:sg13g2_o21ai_1 mux:sg13g2_mux2_1 \
    xor:sg13g2_xor2_1 buf:sg13g2_buf_4 flop:sg13g2_dfrbpq_1
export SPARE_TIE_CELL   = sg13g2_tielo
export SPARE_TIES       = 4
export SPARE_TIE_FANOUT = 8
export SPARE_REACH      = 150
export SPARE_REGIONS    = logic 4.80 3.78 2865.60 328.86

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scripts/global_place_post.tcl

# Scan chains, stitched by location once the cells are placed: eight of
# equal length from scan_in to scan_out, each ending on a lockup latch. The
# specification allows 150 um between chain neighbours without a latch, and
# the stitching keeps 20 um of that for legalization and repair.
export SCAN_STITCH_TCL  = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS      = 8
export SCAN_IN_PORT     = scan_in
export SCAN_OUT_PORT    = scan_out
export SCAN_HOP_LIMIT   = 130
export SCAN_LOCKUP_CELL = sg13g2_dllrq_1
export SCAN_TIE_CELL    = sg13g2_tiehi
export SCAN_BUFFER_CELL = sg13g2_buf_2
export SCAN_SYNC_FIRST  = *u_sync.meta*

# Tie cells. The floorplan gives every tied pin a tie of its own, and once
# the cells are placed the pins share them: up to the fanout of 8 that
# Liberty allows, within 30 um of the tie.
export TIE_SHARE_TCL = $(PROJECT_DIR)/flow/scripts/share_ties.tcl
export TIE_FANOUT    = 8
export TIE_DISTANCE  = 30

# The first flop of each chain takes its clock through one more buffer,
# set in behind the tree, since its scan data arrives late in the cycle
export SCAN_HEAD_CLOCK_CELL = sg13g2_buf_1

# Wire estimates at sign-off's RC corners. Every stage that loads the
# database times the slow corner at maximum RC and the fast corner at
# minimum RC, the layer capacitance times 1.12 and 0.88, with the vias at
# the technology LEF's resistance.
export RC_CAP_SCALE          ?= slow 1.12 fast 0.88
export LAYER_PARASITICS_FILE  = $(PROJECT_DIR)/flow/scripts/rc_corners.tcl

# Capacitance per um (pF) of the routed layers, a least-squares fit to the
# kit's extraction of the routed partition over 18,804 signal nets
# (scripts/fit_layer_capacitance.py). No signal is routed on Metal1, which
# keeps the platform's value.
export LAYER_CAPACITANCE = Metal2 1.41e-4 Metal3 1.47e-4 Metal4 1.14e-4 Metal5 1.35e-4

# Repair margins, derived in the plan (Sizes and margins) from how far the
# routed partition at sign-off's RC corners reads below global-routing
# repair. The capacitance and slew margins covered the 12% that sign-off's
# maximum RC added to the nominal estimates. The estimates now include it,
# so 5% is left for the routes' departure from global routing.
export HOLD_SLACK_MARGIN  = 0.11
export SETUP_SLACK_MARGIN = 0.02
export CAP_MARGIN         = 5
export SLEW_MARGIN        = 5

# Clock tree. Liberty allows a fanout of 8 on every net, clock nets too.
# The tree's own skew is held to 0.1 ns before routing, which adds about
# 50 ps, since the top adds its own skew to the specification's 0.7 ns.
# Buffers up to 800 um apart keep the trunk from the clock pin on the west
# edge to the east end at about ten levels. At 160 um it was 32 levels deep,
# with 2.3 ns of latency at the slow corner and 0.24 ns lost to derates on
# every port path.
export CTS_CLUSTER_SIZE     = 8
export CTS_BUF_DISTANCE     = 800
export CTS_SKEW_LIMIT       = 0.1
export PRE_CTS_TCL          = $(PROJECT_DIR)/tools/cts_pre.tcl

# Name both cell families for the tree, as the top does. On the corner
# estimates the tree builder otherwise keeps to buffers alone, and the tree
# grew by 71 cells and about 2,000 um2.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16

# Repair behind the tree, after the constraints are read again with the
# tree in place, so that port budgets count from its mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/scripts/cts_post.tcl
export REPAIR_SDC             = $(CANCELLER_SDC)

# Routing. Decap cells break the kit's rule M1.b, so fill is plain fill.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO on the routed database. The ECO extracts the routed wires and scales
# their capacitance per corner as the estimates above are scaled, and runs
# only those repairs that its misses call for, with the margins above. It
# also removes cells that drive nothing, which placement repair can leave
# behind.
export ECO_CAP_SCALE  = $(RC_CAP_SCALE)
export ECO_REPAIRS    = unloaded design setup hold
