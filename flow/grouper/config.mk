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

# Spare cells for metal-only changes, placed once the straps are built: one
# cluster of the mix with its own ties on each tile of a grid laid over each
# fence and over each unfenced area, the south strip, the west margin and the
# east strip, so that every cell lies within 150 um of a cluster of its own
# fence or, unfenced, of an unfenced one (plan, Spare cells). A tile of an
# unfenced area that lies wholly in fences or channels holds no cluster.
export SPARE_TCL        = $(PROJECT_DIR)/flow/scripts/spares.tcl
export SPARE_CELLS      = inv0:sg13g2_inv_2 inv1:sg13g2_inv_2 nand0:sg13g2_nand2_2 nand1:sg13g2_nand2_2 \
    nor0:sg13g2_nor2_2 nor1:sg13g2_nor2_2 aoi:sg13g2_a21oi_1 oai:sg13g2_o21ai_1 mux:sg13g2_mux2_1 \
    xor:sg13g2_xor2_1 buf:sg13g2_buf_4 flop:sg13g2_dfrbpq_1
export SPARE_TIE_CELL   = sg13g2_tielo
export SPARE_TIES       = 4
export SPARE_TIE_FANOUT = 8
export SPARE_REACH      = 150
export SPARE_REGIONS    = south 4.80 3.78 3335.04 249.48 west 4.80 249.48 148.24 2566.62 \
    east 3022.64 249.48 3335.04 2270.40
export SPARE_FENCES     = 1

# Placement. At 0.6 the south strip's logic filled the rows next to the
# memories' pins to 60-80% and left its lowest rows empty, and global routing
# overflowed there. At 0.5 it spreads into them.
export PLACE_DENSITY          = 0.50
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_DIR)/flow/scripts/global_place_post.tcl

# Scan chains, stitched by location once the cells are placed: 32 chains,
# each a first top segment, a partition segment and a second top segment.
# The top's flops form 64 slices of equal length. The specification allows
# 150 um between chain neighbours without a latch, and the stitching keeps
# 20 um of that for legalization and repair.
export SCAN_STITCH_TCL       = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS           = 32
export SCAN_PARTITION_CHAINS = 8
export SCAN_IN_PORT          = scan_in
export SCAN_OUT_PORT         = scan_out
export SCAN_HOP_LIMIT        = 130
export SCAN_LOCKUP_CELL      = sg13g2_dllrq_1
export SCAN_TIE_CELL         = sg13g2_tiehi
export SCAN_BUFFER_CELL      = sg13g2_buf_2
export SCAN_SYNC_FIRST       = *sync.meta*

# Tie cells. The floorplan gives every tied pin a tie of its own, and once
# the cells are placed the pins share them: up to the fanout of 8 that
# Liberty allows, within 30 um of the tie, and only among the pins of one
# fence or among unfenced ones.
export TIE_SHARE_TCL = $(PROJECT_DIR)/flow/scripts/share_ties.tcl
export TIE_FANOUT    = 8
export TIE_DISTANCE  = 30

# Wire estimates at sign-off's RC corners. Every stage that loads the
# database times the slow corner at maximum RC and the fast corner at
# minimum RC, the layer capacitance times 1.12 and 0.88, with each layer's
# capacitance fitted to the kit's extraction and the vias at the technology
# LEF's resistance.
export RC_CAP_SCALE          ?= slow 1.12 fast 0.88
export LAYER_PARASITICS_FILE  = $(PROJECT_DIR)/flow/scripts/rc_corners.tcl

# Capacitance per um (pF) of the routed layers, a least-squares fit to the
# kit's extraction of the routed top over some 6,000 nets. The platform's
# Metal5 value is half of it, and global-route estimates of long wires on
# Metal4 and Metal5 read 0.55 to 0.85 of their extraction.
export LAYER_CAPACITANCE = Metal2 1.20e-4 Metal3 1.75e-4 Metal4 1.35e-4 Metal5 1.70e-4

