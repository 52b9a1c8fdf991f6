Placement regions by data flow
==============================

In the placements so far, ``bin_counter`` sat in the middle of the die and its read data crossed
about 300 um from the count macros, while the channels between the count macros stayed nearly
empty. ``flow/placement_regions.tcl`` binds each macro's logic to a band in front of its pin edge
before global placement. It is hooked as ``PRE_GLOBAL_PLACE_TCL`` and is off unless
``PLACEMENT_REGIONS=1`` is given, so the default flow is unchanged.

How the bands are made
----------------------

The script matches instances by name and adds the combinational cells that drive the matched
registers' D pins and the macros' inputs, back to the next register (up to 12 levels). A cell that
drives two units joins neither. Each unit gets one region whose band lies between the macro halo
and a depth chosen to fill it to about 46%. The band is cut into strips of 90 um with 10 um
channels.

.. list-table::
   :header-rows: 1
   :widths: 14 46 24 16

   * - Unit
     - Instances
     - Band
     - Cells, fill
   * - ``bin_a0`` to ``bin_b1``
     - the macro's own ``bin_counter`` registers (``read_word[m]``, ``last_word[m]``,
       ``second_word[m]`` and the valid, read, half and forwarding bits) and its collar
       ``u_bist_bin_*``
     - below ``u_bin_a0`` and ``u_bin_b0``, above ``u_bin_a1`` and ``u_bin_b1``, 49 um deep
     - 790 to 811, 46%
   * - ``cal0``, ``cal1``
     - ``u_calib0`` or ``u_calib1`` and its collar
     - below the macro, 79 um deep
     - 927 and 951, 46%
   * - ``tdi``
     - ``u_tdi_accum`` and both collars
     - above both TDI macros, 53 um deep
     - 1,684, 47%

The two macros of one buffer always read and write the same address, so synthesis keeps one set
of ``access_addr``, ``update_addr`` and ``last_addr`` for both (named after index 1 or 3). Those
registers are left out of the bands, and the placer puts them where it likes.

Regions are fences in this OpenROAD, whatever their type. The global placer blocks every region's
area for cells outside its group, and the detailed placer pushes such cells out, so a soft region
was not available. Repair buffers join no group, and the channels between strips give them room
beside the band. The detailed placer reported 0 cells in wrong regions.

Runs
----

Both placements ran in a worktree at commit ``ebaff7e`` with ``make place NUM_CORES=3``, once with
``FLOW_VARIANT=base`` and once with ``FLOW_VARIANT=regions PLACEMENT_REGIONS=1``. The regions run
started from copies of the baseline's synthesis, floorplan and I/O placement results, so both placed
the same netlist in the same floorplan. ``make global-route`` and ``make check-floorplan`` were then
run on each ``3_6_place_repair_timing.odb``. The script and the switch in ``flow/config.mk``, in
their final form, were run once more from synthesis (``FLOW_VARIANT=final``), which gave the same
netlist and the same figures as the regions run.

Wire lengths and capacitances come from an OpenROAD session that is not kept in the repository.
It sums the pin-centre bounding boxes of all signal and clock nets, and reads the total
capacitance of every net on a macro ``A_DOUT`` or ``B_DOUT`` pin with ``report_net`` after
``estimate_parasitics -placement``, with the slow Liberty only. These capacitances are estimates
from the platform's wire model. Sign-off's 77.6 fF is an extracted figure and is not comparable.

===================================================== ================ ===============
Figure                                                base             regions
===================================================== ================ ===============
Wire length, sum of net bounding boxes                1,913,501 um     2,353,739 um
Global route wire length (GRT-0018)                   2,682,250 um     3,174,336 um
Global route resources used, overflow                 7.74%, 0         9.47%, 0
Nets after placement and repair                       40,654           43,216
Utilization after placement (check-floorplan)         54.2%            55.1%
Core clock setup, slow corner, worst                  -0.02 ns         -0.04 ns
Worst slack and TNS of the place report (``out_clk``) -2.11, -10.74 ns -0.97, -6.10 ns
Output lane setup, slow corner (lane report)          +1.69 ns         +2.68 ns
Macro output nets, sum of bounding boxes              43,645 um        27,851 um
Worst output net load, ``u_bin_a0``                   49.2 fF          25.0 fF
Worst output net load, ``u_bin_a1``                   61.6 fF          26.8 fF
Worst output net load, ``u_bin_b0``                   62.3 fF          26.7 fF
Worst output net load, ``u_bin_b1``                   61.2 fF          25.0 fF
Worst output net load, ``u_cal0``                     56.8 fF          62.1 fF
Worst output net load, ``u_cal1``                     59.8 fF          40.0 fF
Worst output net load, ``u_tdi0``                     40.5 fF          38.8 fF
Worst output net load, ``u_tdi1``                     57.8 fF          25.0 fF
Largest move in detailed placement                    240 um           183 um
``make check-floorplan``                              passes           passes
===================================================== ================ ===============

The ``out_clk`` figures are the two-corner artefact described in Placement runs at 115 MHz,
and the output lane line is the one-corner check. Loads are the estimated total capacitance of
the worst net on the macro's data outputs. The worst five macro output nets of each run follow.

