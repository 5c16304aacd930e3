# winchcombe build: model, testbench and the implementation flow

ENGINE_LANES ?= 3
ABC_DELAY_PS ?= 600
THREADS ?= 8
# Detailed routing is most of the flow's time; it runs on its own.
ROUTE_THREADS ?= 12

FLOW_DIR := build/flow
LOG_DIR := $(FLOW_DIR)/logs
REPORT_DIR := $(FLOW_DIR)/reports
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
# Python with the klayout module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

RTL := $(sort $(wildcard rtl/*.sv))
SETUP := flow/setup.tcl

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export THREADS
export TMPDIR := /tmp

.PHONY: all synth floorplan scan place cts route eco finish model model-test function check early image scan-flush xprop vt-share test feed-points final-checks views signoff route-image clean FORCE
.DELETE_ON_ERROR:

all: place

include tb/bench.mk

# Content hashes
# A stage reruns only when the content of its inputs changes. Each stage
# depends on a hash file that is rewritten only when the hash differs, so a
# touched but unchanged file, or an upstream stage that gives the same
# output, costs nothing.
define stage_hash
$(FLOW_DIR)/$(1).hash: FORCE | $(LOG_DIR) $(REPORT_DIR)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(LOG_DIR) $(REPORT_DIR):
	mkdir -p $@

# Stages
# Each script reads env IN and writes env OUT. A failed stage prints the end
# of its log.
run_stage = IN=$(2) OUT=$(3) $(OPENROAD) -no_init -exit $(1) > $(LOG_DIR)/$(4).log 2>&1 || \
  { tail -n 40 $(LOG_DIR)/$(4).log; exit 1; }

$(eval $(call stage_hash,1_synth,$(RTL) flow/synth.tcl,ENGINE_LANES=$(ENGINE_LANES) ABC_DELAY_PS=$(ABC_DELAY_PS)))
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.hash
	OUT=$@ ENGINE_LANES=$(ENGINE_LANES) ABC_DELAY_PS=$(ABC_DELAY_PS) \
	  $(YOSYS) -c flow/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || \
	  { tail -n 40 $(LOG_DIR)/1_synth.log; exit 1; }
	@cat $(REPORT_DIR)/synth_units.txt

$(FLOW_DIR)/reports/synchronizers.txt: $(FLOW_DIR)/1_synth.v

$(eval $(call stage_hash,2_floorplan,$(FLOW_DIR)/1_synth.v $(SETUP) flow/floorplan.tcl flow/pdn.tcl,))
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.hash
	$(call run_stage,flow/floorplan.tcl,$(FLOW_DIR)/1_synth.v,$@,2_floorplan)

$(eval $(call stage_hash,3_scan,$(FLOW_DIR)/2_floorplan.odb $(REPORT_DIR)/synchronizers.txt $(SETUP) flow/scan.tcl,))
$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.hash
	SYNCHRONIZERS=$(REPORT_DIR)/synchronizers.txt \
	  $(call run_stage,flow/scan.tcl,$(FLOW_DIR)/2_floorplan.odb,$@,3_scan)

$(eval $(call stage_hash,4_place,$(FLOW_DIR)/3_scan.odb $(SETUP) flow/place.tcl flow/stitch.tcl flow/scan_enable_tree.tcl sdc/flow.sdc,))
$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_place.hash
	$(call run_stage,flow/place.tcl,$(FLOW_DIR)/3_scan.odb,$@,4_place)

# Clock tree and routing
# The clock tree runs on 4 threads: its repair gains nothing from more.
$(eval $(call stage_hash,5_cts,$(FLOW_DIR)/4_place.odb $(SETUP) flow/cts.tcl flow/timing_reports.tcl sdc/flow.sdc,))
$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_cts.hash
	THREADS=4 $(call run_stage,flow/cts.tcl,$(FLOW_DIR)/4_place.odb,$@,5_cts)

$(eval $(call stage_hash,6_route,$(FLOW_DIR)/5_cts.odb $(SETUP) flow/route.tcl flow/timing_reports.tcl sdc/flow.sdc,))
$(FLOW_DIR)/6_route.odb: $(FLOW_DIR)/6_route.hash
	THREADS=$(ROUTE_THREADS) $(call run_stage,flow/route.tcl,$(FLOW_DIR)/5_cts.odb,$@,6_route)

# Post-route ECO on extracted parasitics, in several sessions (flow/eco.sh)
ECO_SCRIPTS := flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/eco_mend.tcl flow/eco_report.tcl
$(eval $(call stage_hash,6_eco,$(FLOW_DIR)/6_route.odb $(FLOW_DIR)/6_route.spef $(SETUP) $(ECO_SCRIPTS) flow/timing_reports.tcl sdc/flow.sdc,))
$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/6_eco.hash
	THREADS=$(ROUTE_THREADS) OPENROAD=$(OPENROAD) flow/eco.sh $(FLOW_DIR)/6_route.odb $@
	@head -n 3 $(REPORT_DIR)/eco_cells.rpt

$(eval $(call stage_hash,7_finish,$(FLOW_DIR)/6_eco.odb $(SETUP) flow/finish.tcl flow/stream.py,))
$(FLOW_DIR)/7_finish.odb: $(FLOW_DIR)/7_finish.hash
	$(call run_stage,flow/finish.tcl,$(FLOW_DIR)/6_eco.odb,$@,7_finish)
	$(KLAYOUT_PYTHON) flow/stream.py $(FLOW_DIR)/7_finish.def $(FLOW_DIR)/7_finish.gds > $(LOG_DIR)/7_stream.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(LOG_DIR)/7_stream.log; exit 1; }
	@tail -n 1 $(LOG_DIR)/7_stream.log

$(FLOW_DIR)/7_finish.gds $(FLOW_DIR)/7_finish.spef: $(FLOW_DIR)/7_finish.odb

VIEW_DIR := $(FLOW_DIR)/views

# The hash rules run first, so that a stage sees its upstream output rebuilt.
$(FLOW_DIR)/2_floorplan.hash: $(FLOW_DIR)/1_synth.v
$(FLOW_DIR)/3_scan.hash: $(FLOW_DIR)/2_floorplan.odb
$(FLOW_DIR)/4_place.hash: $(FLOW_DIR)/3_scan.odb
$(FLOW_DIR)/5_cts.hash: $(FLOW_DIR)/4_place.odb
$(FLOW_DIR)/6_route.hash: $(FLOW_DIR)/5_cts.odb
$(FLOW_DIR)/6_eco.hash: $(FLOW_DIR)/6_route.odb
$(FLOW_DIR)/7_finish.hash: $(FLOW_DIR)/6_eco.odb

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan.odb
place: $(FLOW_DIR)/4_place.odb
cts: $(FLOW_DIR)/5_cts.odb
route: $(FLOW_DIR)/6_route.odb
eco: $(FLOW_DIR)/6_eco.odb
finish: $(FLOW_DIR)/7_finish.gds

# Reference model cases
model:
	$(PYTHON) model/gen_cases.py

# Placed design against the floorplan and scan targets
check: $(FLOW_DIR)/4_place.odb
	IN=$< SDC=sdc/flow.sdc $(OPENROAD) -no_init -exit flow/check_constraints.tcl > $(LOG_DIR)/check_constraints.log 2>&1 || \
	  { tail -n 20 $(LOG_DIR)/check_constraints.log; exit 1; }
	@tail -n 1 $(LOG_DIR)/check_constraints.log
	$(OPENROAD) -python -exit flow/check_plan.py $(FLOW_DIR) > $(LOG_DIR)/check_plan.log 2>&1 || \
	  { tail -n 40 $(LOG_DIR)/check_plan.log; exit 1; }
	@tail -n 20 $(LOG_DIR)/check_plan.log

# Picture of the placed block
image: $(REPORT_DIR)/place.png
$(REPORT_DIR)/place.png: $(FLOW_DIR)/4_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -python -exit flow/layout_image.py $< $@ > $(LOG_DIR)/image.log 2>&1 || \
	  { tail -n 20 $(LOG_DIR)/image.log; exit 1; }

# Picture of the routed block
route-image: $(REPORT_DIR)/route.png
$(REPORT_DIR)/route.png: $(FLOW_DIR)/6_eco.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -python -exit flow/layout_image.py $< $@ > $(LOG_DIR)/route_image.log 2>&1 || \
	  { tail -n 20 $(LOG_DIR)/route_image.log; exit 1; }

# Constraints and taps on the placed design
SIGNOFF_OUT ?= build/signoff
early: $(FLOW_DIR)/4_place.odb
	signoff run signoff/winchcombe.toml -j $(THREADS) -D flow=$(FLOW_DIR) \
	  --out $(SIGNOFF_OUT)/winchcombe.early --early $(FLOW_DIR)/4_place.odb

# Scan shift through every chain of the placed netlist
scan-flush: $(FLOW_DIR)/4_place.odb
	SCAN_DIR=build/scan SCAN_DATABASE=$< SCAN_CHAINS=$(FLOW_DIR)/chains.txt tests/scan/scan_flush.sh

# SLVT share of the placed cells
vt-share: $(FLOW_DIR)/4_place.odb
	IN=$< $(OPENROAD) -no_init -exit flow/vt_share.tcl > $(LOG_DIR)/vt_share.log 2>&1 || \
	  { tail -n 5 $(LOG_DIR)/vt_share.log; exit 1; }
	@tail -n 1 $(LOG_DIR)/vt_share.log

# No unknown control output after reset, in a four-state RTL simulation
xprop:
	XPROP_DIR=build/xprop tests/xprop/xprop.sh

# Reference model unit tests, including the check that tests/cases are current
model-test:
	$(PYTHON) -m unittest discover -s model

# Sign-off function checks on the RTL: lock, design, testbench, coverage and mutants
function:
	signoff run signoff/winchcombe.toml -j $(THREADS) --out $(SIGNOFF_OUT)/winchcombe.function \
	  --only lock,design,bench,coverage,mutants

# CI run
# The flow stops after global placement and scan stitching, in a folder of
# its own so that its 4_place.odb is never taken for the full flow's. The
# placement and the function checks run side by side on 4 threads each, then
# the plan check and the early run together on at most 7.
CI_DIR := build/ci
CI_FLOW := FLOW_DIR=$(CI_DIR)/flow SIGNOFF_OUT=build/signoff_ci
.PHONY: ci-place ci-function ci-checks

ci-place:
	PLACE_STOP=global $(MAKE) $(CI_FLOW) -j 1 THREADS=4 place

ci-function:
	$(MAKE) -j 1 THREADS=4 BENCH_DIR=$(CI_DIR)/bench SIGNOFF_OUT=build/signoff_ci \
	  model-test bench function

# The early run times two modes at three corners, six runs at once. The plan
# check takes one thread.
ci-checks:
	PLACE_STOP=global $(MAKE) $(CI_FLOW) -j 2 THREADS=6 check early
	CASES_DIR=$(CI_DIR)/check_loads_cases tests/netlist/cases.sh

test:
	$(MAKE) -j 2 ci-place ci-function
	$(MAKE) ci-checks

# Supply feed points for the IR run, from the floorplan's grid
feed-points: $(FLOW_DIR)/2_floorplan.odb
	$(OPENROAD) -python -exit flow/feed_points.py $< signoff/feed_points.toml

# Own checks on the finished database
final-checks: $(FLOW_DIR)/7_finish.odb
	SCAN_DIR=build/scan_final SCAN_DATABASE=$< SCAN_CHAINS=$(FLOW_DIR)/chains.txt tests/scan/scan_flush.sh
	IN=$< $(OPENROAD) -no_init -exit flow/vt_share.tcl > $(LOG_DIR)/vt_share_final.log 2>&1 || \
	  { tail -n 5 $(LOG_DIR)/vt_share_final.log; exit 1; }
	@tail -n 1 $(LOG_DIR)/vt_share_final.log
	XPROP_DIR=build/xprop tests/xprop/xprop.sh
	$(OPENROAD) -python -exit flow/check_plan.py $(FLOW_DIR) > $(LOG_DIR)/check_plan.log 2>&1 || \
	  { tail -n 40 $(LOG_DIR)/check_plan.log; exit 1; }
	@tail -n 20 $(LOG_DIR)/check_plan.log
	tests/netlist/check_loads.sh $(FLOW_DIR)/7_finish.v $(LOG_DIR)/check_loads.log

# Hand-off SPEF of each revision against its hand-off netlist, and no stage
# that misread the flow's own SPEF
.PHONY: spef-read revb-spef-read
spef-read: views
	tests/parasitics/spef_read.sh $(VIEW_DIR)/7_finish.v $(VIEW_DIR)/winchcombe.spef winchcombe build/spef_read/winchcombe
	@! grep -H -m1 'STA-1652' $(LOG_DIR)/[1-7]_*.log || { echo "spef-read: FAIL: a stage misread a SPEF"; exit 1; }

revb-spef-read: revb-views
	tests/parasitics/spef_read.sh $(REVB_DIR)/views/revb.v $(REVB_DIR)/views/winchcombe_revb.spef winchcombe build/spef_read/winchcombe_revb
	@! grep -H -m1 'STA-1652' $(LOG_DIR)/revb.log || { echo "spef-read: FAIL: the revision B ECO misread a SPEF"; exit 1; }

# Every check of the sign-off command on each finished block, and our own
# checks beside them. A failing own check then stops no sign-off run under
# make -k, and make still exits non-zero.
# (SIGNOFF_FLAGS=--record writes runs/signoff.csv)
SIGNOFF_FLAGS ?=
OWN_CHECKS_A := views compare-views final-checks spef-read
OWN_CHECKS_B := revb-views revb-compare-views check-flops revb-budgets revb-checks revb-spef-read
signoff: signoff-a signoff-b $(OWN_CHECKS_A) $(OWN_CHECKS_B)

# With make -j the two runs take turns (flock), since both may write the record.
signoff-a: $(FLOW_DIR)/7_finish.gds | $(LOG_DIR)
	flock $(LOG_DIR)/signoff.lock signoff run signoff/winchcombe.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-b: $(FLOW_DIR)/revb/revb.gds | $(LOG_DIR)
	flock $(LOG_DIR)/signoff.lock signoff run signoff/winchcombe_revb.toml -j $(THREADS) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(FLOW_DIR) $(BENCH_DIR) build/signoff build/scan build/scan_final build/xprop

FORCE:

# ----------------------------------------------------------------------------
# Revision B and hand-off views
# ----------------------------------------------------------------------------

# Revision B moves every ce_ pin to the north edge of revision A's finished
# database, reroutes and repairs their nets, and refills, all in revb/.
REVB_DIR := $(FLOW_DIR)/revb
REVB_SPEF ?= $(FLOW_DIR)/7_finish.spef
.PHONY: revb check-flops revb-budgets revb-checks revb-views signoff-a signoff-b

$(REVB_DIR):
	mkdir -p $@

$(eval $(call stage_hash,revb/revb,$(FLOW_DIR)/7_finish.odb $(REVB_SPEF) $(SETUP) eco/revb.tcl eco/merge_spef.py flow/timing_reports.tcl sdc/flow.sdc flow/stream.py,))
$(FLOW_DIR)/revb/revb.hash: $(FLOW_DIR)/7_finish.odb $(REVB_SPEF) | $(REVB_DIR)
$(REVB_DIR)/revb.odb: $(FLOW_DIR)/revb/revb.hash
	SPEF=$(REVB_SPEF) THREADS=$(ROUTE_THREADS) \
	  $(call run_stage,eco/revb.tcl,$(FLOW_DIR)/7_finish.odb,$@,revb)
	$(KLAYOUT_PYTHON) flow/stream.py $(REVB_DIR)/revb.def $(REVB_DIR)/revb.gds > $(LOG_DIR)/revb_stream.log 2>&1 || \
	  { rm -f $@; tail -n 20 $(LOG_DIR)/revb_stream.log; exit 1; }
	@tail -n 1 $(LOG_DIR)/revb_stream.log
	@grep '^cells added' $(REVB_DIR)/reports/revb_cells.rpt

$(REVB_DIR)/revb.gds: $(REVB_DIR)/revb.odb
revb: $(REVB_DIR)/revb.gds

# Every register of revision A keeps its master and place in revision B
check-flops: $(REVB_DIR)/revb.odb
	$(OPENROAD) -python -exit flow/check_flops.py $(FLOW_DIR)/7_finish.odb $< > $(LOG_DIR)/check_flops.log 2>&1 || \
	  { tail -n 40 $(LOG_DIR)/check_flops.log; exit 1; }
	@tail -n 1 $(LOG_DIR)/check_flops.log

# Own checks on revision B's finished database, its plan check with the ce_
# pins on the north edge
revb-checks: $(REVB_DIR)/revb.odb | $(LOG_DIR)
	SCAN_DIR=$(REVB_DIR)/scan SCAN_DATABASE=$< SCAN_CHAINS=$(FLOW_DIR)/chains.txt tests/scan/scan_flush.sh
	IN=$< $(OPENROAD) -no_init -exit flow/vt_share.tcl > $(LOG_DIR)/vt_share_revb.log 2>&1 || \
	  { tail -n 5 $(LOG_DIR)/vt_share_revb.log; exit 1; }
	@tail -n 1 $(LOG_DIR)/vt_share_revb.log
	PLAN_REVISION=b $(OPENROAD) -python -exit flow/check_plan.py $(FLOW_DIR) $< > $(LOG_DIR)/check_plan_revb.log 2>&1 || \
	  { tail -n 40 $(LOG_DIR)/check_plan_revb.log; exit 1; }
	@tail -n 20 $(LOG_DIR)/check_plan_revb.log
	tests/netlist/check_loads.sh $(REVB_DIR)/revb.v $(LOG_DIR)/check_loads_revb.log

# Revision B's port budgets in its SDC, which the sign-off command holds to
# revision A's locked ones
revb-budgets:
	BUDGET_DIR=build/budget tests/budget/revb_budgets.sh

# Hand-off views of one revision: Liberty at SS, TT and FF, one session a
# corner, the SPEF (one set of extraction rules serves every corner), a
# standalone SDC for each mode and the pin table.
# Arguments: database, DEF, view folder, view name, functional SDC, shift SDC,
# SPEF, and for revision B the path and name stem of revision A's hand-off
# SDCs, whose reference registers it takes.
define handoff_views
rm -rf $(3)
mkdir -p $(3)
cp $(7) $(3)/$(4).spef
for corner in slow typical fast; do \
  CORNER=$$corner SDC=$(5) SPEF=$(3)/$(4).spef \
    $(call run_stage,flow/views.tcl,$(1),$(3)/$(4)_$$corner.odb,$(4)_views_$$corner); \
done
$(if $(8),REFERENCE=$(8)_func.sdc) MODE=func SDC=$(5) SPEF=$(3)/$(4).spef \
  $(call run_stage,flow/handoff_sdc.tcl,$(1),$(3)/$(4)_func.sdc,$(4)_sdc_func)
$(if $(8),REFERENCE=$(8)_shift.sdc) MODE=shift SDC=$(6) SPEF=$(3)/$(4).spef \
  $(call run_stage,flow/handoff_sdc.tcl,$(1),$(3)/$(4)_shift.sdc,$(4)_sdc_shift)
$(PYTHON) flow/pin_table.py $(2) $(3)/$(4)_pins.csv
endef

views: $(FLOW_DIR)/7_finish.gds $(FLOW_DIR)/7_finish.spef
	$(call handoff_views,$(FLOW_DIR)/7_finish.odb,$(FLOW_DIR)/7_finish.def,$(VIEW_DIR),winchcombe,sdc/func.sdc,sdc/shift.sdc,$(FLOW_DIR)/7_finish.spef)
	cp $(FLOW_DIR)/7_finish.v $(FLOW_DIR)/7_finish.lef $(FLOW_DIR)/7_finish.gds $(VIEW_DIR)/

revb-views: $(REVB_DIR)/revb.gds views
	$(call handoff_views,$(REVB_DIR)/revb.odb,$(REVB_DIR)/revb.def,$(REVB_DIR)/views,winchcombe_revb,sdc/func_revb.sdc,sdc/shift.sdc,$(REVB_DIR)/revb.spef,$(VIEW_DIR)/winchcombe)
	cp $(REVB_DIR)/revb.v $(REVB_DIR)/revb.lef $(REVB_DIR)/revb.gds $(REVB_DIR)/views/

# Each revision's late and early views against flat timing of its netlist
.PHONY: compare-views revb-compare-views
compare-views: views
	tests/views/compare_views.sh $(VIEW_DIR) winchcombe $(FLOW_DIR)/7_finish.v $(FLOW_DIR)/compare_views/winchcombe.txt > $(LOG_DIR)/compare_views.log 2>&1 || \
	  { tail -n 40 $(LOG_DIR)/compare_views.log; exit 1; }
	@tail -n 2 $(LOG_DIR)/compare_views.log

revb-compare-views: revb-views
	tests/views/compare_views.sh $(REVB_DIR)/views winchcombe_revb $(REVB_DIR)/revb.v $(FLOW_DIR)/compare_views/winchcombe_revb.txt > $(LOG_DIR)/revb_compare_views.log 2>&1 || \
	  { tail -n 40 $(LOG_DIR)/revb_compare_views.log; exit 1; }
	@tail -n 2 $(LOG_DIR)/revb_compare_views.log
