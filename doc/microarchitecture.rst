.. ===========================================================================
.. microarchitecture.rst : unit boundaries and internal interfaces
.. ===========================================================================

====================================
Henley-STCH Microarchitecture
====================================

1. Conventions
==============

Every core unit takes ``clk`` (``core_clk``), ``reset`` (active high,
synchronous, from the core reset synchronizer) and ``scan_en``.  The
``cfg_clk`` side takes ``cfg_clk`` and ``cfg_reset`` alike.  Streams use
``valid``/``ready`` with a transfer when both are high, unless a port is
listed as credit-based (a one-cycle ``credit`` pulse returns one entry).
Register banks with an enable are clock gated through ``stch_clock_gate``.
Job parameters come from the register bank and are static while BUSY.
Widths are in bits, signed where marked ``s``.

Every flop resets synchronously or not at all.  Only the reset synchronizers
use flops with an asynchronous clear.

2. Shared wrappers
==================

.. table:: Wrappers

   ====================  =======================================================================
   Module                Ports
   ====================  =======================================================================
   stch_reset_sync       clk, rst_n_in, test_mode -> reset_n_async (synchronizer output, for
                         gating handshake outputs), reset (active high, one more flop)
   stch_sync             #(WIDTH) clk, d -> q, two flops without reset
   stch_clock_gate       clk, enable, reset, test_enable -> gated_clk; ICGx1_ASAP7_75t_R with
                         ENA = enable or reset, SE = test_enable
   stch_sram_256x128     clk, ce, we, addr[7:0], wdata[127:0] -> rdata[127:0], fakeram_256x128
   stch_sram_256x64      the same with 64-bit data, fakeram_256x64
   ====================  =======================================================================

Read data is valid in the cycle after the edge that took a read address, and
is undefined after a cycle with ``ce`` low or ``we`` high.

3. Units and their owners' files
================================

.. table:: Unit files

   =================================  ======================================================
   File                               Unit
   =================================  ======================================================
   stch.sv                            top, port flops, instances
   stch_cfg_port.sv                   cfg_clk side of the register handshake, cfg_irq
   stch_reg_bank.sv                   registers, job start and done, status, crossings
   stch_dir_gen.sv                    direction generator, credits and issue slot
   stch_map_pipe.sv                   one mapping pipeline (vectoring, polynomial, rotation)
   stch_cordic_vector.sv              vectoring CORDIC, five stages of three micro-rotations
   stch_cordic_rotate.sv              rotation CORDIC, five stages of three micro-rotations
   stch_lens_poly.sv                  degree-7 odd polynomial on two shared multipliers
   stch_mult_2stage.sv                multiplier over two stages, carry-save pair registered
   stch_point_fifo.sv                 24-entry point buffer of one lens
   stch_tag_stage.sv                  span forming, boxes, tags, use counts, fetch requests
   stch_fetch.sv                      AXI read master, outstanding list, fill routing
   stch_tile_cache.sv                 two macros of one lens, fill buffer, column assembly
   stch_span_queue.sv                 16-entry lookahead queue of one lens
   stch_interp.sv                     texel interpolation of one lens
   stch_window_ctrl.sv                window loads, slot state, texel reads, pin release
   stch_texel_rf.sv                   register file of both lenses, 2 write and 8 read ports
   stch_bilinear.sv                   one bilinear filter with its input register
   stch_join.sv                       two 10-entry buffers, credits to the windows
   stch_gain_blend.sv                 gain, coverage, blend weight, blend, FILL
   stch_out_pack.sv                   packing, AXI write master, responses
   stch_seam_cost.sv                  ring costs, cost words, sums
   stch_seam_solve.sv                 recursion, traceback, gain loop
   stch_offset_table.sv               256 x 5-bit offset table with blend and register ports
   =================================  ======================================================

4. Internal interfaces
======================

4.1 Register bank to units
--------------------------

``job_start`` is a one-cycle pulse with ``job_mode[1:0]`` valid while BUSY.
Units report ``face_done``, ``ring_done`` and ``solve_done`` as one-cycle
pulses.  The register bank exports every register field by name in lower
case, for example ``frame_w[7:0]``, ``k1_l0[17:0]``, ``origin_x_l1[31:0]``,
``gain0[11:0]``.  The solve unit writes the gains through ``gain_we``,
``gain0_new``, ``gain1_new``.  ``rd_error`` and ``wr_error`` are pulses that
set the sticky status bits.

