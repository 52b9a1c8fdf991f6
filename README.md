# Cordoba-TDI

Cordoba-TDI is a photon-counting TDI processor for a CdTe X-ray line-scan module. One chip serves
a 64-column, 8-row sensor segment. It takes events from two 10-bit DDR lanes, calibrates them,
merges charge shared between neighboring pixels, counts hits per pixel in four energy bins,
corrects the counts for dead time and integrates each object line over the eight rows. Finished
lines leave with a CRC-16 on an 8-bit DDR output lane. The chip is one flat design in IHP SG13G2:
64 pads, eight SRAM macros, about 32,000 standard cells and a 115 MHz core clock.

![Routed chip](runs/routed.png)

The chip is **not signed off**. Its latest full build is run 21 (`runs/shift_closure.rst`): one
`make signoff` from a clean checkout with an empty `build/`, RTL of commit `d4edd36`, with every
stage from synthesis to the filled, sealed GDS, the hand-off views, the full `signoff run` in all
three modes at the slow, typical and fast corners and the project's own checks. The checkout was
commit `0c2d41f`, and its ECO scripts were brought to commit `815e233` (and the routed setup round
to `b739a6d`) before the ECO stage started. Sign-off ended SIGNOFF FAIL with 24 checks passing,
among them the bench on both netlists, equivalence, LVS, IR, power, antenna, the kit's main and
density DRC decks and all seven goals (die area 6,241,000 um2, no signal wire on TopMetal1 or
TopMetal2). Functional and BIST setup and hold, clock-pin slew and the RTL register comparison
are closed in that run. With the pending list brought up to date, a `signoff run --record` on the
same build ends SIGNOFF OPEN with 25 checks passing and crossings, slack, clocks and electrical
open. What stays open is listed below, each miss a row of `signoff/pending`.
Three later commits change the design without a layout of their own: `c4cc5aa` registers
`chip_id`, `63fb04e` stitches the chain heads without lockup latches, and `4496df0` adds a
placement trial that is off by default. Release 1.0 (`doc/release.rst`) is still commit `6e0aca0`
(run 18).

## Targets

