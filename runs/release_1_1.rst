Release 1.1: runs route-16 and route-17
=======================================

Release 1.1 is a respin of the layout from the frozen RTL. It adds the capture mode, 48 spare cell groups and 8,442
decap cells, and its second route keeps the first route's wires. Two runs made it, both with 8 threads on
2026-12-26, and both side by side for most of their time, so their stage times are from a machine with 16 threads
asked of 15 cores.

* Route-16: ``make THREADS=8 signoff`` from an empty build folder on a clean checkout of ``267579a``, the first commit
  with every new stage. It ran ahead of route-17 and found both faults below. It was stopped in ``eco_final`` and did
  not reach sign-off.
* Route-17: ``make THREADS=8 RECORD=1 signoff`` from an empty build folder on a clean checkout of ``41609ff`` (the flow
  of ``267579a``). Its logs equal route-16's line for line through ``eco_route``, apart from times. It was stopped
  in ``eco_final`` and then in sign-off, for the two faults, and run on in the same folder twice with the same
  command: on ``5b834a3`` from ``eco_final`` on, and on ``acd8224`` from ``final`` on. Make redid only the stages whose
  inputs had changed, so every stage of route-17 ran with the scripts of ``acd8224``. ``make own-checks`` ran beside
  its sign-off in the same folder.

Release 1.1 therefore comes from one build folder and three commands, not from one clean ``make signoff``. The next
attempt at a clean run, route-18, is in ``runs/route_18.rst``; it found two more faults and also ran on in its folder,
and its figures replace route-17's as release 1.1's.

Layout
------

.. list-table:: Stage times of route-17 (s, 8 threads, route-16 beside it up to ``eco_final``)
   :header-rows: 1

   * - stage
     - route-15
     - route-17
   * - synthesis to detailed placement, constraint checks (with ``spares``)
     - 364
     - 462
   * - tree and its repairs (with ``capture_hold``)
     - 169
     - 284
   * - ``route_repair``, ``decap``, ``global_route``
     - 255
     - 358
   * - ``detail_route``
     - 2,105
     - 2,669
   * - ECO stages up to the second route (extractions in sessions of their own, with ``eco_capture_hold``)
     - 181
     - 237
   * - ``eco_route`` (second route)
     - 3,744
     - 1,911
   * - ``eco_final``
     - 1,028
     - 1,260
   * - ``final``, ``gds`` (route-17: the run on ``acd8224``)
     - 107
     - 140
   * - synthesis to GDS
     - 7,952
     - 7,319

Route-15 ran beside a 6-thread trial for part of its time, so neither column is a clean measure. The second route
that keeps the first route's wires took 1,911 s, against route-15's full second route of 3,744 s.

