.. ===========================================================================
.. place-02.rst : placement with the texel region on the site grid
.. ===========================================================================

=======================================
Run place-02: Placement of the Full RTL
=======================================

1. Result
=========

The netlist of run place-01 was placed again with the texel region snapped
to whole sites and rows and sized at 55 % of its cells' area (48 x 115 um,
placer utilization 73.4 % against 99.2 % before).  Detailed placement
passed and ``make check-floorplan`` passed on the placed database.  Timing
at SS with scan flops, clock gates, 5 % OCV and 30 ps uncertainty, ideal
clocks and placement parasitics, is given in the table below.

.. table:: Slow-corner timing at placement

   =====================  ==========  ==========  ============  ========
   Stage                  WNS (ps)    TNS (ps)    Overflow      Cells
   =====================  ==========  ==========  ============  ========
   place-01 global        +0.9        0.0         0.099         181,555
   place-02 global        +14.4       0.0         0.0995        181,450
   place-02 detailed      +15.1       0.0         -             181,477
   =====================  ==========  ==========  ============  ========

All of the 20 worst endpoints lie in the CORDIC stages of the mapping
pipelines (13 in u_map_l1, 6 in u_map_l0, for example
``u_map_l1/u_azimuth/g_step[2].g_next.y_q[21]``), except the reset arc to
``axi_rd_rready`` at +31.9 ps.  The worst endpoint slack of every other
unit is at least +45 ps (u_dir_gen), and the cache read paths keep
+181 ps.

2. Faults found
===============

The placed database holds two electrical faults that repair left alone::

   u_queue_l0/g_entry[0].data[14]$_DFF_P_/SE  320.00 305631.78 -305311.78 (VIOLATED)
   u_texel_rf/_17139_/A                       320.00    841.19   -521.19 (VIOLATED)

The first is scan_en, one net of 31,106 pins behind a single port
buffer.  The functional constraints hold scan_en at 0, and the resizer
does not repair a constant net.  The flow now reads its own constraints,
which source the functional ones and leave scan_en free with an input
delay; in a trial on this database ``repair_design`` then built a tree of
1,261 buffers for it.  The second group, 365 pins in u_texel_rf, hangs on
nets that a tie cell in another unit drives through an inverter, because
hierarchical synthesis stops constants at the module boundary.
Synthesis now optimizes constants across the hierarchy
(``SYNTH_OPT_HIER``).  Both changes go into run place-03.

3. Not checked
==============

Hold is not judged before the clock tree.  The hold figure in the run
table is the ideal-clock value at SS.
The longest route from a register file storage flop to a filter input
(requirement 8) is not measured before routing.
