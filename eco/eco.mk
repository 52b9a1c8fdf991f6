# Functional ECO on release 1.2 (the window's five extra entries), included from the top Makefile
#
# rtl/, tb/, tests/cases/, model/, constraints/ and the flow stay those of release 1.2, so that
# make still builds 1.2. The patches in eco/ go into a copy of the project under build/eco/src,
# whose own synthesis gives the netlist that eco/window_eco.tcl swaps in on 1.2's routed database.

.PHONY: eco-copy eco-synth eco-bench eco-bench-unfixed eco-mutants eco-mutant-proofs window-eco window-finish window-handoff \
  window-signoff-run window-checks window-ir-checks window-image window-stale window-loop window-gate-enables

ECO_COPY = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_STAMP = build/eco/patched.stamp
ECO_DESIGN = build/eco/design.json
ECO_CONFIG = signoff/cordoba_chip_eco.toml
ECO_SYNTH = $(ECO_COPY)/build/flow/results/ihp-sg13g2/cordoba_chip/base/1_2_yosys.v

# The copy holds the working tree's tracked files, patched. It is patched afresh beside the copy
# and brought up to date by content (eco/sync_copy.py), so that a change which leaves the patched
# files as they were (a document, a record) redoes neither the copy's synthesis nor the ECO.
$(ECO_STAMP): $(ECO_PATCHES) eco/design_json.py eco/sync_copy.py $(shell git ls-files 2>/dev/null)
	rm -rf $(ECO_COPY).new
	mkdir -p $(ECO_COPY).new $(ECO_COPY)
	git ls-files -z | xargs -0 tar -c | tar -x -C $(ECO_COPY).new
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_COPY).new < $$patch || exit 1; done
	$(PYTHON) eco/sync_copy.py $(ECO_COPY).new $(ECO_COPY)
	rm -rf $(ECO_COPY).new
	$(PYTHON) eco/design_json.py $(ECO_COPY) $(ECO_DESIGN)
	touch $@

eco-copy: $(ECO_STAMP)

eco-synth: $(ECO_SYNTH)

# The copy's make must not see this one's command-line settings (FLOW_WORK among them), which
# would point its stages at 1.2's build
$(ECO_SYNTH): $(ECO_STAMP)
	env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES $(MAKE) --no-print-directory -C $(ECO_COPY) synth NUM_CORES=$(NUM_CORES) \
	  FLOW_WORK=$(abspath $(ECO_COPY))/build/flow FLOW_VARIANT=base

eco-bench: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(CORES) --out build/signoff/eco_bench

eco-mutants: $(ECO_STAMP)
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants -j $(CORES) --out build/signoff/eco_mutants

# proof that the copy's surviving window mutant changes no output, seen failing on a bad input
eco-mutant-proofs: $(ECO_STAMP)
	$(PYTHON) eco/mutant_proofs.py --out build/eco/formal

# The ECO stages, in a variant of their own next to 1.2's
WINDOW_VARIANT = window_eco
WINDOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cordoba_chip/$(WINDOW_VARIANT)
WINDOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/cordoba_chip/$(WINDOW_VARIANT)
WINDOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/cordoba_chip/$(WINDOW_VARIANT)
ORFS_WINDOW = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(WINDOW_VARIANT),$(ORFS))
# The scan-shift check reads the chains from the variant's folder
WINDOW_CHAINS = $(FLOW_WORK)/reports/ihp-sg13g2/cordoba_chip/window/3_scan_chains.txt

window-eco: window-stale $(WINDOW_RESULTS)/5_route.odb

# Registers outside the window whose next state the RTL patch changes: the enables of the gates
# that fifo_pending opens (merge 0, configuration 8, reference 10). Sign-off's equivalence check
# of the ECO's netlist against the patched synthesis shows any that is missing.
ECO_SEEDS = u_core.clock_enable[0]$$ u_core.clock_enable[8]$$ u_core.clock_enable[10]$$

