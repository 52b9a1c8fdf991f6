Cordoba-TDI specification
=========================

Cordoba-TDI is the processor for one 64-column, 8-row segment of a CdTe X-ray line-scan sensor.
It takes photon events from the readout on two double data rate lanes, merges the charge that one
photon shares between neighboring pixels, counts the hits of each pixel in four energy bins,
corrects the counts for dead time, and integrates each object line over the eight rows as the
object moves across them (time delay integration). A finished line leaves as a packet on a double
data rate output lane. About twenty chips tile a one-meter scanner line.

The chip is one flat design in IHP SG13G2 with 64 pads, eight SRAM macros and about 32,000
standard cells. Its core clock runs at 115 MHz. What is seen at the pins, the register map and
the arithmetic are fixed in the *Cordoba-TDI interface*, which wins where the two documents
differ. This document explains how the chip meets that contract and derives its main sizes and
margins. The figures measured so far come from the RTL testbench, from unit synthesis and from
the placement run, and each names its source. The derived figures rest on the Liberty and LEF data
of the kit, and those that come from a typical-corner table are marked as estimates.

Data flow
---------

Events arrive on two lanes that share one forwarded 50 MHz lane clock. Each lane carries one 20-bit
word per lane cycle, half of it on each clock edge, and a control pin that marks the word as valid
and as an event or a configuration word. Lane 0 carries columns 0 to 31 and lane 1 columns 32 to 63.
The events of one lane therefore address only the 256 pixels of the calibration memory of that lane.
From the lane FIFO on, everything runs on the core clock and the clocks divided from it, and no
stage after the FIFO applies backpressure. Each stage takes one item per cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Function
   * - ``lane_rx`` (two)
     - lane
     - Captures the two halves of each word beside the pads, assembles the word and counts lane
       cycles.
   * - ``lane_fifo``
     - lane to core
     - Asynchronous FIFO of eight entries at ``WINDOW_DEPTH`` 8 and sixteen above it. An entry
       holds both lanes' words of one lane cycle and the lane cycle number.
   * - ``event_merge``
     - core
     - Pops the FIFO, routes configuration words, applies the drop rules, requests calibration,
       sends the events of an entry in fine-time order and carries the window's time reference.
   * - ``calib`` (two)
     - core
     - Reads gain and offset, computes the 12-bit calibrated energy and serves configuration
       access to its calibration memory.
   * - ``coinc_window``
     - core
     - Charge-sharing window of ``WINDOW_DEPTH`` + 5 entries with a single-cycle compare and
       update.
   * - ``binner``
     - core
     - Chooses the bin from four thresholds or discards the hit.
   * - ``bin_counter``
     - core
     - Counts in the open buffer by read-modify-write with forwarding, swaps the buffers, reads
       and clears the closed buffer for the pass, and runs the zero sweep of its macros.
   * - ``line_proc``
     - core
     - Accepts triggers, keeps the line number, runs the pass with the dead-time correction and
       scaling, and controls the zero sweep.
   * - ``tdi_accum``
     - core
     - Adds each row into its TDI slot, holds column 0 of the finished line and drains the
       other columns to the output.
   * - ``out_tx``, ``crc16``
     - core and divided clocks
     - Divides the output clock, builds line and readback packets with their CRC and launches
       the output lane.
   * - ``cfg_regs``
     - core
     - Decodes configuration packets and holds the registers, status counters, commands and
       the readback queue.
   * - ``mbist``
     - core
     - Runs a March test of all eight macros through their BIST ports.

Lanes and FIFO
~~~~~~~~~~~~~~

The readout drives bits 19:10 and the valid bit after the rising edge of ``lane_clk`` and bits
9:0 and the configuration bit after the falling edge, each valid from 4.0 ns after its edge until
the next edge. Each half is therefore captured at the edge that ends its window. The falling-edge
flops of ``lane_rx`` take bits 19:10 and the valid bit, the rising-edge flops take bits 9:0 and
the configuration bit, and the word is complete at the rising edge that ends its lane cycle. The
capture flops sit in rows right under their pads.

The lane side writes the FIFO only in lane cycles in which at least one lane has a valid word, so
the FIFO and the event path in the core stay quiet while the sensor is idle. Each entry carries the
13-bit lane cycle number, which counts from the release of the lane reset and wraps at 8192. The
write pointer, the read pointer and the lane cycle count cross between the clocks as Gray codes
through ``sync_2ff`` stages. A full FIFO drops the words of that lane cycle, and one toggle per lane
crosses to the core so that the dropped event words are counted in LOST_EVENTS.

Event merge and calibration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``event_merge`` pops one entry per cycle when it holds at most one event and one entry per two
cycles when it holds two. Configuration words from lane 0 go to ``cfg_regs``, and a configuration
word on lane 1 is counted in CFG_ERRORS. Each event word popped from the FIFO is counted once. A
word outside its lane's columns is counted in BAD_EVENTS, a word dropped because EVENT_EN is low,
a sweep or BIST is running or the path is stopped is counted in LOST_EVENTS, and any other event
word is accepted and counted in EVENTS_LO and EVENTS_HI.

Both calibration requests of an entry are issued in the same cycle, one to each lane's memory.
After the fixed calibration latency the events leave one per cycle in order of fine time, lane 0
first on a tie. A calibration memory is read only in event cycles. At full load each lane sends
one event per lane cycle, which is one read per 2.3 core cycles. A configuration access takes the
first cycle without an event read and waits no more than a few cycles.

``event_merge`` also produces the time reference R of the window. In every cycle it samples the
lane cycle of the FIFO head, or the synchronized lane cycle count minus two while the FIFO is
empty, with a fine time of zero, and delays the sample by ``CALIB_LATENCY`` + 3 = 6 cycles. An
entry popped in cycle p sends its first event to the window input in cycle p + 5 and its second
in p + 6. The window registers the event and R together, so its match and its expiry test in one
cycle use an event and an R that reached its input in the same cycle.

R at the window input in cycle c was sampled in cycle c - 6, and it never passes the time of an
event that has not yet reached the input. Entries popped in cycle c - 7 or earlier have both
their events through by c - 1. Any other event was, at the sample, in the head entry, behind it in
the FIFO, or not yet visible to the core. In the first two cases its lane cycle is at least the
sampled one. The tightest case is the second event of a two-event entry popped at the sample,
which reaches the input together with its own lane cycle as R. A two-event entry holds the pop for
a cycle, which only delays the entries behind it. In the third case R comes from the count. An
entry carries the count from before its write edge, one less than the count after it, and the
count and the write pointer cross in separate synchronizers that differ by at most a core cycle.
While the entry is not yet visible, the core sees a count at most one above its stamp, so R is at
least one lane cycle behind it. The lane-to-core phase only moves the cycle in which an entry
becomes visible, and none of these bounds. An entry therefore never expires while a partner
within the coincidence time is still on its way. This also keeps the window clear of its one
hazard, an entry that matches and expires in the same cycle, which would lose the arriving event.
If the lane side stamped words earlier than it writes them, the offset of two would have to grow
by the difference.

For example, at COINC_TIME 10 (25 ns) hit A at lane cycle k with fine time 0 and its neighbor B
on the same lane in lane cycle k + 1 are 8 units apart and merge. A expires only when R reaches
lane cycle k + 2. That R is sampled either with an entry after B at the FIFO head, so that B was
popped earlier and reached the window first, or from a count of k + 4, two lane cycles after B's
write, by which time B is visible and has been popped, since R comes from the count only while the
FIFO is empty.

Coincidence window
~~~~~~~~~~~~~~~~~~

The window holds ``WINDOW_DEPTH`` + 5 entries, 13 at the chosen depth of 8, each with a position,
a 12-bit energy and a 16-bit time. ``WINDOW_DEPTH`` (8 to 24 legal, chosen in section Size) sets
the longest coincidence time, 4 x ``WINDOW_DEPTH`` units of 2.5 ns, and it is the figure that
CONFIG_INFO reports. The five entries beyond it (``WINDOW_EXTRA`` in ``coinc_window``) hold the
hits that the lag of the time reference keeps live at that time, as section Window depth and
coincidence time derives. The window is the one single-cycle loop of the design. The incoming
event is registered and fanned out to all entries, which compare position and time in parallel,
the oldest match takes the merge, and the entry array is updated in the same cycle. Entries are
kept in arrival order, either as a compacting queue or as an age matrix that gives the same order.
The rules for matching, merging, expiry and forced eviction are those of the *Cordoba-TDI
interface*, section Coincidence window.

Traffic that keeps to the *Cordoba-TDI interface* never fills the 13 entries, so WINDOW_FULL
stays at zero. We keep the forced eviction anyway. When all entries are live and an event arrives
that matches none of them, the oldest entry goes to the binner as it stands and is counted in
WINDOW_FULL. Input outside the interface then loses one hit's merge instead of the arriving event,
and the count shows that it happened.

