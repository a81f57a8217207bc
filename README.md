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

![Final layout of run route-04, flat netlist](runs/route-04/layout_final.png)

**The design is not signed off.**  Run route-04 (RTL of commit bd5ec98,
flow of commit 07dd882 to global routing, routing and ECO as of commit
57df70e) is the first routed flat layout.  It meets hold in both modes
at all three corners, and passes the rtl, structure, crossings,
equivalence, gate-level, IR and clock checks of the sign-off command, but
`make signoff` (`scripts/final_checks.sh`) gives SIGNOFF FAIL.  Setup
misses by 18.1 ps at SS in one CORDIC adder.  The ECO's route step lost the
router's patch shapes, because it extracted parasitics before writing
its database: the kit's DRC deck finds via-enclosure and corner-spacing
faults across the die, the routing check finds min-area and spacing
faults, and 25 wires are missing from the GDS.  The flow now writes the
database first (commit e9f5299); route-04 has not been routed again.  The scan-enable nets miss the slew limit, the texel read route is
108 um against 60 um, and the register skew is 63.1 ps against the plan's
40 ps.  Each open item is listed in `signoff/pending` with its figure
and cause.  The checkout's flow (commit f471d2a on) maps the azimuth
CORDICs alone as well, which meets setup at placement (run route-05,
+8.0 ps) but has not been routed.

## Targets and measured results

Routed figures come from the sign-off run of route-04 on its final
database (SS, TT and FF with extracted parasitics) unless marked; the
own checks come from `scripts/final_checks.sh` on the same database.
Bench figures come from that sign-off run, the cycle model from commit
56b4d7f.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output bit-exact against the model | every beat | 11 of 11 bench runs bit-exact | route-04, signoff bench | met |
| Throughput, workload strip | >= 0.85 texels/cycle | 0.8807 | route-04, signoff bench | met |
| Throughput, worst face (cycle model) | >= 0.85 | 0.872 at W = 8 within the specified sensor scale (s <= 0.893); 0.849 in the test geometry at s = 1.024, a stress case beyond it | cycle model | met |
| Synthesized logic cells | <= 150,000 | 149,147 (route-04); 149,888 with the azimuth CORDICs mapped alone (route-05) | route-04, route-05 | met |
| Die area | <= 60,500 um2 | 60,420 um2 (267.678 x 225.72 um) | route-04 | met |
| Setup at SS, placed, ideal clocks | >= 0 | -3.2 ps (route-04); +8.0 ps (route-05) | placement stage | met on route-05 |
| Setup at SS, global route | >= 0 | -38.3 ps (route-04); -31.8 ps (route-05) | global route stage | open |
| Setup at SS, routed | >= 0 | -18.1 ps, 9 endpoints, TNS -77.2 ps, one azimuth CORDIC step | route-04, signoff slack | open |
| Hold, both modes, SS / TT / FF, routed | >= 0 | met everywhere (260 hold buffers in the ECO) | route-04, signoff slack | met |
| Clock insertion, skew, clock-pin slew | 300 ps, 40 ps, 60 ps | routed, extracted, TT: insertion 235.2 / 259.8 / 298.3 ps, register skew 63.1 ps, clock-pin slew 54.8 ps (own measure); sign-off clock-pin slew 43.8 ps at TT | route-04, layout_metrics and signoff clocks | skew open |
| Clock port skew (core_clk, func) | <= 47.05 ps | 36.6 / 32.3 / 31.3 ps at SS / TT / FF | route-04, signoff clocks | met |
| Signal slew | <= 320 ps | 101 / 81 / 96 pins over at SS / TT / FF, worst 389.5 ps at SS on scan-enable pins of the offset table | route-04, signoff electrical | open |
| SLVT share | <= 35 % | 12.12 % on the final layout | route-04, slvt_share | met |
| Keep-out empty (cells, M1 to M5) | empty | empty | route-04, keepout_check | met |
| Region route, storage flop to filter | < 60 um | 108.11 um routed (register file bank to bilinear filter of lens 0, 5 nets); 48.01 um was the placement estimate | route-04, region_report | open |
| Scan shift, eight chains | pattern back on every chain | pass on the final netlist, 8 chains of 3,822 and 3,823 flops (30,581 scan flops) | route-04, scan_shift | met |
| No unknown control output after reset | none | none on the final netlist | route-04, reset_xcheck | met |
| Global routing | no overflow | 0 (1,311,887 um) | route-04 | met |
| Detailed routing | no violation | 0 in the router's last pass; the sign-off routing check finds Min_Area on M2 (28,709) and corner spacing on M2 to M6 (13,786) on the final layout | route-04, signoff routing | open |
| DRC (kit deck) | clean | V1.M2.EN.2 40,548, M3.S.6 2,468, M2.S.6 395, V1.S.3 20, M2.S.2 1 markers in 125 sampled windows | route-04, signoff drc | open |
| LVS (metal traced to pins) | clean | 25 database wires, vias or pins missing from the GDS | route-04, signoff lvs | open |
| Static IR drop | <= 3 % | pass, static, with the stated SRAM figures | route-04, signoff ir | met |
| rtl, structure, crossings, equivalence, gate-level simulation | pass | pass | route-04, signoff | met |
| Clock trunk on M5 and M6 with a non-default rule | as planned | the builder's rule (double spacing) on the root and upper levels | route-04 | met |
| Hand-off views checked against the layout | pass | LEF, Liberty SS and FF (2 ps tolerance), GDS checks pass on route-04's final database (make views, 18 minutes) | route-04, make views | met |

