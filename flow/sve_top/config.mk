# sve_top flow settings

export DESIGN_NAME = sve_top
export PLATFORM = asap7
export PLATFORM_DIR = $(SVE_TECH)

# Sources
# SVE_SOURCES names the folder that holds designs/ and rtl/. Synthesis takes
# sve_port as a black box from the partition's abstract, so the partition's
# RTL and the memory wrappers that only it uses stay out.
SVE_SOURCES ?= .
PORT_SOURCES = rtl/port/% rtl/common/sve_ram_%
export VERILOG_FILES = $(addprefix $(SVE_SOURCES)/,$(filter-out $(PORT_SOURCES),$(shell python3 flow/design_files.py $(SVE_SOURCES)/designs/sve_top.json)))
export SDC_FILE = constraints/sve_top.sdc
export SVE_SDC = $(SDC_FILE)
export SYNTH_BLACKBOXES = sve_port

# Partitions, from the placed partition's abstract
FLOW_BUILD ?= build/flow
PORT_VIEWS = $(FLOW_BUILD)/sve_port/results/asap7/sve_port/base
export ADDITIONAL_LEFS = $(PORT_VIEWS)/sve_port.lef
export ADDITIONAL_LIBS = $(PORT_VIEWS)/sve_port_WC.lib
# The top's GDS holds the partitions' layouts; their SRAM models have none
export ADDITIONAL_GDS = $(PORT_VIEWS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PORT_VIEWS)/sve_port_WC.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PORT_VIEWS)/sve_port_BC.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 975
export POST_SYNTH_TCL = flow/scripts/scan_swap.tcl
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_keep.tcl

# Stage reports
# The stock metrics report times every path from each input, which took
# over ten minutes after global routing here; report_design.tcl reports
# each stage instead.
export SKIP_REPORT_METRICS = 1

# Floorplan
-include $(WORK_HOME)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
export PDN_TCL = flow/sve_top/pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# Placement
# Chain p runs from scan_in[p] through partition p and the top's core flops
# of its column to scan_out[p]; chain 8 holds the ring-domain flops.
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/top_fence.tcl
# The west column's fence is sized for its cells at the partition's
# utilization, with a quarter more for resizing. Cells that repair and the
# tree add stay outside it, in the strip and in front of partition 0.
export SVE_WEST_UTILIZATION = 0.53
export SVE_WEST_ROOM = 1.25
export SVE_WEST_STRIP = 2.0
export POST_GLOBAL_PLACE_TCL = flow/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/post_detail_place.tcl
export SVE_SCAN_CHAINS = 9

# Clock tree
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export SVE_GATE_GROUP = 24
export SVE_ENABLE_BUFFER = BUFx4f_ASAP7_75t_R
export SVE_ENABLE_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
export SVE_DETACH_MACROS = 0
# An own trunk along the north strip (flow/scripts/top_trunk.tcl): an H-tree
# of BUFx16f to a drop above each partition's clock pin, a copy along the
# south strip fed down the middle channel, taps below the drops for the top's
# registers and gates, and the tree builder below the taps alone. Few stages
# keep the insertion, and with it the derates' spread between launch and
# capture, small. Each tap is then delayed to the partitions' mean arrival,
# a partition's from its view's insertion delay at the slow corner
# (flow/scripts/trunk_balance.tcl).
export SVE_CLOCK_PORT = core_clk
export SVE_OTHER_CLOCK_PORTS = ring_clk
export SVE_TRUNK = 1
export SVE_CLOCK_WIRE_LAYER = M6
# The trunk's buffers are LVT, like the partition's clock buffers: a stage
# is about a fifth faster than in RVT for one point more of aging derate.
export SVE_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
# A segment of L um on M6 (r = 0.0120 kohm/um, c = 0.204 fF/um) adds about
# ln(9) r c L^2 / 2 = 0.0027 L^2 ps to its driver's transition at the far
# end. The transition of BUFx16f LVT at SS is about 7.7 ps plus 0.21 ps for
# each um of wire that it drives, fitted on trunks of 70, 90 and 110 um
# segments built on the placed top. The far end is held to 45 ps, three
# quarters of the 60 ps clock limit, to leave room for the routed wire. Then
# 7.7 + 0.21 L + 0.0027 L^2 = 45 gives 85 um. A node's buffer drives the
# first segment of both its branches, so there
# 7.7 + 0.42 L + 0.0027 L^2 = 45 gives 63 um.
export SVE_TRUNK_SEGMENT = 85
export SVE_TRUNK_NODE_SEGMENT = 63
export SVE_TRUNK_DROP_BUFFER = BUFx24_ASAP7_75t_L
export SVE_TRUNK_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export SVE_TRUNK_STAGE_PS = 60
export SVE_TRUNK_TOLERANCE_PS = 10
export SVE_TRUNK_VIEW = $(PORT_VIEWS)/sve_port_WC.lib
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list BUFx24_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
# Setup and hold are repaired after the balanced tree. The repair after
# global routing is skipped: at the top it took most of an hour, and the
# repair after detailed routing works on extracted wires.
export SVE_CTS_REPAIR_HOLD = 1
# A register farther than this from its leaf buffer moves to a nearer leaf
# of the same clock (flow/scripts/leaf_reach.tcl): the builder had left one
# 89 um from its leaf, at 96.3 ps of clock-pin slew at TT
export SVE_LEAF_REACH = 40
# Slew and capacitance are repaired with a margin, since the flow's wire
# estimate read about 10% low against sign-off's extraction at the
# partition's slew violators, with its RC already scaled
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# South inputs that the repair leaves short of hold get chains of BUFx2 at
# their registers, within their setup slack at SS, and those short of setup
# lose hold buffers or have them swapped to LVT, within their hold slack
# (flow/scripts/south_hold.tcl). A first stage is counted at 14 ps of hold at
# FF, 28 ps of hold at SS and 32 ps of setup at SS, and a swap at 3, 6 and
# 7 ps, each above what it gives. The setup margin is the larger, because
# the flow reads 5 to 10 ps more setup slack on these paths at SS than
# sign-off: its clock ports are undriven, and its reference register for
# the input delay is picked over both corners at once.
export SVE_SOUTH_HOLD = 1
export SVE_SOUTH_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export SVE_SOUTH_HOLD_FAST_BUFFER = BUFx2_ASAP7_75t_L
export SVE_SOUTH_HOLD_MARGIN = 10
export SVE_SOUTH_HOLD_SETUP_MARGIN = 15
export SVE_SOUTH_HOLD_STAGE_PS = 14 28 32
export SVE_SOUTH_HOLD_SWAP_PS = 3 6 7
export SKIP_INCREMENTAL_REPAIR = 1
# Slew and capacitance alone are repaired on the global routes
# (flow/scripts/post_global_route.tcl): the routed top had 76 pins over the
# 90 ps slew limit at SS, on long data nets whose repair buffers, placed on
# the placement estimate, were routed far apart
export POST_GLOBAL_ROUTE_TCL = flow/scripts/post_global_route.tcl
export SVE_GRT_REPAIR_ROUNDS = 1

