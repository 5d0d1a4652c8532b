Release 1.1
===========

The release run was started from a clean clone of commit ea7038c with an
empty build folder, in a shell with an empty environment and its own empty
``HOME`` (``env -i`` with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE`` set)::

  make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"

Every stage of both levels was built in that folder from committed files:
synthesis, floorplan, grid, placement, clock trees, routing, the top's two
ECO rounds and threshold-voltage step, GDS, views and hand-off, then both
sign-off runs with the release bars and the project's own checks.

The run did not go through in one piece. What happened, in order (times
UTC, 27 December):

- 01:36, start at ea7038c. The partition was built through its views, and
  the top through placement.
- Before 02:59, the end of the session that had started it stopped the
  run in the top's clock-tree stage, which had written no output yet.
- 02:59, the same command again in the same folder. The stages that had
  ended matched their stamps and were kept; the top's clock trees ran
  again from its placed database, and the rest followed.
- 06:16, the second ECO round's record showed setup at SS of -8.0 ps on
  eight endpoints after its route (below). The threshold-voltage step of
  ea7038c mended only hold, so the top could not pass. The run went on
  into the partition's sign-off and was stopped there at 06:36.
- Commit 80dff4f gave the threshold-voltage step a setup pass. The clone
  was fast-forwarded to it (the commits between change only the README
  and the layout pictures), and at 06:36 the same command ran again in the
  same folder. Every stage up to the second ECO round kept its database,
  since its stamp, the SHA-256 sums of its inputs, matched the files of
  80dff4f; the threshold-voltage step and everything after it ran again.
- 08:52, the run ended. ``make signoff`` failed (exit 2) on the clock
  slew check alone, below.

So the release commit is 80dff4f, and every stage in the folder was made
from inputs equal to 80dff4f's files, at 14 threads, but the stages up to
the second ECO round were run while the clone stood at ea7038c. A single
uninterrupted run of 80dff4f from an empty folder was not made.

Layouts
-------

The partition came out byte for byte equal to run link-016's: routed
database, DEF, netlist and the three views have the same SHA-256 sums as
those that link-016 left. Its figures are link-016's.

The top did not. Its grid database equals the one that top-021, top-022
and top-023 shared, and its placement stamp is the same, but the placed
database differs. top-021's placement, which top-022 and top-023 kept,
ran at 8 threads (its log), this one at 14, and a stage repeats exactly
only at the same thread count. From placement on, the release's top is a
layout of its own, made by the scripts of this release, and its figures
are the release's.

Stage times of the top at 14 threads: placement 607 s, clock trees 466 s,
global route 1,264 s, detailed route 3,454 s, first ECO round 3,061 s,
second ECO round 3,245 s, threshold-voltage step 199 s, finish 112 s.

ECO rounds
----------

First round (``reports/6_3_eco.txt``)::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing
  before  func   SS          -7.2       1      -7.2      41.3       0
  before  func   FF         188.9       0       0.0      -6.7       6
  before  shift  FF        1400.7       0       0.0     -30.5      10
  estimate func  SS         -14.6      14    -131.2      28.6       0
  estimate func  FF         192.5       0       0.0       5.2       0
  after   func   SS         -18.4      18    -192.2      24.5       0
  after   func   FF         193.0       0       0.0       1.7       0

  estimate less routed slack, worst endpoints of the estimate:
    hold FF      +3.9 ps at u_state_a.previous_data[13]$_DFF_P_/SI
    hold SS      +4.0 ps at u_state_a.previous_data[13]$_DFF_P_/SI
    setup FF     +6.8 ps at scan_out[2]
    setup SS     +8.2 ps at scan_out[2]

  load pins over the slew limit given a buffer halfway from their driver: 1
  cells added: 39, resized: 7, threshold voltage swapped: 39, removed: 8
  hold cells of the standard-cell area: 1975, 4.19 % before, 1994, 4.23 % after
  nets rerouted: 98, router violations: 0

Before the round, 112 pins at SS were over their slew limit (the worst
``wire9488/A`` at 465.1 ps against 320 ps); after it none was. The round's
rebalance of the clock groups did not settle: its rounds 1 and 3 ended in
the same state (groups 485.4 to 511.6 ps) and round 2 in another. Its
setup repair found 24 endpoints short and left setup at -14.6 ps on its
estimate.

