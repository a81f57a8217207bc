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

The clock insertion, port timing, IR drop and view checks in these notes
come from run release-1.1, the clean-checkout sign-off of release 1.1
(commit c4d0b04), which gave SIGNOFF PASS, also under the release bars.
The outline, pins, supply straps and keep-out come from run route-07 (RTL
of commit bd5ec98, flow of commits 0fa680a and e3e97b6); release 1.0
(commit ac0aed0) built route-07's final netlist and DEF byte for byte,
and release 1.1 the same floorplan and placement (its ECO differs), so
they hold for both releases.  Each table names the run
and the tool that gave its figures.  ``scripts/integration_tables.py``
prints the figures of sections 6, 7 and 10 from a finished build; the
tables of those sections are its output on release 1.1's build (the
sign-off report of its ``make signoff`` and its ``make views``).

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

The outline of run route-07 is 261.9 x 221.4 um, with the origin at the
south-west corner.  Signal pins are rectangles 0.5 um deep from the die
edge, 24 nm wide on M4 and M5 and 32 nm on M6 and M7.  Within each
interface the pins alternate between the two layers of their edge in bus
order.  The table below gives the pins of run route-07, read from its
database after placement, where the flow leaves them; each range gives the
lower or left edge of the first and last pin.

.. table:: Signal pins by interface and edge (run route-07)

   ==========================  =====  =====  ====  =========================  ======================
   Interface                   Edge   Layer  Pins  Range along the edge (um)  Note
   ==========================  =====  =====  ====  =========================  ======================
   AXI4 read master            west   M4     90    y 4.560 to 215.616
   AXI4 read master            west   M6     90    y 5.760 to 216.768
   AXI4 write master           east   M4     99    y 89.328 to 194.592        below the keep-out
   AXI4 write master           east   M6     99    y 89.856 to 195.136        below the keep-out
   register port, interrupt    south  M5     38    x 3.840 to 117.744
   register port, interrupt    south  M7     38    x 5.376 to 119.296
   clocks, resets, test, scan  south  M5     11    x 143.952 to 191.232       ``cfg_clk`` at x 162.864
   clocks, resets, test, scan  south  M7     11    x 146.304 to 193.600       ``core_clk`` at x 169.984
   ==========================  =====  =====  ====  =========================  ======================

4. Supply pins
==============

The plan names the M8 and M9 straps of the mesh as the block's supply pins.
The flow makes only the M9 straps pins, and the database of run route-07
shows supply pins on M9 alone.  The M8 straps lie under an obstruction in
the abstract.  VSS and VDD have 12 straps each, 1.6 um wide and running
north to south from y 1.071 to 220.329 um, as listed below.  The pairs
are centred on the core, so that neither edge lies more than 10 um from
a strap.

.. table:: Supply pins on M9 (run route-07)

   =====  ======  ======================================  =========
   Net    Straps  West edge of strap k (um)               Width
   =====  ======  ======================================  =========
   VSS    12      9.28 + 21.6 k, k = 0 to 11              1.6 um
   VDD    12      11.88 + 21.6 k, k = 0 to 11             1.6 um
   =====  ======  ======================================  =========

The chip's grid must join every strap along its length, because the block's
IR drop in section 9 was computed with each strap held at the supply over
its whole length.

5. Keep-out
===========

The 22 x 22 um area at the north-east corner of the die (x 239.9 to
261.9, y 199.4 to 221.4 um) is reserved for the SoC's process monitor and
thermal sensor.  The block places no cell and no M1 to M5 shape there.
The abstract leaves M1 to M5 open over the area, so the SoC may place
cells there and route to them on M1 to M5 from the north and east edges
of the die.  M6 to M8 are obstructed over it, and the grid's M6, M7 and
M8 straps pass over it.  On M9 the VSS strap at x 246.88 to 248.48 um
and the VDD strap at x 249.48 to 251.08 um cross it.

6. Clocks
=========

