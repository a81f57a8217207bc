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

![Placed layout of run place-05](runs/place-05/layout.png)

**The design is not signed off.**  This release holds the specification,
the reference model, the full RTL, its testbench, the constraints of both
modes and the flow through detailed placement.  Clock tree, routing, GDS
and the full `signoff` run are not done yet.

## Targets and measured results

Layout figures come from run place-05, which placed the RTL of commit
15f42e5 with the flow of commit 6ce7c66.  Bench figures come from the
`signoff` run on commit 15f42e5.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output bit-exact against the model | every beat | 11 of 11 bench runs bit-exact | signoff bench | met |
| Throughput, workload strip | >= 0.85 texels/cycle | 0.8807 | signoff bench, workload | met |
| Throughput, worst face (cycle model) | >= 0.85 | 0.849 at W = 8 | cycle model | open |
| Placed timing at SS, before the tree | WNS >= about -47 ps | -5.3 ps (TNS -141 ps); +4.6 ps after global placement | place-05 | met |
| Synthesized logic cells | <= 150,000 (1.5 x 100,000) | 170,564 | place-05 synthesis | open |
| Placed cells against the estimate | about 50,000 | 176,552 | place-05 | open |
| SLVT share | <= 35 % | 21.39 % | place-05, slvt_share | met at placement |
| Keep-out empty (cells, M1 to M5) | empty | empty | place-05, check-floorplan | met at placement |
| Region route, storage flop to filter | < 60 um | 114.32 um (placement estimate) | place-05, region_report | open |
| Starting utilization, aspect ratio | 53 %, 1.0 to 1.2 | 52.1 %, 1.18 | place-05 | met |
| No unknown control output after reset | none | none | reset_xcheck | met |
| Setup and hold at SS and FF, routed | >= 0 | not run | | open |
| Static IR drop | <= 3 % | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

The core is 277.452 x 234.36 um (die 279.612 x 236.52 um, 65,024 um2 of
core), sized from the first synthesis at 53 % starting utilization.  The
design is flat, so sign-off's own timing is its flat timing.

## Closed and open

Closed: specification, interface datasheet, design review table, bit-exact
reference model and test cases, full RTL at W = 8, the eleven-run bench
(throughput, stalls, fill and load collisions, seam pass through the
overlap, register port conflicts, error responses, each reset alone and
together at minimum length, coverage, azimuth cuts), mutants and coverage
in `signoff`, constraints of `func` and `shift`, floorplan, power grid,
pins, keep-out, scan swap and eight stitched chains with lockup latches,
placement.

Open, each listed in `signoff/pending` with its figure and cause:
synthesized size over the locked ceiling, the texel region's route length,
the cycle model's worst face at W = 8, and every check after placement.
Mutants that survive are listed in `tb/README.rst` with the reasoning on
each.  RTL is not frozen.

## Use

The test command, also run by CI:

    bash .ci/run        # make ci: function checks with mutants, flow through placement,
                        # early sign-off on the global placement, own checks (about 45 min)

Other targets:

    make synth | floorplan | gpl | place      # BUILD=folder NUM_CORES=8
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
