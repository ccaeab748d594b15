# DESIGN

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = deflicker
export DESIGN_NICKNAME = deflicker

THREADS ?= 8
export NUM_CORES = $(THREADS)

export SDC_FILE = constraints/deflicker.sdc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

# Synthesis and every single-corner step use the slow corner, where the clock is specified.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Wire estimates of every stage before extraction
export LAYER_PARASITICS_FILE = flow/rc.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# SYNTHESIS

export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 8333

# ABC's area script maps for delay and gives faster logic on this kit than the speed script.
export ABC_AREA = 1

# SCAN

# The layout starts from the scan-inserted netlist, which revision 2 keeps frozen.
export SCAN_NETLIST ?= $(WORK_HOME)/$(DESIGN_NAME)_scan.v
export SCAN_CHAINS = 8
export SCAN_UNITS = u_stats u_solver u_outlier u_smoother u_params u_correct u_control
ifneq ($(FLOW_VARIANT),synth)
export SYNTH_NETLIST_FILES = $(SCAN_NETLIST)
endif

# FLOORPLAN

# Utilization is cells and macros over the core of the routed design. The cell area of the scan
# netlist grows by about a quarter through repair, the clock tree and hold cells.
export FLOORPLAN_UTILIZATION ?= 50
export FLOORPLAN_ASPECT_RATIO ?= 2
export FLOORPLAN_CELL_GROWTH ?= 1.25
# Outline fixed at RTL freeze: 800,922 um2 of cells in the routed design (route-5) with 1% for
# later repair, and 1,302,162 um2 of SRAMs, over 49.5%.
export FLOORPLAN_CORE_WIDTH ?= 2916.48
export FLOORPLAN_CORE_HEIGHT ?= 1459.08
export FLOORPLAN_NORTH_CUT ?= 0
# Width of the two statistics channels, each of which holds a word's write data and both of its
# read multiplexers (the bank channels stay at 80 um).
export FLOORPLAN_STATS_CHANNEL ?= 80
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl

# The pin script runs as the track hook, right after the core is made, and lays the tracks first.
export MAKE_TRACKS = flow/pins.tcl
export PDN_TCL = flow/pdn.tcl

# Synthesis adds about one buffer for every four cells. The floorplan removes them and repair
# adds back what timing needs.
export REMOVE_ABC_BUFFERS = 1

# PLACEMENT

# The registers at the SRAM pins are placed in their channels before global placement.
export PRE_GLOBAL_PLACE_TCL = flow/sram_channels.tcl
export POST_GLOBAL_PLACE_TCL = flow/sram_release.tcl
export POST_RESIZE_TCL = flow/connect.tcl

# Repair keeps 10% from the slew and capacitance limits, which routing's detours take up.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# CLOCK TREE

# The project's clock structure (flow/clock_tree.tcl) sets the heads and the trunk and hands the
# tree builder only the distribution and the leaf trees; the post-tree hook balances the heads.
# The kit's fanout limit of 8 binds the clock tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.03
export DEFLICKER_SDC = constraints/deflicker.sdc
export DEFLICKER_BALANCE = flow/clock_balance.tcl
export PRE_CTS_TCL = flow/clock_tree.tcl
export POST_CTS_TCL = flow/cts.tcl

# ROUTING

# A global route that ends congested stops the run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = flow/post_grt.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
