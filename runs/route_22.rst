Release 1.2 candidate: run route-22
===================================

Route-22 is the release 1.2 flow's one-command run: ``make THREADS=8 RECORD=1 signoff`` from an empty build folder on
a clean checkout of ``6828a58``, started at 08:32 on 2026-12-27. Route-21 (``runs/route_21.rst``) had settled the
stages up to the detailed route on 6 threads; its ECO stage ran beside route-22's first stages. Route-22's global route,
detailed route (the same violations after every iteration) and ECO stage repeat route-21's, and its final DEF and
netlist have route-21's MD5 sums, so the thread count changed nothing.

.. image:: route_22.png
   :width: 480

Stage times
-----------

.. list-table:: Stage times (s, 8 threads)
   :header-rows: 1

   * - stage
     - route-20 (release 1.1)
     - route-22
   * - synthesis to detailed placement, constraint checks
     - 521
     - 366
   * - tree and its repairs
     - 330
     - 295
   * - repair at global route (three modes), decap, global route
     - 344
     - 926
   * - detailed route
     - 4,582 (with its antenna round)
     - 1,527
   * - ECO stages up to the route (with their extraction)
     - 307 (up to the second route)
     - 318
   * - ECO route
     - 4,968 (second route) and 4,886 (last repair)
     - 2,197
   * - ``final``, ``gds``
     - 178
     - 184
   * - synthesis to GDS
     - 16,117
     - 5,815

Route-22 reached GDS in 97 minutes against the 90-minute target. About 900 s of its ECO route were two detailed routes
that followed antenna rounds without violations, since ``repair_antennas`` returned true there (fixed in
``617d714``, after this run's commit); without them the run would have taken about 82 minutes. The repair at global
route in ``func`` (586 s) is the next largest stage. The host was about 1.5 times faster than route-20's by synthesis CPU
time (35 s against 53 s), so the stage times above overstate the gain. On the router's own CPU time the first
iteration took 45:14 against route-18's 52:25 on a host of about this speed, and the route ended after four
iterations with no violation, against seven and an antenna round in release 1.1 (2 h 36 min of CPU time for the
whole route, against route-20's 4 h 14 min and 56 min for its antenna round on the slower host). Route-21's own ECO
stage and a sign-off check of route-21 ran beside route-22's routing stages, so these times are upper bounds.

Sign-off
--------

``signoff run signoff/vcs_chip.toml --record`` (the sign-off half of ``make signoff``), with the views and the own
checks beside it, from 10:10 to 11:43:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 429 s
   FAIL  electrical   19 of 28 items passed, 420 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_queue_manager.u_bank[4].u_ram.u_sram/A_DIN[7] 0.6817 ns (at most 0.5952)
   FAIL  clocks       15 of 18 items passed, 670 s
           fail slew/func/typ_1p20V_25C: 278.48 ps (at most 150), u_core.u_queue_manager.u_bank[3].u_ram.capture$_DFF_PN0_/CLK; 17 of 5451 pins over
   PASS  mutants      2 of 2 items passed, 1120 s
   PASS  lvs          26 of 26 items passed, 2675 s
   PASS  drc          3 of 3 items passed, 5645 s
   SIGNOFF FAIL vcs_chip (not signed off): 23 passed; failed: clocks, electrical; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults, record

The two failures are route-21's (``runs/route_21.rst``, Sign-off of the routed layout), since the layout is the
same: three SRAM data inputs on one write data bus, and the clock pins of the banks' read flag registers and capture
gates, each fed from the column's east edge by a buffer that serves several banks. The worst setup (+0.166 ns) and
hold (+0.056 ns) pass in every mode at every corner. The four ``tool:`` rows failed with release 1.1's errors on
signoff 1.6d, and ``mutants`` passes with the bound checks of the extra bench (26 of 30). ``--record`` wrote the run's
figures into its own checkout's ``runs/signoff.csv``, which is not taken into the repository, since route-22 is no
release.

Own checks, beside sign-off (all passed, with every self-test):

.. code-block:: text

   floorplan check: 0 failed
   PASS utilization: 47.3% (cells 0.759 mm2, macros 0.772 mm2, core 3.238 mm2), limit 52%; 90.9% with 1.412 mm2 of decap and fill
   PASS decap cells: 8416 cells, 282.0 pF against the target of 282.0 pF, each locked where the decap stage put it
   SCAN SHIFT PASS: 16 chains shift exactly, 5451 flops in the chain list, 5451 scan flops in the netlist
   check-clock-figures: PASS at every corner
   clk_core       4841    2.104    2.276    2.671    0.566        3.0      0.6
   IDLE POWER PASS: idle is 0.0521 of load
   PASS VDD drop: worst 4.39 mV (0.366% of 1.20 V) at (978.0, 1145.8) on Metal1, clock_gate_buffer_957/VDD, fed at 5 pads, limit 3% (36 mV)
   PASS VSS drop: worst 2.94 mV (0.245% of 1.20 V) at (1121.3, 499.0) on Metal1, FILLER_33_1564/VSS, fed at 5 pads, limit 3% (36 mV)
   PASS TopMetal2 spacing: no violation
   PASS VDDPLL drop: worst 5.00 mV (0.463% of 1.08 V) at (444.603, 644.928) on TopMetal1, 5.00 mV averaged over the PLL pin, limit 2.0% (21.60 mV)
   GATE BENCH PASS: 48 of 48 runs and starts passed on build/vcs_chip/final.v

The core clock's skew at the slow corner rose from 0.412 ns to 0.566 ns against the 0.6 ns limit, and its latest sink
is bank 3's read flag register, the pin that ``clocks`` also names. The decap stage placed 8,416 cells for 282.0 pF,
against release 1.1's 8,442, since the pin rows leave other free sites. ``make signoff`` ended with exit status 2 at
11:43, after 3 hours 11 minutes.