4.2 Direction generator to mapping pipelines
--------------------------------------------

``gen_valid``, ``gen_x_l0/gen_y_l0/gen_z_l0[19:0] s`` and the same for lens 1,
``gen_flags[2:0]`` = {last, ring, row_start}.  ``row_start`` marks point k = 0
of a face row (no span ends there).  ``last`` marks the final point of the
job.  Each lens's point buffer returns ``point_credit_lN`` pulses, and the
generator starts with 24 credits per lens and issues only with a credit for
both.  ``gen_done`` pulses once after the last point.

The generator also keeps a modulo-3 slot count (``slot[1:0]``).  It is 0
after reset and advances every cycle, from 2 back to 0, whether a job runs
or not.  A point pair is issued only in slot 0.  The issue passes through
the generator's two output registers, so ``gen_valid`` is high only in slot
2, and successive points reach the mapping pipelines a multiple of three
cycles apart.  The folded mapping pipelines depend on this spacing (section
6).

4.3 Mapping pipeline output
---------------------------

``pt_valid``, ``pt_x[15:0]``, ``pt_y[15:0]``, ``pt_theta[15:0]``,
``pt_phi[15:0]`` and ``pt_flags[2:0]`` follow ``gen_valid`` after exactly
64 cycles, 66 after the issue, and the pipeline never stalls.  Points leave
in the order and at the spacing at which they entered.

4.4 Tag stage
-------------

Input from the point buffer (valid/ready).  Output to the span queue
(valid/ready): ``span_start`` and ``span_end`` each {x, y, theta, phi} (64
bits), ``span_flags[5:0]`` = {single, texel[1:0], blind, last, ring}, where
single marks a split span (specification, section 5.2) that gives only its
texel ``texel``.  Fetch request to the fetcher
(valid/ready): ``req_tx[7:0]``, ``req_ty[7:0]``, ``req_slot[4:0]``.  Fill
completion from the tile cache: ``fill_done``, ``fill_done_slot[4:0]``.
``slot_valid[31:0]`` to the window.  Release from the window:
``release_valid``, ``release_tx0/tx1/ty0/ty1[7:0]`` (tile ranges, inclusive).
``job_start`` clears every tag, count and valid bit.

4.5 Fetcher and tile cache
--------------------------

The fetcher takes two request ports (lens 0 and 1, round robin), issues
``ARADDR = FRAME_BASE_L + 256 * (ty * FRAME_W + tx)`` with at most 16 bursts
outstanding, and sends each beat to its lens's cache: ``fill_valid``,
``fill_ready``, ``fill_data[127:0]``, ``fill_slot[4:0]``, ``fill_beat[3:0]``.

Tile cache read port: ``load_valid``, ``load_col[10:0]``, ``load_base[10:0]``,
``load_slot[3:0]`` (register-file slot) taken at a clock edge.  The macros
take the address at the next edge, and in the cycle after that the cache
drives ``col_valid``, ``col_slot[3:0]``, ``col_data[119:0]`` (rows base..base+3,
row n in bits 30n+29:30n), combinationally from the macro outputs.  The
register file writes them at the end of that cycle.

4.6 Window, register file and filter
------------------------------------

``stch_interp`` turns queue spans into texels (valid/ready): ``tx_x[15:0]``,
``tx_y[15:0]``, ``tx_theta[15:0]``, ``tx_phi[15:0]``, ``tx_flags`` =
{blind, span_end, last, ring}.  For a single-texel span it steps to the
texel named in the flags and gives that texel alone, with span_end set.
The window drives the register-file write from the
cache's column output and, per lens, four registered read addresses
``{slot[3:0] (for W up to 16), row[1:0]}`` with ``fx[4:0]``, ``fy[4:0]`` and a
sideband.  The filter's input register takes the four texels in the next
cycle.  The filter output is ``filt_valid``, ``filt_texel[29:0]`` and the
sideband, credit-based into the join (10 credits).  The lens 0 sideband is
{theta, phi, last, ring}, the lens 1 sideband {theta, last, ring}.

4.7 Back end
------------