Event times are arrival times. Two hits of one charge cloud on the same lane arrive at least one
lane cycle apart, 1 to 15 units of 2.5 ns, so the shortest coincidence time, 25 ns, merges such
hits only when the later fine time is at most two above the earlier one. For example, a hit on
column 10 with fine time 2 and its neighbor on column 11 with fine time 4 reach lane 0 in
consecutive lane cycles and are stamped 25 ns apart. They merge at the shortest setting. If
the readout delays the second word by one more lane cycle, it is stamped 45 ns after the first
and merges only with a coincidence time of 45 ns or more.

Binning and counting
~~~~~~~~~~~~~~~~~~~~

``binner`` takes one cycle and gives each hit a bin and its 9-bit pixel address {column, row}. Each
count buffer is two macros at the same address, one for bins 0 and 1 and one for bins 2 and 3, with
the lower bin in bits 15:0. ``bin_counter`` reads the open buffer on port A and writes the
incremented count two cycles later on port B. The two events that follow can therefore hit the word
in flight, and both are forwarded. Forwarding compares the buffer, the macro (bin pair) and the
address, and an event thus cannot take its base from the other macro of the same pixel or, across a
swap, from the other buffer. The table shows three back-to-back hits on one pixel and bin.

===== =================================== ==============================
Cycle Port A                              Port B
===== =================================== ==============================
t     read for hit 1                      
t+1   read for hit 2, base from hit 1     
t+2   read for hit 3, base from hit 2     write of hit 1
t+3                                       write of hit 2
t+4                                       write of hit 3
===== =================================== ==============================

The read of hit 3 meets the write of hit 1 at the same address in cycle t+2. The macro has no
conflict handling between its ports, and the read data of that cycle is undefined. This is why the
second follower is forwarded as well.

An accepted trigger swaps the buffers. A hit is counted in the buffer that is open when it reaches
the counter, and in the swap cycle s that is already the new one. A hit that left the window up to
two cycles before the swap, and is still in the binner or on its way to the counter, thus lands in
the new buffer. Hits whose read-modify-write started before the swap finish in the old buffer. The
last of them reads in cycle s - 1 and writes in s + 1.

The pass reads the closed buffer through the same pipeline of each macro as the hits, with the
same forwarding of the two operations ahead of it. Its first read, of pixel (0,7), comes 1 to 4
cycles after the swap, by output clock phase. A read in s + 1 takes the hit of s - 1 from the
second forwarding register and finds older hits in the macro. A read in s + 2 or later finds
every hit in the macro, since the write of s + 1 has landed. The clear of a word is the read's own
write, two cycles after the read and so after the last hit's write, and it zeroes a count that the
pass has already taken. The closed buffer takes no hit until the next swap, which comes only after
the pass. No hit is therefore dropped or left for the buffer's next period, and each hit is
counted exactly once.

Line processing
~~~~~~~~~~~~~~~

The pass reads the closed buffer once, one pixel (all four bins) per cycle, in 512 cycles. It runs
from column 0 to column 63 and, within a column, from row 7 down to row 0. ``bin_counter`` clears
each word on port B behind the read. The dead-time pipeline takes at most 12 cycles, with each
multiply in a single cycle and the arithmetic of the *Cordoba-TDI interface*, section Dead-time
correction and scaling, bit for bit. The multiplies get no stages beyond these 12, and
their speed has to come from the arithmetic structure.

The bin total m of a pixel is its count in one line period T_line, so m / T_line is its measured
rate and the dead-time product of the paralyzable model is m x tau / T_line. The arithmetic forms
x = (m x DEAD_TIME) >> 4 and reads x / 65536 as that product, so the product is
m x DEAD_TIME / 2^20 and DEAD_TIME stands for 2^20 x tau / T_line. The host computes it from the
dead time and the line period and rewrites it whenever the line period changes. A 16-bit
DEAD_TIME reaches a tau / T_line of 0.0625, which is 3.1 us at 20 kHz and 12.5 us at 5 kHz, in
steps of 0.05 ns at 20 kHz. For example, a pixel that measures 500,000 counts/s behind a dead time
of 200 ns has a product of 0.1 at every line rate, with m = 25 at 20 kHz and m = 50 at 10 kHz.
It needs tau / T_line = 0.004 and 0.002, so DEAD_TIME is 4194 (0x1062) at 20 kHz and 2097
(0x0831) at 10 kHz, and both give x = 6553 (0.09999).

The corrected counts of row r in pass L are added to TDI slot (L - r) mod 8. Row 0 overwrites its
slot without reading it, and row 7 completes its slot. The slot that pass L completes, (L - 7)
mod 8, is the same slot that row 0 of pass L + 1 overwrites. The completed line therefore has to
leave before the next pass starts. The trigger rule ensures this, and no more than one column of a
finished line is ever held in flops.

Column 0's row 7 sums go from the adder straight into a 64-bit holding register for the output.
Columns 1 to 63 are drained through row 0's unused read slot, which comes once every eight cycles
during the pass. The drain delivers one column (four words) per 16 core cycles, the rate at which
the output sends them, and continues after the pass until column 63 has left. It cannot overtake
row 7, since row 7 finishes column c about 8c cycles into the pass, while the output needs column
c about 16c cycles after the first count word.

Output
~~~~~~

``out_tx`` divides the core clock by four in the flop ``out_clk_div``, which toggles every two core
cycles and drives the ``out_clk`` pad. A flop on the falling edge of the core clock copies the
divider, and this launch clock, half a core cycle behind ``out_clk``, clocks the double data rate
launch flops through the clock mux ``u_out_launch_mux``. One 16-bit word leaves per ``out_clk``
cycle. A line packet is 258 words and a readback packet three words, each ending with CRC-16.

A line packet's header leaves at a fixed time after the trigger is accepted, set by the output
clock phase. Readback packets are sent in the order of their requests, and the rules for a
readback that meets a line packet are those of the *Cordoba-TDI interface*, section Packet order.
``out_clk`` runs without a break whenever the core is out of reset. Between packets ``out_frame``
and ``out_data`` are low.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_regs`` decodes configuration packets from lane 0, holds the registers and status counters,
runs the commands and keeps the readback queue of four. A register write takes effect in the cycle
after its data word is decoded. Of a COINC_TIME write only bits 6:0 are used. They are limited to
the range from 10 to 4 x ``WINDOW_DEPTH``, and the limited value is stored, so a write of 0x0085
stores 10 and a write of 0x007F stores 4 x ``WINDOW_DEPTH``. A write to a read-only register is
ignored and is not counted in CFG_ERRORS. When CLEAR_STATUS and a counter increment fall in the same
cycle, the clear wins and that increment is lost.

L numbers the accepted triggers from 0 after the last sweep, and LINE_NUMBER, the count of
accepted triggers since that sweep, reads L + 1 once trigger L has been accepted. LINE_NUMBER
wraps from 0xFFFF to 0, and the TDI slots use L mod 8. The incomplete flag of a line packet comes
from a separate count of passes since the sweep that stops at 7, not from comparing the wrapped
L. A wrap of L after 65,536 lines thus leaves complete lines marked complete.

Memories
--------

================================ ===== ============================ ==============================
Macro                            Count Instances                    Contents
================================ ===== ============================ ==============================
RM_IHPSG13_1P_256x32_c2_bm_bist  2     ``u_cal0``, ``u_cal1``       Gain (31:16) and offset (15:0)
RM_IHPSG13_2P_512x32_c2_bm_bist  4     ``u_bin_a0`` to ``u_bin_b1`` Count buffers A and B
RM_IHPSG13_2P_512x32_c2_bm_bist  2     ``u_tdi0``, ``u_tdi1``       TDI slots
================================ ===== ============================ ==============================

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Instance
     - Address
     - Use
   * - ``u_cal0``, ``u_cal1``
     - {column[4:0], row}
     - Read once per event of the lane. Configuration access in free cycles, with the bit mask
       selecting the 16-bit half.
   * - ``u_bin_a0``, ``u_bin_b0``
     - {column, row}
     - Bins 0 and 1 of buffer A or B. Read-modify-write while open, read and clear during the pass.
   * - ``u_bin_a1``, ``u_bin_b1``
     - {column, row}
     - Bins 2 and 3, used the same way.
   * - ``u_tdi0``, ``u_tdi1``
     - {slot[2:0], column}
     - Bins 0 and 1 and bins 2 and 3 of the eight TDI slots. Read on port A for rows 1 to 7 and
       for the drain, written on port B.

Each macro sits behind its wrapper (``sram_1p_256x32`` or ``sram_2p_512x32``) with DLY tied high,
its clock from a clock gate and its BIST port driven by a local BIST collar. MEN is high only on
access cycles, and an idle buffer draws no access power. The read data of each macro is registered
by a flop beside its pins with no logic in front.