``core_clk`` is constrained at 941 ps and ``cfg_clk`` at 5 ns.  They are
asynchronous to each other, and every crossing between them is
synchronized inside the block.  The insertion delays below run from each
clock port to the clock pins of the block's registers.  The minimum and
maximum are the rising clock tree arcs of the flat timing of the views
check of run release-1.1 (build/stch/views/flat_ss.txt and flat_ff.txt), which
the hand-off models equal to 0.00 ps (section 10), without derates.  The
mean is the clock arrival in the functional mode from the sign-off run of
release-1.1 (build/signoff/stch/report.json), midway between early and late
arrival and with the 5 % derates.

.. table:: Clock insertion at the rising edge (run release-1.1)

   ==========  ======  ==========  ==========  ==========
   Clock       Corner  Minimum     Mean        Maximum
   ==========  ======  ==========  ==========  ==========
   core_clk    SS      226.8 ps    311.0 ps    327.2 ps
   core_clk    FF      159.3 ps    205.7 ps    227.0 ps
   cfg_clk     SS      67.3 ps     104.3 ps    89.1 ps
   cfg_clk     FF      45.4 ps     63.5 ps     58.4 ps
   ==========  ======  ==========  ==========  ==========

The sign-off mean includes the BUFx4 driver that the constraints put on
each clock port, and the models leave it out, which puts the mean of
``cfg_clk`` above the models' maximum.  In a trial model of route-04
written with the driver at SS, it added 15.0 ps on average to the insertion
arcs (7.7 to 9.6 ps on ``core_clk`` and 20.4 to 22.1 ps on ``cfg_clk``).  The
chip adds the delay of its own clock driver to the models' figures.  The
minimum and maximum span every register of the clock, gated branches
included, so their spread (100.4 ps on ``core_clk`` at SS in run release-1.1)
is the tree's skew across the block and not the skew at the ports.

The port budgets count from the mean arrival at the block's registers.  The
chip must therefore clock the flops that face the block at that mean, for
example by balancing its tree to the block's clock port with the mean
insertion as the block's latency.  The clock check of the sign-off run of
release-1.1 (build/signoff/stch/report.json) measured the port skew below as
the largest distance of a port register's clock arrival from the mean, and
every item passed.  The limit of 47.05 ps on ``core_clk`` in the functional
mode is the specification's.  The clock-pin slew item passed too, with
39.2 ps at TT against 60 ps in both modes.

.. table:: Port register skew around the mean (run release-1.1, sign-off)

   ==========  ==========  =========  =========  ========  ========  ========
   Clock       Mode        Limit      Registers  SS        TT        FF
   ==========  ==========  =========  =========  ========  ========  ========
   core_clk    functional  47.05 ps   339        15.1 ps   10.5 ps   10.4 ps
   cfg_clk     functional  250 ps     77         12.0 ps   9.3 ps    8.0 ps
   core_clk    scan shift  500 ps     348        15.1 ps   10.5 ps   10.4 ps
   cfg_clk     scan shift  500 ps     80         12.0 ps   9.3 ps    8.0 ps
   ==========  ==========  =========  =========  ========  ========  ========

7. Port timing
==============

Every AXI input is captured in a flop and every AXI output comes from a
flop.  The budgets are the external delays of the specification, counted
from the mean clock arrival.  The sign-off run of release-1.1 found the worst
slack at the ports given below (its endpoint slacks in
build/signoff/stch/timing/func/SS/sta.tsv and FF/sta.tsv), in the
functional mode with the 5 % derates and the clock uncertainty.

.. table:: Worst port slack in the functional mode (run release-1.1, sign-off)

   ====================  =======  ==========  ==========  ==========  ==========  ==========
   Interface             Budget   Corner      In setup    In hold     Out setup   Out hold
   ====================  =======  ==========  ==========  ==========  ==========  ==========
   AXI4 read master      420 ps   SS          177.2 ps    38.6 ps     160.5 ps    119.3 ps
   AXI4 read master      420 ps   FF          326.8 ps    9.0 ps      294.3 ps    64.1 ps
   AXI4 write master     380 ps   SS          63.7 ps     53.7 ps     174.1 ps    84.6 ps
   AXI4 write master     380 ps   FF          290.9 ps    15.6 ps     327.1 ps    41.6 ps
   register port         2.5 ns   SS          2114.6 ps   35.1 ps     2157.8 ps   92.7 ps
   register port         2.5 ns   FF          2239.9 ps   7.9 ps      2249.2 ps   42.7 ps
   ====================  =======  ==========  ==========  ==========  ==========  ==========

