Second ECO round on the routed top
==================================

Runs top-018 and top-019 start from top-017's routed database after its
first ECO round (``6_3_eco``, layout of commit cbbb40d) and add a second
round, ``flow/eco_final.tcl`` (``make top-eco-final``, database
``6_4_eco``, record ``reports/6_4_eco.txt``), which the final stage now
reads. Placement, tree, global and detailed routing and the first round
are top-017's, unchanged. The partition is link-014, unchanged.

Why a second round
------------------

The first round balances the clock groups again on the extraction and then
repairs. Its repairs judged the clock nets that the balancing had just
changed on the placement estimate: on top-017 its hold repair reached
+15.0 ps at FF on that estimate, and the routed result read -11.5 ps. The
worst such path (a state memory's write mask, ``u_state_a.update_mask[16]``
to ``wmask_in[22]``) has no hold cell at all after the first round, and its
memory clock runs through three balancing buffers that the first round
added (``clkbal_clkmem_u_state_a_u_ram_u_macro_e1_*``), whose last net is
21.5 fF long. The second round edits no tree above the leaves, so it judges
clocks on their extraction and estimates only the data nets and the few
leaf clock nets that it changes.

In order, it:

- moves a clock pin over the slew limit (62 ps at SS, which is 60 ps at TT
  by the ratio of top-017's worst pin, 70.4 against 65.8 ps) to a leaf net
  of the same clock domain (same gate or group buffer) within 30 um that
  arrives within the balance tolerance, or else gives it a clock buffer of
  its own beside it, if the paths its register launches have the room;
- repairs slew and capacitance, then setup by sizing, buffering and pin
  swaps;
- gives endpoints still short of setup a later clock (a buffer ahead of
  their clock pins on one leaf net), where every path that those registers
  launch keeps the buffer's delay plus the margin;
- repairs hold in ``func``, mends what the repair leaves with delay cells of
  its own (chained while the largest falls short), renews the estimate and
  mends once more;
- puts delay cells ahead of endpoints whose hold falls short only in
  ``shift`` (from a shift session with ``scan_en`` free, before the
  repairs): a ``scan_in`` port into a partition's chain, which ``func``
  does not time for hold;
- legalizes only the changed cells, routes the changed nets again, extracts,
  and records ``func`` and ``shift`` before and after.

First run, top-018 (commit f67750e)
-----------------------------------

Margins of 5 ps for setup and 10 ps for hold. Two earlier starts were
stopped before routing: on the first, insert_buffer numbered the name given
to a delay cell, which the script then did not find; on the second, the
hold mend left the mask pins at -3.0 ps. A timing query inside the loop
over the repair's path ends crashed a test session on the same database,
and the mend now collects its endpoints first; with that, the mend took
each mask pin past the margin with one delay cell (for instance
``wmask_in[22]`` from -10.0 to +26.5 ps).

The round's record (its own sessions; the ``shift`` rows keep ``scan_en``
free, as the flow does, so they are not the sign-off command's ``shift``
mode)::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing    ths_ps  slews  worst_ps
  before  func   SS         -11.9      39    -191.3      30.7       0       0.0      2     -35.5
  before  func   FF         181.6       0       0.0     -11.5      16    -124.3      0       0.0
  after   func   SS          -5.4      15     -41.2      31.3       0       0.0      1      -5.5
  after   func   FF         181.9       0       0.0      -3.1       6     -17.2      0       0.0

  clock pins given a buffer of their own: 1
  endpoints given a later clock: 0
  delay cells for shift hold: 4
  cells added: 111 (HB1 21, HB2 3, HB3 3, HB4 79, 5 buffers), resized 6, swapped 20
  nets rerouted: 239, router violations: 0, run time 3797 s

The bank select register over the clock slew limit got its own buffer
(``clkslew``), with its clock pin's slew from 70.4 to 12.9 ps at SS on the
estimate and its arrival from 514.1 to 518.3 ps. The four ``scan_in`` pins
of ``u_link3`` got 14.6 to 37.7 ps of delay each.

Setup repair reached +6.8 ps on the estimate and hold +10.0 ps (the margin);
routed, they read -5.4 and -3.1 ps, 12 and 13 ps worse, and one slew pin
repaired on the estimate read 325.5 ps. These differences set the margins of
the second run.