# Repair after detailed routing
# Slew, setup and hold are repaired against the extracted routing, and only
# the changed nets are routed again (flow/scripts/post_route_eco.tcl).
export POST_DETAIL_ROUTE_TCL = flow/scripts/post_route_eco.tcl
export SVE_ECO_SETUP_MARGIN = 10
export SVE_ECO_SETUP_SWAPS = 1
# A cell slowed by one flavour for hold keeps at least this setup slack
export SVE_ECO_HOLD_SWAP_SETUP_MARGIN = 25

# Buffer and size ECO after the final stage, against sign-off's parasitics,
# its nets routed with every other wire held (flow/scripts/eco_route_stage.tcl,
# SVE_ECO_UNROUTE=held, make top-eco): margins on slew and capacitance, and
# on setup and hold slack. The tenth build left hold at FF short on the south
# registers' paths into the partitions (-29.7 ps, 0.63 ns of setup slack on
# the same paths), setup at SS short on the south inputs, whose hold buffers
# leave them 22 to 37 ps of hold slack at FF, and slew on seven rpt_data
# ports whose last buffers stand about 100 um from their pins (run record
# "sve_top, tenth build").
export SVE_ECO_SLEW_MARGIN = 10
export SVE_ECO_CAP_MARGIN = 10
export SVE_ECO_ROUTE_SETUP_MARGIN = 5
export SVE_ECO_HOLD_MARGIN = 5

# The south window ECO (flow/scripts/top_south_eco.tcl), which the ECO stage
# makes in place of the generic repairs above. The tree stage balances the
# south taps on the placement estimate of the trunk, which the routed trunk
# missed by up to 12 ps a stage: at sign-off the tenth build's south
# registers of port 0 were clocked 30.5 ps earlier than estimated and the
# partition pins of port 5 34.4 ps later. Each tap is delayed by BUFx2
# stages chosen on the routed database's own sign-off parasitics (auto: one
# stage a round while the tap's inputs miss setup at SS, its flavour by what
# they miss; an RVT stage moved them by 17 to 19 ps, an LVT one by 14 ps),
# so that a rebuilt top gets its own shifts. On the tenth build it chose
# R R, R L, R SL, R SL, R R, R R, R L and R R for taps 0 to 7 (run record
# "sve_top, south window ECO made by the flow"). Then hold buffers go at the
# south endpoints that miss hold by the margin, or by the wide margin where
# setup has 100 ps to spare (the ECO's own routing moved such paths by up to
# 3.3 ps), and two buffers on each output port over the slew limit.
export SVE_ECO_EDIT_TCL = flow/scripts/top_south_eco.tcl
export SVE_TAP_SHIFT = auto
export SVE_SOUTH_ECO_BUFFER = BUFx2_ASAP7_75t_R
export SVE_SOUTH_ECO_FAST_BUFFER = BUFx2_ASAP7_75t_SL
export SVE_SOUTH_ECO_HOLD_MARGIN = 3
export SVE_SOUTH_ECO_HOLD_MARGIN_WIDE = 8
export SVE_SOUTH_ECO_SETUP_MARGIN = 5
export SVE_PORT_ECO_BUFFER = BUFx6f_ASAP7_75t_L
