Cordoba-TDI physical flow
=========================

The chip is built with OpenROAD-flow-scripts (ORFS) on the IHP SG13G2 platform. Our own settings
and hook scripts live in ``flow/``, the constraints in ``constraints/``, and the top Makefile
includes ``flow/flow.mk``. Every stage writes its database under ``build/flow/``, and make
restarts at the first stage whose inputs changed. The CI flow ends after placement, with a timing
repair pass on the placed design, and the clock tree and routing follow as further targets.

Running it
----------

All targets run from the repository root. Each tool run takes ``NUM_CORES`` threads, which is 4
unless it is set on the command line.

========================== =====================================================================
Target                     What it does
========================== =====================================================================
``make synth``             Synthesis with clock gates inferred, to ``1_synth.odb``
``make floorplan``         Pad ring, scan flops, macros, rows and power grid, to
                           ``2_floorplan.odb``
``make place``             Global placement, scan stitching, detailed placement and a setup
                           repair pass, then the floorplan check, to
                           ``3_6_place_repair_timing.odb``
``make check-floorplan``   The floorplan and scan check alone, on the placed database
``make layout-image``      A picture of the placed design, ``build/flow/cordoba_chip_placed.png``
``make cts``               Clock tree from the repaired placement and timing repair at both
                           corners, to ``4_cts.odb``, with the clock and output lane reports
``make route``             Global and detailed routing, antenna repair and fill cells, to
                           ``5_route.odb``, with the same reports
``make eco``               Functional budget and shift-mode stage (``flow/eco_budget.tcl``,
                           ``flow/eco_shift.tcl``), the timing ECO (``flow/eco.tcl``) and the
                           routed setup round (``flow/eco_final.tcl``) on the routed database,
                           in the variant ``base_eco``
``make finish``            Final report and GDS of the ECO variant, to ``6_final.odb`` and
                           ``6_final.gds``, with the clock and output lane reports
``make sealring``          The kit's seal ring in the top cell, to ``6_final_sealed.gds``
``make metal-fill``        Activ, GatPoly and metal fill in the sealed GDS, to
                           ``6_final_filled.gds``
``make density``           The kit's density rules on the filled GDS, into ``build/flow/density``
``make handoff``           The hand-off views in ``build/handoff/``: GDS, abstract LEF, Liberty
                           timing models at the slow, typical and fast corners, netlist, SPEF of
                           each corner and the SDC of each mode, after a sign-off run, whose
                           extraction of each corner gives that corner's SPEF and timing model
``make signoff``           All of the above from a clean checkout: the flow to the filled GDS,
                           the full sign-off run, the hand-off views, the picture and the
                           project's own checks on the final database
``make routed-image``      A picture of the routed design, ``build/flow/cordoba_chip_routed.png``
========================== =====================================================================

The databases are in ``build/flow/results/ihp-sg13g2/cordoba_chip/base/``, the logs and reports
in the neighbouring ``logs`` and ``reports`` folders. The placed database is also linked as
``build/flow/cordoba_chip_placed.odb``, which is what the early sign-off run reads::

    make place NUM_CORES=8
    signoff run signoff/cordoba_chip.toml --early build/flow/cordoba_chip_placed.odb

ORFS copies the SDC away from its folder, so ``flow.mk`` gives it ``cordoba_func.sdc`` with the
common functional file read in. ORFS judges its stages by file dates, which a new checkout resets.
``flow/stage_inputs.sh`` therefore keeps a hash of each stage's inputs beside its results, touches
the results of every stage whose inputs are unchanged, in stage order, and removes the first
changed stage and all after it. A change to the RTL, the constraints, ``flow/synth.tcl`` or
``flow/config.mk`` starts again from synthesis, a change to a floorplan script from the floorplan,
and a change to a later hook script from its own stage. A whole run from synthesis to the checked
placement takes about 15 minutes on 4 threads, and the tree, routing and ECO about an hour more on
6 to 8 threads.

Stages and scripts
------------------

================================ ===============================================================
File                             Role
================================ ===============================================================
``flow/config.mk``               ORFS settings, in the order of the stages
``flow/flow.mk``                 The make targets above
``flow/synth.tcl``               Yosys synthesis. Enable groups of four or more flops get an
                                 ``sg13g2_slgcp_1`` gate ahead of flop mapping, and every pad is
                                 kept.
``flow/pad_ring.tcl``            Pad rows, pads in the order of ``rtl/cordoba_chip.sv``,
                                 corners, I/O fill and bond pads
``flow/scan_replace.tcl``        Scan flop replacement, scan enables and clock gate test
                                 enables, run before the grid because the replacement fails on a
                                 built grid
``flow/macro_place.tcl``         Places the eight macros from the core outline and cuts rows in
                                 their halos
``flow/pdn.tcl``                 Core ring, straps, Metal1 rails and the Metal5 macro grid
``flow/pdn_check.tcl``           Fails on a supply pin without a net or an unconnected grid
                                 shape
``flow/scan_stitch.tcl``         Stitches the eight scan chains after global placement
``flow/place_report.tcl``        After placement, fails on an unconstrained endpoint or an
                                 unconnected supply, and writes the slow-corner timing reports
``flow/lane_report.tcl``         The output lane and the whole design at one corner with
                                 propagated clocks, after placement, the tree and routing
``flow/cts_repair.tcl``          Reads the constraints again on the built tree and repairs setup
                                 and hold at both corners
``flow/clock_balance.tcl``       Delay strings that bring the ungated registers' tree to the
                                 gated registers' mean, ahead of the tree's repair
``flow/clock_report.tcl``        Insertion delay and skew of every clock over all its registers
                                 and macros
``flow/route_setup.tcl``         Routing tracks, layer capacities and antenna diodes at the
                                 macros, ahead of global routing
``flow/eco_parasitics.tcl``      The ECO stages' parasitics: sign-off's SPEF files, or an
                                 extraction written to SPEF and read back
``flow/shift_targets.tcl``       What the shift-mode stage delays: the lanes, chip_id and
                                 line_trig, and the synchronizers' first stages
``flow/eco_budget.tcl``          Functional setup room at every pin that the shift-mode stage
                                 may delay
``flow/eco_shift.tcl``           Shift mode on the routed database: delay cells at the
                                 tester's inputs and the synchronizers' first stages within
                                 their functional room, the out_tx launch tree and the scan_en
                                 buffer
