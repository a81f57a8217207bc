.. ===========================================================================
.. tree-01.rst : clock tree of leaf drivers, trunk and macro taps
.. ===========================================================================

=====================================================
Run tree-01: Clock Tree of the Flat Netlist
=====================================================

1. Cause
========

Run route-03's tree missed every clock target of the specification.  The
builder treats the 633 clock gates as sinks of their own, groups them four
at a time up to 168 um apart, and gives each gated net a tree of its own,
from none to three levels deep.  It then pads the register tree with delay
buffers to match.  On route-03's tree before the branch balance (TT,
placement parasitics at the platform's clock wire), the means of the gated
branches spread over 162 ps, while registers within one branch stayed
within 5 ps on average.  Many gates stood 70 to 80 um from the registers
that they clock (a queue entry's 131 registers spread over 88 x 43 um),
because placement keeps them beside their enable logic.  The branch
balance of ``flow/cts_post.tcl`` evened the branch means by adding 4,824
buffers, which moved insertion up by about 60 ps and left the register
skew at 117.5 ps.  The seam macros were tapped 55 to 107 um from their
clock pins, which gave a clock-pin slew of 360.6 ps.

2. Fix
======

``flow/cts_pre.tcl`` now builds one level of equal leaf drivers before the
builder runs.  Each clock gate's registers are split at the median of the
longer side of their box until a group holds at most 16 registers within
20 um.  The gate (as ICGx4) is placed at the centre of its first group
and cloned, with the same clock, enable and test enable, for every other
group.  Ungated registers get a BUFx4f in the same way.  Each macro clock
pin gets a BUFx16f tap buffer 3 um outside the macro, on the register
tree.  Two locked BUFx16f carry ``core_clk`` from the south pin along the
channel, and the builder builds only the second one's net
(``-clk_nets``), with its root at the centre of the leaf drivers, groups
of 8 within 22 um (derived from 3,420 drivers over 50,230 um2 of free
core) and SLVT buffers.  ``flow/cts_post.tcl`` no longer balances
branches.  It puts tree buffers whose loads all lie in a texel region into
that region's group, adds a buffer ahead of the two leaf drivers that the
builder hung one level high, resizes group buffers and then leaf drivers
by one size where their registers' mean arrival is more than 10 ps off the
mean, and hangs each macro tap from a BUFx12 at a net further up its
branch, chosen by arrival for a 50 ps lead.  The SDC is read again after
that, and timing repair follows unless ``STCH_TREE_ONLY=1``.  The
builder's own rule for the upper levels (``-apply_ndr half``) is on.

The tree at the end of the tree stage (run without repair)::

   [INFO FLW-0933] leaf drivers: 635 clock gates placed among their registers, 2629 clones, 156 buffers
   [INFO FLW-0934] 3420 leaf drivers over 50230 um2: groups of 8 within 22 um
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO FLW-0936] 3406 leaf drivers at 9 stages below the port
   [INFO FLW-0939] 48 of 446 group buffers resized toward the mean arrival of 354.5 ps
   [INFO FLW-0939] 579 of 3408 leaf drivers resized toward the mean arrival of 354.4 ps
   [INFO FLW-0937] tree: 30501 registers, insertion 314.2 / 354.7 / 382.8 ps, skew 68.6 ps, clock-pin slew 54.4 ps

(FLW-0937 is at SS, placement parasitics with clock wires on M5.)

3. Figures
==========

Before is run route-03, which was measured by ``layout_metrics`` after its tree.  After is
this run's ``4_cts.odb`` with repair, 4 threads.  The scripts are those of commit
07dd882 without its shift hold pass (``hold_shift.tcl``), which came later.
It was measured twice: by ``scripts/layout_metrics.tcl``, at TT with the platform's
clock wire of 51 ohm/um, and by a scratch script after a global route of
the same database, at TT with global-route parasitics, the clock on M5
and M6 and the builder's rule kept.

.. table:: Clock tree before and after

   ==================================  ===================  ===================  ===================
   Figure                              route-03             tree-01,             tree-01,
                                       (layout_metrics)     layout_metrics       global route
   ==================================  ===================  ===================  ===================
   Insertion min / mean / max          464 / 508 / 581 ps   300.1 / 335.0 /      248.6 / 278.3 /
                                                            381.9 ps             307.3 ps
   Register skew, max - min            117.5 ps             81.8 ps              58.7 ps
   Register skew, 1st to 99th pct.     not measured         not measured         35.9 ps
   Clock-pin slew, max                 360.6 ps             54.8 ps              46.4 ps registers,
                                                                                 81.1 ps cost_1
   Port registers, worst from mean     67.0 ps (route-02,   not measured         24.7 ps TT,
                                       SS, sign-off)                             26.0 ps SS
   Clock buffers                       7,286, then 4,824    834 buffers, 2,629   same
                                       balance buffers      clock gate clones
   ==================================  ===================  ===================  ===================

At SS the global-route figures are 315.0 / 354.9 / 387.5 ps of insertion,
72.6 ps of register skew and 59.2 ps of register clock-pin slew.  The port
figure is the largest distance between a register on an AXI port path and
the mean arrival of all registers. It is not the sign-off command's port_skew.