The macros power up with unknown contents. After ``rst_n``, DATAPATH_CLEAR and BIST, a sweep writes
zero to the four count macros and the two TDI macros on both ports at once, port A on words 0 to
255 and port B on words 256 to 511, in 256 cycles. The calibration memories are left alone by all
resets and by the sweep.

Clocks and modes
----------------

=============== ================================ ======== ==========================================
Clock           Source                           Period   Domain
=============== ================================ ======== ==========================================
``core_clk``    port ``core_clk``, west pad      8.695 ns Everything but the lane capture
``lane_clk``    port ``lane_clk``, north pad     20 ns    ``lane_rx``, write side of ``lane_fifo``
``out_clk``     generated on port ``out_clk``    34.78 ns Forwarded with the output lane
``out_*``       divided clocks inside ``out_tx`` 34.78 ns Output launch flops
=============== ================================ ======== ==========================================

The core clock is set 15% above the aggregate event rate of 100 Mevents/s, which gives 115 MHz.
Uncertainty is 3% of each period for setup and 50 ps for hold. Timing is checked at the slow
corner (1.08 V, 125 C) and at the fast corner, with 5% derates.

Lane inputs
~~~~~~~~~~~

A half word is valid from 4.0 ns after its launching edge until the next edge, and it is captured
by that next edge. The clock of the capture flops arrives later than the edge at the pin by the
insertion delay of the lane clock, which passes its pad, ``u_lane_clk_mux`` and a small tree. The
lane data path must therefore be delayed by at least that much to hold, and by no more than the
setup budget allows. The constraints give the lane inputs an input delay of 4.0 ns at most and 0 at
least on both edges, and the capture flops' hold is checked in func at the fast corner.

=============================================================== ==========
Lane capture budget                                             Value
=============================================================== ==========
Half period of ``lane_clk``                                     10.0 ns
Input delay, maximum                                            4.0 ns
Setup uncertainty                                               0.6 ns
Capture flop setup, slow corner (estimate)                      0.2 ns
Largest data delay minus clock insertion                        5.2 ns
Smallest data delay minus clock insertion (hold)                0.1 ns
=============================================================== ==========

The window of about 5 ns is ample, provided the lane data is delayed to match the small clock tree
of the lane receivers, which is the job of hold repair at the lane inputs.

Output clocks and launch phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver captures the byte launched after each ``out_clk`` edge at the next edge, 17.39 ns
later, and needs it 7.0 ns before that edge. We launch each byte half a core cycle (4.35 ns) after
the forwarded edge, from the divided clock taken from the core clock's falling edge. A launch in the
middle of the half period would leave almost nothing for the path differences. Each pin carries the
exclusive OR of two launch flops, one loaded at the rising edge of the launch clock and one at its
falling edge, so no data mux needs a clock at its select. In shift the launch clock is ``core_clk``
through ``u_out_launch_mux``, ``out_clk`` follows the divider flop, which shifts like any other
flop, and each ``out_data`` pin carries the end of its scan chain through a ``test_mode`` mux in
front of the pad.

=============================================================== ============= ==============
Output budget                                                   Half cycle    Mid period
=============================================================== ============= ==============
Half period of ``out_clk``                                      17.39 ns      17.39 ns
Output delay, maximum (receiver setup)                          7.0 ns        7.0 ns
Launch after the forwarded edge                                 4.35 ns       8.695 ns
Setup uncertainty                                               1.044 ns      1.044 ns
Left at setup for data path minus clock path                    5.0 ns        0.65 ns
Left at hold (minimum output delay 0, hold uncertainty 0.05 ns) 4.3 ns        8.6 ns
=============================================================== ============= ==============

The data and clock leave through the same output pad type, ``sg13g2_IOPadOut16mA``, which takes
about 4.1 ns into 10 pF at the slow corner (kit Liberty). The 5% derates on the two pads cost
about 0.4 ns, and the flop and mux of the launch clock and the data mux add roughly 1 to 1.5 ns
(estimate). The half-cycle launch keeps about 3 ns of its budget in reserve, while the mid-period
launch fails, as the *Cordoba-TDI design review* shows in row B2. The handoff from the core
registers to the launch flops is a half-cycle path between flops placed beside the pads and needs
no timing exception.

Crossings and asynchronous inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each crossing keeps a bound of one core period, 8.695 ns, set with ``set_max_delay`` and a hold
false path, and none is cut by a clock group. The bound keeps the skew between the bits of a Gray
code within one period of the receiving clock, and it keeps the FIFO data settled long before it is
read, since the core reads an entry no earlier than two core cycles after the write pointer moved.

=========================== ============ ================================================
Signal                      Direction    Method
=========================== ============ ================================================
FIFO write pointer          lane to core Gray code, ``sync_2ff`` per bit
FIFO read pointer           core to lane Gray code, ``sync_2ff`` per bit
FIFO entry data             lane to core Read only after the write pointer has crossed
Lane cycle count            lane to core Gray code, ``sync_2ff`` per bit
FIFO drop toggles           lane to core Toggle per lane, ``sync_2ff``
Lane side in reset          lane to core ``sync_2ff``, resets to "in reset"
Lane reset request          core to lane Asynchronous assertion through ``u_lane_rst``
``line_trig``               pin to core  ``sync_2ff``, retiming register, edge detect
``rst_n``                   pin to all   ``reset_sync`` per domain
``chip_id``                 pin to core  Static, sampled in every core cycle
``test_mode``               pin to core  Static while ``rst_n`` is high
=========================== ============ ================================================

The chip ID straps are sampled into a four-flop register (``chip_id_sampled`` in ``cordoba_core``)
on the ungated core clock in every cycle, also while ``rst_n`` is low. The packet compare in
``cfg_regs``, the readback of register 0x001 and the header words of ``out_tx`` all read this
register, so a value at the pins is used one cycle after it is sampled. The register has no reset.
It already holds the straps when the reset ends, provided that they are stable before ``rst_n`` is
released, as the board guarantees. Only these four flops are reached from the ``chip_id`` pads, so
in shift mode the tester's hold budget of 0 ns is met at the register, where a delay cell costs no
functional slack, and not at the configuration counters behind the compare.

Clock gating
~~~~~~~~~~~~

At least 90% of flops must sit behind clock gates (``sg13g2_slgcp_1`` behind the wrapper
``clock_gate``). ``cordoba_core`` has twelve coarse gates on the clock root's tree, one
each for ``event_merge``, the two ``calib`` units, ``coinc_window``, ``binner``, ``bin_counter``,
``line_proc``, ``tdi_accum``, ``cfg_regs`` and ``mbist``, and two small ones for the merge's time
reference and the window's expiry bits. The eight macros are behind none of them. Each macro takes
``core_clk`` through the gate in its wrapper (one per port of a 2P macro), whose enable is the
port's MEN, or the BIST collar's MEN while BIST_EN is high. A macro is therefore selected and
clocked only in its access cycles, whatever the gate of its unit does.

The enable of a coarse gate would otherwise come from control spread along a 3.3 mm core, and it
would have to meet setup at the early clock of the gate, about 1 ns ahead of the flops at the leaves
of the tree. We therefore register each coarse enable one cycle early in a flop of its own
(``clock_need`` into ``clock_enable``), which leaves the path from the flop to the gate and its
band clones almost the whole period. A term that
is true in cycle c is registered at the end of c and lets the gate pass the edge that ends cycle
c + 1. A register whose input differs from its output in cycle c + 1 must therefore have a term in
cycle c, and every term below looks one cycle ahead in this way. The gates of the event path take
their terms from the stage in front of their unit, so they need no linger. ``cordoba_core`` asserts
in every cycle that each input a gated unit must take finds its registered enable high.

For example, the window decides in cycle h - 1 that an entry leaves (``hit_pending``), and
``hit_valid`` is high in cycle h. ``hit_pending`` opens the binner's edge at the end of cycle h,
which takes the hit, and ``hit_valid`` opens the next one, at which ``bin_valid`` falls.

The merge runs while the FIFO shows an entry or one is on its way (``fifo_pending``, the write
pointer seen by the synchronizers a cycle before the FIFO shows the entry), and while its entry
register, one of its three calibration wait stages or the held second event holds work. ``ev_valid``
is left out of this enable. It is set only behind a ready or held event, which has already opened
the clock for the cycle in which ``ev_valid`` falls again. The read side of the FIFO with its
pointer and time synchronizers stays on the ungated core clock, and so does the trigger's retiming
register. A pop needs a head in the FIFO, and the head or ``fifo_pending`` in the cycle before has
opened the merge's clock for the pop's edge, so no word is popped at an edge that the entry
register does not see. This holds in the first cycle after the core side of the FIFO leaves a
reset too, because the reset masks ``fifo_empty`` but not ``fifo_pending``: an entry that the lane
side wrote while the core side was still held opens the merge's, the reference's and the
configuration's gates a cycle before it is shown. Masking ``fifo_pending`` as well would lose that
cycle whenever the window's flush holds the core side after the lane side has written (section
Resets), and the first entry could then be popped at an edge that the merge's entry register does
not see.

