ECO rounds of release 1.1 and their margins
===========================================

Run top-022 is the top of main on link-016's views: the views that take
the clock transitions the top delivers (commit e985b23), the spare cells,
and the trees to the 60 ps clock-path limit. The floorplan came out equal
to top-021's, so power grid and placement were kept (their stamps
matched), and the stages from the clock tree on ran again at 14 threads.
Its ECO rounds are the first on a top of this release; their records are
``reports/6_3_eco.txt`` and ``reports/6_4_eco.txt`` of the run, and the
excerpts below are copied from them.

Before top-022, the first round was run on top-021's routed database in a
scratch folder. Its detailed route stopped at the third iteration, after
82 minutes, with DRT-1231 (no access point) on the scan enable pin of an
unchanged flip-flop, ``u_write_b.second_held_payload[71]``, which abuts a
leaf clock buffer. The rounds now take that pin's net's wires away and
route again when this happens, up to three times (commit 256588f); the
procedure was tried on a stand-in that fails once, not on a real failure,
since top-022's rounds did not meet it.

Routing
-------

Detailed routing ended with 0 violations after 2,693 s at 14 threads
(top-021: 4,535 s at 8). Global routing read setup -38.0 ps at SS on 42
endpoints, the worst from the sweep register to the state memory's update
data (51 levels).

First round
-----------

Run with the margins it then had (setup 10 ps, hold 15 ps), at commit
2c939c1::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing
  before  func   SS         -30.8      17    -127.6      43.9       0
  before  func   FF         194.0       0       0.0      -4.0       8
  before  shift  FF        1470.9       0       0.0     -29.2      13
  estimate func  SS          -3.6       9     -20.3      49.9       0
  estimate func  FF         192.2       0       0.0      13.9       0
  after   func   SS          -5.1      15     -39.7      49.9       0
  after   func   FF         192.1       0       0.0      14.9       0
  after   shift  FF        1470.6       0       0.0     -28.9       5

  estimate less routed slack, worst endpoints of the estimate:
    hold FF      -1.7 ps at u_state_a.u_ram.u_macro/wmask_in[29]
    hold SS      -0.5 ps at u_write_a.first_held_payload[255]$_DFF_P_/SI
    setup FF     +2.9 ps at scan_out[2]
    setup SS     +3.5 ps at scan_out[2]

  cells added: 162 (130 HB4xp67, 15 HB1xp67, 1 HB2xp67, 12 BUFx12f and
    BUFx16f of the rebalanced groups, 4 BUFx4)
  cells resized: 5, threshold voltage swapped: 41, removed: 1
  hold cells of the standard-cell area: 1964, 4.16 % before, 2110, 4.44 % after
  nets rerouted: 323, router violations: 0
  run time: 3278 s

The estimate and the routed result agree within 3 ps on every group but
setup, where the worst difference is 3.5 ps, at SS and FF on the same
output port ``scan_out[2]``, whose path ends in the top's own output
budget. Which of the round's changed nets makes the 3.5 ps on that path was
not traced in this run; it is over the 3 ps asked for by 0.5 ps. The
shift lines of the record at SS read -397 ps of setup in the round's own
shift session, whose scan enable is left free with a 5,000 ps input delay;
that figure is a property of that session and not of the sign-off modes.

Margins
-------

The margins cover the estimate's measured difference plus the partition
views' difference from flat timing at the check's binding corner
(``runs/top-021-routed-trees.rst``: 4.4 ps of setup at SS, 2.0 ps of hold
at FF): setup 3.5 + 4.4, taken as 8 ps, and hold 1.7 + 2.0, taken as 5 ps,
in both rounds (commit ec7bd74). Before, the rounds had 10 and 15 ps and
18 and 20 ps, set when the estimate still read changed nets on their old
wires.

Second round
------------

Run with the new margins, at commit ec7bd74::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing
  before  func   SS          -5.1      15     -39.7      49.9       0
  before  func   FF         192.1       0       0.0      14.9       0
  before  shift  FF        1470.6       0       0.0     -28.9       5
  estimate func  SS           7.8       0       0.0      49.9       0
  estimate func  FF         192.1       0       0.0      14.9       0
  after   func   SS           7.9       0       0.0      49.9       0
  after   func   FF         192.1       0       0.0      14.6       0
  after   shift  FF        1470.3       0       0.0      -6.1       1

  estimate less routed slack, worst endpoints of the estimate:
    hold FF      +0.7 ps at u_write_a.second_held_payload[11]$_DFF_P_/SI
    hold SS      +0.6 ps at u_write_a.second_held_payload[33]$_DFF_P_/SI
    setup FF     -2.4 ps at scan_out[13]
    setup SS     -5.8 ps at scan_out[13]

  delay cells for shift hold: 4
  cells added: 21, resized: 1, threshold voltage swapped: 1
  hold cells of the standard-cell area: 2110, 4.44 % before, 2114, 4.44 % after
  nets rerouted: 59, router violations: 0
  run time: 3504 s

