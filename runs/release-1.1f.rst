release-1.1f: sixth release run
===============================

Release-1.1e's layout taken on from the second ECO round with commit
f0eb1b8, whose round gives a repeater to a clock tree net above the leaves
that reads over the slew limit on the extraction. It ran in a clean clone
at f0eb1b8 with a copy of release-1.1e's build folder (its sign-off and
check outputs left out), so that the partition and the top up to the first
ECO round were kept by their inputs' sums, in a shell with an empty
environment and its own empty ``HOME``::

  make handoff THREADS=14
  make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"

What happened, in order (times UTC, 28 December):

- 18:06, the second ECO round from release-1.1e's first round. Its new
  step found one net, ``clkreach_9_0_clk`` (two loads at 74.7 ps on the
  extraction), and put ``eco2_tree_120376`` (BUFx12, the driver's kind)
  halfway; the two inputs then read 22.3 ps on the estimate. The round's
  slowest tree inputs after its route read 54.2 ps at SS, all on
  ``clknet_0_u_write_a.second_clock``.
- 18:47, the top through GDS and its views; ``make signoff`` started.
- 19:48, ``make signoff`` ended with exit status 0: both sign-off runs
  passed and every own check passed.

Results
-------

The ECO rounds (the first round is release-1.1e's)::

  second round  after   func SS  setup  +7.9 ps;  FF hold +5.4 ps in both modes
                        1 tree net given a repeater, 1 clock pin moved to a nearer leaf net,
                        5 endpoints given a later clock, 11 delay cells for shift hold
  threshold-voltage step         no swap needed

The flow's own shift reading, with the scan enable free, lists one setup
endpoint at -148.0 ps at SS after the second round, as on release-1.1d
(-135.1 ps) and release-1.1e; the sign-off command times ``shift`` with the
scan enable held by case analysis, and flat timing reads +4,004.5 ps there on this layout.
That endpoint was not traced.

The sign-off command, with the release bars:

- ``psw_link``: SIGNOFF PASS, 27 checks (layout of link-016).
- ``psw_top``: SIGNOFF PASS, 29 checks, the record check within its
  tolerance of every figure that release-1.1e recorded. Setup +7.9 ps at
  SS, +130.7 ps at TT and +192.8 ps at FF; hold +40.7, +24.0 and +5.4 ps in
  ``func`` and +33.3, +16.4 and +5.4 ps in ``shift`` at SS, TT and FF;
  35,447 placed cells, cell area 4,954.7 um2, routed wire 715,483 um,
  power 183.5 mW, IR drop 1.74 % VDD and 1.80 % VSS, port skew of
  ``core_clk`` 9.0, 8.1 and 7.5 ps, 0 router and 0 deck violations.
  Mutants 96.7 % (mutant 13 the one survivor) and 100 % in control logic;
  coverage 99.4 % of lines and 99.1 % of branches.

The project's own checks:

- Clock slew passes at every corner in both modes: the top's worst pin
  reads 54.2 ps at SS (``clkreach_2_0/A``), the two inputs that release-1.1e
  missed no longer among the worst.
- The clock tree check passes: core skew across both levels 64.0, 55.3 and
  51.2 ps at SS, TT and FF in ``func``; the scan clock's skew across every
  tree in ``shift`` 70.2, 55.3 and 51.2 ps.
- Flat timing passes in both modes at SS, TT and FF (setup +7.9 ps at SS,
  hold +5.4 ps at FF in both modes).
- The hold account, the model check (273 lines, the worst port 3.9 ps off
  against 10 ps), scan shift at both levels, four-state simulation at both
  levels, the scan-enable check and the floorplan checks pass.

After the run, on the same layout:

- Hold account tables (``doc/hold_account_*.rst``): 2,022 hold cells,
  4.21 % of the top's standard-cell area; the partition 641, 1.75 %.
- ``make view-agreement``: where each check binds (setup at SS, hold at
  FF) the views agree with flat timing within 1.5 ps; hold at SS and TT
  reads up to 20.9 ps optimistic through the views and setup at FF up to
  11.8 ps, as on release-1.1c, so the target fails on those rows.
- ``make top-eco-agreement``: passes, within 2.5 ps on the worst 20
  endpoints of each reading.
- Fixed paths (``scripts/fixed_paths.tcl``, SS): read path +48.3 ps,
  switchover path +21.8 ps, partition to held payload +456.6 ps and held
  payload to buffer macro +328.7 ps, no hold cell on any.
- The layout pictures (``make pictures``).

Release 1.1 is complete with this run, release commit f0eb1b8. Its
layout was not built in one run from an empty folder: the partition and
the top's synthesis and placement are release-1.1d's (clean clone, empty
build folder), the top's tree, routes and first ECO round release-1.1e's,
each kept because its inputs' sums matched the committed files.
