Partition size and FIFO depth
=============================

The first synthesis of ``psw_link`` (run link-001, FIFO_DEPTH 12) gave 11,953
cells and 2,017.8 um2, against an estimate of 21,000 cells. The crossing FIFO
is the only sizing parameter, so it was set to 14, the top of its accepted
range, in run link-002.

.. list-table::
   :header-rows: 1

   * - Run
     - FIFO_DEPTH
     - Synthesized cells
     - Synthesized area (um2)
     - Placed cells with taps
     - Utilization
     - Worst setup slack at SS
   * - link-001
     - 12
     - 11,953
     - 2,017.8
     - 12,700
     - 60.8 %
     - +38.4 ps core, +277.8 ps rx
   * - link-002
     - 14
     - 12,369
     - 2,118.6
     - 13,039
     - 60.5 %
     - +45.2 ps core, +221.6 ps rx

The partition stays at 59 % of the 21,000-cell estimate with the parameter
set. The estimate assumed a larger FIFO and wider datapaths than the design
needs: 4,182 of the placed cells are scan flip-flops, of which 1,834 hold FIFO
entries. Nothing was added to reach the estimate. With four copies and the top
(19,985 cells at its first synthesis, against 17,000), the design has about
69,500 cells before clock tree and hold repair, against the planned 101,000.

The worst core path in both runs starts at ``cell_ready`` and ends in the
holding register's fields (8 logic levels); the worst rx paths are the scan
outputs and the CRC window's sum (10 levels). Both benches pass at depths 8,
12 and 14 with the same throughput.

Figures come from ``build/psw_link/reports`` (link-001) and
``build/psw_link14/reports`` (link-002), ``make link-place``.
