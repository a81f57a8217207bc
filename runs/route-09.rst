.. ===========================================================================
.. route-09.rst : the mended RTL through the whole flow
.. ===========================================================================

=============================================
Run route-09: The Mended RTL Through the Flow
=============================================

1. What was run
===============

A fresh clone of commit a01f4bd with an empty build folder (a link to a
folder under /var/cache) ran ``make signoff NUM_CORES=8`` in one go from
00:04: synthesis, floorplan, placement, tree, global and detailed
routing, the ECO, the final report, the GDS, ``scripts/final_checks.sh``
with the sign-off command and the project's own checks.  Commit a01f4bd
holds three mends of faults seen at the block's ports, on the folded
block of run route-08 (commit 01f6f63):

- the register bank loads the reset values of FACE_BLOCKS and FRAME_SIZE
  that the interface datasheet gives (0x00000101 and 0x0000F0F0), through
  each word's writable-bit mask;
- the write master raises WVALID once a burst's address has been
  presented, not once AWREADY has accepted it (AMBA AXI4, A3.3.1);
- the tag stage splits a span whose box could hold two tiles of one cache
  slot and takes it one texel at a time (specification, section 5.2),
  where the lookup used to wait on its own pin for ever.

The flow's scripts and settings are route-08's.  Before the sign-off step
the clone was brought to commit 639a240, which adds the extra bench
``port_rules_tb`` to the sign-off configuration and changes documents,
the reference model's reset value of FACE_BLOCKS and tests, none of the
flow's inputs.

2. Stages
=========

.. table:: Stages of run route-09 (8 threads, start 00:04)

   ================================  ===========  ======================================
   Stage                             Time         Result
   ================================  ===========  ======================================
   synthesis                         3 min        133,212 cells, 126,724 logic cells,
                                                  17,992 um2, 25,610 flops
   floorplan and placement           16 min       setup +4.5 ps before the repair,
                                                  +47.2 ps after it
   clock tree                        20 min       2,633 leaf drivers; setup +0.1 ps,
                                                  hold +5.0 ps
   global route                      15 min       no overflow, 1,136,267 um, setup -5.3
                                                  ps (TNS -8.2 ps), hold -3.0 ps
   pin access and detailed route     82 min       0 violations (passes 0 to 7: 38,324,
                                                  5,297, 3,998, 139, 6, 2, 2, 0); router
                                                  peak 40.8 GB
   ECO (repair and route in place)   69 min       setup -11.6 ps before, +18.5 ps after
                                                  the repair; 543 cells on 1,074 nets;
                                                  11,188 nets routed, no DRT-1231 stop,
                                                  0 router violations; 85 kept nets
                                                  changed; router peak 42.3 GB
   final report and GDS              10 min       GDS written at 03:40
   ================================  ===========  ======================================

From start to GDS the run took 3 hours 36 minutes (route-08: 3 hours 4
minutes).
Synthesis gave 1,314 logic cells, 131 um2 and 112 flops more than
route-08's: the span queues hold three more flag bits an entry, and the
tag stages the split's control and sum selects.  Placement, the tree and
global routing came out within a few picoseconds of route-08, and global
routing ended at -5.3 ps against route-08's +5.3 ps, which the ECO's
repair covers (it took route-08 from -9.3 to +17.3 ps).  The detailed
route needed two more passes and 82 minutes against 55, from a similar
start (38,324 violations against 37,012); its passes 0 and 1 took 23 and
26 minutes, and no other job of size ran beside them.

3. Memory
=========

The detailed router peaked at 40.8 GB and the ECO's router at 42.3 GB
(route-08: 40.6 and 42.0 GB).  The machine's used memory, sampled every
30 s from the start of global routing, peaked at 42.1 GB during the
ECO's route, with no swap in use at any sample (a 32 GB swap file was
on).  The block still routes on a 48 GB machine without swap if nothing
else of size runs beside it; that was not tried with the swap file off.

4. The ECO
==========

The ECO's repair found setup at -11.6 ps at SS on the routed layout
(route-08: -9.3 ps) and hold at -9.0 ps, and left setup at +18.5 ps with
273 hold buffers in the functional mode, then repaired the shift mode's
hold from -27.8 ps with 46 more.  It changed 543 cells on 1,074 nets.
The route in place cleared 9,375 nets of pins met without a via within
8 um of a change and routed 11,188 nets in one attempt to 0 violations,
with no DRT-1231 stop.  85 nets that kept their wires into the route
were changed by it (route-08: 82), so the ECO's reroute of kept nets
stays open (pending row hold_eco).

The layout after the ECO is drawn in ``runs/route-09/layout_final.png``
and its clock tree in ``runs/route-09/tree_final.png`` (``make
layout-image`` on the final database).

