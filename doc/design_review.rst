Design review
=============

The plan was reviewed before design work by readers who had no part in it
and who worked concrete cases through it. A second set of cases was worked
through the plan later. Each row gives the failing case, its severity, the
fix or the reason for none, and the test or run that covers it. Test names
are bench runs of ``tb/psw_top_tb.sv`` or ``tb/psw_link_tb.sv`` as listed in
the design files, Murphi models under ``model/murphi`` (run by ``make
model``), or flow runs recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With 0.8 us of skew and the loop steering the active plane's fill to
       3, a switch to the late plane puts every later early-plane cell
       beyond the window, so protection is lost silently.
     - serious
     - The loop steers the slot's position, the mean of both planes' fills
       refined by the accumulator, to a target of two entries. The healthy
       plane's fill, corrected by the latency difference while both planes
       carry the slot, stands in while one plane is out.
     - top ``test=switch +skew_ns=800`` and ``test=switch +skew_ns=-800`` (switch each way and back, hitless; a one-cell step of the target moves the mean rate adjustment by 2^11 LSB with both planes usable and on the early plane alone), ``test=workload``, ``test=protocol`` (lone plane case: one plane never carries the slot, no cell lost)
   * - DR-2
     - After reset the next sequence is 0 while cells arrive near 40,000,
       so every cell is dropped and a slip is counted at every turn.
     - serious
     - Each slot acquires after core reset, on enable, and when nothing is
       present while cells arrive outside the window.
     - top ``test=acquire`` (random start sequences, core reset alone in mid traffic, bound on acquisition time), ``test=faults`` (both planes out)
   * - DR-3
     - A retire written in the phase in which the second link reads the same
       slot is undone by the arrival's write-back, so a cell is played twice.
     - serious
     - Every write covers only its own fields through the bit mask, and each
       written word stays in the pipeline for one cycle after its write.
     - Murphi model ``state_pipeline``, top ``test=stalls`` (takes moved through every phase of the frame, scoreboard checks each cell once)
   * - DR-4
     - A cell waiting in the output register is read again at its slot's
       next turn and both copies are taken.
     - serious
     - A turn whose slot matches the output register, the retire queue or the
       retry register does not read, and a re-read is cancelled when the
       waiting cell is taken first.
     - top ``test=stalls`` (stalls of over a round and random stalls), scoreboard checks every (slot, sequence) once and in order
   * - DR-5
     - On a plane fault the surviving plane's entry holds an older cell,
       which is sent as valid.
     - serious
     - A faulted plane's present bits count as clear, reads carry both
       planes' present bits, and a select that finds no cell loads nothing
       and counts a slip.
     - top ``test=faults`` (link fault on one plane, ``plane_fault`` on the other, no stale payload, slips counted)
   * - DR-6
     - The state memories hold unknown present bits after power-up, and a
       core reset between an arrival's state write and its buffer write
       leaves a present bit over an old entry.
     - serious
     - A 128-cycle sweep writes empty, acquiring words and default
       configurations after every core reset, with ``cell_ready`` low and the
       calendar stopped, and the minimum core reset length covers it.
     - top ``test=resets`` (core reset alone and with the others at several phases, accesses in the first cycle after)
   * - DR-7
     - The six-cycle switchover bound had under one cycle of margin for a
       waiting cell.
     - moderate
     - The west-edge register drives the re-read and the plane select
       directly, and the re-read is exempt from the drop rule.
     - top ``test=switchover`` (waiting cell with ``out_ready`` low across the fault in each phase alignment, bench assertion of the six-cycle bound)
   * - DR-8
     - A read dropped while ``out_ready`` is low waits a whole round, and the
       early plane's next cells are dropped as late.
     - moderate
     - A one-entry retry register issues the read again in the first free
       read phase.
     - top ``test=stalls`` (``out_ready`` patterns over every phase of the frame)
   * - DR-9
     - With both planes faulted every slot changes plane at every turn.
     - moderate
     - A slot moves only to a healthy plane, and with neither healthy it
       keeps its plane and holds its rate adjustment.
     - top ``test=faults`` (both planes faulted, one link down on each plane, plane bits steady)
   * - DR-10
     - A short ``plane_fault`` pulse moves only the slots that had a turn.
     - moderate
     - Every active plane bit on the faulted plane moves in the cycle after
       the rise.
     - top ``test=pulses`` (one-cycle and 100-cycle pulses, every slot moved)
   * - DR-11
     - A stale acknowledge completes the first access after a ``reg``
       reset.
     - moderate
     - The reg reset is synchronized into the core domain and clears the
       core side of the crossing.
     - top ``test=resets`` (reg reset during a waiting ``SLOT_CONFIG`` access, access in the first cycle after)
   * - DR-12
     - An early clock tap for the SRAMs uses most of the skew budget and
       still misses hold at the fast corner.
     - moderate
     - No tap. The macro clocks are balanced with the registers, and delay
       cells on the locally driven inputs meet the macro hold checks.
     - not yet run: the clock tree stage, the skew script and the hold account come with the first routed run
   * - DR-13
     - The partitions' clocks had no horizontal layer below their top layer.
     - moderate
     - Partition clocks use M4 and M5, the top's trunk M5 to M7.
     - partition flow settings (clock layers M4 and M5), checked by ``check_floorplan`` on the placed partition; clock slew comes with the routed run
   * - DR-14
     - The nominal increment was 98 ppm fast.
     - minor
     - The exact value, 0xE0D3B8 with 24 fraction bits.
     - top ``test=workload`` (``cycles_per_kcell`` and mean rate adjustment), reference model ``test_rates``
   * - DR-15
     - The header fields added up to 10 bytes.
     - minor
     - 40 spare bits, with the field order stated.
     - reference model ``test_cells`` (CRC vectors), link bench self-check against ``tests/cases/link_cells.hex``
   * - DR-16
     - The floorplan understated the read and write wire lengths.
     - minor
     - The read path table and the floorplan table were corrected.
     - placed timing of the read path and the partition-to-buffer write path at SS, recorded in ``runs/``

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - A plane fault between the state read and the output load moves the
       select to a plane whose entry holds an older cell, which is sent as
       the newer one.
     - serious
     - Each read carries both planes' present bits from its turn. A select
       that finds no cell loads nothing, retires the sequence and counts a
       slip.
     - top ``test=switchover`` and ``test=faults``, Murphi model
       ``slot_protocol``
   * - C-2
     - Acquisition must write both plane states, but the other plane's write
       port has no free phase, and two planes acquiring from different cells
       can disagree.
     - serious
     - While acquiring, arrivals only record their cells and sequences. The
       turn chooses one next sequence and writes both planes through the
       retire queue.
     - top ``test=acquire``, Murphi model ``state_pipeline``
   * - C-3
     - At 0.8 us of skew a slot that acquires on the late plane's cell drops
       every cell of the early plane.
     - serious
     - Acquisition ends once both planes have reported (or one after eight
       turns), places the slot at the window's center from both planes'
       newest sequences, and clears entries outside the new window.
     - top ``test=acquire``, ``test=switch``, reference model
       ``test_acquisition``
   * - C-4
     - A read held in the retry register is issued after the slot's own turn
       has read and retired the same cell, so the cell is played twice.
     - serious
     - The retry register takes part in the slot match. The held slot's turn
       issues the held read without a new credit and clears the register.
     - top ``test=stalls``, Murphi model ``slot_protocol``
   * - C-5
     - One upset in a recursive window CRC stays for ever, so the link never
       regains SYNC without a reset.
     - serious
     - The window check is computed afresh from the last five words' partial
       remainders, so an upset leaves it after five words.
     - link ``test=upset`` (corrupted word and clock glitches, SYNC regained
       without a reset)
   * - C-6
     - A slot whose cell waits a full round sets its pending flag and later
       plays one cell without credit, ending one cell ahead of its rate.
     - moderate
     - A slot match sets no pending flag and the unspent credit stays in the
       accumulator. The pending flag marks only reads whose credit was spent.
     - top ``test=stalls``, reference model ``test_playout_and_slips``