Each ``calib`` unit runs while an event word of its lane is at the FIFO head, which includes the
pop cycle, and for the three cycles of the request that follows the pop. The macro is read at the
edge that ends the request cycle, through its own gate, and the unit's registers load at the same
edge.

The time reference (the six stages that delay R) has its own gate. It runs in the merge's cycles,
including those in which only ``ev_valid`` is set, while the window holds an entry or an event,
because the entries expire against it, and for commands. Its stages reset asynchronously to zero
with ``core_rst_n``, and the first one samples the FIFO head or ``lane_time_sync``, the registered
copy of the synchronized lane time, so it sees no value from the lane domain. Each stage loads only
when its input differs from it. A stage then holds the value that a plain shift would give it, so R
is the same in every cycle as with the plain shift, while its flops take a clock about once per
lane cycle (2.3 core cycles) instead of in nearly every cycle. While the reference is stopped, R
falls behind the lane time, which only delays expiry. No entry ever sees that lag. The gate passes
the edge that ends the pop cycle p and every edge after it while the merge and then the window hold
the entry's events. When the second of them meets R in cycle p + 6, the stages have therefore
taken six edges in a row, and R holds the sample of cycle p, as with an ungated reference. The
first meets the R of cycle p + 5, the sample of p - 1 if the gate was open at the edge that ends
p - 1 (as it is whenever the window holds entries) and an older one otherwise, which only delays
expiry.

The window's clock runs only in the cycles that change its contents. ``ev_pending`` (an event
leaves the merge at the end of this cycle) opens the edge at which the input register takes the
event, and ``ev_valid`` opens the next edge, at which the event is written into an entry. Expiry is
tested against R in every cycle, and the result goes into each entry's expiry bit on the window's
own expiry clock, which runs while the window holds an entry or an event is on its way. The same
test in cycle c gives ``expiry_ahead``, which opens the main clock at the end of cycle c + 1. An
entry therefore leaves at the edge that ends the cycle after R has passed it (one entry a cycle,
the oldest first), whatever else the window does, since ``expiry_ahead`` is computed from R and the
entries and not from the expiry bits. An entry lives about nine cycles at COINC_TIME 32 at light
load and up to about 16 at full load, where R lags further, so at 25% load the window is rarely
empty, but between events only the expiry bits are clocked. During a
lane reset the flush marks every entry as expired in the same test, so it opens the clock in the
same way.

The binner runs for ``hit_pending`` and ``hit_valid`` as in the example above. The ``bin_counter``
gate opens for a hit or bin on its way, for the access and update stages of the four macro
pipelines, and for the line side, which is ``line_need``, the very term of the ``line_proc`` and
``tdi_accum`` gates. The swap and the first closed-buffer read therefore find the counter's clock
running. A hit keeps the gate open for four cycles (bin, access, update, last), and the last stage
and the saturation pulse fall at the edge that the update stage has already opened. Behind the
gate, the address, half select, read word and result words of each pipeline stage load only while
that stage takes a valid access, so synthesis gates each stage of each macro on its own, and a
hit clocks only the registers of its own macro. The read flags load in every counter cycle,
because ``closed_counts`` selects its buffer by the flag of macro 0.

A configuration word or a command waiting in ``cfg_regs`` opens all eight event-path gates, which
covers the datapath clear and the calibration accesses. The commands that wait are a calibration
access until its acknowledge, a read until its value is at the head of the readback queue, a lane
reset request for its 8 cycles, BIST_START for one cycle and a DATAPATH_CLEAR held until the line
packet ends. The configuration word of BIST_START opens them for the cycle in which the command
clears the merge, the window and the binner. A readback waiting for its slot on the output lane shows on ``readback_valid`` and
opens only the ``cfg_regs`` gate.

The gates of ``line_proc`` and ``tdi_accum`` open for a trigger on its way (the synchronizer output
differs from the retiming register, one cycle before the edge detect sees the edge, which is the
cycle that the registered enable needs), a pass, a drain, a sweep or BIST, and stay open 15 cycles
after the last work. The ``cfg_regs`` gate opens one cycle ahead of every status pulse it counts
(a pop, a FIFO drop, a leaving hit, the counter's update stage) and for configuration words,
commands, readback and the test. The ``mbist`` gate follows configuration words, commands and the
test. BIST needs no other gate, since the collars run on the ``mbist`` gate and the macros on
their own. Synthesis adds gates of its own for register banks with enables, among them the
coincidence-window entries, which are written only when they shift, take an event or merge one,
the data fields of the merge's calibration wait stages, which load only behind an event (their
valid bits load at every merge edge), the stages of the time reference, and the stage registers
of the four counter pipelines. ``out_tx`` stays on the ungated core clock, because ``out_clk``
must run without a break.

On the lane side each of the FIFO's eight entries takes ``lane_clk`` through a gate of its own
(``g_entry[*].u_gate`` in ``lane_fifo``), whose enable is the write of that entry, so an entry's
57 flops take a clock only in the lane cycle that writes them.

In test mode all gates are forced open. ``test_mode`` drives the SCE pin of every
``sg13g2_slgcp_1``, behind the enable flop, and the scan replacement joins the SCE pins of the
gates from synthesis, which synthesis ties low, to ``test_mode`` as well. The enable flops are in
the scan chains and carry scan data during shift, which the forced gates ignore.

In the final database of run 35 (release 1.4), 4,289 of 4,461 flops (96.1%) are behind a gate.
The other 172 are as many as in run 25, where they were 91 on the ungated core clock, 63 on the lane clock and the 18
launch flops of the output lane behind ``u_out_launch_mux``. The 91 are 44 synchronizer stages, the 11 enable flops of the coarse
gates (the line and TDI gates share one), the four chip ID flops, the trigger's retiming register,
the two calibration request flags, 22 flops of the FIFO's core side (the lane time, write pointer
and drop toggles as the core sees them, the drop pulses and the flush flag) and 7 flops of
``out_tx``.

Modes
~~~~~

======== ========= ======= ========== ===========================================================
Mode     test_mode scan_en BIST       Clocks
======== ========= ======= ========== ===========================================================
func     0         0       off        As above
shift    1         free    off        Every flop on ``core_clk`` at 40 ns, no divided clock
bist     0         0       on         As in func, BIST at 115 MHz
======== ========= ======= ========== ===========================================================

In test mode the clock muxes put the lane domain (``u_lane_clk_mux``) and the output launch flops
(``u_out_launch_mux``) on ``core_clk``. All flops then shift at 40 ns, the asynchronous resets come
straight from ``rst_n``, and the clock gates are forced open through their SCE pins. Eight scan
chains run in from ``lane0_data[3:0]`` and ``lane1_data[3:0]`` and out on ``out_data[7:0]``. Each
chain starts on a falling-edge flop of the lane receivers, so that a scan input may change at the
rising edge (the tester holds it for 0 ns) and is sampled half a period later. The chains are
balanced to within 5%, have lockup latches where they change clock edge or domain, and none ends on
the first stage of a synchronizer. A chain step between flops behind different numbers of gates
is a shift hold path like any other, checked at the fast corner and repaired with delay cells.
scan_en is left free in shift mode so that shift and capture are both timed. The shift constraints
define ``core_clk`` alone and carry none of the crossing exceptions of func and bist, so in
capture the paths between the lane flops and the core are timed for setup and hold like any other
``core_clk`` path.

Resets
------

