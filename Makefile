# ============================================================================
# Makefile: synthesis and layout flow of Archway-AQM
# ============================================================================

VARIANT ?= base

# make signoff RELEASE=1: the sign-offs apply the release bars
RELEASE ?= 0

# Every stage runs at this thread count, whatever the command line says:
# placement and routing repeat exactly only at a fixed count, and the two
# revisions side by side take 14 of the machine's 15 cores.
override THREADS := 7

ifeq ($(filter $(VARIANT),base ceded),)
$(error VARIANT must be base or ceded)
endif

BUILD   := build/$(VARIANT)
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports
STAMPS  := $(BUILD)/stamps

NETLIST := build/synth/aqm.v
AREA    := build/synth/area.txt
SDC     := constraints/func.sdc
COMMON  := flow/common.tcl flow/rc_estimate.tcl flow/settings.tcl $(SDC)

SYNTH_INPUTS := flow/synth.tcl design.json $(sort $(wildcard rtl/*.sv rtl/*.svh))

OPENROAD := openroad -no_init -exit -threads $(THREADS)

export VARIANT THREADS

SHELL := /bin/bash

.DEFAULT_GOAL := all

.PHONY: all synth floorplan scan pdn place cts route eco final views signoff check-floorplan ci-place ci clean
.PHONY: stage-2_1 stage-2_2 stage-2_3 stage-2_4 stage-2_5 stage-3_1 stage-3_2 stage-3_3 stage-3_4
.PHONY: stage-4_1 stage-4_2 stage-5_1 stage-5_2 stage-5_2c stage-5_3 stage-5_4 stage-5_5 stage-5_6 stage-5_7 stage-5_8 stage-6_1 stage-6_2

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes. Its stamp
# holds a hash over the script, the shared settings and SDC, the previous
# database and any other input, and is written only after a clean run.
#   $(1) stage name   $(2) script   $(3) input database
#   $(4) other inputs $(5) output file
define run_stage
	@mkdir -p $(LOGS) $(REPORTS) $(STAMPS)
	@hash=$$(sha256sum $(2) $(3) $(4) $(COMMON) | sha256sum | cut -d' ' -f1); \
	if [ -f $(5) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(STAMPS)/$(1) $(5); \
	  echo "$(1): $(2)"; \
	  start=$$(date +%s); \
	  if ! IN_DB=$(3) OUT_DB=$(BUILD)/$(1).odb $(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 \
	     || grep -q '^\[ERROR' $(LOGS)/$(1).log || [ ! -f $(5) ]; then \
	    tail -n 20 $(LOGS)/$(1).log; \
	    echo "$(1): failed, see $(LOGS)/$(1).log"; \
	    rm -f $(BUILD)/$(1).odb; \
	    exit 1; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1): $$seconds s"; \
	  echo "$(1) $$seconds" >> $(REPORTS)/runtimes.txt; \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth:
	@mkdir -p build/synth
	@hash=$$(sha256sum $(SYNTH_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(NETLIST) ] && [ -f $(AREA) ] && [ "$$hash" = "$$(cat build/synth/stamp 2>/dev/null)" ]; then \
	  echo "synth: up to date"; \
	else \
	  rm -f build/synth/stamp; \
	  echo "synth: flow/synth.tcl"; \
	  if ! yosys -c flow/synth.tcl > build/synth/synth.log 2>&1 || [ ! -f $(NETLIST) ] || [ ! -f $(AREA) ]; then \
	    tail -n 20 build/synth/synth.log; \
	    echo "synth: failed, see build/synth/synth.log"; \
	    exit 1; \
	  fi; \
	  echo $$hash > build/synth/stamp; \
	fi

# ----------------------------------------------------------------------------
# Floorplan, scan and power grid
# ----------------------------------------------------------------------------

stage-2_1: synth
	$(call run_stage,2_1_floorplan,flow/floorplan.tcl,,$(NETLIST) $(AREA),$(BUILD)/2_1_floorplan.odb)

stage-2_2: stage-2_1
	$(call run_stage,2_2_macros,flow/macros.tcl,$(BUILD)/2_1_floorplan.odb,,$(BUILD)/2_2_macros.odb)

stage-2_3: stage-2_2
	$(call run_stage,2_3_pins,flow/pins.tcl,$(BUILD)/2_2_macros.odb,,$(BUILD)/2_3_pins.odb)

# Scan flops are swapped in before the grid, since scan_replace stops on a
# database that has one.
stage-2_4: stage-2_3
	$(call run_stage,2_4_scan,flow/scan_replace.tcl,$(BUILD)/2_3_pins.odb,,$(BUILD)/2_4_scan.odb)

stage-2_5: stage-2_4
	$(call run_stage,2_5_pdn,flow/pdn.tcl,$(BUILD)/2_4_scan.odb,,$(BUILD)/2_5_pdn.odb)

floorplan: stage-2_3
scan: stage-2_4
pdn: stage-2_5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

stage-3_1: stage-2_5
	$(call run_stage,3_1_global_place,flow/global_place.tcl,$(BUILD)/2_5_pdn.odb,flow/capture_cells.tcl,$(BUILD)/3_1_global_place.odb)

# Chains are stitched on the global placement, so that detailed placement
# legalises the lockup latch and repair_design buffers the chain wires.
stage-3_2: stage-3_1
	$(call run_stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(BUILD)/3_1_global_place.odb,,$(BUILD)/3_2_scan_stitch.odb)

stage-3_3: stage-3_2
	$(call run_stage,3_3_detail_place,flow/detail_place.tcl,$(BUILD)/3_2_scan_stitch.odb,,$(BUILD)/3_3_detail_place.odb)

stage-3_4: stage-3_3
	$(call run_stage,3_4_timing,flow/report_timing.tcl,$(BUILD)/3_3_detail_place.odb,,$(LOGS)/3_4_timing.log)

place: stage-3_4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

stage-4_1: stage-3_4
	$(call run_stage,4_1_cts,flow/cts.tcl,$(BUILD)/3_3_detail_place.odb,flow/clock_report.tcl flow/extract.tcl,$(BUILD)/4_1_cts.odb)

cts: stage-4_1

# An antenna diode beside each SRAM input and each gate on an SRAM output,
# before any routing
stage-4_2: stage-4_1
	$(call run_stage,4_2_macro_diodes,flow/macro_diodes.tcl,$(BUILD)/4_1_cts.odb,,$(BUILD)/4_2_macro_diodes.odb)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

stage-5_1: stage-4_2
	$(call run_stage,5_1_grt,flow/global_route.tcl,$(BUILD)/4_2_macro_diodes.odb,,$(BUILD)/5_1_grt.odb)

stage-5_2: stage-5_1
	$(call run_stage,5_2_drt,flow/detail_route.tcl,$(BUILD)/5_1_grt.odb,,$(BUILD)/5_2_drt.odb)

# Extracted slack against the global-route estimate at the worst endpoints
stage-5_2c: stage-5_2
	$(call run_stage,5_2_correlation,flow/correlation.tcl,$(BUILD)/5_2_drt.odb,flow/extract.tcl,$(REPORTS)/correlation.txt)

# Last setup and hold repair on the extracted wires of the routed design,
# with an incremental route of the nets it touches (an ECO on the routed
# database).
stage-5_3: export MODE := func
stage-5_3: stage-5_2c
	$(call run_stage,5_3_route_repair,flow/route_repair.tcl,$(BUILD)/5_2_drt.odb,flow/extract.tcl,$(BUILD)/5_3_route_repair.odb)

# The same repair in scan shift mode, hold only: there the paths between clk
# and reg_clk are timed on one waveform, which the func constraints leave out.
stage-5_4: export MODE := shift
stage-5_4: stage-5_3
	$(call run_stage,5_4_shift_repair,flow/route_repair.tcl,$(BUILD)/5_3_route_repair.odb,flow/extract.tcl constraints/shift.sdc,$(BUILD)/5_4_shift_repair.odb)

# A buffer beside each load pin still over its slew limit
stage-5_5: stage-5_4
	$(call run_stage,5_5_eco_slew,flow/eco_slew.tcl,$(BUILD)/5_4_shift_repair.odb,flow/extract.tcl,$(BUILD)/5_5_eco_slew.odb)

# One more setup repair on the extracted wires, where the rounds left a miss
stage-5_6: stage-5_5
	$(call run_stage,5_6_eco_setup,flow/eco_setup.tcl,$(BUILD)/5_5_eco_slew.odb,flow/extract.tcl,$(BUILD)/5_6_eco_setup.odb)

# Buffers moved next to their weak drivers on the paths that still miss
stage-5_7: stage-5_6
	$(call run_stage,5_7_eco_move,flow/eco_move.tcl,$(BUILD)/5_6_eco_setup.odb,flow/extract.tcl,$(BUILD)/5_7_eco_move.odb)

# Diodes again where a repair left an SRAM pin or a gate on an SRAM output
# without one
stage-5_8: stage-5_7
	$(call run_stage,5_8_macro_diodes,flow/macro_diodes.tcl,$(BUILD)/5_7_eco_move.odb,,$(BUILD)/5_8_macro_diodes.odb)

route: stage-5_2
eco: stage-5_8

# ----------------------------------------------------------------------------
# Fill, final views and GDS
# ----------------------------------------------------------------------------

stage-6_1: stage-5_8
	$(call run_stage,6_final,flow/finish.tcl,$(BUILD)/5_8_macro_diodes.odb,flow/stream_gds.py flow/clock_report.tcl flow/extract.tcl,$(BUILD)/6_final.gds)

# Hand-off views: LEF abstract, netlist, SDC, and SPEF and a timing model for
# each corner, one session a corner.
VIEWS := $(BUILD)/views
stage-6_2: stage-6_1
	@mkdir -p $(VIEWS) $(LOGS) $(STAMPS)
	@hash=$$(sha256sum flow/views.tcl flow/extract.tcl $(BUILD)/6_final.odb $(COMMON) | sha256sum | cut -d' ' -f1); \
	if [ -f $(VIEWS)/aqm.lef ] && [ "$$hash" = "$$(cat $(STAMPS)/6_2_views 2>/dev/null)" ]; then \
	  echo "6_2_views: up to date"; \
	else \
	  rm -f $(STAMPS)/6_2_views $(VIEWS)/*; \
	  for corner in slow typ fast; do \
	    echo "6_2_views: $$corner"; \
	    if ! IN_DB=$(BUILD)/6_final.odb CORNER=$$corner VIEW_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl \
	         > $(LOGS)/6_2_views_$$corner.log 2>&1 || grep -q '^\[ERROR' $(LOGS)/6_2_views_$$corner.log \
	         || [ ! -f $(VIEWS)/aqm_$$corner.lib ]; then \
	      tail -n 20 $(LOGS)/6_2_views_$$corner.log; \
	      echo "6_2_views: failed at $$corner"; exit 1; \
	    fi; \
	  done; \
	  [ -f $(VIEWS)/aqm.lef ] || { echo "6_2_views: no LEF"; exit 1; }; \
	  echo $$hash > $(STAMPS)/6_2_views; \
	fi

final: stage-6_1
views: stage-6_2
all: views

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: stage-3_3
	@mkdir -p $(REPORTS)
	IN_DB=$(BUILD)/3_3_detail_place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 \
	  | tee $(REPORTS)/check_floorplan.txt; exit $${PIPESTATUS[0]}

# The placement stages themselves stop on a macro off the grid or
# overlapping, an illegal cell (check_placement), a supply pin off the grid
# (check_power_grid) and an SDC name that matches nothing. The timing report
# stops on unconstrained endpoints.
ci-place:
	$(MAKE) VARIANT=base place
	$(MAKE) VARIANT=base check-floorplan

clean:
	rm -rf build/synth build/base build/ceded

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	THREADS=$(THREADS) flow/ci.sh

# ----------------------------------------------------------------------------
# Own checks: four-state simulation and scan shift
# ----------------------------------------------------------------------------

.PHONY: xcheck scan-sim

xcheck: synth
	tests/xcheck/run.sh rtl
	tests/xcheck/run.sh netlist $(NETLIST)

# Runs on the stitched database or final netlist that the flow has built.
scan-sim:
	VARIANT=$(VARIANT) tests/scan/run.sh

# ----------------------------------------------------------------------------
# Own check: clock insertion delay and skew at every corner
# ----------------------------------------------------------------------------

.PHONY: check-clock check-clock-bad

# On the final database with extracted wires
check-clock:
	VARIANT=$(VARIANT) THREADS=$(THREADS) tests/clock/run.sh $(BUILD)/6_final.odb

# The same check on a tree with one leaf made late, which must fail
check-clock-bad:
	@mkdir -p build/owncheck/clock-bad
	IN_DB=$(BUILD)/4_1_cts.odb OUT_DB=build/owncheck/clock-bad/bad.odb $(OPENROAD) tests/clock/bad.tcl \
	  > build/owncheck/clock-bad/bad.log 2>&1
	@PARASITICS=placement OUT=build/owncheck/clock-bad/check THREADS=$(THREADS) \
	  tests/clock/run.sh build/owncheck/clock-bad/bad.odb | tee build/owncheck/clock-bad/check.txt; \
	if grep -q '^CLOCK CHECK FAIL: insertion delay or skew over the limits' build/owncheck/clock-bad/check.txt; then \
	  echo "check-clock-bad: the check failed on the late leaf, as it must"; \
	else \
	  echo "check-clock-bad: the check did not fail for the late leaf"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Own check: antenna ratios in the GDS, gates inside the SRAMs included
# ----------------------------------------------------------------------------

.PHONY: check-antenna check-antenna-bad

# The strict copy of the kit's antenna deck on the final GDS (tests/antenna)
ANTENNA_THREADS ?= 4
check-antenna:
	@mkdir -p build/owncheck
	THREADS=$(ANTENNA_THREADS) ODB=$(BUILD)/6_final.odb \
	  tests/antenna/run.sh $(BUILD)/6_final.gds build/owncheck/antenna-$(VARIANT) \
	  | tee build/owncheck/antenna-$(VARIANT).txt; exit $${PIPESTATUS[0]}

# The same check on three inverters with long input wires: it must fail, on
# the two wires that no diode joins by Metal2 and on no other
check-antenna-bad:
	@rm -rf build/owncheck/antenna-bad && mkdir -p build/owncheck/antenna-bad
	klayout -b -r tests/antenna/make_cases.py -rd out=build/owncheck/antenna-bad/cases.gds
	@if THREADS=2 tests/antenna/run.sh build/owncheck/antenna-bad/cases.gds build/owncheck/antenna-bad \
	     > build/owncheck/antenna-bad/check.txt; then \
	  cat build/owncheck/antenna-bad/check.txt; \
	  echo "check-antenna-bad: the check passed the bad wires"; exit 1; \
	fi; \
	grep '^ANTENNA CHECK FAIL: [0-9]* markers over the limits' build/owncheck/antenna-bad/check.txt || \
	  { cat build/owncheck/antenna-bad/check.txt; echo "check-antenna-bad: the check failed for another reason"; exit 1; }
	THREADS=2 tests/antenna/run.sh build/owncheck/antenna-bad/cases.gds build/owncheck/antenna-bad --cases \
	  | tail -n 2; exit $${PIPESTATUS[0]}
	@echo "check-antenna-bad: the check failed on the bad wires, and on them only, as it must"

# ----------------------------------------------------------------------------
# Whole sign-off: both revisions to GDS, own checks and the signoff command
# ----------------------------------------------------------------------------

signoff:
	RELEASE=$(RELEASE) THREADS=$(THREADS) flow/signoff.sh

# ----------------------------------------------------------------------------
# Own check: the ceded revision keeps macros and pins of the base one
# ----------------------------------------------------------------------------

.PHONY: check-revision check-revision-bad

check-revision:
	$(MAKE) VARIANT=base THREADS=$(THREADS) place
	$(MAKE) VARIANT=ceded THREADS=$(THREADS) place
	tests/revision/run.sh

# One east pin moved off its pitch, which the check must find
check-revision-bad:
	@mkdir -p build/owncheck/revision-bad
	IN_DB=build/ceded/3_3_detail_place.odb OUT_DB=build/owncheck/revision-bad/ceded.odb \
	  openroad -no_init -exit tests/revision/bad.tcl > build/owncheck/revision-bad/bad.log 2>&1
	@OUT=build/owncheck/revision-bad tests/revision/run.sh build/base/3_3_detail_place.odb \
	  build/owncheck/revision-bad/ceded.odb | tee build/owncheck/revision-bad/check.txt; \
	if grep -q 'east pin egr_ready\[1\] moved by' build/owncheck/revision-bad/check.txt; then \
	  echo "check-revision-bad: the check found the moved pin, as it must"; \
	else \
	  echo "check-revision-bad: the check did not find the moved pin"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Own check: pin order tables of the routed revisions
# ----------------------------------------------------------------------------

.PHONY: pin-tables check-pins check-pins-bad

# Both revisions, or only the one named by VARIANT on the command line
PIN_REVISIONS := $(if $(filter command line,$(origin VARIANT)),$(VARIANT),base ceded)

# Rewrites the committed tables in doc/pins from the final databases
pin-tables:
	@mkdir -p doc/pins build/owncheck/pins
	@for revision in $(PIN_REVISIONS); do \
	  log=build/owncheck/pins/table_$$revision.log; \
	  if ! IN_DB=build/$$revision/6_final.odb OUT=doc/pins/aqm_$${revision}_pins.tsv \
	       openroad -no_init -exit flow/pin_order.tcl > $$log 2>&1 || grep -q '^\[ERROR' $$log; then \
	    tail -n 5 $$log; echo "pin-tables: failed on $$revision, see $$log"; exit 1; \
	  fi; \
	  echo "pin-tables: doc/pins/aqm_$${revision}_pins.tsv"; \
	done

check-pins:
	@failed=0; \
	for revision in $(PIN_REVISIONS); do \
	  tests/pins/run.sh $$revision || failed=1; \
	done; \
	exit $$failed

# The same check against a copy of the table with egr_ready[1] and
# egr_ready[2] swapped, which must fail
check-pins-bad:
	@rm -rf build/owncheck/pins-bad && mkdir -p build/owncheck/pins-bad
	awk -F '\t' -v OFS='\t' -v first='egr_ready[1]' -v second='egr_ready[2]' \
	  '{ if ($$1 == first) $$1 = second; else if ($$1 == second) $$1 = first; print }' \
	  doc/pins/aqm_$(VARIANT)_pins.tsv > build/owncheck/pins-bad/aqm_$(VARIANT)_pins.tsv
	@! cmp -s doc/pins/aqm_$(VARIANT)_pins.tsv build/owncheck/pins-bad/aqm_$(VARIANT)_pins.tsv \
	  || { echo "check-pins-bad: damage not applied"; exit 1; }
	@OUT=build/owncheck/pins-bad tests/pins/run.sh $(VARIANT) build/owncheck/pins-bad/aqm_$(VARIANT)_pins.tsv \
	  > build/owncheck/pins-bad/check.txt; status=$$?; \
	cat build/owncheck/pins-bad/check.txt; \
	if [ $$status -ne 0 ] && grep -q '^  east pin egr_ready\[1\]: table y_um' build/owncheck/pins-bad/check.txt; then \
	  echo "check-pins-bad: the check failed on the swapped east pins, as it must"; \
	else \
	  echo "check-pins-bad: the check did not fail on the swapped east pins"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Own checks on damaged inputs, each of which must fail
# ----------------------------------------------------------------------------

.PHONY: xcheck-bad scan-sim-bad

# buf_valid without its reset
xcheck-bad:
	@rm -rf build/owncheck/xcheck-bad && mkdir -p build/owncheck/xcheck-bad/rtl
	cp rtl/* build/owncheck/xcheck-bad/rtl/
	sed -i 's/^      buf_valid <= 1.b0;$$/      buf_valid <= buf_valid;/' build/owncheck/xcheck-bad/rtl/free_list.sv
	@! cmp -s rtl/free_list.sv build/owncheck/xcheck-bad/rtl/free_list.sv || { echo "xcheck-bad: damage not applied"; exit 1; }
	@if OUT=build/owncheck/xcheck-bad/out tests/xcheck/run.sh rtl build/owncheck/xcheck-bad/rtl \
	    | tee build/owncheck/xcheck-bad/check.txt | grep -q '^XCHECK FAIL rtl:.*unknown'; then \
	  echo "xcheck-bad: the check failed on buf_valid without reset, as it must"; \
	else \
	  cat build/owncheck/xcheck-bad/check.txt; echo "xcheck-bad: the check did not fail"; exit 1; \
	fi

# Two flops of chain 0 swapped in the chain list
scan-sim-bad:
	@mkdir -p build/owncheck/scan-bad
	awk '$$1 == "0" && $$2 == "1" { a = $$3 } $$1 == "0" && $$2 == "2" { b = $$3 } { line[NR] = $$0 } \
	  END { for (i = 1; i <= NR; i++) { $$0 = line[i]; \
	    if ($$1 == "0" && $$2 == "1") { $$3 = b } else if ($$1 == "0" && $$2 == "2") { $$3 = a }; print } }' \
	  $(BUILD)/reports/scan_chains.txt > build/owncheck/scan-bad/scan_chains.txt
	@if OUT=build/owncheck/scan-bad/out VARIANT=$(VARIANT) tests/scan/run.sh $(BUILD)/3_2_scan_stitch.odb \
	    build/owncheck/scan-bad/scan_chains.txt | tee build/owncheck/scan-bad/check.txt | grep -q '^SCAN FAIL'; then \
	  echo "scan-sim-bad: the simulation failed on the swapped chain list, as it must"; \
	else \
	  echo "scan-sim-bad: the simulation did not fail"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Hand-off folder of each revision and its reading check
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-all check-handoff check-handoff-bad

# The hand-off places and routes nothing, so it needs no fixed thread count.
# It stays at 3 threads, so that it can run beside the sign-off jobs.
HANDOFF_THREADS ?= 3
HANDOFF_BAD     := build/owncheck/handoff-bad

# Views from the final database as it stands; no layout stage runs again
handoff:
	THREADS=$(HANDOFF_THREADS) flow/handoff.sh $(VARIANT)

handoff-all:
	$(MAKE) VARIANT=base handoff
	$(MAKE) VARIANT=ceded handoff

check-handoff:
	THREADS=$(HANDOFF_THREADS) tests/handoff/run.sh $(VARIANT)

# The same check on a copy whose typ Liberty model is cut in half, which must
# fail. The copy links the other files to save space, so the damaged file is
# written anew rather than truncated in place.
check-handoff-bad:
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/folder
	cp -l build/handoff/$(VARIANT)/* $(HANDOFF_BAD)/folder/
	rm $(HANDOFF_BAD)/folder/aqm_typ.lib
	head -c $$(( $$(stat -c %s build/handoff/$(VARIANT)/aqm_typ.lib) / 2 )) build/handoff/$(VARIANT)/aqm_typ.lib \
	  > $(HANDOFF_BAD)/folder/aqm_typ.lib
	@OUT=$(HANDOFF_BAD)/check THREADS=$(HANDOFF_THREADS) tests/handoff/run.sh $(VARIANT) $(HANDOFF_BAD)/folder \
	  > $(HANDOFF_BAD)/check.txt; status=$$?; \
	sed -n '/^HANDOFF /,$$p' $(HANDOFF_BAD)/check.txt; \
	if [ $$status -ne 0 ] && grep -q '^HANDOFF FAIL' $(HANDOFF_BAD)/check.txt \
	   && grep -q 'FAIL: aqm_typ.lib has .* bytes, MANIFEST.txt says' $(HANDOFF_BAD)/check.txt \
	   && grep -q 'FAIL: aqm_typ.lib not read or timed' $(HANDOFF_BAD)/check.txt; then \
	  echo "check-handoff-bad: the check failed on the cut Liberty model, as it must"; \
	else \
	  echo "check-handoff-bad: the check did not fail on the cut Liberty model"; exit 1; \
	fi
