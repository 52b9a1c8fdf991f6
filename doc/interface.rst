Cordoba-TDI interface
=====================

Cordoba-TDI receives photon events from one 64-column, 8-row segment of a CdTe sensor on two
double data rate lanes, counts them per pixel in four energy bins, integrates every object line
over the eight rows and sends each finished line as a packet on a double data rate output lane.
This document gives everything that can be seen at the pins: ports, timing, the lane and output
formats, the configuration packets, the register map, the commands and the arithmetic. It is the
reference for the testbench and the model. Where two requests can meet on one address or
resource, the outcome is stated, or the order is stated to be free.

Ports
-----

All signal pads are 3.3 V I/O cells with a 1.2 V core. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``.

============== ====== ===== ===== ======================================================================
Port           Dir    Width Edge  Function
============== ====== ===== ===== ======================================================================
core_clk       in     1     west  Core clock, 115 MHz (8.695 ns)
rst_n          in     1     west  Chip reset, active low, asynchronous assertion
lane_clk       in     1     north Lane clock, 50 MHz, forwarded with both lanes, asynchronous to core_clk
lane0_data     in     10    north Lane 0 data, double data rate on lane_clk (columns 0 to 31)
lane0_ctl      in     1     north Lane 0 control, double data rate on lane_clk
lane1_data     in     10    north Lane 1 data, double data rate on lane_clk (columns 32 to 63)
lane1_ctl      in     1     north Lane 1 control, double data rate on lane_clk
line_trig      in     1     north Line trigger, asynchronous, rising edge
chip_id        in     4     east  Chip identity straps, static
test_mode      in     1     east  Test mode (scan), static in each mode
scan_en        in     1     east  Scan shift enable, used only with test_mode high
out_clk        out    1     south Forwarded output clock, core_clk divided by 4 (28.75 MHz)
out_frame      out    1     south High during every word of a packet, double data rate
out_data       out    8     south Output data, double data rate on out_clk
============== ====== ===== ===== ======================================================================

In test mode, ``lane0_data[3:0]`` and ``lane1_data[3:0]`` are the scan inputs of chains 0 to 3 and
4 to 7, and ``out_data[7:0]`` are the scan outputs of chains 0 to 7.

Pin timing
----------

================== ===================================================================================
Interface          Timing at the pins
================== ===================================================================================
Lanes              Data and control valid from 4.0 ns after each lane_clk edge until the next edge
                   (input delay 4.0 ns maximum and 0 ns minimum of each 10 ns half period)
Output lane        The receiver needs data 7.0 ns before each out_clk edge and holds nothing after it
                   (output delay 7.0 ns maximum, 0 ns minimum, of each 17.4 ns half period, 10 pF)
line_trig          High for at least 20 ns and low for at least 20 ns
chip_id, test_mode Static while rst_n is high
rst_n              See the reset table in the specification
================== ===================================================================================

Lane format
-----------

Each lane sends one 20-bit word in each lane clock cycle. Bits 19:10 are on ``laneN_data`` from the
rising edge of ``lane_clk`` and bits 9:0 from the falling edge. The control pin carries the valid
bit from the rising edge and the configuration bit from the falling edge. Since each half is valid
only until the next edge, the chip captures bits 19:10 and the valid bit at the falling edge, and
bits 9:0 and the configuration bit at the following rising edge.

===== ====== ==============================================================
valid config Meaning of the word
===== ====== ==============================================================
0     x      Idle, the word is ignored
1     0      Event word
1     1      Configuration word (taken from lane 0 only)
===== ====== ==============================================================

Event word
~~~~~~~~~~

======= ======= ==========================================================================
Bits    Field   Meaning
======= ======= ==========================================================================
19:14   column  Sensor column 0 to 63. Lane 0 must carry 0 to 31 and lane 1 32 to 63
13:11   row     Sensor row 0 to 7
10:3    energy  Raw energy, 8 bits
2:0     fine    Fine time within the lane cycle, in steps of 2.5 ns
======= ======= ==========================================================================

An event whose column does not belong to its lane is dropped and counted in BAD_EVENTS, also while
events are being dropped (EVENT_EN low, a sweep, BIST, the stopped path), and then not in
LOST_EVENTS.

Every event is stamped with a 16-bit time, ``time = {lane_cycle[12:0], fine[2:0]}``, in units of
2.5 ns. ``lane_cycle`` counts lane clock cycles from the release of the lane reset and wraps at
8192. Event times are arrival times. A word that the readout delays by one lane cycle is stamped
20 ns later, so its coincidence with other hits is judged on the later time.

