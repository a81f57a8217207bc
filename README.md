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

## Head: the folded block with three port mends (runs route-09 and eco-04)

The head is the folded block of release 2.0's work (below) with three
faults mended that were seen at the block's ports:

- FACE_BLOCKS and FRAME_SIZE come out of either reset as the interface
  datasheet gives them (0x00000101 and 0x0000F0F0; they read 0x00010001
  and 0x00F000F0), and every parameter word's reset value passes its
  writable-bit mask.  The locked testbench's runs `test=regport` and
  `test=reset_core` check both values.
- The AXI write master raises WVALID once a burst's address has been
  presented, not once AWREADY has accepted it, as AMBA AXI4 (A3.3.1)
  requires.  A slave that waited for both valids before it raised
  AWREADY used to stop the job for ever.
- The tag stage splits a span whose box could hold two tiles of one
  cache slot (texels 0 and 3 at least 56 columns or 22 rows apart) and
  takes it one texel at a time, where its lookup used to wait on its own
  pin for ever (specification, section 5.2).  Beyond the specified
  sensor scale only the rate falls, and the output stays exact.

The extra bench `tests/port_rules_tb.sv` (four runs: two write slaves
that wait, two span cases from the reference model at about 10 and 22
sensor texels per output texel) fails on the RTL before the mends and
passes on the head; the sign-off command runs it in its coverage and
mutant checks (`tb/README.rst`, section 8).  The workload runs at 0.8806
texels per cycle (34,887 cycles), against 0.8805 before the mends.

Run route-09 took commit a01f4bd, which holds the mends, through the
whole flow: a fresh clone with an empty build folder ran `make signoff
NUM_CORES=8` in one go (`runs/route-09.rst`). The sign-off command gave
SIGNOFF FAIL: 27 checks passed and the electrical check failed, because
14 pins at FF (8 at SS) of one scan-enable net, rerouted by the ECO's
route, exceeded the 320 ps slew limit by at most 3.3 ps.

