# Henley-STCH

Henley-STCH is the dual-fisheye-to-cubemap stitching engine of a 360 camera
SoC, hardened as one flat ASAP7 macro named `stch`.  Each job renders one
cube face from two fisheye sensor frames in memory: a direction generator,
two CORDIC mapping pipelines with an odd degree-7 lens polynomial, tile
caches filled through an AXI4 read master, a flop register file feeding two
bilinear filters, per-lens gain, a feathered blend and an AXI4 write master.
Between frames a seam pass finds the seam through the lenses' overlap ring
and balances the gains.  `core_clk` runs at 1.0625 GHz (941 ps) and
`cfg_clk` at 200 MHz.

![Layout after the clock tree, run route-01](runs/route-01/layout_cts.png)

**The design is not signed off.**  This release holds the specification,
the reference model, the full RTL, its testbench, the constraints of both
modes and the flow through the clock tree, with the routing, final and
GDS stages and `make signoff` written.  The first pass (run route-01)
reached global routing with no overflow, once the clock trunk's
non-default rule was taken off; its hold repair was stopped unfinished,
and detailed routing, the GDS and the full `signoff` run have not been
run yet.

## Targets and measured results

Layout figures come from run route-01, which built the RTL of commit
15f42e5 with the flow of commit 051d6ee (global routing: 6c4cc44), and
from run place-05 (flow of commit 6ce7c66) where marked.  Bench figures come from the `signoff` run
on commit 15f42e5.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output bit-exact against the model | every beat | 11 of 11 bench runs bit-exact | signoff bench | met |
| Throughput, workload strip | >= 0.85 texels/cycle | 0.8807 | signoff bench, workload | met |
| Throughput, worst face (cycle model) | >= 0.85 | 0.849 at W = 8 | cycle model | open |
| Placed timing at SS, before the tree | WNS >= about -47 ps | -5.3 ps (TNS -141 ps) | place-05, route-01 | met |
| Setup at SS after the tree (placement RC) | >= 0 | -5.7 ps (scan_out[5]) | route-01 | open |
| Hold at SS and FF after the tree | >= 0 | -70.3 ps after 15,005 hold buffers | route-01 | open |
| Clock insertion at TT | <= 300 ps | 507 ps | route-01, layout_metrics | open |
| Clock skew at TT (registers) | <= 40 ps | 117.6 ps | route-01, layout_metrics | open |
| Clock-pin slew at TT | <= 60 ps | 186.5 ps | route-01, layout_metrics | open |
| Synthesized logic cells | <= 150,000 (1.5 x 100,000) | 170,564 (hierarchical); 149,152 flat | place-05; place-07 synthesis | open |
| Placed cells against the estimate | about 50,000 | 176,552 | place-05, route-01 | open |
| SLVT share | <= 35 % | 21.39 % | place-05, slvt_share | met at placement |
| Keep-out empty (cells, M1 to M5) | empty | empty | route-01 placement, keepout_check | met at placement |
| Region route, storage flop to filter | < 60 um | 114.32 um (placement estimate) | place-05, region_report | open |
| Starting utilization, aspect ratio | 53 %, 1.0 to 1.2 | 52.3 %, 1.18 | place-05 | met |
| Scan shift, eight chains | pattern back on every chain | 8 x 3,832 flops, pass | scan_shift on place-05's placement | met at placement |
| No unknown control output after reset | none | none | reset_xcheck | met |
| Setup at SS after global routing (global-route RC) | >= 0 | -6.8 ps (2 endpoints) | route-01 | open |
| Global routing | no overflow | 0 (21.7 % usage), trunk rule off | route-01 | met without the trunk rule |
| Clock trunk on M5 and M6 with a non-default rule | as planned | rule taken off before routing | route-01 | open |
| Setup and hold at SS and FF, routed | >= 0 | not run | | open |
| Static IR drop | <= 3 % | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

The core is 277.452 x 234.36 um (die 279.612 x 236.52 um, 65,024 um2 of
core), sized from the first synthesis at 53 % starting utilization.  The
design is one flat level, so the sign-off command's own timing is its flat
timing, and no separate flat timing script exists.

**RTL freeze.**  The RTL is frozen at commit 15f42e5, the last commit that
changed rtl/.  A later RTL change needs a reason from a report, a review
or a failing test, recorded in runs/.  For this RTL and the flow's
hierarchical synthesis (24,858 um2 of cells, run place-05) with 9,129 um2
of macros, 53 % starting utilization gives a core of 276.21 x 232.2 um
(64,136 um2, 860 rows, aspect 1.19) and a die of 278.37 x 234.36 um
(65,240 um2) with the 1.08 um margin.  With flat synthesis (22,330 um2,
run place-07) the same rule gives a core of 59,356 um2, about 264.6 x
224.4 um.  The outline has not yet joined the locked limits.

## Closed and open

Closed: specification, interface datasheet, design review table, bit-exact
reference model and test cases, full RTL at W = 8, the eleven-run bench
(throughput, stalls, fill and load collisions, seam pass through the
overlap, register port conflicts, error responses, each reset alone and
together at minimum length, coverage, azimuth cuts), mutants and coverage
in `signoff`, constraints of `func` and `shift`, floorplan, power grid,
pins, keep-out, scan swap and eight stitched chains with lockup latches,
placement, the clock tree stage with its macro taps, the scan shift
simulation and the keep-out and layout metric checks (run on placed and
tree databases only).

Open, each listed in `signoff/pending` with its figure and cause:
synthesized size over the locked ceiling (flat synthesis meets it and is
measured on the branch `flat`, not yet placed), the texel region's route
length, the cycle model's worst face at W = 8, the clock tree's insertion,
skew and clock-pin slew, hold after the tree and after global routing, the
clock trunk's non-default rule (the router stops on GRT-0229 with it),
and every check that needs the routed database, the GDS or the final
netlist.  Mutants that survive are listed in `tb/README.rst` with the
reasoning on each.

## Use

The test command, also run by CI:

    bash .ci/run        # make ci: function checks with coverage and mutants, flow through
                        # placement, early sign-off on the global placement, own checks
                        # including the scan shift (about 40 min)

Other targets:

    make synth | floorplan | gpl | place      # BUILD=folder NUM_CORES=8
    make cts | grt | route | final | gds      # clock tree, routing, final database and GDS
    make signoff                              # rebuilds all, runs `signoff run signoff/stch.toml`
                                              # and the own checks on the final layout
    make check-floorplan                      # floorplan and scan targets on the placed database
    make checks                               # reset_xcheck, slvt_share, region_report
    python3 model/make_cases.py               # regenerate tests/cases
    python3 model/cycle_model.py              # regenerate runs/cycle_model.*

A stage is redone when the content of its inputs changes.  `build/` may be
a link to a folder elsewhere.

## Tools needed

`signoff` (the sign-off command of this machine; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform
asap7), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, gcc, GNU make, and xvfb-run for the layout picture.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, ordering and resets
- `doc/microarchitecture.rst`: units and internal interfaces
- `doc/design_review.rst`: faults found in the plan and their cover
- `doc/integration.rst`: notes for SoC integration
- `runs/`: run table, run records and layout pictures
