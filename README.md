# Cordoba-TDI

Cordoba-TDI is a photon-counting TDI processor for a CdTe X-ray line-scan module. One chip serves
a 64-column, 8-row sensor segment. It takes events from two 10-bit DDR lanes, calibrates them,
merges charge shared between neighboring pixels, counts hits per pixel in four energy bins,
corrects the counts for dead time and integrates each object line over the eight rows. Finished
lines leave with a CRC-16 on an 8-bit DDR output lane. The chip is one flat design in IHP SG13G2:
64 pads, eight SRAM macros, about 32,000 standard cells and a 115 MHz core clock.

![Routed chip](runs/routed.png)

The chip is **signed off** from a clean checkout: run 25 is one `make signoff` of commit
`ef58de6` with an empty `build/` and nothing copied in, every stage from synthesis to the filled,
sealed GDS, the hand-off views, the full `signoff run` in all three modes at the slow, typical and
fast corners, and the project's own checks, in 181 minutes at 7 threads. Sign-off ended **SIGNOFF
PASS** with 30 checks passing (record among them: every main figure within 2% of run 24b's,
recorded in `runs/signoff.csv`) and frozen, rebuilt, levels and faults not applicable (`runs/eco_closure.rst`).
The project's own checks pass except the partial-load power ratio (48.6% against 45%), and the
project's clock skew and insertion targets are missed; both are listed below with their attempts.
Commits after `ef58de6` add the mutant proofs (`0a46772`, outside the layout) and records. Release
1.0 (`doc/release.rst`) is still commit `6e0aca0` (run 18).

## Targets

