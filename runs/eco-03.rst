.. ===========================================================================
.. eco-03.rst : the ECO's route with every kept net held
.. ===========================================================================

=====================================================
Run eco-03: The ECO's Route with Every Kept Net Held
=====================================================

1. What was run and read
========================

Run eco-02 (``runs/eco-02.rst``) left the ECO rerouting more than the nets
it changed: it clears on purpose the nets of scan flop pins met without a
via near a change (12,824 nets), and the router changes nets in its
windows round a change (80 in eco-02, 8 of the 10 clock tree nets with the
non-default rule among them).  Holding the kept nets as special nets in
the database's own session had made the router diverge on the flow's gcd
design.  This record follows the next attempt: the router runs in a
scratch session read from a DEF in which every kept net is special
wiring, and the routed nets' wires are copied back into the database
(commit 565df68, ``flow/eco_hold.tcl``, ``STCH_ECO_HOLD=1``).

Run: on the flow's gcd design (``5_2_route.odb`` and ``5_route.odb`` of a
stock gcd build of this machine's flow, one net in 15 cleared as the
change), scripts in scratch folders and the ECO's own sessions of
``flow/eco.tcl`` through the flow's ``run`` target; on the whole block,
the ECO stage with ``STCH_ECO_HOLD=1`` on 6 threads in the build folder
of run eco-02, which holds release 1.0's routed database (extraction and
repair through ``make``, the route and scratch sessions with the
Makefile's commands).  The whole-block run used the working tree that
became commit 565df68 before three additions made after it: the retry of
held nets named by violations, the 16-pass end of attempts that can
retry, and the retry file's ``pin``/``net`` lines.  The first whole-block run was
stopped in its first scratch route (section 4); a second one, with the
retries, routed to 0 violations and changed no kept net (section 5).  Nothing of this record went
through the sign-off command.

2. Holding nets in the database's own session
=============================================

The router reads a net marked special as fixed wiring only when the net
comes from a DEF.  Marked special in the database's own session (the wire
detached, its shapes written as special wiring, its guides removed), the
router routed the held nets again and changed many others:

.. table:: gcd, 28 of 431 nets cleared, the two non-default-rule nets held

   ==========================================  ==========  ===================
   Hold                                        Held nets   Kept nets changed
                                               routed      by the router
                                               again
   ==========================================  ==========  ===================
   none (route in place)                       --          1 (``clknet_0_clk``)
   special in the session, shapes as they are  2 of 2      133
   special in the session, M4-M7 widened       2 of 2      133
   special in the session, all layers widened  2 of 2      133
   the same, pins of held nets marked special  2 of 2      133
   special wiring read from a DEF              0 of 2      0 of 401
   every kept net special wiring from a DEF    0 of 403    --
   ==========================================  ==========  ===================

Each route ended with 0 violations.  The in-place route of the ECO's own
``route`` session (``STCH_ECO_HOLD=0``) changed ``clk`` and
``clknet_0_clk``, gcd's two nets with the tree's non-default rule, as the
whole block's ECO did in release 1.0 and eco-02.

3. The held route on gcd
========================

With ``STCH_ECO_HOLD=1`` the ECO's route session writes the cleared
database, the DEF, the guides of the nets to route and the block's
routing layers (which a DEF does not carry: 2 to 7, clock 5 to 6 on the
block); the scratch session reads the flow's LEFs, the DEF and the
guides, runs pin access and the router with the main route's settings,
and writes each routed wire op by op; the splice session copies them back
with the wire encoder and reads each one back, comparing it op by op
(patches and junctions included) with what the scratch session wrote.
On gcd: 28 nets routed, 403 held, 14 wire boxes of the two
non-default-rule nets widened on M4 to M7 by the rule's extra spacing,
0 pins without access, 0 violations, 28 wires copied back equal, and
FLW-0970 found 0 kept nets changed.  A second attempt with a retry file
naming one held net and one pin cleared 12 nets (the named net, the pin's
net and 10 nets within 0.2 um of the pin) and routed 40 to the same end.

The copy's own check (FLW-0980) was seen to fail: with one junction id of
the dump raised by one, the splice stopped, naming the net.  Copying all
159,194 wires of release 1.0's ``5_route.odb`` into the same database with
every wire removed took 54 s and read back equal for every net (the dump
of the same wires took 24 s); the block uses no block vias of its own.

4. The held route on the whole block
====================================