5. Sign-off
===========

``scripts/final_checks.sh`` ran the sign-off command with ``--record`` on
the final layout from 03:42 to 04:41: SIGNOFF FAIL, 27 passed, one
failed (electrical), with frozen, antenna, rebuilt, levels, faults and
record not applicable.  The project's own checks all passed (8 of the
script's 9 items, its ninth being the sign-off run, done at 04:48).  The
command's record is kept as ``runs/route-09/signoff.csv``, and
``runs/signoff.csv`` stays release 1.1's.

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 2414 s
         fail slew/func/SS: 8 pins over; worst place16290/A 0.3204 ns (at most 0.32)
         fail slew/func/FF: 14 pins over; worst place16290/A 0.3233 ns (at most 0.32)
         fail slew/shift/SS: 8 pins over; worst place16290/A 0.3204 ns (at most 0.32)
         fail slew/shift/FF: 14 pins over; worst place16290/A 0.3233 ns (at most 0.32)
   SIGNOFF FAIL stch (not signed off): 27 passed; failed: electrical

Every pin over the limit lies on one net, ``net16291``, the scan enable of
lens 1's span queue: 73 loads driven by ``place16292``
(BUFx10_ASAP7_75t_L), 0.3 to 3.3 ps over 320 ps.  The ECO's repair, on its
own extraction of the routed layout with a 20 % slew margin, changed
nothing on this net, and its route in place rerouted it (the net's wire
differs before and after the ECO); the slew of the old wire was not
read.  In an OpenROAD session with sign-off's libraries, FF parasitics
and functional constraints, which reads 323.3 ps at ``place16290/A`` as
the command did, the same driver in SLVT (the same footprint, so no new
routing) reads 320.55 ps, an SLVT driver ahead of it changes nothing,
and BUFx12f_ASAP7_75t_L or larger leaves no pin over.  That needs a new
footprint and a route of the two nets, which was not made in this run;
the miss stands in ``signoff/pending`` (row ``stch:electrical:slew/*``).
Route-08 had its worst pin at 266.1 ps.

.. table:: Sign-off figures of run route-09 against route-08

   ==============================  ======================  ======================
   Figure                          route-08                route-09
   ==============================  ======================  ======================
   setup at SS (func)              +15.2 ps                +16.6 ps
   hold, worst (FF, both modes)    +0.6 ps                 +3.8 ps
   timed endpoints                 108,930                 109,588
   placed cells                    135,465                 136,965
   cell area, placed               20,668 um2              20,857 um2
   utilization, placed             58.9 %                  59.2 %
   wire                            890,712 um              887,777 um
   power on the workload, SS       77.22 mW                77.63 mW
   clock power                     13.41 mW                13.87 mW
   combinational power             13.24 mW                13.19 mW
   static IR drop, VDD and VSS     0.96 %, 1.13 %          1.05 %, 1.23 %
   signal slew, worst              266.1 ps (FF)           323.3 ps (FF), 14 pins
                                                           over 320 ps
   clock-pin slew                  43.5 ps                 42.7 ps
   port skew (core_clk)            17.5 ps                 20.4 ps (SS)
   mutants caught (all, control)   28 of 30, 18 of 20      28 of 30, 19 of 20
   bench throughput, workload      0.8805                  0.8806
   ==============================  ======================  ======================

The own checks gave register insertion 228.2 / 250.1 / 265.8 ps (min,
mean, max, TT, extracted), register skew 37.6 ps, clock-pin slew 49.1 ps,
an SLVT share of 12.38 %, the longest texel read route 43.13 um, an
empty keep-out, the shift-mode exceptions, the floorplan and scan
targets, every scan chain shifting its pattern back, and no unknown
control output after reset.

Hold is met by 3.8 ps at FF, on the port path from ``axi_rd_rdata[13]``
to ``u_fetch.rdata_q[13]``, the same class of path as route-08's worst
(+0.6 ps).  The coverage and mutant checks ran the port rules bench
beside the locked bench (``tb/README.rst``, section 8): lines 98.8 % and
branches 97.8 % over both, 98.4 % and 96.2 % by the locked bench alone;
the survivors are 13, 24 and 91, each answered in ``tb/README.rst``,
section 5.1.

6. Not checked
==============

- The run is not a release run: the clone was brought from commit a01f4bd
  to commit 639a240 before its sign-off step (documents, tests, the
  reference model and the sign-off configuration's extra bench).
- ``signoff run --release`` and ``make views`` were not run on this
  build, so the integration notes keep route-08's figures.
- The folded steps' routed slack by stage (``scripts/step_paths.sh``)
  was not read on this layout.
- The swap file was not switched off.
