.. ===========================================================================
.. integration.rst : notes for SoC integration of the stch macro
.. ===========================================================================

================================
Henley-STCH Integration Notes
================================

1. The macro
============

Henley-STCH is the dual-fisheye-to-cubemap stitching engine, delivered as
one flat ASAP7 macro named ``stch``.  It reads sensor tiles through an AXI4
read master on the west edge, writes finished texels through an AXI4 write
master on the east edge, and is set up through a register port on the south
edge.  ``core_clk`` runs at 1.0625 GHz and ``cfg_clk`` at 200 MHz.
Release 2.0 folds the two mapping pipelines by three and re-cuts the
outline to the smaller synthesis.  Its ports, clocks, modes and
constraints are those of release 1.1.

The figures in these notes are those of run eco-04, the sign-off layout
of the folded block with its three port mends, before the release run.
Run route-08's figures (the folded block before the mends) and release
1.1's are given beside them where the notes compare, and a few figures
of the trial models of run route-04 explain how the models are written.
Run eco-04 is run route-09's build (commit a01f4bd through the ECO) with
the electrical repair stage after the ECO (commit a928d24); the sign-off
command gave SIGNOFF PASS on its final layout at commit f7d137d, and
``make views`` on the same build ended with PASS.  The outline, pins,
supply straps and keep-out were read from its final database with
OpenROAD, and equal route-08's.  The clock insertion, port timing, IR
drop and view checks come from its sign-off report and its views check.
The clean-checkout release run of release 2.0 has yet to confirm these
figures.  Each table names the run and the tool that gave its figures.
``scripts/integration_tables.py`` prints the figures of sections 6, 7 and
10 from a finished build, and the tables of those sections are its output
on run eco-04's build.

2. Hand-off views
=================

``make views`` writes the views below into build/views from the final
database and checks each of them, as described in section 10.

.. table:: Hand-off views

   ================================  =============================================================
   File                              Contents
   ================================  =============================================================
   stch.gds                          the final GDS, the same file that the sign-off run judged
   stch.lef                          outline, signal and supply pins, obstructions
   stch.v                            flat netlist without tap, fill and decap cells and without
                                     supply pins
   stch_slow.spef, stch_fast.spef    one extraction, written twice, because the kit has a single
                                     set of extraction rules and no minimum or maximum variant
   stch_ss.lib, stch_ff.lib          timing models at SS and FF, functional mode
   func.sdc, shift.sdc               the constraints of each mode as written
   ================================  =============================================================

The GDS holds the seven SRAM instances as empty cells named
``fakeram_256x128`` and ``fakeram_256x64``, because the kit gives these
macros an abstract and timing views but no layout.  The chip's GDS must take
their layout from the memory supplier.  The mode constraints call
``at_mean_arrival``, which the sign-off command provides and the views do
not include.

3. Outline and signal pins
==========================

The outline of run eco-04 (and route-08) is 243.972 x 212.76 um, with
the origin at the south-west corner (release 1.1: 261.9 x 221.4 um).  The core is 241.812 x
210.60 um, inset 1.08 um from every die edge.  Signal pins are rectangles
0.5 um deep from the die edge, 24 nm wide on M4 and M5 and 32 nm on M6
and M7.  Within each interface the pins alternate between the two layers
of their edge in bus order.  The table below gives the pins of run
eco-04, read from its final database; route-08's are the same.  Each
range gives the lower or left edge of the first and last pin.

.. table:: Signal pins by interface and edge (run eco-04)

   ==========================  =====  =====  ====  =========================  ======================
   Interface                   Edge   Layer  Pins  Range along the edge (um)  Note
   ==========================  =====  =====  ====  =========================  ======================
   AXI4 read master            west   M4     90    y 4.560 to 207.024
   AXI4 read master            west   M6     90    y 5.696 to 208.192
   AXI4 write master           east   M4     99    y 89.328 to 186.000        below the keep-out
   AXI4 write master           east   M6     99    y 89.792 to 186.496        below the keep-out
   register port, interrupt    south  M5     38    x 3.696 to 100.224
   register port, interrupt    south  M7     38    x 4.992 to 101.504
   clocks, resets, test, scan  south  M5     11    x 126.048 to 173.328       ``cfg_clk`` at x 144.960
   clocks, resets, test, scan  south  M7     11    x 128.448 to 175.680       ``core_clk`` at x 152.064
   ==========================  =====  =====  ====  =========================  ======================

