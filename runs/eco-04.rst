.. ===========================================================================
.. eco-04.rst : the electrical repair stage on run route-09's build
.. ===========================================================================

=====================================================
Run eco-04: The Electrical Repair on Route-09's Build
=====================================================

1. What was run
===============

Run route-09 (``runs/route-09.rst``) took the mended RTL of commit
a01f4bd through the whole flow and failed sign-off on one check: 14 pins
at FF (8 at SS) of ``net16291``, the 73-load scan enable of lens 1's span
queue, read up to 323.3 ps against the 320 ps slew limit after the ECO's
route in place had rerouted that net.  Commit a928d24 adds a stage after
the ECO (``flow/eco_electrical.tcl``, the Makefile's target
``5_route.odb``): it reads the ECO's database and extraction, upsizes
the driver of each signal net with a pin over 95 % of the slew limit or
over its capacitance limit, legalizes with every other cell locked, and
hands the nets to the ECO's own route session in a results folder of its
own; a last session lists every pin over its limit on the new
extraction.

Run eco-04 is that stage on route-09's build (``/var/cache`` folder of
the route-09 clone, 8 threads): the ECO's outputs were renamed to the
stage's input names (``5_4_eco_routed.odb``, ``.sdc``, ``.spef``) by
hand, the clone was brought to commit a928d24, and ``make signoff
NUM_CORES=8`` redid only the new stage, the final report, the GDS and
the sign-off step, since no other stage's inputs changed.  Its first
sign-off run (commit a928d24) failed only on the pending row of the
miss, which the command asks to remove once nothing fails under it;
commit f7d137d removes the row, and the clone, brought to it, ran
``make signoff NUM_CORES=8`` again (the sign-off step only).

2. The stage
============

