Top placement and the long core paths
=====================================

The first placed run of ``psw_top`` (run top-001, with a stand-in view of the
partition of 109.4 x 50.0 um) missed setup at SS by 580.7 ps on
``core_clk``. The read path, the switchover path and the partition-to-buffer
write path all met timing, so the misses were logic depth, not wire.

.. list-table:: Worst paths of top-001
   :header-rows: 1

   * - Path
     - Levels
     - Slack (ps)
   * - ``out_ready`` to the retire queue's discard and mask bits
     - 37
     - -580.7
   * - partition outputs to ``u_write_*`` latency
     - 42
     - -513
   * - ``u_schedule`` stage 4 to stage 5 (rate target, slew, limit)
     - 48
     - -490
   * - read path, buffer macro to output register
     -
     - +256.7
   * - switchover, ``plane_fault`` register to output register
     -
     - +21.5
   * - write, held payload to buffer macro
     -
     - +415.9

The switchover path read -133.1 ps before setup repair, because the plane
select's 512 loads hung on one buffer chain. Repair moved it to +21.5 ps.

Three RTL changes and one synthesis change followed (runs top-002 to
top-004, same stand-in view). ``out_ready`` now reaches only the take, the
output valid flag and the output register's clock gate enable, and the taken
cell enters the retire queue one cycle later from a register that takes part
in the slot match. Each link's latency is subtracted from captured times. The
rate step is two clamps with bounds computed a stage earlier. Synthesis maps
carries to Kogge-Stone prefix adders, and ABC aims at 75 % of the period,
because at the full period it rebuilt the carries as OA21 and majority chains.

.. list-table:: core_clk at SS after placement
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cells
   * - top-001
     - -580.7
     - -73.1
     - 360
     - 30,255
   * - top-002
     - -295.4
     - -29.4
     - 203
     - 30,732
   * - top-003
     - -207.0
     - -7.8
     - 128
     - 32,130
   * - top-004
     - -159.4
     - -3.8
     - 48
     - 30,613

The partition stayed positive with the synthesis change (+29.7 ps core,
+223.1 ps rx). The remaining misses of top-004 are the second link's latency
in ``u_write_b`` (-163 ps, 16 endpoints, 37 levels placed against 16
unplaced, so mostly wire from ``u_link3`` at the east end) and in
``u_write_a`` (-90 ps). Every other path is within 15 ps. The target of
-47 ps is not yet met. Hold, the shift mode and the TT and FF corners were
not analysed at placement.

With the partition's own abstract in place of the stand-in (top-005, the same
RTL as top-004) the top reads -118.4 ps and 36 failing endpoints. After the
acquisition anchor was added (top-006) it reads -112.2 ps and 45 endpoints,
still on the second link's latency in ``u_write_b``. The read path is at
+284.0 ps, the switchover path at +29.0 ps and the write path at +545.3 ps
and +409.7 ps.