There are three resets and one sequence that acts like one. ``rst_n`` resets the whole chip.
LANE_RESET resets the lane receivers and the lane FIFO alone, DATAPATH_CLEAR clears the core's data
path and keeps the configuration, and BIST overwrites the macros and ends with the zero sweep.
No port accepts a transfer while the logic behind it is in reset. The table gives what each reset
clears and leaves, its length and what happens at the ports.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Reset
     - Asserted and released
     - Clears
     - Leaves
     - At the ports while active
   * - ``rst_n``
     - Low at the pin for at least 40 ns. Asserts asynchronously in both domains. The core
       domain is released on the second or third ``core_clk`` rising edge after the pin rises, the
       lane domain on the second or third ``lane_clk`` rising edge. The zero sweep then takes 256
       core cycles.
     - All flops but the chip ID register, which keeps sampling the straps. Registers return to
       their reset values, and the status counters, readback queue, BIST_RESULT and L return to
       zero. The sweep zeroes the count and TDI macros. The event path starts stopped (STATUS
       bit 5), as after BIST, and its events are dropped and counted in LOST_EVENTS until the host
       has loaded calibration and sent DATAPATH_CLEAR.
     - The calibration memories. A calibration write that the reset cuts short can leave its
       word corrupted.
     - Lane words and triggers are ignored and not counted. ``out_clk``, ``out_frame`` and
       ``out_data`` are low, and a packet in progress is cut off.
   * - LANE_RESET
     - ``cfg_regs`` raises the lane reset request for 8 core cycles (69.6 ns, which holds at least
       three ``lane_clk`` rising edges). The request asserts the reset of the lane domain through
       ``u_lane_rst`` and the core side of the FIFO in the same cycle. The lane side is
       released on the second or third ``lane_clk`` rising edge after the request ends. The
       core side is released four core cycles after the lane side, or one cycle after the window
       is empty if that comes later.
     - Lane receivers, the lane cycle count (event times restart at zero), both sides of the FIFO
       with the entries and pointer values in flight, and the window. Once the merge holds no
       event from before the request, every window entry leaves for the binner as it stands, one
       per cycle and oldest first, and is counted in the open buffer as usual. Since the core side
       of the FIFO is released only after that, no entry merges with a hit from after the reset.
     - All core registers, counters, counts, passes, drains and packets.
     - Both lanes are ignored and their words are not counted. Words already in the FIFO are
       discarded without a count. STATUS bit 6 is set until the core side is released. Triggers
       and the output are unaffected.
   * - DATAPATH_CLEAR
     - Acts in the cycle after its header is decoded. If a pass, drain or line packet is active
       then, ``cfg_regs`` holds the clear until none is, and it acts in the cycle after. It clears
       in one core cycle and then runs the zero sweep of 256 cycles. During BIST it clears the line
       state but starts no sweep and leaves the event path stopped, since the test ends with its
       own sweep.
     - The event path after the FIFO (merge, calibration pipeline, window, binner, counter
       pipeline), the line processor, the TDI state, L and the stopped state after ``rst_n`` or
       BIST.
     - Registers, status counters, the readback queue, BIST_RESULT, the calibration memories,
       the lane side and the FIFO.
     - While the clear is held, the pass, the drain and the line packet complete, and the packet
       ends with its CRC word. Events are taken as usual, and their counts in the open buffer are
       cleared when the clear acts. From then until the sweep ends, the FIFO is still popped, and
       its events are dropped and counted in LOST_EVENTS. Triggers are ignored and counted from
       the cycle in which the header is decoded, while the clear is held and acts, and until the
       sweep ends. Configuration packets are decoded and readbacks are sent.
   * - BIST
     - Started by BIST_START, which clears the merge, the calibration pipeline, the window and the
       binner in the cycle after its decode, as DATAPATH_CLEAR does. The counter pipeline finishes
       the increments already in it. A trigger accepted in the cycle in which BIST_START is
       decoded, or in the next, is processed and its line packet sent with its counts, and the test
       takes the macros once that packet has ended. BIST holds all functional MEN
       inputs low for at least one cycle, and raises BIST_EN for a March test of all eight macros
       in parallel. March C- takes 10 operations per word, 5,120 cycles for the 512-word macros.
       MEN stays low for at least one cycle after BIST_EN falls. The test then writes BIST_RESULT
       and runs the zero sweep.
     - All macro contents. The calibration memories keep the March end pattern, and the count
       and TDI macros are swept to zero. L returns to zero when the sweep at the end of the test
       starts.
     - Registers, status counters, the readback queue, the lane side and the FIFO.
     - Events are dropped and counted in LOST_EVENTS, triggers are ignored and counted.
       A calibration read or write whose header arrives during the test is refused and counted
       in CFG_ERRORS. Calibration accesses already in flight when the test starts complete after
       it, and a calibration read among them holds the readback queue until then. Other
       configuration packets are served, and so are readbacks that no calibration read holds up.
       After the sweep the event path stays stopped (STATUS bit 5) until a DATAPATH_CLEAR.

The minimum length of ``rst_n`` follows from its asynchronous assertion. No clock edge is needed
to clear a flop. The pulse only has to exceed the insertion delay of the reset tree and the
minimum reset pulse of the flops at the slow corner, and 40 ns does so with a wide margin. The
synchronizers then release each domain on its clock. A domain whose clock is stopped stays in
reset, and the core accepts no FIFO entry while the lane side is in reset. The lane reset request
lasts 8 core cycles so that the lane domain sees it for at least three lane cycles, and the core
side of the FIFO stays in reset until the lane side is out, so that neither side reads a pointer
that the other is still clearing. It also stays in reset until the window has flushed its entries
from before the reset. The flush starts no later than 6 cycles after the request begins, once the
merge has sent its last event, and it empties up to ``WINDOW_DEPTH`` + 5 entries, one per cycle.
The window is thus empty at most ``WINDOW_DEPTH`` + 7 cycles after that, and the core side is
released within ``WINDOW_DEPTH`` + 14 core cycles of the request (22 at ``WINDOW_DEPTH`` 8, 38 at
24). The first pop comes at most one cycle later and takes about 80 ns to cross to the lane side.
The lane side is out no earlier than 89 ns after the request begins (the second ``lane_clk`` edge
after the request ends), and its first write comes 40 ns after its release, one per lane cycle
after that. The FIFO must therefore hold every write until the first pop has crossed:

================================ ========== ========== ==========
``WINDOW_DEPTH``                 8          16         24
FIFO entries                     8          16         16
First pop after the request      200 ns     270 ns     339 ns
Pop seen by the lane side        280 ns     350 ns     419 ns
Write that finds the FIFO full   289 ns     449 ns     449 ns
================================ ========== ========== ==========

The lane side is out before the 16th lane cycle after the header, and no write is dropped for a
full FIFO, so the lane words of the 16th lane cycle after the header and of every later one are
served.

When a reset asserts during a FIFO transfer, in any cycle of it, the entry is discarded whole and
not delivered in part, since both pointers restart from zero and the core side waits for the lane
side. A FIFO drop toggle that is crossing when LANE_RESET asserts can go uncounted.

Resets together
~~~~~~~~~~~~~~~

``rst_n`` overrides the other resets and restarts the chip from its start, and a DATAPATH_CLEAR
that is being held is dropped. LANE_RESET runs independently of DATAPATH_CLEAR and BIST, and both
complete. A second DATAPATH_CLEAR while the first is held acts together with it, once. A
DATAPATH_CLEAR during BIST leaves the event path stopped, so the host sends it after BIST_RESULT
bit 8 reads 1. A DATAPATH_CLEAR during the sweep that ends the test restarts that sweep and ends
the stopped state. BIST_START is refused and counted in CFG_ERRORS while a pass, drain, line
packet, sweep or BIST is active. A second LANE_RESET during the first restarts the request, and a
second DATAPATH_CLEAR during a sweep restarts the sweep. No trigger is accepted while a
DATAPATH_CLEAR is decoded, held or acting. Such a trigger is ignored and counted in
IGNORED_TRIGGERS, so every trigger edge either starts a line (LINE_NUMBER) or is counted.

First transfer after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset ends, as seen at the pins, at the point in this table. A transfer at that point or later
is served.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Served from
   * - ``rst_n``
     - Lane words from the fourth ``lane_clk`` rising edge after the pin rises. Their configuration
       packets are decoded, and their events are dropped and counted until the path has been
       started. Events from 2.7 us after the first edge of a DATAPATH_CLEAR header that the host
       sends once the calibration memories are loaded, with EVENT_EN set.
       Triggers that the first synchronizer stage samples high 280 or more core cycles after the pin
       rises (the synchronizer, the start of the sweep and its 256 cycles). ``out_clk`` toggles
       within four core cycles of the core domain's release.
   * - LANE_RESET
     - Lane words from the 16th lane cycle after the lane cycle that carried the LANE_RESET header.
       Words in between may be dropped without a count. The lane 1 word of the header's own lane
       cycle is served, and an event there is flushed into the open buffer with the window.
   * - DATAPATH_CLEAR
     - Events and triggers from 2.7 us after the first edge of the DATAPATH_CLEAR header, or,
       for a clear that was held, 2.7 us after the end of the line packet it waited for.
   * - BIST
     - Events and triggers from 2.7 us after the first edge of a DATAPATH_CLEAR header that was
       sent once BIST_RESULT bit 8 read 1. The host reloads the calibration memories before that
       clear.

Trigger and latency
-------------------

A rising edge on ``line_trig`` passes a two-stage synchronizer and a retiming register, and
``line_proc`` accepts it when no pass, drain, line packet, sweep or BIST is active and no
DATAPATH_CLEAR is decoded, held or acting. After ``rst_n`` the edge detect waits until the
synchronizer and the retiming register hold samples taken after the core domain's release. A
trigger that is high at the first of those samples is therefore neither accepted nor counted,
whether it rose while ``rst_n`` was low or in the two or three core cycles before that sample,
which cannot be told apart. The trigger
latency is counted from the core clock edge at which the first synchronizer stage samples the trigger
high (edge 0) to the rising edge of ``out_clk`` that starts the output cycle of count word 1. It is
fixed for each of the four output clock phases at acceptance, and the specification's limit is 28
core cycles in the worst phase. The budget below is the one set by the RTL of ``line_proc``,
``tdi_accum`` and ``out_tx``. The RTL testbench measures the latency at the pins in
``test=trigger`` and ``test=workload`` and finds 23 cycles in the worst phase
(``FIGURE trigger_latency_cycles 23``). It has not been measured on a netlist yet.