Cases found by the protocol models
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - A cell present only on the active plane, whose link has faulted, had
       no turn rule, and the slot moved to the healthy plane that lacked it.
     - moderate
     - A link fault does not hide stored cells. The slot moves to the plane
       that alone holds the next cell, or to a healthy plane when its own is
       not healthy and the cell is not only on its own.
     - Murphi model ``slot_protocol``; top bench ``test=protocol`` (slot 40:
       plane B loses one cell, link 0 fails after the cell before it is
       played, and the cell is still played from plane A)
   * - M-2
     - A late copy set ``outside``, the slot acquired from the other plane
       alone and played a cell after a later one.
     - serious
     - Only a cell ahead of the window sets ``outside``. An acquisition that
       it starts keeps ``next_seq`` as an anchor, drops cells behind it and
       never ends behind it. A cell behind the window sets ``late``, which
       restarts the slot without anchor only after eight skipped credited
       turns, longer than a late copy can lag.
     - Murphi model ``slot_protocol`` (restart only once no copy of a played
       cell is in flight); top bench ``test=protocol`` (slot 21: a late copy
       sets no ``outside``, a later jump starts an anchored acquisition, and
       a copy from behind the anchor is dropped; ``step_back``: a source
       whose numbering steps back 12 plays again within 24 turns)
   * - M-3
     - ``high_seq`` moved backwards during acquisition when a plane's two
       links reordered cells.
     - moderate
     - While acquiring, ``high_seq`` moves only forward once the plane has
       reported.
     - Murphi model ``slot_protocol``
   * - M-4
     - A held read that had issued in F.1 was issued again by its slot's
       turn, as the first wording of the turn's rules allowed.
     - serious
     - A match with the retry register counts like any match, and the retry
       register issues by itself in the next read phase.
     - Murphi model ``state_pipeline``, top ``test=stalls``

