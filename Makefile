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

SYNTH_INPUTS = $(RTL) flow/synth.tcl flow/tsi_flow.sdc constraints/tsi_func.sdc $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
FLOORPLAN_INPUTS = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc flow/geometry.tcl flow/outline.tcl \
  flow/pins.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl \
  flow/power_sources.tcl flow/edge_channels.tcl
PLACE_INPUTS = $(RESULTS)/2_floorplan.odb flow/pre_global_place.tcl flow/route_layers.tcl flow/post_global_place.tcl flow/halo_clear.tcl flow/port_registers.tcl flow/capture_registers.tcl \
  flow/scan_stitch.tcl flow/gap_buffers.tcl flow/bus_copies.tcl flow/gap_clear.tcl flow/synchronizers.tcl flow/pre_detail_place.tcl flow/geometry.tcl flow/tsi_flow.sdc constraints/tsi_func.sdc
CTS_INPUTS = $(RESULTS)/3_place.odb flow/pre_cts.tcl flow/clock_trunk.tcl flow/post_cts.tcl flow/geometry.tcl flow/gap_clear.tcl \
  flow/tsi_flow.sdc constraints/tsi_func.sdc
ROUTE_INPUTS = $(RESULTS)/4_cts.odb flow/pre_global_route.tcl flow/route_layers.tcl flow/clock_routing.tcl flow/post_global_route.tcl
DETAIL_INPUTS = $(RESULTS)/5_1_grt.odb flow/pre_detail_route.tcl flow/clock_guides.tcl flow/route_layers.tcl
REPAIR_INPUTS = $(RESULTS)/5_2_route.odb flow/route_repair.tcl flow/route_layers.tcl flow/extract.tcl flow/wire_patches.tcl \
  flow/route_timing.tcl flow/tsi_flow.sdc constraints/tsi_func.sdc constraints/tsi_shift.sdc
FINISH_INPUTS = $(RESULTS)/5_route.odb flow/clock_eco.tcl flow/route_layers.tcl

CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_LEGAL ?= 0
CHECK_ENV = CHECK_FLOORPLAN=$(RESULTS)/2_floorplan.odb CHECK_PLACED=$(CHECK_DB) CHECK_LEGAL=$(CHECK_LEGAL) \
  CHECK_NETLIST=$(RESULTS)/1_2_yosys.v CHECK_SETTINGS=flow/config.mk CHECK_SDC=$(RESULTS)/2_floorplan.sdc \
  CHECK_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib"

.PHONY: long-paths all views synth floorplan global-place place cts global-route detail-route route finish routed-picture clock-report clock-report-bad sram-hold sram-hold-bad place-timing picture bench ci ci-function ci-early ci-flow flow-checks check-floorplan check-floorplan-bad clean-flow FORCE \
  sram-pins scan-sim scan-sim-bad xcheck xcheck-bad overflow-map unit-stats
all: place

# A stage reruns when the content of its inputs changes. Each stamp holds
# their checksums and is rewritten only when one of them differs. A stage
# reads the settings of config.mk up to the section of the next stage.
define stamp
	@mkdir -p $(STAMPS)
	@if [ -z "$(strip $(RTL))" ]; then echo "no RTL: design.json has no files, or give RTL=..."; exit 1; fi
	@new=$@.$$$$.new; { sha256sum $(1); sed '/^# $(2)$$/,$$d' flow/config.mk | sha256sum; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(notdir $@): inputs changed"; fi
endef

views: $(VIEWS)/$(SRAM).lef
$(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib: flow/sram_views.tcl
	tclsh flow/sram_views.tcl $(VIEWS)
	touch $(VIEWS)/$(SRAM).lef $(VIEWS)/$(SRAM)_TT_1p8V_25C.lib

# pin table of the macro for the specification, committed with its generator
sram-pins: views
	SRAM_PINS_LEF=$(VIEWS)/$(SRAM).lef openroad -no_splash -no_init -exit scripts/sram_pins.tcl

$(STAMPS)/synth.sum: FORCE | views
	$(call stamp,$(SYNTH_INPUTS),floorplan)
$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.odb FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),placement)
$(STAMPS)/place.sum: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),clock tree)
$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(CTS_INPUTS),routing)
$(STAMPS)/route.sum: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),detailed routing)
$(STAMPS)/detail.sum: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(DETAIL_INPUTS),repair after routing)
$(STAMPS)/repair.sum: $(RESULTS)/5_2_route.odb FORCE
	$(call stamp,$(REPAIR_INPUTS),finishing)
