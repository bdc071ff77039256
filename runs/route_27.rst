Release 1.2 run: route-27 (and route-26)
========================================

Route-27 is ``make THREADS=8 RECORD=1 signoff`` from an empty build folder on a clean checkout of ``c139dec``, started
at 15:15:44 on 2026-12-27, with nothing else on the host up to its GDS. It carries the fixes of route-24 and route-25
(``runs/route_24.rst``, ``runs/route_25.rst``): clusters halved across the longer side of their sinks' box, leaves
within 400 um, a third fabric delay stage, design repair ahead of setup repair in the ECO stage, and ECO design repair
with the antenna diodes off their nets.

Route-26, the same command on ``bd5fa42``, stopped after 37 minutes at the ECO stage's capture hold session, whose
design repair, with the diodes off, stopped with EST-0104 (``runs/route_25.rst``). Its databases up to that session
equal route-27's: route-26's global route was byte for byte route-25's, and its ECO repair's database byte for byte
that of the ECO trial on route-25's detailed route.

.. image:: route_27.png
   :width: 480

(Written by ``flow/picture.tcl`` from route-27's final database.)

Stage times
-----------

.. list-table:: Stage times (s, 8 threads)
   :header-rows: 1

   * - stage
     - route-20 (release 1.1)
     - route-22 (first candidate)
     - route-27
   * - synthesis to detailed placement, constraint checks
     - 521
     - 366
     - 272
   * - tree and its repairs
     - 330
     - 295
     - 190
   * - repair at global route (three modes), decap, global route
     - 344
     - 926
     - 589
   * - detailed route
     - 4,582 (with its antenna round)
     - 1,527
     - 987
   * - ECO stages up to the route (with their extraction)
     - 307 (up to the second route)
     - 318
     - 200
   * - ECO route
     - 4,968 (second route) and 4,886 (last repair)
     - 2,197
     - 1,022
   * - ``final``, ``gds``
     - 178
     - 184
     - 92
   * - synthesis to GDS
     - 16,117
     - 5,815
     - 3,353 (55.9 minutes)

Route-27 reached GDS in 56 minutes, within the 90-minute target, with nothing beside it. Synthesis took 77 s against
route-22's 83 s, so the host ran at about route-22's speed. The detailed route converged after five iterations (12,621,
2,863, 2,681, 62 and 0 violations) in 1:38:28 of the router's CPU time, against route-22's 2:36:07. The ECO route
routed 375 nets and ran two antenna rounds (100 diodes, then 1) before the round that added none.

Sign-off
--------

``signoff run signoff/vcs_chip.toml --record`` (the sign-off half of ``make signoff``), with the views and the own
checks beside it, from 16:11 to 17:00. From 16:15 a trial of the ECO stages on route-27's databases and its timing
probes (``eco-27`` below, 4 to 8 threads) ran beside it, so its check times are upper bounds.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 142 s
   FAIL  slack        62 of 63 items passed, 146 s
           fail hold/capture/slow_1p08V_125C: -0.041836 ns (at least 0), scan_en to u_core.u_queue_manager.u_bank[6].u_ram.read_data[41]$_DFF_PN0_/SCE; 4 of 17309 endpoints miss, by 0.09764 ns in all
   PASS  clocks       18 of 18 items passed, 213 s
   PASS  mutants      2 of 2 items passed, 404 s
   PASS  lvs          26 of 26 items passed, 1509 s
   PASS  drc          3 of 3 items passed, 2933 s
   SIGNOFF FAIL vcs_chip (not signed off): 24 passed; failed: slack; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` ended with exit status 2 after 104 minutes 57 seconds (545 minutes of user CPU time), within the
3-hour target. Every check but ``slack`` passed, and the four ``tool:`` rows failed with release 1.1's errors on
signoff 1.6d. Route-23's three misses and route-25's two are closed: ``clocks`` passes (the scan port skew is at most
1.082 ns), ``electrical`` passes 28 of 28, and setup is met in every mode at every corner (+0.106 ns, ``func``, slow).
``mutants`` catches 27 of 30 (2 others proved equivalent) and 17 of 20 in control logic. ``--record`` wrote the run's
figures into its own checkout's ``runs/signoff.csv``, which is not taken into the repository, since route-27 is no
release.

The one miss is hold in ``capture`` at the slow corner: 4 endpoints, all ``SCE`` pins of bank 6's read data registers
in its pin rows, fed from the ``scan_en`` pad through two ``buf_1`` (``fanout18957``, ``fanout18956``). The ECO
stage's capture session had read +0.118 ns there on the placement estimate, which took the pad's core-side net at
0.381 pF against the 0.194 pF of the extraction and made the data path 0.70 ns slower, and the clock path only
0.57 ns slower.

Own checks, beside sign-off (all passed, with every self-test):

.. code-block:: text

   PASS utilization: 47.4% (cells 0.762 mm2, macros 0.772 mm2, core 3.238 mm2), limit 52%; 90.9% with 1.410 mm2 of decap and fill
   PASS decap cells: 8439 cells, 282.0 pF against the target of 282.0 pF, each locked where the decap stage put it
   SCAN SHIFT PASS: 16 chains shift exactly, 5451 flops in the chain list, 5451 scan flops in the netlist
   check-clock-figures: PASS at every corner
   clk_core       4841    2.041    2.258    2.616    0.575        3.0      0.6
   clk_fabric      552    2.579    3.063    3.239    0.660        3.5        -
   IDLE POWER PASS: idle is 0.0522 of load
   PASS VDD drop: worst 3.80 mV (0.317% of 1.20 V) at (975.3, 1598.5) on Metal1, wire19220/VDD, fed at 5 pads, limit 3% (36 mV)
   PASS VSS drop: worst 2.92 mV (0.244% of 1.20 V) at (1121.3, 499.0) on Metal1, FILLER_33_1564/VSS, fed at 5 pads, limit 3% (36 mV)
   PASS TopMetal2 spacing: no violation
   PASS VDDPLL drop: worst 5.00 mV (0.463% of 1.08 V) at (444.603, 644.928) on TopMetal1, 5.00 mV averaged over the PLL pin, limit 2.0% (21.60 mV)
   GATE BENCH PASS: 48 of 48 runs and starts passed on build/vcs_chip/final.v

(The clock figures are at the slow corner; the fabric insertion is at most 3.239 ns against 3.5 ns with the third
delay stage.)

The ECO stages on the extraction: trial eco-27
----------------------------------------------

Eco-27 reran the ECO stages from route-27's ECO repair on (its database and the first route's extraction, copied
into a folder of its own) with the test-mode hold sessions of ``ba6b5c8``, on 6 and then 8 threads, beside and after
route-27's sign-off, and ran ``signoff run signoff/vcs_chip.toml --only slack,electrical,clocks,antenna`` on the
result. Two forms were tried:

* The extraction read over the placement estimate (``estimate_parasitics -placement``, then ``read_spef``): the
  capture session found 28 hold misses (worst -0.059 ns) and ended at +0.101 ns on its own report, but sign-off read
  -0.050 ns at the same four pins. In a session of its own the endpoint read +0.384 ns right after the repair and
  -0.058 ns on the database that the session wrote: the repair had tried a delay cell on the scan enable's pad net,
  undone it, and so left that net on the placement estimate (0.381 pF), the fault that runs/estimate.rst traced on
  route-18's pad net ``arr_conn_core[3]``.
* The extraction alone, as the ECO repair's first hold repair does (``ba6b5c8``): the shift session inserted 13 hold
  buffers (route-27: 82), the capture session 19 (route-27: 6), and the endpoint read +0.485 ns in a new session on
  the capture session's database.

With the second form, the ECO route routed 262 nets and ran two antenna rounds (56 diodes, then 4) before the round
that added none, in 1,040 s. Sign-off's four checks then passed:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 47 s
   PASS  slack        63 of 63 items passed, 64 s
   PASS  electrical   28 of 28 items passed, 64 s
   PASS  clocks       18 of 18 items passed, 130 s
   figures: period_ns=51.44 setup_slack_ns=0.10027 hold_slack_ns=0.082842

Hold in ``capture`` is +0.266 ns at the slow corner and +0.083 ns at the fast corner, setup +0.100 ns in ``func`` at
the slow corner, and the scan port skew 1.081 ns. Eco-27 ran these four checks alone; it is no release run, and the
whole ``make signoff`` of ``ba6b5c8`` or later was not run.