4. Supply pins
==============

The plan names the M8 and M9 straps of the mesh as the block's supply pins.
The flow makes only the M9 straps pins, and the database of run eco-04
shows supply pins on M9 alone.  The M8 straps lie under an obstruction in
the abstract.  VSS and VDD have 11 straps each (release 1.1: 12), 1.6 um
wide and running north to south from y 1.071 to 211.689 um, as listed
below.  The first VSS strap is centred 10.8 um inside the core's west
edge and the pairs repeat at a 21.6 um pitch, so the core's west edge
lies 10.0 um from the nearest strap and its east edge 11.6 um.

.. table:: Supply pins on M9 (run eco-04)

   =====  ======  ======================================  =========
   Net    Straps  West edge of strap k (um)               Width
   =====  ======  ======================================  =========
   VSS    11      11.08 + 21.6 k, k = 0 to 10             1.6 um
   VDD    11      13.68 + 21.6 k, k = 0 to 10             1.6 um
   =====  ======  ======================================  =========

The chip's grid must join every strap along its length, because the block's
IR drop in section 9 was computed with each strap held at the supply over
its whole length.

5. Keep-out
===========

The 22 x 22 um area at the north-east corner of the die (x 221.972 to
243.972, y 190.76 to 212.76 um in run eco-04) is reserved for the SoC's
process monitor and thermal sensor.  The block places no cell and no M1
to M5 shape there.  The abstract leaves M1 to M5 open over the area, so
the SoC may place cells there and route to them on M1 to M5 from the
north and east edges of the die.  M6 to M8 are obstructed over it, and
the grid's M6, M7 and M8 straps reach into its western part, up to x
231.28 um.  On M9 the VSS strap at x 227.08 to 228.68 um and the VDD
strap at x 229.68 to 231.28 um cross it.

6. Clocks
=========

``core_clk`` is constrained at 941 ps and ``cfg_clk`` at 5 ns.  They are
asynchronous to each other, and every crossing between them is
synchronized inside the block.  The insertion delays below run from each
clock port to the clock pins of the block's registers.  The minimum and
maximum are the rising clock tree arcs of the flat timing of the views
check of run eco-04 (build/stch/views/flat_ss.txt and flat_ff.txt), which
the hand-off models equal to 0.00 ps (section 10), without derates.  The
mean is the clock arrival in the functional mode from the sign-off run of
eco-04 (build/signoff/stch/report.json), midway between early and late
arrival and with the 5 % derates.

.. table:: Clock insertion at the rising edge (run eco-04)

   ==========  ======  ==========  ==========  ==========
   Clock       Corner  Minimum     Mean        Maximum
   ==========  ======  ==========  ==========  ==========
   core_clk    SS      228.3 ps    299.0 ps    314.6 ps
   core_clk    FF      153.1 ps    198.0 ps    213.6 ps
   cfg_clk     SS      72.9 ps     115.3 ps    98.8 ps
   cfg_clk     FF      49.8 ps     70.3 ps     65.8 ps
   ==========  ======  ==========  ==========  ==========

The sign-off mean includes the BUFx4 driver that the constraints put on
each clock port, and the models leave it out, which puts the mean of
``cfg_clk`` above the models' maximum.  In a trial model of route-04
written with the driver at SS, it added 15.0 ps on average to the insertion
arcs (7.7 to 9.6 ps on ``core_clk`` and 20.4 to 22.1 ps on ``cfg_clk``).  The
chip adds the delay of its own clock driver to the models' figures.  The
minimum and maximum span every register of the clock, gated branches
included, so their spread (86.3 ps on ``core_clk`` at SS in run eco-04, 76.1 ps
in route-08, 100.4 ps in release 1.1) is the tree's skew across the block and not the
skew at the ports.