``flow/clock_leaf.tcl``          Splits a clock leaf whose sinks lie in two groups, the far
                                 group behind a buffer of its own
``flow/eco.tcl``                 The timing ECO: trims the shift-mode delay cells to the
                                 functional bounds, splits clock leaves over the slew bound,
                                 repairs, and routes the chip again
``flow/eco_final.tcl``           Setup sizing, macro input drivers, hold cells and electrical
                                 round on the routed chip, rerouting only the nets of changed
                                 cells
``flow/hold_cells.tcl``          Delay cells at the hold endpoints that the resizer leaves, for
                                 the ECO and its routed round
``flow/clock_tree_image.py``     KLayout picture of the core_clk distribution from the clock
                                 report's table
``flow/layout_image.py``         KLayout picture of a DEF
``scripts/check_floorplan.tcl``  Holds the placed design and the settings to the floorplan and
                                 scan targets
================================ ===============================================================

Synthesis maps against the slow corner with the area script of ABC, which gives the faster logic
on this platform. ABC's buffer chains are removed at the floorplan and the resizer buffers the
nets again after placement. Global placement is timing-driven and routability-driven at a target
density of 0.60, and one ``repair_timing`` pass on the slow and fast corners follows detailed
placement. Scan replacement turns every flop into ``sg13g2_sdfrbpq`` or
``sg13g2_sdfrbp`` and ties its scan enable to ``scan_en``.

Floorplan
---------

The die follows from the synthesis at the chosen window depth. Standard cells after scan
replacement and macros take 1.56 mm², which at 53% gives a core of 2.94 mm². With the core 340 um
inside the die edge on every side and the die at 2.5:1, that is a core of 3,270 by 900 um and a die
of 3,950 by 1,580 um. The pad rows then hold the 32 north pads in 3,310 um.

The macros are placed by ``flow/macro_place.tcl`` from the core outline that the database holds,
as the *Cordoba-TDI specification* describes in its section Floorplan. The count buffers sit
flush with the core corners, the TDI macros 80 um apart in the middle of the south edge, and the
calibration macros 60 um below the north edge and 120 um in from the count buffers. The floorplan
check of placement run 9 measures 460 um between the facing pin edges of each count buffer and
501 um between the calibration and TDI macros. No row lies within 20 um of a macro.

The grid has a TopMetal1 and TopMetal2 ring fed by the core supply pads, straps of both layers
at 75.6 um, Metal1 rails, and Metal5 straps at 20 um over every macro. The Metal5 straps cross
the macros' Metal4 supply bars in both the periphery and the array band.

Scan chains
-----------

``flow/scan_stitch.tcl`` stitches the chains once global placement has given every flop a
location. It sorts the 4,190 scan flops into clock groups by tracing each clock pin back through
buffers, inverters and clock gates to the core clock pad or one of the two clock muxes, and notes
whether an odd number of inverters lies on the way. Within a group the flops are ordered in
columns 60 um wide, up one column and down the next. The groups are then joined in a fixed order
and the whole sequence is cut into eight chains of equal length (523 or 524 flops) behind their
heads.

Each chain starts on a falling-edge lane flop (``u_lane0_rx.high_half`` or ``u_lane1_rx.high_half``),
the one nearest its scan input pad. In shift the tester may change a scan input at the clock edge
(a hold budget of 0 ns at the pin), while core_clk reaches the registers about 3 ns after its pad.
A falling-edge head samples half a period away from that edge, so it needs no delay. In func and
bist its SCD pin is timed within ``lane_clk``. Until run 20 six chains started on core flops,
which missed shift hold by up to 3 ns, and the delay cells that cured it broke the one-period
lane-to-core bound on their SCD pins by up to 1.9 ns (run 19).

========= ============================ ==========================
Chain     Scan input                   Scan output
========= ============================ ==========================
0 to 3    ``lane0_data[0]`` to ``[3]`` ``out_data[0]`` to ``[3]``
4 to 7    ``lane1_data[0]`` to ``[3]`` ``out_data[4]`` to ``[7]``
========= ============================ ==========================

Falling-edge groups come before rising-edge ones, because a chain that passes from a rising-edge
flop to a falling-edge flop shifts one bit twice in a cycle. An ``sg13g2_dllrq_1`` lockup latch
with its reset tied high sits at every change of group. Between groups of one polarity it is
clocked like the launching flop, so that its output changes half a cycle after the launch. From a
falling-edge group to a rising-edge one it is clocked like the capturing flop. The core group
stands between the lane and launch groups of each polarity. We need this because the scan data
pins of the IHP scan flops are timed in every mode (their setup and hold checks carry no
condition on the scan enable), and the functional constraints relate ``lane_clk`` to
``core_clk`` only. The same property lets the functional hold repair cover the shift paths
inside each group. A falling-edge head passes straight to a rising-edge flop without a latch,
since the capture comes half a period after the launch. In run 21 a latch stood there too, clocked
like the capturing core flop, and sign-off's crossings check reported the six from a lane head to
a core-clocked latch as unlisted lane-to-core crossings in func and bist. Without them the chains
have five lockup latches.

The latch that follows a launch flop is clocked by ``out_launch`` in func and bist, and its SCD
check at the next core flop ran from the launch tree's 5 ns of latency to the next core edge:
-0.75 ns at ``u_bin_counter.last_word[0][5]/SCD`` at the tree stage of run 22. The functional
constraints therefore set a false path from the lockup latches on ``out_launch`` to ``core_clk``.
Its reason is the scan enable: the SCD pin behind the latch is selected only by ``scan_en``,
which func and bist hold at 0, so the path carries scan data only, and shift mode times it in
full. A try that clocked those latches from the core tree instead (run 22's routed database,
placement parasitics) made the path worse (-1.17 ns), because the launch flop's data then passed
the open latch within the same core cycle.

A chain never ends on the first stage of a synchronizer, since that flop would then drive a pad.
The scan output of each chain enters an ``sg13g2_mux2_1`` in front of its ``out_data`` pad,
selected by ``test_mode``, which leaves the functional path as synthesis built it. The order of
every chain is written to ``3_scan_chains.txt`` in the reports folder for the scan shift
simulation. ``cordoba_shift.sdc`` times the scan inputs and outputs against ``core_clk`` at a
quarter of the 40 ns period.