Configuration packets
---------------------

Configuration words come on lane 0 and may be interleaved with event words. A configuration word
on lane 1 is dropped and counted in CFG_ERRORS.

======= ================= ============================================================
Bits    Header word       Data word
======= ================= ============================================================
19:18   ``10``            ``01``
17:14   chip ID           ignored
13:12   operation         ignored
11:0    address or code   ignored (17:16) and data (15:0)
======= ================= ============================================================

============ ======================== ==========================================================
Operation    Words                    Action
============ ======================== ==========================================================
0 write      header, one data word    Writes the 16-bit data to the register at the address
1 read       header                   Returns the register at the address in a readback packet
2 command    header                   Runs the command given by the code (table below)
3            header                   Malformed
============ ======================== ==========================================================

A packet whose chip ID differs from ``chip_id`` is ignored and counted in FOREIGN_PACKETS only,
whatever its operation and address (operation 3 included). The data word of such a write is
skipped, and a header that comes before that data word ends the skip and starts its own packet.
A word whose bits 19:18 are ``00`` or ``11``, a data word without a write header before it, a
header that arrives while a write still waits for its data word (the write is then dropped and the
new header starts a packet), a write or read to an address that is not in the map, and operation 3
are malformed and counted in CFG_ERRORS. The data word of a write to an unmapped address is
skipped and not counted a second time. Malformed packets change nothing else. A write to a
read-only register is ignored and is not counted as an error.

Readback requests are queued in order, four deep, besides the readback being sent. A read that
finds the queue full is dropped and counted in CFG_ERRORS. The register value is taken when the
read reaches the head of the queue.

Commands
~~~~~~~~

====== ============== =======================================================================
Code   Name           Action
====== ============== =======================================================================
0x001  LANE_RESET     Resets the lane receivers and the lane FIFO alone and flushes the
                      coincidence window into the open buffer (see the reset table)
0x002  DATAPATH_CLEAR Clears the event path, window, counters, line processor, TDI state and
                      line number, keeps the registers, and runs the zero sweep. While a pass,
                      drain or line packet is active, the clear is held until none is, so the
                      line packet completes with its CRC word. Triggers are ignored and
                      counted from the decode of the header until the sweep ends. Ends the
                      stopped state of the event path after rst_n or BIST
0x003  BIST_START     Starts the memory BIST. While a pass, drain, line packet, sweep or BIST is
                      active, the command is refused and counted in CFG_ERRORS. A trigger
                      accepted in the cycle in which BIST_START is decoded, or in the next, is
                      processed and its line packet sent, and the test starts when that packet
                      has ended (STATUS bit 4 is set meanwhile)
0x004  CLEAR_STATUS   Sets every status counter to zero
====== ============== =======================================================================

Any other code is malformed.

Register map
------------

Registers are 16 bits wide. RW registers read back what was written (reserved bits read 0).
Status counters saturate at 0xFFFF and are cleared by ``rst_n`` and CLEAR_STATUS only.

======= ================ ==== ======= ====================================================================
Address Name             Type Reset   Contents
======= ================ ==== ======= ====================================================================
0x000   DEVICE           RO   0xCD71  Device code
0x001   CONFIG_INFO      RO   none    [11:8] chip_id, [4:0] WINDOW_DEPTH (8), which sets the COINC_TIME
                                      limit. The window holds WINDOW_DEPTH + 5 entries
0x002   CTRL             RW   0x0000  [0] EVENT_EN: events are accepted only while set
0x003   COINC_TIME       RW   0x0014  [6:0] coincidence time in 2.5 ns units. Bits 6:0 of the written
                                      data are limited to 10 (25 ns) to 4 x WINDOW_DEPTH (32, 80 ns),
                                      and the limited value is stored and read back
0x004   THRESH0          RW   0x0040  [11:0] lower edge of bin 0
0x005   THRESH1          RW   0x0100  [11:0] lower edge of bin 1
0x006   THRESH2          RW   0x0200  [11:0] lower edge of bin 2
0x007   THRESH3          RW   0x0300  [11:0] lower edge of bin 3
0x008   DEAD_TIME        RW   0x0000  [15:0] dead time over line period, 2^20 x tau / T_line, rewritten
                                      whenever the line period changes (see the arithmetic)
