.. ===========================================================================
.. specification.rst : Henley-STCH block specification
.. ===========================================================================

==============================================
Henley-STCH Stitching Engine: Specification
==============================================

1. The design
=============

Henley-STCH renders one cube face of a 360 image per job from two fisheye
sensor frames held in memory, and runs a seam pass between frames.  It is
hardened as one flat ASAP7 macro whose level and top module are both named
``stch``.  ``core_clk`` runs every unit at 1.0625 GHz and is constrained at
941 ps.  ``cfg_clk`` runs the register port at 200 MHz and is asynchronous
to ``core_clk``.  The ports, registers and the order of events at them are
given in the interface datasheet (Henley-STCH Interface, all sections).

Data flows west to east.  Sensor tiles enter through the AXI4 read master on
the west edge, are mapped and filtered in the middle, and finished texels
leave through the AXI4 write master on the east edge.

2. Jobs
=======

A job is started by writing ``CTRL.START`` with a mode.  Three modes exist.

.. table:: Job modes

   ====  ===========  ====================================================
   Code  Mode         Work
   ====  ===========  ====================================================
   0     face         renders ``FACE_BLOCKS`` 16 x 16 blocks of one face
   1     ring         samples 16 ring columns x 32 offsets for both lenses
   2     solve        minimum-cost recursion, traceback, gain update
   ====  ===========  ====================================================

A seam pass is sixteen ring jobs (``RING_SEGMENT`` 0 to 15, with the vectors
of each segment loaded before its job) followed by one solve job.  The cost
memories are not reset.  Where a ring column has not been written since
power-up, or its ring job was abandoned by ``core_rst_n``, the offsets of
the next solve are undefined, and its gains follow section 3.10.  Tile
caches are invalidated at the start of every job, because the sensor frames
change between frames while their addresses do not.

3. Arithmetic
=============

Every integer below is exact.  ``rsh(v, n)`` is ``(v + 2^(n-1)) >>> n`` for
``n >= 1`` and ``v`` for ``n = 0``, an arithmetic shift that rounds half up.
``sat_k`` saturates to a signed k-bit range, ``clamp(v, lo, hi)`` to an
interval.  Binary angles count 2^16 to the full turn unless stated.  The
reference model (``model/stch_model.py``) implements exactly this section.

3.1 Directions
--------------

For lens L and texel (i, j) of the job region (i along the face row, j down
the face), the direction is::

   D = ORIGIN_L + i * STEP_U_L + j * STEP_V_L      (each component mod 2^32)
   X = sat_20(rsh(D_x, 12)),  Y = sat_20(rsh(D_y, 12)),  Z = sat_20(rsh(D_z, 12))

``rsh`` here is taken on the 32-bit two's-complement value widened to 33
bits.  Firmware folds the lens calibration rotation into the vectors and
loads the z components multiplied by the CORDIC gain K = 1.6467602581.

Face mode maps the points i = 16*bx + 4*k, k = 0..4, j = 16*by + r, for
blocks (bx, by) in raster order and rows r = 0..15 inside each block.  The
fifth point (k = 4) only ends the fourth span of the row.  Ring mode maps
one point per sample, i = offset 0..31 and j = column 0..15 of the segment,
columns outer and offsets inner.  The ring column of the sample is
``16 * RING_SEGMENT + j``.

3.2 CORDIC
----------

The angle table holds ``A[n] = round(atan(2^-n) / 2pi * 2^20)``, n = 0..14:
131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41,
20, 10.  Vectoring and rotation run 15 micro-rotations each, updating x, y
and the angle accumulator a together from their old values.  The
accumulator counts 2^20 to the turn and is held in 21 signed bits, because
the off-axis angle of a direction near the lens's back axis runs past half a
turn before the last steps bring it back.

Each CORDIC has five stages.  Stage m performs micro-rotations 3m, 3m + 1
and 3m + 2 of a point in three consecutive cycles, one micro-rotation a
cycle, so a CORDIC takes 15 cycles and accepts at most one point in three
cycles.  The folding changes only where a micro-rotation is performed, and
every result stays exactly as given below.

Vectoring step n: if y >= 0 then x += rsh(y, n), y -= rsh(x, n), a += A[n];
otherwise x -= rsh(y, n), y += rsh(x, n), a -= A[n].

