# Cordoba-TDI

Cordoba-TDI is a photon-counting TDI processor for a CdTe X-ray line-scan module. One chip serves
a 64-column, 8-row sensor segment. It takes events from two 10-bit DDR lanes, calibrates them,
merges charge shared between neighboring pixels, counts hits per pixel in four energy bins,
corrects the counts for dead time and integrates each object line over the eight rows. Finished
lines leave with a CRC-16 on an 8-bit DDR output lane. The chip is one flat design in IHP SG13G2:
64 pads, eight SRAM macros, about 32,000 standard cells and a 115 MHz core clock.

![Routed chip](runs/routed.png)

The chip is **not signed off**. Its latest full build is run 23 (`runs/tree_balance.rst`): one
`make signoff` from a clean checkout of commit `538241a` with an empty `build/` (RTL of commit
`c4cc5aa`), with every stage from synthesis to the filled, sealed GDS, the hand-off views, the
full `signoff run` in all three modes at the slow, typical and fast corners and the project's own
checks. Two things were brought into that checkout while it ran: the functional constraints of
commit `be3ed0a` (one false path after the lockup latches on the launch tree), during routing, and
the ECO's routed round of commit `5c31714`, after its first version stopped the ECO, which was
then run again from the routed stage. Sign-off ended SIGNOFF FAIL with 25 checks passing, among
them the bench on both netlists, equivalence, RTL register matching, crossings, antenna, LVS, IR,
power, the kit's main and density DRC decks and all seven goals (die area 6,241,000 um2, no signal
wire on TopMetal1 or TopMetal2); three of its failures were pending rows with nothing left under
them. With the pending list brought up to date, a `signoff run --record` on the same build ends
SIGNOFF OPEN with 26 checks passing and slack, clocks and electrical open. Functional and BIST
setup and hold, crossings, the shift-mode output setup and port skew and the antenna rule are
met. What stays open is listed below, each miss a row of
`signoff/pending`. The flow and constraints of the current commit are those that run 23 ran with;
later commits change records and the clock report's group table. Run 22 (commit `2f6877c`, the
same RTL without the clock-tree balance) is in the same record. Release 1.0 (`doc/release.rst`) is still commit `6e0aca0` (run 18).

## Targets

