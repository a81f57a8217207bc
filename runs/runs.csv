run,date,commit-or-state,stage,WNS_ps,TNS_ps,hold_ps,overflow,DRC,area_um2,cells
place-01,2026-12-24,rtl sha1 69ee3468 (before first commit),synth,,,,,,25336.0,185933
place-01,2026-12-24,rtl sha1 69ee3468 (before first commit),global place,0.9,0.0,11.8,0.099,,26353.8,181555
place-01,2026-12-24,rtl sha1 69ee3468 (before first commit),detailed place,failed DPL-0033,,,,,,
place-02,2026-12-24,rtl sha1 69ee3468 (before first commit),global place,14.4,0.0,11.9,0.0995,,26344.7,181450
place-02,2026-12-24,rtl sha1 69ee3468 (before first commit),detailed place,15.1,0.0,11.9,,,26350.2,181477
place-03,2026-12-24,rtl sha1 1b118447 (before first commit),synth,,,,,,24762.0,183555
place-03,2026-12-24,rtl sha1 1b118447 (before first commit),global place,-2.5,-2.5,12.2,0.0987,,26532.7,183869
place-03,2026-12-24,rtl sha1 1b118447 (before first commit),detailed place,-3.8,-3.8,12.0,,,26537.8,183893
place-04,2026-12-24,rtl sha1 1b118447 (before first commit),global place,5.2,0.0,12.0,,,,
place-04,2026-12-24,rtl sha1 1b118447 (before first commit),detailed place,5.8,0.0,12.0,,,26529.3,183878
place-05,2026-12-24,15f42e5 rtl / 6ce7c66 flow,synth,,,,,,24858.3,184307
place-05,2026-12-24,15f42e5 rtl / 6ce7c66 flow,global place,4.6,0.0,12.6,0.193,,26687,
place-05,2026-12-24,15f42e5 rtl / 6ce7c66 flow,detailed place,-5.3,-141.3,12.5,,,26694,176552
place-06,2026-12-24,15f42e5 rtl / region at 75 %,global place,failed GPL-0301,,,,,,
flat-s2,2026-12-24,flat synthesis in the flow (branch flat),synth,,,,,,22329.8,160295
place-07,2026-12-24,flat netlist / region per lens,global place,failed GPL-0301,,,,,,
route-01,2026-12-24,15f42e5 rtl / 051d6ee flow,clock tree,-5.7,-5.7,-70.3,,,28969,198994
route-01,2026-12-24,15f42e5 rtl / 051d6ee flow,global route,failed GRT-0229,,,,,,
route-01,2026-12-24,15f42e5 rtl / 6c4cc44 flow,global route (hold repair stopped),-6.8,-10.5,-74.3,0,,,
route-03,2026-12-24,15f42e5 rtl flat / b60c0bd flow,detailed place,-142.4,-9876.9,12.2,,,24562,158508
route-03,2026-12-24,15f42e5 rtl flat / b60c0bd flow,clock tree,-40.3,,-14.2,,,26933,178779
route-03,2026-12-24,15f42e5 rtl flat / b60c0bd flow,global route (setup repair only),-52.5,-2309.4,-39.5,0,,,
route-02,2026-12-24,15f42e5 rtl / 95f29df flow,global route (setup repair only),-7.2,-15.7,-75.1,0,,,
route-02,2026-12-24,15f42e5 rtl / 1a680db flow,detailed route,,,,,0,28988,199183
route-02,2026-12-24,15f42e5 rtl / 1a680db flow,sign-off (final),-11.1,-19.0,-264.6,,0,28988,199183
route-02,2026-12-24,15f42e5 rtl / c0c6ca1 flow,hold ECO (routed again),-12.4,-30.9,-3.4,,0,,
route-04,2026-12-25,bd5ec98 rtl / 44396a5 flow (filters kept as modules),synth,,,,,,22349.6,160443
route-04,2026-12-25,bd5ec98 rtl / 44396a5 flow,detailed place (setup repaired on global placement),-7.1,-12.3,12.4,,,26613,160485
route-04,2026-12-25,bd5ec98 rtl / 44396a5 flow (branch balance still in),clock tree,-52.7,-1768.7,-41.0,,,26909,
route-04,2026-12-25,bd5ec98 rtl / 9fd042c flow (branch balance still in),global route (stopped in setup repair),-78.8,-21732.8,,0,,,
route-04,2026-12-25,bd5ec98 rtl / 07dd882 flow (new tree),clock tree,-15.4,,1.9,,,,166279
route-04,2026-12-25,bd5ec98 rtl / 07dd882 flow,global route (setup repair only),-38.3,-319.0,-0.9,0,,,
route-04,2026-12-25,bd5ec98 rtl / 07dd882 flow,detailed route (10 threads; killed out of memory at 39.5 GB),,,,,,,
route-04,2026-12-25,bd5ec98 rtl / 07dd882 flow,detailed route (8 threads; killed out of memory at 49.0 GB),,,,,,,
route-04,2026-12-25,bd5ec98 rtl / 07dd882 flow,detailed route (4 threads; stopped at 10 % of pass 0 at 33.0 GB),,,,,,,
route-04,2026-12-25,bd5ec98 rtl / 9433860 flow (pin access apart; jemalloc),detailed route (8 threads; 0 violations; peak 46.6 GB),-17.6,-57.2,-2.1,,0,35410,
route-04,2026-12-25,bd5ec98 rtl / e8cac86 ECO,hold ECO incremental route (stopped on DRT-1231 in pass 0),,,,,,,
route-05,2026-12-25,bd5ec98 rtl / f471d2a flow (azimuth CORDICs kept as modules),synth,,,,,,,149888 logic
route-05,2026-12-25,bd5ec98 rtl / f471d2a flow,detailed place (setup repaired on global placement),8.0,,,,,34103,
route-05,2026-12-25,bd5ec98 rtl / f471d2a flow,clock tree,-8.4,,1.8,,,,
route-05,2026-12-25,bd5ec98 rtl / f471d2a flow,global route (setup repair only),-31.8,-280.7,0.9,0,,,
route-04,2026-12-25,bd5ec98 rtl / 57df70e ECO (full reroute),hold ECO and full reroute (0 router violations),-18.1,-77.2,3.7,,0,,
route-04,2026-12-25,bd5ec98 rtl / 57df70e flow,sign-off (SIGNOFF FAIL: slack electrical drc lvs),-18.1,-77.2,,,kit deck 43432 markers in 125 windows,,
route-05,2026-12-25,bd5ec98 rtl / f471d2a mapping / 4023f8b flow,detailed route (8 threads; 0 violations; peak 48.5 GB with swap),-12.6,-28.5,-14.1,,0,,
route-05,2026-12-25,bd5ec98 rtl / 4023f8b ECO (full reroute),ECO and full reroute (0 router violations),-13.9,-40.2,3.4,,0,,
route-05,2026-12-25,bd5ec98 rtl / 4023f8b flow,sign-off (SIGNOFF FAIL: slack electrical),-13.9,-40.2,3.4,,routing drc lvs clean,26225,161184
synth-06,2026-12-25,bd5ec98 rtl / e371434 mapping (ABC_AREA flat; trial to placement),synth,,,,,,,146097 logic
synth-06,2026-12-25,bd5ec98 rtl / e371434 mapping (trial to placement),detailed place (legal; +24.5 after repair),7.1,,,,,,
tree-06,2026-12-25,route-05 placement / f157944 tree (trial to global route),global route (skew 26.2 ps TT),-31.7,-428.7,,0,,,
route-06,2026-12-25,bd5ec98 rtl / e371434 flow,synth,,,,,,21048.4,146097 logic
route-06,2026-12-25,bd5ec98 rtl / e371434 flow,detailed place (setup repaired on global placement),24.5,0.0,,,,,
route-06,2026-12-25,bd5ec98 rtl / e371434 flow,clock tree (skew 36.5 ps at SS estimate),0.2,,5.0,,,,
route-06,2026-12-25,bd5ec98 rtl / e371434 flow,global route (setup repair),1.2,0.0,-7.2,0,,,
route-06,2026-12-25,bd5ec98 rtl / e371434 flow,detailed route (8 threads; 0 violations; peak 46.9 GB),-20.1,-23.5,-5.6,,0,,
route-06,2026-12-25,bd5ec98 rtl / cdfb5a7 ECO (routed in place; 3607 nets),ECO and incremental route (0 router violations),-58.3,-434.7,4.1,,0,,
route-06,2026-12-25,bd5ec98 rtl / cac42f3 checks,sign-off (SIGNOFF FAIL: one clock gate clone left unclocked by the tree builder; slack electrical open),-58.3,-434.7,4.1,,routing drc lvs pass,24630.6,152453
tree-07,2026-12-25,route-06 placement / 0bb78ae tree (trial to the end of the tree stage; 4 threads),clock tree (one open clock input rejoined; 30501 registers; skew 36.8 ps SS estimate),-0.1,,5.0,,,,
place-08,2026-12-25,51ffcd3 fanout limit 24 in flow.sdc (8 threads),global placement (stopped: RSZ-2008 in the timing-driven placer's buffering),,,,,,,
place-08,2026-12-25,0fa680a outline (53 %) / 0c2d077 fanout limit 24 at the placement repair (8 threads),placement (2523 buffers in 1481 nets; after the placement setup repair),15.8,0.0,,,,,
place-08,2026-12-25,0fa680a outline (53 %) / 0c2d077 fanout limit 24 at the placement repair (8 threads),clock tree (stopped in the tree-stage repair: 3529 endpoints; -740.7 ps before it),-99.6,,,,,,
route-07,2026-12-25,bd5ec98 rtl / 0fa680a flow (outline 53 %; 4 threads),placement (after the placement setup repair),40.5,0.0,,,,,
route-07,2026-12-25,bd5ec98 rtl / 0fa680a flow (4 threads),clock tree (30501 registers; skew 39.5 ps SS estimate; no open clock pin),0.1,,5.0,,,,
route-07,2026-12-25,bd5ec98 rtl / 0fa680a flow (4 threads),global route (setup repair),1.9,0.0,-2.6,0,,,
route-07,2026-12-26,bd5ec98 rtl / e3e97b6 flow (8 threads),detailed route (0 violations; peak 47.6 GB),-11.9,-11.9,-6.4,,0,,
route-07,2026-12-26,bd5ec98 rtl / e3e97b6 ECO (no net split; DRT-1231 twice; 69 router violations left),ECO and incremental route,5.7,0.0,3.4,,69,,
route-07,2026-12-26,bd5ec98 rtl / e3e97b6 flow,sign-off (SIGNOFF FAIL only on ten stale pending rows; every item passed; own checks pass),5.7,0.0,3.4,,routing drc lvs pass,24610.0,152451
route-07,2026-12-26,bd5ec98 rtl / e3e97b6 flow / efc676b pending,sign-off again on the same database (SIGNOFF PASS; 29 passed),5.7,0.0,3.4,,routing drc lvs pass,24610.0,152451
release-1.0,2026-12-26,ac0aed0 (clean checkout; 8 threads),global route (setup repair; equal to route-07),1.9,0.0,-2.6,0,,,
release-1.0,2026-12-26,ac0aed0 (clean checkout; 8 threads),detailed route (0 violations; peak 46.1 GB),-11.9,-11.9,-6.4,,0,,
release-1.0,2026-12-26,ac0aed0 (clean checkout; 8 threads),ECO and incremental route (DRT-1231 twice; 69 router violations left),5.7,0.0,3.4,,69,,
release-1.0,2026-12-26,ac0aed0 (clean checkout; 8 threads),make signoff (SIGNOFF PASS; own checks pass),5.7,0.0,3.4,,routing drc lvs pass,24610.0,152451
release-1.0,2026-12-26,ac0aed0 (clean checkout; 8 threads),signoff --release on the same build (SIGNOFF PASS; 29 passed),5.7,0.0,3.4,,routing drc lvs pass,24610.0,152451
eco-02,2026-12-26,548acb0 ECO on release-1.0's routed database (8 threads),ECO and route in place (15001 nets; no DRT-1231; 0 router violations; route 39 min; peak 46.6 GB),6.5,0.0,3.4,,0,,
eco-02,2026-12-26,548acb0 ECO on release-1.0's routed database (8 threads),final_checks.sh on its final layout (SIGNOFF PASS; 28 passed; own checks pass),6.5,0.0,3.4,,routing drc lvs pass,24610.3,152453
release-1.1,2026-12-26,c4d0b04 (clean checkout; 8 threads),synth (netlist equal to release-1.0's),,,,,,,152451
release-1.1,2026-12-26,c4d0b04 (clean checkout; 8 threads),placement (setup repair),40.5,0.0,,,,,
release-1.1,2026-12-26,c4d0b04 (clean checkout; 8 threads),clock tree,0.1,,5.0,,,,
release-1.1,2026-12-26,c4d0b04 (clean checkout; 8 threads),global route (setup repair; equal to release-1.0),1.9,0.0,-2.6,0,,,
release-1.1,2026-12-26,c4d0b04 (clean checkout; 8 threads),detailed route (0 violations; first pass 42582 against release-1.0's 42362; peak 46.7 GB; 1.0 GB swap),-5.4,-5.4,-6.1,,0,,
release-1.1,2026-12-27,c4d0b04 (clean checkout; 8 threads),ECO route attempt 1 (14662 nets; stopped on DRT-1231 at two SE pins in pass 2),,,,,,,
release-1.1,2026-12-27,c4d0b04 (clean checkout; 8 threads),ECO route attempt 2 (14664 nets; 0 router violations; 64 kept nets changed incl. all 10 NDR nets; peak 47.3 GB; 1.2 GB swap),12.9,0.0,3.8,,0,,
eco-03,2026-12-26,565df68 STCH_ECO_HOLD=1 on the flow's gcd design (4 threads),held ECO route (28 nets routed; 403 held; 0 kept nets changed; in place 2),,,,,0,,
eco-03,2026-12-26,working tree of 565df68 before its retry additions; STCH_ECO_HOLD=1 on release-1.0's routed database (6 threads),held ECO route attempt 1 (2177 nets; 157017 held; 6 violations from pass 5 to 20; stopped by a memory guard in pass 21; peak 38.3 GB),,,,,6,,
release-1.1,2026-12-27,c4d0b04 (clean checkout; 8 threads),make signoff (SIGNOFF PASS; 28 passed; own checks pass),12.9,0.0,3.8,,routing drc lvs pass,24610.4,152453
release-1.1,2026-12-27,c4d0b04 (clean checkout; 8 threads),signoff --release on the same build (SIGNOFF PASS; 29 passed),12.9,0.0,3.8,,routing drc lvs pass,24610.4,152453
eco-03,2026-12-27,772f26b STCH_ECO_HOLD=1 on release-1.0's routed database (12 threads),held ECO route attempt 1 (2177 nets; 16 passes; 6 violations against 3 held nets; peak 39.3 GB),,,,,6,,
eco-03,2026-12-27,772f26b STCH_ECO_HOLD=1 on release-1.0's routed database (12 threads; retry completed by hand),held ECO route attempt 2 and splice (2180 nets; no DRT-1231; 0 router violations; 0 kept nets changed; peak 39.2 GB; not signed off),11.2,0.0,3.5,,0,,
release-1.2,2026-12-27,9d77896 (clean checkout; 8 threads; held ECO route the default),synth (netlist equal to release-1.1's),,,,,,,152451
release-1.2,2026-12-27,9d77896 (clean checkout; 8 threads; held ECO route the default),placement (setup repair),40.5,0.0,,,,,
release-1.2,2026-12-27,9d77896 (clean checkout; 8 threads; held ECO route the default),clock tree,0.1,,5.0,,,,
release-1.2,2026-12-27,9d77896 (clean checkout; 8 threads; held ECO route the default),global route (setup repair; equal to release-1.1),1.9,0.0,-2.6,0,,,
release-1.2,2026-12-27,9d77896 (clean checkout; 8 threads; held ECO route the default),detailed route (0 violations; passes equal to release-1.1's; routed db equal; peak 47.2 GB; 0.5 GB swap),-5.4,-5.4,-6.1,,0,,
release-1.2,2026-12-27,9d77896 (clean checkout; 8 threads; held ECO route the default),ECO held route attempt 1 (2179 nets; 1 violation left: M2 short against held net _000026_ at new hold buffer hold18809),,,,,,,
release-1.2,2026-12-27,9d77896 (clean checkout; 8 threads; held ECO route the default),ECO held route attempt 2 (2180 nets; 0 router violations; no DRT-1231; 0 kept nets changed; peak 38.3 GB),12.4,0.0,4.2,,0,,
release-1.2,2026-12-27,9d77896 (clean checkout; 8 threads; held ECO route the default),make signoff (SIGNOFF FAIL: routing 266 violations between ECO-routed and held nets; drc 56 markers; electrical 22 SE pins over 320 ps at FF; 25 passed; other own checks pass),12.4,0.0,4.2,,routing drc fail; lvs pass,24610.4,152453
release-1.2,2026-12-27,9d77896 (clean checkout; 8 threads; held ECO route the default),signoff --release on the same build (SIGNOFF FAIL; 26 passed; record compared and passed),12.4,0.0,4.2,,routing drc fail; lvs pass,24610.4,152453
fold-01,2026-12-27,folded RTL (82f3de7 + 1f386bc); outline 240.408 x 210.60; repair margin 15 (trial 1),detailed place (worst step l1 polynomial front multiplier +26.6; valid registers merged across lenses),9.3,0.0,,,,17700.6,129880
fold-01,2026-12-27,folded RTL; outline 240.408 x 210.60; valid registers kept a lens; repair margin 40 (trial 2),detailed place (every folded step +91.4 or more),39.7,0.0,10.0,,,17860.6,131804
route-08,2026-12-27,01f6f63 (8 threads),synth,,,,,,17860.6,131804
route-08,2026-12-27,01f6f63 (8 threads),place (after the repair; +16.8 before),41.1,0.0,,,,,
route-08,2026-12-27,01f6f63 (8 threads),cts,0.5,0.0,4.8,,,,
route-08,2026-12-27,01f6f63 (8 threads),grt,5.3,0.0,-0.6,0,,,
route-08,2026-12-27,01f6f63 (8 threads),detailed route (0 violations after 6 passes; router peak 40.6 GB),,,,,0,,
route-08,2026-12-27,01f6f63 (8 threads),ECO repair and route in place (11295 nets; no DRT-1231; 82 kept nets changed; router peak 42.0 GB),17.3,0.0,,,0,,
route-08,2026-12-27,01f6f63 (8 threads),final report (flow's own figures),15.2,0.0,4.0,,,,
route-09,2026-12-28,a01f4bd fresh clone (8 threads),synth,,,,,,17991.8,133212
route-09,2026-12-28,a01f4bd fresh clone (8 threads),place (after the repair; +4.5 before),47.2,0.0,,,,,
route-09,2026-12-28,a01f4bd fresh clone (8 threads),cts,0.1,0.0,5.0,,,,
route-09,2026-12-28,a01f4bd fresh clone (8 threads),grt,-5.3,-8.2,-3.0,0,,,
route-09,2026-12-28,a01f4bd fresh clone (8 threads),detailed route (0 violations after 8 passes; router peak 40.8 GB),-11.6,,-9.0,,0,,
route-09,2026-12-28,a01f4bd fresh clone (8 threads),ECO repair and route in place (11188 nets; no DRT-1231; 85 kept nets changed; router peak 42.3 GB),18.5,0.0,,,0,,
route-09,2026-12-28,a01f4bd fresh clone (8 threads),sign-off (SIGNOFF FAIL: electrical; 14 pins over the slew limit on one net),16.6,0.0,3.8,,0,20857.1,136965
eco-04,2026-12-28,route-09 build from its ECO; commit a928d24 (8 threads),electrical repair (place16292 BUFx10 -> BUFx24; 175 nets routed to 0 violations; one DRT-1231 stop retried; 13 kept nets changed; router peak 42.2 GB),16.6,0.0,2.3,,0,,
eco-04,2026-12-28,route-09 build from its ECO; commit f7d137d (8 threads),sign-off (SIGNOFF PASS; worst slew 317.4 ps at FF),16.6,0.0,3.9,,0,20857.3,136965
