.. ===========================================================================
.. interface.rst : Henley-STCH ports, registers and ordering
.. ===========================================================================

=================================
Henley-STCH Interface Datasheet
=================================

1. Ports
========

All AXI signals belong to ``core_clk`` and all ``cfg_*`` signals except the
clock and reset to ``cfg_clk``.  Every AXI output comes from a flop, and
every AXI input reaches its first flop through at most one gate, so no
combinational path runs from an input to an output.  The ready inputs drive
only the load enables of the output registers, because a ready seen one
cycle late would repeat or drop a transfer.

.. table:: Clocks, resets and test

   ==============  ===  =====  ==================================================
   Port            Dir  Width  Function
   ==============  ===  =====  ==================================================
   core_clk        in   1      core clock, 1.0625 GHz (941 ps constrained)
   cfg_clk         in   1      register port clock, 200 MHz, asynchronous
   core_rst_n      in   1      core reset, active low, also resets both AXI links
   cfg_rst_n       in   1      register port reset, active low
   test_mode       in   1      1 in scan shift, bypasses the reset synchronizers
   scan_en         in   1      scan enable and clock-gate test enable
   scan_in         in   8      scan chain inputs
   scan_out        out  8      scan chain outputs
   ==============  ===  =====  ==================================================

.. table:: AXI4 read master (west edge)

   ===============  ===  =====  ===============================================
   Port             Dir  Width  Function
   ===============  ===  =====  ===============================================
   axi_rd_araddr    out  32     tile address, 256-byte aligned
   axi_rd_arlen     out  8      constant 15, one tile is 16 beats
   axi_rd_arsize    out  3      constant 4, 16 bytes a beat
   axi_rd_arburst   out  2      constant 1, INCR
   axi_rd_arvalid   out  1      address valid
   axi_rd_arready   in   1      address ready
   axi_rd_rdata     in   128    read data
   axi_rd_rresp     in   2      read response, non-zero sets STATUS.RD_ERR
   axi_rd_rlast     in   1      last beat, not used for framing (16 beats)
   axi_rd_rvalid    in   1      read data valid
   axi_rd_rready    out  1      read data ready
   ===============  ===  =====  ===============================================

.. table:: AXI4 write master (east edge)

   ===============  ===  =====  ===============================================
   Port             Dir  Width  Function
   ===============  ===  =====  ===============================================
   axi_wr_awaddr    out  32     block row address, 64-byte aligned
   axi_wr_awlen     out  8      constant 3, four beats a block row
   axi_wr_awsize    out  3      constant 4
   axi_wr_awburst   out  2      constant 1, INCR
   axi_wr_awvalid   out  1      address valid
   axi_wr_awready   in   1      address ready
   axi_wr_wdata     out  128    four texels
   axi_wr_wstrb     out  16     constant all ones
   axi_wr_wlast     out  1      last beat of a burst
   axi_wr_wvalid    out  1      write data valid
   axi_wr_wready    in   1      write data ready
   axi_wr_bresp     in   2      write response, non-zero sets STATUS.WR_ERR
   axi_wr_bvalid    in   1      response valid
   axi_wr_bready    out  1      response ready
   ===============  ===  =====  ===============================================

.. table:: Register port (south edge)

   ==========  ===  =====  ===================================================
   Port        Dir  Width  Function
   ==========  ===  =====  ===================================================
   cfg_req     in   1      request, held until cfg_ack rises
   cfg_we      in   1      1 for a write
   cfg_addr    in   8      word address
   cfg_wdata   in   32     write data
   cfg_ack     out  1      acknowledge
   cfg_rdata   out  32     read data, valid while cfg_ack is high
   cfg_irq     out  1      interrupt, level
   ==========  ===  =====  ===================================================

2. Register port handshake
==========================

The port uses a four-phase handshake on ``cfg_clk``.  The requester drives
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``, and holds
all four until ``cfg_ack`` is high.  The block raises ``cfg_ack`` once the
access is done in the core, with ``cfg_rdata`` valid for a read.  The
requester then lowers ``cfg_req``, and the block lowers ``cfg_ack`` after
that.  A new request may be raised once ``cfg_ack`` is low.

