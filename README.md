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

![Placement of run route-04 at global route, flat netlist](runs/route-04/layout_grt.png)

**The design is not signed off.**  The flat netlist is now the one built.  Run route-04 (RTL of commit bd5ec98, flow of commit 07dd882)
meets setup at placement within 7.1 ps, carries the redesigned clock tree
(register skew 74.2 ps at SS, clock-pin slew 54.5 ps, 2,034 hold buffers
in both modes) and routes globally with no overflow, but misses setup
there by 38.3 ps in one CORDIC adder.  Its detailed route was stopped
twice by the machine's out-of-memory killer (39.5 GB on 10 threads,
49.0 GB on 8), so no routed flat layout and no sign-off run on the flat
netlist exist yet.  The last full pass to GDS and `make signoff` is run
route-02 (hierarchical netlist, which exceeds the size ceiling): SIGNOFF
FAIL, with its misses in `signoff/pending`.

## Targets and measured results

Figures of run route-04 come from the flow's own reports and the
project's scripts at the stage named.  Routed figures come from run
route-02 (RTL of commit 15f42e5, hierarchical synthesis, flow of commit
1a680db), from its `signoff` run unless marked, and do not describe the
flat netlist.  Bench figures come from the `signoff` run on commit
bd5ec98, the cycle model from commit 56b4d7f.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output bit-exact against the model | every beat | 11 of 11 bench runs bit-exact | signoff bench | met |
| Throughput, workload strip | >= 0.85 texels/cycle | 0.8807 | signoff bench, workload | met |
| Throughput, worst face (cycle model) | >= 0.85 | 0.872 at W = 8 within the specified sensor scale (s <= 0.893); 0.849 in the test geometry at s = 1.024, a stress case beyond it | cycle model | met |
| Synthesized logic cells | <= 150,000 | 149,147 (filters mapped as modules of their own) | route-04, signoff size | met |
| Die area | <= 60,500 um2 | 60,420 um2 (267.678 x 225.72 um) | route-04 | met |
| Setup at SS, placed, ideal clocks | >= 0 | -7.1 ps (2 endpoints, TNS -12.3 ps) | route-04, timing_report | open |
| Setup at SS, after the tree | >= 0 | -15.4 ps | route-04, tree stage | open |
| Setup at SS, global route | >= 0 | -38.3 ps (14 endpoints, one CORDIC step) | route-04 | open |
| Setup at SS, routed | >= 0 | -11.1 ps (hierarchical) | route-02 | open |
| Hold, after the tree, func and shift | >= 0 | +1.9 ps (2,003 + 31 hold buffers) | route-04 | met before routing |
| Hold at SS / TT / FF, routed, func | >= 0 | -84.0 / -89.9 / -90.4 ps (hierarchical) | route-02 | open |
| Hold, shift mode, routed | >= 0 | -84.0 ps chain paths (hierarchical, with the constraints of commit 656aee1; -264.6 ps before) | route-02, OpenSTA | open |
| Clock insertion | <= 300 ps | 321.5 / 355.4 / 395.7 ps at SS, placement parasitics | route-04, tree stage | open |
| Clock skew (registers) | <= 40 ps | 74.2 ps at SS, placement parasitics; 36 ps from the 1st to the 99th percentile at global route (tree-01) | route-04; tree-01 | open |
| Clock-pin slew at TT | <= 60 ps | 54.5 ps registers; 81.1 ps at one seam macro (tree-01, global route) | route-04, layout_metrics; tree-01 | open |
| Clock port skew at SS | <= 47.05 ps | 67.0 ps routed (hierarchical); 26.0 ps on tree-01 at global route (own script) | route-02; tree-01 | open |
| Signal slew | <= 320 ps | 352 ps (47 pins, hierarchical); repair now keeps a 20 % margin | route-02 | open |
| SLVT share | <= 35 % | 11.42 % after the tree | route-04, slvt_share | met |
| Keep-out empty (cells, M1 to M5) | empty | empty | route-02, keepout_check | met |
| Region route, storage flop to filter | < 60 um | 48.01 um placed (estimate); 123.92 um routed (hierarchical) | route-04; route-02 | open |
| Scan shift, eight chains | pattern back on every chain | 8 x 3,832 flops, pass on the final netlist | route-02, scan_shift | met |
| No unknown control output after reset | none | none on the final netlist | route-02, reset_xcheck | met |
| Global routing | no overflow | 0 (22.35 % usage, 1,311,887 um) | route-04 | met |
| Detailed routing, DRC | clean | not reached on the flat netlist; 0 violations (hierarchical) | route-04; route-02 | open |
| LVS (metal traced to pins), antennas | clean | pass (hierarchical) | route-02 | open for the flat netlist |
| Static IR drop | <= 3 % | pass (hierarchical) | route-02 | open for the flat netlist |
| Gate-level simulation, equivalence | pass | pass (hierarchical) | route-02 | open for the flat netlist |
| Clock trunk on M5 and M6 with a non-default rule | as planned | the builder's rule (double spacing) on the root and upper levels, no overflow at global route | route-04 | met at global route |
| Hand-off views checked against the layout | pass | LEF, Liberty SS and FF, GDS checks pass | route-02, make views | met for route-02 |

