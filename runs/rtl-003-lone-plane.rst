Latency correction only between planes that carry the slot
==========================================================

This records the third RTL change after the freeze declared at commit
cf6ea33, with its reason.

Reason
------

While one plane is not usable, the rate loop lets the healthy plane's
``high_seq`` stand in for the mean, corrected by half the last latency
difference of the two planes. Until this change the correction took both
planes' ``latency`` fields whatever the other plane's state. A plane that
never carried the slot holds the 0 that the core reset's sweep wrote, so a
slot fed on one plane alone was steered by half its own latency. At a
latency of about 3,690 ns that reads 4.48 cells above the plane's fill, more
than the window holds.

The top bench case ``lone_plane`` shows it: slot 27 is fed on plane A alone
(link 0) with send times about 3,690 ns before arrival, while plane B's links
carry the other slots. Once the slot plays, its configuration is written
with target 1, slew limit 255 and rate limit 4095 (0x007FFFFB). Runs of the
verilated bench, ``+test=lone_plane``, seed 1, on commit 0e3906b's RTL with
this commit's bench:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells after the configuration write
     - Peak of ``out_rate_adj`` (LSB)
     - Slips
     - Result
   * - before (0e3906b)
     - 300, the case's default
     - 11,464
     - 0
     - BENCH FAIL (rate peak over 4,096)
   * - before (0e3906b)
     - 800 (``+lone_cells=800``)
     - 11,464
     - 0
     - BENCH FAIL (rate peak over 4,096)
   * - before (0e3906b)
     - 5,000 (``+lone_cells=5000``)
     - 11,464
     - 672, the first at cycle 861,312; 678 sequences skipped
     - BENCH FAIL
   * - after (397f9c7)
     - 800 (``+lone_cells=800``)
     - 2,384
     - 0
     - BENCH PASS
   * - after (397f9c7)
     - 5,000
     - 2,384
     - 0
     - BENCH PASS

The case in ``test=protocol`` runs 300 cells, within the bench's watchdog;
before the change it fails there on the rate peak, which the adjustment
reaches about 40 turns after the write. The slips come later, once the
fill has drained to the window's edge.

Change
------

The plane state word gains ``carried`` (bit 62): every accepted cell sets
it on its plane, and the start of an acquisition clears it, as the core
reset's sweep does. The schedule's decision stage reads both planes'
latency fields only while ``carried`` is set on both, and zero otherwise,
so the stand-in correction is zero unless both planes have carried the slot
since its last acquisition began. The zeroing sits on the state word's
path into the stage-2 registers, which had 270.7 ps of setup slack at SS
in release-1.1f, and not on the latency arithmetic after them (26.3 ps).
The reference model (``model/playout.py``) keeps the same flag and rule,
and ``model/test_playout.py`` runs the case for 1,300 turns. The Murphi
models carry no latency and no rate loop, and are unchanged.

A stale plane that did carry the slot since its acquisition keeps its last
latency in the correction for as long as it stays stale, as the
specification's Rate loop states.