3. Registers
============

Registers are 32 bits wide at word addresses.  Unused bits read as zero.
Fields not marked signed are unsigned.  Unmapped addresses read as zero and
ignore writes.

.. table:: Register map

   =========  ==============  ====  ===========  ================================================
   Address    Name            Type  Reset        Fields
   =========  ==============  ====  ===========  ================================================
   0x00       ID              RO    0x53544301   block identifier
   0x01       CTRL            WO    0            bit 0 START, bits 2:1 MODE (0 face, 1 ring,
                                                 2 solve), reads as 0.  MODE 3 with START set
                                                 starts nothing and sets START_IGNORED.  A
                                                 write with START 0 has no effect.
   0x02       STATUS          RW1C  0            bit 0 BUSY (RO), 1 DONE, 2 RD_ERR, 3 WR_ERR,
                                                 4 START_IGNORED, 5 WRITE_IGNORED.  Apart from
                                                 a core reset, bits 1 to 5 are cleared only by
                                                 writing 1, and START clears none.
   0x03       IRQ_ENABLE      RW    0            bits 5:1 enable the STATUS bits of the same place
   0x04       FACE_BLOCKS     RW    0x00000101   bits 7:0 blocks across, 15:8 blocks down (1..255, 0 reserved)
   0x05       FRAME_SIZE      RW    0x0000F0F0   bits 7:0 FRAME_W, 15:8 FRAME_H in tiles (2..255)
   0x06       OUT_BASE        RW    0            output base address, bits 5:0 read as zero
   0x07       OUT_STRIDE      RW    0            output row stride in bytes, bits 5:0 read as zero
   0x08       RING_SEGMENT    RW    0            bits 3:0 ring segment
   0x09       RING_THETA0     RW    0            bits 15:0 off-axis angle of offset 0's edge
   0x0A       RING_STEP       RW    0            bits 15:0 off-axis angle per offset
   0x0B       FEATHER         RW    0            bits 15:0 blend slope
   0x0C       FILL            RW    0            bits 29:0 texel for texels no lens covers
   0x0D       LOOP_GAIN       RW    0            bits 7:0 gain loop coefficient
   0x0E       GAIN0           RW    0x400        bits 11:0 lens 0 gain, U2.10
   0x0F       GAIN1           RW    0x400        bits 11:0 lens 1 gain, U2.10
   0x10+16L   FRAME_BASE_L    RW    0            lens L frame address, bits 7:0 read as zero
   0x11+16L   CENTER_L        RW    0            bits 15:0 CENTER_X, 31:16 CENTER_Y, 1/32 texel
   0x12+16L   THETA_MAX_L     RW    0            bits 15:0 widest off-axis angle covered
   0x13+16L   K1_L            RW    0            bits 17:0 signed coefficient
   0x14+16L   K3_L            RW    0            bits 17:0 signed coefficient
   0x15+16L   K5_L            RW    0            bits 17:0 signed coefficient
   0x16+16L   K7_L            RW    0            bits 17:0 signed coefficient
   0x17+16L   ORIGIN_X_L      RW    0            signed 32-bit direction origin
   0x18+16L   ORIGIN_Y_L      RW    0
   0x19+16L   ORIGIN_Z_L      RW    0
   0x1A+16L   STEP_U_X_L      RW    0            signed 32-bit step per texel along the row
   0x1B+16L   STEP_U_Y_L      RW    0
   0x1C+16L   STEP_U_Z_L      RW    0
   0x1D+16L   STEP_V_X_L      RW    0            signed 32-bit step per texel down the face
   0x1E+16L   STEP_V_Y_L      RW    0
   0x1F+16L   STEP_V_Z_L      RW    0
   0x30       SUM0            RO    0            bits 23:0 ring luma sum of lens 0
   0x31       SUM1            RO    0            bits 23:0 ring luma sum of lens 1
   0x32       SUM_COUNT       RO    0            bits 13:0 samples covered by both lenses
   0x40+n     OFFSET_n        RW    0x10101010   n = 0..63, offsets 4n..4n+3 in bits 8k+4:8k
   =========  ==============  ====  ===========  ================================================