Sign-off of top-018 (``signoff run signoff/psw_top.toml``, not recorded,
outputs in ``build/signoff/psw_top_018``): setup passes at SS in both
modes (the round's own session read -5.4 ps; the two differ in how they
read the extraction, which was not traced), and the clock slew passes
(the pending rows for both now fail as unused). Open: hold -3.1 ps at FF
in both modes on 6 endpoints, all the state memory's mask inputs
(``u_state_a.update_mask[16]`` to ``wmask_in[23]``), and one pin at
325.5 ps against 320 ps at SS (``_26667_/A``). The ``scan_in`` misses into
``u_link3`` are gone.

Second run, top-019 (commit 1f48850)
------------------------------------

Margins of 18 ps for setup and 20 ps for hold, and slew and capacitance
repaired with a 10 % margin, from the differences above.

The round's record::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing    ths_ps  slews  worst_ps
  before  func   SS         -11.9      39    -191.3      30.7       0       0.0      2     -35.5
  before  func   FF         181.6       0       0.0     -11.5      16    -124.3      0       0.0
  after   func   SS          -3.2       7     -15.5      43.5       0       0.0      0       0.0
  after   func   FF         182.1       0       0.0      -2.2       2      -4.4      0       0.0

  clock pins given a buffer of their own: 1
  endpoints given a later clock: 8 (behind clkskew_1 to _3, channel 2's group)
  delay cells for shift hold: 7
  cells added: 829 (789 HB4, 15 HB1, 4 HB2, 4 HB3, 17 buffers), resized 21, swapped 32
  nets rerouted: 1692, router violations: 0, run time 4220 s

The 20 ps hold margin brought 867 endpoints under repair, against 110 at
10 ps, and 552 hold buffers went in before the mend. The setup repair reached
+16.0 ps on the estimate (8 endpoints short of the 18 ps margin); three leaf
groups of 6, 1 and 1 endpoints then got a later clock.

The two mask pins that still miss hold show why the estimate missed: the
mend put a delay cell ahead of each of the ten mask pins that
``place12580`` drove, one pin at a time, and then renewed the estimate by
reading the extraction again. The extraction still carried that net as it
was routed before the round, 50.5 fF to ten pins, so the driver kept its old
delay (34 to 36 ps at FF) on the estimate. Routed, the net carries 4.4 fF to
the delay cells and the driver takes 17.8 ps, and the first pins mended come
out 2.2 ps short. Reading the extraction back over nets that a round has
changed gives them their old wires; the next round must leave such nets to
the estimate.

A step that mends the last few ps by threshold voltage alone (no cell moves,
so the extraction stays exact) was tried on top-019's database and left out
of this layout. It meant to swap only the data path's cells and then the
launching register's leaf clock buffer, but the timer lists a path's pins
endpoint first, so its runs swapped clock tree buffers too (the trunk buffer
among them on the last). One run reached -0.6 ps with one clock buffer
swapped, the last +1.6 ps with four, at a setup cost of 4.4 ps on its own
reading. No such database was used; the step, with the pin order fixed, is
kept apart for the next run.

Sign-off (top-019)
------------------

``signoff run signoff/psw_top.toml --record`` on the layout of commit
1f48850 gave SIGNOFF OPEN: 28 checks pass (DRC, LVS, IR, clocks, electrical
among them) and slack is open on the two mask pins, which
``signoff/pending`` lists. Setup passes at every corner in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-017
     - top-018
     - top-019
   * - Verdict
     - FAIL (clock slew)
     - FAIL (hold; unused pending rows)
     - OPEN (hold, 2 endpoints)
   * - Setup, SS / TT / FF (``func``)
     - -11.9 / +121.9 / +183.0 ps
     - +6.5 / +122.9 / +183.8 ps
     - +9.6 / +123.9 / +184.1 ps
   * - Hold, SS / TT / FF (``func``)
     - +30.7 / +19.2 / -11.5 ps
     - +31.3 / +19.9 / -3.1 ps
     - +43.5 / +31.2 / -2.2 ps
   * - Hold, SS / TT / FF (``shift``)
     - +10.0 / -7.1 / -13.4 ps
     - +14.1 / +6.5 / -3.1 ps
     - +29.5 / +23.8 / -2.2 ps
   * - Hold endpoints failing at FF
     - 16 (``func``), 19 (``shift``)
     - 6 and 6
     - 2 and 2
   * - Slew over 320 ps (SS)
     - 2 pins, 355 ps
     - 1 pin, 325.5 ps
     - none
   * - Clock slew, worst (TT, limit 60 ps)
     - 65.8 ps
     - 53.1 ps
     - 52.7 ps
   * - Port skew of ``core_clk`` (SS)
     - 16.6 ps
     - 16.7 ps
     - 16.6 ps
   * - Clock skew (sign-off command's figure)
     - 72.5 ps
     - 89.1 ps
     - 88.2 ps
   * - IR drop (worst rail)
     - 1.89 %
     - 1.90 %
     - 1.89 %
   * - Placed cells, cell area
     - 35,080, 4,738.4 um²
     - 35,191, 4,749.3 um²
     - 35,909, 4,823.3 um²
   * - Power (TT, workload)
     - 180.8 mW
     - 180.8 mW
     - 180.8 mW

The sign-off command's clock skew rose from 72.5 to 88-89 ps with the
second round, whose only clock edits are the bank select register's own
clock buffer (its arrival +4.2 ps at SS on the estimate) and, on top-019,
three later-clock buffers; which arrival sets the new figure was not traced.
The project's clock tree check, which judges the 100 ps limit across both
levels, is in the own checks below.

Fixed paths (``scripts/fixed_paths.tcl`` on the sign-off command's SS
extraction of top-019): read +80.7 ps and switchover +25.3 ps, no hold cell
on either; write, partition to held payload, +458.6 ps with no hold cell;
write, held payload to buffer macro, +200.8 ps with 4 hold cells, which the
20 ps hold margin put on the macro's data inputs (top-017: +307.5 ps, none).

The mutant check passes (96.7 % and 100 %); its one survivor at the top,
mutant 13 (the configuration memory's clock inverted, ``psw_config_ram``
line 10), also survived in top-017's release run and has no bench check
that catches it yet.

Own checks (top-019)
--------------------

- Flat timing fails only on the sign-off command's hold miss: -2.2 ps at FF
  on the two mask pins, in ``func`` and ``shift``; setup passes (+9.6 ps at
  SS) and top-017's ``shift`` misses on ``scan_in`` into ``u_link3``
  (-22.8 ps) are gone.
- The clock tree check passes at every corner and mode: core skew across
  both levels 91.2, 70.5 and 64.2 ps at SS, TT and FF (top-017: 74.6, 61.1
  and 59.2 ps), core insertion 457.7 to 467.6 ps at the partitions'
  flip-flops and recovered insertion 264.9 to 265.6 ps at SS.
- The hold account passes: 2,843 hold cells, 6.00 % of the standard-cell
  area (budget 10 %). It counted only cells named ``hold*`` and so had left
  out the ECO rounds' own delay cells (``eco2_hold*``, ``eco_shift*``: 29 on
  top-019); it now counts them, and its planted-fault test still passes.
- The scan shift simulation passes on both levels with the hand-off's chain
  order file made again from top-019 (``make handoff``), the four-state
  simulation passes, the floorplan check and the floorplan figures pass.
- The clock slew check finds no clock-path slew limit in the constraints
  and judges nothing.
- The model check fails its 10 ps tolerance, as on top-015: input setup at
  ``scan_in``, ``scan_en`` and ``core_rst_n`` up to -47.9 ps at SS (the
  ``scan_in`` ports now carry the delay cells for shift hold), outputs
  latest up to +31.7 ps at SS on ``scan_out``, and outputs earliest up to
  +58.8 ps at SS, since the model holds only the latest clock-to-output.
  Input hold agrees within 22 ps.

CI in a clean clone with an empty home folder passed at commit c3c95b1
(7 passed, 0 failed).

What the next run takes from this one
-------------------------------------

- Reading the extraction back over nets that a repair has changed gives
  them their old wires. Both ECO rounds renew their estimate that way (the
  first after each balancing round, the second after its clock pin moves and
  between its hold passes); they must leave the changed nets to the
  estimate, for instance by reading an extraction without those nets.
- The threshold-voltage step, with the path's pins taken from the start.
- The partition's views without their output load, and the first ECO round
  on the shared procedures (both prepared apart from this layout, since they
  move every stage of the top).
