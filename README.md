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

The picture is run route-04's final layout; route-05's databases were
lost before its picture was made.

**The design is not signed off.**  Run route-05 (RTL of commit bd5ec98,
mapping of commit f471d2a, flow and ECO of commit 4023f8b) is the latest
routed flat layout.  On its final database `make signoff`
(`scripts/final_checks.sh`) gives SIGNOFF FAIL on two items: setup
misses by 13.9 ps at SS on 5 endpoints in a rotation CORDIC's carry
chain, and two pins miss the slew limit at SS behind one ECO buffer.
The routing, DRC and LVS checks are clean, hold is met in both modes at
all three corners, and 23 other items pass.  Of the own checks, the
texel read route (46.60 um), the keep-out, the SLVT share and the shift
exceptions pass; the register skew (58.4 ps against 40 ps) does not.
Each open item is in `signoff/pending` with its figure and cause.

The checkout carries four changes made after route-05 and not yet routed
together: the ECO keeps the dont-use list in its slew and setup repairs
(commit fbc3144, which removes the slew misses' cause), 13 VDD and 13 VSS
supply straps (commit d8278a0), the clock tree's branch balance by
measured delay (commit f157944: skew 26.2 ps at global route on
route-05's placement), and the whole block mapped flat with ABC's area
script (commit e371434: 146,097 logic cells, placed setup +7.1 ps in
trial synth-06).

## Targets and measured results

Routed figures come from the sign-off run of route-05 on its final
database (SS, TT and FF with extracted parasitics) unless marked; the
own checks come from `scripts/final_checks.sh` on the same database.
Bench figures come from that sign-off run, the cycle model from commit
56b4d7f.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output bit-exact against the model | every beat | 12 of 12 bench runs bit-exact; route-05's sign-off run had 11 of 11, before run `reset_release` was added | signoff bench on route-05's RTL | met |
| Throughput, workload strip | >= 0.85 texels/cycle | 0.8807 | route-05, signoff bench | met |
| Throughput, worst face (cycle model) | >= 0.85 | 0.872 at W = 8 within the specified sensor scale (s <= 0.893); 0.849 in the test geometry at s = 1.024, a stress case beyond it | cycle model | met |
| Synthesized logic cells | <= 150,000 | 149,888 (route-05, filters and azimuth CORDICs mapped alone); 146,097 mapped flat with ABC's area script (trial synth-06, commit e371434) | route-05, synth-06 | met |
| Die area | <= 60,500 um2 | 60,420 um2 (267.678 x 225.72 um) | route-05, signoff | met |
| Setup at SS, placed, ideal clocks | >= 0 | +8.0 ps (route-05); +7.1 ps on the legal placement (synth-06) | placement stage | met |
| Setup at SS, global route | >= 0 | -31.8 ps, 52 endpoints, TNS -280.7 ps | route-05, global route stage | open |
| Setup at SS, routed | >= 0 | -13.9 ps, 5 endpoints, TNS -40.2 ps, one rotation CORDIC step | route-05, signoff slack | open |
| Hold, both modes, SS / TT / FF, routed | >= 0 | met everywhere, worst +3.4 ps (261 hold buffers in the ECO) | route-05, signoff slack | met |
| Clock insertion, skew, clock-pin slew | 300 ps, 40 ps, 60 ps | routed, extracted, TT: insertion 217.5 / 254.3 / 275.9 ps, register skew 58.4 ps, clock-pin slew 54.2 ps (own measure); 26.2 ps skew at global route with commit f157944 on route-05's placement (trial tree-06) | route-05, layout_metrics | skew open |
| Clock checks of the sign-off command (clock-pin slew, port skew) | 60 ps, 47.05 ps | pass | route-05, signoff clocks | met |
| Signal slew | <= 320 ps | 2 pins over at SS (384.4 and 387.2 ps, one ECO buffer and its load); TT and FF pass | route-05, signoff electrical | open (cause fixed in commit fbc3144, not routed) |
| SLVT share | <= 35 % | 12.09 % on the final layout | route-05, slvt_share | met |
| Keep-out empty (cells, M1 to M5) | empty | empty | route-05, keepout_check | met |
| Region route, storage flop to filter | < 60 um | 46.60 um, the longest hop measured along the routed wire | route-05, region_report | met |
| Scan shift, eight chains | pattern back on every chain | route-04: pass, 8 chains of 3,822 and 3,823 flops; route-05's log was lost before it was read | route-04, scan_shift | met on route-04 |
| No unknown control output after reset | none | route-04: none; route-05's log was lost before it was read | route-04, reset_xcheck | met on route-04 |
| Global routing | no overflow | 0 (1,315,210 um) | route-05 | met |
| Detailed routing | no violation | clean | route-05, signoff routing | met |
| DRC (kit deck) | clean | clean in the judged rules (61,153 markers of stock-block rules that the command does not judge) | route-05, signoff drc | met |
| LVS (metal traced to pins) | clean | clean | route-05, signoff lvs | met |
| Static IR drop | <= 3 % | pass, static, with the stated SRAM figures | route-05, signoff ir | met |
| rtl, structure, crossings, equivalence, gate-level simulation | pass | pass | route-05, signoff | met |
| Clock trunk on M5 and M6 with a non-default rule | as planned | the builder's rule (double spacing) on the root and upper levels | route-04 | met |
| Hand-off views checked against the layout | pass | LEF, Liberty SS and FF (2 ps tolerance), GDS checks pass on route-04's final database (make views, 18 minutes); not built from route-05 | route-04, make views | met on route-04 |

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
reference model and test cases, full RTL at W = 8, the twelve-run bench,
mutants and coverage in `signoff`, constraints of `func` and `shift` with
each shift-mode hold exception backed by `scripts/shift_exceptions_check.tcl`,
floorplan, power grid, pins, keep-out, scan chains with lockup latches,
the flat netlist under the size ceiling, the clock tree of leaf drivers
beside their registers with macro taps beside the pins, a detailed route
of the flat block that fits the machine (pin access in its own session,
the router under jemalloc), the hold ECO in both modes (full reroute),
hold at every corner in both modes, routing, DRC and LVS clean and the
rtl, structure, crossings, equivalence and gate-level checks passed on
the routed flat netlist (route-05), the texel read route under 60 um
(route-05), the scan shift and reset X-check on route-04's final
netlist, and the hand-off views and integration notes from route-04's
final database.  Of the four mutants that survived `signoff`, three are
proved equivalent by `tb/formal/prove.sh` under stated conditions, and
the reset synchronizer's is caught by the bench run `reset_release`
(`tb/README.rst`).

Open, each listed in `signoff/pending` with its figure and cause: setup
at SS (-13.9 ps routed on route-05, in a rotation CORDIC step whose 27
cells are all SLVT already), two slew pins behind one ECO buffer (cause
fixed, not rerouted) and the register skew (58.4 ps routed; the new
branch balance is not yet routed).  The incremental ECO route stops on
DRT-1231, because pin access on the routed database finds no access
point where the wires block it, so the ECO routes the whole block again
(70 minutes on route-05), which erases the setup repair it makes on the
first route's wires.  Route-05's supply grid has 12 VDD M9 straps against
13 for VSS; commit d8278a0 gives both 13, checked at the floorplan only.  The clock tree's
branch balance (commit f157944) resizes one net at a time with
`est::estimate_parasitic_net`, an internal OpenROAD command.
`doc/integration.rst` still gives route-04's figures.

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
reroute) peaks at 46.6 to 48.5 GB on 8 threads (runs route-04 and
route-05).  On a machine with 48 GB of memory it needs swap beside it;
both runs had a 32 GB swap file.  CI stops before routing.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, ordering and resets
- `doc/microarchitecture.rst`: units and internal interfaces
- `doc/design_review.rst`: faults found in the plan and their cover
- `doc/integration.rst`: notes for SoC integration
- `runs/`: run table, run records and layout pictures
