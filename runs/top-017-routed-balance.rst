Clock groups balanced on the routes, ECO stage
==============================================

Run top-017 carries the fixes that the sign-off of top-015 called for: the
read path's bank select register split by half (record ``rtl-002``), the
clock groups and shift trees balanced again at global routing and once more
on the extraction in a scripted ECO stage after detailed routing, and the
flow's final report reading its parasitics back from the SPEF file. The
partition is link-014, unchanged (its sign-off was run again on this
session's build and passed with the same figures).

Why the groups drifted
----------------------

Top-015's groups were balanced to within 25 ps by the placement estimate
at the tree stage, and came out 414 to 505 ps once extracted. Neither
estimate before detailed routing is good enough to balance on. On top-015's
own database, the global-route estimate read every group late, by an amount
that grows with the group's distance along the trunk (group mean arrival at
SS, ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Global-route estimate
     - Extraction
     - Difference
   * - ``free_centre``
     - 457.2
     - 419.8
     - 37.4
   * - ``u_playout.u_load_gate.u_cell``
     - 451.9
     - 415.1
     - 36.8
   * - ``u_link0``
     - 516.6
     - 473.7
     - 42.9
   * - ``u_write_a.u_first_gate.u_cell``
     - 540.7
     - 494.8
     - 45.9
   * - ``clkmem_u_buffer_b_u_bank0_low``
     - 495.8
     - 424.5
     - 71.3

The trunk's buffers alone gathered 27 ps of this by the centre tap and 51 ps
by the east pin channel. The wire capacitance of the long trunk nets agreed
within 31 % either way, so the error lies mostly elsewhere (the estimate's
resistance or its delay model), which was not traced further.
Balancing at global routing is therefore a first step, and the last one is
made on the extraction, where the estimate cannot mislead.

What changed
------------

- At global routing the groups are found again in the database (below each
  tap, through the balancing and repair buffers) and brought to a fixed
  target by adding or removing balancing buffers in rounds, each followed by
  an incremental route; the shift trees follow. The tree's edits left nets
  marked invalid that the routed estimate does not clear, and the next repair
  stopped with ``EST-0104`` (twice, before the fix); a placement estimate
  ahead of the routed one clears them.
- The ECO stage (``reports/6_3_eco.txt``) extracts the routed database,
  balances the groups and the shift trees on that extraction, repairs slew,
  setup by sizing and threshold voltage only, and hold with a 15 ps margin in
  the functional mode, legalizes only the changed cells, and routes again the
  nets whose pins changed.
- The final report had read top-015's worst setup as +22 ps, from timing
  taken straight from the extractor, where the same parasitics read back from
  the SPEF file give the sign-off command's -54.3 ps. It now reads the file.

ECO dry run on top-015
----------------------

The ECO stage, stopped before its detailed route, on top-015's routed
database (``reports/6_3_eco.txt``, figures by the extraction before and by
estimate for the changed nets after):

::

  tree: rebalance round 0, groups 414.4 to 504.9 ps, target 483.0 ps, 21.9 ps a buffer, 18 groups to change
  tree: rebalance round 2, groups 468.7 to 486.9 ps, target 477.0 ps, 21.9 ps a buffer, 0 groups to change
  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing
  before  func   SS         -54.3      76   -1185.0      32.2       0
  before  func   FF         210.6       0       0.0     -17.6      44
  estimate func   SS          -8.8      15     -86.4      39.6       0
  estimate func   FF         198.0       0       0.0      15.3       0

The shift trees came to within -4.9 to +10.0 ps of the core registers.

Placement repeats
-----------------

Top-017's placement, run a second time from the same database at 8 threads
while other runs loaded the machine, wrote a byte-identical ``4_place.odb``
and scan chain file. The earlier difference between two placements was not
seen again. The partition's global route also repeated byte for byte, and
the final stage's SPEF differed only in its date line, which the flow now
writes as not recorded, so the views after it rebuild only when the
layout changes.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - top-017
   * - Placement, WNS at SS (ideal clocks)
     - -0.0 ps (1 endpoint), utilization 62.6 %
   * - Tree stage
     - groups 406 to 431 ps by the placement estimate
   * - Global routing
     - no overflow; groups 436.5 to 558.3 ps by the routed estimate,
       487.7 to 518.9 ps after four rounds; setup -29.6 ps (60 endpoints,
       the state sweep into ``u_state_b.update_data``), hold -7.4 ps
       (10 endpoints), 1,907 hold cells
   * - Detailed routing
     - 0 violations after the fifth pass (70 minutes at 8 threads)
   * - ECO stage
     - groups 456.3 to 504.9 ps to 458.7 to 479.9 ps on the extraction,
       shift trees within -6.2 to +10.2 ps of the core registers; 157 cells
       added (122 of them hold cells, 22 balancing buffers), 8 resized, 35
       swapped in threshold voltage, 17 removed; 329 nets routed again with
       0 violations (68 minutes in all)

The ECO stage's record (``reports/6_3_eco.txt``), by its own sessions on
the extraction before and after (the shift rows keep ``scan_en`` free, as
the flow does, so they are not the sign-off command's ``shift`` mode)::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing    ths_ps  slews  worst_ps
  before  func   SS         -11.3      51    -303.4      36.9       0       0.0     15     -69.2
  before  func   FF         168.2       0       0.0     -20.4      45    -284.4      0       0.0
  after   func   SS         -11.9      24    -147.2      30.7       0       0.0      2     -35.5
  after   func   FF         182.0       0       0.0     -11.5      16    -124.3      0       0.0

Routed before the ECO, top-017 already read -11.3 ps where top-015 read
-54.3 ps in the same session. The ECO's sizing-only setup repair left the
worst path as it was (RSZ-0062) and halved the failing endpoints.

Sign-off (top-017)
------------------

``signoff run signoff/psw_top.toml --record`` on the layout of commit
cbbb40d gave SIGNOFF FAIL: every check passes but slack and electrical
(open) and clocks, where one clock pin misses the 60 ps clock slew limit at
TT (65.8 ps at ``u_buffer_b.u_select_high.select``). That register, new with
this run's RTL change, stands in plane B's high pin channel, and the tree
builder put it on a leaf net whose other ten registers lie about 50 um away.
Its row was added to the pending list after the run.

``signoff run signoff/psw_top.toml --release`` on the same layout, where
nothing may be open, gave SIGNOFF FAIL with slack, clocks and electrical
failed and the other 27 checks passed (DRC, LVS and IR among them).
``signoff run signoff/psw_link.toml --release`` gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-015
     - top-017
   * - Setup, SS / TT / FF (``func``)
     - -54.3 / +129.3 / +189.6 ps
     - -11.9 / +121.9 / +183.0 ps
   * - Setup endpoints failing at SS
     - 76
     - 24
   * - Hold, SS / TT / FF (``func``)
     - +38.4 / +18.3 / -5.7 ps
     - +30.7 / +19.2 / -11.5 ps
   * - Hold, SS / TT / FF (``shift``)
     - -32.2 / -24.6 / -26.1 ps
     - +10.0 / -7.1 / -13.4 ps
   * - Hold cells
     - 2,069 (4.40 %)
     - 2,030 (4.37 %)
   * - Port skew of ``core_clk``, SS / TT / FF
     - 39.0 / 40.8 / 41.6 ps
     - 16.6 / 7.7 / 11.6 ps
   * - Core skew across both levels, SS / TT / FF (clock tree check)
     - 106.5 / 94.6 / 91.5 ps
     - 74.6 / 61.1 / 59.2 ps
   * - Slew over 320 ps (SS)
     - 9 pins, 411 ps
     - 2 pins, 355 ps
   * - Clock slew over 60 ps (TT)
     - none
     - 1 pin, 65.8 ps
   * - IR drop, VDD / VSS
     - 1.75 / 1.80 %
     - 1.67 / 1.89 %
   * - Read / switchover path slack (SS)
     - +157.0 / +8.9 ps
     - +79.8 / +23.3 ps
   * - Write path slack (SS), partition to held payload / to buffer macro
     - +391.4 / +310.7 ps
     - +458.4 / +307.5 ps
   * - Power (TT, workload)
     - 180.8 mW
     - 180.8 mW

No hold cell lies on the read, switchover or write paths (``scripts/fixed_paths.tcl``
on the sign-off command's SS extraction). The top-015 core skew figures are
from the clock tree check with its corrected walk, run on top-015's sign-off
outputs. The remaining setup misses are the schedule's latency pipeline
(``stage2_latency_b`` to ``stage3_latency_three``), the state sweep into
plane B's ``update_data`` and ``out_ready`` into the playout's retry
registers; the worst hold miss in ``func`` is a state memory's mask input,
and in ``shift`` the ``scan_in`` ports into ``u_link3``'s chains. None of
them was analysed further in this run.

Own checks
----------

- Flat timing fails with the sign-off command's ``func`` figures. In
  ``shift`` it reads -9.8, -20.4 and -22.8 ps at SS, TT and FF on 1, 2 and
  19 endpoints (the ``scan_in`` ports into ``u_link3``'s first scan
  flip-flops and a state memory's mask input), where top-015 had 275.
- The clock tree check passes at every corner and mode (core skew across
  both levels as above, every tree within 100 ps in ``shift``).
- The hold account passes (4.37 % for the top, 1.72 % for the partition).
- The scan shift simulation passes on both levels with the hand-off's chain
  order file, the four-state simulation passes, and the floorplan check
  passes on the placed top.
- The floorplan figures pass. The clock slew check finds no clock-path slew
  limit in the constraints and so judges nothing; the sign-off command's
  clock check reads the one miss above.