Review of the revision
----------------------

The revision of the plan after the first routed top (run top-013) was read
against the budgets and at mode changes, with that run's measured figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - One write gate per link clocks the whole 512-bit payload, whose low
       and high halves feed pin channels about 85 um apart, so half the
       write data pins sit a buffer stage off their macros' leaf level.
     - moderate
     - No gated group spans two taps. A write gate whose registers lie at
       both pin channels of its plane is cloned once per channel, at that
       channel's tap.
     - the clock tree stage's group report (``5_tree_groups.txt``: each
       clone, its registers and the memories of its channel), and setup of
       the write path at SS in the sign-off run and in flat timing (runs
       top-015 and top-017, +307.5 ps in top-017)
   * - RV-2
     - A chain of delay cells that aligns the shift trees at one corner
       misses at the others, since the core tree scales like wire and
       buffers.
     - moderate
     - The reg and recovered muxes take ``scan_clk`` from a net of the core
       tree after the core root mux, at the depth that aligns their leaves,
       through clock buffers.
     - the clock tree check's alignment of every tree in ``shift`` at SS,
       TT and FF (``make clock-tree``), and hold in ``shift`` at the three
       corners in the sign-off run and in flat timing (runs top-015 and
       top-017; in top-017 the trees are balanced again on the extraction
       and the register port's shift misses are gone)
   * - RV-3
     - The insertion limits were set aside in ``shift`` without a stated
       reason.
     - moderate
     - The limits name ``core_clk`` and the recovered clocks, which run only
       in ``func``, and are judged there. The specification states this
       reading. The shift figures are measured and printed beside them.
     - the clock tree check, which prints both modes and judges ``func``;
       the specification's section on clocking
   * - RV-4
     - The IR split must move in both locked limits at once, since a
       configuration can only tighten a locked bar.
     - minor
     - Both limits changed together (0.6 % in the partition, 2.4 % in the
       top), and the top's grid over the memories is sized for their
       current.
     - the IR drop of both sign-off runs (runs link-014, top-015 and
       top-017)
   * - RV-5
     - The corrected size counted the hold cells of a tree that the
       revision replaces.
     - minor
     - Sizes are quoted without hold cells, and the hold account carries
       them.
     - the README's size rows and the hold account tables