The functional constraints hold ``scan_en`` and ``test_mode`` constant, and the resizer leaves
such nets alone, so the stitching script also gives both a tree of buffers with at most eight
loads on each net (``sg13g2_buf_4`` at the leaves and ``sg13g2_buf_8`` above). Without it the
scan enable reached all 4,190 flops from its pad on one net.

Clock tree and routing
----------------------

Before the tree, ``flow/clock_gate_split.tcl`` clones each coarse clock gate (``u_gate_*`` in
``cordoba_core``) once for every 800 um band that its sinks cover and gives each clone the sinks
of its band. The counter, BIST and line processor gates reach both ends of the core, and one gate
then needed a sub-tree across the die that clocked their registers up to 2.5 ns after the
ungated ones. The clones share the enable and the test enable, so they open and close together,
and equivalence proves them as enables. No separate trunk is laid, so the tree builder's root tree
from the west pad takes that role.

``flow/pre_cts.tcl`` runs that script, then ``flow/shift_delays.tcl``, then ``repair_design`` on
placement parasitics and detailed placement. In shift mode the tester's inputs have 0 ns of hold
budget at the pins while the core clock reaches the flops 2.9 ns (slow) and 1.3 ns (fast) after
its pin, so ``shift_delays.tcl`` puts chains of ``sg13g2_dlygate4sd3_1`` (0.63 ns slow, 0.27 ns
fast in run 14) next to the pads where the functional paths leave room: five on ``scan_en``,
which func and bist hold at 0, four on ``rst_n`` and three on ``line_trig``, all marked
dont_touch, since the repair after the tree removed 18 of them in a first try. The scan inputs
get none: the cell library's SCD checks do not depend on SCE, so a chain in front of a chain's
first SCD pin also lengthens a timed func path, and six cells broke the func max-delay bound
from ``lane0_data[3]`` by 0.39 ns at the tree stage. ``chip_id`` and the lane inputs' functional
branches get none either, since their func setup kept only 1.05 and 0.78 ns in run 14.
The ``repair_design`` pass buffers the enables that the gate clones share, which spanned
the die unbuffered in run 14 (3.0 ns of slew at sign-off).

