Release 1.2: route-31
=====================

Route-31 is ``make THREADS=8 RECORD=1 signoff`` from an empty build folder on a clean checkout of ``beac2f4``, started
at 20:22:22 on 2026-12-27. It carries route-28's flow (``runs/route_28.rst``) with the three fixes that routes 28 and
29 called for (``runs/route_29.rst``): the spare groups beside the bank pin rows (``86d5747``), the ECO route of nets
whose extraction splits them (``4da57f1``), and antenna rounds until one finds no violation (``beac2f4``). Trial
eco-29's second run (the ECO route and final stage of ``beac2f4`` on route-29's databases), its sign-off of
``slack``, ``electrical``, ``clocks`` and ``parasitics``, and a local CI run (``.ci/run`` with an empty HOME, 10 min
22 s, passed) ran beside route-31 up to its ECO route, so its stage times are upper bounds.

.. image:: route_31.png
   :width: 480

(Written by ``flow/picture.tcl`` from route-31's final database, 800 pixels wide.)

Identity with route-29 and eco-29
---------------------------------

By MD5, route-31's detailed route database equals route-29's and its ECO route database equals trial eco-29's
second run. The flow up to the ECO route is route-29's: the spares stage laid 47 groups, the repair at global route in
``func`` ended at +0.073 ns with no overflow, the detailed route converged in five iterations (12,412, 2,897, 2,659,
60 and 0 violations), the ECO repair changed 217 cells on 119 nets, the shift session inserted 13 hold buffers and the
capture session 4.

The ECO route took out the wires of 168 touched nets and of ``spare_32_lo``, which the first route's extraction had
split (44 wires), and routed 237 nets. Its router's violations after each iteration, with the antenna rounds:

.. code-block:: text

   ECO route            1,713   161   111   0
   antenna round 1, 63 diodes      640    37    30   0
   antenna round 2, 6 diodes       166    22    18   0
   antenna round 3, 11 diodes       64     9     5   0
   antenna round 4, 1 diode         29     0
   antenna round 5                 no violation
   check_antennas: 0 net violations; final extraction: 0 of 42,029 nets split at each corner

Timing by stage
---------------

Each stage's own report at the slow corner (setup in ``func``; hold in the stage's mode), before and after its repair;
the ECO stage and sign-off read the extracted wires, the earlier stages estimates.

.. list-table:: Worst slack by stage (ns)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
   * - tree repair (``func``, placement estimate)
     - +0.056
     - 0.000
     - +0.050
   * - repair at global route, ``func``
     - -1.296 to +0.073
     - -104.304 to 0.000
     - -0.110 to +0.102
   * - repair at global route, ``shift`` and ``capture`` (hold)
     -
     -
     - -0.575 to +0.115, +0.097 to +0.120
   * - global route after decap
     - -0.653
     - -2.022
     - +0.100
   * - ECO repair, first route's extraction
     - -0.638 to +0.227
     - -1.964 to 0.000
     - +0.068
   * - ECO hold, ``shift`` and ``capture``
     -
     -
     - +0.068 to +0.100, -0.002 to +0.100
   * - sign-off, every mode and corner
     - +0.114
     - 0.000
     - +0.087 (fast), +0.204 (slow)

The global route after decap reads 0.73 ns worse than the repair's own global routes. Its log gives the figures
alone, and its paths were not read.

Stage times
-----------

.. list-table:: Stage times (s, 8 threads)
   :header-rows: 1

   * - stage
     - route-20 (release 1.1)
     - route-28 (alone)
     - route-31
   * - synthesis to detailed placement, constraint checks
     - 521
     - 250
     - 320
   * - tree and its repairs
     - 330
     - 172
     - 197
   * - repair at global route (three modes), decap, global route
     - 344
     - 469
     - 504
   * - detailed route
     - 4,582 (with its antenna round)
     - 826
     - 947
   * - ECO stages up to the route (with their extraction)
     - 307 (up to the second route)
     - 206
     - 214
   * - ECO route
     - 4,968 (second route) and 4,886 (last repair)
     - 972 (two antenna rounds)
     - 1,659 (five antenna rounds)
   * - ``final``, ``gds``
     - 178
     - 94
     - 100
   * - synthesis to GDS
     - 16,117
     - 2,990
     - 3,941 (65.7 minutes; the GDS was written 3,944 s after the start)

