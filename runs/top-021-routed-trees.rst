Top routed with trees to the clock-path limit
=============================================

Run top-021 builds the top from RTL through detailed routing on link-015's
views, with the spare cells (52 clusters, 520 cells) and the clock trees of
commit b3cb1c4, which are built to the 60 ps clock-path transition limit at
SS. Its ECO rounds were not run in this session. The partition views it
read are the ones link-015 wrote at commit 3b8102d, before the views took
the clock transitions that the top delivers (commit e985b23), so main's
next run of the top starts from other views.

Trees
-----

On top-020 the clock slew check read 33 pins of ``core_clk`` over 60 ps at
SS, up to 165.6 ps on the trunk's west span (``clktrunk_west/A``), with the
root mux of ``rx3_clk`` at 156.7 ps and memory clock buffers at 112.0 ps.
Each was a long wire behind one buffer. The trees now put repeaters at most
55 um apart on the trunk, on the wires from the clock ports to their muxes
and to group heads far from their taps, give far leaf sinks a buffer of
their own, use BUFx16f for the trunk and the memory buffers, limit leaf
clusters to 10 sinks within 30 um, and are estimated on M5, whose
resistance came closest to the routed slews of top-020. The transitions on
the global routes, by pin class at SS (an own session over every pin of the
trees in ``func``)::

  class           pins  over 55  over 60  worst ps
  trunk             52        0        0     31.8
  memory_buffer     22        0        0     46.7
  leaf_buffer     1322        0        0     51.1
  register        5086        0        0     42.7
  partition          8        0        0     43.7
  mux               21        0        0     43.6

The tree stage balanced its groups to 492.8 to 514.2 ps at SS against
top-020's 457.7 to 467.6 ps at partition flops, about 40 ps later
because of the repeaters and still inside the 595 ps insertion limit.

Routing
-------

Global routing had no overflow. Detailed routing ended with 0 violations
after 4,535 s (top-020: 4,218 s). The routed database, finished in a
scratch folder and read by the sign-off command's timing groups
(``--only slack,clocks,electrical,parasitics,corners`` on a copy of the
configuration that names it), against top-020 at the same stage:

.. list-table::
   :header-rows: 1

   * - Figure, routed before the ECO rounds
     - top-020
     - top-021
   * - Setup, SS ``func``
     - -11.3 ps, 51 endpoints
     - -6.0 ps, 22 endpoints
   * - Hold, FF ``func``
     - -20.4 ps, 45 endpoints
     - -3.3 ps, 24 endpoints
   * - Hold, FF ``shift``
     - -20.4 ps, 49 endpoints
     - -31.9 ps, 28 endpoints (``scan_in[15]`` to ``u_link3/scan_in[3]``)
   * - Slew over 320 ps, SS
     - 15 pins
     - 6 pins (``wire9435/A`` 429 ps, ``u_link0/core_rst_n`` 353 ps)
   * - Hold cells from the flow
     - not recorded
     - 1,934
   * - Clock skew, the command's figure
     - 88.2 ps
     - 67.6 ps
   * - Clock slew at register clock pins, TT, the command's figure
     - 52.7 ps
     - 32.9 ps
   * - Port skew, the command's figure
     - 16.6 ps
     - 12.0 ps
   * - Latest clock latency, the command's figure
     - 633.6 ps
     - 650.9 ps
   * - Core skew across both levels, own clock tree check, SS
     - 91.2 ps
     - 73.1 ps
   * - Core insertion at partition flops, own check, SS
     - 457.7 to 467.6 ps
     - 523.2 to 535.0 ps (limit 595 ps)

The clock tree check first counted the 124 spare flip-flops (52 of the top
and 18 in each partition), whose clocks are tied, as register clock pins on
no tree; it now sets them aside by name and says how many.

The partition's views against flat timing at the boundary (``make
view-agreement`` on this routed top with link-015's views, ``func``; worst
slack difference, view less flat, ps)::

  class    check     SS     TT     FF
  write    setup   +3.7   +3.4  +12.8
  write    hold    +8.9   +5.9   -1.4
  tod      setup   -3.1   -2.2   -1.4
  tod      hold    +4.3   +3.0   +2.0
  status   setup   +4.4   +3.3   +8.3
  status   hold    +7.7   +4.8   -1.7

Release 1.0's views were up to 71 ps off (``runs/link-015-spares-views.rst``).
Where each check binds, setup at SS and hold at FF, the views now agree
within 4.4 ps and 2.0 ps. Two causes remain. The single clock-to-output
table is the late one at SS and TT, so hold there reads 3 to 9 ps
optimistic where it has over 40 ps of slack, and the early one at FF, so
setup there reads 8 to 13 ps optimistic where it has over 180 ps. About
3 ps of the rest came from the ideal clock edge at the partition's pins,
which the views written since commit e985b23 replace by the transitions
that this top delivers.

The shift misses at the partitions' chain inputs are new: the partition's
hold checks now carry the derates and depend on the input transition, so
the long ``scan_in`` nets read shorter hold than the single nominal figure
gave. They, the setup misses and the slew pins are the first ECO round's
work, which the next session runs.

Not run
-------

The ECO rounds, the final stage, GDS, the full sign-off run, the own
checks other than the view agreement and the clock tree check in ``func``
at SS, and the ECO agreement were not run on top-021. The first ECO round's record will give the estimate against the
routed result from which the margins of this release are set.
