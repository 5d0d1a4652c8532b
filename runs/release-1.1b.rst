release-1.1b: second release run, stopped at the first ECO round
================================================================

The second try at release 1.1, after release-1.1 had missed the clock
slew check on one core tree repeater input. It was started from a clean
clone of commit ca831fb with an empty build folder, in a shell with an
empty environment and its own ``HOME``::

  make signoff THREADS=14 SIGNOFF_ARGS="--release -j 14"

It did not reach sign-off. What happened, in order (times UTC, 27
December):

- 09:23, start at ca831fb. The partition was built through its slow and
  typical views, and the top through placement.
- 10:44, OpenROAD stopped with signal 11 (a segmentation fault in
  ``sta::Search::deleteFilterTags``) while writing the partition's fast
  view, so ``make handoff`` and with it ``make signoff`` failed. The same
  stage had run through on the same inputs in release-1.1.
- 11:06, the same command again in the same folder. The fast view ran
  through and came out byte for byte equal to release-1.1's; the stages
  before it were kept by their stamps.
- 12:31, the top's detailed route ended with no violations. Read on its
  extraction, a clock buffer input of the top's core tree was over the
  60 ps limit (below), which no later stage of the flow mends.
- 13:02, the run was stopped in the first ECO round, and the global route
  stage was changed.

Layouts up to the clock trees
-----------------------------

The partition came out byte for byte equal to release-1.1's (and so to
link-016's): the routed database has the same SHA-256 sum. The top's
placed database has the same sum as release-1.1's, since placement ran at
14 threads in both.

The clock tree stage (commit ca831fb) now spaces its repeaters along the
path that the router takes around a memory or partition. On this
placement it moved three repeaters and left every other tree cell where
release-1.1 had it (the locations of all 941 tree cells compared). The
wire from ``clkreach_3_0`` to ``clkreach_3_1``, which release-1.1 routed
in 100.1 um through a staircase of M5 and M6, was routed in 39.7 um, 39.0
um of it on M5 and M6.

The new miss
------------

On the detailed route's extraction (``6_2_route.spef``), read at SS with
the partitions' views, the inputs of the core tree's buffers and
inverters read up to 62.0 ps: ``clkbuf_leaf_28_u_write_b.first_clock/A``
62.0 ps, ``clkbuf_leaf_25_u_write_b.first_clock/A`` 61.3 ps, and 59.1 ps
on a third input, all on the net ``clknet_3_5_0_u_write_b.first_clock``.
That net carries the clock gate ``u_write_b.first_clock`` from one tree
buffer to seven leaf buffers spread over 66 um of the row channel. It was
routed with 104.0 um on M2 to M4 and 0.7 um on M5, 3,439 ohm and 17.5 fF.
In release-1.1 the same net ran mostly on M4 (58.3 um), 2,068 ohm, and its
worst input read 41.1 ps on the final layout.

The global route stage set the clock layers M5 to M7 for every clock net
above the leaves, and its guides for this net were nevertheless on M2 to
M4 (about 133 um of guides below M5, 1 um on M5). Three sessions on this
run's databases, outside the flow:

- A global route of the clock tree stage's database alone puts the net on
  M5 and M6 (34 M5 and 15 M6 guide boxes, the M1 to M4 boxes one routing
  cell each, for pin access).
- A global route of the global route stage's final database, that is of
  the netlist after the stage's rebalancing and repairs, puts it on M5 and
  M6 as well (39 M5 and 15 M6 boxes). Three other upper tree nets that the
  stage had left with more guide length below M5 than on it got mostly M5
  and M6 boxes in that route too.
- On the first of these, an incremental route after one of the net's leaf
  buffers moved by 0.54 um keeps the net on M5 and M6.

So the stage's rounds of rebalancing and repair, each followed by an
incremental route, left the net on the signal layers, and the single step
that does it was not found. The stage now ends with a full global route
of its final netlist, whose guides the detailed route follows, and lists
every clock net above the leaves that still runs mostly below the clock
layers, with the ten slowest tree inputs on the route's estimate (commit
of this record).

Other figures
-------------

Stage times of the top at 14 threads: placement 506 s, clock trees
429 s, global route 1,503 s, detailed route 3,142 s. The global route
stage's record read setup at SS of -42.9 ps (release-1.1: -31.7 ps), on
the same paths from ``u_playout.data_phase`` into
``u_state_a.update_data``; the clock tree stage's timing record read the
same worst setup and hold as release-1.1's.

The changed global route stage, tried on this run's clock tree database
in a scratch folder at 4 threads (the release runs it at 14, so its
result will differ in detail):

- The final full global route ended with no overflow, 786,846 um of
  global wire.
- Five clock nets above the leaves kept more guide length below M5 than on
  the clock layers: ``clkreach_10_0_clk`` (41.0 um below, 27.4 um on M5 to
  M7) and four nets of 1.7 to 2.3 um. The net of the miss above was not
  among them; on the stage's own databases, before the change, there were
  14 such nets.
- The slowest clock tree input on the route's estimate read 46.5 ps at SS
  (``clkbuf_2_2_0_u_write_b.second_clock/A``).
- The stage's record read setup at SS of -33.6 ps (84 endpoints) and hold
  of -13.0 ps (37 endpoints), where the stage before the change had ended
  at -42.9 ps and +8.0 ps: the stage's hold repair was judged on the
  routes before the final one, and the clock nets that moved up to M5 and
  M6 arrive earlier. The ECO rounds repair hold on the routed layout.
