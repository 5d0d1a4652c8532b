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
       plane's fill, corrected by the latency difference, stands in while
       one plane is out.
     - TBD
   * - DR-2
     - After reset the next sequence is 0 while cells arrive near 40,000,
       so every cell is dropped and a slip is counted at every turn.
     - serious
     - Each slot acquires after core reset, on enable, and when nothing is
       present while cells arrive outside the window.
     - TBD
   * - DR-3
     - A retire written in the phase in which the second link reads the same
       slot is undone by the arrival's write-back, so a cell is played twice.
     - serious
     - Every write covers only its own fields through the bit mask, and each
       written word stays in the pipeline for one cycle after its write.
     - TBD
   * - DR-4
     - A cell waiting in the output register is read again at its slot's
       next turn and both copies are taken.
     - serious
     - A turn whose slot matches the output register, the retire queue or the
       retry register does not read, and a re-read is cancelled when the
       waiting cell is taken first.
     - TBD
   * - DR-5
     - On a plane fault the surviving plane's entry holds an older cell,
       which is sent as valid.
     - serious
     - A faulted plane's present bits count as clear, reads carry both
       planes' present bits, and a select that finds no cell loads nothing
       and counts a slip.
     - TBD
   * - DR-6
     - The state memories hold unknown present bits after power-up, and a
       core reset between an arrival's state write and its buffer write
       leaves a present bit over an old entry.
     - serious
     - A 128-cycle sweep writes empty, acquiring words and default
       configurations after every core reset, with ``cell_ready`` low and the
       calendar stopped, and the minimum core reset length covers it.
     - TBD
   * - DR-7
     - The six-cycle switchover bound had under one cycle of margin for a
       waiting cell.
     - moderate
     - The west-edge register drives the re-read and the plane select
       directly, and the re-read is exempt from the drop rule.
     - TBD
   * - DR-8
     - A read dropped while ``out_ready`` is low waits a whole round, and the
       early plane's next cells are dropped as late.
     - moderate
     - A one-entry retry register issues the read again in the first free
       read phase.
     - TBD
   * - DR-9
     - With both planes faulted every slot changes plane at every turn.
     - moderate
     - A slot moves only to a healthy plane, and with neither healthy it
       keeps its plane and holds its rate adjustment.
     - TBD
   * - DR-10
     - A short ``plane_fault`` pulse moves only the slots that had a turn.
     - moderate
     - Every active plane bit on the faulted plane moves in the cycle after
       the rise.
     - TBD
   * - DR-11
     - A stale acknowledge completes the first access after a ``reg``
       reset.
     - moderate
     - The reg reset is synchronized into the core domain and clears the
       core side of the crossing.
     - TBD
   * - DR-12
     - An early clock tap for the SRAMs uses most of the skew budget and
       still misses hold at the fast corner.
     - moderate
     - No tap. The macro clocks are balanced with the registers, and delay
       cells on the locally driven inputs meet the macro hold checks.
     - TBD
   * - DR-13
     - The partitions' clocks had no horizontal layer below their top layer.
     - moderate
     - Partition clocks use M4 and M5, the top's trunk M5 to M7.
     - TBD
   * - DR-14
     - The nominal increment was 98 ppm fast.
     - minor
     - The exact value, 0xE0D3B8 with 24 fraction bits.
     - TBD
   * - DR-15
     - The header fields added up to 10 bytes.
     - minor
     - 40 spare bits, with the field order stated.
     - TBD
   * - DR-16
     - The floorplan understated the read and write wire lengths.
     - minor
     - The read path table and the floorplan table were corrected.
     - TBD
