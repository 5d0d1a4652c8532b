Release 1.0
===========

The release run was made from a clean clone of commit 55b7576 with
``make signoff SIGNOFF_ARGS="--release -j 14"``. Its build folder was the
one that runs link-014 and top-020 had left, and every stage's inputs
matched their stamps, so no stage was rebuilt: the layouts are link-014's
(commit f8f78d4) and top-020's (commit fb17d64). ``make handoff`` wrote the
views, both sign-off runs applied the release bars, and the project's own
checks followed.

A first start with ``--record`` added was stopped by the sign-off command
(a release compares its figures with ``runs/signoff.csv`` and may not
write them); the figures there are top-020's and link-014's, and the
release runs compared them without a difference (``record``: 16 of 16
items for the partition, 111 of 111 for the top).

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Setup (SS)
     - Hold (worst)
     - Checks
   * - ``psw_link``
     - SIGNOFF PASS
     - +15.9 ps
     - +10.5 ps
     - 27 passed
   * - ``psw_top``
     - SIGNOFF PASS
     - +9.6 ps
     - +3.5 ps
     - 29 passed

Lines from the run::

  SIGNOFF PASS psw_link: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS psw_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  PASS  slack        42 of 42 items passed, 187 s
  PASS  mutants      2 of 2 items passed, 918 s
          note: survivor 13 (all): rtl/top/psw_config_ram.v:10: u_link0.u_fifo.u_read_sync.clock inverted at pin clk of u_schedule.u_config.u_macro

The project's own checks in the same run all passed: flat timing at SS,
TT and FF in both modes (worst hold +3.7 ps in ``func`` and +3.5 ps in
``shift`` at FF, worst setup +9.6 ps at SS); the clock tree check (core
skew across both levels 91.2, 70.5 and 64.2 ps, limit 100 ps; in ``shift``
every tree within the same figures); the hold account (2,843 cells, 6.00 %
of the top's cell area; 627 cells, 1.72 % in the partition); the floorplan
figures (SLVT 8.1 %, plain channels 8.6 to 8.7 um) and the floorplan check;
the scan shift simulation of both levels with the hand-off chain files;
the four-state simulation of both levels. The clock slew check found no
clock-path slew limit in the constraints and judged nothing. ``make
signoff`` ended without an error.

The model check, outside ``make signoff``, was run on top-020's views and
fails its 10 ps tolerance as on top-019 (input setup at the scan and reset
ports up to -47.9 ps, outputs' earliest arrival up to +58.8 ps at SS); the
integration notes give the reason and what the chip must do.

Not covered
-----------

- The sign-off command's ``lock`` item does not apply in a clone outside
  the project's workspace, where it finds no locked limits to compare; the
  limits in ``signoff/`` were compared in the top-020 run (``lock``: 2 of 2
  items).
- Mutant 13 (the configuration memory clocked on the falling edge) survives
  at the release, since the sign-off command counts no extra bench there;
  the extra bench that catches it is described in the record of the bench
  mutants.
- The DRC deck ran on 154 of the top die's 768 windows, as the command
  draws them.
