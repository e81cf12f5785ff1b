SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build/flow
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/sky130hd/tsi/base
REPORTS := $(BUILD)/reports/sky130hd/tsi/base
LOGS := $(BUILD)/logs/sky130hd/tsi/base
VIEWS := $(BUILD)/views
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

# rtl from design.json, or a list given on the command line
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_PATHS = $(abspath $(RTL))

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) TSI_ROOT=$(CURDIR) TSI_VIEWS=$(CURDIR)/$(VIEWS) TSI_VERILOG_FILES="$(RTL_PATHS)"

SYNTH_INPUTS = $(RTL) flow/tsi_flow.sdc constraints/tsi_func.sdc $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc flow/geometry.tcl flow/outline.tcl \
  flow/pins.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl \
  flow/power_sources.tcl
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb flow/post_global_place.tcl flow/halo_clear.tcl flow/port_registers.tcl \
  flow/scan_stitch.tcl flow/synchronizers.tcl flow/pre_detail_place.tcl

CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_LEGAL ?= 0
CHECK_ENV = CHECK_FLOORPLAN=$(RESULTS)/2_floorplan.odb CHECK_PLACED=$(CHECK_DB) CHECK_LEGAL=$(CHECK_LEGAL) \
  CHECK_NETLIST=$(RESULTS)/1_2_yosys.v CHECK_SETTINGS=flow/config.mk CHECK_SDC=$(RESULTS)/2_floorplan.sdc \
  CHECK_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib"

.PHONY: all views synth floorplan global-place place place-timing picture bench ci ci-function ci-early ci-flow flow-checks check-floorplan check-floorplan-bad clean-flow FORCE
all: place

# A stage reruns when the content of its inputs changes. Each stamp holds
# their checksums and is rewritten only when one of them differs. A stage
# reads the settings of config.mk up to the section of the next stage.
define stamp
	@mkdir -p $(STAMPS)
	@if [ -z "$(strip $(RTL))" ]; then echo "no RTL: design.json has no files, or give RTL=..."; exit 1; fi
	@{ sha256sum $(1); sed '/^# $(2)$$/,$$d' flow/config.mk | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

views: $(VIEWS)/$(SRAM).lef
$(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib: flow/sram_views.tcl
	tclsh flow/sram_views.tcl $(VIEWS)
	touch $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib

$(STAMPS)/synth.sum: FORCE | views
	$(call stamp,$(SYNTH_INPUTS),floorplan)
$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),placement)
$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),end)

synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

global-place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sum
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

TIMING_DB ?= $(RESULTS)/3_place.odb
place-timing:
	$(ORFS) TIMING_DB=$(CURDIR)/$(TIMING_DB) run RUN_SCRIPT=$(CURDIR)/flow/place_timing.tcl 2>&1 | tee $(REPORTS)/place_timing.txt

# ci: through global placement, then the flow checks and the floorplan check
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -k flow-checks check-floorplan

flow-checks:
	$(ORFS) FLOW_CHECK_DB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl 2>&1 | tee $(LOGS)/flow_checks.log

check-floorplan:
	$(CHECK_ENV) openroad -no_splash -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt

# The check must fail on these settings, which let signals route on met5,
# and for that reason.
check-floorplan-bad:
	@if $(CHECK_ENV) CHECK_SETTINGS=tests/cases/check_floorplan/met5_signals.mk \
	  openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan_bad.txt 2>&1; then \
	  echo "check_floorplan passed a bad input"; exit 1; fi
	@grep '^FAIL settings MAX_ROUTING_LAYER' $(REPORTS)/check_floorplan_bad.txt
	@echo "check_floorplan failed on the bad input, as it must"

# placement picture for the documents; PICTURE_DB names the database
PICTURE_DB ?= $(RESULTS)/3_place.odb
PICTURE_PNG ?= doc/tsi_placed.png
picture:
	@mkdir -p $(BUILD)/picture
	echo "read_db $(PICTURE_DB); write_def $(BUILD)/picture/layout.def" | openroad -no_splash -no_init -exit
	PICTURE_DEF=$(BUILD)/picture/layout.def PICTURE_PNG=$(PICTURE_PNG) klayout -zz -r flow/layout_picture.py

# function checks: the lock, design.json, every bench run and the mutants
bench:
	signoff run signoff/tsi.toml --only lock,design,bench --out build/signoff/bench
ci-function:
	signoff run signoff/tsi.toml --only lock,design,bench,mutants --out build/signoff/ci-function

# constraints and taps of the database after global placement
ci-early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/tsi.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci-early

# the README's test command, run by CI; the function checks run beside the flow
CI_STEPS = ci-flow check-floorplan-bad ci-early
ci:
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory ci-function > build/signoff/ci-function.log 2>&1 & function=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	if wait $$function; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: ci-function failed"; fi; \
	cat build/signoff/ci-function.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)
