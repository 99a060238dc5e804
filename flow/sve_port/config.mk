# sve_port flow settings

export DESIGN_NAME = sve_port
export PLATFORM = asap7
export PLATFORM_DIR = $(SVE_TECH)

# Sources
# SVE_SOURCES names the folder that holds designs/ and rtl/, so that a run
# can build from a frozen copy of the sources.
SVE_SOURCES ?= .
export VERILOG_FILES = $(addprefix $(SVE_SOURCES)/,$(shell python3 flow/design_files.py $(SVE_SOURCES)/designs/sve_port.json))
export SDC_FILE = constraints/sve_port.sdc
export SVE_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners
# Synthesis maps at the slow corner. Later stages time the slow and the fast
# corner together, each with the macros' typical view.
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical view serves the top's sign-off, which also times at TT
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# RVT comes first, so flops, ties and clock buffers are RVT. The stock adder
# map (FAx1, HAxp5) and Yosys's own ABC pass make slow arithmetic on ASAP7.
# Kept modules are mapped one at a time, which closed the stage B refill
# that flat synthesis left as a ripple carry.
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 975

# The service context is a register file of flops by design, about 130 bits
# a service for up to 128 services.
export SYNTH_MEMORY_MAX_BITS = 20480
export POST_SYNTH_TCL = flow/scripts/scan_swap.tcl

# Stage reports
# The stock metrics report times every path from each input, which took
# over ten minutes after global routing here; report_design.tcl reports
# each stage instead.
export SKIP_REPORT_METRICS = 1

# Floorplan
-include $(WORK_HOME)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(WORK_HOME)/floorplan/macros.tcl
export PDN_TCL = flow/sve_port/pdn.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5

# Placement
# A lower target (0.55, just above the placed utilization of 51.2%) spread
# the context array to the macro columns and took the slew and capacitance
# violations on the global routes from 181 to 55, but setup at SS on them
# from -181.1 to -313.7 ps (TNS -7.2 to -141 ns): the decode and the clone
# enables ran longer (run record "sve_port, seventh build: placement density
# and repairs on the global routes"). The target stays at 0.62.
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/post_detail_place.tcl
export SVE_SCAN_CHAINS = 4

# Clock tree
# Timing repair waits for the post-tree hook, which first puts the macros
# back on the register tree and chains the scan flops leaf by leaf.
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
# Each macro's two clock pins load 50 fF: a BUFx12 drove them at 64 ps of
# slew at SS, a BUFx24 takes them under the clock-path limit of 60 ps
export SVE_MACRO_CLOCK_BUFFER = BUFx24_ASAP7_75t_L
export SVE_CLOCK_PORT = core_clk
export SVE_ENABLE_BUFFER = BUFx4f_ASAP7_75t_R
export SVE_ENABLE_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
export SVE_DETACH_MACROS = 1

# One BUFx24 at the clock pin roots the tree (flow/scripts/port_root.tcl),
# and its net to the tree is repeated every 60 um
export SVE_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export SVE_ROOT_WIRE = 60

# Clock buffers that share a rail stand a strap pitch apart
# (flow/scripts/spread_clock_buffers.tcl)
export SVE_CLOCK_BUFFER_PITCH = 5.4

# Each gate or clone drives its registers with no buffer below it, so its
# clock arrives one gate delay, about 45 ps at SS, ahead of its registers'
# (it was 230 ps behind a two-level subtree). ICGx8DC drives 30 fF at 48 ps
# of slew at SS in LVT (58 ps in RVT): a group is held to 16 registers
# within 30 um, and a group wider than 40 um of half-perimeter is split
# again, since the router puts these nets on the signal layers
# (flow/scripts/split_gates.tcl).
export SVE_GATE_MASTER = ICGx8DC_ASAP7_75t_L
export SVE_GATE_GROUP = 16
export SVE_GATE_SPAN = 30
export SVE_GATE_HALF_PERIMETER = 40
# At 30 um the tree stage made 629 more clones, and the first global route
# overflowed by 163 (run record "sve_port, the outline fixed at RTL freeze").

# The pipe's context write address and enable registers and its read
# address registers are clocked from the leaves of the gates' tree
# (flow/scripts/early_launch.tcl): the gates' enables, decoded from them
# across the context array, had about 135 ps less of the cycle and missed
# setup at sign-off by up to 18.9 ps without it; with it, setup was met at
# +7.0 ps (run record "sve_port, the outline fixed at RTL freeze")
export SVE_EARLY_LAUNCH = u_pipe/ctx_wr_service* u_pipe/ctx_wr_metered* u_pipe/d_sweep* \
  u_pipe/ctx_a_service* u_pipe/ctx_b_service*

