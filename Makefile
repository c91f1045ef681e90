# ----------------------------------------------------------------------------
# Makefile    grafton_csync build, flow and checks
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

NUM_THREADS ?= 4
OUT         ?= build/flow
DESIGN      ?= design.json
CONFIG      ?= signoff/grafton_csync.toml
SIGNOFF_OUT ?= build/signoff/grafton_csync
PYTHON      ?= python3
PYTHON_EXE  ?= python3

DESIGN_TOP   := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["top"])' 2>/dev/null)
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)

SDC_FUNC  := constraints/grafton_csync_func.sdc
SDC_SHIFT := constraints/grafton_csync_shift.sdc
KIT_LIB   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM      := sky130_sram_1kbyte_1rw1r_32x256_8

export OUT NUM_THREADS DESIGN_TOP DESIGN_FILES SDC_FUNC SDC_SHIFT
export FLOW_SCRIPTS := flow

OPENROAD := openroad -exit -no_init
ODB_PY   := openroad -python -exit

# A stage is redone when the content of an input changes, not its date.
# Make's dates only decide whether a recipe looks: the recipe hashes every
# input and compares the hash with the one kept from the stage's last run.
# With the same content it only touches its outputs, so that the stages
# after it look in turn and find their own inputs unchanged.
HASH := $(OUT)/hash
sha   = $(1)

.DEFAULT_GOAL := all
.SECONDARY:

# One stage: its log under logs/, its run time appended to logs/times.log.
# $(1) names the stage, $(2) is its command, $(3) lists the outputs other
# than $@ that the command writes.
define stage
	@mkdir -p $(OUT)/logs $(dir $(HASH)/$@)
	@key=$(HASH)/$@.inputs; sha256sum $^ > $$key.new; \
	if [ -e $@ ] && cmp -s $$key.new $$key; then \
	  rm $$key.new; touch $@ $(3); echo "$(1) inputs unchanged"; exit 0; fi; \
	start=$$(date +%s); \
	if ! $(2) > $(OUT)/logs/$(1).log 2>&1; then rm -f $$key.new; tail -40 $(OUT)/logs/$(1).log; exit 1; fi; \
	mv $$key.new $$key; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(OUT)/logs/times.log
endef

.PHONY: reset-timing reset-timing-bad
.PHONY: all test synth floorplan place cts grt eco route image early check-floorplan check-floorplan-bad power-sources scan-shift scan-shift-bad scan-shift-placed scan-shift-placed-bad reset-xcheck reset-xcheck-bad stop-xcheck stop-xcheck-bad clock-skew clock-skew-bad check-stop-restart check-stop-restart-bad signoff own-checks ci clean
.DELETE_ON_ERROR:

all: place image check-floorplan

# ----------------------------------------------------------------------------
# Sign-off groups that need only the sources
# ----------------------------------------------------------------------------

test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_THREADS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(OUT)/synth.v

# The RTL files are the inputs; the testbench part of the design file is not.
$(OUT)/synth.v: $(call sha,$(DESIGN_FILES) flow/synth.tcl flow/abc.script)
	@mkdir -p $(OUT)
	$(call stage,1_synth,env LIB_SLOW=$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  SRAM_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib \
	  CLOCK_PERIOD_PS=13333 yosys -c flow/synth.tcl)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area" $(OUT)/synth_stat.rpt

# Run-time SRAM views: antenna gate area added, 40 ps pin limit removed
$(OUT)/views/$(SRAM).lef: $(call sha,flow/macro_views.py)
	$(PYTHON) flow/macro_views.py $(OUT)/views

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(OUT)/2_5_pdn.odb

$(OUT)/2_1_floorplan.odb: $(call sha,$(OUT)/synth.v $(OUT)/views/$(SRAM).lef $(SDC_FUNC) flow/floorplan.tcl flow/common.tcl)
	$(call stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)
	@grep -E "^(standard cells|flops|cell area|free area|macros with|core|utilization|die)" $(OUT)/logs/2_1_floorplan.log