Timing repair after the tree, at SS and FF together on placement
parasitics, took 521 s::

   [INFO RSZ-0094] Found 1977 endpoints with setup violations.
       final |      15 |    1112 |      524 |     10 |   234 |    +0.1% |   -7.067 |     -782.3 |       -7.1 |      1 | u_map_l0.u_azimuth.g_step\[2\].g_next.y_q\[22\]$_DFF_P_/D
   [INFO RSZ-0046] Found 1600 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1934 hold buffers.
   worst slack max -40.48
   worst slack min 5.00

.. table:: Repair after the tree

   ================================  ====================  ====================
   Figure                            route-03              tree-01
   ================================  ====================  ====================
   Hold buffers, hold WNS after      7,083, -14.2 ps       1,934, +5.0 ps
   Setup WNS after repair and        -40.3 ps              -40.5 ps (TNS -453 ps)
   legalization
   Global route overflow, length     0, 1,334,715 um       0, 1,301,116 um
                                                           (22.2 % usage)
   ================================  ====================  ====================

The setup misses after legalization are the carry chains of the bilinear
filters (``u_bilinear_l1.row_bottom[0][13]``, -40.5 ps), which the flat netlist
already missed in placement.  Repair reached -7.1 ps, and detailed placement of its
524 buffers in the full texel regions then lost the rest.

4. Macro taps
=============

Each tap buffer (BUFx16f) is placed 3 um outside its macro's edge at the clock pin.
The BUFx12 that drives it stands at a driver further up the branch.  The
following table gives the in-flow figures (SS and FF, placement parasitics).

.. table:: Macro taps of tree-01

   ============================  ==============  ===========  ===========  ==========
   Macro                         Tap from pin    Clock        Target       Lead
   ============================  ==============  ===========  ===========  ==========
   u_cache_l0.u_sram_a           4.1 um          295.9 ps     301.6 ps     55.7 ps
   u_cache_l0.u_sram_b           4.2 um          304.5 ps     302.2 ps     47.7 ps
   u_cache_l1.u_sram_a           2.5 um          290.2 ps     301.6 ps     61.4 ps
   u_cache_l1.u_sram_b           2.5 um          315.8 ps     302.1 ps     36.3 ps
   u_seam_solve.u_cost_0         19.2 um         341.4 ps     323.4 ps     32.0 ps
   u_seam_solve.u_cost_1         30.3 um         317.9 ps     323.4 ps     55.5 ps
   u_seam_solve.u_seam_bp        4.0 um          306.7 ps     308.2 ps     51.5 ps
   ============================  ==============  ===========  ===========  ==========

The lead is counted from the mean clock arrival of the registers that
drive the macro's inputs.  The seam cost macros' pins face each other
across a 10.6 um gap at the south edge.  The rows next to those pins are
full, so the legalizer moved the tap buffers 19 and 30 um away.  The
cost_1 clock pin then has 81.1 ps of slew at TT (global route), over the
60 ps limit.

Taps that were tried first did not hold.  The tap buffer's input was
moved straight onto a net higher up the tree, 55 to 100 um away.  That
wire loaded the branch's BUFx12 and made every register on that branch
later (maximum insertion up from 305 to 321 ps at TT), and the macros
still missed their targets by up to 60 ps.  The separate BUFx12 stage
cured both.

5. Non-default rule
===================

With ``-apply_ndr half`` the builder made two rules (CTS_NDR_0 and
CTS_NDR_1, default width and double spacing: M5 width 24 and spacing 48,
M6 width 32 and spacing 64, in database units) and put them on 10 nets,
the trunk net it builds from and the root and first two levels of the
tree.  A global route of that database, with the rule kept and the layers
and reserves of ``flow/grt_pre.tcl``, finished with no overflow::

   Total          7743434       1705878           22.03%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1292432 um

The tree figures at global route were within 2 ps of those without the
rule.  The final database routed the same way, with no overflow.  Since
commit 07dd882, ``flow/grt_pre.tcl`` keeps rules named CTS_NDR_* and takes
off any other rule.  The cause of the old failure was not tried.  The old
rule was made by ``create_ndr``, with double width as well as double
spacing, on 1,817 nets, so the failure may come from the width or from the
net count.  The first trunk net (from the port buffer to the second trunk
buffer) carries no rule.

6. Not checked and weaknesses
=============================

- Register skew (58.7 ps at TT, global route) misses the specification's
  40 ps, and the largest insertion (307 ps) misses 300 ps.  From the 1st
  to the 99th percentile the registers lie within 36 ps.  The late
  registers are in the channel south of the texel regions and in the
  east column. There the builder's second level has to go round the L1
  cache column in a 77 um segment.  The early ones are a few registers
  behind one lightly loaded leaf buffer.
- The 2,629 clones of clock gates triple the loads on each gate's enable
  net. Before repair the worst path at SS was a clock-gate enable
  (-215 ps). Sign-off's equivalence, structure and scan checks have not
  seen the clones. The clones, ICGx4 in place of ICGx1, add about
  800 um2 of cells.
- About 4,100 clock cells are SLVT, and ``slvt_share`` was not run.
- The tap of u_seam_solve.u_cost_1 breaks the clock-pin slew limit
  (81.1 ps) because its tap buffer could not stand at the pin.
- Shift mode (clock skew between the two ports, shift hold) was not
  checked.  The constraints were not changed.
- Detailed routing, extraction and the sign-off command were not run.
  The figures use placement or global-route parasitics only.
- The cluster size (16 registers in 20 um) and the group size (8) were
  set from load and density estimates, and only one other value was
  tried (24 in 24 um: 1,721 clones, clock-pin slew 59.6 ps, gate stage
  47 ps).
