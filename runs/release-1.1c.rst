release-1.1c: third release run
===============================

The third try at release 1.1, after release-1.1b's detailed route had
left an upper net of the top's core tree on the signal layers. It was
started from a clean clone of commit 5e86523 with an empty build folder,
in a shell with an empty environment (``env -i`` with only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``) and its own empty
``HOME``::

  make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"

What happened, in order (times UTC, 27 December):

- 13:32, start at 5e86523. The partition was built through GDS and its
  slow view.
- 14:29, OpenROAD stopped with signal 11 (a segmentation fault in
  ``sta::Search::deleteFilterTags``) while writing the partition's typical
  view at 14 threads, as it had in release-1.1b's fast view. Commit
  7f80412 writes views at one thread, and the clone was fast-forwarded to
  it (the commits between change only the README and the run table).
- 14:29, the same command again in the same folder. The partition's
  stages through GDS matched their stamps and were kept; its three views
  were written again at one thread and came out byte for byte equal to
  release-1.1's.
- The failed command had not been stopped before the second one started.
  Its later steps (the top's floorplan check, the scan simulations) built
  the top's synthesis through placement in the same folder until 14:41,
  side by side with the second command, so the top's grid and placement
  stages ran twice there (``logs/times.txt`` lists each twice). The placed
  database that the run went on with has the same SHA-256 sum as
  release-1.1's.
- 16:22, the end of the session that had started it ended the run in the
  top's first ECO round, which had written no database yet.
- 16:37, the same command again in the same folder. Every stage through
  the detailed route matched its stamp and was kept; the first ECO round
  ran again from the routed database.
- 17:32, the first ECO round ended (3,284 s), with setup at SS of -33.2
  ps on 52 endpoints after its route (below).
- 17:37, the second ECO round stopped after 287 s with ``invalid command
  name "NULL"``: its clock slew relief looked up the database terminal of
  ``u_write_b.second_held_payload[499]$_DFF_P_/CLK`` (60.3 ps at SS, over
  the round's 55 ps threshold) by the timer's name, which the database
  keeps with its brackets escaped, and found none. The round had run
  through in every earlier run, so no bus register's clock pin had been
  over that threshold there. ``make signoff``
  went on into the sign-off runs and its own checks, which found no final
  database, and was stopped at 17:48.
- Commit c981aeb takes the terminal from the timer's cell instead. The
  clone was fast-forwarded to it, and at 17:54 the same command ran again
  in the same folder. Every stage through the first ECO round matched its
  stamp and was kept; the second ECO round and everything after it ran
  again.
- 18:44, the second ECO round ended (2,995 s) with setup at SS of -16.5
  ps after its route, and the threshold-voltage step took it to +7.9 ps
  (below).
- 20:38, the run ended. Both sign-off runs gave SIGNOFF PASS; ``make
  signoff`` failed on the flat timing check alone (below).

Layouts up to the detailed route
--------------------------------

The partition came out byte for byte equal to release-1.1's (and so to
link-016's): its routed database has the same SHA-256 sum, and its three
views, written at one thread, the same sums as release-1.1's. The top's
placed database has the same sum as release-1.1's and release-1.1b's.

Stage times of the top at 14 threads: placement 469 s, clock trees 354 s,
global route 1,705 s (with the final full global route of commit 5e86523),
detailed route 3,357 s, first ECO round 3,284 s, second ECO round 2,995 s,
threshold-voltage step 209 s.

The global route stage's own lines::

  route: 5 clock nets above the leaves routed mostly below M5
  route:   clktap_link3_clk 1.7 um below, 0.0 um on the clock layers
  route:   clkreach_10_0_clk 41.0 um below, 27.4 um on the clock layers
  route:   clkbal_u_link1_0_0_clk 1.7 um below, 0.0 um on the clock layers
  route:   clkbal_u_link1_0_1_clk 1.7 um below, 0.0 um on the clock layers
  route:   clkbal_u_link0_0_2_clk 2.3 um below, 1.1 um on the clock layers
  route: clock tree input clkbuf_leaf_11_u_write_b.second_clock/A 49.6 ps at SS on the route estimate (clknet_2_0_0_u_write_b.second_clock)
  route: clock tree input clkbuf_leaf_12_u_write_b.second_clock/A 49.6 ps at SS on the route estimate (clknet_2_0_0_u_write_b.second_clock)
  route: clock tree input clkbuf_leaf_13_u_write_b.second_clock/A 49.4 ps at SS on the route estimate (clknet_2_0_0_u_write_b.second_clock)

and its record read setup at SS of -33.6 ps (84 endpoints) and hold of
-13.0 ps (37 endpoints): its hold repair was judged before the final
route, and the clock nets that this route put back on M5 and M6 arrive
earlier. The detailed route ended with no violations. On its extraction,
read at SS with the partitions' views in a session outside the flow, the
slowest input of the trees other than flip-flop clock pins is 51.8 ps
(``clkbuf_leaf_11_u_write_b.second_clock/A``), and the input that read
62.0 ps in release-1.1b reads 47.6 ps.

ECO rounds
----------

First round (``reports/6_3_eco.txt``)::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing
  before  func   SS         -16.9      46    -294.4      36.5       0
  before  func   FF         180.7       0       0.0     -29.0     139
  before  shift  SS        -503.1     138  -29569.5      -4.9       1
  before  shift  FF        1374.1       0       0.0     -31.5     142
  estimate func   SS         -35.2      38    -844.9      36.7       0
  estimate func   FF         194.5       0       0.0       5.4       0
  after   func   SS         -33.2      52    -917.5      35.6       0
  after   func   FF         191.4       0       0.0       1.0       0
  after   shift  SS        -484.9     141  -29775.3      12.9       0
  after   shift  FF        1385.7       0       0.0     -20.5       2

The round's rebalance of the clock groups did not settle, as in
release-1.1: its rounds 1 and 3 ended with the groups at 498.0 to 521.0
ps and round 2 at 498.6 to 526.9 ps, the state it kept. The route's
hold misses at FF (139 endpoints, down to -29.0 ps) were mended by that
rebalance and 14 hold buffers; the setup repair, which may only size and
swap threshold voltage in this round, found 75 endpoints short of its
8 ps margin and left setup at -35.2 ps on its estimate. The worst paths
are again those from ``u_playout.data_phase`` to
``u_state_a.update_data``: read on the round's routed database, the
launching register's clock arrives at 525.1 ps (the playout logic's
group, at the late end of the balance) and the capturing register's at
456.5 ps at SS, before 15.1 ps of reconvergence pessimism is credited, and the data path has two long
wires (``place13608`` to ``place13607``, 51.3 ps and 156.5 ps of slew at
its load; ``place9523`` to ``_37276_``, 19.9 ps). The round's slowest
clock tree inputs on its extraction, other than register clock pins::

  eco: clock tree input clkbuf_leaf_11_u_write_b.second_clock/A 51.8 ps on the extraction (clknet_2_0_0_u_write_b.second_clock)
  eco: clock tree input clkbuf_leaf_12_u_write_b.second_clock/A 51.7 ps on the extraction (clknet_2_0_0_u_write_b.second_clock)
  eco: clock tree input clkbuf_leaf_13_u_write_b.second_clock/A 51.5 ps on the extraction (clknet_2_0_0_u_write_b.second_clock)
  eco: clock tree input clkbuf_leaf_16_u_write_b.second_clock/A 50.6 ps on the extraction (clknet_2_0_0_u_write_b.second_clock)
  eco: clock tree input clkbuf_leaf_15_u_write_b.second_clock/A 50.4 ps on the extraction (clknet_2_0_0_u_write_b.second_clock)

The shift rows at SS come from the rounds' shift sessions, which keep the
scan enable a free input with 5,000 ps of input delay; the rounds act on
shift hold only, and the sign-off command reads shift setup at SS at
+3.9 ns on the final layout.

Second round (``reports/6_4_eco.txt``)::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing
  before  func   SS         -33.2      52    -917.5      35.6       0
  before  func   FF         191.4       0       0.0       1.0       0
  before  shift  SS        -484.9     141  -29775.3      12.9       0
  before  shift  FF        1385.7       0       0.0     -20.5       2
  estimate func   SS           2.4       0       0.0      35.6       0
  estimate func   FF         191.4       0       0.0       5.4       0
  after   func   SS         -16.5      44    -259.8      35.6       0
  after   func   FF         191.5       0       0.0       5.4       0

  estimate less routed slack, worst endpoints of the estimate:
    hold FF      +0.3 ps at u_write_b.second_held_payload[499]$_DFF_P_/SI
    hold SS     +11.6 ps at state_rdata_b[6]$_DFFE_PP_/SI
    setup FF     +3.9 ps at scan_out[2]
    setup SS     +9.2 ps at u_state_b.update_data[48]$_SDFF_PP0_/D
  after   shift  SS        -485.1     141  -29828.9      29.7       0
  after   shift  FF        1385.6       0       0.0       4.3       0

  clock pins moved to a nearer leaf net: 1, given a buffer of their own: 0, left over the slew limit: 0
  load pins over the slew limit given a buffer halfway from their driver: 0
  endpoints given a later clock: 14
  delay cells for shift hold: 8
  cells added: 34 (BUFx12f_ASAP7_75t_R 5, BUFx16f_ASAP7_75t_R 2, BUFx2_ASAP7_75t_L 7, BUFx2_ASAP7_75t_SL 2, BUFx3_ASAP7_75t_L 1, BUFx3_ASAP7_75t_SL 2, BUFx4_ASAP7_75t_SL 2, BUFx4f_ASAP7_75t_L 3, HB1xp67_ASAP7_75t_R 8, HB3xp67_ASAP7_75t_R 1, HB4xp67_ASAP7_75t_R 1)
  cells resized: 1, threshold voltage swapped: 2, removed: 0
  hold cells of the standard-cell area: 1978, 4.19 % before, 1988, 4.20 % after
  nets rerouted: 110, router violations: 0
  run time: 2970 s

Its clock slew relief moved the one bus register clock pin over its 55 ps
threshold (``u_write_b.second_held_payload[499]``, 60.3 ps at SS) to a
nearer leaf net, where it reads 26.4 ps. Its setup repair, with buffering
this time, reached +1.6 ps on its estimate, short of its 8 ps margin, and 14
endpoints of ``u_state_a.update_data`` on two leaf nets of the row
channel's group were given a later clock behind a buffer each
(``clkskew_1`` and ``clkskew_2``). The route then read setup 18.9 ps worse
than the estimate on the same paths (+2.4 against -16.5 ps; release-1.1:
12.3 ps). Which changed nets carry the difference was not traced: a
session that put every net of the routed database on the placement
estimate to compare the worst path stopped with a segmentation fault in
the estimate. Read on the routed database, the worst path keeps the long
wire from ``place13608`` to ``place13607`` (49.5 ps, 151 ps of slew).

Threshold-voltage step (``reports/6_5_eco.txt``)::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing
  before  func   SS         -16.5      44    -259.8      35.6       0
  before  func   FF         191.5       0       0.0       5.4       0
  after   func   SS           7.9       0       0.0      35.6       0
  after   func   FF         191.5       0       0.0       5.4       0

  threshold voltage swaps: 3
    u_playout.data_phase$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L (setup -16.5 to 8.2 ps at u_state_a.update_data[20]$_SDFF_PN0_/D)
    sweep$_SDFF_PN1_ SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L (setup -5.7 to 7.9 ps at u_state_b.update_data[55]$_SDFF_PP0_/D)
    wire16372 BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L (setup 2.4 to 11.8 ps at u_write_a.u_first_gate.u_cell_channel0/ENA)
  run time: 185 s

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
     - +7.9 ps
     - +4.3 ps (FF, ``shift``), +5.4 ps (FF, ``func``)
     - 29 passed

Lines from the run::

  SIGNOFF PASS psw_link: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  PASS  mutants      2 of 2 items passed, 397 s
          note: survivor 18 (all): rtl/link/link_fifo.v:116: the value after 'end else if (request_seen) begin' stuck at 0, in the logic of u_fifo.flush_busy
  PASS  record       16 of 16 items passed, 0 s
  PASS  slack        42 of 42 items passed, 208 s
  PASS  mutants      2 of 2 items passed, 884 s
          note: survivor 13 (all): rtl/top/psw_config_ram.v:10: u_link0.u_fifo.u_read_sync.clock inverted at pin clk of u_schedule.u_config.u_macro
  PASS  drc          3 of 3 items passed, 1628 s
  PASS  record       111 of 111 items passed, 0 s
  SIGNOFF PASS psw_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's figures from its report:

- setup +7.9 ps at SS in ``func`` (``queue_slot[1]`` to
  ``u_state_b.update_data[55]``), +126.4 ps at TT, +188.3 ps at FF.
- hold at FF +5.4 ps in ``func`` (``u_write_b.second_held_payload[315]``
  to ``u_write_b.second_held_payload[409]``, scan input) and +4.3 ps in
  ``shift`` (``u_registers.wdata_q[4]`` to ``cfg_wdata[4]``); at SS and TT
  +35.6 and +18.6 ps in ``func``, +29.7 and +12.2 ps in ``shift``.
- worst slew at SS 316.3 ps against 320 ps (``place12655/A``); worst clock
  pin transition at TT 33.7 ps against 60 ps
  (``u_write_b.second_held_payload[502]``).
- port skew of ``core_clk`` 14.2, 9.1 and 10.8 ps at SS, TT and FF (limit
  47 ps); the command's clock skew 59.3 ps.
- IR drop 1.78 % on VDD and 1.81 % on VSS (limit 2.4 %).
- power 183.0 mW at TT on the workload, of which 160.8 mW in the SRAMs and
  5.81 mW in the clock; cell area 4,884.5 um2; 35,973 placed cells; wire
  length 709,871 um.
- mutants 96.7 % (29 of 30) and 100 % in control logic; the survivor is
  mutant 13, as in release 1.0 and release-1.1.

The partition's figures are link-016's, as in release-1.1: setup +25.9 ps
at SS, hold +7.6 ps in ``shift`` and +12.0 ps in ``func`` at FF, cell
area 2,686.3 um2, power 8.958 mW, IR drop 0.24 %.

Own checks
----------

``make signoff`` ran the project's own checks after the two sign-off runs,
on the release's layouts. All passed but one:

- Flat timing: FAIL at FF in ``shift``, hold -1.0 ps on one path,
  ``u_link0/u_fifo.entry_data[0][127]`` to ``u_link0/read_word[127]``
  (``build/checks/logs/paths_psw_top_shift_FF.rpt``): a register of the
  partition's recovered-clock side launches into one of its core side,
  both on ``scan_clk`` in ``shift``. The launching clock arrives at 402.3
  ps and the capturing clock at 479.2 ps, with 10.0 ps of uncertainty,
  16.2 ps of reconvergence pessimism credited and a hold time of 7.9 ps;
  the data path is three gates, 77.6 ps. The same path reads
  +0.5 ps in ``u_link3`` and +1.5 ps from ``entry_data[1][105]`` in
  ``u_link0``; every other setup and hold figure of both modes at SS, TT
  and FF passed (worst setup +7.9 ps at SS, worst hold in ``func`` +5.4 ps
  at FF). The sign-off command reads the partitions through their views,
  which hold only their boundary arcs, so it does not time this path, and
  neither do the flow's ECO rounds, which read the same views. In
  ``shift`` the top sends ``scan_clk`` to each partition's ``rx_clk`` pin
  through a buffer chain of its own, which the clock tree stage, the
  global route stage and the first ECO round align with the mean arrival
  of the core tree's groups to within the balance tolerance (11 ps, one
  buffer 21.9 ps); the first ECO round ended with the four chains at
  -5.4, +6.0, -4.9 and -6.2 ps from that mean by its own reading. The
  partitions' own core registers arrive apart from that mean: their
  insertion is 531.2, 514.3, 519.7 and 528.1 ps in ``u_link0`` to
  ``u_link3`` (``func``, SS, the clock tree check). A flat session outside
  the flow, in ``shift`` at FF on the final layout with the check's own
  design reading, took each partition's registers of the recovered and
  the core clock (as ``func`` clocks them) and read the worst hold between
  them: recovered to core -1.0, +24.0, +19.5 and +0.5 ps in ``u_link0`` to
  ``u_link3``, each on ``u_fifo.entry_data[0][127]`` to
  ``read_word[127]``; core to recovered, no timed path. The two
  partitions whose core registers arrive latest are the two short ones;
  the figures were not split further into their parts. The alignment should
  aim each chain at its own partition's core registers, or the ECO rounds
  should read the partitions flat in ``shift``; neither is done, and this
  miss keeps release 1.1 open.
