Top clock tree against the routed partition
===========================================

Run top-008 placed ``psw_top`` with the views of the routed partition
(link-004) at -1.2 ps on ``core_clk`` (SS), and built its clock tree at
commit 61aba08 (``make top-cts``). Setup after repair is +0.1 ps, but hold
is not closed.

What the tree builder did
-------------------------

The tree builder puts the four partitions' ``core_clk`` pins and the five
clock gates on one macro tree, and the 2,222 ungated registers on a register
tree. The partitions bring their own insertion delay from their timing views
(about 115 ps at SS), and each clock gate brings a gated tree of 512 to 568
registers below it, so that the macro side is the longer. To balance the two
sides, the builder put fourteen ``BUFx16f`` delay buffers, about 150 ps at
FF, ahead of the whole register tree. The registers' clock arrival then
reaches 467 to 538 ps at FF, and a top register is clocked up to 270 ps
after a partition's ``core_clk`` pin (OpenSTA, FF, placement estimate):

.. code-block:: text

   Clock core_clk
    537.59 source latency link_tod[5]$_DFF_P_/CLK ^
   -271.09 target latency u_link3/core_clk ^

The memories take their clock from buffers of their own at the leaf depth
(``attach_memory_clocks``), but the nearest leaf of the register tree lies
46 to 172 um from the pins of the eight plane buffer macros, since the
registers sit in the middle of the die.

Hold
----

With 5,952 hold cells (5,701 ``HB4xp67`` and 251 ``BUFx2``, 600.1 um2,
12.0 % of the standard-cell area against the 10 % budget), hold still
misses by 101.8 ps on 831 endpoints. By group (FF, placement estimate):
the plane buffer inputs from the held payload registers (about 2,000
endpoints, within 0.5 ps after repair), the phy words into the partitions
(512 endpoints, 16 to 21 ps), ``tod`` into its west input register
(75 ps), and a few state RAM and scan inputs. The phy words need delay
because the top holds no register of a recovered clock, so their port
budget counts from the clock port, while the partition's view carries its
own tree's insertion into the hold arc.

An earlier trial with the partition's views from its global route (not
kept) used 7,564 hold cells (14.8 %) and left -17.8 ps.

What follows
------------

The register tree must not be delayed to the gated trees' depth: the clock
gates need to be driven from near the root, or their gated trees built
shallower, so that the ungated registers lose the fourteen delay buffers
and the partitions' pins are balanced against a tree about 150 ps shorter.
That also shortens the hold repair, since the plane buffer inputs and the
west inputs lose most of their skew. This was not tried in this run.

A trial tree with the tree builder's level balancing (``-balance_levels``,
not kept) left hold at -166.3 ps on 2,354 endpoints before repair, against
-163.6 ps without it, and setup at -114.8 ps; the memories' own buffers,
fed from a net up to 170 um away, then reached 630 ps. Level balancing does
not remove the offset, and each memory's buffer needs a feed of its own
that is buffered along the way.
