.. ===========================================================================
.. route-08.rst : the folded block through the whole flow
.. ===========================================================================

===============================================
Run route-08: The Folded Block Through the Flow
===============================================

1. What was run
===============

The checkout's build folder (a link to a folder under /var/cache) was
emptied of its flow results, and ``make signoff NUM_CORES=8`` ran from
commit 01f6f63 in one go from 12:31: synthesis, floorplan, placement,
tree, global and detailed routing, the ECO, the final report, the GDS,
``scripts/final_checks.sh`` with the sign-off command and the project's
own checks.  Commit 01f6f63 holds the folded mapping pipelines (commits
82f3de7 and 1f386bc), the outline re-cut at 53 % of their synthesis, the
valid registers kept a lens in synthesis, and the placement repair margin
of 40 ps (run fold-01, section 2).  The commits that landed during the
run changed documents, tests and CI only, none of the flow's inputs.

Beside the run, and not part of it: CI on a fresh clone of commit 96e91cc
(12:58 to 13:29, 8 threads and 4 for the function checks), a formal
proof run and short unit tests.  Memory was sampled every 30 s
(``free``) from 13:38.

2. Stages
=========

.. table:: Stages of run route-08 (8 threads, start 12:31)

   ================================  ===========  ======================================
   Stage                             Time         Result
   ================================  ===========  ======================================
   synthesis                         4 min        131,804 cells, 125,410 logic cells,
                                                  17,861 um2, 25,498 flops
   floorplan and placement           20 min       53.0 % starting utilization; setup
                                                  +16.8 ps before the repair, +41.1 ps
                                                  after it
   clock tree                        25 min       25,414 registers; setup +0.5 ps,
                                                  hold +4.8 ps
   global route                      18 min       no overflow, 1,138,063 um, setup +5.3
                                                  ps, hold -0.6 ps
   pin access and detailed route     55 min       0 violations (passes 0 to 5: 37,012,
                                                  5,411, 3,832, 118, 4, 0); router peak
                                                  40.6 GB
   ECO (repair and route in place)   50 min       setup -9.3 ps before, +17.3 ps after
                                                  the repair; 426 cells on 837 nets;
                                                  11,295 nets routed, no DRT-1231 stop,
                                                  0 router violations; 82 kept nets
                                                  changed; router peak 42.0 GB
   final report and GDS              7 min        GDS written at 15:35; the flow's
                                                  report: setup +15.2 ps, hold +4.0 ps
   ================================  ===========  ======================================

From start to GDS the run took 3 hours 4 minutes (release 1.1: 4 hours 25
minutes).  Global routing needed 9 % less wire than release 1.1's
(1,138,063 against 1,247,443 um), and the detailed route began with 13 %
fewer violations and took 55 minutes against 84.

3. Memory
=========

The detailed router peaked at 40.6 GB (41.5 GB for the whole process) and
the ECO's router at 42.0 GB, against 46.7 and 47.3 GB in release 1.1.  The
machine's used memory peaked at 41.4 GB during the main route's first
pass, and 48 to 52 MB of swap were in use from then on, which the kernel
moved out from idle processes while 6 GB of memory stayed free.  The
smaller block therefore routes on a 48 GB machine without swap, with
about 5 GB to spare, if nothing else of size runs beside it.  That was
not tried with the swap file switched off.

4. The ECO
==========

The ECO's repair found setup at -9.3 ps at SS on the routed layout
(release 1.1: -5.4 ps) and hold at -4.9 ps, and left setup at +17.3 ps
with 251 hold buffers in the functional mode, then repaired the shift
mode's hold from -24.2 ps (RSZ-0064 left 4.1 ps of its 5 ps margin on one
scan input, as release 1.1 left 7.4 ps).  It changed 426 cells on 837
nets.  The route in place cleared 9,634 nets of pins met without a via
within 8 um of a change and routed 11,295 nets in one attempt to 0
violations, with no DRT-1231 stop (release 1.1: one stop and a retry,
14,664 nets).  82 nets that kept their wires into the route were changed
by it (release 1.1: 64), so the ECO's reroute of kept nets stays open
(pending row hold_eco).

The layout after the ECO is drawn in ``runs/route-08/layout_final.png``
and its clock tree in ``runs/route-08/tree_final.png`` (``make
layout-image`` on the final database).

5. Sign-off
===========

``scripts/final_checks.sh`` ran the sign-off command with ``--record`` on
the final layout from 15:35 to 16:24: SIGNOFF PASS, 28 passed, with
frozen, antenna, rebuilt, levels, faults and record not applicable.  Its
record is kept as ``runs/route-08/signoff.csv`` (written by the command),
and ``runs/signoff.csv`` stays release 1.1's until a release run replaces
it.  The project's own checks all passed (9 of 9, done at 16:30).