# Everything the ECO's stages read, by content (eco/window_inputs.sh): 1.2's final database, the
# patched synthesis, the scan chains, the ECO's scripts, the flow's scripts and constraints, and
# the seeds. window-stale keeps the ECO's results when these are unchanged, whatever their dates.
WINDOW_INPUTS = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_SYNTH) $(FLOW_REPORTS)/3_scan_chains.txt \
  eco/window_dump.tcl eco/window_cone.py eco/window_eco.tcl \
  $(sort $(wildcard flow/*.tcl flow/*.py flow/*.mk flow/*.sh constraints/*)) 'text=$(ECO_SEEDS)'

window-stale: $(ECO_RESULTS)/6_final.odb $(ECO_SYNTH)
	eco/window_inputs.sh check $(WINDOW_RESULTS) $(WINDOW_LOGS) $(WINDOW_INPUTS)

$(WINDOW_RESULTS)/5_route.odb: $(ECO_RESULTS)/6_final.odb $(ECO_SYNTH) eco/window_dump.tcl eco/window_cone.py \
    eco/window_eco.tcl flow/eco.tcl flow/eco_final.tcl
	# The variant starts as a copy of 1.2's, so that the flow's finish stage finds every earlier
	# stage older than the ECO's routed database and rebuilds only the final ones
	for folder in results logs reports objects; do \
	  rm -rf $(FLOW_WORK)/$$folder/ihp-sg13g2/cordoba_chip/$(WINDOW_VARIANT); \
	  cp -a $(FLOW_WORK)/$$folder/ihp-sg13g2/cordoba_chip/$(ECO_VARIANT) $(FLOW_WORK)/$$folder/ihp-sg13g2/cordoba_chip/$(WINDOW_VARIANT); \
	done
	rm -f $(WINDOW_RESULTS)/6_* $(WINDOW_RESULTS)/5_eco_*
	cp $(ECO_RESULTS)/6_final.odb $(WINDOW_RESULTS)/5_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(WINDOW_RESULTS)/5_start.sdc
	ECO_START_DB=$(WINDOW_RESULTS)/5_start.odb ECO_WORK=$(WINDOW_RESULTS) \
	  openroad -no_splash -threads $(NUM_CORES) -exit -log $(WINDOW_LOGS)/5_9_window_dump.log eco/window_dump.tcl
	$(PYTHON) eco/window_cone.py --pins $(WINDOW_RESULTS)/start_pins.tsv --start $(WINDOW_RESULTS)/start_netlist.tsv \
	  --synthesis $(ECO_SYNTH) --edits $(WINDOW_RESULTS)/window_edits.json --report $(WINDOW_REPORTS)/5_9_window_cone.txt \
	  $(foreach seed,$(ECO_SEEDS),--seed '$(seed)')
	mkdir -p $(dir $(WINDOW_CHAINS))
	$(ORFS_WINDOW) run RUN_SCRIPT=$(FLOW_ROOT)/eco/window_eco.tcl RUN_LOG_NAME_STEM=5_9_window_eco \
	  ECO_EDITS=$(WINDOW_RESULTS)/window_edits.json ECO_SCAN_CHAINS=$(FLOW_REPORTS)/3_scan_chains.txt \
	  ECO_SCAN_CHAINS_OUT=$(WINDOW_CHAINS)
	$(ORFS_WINDOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_7_eco
	$(ORFS_WINDOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_final.tcl RUN_LOG_NAME_STEM=5_8_eco_final
	eco/window_inputs.sh record $(WINDOW_RESULTS) $(WINDOW_LOGS) $(WINDOW_INPUTS)

window-finish: window-stale $(WINDOW_RESULTS)/6_final_filled.gds

$(WINDOW_RESULTS)/6_final.odb: $(WINDOW_RESULTS)/5_route.odb
	$(ORFS_WINDOW) finish
	FINAL_ODB=$@ openroad -no_splash -threads $(NUM_CORES) -exit \
	  -log $(WINDOW_LOGS)/6_supply_connect.log $(FLOW_ROOT)/flow/supply_connect.tcl
	$(ORFS_WINDOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/clock_report.tcl RUN_LOG_NAME_STEM=6_2_clock_report CLOCK_REPORT_DB=6_final.odb

$(WINDOW_RESULTS)/6_final_sealed.gds: $(WINDOW_RESULTS)/6_final.odb
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
	  -rd width=$(word 2,$(DIE_SIZE)) -rd height=$(word 1,$(DIE_SIZE)) -rd input=$(WINDOW_RESULTS)/6_final.gds -rd output=$@

$(WINDOW_RESULTS)/6_final_filled.gds: $(WINDOW_RESULTS)/6_final_sealed.gds $(FLOW_ROOT)/flow/metal_fill.py
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(FLOW_ROOT)/flow/metal_fill.py \
	  -rd input=$< -rd output=$@ > $(WINDOW_LOGS)/6_fill.log 2>&1

WINDOW_SIGNOFF_OUT = build/signoff/eco

window-signoff-run:
	signoff run $(ECO_CONFIG) -j $(CORES) $(SIGNOFF_ARGS) --out $(WINDOW_SIGNOFF_OUT)

# The project's own checks on the ECO's database, from the patched copy, whose bench and cases
# the power and reset checks simulate. Current density and the IR maps read the ECO's sign-off
# run, so they are window-ir-checks; the others can run beside that run.
window-checks:
	status=0; \
	root=$$(pwd); \
	cd $(ECO_COPY) && \
	{ $$root/eco/chain_balance.sh $(WINDOW_CHAINS) || status=1; \
	  scripts/xcheck_reset.sh $$root/$(ECO_SYNTH) $$root/build/checks/eco/xcheck_reset || status=1; \
	  SCAN_DB=$(WINDOW_RESULTS)/6_final.odb SCAN_CHAINS=$(WINDOW_CHAINS) SCAN_WORK=$$root/build/checks/eco/scan_shift \
	    scripts/scan_shift.sh || status=1; \
	  POWER_DB=$(WINDOW_RESULTS)/6_final.odb POWER_SDC=$(WINDOW_RESULTS)/6_final.sdc POWER_SPEF=$(WINDOW_RESULTS)/6_final.spef \
	    POWER_WORK=$$root/build/checks/eco/power_ratio POWER_HANDOFF=$$root/build/checks/eco/power \
	    scripts/power_ratio.sh || status=1; \
	  CHECK_DB=$(WINDOW_RESULTS)/6_final.odb openroad -no_splash -threads 4 -exit scripts/gated_share.tcl || status=1; \
	  CHECK_DB=$(WINDOW_RESULTS)/6_final.odb CHECK_SDC=$(WINDOW_RESULTS)/6_final.sdc openroad -no_splash -threads 4 -exit scripts/chip_report.tcl || status=1; }; \
	exit $$status

window-ir-checks:
	status=0; \
	root=$$(pwd); \
	cd $(ECO_COPY) && \
	{ CURRENT_DB=$(WINDOW_RESULTS)/6_final.odb CURRENT_DIR=$$root/$(WINDOW_SIGNOFF_OUT)/ir \
	    CURRENT_WORK=$$root/build/checks/eco/current_density scripts/current_density.sh || status=1; \
	  $(or $(PYTHON_EXE),python3) scripts/ir_maps.py --odb $(WINDOW_RESULTS)/6_final.odb $$root/$(WINDOW_SIGNOFF_OUT)/ir \
	    $$root/build/checks/eco/maps || status=1; }; \
	exit $$status

# Hand-off views of the ECO's database, beside 1.2's
WINDOW_HANDOFF_DIR = $(FLOW_ROOT)/build/handoff_eco

window-handoff: window-stale $(WINDOW_RESULTS)/6_final_filled.gds
	mkdir -p $(WINDOW_HANDOFF_DIR)
	for corner in slow typ fast; do \
	  $(ORFS_WINDOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$$corner \
	    HANDOFF_CORNER=$$corner HANDOFF_DIR=$(WINDOW_HANDOFF_DIR) || exit 1; \
	done
	cp $(WINDOW_RESULTS)/6_final_filled.gds $(WINDOW_HANDOFF_DIR)/cordoba_chip.gds
	for mode in func shift bist; do \
	  sed -e '/^source /r $(FLOW_ROOT)/constraints/cordoba_functional.tcl' -e '/^source /d' \
	    $(FLOW_ROOT)/constraints/cordoba_$$mode.sdc > $(WINDOW_HANDOFF_DIR)/cordoba_chip_$$mode.sdc; \
	done
	ls -l $(WINDOW_HANDOFF_DIR)

# The bench patch alone on 1.2's RTL, where the row S2 case must fail
ECO_UNFIXED = build/eco/unfixed
ECO_BENCH_PATCHES = $(filter-out eco/window_entries.patch,$(ECO_PATCHES))

$(ECO_UNFIXED)/patched.stamp: $(ECO_BENCH_PATCHES) eco/design_json.py $(shell git ls-files 2>/dev/null)
	rm -rf $(ECO_UNFIXED)
	mkdir -p $(ECO_UNFIXED)/src
	git ls-files -z | xargs -0 tar -c | tar -x -C $(ECO_UNFIXED)/src
	for patch in $(ECO_BENCH_PATCHES); do patch -p1 -s -d $(ECO_UNFIXED)/src < $$patch || exit 1; done
	$(PYTHON) eco/design_json.py $(ECO_UNFIXED)/src $(ECO_UNFIXED)/design.json
	touch $@

# Passes when sign-off's bench fails on 1.2's RTL, and only in the runs that hold the S2 case
eco-bench-unfixed: $(ECO_UNFIXED)/patched.stamp
	if signoff run $(ECO_CONFIG) -D copy=unfixed/ --only design,bench -j $(CORES) --out build/signoff/eco_unfixed \
	    > build/eco/unfixed/bench.log 2>&1; then \
	  echo "the bench passed on 1.2's RTL"; exit 1; fi
	grep -E '^ +fail ' build/eco/unfixed/bench.log
	! grep -E '^ +fail ' build/eco/unfixed/bench.log | grep -v -E 'run/test=(coinc|errors),'
	grep -E '^FIGURE unmerged_neighbors [1-9]' build/signoff/eco_unfixed/bench/run.test=coinc,*.log

# Setup at every clock gate's enable pin on the ECO's database, from its sign-off run's reports
# (RUN names the run in the generated file)
window-gate-enables:
	$(PYTHON) scripts/gate_enables.py $(WINDOW_SIGNOFF_OUT) runs/gate_enables_eco.rst $(if $(RUN),"$(RUN)")

# Picture of the ECO's database with the cells that the start does not have in red
window-image: window-stale $(WINDOW_RESULTS)/6_final.odb
	ECO_START_NETLIST=$(WINDOW_RESULTS)/start_netlist.tsv ECO_FINAL_DB=$(WINDOW_RESULTS)/6_final.odb ECO_CELLS=$(WINDOW_RESULTS)/window_cells.txt \
	  openroad -no_splash -threads 2 -exit -log $(WINDOW_LOGS)/window_image.log eco/window_cells.tcl
	klayout -zz -r eco/window_image.py -rd cells=$(WINDOW_RESULTS)/window_cells.txt -rd png=$(FLOW_WORK)/cordoba_chip_window_eco.png

# The window loop's setup at each corner on 1.2's database and on the ECO's, with the parasitics
# of each one's sign-off run (eco/window_loop.tcl)
WINDOW_LOOP = $(FLOW_WORK)/cordoba_chip_window_loop.tsv

window-loop:
	rm -f $(WINDOW_LOOP) $(WINDOW_LOOP).1.2 $(WINDOW_LOOP).eco
	for corner in slow typ fast; do \
	  spef=$$(ls $(FLOW_ROOT)/$(SIGNOFF_OUT)/parasitics/$${corner}_*.spef) && \
	  $(ORFS_ECO) run RUN_SCRIPT=$(FLOW_ROOT)/eco/window_loop.tcl RUN_LOG_NAME_STEM=8_window_loop_$$corner \
	    LOOP_CORNER=$$corner LOOP_DB=$(ECO_RESULTS)/6_final.odb LOOP_SPEF=$$spef \
	    LOOP_SDC=$(FLOW_ROOT)/constraints/cordoba_func.sdc LOOP_OUT=$(WINDOW_LOOP).1.2 || exit 1; \
	  spef=$$(ls $(FLOW_ROOT)/$(WINDOW_SIGNOFF_OUT)/parasitics/$${corner}_*.spef) && \
	  $(ORFS_WINDOW) run RUN_SCRIPT=$(FLOW_ROOT)/eco/window_loop.tcl RUN_LOG_NAME_STEM=8_window_loop_$$corner \
	    LOOP_CORNER=$$corner LOOP_DB=$(WINDOW_RESULTS)/6_final.odb LOOP_SPEF=$$spef \
	    LOOP_SDC=$(FLOW_ROOT)/constraints/cordoba_func.sdc LOOP_OUT=$(WINDOW_LOOP).eco || exit 1; \
	done
	{ sed 's/^/1.2\t/' $(WINDOW_LOOP).1.2; sed 's/^/eco\t/' $(WINDOW_LOOP).eco; } > $(WINDOW_LOOP)
	rm -f $(WINDOW_LOOP).1.2 $(WINDOW_LOOP).eco
	cat $(WINDOW_LOOP)
