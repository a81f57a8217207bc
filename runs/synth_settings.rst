.. ===========================================================================
.. synth_settings.rst : synthesis settings compared on the full RTL
.. ===========================================================================

=======================================
Run s1: synthesis settings on full RTL
=======================================

The first synthesis of the complete RTL (W = 8) gave 185,933 cells with the
hierarchy kept, against the requirement's estimate of 50,000 and the
locked ceiling of 150,000 logic cells (1.5 times the planned 100,000).
Three more settings were synthesized from the same RTL on the same day,
with everything else in the flow unchanged (ASAP7, CORNER = WC,
LVT RVT SLVT, empty adder map, DFFHQx4 not used).

.. table:: Synthesis of the full RTL by setting

   ===============  ========  =========  =======  ======  =========  ==========
   Hierarchy        ABC       Cells      Buffers  Flops   Area um2   SLVT share
   ===============  ========  =========  =======  ======  =========  ==========
   kept             speed     185,933    n/a      32,440  25,336     26.1 %
   kept             area      214,607    n/a      32,440  27,884     34.8 %
   flattened        area      152,864    5,921    30,333  21,032     10.1 %
   flattened        speed     158,403    11,062   30,333  22,082     11.6 %
   ===============  ========  =========  =======  ======  =========  ==========

Flattening lets ABC optimize across unit boundaries and merges equal
registers (about 2,100 flops), and it takes 15 % off the area.  Kept
hierarchy with the area script is the worst of the four, because ABC's
area mapping maps each small module alone.  With the flattened speed
setting the netlist holds 147,339 cells less buffers and ties, just under
the ceiling.  Cell names then keep the unit's instance path only on
registers, so the texel region and the unit counts are found from register
names and their fan-in.

Flops are 19 % of the cells, and each DFFHQNx1 brings an inverter, so
about 22,000 inverters come from the flops alone.  The mapping pipelines
hold 9,015 flops, the two lookahead queues 3,658 and the point buffers
2,878.  Neither setting comes near 50,000 cells.  The planned size is
corrected in the specification, and no function was cut.

Flattened synthesis in the flow
===============================

The flow now synthesizes flat with the speed script (commit on the
flattening of flow/synth.mk).  The netlist holds the figures below, and
the size check of the sign-off command passes on it::

   PASS  size   1.4915e+05 cells (at most 1.5e+05), buffers and ties aside

.. table:: Flat synthesis in the flow

   ======================  ========
   Figure                  Value
   ======================  ========
   Cells                   160,295
   Buffers and ties        11,143
   Logic cells             149,152
   Flops                   30,585
   Area um2                22,330
   SLVT share              12.3 %
   ======================  ========

The margin to the ceiling is 848 cells, about 0.6 %, so any growth of
the RTL brings the size check back to a fail.  The figures differ from the
earlier flat trial by 1,892 cells because of RTL changes since.