.. table:: The electrical repair of run eco-04 (start 06:04)

   ================================  ===========  ======================================
   Session                           Time         Result
   ================================  ===========  ======================================
   resize                            3 min        14 pins over the limits, all on
                                                  net16291; place16292 BUFx10_ASAP7_75t_L
                                                  -> BUFx24_ASAP7_75t_L (no candidate
                                                  reached 304 ps: BUFx24 310.3 ps at FF
                                                  on the old wire); legalized, 2 nets
                                                  cleared, every pin within its guides
   route, attempt 1                  20 min       pin access 5.4 min; 213 pins met
                                                  without a via within 8 um of the
                                                  change, 172 nets cleared, 174 to route;
                                                  stopped on DRT-1231 at
                                                  u_bilinear_l1.filt_texel[7]$_DFF_P_/SE
   route, attempt 2                  44 min       175 nets routed to 0 violations in 6
                                                  passes (359, 56, 48, 1, 1, 0), 31 min;
                                                  router peak 42.2 GB; 13 kept nets
                                                  changed
   check                             2 min        setup +16.6 ps, hold +2.3 ps (the
                                                  flow's timing); no instance pin over
                                                  its slew or capacitance limit
   final report and GDS              8 min        GDS written at 07:20
   ================================  ===========  ======================================

The 13 kept nets that the route changed are ``_011775_``, ``_029573_``,
``u_cache_l0.rdata_b[65]``, the root of ``cfg_clk``
(``cfg_clk``, ``clknet_0_cfg_clk``) and the trunk of ``core_clk``
(``clktrunk_core_clk_1_net`` and its seven nets of levels 0 to 2), which
run over the resized buffer.  The router rips up and reroutes every net
in its windows round a change, whatever its wire type (pending row
hold_eco).  The tree's figures moved by 0.1 ps (below).

The candidates came from the timer's equivalent cells of the driver's
own library, wider than it and outside the flow's dont-use list, tried
narrowest first on the extracted wire: BUFx12, BUFx12f, BUFx16f and
BUFx24.  None reached the stage's 304 ps, so it took the best, with a
warning.  The new route of the net then read 317.4 ps at FF at
``place16290/A`` in the sign-off command, 7.1 ps above what BUFx24 gave
on the old wire: the margin held the pin under the limit, by 2.6 ps.
The net is limited by its own wire (73 loads over lens 1's span queue,
its interpolator and its filter), which a split of its loads would
shorten.

3. Sign-off
===========

The sign-off command ran twice on the same final layout.

- Commit a928d24 (``scripts/final_checks.sh``, 07:20 to 08:19):
  SIGNOFF FAIL, 27 passed, electrical failed on one item only,
  ``pending/slew/*``: "nothing fails under the pending row
  ``stch:electrical:slew/*``: remove the row".  Every slew and capacitance
  item passed.  The project's own checks passed (8 of 9, the ninth being
  the sign-off run).
- Commit f7d137d, the row removed (08:31 to 09:27): SIGNOFF PASS, 28
  passed, with frozen, antenna, rebuilt, levels, faults and record not
  applicable.  The project's own checks all passed, 9 of 9 with the
  sign-off run (09:33).  The command's record is kept as
  ``runs/eco-04/signoff.csv`` (equal to the first run's), and
  ``runs/signoff.csv`` stays release 1.1's.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1466 s
         slew/func/SS: 0 pins over; worst place16290/A 0.2959 ns (at most 0.32)
         slew/func/FF: 0 pins over; worst place16290/A 0.3174 ns (at most 0.32)
         capacitance/func/FF: 0 pins over; worst _181010_/Y 17.39 fF (at most 23.04)
   SIGNOFF PASS stch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off figures of run eco-04 against route-09

   ==============================  ======================  ======================
   Figure                          route-09                eco-04
   ==============================  ======================  ======================
   setup at SS (func)              +16.6 ps                +16.6 ps
   hold, worst (FF, both modes)    +3.8 ps                 +3.9 ps
   timed endpoints                 109,588                 109,588
   placed cells                    136,965                 136,965
   cell area, placed               20,857 um2              20,857 um2
   wire                            887,777 um              887,774 um
   power on the workload, SS       77.63 mW                77.63 mW
   static IR drop, VDD and VSS     1.05 %, 1.23 %          1.05 %, 1.23 %
   signal slew, worst              323.3 ps (FF), 14 pins  317.4 ps (FF), none
                                   over 320 ps             over
   clock-pin slew (sign-off)       42.7 ps                 42.7 ps
   port skew (core_clk)            20.4 ps                 20.5 ps
   register insertion, max (own)   265.8 ps                265.7 ps
   register skew (own)             37.6 ps                 37.6 ps
   clock-pin slew (own)            49.1 ps                 49.1 ps
   SLVT share                      12.38 %                 12.38 %
   longest texel read route        43.13 um                43.13 um
   ==============================  ======================  ======================

The function, coverage and mutant figures equal route-09's, since the RTL
and benches did not change (0.8806 texels per cycle, 34,887 cycles; lines
98.8 % and branches 97.8 %; 28 of 30 and 19 of 20 mutants caught).

4. Folded steps
===============

The folded steps' routed slack at SS (design review D25) was read with
``scripts/step_paths.sh`` on the final database and the stage's
extraction (``5_route.spef``, the RC rules that the sign-off command
uses too), during the second sign-off run.  The whole block reads
+16.6 ps, as sign-off did.

.. table:: Worst routed setup slack at SS by part of the mapping pipelines (run eco-04)

   ================  =====================  =====================
   Part              Lens 0                 Lens 1
   ================  =====================  =====================
   azimuth           +103.9 ps (stage 1)    +131.1 ps (stage 2)
   off-axis          +79.3 ps (stage 0)     +119.2 ps (stage 2)
   rotation          +117.5 ps (stage 3)    +105.5 ps (stage 4)
   polynomial        +51.6 ps (front 1)     +64.6 ps (front 1)
   ================  =====================  =====================

The weakest part is now the first stage of lens 0's front multiplier
(+51.6 ps, 19 levels, from ``u_map_l0.u_axis.out_valid``); lens 1's,
the weakest in route-08 at +31.8 ps, reads +64.6 ps.  Both start at the
registered valid bit that selects the multiplier's operands.

5. Not checked
==============

- The run is not a release run: it continued route-09's build from the
  ECO's layout, renamed by hand, and its checkout moved from commit
  639a240 to a928d24 and f7d137d between steps.  A clean checkout of
  f7d137d would redo every stage; that the ECO repeats exactly at 8
  threads rests on runs release-1.1 and release-1.2 (``runs/release-1.2.rst``,
  section 2), not on a run of this commit.
- ``signoff run --release`` was not run on this build.  ``make views``
  was (09:36 to 10:10, PASS: LEF 478 pins against 478 ports, SS and FF
  models within 0.00 ps of the flat timing, GDS and database equal to the
  files the second sign-off run judged), and the integration notes give
  its figures.
- The stage's margin was not met (317.4 ps against 304 ps), and a load
  split of the net was not tried.
