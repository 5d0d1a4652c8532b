Runs
====

One row for each run that reached a stage, newest last. Figures are at the
slow corner in ``func`` unless a column says otherwise. A record of each run
that decided something is kept beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - link-001
     - 7af9eec
     - ``psw_link``, FIFO_DEPTH 12
     - placement
     - +38.4 (core), +277.8 (rx)
     - 0
     - not run
     - not run
     - not run
     - 2414.7 (12,700 cells with taps)
   * - link-002
     - 1abd5b9
     - ``psw_link``, FIFO_DEPTH 14
     - placement
     - +45.2 (core), +221.6 (rx)
     - 0
     - not run
     - not run
     - not run
     - 2531.1 (13,039 cells with taps)
   * - top-001
     - 8bbe826
     - ``psw_top``, stand-in partition view
     - placement
     - -580.7 (core)
     - -73.1
     - not run
     - not run
     - not run
     - 4,180 (30,255 cells)
   * - top-004
     - 3a93e0a
     - ``psw_top``, stand-in partition view
     - placement
     - -159.4 (core)
     - -3.8
     - not run
     - not run
     - not run
     - 30,613 cells
   * - link-003
     - 3a93e0a
     - ``psw_link``, FIFO_DEPTH 14, prefix adders
     - placement
     - +29.7 (core), +223.1 (rx)
     - 0
     - not run
     - not run
     - not run
     - 2535.5 (13,075 cells with taps)
   * - top-005
     - 3a93e0a
     - ``psw_top``, partition abstract from link-003
     - placement
     - -118.4 (core), +463.9 (rx), +1447.2 (reg)
     - -3.6
     - not run
     - not run
     - not run
     - 30,239 cells, 6,033 taps
   * - top-006
     - bc01c66
     - ``psw_top``, partition abstract from link-003
     - placement
     - -112.2 (core), +463.9 (rx), +1427.0 (reg)
     - -3.2
     - not run
     - not run
     - not run
     - 31,566 cells, 6,033 taps
   * - top-007
     - 1c0bcbb
     - ``psw_top``, partition abstract from link-003
     - placement
     - -3.0 (core), +463.9 (rx), +1455.6 (reg)
     - -0.02
     - +18.6 (ideal clocks)
     - not run
     - not run
     - 30,803 cells, 6,033 taps
   * - link-004
     - 61aba08
     - ``psw_link``, FIFO_DEPTH 14
     - GDS, SIGNOFF PASS
     - +13.7 (SS), +132.0 core and +410.6 rx at SS in the flow
     - 0
     - +8.3 (``shift``, FF), +11.2 (``func``, FF)
     - none
     - 0
     - 2678.4 (14,262 placed cells with taps)
   * - top-008
     - 61aba08
     - ``psw_top``, views of link-004
     - clock tree
     - -1.2 placed, +0.1 after the tree
     - 0
     - -101.8 (831 endpoints, 5,952 hold cells)
     - not run
     - not run
     - 30,787 cells placed, 6,033 taps
   * - top-009
     - 61aba08
     - ``psw_top``, views of link-004
     - global route, stopped
     - not measured
     - not measured
     - not measured
     - 135,881 (first pass), horizontal layers only
     - not run
     - as top-008
   * - top-010
     - 3a744b4 with fences (not kept)
     - ``psw_top``, write halves fenced in the pin channels
     - global route, first pass
     - -7.9 placed, -0.3 after the tree
     - 0
     - -34.2 (40 endpoints, 8,929 hold cells)
     - 192,248 (first pass), horizontal layers only
     - not run
     - 30,735 cells placed, 6,033 taps
   * - top-011
     - 737126a, channel between the rows 24 um (not kept)
     - ``psw_top``, views of link-004
     - global route, first pass
     - -11.3 placed, +0.3 after the tree
     - 0
     - -20.5 (2 endpoints, 5,428 hold cells)
     - 41,282 (first pass)
     - not run
     - die 430.1 x 162.5 um
   * - top-012
     - 737126a, channel between the rows 30 um (not kept)
     - ``psw_top``, views of link-004
     - global route, first pass
     - -17.5 placed, -51.2 after the tree
     - -1.6 (after the tree)
     - +8.1 (5,181 hold cells)
     - 36,912 (first pass)
     - not run
     - die 430.1 x 168.5 um
   * - top-013
     - d732ded
     - ``psw_top``, views of link-004, 3:1 outline with a 24 um channel
     - GDS, SIGNOFF OPEN (slack, clocks, electrical, ir)
     - -42.3 (SS), +138.6 (TT), +203.4 (FF)
     - -1.8 (133 endpoints)
     - -15.9 (``func``, FF), -382.2 (``shift``, SS)
     - 889 first pass at placement, 0 after global route
     - 0 router, 0 deck
     - 5,337.0 (40,941 placed cells)
   * - link-014
     - f8f78d4
     - ``psw_link``, 108.8 x 41.3 um
     - GDS, SIGNOFF PASS
     - +15.9
     - 0
     - +10.5 (``shift``, FF)
     - 0
     - 0 router, 0 deck
     - 2,665.0 (14,157 placed cells)
   * - top-014
     - f8f78d4 (tree stage)
     - ``psw_top``, views of link-014, 473.0 x 157.7 um, designed tree
     - detailed route, stopped in its second pass
     - -11.0 after the tree, +0.03 after global route
     - -0.1 (after the tree)
     - +8.3 (1,809 hold cells)
     - 0
     - not run
     - die 473.0 x 157.7 um
   * - top-015
     - 6491f6f
     - ``psw_top``, views of link-014, designed tree with shift taps, memory grid
     - GDS, SIGNOFF OPEN (slack, electrical)
     - -54.3 (SS), +129.3 (TT), +189.6 (FF)
     - -1.2 (76 endpoints)
     - -5.7 (``func``, FF), -32.2 (``shift``, SS)
     - 0
     - 0 router, 0 deck
     - 4,800.8 (35,506 placed cells)
   * - top-016
     - 6491f6f, partition views with input transition limits
     - ``psw_top``, trial
     - global route
     - +0.3 after the tree, -9.1 after global route
     - -0.01
     - -12.3 (33 endpoints after global route)
     - 0
     - not run
     - die 473.0 x 157.7 um
   * - top-017
     - cbbb40d
     - ``psw_top``, views of link-014, bank select per half, groups balanced at global route and in the ECO stage
     - GDS, SIGNOFF FAIL (clock slew, one pin), slack and electrical open
     - -11.9 (SS), +121.9 (TT), +183.0 (FF)
     - -0.15 (24 endpoints)
     - -11.5 (``func``, FF), -13.4 (``shift``, FF)
     - 0
     - 0 router, 0 deck
     - 4,738.4 (35,080 placed cells)
   * - top-018
     - f67750e
     - ``psw_top``, top-017's routing and first ECO round, second ECO round (margins 5 ps setup, 10 ps hold)
     - GDS, SIGNOFF FAIL (hold at FF, 6 endpoints; pending rows that no longer matched)
     - +6.5 (SS), +122.9 (TT), +183.8 (FF)
     - 0
     - -3.1 (``func`` and ``shift``, FF)
     - 0
     - 0 router, 0 deck
     - 4,749.3 (35,191 placed cells)
   * - top-019
     - 1f48850
     - ``psw_top``, as top-018 with the second ECO round's margins at 18 ps setup, 20 ps hold and 10 % slew
     - GDS, SIGNOFF OPEN (hold at FF, 2 endpoints)
     - +9.6 (SS), +123.9 (TT), +184.1 (FF)
     - 0
     - -2.2 (``func`` and ``shift``, FF)
     - 0
     - 0 router, 0 deck
     - 4,823.3 (35,909 placed cells)
   * - top-020
     - fb17d64
     - ``psw_top``, as top-019 with the threshold-voltage step (two buffers from L to R)
     - GDS, every check passes (FAIL only on the two unused pending rows, since removed)
     - +9.6 (SS), +123.9 (TT), +184.1 (FF)
     - 0
     - +3.7 (``func``, FF), +3.5 (``shift``, FF)
     - 0
     - 0 router, 0 deck
     - 4,823.3 (35,909 placed cells)
   * - release-1.0
     - 55b7576
     - both levels, layouts of link-014 and top-020, ``make signoff SIGNOFF_ARGS="--release -j 14"`` from a clean clone
     - SIGNOFF PASS at both levels with the release bars, every own check passing
     - +15.9 (``psw_link``), +9.6 (``psw_top``)
     - 0
     - +10.5 (``psw_link``), +3.5 (``psw_top``)
     - 0
     - 0 router, 0 deck
     - as link-014 and top-020
   * - link-015
     - efe8efd, 3a36356, 3b8102d
     - ``psw_link``, as link-014 with 180 spare cells, the 60 ps clock-path limit and views without the output load, with derated check tables and an early fast view
     - GDS, SIGNOFF PASS (28 checks)
     - +25.9 (SS)
     - 0
     - +7.6 (``shift``, FF), +12.0 (``func``, FF)
     - 0
     - 0 router, 0 deck
     - 2,686.3 (14,352 placed cells, 641 hold and 180 spare)
   * - top-021
     - b3cb1c4
     - ``psw_top`` on link-015's views, with 520 spare cells and trees to the 60 ps clock-path limit (worst 51.1 ps at SS on the global routes)
     - detailed route, no ECO round (sign-off timing groups on a scratch finish)
     - -6.0 (SS, 22 endpoints)
     - -0.086
     - -3.3 (``func``, FF), -31.9 (``shift``, FF)
     - 0
     - 0 router
     - not read
   * - link-016
     - b22b198
     - ``psw_link``, link-015 rebuilt from placement, since the spare cells' supply fix (3a36356) changed that stage's inputs after link-015 had placed
     - GDS, SIGNOFF PASS (28 checks)
     - +25.9 (SS)
     - 0
     - +7.6 (``shift``, FF), +12.0 (``func``, FF)
     - 0
     - 0 router, 0 deck
     - 2,686.3 (14,352 placed cells); every figure of the sign-off report equal to link-015's
   * - top-022
     - 4e79583 to ec7bd74
     - ``psw_top`` on link-016's views; both ECO rounds (first at margins 10/15 ps, second at the measured 8/5 ps), the threshold-voltage step and GDS, at 14 threads
     - GDS; the sign-off command fails slew (``u_link3/tod[5]``, 338 ps at SS) and hold in ``shift`` at FF (-5.1 ps, ``reg_req``)
     - +7.9 (SS, the ECO's reading)
     - 0
     - +14.6 (``func``, FF, the ECO's reading), -5.1 (``shift``, FF, the command)
     - 0
     - 0 router
     - not read; hold cells 2,114 (4.44 %)
   * - link-016 (judged again)
     - a707978
     - ``psw_link``, link-016's database with its GDS made again from its DEF (the build folder had kept link-015's GDS)
     - GDS, SIGNOFF PASS (27 checks, with ``--record``)
     - +25.9 (SS)
     - 0
     - +7.6 (``shift``, FF), +12.0 (``func``, FF)
     - 0
     - 0 router, 0 deck
     - 2,686.3; every figure equal to link-016's first judgement
   * - top-023
     - c29aa10
     - ``psw_top``, top-022 from its routed database: both ECO rounds with a buffer for a load pin over its slew limit on its extracted wire and shift hold delay cells for endpoints timed in both modes, the threshold-voltage step, GDS and views, at 14 threads
     - GDS, SIGNOFF PASS (29 checks, with ``--record``)
     - +8.1 (SS)
     - 0
     - +5.0 (``func`` and ``shift``, FF)
     - 0
     - 0 router, 0 deck
     - 4,880.4 (35,881 placed cells); hold cells 1,980 (4.18 %)
   * - release-1.1
     - ea7038c, then 80dff4f
     - both levels from an empty build folder in a clean clone, ``make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"``; resumed once after a session's end, and once at 80dff4f after the second ECO round left setup at -8.0 ps (SS), from the threshold-voltage step on
     - SIGNOFF PASS at both levels with the release bars; the own clock slew check fails at SS (63.6 ps on ``clkreach_3_1/A`` against 60 ps), every other own check passes
     - +25.9 (``psw_link``), +6.5 (``psw_top``)
     - 0
     - +7.6 (``psw_link``), +4.7 (``psw_top``, ``shift``), +5.4 (``psw_top``, ``func``)
     - 0
     - 0 router, 0 deck
     - 2,686.3 (``psw_link``, as link-016), 4,884.6 (``psw_top``, 35,984 placed cells)
   * - release-1.1b
     - ca831fb
     - both levels from an empty build folder in a clean clone, ``make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"``; resumed once after OpenROAD stopped with a segmentation fault in the partition's fast view; stopped in the top's first ECO round
     - top detailed route with no violations; one upper clock tree net on M2 to M4 and its far input at 62.0 ps at SS on the route's extraction (``runs/release-1.1b.rst``)
     - +25.9 (``psw_link``, as release-1.1); -42.9 (``psw_top``, global route stage)
     - not read
     - +8.0 (``psw_top``, global route stage)
     - 0
     - 0 router (``psw_top`` detailed route)
     - not read
   * - release-1.1c
     - 5e86523, then 7f80412, then c981aeb
     - both levels from an empty build folder in a clean clone, ``make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"``; resumed at 7f80412 after OpenROAD stopped with a segmentation fault in the partition's typical view, after a session's end in the top's first ECO round, and at c981aeb after the second ECO round stopped on a bus register's clock pin name
     - SIGNOFF PASS at both levels with the release bars; the own flat timing check fails hold at FF in ``shift`` (-1.0 ps inside ``u_link0``), every other own check passes (``runs/release-1.1c.rst``)
     - +25.9 (``psw_link``), +7.9 (``psw_top``)
     - 0
     - +7.6 (``psw_link``), +4.3 (``psw_top``, ``shift``), +5.4 (``psw_top``, ``func``); flat -1.0 (``psw_top``, ``shift``, FF)
     - 0
     - 0 router, 0 deck
     - 2,686.3 (``psw_link``, as link-016), 4,884.5 (``psw_top``, 35,973 placed cells); hold cells 1,988 (4.20 %)
   * - release-1.1d
     - f8d56bd (``psw_link``), then 802ad02, 50757fd and 4117ee4 (``psw_top``)
     - both levels from an empty build folder in a clean clone, ``make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"``; the top stopped twice on setup at placement or global route and restarted at the next commit
     - ``psw_link`` SIGNOFF PASS; ``psw_top`` SIGNOFF FAIL on the record check alone (synthesized cells); the own clock tree check fails the scan clock's skew in ``shift`` (141.5 ps at SS), every other own check passes (``runs/release-1.1d.rst``)
     - +25.9 (``psw_link``), +7.8 (``psw_top``)
     - 0
     - +7.6 (``psw_link``), +5.2 (``psw_top``, FF)
     - 0
     - 0 router, 0 deck
     - 2,686.3 (``psw_link``, as link-016), 4,958.8 (``psw_top``); hold cells 2,035 (4.23 %)
   * - release-1.1e
     - 085b917 (layout), 4a73cfb (sign-off)
     - release-1.1d's clean clone and build folder, the top from its clock tree stage on: ``make handoff THREADS=14``, a sign-off run with ``--record``, then ``make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"``
     - SIGNOFF PASS at both levels with the release bars; the own clock slew check fails on two tree buffer inputs (74.7 ps at SS, limit 60), every other own check passes, the shift skew among them (``runs/release-1.1e.rst``)
     - +25.9 (``psw_link``), +7.9 (``psw_top``)
     - 0
     - +7.6 (``psw_link``), +5.4 (``psw_top``, FF, both modes)
     - 0
     - 0 router, 0 deck
     - 2,686.3 (``psw_link``, as link-016), 4,954.5 (``psw_top``, 35,446 placed cells); hold cells 2,022 (4.21 %)
   * - release-1.1f
     - f0eb1b8
     - a clean clone at f0eb1b8 with a copy of release-1.1e's build folder, the top from its second ECO round on: ``make handoff THREADS=14``, then ``make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"``
     - SIGNOFF PASS at both levels with the release bars, every own check passes; ``make signoff`` exit status 0; release 1.1 (``runs/release-1.1f.rst``)
     - +25.9 (``psw_link``), +7.9 (``psw_top``)
     - 0
     - +7.6 (``psw_link``), +5.4 (``psw_top``, FF, both modes)
     - 0
     - 0 router, 0 deck
     - 2,686.3 (``psw_link``, as link-016), 4,954.7 (``psw_top``, 35,447 placed cells); hold cells 2,022 (4.21 %)
   * - release-1.2
     - 397f9c7 (layout), 8a61a9f (sign-off)
     - a clean clone with the partition's stages copied from release-1.1f's build folder, the top from synthesis on: ``make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"``, the clone moved from 397f9c7 to 8a61a9f (bench, documents and record only) during the top's detailed route
     - SIGNOFF PASS at both levels with the release bars, every own check passes; ``make signoff`` exit status 0; release 1.2 (``runs/release-1.2.rst``)
     - +25.9 (``psw_link``), +5.8 (``psw_top``)
     - 0
     - +7.6 (``psw_link``), +4.7 (``psw_top``, FF, both modes)
     - 0
     - 0 router, 0 deck
     - 2,686.3 (``psw_link``, as link-016), 4,929.1 (``psw_top``, 35,460 placed cells); hold cells 2,074 (4.33 %)
