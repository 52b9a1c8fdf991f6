# Cordoba-TDI

Cordoba-TDI is a photon-counting TDI processor for a CdTe X-ray line-scan module. One chip serves
a 64-column, 8-row sensor segment. It takes events from two 10-bit DDR lanes, calibrates them,
merges charge shared between neighboring pixels, counts hits per pixel in four energy bins,
corrects the counts for dead time and integrates each object line over the eight rows. Finished
lines leave with a CRC-16 on an 8-bit DDR output lane. The chip is one flat design in IHP SG13G2:
64 pads, eight SRAM macros, about 32,000 standard cells and a 115 MHz core clock.

![Routed chip](runs/routed.png)

The chip is **not signed off**. Release 1.0 (`doc/release.rst`) is commit `6e0aca0`: one
`make signoff` from a clean checkout with an empty `build/` (run 18, `runs/release_run.rst`) built
every stage from synthesis to the filled, sealed GDS and the hand-off views, ran the full
`signoff run` in all three modes at the slow, typical and fast corners and the project's own
checks; `signoff run --release` on that build ends SIGNOFF FAIL, as it must with items open. The
ECO was then corrected (commit `8afa059`: its extraction carried about a fifth of the real
capacitance) and run again on run 18's routed stage (run 19, `runs/eco_extraction.rst`), with a
full `signoff run --record`: 24 checks pass, among them the bench on both netlists, equivalence,
crossings, grid, IR, power, LVS, antenna, the kit's main and density DRC decks and all seven goals
(die area 6,241,000 um2, no signal wire on TopMetal1 or TopMetal2); rtl, slack, clocks and
electrical stay open, each item a row of `signoff/pending` with its figure and cause.
`runs/signoff.csv` holds run 19's figures. Run 19 was made in a build folder, not from a clean
checkout.

## Targets