0x009   SCALE            RW   0x4000  [15:0] global scale, unsigned, 1.0 = 0x4000
0x010   STATUS           RO   none    [0] pass active, [1] drain active, [2] packet active, [3] sweep
                                      active, [4] BIST active, [5] event path stopped (set by rst_n
                                      and at the end of BIST, cleared by DATAPATH_CLEAR outside
                                      BIST, unchanged while BIST runs), [6] lane side in reset or
                                      window flush after a lane reset
0x011   BIST_RESULT      RO   0x0000  [7:0] failed macro flags (u_cal0, u_cal1, u_bin_a0, u_bin_a1,
                                      u_bin_b0, u_bin_b1, u_tdi0, u_tdi1 from bit 0), [8] done,
                                      [9] all passed. From BIST_START to the end of the test, bits 9
                                      and 8 read 0 and bits 7:0 flag the macros found failing so far
0x012   LINE_NUMBER      RO   0x0000  Accepted triggers since the last sweep, L + 1 once trigger L
                                      has been accepted, wrapping at 0xFFFF
0x020   LOST_EVENTS      RO   0x0000  Events dropped: FIFO full, EVENT_EN low, sweep, BIST, stopped path
0x021   WINDOW_FULL      RO   0x0000  Entries forced out of a full window, which only input outside
                                      this specification causes
0x022   IGNORED_TRIGGERS RO   0x0000  Triggers not accepted
0x023   SATURATIONS      RO   0x0000  Bin counter increments lost at 0xFFFF
0x024   CFG_ERRORS       RO   0x0000  Malformed configuration words and packets
0x025   FOREIGN_PACKETS  RO   0x0000  Packets for another chip ID
0x026   DISCARDED        RO   0x0000  Hits below every threshold
0x027   BAD_EVENTS       RO   0x0000  Events outside their lane's columns
0x028   EVENTS_LO        RO   0x0000  Events accepted into the event path, bits 15:0 (wraps)
0x029   EVENTS_HI        RO   0x0000  Bits 31:16 of the same count (wraps)
0x800   CAL0             RW   none    Lane 0 calibration, 0x800 + 2 x pixel + half
0xA00   CAL1             RW   none    Lane 1 calibration, 0xA00 + 2 x pixel + half
======= ================ ==== ======= ====================================================================

A calibration address holds one half of a pixel's 32-bit word. Half 1 is the gain (word bits
31:16) and half 0 the offset (bits 15:0). The lane-local pixel index is
``pixel = {column[4:0], row[2:0]}``. The calibration memories power up with unknown contents and
are not cleared by any reset. After ``rst_n`` the event path is therefore stopped (STATUS bit 5),
and events are dropped and counted in LOST_EVENTS, until the host has started it:

1. Load the calibration memories of both lanes.
2. Send DATAPATH_CLEAR, at least 2.5 us after ``rst_n`` so that the reset sweep has ended, and
   wait 2.7 us for its sweep.
3. Set EVENT_EN.

After BIST the host reloads the calibration memories and runs steps 2 and 3 the same way.

A calibration write takes the first cycle in which no event reads that lane's memory. An event
whose read comes before that cycle uses the old value, and every later event uses the new one.
A calibration read is served the same way. A calibration read or write whose header arrives while
BIST runs is refused and counted in CFG_ERRORS, and the data word of a refused write is skipped.
An access that was already waiting when BIST started is served after the test ends.

Register writes take effect in the cycle after the data word is decoded, and an event already in
the pipeline may have used the old value. A pair of neighbors near a write of COINC_TIME merges
under the older or the newer value. After a LANE_RESET, no FIFO entry is taken before the core
side of the FIFO is released, within WINDOW_DEPTH + 14 core cycles of the request (22 in this
chip).

Output lane
-----------

``out_clk`` runs at a quarter of the core clock. One 16-bit word leaves in each ``out_clk`` cycle.
Bits 15:8 are launched half a core cycle after the rising edge of ``out_clk`` and are captured by
the receiver on the falling edge. Bits 7:0 are launched half a core cycle after the falling edge
and are captured on the next rising edge. ``out_frame`` carries the same value in both halves of a
word. Between packets ``out_frame`` and ``out_data`` are low. A packet can also start in the word
after the previous packet's CRC word, with ``out_frame`` staying high, so a receiver finds packets
by their header and length.

Line packet
~~~~~~~~~~~

A line packet has 258 words: a header, 256 count words and a CRC word.