The tree is built from the repaired placement. The cell library limits every pin to a fanout of
8, clock pins included, so leaf clusters hold at most 8 sinks (``CTS_CLUSTER_SIZE``) within
80 um. ``pre_cts.tcl`` gives the tree builder ``sg13g2_buf_16`` for its roots, ``sg13g2_buf_8``
for its leaves and ``sg13g2_buf_4`` to ``sg13g2_buf_16`` between, with a buffer at least every
300 um (``CTS_BUF_DISTANCE``). Until commit ``c967af4`` the builder chose its own buffers 100 um
apart and made all 1,681 of run 25's clock buffers ``sg13g2_buf_16``. The 300 um stages took
2.9 mW off full load at the tree stage (trial ct3 in ``runs/clock_distribution.rst``). The builder
sizes a whole tree after its root buffer, so 1,303 of the 1,333 buffers, the leaves included,
are still ``sg13g2_buf_16``. An ``sg13g2_buf_8`` root with no ``sg13g2_buf_16`` in the list takes another
2.9 mW off at the tree stage (trial fo4), but its routed run (run 29) left one clock pin at
158.64 ps and one macro output at 66.2 fF, so the flow keeps the larger buffers. With stages
that long the builder buffers no branch point of a small H-tree, so in run 27 15 root buffers
(``clkbuf_0_*``) drove the 16 buffers of their tree's fourth level through bare wire, against the
fanout limit. ``flow/clock_fanout.tcl`` therefore halves the loads of every clock net that a buffer
drives along the longer side of their box until each part holds at most 8, and puts a copy of the
driver at each part's centroid (30 copies on run 27's placement). The builder's
``-branching_point_buffers_distance`` of 50 um also removed the fanout, but it buffered every
branch point of every tree, moved core_clk's mean arrival from 3.66 to 4.00 ns and cost 2.6 mW
at full load at the tree stage (trial fo2 on run 27's placement). The stock repair after the tree
is skipped. ``flow/cts_repair.tcl`` instead reads the constraints again with
``::clock_tree_built`` set, propagates every clock and repairs setup and hold on the
slow and fast corners, with 50 ps of hold margin and 0.2 ns of setup margin (run 14 read worse
routed than at this stage), followed by detailed placement.

Ahead of that repair, ``flow/clock_balance.tcl`` balances the ungated registers' tree. The tree
builder hangs the registers that sit straight on ``core_clk`` on a tree of their own beside the
coarse gates' clock pins, so they see the clock when the gates do, one gate and one leaf tree
ahead of every gated register: in run 21 they were the earliest clock pins (1.61 to 1.73 ns
against a mean of 3.06 ns in shift at the slow corner) and gave the shift port skew of 1.496 ns.
The script walks the tree from the clock pad's net, classifies what each branch carries
(flip-flops, scan lockup latches, gates, muxes, macros, the tree's dummy loads) and puts a string
of ``sg13g2_dlygate4sd3_1`` in front of each branch that carries flip-flops only, one cell at a
time per branch, until another cell would overshoot the mean arrival of all other core_clk
registers (slow corner, placement parasitics). A string whose branch is a group of register pins
ends in an ``sg13g2_buf_4`` next to them (commit ``6aae45d``): in run 27 a delay cell drove
``u_core.clock_enable[1]`` and one more clock pin at 192 ps of slew (typical, limit 150 ps). Lockup latches keep their clock, since in func
the library's SCD check after a latch counts from its opening edge. The out_tx launch divider,
which generates ``out_launch`` for the launch flops and ``scan_lockup_3``, moves by one cell
(0.6 ns) only; the forwarded ``out_clk`` register moves with the rest, which gives the output
lane's data later clock edges at the board (run 21 kept 4.24 ns of output hold and 1.01 ns of
setup). A ``repair_design`` pass with 20% slew and capacitance margins follows, so that long
nets under the limits are buffered before timing repair; ``scan_lockup_3`` drove 276 fF over a
1.4 mm stitch at 1.69 ns of slew and was the slowest launch of its window. On run 21's placement
(CTS stage alone) this put 11 delay cells on 6 branches, moved the ungated registers from 2.18 to
2.32 ns to 3.49 to 3.70 ns against the others' mean of 3.75 ns, left the worst setup after the
tree's repair at -0.021 ns (run 21: -0.032 ns) with 575 hold buffers (500), and left no flip-flop
more than 1.2 ns from the mean in a shift-mode estimate (88 before, up to 1.55 ns; the early pin
that remains is ``scan_lockup_1``'s latch gate). These are placement estimates; the routed
figures come from the run that lays it out (``runs/runs.rst``).

With both corners in one session the forwarded ``out_clk`` takes a latency that mixes them, so
the stage reports show a false setup miss of about 3 to 4 ns on ``out_data``. From the tree on the
flow therefore reads ``constraints/cordoba_flow.tcl`` as well, which takes the output lane out of
the flow's repair. The figures that count come from ``flow/lane_report.tcl``, which reads the
functional constraints without that exception, loads one corner at a time and writes
``4_output_lane_slow.rpt`` and ``4_output_lane_fast.rpt`` (``5_`` after routing, ``6_`` at the end),
and stops when no path reaches the output lane.
``flow/clock_report.tcl`` writes the insertion delay and skew of each clock over all its
registers and macros, the late figures from the slow corner and the early ones from the fast
corner, into ``4_cts_clocks.rpt`` and ``5_route_clocks.rpt`` (``6_final_clocks.rpt`` on the final
database), with a table of ``core_clk`` insertion by outermost gate or mux. It also
writes ``*_clock_tree.tsv``: the die, the macros and every connection from a clock
net's driver to a load that ``core_clk`` reaches, with the load's late arrival. ``make
clock-image`` draws that table for the final database (``flow/clock_tree_image.py``): each
connection as a straight line, not the routed wire, coloured by arrival band.

Signals route on Metal2 to Metal5 in the global router, and the detailed router also uses Metal1
to reach the pins. The platform's tracks do not match the 0.48 um site and the 0.42 um row pitch,
so ``flow/route_setup.tcl`` lays tracks at those pitches on Metal1 to Metal5 before global
routing. It derates Metal2 by 0.65, Metal3 by 0.5 and the layers above by 0.15, because crowding
Metal2 and Metal3 slows the detailed router more than it saves wire. The macro abstracts carry
no antenna areas, so the same script puts an ``sg13g2_antennanp`` diode beside every macro input
and beside every gate that a macro output drives (3,240 diodes). The stock antenna repair at
global routing is skipped, since it ran for over 20 minutes on this design without finishing,
and the detailed router makes one round of antenna repair of its own. Fill cells are
``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, because the decap cells break Metal1 spacing.

The ECO runs in two sessions on the routed and filled database, in a variant of its own so that
the routed stage is kept. Both read their parasitics through ``flow/eco_parasitics.tcl``: sign-off's
SPEF files where ``ECO_SPEF_DIR`` names them, or else an extraction with the kit's rules and the cut
resistances that sign-off's extraction sets (22 ohm for Cont, 20 ohm for Via1 to Via4, 4 and 2.2
ohm for the top vias), written to SPEF and read back at both corners, with the capacitance scaled
by 1.12 at the slow corner and 0.88 at the fast one as sign-off scales it (until commit
``815e233`` the ECO read both corners at nominal capacitance). Until commit ``8afa059`` the
ECO annotated the extraction straight into the timer, which carried about a fifth of the
capacitance: on run 15's final database the clock pad's net read 0.016 pF that way and 0.092 pF
from the SPEF, and the worst shift-mode hold path read -2.25 ns, against -2.90 ns from the SPEF and
-2.96 ns at sign-off. The repairs of runs 14 and 15 were made against that view.

``flow/eco_budget.tcl`` first times the functional constraints alone and writes the worst
slow-corner setup slack of every register pin that the lanes, chip_id and line_trig reach and of
the synchronizers' first stages (92 pins on run 23's routed stage). ``flow/eco_shift.tcl`` then
reads the shift-mode constraints alone, as sign-off judges each mode, and puts delay cells
(``sg13g2_dlygate4sd3_1`` while more than 0.5 ns is missing, then ``sg13g2_dlygate4sd1_1``) at
every such pin whose shift-mode hold keeps less than 0.1 ns, round by round, at the pin: on paths
from those inputs, and on paths from any register into a synchronizer's first stage. Until commit
``a96c640`` only the lanes and chip_id were handled, and run 23 missed shift hold by 0.981 ns at
the trigger synchronizer (its chain of ``flow/shift_delays.tcl`` was sized before the tree balance
moved the ungated synchronizer flops about 1.3 ns later) and by 0.10 to 0.23 ns at the lane FIFO's
synchronizers, whose lane-domain sources take the test clock early. On run 23's routed stage the
stage puts 226 cells (151 before), none stopped by its room. Each cell is charged against the pin's functional room at 0.70 or 0.41 ns (the
cells' slow-corner delays with the late derate and some wire), and a pin stops once the next cell
would leave less than 0.3 ns. The tester's hold budget is 0 ns at the pins and core_clk reaches
those registers about 3 ns after its pad.

The same stage changes two parts of the clock network that shift mode binds (until commit
``d9a021f`` it also put a delay cell on the test input of the lane clock mux, meant to move the
lane flops toward the core's mean; they were the latest pins in run 21, up to 4.01 ns, and the
early ones were the ungated registers, now balanced at the tree):

* the strings of single-load buffers that the tree builder put behind the out_tx launch mux to
  balance the launch flops against the core. They made those flops the latest clock pins (4.08 ns)
  and left ``out_frame`` 0.197 ns short in shift. Six were taken out in run 20.
* each launch leaf whose loads lie in two groups more than 200 um apart, whose far group gets a
  buffer of its own (one leaf gave 164 ps of clock slew against 150 ps in run 19).

The last cell of the ``scan_en`` delay chain is dont_touch, so a buffer goes in front of its loads
(it drove 377.5 fF against 300 fF in shift in run 19). The stage then repairs slew and
capacitance in shift, where ``scan_en`` switches. The delay cells are dont_touch against the
functional timing repair. The functional ECO still takes out the cell next to any such pin whose
functional setup keeps less than 0.3 ns there, one pass at a time.