Rotation step n: if a >= 0 then x -= rsh(y, n), y += rsh(x, n), a -= A[n];
otherwise x += rsh(y, n), y -= rsh(x, n), a += A[n].

3.3 Azimuth and off-axis angle
------------------------------

Azimuth: x = 4X, y = 4Y, a = 0.  If x < 0 then x = -x, y = -y, a = 2^19.
Fifteen vectoring steps follow.  ``phi = rsh(a, 4) mod 2^16`` and
``rho = x``.

Off-axis angle: p = 4Z, q = rho, a = 0.  If p < 0 then (p, q) = (q, -p) and
a = 2^18.  Fifteen vectoring steps on (x, y) = (p, q) follow, and
``theta = rsh(a, 4)``, clamped to 0..32768.

3.4 Lens polynomial
-------------------

The radius is an odd polynomial of degree 7 in tau = theta / 16384 (one
quarter turn is 1.0).  ``K1``, ``K3``, ``K5`` and ``K7`` are signed 18-bit
registers in 1/32 texel, divided by the CORDIC gain K by firmware::

   s = rsh(theta * theta, 14)
   p = K7
   p = sat_18(K5 + rsh(p * s, 14))
   p = sat_18(K3 + rsh(p * s, 14))
   p = sat_18(K1 + rsh(p * s, 14))
   r = rsh(p * theta, 14)

3.5 Rotation to sensor coordinates
----------------------------------

x = 4r, y = 0, and a is phi as a signed 16-bit value times 16.  If a >= 2^18
or a < -2^18, then x = -x and a = a + 2^19 wrapped to signed 20 bits.
Fifteen rotation steps follow::

   sx = clamp(CENTER_X + rsh(x, 2), 0, 32 * (8 * FRAME_W - 1) - 1)
   sy = clamp(CENTER_Y + rsh(y, 2), 0, 32 * (8 * FRAME_H - 1) - 1)

A mapped point is (sx, sy, theta, phi), with sx and sy in 1/32 texel.  The
clamp keeps every bilinear footprint inside the frame.

3.6 Spans and interpolation
---------------------------

Face mode forms four spans per block row from consecutive points (k, k+1).
Texel m = 0..3 of a span from point s to point e is::

   x_m     = x_s + rsh(m * (x_e - x_s), 2)
   y_m     = y_s + rsh(m * (y_e - y_s), 2)
   theta_m = theta_s + rsh(m * (theta_e - theta_s), 2)
   phi_m   = (phi_s + rsh(m * wrap_16(phi_e - phi_s), 2)) mod 2^16

where ``wrap_16`` takes the difference as a signed 16-bit value, so that a
span across the +/-180 degree cut stays near the cut.  In ring mode every
point is a span of one texel (m = 0).

3.7 Bilinear filter
-------------------

For a texel at (x, y): ix = x >> 5, fx = x & 31, iy = y >> 5, fy = y & 31.
For each component c of the four sensor texels p00 = (ix, iy),
p10 = (ix+1, iy), p01 = (ix, iy+1) and p11 = (ix+1, iy+1)::

   f_c = ((32-fx)(32-fy) p00 + fx(32-fy) p10 + (32-fx)fy p01 + fx fy p11 + 512) >> 10

A texel word holds Y in bits 9:0, Cb in 19:10 and Cr in 29:20.  Bits 31:30
are zero on output and ignored on input.

3.8 Coverage, gain and blend
----------------------------

Lens L covers a texel when its interpolated ``theta_m <= THETA_MAX_L``.
A lens's filtered value of a texel that it does not cover is never used,
and the texel path need not fetch the texel's own data (section 5.2).
The gain ``G = GAIN_L`` (U2.10) is applied per lens::

   Y' = min(1023, (G * Y + 512) >> 10)
   C' = clamp(512 + rsh(G * (C - 512), 10), 0, 1023)      for Cb and Cr

The blend weight of lens 0 comes from lens 0's interpolated angles and the
offset table::

   col     = phi_0 >> 8
   o       = OFFSET[col]
   theta_s = RING_THETA0 + rsh((2o + 1) * RING_STEP, 1)
   d       = theta_0 - theta_s
   w0      = clamp(16 - rsh(d * FEATHER, 12), 0, 32)

If only lens 0 covers the texel, w0 = 32; if only lens 1, w0 = 0; if neither,
the output is ``FILL``.  Otherwise each component is::

   out_c = (w0 * a0_c + (32 - w0) * a1_c + 16) >> 5

