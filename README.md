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

![Final layout of run route-06, flat netlist](runs/route-06/layout_final.png)

**The design is not signed off.**  Run route-06 (RTL of commit bd5ec98,
flow of commit e371434 to global routing, ECO of commit cdfb5a7, checks
of commit cac42f3; `runs/route-06.rst`) is the latest routed flat
layout, built from an empty build folder.  It met setup at global routing
(+1.2 ps at SS) and its clock tree meets the plan (register skew 33.2 ps,
insertion at most 269.9 ps at TT), and routing, DRC and LVS pass.  The
sign-off command gives SIGNOFF FAIL for two causes:

- the tree builder left the clock input of one clock gate clone open, so
  three registers have no clock, and gatesim, equiv, rtl, structure,
  crossings and constrained fail on them, power and IR cannot run (the
  workload stalls) and the scan shift breaks on chain 7.  The tree stage
  now rejoins such a driver and stops on any open clock pin (commit
  0bb78ae, checked by a rerun of the tree stage; not yet routed);
- setup misses by 58.3 ps at SS and 35 pins miss the slew limit, on the
  texel read path's high-fanout select nets, whose routed wire is slower
  than the global-route estimate that the slew repair judged; the ECO's
  slew buffer, timed without wire, made the setup miss worse.  Not yet
  fixed.

Hold is met in both modes at all three corners.  Each open item is in
`signoff/pending` with its figure and cause.  Route-05 (`runs/route-05.rst`)
remains the best routed layout by sign-off: setup -13.9 ps, 2 slew pins,
every other item of the command passing.

## Targets and measured results

Routed figures come from the sign-off run of route-06 on its final
database (SS, TT and FF with extracted parasitics) unless marked; the
own checks come from `scripts/final_checks.sh` on the same database.
Bench figures come from that sign-off run, the cycle model from commit
56b4d7f.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output bit-exact against the model | every beat | 12 of 12 bench runs bit-exact on the RTL; the final netlist stalls (one unclocked clock gate clone) | route-06, signoff bench and gatesim | open on the netlist |
| Throughput, workload strip | >= 0.85 texels/cycle | 0.8807 | route-06, signoff bench | met |
| Throughput, worst face (cycle model) | >= 0.85 | 0.872 at W = 8 within the specified sensor scale (s <= 0.893); 0.849 in the test geometry at s = 1.024, a stress case beyond it | cycle model | met |
| Synthesized logic cells | <= 150,000 | 146,097 (size check's count; 152,453 cells with buffers and ties) | route-06 | met |
| Die area | <= 60,500 um2 | 60,420 um2 (267.678 x 225.72 um) | route-06, signoff goals | met |
| Starting utilization | 53 % | 50.8 % in the outline fixed at RTL freeze (the area mapping has fewer cells) | route-06, check_floorplan | open |
| Setup at SS, placed, ideal clocks | >= 0 | +24.5 ps | route-06, placement stage | met |
| Setup at SS, global route | >= 0 | +1.2 ps, no overflow | route-06, global route stage | met |
| Setup at SS, routed | >= 0 | -58.3 ps, 14 endpoints, TNS -434.7 ps (-20.1 ps before the ECO) | route-06, signoff slack | open |
| Hold, both modes, SS / TT / FF, routed | >= 0 | met everywhere, worst +4.1 ps | route-06, signoff slack | met |
| Clock insertion, skew, clock-pin slew | 300 ps, 40 ps, 60 ps | routed, extracted, TT: insertion 236.7 / 253.8 / 269.9 ps, register skew 33.2 ps, clock-pin slew 54.5 ps | route-06, layout_metrics | met |
| Clock checks of the sign-off command (clock-pin slew, port skew) | 60 ps, 47.05 ps | pass | route-06, signoff clocks | met |
| Signal slew | <= 320 ps | 35 pins over at SS, TT and FF, worst 422.7 ps at SS | route-06, signoff electrical | open |
| SLVT share | <= 35 % | 11.82 % on the final layout | route-06, slvt_share | met |
| Keep-out empty (cells, M1 to M5) | empty | empty | route-06, keepout_check | met |
| Region route, storage flop to filter | < 60 um | 47.79 um, the longest hop measured along the routed wire | route-06, region_report | met |
| Scan shift, eight chains | pattern back on every chain | chains 0 to 6 pass; chain 7 breaks at the unclocked registers | route-06, scan_shift | open |
| No unknown control output after reset | none | none on the final netlist | route-06, reset_xcheck | met |
| Global routing | no overflow | 0 (1,248,299 um) | route-06 | met |
| Detailed routing | no violation | pass | route-06, signoff routing | met |
| DRC (kit deck) | clean | pass (64,082 markers of stock-block rules that the command does not judge) | route-06, signoff drc | met |
| LVS (metal traced to pins) | clean | pass | route-06, signoff lvs | met |
| Static IR drop | <= 3 % | not run on route-06 (the workload stalls); pass on route-05 | route-05, signoff ir | met on route-05 |
| Power | reported | not run on route-06; 76.66 mW on route-05 | route-05, signoff power | -- |
| rtl, structure, crossings, equivalence, gate-level simulation | pass | fail on the three unclocked registers; pass on route-05 | route-06, signoff | open |
| Clock trunk on M5 and M6 with a non-default rule | as planned | the builder's rule (double spacing) on the root and upper levels | route-04 | met |
| Hand-off views checked against the layout | pass | LEF, Liberty SS and FF (2 ps tolerance), GDS checks pass on route-04's final database (make views, 18 minutes); not built from route-05 or route-06 | route-04, make views | met on route-04 |

The design is one flat level, so the sign-off command's own timing is its
flat timing, and no separate flat timing script exists.

**RTL freeze.**  The RTL was frozen at commit 15f42e5.  One change
followed, at commit bd5ec98 (the seam unit's totals as one register per
lane), because the sign-off command's rtl check of run route-02 paired
that unpacked array's bits wrongly; on route-04 the rtl check passes.
The outline joined the locked limits at RTL freeze (die area at most
60,500 um2): the core is 265.518 x 223.56 um (828 rows, aspect 1.19) and
the die 267.678 x 225.72 um with the 1.08 um margin.

**Release.**  Release 1.0 is not made: no build passes the sign-off
command.  Route-06, a `make signoff` from an empty build folder with the
ECO routing in place, took 4 hours 14 minutes here (synthesis to global
routing 63 minutes, pin access and detailed route 65, ECO 53, final
stage and GDS 18, sign-off command 48, own checks 8).

## Closed and open

Closed: specification, interface datasheet, design review table, bit-exact
reference model and test cases, full RTL at W = 8, the twelve-run bench,
mutants and coverage in `signoff`, constraints of `func` and `shift` with
each shift-mode hold exception backed by `scripts/shift_exceptions_check.tcl`,
floorplan, power grid, pins, keep-out, scan chains with lockup latches,
the flat netlist under the size ceiling, the clock tree of leaf drivers
beside their registers with macro taps beside the pins and branches
balanced by measured delay (skew 33.2 ps routed), setup at global
routing, a detailed route of the flat block that fits the machine (pin
access in its own session, the router under jemalloc), the hold ECO in
both modes routed in place (route-06), hold at every corner in both
modes, routing, DRC and LVS, the texel read route under 60 um, the
SLVT share and the keep-out (route-06), the rtl, structure, crossings,
equivalence, gate-level, power and IR checks on route-05's routed netlist,
the reset X-check (route-06), and the hand-off views and integration
notes from route-04's final database.  Of the four mutants that survived
`signoff`, three are proved equivalent by `tb/formal/prove.sh` under
stated conditions, and the reset synchronizer's is caught by the bench
run `reset_release` (`tb/README.rst`).

Open, each listed in `signoff/pending` with its figure and cause:

- route-06's unclocked clock gate clone (fixed in the tree stage by commit
  0bb78ae, checked by a rerun of that stage, not yet routed), which fails
  eight items of the sign-off command and the scan shift;