Layout and sign-off figures are from run 25 (clean checkout of commit `ef58de6`, RTL `c4cc5aa`)
unless the row says otherwise; the project's own checks ran in the same `make signoff` on its final
database. The clean-checkout CI of commits `0a46772` and `1ba9fc8` passed 10 of 10 steps (see Use).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained input | 100 Mevents/s | 100.000 at COINC_TIME 32, every hit paired | bench, test=workload |
| Lost events at full and partial load | 0, WINDOW_FULL 0 | 0 and 0 in both | bench, test=workload and test=partial |
| Trigger to first count word | at most 28 core cycles | 23 in the worst phase | bench, test=trigger and test=workload |
| Routed setup, all three modes | no negative slack | met at all three corners (0 ns at a lockup latch's time borrowing, the worst endpoint); shift output setup +0.119 ns at `out_frame` | sign-off run 25, slack |
| Routed hold, all three modes | no negative slack | +0.183 slow, +0.102 typical, +0.048 ns fast in func and BIST, +0.033 ns fast in shift (run 24b: +0.051 fast; run 24: -0.023 ns fast at one lane input in func and BIST; run 23: shift -0.981 ns) | sign-off run 25, slack |
| Size | about 32,000 logic cells | 32,028 (4,199 registers) | sign-off run 25, size |
| Utilization | 53% at floorplan | 52.8% at floorplan, 58.2% routed | floorplan check and `make chip-report`, run 25 |
| Routing | no overflow, no violation | 0 router violations, 2,332,141 um of signal wire, none on TopMetal1 or TopMetal2 | sign-off run 25, routing and goals |
| Scan chains | 8, balanced within 5% | each led by a falling-edge lane flop, 5 lockup latches; shift passes on all 8 chains of run 25's netlist | floorplan check; `make scan-shift`, run 25 |
| Flops behind clock gates | at least 90% | 95.9% (4,027 of 4,199) | `make gated-share`, run 25 |
| No unknown control output after reset | none | 0 of 3,407 samples | `make xcheck-reset`, run 25 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20; mutants 25 and 106 proved to change no output of their unit | sign-off run 25, mutants; `make mutant-proofs` |
| Coverage | 90% lines and branches | 96.9% lines, 92.0% branches | sign-off run 25, coverage |
| Idle standard-cell power | at most 15% of full load | 14.2% of 24.69 mW (typical) | `make power-ratio`, run 25 |
| Partial-load standard-cell power | at most 45% of full load | 48.6%, missed (run 24: 48.7%, run 21: 47.4%) | `make power-ratio`, run 25 |
| Chip power at full load | reported | 30.08 mW (clock 12.75, flops 8.11, pads 4.50, logic 3.40, macros 1.33) | sign-off run 25, power |
| Static IR drop per core rail | 1.6% at full load (2% at 1.25 x) | 0.68% VDD, 0.60% VSS at full load; 0.84% VDD and 0.74% VSS scaled to 1.25 x | sign-off run 25, ir; `make ir-maps`, run 25 |
| Supply current density at 1.25 x full load | under 70% of the DC limit | 31.0% (Metal5, VSS) | `make current-density`, run 25 |
| Core clock skew and insertion | 0.5 ns skew, 2.5 ns insertion, slow corner | core_clk 1.93 to 4.14 ns over register and macro pins (2.21 ns), missed; picture `runs/clock_tree_run24.png` | `6_final_clocks.rpt`, run 25 (the same figures as run 24) |
| Clock-pin slew | 150 ps at typical | 140.08 ps at `u_out_tx.launch_high[7]`, 0 of 4,204 pins over (run 23: 168.3 ps) | sign-off run 25, clocks |
| Shift port skew | 1.2 ns | 0.997 ns (run 23: 0.897, run 22: 1.264 ns) | sign-off run 25, clocks |
| Electrical limits | none over | 0 pins over in every mode and corner (run 23: two macro inputs at 0.627 and 0.625 ns) | sign-off run 25, electrical |
| BIST and bench on the final netlist | pass | 24 of 24 runs pass on both netlists | sign-off run 25, gatesim |
| LVS | clean | 25 of 25 items pass | sign-off run 25, lvs |
| DRC and density | clean | 0 markers in the kit's main and density decks; extra rules left out (4 of their 6 parts 0 markers on run 24b's GDS, 2 unfinished after 4 h 50 min) | sign-off run 25, drc |
| Antenna | ratio 200 | clean; the stricter copy of the kit's antenna deck that counts no diode found 0 markers on the GDS of the trial in `runs/eco_closure.rst` (41 minutes) | sign-off run 25, antenna |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL (`rtl/`, frozen, with
the changes listed in the specification's section RTL freeze), the testbench (`tb/`, cases in
`tests/cases/`), constraints for the `func`, `shift` and `bist` modes (`constraints/`), the flow
from synthesis to a filled, sealed GDS with a scripted ECO in four sessions (`flow/`), the
project's own checks (`scripts/`), clean-checkout runs of the whole flow (runs 18, 21, 22, 23, 24
and 25), and the hand-off views that `make signoff` builds in `build/handoff/`: the GDS, abstract LEF,
Liberty at three corners each written in a session of its own, the netlist, SPEF per corner, the
SDC of each mode, the three workloads' power reports with their activity and SRAM select counts,
and the IR and current-density maps. Sign-off passes on run 25, a clean checkout: setup and hold in all three
modes at all three corners, clocks (slew, port skew), electrical, crossings, equivalence, RTL
register matching, antenna, LVS, DRC, IR, power and the goals. Review row S11 (placement by data
flow) is closed, not taken: the region placement, taken to global route, left the line processor
0.708 ns short after repair and overflowed the incremental global route
(`runs/placement_regions.rst`). `doc/integration.rst` gives the pads, bring-up order, pin timing
by mode (run 21) and the open items for chip integration.

Open (the pending list `signoff/pending` holds only the project's own power-ratio row):
- Partial-load power: 48.6% of full load against 45% (run 24: 48.7%, run 23: 48.6%, run
  21: 47.4%, run 18: 50.7%). Three changes were tried: the event path's gates narrowed to each
  stage's valid (commit `7026d64`, 71.9% to 50.7%), the window's gate opened only on arrival,
  leaving or clear with gates of their own for the expiry bits and the merge's reference (commit
  `d4edd36`, 47.4%), and a narrower configuration gate (47.0% against 47.5% at the tree stage,
  within the 0.3 mW that two trees of the same design differ by; not taken,
  `runs/power_workloads.rst`). The clock tree is 12.75 of 30.08 mW at full load, and the tree
  balance of run 23 added about a point.