The join pops both lenses together.  Face mode goes to the blend and the
packer.  Ring mode goes to ``stch_seam_cost``, which writes ``cost_0`` and
``cost_1`` at the ring column and accumulates S0, S1 and N.
``stch_seam_solve`` owns the three seam macros' other ports by mode.  The
offset table has a blend read port (``col[7:0]`` -> ``offset[4:0]``), a
traceback write port, and a register port of four offsets a word.

5. Unit rates
=============

Face rendering sets the rate of every unit.  The block must deliver 0.85
output texels per cycle on the worst face.  Six 1,920 x 1,920 faces are
22,118,400 texels a frame, which at 0.85 texels per cycle take 26.02
million cycles, or 24.49 ms at 1.0625 GHz.  That is 73.5 % of the 33.33 ms
frame at 30 frames/s, and it leaves 8.84 ms (9.40 million cycles) for the
ring and solve jobs.  Each lens maps five points for every 16 texels, so
the mapping path needs 0.266 points per cycle and lens at 0.85 texels per
cycle, and 0.3125 at the filters' peak of one texel per cycle.  The seam
recursion advances one column every two cycles, which the requirements fix.

The seam pass of a frame takes about 112,000 cycles (105 us).  A Verilator
run of the bench's seam_overlap test on release 1.1's RTL took 110,916
cycles for the 16 ring jobs and 903 for the solve job.  The register
transfers between its 17 jobs add about 9 us, and the whole pass uses
1.3 % of the spare time.  Ring sampling runs at about 0.074 samples per
cycle, bound by tile fills through the read port (run record: cycle model),
so neither job sets a unit's rate.