- routed setup (-58.3 ps on route-06, -13.9 ps on route-05) and the slew
  of the texel read path's select nets (35 pins on route-06), whose
  routed wire is slower than the global-route estimate; the ECO's slew
  repair on the routed database times its new nets without wire, which
  made route-06's setup miss worse;
- the starting utilization (50.8 % in the fixed outline, against 53 %),
  which `make check-floorplan` and so `.ci/run` fail on;
- the cause of route-04's DRT-1231 stop in the ECO's route, not found;
  route-06 routed in place without it.

The clock tree's branch balance (commit f157944) resizes one net at a
time with `est::estimate_parasitic_net`, an internal OpenROAD command.
The tree stage's new check for open clock pins (FLW-0947) was seen to
fail on route-06's tree database, run as a copy of its code outside the
stage; no case in tests/cases makes that bad input yet.  `doc/integration.rst` still gives route-04's
figures.  Route-06 had 13 VDD and 13 VSS supply straps (commit d8278a0).

CI aims at 20 minutes.  A fresh clone of commit 313cc79 with an empty
home folder ran `.ci/run` in 29 minutes on 8 threads and failed on one
check: the floorplan check's starting utilization (above); the model,
placement, scan shift, early sign-off, reset X-check and function checks
passed.  The excess over 20 minutes comes from the flow branch
(synthesis, placement with its setup repair) and from the mutants
(1,647 s) on the function branch, each of which the requirements keep in
CI.

## Use

The test command, also run by CI:

    bash .ci/run        # make ci: function checks with coverage and mutants, flow through
                        # placement, early sign-off on the global placement, own checks
                        # including the scan shift (29 min on 8 threads)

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