=========================================================================== ============
Step                                                                        Core cycles
=========================================================================== ============
First synchronizer stage to the retiming register                           2
Edge detect, acceptance and swap register                                   1
Swap to the first closed-buffer read (``bin_counter`` forwards its writes)  1
Output phase alignment, worst phase (0 to 3)                                3
Closed-buffer read, macro and output register in ``bin_counter``            2
Transport into ``line_proc`` and the bin total m (pipeline stage 1)         1
Dead-time pipeline, stages 2 to 12                                          11
TDI add into the column 0 holding register                                  1
Output word register loads count word 1 at the rising ``out_clk`` edge      1
Total, worst phase                                                          23
=========================================================================== ============

The latency depends only on where edge 0 falls against the output clock. ``test=trigger`` sends two
triggers at each phase and measures the values of this table.

===================================================== =======
First stage samples the trigger                       Latency
===================================================== =======
At a rising ``out_clk`` edge                          20
1 cycle before a rising ``out_clk`` edge              21
2 cycles before (or after) a rising ``out_clk`` edge  22
1 cycle after a rising ``out_clk`` edge               23
===================================================== =======

The worst phase leaves 5 cycles below the limit. The line packet header enters the output word
register 4 cycles before count word 1, 16 to 19 cycles after edge 0, which is at least 13 cycles
after acceptance. A readback packet of 12 cycles that started before acceptance therefore ends
before the header. The budget relies on ``bin_counter`` forwarding its last writes into the closed
buffer, so that the first read may come right after the swap (the *Cordoba-TDI design review*, row
L2). Waiting three cycles for those writes instead would add up to two cycles.

Sizes and margins
-----------------

Event rate
~~~~~~~~~~

Two lanes at 50 MHz deliver at most 100 Mevents/s. A lane cycle lasts 20 ns, or 2.30 core cycles,
and the core needs two cycles for an entry with two events. The core thus keeps up with 15% to
spare, and the FIFO does not fill as long as the core clock stays above 100 MHz with the lane clock
at 50 MHz.

FIFO depth
~~~~~~~~~~

An entry becomes visible to the core about three core cycles (1.3 lane cycles) after its write,
and the core pops it within two more. The read pointer takes about three lane cycles to reach the
writer. At full load the writer therefore sees at most about two entries present and three more
that have been read but not yet reported, five of eight. Eight is the smallest power of two, as the
Gray pointers need, that does not report full at full load, and it leaves three entries of margin.

Window depth and coincidence time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The longest coincidence time is 4 x ``WINDOW_DEPTH`` in units of 2.5 ns, 10 ns for each step of
the depth, or ``WINDOW_DEPTH`` / 2 lane cycles. An entry has to stay in the window until it has
expired against the reference R, and at full load with unmerged hits the reference lags enough
that this takes more places than ``WINDOW_DEPTH``.

R moves in steps of one lane cycle (8 units). An event meets the expiry bits that were computed
with the R that reached the window's input in the same cycle as the event (section Event merge
and calibration): for an entry popped in cycle p, the sample of cycle p - 1 for its first event
and the sample of p for its second. The sample of p - 1 can be as low as lane cycle k - 2 for the
entry of lane cycle k. This happens when the FIFO was empty at that sample, so that R came from
the synchronized lane count less two, and that count was at least k because the entry of lane
cycle k - 1 had already been shown. The second event meets R at k itself. An entry of lane cycle
j with fine time f stays until R - (8j + f) exceeds COINC_TIME. R is not monotonic, since it
switches between the head and the count, but it is never below these bounds, so the bound on the
places below is exact and leaves no margin. WINDOW_FULL would show a single eviction.

For example, take ``WINDOW_DEPTH`` 8 and COINC_TIME 32 (80 ns), with both lanes sending hits that
merge with nothing in every lane cycle. With R at 8(k - 2), an entry of lane cycle k - 6 and fine
time 0 is exactly 32 units behind R and stays, while one of lane cycle k - 7 is 40 units behind
and has left. The entries of lane cycles k - 6 to k - 1 are all live, two hits each, which makes
12 entries, and the arriving hit needs a 13th place. In general the live entries span
``WINDOW_DEPTH`` / 2 + 2 lane cycles, and the window needs 2 x (``WINDOW_DEPTH`` / 2 + 2) + 1 =
``WINDOW_DEPTH`` + 5 places. With the FIFO backlogged, R is the lane cycle of the head itself and
11 places are enough at depth 8. Probe runs of the bench's coincidence and error cases with a
widened window (16 places and a monitor, not kept in the repository) needed at most 13 places at
every one of 57 lane phases and three skews. At the peak of one of them the first event of lane
cycle 499 met expiry bits computed with R at lane cycle 497, and the entries of lane cycles 493 to
498 were all live.

With all hits paired, as in the full-load workload, each lane cycle leaves one entry, and the
window needs about ``WINDOW_DEPTH`` / 2 + 3 places.

================================ ========== ========== ==========
``WINDOW_DEPTH``                 8          16         24
================================ ========== ========== ==========
Longest COINC_TIME               32         64         96
Longest coincidence time         80 ns      160 ns     240 ns
Live lane cycles at the limit    6          10         14
Entries needed, unmerged         13         21         29
Entries needed, paired           7          11         15
================================ ========== ========== ==========

The window is built with ``WINDOW_DEPTH`` + 5 entries, the unmerged row, so no traffic within the
interface fills it. A window of only ``WINDOW_DEPTH`` entries would force out the oldest entry in
the traffic above while a neighbor of it is still within the coincidence time (the *Cordoba-TDI
design review*, row S2).

The 16-bit event time wraps after 163.84 us, which is far beyond the longest coincidence time and
keeps the modular comparisons of the window unambiguous.

Counters
~~~~~~~~

A 16-bit counter saturates only if one pixel and bin take 65,535 hits within one line period. At
100 Mevents/s on a single pixel that takes 655 us, a line rate below 1.5 kHz, and at 20 kHz a pixel
can take no more than 5,000 hits.

Pass, drain, packet and trigger spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================================== ============== ==========
Quantity                                             Core cycles    Time
==================================================== ============== ==========
Pass over the closed buffer (64 x 8 pixels)          512            4.45 us
Drain of columns 1 to 63 (16 cycles a column)        1,008          8.77 us
Line packet (258 words, 4 cycles a word)             1,032          8.97 us
Trigger to the end of the CRC word (23 + 257 x 4)    1,051 at most  9.14 us
Minimum trigger spacing                              about 1,055    9.2 us
Line period at 20 kHz                                5,750          50 us
==================================================== ============== ==========

The line packet ends last and sets the minimum trigger spacing. A trigger that comes earlier is
ignored and counted in IGNORED_TRIGGERS. The chip accepts lines up to about 108 kHz, 5.4 times the
required 20 kHz, and at 20 kHz the output lane is busy 18% of the time.

SRAM read timing
~~~~~~~~~~~~~~~~

The SRAM read paths bind the core clock. The 2P macro gives its data 6.6 to 6.9 ns after its clock
at the slow corner. Its output therefore goes straight into a flop beside its pins.

============================================================= ============ ============
Read path, slow corner                                        2P 512x32    1P 256x32
============================================================= ============ ============
Clock to DOUT, 0.19 ns input slew, 10 fF load (kit Liberty)   6.63 ns      5.22 ns
With the 5% late derate                                       6.97 ns      5.48 ns
Capture flop setup (scan flop, estimate)                      0.30 ns      0.30 ns
Setup uncertainty                                             0.26 ns      0.26 ns
Left for the wire to the flop and clock skew                  1.17 ns      2.66 ns
============================================================= ============ ============

The 1.17 ns left at the 2P macros allows no logic and only a short wire, and the capture flop has to
be clocked like the macro. Its clock should come from the same gated branch as the macro clock, so
that the delay of the gate in the wrapper does not come off this margin. The macro inputs need a
hold time at the slow corner of about 0.3 to 0.5 ns on MEN and WEN and 0.6 to 1.1 ns on the address
and data pins with ordinary slews, and up to 1.4 ns at the largest input slew of the table. Hold
repair must therefore cover the slow corner at the macro pins too.

Floorplan
---------

The module board puts the readout flex to the north and the backplane connector to the south. The
lanes, their clock and the line trigger therefore take the north edge and the output lane the south
edge. Data flows from north to south across the short side of the die, and the two count buffers
sit at its two ends.