Second round (``reports/6_4_eco.txt``)::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing
  before  func   SS         -18.4      18    -192.2      24.5       0
  estimate func  SS           1.8       0       0.0      38.6       0
  estimate func  FF         193.0       0       0.0       5.3       0
  after   func   SS          -8.0       8     -39.1      38.5       0
  after   func   FF         193.4       0       0.0       5.4       0
  after   shift  FF        1400.4       0       0.0       5.4       0

  estimate less routed slack, worst endpoints of the estimate:
    hold FF      -0.5 ps at u_state_b.u_ram.u_macro/waddr_in[2]
    hold SS      -1.6 ps at out_data[506]$_DFF_P_/SI
    setup FF     -3.3 ps at reg_rdata[25]
    setup SS    +12.3 ps at u_state_a.update_data[23]$_SDFF_PN0_/D

  endpoints given a later clock: 10
  delay cells for shift hold: 10
  cells added: 61, resized: 0, threshold voltage swapped: 1
  hold cells of the standard-cell area: 1994, 4.23 % before, 2009, 4.24 % after
  nets rerouted: 163, router violations: 0

The round's setup repair stopped at +1.3 ps on its estimate ("unable to
repair all setup violations"), short of its 8 ps margin, and the route
then read 12.3 ps less on the same paths. The eight endpoints that fell
short are all ``u_state_a.update_data`` bits launched by
``u_playout.data_phase`` (27 cells deep). Read on the round's routed
database, every gate of those paths is at the fastest flavor, SL, and
only the two flip-flops are at R, since the scan flip-flops are kept from
the resizer. Which of the round's changed nets make up the 12.3 ps was not traced
in this run: a session that put the two capture registers' leaf clock nets
back on the placement estimate over the routed extraction did not finish
in an hour at one thread and was stopped. One of those nets,
``clknet_3_1__leaf_clkfree_channel1_clk``, is a leaf net that the round
split to give three endpoints a later clock, so the round read it by its
estimate; the data path's longest wire, ``net13608`` (29.6 fF), kept the
same extraction through every stage since the detailed route.

Threshold-voltage step (``reports/6_5_eco.txt``), with the setup pass of
80dff4f::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing
  before  func   SS          -8.0       8     -39.1      38.5       0
  before  func   FF         193.4       0       0.0       5.4       0
  after   func   SS           6.5       0       0.0      38.5       0
  after   func   FF         193.4       0       0.0       5.4       0

  threshold voltage swaps: 1
    u_playout.data_phase$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L
      (setup -8.0 to 11.7 ps at u_state_a.update_data[53]$_SDFF_PP0_/D)

One swap of the launching flip-flop from R to L mended all eight
endpoints. The step makes no wire change, so the second round's
extraction stays exact.

Results
-------

The sign-off command, with the release bars:

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Setup (SS)
     - Hold (worst)
     - Checks
   * - ``psw_link``
     - SIGNOFF PASS
     - +25.9 ps
     - +7.6 ps (FF, ``shift``)
     - 27 passed
   * - ``psw_top``
     - SIGNOFF PASS
     - +6.5 ps
     - +4.7 ps (FF, ``shift``), +5.4 ps (FF, ``func``)
     - 29 passed

Lines from the run::

  SIGNOFF PASS psw_link: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  PASS  record       16 of 16 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 401 s
          note: survivor 18 (all): rtl/link/link_fifo.v:116: the value after 'end else if (request_seen) begin' stuck at 0, in the logic of u_fifo.flush_busy
  PASS  slack        42 of 42 items passed, 205 s
  PASS  drc          3 of 3 items passed, 1764 s
  PASS  record       111 of 111 items passed, 0 s
  SIGNOFF PASS psw_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's figures from its report:

- setup +6.5 ps at SS in ``func`` (``sweep`` to
  ``u_state_b.update_data[55]``), +129.5 ps at TT, +192.4 ps at FF.
