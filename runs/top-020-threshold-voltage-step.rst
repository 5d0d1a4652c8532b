Threshold-voltage step on the routed top
=========================================

Run top-020 starts from top-019's routed database after the second ECO
round (``6_4_eco``, layout of commit 1f48850) and adds one step,
``flow/eco_vt.tcl`` (``make top-eco-vt``, database ``6_5_eco``, record
``reports/6_5_eco.txt``), which the final stage now reads. Everything up to
the second round is top-019's, unchanged, and so is the partition
(link-014).

Cause
-----

Top-019 missed hold by 2.2 ps at FF, in both modes, on two mask inputs of
a state memory (``u_state_a.update_mask[16]`` to ``wmask_in[22]`` and
``[23]``). The second round had mended them with delay cells to its 20 ps
margin, but on an estimate that still carried the mask driver's net as it
was extracted before the cells took its loads (50.5 fF against 4.4 fF once
routed), so the driver came out 17 ps faster than the round had judged.

Fix
---

The step swaps cells of the short path to the next slower threshold
voltage (SL to L to R). The flavors share their layout, so no cell moves
and no wire changes, and the second round's extraction stays exact for
every net; the step reads it for both corners. A swap stands only while
every path out of the cell keeps 10 ps of setup in the step's session,
which reads setup about 12 ps below the sign-off command. Registers and
clock gates are never swapped. The path's pins come from the timer
endpoint first, so they are reversed before the launching register is
found; an earlier version did not, and its trial runs on top-019 swapped
clock trunk buffers. Those runs were not used.

The step's record::

  stage   mode   corner  setup_ps failing    tns_ps   hold_ps failing    ths_ps
  before  func   SS          -3.2       7     -15.5      43.5       0       0.0
  before  func   FF         182.1       0       0.0      -2.2       2      -4.4
  after   func   SS          -3.2       7     -15.5      43.5       0       0.0
  after   func   FF         182.1       0       0.0       3.7       0       0.0

  threshold voltage swaps: 2
    place12580 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_R
    place12581 BUFx5_ASAP7_75t_L BUFx5_ASAP7_75t_R
  run time: 104 s

The step's session read the two pins at -2.2 ps before the swaps, as the
sign-off command had, and the launching register's leaf clock buffer was
not needed. The two buffers drive the mask bits of both halves, in series
(from the sign-off command's hold report, FF, ``func``)::

  0.2515 ^ u_state_a.update_mask[16]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
  0.2902 ^ u_state_a.update_mask[16]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_R)
  0.3090 ^ _23516_/Y (AO21x1_ASAP7_75t_R)
  0.3141 v _23517_/Y (INVx4_ASAP7_75t_L)
  0.3325 v place12581/Y (BUFx5_ASAP7_75t_R)
  0.3535 v place12580/Y (BUFx5_ASAP7_75t_R)
  0.3837 v eco2_hold_119549/Y (HB1xp67_ASAP7_75t_R)
  0.3843 v u_state_a.u_ram.u_macro/wmask_in[22] (fakeregfile_128x64)
  0.3805   data required time
  0.0038   slack (MET)

Sign-off
--------

``signoff run signoff/psw_top.toml --record`` on the layout of commit
fb17d64 gave SIGNOFF FAIL with 28 checks passing and one failing: the slack
check passed every timing item and failed only the two ``signoff/pending``
rows for hold, under which nothing failed any more. The rows were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-019
     - top-020
   * - Setup, SS / TT / FF (``func``)
     - +9.6 / +123.9 / +184.1 ps
     - +9.6 / +123.9 / +184.1 ps
   * - Hold, SS / TT / FF (``func``)
     - +43.5 / +31.2 / -2.2 ps
     - +43.5 / +31.2 / +3.7 ps
   * - Hold, SS / TT / FF (``shift``)
     - +29.5 / +23.8 / -2.2 ps
     - +29.5 / +23.8 / +3.5 ps
   * - Hold cells
     - 2,843 (6.00 %)
     - 2,843 (6.00 %)
   * - Sign-off
     - SIGNOFF OPEN, hold
     - every check passes; FAIL only on the two unused pending rows

The hold figures by corner are the sign-off report's, as the hold account
gives them; the project's flat timing check reads the same worst hold at
FF (+3.7 ps in ``func``, +3.5 ps in ``shift``). Power, IR drop,
DRC, LVS, clocks, port skew and the other figures are top-019's to the
tenth, since no wire changed.

Own checks on top-020: flat timing passes at SS, TT and FF in both modes;
the clock tree check passes unchanged (core skew across both levels 91.2,
70.5 and 64.2 ps); the hold account passes (2,843 cells, 6.00 %); the
floorplan check and figures, the scan shift simulation (with the chain
file that ``make handoff`` rebuilt from the new netlist) and the four-state
simulation pass. The clock slew check judges nothing, as before.

Left
----

- The hold margin at FF is thin (3.5 to 3.7 ps on the mask pins). The
  stale-extraction error of the ECO rounds remains in the scripts: a later
  round must leave the nets that a repair changes to the estimate.
- Mutant 13 (the configuration memory's clock inverted) survives again.