where a0 and a1 are the gained texels.

3.9 Ring samples and costs
--------------------------

A ring sample takes the gained lumas a0_Y and a1_Y.  If both lenses cover it,
``cost = min(255, (|a0_Y - a1_Y| + 2) >> 2)`` and the sums S0 += a0_Y,
S1 += a1_Y and the count N += 1 are taken.  Otherwise cost = 255.  The sums
are cleared when a ring job starts with ``RING_SEGMENT = 0``.  S0 and S1
are 24 bits and N is 14 bits, and they wrap, which a seam pass of sixteen
segments never reaches.

Column c holds offsets 0..15 in ``cost_0`` word c and offsets 16..31 in
``cost_1`` word c, offset 16h + k in bits 8k+7:8k.

3.10 Seam recursion, traceback and gain loop
--------------------------------------------

Column 0 takes C[o] = cost[0][o].  For c = 1..255, each offset o takes the
smallest C of the previous column among o, o-1 and o+1 (inside 0..31, ties in
that order), with back-pointer 1, 0 or 2 respectively, and adds cost[c][o].
Sums fit 16 bits.  ``seam_bp`` word c holds the back-pointer of offset o in
bits 2o+1:2o.  The traceback starts at the smallest C of column 255 (the
lowest offset on a tie) and steps ``o(c-1) = o(c) + bp[c][o(c)] - 1`` down to
column 0, writing ``OFFSET[c] = o(c)``.

The gain loop then applies::

   m     = rsh(S1 - S0, 13)
   delta = rsh(m * LOOP_GAIN, 8)
   GAIN0 = clamp(GAIN0 + delta, 0, 4095)
   GAIN1 = clamp(GAIN1 - delta, 0, 4095)

3.11 Output
-----------

Four texels form a 128-bit beat, texel m in bits 32m+31:32m.  Each 16-texel
block row is one 4-beat INCR burst at
``OUT_BASE + j * OUT_STRIDE + 64 * bx`` with all strobes set.

4. Sensor frames and tiles
==========================

A sensor frame is ``FRAME_W`` x ``FRAME_H`` tiles of 8 x 8 texels.  Tile
(tx, ty) of lens L starts at ``FRAME_BASE_L + 256 * (ty * FRAME_W + tx)``
and is read as one aligned 16-beat INCR burst.  Beat b holds column b >> 1
of the tile, rows 0..3 for even b and rows 4..7 for odd b, row q in bits
32q+31:32q.  The ISP must write frames in this layout.

5. Texel path
=============

5.1 Tile caches
---------------

Each lens has two 256 x 128 macros.  ``cache_lN_a`` holds rows 0..3 and
``cache_lN_b`` rows 4..7 of each cached tile.  A word is one 4-texel half
column, so a slot takes 8 words in each macro at address ``{slot, column}``.
Slots are direct-mapped, ``slot = {ty[1:0], tx[2:0]}``.  A window column of
texel column c at row base b is assembled in one cycle from one A word and
one B word read together.  Row ``b + n`` (n = 0..3) is row ``m = (b mod 8) +
n`` of the tile, taken from A for m < 4, from B for 4 <= m < 8, and from the
A word of the tile below for m >= 8.  The A macro therefore reads the tile
below whenever ``b mod 8 >= 5``.

Fill beats arrive in the order A0, B0, A1, B1, and a one-beat buffer writes
each pair into both macros in one cycle, so a tile costs 8 cache cycles.
Window loads have priority, and a fill that cannot write holds
``axi_rd_rready`` low.

5.2 Tag stage and pinning
-------------------------

The tag stage takes each span and computes its texels as in 3.6.  Texel m
needs columns ix_m and ix_m + 1 and the row base
``b_m = clamp(iy_m - 1, 0, 8 * FRAME_H - 4)``, which covers rows b_m to
b_m + 3 and so the rows iy_m and iy_m + 1 with one row of margin either way.
The span's box is columns ``min ix .. max ix + 1`` and rows
``min b .. max b + 3``.  A span whose two end points the lens does not cover
(3.8) has no covered texel.  It is marked blind, takes no tile lookups,
pins nothing, and its texels load nothing and read whatever the register
file holds.
Every tile in the box is looked up, one per cycle.
A hit increments the slot's use count.  A miss allocates the slot only when
its use count is zero and no fill of it is in flight (tag written, slot
marked not valid, fetch queued, use count 1), and otherwise waits.  The
second condition keeps an older fill from marking a newer tile valid.
The span then enters the lookahead queue.  The window stage releases the
same box when it has issued the last cache read of the span.  A slot is
therefore never refilled while a queued span, or a load that is yet to read
it, needs it, and this includes the tile below a column based at rows 5 to 7.