- hold at FF +5.4 ps in ``func`` (``u_write_b.first_held_payload[167]`` to
  the plane buffer's ``wd_in[167]``) and +4.7 ps in ``shift``
  (``scan_in[13]`` to ``u_link3/scan_in[1]``); at SS and TT +38.5 and
  +18.6 ps in both modes.
- worst slew at SS 319.6 ps against 320 ps (``_26780_/A1``); worst clock
  pin transition at TT 40.0 ps against 60 ps.
- port skew of ``core_clk`` 16.8, 13.8 and 13.6 ps at SS, TT and FF
  (limit 47 ps); the command's clock skew 72.8 ps.
- IR drop 1.78 % on VDD and 1.81 % on VSS (limit 2.4 %).
- power 183.0 mW at TT on the workload, of which 160.8 mW in the SRAMs and
  5.77 mW in the clock; cell area 4,884.6 um2; 35,984 placed cells; wire
  length 708,001 um.
- mutants 96.7 % (29 of 30) and 100 % in control logic; the survivor is
  mutant 13, as in release 1.0.

The partition's figures are link-016's: setup +25.9 ps at SS, hold +7.6
ps in ``shift`` and +12.0 ps in ``func`` at FF, cell area 2,686.3 um2,
power 8.958 mW, IR drop 0.24 %.

Figures that moved from release 1.0
-----------------------------------

The record check compared every figure with ``runs/signoff.csv``, which
holds link-016's and top-023's figures, and found each within its
tolerance (16 of 16 items for the partition, 111 of 111 for the top; for
the top, setup 6.5 against 8.1 ps, hold 4.7 against 5.0 ps, cell area
4,884.6 against 4,880.4 um2, wire length 708,001 against 706,676 um). The
file was not written again. Against release 1.0's record:

- ``psw_link``: cell area 2,664.98 to 2,686.26 um2, setup +15.9 to +25.9
  ps, hold +10.5 to +7.6 ps, power 8.948 to 8.958 mW, wire length 90,377
  to 90,700 um. The cause is the partition placed and routed again with its
  180 spare cells (20.21 um2) and the 60 ps clock-path limit; its hold
  cells went from 627 (45.71 um2) to 641 (46.73 um2), and its clock-tree
  cells stayed at 484 (``runs/top-023-eco-slew-shift.rst``).
- ``psw_top``: cell area 4,823.28 to 4,884.58 um2 (+61.3). The 520 spare
  cells add 58.38 um2; the hold cells went from 2,843 (289.21 um2, 6.00 %)
  to 2,009 (204.59 um2, 4.24 %), 84.6 um2 less; the remaining 87.5 um2
  are the other cells, among them the trees built to the 60 ps clock-path
  limit and the ECO rounds' buffers. Release 1.0's top database is no
  longer kept, so that remainder was not split further.
- ``psw_top`` power 180.8 to 183.0 mW: the clock's share is 5.77 mW
  against 3.60 mW in release 1.0's report, with the trees built to the
  60 ps limit; the SRAMs count 160.79 against 160.75 mW.
- ``psw_top`` setup +9.6 to +6.5 ps and hold +3.5 to +4.7 ps: a new layout
  with the ECO margins of 8 ps of setup and 5 ps of hold, the
  threshold-voltage step's setup pass at its 5 ps target, and the hold at
  FF set by a ``scan_in`` port path in ``shift``. Wire length 709,556 to
  708,001 um.

Own checks
----------

``make signoff`` ran the project's own checks after the two sign-off runs,
on the release's layouts. All passed but one:

- Clock slew: FAIL at SS in both modes, on one pin. ``clkreach_3_1/A``,
  the input of a repeater that the tree build put on the core tree's way
  to far leaf sinks, reads 63.6 ps against the 60 ps clock-path limit
  (59.3 ps at TT, 57.7 ps at FF); every other of the top's 13,189 core
  tree pins, and every pin of the other trees and of the partition (worst
  44.4 ps at SS), is within it. Its driver ``clkreach_3_0`` stands 43 um
  away and reaches it through a routed wire of 19.1 fF. A timing session
  of the flow on the final database, with the partitions' views and the
  flow's extraction, reads the same 63.6 ps there, but its slew report
  (``report_check_types -max_slew``, which the ECO rounds' records count)
  lists no violation on that pin, and the rounds' clock slew relief reads
  register clock pins only. So no stage of the flow saw it. On top-023 the
  worst pin of that kind read 53.3 ps (``clkreach_2_1/A``). The check
  stays as it is, and the limit too; this miss keeps release 1.1 open.

  The cause, read afterwards from the final DEF and extraction: the two
  repeaters stand at the same height, 43.7 um apart, on either side of
  the buffer macro ``u_buffer_b.u_bank1_high``, and the tree build spaced
  them on the straight path across it. The router did not cross the
  macro, over which the core's M6 power straps run on, and took the wire
  down into the row channel and back in a staircase of M5 and M6 with 32
  vias between them: 100.1 um of wire against the straight 43.7 um, 2,081
  ohm and 19.1 fF. The other core tree buffer and inverter inputs read at
  most 46.4 ps at SS on this run. Commit ca831fb
  has the tree build measure and place its repeaters along the path
  around a crossed macro or partition; on this run's placement that moves
  three repeaters (``clkreach_3_1``, ``clkreach_4_1``, ``clkreach_5_1``)
  and leaves every other tree cell where it was.
- Flat timing at SS, TT and FF in both modes: worst setup +6.5 ps at SS,
  worst hold +5.4 ps in ``func`` and +3.3 ps in ``shift`` at FF (the
  sign-off command reads +4.7 ps on the same ``scan_in`` path with the
  partitions' views); 124 spare flip-flops' tied clock pins set aside.
- Clock tree: core skew across both levels 74.9, 65.6 and 60.9 ps at SS,
  TT and FF (limit 100 ps); core insertion at the partitions' flip-flops
  507.5 to 523.9 ps and recovered insertion 244.5 to 245.1 ps at SS
  (limits 595 and 350 ps); in ``shift`` every tree within 74.9 ps at SS.
- Hold account: the top's 2,009 hold cells are 204.59 um2 of 4,826.20
  um2, 4.24 % (limit 10 %); the partition's 641 are 1.75 % (limit 8 %);
  the 520 and 180 spare cells are counted apart.
- Floorplan figures: SLVT 8.5 % of the standard cells (limit 28 %),
  partition utilization 58.0 % at floorplan.
- Model check: 273 lines passed, none failed; every port class within
  the 10 ps tolerance in both modes at SS, TT and FF, the worst 3.9 ps
  (late model's input setup at SS on the recovered-clock chains'
  ``scan_in``). The integration notes' model and insertion tables are
  written from this run by ``scripts/model_tables.tcl``.
- Scan shift simulation of both levels with the hand-off chain files, and
  the four-state simulation of both levels: passed.
- Scan-enable check: every synchronizer's first stage takes its scan
  enable from ``scan_en`` through buffers alone (18 in the partition, 3 at
  the top, and the 4 partitions' ``scan_en`` pins); passed.
- The top's floorplan check (plain channels 8.6 to 8.7 um, every logic
  region's cell share): passed.

Outside ``make signoff``, in the same folder after it:

- ``make top-eco-agreement``: the threshold-voltage step's own reading and
  the sign-off command's agree on the worst 20 endpoints of each check and
  corner within +0.1 ps (setup SS), +1.0 ps (setup FF), +0.0 ps (hold SS)
  and +0.0 ps (hold FF); tolerance 3 ps.
- ``scripts/fixed_paths.tcl`` at SS on the final extraction: read path
  +73.7 ps, switchover path +18.6 ps, partition to held payload +468.2 ps
  and held payload to buffer macro +346.2 ps, no hold cell on any of them.
- ``make pictures`` drew the layout pictures from the final databases.

Partition views against flat timing
-----------------------------------

``make view-agreement``, run on the release's layouts after the sign-off
runs (in the same folder, outside ``make signoff``), reads the top's
slack across the partition boundary with the partitions' views, as the
sign-off command does, and flat. Worst slack difference of each class,
view less flat, ps, and the largest difference at any one endpoint, in
``func`` (``shift`` gave the same differences at every corner)::

  class    check     SS           TT           FF
  write    setup   -0.3 (+1.4)  +0.6 (+2.0)  +10.9 (+12.1)
  write    hold   +12.5 (+20.8) +8.1 (+13.3)  +0.2 (-2.1)
  tod      setup   +0.9 (+0.9)  +0.5 (+0.6)   +0.4 (+0.4)
  tod      hold    +0.6 (+1.7)  +0.5 (+1.3)   +0.3 (+0.9)
  status   setup   -0.1 (-0.8)  +0.3 (+1.0)   +6.3 (+7.1)
  status   hold   +11.2 (+12.5) +7.3 (+8.0)   +0.0 (-1.0)

Before, with release 1.0's views on top-020, the differences at SS were
-25.4 (write setup), +35.6 (write hold), +71.0 (tod setup), +6.7 (tod
hold), -32.3 (status setup) and +34.5 ps (status hold)
(``runs/link-015-spares-views.rst``); release 1.0's views were not read
at TT and FF or in ``shift``, since they are no longer built.

Where each check binds, setup at SS and hold at FF, every class agrees
within 1 ps and every endpoint within 2.1 ps. The ``tod`` path agrees
within 3 ps everywhere. The six class figures over 3 ps in each mode are
hold at SS and TT and setup at FF on the write and status paths, all on
the optimistic side, and they have one cause: each corner's view holds one clock-to-output
table, the late one in the slow and typical views and the early one in
the fast view, and the sign-off command reads one view per corner. So hold
at SS and TT reads the partition's outputs late, and setup at FF reads
them early. Those paths have at least 39 ps of hold at TT and 378 ps of
setup at FF here. The check marks each of them FAIL against its 3 ps
tolerance; it is not part of ``make signoff``.

Not covered
-----------

- No single uninterrupted run of the release commit 80dff4f from an empty
  folder was made; the run above kept the stages up to the second ECO
  round from its start at ea7038c, whose inputs equal 80dff4f's.
- The sign-off command's ``lock`` item does not apply in a clone outside
  the project's workspace, where it finds no locked limits to compare.
- Mutant 13 (the configuration memory clocked on the falling edge)
  survives at the release, since the sign-off command counts no extra
  bench there; mutant 18 of the partition survives and cannot change a
  port (``runs/bench-001-mutants.rst``).
- The DRC deck ran on 154 of the top die's 768 windows and 36 of the
  partition's 55, as the command draws them.
- Which of the second ECO round's changed nets made its estimate 12.3 ps
  better than the route was not traced.
- Paths to and from the SRAMs rest on their typical-only timing view, and
  are estimates.
