Chuuk-PSW specification
=======================

Chuuk-PSW is one slice of the line card's fabric egress. It receives 80-byte
cells from four fabric links, two for each of the two fabric planes, and plays
out the 128 ODU0 tributary slots of the slice towards the ODU mapper. Every
slot is fed over both planes. The block stores both copies of each cell,
aligned by slot and sequence number, and switches a slot to the other plane
without a gap when its active plane faults or loses a cell.

The design has two levels. The link partition ``psw_link`` is hardened once
and placed four times (``u_link0`` to ``u_link3``). The top ``psw_top`` holds
the playout logic, eleven SRAM macros and the four partitions. Links 0 and 1
form plane A, links 2 and 3 form plane B. Within a plane, the link with the
lower number is the plane's first link.

Rates and sizes
---------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Slot rate
     - 1.24416 Gb/s
     - ODU0
   * - Cell period of one slot
     - 411.52 ns (2.4300 M cells/s)
     - 512 payload bits at the slot rate
   * - Output cell rate
     - 311.04 M cells/s, one cell per 3.416 core cycles
     - 128 slots
   * - Link capacity
     - 166.0 M cells/s
     - 830.08 MHz over five words a cell
   * - Link load at the full slice rate
     - 93.7 %
     - 155.5 M cells/s on each link (64 slots per link)
   * - Core period
     - 941.18 ps
     - 1.0625 GHz
   * - Recovered clock period
     - 1204.58 ps
     - 830.08 MHz at the fast end of 100 ppm
   * - Turn spacing of one slot
     - 384 core cycles, 361.41 ns
     - 128 slots, one turn per three-cycle frame
   * - Plane buffer depth
     - 4 cells per slot, 1646 ns
     - 512 cells per plane in four 256x256 macros

Cell format
-----------

A cell is 80 bytes, carried as five 128-bit words. Byte 0 is sent first. Within
a word, byte 0 of the word occupies bits 127 to 120 and bit 127 is sent first.
Word 0 of a cell holds bytes 0 to 15, and word 4 holds bytes 64 to 79.

.. list-table:: Cell bytes
   :header-rows: 1

   * - Bytes
     - Field
     - Content
   * - 0
     - slot byte
     - bit 7 is the idle flag, bits 6 to 0 are the slot number
   * - 1 to 2
     - sequence
     - 16-bit sequence number of the cell within its slot, most significant byte first
   * - 3 to 6
     - send time
     - 32-bit fabric time of day at which the cell was sent, most significant byte first
   * - 7 to 11
     - spare
     - 40 bits, sent as zero, covered by the CRC and otherwise ignored
   * - 12 to 75
     - payload
     - 64 bytes, payload byte k is cell byte 12 + k
   * - 76 to 79
     - CRC
     - CRC-32 over bytes 0 to 75, most significant byte first

The 96 header bits, in the order sent, are therefore idle (1), slot (7),
sequence (16), send time (32) and spare (40). At the partition's cell port,
payload byte k occupies ``cell_payload[511-8k:504-8k]``, so that the payload
keeps the byte order of the cell. An idle cell (idle flag set) carries no
slot data and is discarded by the partition after its CRC has been checked.
Idle cells count towards delineation like any other cell.

The CRC uses the IEEE 802.3 generator polynomial 0x04C11DB7, without bit
reflection, with an initial remainder of 0xFFFFFFFF and no final inversion
(the parameter set known as CRC-32/MPEG-2). Its check value over the ASCII
string ``123456789`` is 0x0376E6E7. With the CRC appended most significant
byte first, the same computation over all 80 bytes of a good cell gives zero.
An all-zero window therefore never passes the check.

.. list-table:: CRC test vectors
   :header-rows: 1

   * - Input
     - CRC
   * - ASCII ``123456789``
     - 0x0376E6E7
   * - 76 bytes of zero
     - see the reference model, ``crc_vectors``
   * - idle cell, bytes 1 to 75 zero
     - see the reference model, ``crc_vectors``

Scrambling
~~~~~~~~~~

The link is scrambled with the self-synchronous polynomial x^43 + 1 over the
serial bit stream in the order sent. For scrambled bits s(n) the descrambled
bit is d(n) = s(n) xor s(n-43). Over a 128-bit word, bit 127 is the earliest
bit, so the descrambler keeps the 43 last-sent bits (bits 42 to 0) of the
previous word. The descrambler needs 43 bits of history and is correct from
the second word after any gap. The transmit scrambler of the test bench is
t(n) = d(n) xor t(n-43).

Link partition
--------------

The partition has two clock domains. The recovered clock ``rx_clk`` runs the
port registers, the descrambler, the delineator and the write side of the
crossing FIFO. The core clock ``core_clk`` runs the read side of the FIFO, the
assembler, the holding register and the monitor.

.. list-table:: Units of psw_link
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``link_input``
     - rx
     - port registers for ``rx_data`` and ``rx_lock``, lane check
   * - ``link_descramble``
     - rx
     - x^43 + 1 descrambler
   * - ``link_delineate``
     - rx
     - windowed CRC-32, HUNT, PRESYNC and SYNC, word flags
   * - ``link_fifo``
     - rx and core
     - crossing FIFO with Gray pointers and the flush handshake
   * - ``link_assemble``
     - core
     - five words into a cell, drops idle and bad cells, arrival time stamp
   * - ``link_output``
     - core
     - holding register for one cell towards the top
   * - ``link_monitor``
     - core
     - link fault, link sync and event pulses

Lane check
~~~~~~~~~~

The PHY word carries two lanes. Lane 0 is ``rx_data[63:0]`` with lock bit
``rx_lock[0]``, lane 1 is ``rx_data[127:64]`` with ``rx_lock[1]``. A lane is
lost in every cycle in which its registered lock bit is low. While either lane
is lost, the delineator is held in HUNT and no word is written to the FIFO.
The words taken meanwhile still enter the window check.