A box of more than 8 tile columns or 4 tile rows would hold two tiles of
one slot, and its lookup would wait on a pin of its own span.  The tag
stage therefore splits a span that is not blind when texels 0 and 3 lie 56
or more columns or 22 or more rows apart, which every such box needs.  A
split span is taken one texel at a time: the texel's own box, at most 2 x 2
tiles, is looked up and pinned, the span enters the queue marked with that
texel alone, and the window stage releases that box after the texel's
reads.  The texels and their order are those of the whole span.

5.3 Lookahead queue
-------------------

Each lens queues 16 spans between the tag stage and the window stage.  At
0.85 texels per cycle the queue covers 75 cycles, which hides the 64-cycle
read latency of the integration assumptions for most fills.  A 24-entry
point buffer ahead of the tag stage absorbs the mapping latency at the
face-mode point rate (5 points in 16 texels), because the mapping pipeline
itself never stalls.  The mapping latency is 66 cycles from the direction
generator's issue to ``pt_valid``, of which two are the generator's output
registers and 64 the mapping pipeline.

The direction generator issues a point pair only when both lenses' point
buffers have a free credit, and only in slot 0 of a modulo-3 slot count
that runs from reset.  Points therefore enter the mapping pipelines three
cycles apart or a multiple of three cycles apart, which the folded CORDIC
stages (section 3.2) and the lens polynomial's shared multipliers need.  An
issue whose credits become free in slot 1 or 2 waits for the next slot 0,
and a job may start in any slot, so its first issue can move by up to two
cycles.  A point that entered at any other spacing could give wrong
results, and an assertion in the mapping pipeline fails on it in
simulation.

5.4 Window and register file
----------------------------

The register file holds, per lens, 4 rows x W columns of 30-bit texels,
W = 8.  Texel column c lives in slot ``c mod W`` together with its own row
base.  For each texel the window stage checks its two columns.  A column is
reused when its slot holds that column with a base b where
``b <= iy`` and ``iy + 1 <= b + 3``.  Otherwise the column is loaded at the
texel's own base.  A slot is overwritten only after every earlier texel that
uses it has been read.  One column load is issued per cycle and per lens,
and the written column is readable on the cycle after the write.

A register-file read goes from the registered address, which holds the slot
and the row offset ``iy - b``, to the filter input register in one cycle.
Each lens has four read ports (p00, p10, p01, p11), eight in all.

5.5 Join
--------

The two lenses run independently from the tag stage to the filters, and
their filtered texels meet in order in two 10-entry buffers ahead of the
gain and blend stage.  A texel read returns its credit eight cycles after
it issues, so ten entries leave two of slack between the lenses.

6. Rates
========

Six 1,920 x 1,920 faces at 30 frames/s need 663.6 Mtexel/s, which is 0.625
texels per cycle at 1.0625 GHz.  The target is 0.85 texels per cycle,
measured from job start to the last write response, with a read latency of
64 cycles from address acceptance to first data, one beat a cycle, up to 16
bursts outstanding and a write response 16 cycles after the last beat.
Throughput is set by the window loads, about 16s + 1 per block row for a
sensor scale of s sensor texels per output texel.  The block is specified
for s up to 0.9 along both axes, and this is an integration assumption.
Beyond it only the rate falls, and the output stays exact for every
register value.  At the scale where a span's texels 0 and 3 lie 56 columns
or 22 rows apart (section 5.2), the span is taken one texel at a time.

