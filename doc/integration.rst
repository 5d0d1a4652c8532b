Chuuk-PSW integration notes
===========================

``psw_top`` is placed in the chip as one hard block. It contains the playout
logic, eleven SRAM macros and four copies of the hardened link partition
``psw_link``, and runs its core clock at 1.0625 GHz in ASAP7. Layout and
timing figures are from the release run release-1.2 (release commit
8a61a9f), signed off with the release bars (SIGNOFF PASS at both levels),
from which the hand-off views come (README, status). The partition's layout
in that run is byte for byte run link-016's. A table or figure that names an
earlier run (top-015, top-019, top-020, link-014) is from that run and was
not measured again on the release's layout.

Outline and placement
---------------------

The block is placed with its long south edge towards the fabric SerDes and
its north edge towards the ODU mapper, as the specification's Floorplan
section plans it. Coordinates below are from the die's south-west corner.

.. list-table:: Outline
   :header-rows: 1

   * - Figure
     - ``psw_top``
     - ``psw_link``, for reference
   * - Die
     - 473.04 x 157.68 um (74,588.9 um²)
     - 108.8 x 41.3 um (4,492.7 um²)
   * - Core area
     - 470.88 x 155.52 um, 1.08 um inside the die on every side
     - 106.6 x 39.15 um (145 rows)
   * - Specification's outline limit
     - 75,000 um²
     - 4,530 um²
   * - Run
     - top-015
     - link-014

.. list-table:: Signal pins by edge (run top-015)
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Pin centres (um)
   * - south
     - M5
     - ``rx0_data``, ``rx0_lock``, ``rx0_clk``, ``rx0_rst_n``
     - 132
     - x 8.652 to 112.332, ``rx0_clk`` at 59.964, ``rx0_rst_n`` at 61.068
   * - south
     - M5
     - ``rx1_data``, ``rx1_lock``, ``rx1_clk``, ``rx1_rst_n``
     - 132
     - x 125.964 to 229.644, ``rx1_clk`` at 177.276, ``rx1_rst_n`` at 178.380
   * - south
     - M5
     - ``core_rst_n``, ``core_clk``
     - 2
     - x 232.236 and 236.556
   * - south
     - M5
     - ``rx2_data``, ``rx2_lock``, ``rx2_clk``, ``rx2_rst_n``
     - 132
     - x 243.372 to 347.052, ``rx2_clk`` at 294.684, ``rx2_rst_n`` at 295.788
   * - south
     - M5
     - ``rx3_data``, ``rx3_lock``, ``rx3_clk``, ``rx3_rst_n``
     - 132
     - x 360.780 to 464.364, ``rx3_clk`` at 412.044, ``rx3_rst_n`` at 413.100
   * - north
     - M5
     - ``out_data``, ``out_slot``, ``out_rate_adj``, ``out_valid``, ``out_ready``
     - 537
     - x 213.036 to 264.492
   * - west
     - M4
     - ``plane_fault``, ``tod``
     - 34
     - y 67.404 to 70.572
   * - east
     - M4
     - ``reg_*``, ``scan_*``
     - 124
     - y 2.028 to 70.572, ``reg_clk`` at 69.612, ``scan_clk`` at 63.948

Each link's ports lie under its own partition, and each recovered clock
stands under its partition's ``rx_clk`` pin. Pins are 0.024 um wide and reach
0.084 um into the die, except the four recovered clocks, which reach 0.5 um.

.. list-table:: Layers (``psw_top`` from run top-015, ``psw_link`` from run link-014)
   :header-rows: 1

   * - Use
     - ``psw_top``
     - ``psw_link``
   * - Signal routing
     - M2 to M7
     - M2 to M5
   * - Clock routing
     - M5 to M7
     - M4 to M5
   * - Power grid
     - M1 and M2 rails, straps on M5 to M9
     - M1 and M2 rails, straps on M5 and M6
   * - Power pins
     - M9 straps
     - M6 straps
   * - Obstruction in the abstract
     - M1 to M9 over the whole outline
     - M1 to M5 over the whole outline, M6 only by its power straps

The abstract leaves no routing layer free above ``psw_top``, since its
signals use M2 to M7 and its grid reaches M9. Chip-level routing passes
around the block.