Layout and sign-off figures are from run 23 unless the row says otherwise. Bench, mutant and
coverage figures are from run 23's sign-off (RTL `c4cc5aa`). The clean-checkout CI of commits
`8287e21` and `d95b097` passed 9 of 9 steps (see Use).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained input | 100 Mevents/s | 100.000 at COINC_TIME 32, every hit paired | bench, test=workload |
| Lost events at full and partial load | 0, WINDOW_FULL 0 | 0 and 0 in both | bench, test=workload and test=partial |
| Trigger to first count word | at most 28 core cycles | 23 in the worst phase | bench, test=trigger and test=workload |
| Routed setup, functional and BIST modes | no negative slack | met at all three corners (0 ns at a lockup latch's time borrowing, the worst endpoint) | sign-off run 23, slack |
| Routed hold, functional and BIST modes | no negative slack | +0.184 slow, +0.087 typical, +0.037 ns fast | sign-off run 23, slack |
| Scan shift mode timing | no negative slack | hold -0.981 / -0.684 / -0.503 ns at 16 to 20 synchronizer endpoints from `line_trig` and the lane time code (run 22: -0.509 ns, run 21: -0.943 ns); output setup met (run 21: -0.109 ns) | sign-off run 23, slack |
| Size | about 32,000 logic cells | 32,028 (4,199 registers) | sign-off run 23, size |
| Utilization | 53% at floorplan | 52.8% at floorplan, 58.2% routed | floorplan check and `make chip-report`, run 23 |
| Routing | no overflow, no violation | 0 router violations, 2,330,390 um of signal wire, none on TopMetal1 or TopMetal2 | sign-off run 23, routing and goals |
| Scan chains | 8, balanced within 5% | each led by a falling-edge lane flop, 5 lockup latches; shift passes on all 8 chains of run 23's netlist | floorplan check; `make scan-shift`, run 23 |
| Flops behind clock gates | at least 90% | 95.9% (4,027 of 4,199) | `make gated-share`, run 23 |
| No unknown control output after reset | none | 0 of 3,407 samples | `make xcheck-reset`, run 23 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | sign-off run 23, mutants |
| Coverage | 90% lines and branches | 96.9% lines, 92.0% branches | sign-off run 23, coverage |
| Idle standard-cell power | at most 15% of full load | 14.1% of 24.67 mW (typical) | `make power-ratio`, run 23 |
| Partial-load standard-cell power | at most 45% of full load | 48.6%, missed (run 21: 47.4%) | `make power-ratio`, run 23 |
| Chip power at full load | reported | 30.05 mW (clock 12.74, flops 8.10, pads 4.50, logic 3.38, macros 1.33) | sign-off run 23, power |
| Static IR drop per core rail | 1.6% at full load (2% at 1.25 x) | 0.67% VDD, 0.59% VSS at full load; 0.84% VDD and 0.74% VSS scaled to 1.25 x | sign-off run 23, ir; `make ir-maps`, run 23 |
| Supply current density at 1.25 x full load | under 70% of the DC limit | 31.0% (Metal5, VSS) | `make current-density`, run 23 |
| Core clock skew and insertion | 0.5 ns skew, 2.5 ns insertion, slow corner | core_clk 1.92 to 3.94 ns over register and macro pins (2.02 ns; sign-off's figure 1.98 ns), out_launch flops latest at 4.61 ns (sign-off); missed | `6_final_clocks.rpt` and sign-off, run 23 |
| Clock-pin slew | 150 ps at typical | 168.3 ps at a `chip_id` register leaf, 3 pins, missed (run 21: 107.9 ps) | sign-off run 23, clocks |
| Shift port skew | 1.2 ns | 0.897 ns (run 22: 1.264, run 21: 1.496 ns) | sign-off run 23, clocks |
| BIST and bench on the final netlist | pass | 24 of 24 runs pass on both netlists | sign-off run 23, gatesim |
| LVS | clean | 25 of 25 items pass | sign-off run 23, lvs |
| DRC and density | clean | 0 markers in the kit's main and density decks; extra rules left out | sign-off run 23, drc |
| Antenna | ratio 200 | clean (run 22: one net at 288.9) | sign-off run 23, antenna |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL (`rtl/`, frozen, with
the changes listed in the specification's section RTL freeze), the testbench (`tb/`, cases in
`tests/cases/`), constraints for the `func`, `shift` and `bist` modes (`constraints/`), the flow
from synthesis to a filled, sealed GDS with a scripted ECO in four sessions (`flow/`), the
project's own checks (`scripts/`), clean-checkout runs of the whole flow (runs 18, 21, 22 and 23), and the
hand-off views that `make signoff` builds in `build/handoff/`: the GDS, abstract LEF, Liberty at
three corners each written in a session of its own, the netlist, SPEF per corner, the SDC of each
mode, the three workloads' power reports with their activity and SRAM select counts, and the IR
and current-density maps. In run 23 functional and BIST setup and hold, the crossings, the RTL
register comparison, the antenna rule and the shift-mode output setup and port skew are met. `doc/integration.rst` gives the
pads, bring-up order, pin timing by mode (run 21) and the open items for chip integration.

Open (each miss is a row of `signoff/pending`):
- Shift-mode hold at 16 to 20 synchronizer endpoints (-0.981 ns slow): `line_trig` into the
  trigger synchronizer and the lane flops' time Gray code into its synchronizers. The clock-tree
  balance moved those ungated flops about 1.3 ns later, and the shift ECO adds delay only at the
  lane and `chip_id` inputs; handing it every tester input and the register paths into the
  synchronizers is the next step. Run 22, without the balance, missed by -0.509 ns at four other
  synchronizer endpoints, which run 23 closes.
- Clock-pin slew 168.3 ps at three pins of one leaf of the `chip_id` register.
- Electrical: two macro inputs at 0.627 and 0.625 ns of slew against 0.595 ns, which the routed
  round's repair on placement parasitics does not see.
- Clock distribution: the project's skew and insertion targets (0.5 and 2.5 ns) are missed
  (1.98 ns of skew in run 23). The ungated tree is balanced now, and the ends are the gates that
  synthesis inferred and the macro wrapper gates (about 2.2 ns) and the line processor's two gate
  levels (up to 3.94 ns). Three placement trials of run 16 (trunk, one gate level, gate clusters)
  reached 1.53 ns at best and are not in the flow. No picture of the tree is committed.
- Partial-load power: 48.6% of full load against 45% in run 23 (48.6% in run 22, 47.4% in run 21, 50.7% before the event path's gates were narrowed in commit `d4edd36`). A narrower configuration gate was tried on RTL and
  at the clock-tree stage (47.0% against 47.5% without it, inside the 0.3 mW that two trees of the
  same design differ by) and not taken (`runs/power_workloads.rst`).
- Placement by data flow (review row S11): a region trial (`runs/placement_regions.rst`, off by
  default) moves the count buffers' logic beside their macros at placement for 18% more wire; it
  was not routed, and the calibration capture registers stay beside their multiplier.
- Mutant survivors, the same five since commit `d4edd36` (bars met at 27 of 30 and 18 of 20).
  `runs/mutant_survivors.rst` reads each: the gain adder mutant changes no gain that the chip can
  form (`model/gain_adder_mutant.py`), the BIST collar hold bit is redundant with the counter's own
  hold, and the clock-gate enable stuck open changes only power; none of the three can be caught
  at the pins. The launch mux's test input and the `coinc_window` shift select are not analysed to
  the end.
- The kit's extra DRC rules are left out.
- `runs/signoff.csv` holds run 23's figures (`signoff run --record` on run 23's build, SIGNOFF OPEN).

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

`.ci/run` runs the same steps and prints a closing `N passed, N failed` line. Its runs on clean
clones of commits `8287e21` and `d95b097` with an empty HOME passed 9 of 9 steps in 24 and 21
minutes; later commits change only records. `build/` is a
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