$(OUT)/2_2_pins.odb: $(call sha,$(OUT)/2_1_floorplan.odb flow/place_pins.py flow/ring.py)
	$(call stage,2_2_pins,$(ODB_PY) flow/place_pins.py)

$(OUT)/2_3_macros.odb: $(call sha,$(OUT)/2_2_pins.odb flow/place_macros.py flow/ring.py)
	$(call stage,2_3_macros,$(ODB_PY) flow/place_macros.py)

$(OUT)/2_4_taps.odb: $(call sha,$(OUT)/2_3_macros.odb flow/tapcell.tcl)
	$(call stage,2_4_taps,$(OPENROAD) flow/tapcell.tcl)

$(OUT)/2_5_pdn.odb: $(call sha,$(OUT)/2_4_taps.odb flow/pdn.tcl)
	$(call stage,2_5_pdn,$(OPENROAD) flow/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(OUT)/reports/3_4_detail_place.summary

$(OUT)/3_1_scan.odb: $(call sha,$(OUT)/2_5_pdn.odb flow/scan_replace.py)
	$(call stage,3_1_scan,$(ODB_PY) flow/scan_replace.py)

$(OUT)/3_2_global_place.odb: $(call sha,$(OUT)/3_1_scan.odb $(SDC_FUNC) flow/global_place.tcl flow/unit_fence.tcl flow/common.tcl)
	$(call stage,3_2_global_place,$(OPENROAD) flow/global_place.tcl)

$(OUT)/3_3_stitch.odb: $(call sha,$(OUT)/3_2_global_place.odb flow/scan_stitch.py)
	$(call stage,3_3_stitch,$(ODB_PY) flow/scan_stitch.py)

$(OUT)/3_4_detail_place.odb: $(call sha,$(OUT)/3_3_stitch.odb flow/detail_place.tcl flow/common.tcl)
	$(call stage,3_4_detail_place,$(OPENROAD) flow/detail_place.tcl)

# ----------------------------------------------------------------------------
# Clock trees and routing
# ----------------------------------------------------------------------------

cts: $(OUT)/reports/4_1_cts.summary

$(OUT)/4_1_cts.odb: $(call sha,$(OUT)/3_4_detail_place.odb $(SDC_FUNC) flow/cts.tcl flow/clock_balance.tcl flow/common.tcl)
	$(call stage,4_1_cts,$(OPENROAD) flow/cts.tcl)

# Repair in the shift mode, one corner a session: slew, load and hold at ss,
# then hold at ff
$(OUT)/4_2_shift.odb: $(call sha,$(OUT)/4_1_cts.odb $(SDC_SHIFT) flow/shift_repair.tcl flow/common.tcl)
	$(call stage,4_2_shift,env CORNER=ss_100C_1v60 INPUT=4_1_cts STAGE=4_2_shift $(OPENROAD) flow/shift_repair.tcl)

$(OUT)/4_3_shift.odb: $(call sha,$(OUT)/4_2_shift.odb $(SDC_SHIFT) flow/shift_repair.tcl flow/common.tcl)
	$(call stage,4_3_shift,env CORNER=ff_n40C_1v95 INPUT=4_2_shift STAGE=4_3_shift $(OPENROAD) flow/shift_repair.tcl)

$(OUT)/5_1_global_route.odb: $(call sha,$(OUT)/4_3_shift.odb $(SDC_FUNC) flow/global_route.tcl flow/common.tcl)
	$(call stage,5_1_global_route,$(OPENROAD) flow/global_route.tcl)

$(OUT)/5_2_route.odb: $(call sha,$(OUT)/5_1_global_route.odb flow/detail_route.tcl flow/common.tcl)
	$(call stage,5_2_route,$(OPENROAD) flow/detail_route.tcl)

$(OUT)/5_3_fill.odb: $(call sha,$(OUT)/5_2_route.odb flow/fill.tcl flow/common.tcl)
	$(call stage,5_3_fill,$(OPENROAD) flow/fill.tcl)

# A detailed route again where the repair round left violations
$(OUT)/5_5_cleanup.odb: $(call sha,$(OUT)/5_4_antenna.odb flow/route_cleanup.tcl flow/worker_edges.tcl flow/common.tcl)
	$(call stage,5_5_cleanup,env STAGE_LOG=$(OUT)/logs/5_5_cleanup.log $(OPENROAD) flow/route_cleanup.tcl)

# Setup repair on the extracted routes, with buffering, in a session of its own
$(OUT)/5_6_timing.odb: $(call sha,$(OUT)/5_5_cleanup.odb $(SDC_FUNC) flow/timing_eco.tcl flow/extract_spef.tcl flow/common.tcl)
	$(call stage,5_6_timing,$(OPENROAD) flow/timing_eco.tcl)

# Hold repair at the fast corner alone, in a session of its own
$(OUT)/5_7_hold.odb: $(call sha,$(OUT)/5_6_timing.odb $(SDC_FUNC) flow/hold_eco.tcl flow/diode_rounds.tcl flow/extract_spef.tcl flow/common.tcl)
	$(call stage,5_7_hold,env STAGE_LOG=$(OUT)/logs/5_7_hold.log $(OPENROAD) flow/hold_eco.tcl)

$(OUT)/6_final.odb: $(call sha,$(OUT)/5_7_hold.odb flow/final.tcl flow/common.tcl)
	$(call stage,6_final,$(OPENROAD) flow/final.tcl)

$(OUT)/6_final.gds: $(call sha,$(OUT)/6_final.odb flow/stream_gds.py)
	$(call stage,6_gds,$(PYTHON_EXE) flow/stream_gds.py)

# One round of repair on extracted parasitics and antenna diodes, with the
# block routed again; the final database is taken from it.
eco: $(OUT)/5_4_eco.odb

$(OUT)/5_4_eco.odb: $(call sha,$(OUT)/5_3_fill.odb $(SDC_FUNC) flow/eco.tcl flow/common.tcl)
	$(call stage,5_4_eco,$(OPENROAD) flow/eco.tcl)

# The last repair on the extracted routes, and diodes in free row slots for
# the nets over the antenna rule, in one session, so that after the first
# round only the changed nets are routed again. The stage reads the
# constraints as well; they reach it through the repair round's database,
# of which they are an input.
$(OUT)/5_4_antenna.odb: $(call sha,$(OUT)/5_4_eco.odb flow/antenna_eco.tcl flow/worker_edges.tcl flow/common.tcl)
	$(call stage,5_4_antenna,env STAGE_LOG=$(OUT)/logs/5_4_antenna.log $(OPENROAD) flow/antenna_eco.tcl)

grt: $(OUT)/reports/5_1_global_route.summary
route: $(OUT)/6_final.gds $(OUT)/reports/6_final.summary $(OUT)/reports/6_final_ff_n40C_1v95.summary

# Timing of a stage at the slow corner, and of the final layout at the fast one
$(OUT)/reports/%.summary: $(call sha,$(SDC_FUNC) flow/report_timing.tcl flow/common.tcl) $(OUT)/%.odb
	$(call stage,$*_report,env STAGE=$* $(OPENROAD) flow/report_timing.tcl)
	@cat $@

$(OUT)/reports/6_final_ff_n40C_1v95.summary: $(call sha,$(SDC_FUNC) flow/report_timing.tcl flow/common.tcl) $(OUT)/6_final.odb
	$(call stage,6_final_ff_report,env STAGE=6_final CORNER=ff_n40C_1v95 $(OPENROAD) flow/report_timing.tcl)
	@cat $@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

image: $(OUT)/grafton_csync_placed.png

$(OUT)/grafton_csync_placed.png: $(call sha,$(OUT)/3_4_detail_place.odb flow/layout_image.tcl)
	$(call stage,3_5_image,env STAGE=3_4_detail_place IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl)

$(OUT)/grafton_csync_routed.png: $(call sha,$(OUT)/6_final.odb flow/layout_image.tcl)
	$(call stage,6_image,env STAGE=6_final IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chain listing comes with the stitched database, the netlist with the
# final one.
$(OUT)/reports/scan_chains.json: $(OUT)/3_3_stitch.odb ;
$(OUT)/6_final.v: $(OUT)/6_final.odb ;

# A random pattern shifted through every chain of the final netlist
scan-shift: $(OUT)/6_final.v $(OUT)/reports/scan_chains.json
	$(call stage,6_scan_shift,$(PYTHON) flow/scan_shift.py $(OUT)/6_final.v $(OUT)/reports/scan_chains.json $(OUT)/scan_shift)
	@grep -E "^PASS scan_shift" $(OUT)/logs/6_scan_shift.log

# The same shift on the placed netlist, which CI builds
$(OUT)/3_4_detail_place.v: $(call sha,$(OUT)/3_4_detail_place.odb flow/write_netlist.tcl)
	$(call stage,3_5_netlist,env STAGE=3_4_detail_place $(OPENROAD) flow/write_netlist.tcl)

scan-shift-placed: $(OUT)/3_4_detail_place.v $(OUT)/reports/scan_chains.json
	$(call stage,3_6_scan_shift,$(PYTHON) flow/scan_shift.py $(OUT)/3_4_detail_place.v $(OUT)/reports/scan_chains.json $(OUT)/scan_shift_placed)
	@grep -E "^PASS scan_shift" $(OUT)/logs/3_6_scan_shift.log

scan-shift-placed-bad: $(OUT)/3_4_detail_place.v $(OUT)/reports/scan_chains.json
	@mkdir -p $(OUT)/logs
	$(PYTHON) tests/cases/broken_chain.py $(OUT)/3_4_detail_place.v $(OUT)/reports/scan_chains.json $(OUT)/broken_chain_placed.v
	@if $(PYTHON) flow/scan_shift.py $(OUT)/broken_chain_placed.v $(OUT)/reports/scan_chains.json $(OUT)/scan_shift_placed_bad > $(OUT)/logs/scan_shift_placed_bad.log 2>&1; then \
	  cat $(OUT)/logs/scan_shift_placed_bad.log; echo "scan_shift passed a broken chain"; exit 1; fi
	@grep -E "^FAIL scan_shift: 1 of 16 chains" $(OUT)/logs/scan_shift_placed_bad.log
	@echo "scan_shift refused the broken chain, as it must"

# The bad case must be refused: a copy of the final netlist bypasses one flop
# of chain 13.
scan-shift-bad: $(OUT)/6_final.v $(OUT)/reports/scan_chains.json
	@mkdir -p $(OUT)/logs
	$(PYTHON) tests/cases/broken_chain.py $(OUT)/6_final.v $(OUT)/reports/scan_chains.json $(OUT)/broken_chain.v
	@if $(PYTHON) flow/scan_shift.py $(OUT)/broken_chain.v $(OUT)/reports/scan_chains.json $(OUT)/scan_shift_bad > $(OUT)/logs/scan_shift_bad.log 2>&1; then \
	  cat $(OUT)/logs/scan_shift_bad.log; echo "scan_shift passed a broken chain"; exit 1; fi
	@grep -E "^FAIL scan_shift: 1 of 16 chains" $(OUT)/logs/scan_shift_bad.log
	@echo "scan_shift refused the broken chain, as it must"

# ----------------------------------------------------------------------------
# Reset, clock tree and stop-restart checks
# ----------------------------------------------------------------------------

# No output unknown after reset, in a four-state simulation of the netlist
reset-xcheck: $(OUT)/synth.v
	scripts/reset_xcheck.sh $(OUT)/synth.v $(OUT)/reset_xcheck

# The bad case must be refused: one hrdata flop loses its reset.
reset-xcheck-bad: $(OUT)/synth.v
	@mkdir -p $(OUT)/logs
	$(PYTHON) tests/cases/bad_reset_netlist.py $(OUT)/synth.v $(OUT)/bad_reset_synth.v
	@if scripts/reset_xcheck.sh $(OUT)/bad_reset_synth.v $(OUT)/reset_xcheck_bad > $(OUT)/logs/bad_reset_xcheck.log 2>&1; then \
	  cat $(OUT)/logs/bad_reset_xcheck.log; echo "reset_xcheck passed a bad netlist"; exit 1; fi
	@grep -E "^FAIL reset_xcheck: hrdata unknown at [0-9]+ edges" $(OUT)/logs/bad_reset_xcheck.log
	@echo "reset_xcheck refused the bad netlist, as it must"

# No output unknown across clock stops and restarts, in a four-state
# simulation of the netlist
stop-xcheck: $(OUT)/synth.v
	scripts/stop_xcheck.sh $(OUT)/synth.v $(OUT)/stop_xcheck

# The bad case must be refused: the chirp_freq[0] flop loses its reset.
stop-xcheck-bad: $(OUT)/synth.v
	@mkdir -p $(OUT)/logs
	$(PYTHON) tests/cases/bad_stop_netlist.py $(OUT)/synth.v $(OUT)/bad_stop_synth.v
	@if scripts/stop_xcheck.sh $(OUT)/bad_stop_synth.v $(OUT)/stop_xcheck_bad > $(OUT)/logs/bad_stop_xcheck.log 2>&1; then \
	  cat $(OUT)/logs/bad_stop_xcheck.log; echo "stop_xcheck passed a bad netlist"; exit 1; fi
	@grep -E "^FAIL stop_xcheck: chirp_freq unknown at [0-9]+ edges" $(OUT)/logs/bad_stop_xcheck.log
	@echo "stop_xcheck refused the bad netlist, as it must"

# Skew and insertion delay of each domain at ss and ff
clock-skew: $(OUT)/6_final.odb
	$(PYTHON) scripts/clock_skew.py $< --work $(OUT)/clock_skew

# The bad case must be refused: one flop hangs on the bare clock port.
clock-skew-bad: $(OUT)/4_1_cts.odb
	@mkdir -p $(OUT)/logs
	$(ODB_PY) tests/cases/bad_clock_tree.py $< $(OUT)/bad_clock_tree.odb
	@if $(PYTHON) scripts/clock_skew.py $(OUT)/bad_clock_tree.odb --work $(OUT)/clock_skew_bad > $(OUT)/logs/bad_clock_skew.log 2>&1; then \
	  cat $(OUT)/logs/bad_clock_skew.log; echo "clock_skew passed a bad tree"; exit 1; fi
	@grep -E "^FAIL clock_skew: .* clk_core: skew .*earliest pm_stop_ack" $(OUT)/logs/bad_clock_skew.log
	@echo "clock_skew refused the bad tree, as it must"

# Recovery and removal of every reset at ss and ff, from the sign-off run
reset-timing:
	$(PYTHON) scripts/reset_timing.py $(SIGNOFF_OUT)

# The bad case must be refused: one hclk reset pin misses removal at ff.
reset-timing-bad:
	@mkdir -p $(OUT)/logs
	$(PYTHON) tests/cases/bad_reset_timing.py $(SIGNOFF_OUT) $(OUT)/bad_reset_timing
	@if $(PYTHON) scripts/reset_timing.py $(OUT)/bad_reset_timing > $(OUT)/logs/bad_reset_timing.log 2>&1; then \
	  cat $(OUT)/logs/bad_reset_timing.log; echo "reset_timing passed a removal miss"; exit 1; fi
	@grep -E "^FAIL reset_timing: ff_n40C_1v95: removal from u_clock_ctrl.u_reset_hclk" $(OUT)/logs/bad_reset_timing.log
	@echo "reset_timing refused the removal miss, as it must"

# The stop and restart figures of the testbench against the specification's
check-stop-restart: stop-xcheck
	$(PYTHON) scripts/check_stop_restart.py $(SIGNOFF_OUT) $(OUT)/stop_xcheck/run.log

check-stop-restart-bad: stop-xcheck
	@mkdir -p $(OUT)/logs
	$(PYTHON) tests/cases/bad_stop_restart.py $(SIGNOFF_OUT) $(OUT)/bad_stop_restart
	@if $(PYTHON) scripts/check_stop_restart.py $(OUT)/bad_stop_restart > $(OUT)/logs/bad_stop_restart.log 2>&1; then \
	  cat $(OUT)/logs/bad_stop_restart.log; echo "check_stop_restart passed bad logs"; exit 1; fi
	@grep -E "clk_adc stops .* 9 +FAIL|sequence length .* 50112 +FAIL" $(OUT)/logs/bad_stop_restart.log
	$(PYTHON) tests/cases/bad_stop_restart.py $(SIGNOFF_OUT) $(OUT)/bad_stop_resume resume
	@if $(PYTHON) scripts/check_stop_restart.py $(OUT)/bad_stop_resume $(OUT)/stop_xcheck/run.log > $(OUT)/logs/bad_stop_resume.log 2>&1; then \
	  cat $(OUT)/logs/bad_stop_resume.log; echo "check_stop_restart passed a resume beyond two intervals"; exit 1; fi
	@grep -E "estimates resumed, restart 1 \(core cycles from restart\) .* 15001 +FAIL" $(OUT)/logs/bad_stop_resume.log
	@echo "check_stop_restart refused the bad logs, as it must"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: $(OUT)/3_4_detail_place.odb
	signoff run $(CONFIG) --early $(OUT)/3_4_detail_place.odb

check-floorplan: $(OUT)/3_4_detail_place.odb
	$(ODB_PY) flow/check_floorplan.py $(OUT)/3_4_detail_place.odb $(OUT)/3_1_scan.odb

# The bad case must be refused: it moves a pin, turns a macro and fills a
# channel mouth in a copy of the placed database.
check-floorplan-bad: $(OUT)/3_4_detail_place.odb
	$(ODB_PY) tests/cases/bad_floorplan.py $(OUT)/3_4_detail_place.odb $(OUT)/bad_floorplan.odb \
	  $(OUT)/3_1_scan.odb $(OUT)/bad_floorplan_unplaced.odb
	@if $(ODB_PY) flow/check_floorplan.py $(OUT)/bad_floorplan.odb $(OUT)/bad_floorplan_unplaced.odb > $(OUT)/logs/bad_floorplan.log 2>&1; then \
	  cat $(OUT)/logs/bad_floorplan.log; echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -E "^FAIL (utilization|macros|keep-outs|pins)" $(OUT)/logs/bad_floorplan.log
	@grep -E "^FAIL check_floorplan: 4 of 8" $(OUT)/logs/bad_floorplan.log
	@echo "check_floorplan refused the bad floorplan, as it must"

# The [power] table of the sign-off configuration, from the grid as built
power-sources: $(OUT)/2_5_pdn.odb
	@$(ODB_PY) flow/power_sources.py $(OUT)/2_5_pdn.odb 2>/dev/null | sed -n '/^\[power\]/,$$p'

# The whole sign-off: every level to GDS, the command, then the project's own
# checks. The own checks run whatever the verdict, and with -k a failing one
# does not stop the others (run P stopped at the clock skew). make then ends
# with a failure if any own check failed, else with the command's status.
signoff: route views
	status=0; signoff run $(CONFIG) --record -j $(NUM_THREADS) || status=$$?; \
	$(MAKE) -k own-checks && exit $$status

own-checks: check-floorplan check-floorplan-bad scan-shift scan-shift-bad scan-shift-placed scan-shift-placed-bad reset-xcheck reset-xcheck-bad \
            stop-xcheck stop-xcheck-bad \
            clock-skew clock-skew-bad check-stop-restart check-stop-restart-bad reset-timing reset-timing-bad \
            views-bad

ci: test place early check-floorplan check-floorplan-bad scan-shift-placed scan-shift-placed-bad reset-xcheck reset-xcheck-bad

clean:
	rm -rf $(OUT)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/views.mk
