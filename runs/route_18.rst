Release 1.1: run route-18
=========================

Route-18 was meant as release 1.1's one clean ``make signoff``. It is one build folder and five commands, all
``make THREADS=8 RECORD=1 signoff``, on 2026-12-26:

#. From an empty build folder on a clean checkout of ``fc3090f``, where the spares stage connects its kept cells'
   supply pins itself (``global_connect_kept`` in the setup script, which ``flow/final.tcl`` also calls). It ran to
   the second route, whose global route overflowed, and stopped there (below).
#. On ``f26bbed``, the first form of the congestion rounds. Make redid ``eco_route_snapshot`` and ``eco_route``,
   which stopped after three rounds, since the router's report of round 2 repeated round 1's gcells.
#. On ``b2a0342``, which gives the second route its congestion rounds as they stand. Make redid
   ``eco_route_snapshot`` and the stages after it. Sign-off found one hold miss and was stopped.
#. On ``459c725``, which gives the last repair a delay cell at pad-driven hold endpoints. The session crashed
   reading the hold path ends (signal 11 in ``getProperty``) before it changed anything.
#. On ``4f05785``, which reads the path ends out first. Make redid ``eco_final_extract`` and everything after it.

Every stage input up to ``eco_capture_hold`` is the same in ``fc3090f`` and ``4f05785``, since only
``flow/eco_route.tcl``, ``flow/eco_final.tcl`` and the Makefile changed, so every stage of route-18 ran with the scripts
of ``4f05785``. The later commits of release 1.1 change the core drop check, a comment in ``flow/eco_final.tcl`` and
documents; since a stage reruns on any change of its inputs' content, a clean run of them redoes ``eco_final`` and what
follows. It is still not one command. A clean run of ``c3c7e6b`` (route-19) was started beside it after the congestion
fix. It was stopped in ``eco_repair`` once route-18's sign-off showed the hold miss, which route-19 would have repeated
at the same thread count.

The spares stage's supply pins
------------------------------

On the global placement in route-17's build folder the stage now leaves no supply pin on no net (the stage before left
11,294 there: the 1,248 of the kept spare gates and ties, and the pins of every cell that placement repair added, which
later stages' ``global_connect`` had joined). The logs of the spares stage (apart from the new line), global and
detailed placement, scan, design repair, the tree repair and global route equal route-16's, and the first detailed
route's log equals route-16's through its first iterations (18,031, 7,656 and 6,901 violations) and differs after them.
It routed clean in 3,072 s with nothing beside it, against route-16's 2,926 s beside route-17.

The second route's overflow
---------------------------

With the first route's wires kept, the second route's global route ended with two overflowed gcells at the bank
column, and the detailed router stopped on the guides:

.. code-block:: text

   eco: 627 cells new, resized or moved; 1143 nets touched, wires of 628 taken out; 1212 nets without wires to route
   Total          3003166         49493            1.65%             0 /  2 /  2
   violation type: Vertical congestion
           comment: capacity:3 usage:4 overflow:1
           bbox = (979.2000, 1281.6000) - (986.4000, 1288.8000) on Layer -
   [ERROR DRT-0352] Input route guides are congested.

Route-16, on the flow before, had no overflow there with 1,141 nets touched. The kept wires fill the gcell that a
changed net must cross, and the global router cannot move them. ``flow/eco_route.tcl`` now runs the global route in
rounds: after a round with overflow, every kept net with a pin within two gcells of an overflowed gcell, or whose
pins span it, loses its wires too, and the global route runs again, at most three times. The router writes its report
from the database's marker categories and wrote round 1's two gcells again after a round without overflow, so each
round starts with its categories and report file removed (``b2a0342``).

.. code-block:: text

   eco: global route round 1, 2 overflowed gcells
   eco: wires of 384 more kept nets taken out near the overflow
   Total          3025281         70077            2.32%             0 /  0 /  0
   eco: global route round 2, 0 overflowed gcells

The second route then routed clean after three antenna rounds, in 3,430 s with route-19 beside it, against route-17's
1,911 s and route-15's 3,744 s for every net.

A hold miss at a pad input
--------------------------

The last repair ended at +0.273 ns of setup and -0.014 ns of hold on its own extraction, and sign-off's ``slack``
failed three items:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.014406 ns (at least 0), arr_conn[3] to u_core.u_arrival_port.offered_conn[3]$_DFF_PN0_/D; 1 of 11751 endpoints miss, by 0.01441 ns in all

