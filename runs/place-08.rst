.. ===========================================================================
.. place-08.rst : fanout limit at placement, tried and taken out
.. ===========================================================================

================================================
Run place-08: Fanout Limit at Placement
================================================

1. Cause
========

Run route-06 missed setup by 58.3 ps on the texel read path, through the
select nets that drive the lens-1 filter's inputs.  One of them,
``net18048``, carries 49 loads over a pin box of 46.9 x 23.3 um from a
BUFx16f.  Its far loads already missed the slew limit at global routing
on estimates, and more so once routed (reports of route-06's databases,
read in a session of their own on the same constraints):

.. table:: Far loads of ``net18048`` in route-06, SS

   ======================  ==============  =============  ==================
   Database                Wire cap (fF)   Worst slew     Pins over 320 ps
   ======================  ==============  =============  ==================
   Global route (est.)     30.8            334.2 ps       13
   Routed, extracted       31.3            394.0 ps       31
   ======================  ==============  =============  ==================

The wire's capacitance is the same in both, so the miss lies in the
length of wire behind one driver, which the repair at global routing
cannot shorten by sizing.  The repair there had already made the BUFx16f
(``wire18049``) and left 13 pins over the limit.

2. Trial
========

A fanout limit of 24 was set for the flow on commit 0fa680a (the outline
at 53 %), so that the repair at placement would split such nets by
location while cells can still move.

- In flow.sdc (commit 51ffcd3) the timing-driven global placer's own
  buffering pass stopped::

    [CRITICAL RSZ-2008] buffering pin input271/Y: wire step options empty

- In a hook of the placement repair only (commit 0c2d077), the repair
  found 1,454 fanout violations and inserted 2,523 buffers in 1,481 nets
  (+0.6 % area on a trial of route-06's placement: 2,636 buffers in 1,518
  nets).  Setup after the placement repair fell to +15.8 ps, and after
  the tree 3,529 endpoints failed, the worst by 740.7 ps, before the
  tree stage's repair.  That repair stalled at -99.6 ps after 2,000
  iterations, and the run was stopped.

.. table:: Placement and tree, with and without the limit (both at 53 %)

   ===================================  ================  ==================
   Figure                               no limit          limit 24
   ===================================  ================  ==================
   Buffers of the placement repair      49 in 27 nets     2,523 in 1,481 nets
   Setup after the placement repair     +40.5 ps          +15.8 ps
   Endpoints failing after the tree     865               3,529
   Setup after the tree-stage repair    +0.1 ps           -99.6 ps (stopped)
   ===================================  ================  ==================

The run without the limit is route-07's (4 threads to global routing);
the run with it ran on 8 threads.  Which split nets cost the tree stage
was not read before the run was stopped.

3. Decision
===========

The limit was taken out (commit c9b6c9d).  The split is made instead
where the slew miss is known from extracted wires: the ECO cuts the loads
of a net that misses the limit into groups of at most 16, each behind a
buffer at its centre in the loads' placement group (commit e3e97b6).  On
route-06's routed database this made four groups of ``net18048``, and the
failing path went from +6.9 to +91.5 ps on global-route estimates.
