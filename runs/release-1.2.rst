release-1.2: release run of the lone plane repair
================================================

The top laid out again from synthesis on the RTL of commit 397f9c7, whose
rate loop corrects by the planes' latency difference only while both
planes carry the slot (``runs/rtl-003-lone-plane.rst``). It ran in a clean
clone with the partition's stages copied from release-1.1f's build folder
(kept, since their inputs' sums matched; the partition is run link-016's
layout), in a shell with an empty environment and its own empty ``HOME``::

  make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"

What happened, in order (times UTC, 28 and 29 December):

- 21:30, ``make signoff`` started at commit 397f9c7.
- 22:24, during the top's detailed route, the clone was moved to commit
  8a61a9f. That commit changed only the top bench (the lone plane case's
  length, and the plane state readback with ``carried``), documents and
  the bench record in ``runs/signoff.csv``; the bench of 397f9c7 overran
  ``test=protocol``'s 400 us watchdog. No input of a layout stage changed,
  so the sign-off runs and checks read 8a61a9f with the layout of
  397f9c7's flow.
- 00:01 on 29 December, ``make signoff`` ended with exit status 0: both
  sign-off runs passed and every own check passed.

Stage times of the top (14 threads): synthesis 32 s, floorplan 13 s, grid
84 s, placement 388 s, clock tree 239 s, global route 772 s, detailed
route 1,343 s, first ECO round 1,305 s, second 1,117 s, threshold-voltage
step 110 s, final report 62 s, GDS 8 s, six views 367 s.

Results
-------

The flow's own readings of the top (``func``, SS for setup, FF for hold)::

  clock tree stage          setup  +0.2 ps               hold  +8.0 ps (FF)
  global route              setup -44.2 ps, 103 failing  hold -12.0 ps, 65 failing
  first ECO round   after   setup -16.8 ps, 12 failing   FF hold -3.4 ps (func), -16.6 ps (shift)
  second ECO round  after   setup -17.1 ps, 13 failing   FF hold +4.7 ps in both modes
                            17 delay cells for shift hold, no endpoint given a later clock,
                            no tree net over the slew limit
  threshold-voltage step    setup  +5.3 ps               12 swaps (u_playout.data_phase,
                                                         phase[0], both plane_fault_q and
                                                         eight pending registers)

The global route's worst paths ran from the partition pin
``u_link3/link_fault`` to ``u_schedule.stage3_accumulator``; after the ECO
rounds the worst setup endpoint was ``u_state_a.update_data[51]``, from
``u_playout.data_phase``, as in release-1.1c. The flow's own ``shift``
reading, with the scan enable free, lists one setup endpoint at -132.5 ps
at SS after the second round (release-1.1f: -148.0 ps), not traced; the
sign-off command and flat timing time ``shift`` with the enable held by
case analysis and pass.

The sign-off command, with the release bars:

- ``psw_link``: SIGNOFF PASS, 27 checks (layout of link-016).
- ``psw_top``: SIGNOFF PASS, 29 checks, the record check within its
  tolerance of all 115 recorded figures. Setup +5.8 ps at SS, +108.5 ps at
  TT and +160.2 ps at FF; hold +24.8, +12.9 and +4.7 ps in ``func`` and
  +23.1, +12.9 and +4.7 ps in ``shift`` at SS, TT and FF; 35,460 placed
  cells, 26,134 synthesized, cell area 4,929.1 um2, routed wire
  713,948 um, power 183.3 mW, IR drop 1.74 % VDD and 1.80 % VSS, port
  skew of ``core_clk`` 18.1, 16.7 and 16.1 ps, clock skew 86.8 ps, 0
  router and 0 deck violations. Bench 20 of 20 runs, the lone plane
  case's rate peak 2,384 LSB with no slip; mutants 96.7 % (mutant 13 the
  one survivor) and 100 % in control logic; coverage 99.4 % of lines and
  99.1 % of branches.

The project's own checks:

- Clock slew passes at every corner in both modes: the top's worst pin
  reads 54.3 ps at SS (``clkfeed_clkmem_u_state_b_u_ram_u_macro_1/A``),
  the partition's 44.4 ps.
- The clock tree check passes: core skew across both levels 90.1, 76.0 and
  71.0 ps at SS, TT and FF in ``func`` (release-1.1f: 64.0, 55.3 and 51.2
  ps), core insertion 519.5 to 532.8 ps at partition flip-flops and
  recovered insertion 244.4 to 245.1 ps at SS; the scan clock's skew
  across every tree in ``shift`` 90.1, 76.0 and 71.0 ps.
- Flat timing passes in both modes at SS, TT and FF (setup +6.2 ps at SS,
  hold +4.7 ps at FF in both modes).
- The hold account, the model check (the worst port 3.9 ps off against
  10 ps), scan shift at both levels, four-state simulation at both levels,
  the scan-enable check and the floorplan checks pass.

After the run, on the same layout:

- Hold account tables (``doc/hold_account_*.rst``): 2,074 hold cells,
  4.33 % of the top's standard-cell area; the partition 641, 1.75 %.
- Model check and insertion tables (``doc/model_check_psw_top.rst``,
  ``doc/insertion_psw_top.rst``).
- Fixed paths (``scripts/fixed_paths.tcl``, SS): read path +82.3 ps,
  switchover path +38.1 ps, partition to held payload +458.0 ps and held
  payload to buffer macro +307.2 ps, no hold cell on any.
- The layout picture (``make pictures``).
- ``make view-agreement``: where each check binds (setup at SS, hold at
  FF) the views agree with flat timing within 1.6 ps in both modes; hold
  at SS and TT reads up to 20.4 ps optimistic through the views and setup
  at FF up to 13.1 ps, as in release-1.1f, so the target fails on those
  rows and the make target ends with an error.
- ``make top-eco-agreement``: passes, within 2.0 ps on the worst 20
  endpoints of each reading for setup and hold at SS and FF.

Release 1.2 is complete with this run, release commit 8a61a9f. The top's
layout was built in this run from synthesis on; the partition's is kept
from earlier runs by its inputs' sums.
