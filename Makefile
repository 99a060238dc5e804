# Nabeul-SVE build

SHELL := /bin/bash
.DEFAULT_GOAL := help

export TMPDIR := /tmp

include flow/flow.mk
include flow/handoff.mk

CI_OUT := build/ci
SIGNOFF_THREADS := 3

.PHONY: help ci signoff model-test cases function-port function-top early-port early-top flow-ci port-gate port-gate-fails
.PHONY: scan-shift-port scan-shift-top scan-shift-port-fails scan-shift-top-fails four-state four-state-fails
.PHONY: mutant-proofs mutant-proofs-fails
.PHONY: handoff handoff-views
.PHONY: layout-checks flat-timing clock-slew clock-trunks timing-figures design-figures
.PHONY: flat-timing-fails clock-slew-fails clock-trunks-fails timing-figures-fails design-figures-fails

help:
	@echo "make ci             the checks that run on every landing"
	@echo "make signoff        both levels to GDS, the sign-off command and the project's layout checks"
	@echo "make model-test     the reference model's unit tests and the case files"
	@echo "make cases          write tests/cases again from model/gen_cases.py"
	@echo "make function-port  signoff's lock, design, bench, coverage and mutants at sve_port"
	@echo "make function-top   the same at sve_top"
	@echo "make port-place     sve_port from RTL through detailed placement"
	@echo "make top-place      sve_top through detailed placement"
	@echo "make early-port     signoff --early on the placed sve_port"
	@echo "make early-top      signoff --early on the synthesized sve_top"
	@echo "make port-gate      macro legality and supply connection of the placed sve_port"
	@echo "make scan-shift-port  shift a sequence through the four chains of sve_port"
	@echo "make scan-shift-top   the same through the nine chains of sve_top"
	@echo "make four-state     no unknown control output after the minimum resets (Icarus)"
	@echo "make mutant-proofs  the proofs that the surviving mutants of the update stage and the ring station are equivalent"
	@echo "make layout-checks  flat timing, clock slew, clock trunks and design figures of the final layout"
	@echo "make handoff        GDS, LEF, Liberty, netlists, SPEF, SDC and trunk reports of both levels for chip integration"
	@echo "make handoff-views  copy the hand-off's LEF, Liberty, SDC and trunk reports into views/ for committing"

# Reference model
model-test:
	python3 -m pytest -q -p no:cacheprovider model
	python3 model/gen_cases.py --check

cases:
	python3 model/gen_cases.py

# Function at each level
function-port:
	signoff run signoff/sve_port.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(CI_OUT)/port-function

function-top:
	signoff run signoff/sve_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(CI_OUT)/top-function

# Constraints and taps before routing
early-port: port-place
	signoff run signoff/sve_port.toml --early $(call results,sve_port)/3_place.odb -j $(SIGNOFF_THREADS) --out $(CI_OUT)/port-early

early-top: top-synth
	signoff run signoff/sve_top.toml --early $(call results,sve_top)/1_2_yosys.v -j $(SIGNOFF_THREADS) --out $(CI_OUT)/top-early

# Macro legality and supply connection of the placed partition
port-gate: port-place
	openroad -python -exit scripts/check_placed.py $(call results,sve_port)/3_place.odb

# Plant a supply pin off its net and a macro off the core, and expect the gate to fail
port-gate-fails: port-place
	mkdir -p $(FLOW_BUILD)/gate_fault
	openroad -python -exit flow/scripts/plant_supply_fault.py $(call results,sve_port)/3_place.odb $(FLOW_BUILD)/gate_fault/3_place.odb
	! openroad -python -exit scripts/check_placed.py $(FLOW_BUILD)/gate_fault/3_place.odb > $(FLOW_BUILD)/gate_fault/check.log 2>&1
	grep -q "MISS.*supply pins off" $(FLOW_BUILD)/gate_fault/check.log
	grep -q "MISS.*outside the core" $(FLOW_BUILD)/gate_fault/check.log
	@echo "port-gate-fails: the gate failed on the planted faults, as it must"