- Clock slew: passed at SS, TT and FF in both modes. The top's worst pin
  is 51.8 ps at SS (``clkbuf_leaf_11_u_write_b.second_clock/A``) of 13,195
  core tree pins; the partition's 44.4 ps at SS. The miss of release-1.1
  (63.6 ps on ``clkreach_3_1/A``) and the one seen on release-1.1b's route
  (62.0 ps) are gone.
- Clock tree: core skew across both levels 61.3, 52.1 and 50.0 ps at SS,
  TT and FF (limit 100 ps); core insertion at the partitions' flip-flops
  514.3 to 531.2 ps and recovered insertion 244.4 to 245.3 ps at SS
  (limits 595 and 350 ps); in ``shift`` every tree within 61.3 ps at SS.
- Hold account: the top's 1,988 hold cells are 202.50 um2 of 4,826.15
  um2, 4.20 % (limit 10 %); the partition's 641 are 1.75 % (limit 8 %);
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
- The top's floorplan check: passed.

Outside ``make signoff``, in the same folder after it:

- ``scripts/fixed_paths.tcl`` at SS on the final extraction: read path
  +63.8 ps, switchover path +13.3 ps, partition to held payload +487.3 ps
  and held payload to buffer macro +321.5 ps, no hold cell on any of them.
