SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
FLOW_ROOT := $(CURDIR)

include flow/flow.mk

config := signoff/garda_ren.toml
placed := $(flow_results)/3_place.odb
floorplanned := $(flow_results)/2_1_floorplan.odb
cases := build/cases

.PHONY: bench function mutants coverage xprop early check-floorplan check-slvt check-cases ci signoff

# function
bench:
	signoff run $(config) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(config) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

mutants:
	signoff run $(config) --only mutants -j 8 --out build/signoff/mutants

coverage:
	signoff run $(config) --only coverage -j 8 --out build/signoff/coverage

xprop:
	scripts/run_xprop.sh

# placed design
early: place
	signoff run $(config) --early $(placed) --out build/signoff/early

check-floorplan: place
	openroad -python scripts/check_floorplan.py $(placed) --floorplan $(floorplanned)

check-slvt: place
	openroad -python scripts/slvt_share.py $(placed)

# Every project check must fail on its bad input.
check-cases: place
	@mkdir -p $(cases)
	! python3 scripts/slvt_share.py tests/cases/slvt_share_over.v
	! openroad -python scripts/check_floorplan.py tests/cases/floorplan_bad.def
	! openroad -python scripts/check_floorplan.py $(placed) --floorplan $(floorplanned) \
	    --settings tests/cases/floorplan_bad_config.mk
	CASE_IN=$(placed) CASE_OUT=$(cases)/chain_on_sync.odb \
	    openroad -exit -no_init tests/cases/floorplan_chain_on_sync.tcl
	! openroad -python scripts/check_floorplan.py $(cases)/chain_on_sync.odb --floorplan $(floorplanned)
	! scripts/run_xprop.sh tests/cases/xprop_unknown_flags.patch
	$(MAKE) flow-cases

ci:
	scripts/ci.sh

signoff: place
	signoff run $(config)