The port budgets count from the mean arrival at the block's registers.  The
chip must therefore clock the flops that face the block at that mean, for
example by balancing its tree to the block's clock port with the mean
insertion as the block's latency.  The clock check of the sign-off run of
eco-04 (build/signoff/stch/report.json) measured the port skew below as
the largest distance of a port register's clock arrival from the mean, and
every item passed.  The limit of 47.05 ps on ``core_clk`` in the functional
mode is the specification's.  The clock-pin slew item passed too, with
42.7 ps at TT against 60 ps in both modes (route-08: 43.5 ps, release
1.1: 39.2 ps).

.. table:: Port register skew around the mean (run eco-04, sign-off)

   ==========  ==========  =========  =========  ========  ========  ========
   Clock       Mode        Limit      Registers  SS        TT        FF
   ==========  ==========  =========  =========  ========  ========  ========
   core_clk    functional  47.05 ps   338        20.5 ps   17.4 ps   15.9 ps
   cfg_clk     functional  250 ps     77         12.6 ps   10.0 ps   9.1 ps
   core_clk    scan shift  500 ps     347        20.5 ps   17.4 ps   15.9 ps
   cfg_clk     scan shift  500 ps     80         12.6 ps   10.0 ps   9.1 ps
   ==========  ==========  =========  =========  ========  ========  ========

7. Port timing
==============

Every AXI input is captured in a flop and every AXI output comes from a
flop.  The budgets are the external delays of the specification, counted
from the mean clock arrival.  The sign-off run of eco-04 found the worst
slack at the ports given below (its endpoint slacks in
build/signoff/stch/timing/func/SS/sta.tsv and FF/sta.tsv), in the
functional mode with the 5 % derates and the clock uncertainty.

.. table:: Worst port slack in the functional mode (run eco-04, sign-off)

   ====================  =======  ==========  ==========  ==========  ==========  ==========
   Interface             Budget   Corner      In setup    In hold     Out setup   Out hold
   ====================  =======  ==========  ==========  ==========  ==========  ==========
   AXI4 read master      420 ps   SS          160.7 ps    28.2 ps     172.0 ps    95.2 ps
   AXI4 read master      420 ps   FF          331.6 ps    3.9 ps      283.3 ps    48.6 ps
   AXI4 write master     380 ps   SS          48.3 ps     52.5 ps     183.6 ps    77.7 ps
   AXI4 write master     380 ps   FF          281.1 ps    15.3 ps     323.2 ps    34.9 ps
   register port         2.5 ns   SS          2161.1 ps   34.9 ps     2147.0 ps   89.6 ps
   register port         2.5 ns   FF          2243.5 ps   8.1 ps      2250.0 ps   38.8 ps
   ====================  =======  ==========  ==========  ==========  ==========  ==========

Every port meets setup and hold in the functional mode at SS, TT and FF.
The smallest hold slack is 3.9 ps at FF, on the read data
(``axi_rd_rdata[13]``), and 8.1 ps on ``cfg_we`` on the register port
(route-08: 0.6 ps on ``axi_rd_rdata[117]`` and 5.4 ps on ``cfg_addr[3]``;
release 1.1: 9.0 ps on the read data and 7.9 ps on the register port).
The read data keeps only 3.9 ps over the budget's minimum input delay of
0 ns, so the NoC must not change it before the block's mean clock
arrival.  The worst
output setup paths of both AXI masters end at the handshake outputs
(``axi_rd_rready``, ``axi_wr_bready``), which the core reset synchronizer
gates.  The paths from the reset ports straight to the handshake outputs
are left out of the table, and their smallest slack is 168.2 ps at SS
(``core_rst_n`` to ``axi_rd_rready``; route-08: 120.2 ps, release 1.1:
144.2 ps).

The models give each port's own figures.  The ranges below come from the
flat timing of the hand-off netlist in the views check of run eco-04
(build/stch/views/flat_ss.txt and flat_ff.txt), without derates and clock
uncertainty, at 5 fF of output load.  A Liberty arc carries one delay for
setup and hold, so the SS model holds the latest clock-to-output and the FF
model the earliest.  A chip that checks setup at FF or hold at SS must take
the clock-to-output of the other column from this table.