The design is one flat level, so the sign-off command's own timing is its
flat timing, and no separate flat timing script exists.

**RTL freeze.**  The RTL was frozen at commit 15f42e5.  One change
followed, at commit bd5ec98 (the seam unit's totals as one register per
lane), because the sign-off command's rtl check of run route-02 paired
that unpacked array's bits wrongly; runs/route-02.rst gives the report.
The outline joined the locked limits at RTL freeze (die area at most
60,500 um2): the core is 265.518 x 223.56 um (828 rows, aspect 1.19) and
the die 267.678 x 225.72 um with the 1.08 um margin.

## Closed and open

Closed: specification, interface datasheet, design review table, bit-exact
reference model and test cases, full RTL at W = 8, the eleven-run bench,
mutants and coverage in `signoff`, constraints of `func` and `shift` with
each shift-mode hold exception backed by `scripts/shift_exceptions_check.tcl`,
floorplan, power grid, pins, keep-out, scan chains with lockup latches,
the flat netlist under the size ceiling with setup met at placement
within 7.1 ps, the clock tree of leaf drivers beside their registers with
macro taps beside the pins, hold after the tree in both modes, global
routing with no overflow, and the hand-off views with their checks
(`make views`, run at full size on route-02's database).  Three of the
four mutants that survive `signoff` are proved equivalent by
`tb/formal/prove.sh` under stated conditions (`tb/README.rst`).

Open, each listed in `signoff/pending` with its figure and cause: the
detailed route of the flat netlist (out of memory at 8 and 10 threads; a
4-thread try held 33 GB at 10 % of its first pass and was stopped), and so every routed
check on it: setup (-38.3 ps at global route in one CORDIC step, whose
adder flat mapping relaxes), hold after routing, DRC, LVS, IR, slew, port
skew, the region route, the rtl, structure and crossings entries and the
sign-off record.  Register skew (74.2 ps) and maximum insertion
(395.7 ps) miss the plan's 40 ps and 300 ps, and one seam macro's clock
pin slew misses 60 ps because its tap buffer could not stand at the pin.
The incremental hold ECO (`flow/eco.tcl`) repaired route-02's database
but its detailed route stopped on DRT-1231, so it has not yet routed
clean at size.  The reset synchronizer mutant stays a survivor.

CI aims at 20 minutes.  A fresh clone with an empty home folder passed
`.ci/run` in 28 minutes on 4 threads (commit db31d97), the checks that
read finished stages running beside the flow.  The excess comes from the
flow branch (synthesis, placement with its setup repair, about 25
minutes) and from the mutants (1,050 s) on the function branch, each of
which the requirements keep in CI.

## Use

The test command, also run by CI:

    bash .ci/run        # make ci: function checks with coverage and mutants, flow through
                        # placement, early sign-off on the global placement, own checks
                        # including the scan shift (28 min on 4 threads)

Other targets:

    make synth | floorplan | gpl | place      # BUILD=folder NUM_CORES=8
    make cts | grt | route | final | gds      # clock tree, routing and hold ECO, final database, GDS
    make views                                # LEF, netlist, SPEF, Liberty at SS and FF, SDC, GDS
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
Python 3 with NumPy, gcc, GNU make, jemalloc (Debian's `libjemalloc2`,
which the detailed router runs under), and xvfb-run for the layout
picture.

The detailed route of the block (`make route`, and the ECO's full
reroute) peaks at 46.6 GB on 8 threads (run route-04).  On a machine with
48 GB of memory it needs swap beside it; run route-04 had a 32 GB swap
file and used 2 GB of it.  CI stops before routing.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, ordering and resets
- `doc/microarchitecture.rst`: units and internal interfaces
- `doc/design_review.rst`: faults found in the plan and their cover
- `doc/integration.rst`: notes for SoC integration
- `runs/`: run table, run records and layout pictures
