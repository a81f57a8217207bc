.. ===========================================================================
.. place-01.rst : first synthesis and placement of the full RTL
.. ===========================================================================

=========================================
Run place-01: First Synthesis and Outline
=========================================

1. Synthesis
============

The full RTL (rtl/, 30 files, SHA-1 of the concatenated sources
``69ee3468``, working tree before the first commit) was synthesized with
``make synth`` at the WC corner, LVT first with RVT and SLVT, no adder map,
``-noabc`` and hierarchical synthesis.  The netlist has 185,933 cells,
25,336 um2 of cells and 32,440 flops, and 26.1 % of the cells are SLVT,
below the 35 % cap.  The size by unit is given in the table below.

.. table:: Synthesized size by unit

   ==================  =======  ========  ======  ======
   Unit                Cells    um2       Flops   SLVT %
   ==================  =======  ========  ======  ======
   u_map_l1             39,361   5,058.3   4,935    27.0
   u_map_l0             39,246   5,042.3   4,935    27.3
   u_texel_rf           12,651   1,703.7   1,920    39.2
   u_seam_solve         11,085   1,290.5     838    29.9
   u_gain_blend          8,012   1,004.5     667    22.2
   u_offset_table        6,562     875.5   1,280    26.6
   u_queue_l0            6,294     983.0   2,093    38.3
   u_queue_l1            6,274     982.1   2,093    22.0
   u_dir_gen             4,977     676.4     616    22.2
   u_tag_l1              4,956     708.0   1,150    17.6
   u_tag_l0              4,883     705.2   1,150    15.6
   u_bilinear_l0         4,578     584.5     488    20.6
   u_out_pack            4,566     680.9   1,313    10.7
   u_reg_bank            4,520     621.9   1,157    21.8
   u_bilinear_l1         4,450     563.0     424    21.3
   u_window_l0           3,344     478.9     791    14.6
   u_point_fifo_l0       3,148     660.9   1,643    17.6
   u_point_fifo_l1       3,148     661.0   1,643    17.2
   u_window_l1           2,954     421.7     679    16.1
   u_join                2,691     406.8     837    22.2
   u_fetch               1,983     323.8     607    26.3
   u_interp_l0           1,492     224.2     276    21.8
   u_interp_l1           1,492     224.2     276    21.8
   u_cache_l0            1,074     148.6     165    63.3
   u_cache_l1            1,074     148.6     165    63.3
   u_seam_cost             907     123.6     211    22.9
   u_cfg_port              180      29.6      82    11.1
   (top)                    13       1.0       0    38.5
   u_cfg_reset               9       1.6       3    44.4
   u_core_reset              9       1.6       3    44.4
   total               185,933  25,336.0  32,440    26.1
   ==================  =======  ========  ======  ======

The count is three times the planned 60,000 cells and above the locked
ceiling of 100,000.  The two mapping pipelines alone hold 78,600 cells
and 9,870 flops.

2. Outline
==========

At 53 % starting utilization the core needs (25,336 + 9,129) / 0.53 =
65,028 um2.  A 172 um tall core would then be 378 um wide, an aspect ratio
of 2.2, so the outline follows the area and the 1.0 to 1.2 ratio instead:
868 rows (234.36 um) by 277.452 um, a ratio of 1.18 and 53.0 % starting
utilization.  Each cache column keeps A on B with the 3.72 um blocked gap
(171.72 um in all) and is centred between channels of 31.3 um north and
south, so the read-data pins stay at the middle of the core.  The seam
macros stay flush south, cost_1 flush east because the east column is
54 um wide.

.. table:: Floorplan figures

   ============================  ===================================
   Item                          Value
   ============================  ===================================
   Die                           279.612 x 236.520 um
   Core                          277.452 x 234.360 um, 65,024 um2
   Starting utilization          53.0 %
   West region / channel         130 um / 60 um
   L0_A, L0_B (x, y)             MY (131.080, 120.096), R180 (131.080, 32.376)
   L1_A, L1_B (x, y)             R0 (207.800, 120.096), MX (207.800, 32.376)
   cost_0, cost_1, seam_bp       R180 (228.520, 1.080), MX (261.812, 1.080), MY (228.520, 89.088)
   ============================  ===================================

3. Placement
============

Global placement met timing at SS with scan flops, OCV and uncertainty
(``setup WNS 0.9 ps, TNS 0.0 ps``; the worst endpoint is the reset arc to
``axi_rd_rready``).  Detailed placement then stopped::

   [WARNING DPL-0008] Region placement check failed (61).
   [ERROR DPL-0033] detailed placement checks failed.

The 61 cells sat on the west edge of the texel region, whose box was not
on the site grid (x = 153.800 um); the legalizer left them 8 nm across
it.  The region box is now snapped inward to whole sites and rows.  The
placer also reported the region full::

   [INFO GPL-0019] Utilization:                    99.155 %
   [WARNING GPL-1015] High uniform density (>1.00) may cause congestion or legalization issues.

so the region is now sized at 55 % of its member cells' area instead of
70 %, which makes it 48 x 115 um.  Both changes are in run place-02.

4. Not checked
==============

The CI check of the placed database failed on eight unconstrained
endpoints, the SI pins of the first flop of each chain, which scan_in
drives without an input delay in the functional constraints.  With an
input delay on scan_in the check passes.