- ``make hold-account`` wrote the hold account tables and
  ``scripts/model_tables.tcl`` the model check and insertion tables of the
  integration notes from this run.
- ``make pictures`` drew the layout pictures from the final databases.
- ``make top-eco-agreement``: the threshold-voltage step's own reading and
  the sign-off command's agree on the worst 20 endpoints of each check and
  corner within +0.3 ps (setup SS), +0.0 ps (hold SS) and +0.0 ps (hold
  FF), but not for setup at FF: FAIL, all 20 endpoints 3.1 ps apart
  against the 3 ps tolerance (release-1.1: +1.0 ps). All 20 are paths from
  the input port ``out_ready``, each read 3.1 ps better by the step
  (``u_playout.retry_seq[10]``: 191.5 against 188.3 ps). The port's input
  delay counts from the mean clock arrival at the port registers, which
  the constraints take when they are read; the step's session reads SS and
  FF together and the command one corner a session, so the likely cause is
  that reference, taken differently at FF. It was not traced further.
  Those paths have 188 ps of setup at FF; at SS, where setup binds, the
  readings agree within 0.3 ps.

Partition views against flat timing
-----------------------------------

``make view-agreement``, run on the release's layouts after the sign-off
runs, reads the top's slack across the partition boundary with the
partitions' views, as the sign-off command does, and flat. Worst slack
difference of each class, view less flat, ps, and the largest difference
at any one endpoint, in ``func`` (``shift`` gave the same differences at
every corner)::

  class    check     SS           TT           FF
  write    setup   +0.7 (+1.5)  +0.6 (+1.7)  +10.8 (+11.8)
  write    hold   +12.8 (+20.8) +8.5 (+13.3)  +0.4 (-1.7)
  tod      setup   +0.9 (+0.9)  +0.6 (+0.6)   +0.4 (+0.4)
  tod      hold    +0.6 (+1.4)  +0.5 (+1.3)   +0.3 (+0.9)
  status   setup   -0.2 (-0.8)  +0.3 (+1.2)   +6.5 (+7.1)
  status   hold   +11.5 (+12.4) +7.2 (+8.0)   +0.0 (-1.0)

