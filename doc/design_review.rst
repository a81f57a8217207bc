.. ===========================================================================
.. design_review.rst : faults found in the plan and their cover
.. ===========================================================================

==========================
Henley-STCH Design Review
==========================

1. Result
=========

The plan was read against the requirements by reviewers who had no part in
it.  Each fault below was shown with a concrete failing case.  The table
gives the case, its severity, the change made (or the reason for none) and
the bench run, model run or flow check that covers it.  Bench runs are named
as in the testbench's run list, and flow checks by their make target.

Rows D24 to D27 come from the same kind of review of the area recovery for
release 2.0 (the architecture plan, section 12), which read the
requirements, the whole plan and the released RTL of the mapping
pipelines, the direction generator and the seam pass.  Tests beside the
testbench are named by their script, and layout runs by their record.

.. table:: Findings on the architecture plan

   ====  ==========================================  ========  ==============================================  ================================
   No.   Failing case                                Severity  Fix                                             Covered by
   ====  ==========================================  ========  ==============================================  ================================
   D1    A slanted row near the seam drifts 5.8      high      every window column keeps its own row base and  cycle model, six faces;
         rows a block row; whole-window re-bases               is reloaded only when its rows no longer cover  bench run workload
         give 0.67 texels per cycle                            the footprint
   D2    Fills take the window's cache cycles:       high      beats ordered A0, B0, A1, B1 and written in     cycle model; bench runs
         368 cycles for 256 texels                             pairs, 8 cache cycles a tile, loads first       collide and stalls
   D3    Rows 16 and 17 of a column based at 14      high      the tag stage pins every tile of the span's     bench run collide (downward
         come from an unchecked tile below                     box, the tile below included; the window        drift, random latency)
                                                               checks slot valid bits before each load
   D4    Interpolated texels have no ring column     medium    lens 0's azimuth and off-axis angle travel      bench run seam_overlap
         or offset for the blend                               with each point and are interpolated
   D5    A texel-entry lookahead queue needs 4,800   medium    the queue holds spans of mapped points; depth   bench run workload; synthesis
         flops                                                 derived from latency and rate                   counts by unit
   D6    A core reset mid-burst corrupts AXI         high      core_rst_n is the reset of both AXI links       bench run reset_core
         traffic of the next job
   D7    A read acknowledged in core reset returns   high      a cfg_clk synchronizer of the core reset holds  bench runs reset_core and
         cleared data                                          off new acknowledges until the core is out of   reset_min
                                                               reset; the request is then served
   D8    Handshake outputs stay high for up to a     high      each handshake output is gated by its domain's  bench assertions in every run,
         cycle after reset asserts                             synchronized reset; the port arcs are bounded   reset runs with clocks stopped
   D9    Choosing W by cell count alone can pick a   medium    W is set nearest 50,000 projected cells among   cycle model table and
         width that misses 0.85                                the widths that meet 0.85 on the worst face     synthesis counts in runs/
   D10   Rows through the keep-out get taps,         medium    rows cut at the box before tap insertion, hard  make check-floorplan
         endcaps and rails                                     placement and M1 to M5 routing blockages
   D11   An 18 x 18 multiply in one stage misses     high      multiplies span two stages with the partial     placed timing at SS
         941 ps                                                sums registered, one CORDIC step a stage
   D12   The south-east corner cannot hold the       medium    cache columns span a core about 172 um tall,    make check-floorplan
         seam macros in a 160 um core                          seam macros flush south
   D13   The size table undercounted                 medium    table re-derived at about 60,000 cells          synthesis and placement counts
   D14   The locked cell figure is twice the         high      none: the figure is a ceiling; the placed       synthesis and placement counts
         planned size                                          count is reported against 50,000
   D15   One affine vector set spans under 180       low       ring segments loaded one at a time              bench run seam_overlap
         degrees of azimuth
   D16   No write mask for single cost bytes         low       16 consecutive samples form one cost word       bench run seam_overlap
   D17   The tiled frame layout was not stated       low       stated in the specification and integration     bench, every run
                                                               notes
   D18   A clock gate closed in reset leaves its     low       every clock-gate wrapper ORs reset into the     four-state reset simulation
         registers unreset                                     enable
   D19   Mixed-clock chains see the trees' gap in    low       lockup latch at each crossing, port skew        scan shift simulation
         shift                                                 stated
   D20   A whole face is too long for the bench      low       the workload is a full-scale side-face strip    bench run workload
   D21   The cache read wire is up to 90 um          low       budget restated                                 placed timing at SS
   D22   A cfg_* port entry also matched cfg_clk     low       the locked entry names the seven signals        signoff sdc check
         and cfg_rst_n
   D23   Signoff's SRAM power is about twice the     low       none: the IR check is pessimistic               signoff ir
         requirement's
   D24   Folding the seam recursion to 8 lanes       high      the seam recursion keeps 32 lanes at one        the seam unit's cells and column
         gives one column every eight cycles, where            column every two cycles, and the fold's         rate unchanged in the size
         the requirements fix two                              expected totals leave it out                    table; bench run seam_overlap
   D25   A folded CORDIC step puts a source and      high      the step is budgeted from release 1.1's placed  run fold-01, section 1 (budget);
         shift select ahead of its adder without a             and routed step paths before the RTL change,    section 2: every folded step at
         timing budget, and a check at placement               and the selects are paid for inside the step;   +91.4 ps or more placed; run
         alone misses the 39 ps that routing cost              unless a trial placement reaches +40.5 ps, the  route-08, section 5: +97.4 ps or
         release 1.1                                           CORDICs stay unfolded and only the multipliers  more routed at SS (front
                                                               are shared                                      multiplier +31.8 ps)
   D26   Issue at credit returns gives spacings of   high      a modulo-3 slot count from reset, and a point   the slot rule; the assertion in
         4 or 5 cycles, and a point four cycles                pair is issued only in slot 0, so every         stch_map_pipe;
         behind another meets it on a shared                   spacing is a multiple of three                  tests/lens_poly_diff.sh and its
         multiplier, so its radius is wrong                                                                    bad spacings; bench runs stalls
                                                                                                               and collide (random read
                                                                                                               latency)
   D27   The ring pass was taken to be bound by the  low       none in the design; the cycle model found the   cycle model, ring jobs; bench
         point rate: three times longer at F = 3,              plan's figure wrong, because tile fills bound   run seam_overlap: 110,916 cycles
         then, corrected, about 0.35 samples a                 the ring pass at about 0.074 samples a cycle    for the ring jobs on release
         cycle and 24,600 cycles under the credit              (about 110,000 cycles at F = 1 and F = 3), and  1.1's RTL, 110,940 with the
         loop                                                  the seam pass takes about 1.3 % of the 8.84 ms  folded pipelines (commit
                                                               spare time, not well under 1 %                  1f386bc)
   ====  ==========================================  ========  ==============================================  ================================