$(STAMPS)/finish.sum: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(FINISH_INPUTS),end of settings)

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

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) clean_cts
	$(ORFS) do-cts

global-route: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/route.sum
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt

detail-route: $(RESULTS)/5_2_route.odb
$(RESULTS)/5_2_route.odb: $(STAMPS)/detail.sum
	$(ORFS) do-5_2_route

# repair on the routed database in up to two rounds (flow/route_repair.tcl,
# saved as 5_3_0_repair.odb and 5_3_1_repair.odb), then the fill
# (5_3_fillcell.odb, copied to 5_route.odb). Where the stage's route meets
# a pin without an access point on a net it kept (DRT-1231), the stage
# names that net in 5_3_access_nets.txt and stops, and it runs again
# without the wires of the nets named there, at most three times.
ACCESS_NETS = $(RESULTS)/5_3_access_nets.txt
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/repair.sum
	rm -f $(ACCESS_NETS)
	for attempt in 1 2 3; do \
	  named=$$(cat $(ACCESS_NETS) 2>/dev/null | wc -l); \
	  if $(ORFS) do-5_3_fillcell; then break; fi; \
	  if [ $$attempt -eq 3 ] || [ $$(cat $(ACCESS_NETS) 2>/dev/null | wc -l) -le $$named ]; then exit 1; fi; \
	done
	$(ORFS) do-5_route do-5_route.sdc

finish: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/finish.sum
	$(ORFS) clean_finish
	$(ORFS) do-finish do-gds

