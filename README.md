# Cordoba-TDI

Cordoba-TDI is a photon-counting TDI processor for a CdTe X-ray line-scan module. One chip serves
a 64-column, 8-row sensor segment. It takes events from two 10-bit DDR lanes, calibrates them,
merges charge shared between neighboring pixels, counts hits per pixel in four energy bins,
corrects the counts for dead time and integrates each object line over the eight rows. Finished
lines leave with a CRC-16 on an 8-bit DDR output lane. The chip is one flat design in IHP SG13G2:
64 pads, eight SRAM macros, about 32,000 standard cells and a 115 MHz core clock.

![Routed chip](runs/routed.png)

The chip is **not signed off**. The RTL is frozen (two changes since, each with its reason, in
the specification's section RTL freeze), and the chip has been taken through the whole flow twice
to a routed, filled GDS with seal ring. The latest full `signoff run`, in all three modes at the
slow, typical and fast corners, is that of run 15 (`runs/second_pass.rst`): the layout built by the
flow of commit `0878334` from the RTL of commit `4e5468c`, judged with the configuration of commit
`42253cd`, and again on the same layout after a scripted stage joined twelve delay cells' supply
pins (commit `6113f38`). That second run ended SIGNOFF OPEN: 23 checks pass, among them the bench
on both netlists, equivalence, crossings, grid, IR, LVS and the kit's main and density DRC decks,
and the checks that miss (slack, clocks, electrical, antenna, rtl) do so only in items that stand
in `signoff/pending`, each with its figure and cause. `runs/signoff.csv` holds that run's main
figures, written by `signoff run --record`, for the record check.

Since run 15 the locked limits changed (the port-pin layer count gave way to goals on the signal
wire length of the two top metals and on the die area), the bench's full and partial workloads
were made harder (COINC_TIME 32 with every hit paired), the event-path clock gates were changed to
follow their own units (commit `7026d64`), and clock-distribution trials were run on run 15's
placement (`runs/clock_trunk.rst`). No routed layout or sign-off run has been made of the RTL of
commit `7026d64` yet: its figures below come from the bench, the mutants, coverage and placement
(run 17), and every layout figure is still run 15's.

## Targets

Layout and sign-off figures are from run 15's second full sign-off run (commit `6113f38`, layout
of commit `0878334`, RTL of commit `4e5468c`). Bench, mutant and coverage figures are from the
clean-checkout CI run of commit `9275dc5` (RTL of commit `7026d64`), placement figures from run 17
(the same RTL, `make place`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained input | 100 Mevents/s | 100.000 at COINC_TIME 32, every hit paired | RTL bench, test=workload (`FIGURE mevents_per_s`) |
| Lost events at full and partial load | 0, WINDOW_FULL 0 | 0 and 0 in both | RTL bench, test=workload and test=partial |
| Trigger to first count word | at most 28 core cycles | 23 in the worst phase (20, 21, 22, 23) | RTL bench, test=trigger and test=workload |
| Routed setup, functional mode | no negative slack | -0.488 ns at 20 of 9,731 endpoints (slow corner), met at typical and fast | sign-off run 15, slack |
| Routed hold, functional mode | no negative slack | +0.167 slow, +0.085 typical, +0.045 ns fast | sign-off run 15, slack |
| Scan shift mode timing | no negative slack | hold -2.96 ns slow (155 endpoints: scan inputs, chip_id), removal met, output setup -0.296 ns | sign-off run 15, slack |
| Size | about 32,000 logic cells | 31,905 | sign-off run 15, size |
| Utilization | 53% at floorplan | 52.8% at floorplan, 54.2% placed (run 17); 58.1% routed (run 15) | floorplan check, chip report |
| Global route | no overflow | 0 overflow, 13.3% used; 0 router violations routed | run 15 |
| Scan chains | 8, balanced within 5% | 524 to 525 flops, 5 lockup latches | floorplan check, run 17 |
| Flops behind clock gates | at least 90% | 96.0% (4,027 of 4,193) placed in run 17; 96.2% routed in run 15 | `make gated-share` |
| No unknown control output after reset | none | 0 of 3,407 samples | `make xcheck-reset` (synthesized netlist) |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | CI of `9275dc5`, mutants |
| Coverage | 90% lines and branches | 96.8% lines, 91.9% branches | CI of `9275dc5`, coverage |
| Idle standard-cell power | at most 15% of full load | 11.9% of 25.71 mW (run 15 routed, typical); 13.2% of 24.00 mW at the clock-tree stage with the new gating (run 17, estimate) | `make power-ratio`, `runs/power_workloads.rst` |
| Partial-load standard-cell power | at most 45% of full load | 71.6% on run 15's routed layout, missed; 50.9% at the clock-tree stage with the new gating (run 17, estimate), missed, not yet routed | `make power-ratio`, `runs/power_workloads.rst` |
| Chip power at full load | reported | 30.99 mW (clock 12.97, flops 8.99, pads 4.52, macros 1.37) | sign-off run 15, power |
| Static IR drop per core rail | 1.6% at full load (2% at 1.25 x) | 0.69% VDD, 0.62% VSS, fed at the pads; 0.87% and 0.78% scaled to 1.25 x (`runs/ir_maps.rst`) | sign-off run 15, ir; `make ir-maps` |
| Supply current density at 1.25 x full load | under 70% of the DC limit | 31.9% (Metal5, VSS, map in `runs/ir_maps.rst`) | `make current-density` on run 15's current files |
| Core clock skew and insertion | 0.5 ns skew, 2.5 ns insertion, slow corner | 1.40 to 3.94 ns late over all pins extracted, skew 2.54 ns (run 15, routed); best trial 2.16 to 3.70 ns, skew 1.53 ns at placement (run 16, not routed) | `6_final_clocks.rpt`; `make clock-trunk-trial` |
| BIST and bench on the final netlist | pass | 24 of 24 runs pass on both netlists | sign-off run 15, gatesim |
| Scan shift on the final netlist | pass | 8 of 8 chains over 1,773 cycles | `make scan-shift`, run 15 |
| LVS | clean | 25 of 25 items pass | sign-off run 15, lvs |
| DRC and density | clean | 0 markers in the kit's main and density decks (Metal2 46.1%); extra rules left out | sign-off run 15, drc |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL (`rtl/`, frozen), the
testbench with its twelve runs (`tb/`, cases in `tests/cases/`), constraints for the `func`,
`shift` and `bist` modes (`constraints/`), the flow from synthesis to a filled, sealed GDS with a
scripted timing ECO (`flow/`), the project's own checks (`scripts/`), full sign-off runs on the
results of runs 14 and 15, and the hand-off views (GDS, abstract LEF, Liberty at three corners each
written in a session of its own, netlist, SPEF per corner and the SDC of each mode), which
`make handoff` builds. The IR-drop and current-density maps (`make ir-maps`, `runs/ir_maps.rst`)
meet their targets on run 15's layout. The review rows R1 to R5 and S10 of `doc/design_review.rst`
are fixed or shown to be handled, each with its bench run. `doc/integration.rst` gives the pads,
bring-up order, pin timing by mode and the open items for chip integration.

Open (each miss is a row of `signoff/pending`):
- No layout of the current RTL (commit `7026d64`) has been routed or signed off. Its placement
  (run 17) meets the floorplan and scan targets.
- Functional and BIST setup miss by 0.49 ns at 20 paths (calibration energy registers, bin
  counter) in run 15; the ECO's round against sign-off's parasitics has not run.
- Shift mode: hold misses at the eight scan inputs' first flops, at `chip_id` paths and a few lane
  inputs; one output setup (-0.296 ns at `out_frame`); core clock port skew 1.63 ns against 1.2 ns.
  The flow repairs only the functional mode.
- Clock distribution: the targets of 0.5 ns skew and 2.5 ns insertion are missed. Trials of a
  trunk, one gate level and gate clusters (run 16, `runs/clock_trunk.rst`) took the skew at
  placement from 2.85 to 1.53 ns; none of them is in the flow yet. Clock slew 203 ps against
  150 ps at one lockup latch.
- Electrical: 3.78 ns of slew on one net that the ECO's antenna repair loaded with 60 diodes after
  its electrical repair, and macro outputs up to 76.9 fF against 64 fF. One antenna net at a ratio
  of 234 against 200.
- Partial-load power misses 45% of full load (see the targets table).
- The RTL comparison pairs 115 window registers wrongly, because synthesis maps the window's arrays
  as memories. Equivalence of the two netlists and the bench on both pass.
- Placement by data flow is not done: the count-buffer logic sits in the centre of the die, away
  from its macros (review row S11).
- The kit's extra DRC rules are left out; on run 14's layout two of their decks ran over three
  hours without finishing.
- No release run (`make signoff` from a clean checkout, then `signoff run --release`) has been
  made, and no sign-off run has judged the new goals on the top metals' signal wire length and
  the die area (the die, 3,950 x 1,580 um, lies inside the die-area goal by construction).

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
| `make scan-shift`, `make power-ratio`, `make current-density`, `make ir-maps`, `make final-checks` | the project's own checks on the final database (current density and maps after a full sign-off run) |
| `make clock-trunk-trial` | clock trunk trial on a variant's placement, with `CLOCK_TRUNK_TRIAL=stock`, `trunk`, `folded` or `clustered` |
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
