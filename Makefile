# Cordoba-TDI chip
SHELL := /bin/bash
CONFIG := signoff/cordoba_chip.toml
CORES ?= 8
PYTHON ?= python3


.PHONY: all test bench lane-reset-depth mutants mutant-proofs coverage model vectors xcheck-reset gated-share chip-report own-checks early check-floorplan signoff ci clean \
  scan-shift power-ratio power-groups gate-enables current-density ir-maps final-checks final-gated-share final-chip-report signoff-run

all: place

# function
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(CORES) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only design,coverage -j $(CORES) --out build/signoff/coverage

# LANE_RESET at other window depths. The chip has no parameter, so the bench's lane_reset test runs
# on cordoba_core built at each depth, with the cell and macro models of a sign-off bench run, at
# two lane phases.
LANE_RESET_DEPTHS ?= 24 22 20 18 8
LANE_RESET_WORK = build/lane_reset_depth
BENCH_MODELS ?= build/signoff/bench/bench/models.sv
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(BENCH_MODELS):
	signoff run $(CONFIG) --only lock,design,bench -j $(CORES) --out build/signoff/bench

lane-reset-depth: $(BENCH_MODELS)
	@failed=0; \
	for depth in $(LANE_RESET_DEPTHS); do \
	  work=$(LANE_RESET_WORK)/depth$$depth; \
	  rm -rf $$work; \
	  mkdir -p $$work; \
	  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DCORE_WINDOW_DEPTH=$$depth \
	      --x-initial unique --x-assign unique -j $(CORES) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	      --top-module cordoba_tb --Mdir $$work/obj -o bench -Itb -Irtl \
	      $(BENCH_MODELS) $(RTL_FILES) tb/cordoba_tb.sv > $$work/build.log 2>&1; then \
	    echo "WINDOW_DEPTH $$depth: build failed, see $$work/build.log"; \
	    failed=$$((failed + 1)); \
	    continue; \
	  fi; \
	  for timing in 5.0:2.0 13.3:4.0; do \
	    phase=$${timing%:*}; \
	    log=$$work/lane_phase_$$phase.log; \
	    timeout 300 $$work/obj/bench +verilator+seed+1 +test=lane_reset +lane_phase_ns=$$phase +lane_skew_ns=$${timing#*:} \
	      +period_ns=8.695 > $$log 2>&1; \
	    status=$$?; \
	    grep -h '^lane reset' $$log; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	      echo "WINDOW_DEPTH $$depth, lane phase $$phase ns: pass"; \
	    else \
	      echo "WINDOW_DEPTH $$depth, lane phase $$phase ns: FAIL (exit $$status), see $$log"; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "lane-reset-depth: $$failed failed"; \
	[ $$failed -eq 0 ]

# proofs that two surviving mutants change no output, each seen failing on a bad input
mutant-proofs:
	$(PYTHON) scripts/mutant_proofs.py --out build/formal

# reference model and bench vectors
model:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases

# physical flow
-include flow/flow.mk

# own checks
xcheck-reset:
	scripts/xcheck_reset.sh

gated-share:
	CHECK_DB=$(PLACED_ODB) openroad -no_splash -threads 4 -exit scripts/gated_share.tcl

chip-report:
	CHECK_DB=$(PLACED_ODB) openroad -no_splash -threads 4 -exit scripts/chip_report.tcl

own-checks: xcheck-reset gated-share chip-report

early:
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(CORES) --out build/signoff/early

# the routed chip: sign-off, then the checks that it leaves to the project
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
SIGNOFF_OUT = build/signoff/full
# Extra arguments of the sign-off run, such as --record after a change that moves the recorded figures
SIGNOFF_ARGS ?=

scan-shift:
	SCAN_DB=$(FINAL_ODB) SCAN_CHAINS=$(FLOW_WORK)/reports/ihp-sg13g2/cordoba_chip/$(FLOW_VARIANT)/3_scan_chains.txt \
	  scripts/scan_shift.sh

power-ratio:
	POWER_DB=$(FINAL_ODB) POWER_SDC=$(ECO_RESULTS)/6_final.sdc POWER_SPEF=$(ECO_RESULTS)/6_final.spef \
	  scripts/power_ratio.sh

# Setup at every clock gate's enable pin in each mode and corner, from the sign-off run's reports
gate-enables:
	$(PYTHON) scripts/gate_enables.py $(SIGNOFF_OUT) runs/gate_enables.rst $(if $(RUN),"$(RUN)")

# Power split by clock gate, from the power check's folder (run after power-ratio, which leaves it
# even when it fails)
power-groups:
	POWER_CHECK=build/checks/power_ratio POWER_SDC=$(ECO_RESULTS)/6_final.sdc POWER_SPEF=$(ECO_RESULTS)/6_final.spef \
	  POWER_WORK=build/checks/power_groups $(PYTHON) scripts/power_groups.py

current-density:
	CURRENT_DB=$(FINAL_ODB) CURRENT_DIR=$(SIGNOFF_OUT)/ir scripts/current_density.sh

# Drop and current-density pictures from sign-off's IR analysis, into the hand-off folder
ir-maps:
	$(or $(PYTHON_EXE),python3) scripts/ir_maps.py --odb $(FINAL_ODB) $(SIGNOFF_OUT)/ir build/handoff/maps

# Each check is a target of its own, so that make -k runs them all when one misses
final-gated-share:
	CHECK_DB=$(FINAL_ODB) openroad -no_splash -threads 4 -exit scripts/gated_share.tcl

final-chip-report:
	CHECK_DB=$(FINAL_ODB) openroad -no_splash -threads 4 -exit scripts/chip_report.tcl

final-checks: xcheck-reset scan-shift power-ratio current-density ir-maps final-gated-share final-chip-report

signoff-run:
	signoff run $(CONFIG) -D variant=$(FLOW_VARIANT) -j $(CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

# Every stage from a clean checkout to the filled, sealed GDS, then sign-off, the hand-off views
# from sign-off's parasitics, the picture and the project's own checks. A check that misses still
# lets the others run, and make fails at the end.
signoff: finish sealring metal-fill
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory routed-image || status=1; \
	$(MAKE) --no-print-directory -k final-checks || status=1; \
	exit $$status

ci: model mutants mutant-proofs coverage lane-reset-depth place check-floorplan global-route xcheck-reset gated-share early

clean:
	rm -rf build/*