As in release-1.1 (``runs/release-1.1.rst``), where each check binds,
setup at SS and hold at FF, every class agrees within 0.9 ps and every
endpoint within 1.7 ps, and the class figures over 3 ps are hold at SS and
TT and setup at FF on the write and status paths, all on the optimistic
side, from the one clock-to-output table that each corner's view holds.
Those paths have at least 33.6 ps of hold at TT and 321.5 ps of setup at
FF here. The check marks each of them FAIL against its 3 ps tolerance; it
is not part of ``make signoff``.

Figures that moved from release-1.1
-----------------------------------

The record check compared every figure with ``runs/signoff.csv`` and found
each within its tolerance (16 of 16 items for the partition, 111 of 111
for the top); the file was not written again. The partition is release-1.1's
layout. For the top, against release-1.1's record:

- setup at SS +6.5 to +7.9 ps and hold at FF in ``shift`` +4.7 to +4.3 ps
  (``func`` +5.4 ps in both): a layout of its own from the clock trees on
  (repeaters spaced along the router's path, the final full global route),
  closed by the same ECO margins and the threshold-voltage step's setup
  pass, here with three swaps.
- hold cells 2,009 (4.24 %) to 1,988 (4.20 %); cell area 4,884.6 to
  4,884.5 um2; placed cells 35,984 to 35,973; wire length 708,001 to
  709,871 um.
- the sign-off command's clock skew 72.8 to 59.3 ps, and the project's core
  skew across both levels 74.9 to 61.3 ps at SS, on trees whose upper nets
  the final full global route keeps on M5 and M6; the change was not
  traced to its registers.
- the worst clock-path transition at the top 63.6 to 51.8 ps at SS.
- read path +73.7 to +63.8 ps and switchover path +18.6 to +13.3 ps at SS,
  on the new layout; not traced further.

Not covered
-----------

- No single uninterrupted run of the release commit c981aeb from an empty
  folder was made; the run above kept the stages up to the first ECO round
  from its starts at 5e86523 and 7f80412, whose inputs equal c981aeb's.
- The sign-off command's ``lock`` item does not apply in a clone outside
  the project's workspace, where it finds no locked limits to compare.
- Mutant 13 survives at the release, since the sign-off command counts no
  extra bench there; mutant 18 of the partition survives and cannot change
  a port (``runs/bench-001-mutants.rst``).
- Which of the second ECO round's changed nets made its estimate 18.9 ps
  better than the route was not traced.
- The ECO's final reading and the command's differ by 3.1 ps on the 20
  worst setup endpoints at FF (``out_ready`` paths), over the 3 ps
  tolerance; the cause given above is not confirmed.
- In this run the ECO rounds' split of load pins over the slew limit
  still looked the pin up by the timer's name, so a bus register's pin
  would have been left with a line in the log; none came up. Commit
  e4159e7 changes that after the run.
- Paths to and from the SRAMs rest on their typical-only timing view, and
  are estimates.
