Cordoba-TDI design review
=========================

The architecture was reviewed before any design work, against the requirements alone. Three reviews ran side by side, and each hunted one kind of fault
across the whole chip: the budgets (rows B), limits, errors and mode changes (rows L), and
ordinary operation (rows O). The first review of ordinary operation stopped early with the latency
fault of B1 as its one readable finding, and a second one ran on the corrected architecture.
Rows S1 to S10 were found while the specification was written, by working cases through the
interface and the planned split into units, and row S11 in the placement run. Rows R1 to R5 come
from a second reading of the plan against the requirements.

Each row gives the failing case, the fix now in the design or the reason for none, and the bench
run (``test=NAME``) or flow run that must show it. All twelve runs of the RTL testbench pass:
workload, idle, partial, config, coinc, counters, boundary, trigger, resets, bist, errors, and
resets again with ``reset_step_ns`` 4.35, ``lane_phase_ns`` 13.3 and ``lane_skew_ns`` 4.0. The
flow has run through placement. Netlist, routed and sign-off runs have not been run yet.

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
     - Open. Either the window is built with four entries beyond ``WINDOW_DEPTH``, or the
       COINC_TIME limit becomes 4 x (``WINDOW_DEPTH`` - 4). Until then WINDOW_FULL counts each
       such eviction, and the *Cordoba-TDI specification* states the effect.
     - ``test=coinc`` and ``test=errors`` at full load with COINC_TIME at its limit, WINDOW_FULL
       read back
     - Passes in the RTL bench.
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
       start the event path after the FIFO is cleared, and every functional MEN stays low for one
       cycle before BIST_EN rises.
     - ``test=bist``: BIST_START during the sweep after reset and during traffic
     - Passes in the RTL bench.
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