# insertion delay, skew and clock slew, one session for each corner;
# CLOCK_SPEF names the parasitics of a routed database, with CORNER standing
# for the corner's Liberty name, else they are estimated
CLOCK_DB ?= $(RESULTS)/4_cts.odb
CLOCK_SPEF ?=
CLOCK_LIMITS ?= 3.5 0.6
CLOCK_REPORT = $(REPORTS)/clock_report.txt
CLOCK_ENV = CLOCK_DB=$(CLOCK_DB) TSI_ROOT=$(CURDIR) CLOCK_SRAM_LIB=$(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
CORNER_NAME_slow = ss_100C_1v60
CORNER_NAME_fast = ff_n40C_1v95
CORNER_SPEF = CLOCK_SPEF=$$(echo '$(CLOCK_SPEF)' | sed "s/CORNER/$$name/")
clock-report:
	@mkdir -p $(REPORTS)
	@rm -f $(CLOCK_REPORT)
	@failed=0; for corner in slow fast; do \
	  name=$$([ $$corner = slow ] && echo $(CORNER_NAME_slow) || echo $(CORNER_NAME_fast)); \
	  $(CLOCK_ENV) $(CORNER_SPEF) CLOCK_CORNER=$$corner CLOCK_LIMITS="$(CLOCK_LIMITS)" \
	    openroad -no_splash -no_init -exit scripts/clock_report.tcl 2>&1 | tee -a $(CLOCK_REPORT) || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "clock report failed"; exit 1; fi

# The report must fail on the placed database, which has no tree, and on a
# copy of CLOCK_DB in which the clock buffer with the most sinks is a clkbuf_1.
CLOCK_BAD := $(BUILD)/clock-report-bad
clock-report-bad:
	@if $(MAKE) --no-print-directory clock-report CLOCK_DB=$(RESULTS)/3_place.odb CLOCK_SPEF= \
	  CLOCK_REPORT=$(REPORTS)/clock_report_bad.txt > /dev/null 2>&1; then \
	  echo "clock report passed a database without a tree"; exit 1; fi
	@grep '^FAIL .*no tree' $(REPORTS)/clock_report_bad.txt
	@mkdir -p $(CLOCK_BAD)
	CLOCK_EDIT_IN=$(CLOCK_DB) CLOCK_EDIT_OUT=$(CLOCK_BAD)/weak_buffer.odb \
	  openroad -no_splash -no_init -exit tests/cases/clock_report/weak_buffer.tcl > $(CLOCK_BAD)/weak_buffer_edit.log 2>&1
	@if $(MAKE) --no-print-directory clock-report CLOCK_DB=$(CLOCK_BAD)/weak_buffer.odb CLOCK_SPEF= \
	  CLOCK_REPORT=$(CLOCK_BAD)/clock_report.txt > /dev/null 2>&1; then \
	  echo "clock report passed a clkbuf_1 on a loaded clock net"; exit 1; fi
	@net=$$(sed -n 's/^weak clock net //p' $(CLOCK_BAD)/weak_buffer_edit.log); \
	  test -n "$$net" && grep '^FAIL .* clock slew ' $(CLOCK_BAD)/clock_report.txt | grep -F " on $$net"
	@echo "clock report failed on both bad databases, as it must"

# SRAM read capture hold, one session for each corner
SRAM_HOLD_REPORT = $(REPORTS)/sram_hold.txt
sram-hold:
	@mkdir -p $(REPORTS)
	@rm -f $(SRAM_HOLD_REPORT)
	@failed=0; for corner in slow fast; do \
	  name=$$([ $$corner = slow ] && echo $(CORNER_NAME_slow) || echo $(CORNER_NAME_fast)); \
	  $(CLOCK_ENV) $(CORNER_SPEF) CLOCK_CORNER=$$corner \
	    openroad -no_splash -no_init -exit scripts/sram_hold.tcl 2>&1 | tee -a $(SRAM_HOLD_REPORT) || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "SRAM capture hold failed"; exit 1; fi

# The check must fail on a copy of CLOCK_DB in which four delay cells stand
# in front of the clock pin of one capture register.
SRAM_HOLD_BAD := $(BUILD)/sram-hold-bad
sram-hold-bad:
	@mkdir -p $(SRAM_HOLD_BAD)
	SRAM_EDIT_IN=$(CLOCK_DB) SRAM_EDIT_OUT=$(SRAM_HOLD_BAD)/late_capture.odb \
	  openroad -no_splash -no_init -exit tests/cases/sram_hold/late_capture.tcl > $(SRAM_HOLD_BAD)/late_capture_edit.log 2>&1
	@if $(MAKE) --no-print-directory sram-hold CLOCK_DB=$(SRAM_HOLD_BAD)/late_capture.odb CLOCK_SPEF= \
	  SRAM_HOLD_REPORT=$(SRAM_HOLD_BAD)/sram_hold.txt > /dev/null 2>&1; then \
	  echo "sram_hold passed a late capture clock"; exit 1; fi
	@register=$$(sed -n 's/^late capture register //p' $(SRAM_HOLD_BAD)/late_capture_edit.log); \
	  test -n "$$register" && grep '^FAIL ' $(SRAM_HOLD_BAD)/sram_hold.txt | grep -F " to $$register/D "
	@echo "sram_hold failed on the late capture register, as it must"

TIMING_DB ?= $(RESULTS)/3_place.odb
place-timing:
	$(ORFS) TIMING_DB=$(CURDIR)/$(TIMING_DB) run RUN_SCRIPT=$(CURDIR)/flow/place_timing.tcl 2>&1 | tee $(REPORTS)/place_timing.txt

# ci: through global placement, then the flow checks and the floorplan check
# the longest full-cycle wires at the slow corner (TIMING_DB, default
# the database after the tree)
long-paths:
	$(ORFS) TIMING_DB=$(CURDIR)/$(LONG_PATHS_DB) run RUN_SCRIPT=$(CURDIR)/flow/long_paths.tcl 2>&1 | tee $(REPORTS)/long_paths.txt
LONG_PATHS_DB ?= $(RESULTS)/4_cts.odb

ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -k flow-checks check-floorplan

flow-checks:
	$(ORFS) FLOW_CHECK_DB=$(CURDIR)/$(RESULTS)/3_3_place_gp.odb run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl 2>&1 | tee $(LOGS)/flow_checks.log

check-floorplan:
	$(CHECK_ENV) CHECK_PENDING=signoff/pending openroad -no_splash -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee $(REPORTS)/check_floorplan.txt

# The check must fail on these settings, which let signals route on met5,
# and on a placed copy with one fault for each floorplan verdict, read with
# a floorplan copy whose core is too narrow for the ratio. The copies must
# fail every verdict listed in misplaced.fails, with exactly one capture
# register and one port register away from its pin and one row and one
# cell in a halo, and no verdict beyond those unless the unchanged database
# fails it too (the settings run reads that database).
CHECK_BAD := $(BUILD)/check-floorplan-bad
CHECK_CASES := tests/cases/check_floorplan
check-floorplan-bad:
	@mkdir -p $(CHECK_BAD)
	@if $(CHECK_ENV) CHECK_SETTINGS=$(CHECK_CASES)/met5_signals.mk \
	  openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(CHECK_BAD)/met5_signals.txt 2>&1; then \
	  echo "check_floorplan passed a bad input"; exit 1; fi
	@grep '^FAIL settings MAX_ROUTING_LAYER:' $(CHECK_BAD)/met5_signals.txt
	@grep '^PASS settings MIN_ROUTING_LAYER:' $(CHECK_BAD)/met5_signals.txt
	FAULT_INPUT=$(CHECK_DB) FAULT_OUTPUT=$(CHECK_BAD)/misplaced.odb \
	  openroad -no_splash -no_init -exit $(CHECK_CASES)/misplaced.tcl > $(CHECK_BAD)/misplaced.log 2>&1
	FAULT_INPUT=$(RESULTS)/2_floorplan.odb FAULT_OUTPUT=$(CHECK_BAD)/narrow.odb FAULT_OUTLINE=1 \
	  openroad -no_splash -no_init -exit $(CHECK_CASES)/misplaced.tcl > $(CHECK_BAD)/narrow.log 2>&1
	@if $(CHECK_ENV) CHECK_FLOORPLAN=$(CHECK_BAD)/narrow.odb CHECK_PLACED=$(CHECK_BAD)/misplaced.odb \
	  openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > $(CHECK_BAD)/misplaced.txt 2>&1; then \
	  echo "check_floorplan passed a misplaced database"; exit 1; fi
	@while read -r name; do \
	  grep -F "FAIL $$name:" $(CHECK_BAD)/misplaced.txt || { echo "no failure of $$name on the misplaced copy"; exit 1; }; \
	done < $(CHECK_CASES)/misplaced.fails
	@awk '/^FAIL capture registers:/ { print; found = $$4 == $$6 - 1 } END { exit !found }' $(CHECK_BAD)/misplaced.txt
	@awk '/^FAIL port registers:/ { print; found = $$4 == $$6 - 1 } END { exit !found }' $(CHECK_BAD)/misplaced.txt
	@grep '^FAIL halo rows: 1 rows ' $(CHECK_BAD)/misplaced.txt
	@grep '^FAIL halos: 1 cells ' $(CHECK_BAD)/misplaced.txt
	@grep -E '^(PASS|FAIL) utilization:' $(CHECK_BAD)/misplaced.txt
	@grep '^PASS place u_c0/u_macro:' $(CHECK_BAD)/misplaced.txt
	@grep '^PASS orientation u_c0/u_macro:' $(CHECK_BAD)/misplaced.txt
	@grep '^PASS macro pins u_c0/u_macro:' $(CHECK_BAD)/misplaced.txt
	@grep '^PASS gap height west 2:' $(CHECK_BAD)/misplaced.txt
	@grep '^PASS strip height north:' $(CHECK_BAD)/misplaced.txt
	@grep '^PASS leg width nw:' $(CHECK_BAD)/misplaced.txt
	@grep '^FAIL ' $(CHECK_BAD)/met5_signals.txt | cut -d: -f1 | sed 's/^FAIL //' | \
	  cat - $(CHECK_CASES)/misplaced.fails | sort -u > $(CHECK_BAD)/allowed.txt
	@grep '^FAIL ' $(CHECK_BAD)/misplaced.txt | cut -d: -f1 | sed 's/^FAIL //' | sort -u | \
	  comm -23 - $(CHECK_BAD)/allowed.txt > $(CHECK_BAD)/unexpected.txt
	@if [ -s $(CHECK_BAD)/unexpected.txt ]; then \
	  echo "the misplaced copy fails beyond its faults:"; cat $(CHECK_BAD)/unexpected.txt; exit 1; fi
	@echo "check_floorplan failed on the bad inputs, as it must"

# placement picture for the documents; PICTURE_DB names the database
PICTURE_DB ?= $(RESULTS)/3_place.odb
PICTURE_PNG ?= doc/tsi_placed.png
picture:
	@mkdir -p $(BUILD)/picture
	echo "read_db $(PICTURE_DB); write_def $(BUILD)/picture/layout.def" | openroad -no_splash -no_init -exit
	PICTURE_DEF=$(BUILD)/picture/layout.def PICTURE_PNG=$(PICTURE_PNG) klayout -zz -r flow/layout_picture.py

# routed layout picture from the GDS
ROUTED_GDS ?= $(RESULTS)/6_final.gds
ROUTED_PNG ?= doc/tsi_routed.png
routed-picture:
	PICTURE_GDS=$(ROUTED_GDS) PICTURE_PNG=$(ROUTED_PNG) klayout -zz -r flow/routed_picture.py

# scan shift through every chain; SCAN_DB is a database or a netlist
SCAN_DB ?= $(RESULTS)/3_place.odb
SCAN_WORK ?= build/dft/scan-sim
scan-sim:
	python3 scripts/scan_shift_sim.py $(SCAN_DB) $(SCAN_WORK)

# The check must fail on three edited copies of the database. The trace
# finds chain 3 cut in the middle and a flop of chain 2 moved to mclk, and
# only the shift finds a scan enable of chain 5 held low.
SCAN_BAD := build/dft/scan-sim-bad
scan-sim-bad:
	@mkdir -p $(SCAN_BAD)
	SCAN_EDIT_IN=$(SCAN_DB) SCAN_EDIT_OUT=$(SCAN_BAD)/cut.odb openroad -no_splash -no_init -exit tests/cases/scan_shift/cut_chain.tcl > $(SCAN_BAD)/cut_edit.log 2>&1
	SCAN_EDIT_IN=$(SCAN_DB) SCAN_EDIT_OUT=$(SCAN_BAD)/clock.odb openroad -no_splash -no_init -exit tests/cases/scan_shift/cross_clock.tcl > $(SCAN_BAD)/clock_edit.log 2>&1
	SCAN_EDIT_IN=$(SCAN_DB) SCAN_EDIT_OUT=$(SCAN_BAD)/enable.odb openroad -no_splash -no_init -exit tests/cases/scan_shift/enable_low.tcl > $(SCAN_BAD)/enable_edit.log 2>&1
	@if python3 scripts/scan_shift_sim.py $(SCAN_BAD)/cut.odb $(SCAN_BAD)/cut > $(SCAN_BAD)/cut.txt 2>&1; then \
	  echo "scan_shift_sim passed a cut chain"; exit 1; fi
	@grep '^FAIL chain 3: broken' $(SCAN_BAD)/cut.txt
	@if python3 scripts/scan_shift_sim.py $(SCAN_BAD)/clock.odb $(SCAN_BAD)/clock > $(SCAN_BAD)/clock.txt 2>&1; then \
	  echo "scan_shift_sim passed a chain across clocks"; exit 1; fi
	@grep '^FAIL chain 2: clocked by clk, mclk' $(SCAN_BAD)/clock.txt
	@if python3 scripts/scan_shift_sim.py $(SCAN_BAD)/enable.odb $(SCAN_BAD)/enable > $(SCAN_BAD)/enable.txt 2>&1; then \
	  echo "scan_shift_sim passed a held scan enable"; exit 1; fi
	@grep '^FAIL chain 5: .* bits differ' $(SCAN_BAD)/enable.txt
	@test $$(grep -c '^PASS chain' $(SCAN_BAD)/enable.txt) -eq 7
	@echo "scan_shift_sim failed on every bad input, as it must"

# four-state run of the RTL, control outputs known after reset
XCHECK_WORK ?= build/dft/xcheck
xcheck:
	python3 scripts/xcheck_sim.py $(XCHECK_WORK) $(RTL)

# The check must fail on an RTL copy in which init_busy has lost its reset
# value, and on a bench that never asserts the resets.
XCHECK_BAD := build/dft/xcheck-bad
xcheck-bad:
	@rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)/rtl
	cp $(RTL) $(XCHECK_BAD)/rtl/
	sed -f tests/cases/xcheck/init_busy_no_reset.sed rtl/tsi_frame.sv > $(XCHECK_BAD)/rtl/tsi_frame.sv
	@! cmp -s rtl/tsi_frame.sv $(XCHECK_BAD)/rtl/tsi_frame.sv
	@if python3 scripts/xcheck_sim.py $(XCHECK_BAD)/edited $(addprefix $(XCHECK_BAD)/rtl/,$(notdir $(RTL))) > $(XCHECK_BAD)/edited.txt 2>&1; then \
	  echo "xcheck_sim passed an RTL without the init_busy reset"; exit 1; fi
	@grep '^FAIL xcheck: cfg_in_ready is x' $(XCHECK_BAD)/edited.txt
	@if python3 scripts/xcheck_sim.py $(XCHECK_BAD)/no-reset --reset-ns 0 $(RTL) > $(XCHECK_BAD)/no-reset.txt 2>&1; then \
	  echo "xcheck_sim passed a bench without reset"; exit 1; fi
	@grep '^FAIL xcheck: [0-9]* unknown' $(XCHECK_BAD)/no-reset.txt
	@echo "xcheck_sim failed on both bad inputs, as it must"