Delineation
~~~~~~~~~~~

The delineator computes, for every word position n, the CRC check of the
five-word window that ends at word n. The check is computed afresh from the
window's own words at every position. Each word w(i) is first reduced to a
32-bit partial remainder p(i) = w(i) mod G. The window's remainder is the sum
(exclusive or) of p(n-k) multiplied by x^(128k) modulo G, for k from 0 to 4,
added to the constant contribution of the initial remainder. The window is
good when that sum equals the remainder of a good cell. Because no state is
carried from one window to the next beyond the last five partial remainders, a
wrong value caused by an upset, a lane fault or a clock that stopped and
restarted leaves the check after five words. A recursive form, which adds the
new word and removes the leaving one from the previous window's remainder,
would keep such an error for ever, because x^128 is a unit modulo G.

.. list-table:: Delineation states
   :header-rows: 1

   * - State
     - Entered
     - Left
   * - HUNT
     - after reset, on lane loss, from PRESYNC on one bad cell, from SYNC after
       7 consecutive bad cells
     - when any window is good, to PRESYNC, with the cell boundary at that window
   * - PRESYNC
     - from HUNT
     - to SYNC when the cell found in HUNT and the next 5 cells at the expected
       positions (6 in all) are good, to HUNT when one of them is bad
   * - SYNC
     - from PRESYNC
     - to HUNT after 7 consecutive bad cells, or at once on lane loss

In PRESYNC and SYNC, a cell ends every fifth word, at the position fixed when
HUNT was left. Words are written to the FIFO only in SYNC, starting with the
first word of the cell that follows the sixth good cell. Each written word
carries three flags: start (first word of a cell), end (fifth word) and good
(on the fifth word, the window check of that cell). A bad cell in SYNC is
written with good clear, and the assembler drops it and pulses
``bad_crc_pulse``.

Crossing FIFO
~~~~~~~~~~~~~

The FIFO holds ``FIFO_DEPTH`` entries (8 to 14, even, 14 as built) of 131
bits: the word and the start, end and good flags. The write and read pointers
count modulo 2 x ``FIFO_DEPTH`` in a cyclic Gray code, taken from the middle
of the reflected binary Gray code of the next power of two. For a cycle of
length 2D taken from the reflected code of width m, the code of count c is the
reflected code of c + 2^(m-1) - D. Neighbouring codes, including the wrap from
the last to the first, differ in one bit. Each pointer crosses through a
two-flop synchronizer, and every bit's path to it is bounded by the core
period, the shorter of the two periods, so the skew between the bits stays
below the time between two steps of either pointer. Each entry's storage has its own clock gate (``ICGx1``),
enabled only in the cycle that writes the entry. The read side takes the word
from the entry that its pointer selects, which is stable because the Gray
pointer is seen only after the word's write.

A cell that meets a full FIFO is cut short. The word that finds the FIFO full
and the rest of that cell are discarded, and ``overflow_pulse`` is raised once
in the core domain. Writing resumes at the next start word. The assembler sees
a cell without five words and a good end and drops it with ``drop_pulse``.

The read side runs 1.28 times faster than the write side and reads one word in
every cycle in which the FIFO is not empty and the assembler can take it. The
FIFO fills only while the top holds back a cell.

Flush handshake
~~~~~~~~~~~~~~~

A reset of either side flushes both sides through a request and acknowledge
handshake, so that both pointers restart at zero together.

.. list-table:: Flush handshake
   :header-rows: 1

   * - Side
     - States
     - Rule
   * - read (core)
     - IDLE, REQUEST, RELEASE
     - core reset enters REQUEST. IDLE enters REQUEST when the write side's
       busy flag is seen. REQUEST enters RELEASE when the acknowledge is seen.
       RELEASE enters IDLE when the acknowledge is seen low. The request is
       high in REQUEST. Outside IDLE the read pointer is held at zero and the
       FIFO reads as empty.
   * - write (rx)
     - IDLE, WAIT, ACK
     - rx reset enters WAIT. WAIT and IDLE enter ACK when the request is seen.
       ACK enters IDLE when the request is seen low. The busy flag is high in
       WAIT and the acknowledge in ACK. Outside IDLE the write pointer is held
       at zero and no word is written.

Every signal of the handshake crosses through a two-flop synchronizer. The
acknowledge and the write pointer cross through synchronizers of equal depth,
and the write pointer has been zero since the acknowledge rose, so the read
side sees a zero write pointer before it leaves RELEASE. While the handshake
is open the link is faulted. A recovered clock that stops leaves the write side
where it was. The read side then drains the FIFO and reports it empty, and the
monitor raises ``link_fault``.

Assembler and holding register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The assembler collects five words from a start word. A start word in the
middle of a cell restarts the collection, and the partial cell is dropped
(``drop_pulse``). A cell is complete when its fifth word carries the end flag.
If the end word's good flag is clear, the cell is dropped with
``bad_crc_pulse``. A good idle cell is discarded without an event. A good
data cell is stamped with its arrival time, which is the partition's ``tod``
input in the cycle that reads its fifth word, and moves to the holding
register when the holding register is empty or is being emptied in that cycle.
While a complete cell waits for the holding register, the assembler reads no
word.

The holding register presents the cell on ``cell_valid``, ``cell_payload``,
``cell_slot``, ``cell_seq``, ``cell_send_time`` and ``cell_arrival_time``. A
cell is transferred in a cycle in which ``cell_valid`` and ``cell_ready`` are
both high. ``cell_valid`` stays high and the fields stay constant until then.

Monitor
~~~~~~~

