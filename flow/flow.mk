# Physical flow targets, included from the top Makefile
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
NUM_CORES ?= 8
FLOW_VARIANT ?= base
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cordoba_chip/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/cordoba_chip/$(FLOW_VARIANT)

# A stage whose recipe fails loses its result, so that the next make runs it again: the ECO
# target is the copy of the routed stage that its first step makes.
.DELETE_ON_ERROR:

# ORFS copies the SDC away from its folder, so it gets one with the shared file read in
FLOW_SDC = $(FLOW_WORK)/cordoba_func_flow.sdc
FLOW_TREE_SDC = $(FLOW_WORK)/cordoba_func_flow_tree.sdc

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  PROJECT_ROOT=$(FLOW_ROOT) SDC_FILE=$(FLOW_SDC) CORDOBA_FLOW_SDC=$(FLOW_TREE_SDC) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  $(FLOW_ARGS)

.PHONY: synth floorplan place global-route check-floorplan layout-image flow-clean stale-stages handoff clock-trunk-trial clock-distribution-trial \
  cts route eco finish sealring metal-fill density routed-image clock-image

# Stages whose inputs' content changed are removed, the others kept (flow/stage_inputs.sh)
stale-stages: $(FLOW_SDC) $(FLOW_TREE_SDC)
	@mkdir -p $(FLOW_RESULTS)
	STAGE_FIRST="$(FLOW_SDC) $(FLOW_TREE_SDC)" $(FLOW_ROOT)/flow/stage_inputs.sh $(FLOW_RESULTS) \
	  $(ECO_RESULTS)

# Any name in the SDC that matches nothing stops the flow
define check_sdc_names
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(FLOW_LOGS)/1_synth.log; then \
	  echo "constraints name objects that do not exist"; exit 1; fi
endef

$(FLOW_SDC): $(FLOW_ROOT)/constraints/cordoba_func.sdc $(FLOW_ROOT)/constraints/cordoba_functional.tcl
	mkdir -p $(FLOW_WORK)
	sed -e '/^source /r $(FLOW_ROOT)/constraints/cordoba_functional.tcl' -e '/^source /d' $< > $@

# From the tree on, the flow adds its own exception for the forwarded clock
$(FLOW_TREE_SDC): $(FLOW_SDC) $(FLOW_ROOT)/constraints/cordoba_flow.tcl
	cat $^ > $@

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
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_report.tcl LANE_SDC=$(FLOW_SDC) RUN_LOG_NAME_STEM=3_7_lane_slow LANE_CORNER=slow
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_report.tcl LANE_SDC=$(FLOW_SDC) RUN_LOG_NAME_STEM=3_7_lane_fast LANE_CORNER=fast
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

# The tree starts from the repaired placement, which the stock flow leaves aside
cts: $(FLOW_SDC) $(FLOW_TREE_SDC) stale-stages
	$(ORFS) place_repair_timing
	@if [ $(FLOW_RESULTS)/3_6_place_repair_timing.odb -nt $(FLOW_RESULTS)/3_place.odb ]; then \
	  cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb; fi
	$(ORFS) cts
	$(MAKE) --no-print-directory $(FLOW_REPORTS)/4_cts_clocks.rpt

# Clock and output lane reports of a stage, rerun only when its database changes
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/cordoba_chip/$(FLOW_VARIANT)

$(FLOW_REPORTS)/4_cts_clocks.rpt: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=4_2_clock_report CLOCK_REPORT_DB=4_cts.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_report.tcl LANE_SDC=$(FLOW_SDC) RUN_LOG_NAME_STEM=4_3_lane_slow LANE_CORNER=slow LANE_STAGE=4_cts
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_report.tcl LANE_SDC=$(FLOW_SDC) RUN_LOG_NAME_STEM=4_3_lane_fast LANE_CORNER=fast LANE_STAGE=4_cts

route: cts
	$(ORFS) route
	$(MAKE) --no-print-directory $(FLOW_REPORTS)/5_route_clocks.rpt