The table below gives each unit of the size table (the specification,
section 8) with its required rate at 0.85 texels per cycle, the rate that
the RTL provides and the margin between them, beside run route-07's cells,
area and flops (release 1.1's synthesis is the same netlist).  Rates of a
unit with one instance per lens are per lens.  A unit is listed when it is
more than twice as fast as needed and holds more than 5,000 cells.

.. table:: Required and provided rates by unit, release 1.1

   ==================================  =========================  ========  ==========  ======  ======  ========  =====  ======
   Unit                                Rate                       Required  Provided    Margin  Cells   Area um2  Flops  Listed
   ==================================  =========================  ========  ==========  ======  ======  ========  =====  ======
   mapping pipelines (two)             points a cycle             0.266     1           3.76    55,636  7,414     9,015  yes
   direction generator                 point pairs a cycle        0.266     0.353       1.33    3,521   455       615
   point buffers and tag stages        points a cycle             0.266     0.385       1.45    14,966  2,472     5,093
   fetcher and tile caches             column loads a cycle       0.818     1           1.22    3,689   553       928
   lookahead queues and interpolators  texels a cycle             0.85      1           1.18    11,966  1,981     4,169
   window controllers                  texels a cycle             0.85      1           1.18    9,080   1,155     1,370
   texel register file                 2 x 2 reads a cycle        0.85      1           1.18    5,325   815       1,920
   bilinear filters (two)              texels a cycle             0.85      1           1.18    8,519   1,044     872
   join, gain and blend                texels a cycle             0.85      1           1.18    12,730  1,600     1,712
   packer and AXI write master         beats a cycle              0.2125    1           4.71    3,854   610       1,313
   seam pass and offset table          recursion columns a cycle  0.5       0.5         fixed   14,426  1,859     2,329
   register port and bank              transfers a second         15,000    40,000,000  2,700   8,367   1,059     1,239  yes
   resets and top level                                                                         372     32        10
   ==================================  =========================  ========  ==========  ======  ======  ========  =====  ======

The direction generator can issue a point pair every cycle, but its 24
credits return through a 68-cycle loop (run record: cycle model, section 2),
which sustains 0.353.  The tag stage takes a span in three cycles while its
box holds up to two tiles, k + 1 cycles for k tiles, and a row-start point
in one, so five points take at least 13 cycles.  The tile caches serve one
column load or one fill pair a cycle.  The load rate needed is that of a
block row on a tangential strip at the specified sensor scale of 0.9
(16s + 1 loads for 16 texels).  Over whole faces the cycle model's mean is
at most 0.151 loads per texel and lens.  The read port carries one beat a
cycle against a face mean of at most 0.171 beats per texel (0.145 per
cycle), and it is busy in about 90 % of the cycles of a ring pass.  The
offset table's blend port gives one read a cycle against 0.85.  The
register port completes a transfer in 5 ``cfg_clk`` cycles (the bench's
reset_cfg test), and firmware needs about 500 transfers a frame.

At F = 3 the mapping pipelines provide 0.333 points per cycle and lens, a
margin of 1.25 over face rendering and 1.07 over the filters' peak.  The
cycle model puts the cost on the worst face of the specified range at
0.00003 texels per cycle, and at 0.0004 with the RTL's tag stage timing.
That holds while the latency from issue to ``pt_valid`` stays within 70
cycles.  The 24 credits allow 24 points per credit loop of that latency
plus four cycles, so a longer folded pipeline needs more credits and
point-buffer entries to keep 0.333.  The folded RTL takes 66 cycles from
issue to ``pt_valid`` (section 6), within that bound.  A credit taken in
slot 0 is free again 70 cycles later, in slot 1, and is next used in slot 0
after 72 cycles, so the 24 credits sustain exactly the slot rate of 0.333.

Two units are listed.  The mapping pipelines are the subject of the fold to
F = 3.  The register port and bank are listed by the rule, but their cells
hold the job registers and their read selection, which the transfer rate
does not set.  The packer and AXI write master are 4.71 times as fast as
needed and hold under 5,000 cells.  The seam pass runs far faster than the
spare time needs, but the requirements fix the rate of its recursion.

6. Folded mapping pipeline
==========================

Each mapping pipeline is folded by three.  A point enters at most every
third cycle, so every CORDIC stage performs three consecutive
micro-rotations and the lens polynomial's five multiplies share two
multipliers.  The arithmetic is the specification's (section 3), and every
output is bit-exact with release 1.1's, two cycles later.

6.1 Latency
-----------

The latency of one mapping pipeline is made up as below, from ``in_valid``
(``gen_valid``) to ``pt_valid``.

.. table:: Mapping latency

   ============================  ==================  ======  =====
   Step                          Module              Cycles  Total
   ============================  ==================  ======  =====
   azimuth pre-rotation          stch_map_pipe       1       1
   azimuth vectoring             stch_cordic_vector  15      16
   off-axis pre-rotation         stch_map_pipe       1       17
   off-axis vectoring            stch_cordic_vector  15      32
   lens polynomial               stch_lens_poly      15      47
   rotation                      stch_cordic_rotate  15      62
   centre add                    stch_map_pipe       1       63
   frame clamp                   stch_map_pipe       1       64
   ============================  ==================  ======  =====

The direction generator's two output registers add two cycles, so a point
reaches ``pt_valid`` 66 cycles after its issue.  Release 1.1 took 62 and 64
cycles, and the two extra cycles are the polynomial's.  The pipeline never
stalls, and its latency does not depend on the data or on the spacing of the
points.

6.2 CORDIC stage
----------------

Both CORDICs keep one reset flop per micro-rotation in their valid chain.
Bit ``valid[n]`` is set in cycle n after the point enters, and stage m
performs micro-rotation n = 3m + j while bit ``valid[n]`` is set.  Because
points enter at least three cycles apart, at most one of the three bits of
a stage is set, and that bit selects the step.  Stage 0 forms the select of
its first step as the complement of ``valid[1] | valid[2]``, so that
``in_valid`` drives only the clock gates and never the data path.  The
schedule of stage m is below.

.. table:: Schedule of CORDIC stage m

   =====  ================  ==============  ===============================  ============================
   Cycle  Select            Micro-rotation  Operands                         Registers written
   =====  ================  ==============  ===============================  ============================
   3m     ``valid[3m]``     3m              registers of stage m - 1         data, side data, carried
                                            (the inputs for stage 0)         direction bits
   3m+1   ``valid[3m+1]``   3m + 1          the stage's own registers        data, direction bit 3m + 1
   3m+2   ``valid[3m+2]``   3m + 2          own registers, y (vectoring) or  data, direction bit 3m + 2
                                            the angle (rotation) from the
                                            width kept after step 3m + 1
   =====  ================  ==============  ===============================  ============================

The data registers are x and y, and the angle in the rotation CORDIC.
Direction bits are kept in the vectoring CORDIC only.

Each step's shifts are fixed, so the shifted operand of each candidate step
is only wiring.  The three candidates are combined in one AND-OR level
under the select bits, which picks source and shift together, and the
rounding bit and the step's direction are picked the same way.  The
unshifted operand is a 2:1 select between the previous stage's register and
the stage's own.  The y register of a vectoring stage and the angle
register of a rotation stage are as wide as the stage's first step needs,
and the third step reads the narrower value that the second step leaves.

Side data and, in the vectoring CORDIC, the direction bits of earlier
stages are taken on the first step and held for the other two.  Each stage
therefore has two clock gates:

* stage gate, enabled by any of the stage's three valid bits, for the data
  registers and the direction bits of steps 3m + 1 and 3m + 2
* load gate, enabled by ``valid[3m]``, for the side data and the carried
  direction bits

The vectoring CORDIC carries one direction bit per step instead of an
accumulator.  Its last stage forms the partial angle from the bits of steps
0 to 13 in cycle 13 and adds the term of step 14 in cycle 14.  The rotation
CORDIC performs its pre-rotation as step 0 of stage 0, on the adders of
steps 1 and 2.  Either CORDIC still takes 15 cycles.

6.3 Lens polynomial
-------------------

The polynomial's five multiplies run on two ``stch_mult_2stage``
multipliers, whose product is available two cycles after the operands.  The
front multiplier takes operands selected ahead of its Booth stage, and the
back multiplier takes them from its own operand register.  Cycles in the
schedule below count from the point's entry.

.. table:: Schedule of the lens polynomial

   =====  ================  ===============  ==================================
   Cycle  Front multiplier  Back multiplier  Other
   =====  ================  ===============  ==================================
   0      theta * theta
   2      K7 * s
   4                                         K5 sum, operand load
   5                        p * s
   7                                         K3 sum
   8                                         operand load
   9                        p * s
   11                                        K1 sum
   12                                        operand load
   13                       p * theta
   15                                        radius out
   =====  ================  ===============  ==================================

Multiplies of two points on one multiplier meet only when the points'
spacing equals the difference of the multiplies' cycles.  The front
multiplier's cycles differ by 2 and the back multiplier's by 4 and 8, none a
multiple of three, so at the spacings that the slot rule allows no two
multiplies meet.  The operand and sum registers are written at cycles that
differ by 4 and 8 as well.  The valid bits steer every select, and the
operands of an idle multiplier stay still (zero at the front, held at the
back).

The sums saturate into a sum register in cycles 7 and 11, except the K5 sum,
which goes straight into the operand register in cycle 4.  The operand
register ahead of the second and third back multiplies costs the two added
cycles, and keeps the back Booth stage starting from a flop.  Theta and the
side data move on in cycles 0, 3, 6, 9 and 12 through registers written once
per point, and s is held in cycles 3 and 6.

6.4 Slot check
--------------

``stch_map_pipe`` holds its own modulo-3 slot count, reset with the
generator's.  A point issued in slot 0 enters the pipeline in slot 2, and an
immediate assertion fails in simulation when ``in_valid`` is high in any
other slot.  Only the assertion reads the count, so synthesis removes it.
The mapping pipeline test stops on this assertion when its entries are
placed in the wrong slot (``--phase 0`` or ``--phase 1``).

6.5 Tests
---------

The folded units are tested beside the locked testbench by the scripts
below.  Each has bad inputs in tests/cases, on which it has been seen to
fail.  On commit 1f386bc the CORDIC test compared 399,868 outputs of each
CORDIC, the polynomial test passed its three runs, and the mapping pipeline
test checked 46,227 points at a latency of 64 cycles.

.. table:: Tests of the folded mapping pipeline

   ========================  ============================================================
   Script                    Check
   ========================  ============================================================
   tests/cordic_fold.sh      folded CORDICs against release 1.1's, with the three
                             parameter sets of ``stch_map_pipe``, ``out_valid`` in every
                             cycle and the data whenever it is set, at random spacings
                             of a multiple of three and with random resets
   tests/lens_poly_diff.sh   polynomial against release 1.1's copy and the
                             specification's formulas, at spacings of 3 to 36 cycles,
                             with every Horner step saturating both ways
   tests/map_pipe.sh         one mapping pipeline against the reference model's vectors,
                             in order, with the output count and a constant latency;
                             needs ``--phase 2`` on the folded RTL
   ========================  ============================================================