==================================================== =================================
Quantity                                             Value
==================================================== =================================
Pad ring depth (seal ring 70, bond pad 70, I/O 180)  320 um
Core ring and spacing                                20 um
Die edge to core                                     340 um
1P 256x32 macro                                      416.64 x 118.78 um, 0.0495 mm²
2P 512x32 macro                                      685.49 x 219.77 um, 0.1507 mm²
Macros (2 + 6)                                       1.003 mm²
Standard cells after scan replacement                0.55 mm² (synthesis at depth 8)
Core area at 53% utilization                         2.94 mm²
Core                                                 3,270 x 900 um
Die at 2.5:1                                         3,950 x 1,580 um
==================================================== =================================

Macros count in the utilization. The outline was recomputed from the synthesis at the chosen
window depth, whose standard cells after scan replacement and the macros take 1.56 mm². The die
follows from (W - 680) x (W / 2.5 - 680) = 2.94 mm², which gives 3,950 by 1,580 um. The clock tree
and repair buffers still have to fit in the margin that 53% leaves. Placement run 9 reached 52.8%
at the floorplan and 53.8% after placement. The die is set by the core, not by the pads. The north edge holds 32 pads of
80 um, 2,560 um, in a pad row of 3,310 um between the corner cells.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Signal pads
     - Supply pads
   * - North
     - ``lane_clk``, ``lane0_ctl``, ``lane0_data[9:0]``, ``lane1_ctl``, ``lane1_data[9:0]``,
       ``line_trig``
     - 2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
   * - South
     - ``out_clk``, ``out_frame``, ``out_data[7:0]``
     - 2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
   * - West
     - ``core_clk``, ``rst_n``
     - VDD, VSS, IOVDD, IOVSS
   * - East
     - ``chip_id[3:0]``, ``test_mode``, ``scan_en``
     - VDD, VSS

That is 42 signal pads, six each of VDD and VSS and five each of IOVDD and IOVSS.

Macro placement
~~~~~~~~~~~~~~~

The SRAM macros have all signal pins on their bottom edge. No macro is rotated. R0 keeps the pins
facing south and MX turns them north, and both keep the Metal4 supply bars upright so that the
horizontal Metal5 straps cross them.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Macros
     - Orientation
     - Place
   * - ``u_cal0``, ``u_cal1``
     - R0, pins south
     - North center, below the rows of the lane receivers, with calibration logic at their pins.
   * - ``u_bin_a0``, ``u_bin_a1``
     - R0 and MX
     - West end, against the north and the south core edge. Their pin edges face each other
       460 um apart, with buffer A's read-modify-write logic between them.
   * - ``u_bin_b0``, ``u_bin_b1``
     - R0 and MX
     - East end, placed the same way with buffer B's logic.
   * - ``u_tdi0``, ``u_tdi1``
     - MX, pins north
     - South center, side by side against the south edge, with the TDI logic above them and the
       output packetizer beside the output pads.

The center between the count buffers holds the merge, the window, the binner, the line processor and
the BIST controller. Each end pair takes about 730 um of the core width with its halo, which leaves
about 1,890 um for the center against 1,450 um for the TDI row with its halos. The gap between the
two count macros of one end is at most 900 - 2 x 219.77 = 460 um, and the floorplan check of
placement run 9 measures 460 um between their pin edges and 501 um between the calibration and TDI
macros. Macros have halos of 20 um, and a channel between two facing pin edges is at least 120 um so
that rows remain for the logic at the pins. Events travel about 1.3 mm from the binner to the open
buffer, and the closed buffer's data travels the same distance back to the line processor, each
through one register stage. The counter loops stay inside their buffer's channel.

Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4, and Metal5 over them carries
the macro supply straps.

Clock distribution
------------------

``core_clk`` enters at the west pad and reaches 3,691 register and macro clock pins, almost all of
them behind one of the twelve coarse gates of section Clock gating and the macro ports behind
their own gates. The flow builds the tree from the placement in four steps.

1. Each coarse gate is cloned once for every 800 um band of the core that its registers cover, and
   each clone takes the registers of its band. The clones share the registered enable and
   ``test_mode``, so they open and close together. Without the clones the line, counter and BIST
   gates each drove a tree across the whole 3.3 mm core, whose far registers came up to 2.5 ns
   after the ungated ones.
2. The tree builder lays an H-tree from the pad to every coarse gate clone, every macro port's
   gate, every gate that synthesis added on the ungated core clock and every ungated register. It
   lays an H-tree of its own below every gate, so a gate that synthesis added inside a gated unit
   hangs in the tree of its unit's coarse gate clone, and a closed coarse gate stops it. Leaves
   hold at most 8 clock pins within 80 um, since the cell library limits every pin to a fanout of
   8. Buffers stand at most 300 um apart. The builder sizes each tree after its root buffer, an
   ``sg13g2_buf_16``, so nearly all of them, the leaves included, are ``sg13g2_buf_16``. Left to
   choose, the builder had placed a buffer every 100 um, and the longer stages took 2.9 mW off
   full load at the tree stage.
3. A net of the tree that still drives more than 8 pins is split. With stages 300 um apart the
   builder buffers no branch point of a small H-tree, so the root buffer of such a tree drives its
   16 fourth-level buffers through bare wire. Each half of the loads gets a copy of the root buffer
   at the loads' centroid, where the branch point is.
4. The ungated registers hang one gate and one sub-tree ahead of the gated ones. A string of
   ``sg13g2_dlygate4sd3_1`` cells in front of each branch that carries only ungated flip-flops
   brings their mean arrival to the mean of the gated registers (slow corner, placement
   parasitics). A string that ends on register clock pins ends in an ``sg13g2_buf_4``, since a
   delay cell's own output slew is slow. The enable flops of the coarse gates are ungated flops
   too, so they move with the rest. Lockup latches keep their clock, and the ``out_tx`` launch
   divider moves by 0.6 ns at most, so that its generated ``out_launch`` keeps its window to the
   core. The flop that drives ``out_clk`` moves with the other ungated flops, which gives the
   output lane's data later clock edges at the board, and the output timing of section Output
   clocks and launch phase is signed off with the moved clock.

``lane_clk`` takes its pad, ``u_lane_clk_mux`` and a small tree of its own to the 566 lane-domain
flops and one lockup latch, and ``out_launch`` reaches the 18 output launch flops and two lockup
latches behind ``u_out_launch_mux`` (run 27). The test input of each mux takes ``core_clk`` from
the pad's net, beside the coarse gates. In test mode both muxes select it, and the lane domain's
tree then hangs on ``core_clk`` with no gate level in front of it. The paths between the lane flops
and the core are then ordinary ``core_clk`` paths across two trees of different depth, and the
shift-mode hold repair covers them like every chain step between such trees.

We keep our own targets for the tree: core_clk skew of at most 0.5 ns over its register and macro
pins and a latest arrival of at most 2.5 ns, both at the slow corner, and at most 150 ps of slew at
every clock pin at the typical corner. The tree above meets the slew target and misses the other
two. The enables of the coarse gates, which the requirements name as the risk of a narrow die,
start at the enable flops. These flops are ungated, so the delay strings move their clock toward
the gated registers' mean, later than the gates' own clock pins, and the enable path still has most
of the period. In run 35 (release 1.4) the worst setup at the enable pin of a coarse gate or band
clone was +4.61 ns (``u_gate_bist``'s band clone 0, slow corner, func and bist), +2.22 ns at a
macro port's gate and +0.20 ns at a gate that synthesis added (the window's, from
``event_valid``), whose enables come from the units' logic (``runs/gate_enables.rst``).

=============================== ========================= =========================================
Figure (routed)                 Target                    Run 35 (release 1.4)
=============================== ========================= =========================================
core_clk arrival, slow                                    1.40 to 3.57 ns, mean 2.93 ns
core_clk skew, slow             0.5 ns                    2.18 ns
Latest core_clk arrival, slow   2.5 ns                    3.57 ns
Clock-pin slew, typical         150 ps                    125.8 ps
lane_clk skew, slow                                       0.55 ns
=============================== ========================= =========================================

The skew comes from the number of levels, not from the die's length. A register behind a band
clone of a coarse gate and a gate from synthesis passes two gates and three sub-trees, whose depth
follows each gate's fanout, while a register straight on a coarse gate passes one gate and two
sub-trees. The delay strings pull only the ungated registers to the mean. A distribution that
builds both gate levels and the buffers between them by script (``flow/clock_distribution.tcl``)
met 0.400 ns of skew at the tree stage, though its latest pin at 3.13 ns still missed 2.5 ns. The
gate clones and buffers that it places in front of the coarse gates run in every cycle, and it
read idle 15.4% and partial load 46.4% of 18.81 mW there, where the tree above read 14.3% and
44.5% of 18.57 mW on the placement of the same RTL (tree-stage estimates, trials cd21 and fo1). It
is kept as a trial (``make clock-distribution-trial``), and the chip uses the tree above, which
meets the power budgets.