The cycle model of the texel path was run over all six faces at 1,920
scale for W from 6 to 12 in two lens geometries (run record: cycle model).
In the range geometry, whose 830-texel image circle keeps s within 0.893
on every face, the worst face (+y) at W = 8 reaches 0.872 texels per cycle
and the mean 0.893.  Folding the mapping pipelines by three, with the slot
rule and 66 cycles from issue to ``pt_valid``, costs that face 0.00003
texels per cycle in the model.  The test cases' geometry images a
950-texel circle and reaches s of 1.024 near the seam, beyond the specified
range.  It is kept as a stress case, in which the worst face at W = 8
reaches 0.849 and the mean 0.873, and strips along the seam of faces +y
and -y run at about 0.73.  These figures follow the window controller's overwrite check, under
which a load may go while the last two earlier users of its slot are still
unread.  If a load had to wait until every earlier user is read, the
range geometry's worst face at W = 8 would reach 0.839.  The bench's
workload strip (face -x, rows 1824 to 1839, the steepest footprint motion)
measures 0.8806 texels per cycle (34,887 cycles) on the RTL of commit
a01f4bd (0.8807 on release 1.1's), where the model gives 0.896,
so the model's figures may stand about 0.015 above the RTL's.

8. Size
=======

The flat synthesis of the complete RTL at W = 8 counts the cells below
(run route-09, flow of commit a01f4bd, before placement,
build/stch/synth_units.txt), beside release 1.1's (runs route-07 and
release-1.1, the same netlist).  The flow maps the whole block flat with
ABC's area script (``ABC_AREA``), which here gives the shallower netlist
and fewer cells than the default script, and keeps one set of the mapping
pipelines' valid registers a lens, which flat synthesis would otherwise
merge.  Cells of the flat netlist are given to the unit whose registers
they feed (``flow/unit_report.tcl``).  The folded mapping pipelines hold
33,971 cells against 55,636, and the block 126,724 logic cells (buffers
and ties excluded) against 146,097, under the size check's ceiling of
150,000.  The requirement's figure of 50,000 is an estimate, and the
design is about two and a half times it.  The storage that the plan
fixes makes up much of the difference: 25,610 flops, of which the
lookahead queues hold 3,786, the point buffers 2,878 and the mapping
pipelines 3,926.  Nothing was cut or padded to move the count.  The mends
of commit a01f4bd added 1,314 logic cells, 131 um2 and 112 flops to the
synthesis of run route-08 (125,410 logic cells, 17,861 um2, 25,498
flops), mostly in the tag stages and in the wider entries of the
lookahead queues.  The units that neither the fold nor the mends changed
moved by up to 4.4 % from release 1.1, because ABC maps the flat block as
a whole.

.. table:: Synthesized cells by unit, release 1.1 and run route-09

   ===================================  ========  =========  ======  ========  =========  ======
   Unit                                 Cells     Area um2   Flops   Cells     Area um2   Flops
                                        1.1       1.1        1.1     route-09  route-09   route-09
   ===================================  ========  =========  ======  ========  =========  ======
   mapping pipelines (two)              55,636    7,414      9,015   33,971    4,150      3,926
   direction generator                  3,521     455        615     3,660     469        617
   point buffers and tag stages         14,966    2,472      5,093   16,072    2,571      5,107
   fetcher and tile caches              3,689     553        928     3,634     550        928
   lookahead queues and interpolators   11,966    1,981      4,169   12,268    2,013      4,271
   window controllers                   9,080     1,155      1,370   9,209     1,172      1,370
   texel register file                  5,325     815        1,920   5,349     809        1,920
   bilinear filters (two)               8,519     1,044      872     8,644     1,058      872
   join, gain and blend                 12,730    1,600      1,712   13,287    1,650      1,712
   packer and AXI write master          3,854     610        1,313   3,732     599        1,311
   seam pass and offset table           14,426    1,859      2,329   14,658    1,875      2,329
   register port and bank               8,367     1,059      1,239   8,344     1,045      1,237
   resets and top level                 372       32         10      384       33         10
   total                                152,451   21,048     30,585  133,212   17,992     25,610
   ===================================  ========  =========  ======  ========  =========  ======

The route-05 synthesis, with ABC's default script and the bilinear filters
and azimuth CORDICs mapped as modules of their own, counted 161,178 cells
and 149,888 logic cells; the hierarchical synthesis of run place-05
counted 184,245 cells.

Each further column of W adds about 850 cells.  W = 8 is built.  Within
the specified sensor scale the cycle model's worst face meets 0.85 at
every W from 6 to 12, and at W = 8 reaches 0.872.  In the test cases'
geometry, beyond that scale, W = 9 is the narrowest width that meets
0.85.  The slot index at W = 8 is three bits of the column, and the
measured workload strip meets the target at W = 8.

