Window depth from the first synthesis
=====================================

The plan sizes the chip with ``WINDOW_DEPTH`` and asks for the depth that brings the first
synthesis nearest 32,000 logic cells. We synthesized the same RTL (commit of the infrastructure
units, all twelve bench runs passing) four times with ``make synth`` and only the default of
``WINDOW_DEPTH`` in ``rtl/cordoba_core.sv`` changed, and read the counts with
``signoff run --only size``. The figure is signoff's ``logic_cells``, which leaves out buffers and
ties.

============ =========== =========== =========
Depth        logic_cells synth_cells registers
============ =========== =========== =========
8            32,162      41,355      4,190
12           34,019      43,730      4,350
13           34,441      44,271      4,390
16           36,546      47,019      4,511
============ =========== =========== =========

An entry costs about 460 cells in the flat netlist. The unit synthesis of ``coinc_window`` alone
gave 3,871 cells at 8 entries and 7,328 at 16, so the window is about 2.4 times the plan's
estimate, and the rest of the chip (about 28,300 cells) is close to the plan. Depth 8 is 162
cells above the target and every larger depth is further away, so the chip uses 8. The longest
coincidence time is then 32 units of 2.5 ns (80 ns).

A count taken earlier in the day at depth 9 (32,820) came from RTL that was still changing, so
it is not in the table.

What this costs: with 8 entries, full load with unmerged hits and a coincidence time near 80 ns
fills the window, and the oldest entries are then forced out and counted in WINDOW_FULL (review
finding S2). The workload case runs at full load with paired hits and does not fill it.
