# Physical flow targets, included from the top Makefile
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NUM_CORES ?= 4
FLOW_VARIANT ?= base
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cordoba_chip/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/cordoba_chip/$(FLOW_VARIANT)

# ORFS copies the SDC away from its folder, so it gets one with the shared file read in
FLOW_SDC = $(FLOW_WORK)/cordoba_func_flow.sdc

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  PROJECT_ROOT=$(FLOW_ROOT) SDC_FILE=$(FLOW_SDC) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  $(FLOW_ARGS)

.PHONY: synth floorplan place global-route check-floorplan layout-image flow-clean stale-stages

# A stage result older than one of its own scripts is removed, so that make restarts there
define remove_if_older
	@if [ -e $(FLOW_RESULTS)/$(1) ] && [ -n "$$(find $(2) -newer $(FLOW_RESULTS)/$(1))" ]; then \
	  echo "$(1) is older than its scripts, removed"; rm -f $(FLOW_RESULTS)/$(1); fi
endef

stale-stages:
	$(call remove_if_older,1_1_yosys_canonicalize.rtlil,$(FLOW_ROOT)/flow/config.mk $(FLOW_ROOT)/flow/synth.tcl)
	$(call remove_if_older,2_1_floorplan.odb,$(FLOW_ROOT)/flow/scan_replace.tcl)
	$(call remove_if_older,2_4_floorplan_pdn.odb,$(FLOW_ROOT)/flow/pdn_check.tcl)
	$(call remove_if_older,3_6_place_repair_timing.odb,$(FLOW_ROOT)/flow/place_report.tcl)

# Any name in the SDC that matches nothing stops the flow
define check_sdc_names
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(FLOW_LOGS)/1_synth.log; then \
	  echo "constraints name objects that do not exist"; exit 1; fi
endef

$(FLOW_SDC): $(FLOW_ROOT)/constraints/cordoba_func.sdc $(FLOW_ROOT)/constraints/cordoba_functional.tcl
	mkdir -p $(FLOW_WORK)
	sed -e '/^source /r $(FLOW_ROOT)/constraints/cordoba_functional.tcl' -e '/^source /d' $< > $@

synth: $(FLOW_SDC) stale-stages
	$(ORFS) synth
	$(check_sdc_names)

floorplan: $(FLOW_SDC) stale-stages
	$(ORFS) floorplan
	$(check_sdc_names)

PLACED_ODB = $(FLOW_WORK)/cordoba_chip_placed.odb

place: $(FLOW_SDC) stale-stages
	$(ORFS) place place_repair_timing
	$(check_sdc_names)
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_report.tcl RUN_LOG_NAME_STEM=3_7_lane_slow LANE_CORNER=slow
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_report.tcl RUN_LOG_NAME_STEM=3_7_lane_fast LANE_CORNER=fast
	ln -sf $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(PLACED_ODB)
	$(MAKE) --no-print-directory -f $(FLOW_ROOT)/flow/flow.mk check-floorplan

check-floorplan:
	cd $(FLOW_ROOT) && FLOW_DB=$(PLACED_ODB) FLOW_FLOORPLAN_DB=$(FLOW_RESULTS)/2_1_floorplan.odb \
	  openroad -no_splash -threads $(NUM_CORES) -exit -log $(FLOW_LOGS)/check_floorplan.log \
	  scripts/check_floorplan.tcl

global-route:
	cd $(FLOW_ROOT) && FLOW_DB=$(PLACED_ODB) FLOW_REPORTS=$(FLOW_WORK)/reports/ihp-sg13g2/cordoba_chip/$(FLOW_VARIANT) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -no_splash -threads $(NUM_CORES) -exit -log $(FLOW_LOGS)/3_8_global_route.log flow/global_route.tcl
	grep -A9 'Final congestion report' $(FLOW_LOGS)/3_8_global_route.log

layout-image:
	printf 'read_db %s\nwrite_def %s\n' $(PLACED_ODB) $(FLOW_WORK)/cordoba_chip_placed.def > $(FLOW_WORK)/write_def.tcl
	openroad -no_splash -threads $(NUM_CORES) -exit -log $(FLOW_LOGS)/layout_image.log $(FLOW_WORK)/write_def.tcl
	klayout -zz -r $(FLOW_ROOT)/flow/layout_image.py -rd layout=$(FLOW_WORK)/cordoba_chip_placed.def \
	  -rd png=$(FLOW_WORK)/cordoba_chip_placed.png

flow-clean:
	$(ORFS) clean_all