======= =============================== ====== ===============
Run     Pin                             Length Load (estimate)
======= =============================== ====== ===============
base    ``u_bin_b0.u_macro/A_DOUT[30]`` 311 um 62.3 fF
base    ``u_bin_b0.u_macro/A_DOUT[20]`` 296 um 62.2 fF
base    ``u_bin_a1.u_macro/A_DOUT[6]``  308 um 61.6 fF
base    ``u_bin_b1.u_macro/A_DOUT[28]`` 306 um 61.2 fF
base    ``u_bin_b0.u_macro/A_DOUT[28]`` 305 um 61.1 fF
regions ``u_cal0.u_macro/A_DOUT[31]``   312 um 62.1 fF
regions ``u_cal0.u_macro/A_DOUT[30]``   246 um 51.2 fF
regions ``u_cal0.u_macro/A_DOUT[29]``   208 um 43.7 fF
regions ``u_cal0.u_macro/A_DOUT[0]``    185 um 43.1 fF
regions ``u_cal0.u_macro/A_DOUT[27]``   189 um 42.3 fF
======= =============================== ====== ===============

What it shows
-------------

The count macros' read data now ends in their own channel, and the worst estimated load there
halves, from 62 fF to 27 fF. ``placed_regions.png`` (``make layout-image`` on the regions run)
shows logic along the pin edges of the count macros and in the west and east channels, which were
nearly empty before. The price is wire length: 23% more by bounding box and 18% more at global
route, with about 2,560 more nets. Most of the extra length, about 312,000 um, is on nets driven
by repair buffers, which we take to be the runs between the centre and the bands at both ends.
Timing at placement is unchanged within 0.05 ns on the core clock.

The calibration macros did not improve. ``u_calib0`` feeds the whole captured word into one
multiplier and adder, so the placer pulls the capture registers towards that logic in the middle of
the band, up to 250 um from the pins at the ends of the macro. ``u_cal0`` ``A_DOUT[31]`` stays
at 62 fF (estimate), within 2 fF of the 64 fF limit. Placing each capture register in front of its pin
would be needed there, and a band cannot do that.

Other trials and what is unchecked
----------------------------------

A trial with the count units alone (``FLOW_VARIANT=bins``) gave 3,098,749 um at global route and
30 to 37 fF on the count macros, so the calibration and TDI bands cost little wire length. A trial
with registers and collars only, without the driving cells, stopped in the timing-driven global
placement with ``[CRITICAL RSZ-2008] buffering pin _54594_/Y: wire step options empty`` and was
not repeated.

The runs used the RTL of commit ``ebaff7e``. The clock tree, detailed routing, extraction and
sign-off have not been run on the regions placement, so the effect on sign-off's macro output
capacitance is not known. Because the script matches synthesized names, a change to the register
names of ``bin_counter``, ``calib``, ``tdi_accum`` or the collars stops it with an error only when a
unit matches nothing at all. The placement stage check in ``flow/stage_inputs.sh`` does not list the
script, so a trial needs its own ``FLOW_VARIANT``.

Trial to global route with the current flow
-------------------------------------------

The regions placement was taken on to the clock tree and global route with the flow and RTL of
commit ``cbc65f9`` (``make finish FLOW_VARIANT=regions PLACEMENT_REGIONS=1 NUM_CORES=4`` in a clean
clone, everything built from synthesis). Run 24 (commit ``a96c640``, the same RTL and, before the
ECO, the same flow) is the baseline. Figures are the flow's own logs and reports (``5_1_grt.log``,
``4_cts_clocks.rpt``), slow corner, func mode.

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Figure
     - Run 24 (default flow)
     - Regions
   * - ``core_clk`` insertion at the tree, late (skew)
     - 2.54 to 4.67 ns (2.14 ns)
     - 2.44 to 5.29 ns (2.86 ns)
   * - Global route wire length (GRT-0018)
     - 3,038,630 um
     - 3,686,299 um (+21%)
   * - Global route usage, overflow
     - 13.21%, 0
     - 16.54%, 0
   * - Setup at global route, before its repair
     - -0.711 ns, 167 endpoints
     - -1.258 ns, 182 endpoints
   * - Setup after the global route's repair
     - -0.003 ns, 2 endpoints
     - -0.708 ns, 93 endpoints (``u_line_proc`` ``corrected_counts``)
   * - Incremental global route after that repair
     - 0 overflow
     - GRT-0116, congestion: the run stopped

The bands pull the count, calibration and TDI logic to the macros' pin edges, and the line
processor, which reads all four count buffers and the TDI memories, is left with paths across the
bands: its ``corrected_counts`` registers are the worst endpoints, 0.7 ns short after repair. The
repair's 245 buffers and 461 upsized cells then overflowed the global route. The wider spread of
sinks also makes the clock tree 0.6 ns later and 0.7 ns more skewed, against the clock targets.
The regions are therefore not taken; the macro output loads that motivated them are met in the
default flow by the ECO's repair (run 24's sign-off, electrical).