# Repair margins, derived in the plan (Sizes and margins) from how far
# sign-off reads below global-routing repair at the same RC corners. The
# capacitance and slew margins were set for nominal estimates and are kept.
export HOLD_SLACK_MARGIN  = 0.11
export SETUP_SLACK_MARGIN = 0.07
export CAP_MARGIN         = 15
export SLEW_MARGIN        = 10

# Clock trees of clk, pclk and tck. Liberty allows a fanout of 8 on every
# net, clock nets too. The tree builder reads each partition's clock
# insertion from its timing view and balances its clk pin against the top's
# own registers, so the pin is reached that much earlier. The top's own
# skew is held to 0.15 ns before routing, since the partitions add about
# 0.2 ns of their own to the specification's 0.7 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 800
export CTS_SKEW_LIMIT   = 0.15
export PRE_CTS_TCL      = $(PROJECT_DIR)/tools/cts_pre.tcl

# Name both cell families for the tree. Left to itself on the corner
# estimates above, the tree builder keeps to buffers alone, with three to
# four more levels and a trunk that detours through the south channel, and
# the clk insertion at the slow corner rises by about 0.7 ns.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
    sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16

# Repair behind the tree, after the constraints are read again with the
# tree in place, so that port budgets count from its mean arrival
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export CTS_REPAIR_TCL         = $(PROJECT_DIR)/flow/scripts/cts_post.tcl
export REPAIR_SDC             = $(GROUPER_SDC)
export CTS_REMOVE_UNLOADED    = 1

# Read clocks of the residual memories, ahead of the tree's balance. At
# 150 MHz a read leaves about 0.1 ns for the derates on the two unshared
# clock branches, which cost about 0.24 ns at 2.4 ns of insertion, so each
# macro's clock pins come 0.3 ns before the earliest register that its read
# data reaches (plan, Sizes and margins), through a buffer of their own,
# since BIST reads port B too. The ports' own inputs have about 1 ns of setup
# to spare at that grade. The buffer's input may join a weak branch of the
# tree: its slew is held to 0.4 ns at the slow corner, well inside the
# cells' limits, and the buffer drives the pins sharply.
export READ_CLOCK_MACROS   = u_mem_resid*.u_macro
export READ_CLOCK_CELL     = sg13g2_buf_8
export READ_CLOCK_NAME     = clk
export READ_CLOCK_LEAD     = 0.3
export READ_CLOCK_REACH    = 250
export READ_CLOCK_FANOUT   = 8
export READ_CLOCK_TRIALS   = 20
export READ_CLOCK_MAX_SLEW = 0.4

# Routing up to TopMetal1, none over the partitions, whose abstracts block
# Metal1 to TopMetal1 but for their supply pins. The abstracts carry their
# pins' antenna figures, so the router's repair places the antenna cells.
# A buffer goes beside each partition input that a distant top cell drives
# before global routing.
export FASTROUTE_TCL        = $(FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export ANTENNA_BUFFER_CELL  = sg13g2_buf_2
export ANTENNA_BUFFER_REACH = 150

# Decap cells break the kit's rule M1.b, so fill is plain fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO on the routed database. The ECO extracts the routed wires and scales
# their capacitance per corner as the estimates above are scaled, and runs
# only those repairs that its misses call for, with the margins above. It
# also removes cells that drive nothing, which placement repair can leave
# behind.
export ECO_CAP_SCALE  = $(RC_CAP_SCALE)
export ECO_REPAIRS    = unloaded design setup hold

# Sign-off's timer has read hold on input ports up to 0.05 ns below the
# flow's on the same parasitics, because each timer takes the port budgets
# from the register nearest its own mean clock arrival. The ECO therefore
# repairs hold wherever it reads less than that.
export ECO_HOLD_GUARD = 0.05

# The partitions' own GDS goes into the top's
CANCELLER_RESULTS ?= $(PROJECT_DIR)/build/canceller/orfs/results/ihp-sg13g2/canceller/base
export ADDITIONAL_GDS += $(CANCELLER_RESULTS)/6_final.gds