Layout and sign-off figures are from run 21 unless the row says otherwise. Bench, mutant and
coverage figures are from run 21's sign-off (RTL `d4edd36`) and, for commit `c4cc5aa`, from
`signoff run --only` on that RTL. The clean-checkout CI of commits `63fb04e` and `d0ae070` passed 9 of 9 steps (later commits change only records and documents).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained input | 100 Mevents/s | 100.000 at COINC_TIME 32, every hit paired | bench, test=workload (run 21; commit `c4cc5aa` too) |
| Lost events at full and partial load | 0, WINDOW_FULL 0 | 0 and 0 in both | bench, test=workload and test=partial |
| Trigger to first count word | at most 28 core cycles | 23 in the worst phase | bench, test=trigger and test=workload |
| Routed setup, functional and BIST modes | no negative slack | met at all three corners (0 ns at a lockup latch's time borrowing, the worst endpoint). Run 19: -1.917 ns at 14 endpoints | sign-off run 21, slack |
| Routed hold, functional and BIST modes | no negative slack | +0.180 slow, +0.095 typical, +0.032 ns fast | sign-off run 21, slack |
| Scan shift mode timing | no negative slack | hold -0.943 / -0.696 / -0.538 ns at 32 to 64 configuration counters on paths from `chip_id` (run 19: -0.933 ns at the lanes' D pins; run 18: -2.986 ns at the chain heads); output setup -0.109 ns at `out_frame` (run 19: -0.197 ns) | sign-off run 21, slack |
| Size | about 32,000 logic cells | 31,960 (4,195 registers) | sign-off run 21, size |
| Utilization | 53% at floorplan | 52.8% at floorplan, 54.2% placed, 58.5% routed | floorplan check and `make chip-report`, run 21 |
| Routing | no overflow, no violation | 0 router violations, 2,361,192 um of signal wire, none on TopMetal1 or TopMetal2 | sign-off run 21, routing and goals |
| Scan chains | 8, balanced within 5% | 524 to 525 flops, each led by a falling-edge lane flop, 12 lockup latches; shift passes on all 8 chains of run 21's netlist | floorplan check; `make scan-shift`, run 21 |
| Flops behind clock gates | at least 90% | 96.0% (4,027 of 4,195) | `make gated-share`, run 21 |
| No unknown control output after reset | none | 0 of 3,407 samples | `make xcheck-reset`, run 21 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 (run 21 and commit `c4cc5aa`) | sign-off, mutants |
| Coverage | 90% lines and branches | 96.9% lines, 92.0% branches | sign-off run 21, coverage |
| Idle standard-cell power | at most 15% of full load | 13.1% of 23.90 mW (run 21 routed, typical) | `make power-ratio`, run 21 |
| Partial-load standard-cell power | at most 45% of full load | 47.4%, missed (run 18: 50.7%) | `make power-ratio`, run 21 |
| Chip power at full load | reported | 29.26 mW (clock 11.93, flops 8.10, pads 4.50, logic 3.40, macros 1.33) | sign-off run 21, power |
| Static IR drop per core rail | 1.6% at full load (2% at 1.25 x) | 0.66% VDD, 0.60% VSS at full load; 0.83% VDD and 0.75% VSS scaled to 1.25 x | sign-off run 21, ir; `make ir-maps`, run 21 |
| Supply current density at 1.25 x full load | under 70% of the DC limit | 29.9% (Metal5, VSS) | `make current-density`, run 21 |
| Core clock skew and insertion | 0.5 ns skew, 2.5 ns insertion, slow corner | core_clk 1.64 to 3.87 ns over register and macro pins (skew 2.23 ns), out_launch flops latest at 3.88 ns; best trial 1.53 ns skew at placement (run 16, not routed) | `6_final_clocks.rpt` and sign-off, run 21; `make clock-trunk-trial` |
| Clock-pin slew | 150 ps at typical | 107.9 ps | sign-off run 21, clocks |
| BIST and bench on the final netlist | pass | 24 of 24 runs pass on both netlists | sign-off run 21, gatesim |
| LVS | clean | 25 of 25 items pass | sign-off run 21, lvs |
| DRC and density | clean | 0 markers in the kit's main and density decks; extra rules left out | sign-off run 21, drc |
| Antenna | ratio 200 | clean | sign-off run 21, antenna |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the RTL (`rtl/`, frozen, with
the changes listed in the specification's section RTL freeze), the testbench (`tb/`, cases in
`tests/cases/`), constraints for the `func`, `shift` and `bist` modes (`constraints/`), the flow
from synthesis to a filled, sealed GDS with a scripted ECO in four sessions (`flow/`), the
project's own checks (`scripts/`), clean-checkout runs of the whole flow (runs 18 and 21), and the
hand-off views that `make signoff` builds in `build/handoff/`: the GDS, abstract LEF, Liberty at
three corners each written in a session of its own, the netlist, SPEF per corner, the SDC of each
mode, the three workloads' power reports with their activity and SRAM select counts, and the IR
and current-density maps. In run 21 functional and BIST setup and hold, clock-pin slew, antenna
and the RTL register comparison are met. `doc/integration.rst` gives the pads, bring-up order, pin
timing by mode and the open items for chip integration.

Open (each miss is a row of `signoff/pending`):
- Shift-mode hold at about 60 configuration counters on paths from `chip_id` through the packet
  compare (-0.943 ns), where neither the counters' functional setup (0.46 ns) nor `chip_id`'s
  one-period bound left room for delay. Commit `c4cc5aa` samples `chip_id` into a register so that
  only four flops see the pads; it is not laid out yet.
- Shift-mode output setup at `out_frame`, -0.109 ns (met in run 20 on run 18's route).
- Shift-mode port skew 1.496 ns against 1.2 ns. The early registers are those of the tree builder's
  ungated register tree at 1.57 ns against a mean of 3.06 ns, not the lane flops as run 19's record
  had it. Balancing that tree when the clock tree is built is the next step.
- Crossings: six lane-to-core crossings at the lockup latches behind the new chain heads in run 21.
  Commit `63fb04e` stitches a falling-edge head straight to its rising-edge successor, which needs
  no latch; not laid out yet.
- Electrical: macro data inputs at up to 0.677 ns of slew against 0.595 ns (3 pins),
  `u_cal1` A_DOUT[9] at 81.4 fF against 64 fF, and one lockup latch output at 335.8 fF against
  300 fF.
- Clock distribution: the project's skew and insertion targets (0.5 and 2.5 ns) are missed; three
  placement trials of run 16 (trunk, one gate level, gate clusters) reached 1.53 ns at best and are
  not in the flow.
- Partial-load power: 47.4% of full load against 45% in run 21 (50.7% before the event path's gates were narrowed in commit `d4edd36`). A narrower configuration gate was tried on RTL and
  at the clock-tree stage (47.0% against 47.5% without it, inside the 0.3 mW that two trees of the
  same design differ by) and not taken (`runs/power_workloads.rst`).
- Placement by data flow (review row S11): a region trial (`runs/placement_regions.rst`, off by
  default) moves the count buffers' logic beside their macros at placement for 18% more wire; it
  was not routed, and the calibration capture registers stay beside their multiplier.
- Mutant survivors, the same five on commits `d4edd36` and `c4cc5aa` (bars met at 27 of 30 and 18
  of 20): a clock-gate enable stuck open in `u_bin_b0` (power only), the out_tx launch mux's test
  input inverted, one generate bit of the gain adder, a `coinc_window` shift select that only
  writes stale fields into an empty place (no output reads them; not proved), and a BIST collar
  hold bit. None has a test yet.
- The kit's extra DRC rules are left out.
- `runs/signoff.csv` holds run 21's figures (`signoff run --record` on run 21's build, SIGNOFF OPEN).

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
