SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(CURDIR)

include flow/flow.mk

config := signoff/garda_ren.toml
floorplanned := $(flow_results)/2_1_floorplan.odb
global_placed := $(flow_results)/3_3_place_gp.odb
clocked := $(flow_results)/4_cts.odb
final := $(flow_results)/6_final.odb
final_spef := $(flow_results)/6_final.spef
chains := $(FLOW_WORK)/reports/asap7/garda_ren/base/scan_chains.txt
cases := build/cases
signoff_out ?= build/signoff/full
SIGNOFF_CORES ?= 8
SCAN_THREADS ?= 4

.PHONY: bench function mutants coverage xprop early check-floorplan check-slvt check-scan clock-report \
	check-cases ci signoff correlation correlation-cases

# function
bench:
	signoff run $(config) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(config) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

mutants:
	signoff run $(config) --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants

coverage:
	signoff run $(config) --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage

xprop:
	scripts/run_xprop.sh

# globally placed design, as CI leaves it
early: global-place
	signoff run $(config) --early $(global_placed) -j $(SIGNOFF_CORES) --out build/signoff/early

check-floorplan: global-place
	openroad -python scripts/check_floorplan.py $(global_placed) --floorplan $(floorplanned) --stage global

check-slvt: global-place
	openroad -python scripts/slvt_share.py $(global_placed)

# scan chains and clock tree
check-scan: global-place
	scripts/scan_shift.py $(global_placed) --record $(chains) --threads $(SCAN_THREADS)

clock-report: cts
	scripts/clock_report.py $(clocked) --work-home $(FLOW_WORK)

# Every project check must fail on its bad input. Each case writes files of its own, so they can run side by
# side, and scripts/ci.sh runs each as a step of its own.
source_cases := case-slvt case-floorplan-def case-xprop case-stage-margins
placed_cases := case-floorplan-settings case-chain-on-sync case-scan-inverted case-scan-cut case-clock-no-tree \
	case-clock-open-macro
check_cases := $(source_cases) $(placed_cases)
.PHONY: $(check_cases)

check-cases: $(check_cases) flow-cases

case-slvt:
	@mkdir -p $(cases)
	! python3 scripts/slvt_share.py tests/cases/slvt_share_over.v > $(cases)/slvt_over.log
	grep -x FAIL $(cases)/slvt_over.log

case-floorplan-def:
	@mkdir -p $(cases)
	! openroad -python scripts/check_floorplan.py tests/cases/floorplan_bad.def > $(cases)/floorplan_def.log
	grep "^FAIL macros/orientation" $(cases)/floorplan_def.log

# run_xprop.sh builds in build/xprop, so this case must not run beside make xprop
case-xprop:
	@mkdir -p $(cases)
	! scripts/run_xprop.sh tests/cases/xprop_unknown_flags.patch > $(cases)/xprop_unknown_flags.log
	grep "cycles with an unknown control output" $(cases)/xprop_unknown_flags.log

case-stage-margins:
	@mkdir -p $(cases)
	! scripts/stage_margins --work-home tests/cases/stage_margins_far/flow \
	    --signoff tests/cases/stage_margins_far/signoff > $(cases)/stage_margins_far.log
	grep "^FAIL global route: WNS 40.00 ps lies 118.00 ps from signoff's -78.00 ps" $(cases)/stage_margins_far.log

case-floorplan-settings: global-place
	@mkdir -p $(cases)
	! openroad -python scripts/check_floorplan.py $(global_placed) --floorplan $(floorplanned) --stage global \
	    --settings tests/cases/floorplan_bad_config.mk > $(cases)/floorplan_settings.log
	grep "^FAIL settings/CORE_UTILIZATION" $(cases)/floorplan_settings.log

case-chain-on-sync: global-place
	@mkdir -p $(cases)
	CASE_IN=$(global_placed) CASE_OUT=$(cases)/chain_on_sync.odb \
	    openroad -exit -no_init tests/cases/floorplan_chain_on_sync.tcl
	! openroad -python scripts/check_floorplan.py $(cases)/chain_on_sync.odb --floorplan $(floorplanned) \
	    --stage global > $(cases)/chain_on_sync.log
	grep "^FAIL scan/chains: .*ends on synchronizer first stage" $(cases)/chain_on_sync.log

