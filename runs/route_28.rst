Release 1.2 run: route-28
=========================

Route-28 is ``make THREADS=8 RECORD=1 signoff`` from an empty build folder on a clean checkout of ``5a734a2``, started
at 17:42:06 on 2026-12-27, with nothing else on the host up to its GDS. It carries every fix up to route-27's
(``runs/route_27.rst``) and the ECO stage's test-mode hold on the first route's extraction (``ba6b5c8``), which the trial
eco-27 had run on route-27's databases.

Identity with route-27 and eco-27
---------------------------------

The commits between ``c139dec`` and ``5a734a2`` change only the ECO stage's test-mode hold sessions and the records, so
route-28 repeats route-27 up to the ECO repair and eco-27 after it. By MD5, route-28's global route and detailed route
databases equal route-27's, and its four ECO databases (repair, shift hold, capture hold, ECO route) equal eco-27's.
The ECO stage therefore changed what eco-27's did: the ECO repair 215 cells new, resized or moved on 116 nets (design
repair first, 2 buffers on 5 nets, then setup, then 1 hold buffer), the shift session 13 hold buffers, the capture
session 19, and the ECO route routed 262 nets (its router's violations 1,725, 154, 100, 0, then two antenna rounds of
56 and 4 diodes, each routed to 0, and a third round that found none).

Stage times
-----------

.. list-table:: Stage times (s, 8 threads)
   :header-rows: 1

   * - stage
     - route-20 (release 1.1)
     - route-27
     - route-28
   * - synthesis to detailed placement, constraint checks
     - 521
     - 272
     - 250
   * - tree and its repairs
     - 330
     - 190
     - 172
   * - repair at global route (three modes), decap, global route
     - 344
     - 589
     - 469
   * - detailed route
     - 4,582 (with its antenna round)
     - 987
     - 826
   * - ECO stages up to the route (with their extraction)
     - 307 (up to the second route)
     - 200
     - 206
   * - ECO route
     - 4,968 (second route) and 4,886 (last repair)
     - 1,022
     - 972
   * - ``final``, ``gds``
     - 178
     - 92
     - 94
   * - synthesis to GDS
     - 16,117
     - 3,353
     - 2,990 (49.8 minutes; the GDS was written 2,993 s after the start)

The host ran faster than route-27's: the detailed route did the same work from the same database (the same violations
after each of its five iterations, 12,621 to 0) in 1:20:48 of the router's CPU time against 1:38:28, and its first
iteration in 25:55 against 33:34; synthesis took 28.0 s of user CPU time against 31.8 s. Scaled by the detailed route's
CPU time, route-28's 2,990 s are about route-27's 3,353 s.

Sign-off
--------

``signoff run signoff/vcs_chip.toml --record`` (the sign-off half of ``make signoff``), with the views and the own
checks beside it, from 18:32 to 19:20. From 18:58 run route-29 (``runs/route_29.rst``) ran beside it at 8 threads, so
the times of ``lvs`` and ``drc`` are upper bounds.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 124 s
   PASS  electrical   28 of 28 items passed, 155 s
   PASS  slack        63 of 63 items passed, 158 s
   PASS  clocks       18 of 18 items passed, 256 s
   PASS  mutants      2 of 2 items passed, 400 s
   PASS  lvs          26 of 26 items passed, 1376 s
   PASS  drc          3 of 3 items passed, 2884 s
   SIGNOFF OPEN vcs_chip (not signed off): 25 passed; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... period_ns=51.44 setup_slack_ns=0.10027 hold_slack_ns=0.082842 ...

``make signoff`` ended after 98 minutes 4 seconds (504 minutes of user CPU time), within the 3-hour target. Every check
passed but the four ``tool:`` rows, which failed with release 1.1's errors on signoff 1.6d: setup +0.100 ns (``func``,
slow, ``slot_cycle[1]`` to the sorter's broadcast copy), hold +0.083 ns (``func`` and ``shift``, fast, at bank 3's
``A_DIN[12]``), hold in ``capture`` +0.266 ns at the slow corner and +0.083 ns at the fast one, and the scan port skew
at most 1.081 ns (shift and capture, slow). ``mutants`` caught 27 of 30 (2 others proved equivalent) and 17 of 20 in
control logic. ``--record`` wrote the run's figures into its own checkout's ``runs/signoff.csv``.

Own checks, beside sign-off (all passed, with every self-test):