- Clock distribution: the project's skew and insertion targets (0.5 and 2.5 ns) are missed:
  core_clk 1.93 to 4.14 ns (2.21 ns) in runs 24 and 25. The ends are the gates that synthesis inferred and
  the macro wrapper gates (about 2.2 ns) and the line processor's gate `u_gate_line` (1,185 pins,
  up to 4.14 ns), whose leaves run up to about 900 um from their buffers in
  `runs/clock_tree_run24.png`. Attempts: the trunk, one gate level and gate clusters of run 16
  (1.53 ns at best, not in the flow, `runs/clock_trunk.rst`), gate clones by band (runs 11 and 12,
  `runs/clock_tree.rst`), and the balance of the ungated registers (run 23,
  `runs/tree_balance.rst`, 2.02 ns). The leaf split of run 24 moves two `y3` flops 0.2 ns later.
- Mutant survivors, the same five since commit `d4edd36` (bars met at 27 of 30 and 18 of 20).
  `runs/mutant_survivors.rst` reads each: the gain adder mutant changes no gain that the chip can
  form (`model/gain_adder_mutant.py`), the BIST collar hold bit is redundant with the counter's own
  hold, and the clock-gate enable stuck open changes only power; none of the three can be caught
  at the pins. The launch mux's test input (mutant 25, with `test_mode` static while `rst_n` is
  high) and the `coinc_window` energy write of entry 3 (mutant 106) are proved to change no output
  of their unit by `make mutant-proofs` (k-induction, each seen failing on a bad input). Sign-off
  still counts all five as survivors.
- The kit's extra DRC rules: sign-off's configuration leaves them out (`extra_rules = false`).
  One `signoff run --only drc` with them switched on (`-j 4`) ran on run 24b's GDS: the extra
  parts 1, 2, 3 and 5 ended with 0 markers (9 to 14 minutes each), and parts 0 (front-end rules
  from NW.a on) and 4 (the latch-up rules LU.c and LU.c1), one core each, had not finished after
  4 h 50 min, when this record was written. Not signed off (`runs/eco_closure.rst`).

## Tools

The project needs the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with read_slang), SymbiYosys with Yices, Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-checks, bench with mutants, the two mutant proofs, coverage, placement with scan stitching and the floorplan check, trial global route, reset and clock-gate checks, signoff early run |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | the bench with mutants |
| `make mutant-proofs` | proofs that mutants 25 and 106 change no output of their unit, each with a bad input that must fail |
| `make model` | reference model self-checks |
| `make vectors` | regenerates `tests/cases` from the model |
| `make synth`, `make floorplan`, `make place` | the flow, each stage saved under `build/flow` |
| `make global-route` | trial global route of the placed database |
| `make cts`, `make route`, `make eco`, `make finish` | clock tree, routing, the shift-mode hold stage and timing ECO on the routed database, and finish, outside CI |
| `make sealring`, `make metal-fill`, `make density` | seal ring, fill and the kit's density rules on the final GDS |
| `make routed-image`, `make clock-image` | pictures of the routed chip and of the core_clk distribution (`runs/routed.png`, `runs/clock_tree_run24.png`) |
| `make handoff` | hand-off views in `build/handoff`: GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF, SDC of each mode |
| `make signoff` | every stage from a clean checkout to the filled GDS and the hand-off views, the full `signoff run` and the project's checks on the final database |
| `make xcheck-reset`, `make gated-share`, `make chip-report` | the project's own checks on the placed database |
| `make scan-shift`, `make power-ratio`, `make current-density`, `make ir-maps`, `make final-checks` | the project's own checks on the final database (current density and maps after a full sign-off run) |
| `make clock-trunk-trial` | clock trunk trial on a variant's placement, with `CLOCK_TRUNK_TRIAL=stock`, `trunk`, `folded` or `clustered` |
| `make early` | `signoff run --early` on the placed database |

`.ci/run` runs the same steps and prints a closing `N passed, N failed` line. Its runs on clean
clones of commits `0870bc2` and `7d9ce1d` with an empty HOME passed 9 of 9 steps in 14 and 15
minutes; later commits change only documents. `build/` is a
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
