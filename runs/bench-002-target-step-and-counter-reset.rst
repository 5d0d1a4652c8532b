Three one-line faults that the CI checks passed
===============================================

Three one-line changes to the top's RTL passed every check that CI ran at
commit 3bfc25f. Each needed a check that shows it at the ports of
``psw_top``; no RTL was changed for them.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - What it does
     - Check that now fails on it
   * - F1
     - ``rtl/top/psw_registers.v``: the core reset no longer clears
       ``drop_event``, the registered partition drop events
     - The register holds its value through a core reset, and the first
       cycle after the release adds it to the link's count of dropped
       incomplete cells (``LINK_ERRORS`` bits 31:16). From power-up that
       value is unknown; after a core reset in mid traffic it is the drop
       event of the last cycle before the reset.
     - the four-state simulation of the top (``make four-state``), which
       now reads every link counter after the power-up reset
   * - F2
     - ``rtl/top/psw_schedule.v``: ``+ CENTER`` becomes ``- CENTER`` in the
       position error used while both planes are usable
     - The error reads 2 x CENTER (2.12 cells) low, so the rate target sits
       about 4,300 LSB below where the position puts it
     - top bench ``test=switch`` at both skews, the target step with both
       planes usable
   * - F3
     - ``rtl/top/psw_schedule.v``: ``offset_a`` declared ``[15:1]``
     - Plane A's offset keeps bits 14:0 of the difference in bits 15:1, so
       the usable test reads bits 14:1 of the difference, and plane A
       counts as usable only when its ``high_seq`` lies 0 or 1 ahead of
       ``next_seq`` instead of 0 to 3. On plane A alone at 2 or 3
       ahead, the rate adjustment no longer steps.
     - top bench ``test=switch +skew_ns=800``, the target step on plane A
       alone

Target step
-----------

No bench run compared the rate adjustment with what the position asks
for. The rate loop is slow on the position: a rate adjustment of 2^11 LSB
moves it by 2^-13 cell a turn, so in the bench's runs the position stays
where the acquisition placed it and the rate adjustment follows only the
position's own spread. F2 moved the rate adjustment of every slot with
both planes usable towards its negative limit, and F3 froze it on plane A
alone, and both kept within the scoreboard's limit and slew checks.

``target_step`` in ``tb/psw_top_tests.sv`` takes one slot, writes its
configuration with a slew limit of 255 and a rate limit of 4095, waits ten
turns, and takes the mean of ``out_rate_adj`` over the cells of 16 turns,
first at target 2 and then at target 1. By the specification's rate loop
the rate target is the error times 2^11 LSB per cell, so one cell less of
target raises the mean by 2,048 LSB; the check allows 1,024 either way.
The mean at target 2 must lie within 2,048 LSB of zero, which is one cell
of error. The slot then goes back to target 2. ``test=switch`` takes the
step on slot 40 with both planes usable, and on slot 41 on the early plane
alone while the late plane is faulted (plane A at +800 ns of skew, plane B
at -800 ns), where the early plane's ``high_seq`` lies 2 or 3 ahead of
``next_seq``.

Runs of the verilated top bench, seed 1, on the design (commit 3bfc25f's
RTL with this change's bench) and on copies with each fault:

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Mean ``out_rate_adj`` at target 2 and 1, both planes (slot 40)
     - Mean at target 2 and 1, early plane alone (slot 41)
     - Result
   * - design
     - ``test=switch +skew_ns=800``
     - 607 and 2,731
     - plane A: 722 and 2,737
     - BENCH PASS (7.4 s)
   * - design
     - ``test=switch +skew_ns=-800``
     - 607 and 2,731
     - plane B: 722 and 2,820
     - BENCH PASS (7.7 s)
   * - F2
     - ``test=switch +skew_ns=800``
     - -3,613 and -1,612
     - plane A: 732 and 2,747
     - BENCH FAIL (mean at target 2 beyond 2,048 LSB)
   * - F2
     - ``test=switch +skew_ns=-800``
     - -3,613 and -1,612
     - plane B: 730 and 2,828
     - BENCH FAIL (the same)
   * - F3
     - ``test=switch +skew_ns=800``
     - 769 and 2,742
     - plane A: 258 and 258
     - BENCH FAIL (target 2 to 1 moved the mean by 0)
   * - F3
     - ``test=switch +skew_ns=-800``
     - 607 and 2,731
     - plane B: 722 and 2,820
     - BENCH PASS (plane A is the late plane here and is never alone at 2 or 3 ahead)

The step lengthens each ``test=switch`` run from about 2 s to about 7.5 s.
The sign-off command allows the design twelve bench runs, all in use, so
the step went into the two existing ``test=switch`` runs rather than a run
of its own.

Counter reset
-------------

The four-state simulation starts every register unknown and checks that no
control output and no register read is unknown after the resets. It read
``STATUS``, ``SLIPS`` and link 2's ``LINK_DROPS``, but no ``LINK_ERRORS``
word, so F1's unknown count never reached the ports. It now reads
``LINK_ERRORS`` and ``LINK_DROPS`` of all four links. On F1 it reports
``reg_rdata`` unknown for ``LINK_ERRORS`` of each link (read as
``0xxxxx0000``) and ends FOUR STATE FAIL with 4 unknown outputs; on the
design it passes. The four-state simulation of both levels and its
planted-fault check (``make four-state`` and ``make test-four-state``, about
18 s each) now run in CI; before, only ``make signoff`` ran them.

The verilated bench starts every register at zero, so there F1 shows only
if a partition's drop event falls in the last cycle before a core reset.
No bench run places a drop event there: the event comes from a partial cell
in a partition's FIFO reaching the assembler after a crossing, and the
bench cannot see the cycle in which it does. This is listed as a weakness.
