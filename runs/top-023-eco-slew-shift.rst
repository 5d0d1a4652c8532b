ECO rounds that split a slow partition input and repair shift hold
===================================================================

Run top-023 is top-022 from its routed database on, with the ECO rounds of
commit c29aa10, at 14 threads: both ECO rounds, the threshold-voltage step,
finish, GDS and the top's views. The stages up to detailed routing kept
top-022's databases, since their stamps matched the committed files. Two
changes to the rounds answer top-022's two sign-off misses
(``runs/top-022-eco-margins.rst``):

- After the slew repair, a load pin that still reads over its slew limit
  on its extracted wire gets a buffer halfway between its net's driver and
  the pin, and the slew repair runs again on the new nets.
- The delay cells for shift hold serve every endpoint that the shift list
  names and whose functional hold keeps the margin (before, every endpoint
  timed for hold in ``func`` was passed over), and stop at the functional
  setup margin. The second round's shift session also lists what still
  falls short after its route (``reports/6_4_eco_shift_hold_after.txt``).

Before the run, the partition's GDS in the build folder was found to be
link-015's: link-016's finish had rewritten its DEF, and the GDS step had
not run since. It was made again from link-016's DEF, and the partition
was judged again into ``build/signoff/psw_link`` with ``--record``:
SIGNOFF PASS, 27 checks (record not applicable, since it wrote the
figures), every figure equal to link-016's. ``runs/signoff.csv`` holds the
partition's figures of this release from that run.

First round
-----------

Its record (``reports/6_3_eco.txt``), with the margins of 8 ps setup and
5 ps hold::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing  slews worst_ps
  before  func   SS         -30.8      17    -127.6      43.9       0     18    -59.6
  before  func   FF         194.0       0       0.0      -4.0       8      9    -47.1
  before  shift  FF        1470.9       0       0.0     -29.2      13      9    -47.1
  estimate func  SS          -4.0      12     -24.4      36.7       0      0      0.0
  estimate func  FF         192.2       0       0.0       5.1       0      0      0.0
  after   func   SS          -5.3      15     -43.1      36.5       0      0      0.0
  after   func   FF         192.1       0       0.0       4.9       0      0      0.0
  after   shift  FF        1470.9       0       0.0     -28.8       5      0      0.0

  estimate less routed slack, worst endpoints of the estimate:
    hold FF      -1.2 ps at u_state_b.u_ram.u_macro/wdata_in[15]
    hold SS      -0.6 ps at u_write_a.first_held_payload[224]$_DFF_P_/SI
    setup FF     +2.9 ps at scan_out[2]
    setup SS     +3.6 ps at scan_out[2]

  load pins over the slew limit given a buffer halfway from their driver: 1
  cells added: 25 (8 HB4xp67, 12 BUFx12f and BUFx16f of the rebalanced
    groups, 4 BUFx4, 1 BUFx4f)
  hold cells of the standard-cell area: 1964, 4.16 % before, 1972, 4.18 % after
  nets rerouted: 65, router violations: 0
  run time: 3643 s

The round's log names the split pin: ``u_link3/tod[5] at 337.98 ps``,
behind the new buffer ``eco_slew_118874``. After the round no pin reads
over its slew limit at either corner.

With the margins of 8 and 5 ps the round put 8 delay cells in, where
top-022's first round, at 10 and 15 ps, put 146.

The setup difference of +3.6 ps is on ``scan_out[2]``, an output port
whose path (a ``set_max_delay`` in ``func``) has 187.4 ps of slack at SS
on the round's routed extraction. The rounds' agreement is taken over the
20 worst endpoints of every path group (``find_timing_paths
-group_path_count 20``), so it includes the port group's paths, whose
slack is hundreds of ps. The record gives only the largest difference of
each check and corner; the register paths' own differences were not
listed apart in this run.

Second round
------------