2. Second review
================

A second reading of the plan found the cases below.

.. table:: Findings of the second review

   ====  ==========================================  ========  ==============================================  ================================
   No.   Failing case                                Severity  Fix                                             Covered by
   ====  ==========================================  ========  ==============================================  ================================
   R1    A core reset alone drops cfg_ack            high      the core reset passes through two cfg_clk       bench runs reset_core and
         asynchronously into a running requester               flops for assertion and release and only        reset_min (cfg_ack falls only
                                                               blocks new acknowledges                         after cfg_req)
   R2    Four ring segments leave columns            medium    sixteen segments of 16 columns, samples at      model check of every sample's
         unsampled and shrink the offsets                      cell centres                                    cell; bench run seam_overlap
   R3    A steep span needs five rows under one      high      each texel has its own row base, and the        bench runs collide and stalls;
         base, and row 8 comes from an unpinned                span's box covers every texel's base rows       model of the tag box
         tile
   R4    Plain interpolation of azimuth fails at     medium    azimuth is a full-turn binary angle,            bench run wrap
         the +/-180 degree cut                                 interpolated along the wrapped difference
   R5    cfg_rst_n alone can send a partly reset     high      captured address, data and write enable have    bench run reset_cfg
         write to the core                                     no reset; the request flop resets from a
                                                               reset asserted on a cfg_clk edge
   ====  ==========================================  ========  ==============================================  ================================