``flow/eco.tcl`` then reads the flow constraints and removes the fill cells. Each clock leaf with
a register or macro clock pin over 175 ps of slew at the slow corner is split at the widest gap
between its sinks, the far group behind an ``sg13g2_buf_8`` of its own (``flow/clock_leaf.tcl``,
the same split as the launch leaves'). Run 23 missed the 150 ps typical bound at three pins, a
``chip_id`` register and two ``u_line_proc.y3`` flops 450 to 900 um from their leaf's
``sg13g2_buf_16``; this session read them at 197 and 183 ps and the next leaf at 170 ps (130 ps
typical at sign-off). The stage then repairs slew,
capacitance and hold at both corners and then setup, and puts an ``sg13g2_dlygate4sd1_1`` at each
hold endpoint that the resizer leaves (RSZ-0064) where slow-corner setup keeps 0.5 ns. The
resizer's hold cells also go only where setup keeps 0.5 ns, and setup is repaired to 0.2 ns of
margin: in run 14 two hold cells (1.26 ns) landed on the worst ``bin_counter`` setup path. Unchanged
cells are locked during legalisation. An incremental detailed route over the kept wires failed
twice: the router could not read its own off-grid jogs at macro and pad pins (DRT-1010), and with
those nets taken up it reported 260,000 shorts over the kept wires. The ECO therefore takes up
every signal wire and routes the chip again from a new global route. Antennas are repaired on that
global route, with jumpers before diodes, and the electrical repair runs after them on global-route
parasitics, so that it sees the diodes' load; in run 15 the repair after detailed routing could
only add diodes, and 60 of them on one net driven by an ``sg13g2_inv_1`` broke the slew limit
(3.78 ns). What the router's own antenna check still finds after detailed routing is repaired with
diodes as before. The fill cells go back in, and ``5_eco_timing.rpt`` gives the slacks before and
after, ``5_eco_shift.rpt`` the shift-mode hold before and after its stage.

The last electrical repair frees ``test_mode`` and ``scan_en`` from their case analysis, because
the resizer sees no slew on a constant net: in run 19 an ``sg13g2_inv_1`` of the ``test_mode`` tree
drove 0.48 pF at 3.06 ns of slew. It keeps 20% of margin on slew and capacitance, since the global
route's estimate read the macro outputs under their 64 fF limit where the routed chip had 77.6 fF.

All of this repairs a chip whose signal wires are then routed again in full, and in run 19 sign-off
found nine core paths up to 0.24 ns short that the repair had left 0.2 ns to spare.
``flow/eco_final.tcl`` therefore times the routed chip from the extraction that the ECO wrote after
its last detailed route, resizes cells for setup (no new buffers, clones or pin swaps) to 0.1 ns
of margin, then, from commit ``d9a021f`` on, repairs slew and capacitance with the same 20%
margins and the same release of ``test_mode`` and ``scan_en``, legalises the resized and new
cells alone and routes again only the nets of the cells that changed, moved or were added.
Sign-off of run 21 still found three macro data inputs at up to 0.677 ns of slew (limit
0.595 ns, ``sg13g2_buf_1`` drivers on 65 to 75 fF of routed wire), 81.4 fF at ``u_cal1``
``A_DOUT[9]`` and 335.8 fF at ``scan_lockup_3/Q``, which the ECO's last repair had judged on
global-route parasitics. The repair runs on placement parasitics, because with the routed
extraction it builds its trees from the global routes, which miss the diodes that the antenna
repair adds after routing (RSZ-0074 in run 23's first ECO). Antenna repair and detailed routing
then alternate for up to three rounds (one round left a net at ratio 288.9 in run 22).
Before that repair, while the routed extraction is still loaded, the driver of every macro input
over 0.5 ns of slow-corner slew steps up one drive strength at a time until the pin comes under it,
unless a step leaves the net's fast-corner hold under 0.05 ns and lower than before (commit
``a96c640``): run 23's sign-off found ``u_cal0`` ``A_BM[31]`` at 0.627 ns and ``u_cal1``
``A_DIN[1]`` at 0.625 ns, each behind an ``sg13g2_buf_1`` 220 and 470 um away, which the repair on
placement parasitics took as within bounds. From commit ``0870bc2`` on, the round then puts a
``sg13g2_dlygate4sd1_1`` at each hold endpoint under ``HOLD_SLACK_MARGIN`` (0.05 ns) on the same
routed extraction where slow-corner setup keeps 0.5 ns (``flow/hold_cells.tcl``, the ECO's own
last-resort hold step): the ECO judges hold on global-route parasitics before it routes the chip
again in full, and run 24's sign-off found one lane input 0.023 ns short at the fast corner,
which the ECO's report after its route had shown at -0.02 ns. Run 24b ran this round once more
on run 24's ECO database: 11 cells, and sign-off's hold was +0.051 ns at the fast corner. In
run 25, a clean checkout, the round put 8 cells, and sign-off's hold was +0.048 ns in every mode
at the fast corner (its removal check +0.033 ns in shift).
``5_eco_final.rpt`` gives its slacks before and after. In run 21 the
round resized one cell and its log counted no nets rerouted: the count looks for nets that
still have wires after the resizer's callbacks, which had already marked the resized cell's
nets for the incremental router; this reading of the count was not traced in the router.

After ``make finish``, ``flow/supply_connect.tcl`` joins the supply pins of dont_touch cells on
the final database. ``global_connect`` leaves such cells alone, so the twelve delay cells of
``shift_delays.tcl`` reached sign-off with VDD and VSS on no net in run 15 (grid and ir checks).
Their pins already touch the rails in the layout, so only the database's connections change, and
the database is written only when a pin was joined.

Functional ECO (release 1.3)
----------------------------

Release 1.3 changed the window's RTL (five entries beyond ``WINDOW_DEPTH``) and one term of the
lane FIFO as a functional ECO on release 1.2's routed database. Release 1.4 has that RTL in
``rtl/`` and builds it from synthesis, so the ECO's make targets (``eco/eco.mk``) are no longer
included in the top Makefile; they, and what this section describes, run at commit ``d2a64eb``.
There ``rtl/``, ``tb/``, ``tests/cases/``, ``model/``, ``constraints/`` and the flow are 1.2's,
and the change is the patches in ``eco/``, which ``make eco-copy``           applies to a copy of the
project under ``build/eco/src``. ``signoff/cordoba_chip_eco.toml`` signs that copy off: its design,
bench and cases, its synthesis as ``files.synth``, the ECO's database, and a ``[frozen]`` table
against 1.2's final database. Both configurations include ``signoff/cordoba_chip_common.toml``, so
they share the locked limits, corners, modes, crossings and exceptions.

=========================== ==========================================================================
Target                      What it does
=========================== ==========================================================================
``make eco-copy``           The patched copy and its ``design.json`` (paths from the project's root)
``make eco-synth``          The copy's synthesis, with the flow's own synthesis script
``make eco-bench``          Sign-off's bench on the patched copy (a CI step)
``make eco-mutants``        The same with the mutants
``make window-eco``         The ECO stages on 1.2's final database (below), in the variant ``window_eco``
``make window-finish``      Fill, GDS, seal ring and metal fill of the ECO's database
``make window-handoff``     Hand-off views of the ECO's database, in ``build/handoff_eco``
``make window-signoff-run`` Sign-off of the ECO configuration, into ``build/signoff/eco``
``make window-checks``      The project's own checks on the ECO's database, from the patched copy
``make window-loop``        The window loop's setup at each corner on both databases
``make window-image``       Picture of the ECO's database with its new cells marked
=========================== ==========================================================================

The ECO's stages are kept while their inputs' content is unchanged (``eco/window_inputs.sh``):
1.2's final database, the patched synthesis, the scan chains, the ECO's scripts and the flow's
scripts and constraints. The patched copy is brought up to date by content as well, so that a
change to a document or record redoes neither the copy's synthesis nor the ECO.

The chip is synthesized flat, so the window has no boundary in either netlist. Registers keep
their names through synthesis and the flow, and ``eco/window_cone.py`` works from them. The
synthesis's clock gates have numbered names, so each is matched to the gate of 1.2 that gates the
same registers. The changed region is every data pin of a register, clock gate, macro or pad that
the window's registers, or a register that only the patched synthesis has, reach through logic,
with the logic cones in front of those pins up to registers, macros, pads and ties. The scan-out
multiplexers and lockup latches are part of the chains and are left out. The region's cones are
removed from 1.2's netlist, except cells that also drive pins outside it, and the patched
synthesis's cones are put in their place, tied to the same register outputs. Synthesis's own
buffers among the new cells are taken out before placement, since its chains of ``sg13g2_buf_1``
drove the loop's long nets.

``eco/window_eco.tcl`` then makes the edit on 1.2's final database (fillers removed), places the
new cells with every cell of 1.2 locked (global placement at a density of 0.70, then the
legalizer), and gives them clocks, resets, scan enable and scan order. A new clock gate hangs on
the nearest leaf of its twins (gates of 1.2 on the same clock) that has fewer than eight sinks,
and drives its registers through a root and a leaf per eight registers, of the nearest twin's
buffer sizes. New registers on an existing clock take the nearest leaf with room among those of
the registers that share it. The repair leaves clock nets alone, so the fanout limit of 8 is met
here. The new registers join the eight chains in equal shares,
each spliced in behind a register on the window's clock source; a chain without one takes its
share at its end behind a lockup latch (``scan_lockup_eco_N``). The new logic is sized and
buffered on placement parasitics with the wires' capacitance doubled and 0.3 ns of setup margin,
since the loop's long nets extracted at about twice their placement estimate. The resizer's
rebuffering leaves strings of single-load buffers in series (up to 32 ``sg13g2_buf_1``, 3.5 ns, on
one path); every string of three or more of the repair's buffers, less than 20 um apart on
average, is taken out. The resized cells of 1.2 are legalized with the new ones.
The flow's timing ECO (``flow/eco.tcl``) and routed round (``flow/eco_final.tcl``) follow, as for
1.2, and route every signal net again, for the reason given in section Clock tree and routing.

Constraints
-----------

Each mode has its own SDC. ``cordoba_func.sdc`` and ``cordoba_bist.sdc`` hold the test pins low
and read the clocks and interfaces from ``cordoba_functional.tcl``. ``cordoba_shift.sdc`` holds
``test_mode`` high and times every flop on ``core_clk`` at 40 ns. The flow uses the functional
constraints.

============== =========================================================================
Clock          Definition
============== =========================================================================
``core_clk``   8.695 ns at its pad
``lane_clk``   20 ns at its pad, asynchronous to the core
``out_launch`` Generated on the output of the ``out_tx`` clock mux, rising at core edge 2
``out_clk``    Generated on the ``out_clk`` port, the core clock divided by four
============== =========================================================================

The lanes have 4.0 ns of input delay on both edges of ``lane_clk``, and the output lane 7.0 ns of
output delay on both edges of ``out_clk``, all against the pins. ``line_trig``, ``rst_n`` and
``chip_id`` are bounded to one core period, and so is each crossing between the lane and core
clocks in both directions. Before the clock tree is built, the core clock is ideal and the divided
clocks get no latency through the divider and the pads, so the output lane shows a false setup miss
in ``3_place_timing.rpt``. ``flow/lane_report.tcl`` therefore times the output lane again with
every clock propagated, setup with only the slow corner loaded and hold with only the fast one,
into ``3_output_lane_slow.rpt`` and ``3_output_lane_fast.rpt``. With both corners in one session
the forwarded clock's latency mixes them, which is why sign-off also times it one corner at a
time.

Fill
----

The kit's density rules (Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, over the
whole die and in every 800 um window at a 400 um step) are met by ``flow/metal_fill.py``, which
adds fill to the sealed GDS. The kit's own ``filler.py`` is not used, because its Activ and GatPoly
step does not finish on a die of this size and its metal step leaves Metal1 and Activ short. Every
fill shape is a plain box on datatype 22 in the top cell, so LVS does not see it::

    PDK=ihp-sg13g2 KLAYOUT_PATH=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout \
      klayout -n sg13g2 -zz -r flow/metal_fill.py -rd input=6_final_sealed.gds -rd output=6_final_filled.gds

The script works in tiles of 200 um, cut back at their edges by half a fill spacing so that fill
from two tiles never meets. Fill stays 6 um inside the seal ring opening. Without a seal ring in
the input it keeps 45 um free at the die edge, with the corners cut. Pads, I/O fillers and bond
pads take no fill at all. The SRAMs take none below Metal5, and no placed cell has an Activ or
GatPoly fill shape over it, which keeps fill out of the cells as sign-off requires.

========== ==================================== ============================================
Layer      Fill                                 Spacing to drawn shapes (rule)
========== ==================================== ============================================
Activ      4.0 um squares                       0.42 Activ, 1.1 Cont and GatPoly, 1.0 NWell
                                                and nBuLay edges and TRANS, 1.5 PWell:block
                                                edges, 1.5 placed cells (AFil.c1, c, d, e, i)
GatPoly    4.4 um squares over Activ squares,   1.1 Activ, GatPoly, Cont, pSD, nSD:block,
           4.4 x 1.4 um bars elsewhere          SalBlock, TRANS, NWell edges (GFil.d, e, f)
Metal1-5   2, 3 or 4 um squares, then           0.42 own metal, 1.0 TRANS (MFil.c)
           2 x 1 um bars
TopMetal   5 x 5 or 5 x 10 um bars, 3 um apart  3.0 own metal, 4.9 TRANS (TM1Fil.c, TM2Fil.c)
========== ==================================== ============================================

Where both device layers are allowed, each Activ square sits inside a GatPoly square with 0.2 um
to spare, which meets the end cap rule GFil.j and counts for both densities. No merged fill
shape is wider than 5 um (AFil.a, GFil.a, MFil.a2). The metal pattern is chosen per tile: the
sparsest of the three square patterns that brings the tile to 45% (Metal1, Metal2, TopMetal1,
TopMetal2) or 38% (Metal3 to Metal5), with the bars added where squares fall short, as they do
between the Metal1 rails. Metal3 to Metal5 aim lower because the SRAMs and pads, which get no
fill, are dense on those layers already. A tile whose routing is dense therefore gets little fill,
so the global density stays under its 60% limit after routing too.

Checks
------

The flow stops with an error on a constraint that matches nothing (``require`` in the common
functional constraints), on an unconnected supply pin or grid shape after the grid and after
placement, and on an unconstrained endpoint after placement, where only the forwarded clock port is
left out. ``scripts/check_floorplan.tcl`` then checks the utilization at the floorplan against the
53% target (within two points), macro orientation, pins facing the core, halos, channels of at
least 120 um in front of pin edges, keep-outs, the edge of every pad, the signal layers, scan
replacement and the chains. It traces each chain from its scan input through buffers to its output
mux and fails on a missing or branching link, a flop left out, a spread of more than 5% between the
longest and shortest chain, a change of clock group without a lockup latch or with a latch on the
wrong clock, a latch whose reset is not tied high, a rising to falling edge step, and a chain that
ends on a synchronizer's first stage. The check fails when a database is missing. It was seen to
fail on a copy of the placed database with ``u_bin_a0`` turned to R90, and on a copy with the first
lockup latch removed and its flops joined directly.

Scan shift simulation
---------------------

``scripts/scan_shift.sh`` shifts a pattern through all eight chains of a chip database at once.
OpenROAD writes the netlist from the database without the physical-only cells (pad fillers, bond
pads, corners, fill, taps and diodes), and ``scripts/scan_shift_trace.tcl`` first follows every
chain of ``3_scan_chains.txt`` through the database. Each listed element must take its scan input
from the element before it, through buffers only, the first one from its ``lane0_data`` or
``lane1_data`` pad and the output mux from the last one, and the listing must hold every scan
flop. Icarus then runs ``scripts/scan_shift_tb.v`` on the netlist with the kit's cell and SRAM
models. The run copy of the cell models drops their specify blocks, which made the run six times
slower, and gives flop outputs 100 ps, because with zero delay a flop behind a clock gate or tree
buffer samples its neighbours' new values.

The bench holds ``test_mode`` and ``scan_en`` high, resets the chip and clocks ``core_clk`` at
40 ns with ``lane_clk`` low. A pseudo-random pattern of twice the longest chain plus 100 bits goes
in on the eight scan inputs, then ``scan_en`` falls for one clock, and the unload shifts a fresh
pattern in behind the captured bits. Scan inputs change 10 ns before the rising edge and outputs
are strobed 5 ns before it. A falling-edge flop at the head of a chain and a rising-edge one then
both take a bit at their next edge, so every chain returns its input delayed by exactly its flop
count. Lockup latches open in the half period in which their neighbours hold and add no shift
cycle. The script takes the chain lengths from the listing. The check fails when a chain's output
differs from its delayed input at any load or unload bit, or when the trace finds a problem. For
a failing chain the bench also reports the delay at which the chain does match. Captured bits
that differ from the loaded pattern, and captured unknowns, are reported but not judged.

The inputs come from ``SCAN_DB`` (default ``6_final.odb``) and ``SCAN_CHAINS``, which the script
copies before it starts, and the run takes under four minutes on one thread. On the current
``3_place.odb`` it gave:

======= ====== ======== ============ ================ ================
Chain   Flops  Lockups  Load checked Captured changed Captured unknown
======= ====== ======== ============ ================ ================
0       523    4        626 bits     212              49
1       524    0        625 bits     271              10
2       524    0        625 bits     220              57
3       524    0        625 bits     211              4
4       524    0        625 bits     260              3
5       524    0        625 bits     231              30
6       524    1        625 bits     195              103
7       524    0        625 bits     253              0
======= ====== ======== ============ ================ ================

Every chain returned the pattern at its listed length with no miss, and so did the 100 or 101
unload bits behind the captured ones. ``scripts/make_bad_scan_inputs.sh`` writes two faulty
inputs, which were tried on the placed database of the previous flow run (chains of 523 and 524
flops, which also passed). With the tenth flop of chain 3 left out of the listing, chain 3 missed 310 of 626 load
bits and matched only at a delay of 524, and the trace reported the broken link. With the scan
inputs of two neighbouring flops of chain 2 swapped in a copy of the database, so that one of
them feeds itself, chain 2 matched only at 523 and the trace found the flop that drives its own
scan input. The captured unknowns come from the SRAM outputs and whatever they feed, since the
macro models start unknown.

Power ratios
------------

``scripts/power_ratio.sh`` measures standard-cell power in the idle and partial-load runs of the
testbench against the full-load run (``+test=idle``, ``+test=partial`` and ``+test=workload``),
on the netlist written from the database. Verilator builds the testbench with cell models that
Yosys derives from the typical Liberty, a clock gate model of our own (the Liberty state table
gives none), plain pad models and the kit's SRAM models. ``scripts/power_ratio_top.sv`` wraps the
testbench, dumps SAIF from the ``dut`` instance over a window, and counts the core cycles in
which each macro port has its ``MEN`` asserted, and those without a read or write.

The window of a loaded run runs from its first to its last line trigger, which is 8 line periods
of the workload and 2 of the partial run (400 us each, lane cycles 4580 to 24580 and 12080 to
32080). The idle run has no trigger, so its window runs from lane cycle 400, after the
configuration, to 3800 and covers the register reads. Each run goes once to the end, where it
must print ``BENCH PASS``, and once more up to the end of its window with the dump on, because
Verilator's SAIF counts until the run ends. Its SAIF also counts the time before the dump as low
time, and it writes the cells of the blocks that synthesis keeps whole (the memory BIST units)
under flat names with a slash (``u_core.u_bist_tdi0/_108_``), which OpenSTA's reader refuses, while
the database holds them one level down under the block's instance.
``scripts/power_ratio_window.awk`` takes the lead time off and writes each such instance as nested
instances. Until commit ``6aae45d`` it dropped them, and 8,592 of 141,945 pins (6.1%) took
propagated default activity in every run, which put the check under its own 95% bar in runs 18 to
27 (93.9%). On run 27's routed database the nesting leaves 3,468 pins without activity, those of
the antenna diodes and bond pads that the simulated netlist leaves out (97.6% annotated), and moves
idle from 14.3% to 14.1% and partial load from 44.5% to 44.4% of full load (18.54 to 18.50 mW).
The idle window's copy with one nested instance left open fails the check (``cannot read``,
STA-0169), as a copy that the reader cannot follow must. OpenROAD then
reads the database, the SDC and the SPEF (``POWER_SPEF``, or with ``POWER_SPEF=`` empty it
estimates placement parasitics), the SAIF scoped to ``power_ratio_top/bench/dut``, and reports
power at the typical corner. Macros and pads fall into their own groups of ``report_power`` by
their Liberty cell class, so standard-cell power is the sum of the sequential, combinational and
clock groups.