``link_fault`` is high while any of the following holds in the core domain: a
lane is lost, the delineator is not in SYNC, the recovered clock has stopped,
the rx side is in reset, or the flush handshake is open. Each condition
crosses on its own. The lane-loss condition is taken from the port register,
four ``rx_clk`` edges before the delineator leaves SYNC, so a lane loss of
fewer than four words can leave ``link_fault`` low for up to four core cycles
before the loss of SYNC reaches it. A write-side heartbeat toggles every
second ``rx_clk`` cycle, crosses through a two-flop synchronizer, and the
recovered clock counts as stopped when the heartbeat has not changed for 64
core cycles. ``link_sync`` is the synchronized SYNC state.
The three event outputs ``bad_crc_pulse``, ``drop_pulse`` and
``overflow_pulse`` are one core cycle high for each event. Overflow events
cross from the rx domain as toggles.

Link details
~~~~~~~~~~~~

The following rules complete the link partition's behaviour.

- A lane loss is marked on each word at the port register and travels with
  the word. The lock bits reset to zero, so both lanes count as lost during an
  rx reset.
- After a reset, during a flush and after a cell has been cut short, the write
  side waits for a start word before it writes again.
- A partial cell left in the FIFO by a lane loss, an rx reset or a loss of
  SYNC gives ``drop_pulse`` when the next start word reaches the assembler. A
  word without a start flag while no cell is being collected is ignored. An
  end flag before the fifth word, or a fifth word without one, gives
  ``drop_pulse``.
- A cell cut after its first word gives ``overflow_pulse`` and later
  ``drop_pulse``. A cell whose start word finds the FIFO full gives only
  ``overflow_pulse``. Overflow toggles that arrive while the write side is
  busy with a flush are ignored, so an overflow just before an rx reset may
  go uncounted.
- The FIFO has a one-word output register on the read side. The arrival time
  is ``tod`` in the cycle in which the assembler takes the fifth word from it.
- The assembler reads the next word only while no complete cell waits or the
  holding register is empty. It needs 5 to 6 core cycles for a cell, against
  6.4 core cycles between cells at the full link rate.
- ``link_sync`` is the synchronized SYNC state alone, so it can be high while
  ``link_fault`` is high, for example while the flush after a core reset is
  open. After a reset ``link_fault`` is 1 and ``link_sync`` is 0.
- The stopped-clock counter restarts at zero on a core reset.

.. list-table:: Latency with ``rx_clk`` at 830.17 MHz and ``core_clk`` at 1062.5 MHz in asynchronous phase
   :header-rows: 1

   * - From
     - To
     - Core cycles
   * - ``rx_clk`` edge at which the port register captures a cell's last word
     - first cycle with ``cell_valid`` high, if the holding register is free
     - 10.4 to 11.4
   * - ``rx_clk`` edge that changes the lock register, the SYNC state or the
       write side's busy flag
     - change of ``link_fault`` and ``link_sync``
     - 2 to 3

Top
---

The top writes each plane's cells into that plane's buffer by slot and
sequence. It reads both buffers at the playout point, selects a plane for each
slot, and sends one cell at a time to the ODU mapper. Its units are listed
below.

.. list-table:: Units of psw_top
   :header-rows: 1

   * - Unit
     - Function
   * - ``psw_clock_root``
     - test clock muxes of every tree, core and reg reset synchronizers
   * - ``psw_west_in``
     - port registers for ``plane_fault`` and ``tod``, tod pipeline to the partitions
   * - ``psw_write`` (one for each plane)
     - takes cells from the plane's two links, checks the sequence window, writes the plane buffer
   * - ``psw_plane_buffer`` (one for each plane)
     - four ``fakeram7_256x256``, two banks of a low and a high half
   * - ``psw_plane_state`` (one for each plane)
     - plane state of every slot in one ``fakeregfile_128x64``
   * - ``psw_schedule``
     - frame counter, calendar, phase accumulators, rate loop, slot configuration in one ``fakeram7_128x64``
   * - ``psw_playout``
     - buffer read, bank and plane select, output register, active plane and pending flags, retry register
   * - ``psw_registers``
     - register port, its crossing into the core domain, status and counters

Buffer addressing
~~~~~~~~~~~~~~~~~

A cell of slot s with sequence q is stored in entry q[1:0] of the slot. Its
bank is q[0] and its macro address is {s, q[1]}. Each bank is a pair of
macros, the low one holding payload bits 255 to 0 and the high one bits 511
to 256. Both planes store the same cell at the same address.

Plane state word
~~~~~~~~~~~~~~~~

Each plane keeps one 64-bit word for each slot. Both planes keep a copy of the
next sequence, and the two copies are always written together.

.. list-table:: Plane state word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``next_seq``
     - sequence of the next cell to play (same in both planes)
   * - 31:16
     - ``high_seq``
     - highest sequence accepted on this plane
   * - 35:32
     - ``present``
     - entry e holds an unplayed cell of this plane
   * - 36
     - ``link``
     - link of the plane that last delivered the slot (0 first, 1 second)
   * - 37
     - ``acquire``
     - the slot is acquiring (same in both planes)
   * - 38
     - ``reported``
     - this plane has delivered a cell since acquisition began
   * - 39
     - ``outside``
     - the last arrival on this plane lay ahead of the window
   * - 55:40
     - ``latency``
     - arrival time less send time of the last accepted cell, as a signed 32-bit
       difference, stored as 0 when negative and as 65,535 above that
   * - 56
     - ``anchored``
     - the acquisition was started by ``outside`` and keeps ``next_seq`` as its anchor (same in both planes)
   * - 57
     - ``late``
     - the last arrival on this plane while the slot was not acquiring lay behind the window
   * - 61:58
     - ``starved``
     - credited turns skipped in a row since the slot last played a cell, up to 15 (same in both planes)
   * - 62
     - ``carried``
     - this plane has accepted a cell of the slot since the slot's last acquisition began
   * - 63
     - reserved
     - written as zero