The flow now has an electrical repair stage after the ECO
(`flow/eco_electrical.tcl`, commit a928d24): on the ECO's extracted
layout it upsizes the driver of every net with a pin over 95 % of the
slew limit or over its capacitance limit, and routes the nets in place
with the ECO's route session.  Run eco-04 ran it on route-09's build
(`runs/eco-04.rst`): the net's BUFx10 driver became a BUFx24, the route
took 175 nets to 0 violations, and the worst signal slew is 317.4 ps at
FF.  The sign-off command on that layout, at commit f7d137d, gave
**SIGNOFF PASS** (28 passed), and all 9 of the project's own checks
passed.  The layout judged is route-09's build up to the
ECO (made by commit a01f4bd, whose flow inputs up to the ECO are the
head's) with the head's new stage after it; it was not made by one
clean-checkout run of one commit, so it is not a release.  Release 2.0
needs a clean-checkout `make signoff` of one commit, `signoff run
--release` and `make views` on its build, and until then release 1.1
(below) stays the release.

![Final layout of the head (run eco-04, route-09's build after the electrical repair), flat netlist](runs/eco-04/layout_final.png)

The folding: the direction generator issues a point pair only in slot 0
of a modulo-3 count from reset, so points enter the pipelines three
cycles apart or a multiple of that.  Each CORDIC stage performs three
micro-rotations in three cycles, selected by its registered valid bits,
and the lens polynomial's five multiplies share two multipliers on fixed
slots, which adds 2 cycles (66 from issue to `pt_valid`).  The arithmetic
is unchanged: the 12 bench runs are bit-exact, and three tests beside the
locked bench compare the folded units with release 1.1's and one pipeline
with the reference model (`tests/cordic_fold.sh`,
`tests/lens_poly_diff.sh`, `tests/map_pipe.sh`).  Every folded step kept
at least +91.4 ps of placed slack at SS in the trial placement, above the
+40.5 ps that the design review asks for (`runs/fold-01.rst`).  Run
route-08 took the folded block without the mends (commit 01f6f63) through
the flow to SIGNOFF PASS (`runs/route-08.rst`).

The table gives release 1.1's figures beside route-08's, route-09's and
the head's (eco-04, route-09's build after the electrical repair).
Synthesis and stage figures come from each run's logs and reports, routed
figures from its sign-off run and own checks, bench figures from the
sign-off command's function checks in that run, and the cycle model from
`runs/cycle_model.rst`.

| Figure | Release 1.1 | route-08 (folded) | route-09 | eco-04 (head) |
|---|---|---|---|---|
| Logic cells (buffers and ties excluded) | 146,097 | 125,410 | 126,724 | the same as route-09 |
| Cells of the two mapping pipelines | 55,636 | 33,637 | 33,971 | the same |
| Synthesized cell area | 21,048 um2 | 17,861 um2 | 17,992 um2 | the same |
| Flops | 30,585 | 25,498 | 25,610 | the same |
| Core | 259.74 x 219.24 um (56,945 um2) | 241.81 x 210.60 um (50,925 um2) | the same as route-08 (53.3 % at the start) | the same |
| Die | 261.9 x 221.4 um (57,985 um2) | 243.97 x 212.76 um (51,907 um2) | the same as route-08 | the same |
| Workload throughput, bench | 0.8807 texels/cycle | 0.8805 | 0.8806 | the same (RTL and benches unchanged) |
| Worst face, cycle model, range geometry, W = 8 | 0.87247 | 0.87244 | not rerun (no split within the specified scale) | the same |
| Mutants caught (all, control) | 29 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 (with the port rules bench) | 28 of 30, 19 of 20 |
| Setup at SS, placed (after the repair) | +40.5 ps | +41.1 ps | +47.2 ps (+4.5 before) | route-09's build |
| Setup at SS, after the tree | +0.1 ps | +0.5 ps | +0.1 ps | route-09's build |
| Setup at SS, global route | +1.9 ps, no overflow | +5.3 ps, no overflow | -5.3 ps, no overflow (1,136,267 um) | route-09's build |
| Detailed route | 0 violations after 6 passes, 84 min | 0 violations after 6 passes, 55 min | 0 violations after 8 passes, 82 min | route-09's build |
| ECO | 14,664 nets routed, one DRT-1231 stop, 64 kept nets changed | 11,295 nets routed, no DRT-1231 stop, 82 kept nets changed | 11,188 nets routed, no DRT-1231 stop, 85 kept nets changed, 0 violations | route-09's ECO; electrical repair: 1 driver upsized, 175 nets routed to 0 violations, one DRT-1231 stop (retried), 13 kept nets changed |
| Route peak memory (process, 8 threads) | 46.7 GB, ECO 47.3 GB (swap needed) | 41.5 GB, ECO 42.0 GB | router 40.8 GB, ECO 42.3 GB; machine 42.1 GB, no swap used | electrical repair's router 42.2 GB |
| Start to GDS | 4 h 25 min | 3 h 4 min | 3 h 36 min | route-09's 3 h 36 min, then 1 h 16 min for the repair, final report and GDS |
| Setup at SS, routed | +12.9 ps | +15.2 ps | +16.6 ps (109,588 endpoints) | +16.6 ps (109,588 endpoints) |
| Hold, both modes, SS / TT / FF | worst +3.8 ps at FF | worst +0.6 ps at FF | worst +3.8 ps at FF, at the port `axi_rd_rdata[13]` | worst +3.9 ps at FF |
| Clock (TT, extracted): insertion max, register skew, clock-pin slew | 281.2 ps, 35.2 ps, 49.7 ps | 264.5 ps, 29.2 ps, 49.4 ps | 265.8 ps, 37.6 ps, 49.1 ps | 265.7 ps, 37.6 ps, 49.1 ps |
| Port skew, `core_clk` | 15.1 ps | 17.5 ps | 20.4 ps | 20.5 ps |
| Placed cells, cell area | 158,365, 24,610 um2 | 135,465, 20,668 um2 | 136,965, 20,857 um2 | 136,965, 20,857 um2 |
| Wire | 966,499 um | 890,712 um | 887,777 um | 887,774 um |
| Power on the workload, SS | 74.77 mW | 77.22 mW | 77.63 mW | 77.63 mW |
| Static IR drop | VDD 1.48 %, VSS 1.24 % | VDD 0.96 %, VSS 1.13 % | VDD 1.05 %, VSS 1.23 % | VDD 1.05 %, VSS 1.23 % |
| Signal slew, worst | 296.4 ps at FF | 266.1 ps at FF | 323.3 ps at FF, 14 pins over 320 ps on one net (FAIL) | 317.4 ps at FF, none over 320 ps |
| SLVT share | 11.74 % | 12.91 % | 12.38 % | 12.38 % |
| Sign-off | SIGNOFF PASS (28 passed), own checks pass | SIGNOFF PASS (28 passed), own checks 9 of 9 | SIGNOFF FAIL (27 passed, electrical failed), own checks pass | SIGNOFF PASS (28 passed), own checks 9 of 9 |

Release 1.1 stays buildable: a fresh clone, `git checkout c4d0b04`, an
empty build folder and `make signoff NUM_CORES=8` rebuild it, as run
release-1.1 did.

![Final layout of release 1.1 (run release-1.1), flat netlist](runs/release-1.1/layout_final.png)

**Release 1.1, signed off: SIGNOFF PASS.**  Release 1.1 is commit
c4d0b04.  A fresh clone of it with an empty build folder ran `make
signoff NUM_CORES=8` in one go (run release-1.1, `runs/release-1.1.rst`):
the sign-off command gave SIGNOFF PASS and every own check passed, and
`signoff run signoff/stch.toml --release` on the same build gave
SIGNOFF PASS under the release bars (29 passed, the record compared).  Release 1.1 differs from release
1.0 (commit ac0aed0, run release-1.0) in the ECO's route: one router call
a session, and nets of scan flop pins met without a via near a change
cleared first.  Its final layout carries 0 router violations (release
1.0: 69), but its ECO still stopped once on DRT-1231 and was routed again
by its retry, and it reroutes more than the nets it changed (see below).
The commits after it add records, documents and an opt-in ECO route
with every other net held (`STCH_ECO_HOLD=1`, flow/eco_hold.tcl).  A
clean-checkout `make signoff` of commit 9d77896, which made that route
the default (run release-1.2, `runs/release-1.2.rst`), routed the ECO to
0 router violations with no DRT-1231 stop and no kept net changed, but
gave SIGNOFF FAIL: the command's router check found 266 violations,
264 of them corner spacing and end-of-line rules, each between a net
that the ECO routed and a held net, which the scratch session's router
had not reported; the kit deck found 56 spacing errors in its sampled
windows; and 22 scan-enable pins of clock gates missed the slew limit at
FF.  Release 1.2 was therefore not made, and commit e3bca9d makes the
route in place the default again.  Release 1.0 stays buildable from
commit ac0aed0.  Every figure below is release 1.1's, not the head's.

Setup is met at SS by 12.9 ps, hold in both modes at SS, TT and FF (worst
+3.8 ps), no pin misses the slew limit, and the gate-level, equivalence,
rtl, structure, crossings, power and IR checks pass, inside a 261.9 x
221.4 um outline under the 60,500 um2 die goal.

## Targets and measured results

Routed figures come from the sign-off run of `make signoff` in run
release-1.1 on its final database (SS, TT and FF with extracted
parasitics); the own checks come from `scripts/final_checks.sh` in the
same run, the stage figures from its stage logs.  Bench figures come from
that sign-off run, the cycle model from commit 56b4d7f.  Synthesis,
floorplan, placement, tree and global route are byte for byte release
1.0's and route-07's (`runs/release-1.1.rst`, section 2).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output bit-exact against the model | every beat | 12 of 12 bench runs bit-exact on the RTL; the workload bit-exact on the final netlist | release-1.1, signoff bench and gatesim | met |
| Throughput, workload strip | >= 0.85 texels/cycle | 0.8807 | release-1.1, signoff bench | met |
| Throughput, worst face (cycle model) | >= 0.85 | 0.872 at W = 8 within the specified sensor scale (s <= 0.893); 0.849 in the test geometry at s = 1.024, a stress case beyond it | cycle model | met |
| Synthesized logic cells | <= 150,000 | 146,097 (size check's count; 152,453 cells with buffers and ties, the record's `synth_cells`; the flow's unit report counts 152,451 instances in its synthesized database) | release-1.1, runs/signoff.csv | met |
| Die area | <= 60,500 um2 | 57,985 um2 (261.9 x 221.4 um) | release-1.1, signoff goals | met |
| Starting utilization | 53 % | 53.0 % (21,048 um2 of cells, 9,129 um2 of macros, 56,945 um2 of core) | release-1.1, check_floorplan | met |
| Setup at SS, placed, ideal clocks | >= 0 | +40.5 ps | release-1.1, placement stage | met |
| Setup at SS, global route | >= 0 | +1.9 ps, no overflow | release-1.1, global route stage | met |
| Setup at SS, routed | >= 0 | +12.9 ps over 130,792 timed endpoints (the record's `timed_endpoints`; -5.4 ps before the ECO) | release-1.1, signoff slack, runs/signoff.csv | met |
| Hold, both modes, SS / TT / FF, routed | >= 0 | met everywhere, worst +3.8 ps at FF | release-1.1, signoff slack | met |
| Clock insertion, skew, clock-pin slew | 300 ps, 40 ps, 60 ps | routed, extracted, TT: insertion 246.0 / 260.2 / 281.2 ps, register skew 35.2 ps, clock-pin slew 49.7 ps | release-1.1, layout_metrics | met |
| Clock checks of the sign-off command (clock-pin slew, port skew) | 60 ps, 47.05 ps | clock-pin slew 39.2 ps, port skew 15.1 ps (`core_clk`) | release-1.1, signoff clocks | met |
| Signal slew | <= 320 ps | 0 pins over, worst 296.4 ps at FF (286.8 ps at SS) | release-1.1, signoff electrical | met |
| SLVT share | <= 35 % | 11.74 % on the final layout | release-1.1, slvt_share | met |
| Keep-out empty (cells, M1 to M5) | empty | empty | release-1.1, keepout_check | met |
| Region route, storage flop to filter | < 60 um | 52.33 um, the longest hop measured along the routed wire | release-1.1, region_report | met |
| Scan shift, eight chains | pattern back on every chain | every chain shifts its pattern back (3,822 or 3,823 flops a chain) | release-1.1, scan_shift | met |
| No unknown control output after reset | none | none on the final netlist | release-1.1, reset_xcheck | met |
| Global routing | no overflow | 0 (1,247,443 um) | release-1.1 | met |
| Detailed routing | no violation | pass: 0 of 159,227 signal nets open, 0 shorts, 0 violations; the flow's router reported 0 after the main route and 0 after the ECO (release 1.0: 69 after the ECO) | release-1.1, signoff routing and router reports | met |
| DRC (kit deck) | clean | pass (60,085 markers of stock-block rules that the command does not judge) | release-1.1, signoff drc | met |
| LVS (metal traced to pins) | clean | pass | release-1.1, signoff lvs | met |
| Static IR drop | <= 3 % | VDD 1.48 %, VSS 1.24 % | release-1.1, signoff ir | met |
| Power | reported | 74.77 mW on the workload at SS (memories 40.80 mW at their stated figures, an estimate) | release-1.1, signoff power | -- |
| rtl, structure, crossings, equivalence, gate-level simulation | pass | pass on their items (rtl: 36 of 94,399 points on 20,000 random cycles) | release-1.1, signoff | met |
| Clock trunk on M5 and M6 with a non-default rule | as planned | the builder's rule (double spacing) on the root and upper levels | route-04 | met |
| Hand-off views checked against the layout | pass | LEF (478 pins), Liberty SS and FF against flat timing (2 ps tolerance), GDS against the sign-off run's: all pass on release 1.1's final database (make views, 15 minutes of steps; also on release 1.0's and route-07's) | release-1.1, make views | met |

The design is one flat level, so the sign-off command's own timing is its
flat timing, and no separate flat timing script exists.

**RTL freeze.**  The RTL was frozen at commit 15f42e5.  One change
followed, at commit bd5ec98 (the seam unit's totals as one register per
lane), because the sign-off command's rtl check of run route-02 paired
that unpacked array's bits wrongly.  The outline joined the locked
limits at RTL freeze (die area at most 60,500 um2) at 53 % of that
synthesis.  Mapped with ABC's area script (commit e371434) the same RTL
has fewer cells, so that outline started at 50.8 %, and it was re-cut at
commit 0fa680a to 53 % of the new mapping: the core is 259.74 x 219.24 um
(812 rows, aspect 1.18) and the die 261.9 x 221.4 um with the 1.08 um
margin.

The RTL changed after freeze for release 2.0.  The specification's size
table put 55,636 cells, 7,414 um2 and 9,015 flops in the two mapping
pipelines, which took a direction every cycle, while face rendering needs
0.266 points a cycle (0.3125 at the filters' peak), and the outline is set
by die cost.  The pipelines were therefore folded by three (commits
82f3de7 and 1f386bc, after the budget of run fold-01, section 1), and the
outline was re-cut at 53 % of the new synthesis (commit 01f6f63).  The
seam recursion, the register file and every other unit stay as released.

The rate table (`doc/microarchitecture.rst`, section 5) lists one more
unit that is more than twice as fast as needed and holds more than 5,000
cells: the register port and bank (8,367 cells, 1,059 um2, 1,239 flops;
40 million transfers a second against about 15,000).  Its cells hold the
job registers and their read selection, which the transfer rate does not
set, so folding it would save little.  It is left for a later job.

**Release.**  Release 1.1 is commit c4d0b04, signed off by run
release-1.1: `make signoff` from a clean checkout with an empty build
folder (SIGNOFF PASS, own checks pass) and `signoff run
signoff/stch.toml --release` on that build (SIGNOFF PASS).  Release 1.0
is commit ac0aed0 (run release-1.0, the same two runs).  Commit 9d77896
(the held ECO route by default) was run the same way as run release-1.2
and gave SIGNOFF FAIL in both runs (routing, drc, electrical), so no
release 1.2 was made.

## Closed and open

Closed: specification, interface datasheet, design review table, bit-exact
reference model and test cases, full RTL at W = 8, the twelve-run bench,
mutants and coverage in `signoff`, constraints of `func` and `shift` with
each shift-mode hold exception backed by `scripts/shift_exceptions_check.tcl`,
floorplan at 53 %, power grid, pins, keep-out, scan chains with lockup
latches, the flat netlist under the size ceiling, the clock tree of leaf
drivers beside their registers with macro taps beside the pins and
branches balanced by measured delay (skew 35.2 ps routed), setup and hold
on the routed layout in both modes at every corner, signal slew, routing,
DRC and LVS, the texel read route under 60 um, the SLVT share and the
keep-out, the rtl, structure, crossings, equivalence, gate-level, power
and IR checks, the scan shift and the reset X-check (all release-1.1), a
final layout with 0 router violations after the ECO.  The head's
layout (run eco-04, the mended RTL) passes the same sign-off (SIGNOFF
PASS, 28 passed, and the 9 own checks), though not as a release.  Of
the four mutants that survived `signoff`, three are proved equivalent by
`tb/formal/prove.sh` under stated conditions, and the reset
synchronizer's is caught by the bench run `reset_release`
(`tb/README.rst`).

Open or weak, each with its cause:

- the signal slew margin is thin: the worst pin, `place16290/A` on the
  73-load scan enable `net16291`, reads 317.4 ps at FF against 320 ps
  (run eco-04).  The electrical repair aims at 304 ps, but no larger
  driver reached that on the net's old wire (BUFx24 310.3 ps), and the
  net's new route added 7.1 ps.  The net is limited by its own wire; a
  split of its loads was not tried.  In run route-09 the same net, then
  rerouted by the ECO's route after the ECO's repair had checked it,
  failed sign-off at 323.3 ps, which is why the stage exists;
- the electrical repair's route, like the ECO's, stopped once on
  DRT-1231 (at `u_bilinear_l1.filt_texel[7]$_DFF_P_/SE`) and its retry
  routed; and it changed 13 kept nets, the trunk of `core_clk` and the
  root of `cfg_clk` among them, which run over the resized buffer (the
  tree's figures moved by 0.1 ps).  The cause is the router's, as in
  pending row hold_eco;
- the ECO's load split (`flow/eco.tcl`) looks up the timer's pin names
  with their escapes removed, while the database escapes the brackets
  of a flop's name, so it cannot find the pins of such cells; the
  electrical repair met this on its first try and escapes them.  Found
  by reading, not mended, since a change of `flow/eco.tcl` would redo
  the ECO of the layout signed off here;
- release 2.0 is not made: it needs a clean-checkout `make signoff` of
  one commit that gives SIGNOFF PASS, `signoff run --release` and `make
  views` on its build; the head's layout (run eco-04) continued run
  route-09's build instead.  The integration notes (`doc/integration.rst`)
  give run eco-04's figures, where `make views` ended with PASS (LEF 478
  pins, SS and FF models within 0.00 ps of the flat timing, GDS equal to
  the one judged), for the release run to confirm;
- hold is met by 3.9 ps at FF in run eco-04 (route-09: 3.8 ps; route-08:
  0.6 ps; release 1.1: 3.8 ps), on the port path from `axi_rd_rdata[13]`
  in both route-09 and eco-04; the ECO repairs hold to a 5 ps margin by its own estimate, which sign-off's
  extraction takes down;
- the workload's power rose from 74.77 to 77.22 mW with the fold
  (combinational +4.83 mW, clock -2.38 mW).  The cause is taken to be
  activity, since a folded stage and a shared multiplier see different
  operands in consecutive cycles where an unfolded stage saw neighbouring
  points; reasoned, not measured by unit;
- the front multipliers have the least routed slack of the folded
  pipelines: lens 0's +51.6 ps and lens 1's +64.6 ps at SS in run
  eco-04 (lens 1's +31.8 ps in route-08), each from the registered valid
  bit that selects its operands (`runs/eco-04.rst`, section 4);
- the sign-off command's mutant draw on the mended RTL catches 28 of 30
  and 19 of 20 (bars 26 and 14; on the folded RTL before the mends 28 of
  30 and 18 of 20).  Survivor 24, lens 0's tag slot 27
  clock gate, costs only throughput in the bench (0.8805 to 0.4618), and
  no bench run fails on throughput; a unit test beside the bench catches
  it (`tb/README.rst`, section 5);
- the ECO's route still stops on DRT-1231 at times: release 1.1's first
  attempt stopped once, at the SE pins of two scan flops on untouched
  scan enable buffer nets, 24.3 and 17.7 um from the nearest change,
  beyond the 8 um within which the ECO clears the nets of pins met
  without a via; its retry cleared the two nets, and the second attempt
  routed 14,664 nets to 0 violations (`runs/release-1.1.rst`, section 3).
  The router rips up long nets whose wires pass a change and then fails
  to reach a pin far from it;
- the ECO reroutes more than the nets it changed: 12,483 nets of scan
  flop pins met without a via near a change, cleared on purpose, and 64
  kept nets that the router changed in its windows, all 10 clock tree
  nets with the non-default rule among them (release 1.1).  Routing the
  changed nets with every other net held (`STCH_ECO_HOLD=1`, opt-in)
  does not reroute them, but does not pass sign-off.  On release 1.0's
  routed database (run eco-03) and in the clean-checkout run release-1.2
  on release 1.1's (the same repaired database), its first attempt left
  violations against held nets at new cells' pins (3 nets, then 1), and
  its second, with those nets cleared, routed
  2,180 nets to 0 router violations with no DRT-1231 stop and 0 kept nets
  changed (in place: 14,664 nets routed, 64 kept nets changed).  The
  final layout of release-1.2 then failed the sign-off command's routing
  item (266 violations: corner spacing on M2 to M5 and end-of-line rules
  on M2, M4 and M5, each between a net that the ECO routed and a held
  net; the router sees held nets as special wiring and did not report
  them), its drc item (56 markers of M2.S.6, M3.S.6 and M4.S.2 in the
  125 sampled windows; each of the 6 read lies between a new wire and a
  held one) and its electrical item (scan-enable pins of clock gates over
  the 320 ps slew limit, 3 at SS and 22 at FF, up to 337.6 ps, the worst
  on the 67-pin net `net18612` that the ECO's repair made; release 1.1
  routed that net in place with 3 um less wire, and its worst pin
  anywhere was at 296.4 ps).  The three attempts are listed in
  `signoff/pending`, row hold_eco (`runs/release-1.2.rst`, sections 3
  and 4);
- the ECO's load split of wide nets (commit e3e97b6) found no net to split
  on route-07 or release 1.1, so it is not yet seen to work on a routed
  layout beyond a trial on route-06's database;
- release 1.1's detailed route peaks at 46.7 GB on 8 threads and its
  ECO's route at 47.3 GB (the machine used 1.0 and 1.2 GB of swap), so a
  48 GB machine needs swap to rebuild release 1.1; the folded block of
  the head peaks at 41.5 and 42.0 GB (run route-08).  The cause lies in the router: it keeps every
  finished window of a batch (a quarter of its 3,696 windows) until the
  batch ends, about 32 MB each, whatever the thread count, and handing
  freed pages back at once changed nothing (run eco-02, section 6).  A
  route of 2,177 nets with every other net held still peaked at 38.3 GB
  (runs eco-03 and release-1.2), since its first passes visit every
  window.  Run release-1.2's main route, alone on the machine, peaked at
  47.2 GB with 0.5 GB of swap;
- the detailed route of release 1.1 differs from release 1.0's from its
  first pass (42,582 violations against 42,362) although its inputs are
  byte for byte the same as far as compared.  Run release-1.2, alone on
  the machine, repeated release 1.1's route exactly (every pass, the same
  routed database), so the route repeats at 8 threads; release 1.0 also
  wrote two derate lines of its SDC in another order, which fits an order
  that follows memory addresses in the tool (release 1.0 ran in a checkout
  folder of another name).  Not proven (`runs/release-1.2.rst`, section
  2).

The clock tree's branch balance (commit f157944) resizes one net at a
time with `est::estimate_parasitic_net`, an internal OpenROAD command.
The tree stage's check for open clock pins (FLW-0947) was seen to fail on
route-06's tree database, run as a copy of its code outside the stage; no
case in tests/cases makes that bad input yet.  A fanout limit at
placement was tried and taken out (`runs/place-08.rst`).
`doc/integration.rst` gives the outline, pins, straps, clock insertion,
port timing, IR drop and view checks of run eco-04, with route-08's and
release 1.1's beside them where it compares (`scripts/integration_tables.py` prints
the timing and view figures from a finished build).

CI aims at 20 minutes.  A fresh clone of commit f7d137d (the electrical
repair stage; the commits after it change documents and run records
only) with an empty home folder ran `.ci/run` in 30 minutes 3 seconds
and passed all 13 checks, beside run eco-04's second sign-off run (CI
stops before routing, so the new stage does not run in it).  A fresh
clone of commit 1c0350c (the mended
RTL with the port rules bench) with an empty home folder ran `.ci/run`
in 25 minutes 22 seconds and passed all 13 checks, beside run
route-09's tree and global route; a fresh clone of commit f9ef777 (its
record and documents added) took 27 minutes 24 seconds alone on the
machine and passed all 13.  A fresh clone of commit 0c351e4 (the folded
RTL, with the four unit tests of the fold) with an empty home folder ran
`.ci/run` in 26 minutes 34 seconds and passed all 13 checks, beside run
route-08's sign-off run.  A fresh clone of commit 96e91cc ran it in 30
minutes 48 seconds (12 checks, all passed) beside run route-08's tree
and global route on 8 threads and a formal proof run, so on more than
the machine's 15 cores; its long branch was the function checks (bench
and coverage 868 s, mutants done at 1,846 s).
Before the fold, a fresh clone of commit 9a118cb with an empty
home folder ran `.ci/run` in 24 minutes 15 seconds, alone on the
machine, and passed all 9 checks (commit 0bb4360: 25 minutes 53 seconds,
beside a 3-thread ECO trial).  A fresh clone of commit 548acb0 ran it in 24 minutes 7 seconds
on 8 threads, beside a sign-off run, and passed every check (model, global
placement and its checks, placement, scan shift, floorplan, early
sign-off, reset X-check, function); the same checks took 28 minutes at
commit d4d0278.  Its two branches end together: the flow branch
(synthesis 3.5 min, floorplan 2.2, global placement 7.8, resizing 3.0,
detailed placement with its setup repair 4.9, scan shift 1.9; 23.7 min)
and the function branch (bench and coverage 698 s, then the mutants, done
at 1,445 s).  Commit 548acb0 runs the global-placement checks beside the
later stages instead of before them (about a minute).  The rest of the
excess over 20 minutes is those two branches, each of which the
requirements keep in CI; the mutants already share four cores with the
flow's eight on a 15-core machine.


## Use

The test command, also run by CI:

    bash .ci/run        # make ci: function checks with coverage and mutants, flow through
                        # placement, early sign-off on the global placement, own checks
                        # including the scan shift and the fold's unit tests
                        # (27 min on 8 threads beside a sign-off run)

Other targets:

    make synth | floorplan | gpl | place      # BUILD=folder NUM_CORES=8
    make cts | grt | route | final | gds      # clock tree, routing, hold ECO and electrical repair,
                                              # final database, GDS
    make views                                # LEF, netlist, SPEF, Liberty at SS and FF, SDC, GDS
    make signoff                              # rebuilds all, runs `signoff run signoff/stch.toml`
                                              # and the own checks on the final layout
    make check-floorplan                      # floorplan and scan targets on the placed database
    make checks                               # reset_xcheck, slvt_share, region_report
    python3 model/make_cases.py               # regenerate tests/cases
    python3 model/make_span_cases.py          # regenerate the span cases of tests/port_rules_tb.sv
    python3 model/cycle_model.py              # regenerate runs/cycle_model.*

A stage is redone when the content of its inputs changes.  `build/` may be
a link to a folder elsewhere.

## Tools needed

`signoff` (the sign-off command of this machine; only SIGNOFF PASS is
signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`, platform
asap7), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, gcc, GNU make, jemalloc (Debian's `libjemalloc2`,
which the detailed router runs under), xvfb-run for the layout
picture, and git with the full history of the repository, from which
two tests of the folded pipelines take release 1.1's RTL.

The detailed route of the folded block (`make route`) peaks at 41.5 GB
on 8 threads and the ECO's route in place at 42.0 GB (run route-08;
route-09: routers 40.8 and 42.3 GB, the machine 42.1 GB with no swap in
use), so it fits a 48 GB machine without swap if nothing else of size
runs beside it.  Release 1.1's larger block peaked at 46.1 to 48.5 GB (runs route-04,
route-05, route-07, release-1.0, eco-02, release-1.1 and release-1.2) and
needed swap beside it; those runs had a 32 GB swap file.  The router
holds every finished window of a batch until the batch
ends, whatever the thread count (`runs/eco-02.rst`, section 6).  CI stops
before routing.

## Documents

- `doc/specification.rst`: the specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers, ordering and resets
- `doc/microarchitecture.rst`: units and internal interfaces
- `doc/design_review.rst`: faults found in the plan and their cover
- `doc/integration.rst`: notes for SoC integration
- `runs/`: run table, run records and layout pictures
