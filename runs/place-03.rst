.. ===========================================================================
.. place-03.rst : placement with scan_en repaired and constants optimized
.. ===========================================================================

=========================================
Run place-03: Placement with Scan Repair
=========================================

1. Changes
==========

Run place-02 left scan_en unbuffered and 365 pins on tie-driven nets
beyond their slew limit.  This run reads the flow's own constraints
(flow/flow.sdc), which leave scan_en free, and synthesizes with
``SYNTH_OPT_HIER``.  The RTL had also moved on (SHA-1 ``1b118447`` of the
concatenated sources, stch.sv and stch_tag_stage.sv changed), so the
figures below compare two netlists as well as two flows.

.. table:: Before and after

   ======================================  ============  ============
   Figure                                  place-02      place-03
   ======================================  ============  ============
   Synthesized cells                       185,933       183,555
   Synthesized area (um2)                  25,336        24,762
   Scan flops                              30,475        30,404
   Starting utilization                    53.0 %        52.1 %
   Placed cells                            181,477       183,893
   Slew, capacitance, fanout violations    31,472        0
   WNS after global placement (ps)         +14.4         -2.5
   WNS after detailed placement (ps)       +15.1         -3.8
   TNS after detailed placement (ps)       0.0           -3.8
   ======================================  ============  ============

The resizer now builds the scan_en tree inside global placement
(``Inserted 5648 buffers in 1292 nets``, after 13,107 synthesis buffers
were removed at its start), and the port drives one buffer.  The outline stays as sized
from the first synthesis, so the starting utilization is 52.1 %.

2. Timing
=========

Slow-corner timing with scan flops, clock gates, 5 % OCV and 30 ps
uncertainty, ideal clocks and placement parasitics, is one endpoint
short by 3.8 ps, well inside the 47 ps allowed before routing::

   setup WNS -3.8 ps, TNS -3.8 ps, hold WNS 12.0 ps
   -3.8     u_tag_l1           u_tag_l1           u_tag_l1/end_ix[9]$_DFF_P_/D

Of the 20 worst endpoints, 15 lie inside u_tag_l1 (span end and box
maximum registers), 3 in u_map_l1 and 2 in u_map_l0 (CORDIC stages).  The
worst endpoint slack of each unit is given in the table below; units
left out have slack above their group's 5,000 worst endpoints.

.. table:: Worst endpoint slack by unit after detailed placement

   ==================  ==========  ==================  ==========
   Unit                Slack (ps)  Unit                Slack (ps)
   ==================  ==========  ==================  ==========
   u_tag_l1            -3.8        u_window_l1         112.2
   u_map_l1            13.6        u_texel_rf          108.0
   u_map_l0            17.2        u_bilinear_l0       107.7
   u_tag_l0            52.5        u_cache_l0          103.7
   u_fetch             74.4        u_offset_table      130.1
   u_dir_gen           77.2        u_point_fifo_l1     138.1
   u_gain_blend        78.5        u_bilinear_l1       140.5
   u_reg_bank          83.8        u_window_l0         143.1
   u_out_pack          90.9        u_seam_solve        157.8
   ports               27.6        u_interp_l1         168.7
   ==================  ==========  ==================  ==========

3. Floorplan
============

``make check-floorplan`` passed on the placed database: no cell and no
M1 to M5 shape in the keep-out, every port on its edge and layer in bus
order, the seven macros in place, no cell within 2 um of a macro, the
texel region (153.85 to 201.80 um by 59.67 to 176.58 um) centred within
0.11 um on the read-data pins and holding all 20,667 of its cells, and
eight chains of 3,800 or 3,801 scan flops.  The lens 0 halves lie toward
L0: the register file's lens 0 cells have their centroid at x = 165.0 um
and lens 1's at 189.2 um, the filters at 164.6 and 188.9 um.

The power grid left six vias out at the top edge of seam_bp, which stood
in MY at y = 89.088 um::

   [WARNING PDN-0110] No via inserted between M5 and M6 at (229.4600, 131.0500) - (229.5800, 131.0880) on VSS

In R180, like cost_0 below it, the macro lands on y = 89.112 um with its
pins on the M4 tracks, and the grid has no warning.  Run place-04 repeats
the floorplan and placement with that orientation.

4. Not checked
==============

The CI check of the global placement fails on the eight SI pins that
scan_in drives, because the functional constraints give scan_in no input
delay.  Hold is not judged before the clock tree.  The storage flops of
the register file sit about 52 um above the filter inputs (centroids at
y = 137 um and 85 um) in a region 117 um tall, so the 60 um route limit
of the texel region is at risk and is not measured before routing.
