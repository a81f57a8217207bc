.. ===========================================================================
.. place-07.rst : flat netlist with one texel region per lens (failed)
.. ===========================================================================

=====================================================
Run place-07: Texel Region per Lens, Flat (failed)
=====================================================

The flat netlist (160,295 cells, 149,152 logic cells, which passes the
size check of the sign-off command at 1.4915e+05 against 1.5e+05) was floorplanned in a
core of 265.518 x 223.56 um with one region per lens, each 47.9 um wide,
lens 0 from y 112.86 to 157.41 um and lens 1 from 69.12 to 112.86 um.
Global placement stopped on the lens 0 region::

   [INFO GPL-0015] Region area:                  2133.856 um^2
   [INFO GPL-0017] Fixed instances area:         1943.674 um^2
   [INFO GPL-0018] Movable instances area:       1254.058 um^2
   [ERROR GPL-0301] Utilization 659.400 % exceeds 100%.

Only 165 tap cells lie in that region.  The 1,944 um2 is the area of every
placement blockage of the design (keep-out and the narrow gaps between
macros), which the placer takes off each region's room wherever the
blockage lies.  A single region sized as before failed the same way at
108.7 %.  This also explains run place-06, whose denser region lost the
same area.  On the branch ``flat`` the gaps lose their rows instead, and
only the keep-out keeps a blockage (about 440 um2 inside the core).  The
main flow keeps hierarchical synthesis and one region until that branch
has been placed.

Not checked: global and detailed placement, timing and the region report
with that fix, which were not run.