Slot configuration word
~~~~~~~~~~~~~~~~~~~~~~~

The slot configuration memory holds one 64-bit word for each slot.

.. list-table:: Slot configuration word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``enable``
     - the slot is played out
   * - 2:1
     - ``target``
     - centering target in entries (default 2)
   * - 10:3
     - ``slew_limit``
     - largest change of the rate adjustment in one turn, in LSB of the accumulator (default 16)
   * - 22:11
     - ``rate_limit``
     - largest magnitude of the rate adjustment, in units of 8 LSB (default 250, 2000 LSB)
   * - 38:23
     - ``rate_adjust``
     - current rate adjustment, two's complement, in LSB of the accumulator
   * - 63:39
     - ``accumulator``
     - phase accumulator, one integer bit and 24 fraction bits

The three-cycle frame
~~~~~~~~~~~~~~~~~~~~~

Every core cycle belongs to one of three phases, counted by a free-running
counter that starts at phase 0 in the first cycle after the initialization
sweep. Each memory does one fixed job in each phase, so no arbiter is needed.

.. list-table:: Memory use by phase
   :header-rows: 1

   * - Phase
     - Plane buffer (each plane)
     - Plane state read port
     - Plane state write port
     - Slot configuration
   * - 0
     - write from the plane's first link
     - turn t
     - first link's update
     - read for turn t
   * - 1
     - read for turn t-1, both planes
     - first link's arrival
     - second link's update
     - idle
   * - 2
     - write from the plane's second link
     - second link's arrival
     - retire queue
     - write for turn t-1

The cycle-by-cycle pipeline, its bypasses and the retire queue are specified
in the section on the plane state pipeline.

Arrivals
~~~~~~~~

The top asserts a link's ``cell_ready`` only in that link's arrival phase,
and only after the initialization sweep. A cell transferred in that phase is
checked against the plane state of its slot, read in the same phase with the
pipeline's bypasses applied. The arrival's update is written two cycles later.
Its payload is written to the plane buffer in the first link's case in the
same cycle as the update and in the second link's case one cycle after it.

While the slot is not acquiring, a cell with sequence q is accepted if
(q - next_seq) mod 2^16 is 0 to 3. An accepted cell sets ``present[q[1:0]]``,
raises ``high_seq`` to q if q is later (within the window), records the link
and the latency, sets ``carried``, and clears ``outside`` and ``late``. A cell outside the
window is dropped and counted for its link. It sets ``outside`` and clears
``late`` if it lies ahead of the window, with (q - next_seq) mod 2^16 from 4
to 2^15 - 1. A cell behind the window is normally a late copy of a cell
already played or skipped. It sets ``late`` and leaves ``outside`` unchanged,
because an acquisition started at once could restart the slot behind cells
already played. The restart rule of the section on acquisition covers a
source whose numbering steps back.

While the slot is acquiring, a cell is accepted and written unless it lies
behind the anchor (``anchored`` set and (q - next_seq) mod 2^16 at least
2^15), or the plane has reported and the cell lies four or more behind its
``high_seq`` ((high_seq - q) mod 2^16 from 4 to 2^15), where its entry belongs
to a newer cell. Such a cell is dropped and counted like a cell outside the
window. An accepted cell sets its present bit, sets ``reported`` and
``carried``, and records the link and the latency. It sets ``high_seq`` to q if the plane had not
reported yet, or if (q - high_seq) mod 2^16 is below 2^15, so that a copy
delivered late by the plane's other link never moves ``high_seq`` back. A
cell that raises ``high_seq`` clears the present bits of the sequences that it
passes over (all three other entries when it lies four or more ahead). Each
entry e of an acquiring plane therefore holds the newest sequence up to
``high_seq`` that ends in e, or nothing.
A cell with the idle flag never reaches the top.

Two links of one plane may deliver cells of the same slot. Both are handled in
their own phases like any other arrival, and the later update wins for
``link``, ``latency`` and ``high_seq`` as above.

Playout
~~~~~~~

The calendar gives one turn to each slot in order, one turn a frame, so a slot
has a turn every 384 cycles. At each turn of an enabled slot that is not
acquiring, the slot's accumulator a is increased by the increment

  inc = NOMINAL + rate_adjust,

where NOMINAL = 14734264 (0xE0D3B8) is 384 x 2.43 / 1062.5 with 24 fraction
bits. The slot has a credit when a + inc is at least one. The accumulator
saturates at two less one LSB.

The entry e = next_seq[1:0] is present on plane p if ``present[e]`` is set in
plane p's word and plane p's registered fault is low. Plane p is healthy for
the slot if its registered ``plane_fault`` bit is low and the link that last
delivered the slot on plane p (its ``link`` field) has no ``link_fault``.

At the turn, in this order:

1. If the slot matches the cell in the output register, the taken register
   (a cell taken in the cycle before, not yet in the retire queue) or an entry
   of the retire queue, the turn does nothing. It keeps the credit in the accumulator and
   sets no pending flag.
2. If the slot matches the retry register, also while the retry register
   issues in the read phase before the turn, the turn counts it like a match
   with the output register. It issues no read and keeps the credit, and the
   retry register issues the held read by itself in the next read phase.
3. The active plane moves to the other plane if the cell is present only on
   the other plane, or if the other plane is healthy, the active plane is not,
   and the cell is not present only on the active plane. Otherwise it stays.
   The switch is not revertive. A link fault does not invalidate cells already
   stored, so a cell that is present on either plane is always played.
