IR-drop and current-density maps of run 15
==========================================

The maps come from sign-off's static IR analysis of run 15's routed layout at full-load power,
fed from the real supply pads (the ``r15b`` sign-off run, ``ir`` section). ``scripts/ir_maps.py``
bins the results into 20 um cells over the 3,950 x 1,580 um die and keeps the worst value in each
cell. Static drop scales linearly with load, so every pin's drop at full load is multiplied by 1.25
to give the drop at 1.25 times full-load power. The current-density figures are made by
``scripts/current_density.py`` at the same 1.25 times load, against the technology LEF's DC limit
of each metal and via layer. The map shows the worst layer of VDD and VSS in each cell.

============================ ======================================================= ======
Figure (1.25 x full load)    Worst value and place                                   Target
============================ ======================================================= ======
Static drop, VDD             0.87% of 1.2 V (10.4 mV) at 2023, 1085 um               2%
Static drop, VSS             0.78% of 1.2 V (9.3 mV) at 2178, 1089 um                2%
Supply current density       31.9% of the DC limit, Metal5 of VSS at 3641, 485 um    70%
============================ ======================================================= ======

Both rails peak in the middle of the upper core half, which lies furthest from the six supply
pads. The highest density is on the VSS straps at the right-hand end of the core, next to the
pad feed. The density figure equals the one that ``scripts/current_density.sh`` reported for
the same run.

The pictures were made with the command behind ``make ir-maps``, on run 15's final database and
sign-off's ``ir`` folder of that run::

    $PYTHON_EXE scripts/ir_maps.py --odb build/flow/results/ihp-sg13g2/cordoba_chip/r15_eco/6_final.odb \
      build/signoff/r15b/ir build/h_maps/maps

The script stops with ``FAIL ir_maps`` and writes no picture when an input file is missing or a
row does not parse. It was seen to fail on a missing ``VSS.current.csv`` and on a
``VSS.current.csv`` and a ``VDD.voltage.csv`` cut off in the middle of a row.

The drop maps rest on a linear scaling of the full-load analysis, not on a second analysis at
1.25 times the power. The pad cells' own pins show as isolated cells around the core.

.. image:: ir_vdd.png

.. image:: ir_vss.png

.. image:: current_density.png
