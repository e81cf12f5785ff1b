.PHONY: eco eco-count eco-count-bad eco-signoff-run handoff-eco

# ECO revision tsi_eco: a script on a copy of the base's final database.
# The script writes the flow's fill stage of a variant of its own, under
# build/eco, and the flow's finishing steps then write the database, DEF,
# netlist and GDS there as they do for the base.
ECO_BASE_DB ?= $(RESULTS)/6_final.odb
ECO_BUILD := build/eco
ECO_RESULTS := $(ECO_BUILD)/results/sky130hd/tsi/eco
ECO_REPORTS := $(ECO_BUILD)/reports/sky130hd/tsi/eco
ECO_LOGS := $(ECO_BUILD)/logs/sky130hd/tsi/eco
ECO_THREADS ?= 8
# empty: detailed route runs to the end; a number stops it after that
# iteration; none keeps the global route of the changed nets, only to try
# the script on a base whose route has violations
# While the base's own detailed route stops after its second iteration
# (TSI_MACRO_OVERFLOW in flow/config.mk), the ECO's stops there too: run to
# the end, it works through the base's violations (eco-01).
TSI_MACRO_OVERFLOW := $(shell sed -n 's/^export TSI_MACRO_OVERFLOW = //p' flow/config.mk)
ifeq ($(TSI_MACRO_OVERFLOW),)
$(error no TSI_MACRO_OVERFLOW setting in flow/config.mk)
endif
ECO_DETAIL_ROUTE ?= $(if $(filter 1,$(TSI_MACRO_OVERFLOW)),1)
# the base's global route adjustments, which the script's incremental route uses too
TSI_ROUTE_ADJUSTMENTS := $(shell sed -n 's/^export TSI_ROUTE_ADJUSTMENTS = //p' flow/config.mk)
ifneq ($(words $(TSI_ROUTE_ADJUSTMENTS)),4)
$(error TSI_ROUTE_ADJUSTMENTS in flow/config.mk must give four adjustments, met1 to met4)
endif

ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_BUILD) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) TSI_ROOT=$(CURDIR) \
  TSI_VIEWS=$(CURDIR)/$(VIEWS) TSI_VERILOG_FILES="$(RTL_PATHS)"

eco: $(ECO_RESULTS)/6_final.gds

# The script stops where its route meets a pin without an access point on
# a net it kept (DRT-1231), names that net in eco_access_nets.txt, and runs
# again without the wires of the nets named there, at most three times.
ECO_ACCESS_NETS = $(ECO_RESULTS)/eco_access_nets.txt

# the base flow finishes first when the base is its own final database
ECO_BASE_BUILD = $(if $(filter $(RESULTS)/6_final.odb,$(ECO_BASE_DB)),$(RESULTS)/6_final.gds)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE_BUILD) $(ECO_BASE_DB) eco/eco.tcl flow/extract.tcl flow/wire_patches.tcl constraints/tsi_eco_func.sdc constraints/tsi_func.sdc | views
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_ACCESS_NETS)
	for attempt in 1 2 3; do \
	  named=$$(cat $(ECO_ACCESS_NETS) 2>/dev/null | wc -l); \
	  if ECO_BASE_DB=$(ECO_BASE_DB) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_THREADS=$(ECO_THREADS) \
	    ECO_DETAIL_ROUTE="$(ECO_DETAIL_ROUTE)" TSI_ROUTE_ADJUSTMENTS="$(TSI_ROUTE_ADJUSTMENTS)" TSI_ROOT=$(CURDIR) TSI_VIEWS=$(CURDIR)/$(VIEWS) \
	    openroad -no_splash -no_init -threads $(ECO_THREADS) -exit eco/eco.tcl 2>&1 | tee $(ECO_LOGS)/eco.log; then break; fi; \
	  if [ $$attempt -eq 3 ] || [ $$(cat $(ECO_ACCESS_NETS) 2>/dev/null | wc -l) -le $$named ]; then exit 1; fi; \
	done

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report do-gds

# added, resized and moved instances against 3% of the base's
ECO_COUNT_WORK := $(ECO_BUILD)/count
eco-count:
	python3 scripts/eco_count.py $(ECO_BASE_DB) $(ECO_RESULTS)/6_final.odb $(ECO_COUNT_WORK) \
	  --report build/signoff/tsi_eco/report.json

# The count must fail on a copy of the base in which 4% of the instances
# are moved by one site.
ECO_COUNT_BAD := $(ECO_BUILD)/count-bad
eco-count-bad:
	@mkdir -p $(ECO_COUNT_BAD)
	ECO_BAD_IN=$(ECO_BASE_DB) ECO_BAD_OUT=$(ECO_COUNT_BAD)/moved.odb \
	  openroad -no_splash -no_init -exit tests/cases/eco_count/move_four_percent.tcl > $(ECO_COUNT_BAD)/moved_edit.log 2>&1
	@if python3 scripts/eco_count.py $(ECO_BASE_DB) $(ECO_COUNT_BAD)/moved.odb $(ECO_COUNT_BAD)/work \
	  > $(ECO_COUNT_BAD)/count.txt 2>&1; then \
	  cat $(ECO_COUNT_BAD)/count.txt; echo "eco_count passed a database with 4% of its instances moved"; exit 1; fi
	@moved=$$(sed -n 's/^moved \([0-9]*\) of .*/\1/p' $(ECO_COUNT_BAD)/moved_edit.log); \
	  test -n "$$moved" && grep "^eco: 0 added, 0 resized, $$moved moved" $(ECO_COUNT_BAD)/count.txt
	@grep '^FAIL eco count' $(ECO_COUNT_BAD)/count.txt
	@echo "eco_count failed on the moved copy, as it must"

# hand-off views of the ECO database, made by the base's handoff target
# with the revision's name on every file and its own constraints by mode
ECO_HANDOFF_DB ?= $(ECO_RESULTS)/6_final.odb
ECO_HANDOFF_GDS ?= $(ECO_RESULTS)/6_final.gds
handoff-eco: $(filter $(ECO_RESULTS)/6_final.gds,$(ECO_HANDOFF_GDS))
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff-eco HANDOFF_DB=$(ECO_HANDOFF_DB) \
	  HANDOFF_GDS=$(ECO_HANDOFF_GDS) HANDOFF_NAME=tsi_eco HANDOFF_SDC_PREFIX=tsi_eco

eco-signoff-run:
	signoff run signoff/tsi_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/tsi_eco
	@test "$$(python3 -c 'import json; print(json.load(open("build/signoff/tsi_eco/report.json"))["verdict"])')" = PASS
