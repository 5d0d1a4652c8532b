Mutants of both benches
=======================

The first mutant runs of both levels decided which checks the benches
needed. Each survivor was answered with a check written from the
specification. Three survivors remain at the top and one in the partition.

.. list-table::
   :header-rows: 1

   * - Level
     - First run, overall and control
     - After the added checks
   * - ``psw_link``
     - 96.7 % and 95.0 % (survivors 18 and 100)
     - 96.7 % and 100 % (survivor 18)
   * - ``psw_top``
     - 70.0 % and 85.0 % (9 and 3 survivors)
     - 96.7 % and 90.0 % (survivors 14, 104 and 106)

The partition's survivor 18 lets the write side of the FIFO leave WAIT one
cycle after an rx reset, without waiting for the read side's request. Every
read side state raises the request within about four core and three rx edges,
which the minimum rx reset of eight cycles plus its synchronizer covers, and
the delineator needs six good cells before any word is written. A lock-step
comparison of the mutated and the real partition over every test and 60 more
resets at other offsets showed no difference at the ports.

At the top, survivor 14 clocks the configuration memory on the falling edge.
Its inputs come from rising-edge logic and are stable through the cycle, and
its phase 0 read is used only in phase 1, so zero-delay simulation shows no
difference. It is a timing question, which sign-off's timing checks answer.
Survivor 106 holds a write to ``SLOT_STATUS`` (read-only) until the slot's
turn, where it is still ignored. The interface merges every ``SLOT_STATUS``
access into the slot's next turn, so both behaviours meet it. Survivor 104
gives about a third of link 0's cells the previous cell's arrival time,
about 6 ns early. The specification gives no absolute latency, and the
crossing's own jitter is about 2 ns, so a check would rest on statistics.

The top's checks added against the first survivors: counters read zero after
power-up, plane B's state words differ from plane A's by the skew, latency
saturates, link 2 is reset alone, link 1 counts exactly seven bad cells after
regaining SYNC, a short clock pause causes no switch, a turn's plane choice
moves only its own slot, and an acquisition from plane B alone clears plane
A's stale entries.

After the retiming changes the draw moved and brought in a mutant of the
negative rate limit (``-limit`` with one bit stuck), which survived because
no run drove a slot to its negative limit. Slot 9 of ``test=registers`` now
gets a target of three entries, which reads the slot as early, with a 32 LSB
limit and a slew of 16, and the scoreboard's limit check then catches it.

The falling-edge configuration memory came back in later draws (mutant 13
from top-017 on). A scratch monitor on every output port of the top, over
all twelve bench runs, recorded the same changes at the same times for the
real and the mutated design, while the memory's read data changed in the
low phase of ``core_clk`` 1,300 to 11,753 times a run in the mutant and
never in the design. The bench itself may not reach inside the design, so
an extra bench (``tb/psw_top_memories.sv``, ``test=registers``) binds a
checker to every memory macro that fails when its read data change while
``core_clk`` is low. It fails on the sign-off command's mutant 13 netlist
(4,383 errors) and on a copy with the state memory's read clock inverted,
and passes on the design. In CI at commit 38aeaf5 the sign-off command's
mutant run marked mutant 13 caught, by the extra bench's ``test=registers``
run, and left no survivor at the top. The command counts no extra bench at
a release, so the release run release-1.0 still lists the mutant as a
survivor.