The same path missed in ``shift`` and ``capture``. The fabric input's pad drives its flop directly, 1.4 mm across the
die, on a net that the congestion round had rerouted. On the second route's extracted wires it read +0.008 ns, below
the repair's margin of 0.05 ns, and ``repair_timing -hold`` left it as it was: it started on that endpoint and ended
with the worst endpoint elsewhere, with no cell on the pad's net. The routing of the stage's other changes then took
it to -0.014 ns. Hold at the slow corner binds here because the fabric tree's insertion (2.886 ns to this flop)
exceeds the input's 2.0 ns external delay plus the pad.

``flow/eco_final.tcl`` now puts a ``sg13g2_dlygate4sd1_1`` at each hold endpoint below the margin whose net a pad drives, at the pin, if its setup slack is over 1 ns (``459c725``, ``4f05785``). In route-18 that is this one
endpoint (setup slack 10.746 ns):

.. code-block:: text

   eco: u_core.u_arrival_port.offered_conn[3]$_DFF_PN0_/D hold 0.008 ns from pad g_pad_arr_conn[3].u_pad/p2c, setup slack 10.746 ns
   eco: 1 delay cells at pad-driven hold endpoints
   == after repair, routed and extracted
   worst slack max 0.273
   worst slack min 0.051

The stage routed its 52 changed nets clean after 13 iterations of its first detailed route and an antenna repair,
in 2,822 s in all.

Why the repair passed over the pad's net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe on 2026-12-27 repeated ``b2a0342``'s last repair on route-18's own inputs (``eco_route.odb`` and the
stage's slow and fast extraction, which ``4f05785`` did not change), 4 threads: ``flow/eco_final.tcl`` up to its hold
repair, with the pad-input step left out and the pad's net read before and after ``repair_design`` and
``repair_timing -hold -verbose``. The net ``arr_conn_core[3]`` joins the pad's ``p2c``, the flop's ``D`` and one
antenna diode.

.. code-block:: text

   probe before_design: cap slow 0.1928 pF
   probe before_design: hold slack slow 0.008
   probe after_design: cap slow 0.1928 pF
   probe after_design: hold slack slow 0.008
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   0.008 |   0.000 | u_core.u_arrival_port.offered_conn[3]$_DFF_PN0_/D
       final |       0 |       1 |            0 |    +0.0% |   0.050 |   0.000 | u_core.u_queue_manager.u_bank[4].u_ram.u_sram/A_MEN
   [INFO RSZ-0032] Inserted 1 hold buffers.
   probe after_hold: net arr_conn_core\[3\] pins {u_core.u_arrival_port.offered_conn\[3\]$_DFF_PN0_/D} ANTENNA_1/A {g_pad_arr_conn\[3\].u_pad/p2c}
   probe after_hold: cap slow 0.2827 pF
   probe after_hold: hold slack slow 0.409

The repair started on this endpoint and left its net with the same three pins, but the net's load then read
0.283 pF where the extraction gives 0.193 pF, and hold +0.409 ns: the repair ended with the net on the placement
estimate instead of its extracted wires, and on that estimate the endpoint meets hold, so nothing was added. Which
step of the repair dropped the net's extracted parasitics was not read, since the tool's source is not on this
machine. The comment in ``flow/eco_final.tcl`` that calls the cause untraced predates this probe and is left as it
stands, so that the scripts of the release run stay as they ran.

Sign-off
--------

The run on ``4f05785`` (``signoff run signoff/vcs_chip.toml --record``, 59 minutes, DRC 3,542 s beside LVS
1,553 s and the own checks):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 150 s
   PASS  lvs          26 of 26 items passed, 1553 s
   PASS  drc          3 of 3 items passed, 3542 s
   OPEN  mutants      1 of 2 items passed, 421 s
   SIGNOFF OPEN vcs_chip (not signed off): 24 passed; open: mutants, gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults, record

Every check that passed in route-17 passed again. The open items are route-17's: the mutants (25 of 30 this time,
26 needed; ``core_in_reset`` unreset was set aside again, as in route-14) and the four ``tool:`` rows, whose errors
are unchanged.

.. list-table:: Worst slack in sign-off, ns (route-17 in brackets)
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``func``
     - +0.273 (+0.283)
     - +4.451 (+4.422)
     - +0.076 (+0.101)
     - +0.155 (+0.155)
     - +0.051 (+0.050)
   * - ``shift``
     - +20.874 (+20.880)
     - +27.061 (+27.059)
     - +0.056 (+0.081)
     - +0.155 (+0.155)
     - +0.051 (+0.050)
   * - ``capture``
     - +20.874 (+20.880)
     - +27.061 (+27.059)
     - +0.056 (+0.081)
     - +0.155 (+0.155)
     - +0.051 (+0.050)

The fabric input that missed reads +0.277 ns at the slow corner behind its delay cell. The worst hold in the test
modes is another fabric input, ``arr_desc[12]`` to ``offered_desc[18]`` ``SCD``, at +0.056 ns (slow).