Figures along the flow (slow corner, the flow's own timing):

.. list-table::
   :header-rows: 1

   * - point
     - setup ns
     - hold ns
     - other
   * - global route (placement of spares and decap, no overflow)
     - +0.170
     - +0.083
     - 3,401,114 um of global route; route-15 +0.001 and +0.080
   * - first route
     - 0 violations
     -
     - 2,669 s
   * - ``eco_repair`` (extracted first route)
     - +0.111 before, +0.284 after
     - +0.016 before, +0.080 after
     - 484 cells new, resized or moved
   * - second route
     - 0 violations
     -
     - 626 cells changed, wires of 627 nets taken out, 1,210 nets routed
   * - second route, extracted
     - -0.635
     - +0.051
     - TNS -6.611 ns
   * - after ``eco_final``, routed and extracted
     - +0.283
     - +0.050
     - 54 nets routed again, 0 violations

The spares stage placed 48 groups of 15 cells (720 cells, 576 of them logic cells, 1.90% of the 30,277 logic cells
of synthesis), and the decap stage 8,442 cells (7,450 ``sg13g2_decap_8`` and 992 ``sg13g2_decap_4``, 282.0 pF) in
56,118 of the 132,141 free sites of the dense regions.

Release 1.0 beside release 1.1
------------------------------

.. list-table:: Cells that release 1.1 adds (route-17)
   :header-rows: 1

   * - source
     - cells
   * - spare groups (``spares``)
     - 720 (96 flops, 528 gates and buffers, 96 tie cells)
   * - decap cells (``decap``), physical only
     - 8,442 (7,450 ``sg13g2_decap_8``, 992 ``sg13g2_decap_4``)
   * - hold repair in capture after the tree (``capture_hold``)
     - 247 hold buffers
   * - hold repair in capture after the first route (``eco_capture_hold``)
     - 12 new or resized
   * - buffers beside slow gates in the last repair (``eco_final``)
     - 8

.. list-table:: Sign-off and own-check figures, route-15 (release 1.0) and route-17 (release 1.1)
   :header-rows: 1

   * - figure
     - route-15
     - route-17
   * - modes signed off
     - ``func``, ``shift``
     - ``func``, ``shift``, ``capture``
   * - placed cells, decap and fill aside
     - 40,570
     - 41,626
   * - cell area, um2 (utilization)
     - 731,490 (46.4%)
     - 750,213 (47.0%)
   * - routed wire, um (vias)
     - 2,565,191 (313,248)
     - 2,604,532 (319,674)
   * - worst setup, ns
     - +0.302
     - +0.283
   * - worst hold, ns
     - +0.056
     - +0.050
   * - scan port skew, ns
     - 1.101
     - 1.103
   * - timed endpoints (exceptions)
     - 34,234 (25)
     - 57,153 (29)
   * - core clock insertion and skew, slow, ns
     - 2.677, 0.417
     - 2.632, 0.398
   * - idle over load power (load mW)
     - 4.43% (27.654)
     - 5.32% (29.433)
   * - ``VDD`` and ``VSS`` static drop
     - 0.268%, 0.240%
     - 0.295%, 0.247%
   * - second route, s
     - 3,744 (every net)
     - 1,911 (changed nets)
   * - sign-off verdict
     - OPEN, 25 passed (``record`` among them)
     - OPEN, 24 passed (``record`` not applicable)

Setup after the second route
----------------------------

With the first route's wires kept, the second route took the nets that the ECO stages had changed round the kept
wires, and the extracted wires missed setup by 0.635 ns on a bank read path:

.. code-block:: text

     8    0.117    0.739    0.756    5.032 ^ fanout20049/X (sg13g2_buf_1)
     1    0.050    0.615    0.813    5.846 v _23213_/Y (sg13g2_a22oi_1)
   ...
     1    0.076    1.000    0.886    8.943 ^ _24311_/X (sg13g2_xor2_1)
                   0.134    0.000    9.733 ^ u_core.u_queue_manager.dep_write_head[4]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                    -0.635   slack (VIOLATED)

``eco_final`` sized only buffers, and reached -0.079 ns (route-16). Setup repair on the extracted wires was added to
the stage (``d2f307a``). It resized one cell and estimated +0.072 ns, but once the changed nets were routed the path
read -0.040 ns, through the same ``xor2_1``, which has no larger size, driving 78 fF at 1.02 ns of slew. The stage
now also puts a ``sg13g2_buf_4`` beside any gate whose output slew passes 0.5 ns on a path within 0.1 ns of failing
setup (``5b834a3``). In route-17 that was eight gates (three ``xor2_1``, one ``xnor2_1``, two ``nand4_1`` and two
``a22oi_1``, all on bank read paths), and the stage ended at +0.283 ns and +0.050 ns.

Supply pins of the spare gates
------------------------------

The first sign-off run on route-17 failed one item:

.. code-block:: text

   FAIL  grid         14 of 15 items passed, 157 s
           fail pins: 1248 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_5_tielo/VDD, spare_5_tielo/VSS, spare_5_buf0/VDD, spare_5_buf0/VSS, spare_5_xor0/VDD and 1243 more

``global_connect`` passes over dont_touch cells, and the spare gates and their ties are marked dont_touch at the
spares stage, so their 624 cells kept their supply pins on no net in every later stage, although they sit on the
rails. The spare flops, which are not marked, were connected. ``flow/final.tcl`` now lifts the mark for its
``global_connect`` and puts it back (``acd8224``); on route-17's ``eco_final.odb`` that left no supply pin open. The
spares stage itself still leaves them open until ``final``, which changes nothing on the way, since no stage reads a
cell's supply connection before it.

That run was stopped at once. The other checks that it had finished by then (lock, design, size, structure, bench,
antenna, placement, parasitics, electrical, equiv, slack with capture at every corner, crossings, corners, coverage)
had passed.

Sign-off
--------

The run on ``acd8224`` (``signoff run signoff/vcs_chip.toml --record``, 73 minutes, DRC 4,326 s beside LVS 2,303 s):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 221 s
   PASS  grid         15 of 15 items passed, 193 s
   PASS  lvs          26 of 26 items passed, 2303 s
   PASS  drc          3 of 3 items passed, 4326 s
   OPEN  mutants      1 of 2 items passed, 579 s
   SIGNOFF OPEN vcs_chip (not signed off): 24 passed; open: mutants, gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults, record

Every check that passed in route-15 passed again, and ``capture`` joins ``func`` and ``shift`` in ``slack``,
``electrical``, ``clocks``, ``sdc``, ``constrained`` and ``exceptions``. ``record`` is not applicable, because
``--record`` wrote ``runs/signoff.csv`` from this run. The open items are route-15's: 24 of 30 mutants (26 needed) and
the four ``tool:`` rows, whose errors are unchanged.

.. list-table:: Worst slack in sign-off, ns
   :header-rows: 1

   * - mode
     - setup slow
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - ``func``
     - +0.283
     - +4.422
     - +0.101
     - +0.155
     - +0.050
   * - ``shift``
     - +20.880
     - +27.059
     - +0.081
     - +0.155
     - +0.050
   * - ``capture``
     - +20.880
     - +27.059
     - +0.081
     - +0.155
     - +0.050

Own checks
----------

``make own-checks`` ran in the same folder beside sign-off. Every check and self-test passed but the idle power check,
which stopped in the timer's VCD reader, and the core drop check and its self-test, which take its result:

.. code-block:: text

   IDLE POWER FAIL: the power analysis failed (see build/power/check/power_load.log and build/power/check/power_idle.log)
   Error: idle_power.tcl, 50 stoll

The reader takes an identifier that starts with ``#`` after a real value for a time stamp. The bench's real variable
``spi_request_t`` had the identifier ``#/)`` in this netlist's VCD, and ``r562950 #/)`` stopped it. The check now drops
real-valued changes from its VCDs (``a692cb1``), since no net of the netlist is real. Run again in the same folder,
the three passed:

.. code-block:: text

   standard-cell power at the typical corner, parasitics extracted
     load 29.433 mW, idle 1.567 mW, idle / load 5.32% (limit 15%)
   PASS VDD drop: worst 3.54 mV (0.295% of 1.20 V) at (974.2, 1236.1) on Metal1, FILLER_228_1258/VDD, fed at 5 pads, limit 3% (36 mV)
   PASS VSS drop: worst 2.96 mV (0.247% of 1.20 V) at (1121.3, 499.0) on Metal1, FILLER_33_1564/VSS, fed at 5 pads, limit 3% (36 mV)
   check-core-drop-selftest: the bad grid was rejected

Load power rose from route-15's 27.654 mW to 29.433 mW with the spare, decap and repair cells, and idle from 1.225 to
1.567 mW. The other own checks: floorplan (decap cells 8,442 and 282.0 pF as the decap stage placed them, utilization
47.0%), scan shift (16 chains, 5,461 flops, exact), four-state, clock figures at every corner, TopMetal2 spacing,
``VDDPLL`` drop 0.463%, gate bench 48 of 48, and every self-test.

A ``make pin-timing`` started by hand in the same folder during sign-off, with the default ``THREADS`` of 4, found
every stage's stamp changed by the thread count and began to rebuild the flow there. It was stopped in its detailed
route, and the own checks' self-tests, which need the placed and decap databases, rebuilt those at 8 threads. The
rebuilt ``detail_place.odb`` equals route-16's byte for byte. The final database, netlist, parasitics, GDS and views
that sign-off and the own checks read were written before and were not touched; ``check-floorplan-final`` was run
again after the rebuild and passed.