In this round the estimate read hold within 0.7 ps of the routed result,
and setup 5.8 ps pessimistic, again on a ``scan_out`` port path, so the
setup margin is not spent there: the port paths are where the estimate and
the route part most, in both directions, and the register paths agree
within 3 ps. The one shift hold miss left, -6.1 ps at FF, is
``u_link3/scan_in[3]``, which the round gave 37.1 ps of delay on the
estimate against a 28.9 ps miss. Each round's record keeps one slew pin
over its limit by 18.0 ps at SS, which neither round's repair took.

The hold cells of the top went from 1,964 (4.16 % of the standard-cell
area) after routing to 2,114 (4.44 %) after both rounds; top-020 had
2,843 (6.00 %) with the old margins.

The threshold-voltage step found no functional hold miss and swapped
nothing; finish and GDS followed.

Sign-off
--------

The sign-off command on top-022's final database (``signoff run
signoff/psw_top.toml -j 14``, not a release run) failed two groups; the
lines of its log::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_link3/tod[5] 0.338 ns (at most 0.32)
        (the same pin at TT 0.329 ns and FF 0.3245 ns, and in shift)
  FAIL  slack        41 of 42 items passed
        fail hold/shift/FF: -0.005146 ns (at least 0), reg_req to
        u_registers.request_q$_DFF_P_/D; 1 of 13316 endpoints miss

  FAIL  levels       psw_link: no run of its own has judged this GDS
  FAIL  record       110 of 111 items passed
        fail power_mw: 147.12, recorded as 180.81 (within 3.62)
  SIGNOFF FAIL psw_top (not signed off): 26 passed; failed: slack,
  electrical, levels, record

Its setup slack is +7.9 ps at SS. The other 26 groups passed, drc and
mutants among them. ``levels`` failed because link-016 was judged into a
folder of its own (``build/signoff_l16``) and not where ``make signoff``
puts it. ``record`` compares with release 1.0's figures in
``runs/signoff.csv``: its power figure fell from 180.8 to 147.1 mW, whose cause
was not traced here, and the figures of this release must be recorded by
a run with ``--record`` before a release run can compare them. The
project's own checks, the model check and the ECO agreement were not run
on top-022.

Both misses were read again from top-022's final database and the rounds'
logs after this record was first written, which corrected two of its
first statements (the pin is a partition input, not an output, and the
second round did list the shift endpoint):

- ``u_link3/tod[5]`` is an input of the partition. Its net is driven by a
  BUFx16f buffer of the top at (220, 51) um, left of ``u_link2``, and runs
  to ``u_link2/tod[5]`` at (247, 48) um and on to ``u_link3/tod[5]`` at
  (364, 48) um along the partitions' upper edge. The extraction gives it
  4.2 kOhm, 3.2 kOhm of them past ``u_link2``'s pin, and 44.8 fF, of which
  23.8 fF couple to two neighbouring nets. Every other ``tod`` pin of the
  partitions reads at most 235.1 ps at SS. The slew repair judges the net
  on its estimated wire, which meets the limit, so neither round buffered
  it.
- The second round's shift list (``reports/6_4_eco_shift_hold.txt``) had
  ``u_registers.request_q$_DFF_P_/D`` at -6.3 ps, and its log says "also
  timed for hold in func (42.9 ps), left to that repair": the step that
  gives shift endpoints delay cells passed over every endpoint timed for
  hold in func, whether or not func hold fell short, and the functional
  repair had nothing to do there. The miss comes from the register port's
  input delay in ``shift``, which counts from a core register (clock at
  409.0 ps at FF), while ``u_registers.request_q`` is clocked through the
  register clock's shift mux at 475.0 ps.
- ``power_mw`` fell from 180.8 to 147.1 mW because the command counts each
  partition with the power of the partition's own run only when that run
  judged the partition's GDS (1.0's power group says "each psw_link counts
  with the 8.948 mW of its own run"); with ``levels`` failing, the
  partitions counted only what their views state, and the macro power fell
  from 160.7 to 125.0 mW, 4 x 8.9 mW. The standard cells' own figures moved
  little, except the clock power, 3.6 mW in 1.0 and 5.8 mW here, which
  follows the trees built to the 60 ps clock-path limit.
- The partition's GDS in the build folder was still link-015's when
  top-022 and ``build/signoff_l16`` were run: link-016's finish rewrote
  its DEF, and the GDS step had not been run again. It was rewritten from
  link-016's DEF before the run that follows this one (the file's size is
  unchanged).

The rounds were changed (commit c29aa10): a load pin that still reads over
its slew limit on its extracted wire after the slew repair gets a buffer
halfway from its driver, and the shift delay cells serve every endpoint
whose functional hold keeps the margin, stopping at the functional setup
margin. The next run is top-023.