L is 0 or 1, so lens 0 occupies 0x10..0x1F and lens 1 0x20..0x2F.

A face job ends (BUSY low, DONE set) after its last write response.  Read
bursts that the job issued may still be outstanding when it ends, and their
data is not used.

``cfg_irq`` is high while any STATUS bit 1..5 is set together with its
IRQ_ENABLE bit.  It follows a change of STATUS or IRQ_ENABLE within three
``cfg_clk`` cycles and one ``core_clk`` cycle.

4. Ordering and conflicts
=========================

.. table:: Requests that meet

   ======================================  ====================================================
   Case                                    Outcome
   ======================================  ====================================================
   START while BUSY                        ignored, START_IGNORED set, the running job goes on
   write to 0x04..0x7F while BUSY          ignored, WRITE_IGNORED set, acknowledged as usual
   write to CTRL, STATUS, IRQ_ENABLE       always taken
   read while BUSY                         served; GAIN, SUM and OFFSET read their present value
   window load and fill in one cycle       the load goes first, the fill waits with rready low
   AXI error response                      data used as received, the job completes, RD_ERR or
                                           WR_ERR set
   START and a STATUS clear together       not possible, one register access at a time
   ======================================  ====================================================

5. Resets
=========

.. table:: Reset behaviour

   ===================  ==============================================================
   Event                Outcome
   ===================  ==============================================================
   core_rst_n alone     every core register resets, the job is abandoned, caches are
                        invalid, OFFSET returns to 16 and the gains to 1.0.
                        axi_rd_arvalid, axi_rd_rready, axi_wr_awvalid, axi_wr_wvalid and
                        axi_wr_bready fall at once.  Bursts in flight are abandoned, and
                        the NoC port and the encoder ingest are reset with the block.
                        A request that the core had not completed waits with cfg_ack
                        low, and is served after the core leaves reset with post-reset
                        data.  An access that the core completed before the reset may
                        still be acknowledged up to 2 cfg_clk periods after core_rst_n
                        falls, with the data read before the reset, and an acknowledge
                        already raised completes its handshake.
   cfg_rst_n alone      cfg_ack falls at once and the pending request is dropped.  A write
                        that the core has already taken completes intact, and none is
                        taken in part.  The core and a running job go on.  cfg_irq is
                        low from the second cfg_clk edge of the reset, and follows
                        STATUS again from the fourth cfg_clk edge after the reset ends.
   both together        as both rows above.
   ===================  ==============================================================

The core leaves reset a fixed number of ``core_clk`` cycles after
``core_rst_n`` rises.  Counting the first rising edge of ``core_clk`` after
the release as edge 1, ``axi_rd_rready`` and ``axi_wr_bready`` rise together
at edge 4, which is the first edge at which the core's registers run.  A
request that waited in reset is acknowledged after that edge.
``axi_rd_arvalid``, ``axi_wr_awvalid`` and ``axi_wr_wvalid`` stay low until
a job is started.  The count holds with ``test_mode`` at 0 and a release
that meets the recovery and removal times of the reset synchronizer's first
flop.  A release inside that window can move it by one edge either way.

Each reset must be held low for at least 4 ``cfg_clk`` periods (20 ns at 200
MHz) with both clocks running.  The ``cfg_rst_n`` figure holds while
``core_clk`` is faster than about 470 MHz, because a late acknowledge of a
dropped request takes one ``cfg_clk`` period and seven ``core_clk`` periods
to clear.  At slower core clocks ``cfg_rst_n`` needs 16 ``cfg_clk`` periods.
These lengths hold for ``core_clk`` from 100 MHz to 1.0625 GHz with
``cfg_clk`` at 200 MHz or slower.  A request raised in the first ``cfg_clk``
cycle after ``cfg_rst_n`` rises is served.  In scan shift ``test_mode`` is 1
and the synchronizers are bypassed.