Every port meets setup and hold in the functional mode at SS, TT and FF.
The smallest hold slack is 7.9 ps at FF, on ``cfg_addr[6]``, and 9.0 ps on
the read data (``axi_rd_rdata[102]``).  The worst output setup paths of both
AXI masters end at the handshake outputs (``axi_rd_rready``,
``axi_wr_bready``), which the core reset synchronizer gates.  The paths
from the reset ports straight to the handshake outputs are left out of the
table, and their smallest slack is 144.2 ps at SS (``core_rst_n`` to
``axi_rd_rready``).

The models give each port's own figures.  The ranges below come from the
flat timing of the hand-off netlist in the views check of run release-1.1
(build/stch/views/flat_ss.txt and flat_ff.txt), without derates and clock
uncertainty, at 5 fF of output load.  A Liberty arc carries one delay for
setup and hold, so the SS model holds the latest clock-to-output and the FF
model the earliest.  A chip that checks setup at FF or hold at SS must take
the clock-to-output of the other column from this table.

.. table:: Port figures of the models (run release-1.1, views check)

   ==================  ======  ===========  ===========  =================  =================
   Interface           Corner  Setup, max   Hold, max    Clock-to-output,   Clock-to-output,
                                                         latest             earliest
   ==================  ======  ===========  ===========  =================  =================
   AXI4 read master    SS      -45.8 ps     220.8 ps     624.0 ps           428.7 ps
   AXI4 read master    FF      -70.3 ps     159.7 ps     392.8 ps           273.2 ps
   AXI4 write master   SS      82.8 ps      215.6 ps     649.2 ps           392.2 ps
   AXI4 write master   FF      -4.7 ps      157.5 ps     399.7 ps           249.5 ps
   register port       SS      122.0 ps     32.0 ps      266.2 ps           184.2 ps
   register port       FF      39.1 ps      33.6 ps      151.7 ps           106.2 ps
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

The sign-off run of release-1.1 found the static drop below, at SS with the
activity of the bench's workload run (74.77 mW in all, of which 40.80 mW
are the memories' stated figures), with each M9 strap held at the supply
over its whole length.  The figures come from the IR check of its
report, which passed.

.. table:: Static IR drop of the block alone (run release-1.1, sign-off)

   =====  =========  ================  ========================================
   Rail   Drop       Share of 0.63 V   Worst point
   =====  =========  ================  ========================================
   VDD    9.33 mV    1.48 %            clock leaf buffer (217.08, 1.35 um)
   VSS    7.83 mV    1.24 %            clock leaf buffer (118.26, 108.54 um)
   =====  =========  ================  ========================================

The specification's limit of 3 % (18.9 mV) covers the whole path from the
chip's supply to the block's cells, and the drops of the levels add.  The
chip's grid up to the block's M9 straps may therefore drop at most 1.52 %
(9.57 mV) on VDD and 1.76 % (11.07 mV) on VSS, as long as it meets the feed
assumption above.  A grid that feeds the straps only at some points raises
the block's own share, which must then be computed again with those points
as sources.

10. Checks of the views
=======================

``make views`` checks every view against the layout or the timing it came
from, and fails on a difference.  On the final database of release-1.1 it
ended with PASS, and the table below gives the results from its logs
(build/stch/views/lef_check.log, liberty_check_ss.log, liberty_check_ff.log
and gds_check.log).  The GDS check compares the files only; the layout
that they hold is the one whose sign-off run passed (section 1).

.. table:: View checks (run release-1.1, make views)

   ===========================  ============================================================  ======
   Check                        Run on release-1.1                                            Result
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
                                that the sign-off run of release-1.1 judged; top cell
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
to 69.0 ps at SS in run release-1.1 (build/stch/views/model_ss.log; 71.6 ps
on the scan outputs of route-04), so each output table is shifted to pass
through the flat arrival at 5 fF.  The output transition tables and the
input capacitances are left as OpenSTA writes them and are not checked.  The
models cover the functional mode only.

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