# Scan shift through every chain of a stitched level
# Either database may be given on the command line, for example a placed one.
SCAN_OUT := build/scan
SCAN_PORT_DB ?= $(call results,sve_port)/6_final.odb
SCAN_TOP_DB ?= $(call results,sve_top)/6_final.odb

scan-shift-port:
	python3 scripts/scan_shift.py --out $(SCAN_OUT)/port $(SCAN_PORT_DB)

scan-shift-top:
	python3 scripts/scan_shift.py --out $(SCAN_OUT)/top $(SCAN_TOP_DB) $(SCAN_PORT_DB)

# Cut one link of a chain, and expect the shift to fail
scan-shift-port-fails:
	mkdir -p $(SCAN_OUT)/port_fault
	openroad -python -exit scripts/plant_scan_fault.py $(SCAN_PORT_DB) $(SCAN_OUT)/port_fault/cut.odb
	! python3 scripts/scan_shift.py --out $(SCAN_OUT)/port_fault $(SCAN_OUT)/port_fault/cut.odb \
		> $(SCAN_OUT)/port_fault/check.log 2>&1
	grep "scan_shift: FAIL sve_port: chain .* never repeated" $(SCAN_OUT)/port_fault/check.log
	@echo "scan-shift-port-fails: the shift failed on the cut link, as it must"

scan-shift-top-fails:
	mkdir -p $(SCAN_OUT)/top_fault
	openroad -python -exit scripts/plant_scan_fault.py $(SCAN_TOP_DB) $(SCAN_OUT)/top_fault/cut.odb
	! python3 scripts/scan_shift.py --out $(SCAN_OUT)/top_fault $(SCAN_OUT)/top_fault/cut.odb $(SCAN_PORT_DB) \
		> $(SCAN_OUT)/top_fault/check.log 2>&1
	grep "scan_shift: FAIL sve_top: chain .* never repeated" $(SCAN_OUT)/top_fault/check.log
	@echo "scan-shift-top-fails: the shift failed on the cut link, as it must"

# Four-state simulation of the resets
FOUR_STATE_OUT := build/four_state

four-state:
	python3 scripts/four_state.py --out $(FOUR_STATE_OUT)/design

# Leave the skid buffer's count without its reset in a copy of the RTL, and expect the check to fail
four-state-fails:
	rm -rf $(FOUR_STATE_OUT)/fault
	mkdir -p $(FOUR_STATE_OUT)/fault
	cp -r rtl designs $(FOUR_STATE_OUT)/fault/
	sed -i 's/count <= 2.d0;/count <= count;/' $(FOUR_STATE_OUT)/fault/rtl/top/sve_report_output.sv
	! cmp -s rtl/top/sve_report_output.sv $(FOUR_STATE_OUT)/fault/rtl/top/sve_report_output.sv
	! python3 scripts/four_state.py --out $(FOUR_STATE_OUT)/fault/run --sources $(FOUR_STATE_OUT)/fault \
		> $(FOUR_STATE_OUT)/fault/check.log 2>&1
	grep "four_state: FAIL .*rpt_valid is x" $(FOUR_STATE_OUT)/fault/check.log
	@echo "four-state-fails: the check failed on the unreset count, as it must"

# Mutants that no test can catch
# Sign-off drew in_order stuck at 0 in the update stage, and its own proof
# gave up. An in-order frame then takes the loss branch with a distance of 0,
# which writes the same words, so the mutant is proved equivalent here.
PROOF_OUT := build/proofs
in_order_mutant = sed -e "s/^module sve_port_update (/module update_mutant (/" \
	-e "s/assign in_order = sequence_no == expected;/assign in_order = $(1);/" rtl/port/sve_port_update.sv

# Sign-off also drew ack_sync stuck at 0 in the ring station's wait for ack
# to fall, and its own proof takes the station alone with ack free. Behind
# it, ack falls within four core cycles of req, while the next request comes
# eight ring cycles or more after req falls. The proof holds for any resets,
# ring bytes and core responses, and fails on a station that starts a
# request as soon as it is idle.
ring_station_fault = sed -e "s/if (accept \&\& core_ready) begin/if (core_ready) begin/" rtl/top/sve_ring_station.sv