.. code-block:: text

   PASS utilization: 47.3% (cells 0.760 mm2, macros 0.772 mm2, core 3.238 mm2), limit 52%; 90.9% with 1.411 mm2 of decap and fill
   PASS decap cells: 8439 cells, 282.0 pF against the target of 282.0 pF, each locked where the decap stage put it
   SCAN SHIFT PASS: 16 chains shift exactly, 5451 flops in the chain list, 5451 scan flops in the netlist
   FOURSTATE PASS final: arr_ready dep_valid irq pll_lock spi_miso known in 900 samples from 617.0 to 8117.0 ns, 4 departures with known dep_desc and dep_conn
   clk_core       4841    2.039    2.259    2.638    0.599        3.0      0.6
   clk_fabric      552    2.579    3.063    3.239    0.660        3.5        -
   load 29.167 mW, idle 1.525 mW, idle / load 5.23% (limit 15%)
   PASS VDD drop: worst 3.82 mV (0.318% of 1.20 V) at (975.3, 1598.5) on Metal1, wire19220/VDD, fed at 5 pads, limit 3% (36 mV)
   PASS VSS drop: worst 2.92 mV (0.243% of 1.20 V) at (1121.3, 499.0) on Metal1, FILLER_33_1564/VSS, fed at 5 pads, limit 3% (36 mV)
   PASS TopMetal2 spacing: no violation
   PASS VDDPLL drop: worst 5.00 mV (0.463% of 1.08 V) at (444.603, 644.928) on TopMetal1, 5.00 mV averaged over the PLL pin, limit 2.0% (21.60 mV)
   PASS VSSPLL drop: worst 4.15 mV (0.385% of 1.08 V) at (420.603, 644.928) on TopMetal1, 4.15 mV averaged over the PLL pin, limit 2.0% (21.60 mV)
   GATE BENCH PASS: 48 of 48 runs and starts passed on build/vcs_chip/final.v

The clock rows are at the slow corner (registers, minimum, mean and maximum insertion, skew, and the two limits): the
core tree's skew of 0.599 ns meets the 0.6 ns limit by 1 ps; typical and fast read 0.425 and 0.319 ns.

Reports on the final database
-----------------------------

``make capture-report``, ``make crossing-report`` and ``make spare-reach`` on route-28's build folder after its
sign-off, and ``make column-nets`` on its global route:

.. code-block:: text

   hold slow_1p08V_125C core->fabric: 0 endpoints below 0, worst 1.255 ns, sum 0.000 ns
   hold slow_1p08V_125C fabric->core: 0 endpoints below 0, worst 0.686 ns, sum 0.000 ns
   hold fast_1p32V_m40C fabric->core: 0 endpoints below 0, worst 0.188 ns, sum 0.000 ns
   hold slow_1p08V_125C scan_en->SCE: 0 endpoints below 0, worst 0.709 ns, sum 0.000 ns
   crossing slow_1p08V_125C clk_fabric->clk_core slack 2.546 ns at u_core.u_queue_manager.rate_address[2]$_DFF_PN0_/D
   crossing slow_1p08V_125C clk_spi->clk_core slack 3.056 ns at u_core.u_spi_port.sec_count[11]$_DFF_PN0_/D
   spare reach: 43 groups, 86 spare flops in build/vcs_chip/final.odb, reach 150 um
   column nets: 113 nets across channels, half-perimeter 77042 um, 1 a22oi and nand4 gates in the column

The spare groups
----------------

The spares stage laid 43 groups on route-28's placement (68 candidate points, 25 dropped), 516 logic cells (1.70% of
the 30,277 logic cells of synthesis), where release 1.1 had 48 groups and 576 logic cells (1.90%). Every run from
route-21 on laid these 43 (their spares logs agree), and the run table had carried release 1.1's 576 for them. The
share stays inside the planned 1% to 3%, but the queue manager's registers lie farther from a spare flop than in
release 1.1 (``make spare-reach``, nearest spare flop, mean and maximum):

.. code-block:: text

   route-28, final database
   queue manager    1341 x 1545        978        36               207 / 863                            235 / 863
   release 1.1 (runs/spares.rst, Reach)
   queue manager    1337 x 1546        978        42               166 / 739                            182 / 816

Since route-21 each bank's pin rows are a region for the bank's own cells, so 344 of the control units' registers sit
inside the bank column, where no group may go. The fine grid counts them in squares over the column, whose points are
then dropped, and no longer beside it, where release 1.1's groups at x = 1,000 to 1,010 um stood. ``86d5747`` counts a
control register in a bank's pin rows at the rows' right end; on route-28's global placement it gives 47 groups
(trial ``spares-28``, ``doc/plan.rst``, Spare cells), and route-29 runs it through sign-off.