The power pins are the M9 straps, each 2 um wide and running from y = 1.071
to 156.609 um. There are ten VDD straps, at x = 12.58 + 50k um (k = 0 to 9),
and nine VSS straps, at x = 37.58 + 50k um (k = 0 to 8).

Port budgets and clocks
-----------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Edge
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Mode
   * - ``core_clk``
     - south
     - 941.18 ps (1.0625 GHz)
     - 28.24 ps
     - 10 ps
     - ``func``
   * - ``rx0_clk`` to ``rx3_clk``
     - south
     - 1204.58 ps (830.08 MHz at +100 ppm)
     - 36.14 ps
     - 10 ps
     - ``func``
   * - ``reg_clk``
     - east
     - 4 ns (250 MHz)
     - 120 ps
     - 10 ps
     - ``func``
   * - ``scan_clk``
     - east
     - 10 ns (100 MHz)
     - 300 ps
     - 10 ps
     - ``shift``

The recovered clocks and ``reg_clk`` are asynchronous to ``core_clk`` and to
each other, so the chip needs no phase relation between them. In ``shift`` a
mux at the root of every tree passes ``scan_clk``.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Mode
     - Input delay, max and min
     - Output delay, max and min
   * - ``rxN_data``, ``rxN_lock``
     - south
     - ``rxN_clk``
     - ``func``
     - 480 and 0 ps (40 %)
     -
   * - ``out_data``, ``out_slot``, ``out_rate_adj``, ``out_valid``
     - north
     - ``core_clk``
     - ``func``
     -
     - 425 and 0 ps (45 %)
   * - ``out_ready``
     - north
     - ``core_clk``
     - ``func``
     - 470 and 0 ps (50 %)
     -
   * - ``plane_fault``, ``tod``
     - west
     - ``core_clk``
     - ``func``
     - 520 and 0 ps (55 %)
     -
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - east
     - ``reg_clk``
     - ``func``
     - 2,000 and 0 ps (50 %)
     -
   * - ``reg_rdata``, ``reg_ack``
     - east
     - ``reg_clk``
     - ``func``
     -
     - 2,000 and 0 ps (50 %)
   * - every data port, ``scan_in`` and ``scan_out`` included
     - all
     - ``scan_clk``
     - ``shift``
     - 5,000 and 0 ps (50 %)
     - 5,000 and 0 ps (50 %)

The delays count from the mean arrival of their clock at the block's port
registers, as the sign-off command counts port budgets, and not from the
clock pin. The chip's clock tree therefore aligns the outside registers with
the block's registers, using the insertion delays below. Every input is assumed driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. Every input pin of
the timing model carries a 320 ps transition limit, which the chip's nets into
the block must meet. At SS, TT and FF the port registers of ``core_clk`` lie
within 18.1, 16.7 and 16.1 ps of their mean (run release-1.2, limit 47 ps).

In ``func`` the remaining ports carry no clocked budget. ``scan_in`` and
``scan_out`` are bounded to 941.18 ps, ``core_rst_n`` and ``reg_rst_n`` to
941.18 ps into their synchronizers and ``rxN_rst_n`` to 1204.58 ps, each
without a hold check. The constraints hold ``scan_mode`` and ``scan_en``
low. In ``shift`` every reset is bounded to 10 ns.

.. include:: insertion_psw_top.rst

Each range runs from the lower of the rise and fall values of the model's
``min_clock_tree_path`` arc to the higher of those of its
``max_clock_tree_path`` arc. The models' corners are SS at 0.63 V and 100 C,
TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C. The ``shift`` models have
one clock, ``scan_clk``, which the muxes at the tree roots pass to every
tree.

``reg_clk`` clocks only the reg side of the register port. The recovered
clocks clock no register of the top. Their tree is the root mux and a short
wire to the partition's ``rx_clk`` pin, so their arcs end at that pin and
leave out the partition's own tree. At the partitions' flip-flops the
project's clock tree check gives a recovered insertion of 244.4 to 245.1 ps
and a core insertion of 519.5 to 532.8 ps at SS (run release-1.2), against
the specification's 350 ps and 595 ps, and a core skew across both levels
of 90.1, 76.0 and 71.0 ps at SS, TT and FF against 100 ps.

Resets
------

