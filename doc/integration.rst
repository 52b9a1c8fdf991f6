Cordoba-TDI integration notes
=============================

Cordoba-TDI serves one 64-column, 8-row segment of the sensor on the line-scan module board. It
receives events and configuration from the readout on two lanes, and it sends one packet per line
trigger, and the answers to register reads, on one output lane. These notes are for the board and
the host. The pin-level contract, with all formats, registers and timing, is the *Cordoba-TDI
interface*, and the reset table is in the *Cordoba-TDI specification*, section Resets.

Board
-----

The module board puts the readout flex to the north and the backplane connector to the south, and
the pads follow it. The die is 3,950 by 1,580 um, with its long edges north and south.

======= ========================================================== =================================
Edge    Signals                                                    Supplies
======= ========================================================== =================================
North   Lane clock, both lanes with their control pins, line       2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
        trigger, all from the readout flex
South   ``out_clk``, ``out_frame``, ``out_data[7:0]`` to the       2 VDD, 2 VSS, 2 IOVDD, 2 IOVSS
        backplane
West    ``core_clk``, ``rst_n``                                    VDD, VSS, IOVDD, IOVSS
East    ``chip_id[3:0]``, ``test_mode``, ``scan_en``               VDD, VSS
======= ========================================================== =================================

The core supply (VDD, VSS) is 1.2 V and the I/O supply (IOVDD, IOVSS) 3.3 V. All signal pads are
3.3 V I/O cells. The inputs have no pull resistors, and the straps and any input that is not driven
in use have to be tied on the board. The outputs are 16 mA drivers (``sg13g2_IOPadOut16mA``),
timed into a load of 10 pF on every output pin (``set_load 10.0`` on all outputs in the
constraints of each mode). The kit's Liberty gives the pad pin a ``max_capacitance`` of 2.1 pF, well
below that load, while its delay and slew tables reach 15 pF. The timing at 10 pF therefore comes
from the tables themselves, without extrapolation. Sign-off's electrical check treats the ten pad
pins that face the board apart: it holds their load to the range of their delay tables (10 pF
against at most 15 pF, passing in every mode and corner of run 35) and does not judge their slew,
and its capacitance reports list the 2.1 pF violations of the Liberty limit at those pins, which it
does not count. The inputs are timed from a ``sg13g2_buf_4`` driver.

