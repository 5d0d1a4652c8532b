Runs
====

One row for each run that reached a stage, newest last. Figures are at the
slow corner in ``func`` unless a column says otherwise. A record of each run
that decided something is kept beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - link-001
     - 7af9eec
     - ``psw_link``, FIFO_DEPTH 12
     - placement
     - +38.4 (core), +277.8 (rx)
     - 0
     - not run
     - not run
     - not run
     - 2414.7 (12,700 cells with taps)
   * - link-002
     - this commit
     - ``psw_link``, FIFO_DEPTH 14
     - placement
     - +45.2 (core), +221.6 (rx)
     - 0
     - not run
     - not run
     - not run
     - 2531.1 (13,039 cells with taps)