$(FLOW_REPORTS)/5_route_clocks.rpt: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=5_4_clock_report CLOCK_REPORT_DB=5_route.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_report.tcl LANE_SDC=$(FLOW_SDC) RUN_LOG_NAME_STEM=5_5_lane_slow LANE_CORNER=slow LANE_STAGE=5_route
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_report.tcl LANE_SDC=$(FLOW_SDC) RUN_LOG_NAME_STEM=5_5_lane_fast LANE_CORNER=fast LANE_STAGE=5_route

# Timing ECO on the routed database, in a variant of its own so that the routed stage is kept
ECO_VARIANT = $(FLOW_VARIANT)_eco
ORFS_ECO = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cordoba_chip/$(ECO_VARIANT)

eco: route
	$(MAKE) --no-print-directory $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb
	for folder in results logs reports objects; do \
	  rm -rf $(FLOW_WORK)/$$folder/ihp-sg13g2/cordoba_chip/$(ECO_VARIANT); \
	  cp -a $(FLOW_WORK)/$$folder/ihp-sg13g2/cordoba_chip/$(FLOW_VARIANT) $(FLOW_WORK)/$$folder/ihp-sg13g2/cordoba_chip/$(ECO_VARIANT); \
	done
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_budget.tcl RUN_LOG_NAME_STEM=5_6_eco_budget \
	  CORDOBA_FUNC_SDC=$(FLOW_ROOT)/constraints/cordoba_func.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_6_eco_shift \
	  CORDOBA_SHIFT_SDC=$(FLOW_ROOT)/constraints/cordoba_shift.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_7_eco
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_final.tcl RUN_LOG_NAME_STEM=5_8_eco_final

finish: eco
	$(ORFS_ECO) finish
	FINAL_ODB=$(ECO_RESULTS)/6_final.odb openroad -no_splash -threads $(NUM_CORES) -exit \
	  -log $(FLOW_LOGS)/6_supply_connect.log $(FLOW_ROOT)/flow/supply_connect.tcl
	$(MAKE) --no-print-directory $(ECO_REPORTS)/6_final_clocks.rpt

ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/cordoba_chip/$(ECO_VARIANT)

$(ECO_REPORTS)/6_final_clocks.rpt: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_2_clock_report CLOCK_REPORT_DB=6_final.odb
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_report.tcl LANE_SDC=$(FLOW_SDC) RUN_LOG_NAME_STEM=6_3_lane_slow LANE_CORNER=slow LANE_STAGE=6_final
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/lane_report.tcl LANE_SDC=$(FLOW_SDC) RUN_LOG_NAME_STEM=6_3_lane_fast LANE_CORNER=fast LANE_STAGE=6_final

# Seal ring in the top cell of the final GDS, around the die
# The kit's script hands its width to the cell's Y extent and its height to the X extent, so the
# die height goes in as the width.
DIE_SIZE = $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' $(FLOW_ROOT)/flow/config.mk))
KLAYOUT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

sealring: $(ECO_RESULTS)/6_final_sealed.gds

$(ECO_RESULTS)/6_final_sealed.gds: $(ECO_RESULTS)/6_final.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
	  -rd width=$(word 2,$(DIE_SIZE)) -rd height=$(word 1,$(DIE_SIZE)) -rd input=$< -rd output=$@

# Metal and active fill inside the seal ring, to the kit's density rules
metal-fill: $(ECO_RESULTS)/6_final_filled.gds

$(ECO_RESULTS)/6_final_filled.gds: $(ECO_RESULTS)/6_final_sealed.gds $(FLOW_ROOT)/flow/metal_fill.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(FLOW_ROOT)/flow/metal_fill.py \
	  -rd input=$< -rd output=$@ > $(FLOW_LOGS)/6_fill.log 2>&1

# The kit's density rules alone, on the filled GDS
density: $(ECO_RESULTS)/6_final_filled.gds
	python3 $(KLAYOUT_KIT)/tech/drc/run_drc.py --path=$< --topcell=cordoba_chip --density_only \
	  --density_thr=$(NUM_CORES) --run_dir=$(FLOW_WORK)/density