The design is one flat level, so the sign-off command's own timing is its
flat timing, and no separate flat timing script exists.

**RTL freeze.**  The RTL was frozen at commit 15f42e5.  One change
followed, at commit bd5ec98 (the seam unit's totals as one register per
lane), because the sign-off command's rtl check of run route-02 paired
that unpacked array's bits wrongly; on route-04 the rtl check passes.
The outline joined the locked limits at RTL freeze (die area at most
60,500 um2): the core is 265.518 x 223.56 um (828 rows, aspect 1.19) and
the die 267.678 x 225.72 um with the 1.08 um margin.

**Release.**  Release 1.0 is not made.  It needs a `make signoff` from a
clean checkout of the release commit, which takes about six hours here
(synthesis to GDS, two full detailed routes of 75 and 65 minutes, and a
sign-off run of about an hour), and a design that the sign-off command
passes.

## Closed and open

Closed: specification, interface datasheet, design review table, bit-exact
reference model and test cases, full RTL at W = 8, the eleven-run bench,
mutants and coverage in `signoff`, constraints of `func` and `shift` with
each shift-mode hold exception backed by `scripts/shift_exceptions_check.tcl`,
floorplan, power grid, pins, keep-out, scan chains with lockup latches,
the flat netlist under the size ceiling, the clock tree of leaf drivers
beside their registers with macro taps beside the pins, a detailed route
of the flat block that fits the machine (pin access in its own session,
the router under jemalloc), the hold ECO in both modes (full reroute),
hold at every corner in both modes, the rtl, structure, crossings,
equivalence and gate-level checks on the routed flat netlist, the scan
shift and reset X-check on its final netlist, and the hand-off views and
integration notes from its final database.  Three of
the four mutants that survive `signoff` are proved equivalent by
`tb/formal/prove.sh` under stated conditions (`tb/README.rst`).

Open, each listed in `signoff/pending` with its figure and cause: setup
at SS (-18.1 ps routed in one azimuth CORDIC step; route-05's mapping
moves the limit to the axis and rotation CORDICs, not yet routed), the
kit DRC and sign-off routing faults and the wires missing from the GDS
(the ECO's route step wrote its database after extracting parasitics,
and extraction drops the router's patch shapes: 300,616 patches after
the main route, none after the ECO; fixed in commit e9f5299, not yet
rerun), the scan-enable slew, the
texel read route (108.11 um routed), and the clock tree's skew and
insertion against the plan.  On the final layout the shift exceptions check passed, layout_metrics
failed on skew alone, the floorplan check did not run (its synthesized
database had been deleted, see runs/route-04.rst), and the scan shift and
reset X-check passed.  The
incremental ECO route stops on DRT-1231, because pin access on the
routed database finds no access point where the wires block it, so the
ECO routes the whole block again (65 minutes).  The reset synchronizer
mutant stays a survivor.  The VDD mesh has 12 M9 straps against 13 for
VSS, none east of x 246 um, where the worst VDD drop lies (1.59 %, under
the 3 % limit), and one M9 VDD strap overlaps the keep-out's west edge by
0.4 um (`doc/integration.rst`).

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
