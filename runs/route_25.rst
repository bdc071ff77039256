Leaves within 400 um: run route-25
==================================

Route-25 is ``make THREADS=8 gds`` on a clean checkout of ``aee0e1e``, in a build folder seeded with route-24's stages
up to detailed placement (``runs/route_24.rst``), so it ran from the clock tree on. Its tree halves
a leaf's sinks further while their box exceeds 400 um of half perimeter; it also carries route-24's three fixes
(clusters halved across their longer side, a third fabric delay stage, design repair ahead of setup repair in the ECO
stage).

Stage by stage
--------------

.. list-table:: Route-25 (ns; slow setup, worst hold of both corners)
   :header-rows: 1

   * - point
     - route-25
     - route-23 (``runs/route_23.rst``)
   * - core tree on the placement estimate
     - 1,078 tree buffers, latest branch 2.563, 95 balance buffers
     - 1,062 tree buffers, latest branch 2.649, 115 balance buffers
   * - ``func`` at global route, before repair
     - -0.996 setup, -0.147 hold
     - -1.218 setup, -0.033 hold
   * - ``func`` after repair at global route
     - +0.007 setup (RSZ-0062, short of the 0.2 ns margin), -0.054 hold at a pad input (RSZ-0064)
     - +0.105 setup, +0.084 hold
   * - global route stage
     - -0.472 setup, TNS -1.932, +0.079 hold
     - -0.139 setup, TNS -0.213, +0.093 hold
   * - detailed route violations by iteration
     - 12,621, 2,863, 2,681, 62, 0
     - 12,256, 2,883, 2,698, 60, 2, 2, 0
   * - first route's extraction
     - -0.278 setup, TNS -0.329, +0.059 hold
     - -0.373 setup, TNS -1.609, +0.055 hold
   * - ECO repair, cells new, resized or moved
     - 236 (192 diodes)
     - 266 (210 diodes)
   * - ECO stage's report, before design repair, after it, after setup repair
     - +0.106, -0.493, +0.138
     - +0.322 (setup repair), -0.446 (design repair last)
   * - ECO route: nets to route, antenna rounds
     - 398; 55 diodes, 9 diodes, none
     - 488; 65 diodes, 1 diode, none

The worst path at the global route stage is again a bank read path, from bank 7's read data register through
``_23205_`` (``a22oi_1`` on 0.086 pF at 1.131 ns of slew) and ``place13675`` (``buf_1`` on 0.126 pF) to ``free_next[4]``,
and the ECO stage sized up or buffered both on the extraction, as its SRAM and gate slew steps are written to do.

Stage times (s, 8 threads): clock tree 200.1, its repairs 51.5, 23.2 and 36.4, repair at global route 527.2, 96.5 and
79.9, decap 7.4, global route 75.7, detailed route 1,092.2 (against route-22's 1,527), extraction 31.1, ECO repair
178.6, ECO hold 34.8 and 42.0, ECO route 1,470.9 (against route-22's 2,197), final 37.3, GDS 120.1. A timing probe of
4 threads ran beside the detailed route for about four minutes.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/vcs_chip.toml --only slack,electrical,clocks,antenna`` on route-25's final database:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 82 s
   FAIL  electrical   25 of 28 items passed, 124 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout21206/X 322.2 fF (at most 300)
           note: antenna diodes count as capacitance, and not as fanout
   FAIL  slack        62 of 63 items passed, 125 s
           fail setup/func/slow_1p08V_125C: -0.23356 ns (at least 0), u_core.u_queue_manager.bank_init$_DFF_PN0_/Q to u_core.u_queue_manager.u_bank[7].u_ram.u_sram/A_DIN[21]; 4 of 11807 endpoints miss, by 0.4969 ns in all
   PASS  clocks       18 of 18 items passed, 249 s

(The capacitance item fails in the same way in ``shift`` and ``capture``.)

* ``clocks`` passes: no clock pin is over 150 ps at the typical corner, and the scan port skew is within 1.2 ns in
  ``shift`` and ``capture``.
* Both failures are one cell. ``fanout21206`` is a ``buf_1`` that the ECO stage's design repair inserted for a fanout
  miss: the stage's repair of antennas had just added 192 diodes, and design repair counts each as a load against
  the kit's fanout limit of 8. It found 13 fanout misses, with 2 slew and 3 capacitance misses, and put 23 buffers
  on 18 nets, each sized on the placement estimate. After the ECO route ``fanout21206`` drove 322 fF at 2.03 ns of
  slew, and the worst setup path crosses it. Sign-off itself counts a diode as capacitance and not as fanout.

``bd5fa42`` runs design repair with the diodes off their nets (``repair_design_without_diodes`` in
``flow/setup.tcl``). Run on route-25's detailed route, the ECO repair then found no fanout miss, 2 slew and 3
capacitance misses, inserted 2 buffers, and ended at +0.138 ns on its estimates with no setup repair to do; 215 cells
new, resized or moved against 236. That trial stopped after the ECO repair, and its ECO route was not run.

Capture's ECO hold session also repairs design rules, and there the change first stopped the placement estimate with
EST-0104 (inconsistent parasitics state), which ended run route-26, the first release run of ``bd5fa42``, after 37
minutes. With plain design repair in that session instead, the fanout misses that the ECO repair had left came back
there: on route-26's databases it put 25 buffers on 15 nets, in a mode that does not time the functional paths
through them. ``c139dec`` takes the diodes off there too and makes the placement estimate again once they are off; on
route-26's databases that session then found two slew misses and inserted no buffer.