The check fails when idle power is above 15% or partial power above 45% of full load, when any
SRAM is selected in the idle window, when a partial-load SRAM port is selected in a cycle without
a read or write, or when less than 95% of the pins take their activity from the SAIF. On the
placed database of the previous flow run, with placement parasitics and so all figures estimates,
it gave:

================ ========= ========== ====================================
Run              Power     Of full    SRAM ports selected
================ ========= ========== ====================================
``workload``     16.95 mW  100%
``partial``      9.26 mW   54.6%      calibration 12.1 to 12.2%, count
                                      buffers 3.9 to 4.3%, TDI 2.2%, never
                                      without access
``idle``         0.93 mW   5.5%       none
================ ========= ========== ====================================

That run failed on the partial ratio and on the annotation, since only 28.7% of the pins took
their activity from the SAIF, and OpenSTA propagated default activity to the rest. The partial
figure is therefore not yet a measurement of the design. Verilator leaves names that begin with
an underscore out of its dump, and most of the netlist's nets are named so, which is why the build
now passes ``--trace-underscore``. With it, the idle window of the current ``3_place.odb`` gave
activity to 96.1% of the pins (126,109 of 131,259) and 0.91 mW of standard-cell power, from a
hand-run dump and ``scripts/power_ratio.tcl``. The rest are mostly the names with a slash. On the
current ``3_place.odb`` all three runs end in ``BENCH FAIL`` (the workload's
packet 0 word 6 reads 0000 where the model expects 0001), because the netlist comes from newer RTL
than this branch's testbench and vectors. The SRAM select counts come from the simulation itself
and do not depend on the annotation.