4. If the slot has a credit or its pending flag, the next cell is played. If it
   is present on the active plane, a read is issued in the turn's read phase.
   If it is present on neither plane, the sequence is skipped and counted as a
   slip, and ``starved`` counts the skip (every other retire clears it). Either
   way the pending flag is cleared. A credit is spent (the
   accumulator loses one) unless the pending flag paid for the cell.

A read carries the slot, the sequence, both planes' present bits as found at
the turn, the plane chosen and the slot's rate adjustment. In the cycle in
which its data arrives, the plane select takes the slot's active plane at that
cycle, corrected by the registered plane faults. If the carried present bit of
the selected plane is clear, nothing is loaded, the sequence is retired and a
slip is counted. Otherwise the output register loads the cell, unless it is
full and ``out_ready`` is low. In that case the data is dropped and the read
is held in the one-entry retry register, which issues it again in the next
read phase, ahead of that phase's turn read. The turn read then takes its
place in the retry register, so a dropped read delays the reads behind it by
one frame until a turn issues no read, rather than waiting up to a round for
a free phase. A read dropped while the retry register is full sets the slot's
pending flag, because its credit was already spent.

A cell is retired when the output register's cell is taken (``out_valid`` and
``out_ready`` high). Retiring writes ``next_seq`` + 1 and clears the entry's
present bit in both planes through the retire queue. A read never changes
state, so an entry cannot be overwritten while its cell waits.

Rate loop
~~~~~~~~~

The slot's position in its window is

  P = (high_A + high_B + 1) / 2 - next_seq + 1 - a - NOMINAL / 2,

computed exactly in units of 2^-24 cell at the turn, with the accumulator a
as read before the turn's increment, where high_p is taken modulo 2^16
relative to ``next_seq``. The late plane's copy of a cell must have arrived
before the cell is played, and the early plane's copy of the cell four
sequences on must not have arrived before the cell is retired. With a skew of
s cells (early plane's copy at time q, late plane's at q + s) cell q may
therefore be played from q + s to q + 4, a window of 4 - s cells. At 0.8 us
of skew (1.94 cells) the window is 846 ns wide. A cell is played at the first
turn after its accumulator reaches one, so its play time spreads over one turn
spacing (361 ns) behind the accumulator's crossing, and the crossing is
placed half a turn spacing ahead of the window's center. With the
accumulator read before the increment and half an increment taken off, P
equals 2 at that point for either sign of s, which leaves 242 ns on each side
of the spread. The arrival phase
of the newest cells moves P by up to one cell between turns, and the loop
averages it out.

While one plane is not healthy, or its ``high_seq`` does not lie 0 to 3 ahead
of ``next_seq``, the healthy plane's ``high_seq`` stands in for the mean. It is
corrected by half the last latency difference of the two planes, limited to
±4,095 ns, converted to cells (latency in tod units of 1 ns, 411.52 ns to a
cell), if ``carried`` is set on both planes, and not corrected otherwise: a
plane that has not carried the slot since its last acquisition began tells
nothing of its latency. The error is P
less the slot's target. The rate target is the error times 2^11 LSB per cell,
limited to the slot's rate limit. The rate adjustment moves towards the rate
target by at most the slew limit in each turn. It is held while neither plane
is healthy and while the slot acquires. Outside acquisition ``high_seq`` is
raised only within the window, so a value more than 3 ahead of ``next_seq``
is stale (a plane that never carried the slot, or stopped carrying it) and
counts like a plane that is behind, in P and in the rule for when the rate
adjustment steps. Each output cell carries its slot's rate adjustment, as read
at its turn, on ``out_rate_adj``.

Acquisition
~~~~~~~~~~~

A slot acquires after a core reset, when it is enabled, when at its turn
nothing is present on either plane while ``outside`` is set on a healthy
plane, and when it restarts as described below. While it acquires the accumulator is held, no cell is played and no
slip is counted. The turn ends acquisition once both planes have reported,
or once one has reported and eight turns have passed (the accumulator counts
them). It computes the start point

  X = (high_A + high_B + 1) / 2 + 1 - target + NOMINAL / 2,

with (2 high_p + 1) / 2 of the reporting plane alone if only one reported,
exactly in units of 2^-24 cell. ``next_seq`` becomes the integer part of X and
the accumulator its fraction, so that the next play falls at the center of the
window as the rate loop defines it. The turn then clears the present bits of
entries whose implied sequence high_p - ((high_p - e) mod 4) lies outside the
new window, clears ``acquire`` and ``reported``, and writes both planes
through the retire queue. Because the newest cells' arrival phases are not
known, the start lies within half a cell of the center. At 0.8 us of skew the
reference model's slot runs keep at least 52 ns from either edge of the window
over eight turn phases. At a skew near zero the first sequence after
acquisition may never have been stored, and it is then skipped as a slip.

An acquisition started by ``outside`` sets ``anchored`` and keeps ``next_seq``
as its anchor, because cells up to the anchor may already have been played.
While it runs, a cell behind the anchor is dropped as the section on arrivals
states. At its end ``next_seq`` is never set behind the anchor. If the integer
part of X lies behind the anchor, (X - anchor) mod 2^16 being 2^15 or more,
``next_seq`` stays at the anchor and the accumulator restarts at zero. An
acquisition after a core reset, an enable or a restart clears ``anchored`` and
has no anchor.

A source whose numbering steps back, as after a reset upstream, delivers only
cells behind the window, and the slot skips at every credited turn. The slot
restarts when at its turn nothing is present on either plane, ``starved`` is 8
or more, and ``late`` is set on a healthy plane. The block covers a plane
skew of up to 0.8 us on its input. Eight skips take at least eight turns
(2.9 us) after the last cell played, so within that skew no copy of a cell
already played arrives once the restart's acquisition begins. A plane whose
copies lag by more than eight turns counts as a source that stepped back, and
its late copies of cells already played are then played again. The restart
then starts an acquisition without anchor and the accumulator at zero. A slot
whose source steps back therefore plays the new numbering again within 24 of
its turns after the first cell behind the window arrives.