Each clock domain has its own active-low reset. A reset is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. The top holds the core and reg synchronizers. ``core_rst_n`` also
goes straight to the four partitions, and ``rxN_rst_n`` goes only to partition
N. Each partition releases them through its own core and rx synchronizers.
Every other flip-flop takes the synchronized reset on its clock edge, so each
clock must run during its reset. While the logic behind a port is in reset,
the port accepts no transfer.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - After release
   * - ``core_rst_n``
     - 16 core cycles (15.1 ns)
     - The top writes both plane state memories and the slot configuration
       memory in a sweep of 128 core cycles, and only then do the calendar,
       ``cell_ready`` and the register port resume. ``reg_ack`` stays low until
       the sweep has finished, and then ``STATUS`` bit 10 (initialization done)
       is set. The
       partitions flush their FIFOs by the handshake.
   * - ``rxN_rst_n``
     - 8 cycles of ``rxN_clk`` (9.7 ns)
     - Link N returns to HUNT and its FIFO is flushed. The link is faulted
       until it is in SYNC again. The top and the other links are not
       affected.
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk`` (16 ns)
     - The reg side of the register port is cleared and ``reg_ack`` falls. The
       core side of the crossing is cleared through the core domain's
       synchronizer. Playout is not affected.

The minimum lengths are the specification's, from its Resets section. In
``shift`` the resets do not act, since ``scan_mode`` holds every
synchronizer's output inactive.

Scan
----

.. list-table:: Scan ports (east edge)
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``scan_clk``
     - 1
     - shift clock, 100 MHz, passed to every tree in ``shift``
   * - ``scan_mode``
     - 1
     - static, high in test to select ``scan_clk`` on every tree and hold the
       reset synchronizers inactive, low in functional operation
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - 20
     - chain inputs
   * - ``scan_out``
     - 20
     - chain outputs

Every flip-flop but the reset synchronizers is an ``SDFHx1``. No chain leaves
its clock domain or its level.

.. list-table:: Chains (link-014 for the partitions, top-015 for the top)
   :header-rows: 1

   * - Chain (``scan_in`` and ``scan_out`` bit)
     - Level
     - Clock
     - Flip-flops
   * - 4N and 4N+1 (N = 0 to 3)
     - ``psw_link``, instance ``u_linkN``
     - ``rxN_clk``
     - 1,391 and 1,390
   * - 4N+2 and 4N+3 (N = 0 to 3)
     - ``psw_link``, instance ``u_linkN``
     - ``core_clk``
     - 701 and 700
   * - 16, 17 and 18
     - ``psw_top``
     - ``core_clk``
     - 1,668, 1,667 and 1,667
   * - 19
     - ``psw_top``
     - ``reg_clk``
     - 76

The twenty chains hold 21,806 flip-flops. The chains are stitched after
placement, and the top's chains are reordered along the leaves of its clock
tree, so the RTL ties ``scan_out`` low and the chains exist only in the scan
netlists. The chain
order file ``psw_top.scan_chains.txt`` lists each chain as a header line (its
number, its ``scan_in`` and ``scan_out`` bits, its level, the partition
instance, its clock port and its length), followed by its flip-flops in shift
order, the partitions' under their instance names (``u_link0/...``).
``make handoff`` writes it from the final netlists and the flow's chain
lists, and stops if a chain cannot be traced or its flip-flops do not match
its length. The order follows the layout, so the chain order file and the
scan netlists must be taken from the same hand-off.

Power
-----

The block has one supply, VDD at 0.7 V, and its ground VSS. The grid assumes
the chip's bumps on the block's M9 straps, each rail's bumps 50 um apart, in
three rows 50 um apart with the middle row through the middle of the die.

.. list-table:: Bumps that the grid assumes (sign-off configuration of commit bea30b7, run top-015)
   :header-rows: 1

   * - Rail
     - x (um)
     - Rows, y (um)
   * - VDD
     - 13.58 + 50k, k = 0 to 9
     - 28.84, 78.84 and 128.84
   * - VSS
     - 38.58 + 50k, k = 0 to 8
     - 28.84, 78.84 and 128.84

.. list-table:: Grid of ``psw_top`` (run top-015)
   :header-rows: 1

   * - Layer
     - Straps
   * - M1, M2
     - 0.018 um rails along the rows
   * - M5
     - 0.12 um every 5.4 um, and 0.216 um every 2.7 um over every SRAM
   * - M6
     - 0.288 um every 5.4 um
   * - M7
     - 0.544 um every 5.4 um, crossing the partitions' M6 pins
   * - M8
     - 2.0 um every 6.25 um, a pair straddling each bump row with VDD 1.5 um
       below it and VSS 1.5 um above
   * - M9
     - 2.0 um, one strap of each rail every 50 um

