.. ===========================================================================
.. place-05.rst : placement of the committed RTL after the throughput fix
.. ===========================================================================

===========================================
Run place-05: Placement of the Release RTL
===========================================

1. Result
=========

The RTL of commit 15f42e5 (blind spans, ten-entry join) was synthesized
and placed with the flow of commit 6ce7c66 on 8 threads, from an empty
build folder.  Timing at SS with scan flops, clock gates, 5 % OCV and
30 ps uncertainty, ideal clocks and placement parasitics::

   global placement    setup WNS  +4.6 ps, TNS    0.0 ps, hold WNS 12.6 ps
   detailed placement  setup WNS  -5.3 ps, TNS -141.3 ps, hold WNS 12.5 ps

All 48 failing endpoints are the use counters of u_tag_l0's slots
(``u_tag_l0/g_slot[0].count[4]``), whose next value depends on the
registered lookup result and the release mask in one cycle.  Every other
unit keeps at least +17.8 ps (u_map_l0); the cache read paths keep
+124 ps.  The miss is inside the 47 ps allowed before the clock tree.

.. table:: Figures of the run

   ===============================  ==============
   Figure                           place-05
   ===============================  ==============
   Synthesized cells                184,307
   of which buffers and ties        13,743
   Synthesized flops                31,004
   Placed cells (no fill or tap)    176,552
   Cell area after placement        26,694 um2
   Utilization after placement      55 %
   Global placement overflow        0.193
   SLVT share                       21.39 %
   Scan chains                      8 of 3,832 flops
   ===============================  ==============

``make check-floorplan`` passed on the placed database, and
``signoff run --early`` was run on the global placement (section 2).

2. Faults found
===============

The early sign-off run failed its sdc check on ports whose delays no
configured budget gave: scan_in in func, and every port in shift::

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more:
        no [[timing.port]] gives input_ns (the SDC has [0, 0.47] ns as written at SS)

The sign-off configuration now states those budgets (half a period for
scan_in in func, 2 ns of the 10 ns tester period for every port in
shift).

The region report estimates the longest read route at 114.32 um from
cell centres, against 60 um::

   bounding box     (152.66, 59.67) to (204.17, 177.39) um, 51.52 x 117.72 um
   from             u_texel_rf/g_column[4].bank_l1[104]
   to               u_bilinear_l1/in_p00[14]/D

The region was sized at 55 % density of its cells' area, which made it
117.7 um tall in the 48 um channel.  Run place-06 sizes it at 75 %.

3. Not checked
==============

Hold is not judged before the clock tree.  No clock tree, route, GDS or
full sign-off run exists for this netlist.
