Release 1.1: run route-20
=========================

Route-20 is release 1.1's clean run: one command, ``make THREADS=8 RECORD=1 signoff``, from an empty build folder on a
clean checkout of ``84feaa3``. It started at 00:10 on 2026-12-27 and ended at 06:12 with exit status 0, after
21,703 s (6 hours 2 minutes). The commits after ``84feaa3`` change documents and the pending list only.

Beside it ran, from 00:14 to about 00:40 (global placement into the first minutes of the first detailed route), a
4-thread probe on route-18's build folder (``route_18.rst``, section Why the repair passed over the pad's net) and then
``make root-gate``, ``capture-report``, ``crossing-report`` and ``pin-timing`` in that folder. Nothing ran beside it
after that.

The same layout as route-18
---------------------------

Route-18 ran every stage with the scripts of ``4f05785``, but in five commands. ``84feaa3`` differs from ``4f05785``
in the core drop check, a comment in ``flow/eco_final.tcl`` and documents, so route-20 redid every stage with the
same scripts in one command. Its synthesized netlist, final GDS, DEF and final netlist have the same MD5 sums as
route-18's, and the log of every stage from ``floorplan`` to ``final`` equals route-18's once times and memory are
left out (the synthesis and GDS logs differ only in the checkout's path and in times). The second route's global
route needed its congestion round again (2 overflowed gcells, 384 nets freed, none overflowed after), and the last
repair put its delay cell at ``offered_conn[3]`` again.

The host was slower than route-18's. The first detailed route's first iteration took 01:17:38 of CPU time against
route-18's 00:52:25 for the same work, 1.48 times, and the stage took 4,582 s against 3,072 s.

Sign-off
--------

``signoff run signoff/vcs_chip.toml --record`` (the sign-off half of ``make signoff``), 93 minutes, with the
views and the own checks beside it:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 240 s
   OPEN  gatesim      12 of 13 items passed, 370 s
   OPEN  mutants      1 of 2 items passed, 647 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   OPEN  routing      5 of 6 items passed, 653 s
   PASS  lvs          26 of 26 items passed, 2559 s
   PASS  drc          3 of 3 items passed, 5561 s
   SIGNOFF OPEN vcs_chip (not signed off): 24 passed; open: mutants, gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults, record

Slack repeats route-18's to the last printed figure in every mode and corner (the worst report of each):

.. list-table:: Worst slack in sign-off, ns
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``func``
     - +0.273
     - +4.451
     - +0.076
     - +0.155
     - +0.051
   * - ``shift``
     - +20.874
     - +27.061
     - +0.056
     - +0.155
     - +0.051
   * - ``capture``
     - +20.874
     - +27.061
     - +0.056
     - +0.155
     - +0.051

The four ``tool:`` rows (``gatesim``, ``power``, ``ir``, ``routing``) failed with route-18's errors, with signoff
1.6d. The mutants read 24 of 30 where route-18 read 25: the draw and every other verdict are route-18's, but mutant 24
(``core_in_reset`` unreset), which route-18 set aside, stayed a survivor. Its sequential proof runs under a 20 s CPU
limit, and on this host it ended there with an empty log, as in route-15 and route-17. The count moves with the host's
speed, not with the design or the bench.

Own checks
----------

``make signoff`` ran ``make views`` and ``make own-checks`` beside sign-off. Every check and every self-test passed,
``check-core-drop`` with the fixed power match of ``612f6f7`` among them:

.. code-block:: text

   floorplan check: 0 failed
   SCAN SHIFT PASS: 16 chains shift exactly, 5461 flops in the chain list, 5461 scan flops in the netlist
   FOURSTATE PASS final: arr_ready dep_valid irq pll_lock spi_miso known in 900 samples from 617.0 to 8117.0 ns, 4 departures with known dep_desc and dep_conn
   check-clock-figures: PASS at every corner
   window load: 165335 standard cells, internal 19.6548, switching 9.7421, leakage 0.016445, total 29.4134 mW
   window idle: 165335 standard cells, internal 1.1369, switching 0.4115, leakage 0.016318, total 1.5647 mW
   PASS VDD drop: worst 3.56 mV (0.297% of 1.20 V) at (974.2, 1236.1) on Metal1, FILLER_228_1258/VDD, fed at 5 pads, limit 3% (36 mV)
   PASS VSS drop: worst 2.96 mV (0.247% of 1.20 V) at (1121.3, 499.0) on Metal1, FILLER_33_1564/VSS, fed at 5 pads, limit 3% (36 mV)
   PASS TopMetal2 spacing: no violation
   PASS VDDPLL drop: worst 5.00 mV (0.463% of 1.08 V) at (444.603, 644.928) on TopMetal1, 5.00 mV averaged over the PLL pin, limit 2.0% (21.60 mV)
   PASS VSSPLL drop: worst 4.15 mV (0.385% of 1.08 V) at (420.603, 644.928) on TopMetal1, 4.15 mV averaged over the PLL pin, limit 2.0% (21.60 mV)
   GATE BENCH PASS: 48 of 48 runs and starts passed on build/vcs_chip/final.v

Idle over load power is 5.32%, the figures of route-18. The final database, GDS, netlists, Liberty views, pad list and
DEF have route-18's MD5 sums, and the parasitics differ from route-18's only in their date line, so the reports that
``doc/integration.rst`` quotes (``make root-gate``, ``capture-report``, ``crossing-report``, ``pin-timing``), which were
run on route-18's folder, hold for route-20 as they stand.

Stage times
-----------

.. list-table:: Stage times (s, 8 threads)
   :header-rows: 1

   * - stage
     - route-18 (five commands)
     - route-20 (one command)
   * - synthesis to detailed placement, constraint checks (with ``spares``)
     - 301
     - 521
   * - tree and its repairs (with ``capture_hold``)
     - 206
     - 330
   * - ``route_repair``, ``decap``, ``global_route``
     - 237
     - 344
   * - ``detail_route``
     - 3,072
     - 4,582
   * - ECO stages up to the second route (extractions in sessions of their own, with ``eco_capture_hold``)
     - 239
     - 307
   * - ``eco_route`` (second route, with the snapshot)
     - 3,436
     - 4,968
   * - ``eco_final`` (with its extraction)
     - 2,846
     - 4,886
   * - ``final``, ``gds``
     - 103
     - 178
   * - synthesis to GDS
     - 10,440
     - 16,117
   * - sign-off (views and own checks beside it)
     - 59 minutes
     - 93 minutes

Route-18's second route ran beside route-19; route-20's ran alone. At these times a release run from an empty build
folder takes 6 hours 2 minutes on such a host.