Power grid
----------

The grid has a core ring on TopMetal1 and TopMetal2 fed from the six VDD and six VSS pads,
TopMetal1 and TopMetal2 straps across the core, Metal1 followpins along the rows, and Metal5 straps
over each macro that cross its Metal4 supply bars (VDD!, VDDARRAY! and VSS!). The chip is one flat
level, and the whole static drop limit of 2% per core rail at 1.25 times full-load power belongs to
it. That is 24 mV per rail, or 1.6% (19 mV) at full-load power.

All six VDD pads sit near the two short ends of the die, while the densest logic is in the center.
The current of the center therefore travels up to 1.65 mm along the horizontal TopMetal2 straps. For
a uniform load I fed from both ends, the drop at the center is I x 0.0145 ohm x 3,270 um / (8 x W),
where W is the total TopMetal2 width across the core height. With straps of 2.2 um at a pitch of
75.6 um and a 5 um ring, W is about 36 um, and the drop is 1.7 mV per 10 mA. Giving half the budget,
12 mV, to the straps, this grid carries up to 72 mA at 1.25 times full load, which is a full-load
core power of about 69 mW. A higher figure from the power runs calls for wider straps. VSS has a
pad near the north center and fares better.

The current density limit is 70% of the DC limit in the technology LEF at 1.25 times full-load
power. The TopMetal layers allow 15 and 16 mA/um, far above what the ring and straps carry. The
Metal1 followpins allow 0.44 mA, and a rail between two TopMetal1 straps feeds well under 0.1 mA
even at ten times the average density. The tightest spots are the macro supplies. A count macro
whose bin pair takes all events reads and writes once per event, which at 100 Mevents/s and the
typical Liberty energies (36.0 pJ per read, 42.3 pJ per write) is 7.8 mW, or 7.2 mA at 1.08 V
(estimate). At 1.25 times that current, 9.0 mA, the Metal5 straps over each count macro need at
least 6.5 um of width on VDD (2 mA/um), and at least 33 Via4 cuts onto its bars (0.4 mA per cut),
both at 70% of the limit.

The SRAMs take about 14 mW at full load and 20 kHz (typical Liberty, estimate). Of this, 7.8 mW is
the counting, 2.6 mW the calibration reads (26.0 pJ each), and about 1.6 mW each the pass and the
TDI accumulation. The standard cells' share is known only from the power runs of the full-load,
idle and partial workloads.

Size
----

``WINDOW_DEPTH`` is the sizing parameter, and the first synthesis of the whole chip chooses it
within the legal range of 8 to 24. The window is the one part that grows with it. Unit synthesis
of ``coinc_window`` gives 3,871 cells at a depth of 8, 7,328 at 16 and 10,792 at 24, about 450
cells per entry, so the legal range spans about 6,900 cells of the chip. The chosen depth and the
cell count of the whole chip at that depth are kept in the last two rows of the table and nowhere
else.

============================================ ==================== ============================
Part                                         Cells                Source
============================================ ==================== ============================
Coincidence window at depth 16               7,328                unit synthesis (measured)
Coincidence window, each entry               about 450            unit synthesis (measured)
Line processor                               about 16,000         unit synthesis (measured)
BIST controller and collars                  2,500                estimate
Each other unit                              2,000 or less        estimate
Chosen ``WINDOW_DEPTH``                      8                    first synthesis sweep
Whole chip at the chosen depth               31,792 logic cells   synthesis of the frozen RTL
============================================ ==================== ============================

The window has five entries more than the chosen depth. They cost about 590 cells an entry with the
flip-flops and the wider priority logic, 42,300 cells in the top module's synthesis against 39,359
without them (``runs/window_eco.rst``).

The limit of 64,000 cells is a ceiling at twice the planned 32,000, not the target.

RTL freeze
----------

The RTL is frozen at the commit that formed the dead-time product with a shift of 4, which
closed the second reading of the plan (the *Cordoba-TDI design review*, rows R1 to R5 and S10).
The first full pass of the layout is built from it. A later RTL change needs a reason from a
report, a review row or a failing test, and the commit that makes it names that reason.

Changes since the freeze:

- The line unit's clock wake-up compares the trigger synchronizer's output with a retiming
  register. Reason: sign-off's crossings check of run 14 found the trigger pad register, the
  first synchronizer stage, feeding the clock enables (item ``synchroniser/line_trig``). The
  cycle timing at the pins is unchanged (``test=trigger``, latency 20 to 23 by phase).
- Each event-path gate opens from its own unit's stages instead of one shared enable with a
  15-cycle linger, and the ``cfg_regs`` gate no longer follows every other gate's enable. The
  window entries and the window's event register are written only when their contents change, so
  that synthesis can gate them. Reason: run 15's power report put partial load at 71.9% of the
  25.61 mW full load against the limit of 45%, with every event-path gate held open at 25%
  traffic. Ports, register map and cycle timing at the pins are unchanged (``test=workload``
  100 Mevents/s with no event lost, trigger latency at most 23 cycles).
- The window's clock opens only in the cycles in which an event arrives or is held, an entry
  leaves or the window is cleared, and the expiry bits and the merge's time reference get small
  gates of their own, so that the merge no longer runs for a busy window. The window's entry
  fields are packed arrays, so that synthesis keeps them as registers named after the RTL. Reason:
  the routed power report of run 18 (partial load 12.13 mW, 50.7% of full load 23.91 mW against
  45%), and sign-off's ``rtl`` check, which left 115 registers of ``u_core.u_coinc_window``
  unmatched because the entry arrays were mapped as memories. Ports, register map and cycle timing
  at the pins are unchanged (the bench passes as it stood).
- The chip ID straps are registered in ``cordoba_core`` (four flops on the ungated core clock, no
  reset), and the packet compare, the readback of register 0x001 and the header words read that
  register. Reason: shift-mode hold at the configuration counters on paths from chip_id, -1.03 ns
  after the shift stage of run 21 (-0.55 ns in the same stage on run 18's route). About 60 counter
  flops of ``cfg_regs`` miss hold there, and a delay cell on those paths had no room in their
  functional setup (0.46 ns) or in chip_id's one-period bound (0.77 ns at the compare). A change of the straps now takes effect one cycle
  later, which the straps never do in operation. Register map and packets are unchanged (the bench
  passes as it stood).
- The counter's coarse gate no longer follows the last pipeline stage and the saturation pulse, and
  the stage registers of each of the four macro pipelines load only behind their own valid bit,
  so that synthesis gates them per macro and stage. Reason: run 25 missed partial load at 48.6% of
  its 24.69 mW full load against 45%, and its split of power by clock gate put
  ``u_gate_counter`` first, open in 50.9% of the partial-load cycles against the 22% that the
  events ask for, with 2.93 mW and an excess of 1.655 mW (routed). Ports, register map and cycle
  timing at the pins are unchanged (the bench passes as it stood, ``test=workload`` at
  100 Mevents/s with no event lost, trigger latency 23 cycles).
- Each of the six stages that delay the time reference R loads only when its input differs from
  it, so that synthesis gates each stage. Reason: in the same split ``u_gate_reference`` was open
  in 95.9% of the partial-load cycles, with 0.97 mW and an excess of 0.742 mW, while R moves once
  per lane cycle. Every stage holds the value of a plain shift in every cycle, so nothing changes at
  the pins.
- The merge's coarse gate no longer follows ``ev_valid``. Reason: in the same split
  ``u_gate_merge`` was open in 71.8% of the partial-load cycles, with 1.05 mW and an excess of
  0.724 mW. Ports, register map and cycle timing at the pins are unchanged (the bench passes as
  it stood). At the clock-tree stage the gate's share fell to 67.5% of the cycles, but the group's
  power did not fall (``runs/power_groups.rst``), so this change saves less than the 0.3 mW by
  which two trees of one design differ.
- The coincidence window has ``WINDOW_DEPTH`` + 5 entries, and the FIFO's ``fifo_pending`` is no
  longer masked by the core side's reset. Reason: review row S2 (149 neighbor pairs left unmerged
  in a full window at the longest coincidence time). Made first as release 1.3's functional ECO.
- The lane FIFO has sixteen entries above ``WINDOW_DEPTH`` 8. Reason: after a LANE_RESET at
  ``WINDOW_DEPTH`` 18 to 24 the window's flush held the first pop until the lane side had filled
  eight entries, and lane words after the 16th lane cycle were dropped and counted in LOST_EVENTS.
  The chip, at ``WINDOW_DEPTH`` 8, keeps eight entries.
- The trigger's edge detect waits three cycles after the core domain's release. Reason: a trigger
  held high across the release of ``rst_n`` was counted in IGNORED_TRIGGERS.
- BIST_START clears the merge, the window and the binner. Reason: the window's entries expired
  into the binner during the test's settle, so hits from before the test were counted in
  DISCARDED and in the open buffer (review row S4).
