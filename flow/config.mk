# Coruh-CPR on ASAP7, ORFS settings by stage
CPR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export CPR_FLOW = $(CPR_ROOT)/flow

export DESIGN_NAME = cpr
export DESIGN_NICKNAME = cpr
export PLATFORM = asap7

export VERILOG_FILES ?= $(addprefix $(CPR_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CPR_ROOT)/design.json))
export SDC_FILE = $(CPR_FLOW)/cpr_func.sdc
export CPR_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 943

# Fixed thread count, so that placement repeats
export NUM_CORES ?= 8

# Prediction buffer SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# LVT comes first, so flops and clock buffers are LVT: they sit on every path twice (launch and
# capture) and in the tree, where SLVT costs the most leakage. Logic may still take SLVT or RVT.
# RVT also supplies the ports' BUFx4_ASAP7_75t_R driving cell.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
# The SRAMs are macros, so every inferred memory becomes flops as soon as it is read, before the
# memory passes can merge its words into wide rows. The flops keep the RTL's element names.
export SYNTH_CANONICALIZE_TCL = $(CPR_FLOW)/synth_names.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(CPR_FLOW)/outline.tcl
# The die is the footprint given to chip integration and stays fixed: 269.244 x 159.300 um
# (42,891 um2, within the goal of 42,900), with the core CPR_CORE_MARGIN inside it on each side.
# CPR_UTILIZATION is the planned utilization of that core by the synthesized cells, each flop
# at its scan twin's size, and the SRAMs; flow/outline.tcl stops when synthesis lands more than
# a point away from it. The floorplan check and the own utilization check hold the placed and
# the routed design to 2 points below and 8 above it, and the core's aspect to CPR_ASPECT.
export CPR_DIE_WIDTH = 269.244
export CPR_DIE_HEIGHT = 159.300
export CPR_UTILIZATION = 54
export CPR_ASPECT = 1.7
export CPR_CORE_MARGIN = 1.08
export POST_FLOORPLAN_TCL = $(CPR_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(CPR_FLOW)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(CPR_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CPR_FLOW)/macros.tcl
export CPR_MACRO_CHANNEL = 14
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(CPR_FLOW)/taps.tcl
export PDN_TCL = $(CPR_FLOW)/pdn.tcl
# The flow clears its floorplan variables in later stages, and the grid is rebuilt before
# global routing, so the grid script reads the row halo under a name of the project's own.
export CPR_ROWS_HALO_X = $(MACRO_ROWS_HALO_X)

# Routing layers, signals up to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(CPR_FLOW)/scan_stitch.tcl
export CPR_SCAN_CHAINS = 8
export SKIP_REPORT_METRICS = 1

# Repair margins
# In r09 the routed slew reached 0.397 ns against the 0.32 ns limit, and routed setup came out
# 59 ps below the global-route figure, so repair aims inside both limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 25

# Clock tree
# Repair waits for POST_CTS_TCL, which reads the SDC again once the tree is built.
# The Makefile sets CORNERS = slow fast from this stage on.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CPR_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(CPR_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# After the leaf split below, flow/clock_trim.tcl removes the builder's delay buffers and its
# register root buffer, latest registers first, wherever the latest clock arrival does not rise
# and the skew on the flow's estimates stays within this bound in ps (or within the skew
# before, if larger).
export CPR_CLOCK_TRIM_SKEW = 65
export CPR_CLOCK_TRIM_DRIVER = BUFx24_ASAP7_75t_SL
# Then each clock gate whose registers lie within CPR_CLOCK_TRIM_GATED ps of the latest arrival
# has its tree rebuilt as one level of CPR_CLOCK_GATED_BUFFER leaves with at most
# CPR_CLOCK_GATED_LEAF sinks each, wherever that brings its registers earlier.
export CPR_CLOCK_TRIM_GATED = 10
export CPR_CLOCK_GATED_LEAF = 16
export CPR_CLOCK_GATED_BUFFER = BUFx12_ASAP7_75t_SL
# flow/clock_tree.tcl gives each SRAM clock pin (25 fF) a buffer of this kind.
export CPR_CLOCK_SRAM_BUFFER = BUFx24_ASAP7_75t_SL
# flow/clock_leaves.tcl splits each leaf net whose estimated clock slew at SS exceeds this
# many ps: run r26's u_fwd gate leaves read 45 to 50 ps here and 59.5 to 61.7 ps at TT after
# routing, against the 60 ps limit.
export CPR_CLOCK_LEAF_SLEW = 42
# and first moves each leaf buffer lying more than this many um from the centre of its registers
# to that centre: run r29's leaf of u_fwd.g_fifo[12] lay 24 to 27 um from its nine registers and
# read 89.4 ps of clock slew at TT once routed, against an estimate of 33.9 ps at SS.
export CPR_CLOCK_LEAF_OFFSET = 10
# then splits each leaf net with a register more than this many um from its buffer into two
# groups: run r30's latest registers lay 28 um from their leaf buffer and came 11.5 ps after its
# output once routed at SS, against 3.6 ps estimated, and its leaf of u_fwd.g_fifo[13], reaching
# 28.7 um, read 58.9 ps of clock slew at TT against the 60 ps limit.
export CPR_CLOCK_LEAF_REACH = 20
# The tree is SLVT, since it must reach the far corner from the south-west pin within the
# insertion budget; it is about 3 % of the cells. The clock gates sit on a tree of their own
# (the macro tree), clustered tightly so that its leaf wires stay short.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL \
  -macro_clustering_size 8 -macro_clustering_max_diameter 20

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(CPR_FLOW)/pre_global_route.tcl
export CPR_GRT_ADJUSTMENTS ?= M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15

# Final report
# The flow's own drop analysis would feed the grid at every top strap, and stops on the
# platform's M8 and M9, which have no resistance (PSM-0021). Sign-off judges the drop with the
# chip's feed points instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