Plane faults and the switchover bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``plane_fault`` inputs are registered once at the west edge. That register
drives the plane select directly. In the cycle after a bit rises, every slot
whose active plane is the faulted one moves to the other plane, if the other
plane's registered fault is low. A cell waiting in the output register whose
plane has faulted is read again from the other plane in the next read phase.
The re-read keeps ``out_valid`` high, is exempt from the drop rule, and is
cancelled if the waiting cell is taken first. The turn whose read phase it
takes sets its pending flag. If the other plane lacks the cell, the waiting
cell is dropped and counted as a slip.

Every cell taken six or more core cycles after a rising edge of
``plane_fault`` comes from the surviving plane. The bound is counted edge by
edge in the section on the plane state pipeline.

Resets
------

Each clock domain has its own active-low reset. Each reset is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. Every other flip-flop uses the synchronized reset synchronously. In
scan shift, ``scan_mode`` holds the synchronizers' outputs inactive.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n``
     - 16 core cycles (15.1 ns)
     - The output register, retry register, retire queue, active plane and
       pending flags are cleared, the calendar stops and every
       ``cell_ready`` is low. In the 128 cycles after the synchronized reset
       falls, the top writes an acquiring, empty word into both plane state
       memories and the default word into the slot configuration memory, one
       slot a cycle. Only then do the calendar, ``cell_ready`` and the
       register port resume. The partitions' read sides clear their assembler
       and holding register and flush their FIFOs by the handshake. The core
       side of the register crossing is cleared, and ``reg_ack`` stays low
       until the sweep has finished.
   * - ``rxN_rst_n``
     - 8 cycles of ``rxN_clk`` (9.7 ns)
     - Link N's input registers, descrambler and delineator return to HUNT and
       its FIFO is flushed by the handshake. The link is faulted until it is in
       SYNC again. The top and the other links are not affected.
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk`` (16 ns)
     - The register port's reg side is cleared and ``reg_ack`` falls. The reset
       is synchronized into the core domain and clears the core side of the
       crossing, including a configuration access that waits for its slot's
       turn. Playout is not affected.

The minimum lengths cover the two synchronizer edges, one edge of every
pipeline stage behind them, and the capture of the reg reset by the core
domain's synchronizer, with margin. The initialization sweep runs from a
cleared counter after the release, because a counter that the reset clears
cannot count during the reset. The sweep and the flush handshake complete
after the release without the reset, and no port accepts a transfer until
they have.

Floorplan
---------

The outline is about three times as wide as it is tall. Its long south edge
faces the fabric SerDes and its long north edge the ODU mapper, so that data
enters at the bottom and leaves at the top. The four partitions form the south
row, from ``u_link0`` in the west to ``u_link3`` in the east, 6 um above the
south edge, 5 um from the west and east edges and evenly spaced between them,
with plain channels of at most 10 um. Each link's ports lie on the south edge below its
partition, its recovered clock under the partition's ``rx_clk`` pin, and
``core_clk`` and ``core_rst_n`` lie between ``u_link1`` and ``u_link2``. The plane buffers form the north row, plane A in the west above
links 0 and 1 and plane B in the east above links 2 and 3. A 24 um channel
between the rows carries the ``tod`` pipeline, the partition outputs turning
north and the core clock trunk. The output register, the plane select, the
schedule, the three small SRAMs and the register port's core side lie in the
middle of the north row, under the ``out_*`` ports. The register port and the
scan ports lie on the east edge, the ``plane_fault`` and ``tod`` ports on the
west edge.

.. list-table:: Macro row of one plane, west to east
   :header-rows: 1

   * - Position
     - Macro
     - Orientation
   * - 1
     - bank 0, low half
     - mirrored, pins facing east
   * - 2
     - pin channel of the low half
     -
   * - 3
     - bank 1, low half
     - pins facing west
   * - 4
     - bank 0, high half
     - mirrored, pins facing east
   * - 5
     - pin channel of the high half
     -
   * - 6
     - bank 1, high half
     - pins facing west

Each ``fakeram7_256x256`` is 33.25 um wide and 84.0 um tall with all its pins
on one long edge, so each pair of a half faces one channel. The channel holds
that half's write data fan-out and its bank select, and only 512 bits for each
plane travel to the middle. The bank select is a module of its own
(``psw_bank_select``) that synthesis maps apart from the plane select, because
a flat mapping merges both selects into one gate per bit in the middle, and
all 1,024 read bits of a plane then cross the inner macros. Each half
registers its own copy of the read's bank bit, so that the register is placed
in its channel and drives 256 gates there rather than 512 gates in two
channels. Plane B is the mirror image of plane A. The macros
sit flush with the north edge of the core, so that no short row loses its
taps, and they block M1 to M4, so the top routes over them on M5 to M7.

.. list-table:: Main sizes
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - Partition
     - 108.8 x 41.3 um (4,493 um²)
     - 2,420 um² of synthesized cells with scan at 58 % utilization give a
       4,173 um² core, laid out as 145 rows of 106.6 um, plus the 1.08 um ring
   * - North row
     - 84 um tall
     - height of a 256x256 macro
   * - Outline
     - 473.0 x 157.7 um (74,589 um²)
     - height 6 um + partition + 24 um channel + north row + ring, width
       three times the height
   * - Plain channels between the partitions
     - 8.6 um
     - outline width less the ring, two 5 um side bands and four partitions,
       over three
   * - Farthest read wire
     - about 280 um
     - from the outer channel of a plane to the output register
   * - Farthest write wire
     - about 250 um
     - from ``u_link1``'s holding register to plane A's outer channel

