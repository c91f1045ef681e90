# ----------------------------------------------------------------------------
# Makefile    grafton_csync build, flow and checks
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

NUM_THREADS ?= 4
OUT         ?= build/flow
DESIGN      ?= design.json
CONFIG      ?= signoff/grafton_csync.toml
PYTHON      ?= python3

DESIGN_TOP   := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["top"])' 2>/dev/null)
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)

SDC_FUNC  := constraints/grafton_csync_func.sdc
SDC_SHIFT := constraints/grafton_csync_shift.sdc
KIT_LIB   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM      := sky130_sram_1kbyte_1rw1r_32x256_8

export OUT NUM_THREADS DESIGN_TOP DESIGN_FILES SDC_FUNC
export FLOW_SCRIPTS := flow

OPENROAD := openroad -exit -no_init
ODB_PY   := openroad -python -exit

# One stage: its log under logs/, its run time appended to logs/times.log
define stage
	@mkdir -p $(OUT)/logs
	@start=$$(date +%s); \
	if ! $(2) > $(OUT)/logs/$(1).log 2>&1; then tail -40 $(OUT)/logs/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(OUT)/logs/times.log
endef

.PHONY: all test synth floorplan place image early check-floorplan check-floorplan-bad power-sources ci clean
.DELETE_ON_ERROR:

all: place image check-floorplan

# ----------------------------------------------------------------------------
# Sign-off groups that need only the sources
# ----------------------------------------------------------------------------

test:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(NUM_THREADS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(OUT)/synth.v

$(OUT)/synth.v: $(DESIGN) $(DESIGN_FILES) flow/synth.tcl flow/abc.script
	@mkdir -p $(OUT)
	$(call stage,1_synth,env LIB_SLOW=$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  SRAM_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib \
	  CLOCK_PERIOD_PS=13333 yosys -c flow/synth.tcl)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$|Chip area" $(OUT)/synth_stat.rpt

# Run-time SRAM views: antenna gate area added, 40 ps pin limit removed
$(OUT)/views/$(SRAM).lef: flow/macro_views.py
	$(PYTHON) flow/macro_views.py $(OUT)/views

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

floorplan: $(OUT)/2_5_pdn.odb

$(OUT)/2_1_floorplan.odb: $(OUT)/synth.v $(OUT)/views/$(SRAM).lef $(SDC_FUNC) flow/floorplan.tcl flow/common.tcl
	$(call stage,2_1_floorplan,$(OPENROAD) flow/floorplan.tcl)
	@grep -E "^(standard cells|flops|cell area|free area|macros with|core|utilization|die)" $(OUT)/logs/2_1_floorplan.log

$(OUT)/2_2_pins.odb: $(OUT)/2_1_floorplan.odb flow/place_pins.py flow/ring.py
	$(call stage,2_2_pins,$(ODB_PY) flow/place_pins.py)

$(OUT)/2_3_macros.odb: $(OUT)/2_2_pins.odb flow/place_macros.py flow/ring.py
	$(call stage,2_3_macros,$(ODB_PY) flow/place_macros.py)

$(OUT)/2_4_taps.odb: $(OUT)/2_3_macros.odb flow/tapcell.tcl
	$(call stage,2_4_taps,$(OPENROAD) flow/tapcell.tcl)

$(OUT)/2_5_pdn.odb: $(OUT)/2_4_taps.odb flow/pdn.tcl
	$(call stage,2_5_pdn,$(OPENROAD) flow/pdn.tcl)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

place: $(OUT)/reports/3_3_detail_place.summary

$(OUT)/3_1_scan.odb: $(OUT)/2_5_pdn.odb flow/scan_replace.py
	$(call stage,3_1_scan,$(ODB_PY) flow/scan_replace.py)

$(OUT)/3_2_global_place.odb: $(OUT)/3_1_scan.odb $(SDC_FUNC) flow/global_place.tcl
	$(call stage,3_2_global_place,$(OPENROAD) flow/global_place.tcl)

$(OUT)/3_3_detail_place.odb: $(OUT)/3_2_global_place.odb flow/detail_place.tcl
	$(call stage,3_3_detail_place,$(OPENROAD) flow/detail_place.tcl)

$(OUT)/reports/3_3_detail_place.summary: $(OUT)/3_3_detail_place.odb $(SDC_FUNC) flow/report_timing.tcl
	$(call stage,3_3_report,env STAGE=3_3_detail_place $(OPENROAD) flow/report_timing.tcl)
	@cat $@

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

image: $(OUT)/grafton_csync_placed.png

$(OUT)/grafton_csync_placed.png: $(OUT)/3_3_detail_place.odb flow/layout_image.tcl
	$(call stage,3_4_image,env QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: $(OUT)/3_3_detail_place.odb
	signoff run $(CONFIG) --early $(OUT)/3_3_detail_place.odb

check-floorplan: $(OUT)/3_3_detail_place.odb
	$(ODB_PY) flow/check_floorplan.py $(OUT)/3_3_detail_place.odb

# The bad case must be refused: it moves a pin, turns a macro and fills a
# channel mouth in a copy of the placed database.
check-floorplan-bad: $(OUT)/3_3_detail_place.odb
	$(ODB_PY) tests/cases/bad_floorplan.py $(OUT)/3_3_detail_place.odb $(OUT)/bad_floorplan.odb
	@if $(ODB_PY) flow/check_floorplan.py $(OUT)/bad_floorplan.odb > $(OUT)/logs/bad_floorplan.log 2>&1; then \
	  cat $(OUT)/logs/bad_floorplan.log; echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -E "^FAIL" $(OUT)/logs/bad_floorplan.log
	@echo "check_floorplan refused the bad floorplan, as it must"

# The [power] table of the sign-off configuration, from the grid as built
power-sources: $(OUT)/2_5_pdn.odb
	@$(ODB_PY) flow/power_sources.py $(OUT)/2_5_pdn.odb 2>/dev/null | sed -n '/^\[power\]/,$$p'

ci: test place early check-floorplan check-floorplan-bad

clean:
	rm -rf $(OUT)
