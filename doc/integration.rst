.. ===========================================================================
.. integration.rst : notes for SoC integration of the stch macro
.. ===========================================================================

================================
Henley-STCH Integration Notes
================================

1. The macro
============

Henley-STCH is delivered as one flat ASAP7 macro named ``stch`` with GDS,
LEF, Liberty at the SS and FF corners, the netlist, SPEF and the SDC of both
modes.  Supply pins are the M9 straps of the mesh (VDD and VSS).  Signal
pins are on M4 and M6 on the west and east edges and on M5 and M7 on the
south edge, grouped by interface in bus order.  A 22 x 22 um area at the
north-east corner holds no cells and no M1 to M5 shapes, and is reserved for
the SoC's process monitor and thermal sensor.

2. Assumptions on the system
============================

The block meets its throughput only where the system keeps the assumptions
below.  Each was used to size the queues and is applied by the testbench.

.. table:: Integration assumptions

   ==============================  ==============================================================
   Item                            Assumption
   ==============================  ==============================================================
   sensor frame layout             8 x 8 texel tiles of 256 bytes, row-major over tiles, each
                                   tile in the beat order of the specification, section 4
   read latency                    64 core cycles from address acceptance to first data, one
                                   beat a cycle, up to 16 bursts outstanding, data in order
   write response                  16 cycles after the last beat
   sensor scale                    up to 0.9 sensor texels per output texel along each axis
   AXI links                       core_rst_n is also the reset of the NoC read port and the
                                   encoder ingest, so bursts in flight are dropped on both sides
   IDs, cache, prot, lock, QoS     not present; tied at the SoC's adapters, single ID, in order
   ==============================  ==============================================================

3. Firmware conventions
=======================

Firmware folds each lens's calibration rotation into its direction vectors,
multiplies the z components of ORIGIN, STEP_U and STEP_V by the CORDIC gain
K = 1.6467602581, and divides the polynomial coefficients by K.  A seam pass
is sixteen ring jobs, each with the vectors of its own 16-column segment
loaded before it, and a solve job.  The affine vectors of a segment place
each sample at the centre of its ring cell.

4. Clocks, resets and test
==========================

``core_clk`` is 1.0625 GHz and ``cfg_clk`` 200 MHz, asynchronous to each
other.  Each reset must be held for at least 4 ``cfg_clk`` periods with both
clocks running.  In scan shift the tester drives both clock ports at 100 MHz
from one source with ``test_mode`` and ``scan_en`` at 1, and must hold the
skew between the two clock ports within the value stated in the floorplan
and clocking section of the specification.

5. Hand-off views
=================

``make views`` writes the views below into build/views from the final
database.  They have been produced end to end only on a small routed
design, and at full size only from the clock-tree database.

.. table:: Hand-off views

   ================================  =============================================================
   View                              Note
   ================================  =============================================================
   stch.gds                          the final GDS
   stch.lef                          M1 to M5 blocked except over the keep-out, M6 to M8 blocked,
                                     supply pins on M9 only (the plan names the M8 and M9 straps)
   stch.v                            flat netlist without tap, fill and decap cells and without
                                     supply pins
   stch_slow.spef, stch_fast.spef    the same extraction, because the kit has one rules file
   stch_ss.lib, stch_ff.lib          one corner per OpenROAD session, from func.sdc without its
                                     driving cells, without derates and clock uncertainty, zero
                                     input slew, functional mode only
   func.sdc, shift.sdc               as written; they call ``at_mean_arrival``, which the sign-off
                                     command provides and the views do not include
   ================================  =============================================================

The macros have a typical view only, so both timing models carry the same
macro timing.  The supply pins are on M9 only, while the plan names the M8
and M9 straps as pins, and this difference is open.