======== ============================================================================================
Word     Contents
======== ============================================================================================
0        Header: [15:14] ``10``, [13:10] chip ID, [9] incomplete, [8:0] object line number
1..256   Count word ``1 + 4 x column + bin``: the TDI sum of that column and bin, 16 bits, saturated
257      CRC-16 over words 0 to 256
======== ============================================================================================

The pass of trigger L (L counts accepted triggers from 0 after the sweep) finishes object line
``L - 7``, which is the header's line number modulo 512. LINE_NUMBER reads L + 1 once trigger L
has been accepted. The incomplete flag is set in the first seven packets after a sweep, since
their object lines did not cross all eight rows after it.

Readback packet
~~~~~~~~~~~~~~~

A readback packet has three words: the header ``{2'b11, chip ID, address[9:0]}``, the register
value, and a CRC word over the first two.

CRC
~~~

The CRC is CRC-16/CCITT: polynomial 0x1021, preset 0xFFFF, no reflection and no final inversion,
computed over the packet's words most significant bit first. The CRC of the single word 0x0000 is
0x1D0F.

Packet order
~~~~~~~~~~~~

A line packet's header leaves at a fixed time after the trigger is accepted, set by the output
clock phase. A readback packet that started before the acceptance always ends before that header.
A readback that would not end before it, and every readback requested during a line packet, waits
until the line packet has ended. Readbacks leave in the order in which they were requested.

Line trigger
------------

A rising edge on ``line_trig`` is a trigger. It is accepted only when no pass, drain, line packet,
sweep or BIST is active and no DATAPATH_CLEAR is decoded, held or acting. Otherwise it is ignored
and counted in IGNORED_TRIGGERS. Every trigger edge is thus either counted in LINE_NUMBER or in
IGNORED_TRIGGERS. An edge that comes while ``rst_n`` is low, or before the third or fourth rising
edge of ``core_clk`` after ``rst_n`` rises (the first sample after the core's release), is neither,
even when ``line_trig`` is still high then. An accepted
trigger closes the counting buffer, opens the other one and starts the pass. A hit is counted in
the buffer that is open when it reaches the counter. Hits that left the coincidence window up to
two cycles before the swap are therefore counted in the newly opened buffer. Events near a trigger
can fall into either line, but every accepted event is counted exactly once.

The trigger latency is counted from the core clock edge at which the first stage of the trigger's synchronizer
first samples it high to the rising edge of ``out_clk`` that starts the output cycle of count word 1
(column 0, bin 0). It is fixed for each of the four output clock phases at acceptance. It is 20,
21, 22 or 23 core cycles by phase, within the specification's limit of 28 cycles. The budget and
the phase table are in the *Cordoba-TDI specification*, section Trigger and latency.

Event processing
----------------

Calibration
~~~~~~~~~~~

With ``gain`` unsigned (1.0 = 0x0100) and ``offset`` signed two's complement, the calibrated energy
is ``E = min(max(((energy x gain) >> 8) + offset, 0), 4095)``.

Merge order
~~~~~~~~~~~

The two events of one lane cycle enter the window in order of fine time, lane 0 first on a tie.
Events therefore enter in order of their time stamps.

Coincidence window
~~~~~~~~~~~~~~~~~~

The window holds up to WINDOW_DEPTH + 5 entries in order of arrival, 13 with the WINDOW_DEPTH of 8
that CONFIG_INFO bits 4:0 report. Each entry is a position, a 12-bit energy and a 16-bit time. Two
hits are neighbors when they are on different pixels whose columns and rows each differ by at most
one. A new event matches an entry when they are neighbors and ``(t_new - t_entry) mod 2^16`` is at
most COINC_TIME. When it matches, it merges into the oldest matching entry: the entry takes the sum
of both energies, limited to 4095, and the position and time of the hit with the larger energy,
comparing the new hit with the entry's accumulated energy (the entry's own position and time on a
tie). Otherwise the event takes a new entry at the young end. A second hit on the same pixel never
merges.

Each cycle the window also compares every entry with its time reference R. An entry leaves for the
binner when ``(R - t_entry) mod 2^16`` lies between COINC_TIME + 1 and COINC_TIME + 32768, that is,
when the signed difference exceeds COINC_TIME. An entry younger than R stays. At most one entry
leaves a cycle, the first to arrive first. R lags every event that has not yet reached the window,
so an event never misses a partner that is within the coincidence time. LANE_RESET flushes the
window: every entry leaves as it stands, one per cycle, and is counted in the open buffer, before
any word from after the reset is taken, so no entry merges with a later hit.

Traffic that meets this specification never fills the window, so WINDOW_FULL stays at zero. When
the window is full, a new event matches nothing and no entry has expired, the entry that arrived
first is forced out to the binner as it stands and counted in WINDOW_FULL, and the new event takes
an entry at the young end. Only input outside this specification reaches that state, and it then
loses the merge of one hit rather than the arriving event. Which entries expire in a given cycle
depends on the lane-to-core clock phase, so the outcome of a full window is not predicted exactly.

Binning
~~~~~~~

A hit leaving the window is counted in the highest bin b with ``E >= THRESHb``. A hit that reaches
no threshold is discarded and counted in DISCARDED. Thresholds are expected in rising order, but the
same rule also applies to any other order.

Counting
~~~~~~~~

Each pixel ``{column[5:0], row[2:0]}`` has four 16-bit counters in each of the two buffers. An
increment at 0xFFFF is lost and counted in SATURATIONS. The counters accept one hit in every
cycle, including back-to-back hits on one pixel and bin.

Dead-time correction and scaling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pass reads each pixel's four counts ``b0..b3`` from the closed buffer and clears them. With
all values unsigned integers and ``>>`` a truncating shift::

    m  = b0 + b1 + b2 + b3                         18 bits, the pixel's count in one line
    x  = min((m * DEAD_TIME) >> 4, 0x7FFF)         x / 65536 is the dead-time product, below 0.5
    f1 = EXP(x)
    f2 = EXP((x * f1) >> 14)
    f3 = EXP((x * f2) >> 14)                       f / 16384 is the correction factor
    g  = (f3 * SCALE) >> 14                        18 bits
    cb = min((bb * g) >> 14, 0xFFFF)               for each bin b

``EXP(y)`` takes a 17-bit y (y / 65536 below 2.0) and returns a 16-bit factor (1.0 = 0x4000) by
linear interpolation in a table ``T[i] = round(16384 x e^(i/64))`` for i = 0 to 128::

    i    = y >> 10
    frac = y & 0x3FF
    EXP  = min(T[i] + (((T[i+1] - T[i]) * frac) >> 10), 0xFFFF)

With DEAD_TIME at 0 and SCALE at 0x4000, every corrected count equals the raw count.

Since m counts one line period T_line, m / T_line is the measured rate and the dead-time product is
m x tau / T_line. The formula above makes it m x DEAD_TIME / 2^20, so DEAD_TIME is
round(2^20 x tau / T_line), and the host rewrites it whenever the line period changes. A 16-bit
DEAD_TIME reaches tau / T_line up to 0.0625 (3.1 us at 20 kHz) in steps of 2^-20 of the line
period (0.05 ns at 20 kHz). A pixel that measures 500,000 counts/s behind tau = 200 ns has a
product of 0.1 at every line rate. At 20 kHz m is 25 and DEAD_TIME is 4194 (0x1062), at 10 kHz m is
50 and DEAD_TIME is 2097 (0x0831), and both give x = 6553. The *Cordoba-TDI
specification*, section Line processing, works this example.

TDI accumulation
~~~~~~~~~~~~~~~~

The pass runs column by column from column 0 and, within a column, from row 7 down to row 0. The
corrected counts of row r in pass L are added to TDI slot ``(L - r) mod 8`` of the same column and
bin, limited to 0xFFFF. Row 0 starts its slot afresh from its own counts. Row 7 finishes its slot,
and the finished sums of all 64 columns form the line packet of pass L.

Memories after reset
~~~~~~~~~~~~~~~~~~~~

After ``rst_n``, DATAPATH_CLEAR and BIST, a sweep writes zero to both count buffers and the TDI
slots in 256 cycles. During the sweep events are dropped and counted in LOST_EVENTS, and triggers
are ignored and counted in IGNORED_TRIGGERS.

BIST
----

BIST_START runs a March test of all eight macros through their BIST ports at the core clock. While
it runs, events are dropped and counted in LOST_EVENTS, triggers are ignored and counted, and
STATUS bit 4 is set. At the end BIST_RESULT holds the result, the zero sweep runs, and the event
path stays stopped (STATUS bit 5, events dropped and counted) until the next DATAPATH_CLEAR. The
calibration memories then hold the March end pattern, so the host reloads them before the clear.
