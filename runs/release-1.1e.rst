release-1.1e: fifth release run
===============================

The release run of the repaired playout rules with the shift alignment of
commit 6e961b1, which aims each partition's recovered-clock registers 3 to
26 ps after its own core registers in ``shift``. It continued in
release-1.1d's clean clone and build folder (the partition and the top
through placement kept, as their inputs' sums matched), in a shell with an
empty environment and its own empty ``HOME``::

  make handoff THREADS=14
  signoff run signoff/psw_top.toml --record -j 14 --out build/signoff/record_top
  make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"

What happened, in order (times UTC, 28 December):

- 15:01, the top from commit 085b917, from its clock tree stage on. The
  tree stage put the recovered registers 12.1 to 16.0 ps after their
  partition's core registers in ``shift``; the first ECO round left them
  14.6 to 23.4 ps after. Global route read setup at SS of -34.0 ps (29
  endpoints; release-1.1d: -50.6 ps).
- 16:54, the top through GDS and its views.
- 17:09, a full sign-off run of the top with ``--record`` at commit
  3a2d13a: SIGNOFF PASS (28 checks), and ``runs/signoff.csv`` renewed
  (commit 4a73cfb).
- 17:33, ``make signoff`` with the release bars at 4a73cfb.

Results
-------

The ECO rounds::

  first round   after   func SS  setup -10.3 ps (5)   FF hold +0.2 ps
                        shift FF hold -26.4 ps (6, u_link3/scan_in from the top's scan_in ports)
  second round  after   func SS  setup  +7.9 ps;  FF hold +5.4 ps in both modes
                        5 endpoints given a later clock, 11 delay cells for shift hold
  threshold-voltage step         no swap needed

The sign-off command, with the release bars:

- ``psw_link``: SIGNOFF PASS, 27 checks; layout and figures equal
  link-016's (setup +25.9 ps, hold +7.6 ps in ``shift`` at FF).
- ``psw_top``: SIGNOFF PASS, 29 checks. Setup +7.9 ps at SS, +130.5 ps at
  TT and +192.9 ps at FF; hold +40.7, +24.0 and +5.4 ps in ``func`` and
  +33.2, +15.5 and +5.4 ps in ``shift`` at SS, TT and FF; 26,123
  synthesized cells, 35,446 placed, cell area 4,954.5 um2, routed wire
  715,569 um, power 183.5 mW (160.8 mW in the SRAMs, 5.7 mW in the top's
  clock), IR drop 1.80 %, port skew 9.0 ps, 0 router and 0 deck
  violations. Mutants 96.7 % and 100 % in control logic, with mutant 13
  the one survivor; mutant 29 is now caught by ``test=protocol``.

The project's own checks:

- The clock tree check passes: the scan clock's skew across every tree in
  ``shift`` reads 70.2, 55.3 and 51.2 ps at SS, TT and FF (release-1.1d:
  141.5 ps at SS), and the core clock's skew across both levels in
  ``func`` 64.0 ps at SS.
- The clock slew check fails on two pins in both modes at every corner:
  the inputs of ``clkbuf_leaf_37`` and ``clkbuf_leaf_39`` of
  ``u_write_b.first_clock``, both fed by the repeater ``clkreach_9_0``, read
  74.7 ps at SS, 70.9 ps at TT and 69.9 ps at FF against 60 ps. The
  router took that net, 50 um across the channel between the partitions
  and the buffer macros, 148 um down past ``u_link2`` and up over it on M7.
  The global route stage had listed the same inputs at 93.0 ps on its
  estimate, and neither ECO round acted on a tree net above the leaves.
- Every other own check passes: flat timing in both modes at SS, TT and FF
  (setup +7.9 ps at SS, hold +5.4 ps at FF in both modes, the same as the
  sign-off command), the hold account (2,022 hold cells, 4.21 % of the
  top's standard-cell area; the partition 641, 1.75 %), the model check,
  scan shift, four-state, the scan-enable check and the floorplan check.
- So ``make signoff`` failed (18:38), on the clock slew check alone.

Commit f0eb1b8 gives the second ECO round a step that puts a repeater
halfway between the driver and its loads on any tree net above the leaves
whose inputs read over the slew limit on the extraction. Run release-1.1f
takes the layout on from there.

Fixed paths on this layout (``scripts/fixed_paths.tcl``, SS, its
extraction): read path +48.3 ps, switchover path +21.9 ps, partition to
held payload +456.6 ps and held payload to buffer macro +328.7 ps, no hold
cell on any of them.