A gap between two macros or partitions is a plain channel, at most 10 um
wide, unless the floorplan names it a logic region and the placement puts
logic there. The logic regions are the channel between the rows, the middle
of the north row and the four pin channels. The partition's outline is held
to 4,530 um² (58 % of its synthesized cell area with its ring) and the top's
to 75,000 um² (the 3:1 outline above). The partition's height sets the
top's: from 147 rows on, the 3:1 outline exceeds 75,000 um².

Spare cells
~~~~~~~~~~~

Each level carries clusters of spare cells for metal-only changes, about
1.5 % of its standard cells, on a grid over every logic region. A cluster
is placed after the scan chains are stitched, so no chain takes its
flip-flop, and detailed placement makes it legal beside its grid point.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Name
     - Cell
   * - ``inv``
     - INVx2
   * - ``buf``
     - BUFx2
   * - ``nand2``
     - NAND2x1
   * - ``nor2``
     - NOR2x1
   * - ``aoi21``
     - AOI21x1
   * - ``oai21``
     - OAI21x1
   * - ``ao22``
     - AO22x1, a mux with the cluster's inverter, since the library has no mux cell
   * - ``flop``
     - SDFHx1, the scan flip-flop of the domain around it
   * - ``tie_logic``, ``tie_flop``
     - TIELOx1, one for the gates' inputs and one for the flip-flop's

Every cell is RVT, so a change can take a faster flavor in place. Each input
is tied low and each output is open. The cells of a cluster are named
``spare_<region>_<index>_<name>``, so an ECO script and a frozen layout's
exceptions match them as ``spare_*``. The gates, buffers and tie cells are
``dont_touch``, and the flip-flop is not, because a ``dont_touch``
flip-flop stops the tree builder.

.. list-table:: Spare clusters
   :header-rows: 1

   * - Level
     - Region
     - Grid
     - Flip-flop domain
   * - ``psw_link``
     - recovered side, the south 60 % of the rows
     - 6 x 2
     - ``rx_clk``
   * - ``psw_link``
     - core side, the north rows
     - 6 x 1
     - ``core_clk``
   * - ``psw_top``
     - row channel, write registers and partition outputs
     - 12 x 2
     - ``core_clk``
   * - ``psw_top``
     - middle, playout logic and output register
     - 4 x 3
     - ``core_clk``
   * - ``psw_top``
     - each of the four pin channels
     - 1 x 3
     - ``core_clk``
   * - ``psw_top``
     - west edge band, ``plane_fault`` and ``tod`` registers
     - 1 x 2
     - ``core_clk``
   * - ``psw_top``
     - east edge band, register port
     - 1 x 2
     - ``reg_clk``

The partition so holds 18 clusters (180 cells, 1.3 % of its 13,530 placed
cells in run link-014) and the top 52 (520 cells, 1.6 % of its 33,066).
A grid point on a macro is left out.

The read path from a plane buffer to the output register is the fixed path
of the design. At the slow corner it takes the macro's access time with its
10 % derate (240 ps), about 170 ps of buffered wire from the farthest
channel, 60 ps for the bank and plane select, and 80 ps for setup,
uncertainty and derate, 550 ps in all against the 941 ps period. The
partitions' holding registers reach their plane's write channels in one cycle
with about 170 ps of wire.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 941.18 ps
     - partition read sides and all of the top but the register port's reg side
   * - ``rx0_clk`` to ``rx3_clk`` (``rx_clk`` in the partition)
     - 1204.58 ps
     - partition input stage, descrambler, delineator and FIFO write side
   * - ``reg_clk``
     - 4 ns
     - register port's reg side
   * - ``scan_clk``
     - 10 ns
     - every tree, in scan shift only

The recovered clocks and ``reg_clk`` are asynchronous to ``core_clk`` and to
each other. In scan shift a clock mux at the root of each of the top's trees
(core, reg, rx0 to rx3) selects ``scan_clk`` under ``scan_mode``, so one clock
drives every tree. The partitions have no mux of their own.

The core root lies at the south center. A trunk of placed clock buffers runs
from it along the channel between the rows, splitting at the middle of each
span, to eleven tap points: each partition's ``core_clk`` pin, each of the
four pin channels of the buffer macros, the center, and the west and east
edges. Below each tap the tree builder grows one leaf tree for the tap's
ungated flip-flops and one behind each clock gate, and it places each gate
and each group buffer at the middle of its flip-flops. No gated group spans
two taps. A write gate whose payload registers feed
both pin channels of a plane is cloned once per channel, so each plane's two
write gates become four, with their enables fanned out. Each SRAM gets a clock
buffer of its own beside its clock pin, fed from the tap of its channel. Each
recovered clock enters at the south edge under its partition's ``rx_clk``
pin, and its tree is the mux and a short wire.

Every pin of every tree is held to the clock-path transition limit of
60 ps at the slow corner, with room for routing. No clock buffer drives a
wire longer than 55 um, so the trunk's spans, the wires from a tap to a
group head more than 30 um away, the shift taps' wires and the wires from
the ``reg_clk`` and ``scan_clk`` ports to their muxes carry repeaters, which
stand off the macros and partitions. The 55 um are measured along the
path that the router takes: it leads a wire around a memory or partition
rather than across it on M6, where the power straps run, so a path whose
row crosses one turns off to pass just beyond it, and its repeaters stand
along that path. Spaced straight across, a 43.7 um wire over a buffer
macro was routed through the row channel in 100.1 um and read 63.6 ps at
SS (run release-1.1). A tap feeds each far head through a
repeater beside the tap, and the last repeater stands just short of the
head, so the balancing chain at the head drives a short wire. The tree is
built on an M5 estimate of its wires, the lowest clock layer, because the
router takes the long clock wires of the row channel down to M4 and M5.

