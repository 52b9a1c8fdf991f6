# Cordoba-TDI

Cordoba-TDI is a photon-counting TDI processor for a CdTe X-ray line-scan module. One chip serves
a 64-column, 8-row sensor segment. It takes events from two 10-bit DDR lanes, calibrates them,
merges charge shared between neighboring pixels, counts hits per pixel in four energy bins,
corrects the counts for dead time and integrates each object line over the eight rows. Finished
lines leave with a CRC-16 on an 8-bit DDR output lane. The chip is one flat design in IHP SG13G2:
64 pads, eight SRAM macros, about 32,000 standard cells and a 115 MHz core clock.

![Routed chip](runs/routed.png)

Release 1.1 is **signed off**: run 26, its release run, is one `make signoff` of commit `b2716b4`
from a clean checkout with an empty `build/` and nothing copied in, every stage from synthesis to
the filled, sealed GDS, the hand-off views, the full `signoff run` in all three modes at the slow,
typical and fast corners, and the project's own checks, in 179 minutes at 7 threads. It ended
**SIGNOFF PASS** with 30 checks passing (frozen, rebuilt, levels and faults not applicable), and
`signoff run --release` on the same build ended SIGNOFF PASS with 30 checks as well (`runs/release_1_1.rst`,
`doc/release.rst`). Its GDS is the same layout as run 25's. The project's own checks pass except
the partial-load power ratio (48.6% against 45%), and the project's clock skew and insertion targets
are missed; both are listed below with their attempts.

