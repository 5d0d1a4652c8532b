Plane state pipeline
====================

This section gives the cycle-by-cycle timing of the plane state, the slot
configuration and the buffer reads. A cycle is named by its frame and phase,
so cycle F.1 is phase 1 of frame F. The turn of frame F serves slot s, the
frame number modulo 128. No access waits for another, and the pipeline has no
stall and no bypass other than those stated here.

Top unit ports
--------------

.. list-table:: Ports of the top's port and buffer units
   :header-rows: 1

   * - Unit
     - Inputs
     - Outputs
   * - ``psw_clock_root``
     - ``core_clk``, ``reg_clk``, ``rx_clk[3:0]``, ``scan_clk``, ``scan_mode``,
       ``core_rst_n``, ``reg_rst_n``
     - ``core_tree_clk``, ``reg_tree_clk``, ``rx_tree_clk[3:0]``, ``core_rst``,
       ``reg_rst`` (both synchronized, active high)
   * - ``psw_west_in``
     - ``core_clk``, ``plane_fault[1:0]``, ``tod[31:0]``
     - ``plane_fault_q[1:0]`` (the west-edge register), ``link_tod[31:0]`` (to
       the four partitions)
   * - ``psw_plane_buffer``
     - ``core_clk``, ``write_enable``, ``write_slot[6:0]``, ``write_entry[1:0]``,
       ``write_data[511:0]``, ``read_enable``, ``read_slot[6:0]``,
       ``read_entry[1:0]``
     - ``read_data[511:0]``, bank selected, in the cycle after ``read_enable``

The buffer's read and write never fall in one cycle, because writes use
phases 0 and 2 and reads use phase 1.

Cycle table
-----------

The table follows turn t, whose state is read in F.0, and the two arrivals of
one plane whose state is read in frame F. Both planes do the same in every
row. A read issued in a cycle returns its data in the next cycle, and a write
issued in a cycle is in the memory from the next cycle on.

.. list-table:: Operations by cycle
   :header-rows: 1

   * - Cycle
     - Turn t (slot s)
     - First link's arrival
     - Second link's arrival
     - State write port
   * - F.0
     - state read of slot s on both planes, configuration read of slot s
     -
     -
     - first link's update of frame F-1
   * - F.1
     - state words merged, configuration word merged with a register access
       to slot s, match check, active and pending flags of s read
     - ``cell_ready`` high, transfer, state read of the cell's slot, cell
       captured
     -
     - second link's update of frame F-1
   * - F.2
     - decision (stage 1), rate stage 1
     - update computed from the merged word and registered
     - ``cell_ready`` high, transfer, state read, cell captured
     - retire queue head
   * - F+1.0
     - read descriptor or queue entry ready (stage 2), queue entry enqueued,
       active flag of s written if the decision moved the slot and pending
       flag cleared at the end, skip counted, rate stage 2
     - update written, cell written to the buffer if accepted
     - update computed and registered
     - first link's update
   * - F+1.1
     - buffer read of both planes (stage 3), pending flag of s set at the end
       if a re-read took the phase, rate stage 3
     -
     - update written
     - second link's update
   * - F+1.2
     - read data, bank select, plane select, output load, drop or slip,
       retry fill, configuration write of slot s
     -
     - cell written to the buffer if accepted
     - retire queue head

The buffer read in F+1.1 is one of three reads, in this priority: the
plane-fault re-read of the cell in the output register, the held read in the
retry register, and the read of turn t. The re-read is issued in every phase
1 in which the output register holds a cell whose plane has faulted (its
registered fault high while the other plane's is low, or such a fault seen
since the cell was loaded). A turn read that it displaces sets the turn's
pending flag at the end of that cycle. A turn read that meets a retry issue
takes the retry's place in the retry register, so the reads behind a dropped
read are delayed by one frame until a turn issues no read. The retry register
is otherwise cleared when its read is issued. The re-read and the turn read are decided from registers
and the west-edge fault register in F+1.1 itself, with no register between
them and the buffer address.

In F+1.2 the plane select is the slot's active flag as the edge that ends
F+1.1 leaves it, moved to the other plane if its own registered fault is high
and the other's is low. The selected plane's carried present bit, and its
registered fault being low, decide the outcome at the clock edge that ends
F+1.2.

