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

Survivor 18 and an rx reset within a core reset
-----------------------------------------------

The argument for survivor 18 above rested on two facts: the read side's
request is seen before an rx reset ends, and nothing is written before the
delineator is back in SYNC. An rx reset released while the core reset is
still held, for longer than the delineator needs to acquire, removes the
second. The partition bench's run ``test=rx_reset_in_core_reset`` covers that
case. It starts an rx reset of the minimum length 9 and 4 core cycles before
the core reset, together with it and 20 core cycles into it, and holds the
core reset 60, 90, 150 and 250 rx cycles past the rx release, against the 30
words that the delineator needs for SYNC. Traffic runs through both releases
and ``cell_ready`` stays high. From the first cycle after the core reset the
scoreboard checks every cell, and only cells that start within seven words
of the release may be missing. ``link_sync`` must be high by the sixth core
cycle and ``link_fault`` low by the sixteenth, and no cell may be bad,
dropped or cut. The run simulates 4 µs in about 0.1 s.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Mutants caught, overall and control
     - Survivors
   * - before, commit 5c494ec
     - 11
     - 96.7 % and 100 %
     - 18
   * - with ``test=rx_reset_in_core_reset``
     - 12
     - 96.7 % and 100 %
     - 18

::

    PASS  bench        16 of 16 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 162 s
            note: survivor 18 (all): rtl/link/link_fifo.v:116: the value after 'end else if (request_seen) begin' stuck at 0, in the logic of u_fifo.flush_busy

The mutant survives because it cannot change a port. It differs from the
design only at an ``rx_clk`` edge at which the write side is out of reset,
in WAIT (``flush_busy`` high, ``flush_ack`` low), and does not see the
request. There the design stays in WAIT and the mutant goes to IDLE. WAIT is
entered only by an rx reset and left at the first edge that sees the
request, and both versions agree everywhere else. The mutant therefore
changes nothing unless ``request_seen`` is low at the first edge after an rx
reset.

Let e1 be the first ``rx_clk`` edge at which the write side sees its reset,
and r1 the first edge after ``rx_rst_n`` rises. The reset synchronizer holds
the write side in reset at r1 and r2, so r3 is its first edge out of reset,
and ``request_seen`` at r3 is ``flush_request`` as captured at r1. The rx
reset lasts at least eight ``rx_clk`` cycles, so r1 comes at least seven
periods (8.4 ns) after e1. From e1 until r3 the busy flag is high and the
acknowledge low. Both cross in the same two-flop synchronizer, and the read
side acts on them from the third core edge after e1 (c3). Up to c2,
REQUEST can still leave for RELEASE on a stale acknowledge. RELEASE then
returns to IDLE at c3, and IDLE enters REQUEST at c4 on the busy flag. A
core reset enters REQUEST directly. REQUEST is left only on a high
acknowledge, which cannot come before r3, so the request is high from c4
until after r3. c4 falls at most four core periods (3.8 ns) after e1, or
4.7 ns with a late-resolving first stage, at least 3.7 ns before r1.
``request_seen`` is therefore high at every r3, and the mutant's registers
equal the design's in every cycle after the first reset. At power-up the rx
reset synchronizer may need one more edge, which leaves 2.5 ns.

The argument needs the rx reset's minimum length, counted in cycles of a
running ``rx_clk``, and a running ``core_clk``. The sign-off proof starts
from zeros with every input free, so it allows rx resets of any length, and
it stops undecided:

::

    No output failed in 7 frames.  Time =     0.05 sec
    Reached limit on the number of timeframes (8).
    Output 1 of miter "spread" was asserted in frame 11.  Time =     1.68 sec

A scratch lock-step simulation, outside the repository, ran the design and
a copy with the mutant's change side by side through the bench's ten tests,
three seeds each. ``flush_busy`` was equal in every cycle and no port differed.
With the rx reset cut to 0.3 of a cycle, or pulsed while ``rx_clk`` was
stopped, ``flush_busy`` differed for about two cycles at each reset, and
still no port changed, because no word is written before the delineator is
back in SYNC, long after the flush has closed.

The bench's new checks were each seen to fail on a planted fault (``make
test-link-bench``): with the delineator held by the core reset, and with a
write side that writes while the request is still high.