# Build the tree without non-default rules
# With the tree's double-spacing rules, global routing after pin access did
# not converge (demand up to 800 tracks where 21 were free) and dropped the
# rules net by net. Without them it routed with no overflow, every clock net
# on M5 and M6.
#
# Clock buffers are LVT
# The top's south inputs are timed across the whole insertion delay of the
# top's trunk and the partition's tree, and the derates' spread on it
# closed their window at about 0.9 ns. LVT buffers take about a fifth off
# each stage for one point more of aging derate than RVT.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list BUFx24_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SVE_CTS_REPAIR_HOLD = 1

# Repair slew and capacitance with a margin
# With the wire RC scaled to sign-off's extraction, the estimate after global
# routing still read slew about 10% low at the median of sign-off's
# violators (scripts/rc_compare.py on the fourth routed partition).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Repair the repaired routes once more (flow/scripts/post_global_route.tcl)
# On the fifth build's tree, one round took the violations by the global
# route estimate from 198 to 89, and a second one back up to 108.
export POST_GLOBAL_ROUTE_TCL = flow/scripts/post_global_route.tcl
export SVE_GRT_REPAIR_ROUNDS = 1

# The stage's repairs are followed by full global routes, not incremental
# ones: after the timing repair the incremental routing ran over three hours
# on one thread, where routing every net takes about five minutes (run
# record "sve_port, rebuilt on the mended RTL")
export SKIP_INCREMENTAL_REPAIR = 1
export SVE_GRT_FULL_REPAIR = 1
# The repair stage on the routes (flow/scripts/grt_repair_stage.tcl, make
# port-route) runs SVE_GRT_STAGE_ROUNDS rounds of slew, setup and hold
# repair, none when 0. It is off: on the sixth build's routes it doubled the
# slew misses at sign-off (350 against 184), its second round's incremental
# routing ran over 16 minutes without ending, and on the build with the layer
# adjustments below the first round's wrote nothing for 36 minutes (run
# records "sve_port, sixth build routed again from its global routes" and
# "sve_port, global routes moved up: the layer adjustments").
export SVE_GRT_STAGE_ROUNDS = 0

# Global routes of the long nets start on M4 to M6 (flow/scripts/grt_layers.tcl)
# The sixth build's slew misses were nets that detailed routing detoured to
# three to six times their span in the context array; its global routing had
# put 58% of M3's tracks and 21% of M6's to use. With these adjustments
# detailed routing began at 35,358 violations (45,282) and ended in 10 passes
# (17), and the flow's extraction after the swaps read setup -2.4 ps and 152
# slew pins against -34.2 ps and 184. M2 0.55 and M3 0.45 overflowed
# (run record "sve_port, global routes moved up: the layer adjustments").
# M4 and M5 take 0.10 and 0.05, not 0.25 and 0.15. The full global route
# after the slew repair's 1,717 buffers ended with 179 overflow (M6 145, M5
# 25, M4 8, M2 1) after 30 extra iterations, and still with 172 when M5 and
# M6 took 0.10 and 0.05: M6's straps already take 12.3% of its tracks, more
# than either adjustment, so M6 gained none. From the same repaired
# database, M4 at 0.15 routed with 0 overflow after 17 extra iterations, M4
# at 0.10 with M5 at 0.05 after 12 (run record "sve_port, rebuilt on the
# mended RTL"); the second leaves more room for the timing repair's buffers.
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/grt_layers.tcl
export SVE_GRT_LAYER_ADJUST = M2 0.45 M3 0.35 M4 0.10 M5 0.05 M6 0.1

# Repair after detailed routing
# Slew, setup and hold are repaired against the extracted routing, and only
# the changed nets are routed again (flow/scripts/post_route_eco.tcl).
export POST_DETAIL_ROUTE_TCL = flow/scripts/post_route_eco.tcl
export SVE_ECO_SETUP_MARGIN = 10
export SVE_ECO_SETUP_SWAPS = 1

# Buffer and size ECO after the final stage, against sign-off's parasitics
# (flow/scripts/eco_route_stage.tcl, run with PORT_ECO_ROUTE=1): margins on
# slew and capacitance, and on setup and hold slack
export SVE_ECO_SLEW_MARGIN = 10
export SVE_ECO_CAP_MARGIN = 10
export SVE_ECO_ROUTE_SETUP_MARGIN = 5
export SVE_ECO_HOLD_MARGIN = 5
# A cell slowed by one flavour for hold keeps at least this setup slack
export SVE_ECO_HOLD_SWAP_SETUP_MARGIN = 25
