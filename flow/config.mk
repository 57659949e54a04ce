# ==========================================================================
# config.mk: OpenROAD-flow-scripts settings of block tcc
# ==========================================================================

TCC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export TCC_ROOT
export TCC_FLOW = $(TCC_ROOT)/flow
export TCC_RTL ?= $(TCC_ROOT)/rtl

# ==========================================================================
# Design
# ==========================================================================

export DESIGN_NAME     = tcc
export DESIGN_NICKNAME = tcc
export PLATFORM        = ihp-sg13g2
export NUM_CORES      ?= 8

RTL_FILES := $(shell $(or $(PYTHON_EXE),python3) -c 'import json; print(" ".join(json.load(open("$(TCC_ROOT)/design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(TCC_RTL)/,$(notdir $(RTL_FILES)))
export SYNTH_HDL_FRONTEND = slang

# Flow constraints: the functional mode with scan_en left free
export SDC_FILE     = $(TCC_FLOW)/tcc.sdc
export TCC_FUNC_SDC = $(TCC_ROOT)/constraints/func.sdc

# ==========================================================================
# Libraries
# ==========================================================================

# The kit's SRAM folder holds all three macros, and its Liberty files give
# the output capacitance limits in the library's unit.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_1P_256x48_c2_bm_bist \
           RM_IHPSG13_1P_256x16_c2_bm_bist \
           RM_IHPSG13_1P_256x64_c2_bm_bist
CELL_LIB = $(PLATFORM_HOME)/$(PLATFORM)/lib/sg13g2_stdcell

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB)_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB)_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, where setup binds
export LIB_FILES = $(SLOW_LIB_FILES)

# ==========================================================================
# Synthesis
# ==========================================================================

# ABC's delay script: on the RTL of 1fbc606 it maps to 73,176 logic cells
# and 2.67 mm2 against the area script's 95,315 and 2.83 mm2, and its
# restructuring keeps the walker picks and sums out of ripple chains
export ABC_AREA           = 0
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export REMOVE_ABC_BUFFERS = 1

# The arbiters and the cleaner keep their own hierarchy, so that the late
# changes find their cells by name and placement can leave room beside them.
export TCC_ECO_MODULES        = tcc_bank_arbiter tcc_cleaner
export TCC_ECO_INSTANCES      = u_core.g_arbiter* u_cleaner
export TCC_ECO_NEIGHBOURS     = u_core.g_arbiter*
export SYNTH_CANONICALIZE_TCL = $(TCC_FLOW)/synth_keep.tcl

# ==========================================================================
# Floorplan
# ==========================================================================

# Outline fixed at the RTL freeze after the extraction change: the
# floorplan script (make outline) sizes it from run 18's netlist to 45.9%
export CORE_AREA = 10.08 11.34 3187.68 1602.72
export DIE_AREA  = 0 0 3197.76 1614.06

export TCC_UTILIZATION   = 0.46
export TCC_SCAN_AREA     = 15
export TCC_CHANNEL       = 40
export TCC_PIN_CLEARANCE = 150
export TCC_CORE_MARGIN   = 10
export PRE_FLOORPLAN_TCL = $(TCC_FLOW)/floorplan.tcl
export MAKE_TRACKS       = $(TCC_FLOW)/tracks.tcl

# Scan flops replace plain ones before the power grid exists
export TCC_RESET_PORTS    = rst_n presetn
export POST_FLOORPLAN_TCL = $(TCC_FLOW)/scan_replace.tcl

export MACRO_PLACEMENT_TCL = $(TCC_FLOW)/macros.tcl

export TCC_ROW_MIN_WIDTH = 80
export TCC_ROW_HALO_Y    = 2.5
export TAPCELL_TCL       = $(TCC_FLOW)/rows.tcl

export PDN_TCL      = $(TCC_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TCC_FLOW)/check_pdn.tcl

# ==========================================================================
# Placement
# ==========================================================================