Each SRAM brings its rails as M4 bars across the macro. The grid's own M5
straps cross them and join the M6 straps through VIA56 arrays, and the M6
straps run on over the macro to M7. The IR drop analysis takes the
specification's memory powers, 10 mW for each of the eight
``fakeram7_256x256`` and 2 mW for each ``fakeregfile_128x64`` and
``fakeram7_128x64``.

The specification allows 3 % of VDD of static drop on each rail and shares
it between the levels. The drops of the two levels add.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Specification's limit
     - Measured
     - Run
   * - ``psw_link``
     - 0.6 %
     - 0.24 %
     - release-1.2
   * - ``psw_top``
     - 2.4 %
     - 1.74 % on VDD, 1.80 % on VSS
     - release-1.2

Hold account
------------

The cells added for hold and the worst hold slack of each corner and mode are
given in the hold account tables "Hold account of ``psw_top``" and "Hold
account of ``psw_link``" (run release-1.2). The spare cells are counted
apart, outside the standard-cell area. Their totals are:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``psw_top`` (run release-1.2)
     - ``psw_link`` (run release-1.2)
   * - Cells added for hold
     - 2,074 (210.84 um²)
     - 641 (46.73 um²)
   * - Against the standard-cell area
     - 4.33 % of 4,870.77 um² (budget 10 %)
     - 1.75 % of 2,666.06 um² (budget 8 %)
   * - Spare cells, apart
     - 520 (58.38 um²)
     - 180 (20.21 um²)
   * - Worst hold slack in ``func`` at SS, TT and FF
     - +24.8, +12.9 and +4.7 ps
     - +47.6, +26.3 and +12.0 ps
   * - Worst hold slack in ``shift`` at SS, TT and FF
     - +23.1, +12.9 and +4.7 ps
     - +47.6, +23.2 and +7.6 ps

Hand-off contents
-----------------

``make handoff`` builds both levels to GDS with their views and writes them to
``build/handoff/psw_top`` and ``build/handoff/psw_link``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``psw_top.gds``
     - layout of the top with the partitions' layout merged in. The SRAMs stay
       empty cells, since the kit has no layout for them.
   * - ``psw_top.lef``
     - abstract with the pins, the M9 power pins and the obstructions
   * - ``psw_top.slow.lib``, ``psw_top.typical.lib``, ``psw_top.fast.lib``
     - late timing model in ``func`` at SS, TT and FF
   * - ``psw_top.slow.early.lib``, ``psw_top.typical.early.lib``,
       ``psw_top.fast.early.lib``
     - early timing model in ``func`` at SS, TT and FF
   * - ``psw_top.shift.slow.lib``, ``psw_top.shift.typical.lib``,
       ``psw_top.shift.fast.lib``
     - late timing model in ``shift`` at SS, TT and FF
   * - ``psw_top.shift.slow.early.lib``, ``psw_top.shift.typical.early.lib``,
       ``psw_top.shift.fast.early.lib``
     - early timing model in ``shift`` at SS, TT and FF
   * - ``psw_top.scan.v``
     - final netlist, which is the scan netlist, with four instances of
       ``psw_link``
   * - ``psw_top.SS.spef``, ``psw_top.TT.spef``, ``psw_top.FF.spef``
     - parasitics of the top. The kit has one set of extraction rules, so the
       three files hold the same extraction.
   * - ``psw_top.scan_chains.txt``
     - chain order file of all twenty chains
   * - ``psw_top.func.sdc``, ``psw_top.shift.sdc``
     - constraints of the two modes
   * - ``psw_link.gds``, ``psw_link.lef``
     - layout and abstract of the partition
   * - ``psw_link.slow.lib``, ``psw_link.typical.lib``, ``psw_link.fast.lib``
     - timing models of the partition, late at SS and TT and early at FF
   * - ``psw_link.scan.v``
     - final netlist of the partition, with its four chains
   * - ``psw_link.SS.spef``, ``psw_link.TT.spef``, ``psw_link.FF.spef``
     - parasitics of the partition, one extraction
   * - ``psw_link.scan_chains.txt``
     - chain order file of the partition's four chains