Layout and sign-off figures are from run 19 (sign-off of the ECO of commit `8afa059` on the routed
stage of run 18; RTL of commit `7026d64`), with run 18, the release run of commit `6e0aca0`, beside
them where it differs. Bench, mutant and coverage figures are from those sign-off runs. The
clean-checkout CI of commit `b610cde` passed 9 of 9 steps (20 minutes).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained input | 100 Mevents/s | 100.000 at COINC_TIME 32, every hit paired | bench, test=workload (runs 18, 19) |
| Lost events at full and partial load | 0, WINDOW_FULL 0 | 0 and 0 in both | bench, test=workload and test=partial |
| Trigger to first count word | at most 28 core cycles | 23 in the worst phase | bench, test=trigger and test=workload |
| Routed setup, functional and BIST modes | no negative slack | -1.917 ns at 14 of 9,754 endpoints, slow corner: five chain heads' SCD pins (shift-mode delay cells over the lane bound), nine core paths at -0.24 ns and better; met at typical and fast. Run 18: -1.377 ns at 65 endpoints | sign-off run 19, slack |
| Routed hold, functional mode | no negative slack | +0.193 slow, +0.097 typical, +0.041 ns fast | sign-off run 19, slack |
| Scan shift mode timing | no negative slack | hold -0.933 / -0.675 / -0.505 ns at 23 to 42 lane-input registers (run 18: -2.986 ns at 144 endpoints); output setup -0.197 ns at `out_frame` | sign-off run 19, slack |
| Size | about 32,000 logic cells | 31,663 | sign-off run 19, size |
| Utilization | 53% at floorplan | 52.8% at floorplan (run 17), 58.4% routed | floorplan check; sign-off run 19 |
| Routing | no overflow, no violation | 0 router violations, 2,325,132 um of signal wire, none on TopMetal1 or TopMetal2 | sign-off run 19, routing and goals |
| Scan chains | 8, balanced within 5% | 524 to 525 flops, 5 lockup latches; shift passes on all 8 chains of run 19's netlist | floorplan check; `make scan-shift` |
| Flops behind clock gates | at least 90% | 96.0% (4,027 of 4,193) on the final databases of runs 18 and 19 | `make gated-share` |
| No unknown control output after reset | none | 0 of 3,407 samples | `make xcheck-reset`, run 18 |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20 | sign-off runs 18 and 19, mutants |
| Coverage | 90% lines and branches | 96.8% lines, 91.9% branches | sign-off runs 18 and 19, coverage |
| Idle standard-cell power | at most 15% of full load | 13.1% of 23.91 mW (run 18 routed, typical) | `make power-ratio`, run 18 |
| Partial-load standard-cell power | at most 45% of full load | 50.7%, missed (run 15: 71.6%); 93.8% of pins annotated, under the script's 95% bar | `make power-ratio`, run 18 |
| Chip power at full load | reported | 29.31 mW (clock 11.82, flops 8.31, pads 4.52, logic 3.32, macros 1.34) | sign-off run 19, power |
| Static IR drop per core rail | 1.6% at full load (2% at 1.25 x) | 0.66% at full load; 0.83% VDD and 0.72% VSS scaled to 1.25 x | sign-off run 19, ir; `make ir-maps`, run 18 |
| Supply current density at 1.25 x full load | under 70% of the DC limit | 30.0% (Metal5, VSS) | `make current-density`, run 18 |
| Core clock skew and insertion | 0.5 ns skew, 2.5 ns insertion, slow corner | skew 2.18 ns; mean core_clk arrival 2.95 ns, latest clock 4.08 ns (the output launch clock), sign-off's figures; best trial 1.53 ns skew at placement (run 16, not routed) | sign-off run 19, clocks; `make clock-trunk-trial` |
| Clock-pin slew | 150 ps at typical | 164.1 ps at one out_tx launch flop | sign-off run 19, clocks |
| BIST and bench on the final netlist | pass | 24 of 24 runs pass on both netlists | sign-off run 19, gatesim |
| LVS | clean | 25 of 25 items pass | sign-off run 19, lvs |
| DRC and density | clean | 0 markers in the kit's main and density decks; extra rules left out | sign-off run 19, drc |
| Antenna | ratio 200 | clean (run 18: 3 nets) | sign-off run 19, antenna |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL (`rtl/`, frozen), the
testbench (`tb/`, cases in `tests/cases/`), constraints for the `func`, `shift` and `bist` modes
(`constraints/`), the flow from synthesis to a filled, sealed GDS with a scripted two-session ECO
(`flow/`), the project's own checks (`scripts/`), the release run from a clean checkout (run 18),
and the hand-off views that `make signoff` builds in `build/handoff/`: the GDS, abstract LEF,
Liberty at three corners each written in a session of its own, the netlist, SPEF per corner, the
SDC of each mode, the three workloads' power reports with their activity and SRAM select counts,
and the IR and current-density maps. Antenna is clean and shift-mode hold at the chain heads and
at `chip_id` is fixed in run 19. `doc/integration.rst` gives the pads, bring-up order, pin timing by
mode and the open items for chip integration.

Open (each miss is a row of `signoff/pending`):
- Functional and BIST setup: five chain heads' SCD pins miss their lane-to-core bound by up to
  1.92 ns, because the shift-mode ECO put more delay on them than the bound allows and the
  functional ECO's trimming did not see it (cause not found, `runs/eco_extraction.rst`); nine
  core paths miss by 0.24 ns and less.
- Shift mode: hold at the lanes' own input registers (-0.933 ns), output setup at `out_frame`
  (-0.197 ns), core clock port skew 1.395 ns against 1.2 ns.
- Clock distribution: skew and insertion targets missed; run 16's trials are not in the flow.
  Clock-pin slew 164.1 ps against 150 ps (one leaf of the out_tx launch clock spans two groups of
  flops about 800 um apart).
- Electrical: 3.06 ns of slew on one net with routing-stage diodes, macro outputs up to 77.6 fF
  against 64 fF, the last `scan_en` delay cell at 377.5 fF in shift.
- Partial-load power: 50.7% of full load against 45%.
- The RTL comparison pairs 115 window registers wrongly, because synthesis maps the window's arrays
  as memories. Equivalence of the two netlists and the bench on both pass.
- Placement by data flow is not done (review row S11).
- The kit's extra DRC rules are left out.
- No clean-checkout `make signoff` of the commits after `6e0aca0` has been run.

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
| `make cts`, `make route`, `make eco`, `make finish` | clock tree, routing, the shift-mode hold stage and timing ECO on the routed database, and finish, outside CI |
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
