# Physical design flow

FLOW_BUILD := build/flow
SVE_TECH := $(FLOW_BUILD)/tech/asap7
FLOW_THREADS := 8

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after the
# design's settings, so the whole list goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Run ORFS on a level
# ORFS runs serially: its stages share files, and a parallel parent make would
# otherwise hand it job slots
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	FLOW_BUILD=$(FLOW_BUILD) SVE_TECH=$(SVE_TECH) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
reports = $(FLOW_BUILD)/$(1)/reports/asap7/$(1)/base

# Run a step only when its output is missing or older than its input
fresh = test $(1) -nt $(2) ||

# Report a stage once, and log it in STATUS.txt
report = $(call fresh,$(call reports,$(1))/$(2).summary,$(call results,$(1))/$(2).odb) { \
	$(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/report_design.tcl RUN_LOG_NAME_STEM=report_$(2) SVE_STAGE=$(2) && \
	python3 flow/status.py $(FLOW_BUILD) $(1):$(2) "$$(cat $(call reports,$(1))/$(2).summary)"; }

# Write a level's floorplan outline, pins and macro places from its synthesized netlist
generate = $(call fresh,$(FLOW_BUILD)/$(1)/floorplan/floorplan.mk,$(call results,$(1))/1_synth.odb) \
	$(call orfs,$(1)) run RUN_SCRIPT=flow/floorplan.py RUN_LOG_NAME_STEM=floorplan_generator SVE_LEVEL=$(2)

# Picture a stage, once for each database
picture = $(call fresh,$(FLOW_BUILD)/$(1)_$(2).png,$(call results,$(1))/$(2).odb) \
	openroad -python -exit flow/scripts/save_picture.py $(call results,$(1))/$(2).odb $(FLOW_BUILD)/$(1)_$(2).png

.PHONY: tech port-synth port-floorplan port-place port-cts port-route port-final port-eco-signoff port-eco-hold port-views port-views-placed port-check port-check-fails
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco top-bumps top-check top-check-fails

# Technology
tech: $(SVE_TECH)/derate.tcl

$(SVE_TECH)/derate.tcl: flow/tech/make_platform.py
	python3 flow/tech/make_platform.py $(FLOW_BUILD)/tech
	python3 flow/status.py $(FLOW_BUILD) tech "platform copy in $(SVE_TECH)"

# Partition
port-synth: tech
	$(call orfs,sve_port) synth
	$(call report,sve_port,1_synth)

port-floorplan: port-synth
	$(call generate,sve_port,port)
	$(call orfs,sve_port) floorplan
	$(call picture,sve_port,2_floorplan)

port-place: port-floorplan
	$(call orfs,sve_port) place
	$(call report,sve_port,3_place)
	$(call picture,sve_port,3_place)

port-cts: port-place
	$(call orfs,sve_port) cts
	$(call report,sve_port,4_cts)

# Global routing, then repair rounds on its routes as a stage of their own
# (flow/scripts/grt_repair_stage.tcl, which writes the global-route result
# back; skipped while the partition's SVE_GRT_STAGE_ROUNDS is 0), then
# detailed routing
port-route: port-cts
	$(call fresh,$(call results,sve_port)/5_1_grt.odb,$(call results,sve_port)/4_cts.odb) { \
	$(call orfs,sve_port) do-5_1_grt && \
	{ test "$$(sed -n 's/^export SVE_GRT_STAGE_ROUNDS *= *//p' flow/sve_port/config.mk)" = 0 || \
	$(call orfs,sve_port) run RUN_SCRIPT=flow/scripts/grt_repair_stage.tcl RUN_LOG_NAME_STEM=5_1_grt_repair; }; }
	$(call orfs,sve_port) route
	$(call report,sve_port,5_route)

port-final: port-route
	$(call orfs,sve_port) finish
	$(call picture,sve_port,6_final)

# ECOs on the routed, filled partition against sign-off's own parasitics,
# which sign-off extracts from the same database each time:
# - with PORT_ECO_ROUTE=1, buffers and sizes for slew, setup and hold, clock
#   buffers moved off shared rails, and the nets routed again
#   (flow/scripts/eco_route_stage.tcl, pinned at ECO_THREADS, since detailed
#   routing repeats exactly only at one thread count). Off by default: on the
#   sixth build its detailed routing had not converged after seven passes
#   (9,689 violations against 257 for the build's own routing at that pass;
#   run record "sve_port, buffer ECO after routing");
# - flavour swaps once more (flow/scripts/eco_signoff_stage.tcl).
# Each is followed by the final report, netlist, parasitics and GDS
# (do-6_report do-gds). Done once for each routed database.
PORT_ECO_OUT ?= build/eco/sve_port
PORT_ECO_DONE = $(call results,sve_port)/eco_signoff.done
PORT_ECO_ROUTE ?= 0
ECO_THREADS := 6

port_eco_route = signoff run signoff/sve_port.toml --only parasitics -j 3 --out $(PORT_ECO_OUT)/route && \
	$(call orfs,sve_port) run RUN_SCRIPT=flow/scripts/eco_route_stage.tcl RUN_LOG_NAME_STEM=eco_route \
		NUM_CORES=$(ECO_THREADS) SVE_ECO_SPEF_DIR=$(PORT_ECO_OUT)/route/parasitics && \
	$(call orfs,sve_port) do-6_report do-gds &&

# - with PORT_ECO_HOLD=1, after the swaps, hold buffers alone against
#   sign-off's parasitics of the swapped database
#   (flow/scripts/port_hold_eco.tcl, through eco_route_stage.tcl), their
#   nets routed again with every other wire kept (SVE_ECO_UNROUTE=changed),
#   then the final files again. Routed with every other wire held instead,
#   the same edit's 127 nets on the build from the mended RTL were still
#   at 365 violations after 11 passes of about nine minutes each (run record
#   "sve_port, the outline fixed at RTL freeze").
PORT_ECO_HOLD ?= 0

port_eco_hold = signoff run signoff/sve_port.toml --only parasitics -j 3 --out $(PORT_ECO_OUT)/hold && \
	$(call orfs,sve_port) run RUN_SCRIPT=flow/scripts/eco_route_stage.tcl RUN_LOG_NAME_STEM=eco_hold \
		NUM_CORES=$(ECO_THREADS) SVE_ECO_SPEF_DIR=$(PORT_ECO_OUT)/hold/parasitics SVE_ECO_UNROUTE=changed \
		SVE_ECO_EDIT_TCL=flow/scripts/port_hold_eco.tcl && \
	$(call orfs,sve_port) do-6_report do-gds

port-eco-signoff: port-final
	$(call fresh,$(PORT_ECO_DONE),$(call results,sve_port)/5_route.odb) { \
	$(if $(filter 1,$(PORT_ECO_ROUTE)),$(port_eco_route)) \
	signoff run signoff/sve_port.toml --only parasitics -j 3 --out $(PORT_ECO_OUT)/swap && \
	$(call orfs,sve_port) run RUN_SCRIPT=flow/scripts/eco_signoff_stage.tcl RUN_LOG_NAME_STEM=eco_signoff \
		SVE_ECO_SPEF_DIR=$(PORT_ECO_OUT)/swap/parasitics && \
	$(call orfs,sve_port) do-6_report do-gds && \
	{ $(call picture,sve_port,6_final); } && \
	touch $(PORT_ECO_DONE); }

PORT_ECO_HOLD_DONE = $(call results,sve_port)/eco_hold.done

port-eco-hold: port-eco-signoff
	$(call fresh,$(PORT_ECO_HOLD_DONE),$(call results,sve_port)/5_route.odb) { \
	$(port_eco_hold) && \
	{ $(call picture,sve_port,6_final); } && \
	touch $(PORT_ECO_HOLD_DONE); }

# Write the timing views one corner a session, or the fast view takes the
# slow corner's clock-to-output
views = $(call orfs,$(1)) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(2) CORNERS=$(2)

port-views: $(if $(filter 1,$(PORT_ECO_HOLD)),port-eco-hold,port-eco-signoff)
	$(call fresh,$(call results,sve_port)/sve_port_TC.lib,$(call results,sve_port)/6_final.odb) { \
	$(call views,sve_port,WC) && $(call views,sve_port,BC) && $(call views,sve_port,TC); }

# Views of the placed partition, with ideal clocks, so that CI can take the
# top through synthesis without routing the partition
port-views-placed: port-place
	$(call fresh,$(call results,sve_port)/sve_port_TC.lib,$(call results,sve_port)/3_place.odb) { \
	$(call orfs,sve_port) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=WC && \
	$(call orfs,sve_port) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=BC && \
	$(call orfs,sve_port) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=TC; }

# The top is built on the routed partition's views unless told otherwise
TOP_VIEWS ?= port-views

port_check = openroad -python -exit scripts/check_floorplan.py --level port --settings flow/sve_port/config.mk \
	--floorplan $(call results,sve_port)/2_floorplan.odb

port-check: port-place
	$(port_check) --placed $(call results,sve_port)/3_place.odb

# Plant a west macro turned to face the wall, and expect the check to fail
port-check-fails: port-place
	mkdir -p $(FLOW_BUILD)/check_fault
	openroad -python -exit flow/scripts/plant_fault.py $(call results,sve_port)/3_place.odb $(FLOW_BUILD)/check_fault/3_place.odb
	! $(port_check) --placed $(FLOW_BUILD)/check_fault/3_place.odb > $(FLOW_BUILD)/check_fault/check.log 2>&1
	grep -q "MISS.*has its pins facing inward" $(FLOW_BUILD)/check_fault/check.log
	@echo "port-check-fails: the check failed on the planted fault, as it must"

# Top
top-synth: tech $(TOP_VIEWS)
	$(call orfs,sve_top) synth
	$(call report,sve_top,1_synth)

top-floorplan: top-synth
	$(call generate,sve_top,top)
	$(call orfs,sve_top) floorplan
	$(call picture,sve_top,2_floorplan)

top-place: top-floorplan
	$(call orfs,sve_top) place
	$(call report,sve_top,3_place)
	$(call picture,sve_top,3_place)

top-cts: top-place
	$(call orfs,sve_top) cts
	$(call report,sve_top,4_cts)

top-route: top-cts
	$(call orfs,sve_top) route
	$(call report,sve_top,5_route)

top-final: top-route
	$(call orfs,sve_top) finish
	$(call picture,sve_top,6_final)

# Buffer and size ECO on the routed, filled top against sign-off's own
# parasitics of the same database, the changed nets routed with every other
# wire held (flow/scripts/eco_route_stage.tcl with SVE_ECO_UNROUTE=held),
# then the final report, netlist, parasitics and GDS. The edit is the south
# window ECO (SVE_ECO_EDIT_TCL in the top's settings: the south taps delayed
# by stages read off the measured window, hold buffers, port buffers).
# The held router checks no corner spacing against the held wires, and the
# tenth top's ECOs left 3 to 6 such markers at sign-off's routing check: the
# check runs on the result, and while it fails, the nets of its markers are
# released and the held routing runs again (flow/scripts/eco_marker_seeds.py,
# eco_held_stage.tcl), up to TOP_ECO_MARKER_ROUNDS times; the stage fails if
# markers are left. On the top built on the partition with the enables
# launched early, the rounds took 32 markers to 1, 1 and 0 (run record
# "sve_port and sve_top, the enables launched early and the hold ECO").
# Then, on sign-off's parasitics of that database, the
# south hold buffers' flavours once more (flow/scripts/top_south_swaps.tcl,
# no routing) and the final files again. Done once for each routed database.
# TOP_ECO=1 (the default) runs it ahead of the bumps.
TOP_ECO ?= 1
TOP_ECO_OUT ?= build/eco/sve_top
TOP_ECO_DONE = $(call results,sve_top)/eco_route.done
TOP_ECO_MARKER_ROUNDS := 3

top_eco_markers = round=0; \
	while ! signoff run signoff/sve_top.toml --only routing -j 3 --out $(TOP_ECO_OUT)/routing$$round; do \
	  [ $$round -lt $(TOP_ECO_MARKER_ROUNDS) ] || { echo "top-eco: FAIL routing markers left after $$round rounds" >&2; exit 1; }; \
	  python3 flow/scripts/eco_marker_seeds.py $(TOP_ECO_OUT)/routing$$round/routing/violations.txt \
	    $(call reports,sve_top)/eco_held_released.txt $(TOP_ECO_OUT)/markers$$round.txt || exit 1; \
	  $(call orfs,sve_top) run RUN_SCRIPT=flow/scripts/eco_held_stage.tcl RUN_LOG_NAME_STEM=eco_held_markers$$round \
	    NUM_CORES=$(ECO_THREADS) SVE_ECO_RELEASE_SEED=$(TOP_ECO_OUT)/markers$$round.txt || exit 1; \
	  $(call orfs,sve_top) do-6_report do-gds || exit 1; \
	  round=$$((round + 1)); \
	done

top-eco: top-final
	$(call fresh,$(TOP_ECO_DONE),$(call results,sve_top)/5_route.odb) { \
	signoff run signoff/sve_top.toml --only parasitics -j 3 --out $(TOP_ECO_OUT)/route && \
	$(call orfs,sve_top) run RUN_SCRIPT=flow/scripts/eco_route_stage.tcl RUN_LOG_NAME_STEM=eco_route \
		NUM_CORES=$(ECO_THREADS) SVE_ECO_SPEF_DIR=$(TOP_ECO_OUT)/route/parasitics SVE_ECO_UNROUTE=held && \
	$(call orfs,sve_top) do-6_report do-gds && \
	( $(top_eco_markers) ) && \
	signoff run signoff/sve_top.toml --only parasitics -j 3 --out $(TOP_ECO_OUT)/swap && \
	$(call orfs,sve_top) run RUN_SCRIPT=flow/scripts/top_south_swaps.tcl RUN_LOG_NAME_STEM=south_swaps \
		SVE_ECO_SPEF_DIR=$(TOP_ECO_OUT)/swap/parasitics && \
	$(call orfs,sve_top) do-6_report do-gds && \
	{ $(call picture,sve_top,6_final); } && \
	touch $(TOP_ECO_DONE); }

# Write the supply bumps' feed points for sign-off from the routed top
top-bumps: $(if $(filter 1,$(TOP_ECO)),top-eco,top-final)
	openroad -python -exit flow/scripts/bump_sources.py $(call results,sve_top)/6_final.odb signoff/sve_top.bumps.toml

top_check = openroad -python -exit scripts/check_floorplan.py --level top --settings flow/sve_top/config.mk

top-check: top-place
	$(top_check) --placed $(call results,sve_top)/3_place.odb

# Plant scan_in[0] on the east edge, and expect the check to fail
top-check-fails: top-place
	mkdir -p $(FLOW_BUILD)/check_fault
	openroad -python -exit flow/scripts/plant_pin_fault.py $(call results,sve_top)/3_place.odb $(FLOW_BUILD)/check_fault/top_3_place.odb
	! $(top_check) --placed $(FLOW_BUILD)/check_fault/top_3_place.odb > $(FLOW_BUILD)/check_fault/top_check.log 2>&1
	grep -q "MISS.*pins on their edges.*scan_in\[0\] on east" $(FLOW_BUILD)/check_fault/top_check.log
	@echo "top-check-fails: the check failed on the planted fault, as it must"