.. table:: Whole block, first scratch route (6 threads; release 1.0's
           routed database after the ECO's repair of 688 cells)

   =====================================  ==================================
   Figure                                 Value
   =====================================  ==================================
   nets to route                          2,177 (the in-place ECO: 15,001)
   nets held                              157,017; 84 wire boxes of the ten
                                          non-default-rule nets widened
   pin access (scratch session)           3 min 35 s; 0 pins of nets to
                                          route without an access point
   passes 0 / 1 / 2 / 3 / 5               1,196 / 115 / 55 / 8 / 6
                                          violations
   passes 5 to 20                         6 violations each
   router peak                            38.3 GB (pass 0 and 1)
   =====================================  ==================================

The run was stopped at the 21st pass by a guard that ended it when the
machine's free memory fell under 8 GB, as the release 1.1 run's main
route on the same machine climbed.  The router report, which it writes
at its end, was therefore not written, and the six violations were not
read.  With every neighbour held, the router could not mend them in 15
passes.  Commit 565df68 therefore ends an attempt that can hand its
violations on after 16 passes (``STCH_ECO_HOLD_END_ITER``), names the
held nets in its violations in the retry file, and lets the next attempt
route them as well; that path ran on gcd only (section 3).

Memory: the held route peaked at 38.3 GB for 2,177 nets, against 46.6 GB
for eco-02's 15,001 nets in place.  Its first two passes still visit every
window of the die, each window with every held shape in it, which fits
the router's batch behaviour found in eco-02 (section 6 there).

5. The held route on the whole block with retries
=================================================

After the release run had finished, the ECO stage ran again on the same
build folder with ``STCH_ECO_HOLD=1`` (commit 772f26b): extraction and
repair through ``make`` on 3 threads beside CI (the make was stopped in
attempt 1's scratch session once CI had ended), then the route and
scratch sessions of attempt 1 again, and after them attempt 2, on 12
threads with the Makefile's commands.

Attempt 1, ended after 16 passes: the same 2,177 nets and the same
violation counts as in section 4 (1,196 / 115 / 55 / 8 / 8 / 6, then 6 to
the 16th pass), so the route repeats across 6 and 12 threads; session 19
minutes, router peak 39.3 GB.  Its report held 6 violations on 3 places,
each between a net routed by the ECO and a held net:

.. table:: Violations left by the first held attempt

   ===========================  ========================================  =====
   Rule (layer M2)              Nets                                      Count
   ===========================  ========================================  =====
   short                        ``net15097`` (held), ``net18605``         1
   short                        ``u_dir_gen.g_component[2].low_q[15]``    1
                                (held), ``net18615``
   spacing, end-of-line         ``u_map_l1.u_axis.g_step[8].side_q[15]``  4
                                (held), ``net18589``
   ===========================  ========================================  =====

The session named only ``net15097`` for the retry: it read each report
line as a Tcl list, which dropped the backslashes of the escaped names,
so the other two were not found (fixed in commit 7da8df1, seen on a fake
report).  The retry file was completed by hand with the two names, and
attempt 2 cleared the 3 nets and routed 2,180.

Attempt 2 (route session 04:04, scratch to 04:21, splice to 04:25):
2,180 nets routed with 157,014 held, pin access 2.1 minutes with 0 pins
without an access point, violations 1,210 / 115 / 41 / 2 / 2 / 0 by pass,
route 14.3 minutes, router peak 39.2 GB; 2,180 wires copied back and
read back equal; FLW-0970 found 0 kept nets changed; 0 antenna
violations; the ECO's own report after extraction: setup +11.2 ps at SS,
hold +3.5 ps (func).  No DRT-1231 stop in either attempt.

.. table:: The ECO's route on release 1.0's routed database

   ==================================  ====================  ====================
   Figure                              eco-02 (in place)     eco-03 (held)
   ==================================  ====================  ====================
   nets routed                         15,001                2,177, then 2,180
   kept nets cleared on purpose        12,824                3 (named by the
                                                             first attempt)
   kept nets changed by the router     80 (8 of 10 with the  0
                                       non-default rule)
   DRT-1231 stops                      0                     0
   router violations at the end        0                     0
   route sessions                      47 min (8 threads)    19 + 17 min (12
                                                             threads)
   router peak                         46.6 GB               39.3 GB
   setup / hold, the ECO's report      +6.5 / +3.4 ps        +11.2 / +3.5 ps
   ==================================  ====================  ====================

This layout did not go through the final stage, the GDS or the sign-off
command: the session had no time left for them.

6. What is open
===============

- The held route finished on the whole block (section 5) but has not gone
  through the sign-off command, nor through a clean-checkout ``make
  signoff``.  Later, with commit 9d77896 (which makes the held route the
  default), the final stage and the GDS were made from section 5's
  5_route.odb (``make -o`` on that database, 6 threads, 04:53 to 05:05 on
  December 27); ``scripts/final_checks.sh`` then ran there, but the
  sign-off command reads the layout from the checkout's build/ folder,
  which did not hold this build, and failed on a missing 6_final.odb
  (with check_floorplan and layout_metrics, for the same reason).  It was
  not run again: the clean-checkout run release-1.2 of commit 9d77896,
  which routes with held nets by default, needed the machine's memory,
  and two sign-off runs at once had filled it in run release-1.1.
- Its retry was completed by hand once (the bug of commit 7da8df1); the
  fixed retry has not run on the whole block.
- Each attempt's first two passes still visit every window of the die
  (11 to 16 minutes on 6 to 12 threads), and the retry repeats them.
- The widened boxes keep new wires at the rule's spacing from the ten
  clock nets on M4 to M7 only; on M1 to M3 the held shapes keep the
  layer's own spacing.