Route-31 reached GDS within the 90-minute target with the trial, its sign-off and CI beside it. The detailed route did
route-29's work in 1:30:18 of the router's CPU time (route-29: 1:17:49 beside route-28's sign-off), and synthesis
took 28.0 s of user CPU time (route-28: 28.0 s). The ECO route took 1,659 s against route-29's 644 s, with three
more antenna rounds, each a detailed route of the diodes' nets, and the other runs beside it.

Sign-off
--------

``signoff run signoff/vcs_chip.toml --record`` (the sign-off half of ``make signoff``), with the views and the own
checks beside it, from 21:28 to 22:19, with only the short reports below and the picture beside it. ``make signoff`` ended after 112 minutes 34 seconds (589
minutes of user CPU time), within the 3-hour target.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 76 s
   PASS  parasitics   3 of 3 items passed, 165 s
   PASS  electrical   28 of 28 items passed, 167 s
   PASS  slack        63 of 63 items passed, 173 s
   PASS  clocks       18 of 18 items passed, 249 s
   PASS  mutants      2 of 2 items passed, 394 s
   PASS  rtl          7 of 7 items passed, 733 s
   PASS  lvs          26 of 26 items passed, 1426 s
   PASS  drc          3 of 3 items passed, 2803 s
   SIGNOFF OPEN vcs_chip (not signed off): 25 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but the four ``tool:`` rows, which failed with release 1.1's errors on signoff 1.6d. Setup is
+0.114 ns (``func``, slow, ``bank_read_selected[4]`` to ``departure_code[6]``), hold +0.087 ns at the fast corner in
every mode (``dep_write_tail[5]`` to the state SRAM's ``A_DIN[16]``) and +0.204 ns at the slow corner, and the scan
port skew at most 1.089 ns (slow). ``mutants`` caught 27 of 30 (2 others proved equivalent) and 17 of 20 in control
logic. ``--record`` wrote the run's figures into its checkout's ``runs/signoff.csv``, which is release 1.2's.

Own checks, beside sign-off:

All passed, with every self-test:

.. code-block:: text

   PASS utilization: 47.4% (cells 0.761 mm2, macros 0.772 mm2, core 3.238 mm2), limit 52%; 90.9% with 1.410 mm2 of decap and fill
   PASS keep-out wires: only PLL nets, each in its corridor (42029 nets routed)
   PASS decap cells: 8462 cells, 282.0 pF against the target of 282.0 pF, each locked where the decap stage put it
   SCAN SHIFT PASS: 16 chains shift exactly, 5459 flops in the chain list, 5459 scan flops in the netlist
   FOURSTATE PASS final: arr_ready dep_valid irq pll_lock spi_miso known in 900 samples from 617.0 to 8117.0 ns, 4 departures with known dep_desc and dep_conn
   clk_core       4845    2.052    2.262    2.594    0.542        3.0      0.6
   clk_fabric      556    2.582    3.072    3.234    0.652        3.5        -
   load 29.193 mW, idle 1.531 mW, idle / load 5.25% (limit 15%)
   PASS VDD drop: worst 3.92 mV (0.327% of 1.20 V) at (975.3, 1598.5) on Metal1, wire19222/VDD, fed at 5 pads, limit 3% (36 mV)
   PASS VSS drop: worst 2.92 mV (0.244% of 1.20 V) at (1121.3, 499.0) on Metal1, FILLER_33_1564/VSS, fed at 5 pads, limit 3% (36 mV)
   PASS TopMetal2 spacing: no violation
   PASS VDDPLL drop: worst 5.00 mV (0.463% of 1.08 V) at (444.603, 644.928) on TopMetal1, 5.00 mV averaged over the PLL pin, limit 2.0% (21.60 mV)
   GATE BENCH PASS: 48 of 48 runs and starts passed on build/vcs_chip/final.v

The clock rows are at the slow corner. The core skew is 0.379 ns typical and 0.281 ns fast.

Reports on the final database
-----------------------------

``make capture-report``, ``crossing-report``, ``spare-reach`` and ``root-gate`` on route-31's final database, and
``make column-nets`` on its global route, run in its build folder after the GDS:

.. code-block:: text

   hold slow_1p08V_125C fabric->core: 0 endpoints below 0, worst 0.700 ns, sum 0.000 ns
   hold slow_1p08V_125C spi->core: 0 endpoints below 0, worst 0.409 ns, sum 0.000 ns
   hold fast_1p32V_m40C fabric->core: 0 endpoints below 0, worst 0.175 ns, sum 0.000 ns
   hold fast_1p32V_m40C spi->core: 0 endpoints below 0, worst 0.125 ns, sum 0.000 ns
   crossing slow_1p08V_125C clk_fabric->clk_core slack 2.603 ns at u_core.u_queue_manager.rate_address[0]$_DFF_PN0_/D
   spare reach: 47 groups, 94 spare flops in build/vcs_chip/final.odb, reach 150 um
   queue manager    1341 x 1542        978        38               187 / 681                            228 / 908
   sorter           986 x 1584         3165       46               141 / 293                            150 / 297
   column nets: 111 nets across channels, half-perimeter 76631 um, 1 a22oi and nand4 gates in the column
   column nets: bank bus to its buffers in the pin rows 76
   column nets: other 30

Against release 1.1 (``runs/route_20.rst``, README of ``84feaa3``):

.. list-table::
   :header-rows: 1

   * - figure
     - route-20 (release 1.1)
     - route-31 (release 1.2)
   * - synthesis to GDS
     - 16,117 s, three detailed routes
     - 3,944 s (others beside), one detailed route and one ECO route
   * - setup, hold (sign-off)
     - +0.273, +0.051 ns
     - +0.114, +0.087 ns
   * - core insertion and skew, slow
     - 2.644, 0.412 ns
     - 2.594, 0.542 ns
   * - fabric insertion, slow
     - 3.322 ns
     - 3.234 ns
   * - scan port skew
     - 1.073 ns
     - 1.089 ns
   * - spare groups, logic cells
     - 48, 576
     - 47, 564
   * - utilization, with decap and fill
     - 47.0%, 90.4%
     - 47.4%, 90.9%
   * - decap
     - 8,442 cells, 282.0 pF
     - 8,462 cells, 282.0 pF
   * - ``VDD``, ``VSS``, ``VDDPLL`` drop
     - 0.297%, 0.247%, 0.463%
     - 0.327%, 0.244%, 0.463%
   * - idle over load
     - 5.32%
     - 5.25%
   * - mutants
     - 24 of 30
     - 27 of 30
   * - DRC, LVS
     - pass (5,561 s), pass
     - pass (2,803 s), pass

The core skew rose by 0.130 ns within its 0.6 ns limit, and setup margin fell from 0.273 to 0.114 ns; both are met at
sign-off. Every target that release 1.1 met is met. The one figure of its content that is not held is the number of
spare groups, 47 against 48 (README, Open items).