On the final database, ``make capture-report`` gives the worst capture hold between the trees as +0.857 ns (slow) and
+0.357 ns (fast), fabric to core (route-17: +0.823 and +0.340), and ``make crossing-report`` leaves every functional
crossing at least 2.309 ns inside its bound (SPI to core, slow, as in route-17).

.. list-table:: Release 1.0 (route-15), route-17 and route-18, from ``runs/signoff.csv`` and the own checks
   :header-rows: 1

   * - figure
     - route-15
     - route-17
     - route-18
   * - cell area, um2 (utilization)
     - 731,490 (46.4%)
     - 750,213 (47.0%)
     - 750,303 (47.0%)
   * - routed wire, um
     - 2,565,191
     - 2,604,532
     - 2,596,720
   * - worst setup and hold, ns
     - +0.302, +0.056
     - +0.283, +0.050
     - +0.273, +0.051
   * - idle over load power (load mW)
     - 4.43% (27.654)
     - 5.32% (29.433)
     - 5.32% (29.413)
   * - ``VDD`` and ``VSS`` static drop
     - 0.268%, 0.240%
     - 0.295%, 0.247%
     - 0.297%, 0.247%
   * - second route, s
     - 3,744 (every net)
     - 1,911 (changed nets)
     - 3,430 (changed nets and 384 near the overflow)
   * - sign-off verdict
     - OPEN, 25 passed
     - OPEN, 24 passed
     - OPEN, 24 passed

Own checks
----------

``make signoff`` ran the views and ``make own-checks`` beside sign-off. Every check and self-test passed but
``check-core-drop`` and its self-test, which stopped as unable to run:

.. code-block:: text

   FAIL core drop: cannot run: the solver took 37.500 mW on VDD, not the 37.545 mW of its cells and SRAMs

The solver prints its total power to three figures (``Total power : 3.75e-02 W``), and the check's match allowed
0.1% only, less than half a unit of the printed figure. The match now allows that half unit on top (``612f6f7``).
Run again by hand on route-18's results with ``make THREADS=8 check-core-drop check-core-drop-selftest``:

.. code-block:: text

   PASS VDD drop: worst 3.56 mV (0.297% of 1.20 V) at (974.2, 1236.1) on Metal1, FILLER_228_1258/VDD, fed at 5 pads, limit 3% (36 mV)
   PASS VSS drop: worst 2.96 mV (0.247% of 1.20 V) at (1121.3, 499.0) on Metal1, FILLER_33_1564/VSS, fed at 5 pads, limit 3% (36 mV)
   FAIL VDD drop: worst 166.00 mV (13.833% of 1.20 V) at (1746.7, 1357.0) on Metal1, FILLER_260_2864/VDD, fed at 5 pads, limit 3% (36 mV)
   check-core-drop-selftest: the bad grid was rejected

The other own checks, from the run itself: floorplan (utilization 47.0%, decap cells 8,442 and 282.0 pF, keep-out
wires only the PLL's over 41,293 routed nets), scan shift (16 chains, 5,461 flops, exact), four-state, clock figures
at every corner (core insertion 2.644 ns and skew 0.412 ns at the slow corner), idle power 5.32% (idle 1.565 mW,
load 29.413 mW), TopMetal2 spacing, ``VDDPLL`` drop 0.463% and ``VSSPLL`` 0.385%, gate bench 48 of 48, and every other
self-test.

Stage times
-----------

.. list-table:: Stage times of route-18 (s, 8 threads)
   :header-rows: 1

   * - stage
     - route-17
     - route-18
   * - synthesis to detailed placement, constraint checks (with ``spares``)
     - 462
     - 301
   * - tree and its repairs (with ``capture_hold``)
     - 284
     - 206
   * - ``route_repair``, ``decap``, ``global_route``
     - 358
     - 237
   * - ``detail_route``
     - 2,669
     - 3,072
   * - ECO stages up to the second route (extractions in sessions of their own, with ``eco_capture_hold``)
     - 237
     - 239
   * - ``eco_route`` (second route, with the snapshot)
     - 1,911
     - 3,436
   * - ``eco_final`` (with its extraction)
     - 1,260
     - 2,846
   * - ``final``, ``gds``
     - 140
     - 103
   * - synthesis to GDS
     - 7,319
     - 10,440

Nothing ran beside route-18 up to its first command's stop in the second route. A local CI run at low priority ran
beside that stop, route-19 (8 threads) beside the second command's second route, and nothing beside the last command.
The first detailed route took 3,072 s alone, against route-16's 2,926 s beside route-17. The longer second route
routed 384 more nets after the congestion round, and the last repair's detailed route needed 13 iterations for its
52 nets.