# The checks after placement report slack, so the stock metrics are skipped
export SKIP_REPORT_METRICS = 1

# The extraction change fills about 56% of the frozen core, so a target of
# 0.60 spread the cells evenly and doubled the wire length (run 16); 0.72
# lets tightly connected logic gather
export PLACE_DENSITY   = 0.72

# The placement optimizer after legalization ignores the ECO padding and
# fails the padding check, so legalization alone places the cells
export ENABLE_DPO = 0
export TCC_ECO_PADDING = 3
export TCC_PIN_PITCH   = 4

# Seven chains on clk and one on pclk, numbered in this order
export TCC_SCAN_CHAINS = clk 7 pclk 1
export TCC_SCAN_ENABLE = scan_en
export TCC_SCAN_IN     = scan_in
export TCC_SCAN_OUT    = scan_out
export TCC_SCAN_COLUMN = 30

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TCC_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(TCC_FLOW)/pins.tcl
export PRE_GLOBAL_PLACE_TCL          = $(TCC_FLOW)/eco_room.tcl
export PRE_DETAIL_PLACE_TCL          = $(TCC_FLOW)/eco_room.tcl
export POST_DETAIL_PLACE_TCL         = $(TCC_FLOW)/check_pdn.tcl

# ==========================================================================
# Clock tree and routing
# ==========================================================================

# Liberty's fanout limit of 8 binds the clock tree too. Trunk repeaters
# stand 200 um apart, since at 100 um they made the register tree twenty
# buffers deep. A leaf drives at most eight flops within 50 um, so it gets
# sg13g2_buf_4 in place of the trunk's sg13g2_buf_16, and the tree gets no
# dummy loads. CTS_ARGS replaces the stock flags, so all of them are given.
export CTS_CLUSTER_SIZE      = 8
export CTS_BUF_DISTANCE      = 200
export TCC_CLOCK_LEAF_BUFFER = sg13g2_buf_4
export CTS_ARGS              = -sink_clustering_enable -repair_clock_nets \
                               -distance_between_buffers $(CTS_BUF_DISTANCE) \
                               -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                               -sink_clustering_buffer $(TCC_CLOCK_LEAF_BUFFER) \
                               -dont_use_dummy_load

# The SRAMs leave the register tree and get an early branch of their own;
# timing repair runs once the constraints see the built tree
export TCC_SRAM_CLOCK_BUFFER  = sg13g2_buf_16
export TCC_SRAM_REPEATER_UM   = 500
export PRE_CTS_TCL            = $(TCC_FLOW)/cts_detach_srams.tcl
export POST_CTS_TCL           = $(TCC_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Repair inserts no sg13g2_buf_1: placement's buffers of that size drove
# 0.1 to 0.16 pF of wire at 0.6 to 1.0 ns a stage on the failing paths of
# run 41. The delay cells stay in use for hold repair. With them out of
# use as well, hold repair at global route stalled at -0.094 ns on scan
# inputs after 1,080 passes (run 44), and repair_design takes no delay
# cell while sg13g2_buf_2 is in use.
export DONT_USE_CELLS = sg13g2_buf_1

# Sign-off's slow corner has 12% more wire capacitance than the flow's
# estimates, and the flow repairs nothing after detailed routing, so repair
# keeps margins on slack, slew and capacitance
export SETUP_SLACK_MARGIN = 0.25
export HOLD_SLACK_MARGIN  = 0.10
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 20

# ==========================================================================
# Routing
# ==========================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(TCC_FLOW)/fastroute.tcl

# Timing is repaired on global route's parasitics before detailed routing.
# Without that repair the RTL of 1fbc606 went from -0.88 ns after the clock
# tree to -2.16 ns at global route and -4.40 ns after detailed routing (run
# 41), more than the route ECO can recover.
export SKIP_INCREMENTAL_REPAIR = 0

# Fill without decap cells, which break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