.. table:: Sign-off figures of run route-08 against release 1.1

   ==============================  ======================  ======================
   Figure                          Release 1.1             route-08
   ==============================  ======================  ======================
   setup at SS (func)              +12.9 ps                +15.2 ps
   hold, worst (FF, both modes)    +3.8 ps                 +0.6 ps
   timed endpoints                 130,792                 108,930
   placed cells                    158,365                 135,465
   cell area, placed               24,610 um2              20,668 um2
   die                             57,985 um2              51,907 um2
   utilization, placed             59.6 %                  58.9 %
   wire                            966,499 um              890,712 um
   power on the workload, SS       74.77 mW                77.22 mW
   clock power                     15.79 mW                13.41 mW
   combinational power             8.42 mW                 13.24 mW
   static IR drop, VDD and VSS     1.48 %, 1.24 %          0.96 %, 1.13 %
   signal slew, worst              296.4 ps (FF)           266.1 ps (FF)
   clock-pin slew                  39.2 ps                 43.5 ps
   port skew (core_clk)            15.1 ps                 17.5 ps
   mutants caught (all, control)   29 of 30, 19 of 20      28 of 30, 18 of 20
   bench throughput, workload      0.8807                  0.8805
   ==============================  ======================  ======================

The own checks gave register insertion 235.3 / 250.6 / 264.5 ps (min,
mean, max, TT, extracted), register skew 29.2 ps, clock-pin slew 49.4 ps,
an SLVT share of 12.91 %, the longest texel read route 46.56 um, an
empty keep-out, every scan chain shifting its pattern back, and no
unknown control output after reset.

Hold is met by 0.6 ps at FF, against 3.8 ps in release 1.1.  The worst
hold path runs from the input port ``axi_rd_rdata[117]`` to
``u_fetch.rdata_q[117]`` under the port budget's minimum input delay of 0
ns, in both modes; the flow's ECO repaired hold to a 5 ps margin by its
own estimate, which sign-off's extraction and derates took down to 0.6
ps.  The worst internal hold path was not read.  The margin is thin for a
top level, and it is written down as a weakness for the release run.
The workload's power
rose by 2.45 mW although the block has 14 % fewer cells.  Combinational
power rose by 4.83 mW and clock power fell by 2.38 mW.  The cause is
taken to be activity, not size: an unfolded stage saw the values of
neighbouring directions, which differ little from one point to the next,
while a folded stage and a shared multiplier see different
micro-rotations and operands in consecutive cycles.  That was reasoned
from the structure and not measured by unit.

The folded steps' routed slack at SS (design review D25) was read with
``scripts/step_paths.sh`` on the final database and sign-off's SS
parasitics (build/signoff/stch/parasitics/SS.spef) after the run.  The
whole block reads +15.2 ps, as sign-off did.

.. table:: Worst routed setup slack at SS by part of the mapping pipelines

   ================  =====================  =====================
   Part              Lens 0                 Lens 1
   ================  =====================  =====================
   azimuth           +97.4 ps (stage 1)     +107.3 ps (stage 1)
   off-axis          +109.4 ps (stage 4)    +113.1 ps (stage 1)
   rotation          +122.0 ps (stage 2)    +104.8 ps (stage 1)
   polynomial        +95.5 ps (front 1)     +31.8 ps (front 1)
   ================  =====================  =====================

Every folded CORDIC stage keeps +97.4 ps or more.  The weakest part is
the first stage of lens 1's front multiplier (+31.8 ps, 17 levels), whose
path starts at the registered valid bit that selects its operands, as in
trial 1 of run fold-01; release 1.1's polynomial had +117.3 ps routed at
its worst.

6. Not checked
==============

- The run is not a release run: the checkout's build folder was reused
  (its flow results emptied), and commits that changed documents and
  tests landed while it ran.
- ``signoff run --release`` and ``make views`` ran on this build after
  the run (section 7), not on a release build.
- The swap file was not switched off, so routing without swap is read
  from the peaks, not tried.

7. Release bars and views on this build
=======================================

After the run, ``signoff run signoff/stch.toml --release -j 6 --out
build/signoff/release`` ran on the same build from 16:31 to 17:37, with
the run's record in place of ``runs/signoff.csv`` for the comparison
(restored afterwards): SIGNOFF PASS, 29 passed, record 17 of 17, with
frozen, antenna, rebuilt, levels and faults not applicable.  ``make
views NUM_CORES=4`` on the same build (16:31 to 16:43) gave PASS: the
LEF check, the Liberty checks at SS and FF against flat timing, and the
GDS check against the sign-off run.  Neither is a release run, because
the build was not made from a clean checkout of one commit.