Its record (``reports/6_4_eco.txt``)::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing
  before  func   SS          -5.3      15     -43.1      36.5       0
  before  func   FF         192.1       0       0.0       4.9       0
  before  shift  FF        1470.9       0       0.0     -28.8       5
  estimate func  SS           8.1       0       0.0      36.5       0
  estimate func  FF         192.1       0       0.0       5.1       0
  after   func   SS           8.1       0       0.0      36.1       0
  after   func   FF         192.0       0       0.0       5.0       0
  after   shift  SS        -397.4     128  -20629.9      28.4       0
  after   shift  FF        1470.7       0       0.0       4.8       0

  estimate less routed slack, worst endpoints of the estimate:
    hold FF      -0.2 ps at u_write_b.first_held_payload[509]$_DFF_P_/SI
    hold SS      +0.6 ps at u_write_a.second_held_payload[129]$_DFF_P_/SI
    setup FF     -2.4 ps at scan_out[13]
    setup SS     -5.8 ps at scan_out[13]

  delay cells for shift hold: 7
  cells added: 24, resized: 0, threshold voltage swapped: 1
  hold cells of the standard-cell area: 1972, 4.18 % before, 1980, 4.18 % after
  nets rerouted: 57, router violations: 0
  run time: 3624 s

The shift list before the round named seven endpoints; the log gives the
delay each got and its functional setup slack::

  u_link3/scan_in[3]                      -28.8 ps short, 37.1 ps added, setup 781.4
  u_link3/scan_in[2]                       -8.9 ps short, 14.6 ps added, setup 808.1
  u_registers.request_q$_DFF_P_/D          -6.3 ps short, 20.8 ps added, setup 1645.2
  u_link3/scan_in[1]                       -3.0 ps short, 15.3 ps added, setup 896.1
  u_registers.address_q[7]$_DFFE_PP_/D     -0.0 ps short, 12.6 ps added, setup 1638.2
  u_link3/scan_in[0]                       +3.7 ps short, 14.6 ps added, setup 881.9
  u_state_b.u_ram.u_macro/wdata_in[0]      +4.9 ps short, 36.1 ps added, setup 401.7

After the route the round's own shift session lists one endpoint under
the 5 ps margin, ``u_link3/scan_in[2]`` at +4.8 ps, and none under 0.

The setup difference of -5.8 ps is on ``scan_out[13]``, whose path has
458.3 ps of slack at SS; as in the first round, it is a port path of the
``set_max_delay`` group. The threshold-voltage step found no hold miss and
swapped nothing (221 s).

The hold cells went from 1,964 (4.16 % of the standard-cell area) after
routing to 1,980 (4.18 %) after both rounds; top-022 had 2,114 (4.44 %)
and top-020 2,843 (6.00 %).

Sign-off
--------

``signoff run signoff/psw_top.toml --record -j 14`` on top-023's final
database, with the partition judged into ``build/signoff/psw_link`` just
before (not a release run)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed, 2127 s
  PASS  levels       1 of 1 items passed
  N/A   record       109 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS psw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of that report at the top's binding corners:

- setup +8.1 ps at SS in ``func`` (``decision_slot[0]`` to
  ``switch_pulse``); hold +5.0 ps at FF in both modes, on the state
  memory's write data pin ``u_state_a.u_ram.u_macro/wdata_in[31]``.
- the worst slew at SS 288.5 ps against 320 ps; ``u_link3/tod[5]`` is no
  longer among the pins the report names.
- hold in ``shift`` at FF: ``reg_req`` to ``u_registers.request_q`` +12.9
  ps (top-022: -5.1 ps), ``reg_addr[7]`` +14.3 ps, and the partition scan
  inputs from +5.1 ps (``u_link3/scan_in[2]``, which the round's own shift
  session read at +4.8 ps) to +19.5 ps.
- power 182.9 mW at TT on the workload, cell area 4,880.4 um2, wire length
  706,676 um.

Figures that moved from release 1.0's record
--------------------------------------------

``runs/signoff.csv`` now holds this release's figures from link-016's
and top-023's sign-off runs. Against release 1.0's record:

- ``psw_link`` cell area 2,664.98 to 2,686.26 um2 (+21.3): the 180 spare
  cells are 20.21 um2, and the partition's hold cells went from 627
  (45.71 um2) to 641 (46.73 um2); its clock-tree cells are the same 484
  (106.14 um2), counted on both final databases by cell name and by the
  clock nets they drive. Setup slack +15.9 to +25.9 ps, hold slack +10.5
  to +7.6 ps, wire length 90,377 to 90,700 um, power 8.948 to 8.958 mW:
  the partition was placed and routed again with the spare cells.
- ``psw_top`` cell area 4,823.28 to 4,880.41 um2 (+57.1): the 520 spare
  cells are 58.38 um2, and the hold cells are 1,980 (4.18 % of the
  standard-cell area) against top-020's 2,843 (6.00 %). Release 1.0's
  top database is no longer in the build folder, so its clock-tree and
  logic cells were not counted against this one.
- ``psw_top`` power 180.8 to 182.9 mW: the clock power is 5.77 mW against
  3.60 mW in release 1.0's report, with the trees built to the 60 ps
  clock-path limit; the partitions count 4 x 8.958 mW (the macro figure
  160.79 against 160.75 mW). Setup slack +9.6 to +8.1 ps and hold slack
  +3.5 to +5.0 ps follow the new trees and the ECO margins of 8 and 5 ps.
  Wire length 709,556 to 706,676 um.

Each of these moves lies within the command's tolerance (2 % of the
figure, or 2 % of the period, 18.8 ps, for a slack). They were recorded so
that the release run compares with this release's own figures.

Own checks
----------

Run on top-023 and link-016 after the sign-off runs, each target on its
own (not as one ``make signoff``):

- ``make checks``: clock tree, clock slew, hold account and floorplan
  figures passed. Flat timing failed at first in every mode and corner on
  "124 unclocked register/latch pins": every one is the tied clock pin of
  a spare flip-flop of either level, which the script then counted as an
  unconstrained endpoint. The script now sets those pins aside by name and
  fails any other unclocked register pin (commit 6c0bfb2; its test deletes
  ``reg_clk`` and is caught); run again, flat timing passed.
- hold account: the top's hold cells 1,980, 201.74 um2 of 4,822.03 um2,
  4.18 % (limit 10.0 %); the partition's 641, 1.75 % (limit 8.0 %); the
  spare cells apart (520 and 180).
- clock tree at SS in ``func``: core clock skew across both levels
  78.9 ps (limit 100 ps).
- ``make model-check``: every port class within its tolerance at SS, TT
  and FF in both modes (273 lines passed, 0 failed).
- ``make scan-shift four-state``, ``make scan-enable-check`` and
  ``make top-check-floorplan`` passed.
- ``make top-eco-agreement`` failed at first: setup at SS -16.3 ps on the
  paths from the input port ``out_ready``, hold at SS +12.4 ps on
  ``out_valid``, every register path +0.0 ps. The check's own ECO reading
  read the constraints before the extraction and not again after it, as
  the ECO's last stage does, so the port budgets counted from another
  reference arrival. With the constraints read again over the extraction
  (this commit's ``scripts/eco_agreement.tcl``) the ECO's reading and the
  command's agree on the worst 20 endpoints within +0.1 ps (setup SS),
  +0.6 ps (setup FF), +0.1 ps (hold SS) and +0.0 ps (hold FF).

The model check's row is taken off ``signoff/pending``, since it passes on
a layout of this release.

The ECO agreement's planted test named its net (``net12580``, a net of an
earlier layout) and no longer reached the memory pin it was written for:
on top-023 it failed setup instead of hold at FF. It now finds the net of
the pin that binds hold at FF on top-023,
``u_state_a.u_ram.u_macro/wdata_in[31]``, in the extraction, and its copy
of the extraction keeps bracketed pin names as written (the list rewrite
had braced them, which the reader refused). Run again: the check fails
hold at FF on that pin by +47.4 ps, and passes the other three groups.