.. table:: Port figures of the models (run eco-04, views check)

   ==================  ======  ===========  ===========  =================  =================
   Interface           Corner  Setup, max   Hold, max    Clock-to-output,   Clock-to-output,
                                                         latest             earliest
   ==================  ======  ===========  ===========  =================  =================
   AXI4 read master    SS      -21.4 ps     227.3 ps     600.6 ps           391.8 ps
   AXI4 read master    FF      -70.0 ps     162.2 ps     395.5 ps           249.3 ps
   AXI4 write master   SS      110.9 ps     213.4 ps     627.7 ps           373.4 ps
   AXI4 write master   FF      13.1 ps      152.2 ps     395.5 ps           234.9 ps
   register port       SS      64.0 ps      35.4 ps      282.6 ps           186.8 ps
   register port       FF      28.2 ps      37.4 ps      157.0 ps           107.5 ps
   ==================  ======  ===========  ===========  =================  =================

8. Resets, assumptions and firmware
===================================

``core_rst_n`` and ``cfg_rst_n`` are active low, asserted asynchronously and
released synchronously inside the block.  ``core_rst_n`` is also the reset
of both AXI links, so the NoC read port and the encoder ingest must be reset
with it.  Each reset must be held low for at least 4 ``cfg_clk`` periods (20
ns) with both clocks running.  ``cfg_rst_n`` needs 16 ``cfg_clk`` periods
where ``core_clk`` runs below about 470 MHz.  On assertion the handshake
outputs (``axi_rd_arvalid``, ``axi_rd_rready``, ``axi_wr_awvalid``,
``axi_wr_wvalid``, ``axi_wr_bready`` and ``cfg_ack``) fall without a clock,
through the reset-to-output arcs of the models.  The behaviour of each reset
alone and in mid-transfer is given in the interface datasheet (Henley-STCH
Interface Datasheet, section 5).  In scan shift ``test_mode`` is 1 and the
synchronizers are bypassed.  The tester drives both clock ports at 100 MHz
from one source and must hold their skew below half a shift period (5 ns).

The block meets its throughput only where the system keeps the assumptions
below.  Each was used to size the queues and is applied by the testbench.

.. table:: Integration assumptions

   ==============================  ==============================================================
   Item                            Assumption
   ==============================  ==============================================================
   sensor frame layout             8 x 8 texel tiles of 256 bytes, row-major over tiles, each
                                   tile one aligned 16-beat INCR burst in the beat order of the
                                   specification (section 4), which the ISP must write
   read latency                    64 core cycles from address acceptance to first data, one
                                   beat a cycle, up to 16 bursts outstanding, data in order
   write response                  16 cycles after the last beat
   sensor scale                    up to 0.9 sensor texels per output texel along each axis
   AXI links                       reset with ``core_rst_n``, so that bursts in flight are
                                   dropped on both sides
   IDs, cache, prot, lock, QoS     not present; tied at the SoC's adapters, single ID, in order
   ==============================  ==============================================================

The cycle model of the specification (section 6) reaches a sensor scale of
about 1.02 near the seam with its test geometry, above the assumption, and
strips along the seam of faces +y and -y then run at about 0.73 texels per
cycle.  A lens calibration or face layout that keeps the scale at or below
0.9 keeps the block at its throughput.

Firmware folds each lens's calibration rotation into its direction vectors,
multiplies the z components of ORIGIN, STEP_U and STEP_V by the CORDIC gain
K = 1.6467602581, and divides the polynomial coefficients by K.  A seam pass
is sixteen ring jobs, each with the vectors of its own 16-column segment
loaded before it, and a solve job.  The affine vectors of a segment place
each sample at the centre of its ring cell.

9. Power and IR drop
====================

The sign-off run of eco-04 found the static drop below, at SS with the
activity of the bench's workload run (77.63 mW in all, of which 40.80 mW
are the memories' stated figures), with each M9 strap held at the supply
over its whole length.  The figures come from the IR check of its
report, which passed.  Route-08 dropped 0.96 % on VDD and 1.13 % on VSS,
release 1.1 1.48 % and 1.24 %.

.. table:: Static IR drop of the block alone (run eco-04, sign-off)

   =====  =========  ================  ====================================================
   Rail   Drop       Share of 0.63 V   Worst point
   =====  =========  ================  ====================================================
   VDD    6.62 mV    1.05 %            clock trunk buffer (178.31, 167.13 um)
   VSS    7.75 mV    1.23 %            clock tree load cell (178.31, 103.68 um)
   =====  =========  ================  ====================================================