.. list-table:: Outcome of read data in F+1.2
   :header-rows: 1

   * - Read
     - Condition
     - Outcome
   * - turn or retry
     - selected plane lacks the cell
     - nothing loaded, retire entry enqueued, slip counted
   * - turn or retry
     - output register full and ``out_ready`` low
     - data dropped, read moved to the retry register if it is empty, else
       the slot's pending flag set
   * - turn or retry
     - otherwise
     - output register loaded
   * - re-read
     - output register empty, or ``out_ready`` high
     - cancelled, because the waiting cell was taken
   * - re-read
     - selected plane lacks the cell
     - output register emptied, retire entry enqueued at the next edge, slip
       counted
   * - re-read
     - otherwise
     - output register loaded with the surviving copy, ``out_valid`` stays high

A cell is taken at every clock edge at which ``out_valid`` and ``out_ready``
are high. Its retire entry waits one cycle in the taken register and is
enqueued at the next edge, so that ``out_ready`` drives only the take, the
output register and the retry register. A re-read that finds the selected
plane lacking the cell passes through the taken register in the same way.

The match check in F.1 compares slot s with the output register, the taken
register, the retry register (also while it issues in F.1) and every valid
retire queue entry, as they stand in F.1. No cell of slot s can enter any of them after F.1 and
before the turn's own read, because the only reads of slot s then possible are
a retry issue in F.1 and a re-read of the output register's own cell, and both
are covered by the check.

The decision in F.2 takes the first row of the following table that applies.
It uses the faults and link faults registered in F.2, and the active flag as
the edge that ends F.1 leaves it, moved as the fault rule moves it in F.2. The
decision writes the flag only when it moves the slot. Otherwise only the fault
rule moves it, in every cycle.

.. list-table:: Turn decision
   :header-rows: 1

   * - Condition
     - Action
   * - slot disabled
     - none, accumulator and rate adjustment kept
   * - a register write in F.1 enables the slot
     - start of acquisition without anchor, accumulator cleared, rate adjustment
       kept
   * - match with the output register or the retire queue
     - none, accumulator set to a + inc (limited to two less one LSB), rate
       loop steps
   * - slot acquiring
     - end of acquisition if both planes have reported, or one has and the
       accumulator reaches 8 with this turn, accumulator set to the fraction of
       the start point X. Otherwise the accumulator counts the turn. With
       ``anchored`` set, a start point behind ``next_seq`` is replaced by
       ``next_seq`` and a zero accumulator.
   * - match with the retry register
     - as a match, and the retry register issues the held read in F+1.1
       because the turn issues none
   * - next cell present on neither plane, ``outside`` set on a healthy plane
     - start of acquisition with anchor, accumulator cleared, rate adjustment
       kept
   * - next cell present on neither plane, ``starved`` at least 8, ``late``
       set on a healthy plane
     - start of acquisition without anchor, accumulator cleared, rate
       adjustment kept
   * - otherwise
     - plane switch, then a read if the cell is present on the new active
       plane, or a skip if it is not, when the slot has a credit or its
       pending flag. The rate loop steps.

The rate loop steps only when at least one plane is healthy and its
``high_seq`` lies 0 to 3 ahead of ``next_seq``.

The configuration access of ``cfg_slot`` = s, with ``cfg_req`` high in F.1,
is taken in F.1. A write replaces bits 22:0 of the word that the turn uses,
``cfg_done`` is high in F.2, and the configuration write in F+1.2 stores the
merged word with the new rate adjustment and accumulator. The read value is
the word as read in F.0.

A register read of a plane state word uses F.1 when that plane's first link
transfers no cell, or F.2 when its second link transfers none. It returns the
memory word without merging, and ``state_done`` is high two cycles after the
read.

Bypass
------

A state read in cycle c returns the memory word, which holds every write up to
cycle c-1, merged through their masks first with the word written in cycle c
and then with the word written in cycle c+1, where each matches the slot read.
A written word therefore stays visible for one cycle after its write, and the
word to be written in the next cycle is taken from its register. No other
value is forwarded. In particular an unwritten retire queue entry is not
forwarded. An arrival sees it only from its write, and a turn that finds its
slot in the queue does not play.

The merged word is used as follows.

.. list-table:: Which writes each read takes
   :header-rows: 1

   * - Read
     - Merged in
     - Write of cycle c
     - Write of cycle c+1
   * - turn, F.0
     - F.1
     - first link's update (read in F-1.1)
     - second link's update (read in F-1.2)
   * - first link, F.1
     - F.2
     - second link's update (read in F-1.2)
     - retire queue head
   * - second link, F.2
     - F+1.0
     - retire queue head
     - first link's update (read in F.1)

