# Cordoba-TDI

Cordoba-TDI is a photon-counting TDI processor for a CdTe X-ray line-scan module. One chip serves
a 64-column, 8-row sensor segment. It takes events from two 10-bit DDR lanes, calibrates them,
merges charge shared between neighboring pixels, counts hits per pixel in four energy bins,
corrects the counts for dead time and integrates each object line over the eight rows. Finished
lines leave with a CRC-16 on an 8-bit DDR output lane. The chip is one flat design in IHP SG13G2:
64 pads, eight SRAM macros, about 32,000 standard cells and a 115 MHz core clock.

![Routed chip](runs/routed.png)

The chip is **not signed off**. The RTL is frozen (one change since, with its reason, in the
specification's section RTL freeze), and the chip has been taken through the whole flow twice to a
routed, filled GDS with seal ring. The latest full `signoff run`, in all three modes at the slow,
typical and fast corners, is that of run 15 (`runs/second_pass.rst`): the layout built by the flow
of commit `0878334` from the RTL of commit `4e5468c`, judged with the configuration of commit
`42253cd`, and again on the same layout after a scripted stage joined twelve delay cells' supply
pins (commit `6113f38`). That second run ended SIGNOFF OPEN: 23 checks pass, among them the bench
on both netlists, equivalence, crossings, grid, IR, LVS and the kit's main and density DRC decks,
and the six that miss (slack, clocks, electrical, antenna, routing, rtl) do so only in items that
stand in `signoff/pending`, each with its figure and cause. `runs/signoff.csv` holds that run's
main figures, written by `signoff run --record`, for the record check.

## Targets

Layout and sign-off figures are from run 15's second full sign-off run (
commit `6113f38`, the same figures as its first run apart from grid and IR, which that run could
not judge). Bench, mutant and coverage figures are from the same run; placement and CI figures
from the clean-checkout CI run of commit `60927d5` (9 of 9 steps).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained input | 100 Mevents/s | 100.000 | RTL bench, test=workload (`FIGURE mevents_per_s`) |
| Lost events at full load | 0 | 0 | RTL bench, test=workload |
| Trigger to first count word | at most 28 core cycles | 23 in the worst phase (20, 21, 22, 23) | RTL bench, test=trigger and test=workload |
| Routed setup, functional mode | no negative slack | -0.488 ns at 20 of 9,731 endpoints (slow corner), met at typical and fast | sign-off run 15, slack |
| Routed hold, functional mode | no negative slack | +0.167 slow, +0.085 typical, +0.045 ns fast | sign-off run 15, slack |
| Scan shift mode timing | no negative slack | hold -2.96 ns slow (155 endpoints: scan inputs, chip_id), removal met, output setup -0.296 ns | sign-off run 15, slack |
| Size | about 32,000 logic cells | 31,905 | sign-off run 15, size |
| Utilization | 53% | 54% placed, 58.1% routed | flow logs, chip report of run 15 |
| Global route | no overflow | 0 overflow, 13.3% used; 0 router violations routed | run 15 |
| Scan chains | 8, balanced within 5% | 523 to 524 flops, 5 lockup latches | floorplan check |
| Flops behind clock gates | at least 90% | 96.2% (4,031 of 4,191) | `make gated-share`, run 15's final database |
| No unknown control output after reset | none | 0 of 3,407 samples | `make xcheck-reset` (synthesized netlist) |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | sign-off run 15, mutants |
| Coverage | 90% lines and branches | 96.8% lines, 91.8% branches | sign-off run 15, coverage |
| Idle standard-cell power | at most 15% of full load | 11.9% (of 25.61 mW, typical) | `make power-ratio`, run 15's final netlist with its SPEF |
| Partial-load standard-cell power | at most 45% of full load | 71.9%, missed | `make power-ratio` |
| Chip power at full load | reported | 30.99 mW (clock 12.97, flops 8.99, pads 4.52, macros 1.37) | sign-off run 15, power |
| Static IR drop per core rail | 1.6% at full load | 0.69% VDD, 0.62% VSS, fed at the pads | sign-off run 15, ir |
| Supply current density at 1.25 x full load | under 70% of the DC limit | 31.9% (Metal5, VSS) | `make current-density` on run 15's current files |
| Core clock skew and insertion | reported | 1.40 to 3.94 ns late over all pins extracted, skew 2.54 ns; 1.10 to 3.00 ns, skew 1.90 ns over register sinks on placement parasitics | `6_final_clocks.rpt`, chip report, run 15 |
| BIST and bench on the final netlist | pass | 24 of 24 runs pass on both netlists | sign-off run 15, gatesim |
| Scan shift on the final netlist | pass | 8 of 8 chains over 1,773 cycles | `make scan-shift`, run 15 |
| LVS | clean | 25 of 25 items pass | sign-off run 15, lvs |
| DRC and density | clean | 0 markers in the kit's main and density decks (Metal2 46.1%); extra rules left out | sign-off run 15, drc |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL (`rtl/`, frozen), the
testbench with its twelve runs (`tb/`, cases in `tests/cases/`), constraints for the `func`,
`shift` and `bist` modes (`constraints/`), the flow from synthesis to a filled, sealed GDS with a
scripted timing ECO (`flow/`), the project's own checks (`scripts/`), full sign-off runs on the
results of runs 14 and 15 (run 15 twice: grid and IR pass once `flow/supply_connect.tcl` joins
the delay cells' supply pins, which global_connect leaves alone on dont_touch cells), and the
hand-off views (GDS, abstract LEF, Liberty at three corners,
netlist, SPEF and the SDC of each mode), which `make handoff` builds. Since run 14 the trigger
crossing, the scan lockup latches (listed under `[[allow]]`), shift-mode removal and the DRC
density are closed. The review rows R1 to R5 and S10 of `doc/design_review.rst` are fixed or shown
to be handled, each with its bench run.

Open (each miss is a row of `signoff/pending`):
- Functional and BIST setup miss by 0.49 ns at 20 paths (calibration energy registers, bin
  counter), after the ECO's full reroute; a round against sign-off's parasitics has not run.
- Shift mode: hold misses at the eight scan inputs' first flops, at `chip_id` paths and a few lane
  inputs, whose functional paths leave no room for delay; one output setup (-0.296 ns at
  `out_frame`); core clock port skew 1.63 ns against 1.2 ns.
- Electrical: 3.78 ns of slew on one net that the ECO's antenna repair loaded with 60 diodes after
  its electrical repair, and macro outputs up to 76.9 fF against 64 fF. One antenna net at a ratio
  of 234 against 200. Clock slew 203 ps against 150 ps at one lockup latch.
- Partial-load power is 71.9% of full load against 45%.
- 42 port pins sit on TopMetal2 bond pads, which the routing check counts as nets above Metal5.
- The RTL comparison pairs 115 window registers wrongly: synthesis maps the window's arrays as
  memories and names their registers four entries to a row. Equivalence of the two netlists and
  the bench on both pass.
- The kit's extra DRC rules are left out, as at a release; in a second run on run 14's layout two
  of their decks ran over three hours without finishing and were stopped.
- The core clock skew (2.5 ns over all pins) comes from two levels of clock gates in the line
  processor; no trunk was laid (`runs/clock_tree.rst`). The count-buffer logic is placed in the
  centre of the die, away from its macros (review row S11). Eight mutants survive; four change no
  pin in functional mode.

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang), Verilator, Icarus Verilog, KLayout,
Python 3 and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-checks, bench with mutants, coverage, placement with scan stitching and the floorplan check, trial global route, reset and clock-gate checks, signoff early run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the bench with mutants |
| `make model` | reference model self-checks |
| `make vectors` | regenerates `tests/cases` from the model |
| `make synth`, `make floorplan`, `make place` | the flow, each stage saved under `build/flow` |
| `make global-route` | trial global route of the placed database |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree, routing, timing ECO on the routed database and finish, outside CI |
| `make sealring`, `make metal-fill`, `make density` | seal ring, fill and the kit's density rules on the final GDS |
| `make handoff` | hand-off views in `build/handoff`: GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC of each mode |
| `make signoff` | every stage from a clean checkout to the filled GDS and the hand-off views, the full `signoff run` and the project's checks on the final database |
| `make xcheck-reset`, `make gated-share`, `make chip-report` | the project's own checks on the placed database |
| `make scan-shift`, `make power-ratio`, `make current-density`, `make final-checks` | the project's own checks on the final database (current density after a full sign-off run) |
| `make early` | `signoff run --early` on the placed database |

`.ci/run` runs the same steps and prints a closing `N passed, N failed` line. `build/` is a
scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; macro, clock gate, clock mux and synchronizer wrappers |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, case generator and its self-checks |
| `tests/cases/` | bench vectors generated by `model/gen_cases.py` |
| `constraints/` | SDC for each mode |
| `flow/` | ORFS configuration and the Tcl flow library |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, review table, integration notes, flow notes |
| `runs/` | run table, run records, layout picture |
