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

![Final layout, run route-02](runs/route-02/layout_final.png)

**The design is not signed off.**  The first full pass (run route-02) took
the hierarchical netlist through detailed routing with no violation, fill,
the final database and the GDS, and ran `make signoff`: SIGNOFF FAIL, with
hold, a few setup paths, clock skew and slew, and the synthesized size
open.  The hold ECO stage then took route-02's routed database from
-90.4 ps to -3.4 ps of functional hold and routed it again with no
violation (setup -12.4 ps), with no sign-off run on that result yet.  The
flow now builds the flat netlist, which meets the size ceiling and the
texel region's route length; it has been taken to global routing (run
route-03) and misses setup there by 52.5 ps.

## Targets and measured results

Routed figures come from run route-02 (RTL of commit 15f42e5, hierarchical
synthesis, flow of commit 1a680db), from its `signoff` run unless marked.
Flat figures come from run route-03 (flow of commit b60c0bd).  Bench
figures come from the `signoff` run on commit bd5ec98.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output bit-exact against the model | every beat | 11 of 11 bench runs bit-exact | signoff bench | met |
| Throughput, workload strip | >= 0.85 texels/cycle | 0.8807 | signoff bench, workload | met |
| Throughput, worst face (cycle model) | >= 0.85 | 0.872 at W = 8 within the specified sensor scale (s <= 0.893); 0.849 in the test geometry at s = 1.024, a stress case beyond it | cycle model | met |
| Setup at SS, routed | >= 0 | -11.1 ps (2 endpoints) | route-02 | open |
| Hold at SS / TT / FF, routed, func | >= 0 | -84.0 / -89.9 / -90.4 ps; -3.4 ps after the hold ECO (flow's view, no sign-off run) | route-02 | open |
| Hold, shift mode, routed | >= 0 | -264.6 ps | route-02 | open |
| Setup at SS, flat netlist, global route | >= 0 | -52.5 ps (1,165 endpoints) | route-03 | open |
| Hold after the tree, flat netlist | >= 0 | -14.2 ps after 7,083 hold buffers | route-03 | open |
| Clock port skew at SS | <= 47.05 ps | 67.0 ps | route-02 | open |
| Clock-pin slew at TT | <= 60 ps | 172.5 ps | route-02 | open |
| Clock insertion at TT | <= 300 ps | 460 ps routed (hierarchical); 581 ps after the tree (flat) | route-02; route-03, layout_metrics | open |
| Clock skew at TT (registers) | <= 40 ps | 132.8 ps routed (hierarchical); 117.5 ps after the tree (flat) | route-02; route-03, layout_metrics | open |
| Signal slew | <= 320 ps | 352 ps (47 pins at SS) | route-02 | open |
| Synthesized logic cells | <= 150,000 (1.5 x 100,000) | 170,564 hierarchical; 147,401 flat | route-02; flat synthesis of bd5ec98 | met by the flow's flat netlist |
| Placed cells against the estimate | about 50,000 | 158,508 flat, 176,552 hierarchical | route-03, route-02 | open |
| SLVT share | <= 35 % | 19.49 % | route-02, slvt_share | met |
| Keep-out empty (cells, M1 to M5) | empty | empty | route-02, keepout_check | met |
| Region route, storage flop to filter | < 60 um | 123.92 um routed (hierarchical); 52.60 um placed (flat) | route-02; route-03 | open |
| Scan shift, eight chains | pattern back on every chain | 8 x 3,832 flops, pass on the final netlist | route-02, scan_shift | met |
| No unknown control output after reset | none | none on the final netlist | route-02, reset_xcheck | met |
| Global routing | no overflow | 0 (21.7 % usage) | route-02 | met |
| Detailed routing, DRC | clean | 0 router violations; signoff drc passes | route-02 | met |
| LVS (metal traced to pins), antennas | clean | pass | route-02 | met |
| Static IR drop | <= 3 % | pass | route-02 | met |
| Gate-level simulation, equivalence | pass | pass | route-02 | met |
| Clock trunk on M5 and M6 with a non-default rule | as planned | rule taken off before routing | route-01 | open |

The design is one flat level, so the sign-off command's own timing is its
flat timing, and no separate flat timing script exists.

**RTL freeze.**  The RTL was frozen at commit 15f42e5.  One change
followed, at commit bd5ec98 (the seam unit's totals as one register per
lane), because the sign-off command's rtl check of run route-02 paired
that unpacked array's bits wrongly; runs/route-02.rst gives the report.
For this RTL and the flow's flat synthesis (22,121 um2 of cells) with
9,129 um2 of macros, 53 % starting utilization gives 58,962 um2 of core.
The flow's core is 265.518 x 223.56 um (59,358 um2, 828 rows, aspect
1.19, 52.6 %) and the die 267.678 x 225.72 um (60,420 um2) with the
1.08 um margin.  The outline has not yet joined the locked limits.

## Closed and open

Closed: specification, interface datasheet, design review table, bit-exact
reference model and test cases, full RTL at W = 8, the eleven-run bench,
mutants and coverage in `signoff`, constraints of `func` and `shift`,
floorplan, power grid, pins, keep-out, scan chains with lockup latches,
placement, clock tree with macro taps, global and detailed routing with
no violation, fill, GDS and the hand-off views target (`make views`,
tried on a small routed design only).  On run route-02's layout the
sign-off command passes DRC, LVS, antennas, IR drop, power, grid,
placement, macros, routing, parasitics, corners, gate-level simulation
and equivalence, and the own keep-out, SLVT, scan shift and reset checks
pass.

Open, each listed in `signoff/pending` with its figure and cause: hold
(func and shift) and two setup paths on the routed hierarchical netlist,
setup of the flat netlist, clock port skew, clock-pin and signal slew,
clock insertion and skew against the plan, the texel region's route on a
routed layout, the rtl, structure and crossings entries added after the
run, the sign-off record, the cycle model's worst face at W = 8 and the
clock trunk's non-default rule.  Mutants
that survive are listed in `tb/README.rst` with the reasoning on each.

## Use

The test command, also run by CI:

    bash .ci/run        # make ci: function checks with coverage and mutants, flow through
                        # placement, early sign-off on the global placement, own checks
                        # including the scan shift (about 40 min)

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
Python 3 with NumPy, gcc, GNU make, and xvfb-run for the layout picture.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, ordering and resets
- `doc/microarchitecture.rst`: units and internal interfaces
- `doc/design_review.rst`: faults found in the plan and their cover
- `doc/integration.rst`: notes for SoC integration
- `runs/`: run table, run records and layout pictures
