Release 1.0
===========

Status
------

Release 1.0 is **not signed off**. Its release run (``signoff run --release``) ends SIGNOFF FAIL,
as it must while items stay open: every open item fails under the release bars.

What 1.0 contains
-----------------

- Commit ``6e0aca0``: the specification and interface (``doc/``), the reference model, the RTL of
  commit ``7026d64`` (frozen, with the changes listed in the specification's section RTL freeze),
  the testbench and its cases, the constraints of the ``func``, ``shift`` and ``bist`` modes, the
  flow from synthesis to the filled, sealed GDS, the project's own checks and the sign-off
  configuration.
- The hand-off views that ``make signoff`` builds in ``build/handoff/``: the filled GDS with seal
  ring, the abstract LEF, Liberty at the slow, typical and fast corners (each written in a session
  of its own), the final netlist, one SPEF for each corner, the SDC of each mode, the power reports
  of the three workloads with their activity files and SRAM select counts (``power/``), and the IR
  and current-density maps (``maps/``). ``doc/integration.rst`` describes them.

What was run
------------

========================================= ====================================================
Run                                       Result
========================================= ====================================================
``make signoff`` from a clean checkout of SIGNOFF FAIL, 24 checks pass; record failed (the
``6e0aca0``, empty ``build/``, 8 threads  recorded figures were run 15's); rtl, antenna, slack,
(run 18, 199 minutes)                     clocks and electrical open (``runs/release_run.rst``)
``signoff run --release`` on that build   SIGNOFF FAIL: rtl, antenna, slack, clocks,
                                          electrical and record fail; 24 checks pass
Own checks on that build                  reset four-state check, scan shift (8 chains),
                                          current density (30.0%) and IR maps (0.83% and
                                          0.72% at 1.25 x) pass; the power check fails
                                          (partial load 50.7%, limit 45%); gated share 96.0%
                                          and utilization 58.1% were run by hand, since make
                                          stops that target after the power check's miss
ECO of commit ``8afa059`` on run 18's     24 checks pass; functional setup -1.917 ns at five
route, then a full sign-off run with      chain heads (core paths -0.24 ns), shift hold
``--record`` (run 19)                     -0.933 ns, antenna clean
                                          (``runs/eco_extraction.rst``)
Clean-checkout CI of ``b610cde``          9 of 9 steps pass (model, mutants, coverage,
                                          placement, floorplan check, global route, reset
                                          check, gated share, early sign-off)
========================================= ====================================================

Not run: the kit's extra DRC rules (left out, as the sign-off configuration says), a
clean-checkout ``make signoff`` of the commits after ``6e0aca0`` (run 19's ECO was run on run
18's routed stage in a build folder), and the hand-off views of run 19's database.

Open items
----------

These were the rows of ``signoff/pending`` at 1.0, with their figures from run 19 unless they say
otherwise. Run 21, a clean-checkout ``make signoff`` after 1.0 (``runs/shift_closure.rst``), closed
the functional and BIST setup, the clock-pin slew, the slew of the diode-loaded net, the scan_en
delay cell's load and the RTL register matching; the current list is in the README and in ``signoff/pending``.

- Functional and BIST setup: -1.917 ns at five chain heads' SCD pins, whose shift-mode delay cells
  exceed the lane-to-core bound, and -0.24 ns at nine core paths.
- Shift mode: hold -0.933 ns at the lanes' functional D pins, output setup -0.197 ns at
  ``out_frame``, core_clk port skew 1.395 ns against 1.2 ns.
- Clocks: skew and insertion targets missed (run 16's trials not in the flow); clock-pin slew
  164.1 ps against 150 ps at one out_tx launch flop.
- Electrical: one net with routing-stage diodes on an ``sg13g2_inv_1`` (3.06 ns slew), macro outputs
  up to 77.6 fF against 64 fF, the last ``scan_en`` delay cell at 377.5 fF in shift.
- Partial-load power: 50.7% of full load against 45% (run 18).
- RTL register matching: 115 window registers named differently by synthesis.
- Placement by data flow (review row S11) was not attempted.
