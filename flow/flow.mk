ifndef FLOW_ROOT
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 8
# A stage repeats exactly only at the thread count it ran with, so the stages that the runs r32 and r33 made at
# other counts keep them: placement at 5 threads, routing at 14.
FLOW_PLACE_CORES ?= 5
FLOW_ROUTE_CORES ?= 14

flow_dir = $(FLOW_ROOT)/flow
flow_results = $(FLOW_WORK)/results/asap7/garda_ren/base
flow_stamps = $(FLOW_WORK)/stamps
flow_sdc = $(FLOW_ROOT)/constraints/garda_ren_func.sdc
flow_verilog = $(sort $(wildcard $(FLOW_ROOT)/rtl/*.v))

-include $(FLOW_WORK)/setup.mk

# ORFS gets the extended don't-use list on its command line, because the platform overwrites
# DONT_USE_CELLS from the design config.
flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(flow_dir)/config.mk FLOW_ROOT=$(FLOW_ROOT) WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE_CELLS)'
flow_kit = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(flow_dir)/config.mk WORK_HOME=$(FLOW_WORK)
flow_check = $(flow_orfs) run RUN_SCRIPT=$(flow_dir)/checks.tcl

# A stage reruns only when the hash of its inputs' content differs from the one kept after its
# last good run, or its database is gone: $(1) stage, $(2) input files, $(3) commands,
# $(4) database.
define flow_stage
	@mkdir -p $(flow_stamps)
	@key=$$(cat $(2) | sha256sum | cut -c1-32); \
	if [ -f $(4) ] && [ -f $(flow_stamps)/$(1).key ] && [ "$$key" = "$$(cat $(flow_stamps)/$(1).key)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(flow_stamps)/$(1).key; \
	  set -e; $(3); \
	  echo $$key > $(flow_stamps)/$(1).key; \
	fi
endef

# pictures of a database, drawn without a display: $(1) database, $(2) file stem
flow_images = cd $(FLOW_WORK) && QT_QPA_PLATFORM=offscreen FLOW_IMAGE_DB=$(flow_results)/$(1) \
	FLOW_IMAGE_STEM=$(FLOW_WORK)/$(2) openroad -no_init -exit $(flow_dir)/image.tcl

# set-up
$(FLOW_WORK)/setup.mk: $(flow_dir)/setup.tcl $(FLOW_HOME)/platforms/asap7/config.mk
	@mkdir -p $(FLOW_WORK)
	tclsh $< $(FLOW_HOME)/platforms/asap7 \
	  "$$($(flow_kit) print-DONT_USE_CELLS | sed 's/^DONT_USE_CELLS: //')" \
	  "$$($(flow_kit) print-HOLD_BUF_CELL | sed 's/^HOLD_BUF_CELL: //')" $@

# synthesis
flow_synth_inputs = $(flow_verilog) $(flow_dir)/config.mk $(flow_dir)/synth.mk $(FLOW_WORK)/setup.mk
flow_synth_run = $(flow_orfs) do-yosys-canonicalize do-yosys do-1_synth

# floorplan
# The core size script reads CORE_UTILIZATION, which ORFS must not see next to DIE_AREA.
flow_floorplan_inputs = $(flow_results)/1_2_yosys.v $(flow_sdc) $(flow_dir)/config.mk \
	$(flow_dir)/floorplan.mk $(FLOW_WORK)/setup.mk $(addprefix $(flow_dir)/, \
	core_size.tcl scan_swap.tcl macros.tcl pdn.tcl checks.tcl layer_parasitics.tcl estimate_rc.tcl)
flow_floorplan_run = $(flow_orfs) run RUN_SCRIPT=$(flow_dir)/core_size.tcl RUN_LOG_NAME_STEM=2_0_core_size; \
	$(flow_orfs) CORE_UTILIZATION= do-floorplan; \
	$(flow_check) RUN_LOG_NAME_STEM=2_5_checks FLOW_CHECK_DB=2_floorplan.odb

# placement
flow_place_inputs = $(flow_stamps)/floorplan.key $(flow_dir)/place.mk \
	$(addprefix $(flow_dir)/, pins.tcl place_skip_io.tcl scan_stitch.tcl place_repair.tcl place_post.tcl checks.tcl)
flow_place_run = $(flow_orfs) NUM_CORES=$(FLOW_PLACE_CORES) do-place; \
	$(flow_check) RUN_LOG_NAME_STEM=3_6_checks FLOW_CHECK_DB=3_place.odb

# clock tree
flow_cts_inputs = $(flow_stamps)/place.key $(flow_sdc) $(addprefix $(flow_dir)/, cts.mk clock_pre.tcl clock_post.tcl \
	hold.tcl)
flow_cts_run = $(flow_orfs) do-cts

# routing
flow_route_inputs = $(flow_stamps)/cts.key $(addprefix $(flow_dir)/, route.mk route_pre.tcl hold.tcl)
flow_route_run = $(flow_orfs) NUM_CORES=$(FLOW_ROUTE_CORES) do-route

# repair on the extracted routed block, in two rounds
# The routed input stays as 5_3_fillcell.odb, and the repaired block replaces 5_route.odb for the final stage.
# Extraction and routing run in sessions of their own: extraction rewrites the wires, and the router needs the
# memory that timing holds. The second round repairs on the first round's extraction, because the first round's
# new and changed nets are timed on placement estimates, which read 5 to 18 ps better than their routes (runs r35
# and r36).
flow_eco_inputs = $(flow_stamps)/route.key $(addprefix $(flow_dir)/, extract.tcl eco.tcl eco_route.tcl hold.tcl)
flow_extract = $(flow_orfs) run RUN_SCRIPT=$(flow_dir)/extract.tcl
# The router's session ends where it finds a pin without access point, which eco_route.tcl lists; a session that
# fails without adding to the list ends the round.
flow_eco_route = access=$(flow_results)/5_4_eco_access$(1).txt; rm -f $$access; attempt=1; \
	until $(flow_orfs) run RUN_SCRIPT=$(flow_dir)/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route$(1)_$$attempt \
	  FLOW_ECO_ACCESS=$$(basename $$access); do \
	  if [ $$attempt -ge 6 ] || [ "$$(cat $$access 2>/dev/null | wc -l)" -ne $$attempt ]; then exit 1; fi; \
	  attempt=$$((attempt + 1)); \
	done
flow_eco_round = $(flow_orfs) run RUN_SCRIPT=$(flow_dir)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_repair$(1) \
	  FLOW_ECO_ROUND=$(1) FLOW_ECO_DB=$(2) FLOW_ECO_SPEF=$(3); \
	$(call flow_eco_route,$(1)); \
	$(flow_extract) RUN_LOG_NAME_STEM=5_4_eco_after$(1) FLOW_EXTRACT_DB=5_4_eco.odb FLOW_EXTRACT_STEM=5_4_eco
flow_eco_run = $(flow_extract) RUN_LOG_NAME_STEM=5_4_eco_before FLOW_EXTRACT_DB=5_3_fillcell.odb \
	  FLOW_EXTRACT_STEM=5_4_eco_before; \
	$(call flow_eco_round,1,5_3_fillcell.odb,5_4_eco_before.spef); \
	$(call flow_eco_round,2,5_4_eco.odb,5_4_eco.spef); \
	cp $(flow_results)/5_4_eco.odb $(flow_results)/5_route.odb

# fill, final views and GDS
flow_final_inputs = $(flow_stamps)/eco.key $(addprefix $(flow_dir)/, final.mk layer_rc.tcl)
flow_final_run = $(flow_orfs) do-finish; $(flow_orfs) do-gds

.PHONY: flow-setup synth floorplan place cts route eco final place-targets place-images final-images

flow-setup: $(FLOW_WORK)/setup.mk

synth: flow-setup
	$(call flow_stage,synth,$(flow_synth_inputs),$(flow_synth_run),$(flow_results)/1_synth.odb)
	@cmp -s $(flow_sdc) $(flow_results)/1_2_yosys.sdc || \
	  { cp $(flow_sdc) $(flow_results)/1_2_yosys.sdc; $(flow_orfs) do-1_synth; }

floorplan: synth
	$(call flow_stage,floorplan,$(flow_floorplan_inputs),$(flow_floorplan_run),$(flow_results)/2_floorplan.odb)

place: floorplan
	$(call flow_stage,place,$(flow_place_inputs),$(flow_place_run),$(flow_results)/3_place.odb)

cts: place
	$(call flow_stage,cts,$(flow_cts_inputs),$(flow_cts_run),$(flow_results)/4_cts.odb)

route: cts
	$(call flow_stage,route,$(flow_route_inputs),$(flow_route_run),$(flow_results)/5_route.odb)

eco: route
	$(call flow_stage,eco,$(flow_eco_inputs),$(flow_eco_run),$(flow_results)/5_4_eco.odb)

final: eco
	$(call flow_stage,final,$(flow_final_inputs),$(flow_final_run),$(flow_results)/6_final.gds)

# floorplan, scan and Vt targets on the placed block
place-targets: place
	openroad -python $(FLOW_ROOT)/scripts/check_floorplan.py $(flow_results)/3_place.odb --work-home $(FLOW_WORK)
	openroad -python $(FLOW_ROOT)/scripts/slvt_share.py $(flow_results)/3_place.odb

# pictures of the placed block, drawn without a display
place-images: place
	$(call flow_images,3_place.odb,garda_ren_place)

final-images: final
	$(call flow_images,6_final.odb,garda_ren_final)

# global placement alone, where CI stops
# Resizing, detailed placement and everything later stay with make place. The checks run in a session of their
# own, so the bad inputs and the other checks on this database can run beside them.
flow_global_inputs = $(flow_stamps)/floorplan.key $(flow_dir)/place.mk \
	$(addprefix $(flow_dir)/, pins.tcl scan_stitch.tcl)
flow_global_run = $(flow_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
flow_global_check = $(flow_check) FLOW_CHECK_DB=3_3_place_gp.odb FLOW_CHECK_GLOBAL=1
flow_logs = $(FLOW_WORK)/logs/asap7/garda_ren/base
flow_cases = $(notdir $(sort $(wildcard $(FLOW_ROOT)/tests/cases/flow_*)))

.PHONY: global-place global-place-checks flow-cases $(addprefix flow-case-,$(flow_cases))

global-place: floorplan
	$(call flow_stage,global_place,$(flow_global_inputs),$(flow_global_run),$(flow_results)/3_3_place_gp.odb)

global-place-checks: global-place
	$(flow_global_check) RUN_LOG_NAME_STEM=3_3_checks

# each bad input must stop the checks
flow-cases: $(addprefix flow-case-,$(flow_cases))

$(addprefix flow-case-,$(flow_cases)): flow-case-%: global-place
	@if $(flow_global_check) RUN_LOG_NAME_STEM=case_$* FLOW_CHECK_CASE=$(FLOW_ROOT)/tests/cases/$* > /dev/null 2>&1; then \
	  echo "$*: not caught"; exit 1; \
	fi; \
	grep "^FLOW CHECK FAILED" $(flow_logs)/case_$*.log; \
	echo "$*: caught"