Sign-off of run 35 (release 1.4) gives 24.78 mW for the whole chip at full load at the typical
corner (clock 8.69 mW, flops 6.47 mW, pads 4.50 mW, combinational logic 4.00 mW, macros
1.12 mW). Fed from the six VDD and six VSS pads, the static drop at that power is 0.54% on VDD and
0.48% on VSS (sign-off's analysis, run 35), and ``make ir-maps`` on run 35 gives 0.68% on VDD and
0.61% on VSS at 1.25 times full load (sign-off's full-load analysis scaled by 1.25, not a run of
its own), against 2% per rail.

Straps and test pins
~~~~~~~~~~~~~~~~~~~~

``chip_id[3:0]`` gives the identity of the chip. It is compared with the chip ID of each
configuration packet and is sent in the header of each output packet, and it must stay static while
``rst_n`` is high. Four straps give 16 values, while a one-meter line holds about twenty chips. The
host therefore tells chips apart by the output lane on which their packets arrive, and the ID guards
against a configuration packet sent to the wrong chip. ``test_mode`` and ``scan_en`` are tied low on
the module board. They are driven only by a tester, which then uses the lane and output pins for
scan.

Clocks
~~~~~~

``core_clk`` is 115 MHz on the west edge. ``lane_clk`` is 50 MHz from the readout and has no fixed
phase to ``core_clk``. It should run without a break while the chip counts. If it stops, the lane
side receives nothing and the coincidence window keeps its entries until the clock returns, so
those hits are counted in a later line. With ``lane_clk`` stopped during a reset, the lane side
stays in reset (STATUS bit 6) until the clock runs again. ``out_clk`` is forwarded with the output
lane at 28.75 MHz and runs whenever the chip is out of reset.

Bringing the chip up
--------------------

1. Hold ``rst_n`` low while the supplies come up and ``core_clk`` and ``lane_clk`` start, for at
   least 40 ns, then release it.
2. From the fourth rising edge of ``lane_clk`` after the release, the chip takes configuration
   packets on lane 0. A read of DEVICE (0x000) returns 0xCD71, and CONFIG_INFO shows the strapped
   chip ID and the window depth.
3. If a memory test is wanted, send BIST_START and read BIST_RESULT until bit 8 is set. Bit 9
   tells whether all eight macros passed, and bits 7:0 flag each failing macro. The test takes
   about 45 us, and the calibration memories then hold the test pattern. The chip refuses
   BIST_START, and counts it in CFG_ERRORS, in the first 2.5 us after the release of ``rst_n``,
   while the zero sweep runs, and while a line is being processed or sent.
4. Load the calibration of both lanes, two 16-bit halves per pixel (gain in half 1, offset in half
   0). The 1,024 writes take 2,048 lane cycles, about 41 us. Calibration reads and writes sent
   while the memory test runs are refused and counted in CFG_ERRORS, which is why step 3 waits
   for bit 8.
5. Send DATAPATH_CLEAR and wait 2.7 us. The event path is stopped from ``rst_n`` until this clear,
   so no event is counted with calibration that was not loaded. The clear empties both count
   buffers and the TDI slots and starts the line number at zero, and the first line thus begins at
   a known point. It leaves the registers alone.
6. Write DEAD_TIME for the line period in use, round(2^20 x tau / T_line), and the thresholds, the
   coincidence time and the scale if the reset values do not fit. DEAD_TIME must be written again
   whenever the line period changes.
7. Set EVENT_EN (CTRL = 0x0001).
8. Send line triggers. The first seven line packets carry the incomplete flag, since their object
   lines have not yet crossed all eight rows.

The calibration memories keep their contents through all resets, but a reset that cuts a
calibration write short can corrupt that word, and EVENT_EN returns to zero. After each ``rst_n``
the host therefore runs steps 4 to 7 again.

As an example, with ``chip_id`` strapped to 5 the write of CTRL is the header word 0x94002 followed
by the data word 0x40001, both with the valid and configuration bits set. DATAPATH_CLEAR is the
single header word 0x96002. A read of DEVICE is the header 0x95000, and its answer is the readback
packet 0xD400, 0xCD71, 0xE88C.

During operation
----------------

Line triggers must be at least about 9.2 us apart, which allows lines up to about 108 kHz. A trigger
that comes earlier, or during a sweep or a memory test, is ignored and counted in IGNORED_TRIGGERS.
LANE_RESET restarts the lane side alone, for instance after a fault on the flex. After its header
both lanes stay idle for 16 lane cycles, since words sent in that time may be dropped.
DATAPATH_CLEAR sent during a pass, a drain or a line packet is held until the line packet has
ended with its CRC word, and then acts. The chip takes events and triggers again 2.7 us after that
end. A trigger that comes while such a clear is held is ignored and counted in IGNORED_TRIGGERS.

What the host sees
~~~~~~~~~~~~~~~~~~

The output lane is low between packets, but a packet can also start in the word after the previous
packet's CRC word, so the host finds packets by their header and length. Each accepted trigger
produces one line packet of 258 words, whose header carries the chip ID, the incomplete flag and
the object line number modulo 512. The first count word appears a fixed number of core cycles
after the trigger, at most 28, with one value for each of the four output clock phases, and the
host can place lines in time to within one output clock cycle. Readback packets of three words
answer register reads in the order of the requests. A readback header holds only address bits
9:0, and the host matches answers to requests by their order. Each packet ends with a CRC-16
that the host checks.

The status counters tell the host what the chip could not handle.

==================== ===============================================================================
Counter              A rise means
==================== ===============================================================================
LOST_EVENTS          Events dropped, because EVENT_EN was low, a sweep or memory test ran, the path
                     was stopped after a test, or the FIFO was full
WINDOW_FULL          Hits forced out of a full coincidence window, which only input outside the
                     interface reaches, so a rise points to such input or a fault
IGNORED_TRIGGERS     Triggers too close to the previous one, or during a datapath clear, a sweep or
                     a memory test
SATURATIONS          Counts that reached 0xFFFF within one line
CFG_ERRORS           Malformed configuration words, configuration words on lane 1, refused commands,
                     calibration access during a memory test, or a full readback queue
FOREIGN_PACKETS      Configuration packets for another chip ID
DISCARDED            Hits below every threshold
BAD_EVENTS           Events outside their lane's columns, which points to a wiring or readout fault
==================== ===============================================================================

EVENTS_LO and EVENTS_HI together count the accepted events. Since a carry can fall between the two
reads, the host reads EVENTS_HI, EVENTS_LO and EVENTS_HI again, and repeats when the two values of
EVENTS_HI differ.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` after a sign-off run. Every view comes
from the final database (``6_final.odb`` of the flow's ``base_eco`` variant, with its
``6_final.sdc``). The views of release 1.4, the three workloads' power reports with their activity
and select counts (``build/handoff/power``) and the IR and current-density maps
(``build/handoff/maps``) were built by run 35, one ``make signoff`` from a clean checkout of
``8576121`` (``runs/release_1_4.rst``). Pads, pins and outline are those of the earlier releases.

=============================== =================================================================
File                            Contents
=============================== =================================================================
``cordoba_chip.gds``            layout with seal ring and fill (``6_final_filled.gds``)
``cordoba_chip.lef``            abstract of the chip, pins and blockages on every occupied layer
``cordoba_chip.v``              final netlist without physical-only cells
``cordoba_chip_slow.lib``       timing model at 1.08 V, 125 C
``cordoba_chip_typ.lib``        timing model at 1.20 V, 25 C
``cordoba_chip_fast.lib``       timing model at 1.32 V, -40 C
``cordoba_chip_CORNER.spef``    parasitics of each corner
``cordoba_chip_MODE.sdc``       constraints of the ``func``, ``shift`` and ``bist`` modes
=============================== =================================================================

Each corner's SPEF is sign-off's extraction of that corner, with the capacitance at 1.12, 1 and
0.88 times the kit's nominal rules at the slow, typical and fast corners, and its timing model is
written from that SPEF in an OpenROAD session that has only its own corner loaded, since with
several corners loaded the fast model takes the slow corner's clock-to-output.

Timing at the pins
------------------

The figures below are from sign-off's full run in run 35 (release 1.4). They are worst slacks over
the pins, with the output pins loaded by 10 pF.

====== ======================= ============= ============= ============= ===============================
Mode   Check                   Slow          Typical       Fast          Worst pin or path
====== ======================= ============= ============= ============= ===============================
func   output setup            +1.873 ns     +2.938 ns     +3.634 ns     ``out_data[4]``
func   output hold             +3.199 ns     +3.451 ns     +3.649 ns     ``out_frame``
func   lane port skew          0.472 ns      0.303 ns      0.203 ns      limit 0.6 ns
func   output port skew        0.123 ns      0.085 ns      0.062 ns      limit 1.043 ns
func   internal setup          met           met           met           0 ns at a lockup latch's
                                                                         borrowing
func   internal hold           +0.133 ns     +0.082 ns     +0.044 ns     fast: ``lane0_data[0]`` to
                                                                         ``u_lane0_rx``
func   removal                 +1.013 ns     +0.582 ns     +0.342 ns     lane reset synchronizer to
                                                                         ``u_lane_fifo``
shift  output setup            +0.291 ns     +3.522 ns     +5.192 ns     ``out_frame``
shift  output hold             +6.552 ns     +3.830 ns     +2.526 ns     ``out_frame``
shift  internal hold           +0.133 ns     +0.082 ns     +0.044 ns     the inputs and chain heads
                                                                         included
shift  removal                 +0.608 ns     +0.312 ns     +0.193 ns     ``rst_n`` to the core reset
                                                                         synchronizer
shift  core clock port skew    0.875 ns      0.550 ns      0.365 ns      limit 1.2 ns
bist   all of the above        as ``func``   as ``func``   as ``func``
====== ======================= ============= ============= ============= ===============================

In ``shift`` the scan inputs may change at the rising edge of ``core_clk`` at the pin and are
sampled on its falling edge, so the tester needs no hold beyond its 0 ns budget.

What is not signed off
----------------------

Release 1.4 is the final database of run 35: one ``make signoff`` from a clean checkout of
``8576121`` ended SIGNOFF PASS, ``signoff run --release`` on it SIGNOFF PASS with 30 checks, and every one of the
project's own checks passes (``doc/release.rst``). What stays open for integration:

* the project's clock skew and insertion targets (2.18 ns of skew, latest pin 3.57 ns, slow
  corner); sign-off's clock checks pass
* the idle and partial-load power ratios pass by 0.45 and 0.32 mW (idle 12.7%, partial load
  43.4% of 19.54 mW), just over the 0.3 mW by which two trees of one design have differed
* the kit's extra DRC rules, which sign-off's configuration leaves out; on this GDS four of their
  six parts found 0 markers, and the front-end and latch-up parts had not finished
* what sign-off's own notes leave out (``doc/release.rst``): glitch power, the pads' own current
  in the IR analysis, the insides of the macros and I/O cells in LVS and DRC, and four compare
  points of the RTL comparison that rest on random cycles

The IR and current-density maps of run 35 (``make ir-maps``, ``make current-density``) give 0.68%
VDD and 0.61% VSS at 1.25 times full load, and 24.7% of the DC limit (Metal5, VSS).
