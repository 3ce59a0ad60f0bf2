export DESIGN_NAME = zumaia_mf
export PLATFORM = asap7
export PLATFORM_DIR = $(abspath build/platform/asap7_m7)

# macros
MACROS = fakeram7_64x256 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = RVT LVT SLVT

# synthesis
export VERILOG_FILES = $(sort $(wildcard rtl/*.v))
export SDC_FILE = constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = flow/synth_memories.tcl
# Registers with a common enable share a clock gate. Eight is the smallest group: an ICGx1
# costs about 1.3 flip-flops' clock-pin energy each cycle, which eight registers repay when
# idle a sixth of the time, and smaller groups would add branches to the tree for little.
export SYNTH_SCRIPT = flow/synth_gated.tcl
export CLOCK_GATING_TCL = flow/clock_gating.tcl
export CLOCK_GATE_MIN_REGISTERS = 8
# The kit's adder map builds ripple chains of half adders, which missed the clock by a third of
# a period in the event counters. Without it, yosys maps adders to its carry-lookahead form.
export ADDER_MAP_FILE =

# floorplan
# The outline is fixed at RTL freeze, at the size that run 11's netlist gave for 56% utilisation
# at an aspect of 1.6. The specification's Floorplan section keeps the derivation.
export DIE_AREA = 0 0 263.574 166.320
export CORE_AREA = 2.16 2.16 261.414 164.160
export CORE_UTILIZATION_TARGET = 0.56
export CORE_ASPECT = 1.6
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = flow/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export PRE_DETAIL_PLACE_TCL = flow/detail_place_setup.tcl
export POST_DETAIL_PLACE_TCL = flow/connect_supplies.tcl
export PLACE_DENSITY = 0.64
# a fanout limit for repair in placement, after the tree and after global routing
export PRE_RESIZE_TCL = flow/fanout.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_setup.tcl

# scan chains, stitched by location once the cells have their global places
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl

# clock tree
export PRE_CTS_TCL = flow/cts_setup.tcl
# CLOCK_TRUNK = 1 builds the main clock on an H-tree trunk of our own (flow/clock_trunk.tcl)
# in place of the builder's tree. Run 24 tried it at the tree stage only: 84 ps less port latency
# than the builder's tree, but its gates took the clock early and their enables missed setup.
export CLOCK_TRUNK ?= 0
# PORT_BALANCE = 1 runs the port register clock balance (flow/port_balance.tcl) at the tree
# stage, on the placement estimate. In trial p1 the record gate overshot there, so the step runs
# in the ECO instead, on the extracted wires (ECO_PORT_BALANCE in the Makefile).
export PORT_BALANCE ?= 0
export POST_CTS_TCL = flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC = $(abspath constraints/func.sdc)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# Leaf clusters of 30 sinks within 40 um: on the gated netlist they gave 976 clock buffers and
# 8,891 hold buffers at the tree stage, against 1,115 and 10,268 with 20 within 30, at the same
# clock-pin slew (84.9 ps at SS, run 24's trials E and B).
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 40
# CTS_DUMMY_LOAD = 0 builds the tree without the builder's dummy loads, the cells that it hangs
# on light leaf nets to balance them; each is clocked every cycle and drives nothing. On run 24's
# placement the tree had 393 of them; without them it had 1,043 cells in place of 1,437, its power
# at the tree stage fell from 6.04 to 5.63 mW, and the port registers' spread about their mean
# arrival at SS rose from 63.9 to 65.0 ps (trials g14 and g15 of run 25).
export CTS_DUMMY_LOAD ?= 0
ifeq ($(CTS_DUMMY_LOAD),0)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} -dont_use_dummy_load
endif

# repair margins, in ps. Run 10 met setup at SS by 8 ps with a margin of 5, but hold at FF by
# only 2.8 ps with a margin of 15: sign-off's extracted fast corner read about 12 ps of hold less
# than the flow's last repair, and the hold margin was 25 from then on. On run 24 the gap was
# about 1 ps (flow +9.0, sign-off +8.0), and of the endpoints that the repair before routing left
# at 25 ps or more, 504 of 25,451 ended under 25 after routing and 4 under 16. The last misses are
# now mended on the routed database (flow/eco_repair.tcl, ECO_HOLD_MARGIN in the Makefile), so the
# repair before routing needs a margin only for what routing changes: at 15 ps, hold repair at the
# tree stage handled 1,595 endpoints in place of 6,550 (trials g14 and g13 of run 25).
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
# Hold buffers may be the kit's delay cells (flow/hold_delay_cells.tcl).
export HOLD_DELAY_CELLS ?= 1

# design-rule repair margins, in percent. Run 10 left 46 pins over the 320 ps slew limit at SS
# (worst 349 ps), all within 10% of it: slew rises from the global route's estimate to the
# extracted wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# finishing; the SRAM views have no layout and stay black boxes in the GDS
export GDS_ALLOW_EMPTY = fakeram.*