Current density
---------------

``scripts/current_density.sh`` reads the grid analysis current files of a sign-off run
(``build/signoff/cordoba_chip/ir/VDD.current.csv`` and ``VSS.current.csv`` by default, in
amperes, one row per segment or via) and judges the supply current density at 1.25 times the
analysed current against ``DCCURRENTDENSITY`` of the technology LEF, which is 1 mA/um on Metal1,
2 mA/um on Metal2 to Metal5, 15 and 16 mA/um on TopMetal1 and TopMetal2, and 0.4, 1.4 and 10 mA
per cut on Via1 to Via4, TopVia1 and TopVia2. ``scripts/current_density_shapes.tcl`` writes the
supply wires, via arrays with their cut counts, and the supply pins of macros, pads and bond pads
from the database, and ``scripts/current_density.py`` gives each wire row the width of the shape
that holds it across its direction. Via rows are summed over their array and divided by its cuts,
since the analysis may give an array one resistor or one for each cut. Rows whose nodes lie just
off a shape (links into a via landing or a cell's supply pin) take the narrower side of the shape
nearest to them, within 1.5 um, and nodes of a via row may lie up to 5 um from their array. The
check prints the worst five with net, layer and location, and fails at 70% of the limit or above,
and on a missing or empty file, an unknown header, or a row that cannot be parsed or placed on a
shape.

The sign-off current files exist only after a sign-off run on the routed chip. The parser was
tried on files of the same columns from ``analyze_power_grid -enable_em -em_outfile`` on the
current ``3_place.odb``, with vectorless activity, the real pads as sources and placement
parasitics (190 mW in total, pads included), given through ``CURRENT_FILE_PATTERN``. That gave
260% of the limit on a Metal1 followpin of VDD at (2054.4, 631.3) um and 206% on VSS, with all
five worst on 0.44 um Metal1 rails. The figure says nothing about full load yet, because
vectorless activity is not the workload. The check was seen to fail on an empty current file, a
missing one, and a row with a unit after the current.

Running the checks
------------------

==================================================== =================================================
Command                                              Inputs
==================================================== =================================================
``scripts/scan_shift.sh``                            ``SCAN_DB``, ``SCAN_CHAINS``
``scripts/power_ratio.sh``                           ``POWER_DB``, ``POWER_SDC``, ``POWER_SPEF``
``scripts/current_density.sh``                       ``CURRENT_DB``, ``CURRENT_DIR``, ``CURRENT_NETS``
==================================================== =================================================

Each input defaults to the final stage (``6_final.odb``, ``6_final.sdc``, ``6_final.spef``) under
the flow's results folder, and each script writes only under ``build/checks/``.