case-scan-inverted: global-place
	@mkdir -p $(cases)
	CASE_IN=$(global_placed) CASE_OUT=$(cases)/scan_inverted.odb \
	    openroad -exit -no_init tests/cases/scan_shift_inverted.tcl
	! scripts/scan_shift.py $(cases)/scan_inverted.odb --record $(chains) --out $(cases)/scan_inverted \
	    --threads $(SCAN_THREADS) > $(cases)/scan_inverted.log
	grep "^FAIL chain 3 has 1 inverter on" $(cases)/scan_inverted.log

case-scan-cut: global-place
	@mkdir -p $(cases)
	CASE_IN=$(global_placed) CASE_OUT=$(cases)/scan_cut.odb openroad -exit -no_init tests/cases/scan_shift_cut.tcl
	! scripts/scan_shift.py $(cases)/scan_cut.odb --record $(chains) --out $(cases)/scan_cut \
	    --threads $(SCAN_THREADS) > $(cases)/scan_cut.log
	grep "^FAIL chain 5: scan_out\[5\] never repeats" $(cases)/scan_cut.log

case-clock-no-tree: global-place
	@mkdir -p $(cases)
	! scripts/clock_report.py $(global_placed) --work-home $(FLOW_WORK) --corners slow --out $(cases)/clock_no_tree \
	    > $(cases)/clock_no_tree.log
	grep "^FAIL slow: no clock tree on core_clk" $(cases)/clock_no_tree.log

case-clock-open-macro: global-place
	@mkdir -p $(cases)
	CASE_IN=$(global_placed) CASE_OUT=$(cases)/clock_open_macro.odb \
	    openroad -exit -no_init tests/cases/clock_report_open_macro.tcl
	! scripts/clock_report.py $(cases)/clock_open_macro.odb --ideal --work-home $(FLOW_WORK) \
	    --corners slow --out $(cases)/clock_open_macro > $(cases)/clock_open_macro.log
	grep "rclk (macros) is reached by no clock" $(cases)/clock_open_macro.log

# The correlation's bad input needs the routed block and its signoff SPEF, and takes about 5 minutes at
# 3 threads, so it stays out of CI.
correlation-cases:
	@mkdir -p $(cases)
	! scripts/correlate_rc --work-home $(FLOW_WORK) --spef $(signoff_out)/parasitics/SS.spef \
	    --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --rc tests/cases/correlate_rc_low_cap.tcl \
	    --out $(cases)/correlate_low_cap > $(cases)/correlate_low_cap.log
	grep "^FAIL M3: the estimate is 30.0% below the extraction" $(cases)/correlate_low_cap.log
	grep "^FAIL slack: " $(cases)/correlate_low_cap.log

ci:
	scripts/ci.sh

# the routed block: the whole signoff run, whose figures it records in runs/signoff.csv, and the project's own
# scripts on the final database
# Every step runs even when one before it fails, since each judges the same database, and the target fails at
# the end, naming each step that failed.
signoff_steps = \
	"signoff run $(config) --record -j $(SIGNOFF_CORES) --out $(signoff_out)" \
	"scripts/scan_shift.py $(final) --record $(chains) --out build/scan_shift_final" \
	"scripts/clock_report.py $(final) --spef $(final_spef) --work-home $(FLOW_WORK) --out build/clock_report_final" \
	"scripts/run_xprop.sh" \
	"openroad -python scripts/slvt_share.py $(final)" \
	"openroad -python scripts/check_floorplan.py $(final) --floorplan $(floorplanned)" \
	"$(MAKE) correlation" \
	"$(MAKE) handoff"

signoff: final
	@failed=""; \
	for step in $(signoff_steps); do \
	  echo "$$step"; \
	  $$step || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "make signoff: these steps failed:$$failed\n"; exit 1; fi

# pre-route estimates against the signoff run's extraction, and each stage's WNS against signoff's
# Both scripts run even when the first fails, and the target then fails.
correlation:
	@failed=""; \
	scripts/stage_margins --work-home $(FLOW_WORK) --signoff $(signoff_out) || failed="$$failed stage_margins"; \
	scripts/correlate_rc --work-home $(FLOW_WORK) --spef $(signoff_out)/parasitics/SS.spef \
	  --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl --rc flow/estimate_rc.tcl || failed="$$failed correlate_rc"; \
	if [ -n "$$failed" ]; then echo "make correlation: failed:$$failed"; exit 1; fi

