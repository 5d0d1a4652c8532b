Partition with spare cells and new views
========================================

Run link-015 builds the partition from RTL to GDS with three changes
against link-014, placed and routed with the scripts of commit efe8efd,
finished with those of 3a36356 and its views written with those of 3b8102d: 18 spare clusters
(180 cells) placed after the scan chains, a 60 ps clock-path transition
limit in both modes' constraints, and views written without the output load,
with their input checks as tables over the input transition and with the
derates, and with an early model as the fast view. The RTL, floorplan and
tree settings are link-014's.

Views
-----

``write_timing_model`` leaves every ``set_timing_derate`` out. Setting the
derates to 0.5 and 2.0 left every arc of the model unchanged, so the
release-1.0 views gave each input check the nominal figure for an ideal
input edge. ``flow/view_checks.tcl`` now times every check of the model
again from its pin, with no input delay or uncertainty of its own, first
without derates, where it must match the model (it did, to 0.00 ps on all
678 checks at each corner), then with the constraints' derates at six input
transitions from 5 to 320 ps, and writes each check as a table. The
clock-to-output tables stay nominal, since the top derates a macro's delay
arcs itself but never its checks. For ``tod[3]`` at SS::

  check        release-1.0    link-015, 5 ps ... 320 ps
  setup rise        25.0      37.1  42.8  50.2  61.6  77.5  99.3
  hold rise          6.4      14.7   9.5   2.8  -7.5 -21.9 -41.6

The fast view is the early model (``flow/early_model.tcl``), whose
clock-to-output tables are 4.6 to 9.7 ps earlier than the late ones at FF;
the late model stays beside it as ``psw_link.fast.late.lib``.

The views against flat timing at the top's boundary (``make view-agreement``)
were read on top-020's layout with the release-1.0 views and with a trial
slow view of link-014 written by the new scripts, which already left the
output load out (worst slack difference, view less flat, ps, SS)::

  class    check   release-1.0   trial
  write    setup      -25.4       +4.2
  write    hold       +35.6       +8.9
  tod      setup      +71.0       -3.0
  tod      hold        +6.7       +4.4
  status   setup      -32.3       +3.8
  status   hold       +34.5       +7.9

The trial's hold differences of 8 to 9 ps come from the single late
clock-to-output table, which the fast view now replaces by the early one
where hold binds. About 3 ps of the setup differences come from the
partition's clock pin, which the views take with an ideal edge while the
top drives it at about 15 ps at SS. Both layouts' agreement is measured
again on the first top routed with link-015's views.

Spare cells
-----------

The first routing left 162 spare cells on no supply net, because
``global_connect`` passes over ``dont_touch`` cells; the sign-off command's
IR drop check stopped on them. The spare cells now get their supplies
before their flags, and the final stage lifts the flags around its
``global_connect``, which mended the routed database without another route
(all 360 supply pins connected). A first placement also named each tie net
like its tie cell, which the parasitics reader took for that cell's pins
(4,038 unannotated nodes), so the tie nets are now named ``*_low_*``.

Result
------

SIGNOFF PASS for ``psw_link`` (28 checks), output folder
``build/signoff_r11/psw_link``. Router violations 0, deck violations 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - link-014
     - link-015
   * - Setup, SS ``func``
     - +15.9 ps
     - +25.9 ps
   * - Hold, FF ``func`` and ``shift``
     - +13.0 and +10.5 ps
     - +12.0 and +7.6 ps
   * - Placed cells
     - 14,157
     - 14,352, of which 180 spare cells
   * - Hold cells
     - 627 (1.72 %)
     - 641 (1.75 %)
   * - Worst clock pin transition, SS
     - 41.8 ps
     - 44.4 ps (own clock slew check, every pin of both trees)
   * - IR drop
     - 0.24 %
     - 0.24 %
