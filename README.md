# Cordoba-TDI

Cordoba-TDI is a photon-counting TDI processor for a CdTe X-ray line-scan module. One chip serves
a 64-column, 8-row sensor segment. It takes events from two 10-bit DDR lanes, calibrates them,
merges charge shared between neighboring pixels, counts hits per pixel in four energy bins,
corrects the counts for dead time and integrates each object line over the eight rows. Finished
lines leave with a CRC-16 on an 8-bit DDR output lane. The chip is one flat design in IHP SG13G2:
64 pads, eight SRAM macros, about 32,000 standard cells and a 115 MHz core clock.

![Placed chip](runs/placed.png)

The chip is **not signed off**. The RTL, model, testbench and specification are complete at full
size, the bench passes with mutants and coverage, and the chip is placed on its floorplan at
115 MHz with its scan chains stitched. A trial clock tree and route has been made (run 10 in runs/), but
no full sign-off run has been made, and the routed trial misses hold.

## Targets

Placement figures are from commit `d41b1ac` (the CI run of that commit on a clean checkout, which
repeats exactly); bench, mutant and coverage figures from commit `f067946`; other rows name their
run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained input | 100 Mevents/s | 100.000 | RTL bench, test=workload (`FIGURE mevents_per_s`) |
| Lost events at full load | 0 | 0 | RTL bench, test=workload |
| Trigger to first count word | at most 28 core cycles | 23 in the worst phase (20, 21, 22, 23) | RTL bench, test=trigger and test=workload |
| Placed slow-corner setup at 115 MHz | within about 5% of the period (-0.43 ns) | core_clk +0.02 ns, ideal clocks, 5% derates, scan in | `make place` |
| Output lane setup and hold | no negative slack | +2.11 ns setup slow, +3.67 ns hold fast, one corner, before the tree (estimate) | `make place` |
| Routed timing (trial) | no negative slack | setup 0.00 ns (core +1.69), hold -0.248 ns fast | runs/route_trial.rst, run 10 |
| Size | about 32,000 logic cells | 32,162 at WINDOW_DEPTH 8 | runs/size_window_depth.rst |
| Utilization | 53% | 52.8% at floorplan, 54.2% placed | `make place` |
| Global route | no overflow | 0 overflow, 7.7% used | `make global-route` |
| Scan chains | 8, balanced within 5% | 523 to 524 flops, 5 lockup latches | floorplan check |
| Flops behind clock gates | at least 90% | 96.2% | `make gated-share` |
| No unknown control output after reset | none | 0 of 3,407 samples | `make xcheck-reset` (synthesized netlist) |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 16 of 20 | `make mutants` |
| Coverage | 90% lines and branches | 96.8% lines, 91.8% branches | `make coverage` |
| Idle standard-cell power | at most 15% of full load | not measured | |
| Partial-load standard-cell power | at most 45% of full load | not measured | |
| Static IR drop per core rail | 1.6% at full load | not measured by signoff | |
| Supply current density | under 70% of the DC limit | not measured | |
| BIST and scan shift on the final netlist | pass | BIST passes on RTL (test=bist); no netlist run | |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the full RTL (`rtl/`), the
testbench with its twelve runs (`tb/`, cases in `tests/cases/`), constraints for the `func`,
`shift` and `bist` modes (`constraints/`), and the flow through placement with stitched scan, its
floorplan check and a trial global route (`flow/`, `scripts/`). The signoff early run on the
placed database passes (SIGNOFF PARTIAL, nothing failed).

Open:
- No full `signoff run` has been made, so timing with extracted parasitics, power, IR drop, DRC,
  LVS, equivalence and the crossing check are not judged. RTL freeze has not been declared.
- The trial route misses hold by 0.25 ns at the lane capture flops, the core clock tree has
  2.4 ns of skew because gated sub-trees are not balanced, 6 nets still break the antenna rule,
  and the GDS has no metal fill (runs/route_trial.rst).
- The count-buffer logic is placed in the centre of the die, away from its macros (review row
  S11).
- A trigger accepted in the cycle before a held DATAPATH_CLEAR acts is wiped without a count
  (review row S10).
- Power, scan shift simulation, current density and the skew report of the routed chip are not
  run yet; `signoff/pending` lists the project's own checks that miss.
- Eight mutants survive; four of them (clock-gate enables and the test clock of the output launch
  mux) change no pin in functional mode.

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
| `make cts`, `make route`, `make finish`, `make sealring` | clock tree, routing, finish and seal ring, outside CI |
| `make xcheck-reset`, `make gated-share`, `make chip-report` | the project's own checks |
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