# function checks: the lock, design.json, every bench run, the mutants and coverage
bench:
	signoff run signoff/tsi.toml --only lock,design,bench --out build/signoff/bench
ci-function:
	signoff run signoff/tsi.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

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

.PHONY: handoff power-sources signoff signoff-run

# hand-off views of the final database
# The GDS is built first, unless HANDOFF_GDS names another file. Each corner
# has its own openroad session, so that no view mixes two corners.
# HANDOFF_NAME starts every file name, and HANDOFF_SDC_PREFIX names the
# constraints read from constraints/ (the ECO revision sets both).
HANDOFF := build/handoff
HANDOFF_DB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_NAME ?= tsi
HANDOFF_SDC_PREFIX ?= tsi
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF) TSI_ROOT=$(CURDIR) \
  HANDOFF_NAME=$(HANDOFF_NAME) HANDOFF_SDC_PREFIX=$(HANDOFF_SDC_PREFIX) \
  HANDOFF_SRAM_LIB=$(CURDIR)/$(VIEWS)/$(SRAM)_TT_1p8V_25C.lib
handoff: $(filter $(RESULTS)/6_final.gds,$(HANDOFF_GDS)) | views
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/work
	@failed=0; \
	session() { \
	  name=$$1; script=$$2; shift 2; log=$(HANDOFF)/work/$$name.log; \
	  if env "$$@" $(HANDOFF_ENV) openroad -no_splash -no_init -exit $$script > $$log 2>&1 && grep -q '^PASS' $$log; then \
	    grep '^PASS' $$log; \
	  else \
	    failed=1; grep '^FAIL' $$log || echo "FAIL $$name: see $$log"; \
	  fi; \
	}; \
	if cp $(HANDOFF_GDS) $(HANDOFF)/$(HANDOFF_NAME).gds 2> /dev/null; then echo "PASS gds: $(HANDOFF_NAME).gds"; \
	else failed=1; echo "FAIL gds: no $(HANDOFF_GDS)"; fi; \
	for corner in $(HANDOFF_CORNERS); do \
	  session $$corner scripts/handoff_corner.tcl HANDOFF_CORNER=$$corner; \
	done; \
	session views scripts/handoff.tcl; \
	for mode in func shift; do \
	  session $$mode scripts/handoff_sdc.tcl HANDOFF_MODE=$$mode; \
	done; \
	exit $$failed