Only the top's constraints are copied. The partition's are not in the
hand-off. The checks of every timing model carry the block's own derates and
are tables over the transition at the input pin, while its clock-to-output
delays are nominal, for the chip to derate (see Timing models).

Timing models
-------------

The block's timing is given by Liberty models of one cell, ``psw_top``,
written by OpenSTA's ``write_timing_model`` from the routed top with its
extracted parasitics. Each mode and corner has a late and an early model,
which the chip reads together, the late one with ``-max`` and the early one
with ``-min``:

.. list-table:: Timing models
   :header-rows: 1

   * - Mode
     - Corner
     - Late model, ``read_liberty -max``
     - Early model, ``read_liberty -min``
   * - ``func``
     - SS, TT, FF
     - ``psw_top.slow.lib``, ``psw_top.typical.lib``, ``psw_top.fast.lib``
     - ``psw_top.slow.early.lib``, ``psw_top.typical.early.lib``,
       ``psw_top.fast.early.lib``
   * - ``shift``
     - SS, TT, FF
     - ``psw_top.shift.slow.lib``, ``psw_top.shift.typical.lib``,
       ``psw_top.shift.fast.lib``
     - ``psw_top.shift.slow.early.lib``, ``psw_top.shift.typical.early.lib``,
       ``psw_top.shift.fast.early.lib``

For SS in ``func``, for example, OpenSTA and OpenROAD read::

    read_liberty -corner SS -max psw_top.slow.lib
    read_liberty -corner SS -min psw_top.slow.early.lib

Setup checks and the latest clock-to-output delays are then taken from the
late model, and hold checks and the earliest clock-to-output delays from
the early one. A session that reads the late model alone times hold at the
block's outputs from their latest arrival. Each file has its own library
name (``psw_top_SS``, ``psw_top_SS_early``, ``psw_top_shift_SS``,
``psw_top_shift_SS_early`` and so on), so that both models of a corner can
be read into one session.

The two models of a mode and corner hold the same pins and checks and
differ only in their clock-to-output tables. ``write_timing_model`` writes
one clock-to-output table for each output and clock edge, from the latest
arrival. The early model is the late one with each of these tables moved by
the earliest arrival at that output less the latest, both found in the same
session without derates. That session reads each partition's late view of
the corner for max and its early view for min, so the top's late model
takes the partitions' latest clock-to-output and its early model their
earliest.

The clock-to-output delays are nominal, and the chip derates them as it
derates any cell's delay. A chip cannot derate a model's checks, so these
carry the block's own derates (5 % on cells and nets, 10 % on the SRAMs),
which also move the capture clock's latency. Each setup check is taken from
the latest data and the earliest capture clock, and each hold check from
the earliest data and the latest capture clock. ``write_timing_model`` leaves
the derates out and gives each check one value for an ideal input edge, so
the flow times every check again from its input pin, with no input delay,
clock uncertainty or exception of its own, at input transitions of 5, 20,
40, 80, 160 and 320 ps. Each check is then a table over
``constrained_pin_transition``. Timed the same way without derates, every
check must reproduce the tool's own value within 0.5 ps, or the views fail
(0.00 ps at every check of both levels in all nine view runs of release-1.2). The chip
adds its own clock uncertainty. Every input pin carries a 320 ps
transition limit, the last point of the tables.

The ``shift`` models are written from the shift constraints, so every tree
runs on ``scan_clk`` and every arc refers to it. Both modes' models leave
``scan_en`` free, as the flow does, because OpenSTA passes no clock through
a clock gate whose test enable is held high. The ``func`` models therefore
also hold the chains' arcs to the functional clocks, and the ``shift``
models the functional paths on ``scan_clk``. With propagated clocks OpenSTA
counts a clock-to-output delay from the clock pin, as the tables hold it.
With ideal clocks it leaves the model's ``max_clock_tree_path`` or
``min_clock_tree_path`` delay out, so the delay counts from the block's
registers, as the port budgets do.

Estimates
---------

The ASAP7 kit gives each SRAM (``fakeram7_256x256``, ``fakeregfile_128x64``
and ``fakeram7_128x64``) one Liberty view, at 0.7 V and 25 C, for every
corner. At SS and FF their own delays are derated by 10 % in its place. The
following figures rest on that view and are estimates:

- Every timing path to or from an SRAM pin at SS and FF, among them the read
  path from a plane buffer to the output register (+82.3 ps at SS) and the
  write path into the plane buffers (+307.2 ps at SS), both of run
  release-1.2.
- The memories' hold checks and the hold cells on their inputs.
- The SRAMs' power, 160.8 mW of the block's 183.3 mW at TT on the workload
  (run release-1.2).

The following rest on abstract views and are estimates as well:

- The top's timing in sign-off, which sees each partition by its timing
  model. On run release-1.2 flat timing gives a worst setup of +6.2 ps at
  SS against the sign-off command's +5.8 ps, and the same worst hold (+4.7
  ps at FF in both modes). Paths inside a partition, which its views do not hold, are seen
  only by flat timing: on release-1.1c one from a recovered-clock register
  to a core register read -1.0 ps of hold at FF in ``shift``, before each
  partition's recovered-clock registers were aimed at its own core
  registers in that mode.
- The top's IR drop, which takes each SRAM's rails from its abstract and its
  power from the specification's figures.
- The top's DRC and LVS, which see the SRAMs as empty cells.
- The block's own timing models at the ports into and out of the
  partitions, where they take their figures from the partitions' timing
  models. The model check below gives their difference from flat timing.

Timing model against flat timing
--------------------------------

The model check (``make model-check``, which ``make signoff`` runs) compares
the timing models of each mode and corner with flat timing of the routed top,
both levels as netlists with their extracted parasitics, port by port. The
late model's setup checks and clock-to-output delays are compared with flat
setup and the latest arrivals, and the early model's hold checks and
clock-to-output delays with flat hold and the earliest arrivals, recovery and
removal counting as setup and hold. The flat figures are taken as the models
are written, without clock uncertainty and port delays and with ``scan_en``
free. The checks are compared with flat timing under the constraints' derates,
with every data input at a 30 ps transition, and each check table is read at
the transition at its pin, so that the tables are also read between their
points. The clock-to-output delays are compared with flat timing without
derates, and their tables are read at the 10 fF load of the constraints.

A port whose model differs from flat timing by more than 10 ps fails the
check, as do a figure that only one side has and an arc that only one of a
corner's two models holds. The tables give, for each check, clock and group
of ports, the worst difference of the model from flat timing and the number
of ports over the tolerance. The four links' recovered clocks and ports are
taken together (``rxN_clk``, ``rxN_data``).

.. include:: model_check_psw_top.rst

In run release-1.2 every port class is within the 10 ps tolerance in both
modes at SS, TT and FF, and no port is over it (273 lines of the check
passed, none failed). The worst difference of each kind of port, from the
tables above:

- the top's own ports on ``core_clk`` and ``reg_clk`` (``out_*``,
  ``cell_*``, ``plane_fault``, ``reg_*`` and the rest): within 1.8 ps in
  both modes (``out_data`` and ``reg_rdata`` clock-to-output);
- the ports into and out of the partitions on ``core_clk`` (``scan_in``,
  ``scan_out``, ``scan_en``, ``core_rst_n``): within 2.7 ps
  (``scan_out``);
- the ports on the recovered clocks (``rxN_data``, ``rxN_lock``,
  ``rxN_rst_n`` and the recovered-clock chains' ``scan_in``, ``scan_en``
  and ``scan_out``): within 3.9 ps, the late model's input setup at SS
  reading 3.8 to 3.9 ps optimistic, the early model's hold within 1.9 ps
  and its earliest output within 3.3 ps (``scan_out``);
- in ``shift``, on ``scan_clk``: within 3.9 ps (``rxN_data``, ``rxN_lock``,
  ``rxN_rst_n`` and ``scan_in`` setup at SS, ``scan_out``'s earliest
  output at 3.3 ps).

Release 1.0's models were up to 47.9 ps optimistic at the scan and reset
inputs and up to 58.8 ps off at the outputs' earliest arrival, and on
release 1.1's scripts with top-020's layout the recovered-clock ports were
still up to 14.4 ps off at SS. The partitions' views now carry the clock
transition that the top delivers at their clock pins, their input checks
depend on the input transition, and the top's models are written as a late
and an early model per mode and corner; the chip reads the two with
``read_liberty -max`` and ``-min`` as the section "Timing models" describes.
