Cordoba-TDI design review
=========================

The architecture was reviewed before any design work, against the requirements alone. Three reviews ran side by side, and each hunted one kind of fault
across the whole chip: the budgets (rows B), limits, errors and mode changes (rows L), and
ordinary operation (rows O). The first review of ordinary operation stopped early with the latency
fault of B1 as its one readable finding, and a second one ran on the corrected architecture.
Rows S1 to S10 were found while the specification was written, by working cases through the
interface and the planned split into units, and row S11 in the placement run. Rows R1 to R5 come
from a second reading of the plan against the requirements. Rows C1 to C17 come from a review of
the clocking and clock-gating sections after the gating change for partial-load power, by a
reviewer given only the requirements and those sections. Rows D1 to D8 come from a review of the
same sections and the new section Clock distribution, on the same terms, once the flow's tree had
changed (300 um stages, ``sg13g2_buf_8`` buffers, the fanout split and the buffer at the end of
each delay string). Rows W1 to W11 come from a review of the window change of release 1.3 (five
entries beyond ``WINDOW_DEPTH``, and ``fifo_pending`` no longer masked by the FIFO's clear), on
the same terms: the reviewer had the requirements and the changed sections of the specification
and interface, worked the cases of row S2, the resets, COINC_TIME writes and the same-cycle hazard
through them, and checked the worst cases on a cycle model of the documents' rules, not on the RTL.

Each row gives the failing case, the fix now in the design or the reason for none, and the bench
run (``test=NAME``) or flow run that must show it. All twelve runs of the RTL testbench pass:
workload, idle, partial, config, coinc, counters, boundary, trigger, resets, bist, errors, and
resets again with ``reset_step_ns`` 4.35, ``lane_phase_ns`` 13.3 and ``lane_skew_ns`` 4.0. When the
rows were written the flow had run through placement. The rows whose result names a netlist,
routed or sign-off run were closed later, in the runs that ``runs/runs.rst`` lists.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - B1
     - With the pass running rows 7 to 0 and the drain using only row 0's free read slots,
       column 0's sums left the TDI macros 7 cycles after row 7's add. Trigger to first count
       word came to 32 or 33 cycles against the specification's limit of 28.
     - high
     - Column 0's row 7 sums go from the adder into a 64-bit holding register, and the drain
       serves columns 1 to 63. The budget of the RTL comes to 23 cycles in the worst phase.
     - ``test=trigger`` at each output clock phase and ``test=workload``
       (``FIGURE trigger_latency_cycles``), on RTL and on the final netlist
     - Passes in the RTL bench, 23 cycles in the worst phase. Netlist not yet run.
   * - B2
     - A launch in the middle of the output half period leaves 17.39 - 7.0 - 8.695 - 1.044 =
       0.65 ns for the difference between data and clock paths. The 5% derates on the two pad
       delays of about 4 ns into 10 pF, the launch flop and the output mux use it all, for -0.4 to
       -0.7 ns.
     - high
     - Data is launched half a core cycle (4.35 ns) after each forwarded edge by a divided clock
       taken from the core clock's falling edge, which leaves about 5.0 ns at setup and 4.3 ns at
       hold.
     - Placement run, output lane one corner at a time, then signoff timing func slow and fast
       on the routed chip
     - In the placement run the output lane has +2.87 ns of setup slack at the slow corner and
       +3.76 ns of hold slack at the fast corner, one corner loaded, propagated clocks (estimate
       before the clock tree). The routed chip is not timed yet.
   * - B3
     - A 40 um channel between two facing macro pin edges is all halo and holds no rows for the
       read-modify-write logic, the read registers and the BIST collars.
     - medium
     - Macros stay unrotated, the two macros of each count buffer sit against the north and south
       core edges with 460 um between their pin edges, and facing pin edges are at least 120 um
       apart.
     - Floorplan check (keep-outs, channel widths) and global route of the placement run
     - The floorplan check passes, and global route has 0 overflow.
   * - B4
     - Rotated count macros would turn their Metal4 supply bars parallel to the Metal5 straps,
       which then cannot reach them.
     - medium
     - Macros are placed R0 or MX only, and the horizontal Metal5 straps then cross the bars.
     - Floorplan check (orientation) of the placement run, then signoff ``macros`` and ``grid``
     - The floorplan check passes. Sign-off checks not yet run.
   * - B5
     - The locked limit of 64,000 cells lets synthesis reach 96,000 before the size check fails,
       three times the planned size.
     - medium
     - None. The limit is a ceiling at twice the estimate, since synthesis settings alone move the
       count by half. The planned size of about 32,000 is reached by choosing ``WINDOW_DEPTH`` at
       the first synthesis and is tracked in the README's table of targets.
     - Cell count of the first synthesis at the chosen depth, in the run table
     - Not yet run.
   * - L1
     - The latency fault of B1, found on its own: the drain's first free read slot comes 7 cycles
       after row 7's add, for 29 to 32 cycles.
     - high
     - As B1.
     - As B1.
     - Passes in the RTL bench. Netlist not yet run.
   * - L2
     - A hit read one cycle before the swap is written two cycles later. The pass's first read of
       the same pixel (0,7) meets that write on the other port, the macro has no conflict
       handling, and the hit is lost and then cleared.
     - medium
     - ``bin_counter`` forwards the pending writes into the closed buffer to the pass's reads, so
       the first read may come right after the swap. A hit is counted in the buffer that is open
       when it reaches the counter. Counter forwarding compares the buffer as well as the address.
     - ``test=boundary``: hits on pixels (0,7) and (0,6) in the last cycles before a trigger at
       each output clock phase, conservation against the model
     - Passes in the RTL bench.
   * - L3
     - A BIST start during a pass raised BIST_EN while the line processor still had MEN high,
       which the macro datasheet forbids. The drain then read March data, and the output framed
       it with a good CRC.
     - medium
     - BIST starts only while no pass, drain or packet is active, keeps MEN low one cycle on each
       side of a BIST_EN change, ignores and counts triggers, and leaves the event path stopped
       until calibration is reloaded and a DATAPATH_CLEAR has run.
     - ``test=bist``: BIST requested during a pass, trigger during BIST
     - Passes in the RTL bench.
   * - L4
     - No reset cleared the count buffers or TDI slots. After power-up the first nine packets
       carried unknown counts under a valid CRC, and a clear in mid-pass left stale counts and
       partial sums credited to the wrong lines.
     - medium
     - A zero sweep of the six buffer and TDI macros after ``rst_n``, DATAPATH_CLEAR and BIST, with
       events dropped and triggers ignored and counted meanwhile, and an incomplete flag on any
       line that has not crossed all eight rows since the sweep.
     - ``test=resets`` from a random memory start and with a clear in mid-pass, checked against
       the model, at both settings, then gate-level simulation from random memory
     - Passes in the RTL bench. Gate-level simulation not yet run.
   * - L5
     - In shift mode the output launch flops still ran on a divided clock. They captured on one
       shift edge in four and broke any chain through them.
     - medium
     - In test mode a clock mux puts the launch flops on ``core_clk``, and the limits hold every
       clock in shift mode to 40 ns.
     - Scan shift simulation through every chain on the final netlist, signoff timing shift
     - Not yet run. The chains are not stitched yet.
   * - O1
     - With a coincidence time of 15 ns, hit A at (31,3) and hit B at (32,3) 5 ns later but one
       lane cycle on reach the core 2 or 3 cycles apart. Two idle core cycles moved the reference
       17.4 ns. A expired before B was compared, and the effective coincidence time depended on
       load and clock phase.
     - high
     - The reference lags the lane time by one lane cycle plus the FIFO's write-to-read latency
       and travels down the pipeline with the events.
     - ``test=coinc``: neighbor pairs just inside and just outside the coincidence time, sparse
       and at full load, at several lane-to-core phases
     - Passes in the RTL bench.
   * - O2
     - The neighbor test accepted the same pixel. Two photons on one pixel within the
       coincidence time became one hit of twice the energy, about 3% of events at full load with
       160 ns.
     - medium
     - A neighbor is another pixel, and a second hit on the same pixel takes its own entry.
     - ``test=coinc``: repeated hits on one pixel within the coincidence time
     - Passes in the RTL bench.
   * - O3
     - Hits of one charge cloud on the same lane are stamped at least one lane cycle apart. A
       coincidence time under 20 ns did not merge them while the same split across the lanes was
       merged.
     - medium
     - Event times are arrival times, the coincidence time starts at 25 ns, and the *Cordoba-TDI
       interface* states what a delayed word does to coincidence.
     - ``test=coinc``: same-lane and cross-lane pairs at 25 ns
     - Passes in the RTL bench.
   * - O4
     - Forwarding compared only buffer and address. A bin 1 hit followed by a bin 3 hit on the same
       pixel took the bins 0 and 1 word as its base and wrote it into the bins 2 and 3 macro.
     - medium
     - Forwarding compares the macro (bin pair) too.
     - ``test=counters``: back-to-back hits on one pixel in every pair of bins and around a swap
     - Passes in the RTL bench.
   * - S1
     - The unit split gave bits 19:10 and the valid bit to the rising-edge capture flops. The
       pins hold each half from 4.0 ns after its edge until the next edge, and a rising-edge flop
       samples the half that follows the falling edge. For an event word it reads the
       configuration bit (0) as valid and drops the event, and a configuration word is taken with
       its halves swapped.
     - high
     - Falling-edge flops take bits 19:10 and the valid bit, rising-edge flops take bits 9:0 and
       the configuration bit, and the word is complete at the rising edge that ends its lane
       cycle, as ``lane_rx`` now does. The *Cordoba-TDI interface* now names the capture edge of
       each half.
     - Every bench run with lane traffic, ``test=config`` and ``test=workload`` first, and
       ``test=resets`` with ``lane_phase_ns`` 13.3 and ``lane_skew_ns`` 4.0 (timing cannot show
       it, since either assignment meets the same constraints)
     - Passes in the RTL bench.
   * - S2
     - ``WINDOW_DEPTH`` 16, COINC_TIME 64 (160 ns), both lanes sending non-neighboring hits in
       every lane cycle. When lane cycle k reaches the FIFO head, R is 8k and the window still
       holds the 16 hits of lane cycles k-8 to k-1. Hit B (lane 0, column 0, lane cycle k, fine 0)
       matches nothing and forces out the oldest entry A (lane 0, column 31, row 3, lane cycle k-8,
       fine 0). A's neighbor C (lane 1, column 32, row 3, lane cycle k, fine 0) follows B, 160 ns
       after A and so within the coincidence time, but A is gone and C is binned alone. With an
       empty FIFO, R lags further, and the window needs up to four entries beyond its depth.
     - medium
     - Fixed in release 1.3's RTL (``eco/window_entries.patch``): the window holds
       ``WINDOW_DEPTH`` + 5 entries, the count that the reference's lag needs at the longest
       coincidence time (section Window depth and coincidence time; the first count of four
       left out the arriving hit and the expiry bits' cycle). The COINC_TIME limit stays
       4 x ``WINDOW_DEPTH``. Release 1.2 keeps 8 entries, and WINDOW_FULL counts each eviction.
     - The S2 case of ``test=coinc`` in the patched bench: 90 pairs with the lane FIFO empty and
       60 with it backlogged, each an entry whose neighbor arrives 80 ns later on a full window;
       ``FIGURE unmerged_neighbors`` and WINDOW_FULL read back
     - Passes on the patched RTL (unmerged neighbors 0, WINDOW_FULL 0, ``make eco-bench``) and
       fails on 1.2's (149 pairs unmerged, ``make eco-bench-unfixed``). Closed in release 1.3:
       its release run (run 33, ``runs/release_1_3.rst``) signs off the ECO's database with the
       goal ``bench_unmerged_neighbors`` at 0.
   * - S3
     - At 20 kHz the 65,536th trigger after the sweep, 3.3 s into a scan, brings a 16-bit L back
       to 0. An incomplete flag computed as L < 7 then marks the next seven complete lines as
       incomplete, and a saturating L would stop the slots from advancing.
     - medium
     - L wraps modulo 65,536, the slots use L mod 8, and the incomplete flag comes from a count of
       passes since the sweep that stops at 7.
     - None yet. The top-level bench cannot reach 65,536 triggers within its time limit. A
       unit bench of ``line_proc`` has to show the wrap.
     - Not yet run.
   * - S4
     - The host sends BIST_START as its first packet after ``rst_n``. It is decoded while the zero
       sweep still writes both ports of the six buffer and TDI macros. BIST_EN then rises with MEN
       high and the March test can fail a good macro. A hit that left the window just before
       BIST_START can likewise reach the counter's write port in the guard cycle.
     - medium
     - BIST_START is also refused and counted in CFG_ERRORS during a sweep or a BIST. At the
       start the merge, the window and the binner are cleared, and every functional MEN stays low
       for one cycle before BIST_EN rises.
     - ``test=bist``: BIST_START during the sweep after reset and during traffic;
       ``bist_clear``: hits in the window at BIST_START, and a trigger taken with the command
     - Passes in the RTL bench (``test=bist,then=bist_clear``).
   * - S5
     - The host sends BIST_START and reloads calibration straight away. The 1,024 writes take
       about 41 us and fall inside the BIST run of about 45 us, where the functional port is
       ignored. The memories keep the March end pattern, and the clear starts the event path
       with wrong gains.
     - medium
     - A calibration read or write that arrives during BIST is refused and counted in CFG_ERRORS,
       and accesses already in flight when BIST starts complete after it. The host waits for
       BIST_RESULT bit 8 before reloading, as the *Cordoba-TDI integration notes* say.
     - ``test=bist``: calibration write during BIST, CFG_ERRORS and calibration read back
     - Passes in the RTL bench.
   * - S6
     - A DATAPATH_CLEAR decoded 100 cycles after a trigger's acceptance sweeps the TDI slot that
       the drain is still reading. The line packet then carries zero counts for most columns
       under a valid CRC, or stops short of 258 words.
     - medium
     - A DATAPATH_CLEAR that arrives while a pass, drain or line packet is active is held until
       none is, and then acts. The line packet completes with its CRC word, and its counts are
       those of the line.
     - ``test=resets``: clear in mid-pass, the complete packet and the next line checked against
       the model
     - Passes in the RTL bench.
   * - S7
     - CLEAR_STATUS takes effect in the same cycle as a LOST_EVENTS increment. The *Cordoba-TDI
       interface* gave no outcome, and the model and the RTL could differ by one.
     - low
     - The clear wins, and the increment of that cycle is lost.
     - ``test=errors``: CLEAR_STATUS under traffic (the exact cycle is not targeted)
     - Passes in the RTL bench.
   * - S8
     - EVENTS is 0x0001FFFF. The host reads EVENTS_LO (0xFFFF), two more events are accepted,
       and EVENTS_HI then reads 0x0002. The host computes 0x0002FFFF.
     - low
     - None in the chip. The host reads EVENTS_HI, EVENTS_LO and EVENTS_HI again and repeats when
       the two HI values differ, as the *Cordoba-TDI integration notes* say.
     - ``test=counters`` reads the pair after traffic
     - Passes in the RTL bench.
   * - S9
     - A readback header carries only address bits 9:0. Reads of DEVICE (0x000) and of CAL0
       pixel 0 offset (0x800) return the same header.
     - low
     - None. Readbacks leave in the order of their requests, and the host matches them by order,
       as the *Cordoba-TDI integration notes* say.
     - ``test=config``: reads of 0x000 and 0x800 in one sequence
     - Passes in the RTL bench.
   * - S10
     - A DATAPATH_CLEAR is held until a line packet ends. A trigger that the line processor
       accepts in the cycle in which the packet ends, one cycle before the clear acts, starts a
       pass that the clear then wipes, and it is counted neither as a line nor in
       IGNORED_TRIGGERS.
     - low
     - Fixed. While a clear is decoded, held or acting, no trigger is accepted, and such a
       trigger is counted in IGNORED_TRIGGERS.
     - ``test=trigger``: 13 rounds with a trigger from 6 cycles before to 6 after the packet
       end, and the trigger balance (edges = lines + IGNORED_TRIGGERS) in every run
     - Failed at -3 cycles before the fix; passes in the RTL bench.
   * - S11
     - The bin_counter logic is placed in the centre of the die, away from its count-buffer
       macros at the two ends, so the 1.3 mm paths to the buffers rest on repair buffers.
     - medium
     - Closed, not taken. A placement trial binds each count macro's own counter registers and
       collar to a band in front of its pin edge (``flow/placement_regions.tcl``, off by
       default).
     - Placement run 9 (placed.png in the run records), core setup +0.09 ns; the region trial
       (``placement_regions.rst``), at placement and, with the flow of commit ``cbc65f9``, to
       global route.
     - The trial moves the count buffers' logic beside their macros at placement (worst count
       macro output load 62 to 27 fF, estimates) for 18% more global-route wire. Taken to
       global route, it left the line processor 0.708 ns short after repair (run 24's default
       placement: -0.003 ns), and the repair's buffers overflowed the incremental global route
       (GRT-0116). Not in the flow; the macro output loads pass sign-off in run 24 without it.
   * - R1
     - The window's time reference lags the lane count by a fixed offset that ignores the FIFO,
       calibration, gain multiply and merge. At COINC_TIME 10, hits 20 ns apart on neighbors of
       one lane would leave the window before the second reaches it and be counted apart.
     - high
     - Already handled. The reference is sampled with each pop and delayed by the same six
       cycles as the events, so it reaches the compare with the event it belongs to and never
       passes an event still in flight (the *Cordoba-TDI specification*, section Event merge).
     - ``test=coinc``: pairs 20 ns and 80 ns apart beside pairs one unit further, on one lane
       and across lanes, at several lane phases
     - Passes in the RTL bench. A reference one lane cycle early fails it.
   * - R2
     - A LANE_RESET restarts the lane time while the window keeps its entries. An entry stamped
       near 0x5000 then looks newer than the reference, stays about 51 us, and merges with a
       hit after the reset or is counted a line late.
     - high
     - Fixed. A lane reset flushes every entry into the open buffer, one a cycle, before the
       core side of the FIFO is released.
     - ``test=resets`` (both runs): a hit stamped about 0x5000 at the reset and its neighbor
       after it
     - Failed before the fix; passes in the RTL bench.
   * - R3
     - The latency budget lets the pass read column 0 one cycle after the swap, before the last
       write of a hit in flight has reached the macro.
     - high
     - Already handled. The pass reads through the same forwarding registers as the hits, so a
       write still in flight at the swap is forwarded into the first closed-buffer read at every
       output phase (the *Cordoba-TDI specification*, section Binning and counting).
     - ``test=boundary``: a hit on one pixel in every lane cycle around 24 triggers, six at each
       output phase
     - Passes in the RTL bench. Dropping the second forwarded write fails it.
   * - R4
     - The dead-time product uses the count of one line as a rate. The arithmetic also divided
       by 2^32, so no realistic dead time could be set in 16 bits.
     - high
     - Fixed. x = (m x DEAD_TIME) >> 4, and DEAD_TIME = round(2^20 x tau / T_line), rewritten by
       the host when the line period changes (4194 at 20 kHz and 2097 at 10 kHz for 200 ns).
     - ``model/test_model.py``: equal corrected rates at 20 and 10 kHz, near the paralyzable
       559,000 counts/s
     - Failed before the fix; passes. The RTL follows the model in every bench run.
   * - R5
     - After ``rst_n`` the event path opened before calibration was loaded, so lines were binned
       with unknown gains and reported complete with a valid CRC.
     - high
     - Fixed. The path is stopped from ``rst_n`` until the host has loaded calibration and
       issued DATAPATH_CLEAR, as after BIST.
     - ``test=resets`` (both runs): events after reset and before the clear are lost and counted
     - Failed before the fix; passes in the RTL bench.
   * - C1
     - An isolated hit at 25% load with the binner's gate closed. The window decides in cycle
       h - 1 that the entry leaves, and ``hit_valid`` is high in cycle h. A binner term taken from
       ``hit_valid`` alone would leave the edge at the end of cycle h closed, so the hit would be
       lost while ``cfg_regs`` still counted it.
     - high
     - Already handled. The binner's term is ``hit_pending``, the leave decision in cycle h - 1,
       which opens the edge at the end of cycle h, and ``hit_valid`` opens the next one, at which
       ``bin_valid`` falls. The section Clock gating now gives the rule (a term in cycle c opens
       the edge that ends cycle c + 1) with this case as its example.
     - The gate assertions of ``cordoba_core`` in all twelve bench runs, isolated hits in
       ``test=partial`` and ``test=coinc``
     - No fault. All runs pass on the RTL of ``846db3f``.
   * - C2
     - The first event after idle. ``ev_valid`` is high in cycle v, the window's input register
       takes the event at the end of v and writes it into an entry at the end of v + 1. If "on its
       way" meant ``ev_valid``, the edge at the end of v would be closed.
     - high
     - Already handled. The window's terms are ``ev_pending`` (a ready or held event in the merge
       in cycle v - 1) and ``ev_valid`` (cycle v), which open exactly those two edges. No term
       follows the input register. Text corrected.
     - The gate assertion on ``ev_valid`` and on the event in the input register in all twelve
       runs, sparse events in ``test=partial`` and ``test=coinc``
     - No fault.
   * - C3
     - Lane 0 event A is popped, the next lane 0 event B reaches the FIFO head four cycles later
       and is popped in the cycle after. If ``calib`` took its request at the pop's edge, that
       edge would be closed and B would take A's gain and offset.
     - high
     - Already handled. The request is the cycle after the pop. ``cal0_head_event`` (B at the
       head, which includes its pop cycle) opens the edge that ends the request cycle, at which
       the macro is read through its own gate (enabled by MEN) and the unit's registers load.
       ``cal0_req_valid`` and ``cal0_request_previous`` open the two edges after it. Text
       corrected.
     - The gate assertion on both lanes' requests in all twelve runs, calibrated energies exact in
       ``test=partial``, ``test=coinc`` and ``test=trigger``
     - No fault.
   * - C4
     - In the bist mode the two ``calib`` gates and the counter gate have no BIST term, so six of
       the eight macros would get no clock during the March test.
     - high
     - Already handled. No macro sits behind a unit's gate. Each takes ``core_clk`` through the
       gate in its wrapper, enabled by the collar's MEN while BIST_EN is high, and the collars run
       on the ``mbist`` gate, which ``bist_busy`` keeps open. Text added.
     - ``test=bist``: BIST_RESULT 0x0300 (done, all passed, no fail flag on any macro)
     - No fault.
   * - C5
     - The trigger is synchronized in cycle s, and ``line_proc`` makes the swap and the first
       closed-buffer read two cycles later. If the counter's line term were the pass itself, its
       gate would open two cycles late and miss the swap.
     - high
     - Already handled. The counter's line term is ``line_need``, the same signal as the
       ``line_proc`` and ``tdi_accum`` terms (the synchronizer output differs from the retiming
       register in cycle s), so all three gates open at the same edge. Text corrected.
     - The gate assertion on ``swap`` and ``closed_rd_valid`` in all twelve runs, ``test=boundary``
       (hits up to the swap at each output clock phase), ``test=trigger`` (latency 23 cycles)
     - No fault.
   * - C6
     - If ``test_mode`` entered the D input of the enable flops, these flops, which are in the scan
       chains, would open and close the gates with the chain's contents during shift. Gates from
       synthesis need the same force.
     - medium
     - Already handled. ``test_mode`` drives the SCE pin of each ``sg13g2_slgcp_1`` in
       ``clock_gate``, behind the enable flop, and the scan replacement joins the SCE pins of the
       gates from synthesis (tied low by synthesis) to ``test_mode``. Text added.
     - ``make scan-shift`` on run 25's final netlist: 8 of 8 chains shift with their listed length
     - No fault.
   * - C7
     - The time reference's stages now load only when their input differs. Without a reset, a
       stage holding X would never load in a four-state run. If the first stage sampled the lane
       domain's time, its enable would compare an asynchronous value.
     - medium
     - Already handled. ``reference_cycle`` resets asynchronously to zero with ``core_rst_n``.
       Stage 0 samples the FIFO head, which is read only after the write pointer has crossed and
       only while ``fifo_empty`` is low, or ``lane_time_sync``, a core-clock register behind the
       Gray synchronizers. Text added.
     - ``test=resets`` (both runs, ``rst_n`` of 5 to 10 core cycles in traffic) and the comparison
       of row C8
     - No fault.
   * - C8
     - The reference stops with the merge and window empty, so R depends on the gating history.
       With ``ev_valid`` taken out, the reviewer expects two blocked reference edges after each
       isolated pop, R up to two cycles behind a free-running shift, and an entry that expires
       one 20 ns step late at a short COINC_TIME.
     - medium
     - No fault of the change. ``ev_valid`` left only the merge's gate. The reference's gate
       keeps ``merge_busy``, which includes ``ev_valid``, and its terms did not change. A stage that
       loads on a difference holds after each edge what a plain shift would hold, so R is the same
       as before in every cycle. R lags a free-running shift only while no entry or event is in
       the window, because the gate passes the edge that ends the pop cycle p and every edge after
       it, and the first event is tested in cycle p + 6 against the sample of cycle p. Text
       corrected.
     - A comparison of our own, not kept in the repository, of all twelve bench runs on the RTL of
       ``b2716b4`` and of ``846db3f`` (891,445 core cycles). ``ref_time`` is equal in every cycle,
       and so are the hits and the window's entries. With the reference gate tied open, ``ref_time``
       differs only in cycles with no entry, no event in the input register and no hit in the
       window, and every hit and valid entry's expiry bit is the same.
     - No fault.
   * - C9
     - An expiry bit set in cycle c opens the window at the end of c + 1. The reviewer expects the
       entry to leave a cycle earlier when another term happens to open that edge, so its lifetime
       would vary by one cycle with unrelated traffic.
     - medium
     - Already handled. ``expiry_ahead`` is the expiry test of cycle c, computed from R and the
       entries, not from the bits. The bit is set at the end of c and the entry leaves at the end
       of c + 1, whatever else opens the clock. Text corrected.
     - The gate assertion on ``hit_pending`` in all twelve runs, ``test=coinc`` (pairs just inside
       and outside the coincidence time at many lane phases), ``test=boundary``
     - No fault.
   * - C10
     - A readback that waits at idle for its slot on the output lane would keep all eight
       event-path gates open through the "command waiting" term, against the idle budget, with
       SRAMs possibly selected.
     - medium
     - Already handled. A ready readback shows on ``readback_valid``, which opens only the
       ``cfg_regs`` gate. The event-path term covers commands in progress: a calibration access
       until acknowledged, a read until its value is at the queue head, the 8-cycle lane reset
       request, BIST_START and a DATAPATH_CLEAR held until the line packet ends. No macro's MEN
       follows a unit's gate. Text corrected.
     - ``test=idle``: the merge, calibration, window, binner, reference and expiry gates are
       enabled in 0.3% to 0.7% of its cycles, and the counter's in 8.4% through its line term,
       which configuration words open (registered enables counted in the comparison of row C8).
       ``make power-ratio`` on run 25: idle 14.2%, no SRAM selected in idle
     - No fault. The enables of the idle run are the same before and after the change. At the
       clock-tree stage the changed RTL reads 16.0% idle (estimate, run record *Power by clock
       gate, run 25*), because full load fell more than idle power did.
   * - C11
     - The partial-load case is not worked, and the rule that selects an SRAM is missing. A
       ``calib`` gate is open about five cycles per event while the macro is read once, so its
       chip select must follow the access, not the gate.
     - medium
     - The rule was already in the RTL and is now stated. Each macro's clock gate and MEN follow
       its access (a request or configuration access in ``calib``, a hit, read or sweep in
       ``bin_counter``), not the unit's gate. Over the whole ``test=partial`` run on the RTL of
       ``846db3f`` the registered enables are high in 68% (merge), 35% (each ``calib``), 56%
       (window), 91% (expiry), 94% (reference), 28% (binner), 48% (counter), 74% (``cfg_regs``)
       and 11% (line and TDI) of the cycles, close to the reviewer's estimates.
     - ``make power-ratio`` on run 25 (its select counts show no select without an access, in idle
       or in partial load), run record *Power by clock gate, run 25*
     - Open. Partial load is the listed miss of the power ratio, 48.6% on run 25 against 45%. The
       gating change reads 45.5% at the clock-tree stage (estimate) and has not been routed.
   * - C12
     - The enable flops are clocked about 1 ns ahead of the leaf flops. A chain step from one of
       them to a leaf flop would miss hold by about 1 ns at the fast corner in shift.
     - low
     - Already handled by hold repair. The enable flops are in the core clock's scan group, so no
       lockup latch follows them, and shift hold at the fast corner is timed and repaired on every
       step like any other path. Text added to Modes.
     - Sign-off timing of run 25, shift mode, fast corner
     - No fault. Worst shift hold +0.048 ns on run 25 (removal +0.033 ns at the reset
       synchronizer).
   * - C13
     - If the FIFO's read pointer is on the ungated clock and the pop ignores the merge's
       registered enable, a pop at a closed merge edge loses the word. A retiming register behind
       the line gate would make the trigger latency vary.
     - low
     - Already handled. The FIFO's core side, its synchronizers and the trigger's retiming
       register are on the ungated core clock. A pop needs a head, and the head or
       ``fifo_pending`` in the cycle before opens the merge's clock for the pop's edge. The one
       cycle without such a term is the first after the FIFO's core side leaves a reset, which
       masks both terms. At ``WINDOW_DEPTH`` 8 no entry is shown in that cycle, because the lane
       side's first write after its own release reaches the core later. Text added. A term for
       that cycle (``fifo_pending`` not masked by the reset) would remove the dependence on the
       window's flush if the depth is raised.
     - The gate assertion (a FIFO head with the merge's enable low fails the run) in all twelve
       runs, ``rst_n`` and LANE_RESET in traffic in ``test=resets``, ``test=trigger`` (23 cycles at
       every phase). A run of our own, not kept in the repository, of 800 LANE_RESETs with a full
       window at COINC_TIME 32 and both lanes busy through the reset, at ten lane phases and skews
     - No fault at ``WINDOW_DEPTH`` 8. In our run the first write after a lane reset reached the
       core side three cycles after its release at the closest, and no assertion failed.
   * - C14
     - "Loads only behind an event" must not cover the valid bits of the merge's calibration wait
       stages, or an event would stay valid.
     - low
     - Already handled. ``wait_valid`` loads at every merge edge (with its reset and the clear), and
       only the data fields load behind an event. Text corrected.
     - Every bench run with events, ``test=workload`` at 100 Mevents/s with no event lost
     - No fault.
   * - C15
     - A lane reset alone is not defined in the reviewed sections: FIFO, merge and window.
     - low
     - Text only. The section Resets defines it. The FIFO is reset, the merge drains, the window
       flushes every entry into the open buffer one a cycle, and the FIFO's core side is released
       after that. The request is a waiting command for the gates, and the flush opens the
       window's clock through ``expiry_ahead``, as the section Clock gating now says.
     - ``test=resets`` (both runs): LANE_RESET in traffic, and a hit in the window at the reset
     - No fault.
   * - C16
     - In func the lane capture clock passes its pad, ``u_lane_clk_mux`` and a tree, so hold needs
       a data delay above the clock latency, and no minimum input delay is given. In shift the
       DDR output mux has no select clock, so the flop at each ``out_data`` pin and ``out_clk`` are
       undefined.
     - low
     - Text only. The lane inputs have a minimum input delay of 0 on both edges, and capture hold
       is timed in func at the fast corner. The output lane has no clocked mux. Each pin is the
       exclusive OR of a rising-edge and a falling-edge launch flop, on ``core_clk`` through
       ``u_out_launch_mux`` in test mode. In shift each ``out_data`` pin carries its chain's end
       through a ``test_mode`` mux, and ``out_clk`` follows the divider flop. Stated now in
       Clocks and modes.
     - Sign-off timing of run 25 in func and shift at the slow and fast corners, ``make
       scan-shift`` (8 of 8 chains)
     - No fault. Worst hold on run 25 +0.048 ns in func and in shift.
   * - C17
     - Of the 159 ungated flops, 77 on the core clock and 41 on the lane clock add up to 118, so
       41 are unexplained.
     - low
     - Text only. The figure came from an older placement. In run 25's final database 4,027 of
       4,199 flops (95.9%) are gated. The other 172 are 91 on the ungated core clock, 63 on the
       lane clock and the 18 launch flops behind ``u_out_launch_mux``, which the count takes as
       ungated. The section Clock gating now lists them.
     - ``make gated-share`` on run 25 (target 90%), split by a query of our own on the same
       database
     - Corrected.
   * - D1
     - Clock distribution counts 567 lane-domain flops, while Clock gating counts 63 ungated lane
       flops and names no gate on ``lane_clk``: if the other 504 were ungated, the gated share
       would be 83.9% against 90%. The launch flops are 18 in one section and 20 in the other, and
       the 3,691 core_clk pins do not follow from the 4,199 flops. The figures come from two runs.
     - medium
     - Text only. Each of the lane FIFO's eight entries has a gate of its own on ``lane_clk``,
       now named in Clock gating. The clock report counts clock pins, not flops: in run 27
       core_clk reaches 3,675 flops, two lockup latches and 14 macro ports (3,691), ``lane_clk``
       566 flops and one latch, and ``out_launch`` 18 flops and two latches (a query of the clock
       pins by clock on run 27's final database). The gating figures now come from the release
       run.
     - ``make gated-share`` on the release database (target 90%)
     - Corrected. Run 28: 4,087 of 4,259 flops gated (96.0%).
   * - D2
     - Step 2 of Clock distribution hangs every gate that synthesis added on the pad's H-tree,
       beside the coarse gate clones, while the text on levels puts them below the clones. Built
       as step 2 says, a synthesis-gated bank inside a gated unit (the window entries) would take
       edges while its coarse gate is closed. The macro port gates are placed in neither tree.
     - medium
     - Text only. The builder lays a tree below every gate, so a gate that synthesis added inside
       a gated unit is a sink of its coarse gate clone's tree, and only the synthesis gates on the
       ungated core clock, the macro port gates, the coarse gate clones and the ungated registers
       hang on the pad's tree. Step 2 now says so. The clock report groups every register under
       its outermost gate, and the registers behind synthesis gates of gated units fall under
       their coarse gate.
     - ``6_final_clocks.rpt`` (insertion by outermost gate); the bench on the final netlist
       (gatesim, every run) and the gate assertions of ``cordoba_core`` on the RTL
     - No fault in the design. Text corrected.
   * - D3
     - 2.30 ns of core_clk skew is 26% of the period and is not shown to close on the single-cycle
       loops (the counter stages into the macro pins, the window entries into the expiry bits),
       nor at the enables of the synthesis gates, which come from the window's own loop. Hold
       repair is not stated, and the fanout split adds a level that nothing balances.
     - medium
     - No design change. Sign-off times every path on the propagated tree in every mode and
       corner, and the flow repairs hold after the tree and again on the routed database. In run
       27 the worst flip-flop setup was +0.067 ns (``u_bin_counter.read_word[2][1]`` to
       ``saturation``, slow corner), hold +0.051 ns (fast), and the worst enable of a synthesis
       gate +1.389 ns (from ``u_coinc_window.event_valid``). The fanout split runs before the
       balance, which measures the split tree (steps 3 and 4).
     - Sign-off slack of the release run; ``runs/gate_enables.rst`` (every gate's enable pin in
       each mode and corner)
     - No fault. Run 28: worst flip-flop setup +0.122 ns (slow), hold +0.050 ns (fast), worst
       synthesis gate enable +1.122 ns.
   * - D4
     - The choice of tree does not follow from the text's figures: no power figure is given for
       the chosen tree, and the trial's tree-stage figures are set against a routed run.
     - medium
     - Text only. Both are now compared at the tree stage on the placement of the same RTL with
       the same power check: the flow's tree (trial fo1) idle 14.3% and partial load 44.5% of
       18.57 mW, the designed distribution (cd21) 15.4% and 46.4% of 18.81 mW. The routed figures
       of the flow's tree come from the release run.
     - ``scripts/power_ratio.sh`` on both tree stages (``runs/clock_distribution.rst``) and on the
       release database
     - Corrected. The designed distribution stays a trial. Run 28 (routed): idle 14.1% and
       partial load 44.4% of 18.53 mW.
   * - D5
     - The status of the clock targets is incomplete: no slew figure, the skew target covers pins
       that the design keeps off the mean (lockup latches, the launch divider), and the trial's
       latest arrival of 3.13 ns misses 2.5 ns without saying so.
     - low
     - Text only. Slew is judged at the typical corner, as the target says, by sign-off's clock
       check. The skew target covers every core_clk register, latch and macro clock pin, and
       trial cd21 met it with the latches and the divider included (0.400 ns), so the definition
       stands. The trial's miss of the latest arrival is now stated.
     - Sign-off clocks of the release run; ``4_cts_clocks.rpt`` of cd21
     - Corrected. Run 28: 132.77 ps, 0 of 4,264 pins over; skew 2.32 ns, missed.
   * - D6
     - Where ``core_clk`` enters the two clock muxes is not given. The crossing hold false paths
       have no mode limit, so in capture the lane-to-core paths would not be hold-checked, and
       "only these four flops are reached from the pads" is wrong, since the lane receivers and
       the first ``line_trig`` synchronizer stage are reached too.
     - medium
     - Text only. Each mux's test input takes ``core_clk`` from the pad's net (Clock
       distribution). The crossing exceptions are in the functional constraints only, and the
       shift constraints define ``core_clk`` alone, so lane-to-core paths are timed for setup and
       hold in shift (Modes). The sentence is about the ``chip_id`` pads and now says so. The lane
       receivers and the ``line_trig`` synchronizer take the shift stage's delay cells
       (``flow/eco_shift.tcl``).
     - Sign-off slack in shift of the release run; ``make scan-shift`` (8 chains)
     - No fault. Text corrected. Run 28: shift hold +0.050 ns (fast), 8 of 8 chains shift.
   * - D7
     - The coarse gates' enable flops are placed three ways: beside the gate (Clock gating), about
       1 ns ahead of the leaves (Modes) and moved to the gated registers' mean by the delay strings
       (Clock distribution). One flop shared by band clones cannot sit beside each clone.
     - low
     - Text only. The enable flops are ungated flops, placed among their loads by the placer and
       moved with the other ungated flops by the delay strings. Modes no longer gives their clock
       as early. The enable net reaches the band clones through the repair's buffers, and its
       setup is reported at every clone.
     - ``runs/gate_enables.rst`` from the release run's sign-off reports
     - No fault. Run 28: the worst coarse enable +4.924 ns (``u_gate_counter``'s west band clone,
       slow corner; run 27: +5.007 ns).
   * - D8
     - Step 4 bounds only the launch divider's move. The flop that drives ``out_clk`` can move by
       a whole delay string and shift the forwarded clock against the output data.
     - low
     - Text only. The flop moves with the other ungated flops, as it has since run 23, and the
       output timing of section Output clocks and launch phase is signed off with the moved clock.
       Step 4 now says so.
     - Sign-off output setup and hold in func of the release run
     - No fault. Run 28: output setup +2.270 ns (slow, ``out_data[4]``), output hold +2.548 ns
       (slow, ``out_frame``).
   * - W1
     - The specification pairs events and R in two ways. Event merge and calibration has the first
       event of an entry popped in cycle p at the window input in p + 5 with R sampled in p - 1,
       while Clock gating speaks of the first event tested in p + 6 against the sample of p. Read
       with the expiry bits one cycle older again, the second event of a lane cycle would need a
       14th place.
     - high
     - Text corrected. An event and the expiry bits that it meets come from the R that reached
       the window's input in the same cycle as the event: the sample of p - 1 for the first event
       of an entry popped in p, the sample of p for the second. The second event therefore meets
       the head's own lane cycle and finds the oldest lane cycle expired. Window depth and
       coincidence time and Clock gating now both say so.
     - Probe run of ``coinc_window`` with 16 places and a monitor of the places that an unmatched
       event needs, on ``test=coinc`` and ``test=errors`` at 57 lane phases and three skews
     - No fault in the RTL. The probe needed at most 13 places in all 342 runs, never 14.
   * - W2
     - R is not monotonic: it switches between the head's lane cycle and the count less two, so an
       entry can be expired in one cycle and live again in the next, only one entry leaves a
       cycle, and at the limit every arrival finds all 13 places in use. One more cycle of lag
       than the documents allow would force an eviction.
     - medium
     - Text only. The bound of 13 is exact, not an estimate with margin: the count that R comes
       from is at least k once the entry of lane cycle k - 1 has been shown, however long the FIFO
       has been empty, and the gated reference stops only while the window is empty. WINDOW_FULL
       stays as the detector. Taking the larger of the old and new R would cut the need to 11 or
       12 places but moves the departure of hits in all traffic, so it is not taken in an ECO.
     - Row W1's probe runs; the S2 case with WINDOW_FULL read back
     - No fault. Margin zero by derivation and by the probe (13 of 13).
   * - W3
     - With ``fifo_empty`` held one cycle longer after the clear, the first pop after a LANE_RESET
       comes a core cycle later and meets the lane side's ninth write with 0.9 ns to spare, so a
       word can be dropped at full load.
     - high
     - Fix changed before the ECO. The FIFO shows its first entry as in 1.2, and ``fifo_pending``
       is no longer masked by the clear, so the merge's, reference's and configuration's gates are
       open for a pop in the first cycle after it (Clock gating). No cycle is added to the LANE_RESET
       budget.
     - ``test=resets`` at 29 lane phases and three skews on the patched RTL
     - Passes in the RTL bench (87 of 87 runs).
   * - W4
     - Raising COINC_TIME while entries are held: an entry marked expired under the old value
       matches an arriving neighbor under the new one in the cycle in which it leaves, and the
       arriving event is lost.
     - high
     - No fault. The match bits and the expiry bits of a cycle come from one compare, with one
       COINC_TIME and one R, a cycle before they are used. An entry old in that compare has
       R - t > COINC_TIME, and R never passes the arriving event, so its match bit is low. A pair
       of neighbors near a write of COINC_TIME merges under the older or the newer value, as the
       interface states.
     - ``test=config`` (COINC_TIME writes under traffic) and the bench's assertions
     - Passes in the RTL bench.
   * - W5
     - Expiry between events is not pinned down: if R loaded only with events, the last hits
       before a pause would stay until the next event and be counted in a later line.
     - medium
     - No change. Clock gating already states that the expiry bits load on the window's own
       expiry clock in every cycle while the window holds an entry, and that the reference's gate
       runs while the window is busy, so an entry leaves within a few cycles of R passing it.
     - ``test=idle`` and ``test=partial`` (hits before pauses, counted in their lines)
     - No fault. Passes in the RTL bench.
   * - W6
     - The requirements' "16 entries planned, 8 to 24 accepted, 10 ns per entry" no longer traces
       to the window's 13 entries and 80 ns limit.
     - medium
     - Text only. The requirements' depth is ``WINDOW_DEPTH``, which sets the limit and is what
       CONFIG_INFO reports. The five further entries hold the hits of the reference's lag.
     - Review of the text
     - Text corrected.
   * - W7
     - The flush's first marking could meet the last event from before the LANE_RESET in the same
       compare, the same-cycle hazard of row W4.
     - low
     - No fault. The flush is ``lane_in_reset`` while the merge is not busy, and the merge is busy
       while its last event sits at the window's input, so no event arrives in a flush compare.
     - ``test=resets`` and row W3's runs
     - Passes in the RTL bench.
   * - W8
     - "An entry lives about nine cycles at COINC_TIME 32" is wrong at full load, where it is 13 to
       16 cycles.
     - low
     - Text corrected: about nine cycles at light load, up to about 16 at full load.
     - Review of the text
     - Text corrected.
   * - W9
     - The gated-register counts and the window loop's timing are release 1.2's.
     - low
     - The counts are marked as release 1.2's. The ECO's record gives its own counts and the
       loop's setup at each corner.
     - ECO sign-off run
     - See ``runs/window_eco.rst``.
   * - W10
     - The interface does not say when the first entry after a reset is taken.
     - low
     - Text added to the interface (Register map): after a LANE_RESET no FIFO entry is
       taken before the core side is released, within 22 core cycles of the request.
     - ``test=resets``
     - Passes in the RTL bench.
   * - W11
     - "Two hits on the same lane arrive at least one lane cycle apart, which is why the coincidence
       time starts at 25 ns" overstates what 25 ns covers: hits in consecutive lane cycles are 1 to
       15 units apart.
     - low
     - Text only: 25 ns is the shortest time at which hits of consecutive lane cycles can merge,
       for fine times no more than two apart.
     - ``test=coinc`` (shortest coincidence time, same lane and across)
     - Passes in the RTL bench.