routed-image:
	printf 'read_db %s\nwrite_def %s\n' $(ECO_RESULTS)/6_final.odb $(FLOW_WORK)/cordoba_chip_routed.def > $(FLOW_WORK)/write_routed_def.tcl
	openroad -no_splash -threads $(NUM_CORES) -exit -log $(FLOW_LOGS)/routed_image.log $(FLOW_WORK)/write_routed_def.tcl
	klayout -zz -r $(FLOW_ROOT)/flow/layout_image.py -rd layout=$(FLOW_WORK)/cordoba_chip_routed.def \
	  -rd png=$(FLOW_WORK)/cordoba_chip_routed.png

# Picture of the core_clk distribution of the final database, from the clock report's table
clock-image: $(ECO_REPORTS)/6_final_clocks.rpt
	klayout -zz -r $(FLOW_ROOT)/flow/clock_tree_image.py -rd table=$(ECO_REPORTS)/6_final_clock_tree.tsv \
	  -rd png=$(FLOW_WORK)/cordoba_chip_clock_tree.png

flow-clean:
	$(ORFS) clean_all


# Hand-off views: GDS, abstract LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode.
# Each corner's SPEF and timing model come from sign-off's extraction of that corner, so the views
# are made after the sign-off run (SIGNOFF_OUT in the top Makefile).
HANDOFF_DIR = $(FLOW_ROOT)/build/handoff
HANDOFF_GDS = $(ECO_RESULTS)/6_final_filled.gds
HANDOFF_PARASITICS = $(FLOW_ROOT)/$(SIGNOFF_OUT)/parasitics
HANDOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

handoff: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(HANDOFF_PARASITICS)/$${pair#*:}.spef; \
	  test -s $$spef || { echo "no sign-off extraction $$spef"; exit 1; }; \
	  $(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_SPEF=$$spef HANDOFF_DIR=$(HANDOFF_DIR) || exit 1; \
	  cp $$spef $(HANDOFF_DIR)/cordoba_chip_$$corner.spef; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/cordoba_chip.gds
	for mode in func shift bist; do \
	  sed -e '/^source /r $(FLOW_ROOT)/constraints/cordoba_functional.tcl' -e '/^source /d' \
	    $(FLOW_ROOT)/constraints/cordoba_$$mode.sdc > $(HANDOFF_DIR)/cordoba_chip_$$mode.sdc; \
	done
	ls -l $(HANDOFF_DIR)

# The designed core clock distribution (flow/clock_distribution.tcl) as a trial variant, with the
# settings of trial cd21 in runs/clock_distribution.rst; the flow's own tree is unchanged
CLOCK_DISTRIBUTION_ARGS = CLOCK_DISTRIBUTION=1 CLOCK_STAGE_LENGTH=700 CLOCK_CLUSTER_SIZE=16 CLOCK_TAP_SIZE=16 \
  CLOCK_LEAF_CELL=sg13g2_buf_8 CTS_CLUSTER_SIZE=12 CTS_CLUSTER_DIAMETER=80
clock-distribution-trial:
	$(MAKE) --no-print-directory cts FLOW_ARGS="$(CLOCK_DISTRIBUTION_ARGS)"

# Clock trunk trial on the placed stage of a variant, and the same report on its own tree
# (CLOCK_TRUNK_TRIAL = stock or trunk; CLOCK_TRUNK_STAGE sets the trunk's stage length in um)
CLOCK_TRUNK_TRIAL ?= trunk
CLOCK_TRUNK_STAGE ?= 250
clock-trunk-trial:
	$(ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_trunk_trial.tcl RUN_LOG_NAME_STEM=4_trunk_trial_$(CLOCK_TRUNK_TRIAL) \
	  CLOCK_TRUNK_TRIAL=$(CLOCK_TRUNK_TRIAL) CLOCK_TRUNK_STAGE=$(CLOCK_TRUNK_STAGE)