The specification's limit of 3 % (18.9 mV) covers the whole path from the
chip's supply to the block's cells, and the drops of the levels add.  The
chip's grid up to the block's M9 straps may therefore drop at most 1.95 %
(12.28 mV) on VDD and 1.77 % (11.15 mV) on VSS, as long as it meets the feed
assumption above.  A grid that feeds the straps only at some points raises
the block's own share, which must then be computed again with those points
as sources.

10. Checks of the views
=======================

``make views`` checks every view against the layout or the timing it came
from, and fails on a difference.  On the final database of run eco-04 it
ended with PASS, and the table below gives the results from its logs
(build/stch/views/lef_check.log, liberty_check_ss.log, liberty_check_ff.log
and gds_check.log).  The GDS check compares the files only; the layout
that they hold is the one whose sign-off run passed (section 1).

.. table:: View checks (run eco-04, make views)

   ===========================  ============================================================  ======
   Check                        Run on eco-04                                                 Result
   ===========================  ============================================================  ======
   abstract against database    478 pins against 478 ports by name, direction, use, layer     pass
                                and rectangle; M1 to M8 obstructed over the die except the
                                keep-out on M1 to M5, which is free and matches the
                                database's placement and routing blockages
   SS model against flat        379 setup, 374 hold, 448 clock-to-output (latest), 6          pass
   timing                       reset-to-output and 8 insertion arcs, worst difference
                                0.00 ps
   FF model against flat        as at SS, clock-to-output as the earliest arrival, worst      pass
   timing                       difference 0.00 ps
   GDS against sign-off         SHA-256 of the GDS and of the database equal to the files     pass
                                that the sign-off run of eco-04 judged; top cell
                                ``stch``, bounding box equal to the die
   ===========================  ============================================================  ======

The tolerance of the model check is 2 ps.  The models and the flat timing
come from the same delay calculator and parasitics, and the models' output
tables are read at the constraints' own load, so the two should agree to
rounding.  2 ps is a quarter of the 8 ps hold uncertainty, which is the
smallest margin at the ports.  Two trial models of route-04 at SS, written
from the same extraction and checked in the same way against the flat
timing of the views check, differed by more than 2 ps on 1,110 arcs (up to
34.1 ps) when written with the driving cells of the constraints, and on 452
arcs when left with OpenSTA's own output tables.  The tolerance therefore
separates a sound model from these.

The models carry no derate and no clock uncertainty, and take the port
delays as their own variables, so the chip applies its own OCV derate and
uncertainty to them.  They are written from the functional constraints
without ``set_driving_cell``, because the timer would otherwise count the
port driver into the arcs, as the first trial shows, while the chip adds its
own driver in front of the model.  Each corner is written in a session of
its own, because with both corners loaded the fast model takes the slow
clock-to-output.  OpenSTA writes an output table from the port's driver cell
alone and leaves out the wire to the port, which moved clock-to-output by up
to 72.4 ps at SS in run eco-04 (build/stch/views/model_ss.log; 74.6 ps in
route-08, 69.0 ps in release 1.1 and 71.6 ps on the scan outputs of
route-04), so each output
table is shifted to pass through the flat arrival at 5 fF.  The output
transition tables and the input capacitances are left as OpenSTA writes
them and are not checked.  The models cover the functional mode only.

11. Estimates
=============

The figures below rest on estimates and will move with the real memories.

.. table:: Figures that rest on estimates

   =================================  ==================================================================
   Figure                             Estimate behind it
   =================================  ==================================================================
   every path through an SRAM         the kit's SRAM timing views are typical only, and the same view
                                      serves SS and FF; the constraints give the SRAMs 10 % derates in
                                      place of 5 %
   SRAM power, IR drop                3.0 mW per 256x128 macro and 1.8 mW per 256x64 macro, as the
                                      requirements state them; sign-off adds them to the macros' own
                                      clock power (about 2.9 mW at this clock), so the IR figure of
                                      section 9 is pessimistic
   SRAM layout                        none in the GDS (section 2)
   =================================  ==================================================================