An arrival that is written before a queued retire of its slot read the old
``next_seq``, so the retire's clearing of one present bit affects only a copy
of the retired sequence itself. The retire entry needs no correction. The end
of acquisition is computed from the words merged in F.1, so every arrival of
the slot written after F.1 and before the end entry is written (at least the
updates written in F+1.0 and F+1.1) was handled as acquiring. Each such
arrival corrects the waiting end entry of its slot on its own plane while the
entry is in the decision register or the queue. The entry's discard bit for
the arrival's entry q[1:0] is cleared if (q - N) mod 2^16 is 0 to 3 and set
otherwise, where N is the entry's new ``next_seq``.

Retire queue
------------

The retire queue writes both planes in phase 2, one entry per frame, in the
order of entry. Up to two entries are enqueued at one edge.

.. list-table:: Retire queue entries
   :header-rows: 1

   * - Entry
     - Enqueued at the end of
     - Fields written in both planes
   * - retire of a taken cell q
     - the cycle after the one in which it is taken
     - ``next_seq`` = q + 1, ``present[q[1:0]]`` = 0, ``starved`` = 0
   * - retire of a cell q that the selected plane lacks
     - the data cycle (phase 2)
     - as above
   * - skip of a missing sequence q
     - F+1.0 of the turn
     - ``next_seq`` = q + 1, ``present[q[1:0]]`` = 0, ``starved`` = the value
       read at the turn plus one, up to 15
   * - start of acquisition
     - F+1.0 of the turn
     - ``acquire`` = 1, ``reported`` = 0, ``carried`` = 0, ``outside`` = 0, ``late`` = 0,
       ``present`` = 0, ``starved`` = 0, ``anchored`` = 1 for a start by
       ``outside`` and 0 for a start by an enable or a restart
   * - end of acquisition
     - F+1.0 of the turn
     - ``next_seq`` = N, ``acquire`` = 0, ``reported`` = 0, ``starved`` = 0,
       ``present[e]`` = 0 for every entry e whose discard bit is set on that
       plane

The queue has four entries. Count, at every edge, the items that can still
become an entry: the queue entries, the output register, the taken register,
the retry register, and the turn reads decided but not yet resolved at a data cycle. A turn adds
at most one item (a read or an entry), and only at the edge that ends its F.2.
A take, a slip, a drop and a retry issue convert one item into another and add
none. A re-read is never converted into an entry. At the edge that ends a
phase 2, every read issued in that frame has been resolved. If the queue held
an entry during that phase 2, one left and the count did not grow. If it held
none, only the slip of that edge and the cell that left the output register
at that edge or the one before can have entered it or the taken register. The
output register loads only at the edge that ends a phase 2, so at most one
cell left it in those two edges, and the count is at most four: the slip's
entry, that cell and the retry register, or the slip's entry, the output
register and the retry register, plus the turn just decided. The count
therefore never exceeds four, and neither does the queue. The RTL asserts that
no entry is enqueued into a full queue.

Initialization sweep
--------------------

The sweep starts in the first cycle after the synchronized core reset falls.
In each of 128 cycles it writes one slot, in order from slot 0, on both plane
state memories (``acquire`` = 1, every other field zero) and the configuration
memory (``enable`` = 1, ``target`` = 2, ``slew_limit`` = 16, ``rate_limit`` =
250, rate adjustment and accumulator zero). Every flop of the core domain is
cleared by the reset, so the sweep counter cannot count during the reset
without starting from an unknown value. Frame 0, phase 0 and ``init_done``
follow in the cycle after the last sweep write. ``cell_ready`` first rises in
the following cycle, which is phase 1.

Switchover bound
----------------

Edge E0 is the clock edge at which the west-edge register first holds a
raised ``plane_fault`` bit, and cycle k is the cycle that begins at edge Ek.
The input itself changed 520 ps after edge E-1, 0.45 cycles before E0. A cell
whose data arrives in cycle 0 or later is selected with the new fault, so only
a cell that waits in the output register at E0 can be from the faulted plane. Its re-read is issued in
the first phase 1 from cycle 0 on.

.. list-table:: Waiting cell, edge by edge
   :header-rows: 1

   * - Phase of cycle 0
     - Re-read issued in
     - Surviving copy loaded at
     - Last edge at which the faulted copy can be taken
   * - 1
     - cycle 0
     - E2
     - E2
   * - 2
     - cycle 2
     - E4
     - E4
   * - 0
     - cycle 1
     - E3
     - E3

Six cycles after the input changed is 5.55 cycles after E0, so the bound
requires every cell taken at E6 or later to come from the surviving plane. The
latest faulted copy is taken at E4, two edges inside the bound. The active
flags on the faulted plane are moved at E1, and every edge moves them again
while one plane's registered fault is high and the other's is low.
