.. ===========================================================================
.. eco-01.rst : incremental hold ECO on run route-02's database
.. ===========================================================================

===========================================================
Run eco-01: Incremental Hold ECO on Run route-02's Database
===========================================================

1. Result
=========

The hold ECO of ``flow/eco.tcl`` was made incremental and run on a copy of
run route-02's routed database (``5_route.odb`` and ``5_route.sdc`` of the
hierarchical netlist, routed with no violation) in a
build folder of its own, on 4 threads.  The repair and the incremental
global routing completed, but the detailed router stopped twice on a pin
without an access point (DRT-1231), the second time in its third pass, so
the run produced no routed database and no timing after routing.  The
automatic change to a full reroute after a second stop was added after
this run and was tried only on the small gcd design.

The figures below compare the full reroute of run route-02's fourth ECO try
(8 threads) with this run (4 threads).

.. table:: Hold ECO, full reroute against incremental

   ====================================  =========================  ===============================
   Figure                                Full reroute (route-02)    Incremental (this run)
   ====================================  =========================  ===============================
   Hold WNS / endpoints before           -90.4 ps / 6,621           -90.4 ps / 6,622
   Setup WNS / TNS before                -11.1 / -23.9 ps           -11.1 / -23.9 ps
   Hold WNS at the end of repair         +5.0 ps                    +4.1 ps (RSZ-0064)
   Cells new, moved or resized           5,558                      5,717 (4 port buffers)
   Nets routed again                     203,360 (all)              12,840
   Violations after the first pass       57,072                     9,171
   Violations after the second pass      7,503                      364
   Detailed route result                 0 violations               stopped, DRT-1231
   Hold / setup WNS after routing        -3.4 / -12.4 ps            not reached
   Wall time                             83 min (8 threads)         2 + 7.5 + 63.6 min, stopped
   Memory peak                           34.8 GB                    1.6 / 10.9 / 29.1 GB
   ====================================  =========================  ===============================

2. Causes found
===============

Extraction broke the incremental route.  OpenRCX rewrites the routed wires
that it extracts, and the detailed router then reads untouched nets as
broken.  On the gcd design, extracting before routing gave 5,574
violations after the first pass and stopped the router, while the same ECO
without extraction routed clean::

   Error: _009_ 2 pin not visited #guides = 9
   Error: checkConnectivity break, net _009_
   [ERROR DRT-0206] checkConnectivity error.

This is the crash of run route-02's third ECO try.  The ECO now extracts in
a session of its own and reads the SPEF.

The repair and the incremental global router already remove the wires of
every net that they change (on gcd, 19 nets in repair_timing and 76 in
``global_route -end_incremental``), so the ECO's own clearing finds few
wires left.  A hook of global routing that adds cells before the
incremental mode starts (the port buffers of ``flow/grt_pre.tcl``, which
route-02's database predates) leaves their nets unrouted, so each cell it
changed is moved one site away and back once the incremental mode runs.

The router reads its pin access from the database (``pin_access``, then
``detailed_route -no_pin_access``), so pin access runs once.  It took 23
minutes on 4 threads and left 1,492 routed nets with a pin without an
access point, whose wires were removed.  The router still stopped twice::

   [ERROR DRT-1231] Pin u_reg_bank/step_v_z_l0\[2\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_point_fifo_l1/u_queue/g_entry\[1\].data\[25\]$_DFF_P_/D does not have access point

The first came in the first pass and was handled by removing the wires of
that pin's net and routing again.  The second came in the third pass, 63
minutes into the step, and stopped the run.  Both pins had a preferred
access point in the database before routing.  The first flop abuts a new
delay cell (``hold39519``, HB4xp67), and the second has no new cell beside
it in its row, so the cause is not known.

3. Other findings
=================

The repair with the flow's dont-use list stalled at -66.6 ps on
``u_join/g_entry[1].data_l1[14]$_DFF_P_/SI`` for over 4,800 iterations, so
the ECO keeps the full library, as before.  The timer's second mode
(``set_mode``, ``define_scene``) did not switch back to the first and
crashed in the CRPR search (signal 11), so the shift-mode repair clears
the constraints (``sta::clear_sta``) and reads the shift SDC, on
global-route estimates.  The port buffers that the global-route hook adds
left the repair on wire load models for their nets::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

In one session with the repair, the detailed router reached 33.7 GB at 10 %
of its first pass and was stopped with 1.8 GB of the machine left.  In a
session of its own it peaked at 28.4 GB.

The repair step also ran with the shift constraints under work
(``flow/flow_shift.sdc`` on ``constraints/shift.sdc``, before their commit).  After the functional repair it found 3,185
shift hold endpoints at -62.6 ps on global-route estimates and repaired
them to +5.0 ps with 322 buffers and 12 resized cells, in 273 seconds.  The
step then took 13.8 minutes and 10.1 GB, and left 14,028 nets to route
again.  This database was not routed.

4. Not run
==========

No incremental ECO on this database has routed clean yet, so hold and
setup after routing, the antenna check and fill were not reached.  The
shift-mode repair was routed on gcd only, with a test SDC.  The automatic full
reroute after two DRT-1231 stops ran on gcd only, with the router's error
simulated.
