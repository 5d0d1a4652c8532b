release-1.1d: fourth release run
================================

The release run after the repair of four playout rules (acquisition
arrivals, the decision's active flag, the rate loop's stale plane and the
restart after a step back), the core to recovered-clock bound by the core
period, and the shift alignment of each partition's recovered-clock pin
with its own ``core_clk`` pin. It was started from a clean clone with an
empty build folder, in a shell with an empty environment and its own empty
``HOME``::

  make link-gds link-views THREADS=14
  make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"

What happened, in order (times UTC, 28 December):

- 05:54, the partition from commit f8d56bd, through GDS and its views in
  28 minutes. Its layout and figures equal link-016's (setup +25.9 ps,
  routed wire 90,700 um): the tighter core to recovered-clock bound did not
  bind.
- 06:23, the top from commit 802ad02. Its global route stage read setup at
  SS of -88.8 ps (100 endpoints) from ``u_playout.data_phase`` into
  ``u_state_a.update_data``, where the arrival's acceptance gated every data
  bit of the update (release-1.1b: -42.9 ps). Stopped at 07:15.
- Commit 50757fd takes the data fields of the update off the acceptance.
  Its placement read -46.7 ps from the sweep flag through the plane state
  bypass into the acceptance. Stopped at 07:27.
- Commit 4117ee4 compares the bypassed write per source and leaves the
  sweep out (no read runs during it). Placement read -14.1 ps (9
  endpoints), the global route stage -50.6 ps, on rate loop paths.
- 10:49, the run ended.

Results
-------

The ECO rounds::

  first round   after   func SS  setup -18.9 ps (5)   FF hold +6.2 ps
                after   shift FF hold -71.5 ps (5, u_link3/scan_in from the top's scan_in ports)
  second round  after   func SS  setup  -9.3 ps (1); 15 delay cells for shift hold
  threshold-voltage step         setup  +7.8 ps

The sign-off command, with the release bars:

- ``psw_link``: SIGNOFF PASS, 27 checks.
- ``psw_top``: SIGNOFF FAIL on the record check alone, 28 checks passing:
  ``synth_cells`` reads 26,123 against 26,848 in ``runs/signoff.csv``
  (2.7 % fewer, over the 2 % tolerance), the cells that the bypass change
  took away. Setup +7.8 ps at SS, hold +5.2 ps, power 183.4 mW, routed wire
  714,430 um, 2,035 hold cells (4.23 %). The mutant check passed with two
  survivors: mutant 13 (known) and mutant 29, ``~high_same`` stuck at 1 in
  ``u_write_a.passes_one``, which no test yet catches (a copy of the newest
  cell during an acquisition).

The project's own checks: flat timing passed in both modes at SS, TT and
FF (hold in ``shift`` at FF +5.2 ps, the miss of release-1.1c gone), as did
clock slew, hold account, the model check, scan shift, four-state, the
scan-enable check and the floorplan check. The clock tree check failed:
the scan clock's skew across every tree reads 141.5 ps at SS and 102.8 ps
at TT (85.2 ps at FF) against 100 ps, because the partitions' recovered
registers arrive 91.9 to 104.0 ps after the core mean at SS. The alignment
of the two pins carried over the partitions' own insertion difference,
some 86 ps. Commit 6e961b1 aims the recovered registers at the partition's
own core registers instead; no run has used it yet.

Not run on this layout: view agreement, ECO agreement, fixed paths, the
layout pictures and the hold account table regeneration.
