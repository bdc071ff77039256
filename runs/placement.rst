Placement on the floorplan, and a trial clock tree
==================================================

Run ``place-speed``: ``make place timing-place trial-cts`` at 4 threads on the speed-script netlist (30,290 logic cells,
5,358 flops, all replaced by ``sg13g2_sdfrbpq_1`` before the grid). The die is 2,540 um square, the core 1,800 um square
(3.238 mm2), and the floorplan check passes all 23 items, with utilization 44.0% ((0.651 mm2 of cells + 0.772 mm2 of
macros) / core). The picture is ``placed.png``.

.. image:: placed.png

Timing by path class
--------------------

Slow corner, ideal clocks, parasitics from placement, 5% derates, 0.25 ns uncertainty on ``clk_core``
(``$(BUILD)/reports/place_timing.rpt``):

.. code-block:: text

   clock               WNS ns      TNS ns   failing
   clk_core             0.191       0.000         0
   clk_fabric           4.513       0.000         0
   clk_spi              6.248       0.000         0

   class               WNS ns
   sram_read            1.164   u_state_ram A_DOUT[0] -> read_data[0]
   sram_input           0.530   bank_address[7] -> u_bank[7] A_DIN[39]
   sorter_insert        0.191   g_broadcast[3].copy_stamp[10] -> g_entry[114].entry_conn[3]
   stamp_formation      0.351   slot_cycle[1] -> g_broadcast[3].copy_stamp[12]
   state_decode         0.226   u_rate_ram read_data[0] -> bank_write_link[5]
   bank_decode          0.337   bank_read_selected[4] -> departure_desc[12]
   port_input           8.468   dep_credit -> credit_returned
   port_output          4.513   dep_desc[14] -> pin
   gate_enable          1.718

The target of this stage was a worst core setup slack of at least -0.37 ns, and it is met with 0.19 ns to spare. The same
RTL with the delay script (run ``place-delay``) gave -0.225 ns, with the 8-way bank read select (a ``nand4_1`` driving
0.095 pF in 1.46 ns) ahead of the descriptor decode as its worst path. No timing repair runs before the tree yet, so many
stages are 1x cells on 0.1 to 0.2 pF.

Hold with ideal clocks fails at the SRAM inputs (-0.585 ns at ``A_DIN`` of the rate memory, 72 endpoints), as finding R8
expected. It is repaired after the tree.

The worst paths and the RTL change that would give each more room:

* sorter insert: the broadcast copy drives 7 loads (0.225 pF, 1.17 ns), then the 16-bit wraparound compare, the
  neighbour decision and the 4:1 choice, 13 stages. One broadcast copy per 16 entries, or a registered compare (two-cycle
  insert, as the plan allows), would add about 1 ns;
* stamp formation: the operand select on ``slot_cycle[1]`` feeds 18 stages of subtract, compare and clamp. Registering the
  operands a cycle early removes the select;
* rate decode into the arrival accept and the link write: 18 to 22 stages in one cycle. Registering the corrected rate word
  splits it;
* bank inputs: the address decode and the link encoder sit ahead of ``A_DIN``. Registering the encoded word would also put
  the hold delay cells on a clean flop-to-pin path.

Trial clock tree
----------------

``flow/trial_cts.tcl`` builds a tree on a copy of the placed database (``sg13g2_buf_2`` to ``_16``, clusters of 8 within
60 um, buffers every 100 um; the tree builder crashed in its macro balancing without ``-no_insertion_delay``):

.. code-block:: text

   sinks                                      min / mean / max ns   budget
   core, behind the root gate                 4.04 / 4.83 / 5.24    3.0 insertion, 0.6 skew
   core, ahead of the root gate (wake logic)  1.21 / 1.22 / 1.26
   core SRAMs                                 4.12 / 4.31 / 4.48
   fabric, from the fabric_clk pad            2.06 / 2.61 / 2.79    3.5
   SPI                                        1.55 / 1.76 / 2.05

The core tree misses its limit by 1.8 ns and the spread (1.20 ns) is twice the skew limit. With propagated clocks core
setup falls to -0.562 ns. The insertion splits into the bypass mux (0.38 ns), the free-running tree that reaches the root
gate as one of its leaves (0.92 ns), the root gate itself driving 0.20 pF (1.02 ns), the first trunk buffer on a 1.24 ns
slew (0.77 ns), nine more trunk levels (1.2 ns), the unit gate (0.3 ns) and the subtree (0.5 ns).

So the floorplan itself can stay: the distance from the clock root north of the keep-out to the far corner (about 3.2 mm
Manhattan) is not what costs the time. The next run takes the root gate straight off the mux, puts a strong buffer beside
it, and drives a designed trunk on Metal4 and Metal5 into the sorter region, which holds most of the sinks. That should
recover about 1.5 ns of the 1.8 ns. The fabric tree meets its 3.5 ns limit.

Not run at this stage: global and detailed routing, repair of timing and design rules, hold repair, and the fast corner.
