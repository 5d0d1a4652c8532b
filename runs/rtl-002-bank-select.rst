Bank select register in each half
=================================

This records the second RTL change after the freeze declared at commit
cf6ea33, with its reason.

Reason
------

The sign-off command's setup miss of top-015 (-54.3 ps at SS on 76
endpoints) runs from the plane buffer's one bank select register to the
output register. The register drove the bank select gates of both halves of
its plane, 512 gates in two pin channels about 85 um apart, through a buffer
tree whose last net had 154 loads and 85 fF. The path report of the sign-off
command shows that net's wire alone::

   154   85.0205    0.0741    0.0904    0.7594 v place14217/Y (BUFx10_ASAP7_75t_SL)
     1    0.5680    0.0216    0.1741    0.9335 v _44502_/Y (AND2x2_ASAP7_75t_R)

The gate after it took 174 ps, 88 ps of them the wire from the buffer to its
input, which reached it with a 269 ps transition (flow session on the same
parasitics, top-015). The rest of the miss is the skew between the register's
group and the output register's group (58 ps), which the tree work addresses.

Change
------

``psw_bank_select`` registers the read's bank bit itself (``select``, loaded
from ``read_entry[0]`` one cycle after the read, as the single register was),
so each half has its own register in its own pin channel, driving that
half's 256 gates. The read latency and the bank chosen are unchanged, and no
port or documented register changed. Synthesis keeps the four registers
apart, since the module keeps its hierarchy
(``u_buffer_a.u_select_low.select`` and so on in the netlist).

Bench
-----

``signoff run signoff/psw_top.toml --only lock,design,bench`` on the changed
RTL passed lock, design (14 of 14) and bench (20 of 20). Coverage, mutants
and equivalence run with the next full sign-off of the top.