The commits after 1.1 work toward release 1.2 and have not been laid out as a whole: the power
split by clock gate (`runs/power_groups.rst`), the counter, time reference and merge enables in the
RTL (`846db3f`, bench, mutants and coverage pass; equivalence needs the routed netlist), the review
of the clock-gating section (rows C1 to C17 of `doc/design_review.rst`), and right-sized clock
buffers in the flow's tree with the designed distribution as a trial (`c967af4`,
`runs/clock_distribution.rst`). Run 27, one `make signoff` from a clean checkout of `c967af4` that lays
out this work, reached the filled GDS: the routed power check gives idle 14.3% and partial load
44.5% of 18.54 mW, inside both limits by 0.13 and 0.10 mW, but fails on its own 95% bar for pins
annotated from the SAIF (93.9%, as in run 26); core_clk 1.43 to 3.73 ns. Its sign-off run had not
ended SIGNOFF FAIL with 27 checks passing: equivalence of the new RTL, slack, LVS and DRC pass,
chip power at full load is 23.77 mW (1.1: 30.08), while electrical (fanout 16 at 15 of the
builder's root buffers, limit 8), clocks (one clock pin at 192 ps) and record fail
(`runs/runs.rst`).

## Targets

Layout and sign-off figures are from run 26, the release run of 1.1 (clean checkout of commit
`b2716b4`, RTL `c4cc5aa`, the same layout as run 25), unless the row says otherwise; the project's
own checks ran in the same `make signoff` on its final database. Estimates of the work after 1.1
are in the open items below.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained input | 100 Mevents/s | 100.000 at COINC_TIME 32, every hit paired | bench, test=workload |
| Lost events at full and partial load | 0, WINDOW_FULL 0 | 0 and 0 in both | bench, test=workload and test=partial |
| Trigger to first count word | at most 28 core cycles | 23 in the worst phase | bench, test=trigger and test=workload |
| Routed setup, all three modes | no negative slack | met at all three corners: 0 ns at a lockup latch's time borrowing (sign-off's worst item); worst flip-flop +0.196 ns at the slow corner in func and BIST (`coinc_time[1]` to `entry_near[7]`); shift output setup +0.119 ns at `out_frame` | sign-off run 26, slack |
| Routed hold, all three modes | no negative slack | +0.183 slow, +0.102 typical, +0.048 ns fast in every mode; removal +0.033 ns in shift (run 24: -0.023 ns fast at one lane input in func and BIST; run 23: shift -0.981 ns) | sign-off run 26, slack |
| Size | about 32,000 logic cells | 32,028 (4,199 registers) | sign-off run 26, size |
| Utilization | 53% at floorplan | 52.8% at floorplan, 58.2% routed | floorplan check and `make chip-report`, run 26 |
| Routing | no overflow, no violation | 0 router violations, 2,332,141 um of signal wire, none on TopMetal1 or TopMetal2 | sign-off run 26, routing and goals |
| Scan chains | 8, balanced within 5% | each led by a falling-edge lane flop, 5 lockup latches; shift passes on all 8 chains of run 26's netlist | floorplan check; `make scan-shift`, run 26 |
| Flops behind clock gates | at least 90% | 95.9% (4,027 of 4,199) | `make gated-share`, run 26 |
| No unknown control output after reset | none | 0 of 3,407 samples | `make xcheck-reset`, run 26 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20; mutants 25 and 106 proved to change no output of their unit | sign-off run 26, mutants; `make mutant-proofs` |
| Coverage | 90% lines and branches | 96.9% lines, 92.0% branches | sign-off run 26, coverage |
| Idle standard-cell power | at most 15% of full load | 14.2% of 24.69 mW (typical) | `make power-ratio`, run 26 |
| Partial-load standard-cell power | at most 45% of full load | 48.6%, missed (runs 24 and 25 the same within 0.1, run 21: 47.4%) | `make power-ratio`, run 26 |
| Chip power at full load | reported | 30.08 mW (clock 12.75, flops 8.11, pads 4.50, logic 3.40, macros 1.33) | sign-off run 26, power |
| Static IR drop per core rail | 1.6% at full load (2% at 1.25 x) | 0.68% VDD, 0.60% VSS at full load; 0.84% VDD and 0.74% VSS scaled to 1.25 x | sign-off run 26, ir; `make ir-maps`, run 26 |
| Supply current density at 1.25 x full load | under 70% of the DC limit | 31.0% (Metal5, VSS) | `make current-density`, run 26 |
| Core clock skew and insertion | 0.5 ns skew, 2.5 ns insertion, slow corner | core_clk 1.93 to 4.14 ns over register and macro pins (2.21 ns), missed; picture `runs/clock_tree_run24.png` | `6_final_clocks.rpt`, run 26 (the same figures as runs 24 and 25) |
| Clock-pin slew | 150 ps at typical | 140.08 ps at `u_out_tx.launch_high[7]`, 0 of 4,204 pins over (run 23: 168.3 ps) | sign-off run 26, clocks |
| Shift port skew | 1.2 ns | 0.997 ns (run 23: 0.897, run 22: 1.264 ns) | sign-off run 26, clocks |
| Electrical limits | none over | 0 pins over in every mode and corner (run 23: two macro inputs at 0.627 and 0.625 ns) | sign-off run 26, electrical |
| BIST and bench on the final netlist | pass | 24 of 24 runs pass on both netlists | sign-off run 26, gatesim |
| LVS | clean | 25 of 25 items pass | sign-off run 26, lvs |
| DRC and density | clean | 0 markers in the kit's main and density decks; extra rules left out (4 of their 6 parts 0 markers on the 1.1 GDS, 2 unfinished after 5 h 05 min) | sign-off run 26, drc |
| Antenna | ratio 200 | clean (a stricter copy of the kit's antenna deck found 0 markers on the GDS of a trial, `runs/eco_closure.rst`) | sign-off run 26, antenna |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL (`rtl/`, frozen, with
the changes listed in the specification's section RTL freeze), the testbench (`tb/`, cases in
`tests/cases/`, locked beside the limits), constraints for the `func`, `shift` and `bist` modes
(`constraints/`), the flow from synthesis to a filled, sealed GDS with a scripted ECO in four
sessions (`flow/`), the project's own checks (`scripts/`), clean-checkout runs of the whole flow
(runs 18, 21 to 26), and release 1.1 with the hand-off views that `make signoff` builds in
`build/handoff/`: the GDS, abstract LEF, Liberty at three corners each written in a session of its
own, the netlist, SPEF per corner, the SDC of each mode, the three workloads' power reports with
their activity and SRAM select counts, and the IR and current-density maps. Sign-off passes on run
26: setup and hold in all three modes at all three corners, clocks (slew, port skew), electrical,
crossings, equivalence, RTL register matching, antenna, LVS, DRC, IR, power and the goals. Review
row S11 (placement by data flow) is closed, not taken (`runs/placement_regions.rst`), and rows C1
to C17, from a review of the clock-gating section after the gating change, found no fault in the
RTL. `doc/integration.rst` gives the pads, bring-up order, pin timing by mode (run 26) and the open
items for chip integration.

