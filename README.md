# Cordoba-TDI

Cordoba-TDI is a photon-counting TDI processor for a CdTe X-ray line-scan module. One chip serves
a 64-column, 8-row sensor segment. It takes events from two 10-bit DDR lanes, calibrates them,
merges charge shared between neighboring pixels, counts hits per pixel in four energy bins,
corrects the counts for dead time and integrates each object line over the eight rows. Finished
lines leave with a CRC-16 on an 8-bit DDR output lane. The chip is one flat design in IHP SG13G2:
64 pads, eight SRAM macros, about 32,000 standard cells and a 115 MHz core clock.

![Routed chip](runs/routed.png)

The chip is **not signed off**. The RTL is frozen, and the chip has been taken through the whole
flow to a routed, filled GDS with seal ring. A full `signoff run` in all three modes at the slow,
typical and fast corners (run 14, layout of commit `df4e767`) passed 20 checks, including the bench
on both netlists, equivalence, LVS, IR drop and power, and missed in seven. Each miss stands in
`signoff/pending` with its figure and cause. The kit's DRC inside that run found Metal2 under its
density minimum, and its main deck had not finished when these figures were written.

## Targets

Layout and sign-off figures are from run 14 (`runs/route_full.rst`), built from commit `df4e767`
with the frozen RTL of commit `70d56b1`. Bench, mutant, coverage, placement and CI figures are from
the clean-checkout CI run of commit `1bf6af9`, which has the same RTL and vectors.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained input | 100 Mevents/s | 100.000 | RTL bench, test=workload (`FIGURE mevents_per_s`) |
| Lost events at full load | 0 | 0 | RTL bench, test=workload |
| Trigger to first count word | at most 28 core cycles | 23 in the worst phase (20, 21, 22, 23) | RTL bench, test=trigger and test=workload |
| Routed setup, functional mode | no negative slack | -0.639 ns at 4 of 9,732 endpoints (slow corner) | sign-off run 14, slack |
| Routed hold, functional mode | no negative slack | met at every corner | sign-off run 14, slack |
| Scan shift mode timing | no negative slack | hold -2.89 ns (4,212 endpoints), removal -1.52 ns, output setup -0.58 ns | sign-off run 14, slack |
| Size | about 32,000 logic cells | 31,792 | sign-off run 14, size |
| Utilization | 53% | 52.8% at floorplan, 54.3% placed, 58.1% routed | floorplan check, chip report |
| Global route | no overflow | 0 overflow, 7.7% used (placed); 0 router violations routed | `make global-route`, run 14 |
| Scan chains | 8, balanced within 5% | 523 to 524 flops, 5 lockup latches | floorplan check |
| Flops behind clock gates | at least 90% | 96.2% | `make gated-share`, final database |
| No unknown control output after reset | none | 0 of 3,407 samples | `make xcheck-reset` (synthesized netlist) |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | `make mutants` |
| Coverage | 90% lines and branches | 96.8% lines, 91.8% branches | `make coverage` |
| Idle standard-cell power | at most 15% of full load | 11.8% (2.97 of 25.20 mW, typical) | `make power-ratio`, final netlist with its SPEF |
| Partial-load standard-cell power | at most 45% of full load | 71.7% (18.07 mW), missed | `make power-ratio` |
| SRAM selects | none at idle, only on access at partial load | none at idle; 2.2 to 12.2% of cycles at partial load, none without access | `make power-ratio` |
| Static IR drop per core rail | 1.6% at full load | 0.68% VDD, 0.60% VSS, fed at the pads | sign-off run 14, ir |
| Supply current density at 1.25 x full load | under 70% of the DC limit | 31.6% (Metal5, VSS) | `make current-density` on the run's current files |
| Core clock skew and insertion | reported | 1.10 to 3.00 ns, skew 1.90 ns (placement parasitics); 1.40 to 3.96 ns over all pins extracted | chip report, `6_final_clocks.rpt` |
| BIST and bench on the final netlist | pass | 24 of 24 runs pass on both netlists | sign-off run 14, gatesim |
| Scan shift on the final netlist | pass | 8 of 8 chains, 0 misses | `make scan-shift` |
| LVS | clean | 25 of 25 items pass | sign-off run 14, lvs |
| DRC and density | clean | density: Metal2 34.26% against 35% (M2.j), every other density rule met; main deck not finished at this stop | sign-off run 14, drc |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL (`rtl/`, frozen as the
specification's section RTL freeze says), the testbench with its twelve runs (`tb/`, cases in
`tests/cases/`), constraints for the `func`, `shift` and `bist` modes (`constraints/`), the flow
from synthesis to a filled, sealed GDS with a scripted timing ECO (`flow/`), the project's own
checks (`scripts/`), a full sign-off run on the result, and the hand-off views (GDS, abstract LEF,
Liberty at three corners, netlist, SPEF and the SDC of each mode), which `make handoff` built from
run 14. The review rows R1 to R5 and S10 of
`doc/design_review.rst` are fixed or shown to be handled, each with its bench run.

Open (each miss is a row of `signoff/pending`):
- Functional setup misses by 0.64 ns at four bin counter paths, and 26 pins break the slew limit
  (the coarse gate clones share one enable net across the die), after the ECO rerouted the whole
  chip against parasitics that it had not seen. A second ECO round against sign-off's SPEF is next.
- Scan shift mode is not repaired by the flow: hold misses on 4,212 scan data pins, removal on the
  bypassed resets, one output and the shift-mode port skew.
- The trigger pad register, the first synchroniser stage, also wakes the line unit through a clock
  enable (crossings). The fix is in the RTL and needs a new layout.
- Partial-load power is 71.7% of full load against 45%.
- 42 port pins sit on TopMetal2 bond pads, which the routing check counts as nets above Metal5.
- The RTL comparison reports 115 window registers as different or unmatched, while equivalence of
  the two netlists and the bench on both pass; the cause is not shown yet.
- Metal2 density is 34.26% against the 35% minimum over the die. The main DRC deck of run 14 had
  not finished at this stop. The lockup latches were listed under `[[allow]]` after the
  run and that entry has not been run yet.
- The core clock skew of the tree (about 2.6 ns over all pins) comes from two levels of clock
  gates in the line processor; no trunk was laid (`runs/clock_tree.rst`).
- The count-buffer logic is placed in the centre of the die, away from its macros (review row
  S11). Eight mutants survive; four change no pin in functional mode.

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
