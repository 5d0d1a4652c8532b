Latency field of the arrival update
===================================

Run top-006 placed ``psw_top`` at -112.2 ps on ``core_clk`` (SS, ``func``),
against a target of -47 ps. All 45 failing endpoints were the latency field
of ``update_data`` in ``u_state_a`` and ``u_state_b``, from the held send and
arrival times of ``u_write_a`` and ``u_write_b``.

Diagnosis
---------

The held times were subtracted in full (32 bits) and saturated to 16 bits in
the check cycle. Synthesis mapped the subtraction as a ripple chain of ten
``MAJx2`` cells and about twenty more gates, 33 to 35 levels in all, and
placement spread the cone about 100 um east of both the held registers and
the update register, so that the path came back the same way. The tool's own
report of the worst path::

   Startpoint: u_write_b.second_held_arrival_time[1]$_DFF_P_
   Endpoint: u_state_b.update_data[51]$_SDFF_PN0_
                             994.2   data arrival time
                             883.0   data required time
                            -111.2   slack (VIOLATED)

First fix, not kept
-------------------

The whole subtraction and saturation moved to the take, from the partition
outputs into 16-bit held latency registers (the write path from the partition
had +545 ps). The top then placed at -161.7 ps, 146 endpoints, all from
``u_link*/cell_arrival_time`` into the held latency: the same ripple chain now
followed the partition's output wire.

Fix
---

Both halves are subtracted at the take, in parallel, as two 16-bit
differences (the lower with its borrow bit). The check cycle applies the
borrow by tests on the upper difference alone (zero, one, sign and an OR of
the lower 15 bits), with no carry chain. The result equals the former
function for every upper difference and borrow (all 131,072 cases were
compared by a short script), and the top bench passes unchanged (19 of 19
items, ``cycles_per_kcell`` 3410).

.. list-table:: Before and after, SS, ``func``, placed
   :header-rows: 1

   * - Run
     - Core WNS (ps)
     - Core TNS (ns)
     - Failing endpoints
     - Worst path
   * - top-006
     - -112.2
     - -3.2
     - 45
     - held arrival time to ``update_data`` latency bits
   * - top-007
     - -3.0
     - -0.02
     - 11
     - ``u_playout.update_valid_a`` to ``update_data`` latency bits, 29 levels

The fixed paths of top-007: read path +284.9 ps, switchover to the output
register +34.3 ps and to the active plane +320.3 ps, partition to held
payload +534.5 ps, held payload to buffer macro +368.3 ps. Hold at placement
(ideal clocks) is +18.6 ps on ``core_clk``.