Open (the pending list `signoff/pending` holds only the project's own power-ratio row):
- Partial-load power: 48.6% of full load against 45% in 1.1 (run 26). Before 1.1 three gating
  changes were tried (commits `7026d64` and `d4edd36`, 71.9% to 47.4%, and a narrower
  configuration gate, not taken; `runs/power_workloads.rst`). After 1.1, the split by clock gate
  (`make power-groups`, `runs/power_groups.rst`) named the counter, time reference and merge
  gates, whose enables were narrowed in `846db3f`: at the clock-tree stage, partial load 45.5% and
  idle 16.0% of 20.24 mW, and with the right-sized tree of `c967af4` 44.6% and 14.4% of 18.56 mW
  (estimates; both margins under the 0.3 mW by which two trees differ).
- Clock distribution: the project's skew and insertion targets (0.5 and 2.5 ns) are missed in 1.1:
  core_clk 1.93 to 4.14 ns (2.21 ns). Before 1.1: the trunk, one gate level and gate clusters of
  run 16 (`runs/clock_trunk.rst`), gate clones by band (runs 11 and 12) and the balance of the
  ungated registers (run 23). After 1.1, `runs/clock_distribution.rst` found that the builder made
  every clock buffer an `sg13g2_buf_16` 100 um apart, and a distribution that builds both gate
  levels and their buffers itself (`make clock-distribution-trial`, trial cd21 on the new RTL)
  reaches 0.400 ns of skew and 3.13 ns at the tree stage, with idle 15.5% and partial load 46.5%
  (0.10 and 0.28 mW over): no trial yet meets both the clock and the power targets.
- Mutant survivors, the same five since commit `d4edd36` (bars met at 27 of 30 and 18 of 20).
  `runs/mutant_survivors.rst` reads each: the gain adder mutant changes no gain that the chip can
  form (`model/gain_adder_mutant.py`), the BIST collar hold bit is redundant with the counter's own
  hold, and the clock-gate enable stuck open changes only power; none of the three can be caught
  at the pins. The launch mux's test input (mutant 25, with `test_mode` static while `rst_n` is
  high) and the `coinc_window` energy write of entry 3 (mutant 106) are proved to change no output
  of their unit by `make mutant-proofs` (k-induction, each seen failing on a bad input). Sign-off
  still counts all five as survivors.
- The kit's extra DRC rules: sign-off's configuration leaves them out (`extra_rules = false`).
  One `signoff run --only drc` with them switched on (`-j 4`) ran on run 25's GDS, the same layout
  as 1.1's (`strmcmp` finds no difference): the extra parts 1, 2, 3 and 5 ended with 0 markers (20
  to 50 minutes each), and parts 0 (front-end rules from NW.a on) and 4 (the latch-up rules LU.c
  and LU.c1), one core each, had not finished after 5 h 05 min. Not signed off
  (`runs/release_1_1.rst`).
- Review row S2: forced eviction at the longest coincidence time with unmerged hits in every lane
  cycle; WINDOW_FULL counts it, the fix is not made.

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
| `make power-groups` | the power check's standard-cell power split by clock gate (after `make power-ratio`) |
| `make clock-distribution-trial` | the designed two-level clock distribution (trial ct12) through the clock-tree stage of a variant |
| `make clock-trunk-trial` | clock trunk trial on a variant's placement, with `CLOCK_TRUNK_TRIAL=stock`, `trunk`, `folded` or `clustered` |
| `make early` | `signoff run --early` on the placed database |

`.ci/run` runs the same steps and prints a closing `N passed, N failed` line. Its run on a clean clone of commit `846db3f` with an empty HOME
passed 10 of 10 steps in 1,081 s; the commits after it change the clock-tree stage's settings
(`c967af4`, which CI does not reach) and documents. `build/` is a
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