# feed points for the IR analysis
# signoff takes power sources only as written out in its configuration, so
# the floorplan's list is generated into an included file and committed.
# Sign-off holds the committed file to a fresh one ([[rebuilt]]).
POWER_SOURCES = $(BUILD)/power/tsi.sources.toml
power-sources: $(POWER_SOURCES)
	cp $(POWER_SOURCES) signoff/tsi.sources.toml

$(POWER_SOURCES): $(RESULTS)/2_floorplan.odb
	@mkdir -p $(dir $@)
	{ echo "# generated by make power-sources from the floorplan's met5 strap ends (flow/power_sources.tcl)"; \
	  echo "[power]"; cat $(REPORTS)/power_sources.toml; } > $@.new
	mv $@.new $@

# sign-off: the flow to GDS, the hand-off views, the sign-off command and the
# project's own scripts. Every item runs, and one that fails fails the whole,
# SIGNOFF OPEN included. Once the base is final, its items and the ECO's
# run side by side.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
FINAL_DB = $(RESULTS)/6_final.odb
FINAL_SPEF = $(HANDOFF)/tsi_CORNER.spef
# the ECO's clock figures read its hand-off SPEF of each corner too, as the base's do
ECO_FINAL_SPEF = build/handoff-eco/tsi_eco_CORNER.spef
SIGNOFF_LOGS = build/signoff/logs
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6
signoff-run:
	signoff run signoff/tsi.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/tsi
	@test "$$(python3 -c 'import json; print(json.load(open("build/signoff/tsi/report.json"))["verdict"])')" = PASS

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@item() { \
	  name=$$1; shift; log=$(SIGNOFF_LOGS)/$$name.log; \
	  if $(MAKE) --no-print-directory "$$@" > $$log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  detail=$$(grep '^SIGNOFF ' $$log | tail -1); \
	  [ -n "$$detail" ] || detail=$$(grep -m1 -E '^FAIL|No rule to make target' $$log); \
	  [ -n "$$detail" ] || detail=$$(grep -v '^[[:space:]]*$$' $$log | tail -1); \
	  echo "$$verdict $$name: $$detail"; \
	}; \
	item flow finish > $(SIGNOFF_LOGS)/flow.verdict; \
	{ \
	  item handoff handoff; \
	  item power-sources $(POWER_SOURCES); \
	  item signoff signoff-run; \
	  item scan-sim scan-sim SCAN_DB=$(FINAL_DB) SCAN_WORK=build/dft/scan-sim-final; \
	  item xcheck xcheck; \
	  item clock-report clock-report CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF); \
	  item floorplan check-floorplan CHECK_DB=$(RESULTS)/3_place.odb CHECK_LEGAL=1; \
	  item sram-hold sram-hold CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF); \
	} > $(SIGNOFF_LOGS)/base.verdict & \
	{ \
	  item eco eco; \
	  item eco-signoff eco-signoff-run; \
	  item eco-count eco-count; \
	  item eco-scan-sim scan-sim SCAN_DB=$(ECO_RESULTS)/6_final.odb SCAN_WORK=build/dft/scan-sim-eco; \
	  item handoff-eco handoff-eco; \
	  item eco-clock-report clock-report CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_FINAL_SPEF) \
	    CLOCK_REPORT=$(ECO_REPORTS)/clock_report.txt; \
	  item eco-sram-hold sram-hold CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=$(ECO_FINAL_SPEF) \
	    SRAM_HOLD_REPORT=$(ECO_REPORTS)/sram_hold.txt; \
	} > $(SIGNOFF_LOGS)/eco.verdict & \
	wait; \
	cat $(SIGNOFF_LOGS)/flow.verdict $(SIGNOFF_LOGS)/base.verdict $(SIGNOFF_LOGS)/eco.verdict | tee $(SIGNOFF_LOGS)/verdicts.txt; \
	passed=$$(grep -c '^PASS' $(SIGNOFF_LOGS)/verdicts.txt); \
	failed=$$(grep -vc '^PASS' $(SIGNOFF_LOGS)/verdicts.txt); \
	echo "signoff: $$passed passed, $$failed failed, logs in $(SIGNOFF_LOGS)"; \
	test $$failed -eq 0 && test $$passed -eq 16

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS)

# global route overflow by region of the ring (OVERFLOW_DB, default the
# global route after the tree, and its congestion report)
OVERFLOW_DB ?= $(RESULTS)/5_1_grt.odb
OVERFLOW_REPORT ?= $(REPORTS)/congestion.rpt
overflow-map:
	REGIONS_DB=$(OVERFLOW_DB) REGIONS_FILE=$(REPORTS)/regions.txt openroad -no_splash -no_init -exit scripts/regions.tcl > $(LOGS)/regions.log 2>&1
	python3 scripts/overflow_regions.py $(OVERFLOW_REPORT) $(REPORTS)/regions.txt | tee $(REPORTS)/overflow_regions.txt

# cells, flip-flops and wirelength by unit, and the densest cuts (UNIT_DB,
# default global placement)
UNIT_DB ?= $(RESULTS)/3_3_place_gp.odb
unit-stats:
	UNIT_DB=$(UNIT_DB) openroad -no_splash -no_init -exit scripts/unit_stats.tcl 2>&1 | grep -v '^\[INFO' | tee $(REPORTS)/unit_stats.txt

include eco/eco.mk