A leaf tree splits until a buffer drives fewer than ten sinks, in clusters
of at most ten flip-flops within 30 um. Sinks that the placer left more
than 45 um from their leaf buffer get a buffer of their own beside it, fed
from that buffer's input, and repeaters on toward them. Toward flip-flops
the repeaters stand at most 45 um apart, because the router takes a net
that reaches flip-flops on the signal layers. The root muxes are SLVT
cells, since a recovered mux drives its partition's 5.3 fF clock pin
directly, and each SRAM clock buffer is a BUFx16f, since a regfile's two
clock pins load it with 50 fF.

Each group (a partition with its view's clock latency, the ungated
flip-flops of a tap, the flip-flops behind one gate, one SRAM) is then brought
to the mean arrival of the latest group by a chain of clock buffers at its
head, in rounds, since the first buffer of a chain also takes over the wire
from the tap. Buffers track the trunk and leaf trees across the corners,
which delay cells would not. The SRAM clock pins so arrive with the write
registers of their channel, and the macros' 50 ps hold checks (55 ps with
the 10 % derate) need about one small delay cell on each input.

In scan shift ``scan_clk`` enters at the east edge and reaches the core
root mux. The reg mux and the four recovered muxes take ``scan_clk`` not
from the port but from a net of the core tree after the core root mux, through
a buffer beside that net's driver. The net is the one whose arrival, plus the
shallow tree's own depth (its mux, wire and, for a recovered tree, the
partition's rx latency from its view), comes closest to the core
flip-flops' arrival, and the remaining difference is taken by clock buffers.
The shallow trees then see the same mix of wire and buffers as the core tree,
so that their leaves arrive with the core leaves at every corner. The taps
lie on no functional path, since ``scan_mode`` holds every mux on its
functional input outside test. Each scan chain is then reordered by
the leaves of the tree, leaves and flip-flops in serpentine order, keeping
its flip-flops, its port buffers and every synchronizer pair.

The insertion limits below name ``core_clk`` and the recovered clocks,
which run only in ``func``, and they are judged there. In ``shift`` every
tree is aligned to the core tree's depth to close hold, so a recovered
tree's insertion cannot be 350 ps there by construction. The shift insertion
of every tree is still measured and reported beside the functional figures,
and in ``shift`` the leaves of all trees are held to the core skew limit of
100 ps.

.. list-table:: Clock targets
   :header-rows: 1

   * - Target
     - Limit
   * - Skew within a partition, each domain
     - 80 ps
   * - Skew of ``core_clk`` across both levels
     - 100 ps
   * - Insertion delay of a recovered clock, with the top's mux and wire
     - 350 ps
   * - Insertion delay of ``core_clk`` at partition flip-flops
     - 595 ps
   * - Transition at every pin of every clock tree, each corner and mode
     - 60 ps

The sign-off command limits the transition at register clock pins to 60 ps
at TT. Clock transitions at SS run 5 % (wire-dominated trunk pins) to 7 %
(register clock pins) above those at TT on the routed top of run top-020,
so 60 ps at TT allows about 63 ps at SS. Both levels' constraints set
``set_max_transition -clock_path 60`` on every clock in both modes. The one
figure holds at every corner, so it binds at SS, where it is 3 ps tighter
than the command's limit, and it covers every pin of a tree: root muxes,
trunk and balancing buffers, clock gates, memory clock buffers and the
partitions' clock pins as well as register clock pins. The trees are built
to meet it at SS.

Two figures describe the skew of ``core_clk``, and they are computed
differently. The sign-off command reports the spread of the rising-edge
clock latency over the top's own registers, each latency taken midway
between its early and late arrival, so the 5 % derates cancel. It times the
partitions by their views, so partition registers and SRAM clock pins are
not counted. The project's clock tree check reads both levels flat at each
corner and takes the late arrival, with the derate, at every ``core_clk``
register and SRAM clock pin. The skew limit above applies to this second
figure. Neither figure is taken between a launch and a capture register.

.. list-table:: Skew of ``core_clk`` on top-020 at SS
   :header-rows: 1

   * - Figure
     - Pins
     - Arrival
     - Earliest
     - Latest
     - Skew
   * - Sign-off command
     - 5,010 top registers
     - midway between early and late
     - 411.1 ps
     - 499.3 ps
     - 88.2 ps
   * - Clock tree check
     - 10,633 (5,010 top, 5,612 partition, 11 SRAM)
     - late
     - 439.4 ps
     - 530.7 ps
     - 91.2 ps

On top-020 the same two top registers set both figures: the earliest is
``u_write_a.second_held_payload[261]`` and the latest
``u_buffer_b.u_select_high.select``, and no path connects them. The
partition registers and SRAM clock pins arrive within that range, so the
two figures differ by the derate alone.

Power
-----

The block has one supply, VDD at 0.7 V, and its ground VSS. The chip feeds
both through bumps on M9, each rail's bumps 50 um apart, and the top's grid
carries them down to the rows, the SRAMs and the partitions' M6 straps.

The static IR drop allowed from the bumps to any cell is 3 % of VDD on each
rail. It is shared between the levels from the measured figures. The
partition alone dropped 0.31 % (run link-004), so it is given 0.6 %, twice
its measured figure, and the top the remaining 2.4 %. A drop inside a
partition adds to the top's drop at its straps.


Scan
----

Every flip-flop but the reset synchronizers is replaced by ``SDFHx1`` and
stitched by placement. Each partition has four chains, two in each of its
clock domains, and the top has four of its own in the core and reg domains.
No chain leaves its clock domain or its level, and none ends on a
synchronizer's first stage. The top brings each of the twenty chains to its
own pair of east ports. The clock gates are ``ICGx1`` behind a wrapper, with
their test enable on ``scan_en``.
