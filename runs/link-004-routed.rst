Partition to GDS and sign-off
=============================

Run link-004 took ``psw_link`` from the placed database of link-003's
floorplan through the clock tree, global and detailed routing, fill and GDS
(``make link-gds link-views``), at commits 980cae4 to 61aba08, whose
partition stages produced identical databases. ``signoff run
signoff/psw_link.toml --record`` then gave SIGNOFF PASS, every check passing
in ``func`` and ``shift`` at SS, TT and FF.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s, 8 threads)
     - Result
   * - clock tree, repair
     - 133
     - setup +13.9 ps, hold +15.0 ps (SS and FF loaded, placement estimate)
   * - global route, repair
     - 190
     - no overflow, setup +16.5 ps, hold +15.1 ps
   * - detailed route
     - 2318
     - 4,435 violations after the first pass, 578, 388, then 0
   * - fill, extraction
     - 57
     - setup +132.0 ps core and +410.6 ps rx at SS on the extracted netlist

The first sign-off run failed two checks, both mended without a change to
the layout. ``slack`` failed hold in ``shift`` by 29.9 ps (FF) on
``u_fifo.read_gray`` into ``u_fifo.u_write_sync.sync_stage1``: in shift one
clock drives both trees, and the crossing's first stage became a hold
endpoint. Since ``scan_en`` holds every flip-flop on its chain input there,
the shift constraints now keep no hold relation into a synchronizer's first
stage. ``crossings`` failed because no crossing was listed; the
configuration now lists the synchronizers, both resets and the FIFO words
as qualified data.

Figures of the passing run
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst (``func``, SS)
     - +13.7 ps
   * - hold slack, worst (``shift``, FF)
     - +8.3 ps
   * - hold slack, ``func`` (FF)
     - +11.2 ps
   * - hold cells
     - 657 ``BUFx2``, 47.9 um2, 1.79 % of the standard-cell area (limit 8 %)
   * - clock latency at registers, SS
     - core 86 to 117 ps, rx 166 to 216 ps
   * - clock latency at registers, FF
     - rx 105 to 136 ps
   * - IR drop
     - 0.31 % (limit 1 %)
   * - power (workload activity, TT)
     - 8.89 mW
   * - wire length
     - 87,354 um on M2 to M5
   * - DRC, router violations
     - 0, 0
   * - utilization (cells and taps over the core)
     - 64.6 %

The hold cells and slacks per corner and mode come from ``make
hold-account``. The latency ranges are OpenSTA's ``report_clock_latency``
on the final database with its extracted parasitics, one corner a session;
the skew between registers of one domain is 31 ps (core) and 50 ps (rx) at
SS, against the 80 ps target.
