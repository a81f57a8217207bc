.. ===========================================================================
.. place-06.rst : failed attempt at a shorter texel region
.. ===========================================================================

=========================================
Run place-06: Denser Texel Region (failed)
=========================================

Run place-05 left the texel region 117.7 um tall, because it was sized at
55 % of its cells' synthesized area in the 48 um channel, and the region
report estimated the longest read route at 114 um against 60.  This run
took the netlist of place-05 from the floorplan with the region sized at
75 %.  Global placement stopped::

   [ERROR GPL-0301] Utilization 109.125 % exceeds 100%.

The region's cells grow by about a third after synthesis (scan flops,
the scan_en tree and repair buffers), which place-02 had shown as 73 %
placer utilization at a 55 % sizing.  At 75 % the region cannot hold
them.  The sizing went back to 55 %.  A density near 65 % would shorten
the region only to about 100 um, which does not reach 60 um, so the next
attempt splits the region by lens, each lens's register-file half around
its own filter, rather than packing the single region harder.
