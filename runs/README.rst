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