9. Floorplan and clocking
=========================

The core is sized from the flat synthesis at 53 % starting utilization:
17,861 um2 of cells (the area script's mapping, run route-08) and 9,129
um2 of macros over 0.53 give 50,924 um2.  The core is 241.81 x 210.60 um
(780 rows, aspect 1.15), inside a die of 243.97 x 212.76 um (51,907 um2,
under the locked 60,500 um2) with a 1.08 um margin.  Run route-09 keeps this
core, and its synthesis (17,992 um2 of cells and the same 9,129 um2 of
macros) starts at 53.3 % of the 50,925 um2.  Release 1.1's core
was 259.74 x 219.24 um and its die 57,985 um2.  The cache columns (two 84 um
macros each) do not span the core's height, so they stand in the middle
of it with 19.4 um of rows above and
below, and each A macro stands on its B macro with a 3.72 um blocked gap.

.. table:: Macro placement

   ==========  ===========  ==============================================
   Macro       Orientation  Place
   ==========  ===========  ==============================================
   cache_l0_a  MY           west cache column, upper
   cache_l0_b  R180         west cache column, lower, abutting A
   cache_l1_a  R0           east cache column, upper
   cache_l1_b  MX           east cache column, lower, abutting A
   cost_0      R180         south edge, east of the caches
   cost_1      MX           south edge, facing cost_0 across the seam logic
   seam_bp     R180         above cost_0
   ==========  ===========  ==============================================

The mapping pipelines and the direction generator take the west 103.1 um.
The seam macros keep the 45.3 um east of the cache columns, the channel its
60 um, and the west side takes the rest, where its cells stand at about the
density of those between the columns (``flow/unit_sides.tcl`` on release
1.1's placement, with the pipelines at the folded synthesis' area).
The 60 um channel between the cache columns holds one texel region per
lens (that lens's half of the register file, its bilinear filter and the
read-address registers), lens 0 above lens 1, centred on the macros'
read-data pins.  The AXI read pins are on the
west edge, the AXI write pins on the east edge below the keep-out, and the
register port, clocks, resets and scan pins on the south edge.

``core_clk`` enters on the south edge under the channel.  Two locked
BUFx16f buffers carry it up the channel to the centre of the leaf
drivers, where the tree builder starts.  The leaf drivers are built first:
each clock gate's registers are split into groups of at most 16 within
20 um, the gate (ICGx4) is placed at the centre of its first group and
cloned for each further group, and ungated registers get a BUFx4f in the
same way.  The builder then joins the leaf drivers in groups of 8 within
22 um with SLVT BUFx8 and BUFx12, the wire estimated on M5, and gives the
root and upper levels its own rule of double spacing on M5 and M6.  Each
macro's clock pin is driven by a tap buffer 3 um outside the macro, fed
from a driver further up its branch chosen for a 50 ps lead on the
registers that drive the macro's inputs, which meets the macros' 50 ps
hold without chains of hold buffers.  Group buffers and leaf drivers are
resized one step toward the mean arrival.  Timing is repaired once the
constraints are read again on the built tree, at the slow and fast corners
together, and hold in scan shift as well.  The planned targets are 300 ps
of insertion, 40 ps of skew and 60 ps of clock-pin slew at TT.  On run
eco-04's routed layout of the folded block with its port mends (the
project's layout check, with sign-off's extraction at TT), the tree
reaches register insertion 228.2 / 250.2 / 265.7 ps (min / mean / max),
register skew 37.6 ps and clock-pin slew 49.1 ps, and the macros are
clocked 39.4 ps ahead of the registers on average (macro insertion
210.8 ps mean), so the plan's figures are met (route-08: 264.5 ps of
insertion at most, 29.2 ps of skew; release 1.1: 281.2 ps, 35.2 ps).

In scan shift both clock ports are driven from one tester source at
100 MHz.  Chains cross between the clocks at lockup latches, so the tester
must hold the skew between the two clock ports below half a shift period
(5 ns).

10. Resets and clocks
=====================

See the interface datasheet, section Resets, for the behaviour at the ports
and the minimum lengths.  Each reset is asserted asynchronously into a
two-stage synchronizer of its own domain and released synchronously.  The
synchronizer's output gates the domain's handshake outputs at once.  The
domain's registers reset synchronously from one further register, so every
register sees reset assertion on a clock edge.