# views for chip integration, from the final database and the signoff run's extraction
handoff_dir := $(CURDIR)/build/handoff
handoff_corners := SS TT FF
flow_handoff = $(flow_orfs) NUM_CORES=1 run HANDOFF_DIR=$(1) HANDOFF_DB=$(final)

.PHONY: handoff handoff-cases

handoff: final
	@for corner in $(handoff_corners); do \
	  test -s $(signoff_out)/parasitics/$$corner.spef || \
	    { echo "handoff: $(signoff_out) holds no $$corner extraction, run make signoff"; exit 1; }; \
	done
	rm -rf $(handoff_dir)
	mkdir -p $(handoff_dir)/work
	cp $(flow_results)/6_final.gds $(handoff_dir)/garda_ren.gds
	cp constraints/garda_ren_func.sdc constraints/garda_ren_scan_shift.sdc $(handoff_dir)
	for corner in $(handoff_corners); do \
	  cp $(signoff_out)/parasitics/$$corner.spef $(handoff_dir)/garda_ren_$$corner.spef; \
	done
	$(call flow_handoff,$(handoff_dir)) RUN_SCRIPT=$(flow_dir)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_views
	for corner in $(handoff_corners); do \
	  slews=$(handoff_dir)/work/garda_ren_$${corner}_slews.tcl; \
	  $(call flow_handoff,$(handoff_dir)) RUN_SCRIPT=$(flow_dir)/handoff_slews.tcl RUN_LOG_NAME_STEM=handoff_slews_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(handoff_dir)/garda_ren_$$corner.spef \
	    HANDOFF_COMMITTED_SDC=$(CURDIR)/constraints/garda_ren_func.sdc HANDOFF_SLEWS=$$slews || exit 1; \
	  sed "s|^set_driving_cell .*|source $$slews|" constraints/garda_ren_func.sdc \
	    > $(handoff_dir)/work/garda_ren_func_$$corner.sdc; \
	  $(call flow_handoff,$(handoff_dir)) RUN_SCRIPT=$(flow_dir)/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(handoff_dir)/garda_ren_$$corner.spef \
	    HANDOFF_SDC=$(handoff_dir)/work/garda_ren_func_$$corner.sdc || exit 1; \
	done
	scripts/check_handoff --views $(handoff_dir) --out build/check_handoff

# A slow view written with the port drivers of the committed SDC must fail the comparison with flat timing. It
# needs the views of make handoff, so it stays out of CI.
handoff_case := $(CURDIR)/$(cases)/handoff_driving_cell
handoff-cases:
	@test -s $(handoff_dir)/garda_ren_SS.lib || { echo "handoff-cases: run make handoff first"; exit 1; }
	rm -rf $(handoff_case)
	mkdir -p $(handoff_case)/work
	for view in $(handoff_dir)/garda_ren*; do \
	  case $$view in *.lib) ;; *) ln -s $$view $(handoff_case)/;; esac; \
	done
	ln -s $(handoff_dir)/work/garda_ren_func_SS.sdc $(handoff_case)/work/
	$(call flow_handoff,$(handoff_case)) RUN_SCRIPT=$(flow_dir)/handoff_liberty.tcl RUN_LOG_NAME_STEM=handoff_case_SS \
	  HANDOFF_CORNER=SS HANDOFF_SPEF=$(handoff_case)/garda_ren_SS.spef \
	  HANDOFF_SDC=$(CURDIR)/tests/cases/handoff_driving_cell.sdc
	! scripts/check_handoff --views $(handoff_case) --corners SS --out $(handoff_case)/check \
	  > $(handoff_case).log
	grep -E "^FAIL SS (setup|hold) from .* ps apart" $(handoff_case).log

# ren_history's in-flight mask by k-induction, then the same proof on a copy of the RTL with the planted fault,
# which must end on a counterexample to the mask
.PHONY: proof
proof:
	@mkdir -p build/proof
	sby -f -d build/proof/prove formal/ren_history.sby prove
	rm -rf build/proof/planted
	mkdir -p build/proof/planted
	cp -r rtl build/proof/planted/
	patch -s -p1 -d build/proof/planted < tests/cases/proof_exception_mask.patch
	! sby -f -d build/proof/planted_run formal/ren_history.sby planted > build/proof/planted.log
	grep "DONE (FAIL" build/proof/planted.log
	grep "failed assertion ren_history_check.in_flight .* step" build/proof/planted.log