mutant-proofs:
	mkdir -p $(PROOF_OUT)
	$(call in_order_mutant,1'b0) > $(PROOF_OUT)/update_mutant.sv
	grep -q "assign in_order = 1'b0;" $(PROOF_OUT)/update_mutant.sv
	yosys -q -l $(PROOF_OUT)/update_in_order.log tests/proofs/update_in_order.ys
	@echo "mutant-proofs: in_order stuck at 0 is equivalent to the update stage"
	sby -f -d $(PROOF_OUT)/ring_handshake tests/proofs/ring_handshake.sby prove > $(PROOF_OUT)/ring_handshake.log
	@echo "mutant-proofs: the ring station's wait state never meets ack high, so ack_sync stuck at 0 there is equivalent"

# Stuck at 1 is no equivalent mutant, and the proof must fail on it
mutant-proofs-fails: mutant-proofs
	mkdir -p $(PROOF_OUT)
	$(call in_order_mutant,1'b1) > $(PROOF_OUT)/update_mutant.sv
	! yosys -q -l $(PROOF_OUT)/update_in_order_fault.log tests/proofs/update_in_order.ys
	@echo "mutant-proofs-fails: the proof failed on in_order stuck at 1, as it must"
	$(ring_station_fault) > $(PROOF_OUT)/ring_station_fault.sv
	grep -q "if (core_ready) begin" $(PROOF_OUT)/ring_station_fault.sv
	! sby -f -d $(PROOF_OUT)/ring_handshake_fault tests/proofs/ring_handshake.sby fault > $(PROOF_OUT)/ring_handshake_fault.log
	grep -q "DONE (FAIL" $(PROOF_OUT)/ring_handshake_fault.log
	@echo "mutant-proofs-fails: the handshake proof failed on a station that starts a request whenever it is idle, as it must"

# Flow part of CI
flow-ci: port-gate port-gate-fails port-check port-check-fails early-port
	$(MAKE) --no-print-directory early-top TOP_VIEWS=port-views-placed

# Sign-off of both levels
# Build both levels to GDS, then write the hand-off views (which sign-off
# compares with the committed ones in views/), then run the sign-off command
# at each level and the project's own checks of the final layout. The
# partition's flavours are swapped once more against sign-off's own
# parasitics before its views are written, after a buffer ECO with
# PORT_ECO_ROUTE=1 (port-eco-signoff). The sign-off runs take
# SIGNOFF_RUN_THREADS threads each, one level after the other. Each step
# after the views runs even when an earlier one failed, and the target fails
# if any did.
SIGNOFF_RUN_THREADS := 8

signoff:
	$(MAKE) --no-print-directory port-views
	$(MAKE) --no-print-directory top-bumps
	$(MAKE) --no-print-directory handoff
	@failed=0; \
	for step in "signoff run signoff/sve_port.toml -j $(SIGNOFF_RUN_THREADS)" \
	            "signoff run signoff/sve_top.toml -j $(SIGNOFF_RUN_THREADS)" \
	            "$(MAKE) --no-print-directory scan-shift-port" \
	            "$(MAKE) --no-print-directory scan-shift-top" \
	            "$(MAKE) --no-print-directory four-state" \
	            "$(MAKE) --no-print-directory layout-checks"; do \
	  echo "signoff: $$step"; \
	  $$step || { echo "signoff: FAILED: $$step"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] || { echo "signoff: some steps failed, see above"; exit 1; }

# Everything that CI runs, the flow beside the function checks
ci:
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory -j 3 -Oline function-port function-top flow-ci four-state four-state-fails \
		mutant-proofs mutant-proofs-fails; \
	status=$$?; \
	python3 scripts/ci_summary.py $(CI_OUT) $$status
# Final layout checks beside signoff
# Each takes the final files unless others are given on the command line,
# for example PORT_ODB=... or STA_LEVEL=sve_port for the partition alone.
PORT_ODB ?= $(call results,sve_port)/6_final.odb
TOP_ODB ?= $(call results,sve_top)/6_final.odb
PORT_NETLIST ?= $(PORT_SIGNOFF)/layout/final.v
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
PORT_SIGNOFF ?= build/signoff/sve_port
TOP_SIGNOFF ?= build/signoff/sve_top
PORT_PARASITICS ?= $(PORT_SIGNOFF)/parasitics
TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics
PORT_TYPICAL_VIEW ?= $(call results,sve_port)/sve_port_TC.lib
STA_LEVEL ?= flat
TRUNK_LEVELS ?= sve_port sve_top
STA_OUT := build/sta
FIGURES_OUT := build/figures
HANDOFF_OUT := build/handoff
FAULTS := build/faults
CHECK_THREADS := 4
CHECK_TIME_LIMIT := 3h

# Kit Liberty of one corner (SS, TT or FF), with the SRAMs' typical views
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_liberty = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_LIBERTY)/asap7sc7p5t_,\
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(KIT_LIBERTY)/fakeregfile_128x64.lib $(KIT_LIBERTY)/fakeram7_128x64.lib

# Timer sessions on the flat top with its eight partitions, or on the partition alone
level_design_flat = -design sve_top -netlists {$(TOP_NETLIST) $(PORT_NETLIST)} \
	-spef $(TOP_PARASITICS)/$(1).spef -block sve_port -block_spef $(PORT_PARASITICS)/$(1).spef
level_design_sve_port = -design sve_port -netlists {$(PORT_NETLIST)} -spef $(PORT_PARASITICS)/$(1).spef
level_sdc_flat = constraints/sve_top.sdc
level_sdc_sve_port = constraints/sve_port.sdc
sta_args = -corner $(1) -mode $(2) $(call level_design_$(3),$(1)) -sdc $(level_sdc_$(3)) \
	-liberty {$(call kit_liberty,$(1))} -out $(STA_OUT)/$(3)
# sta takes no arguments after its command file, so each session sources a
# one-line file that sets argv and then sources the script.
sta_command = timeout $(CHECK_TIME_LIMIT) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit \
	<(echo "set argv {$(2)}; source scripts/$(1).tcl")
python_command = timeout $(CHECK_TIME_LIMIT) openroad -python -no_splash -exit scripts/$(1).py $(2)

# Note a failed session and go on with the others
session = $(1) || { status=$$?; echo "$(2): failed with exit status $$status$$([ $$status -eq 124 ] && \
	echo ', over the time limit of $(CHECK_TIME_LIMIT)')" >&2; failed=1; }
verdict = [ $$failed -eq 0 ] || { echo "$(1): FAIL, see the messages above" >&2; exit 1; }

# Expect a check to fail on a planted fault, with its message in the log or in a report
expect_failure = ! $(1) > $(2) 2>&1 || { echo "$(3): the planted fault passed, see $(2)" >&2; exit 1; }; \
	grep -q "$(4)" $(or $(5),$(2)) || { echo "$(3): failed without '$(4)' in $(or $(5),$(2))" >&2; exit 1; }; \
	echo "$(3): failed on the planted fault with '$(4)', as it must"

layout-checks: flat-timing clock-slew clock-trunks design-figures

# Setup and hold of the flat design, one corner a session
flat-timing:
	@failed=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    $(call session,$(call sta_command,flat_timing,$(call sta_args,$${corner},$${mode},flat)),flat_timing $$corner $$mode); \
	  done; \
	done; \
	$(call verdict,flat-timing)

# Drop one net from the partition's parasitics
flat-timing-fails:
	mkdir -p $(FAULTS)/flat_timing
	awk '/^\*D_NET /{nets++} nets != 2' $(PORT_PARASITICS)/SS.spef > $(FAULTS)/flat_timing/SS.spef
	@$(call expect_failure,$(call sta_command,flat_timing,-corner SS -mode func -design sve_top \
	  -netlists {$(TOP_NETLIST) $(PORT_NETLIST)} -spef $(TOP_PARASITICS)/SS.spef \
	  -block sve_port -block_spef $(FAULTS)/flat_timing/SS.spef -sdc constraints/sve_top.sdc \
	  -liberty {$(call kit_liberty,SS)} -out $(FAULTS)/flat_timing),\
	  $(FAULTS)/flat_timing/check.log,flat-timing-fails,loaded drivers without full parasitics)

# Slew at every clock-tree pin, at each corner and mode
clock-slew:
	@failed=0; \
	for corner in SS TT FF; do \
	  for mode in func shift; do \
	    $(call session,$(call sta_command,clock_slew,$(call sta_args,$${corner},$${mode},$(STA_LEVEL))),clock_slew $$corner $$mode); \
	  done; \
	done; \
	$(call verdict,clock-slew)

# Load the partition's clock input a hundred times over
clock-slew-fails:
	mkdir -p $(FAULTS)/clock_slew
	awk -v net=core_clk '/^\*[0-9]+ / && $$2 == net {id = $$1} /^\*D_NET / {inside = ($$2 == net || $$2 == id)} \
	  /^\*(CAP|RES|END)/ {section = $$1} inside && section == "*CAP" && /^[0-9]/ {$$NF = $$NF * 100} {print}' \
	  $(PORT_PARASITICS)/TT.spef > $(FAULTS)/clock_slew/TT.spef
	@$(call expect_failure,$(call sta_command,clock_slew,-corner TT -mode func -design sve_port \
	  -netlists {$(PORT_NETLIST)} -spef $(FAULTS)/clock_slew/TT.spef -sdc constraints/sve_port.sdc \
	  -liberty {$(call kit_liberty,TT)} -out $(FAULTS)/clock_slew),\
	  $(FAULTS)/clock_slew/check.log,clock-slew-fails,^ *[0-9.]* ps  core_clk$$,$(FAULTS)/clock_slew/clock_slew_TT_func.rpt)

# Clock trunks and their layers, a hand-off report per level
trunk_args_sve_port = --odb $(PORT_ODB) --sdc constraints/sve_port.sdc --liberty $(call kit_liberty,TT)
trunk_args_sve_top = --odb $(TOP_ODB) --sdc constraints/sve_top.sdc --liberty $(call kit_liberty,TT) $(PORT_TYPICAL_VIEW)

clock-trunks:
	@mkdir -p $(HANDOFF_OUT); \
	failed=0; \
	$(foreach level,$(TRUNK_LEVELS),$(call session,$(call python_command,clock_trunks,\
	  $(trunk_args_$(level)) --report $(HANDOFF_OUT)/$(level)_clock_trunks.txt),clock_trunks $(level));) \
	$(call verdict,clock-trunks)

# Route the partition's clock input on M3
clock-trunks-fails:
	mkdir -p $(FAULTS)/clock_trunks
	openroad -python -no_splash -exit flow/scripts/plant_trunk_fault.py $(PORT_ODB) $(FAULTS)/clock_trunks/6_final.odb
	@$(call expect_failure,$(call python_command,clock_trunks,--odb $(FAULTS)/clock_trunks/6_final.odb \
	  --sdc constraints/sve_port.sdc --liberty $(call kit_liberty,TT) --report $(FAULTS)/clock_trunks/trunks.txt),\
	  $(FAULTS)/clock_trunks/check.log,clock-trunks-fails,^core_clk: .*; trunk none; .*off the trunk layers M3 [0-9.]* um; MISS$$,\
	  $(FAULTS)/clock_trunks/trunks.txt)

# Clock skew, insertion delay and derates at each corner
timing_sessions = for corner in SS TT FF; do \
	  $(call session,$(call sta_command,timing_figures,$(call sta_args,$${corner},func,$(STA_LEVEL))),timing_figures $$corner); \
	done

timing-figures:
	@failed=0; \
	$(timing_sessions); \
	$(call verdict,timing-figures)

# Take the aging out of the SLVT derate, then cut the third partition's
# clock pin off the top's trunk
timing-figures-fails:
	mkdir -p $(FAULTS)/timing_figures/flat
	sed 's/SL 1\.12/SL 1.05/' constraints/sve_port.sdc > $(FAULTS)/timing_figures/sve_port.sdc
	@$(call expect_failure,$(call sta_command,timing_figures,-corner SS -mode func -design sve_port \
	  -netlists {$(PORT_NETLIST)} -spef $(PORT_PARASITICS)/SS.spef -sdc $(FAULTS)/timing_figures/sve_port.sdc \
	  -liberty {$(call kit_liberty,SS)} -out $(FAULTS)/timing_figures),\
	  $(FAULTS)/timing_figures/check.log,timing-figures-fails,derates looser than the specification's)
	sed '/gen_port\[2\]\.u_port /,/);/ s/\.core_clk(/.core_clock(/' $(TOP_NETLIST) > $(FAULTS)/timing_figures/flat/sve_top.v
	[ $$(grep -c '\.core_clock(' $(FAULTS)/timing_figures/flat/sve_top.v) -eq 1 ]
	@$(call expect_failure,$(call sta_command,timing_figures,-corner SS -mode func -design sve_top \
	  -netlists {$(FAULTS)/timing_figures/flat/sve_top.v $(PORT_NETLIST)} -spef $(TOP_PARASITICS)/SS.spef \
	  -block sve_port -block_spef $(PORT_PARASITICS)/SS.spef -sdc constraints/sve_top.sdc \
	  -liberty {$(call kit_liberty,SS)} -out $(FAULTS)/timing_figures/flat),\
	  $(FAULTS)/timing_figures/flat/check.log,timing-figures-fails,gen_port\[2\]\.u_port has no connected clock pin core_clk)

# Cells, utilization, channels and IR drop, with the timing figures
design-figures:
	@mkdir -p $(FIGURES_OUT); \
	failed=0; \
	$(timing_sessions); \
	$(call session,$(call python_command,design_figures,--port-odb $(PORT_ODB) --top-odb $(TOP_ODB) \
	  --port-signoff $(PORT_SIGNOFF) --top-signoff $(TOP_SIGNOFF) --report $(FIGURES_OUT)/layout.rpt),design_figures); \
	for report in $(FIGURES_OUT)/layout.rpt $(foreach corner,SS TT FF,$(STA_OUT)/$(STA_LEVEL)/timing_figures_$(corner)_func.rpt); do \
	  [ -f $$report ] && { echo "== $$report"; cat $$report; echo; }; \
	done > $(FIGURES_OUT)/design_figures.txt; \
	echo "design-figures: report in $(FIGURES_OUT)/design_figures.txt"; \
	$(call verdict,design-figures)

# Layout figures on other sign-off folders
design_faults = $(FAULTS)/design_figures
design_figures_with = $(call python_command,design_figures,--port-odb $(PORT_ODB) --top-odb $(TOP_ODB) \
	  --port-signoff $(1) --top-signoff $(2) --report $(3)/layout.rpt)

# Give each level a drop of 1.2%, so that the two add up past 2%, then
# take the percentage out of the top's VSS report
design-figures-fails:
	for level in sve_port sve_top; do \
	  mkdir -p $(design_faults)/$$level/ir; \
	  for rail in VDD VSS; do \
	    sed 's/^Percentage drop .*/Percentage drop  : 1.20 %/' $(TOP_SIGNOFF)/ir/$$rail.log \
	      > $(design_faults)/$$level/ir/$$rail.log; \
	  done; \
	  echo '{"figures": {"ir_drop_pct": 1.2}}' > $(design_faults)/$$level/report.json; \
	done
	@$(call expect_failure,$(call design_figures_with,$(design_faults)/sve_port,$(design_faults)/sve_top,$(design_faults)),\
	  $(design_faults)/check.log,design-figures-fails,IR drop of VDD.*MISS)
	mkdir -p $(design_faults)/no_figure/sve_top/ir
	cp $(TOP_SIGNOFF)/report.json $(design_faults)/no_figure/sve_top/report.json
	cp $(TOP_SIGNOFF)/ir/VDD.log $(design_faults)/no_figure/sve_top/ir/VDD.log
	grep -v '^Percentage drop' $(TOP_SIGNOFF)/ir/VSS.log > $(design_faults)/no_figure/sve_top/ir/VSS.log
	@$(call expect_failure,$(call design_figures_with,$(PORT_SIGNOFF),$(design_faults)/no_figure/sve_top,$(design_faults)/no_figure),\
	  $(design_faults)/no_figure/check.log,design-figures-fails,VSS.log holds no 'Percentage drop' line)
