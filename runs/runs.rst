Runs
====

One row per flow run that decided something. Timing is at the slow corner (1.08 V, 125 C) with the SDC's 5% derates and
uncertainty, ideal clocks and parasitics estimated from placement, unless the row says otherwise. Overflow is the global
placer's routing estimate up to ``trial-cts-speed`` and the global router's from ``route-0a`` on. Runs up to
``trial-cts-speed`` were made on the working tree of the commit named, which the next commit landed; the later rows name
the commit that landed their scripts. All runs from ``cts-6`` on use 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 10 10 12 12 8 8

   * - run
     - stage reached
     - logic cells
     - WNS ns (clk_core)
     - TNS ns
     - hold WNS ns (ideal)
     - overflow (tiles)
     - DRC
     - util.
   * - place-delay
     - detailed placement
     - 47,265
     - -0.225
     - -2.733
     - -0.609
     - not read
     - not run
     - 47.2%
   * - place-speed
     - detailed placement
     - 30,290
     - +0.191
     - 0.000
     - -0.585
     - 11.9%
     - not run
     - 44.0%
   * - trial-cts-speed
     - trial clock tree
     - 30,290
     - -0.562 (propagated)
     -
     -
     -
     - not run
     - 44.0%

   * - cts-6
     - clock tree, repair in both modes
     - 30,361
     - +0.008 (propagated)
     - 0.000
     - +0.051 (both corners)
     - 
     - not run
     - 46%
   * - route-0a
     - global route (5 iterations)
     - 30,361
     - 
     - 
     - 
     - 3,776
     - not run
     - 46%
   * - route-2
     - global route, before repair
     - 30,361
     - -3.964 (global routes)
     - -168.2
     - -0.115
     - 1
     - not run
     - 46%
   * - route-3
     - detailed route, GDS; sign-off in groups
     - 30,361
     - -2.265 (extracted, sign-off)
     - 
     - -0.102 (fast, sign-off)
     - 0
     - 0 (router)
     - 46%
   * - route-4
     - global route; fitted wire values, fabric delay chain
     - 30,361
     - -1.144 (global routes, fitted)
     - -26.3
     - +0.041 (fast, global routes)
     - 0
     - not run
     - 46%
   * - route-5
     - global route; descriptor codeword registered (RTL)
     - 
     - -0.080 (global routes, fitted)
     - -0.14
     - +0.084 (fast, global routes)
     - 0
     - not run
     - 46%
   * - route-6
     - detailed route, post-route repair, second route, GDS, ``make signoff`` (cut off)
     - 30,348
     - -0.510 (sign-off, extracted)
     - -0.961
     - -0.133 (shift, fast, sign-off)
     - 0
     - not reached
     - 46%
   * - route-7
     - ``make signoff`` from an empty build folder; repair stages changed
     - 30,348
     - -1.202 (sign-off, extracted)
     - -1.643
     - -0.018 (shift, slow, sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 46%
   * - route-8
     - route-7's stages to the first route, then cells moved out of the bank column, fabric clock delay, repair,
       second route, GDS, whole sign-off and the project's checks
     - 30,348
     - -0.876 (sign-off, extracted)
     - -1.396
     - +0.014 (sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 46.3%
   * - route-9
     - ``make THREADS=8 signoff`` from an empty build folder on ``408511c``, one command: GDS, whole sign-off and
       the project's checks; repeats route-8
     - 30,348
     - -0.876 (sign-off, extracted)
     - -1.396
     - +0.014 (sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 46.3%
   * - route-10
     - ``make THREADS=8 RECORD=1 signoff`` from an empty build folder on ``2b57d9c`` (column move); stopped in
       detailed routing, stalled at 364 violations
     - 30,348
     - -0.143 (global routes, fitted)
     -
     - +0.067 (global routes)
     - 0
     - 364 (router, stalled)
     -
   * - route-11
     - ``make THREADS=8 route``, then ``make THREADS=8 gds``, from an empty build folder on the flow of ``53f57e5``
       (spread column move); whole sign-off with ``--record`` and the project's checks beside it
     - 30,348
     - +0.130 (sign-off, extracted)
     - 0.000
     - -0.026 (fast, sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 46.4%
   * - route-12
     - ``make THREADS=8 RECORD=1 signoff`` from an empty build folder, the last stage (``eco_final``) started
       again twice, flow of ``a1a40ab``; sign-off and the project's checks whole
     - 30,348
     - +0.245 (sign-off, extracted)
     - 0.000
     - +0.030 (fast, sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 46.4%
   * - route-13
     - ``make THREADS=8 signoff`` from a fresh clone of ``65b4bb8`` with an empty build folder, in one command (fast
       corner extracted at 0.88 of nominal); sign-off failed ``electrical`` on one SRAM output's load
     - 30,348
     - +0.302 (sign-off, extracted)
     - 0.000
     - +0.056 (fast, sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 46.4%
   * - route-14
     - release 1.0: ``eco_final`` of ``8b93fb5`` (SRAM outputs buffered) on route-13's second route, then ``make
       THREADS=8 RECORD=1 signoff`` in the same folder; sign-off, views and the project's checks whole
     - 30,348
     - +0.302 (sign-off, extracted)
     - 0.000
     - +0.056 (fast, sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 46.4%
   * - route-15
     - ``make THREADS=8 signoff`` from an empty build folder on a clean checkout of ``4573e0d`` (flow of ``8b93fb5``),
       in one command; layout, sign-off and own checks equal route-14's
     - 30,348
     - +0.302 (sign-off, extracted)
     - 0.000
     - +0.056 (fast, sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 46.4%
   * - trial-keep-wires
     - ``eco_final`` (trial, 6 threads): route-13's first route, the ECO stages with their extraction in sessions of
       their own, and a second route that keeps the untouched nets' wires (``flow/trial_second_route.sh`` of ``0a17378``); no sign-off
     - 30,348
     - +0.199 (flow, extracted)
     - 0.000
     - +0.060 (fast, flow)
     - 0
     - 0 router violations
     - 46.4%
   * - trial-decap
     - decap stage and global route on route-15's route repair database (trial, 4 threads); the detailed route was
       stopped in its third iteration, in favour of route-16's
     - 30,348
     - +0.001 (global route)
     - 0.000
     - +0.080 (global route)
     - 0
     - not finished
     - 46.1%
   * - spares-1
     - spares stage on route-15's global placement, then scan, resize, detailed placement and the trees (trial, 4
       threads); no route
     - 30,348 (+576 spare)
     - -1.279 (tree stage)
     - not read
     - not read
     - not read
     - not run
     - not read
   * - capture-before
     - sign-off's timing and crossings, all three modes, on route-15's final database, before any capture fix
     - 30,348
     - +0.302 (sign-off, func)
     - 0.000
     - -0.781 (capture, slow, sign-off)
     - 0
     - not run
     - 46.4%
   * - route-16
     - ``make THREADS=8 signoff`` from an empty build folder on ``267579a`` (release 1.1 flow); stopped in
       ``eco_final``, where the second route's extracted wires read -0.635 ns and the stage reached -0.040 after setup
       repair (``d2f307a``)
     - 30,348 (+576 spare)
     - -0.040 (flow, extracted)
     - -0.040
     - +0.049 (flow)
     - 0
     - 0 router violations
     - 47.0%
   * - route-17
     - release 1.1: ``make THREADS=8 RECORD=1 signoff`` from an empty build folder on ``41609ff``, run on in the same
       folder on ``5b834a3`` (``eco_final``) and ``acd8224`` (``final``); sign-off, views and own checks whole
     - 30,348 (+576 spare)
     - +0.283 (sign-off, extracted)
     - 0.000
     - +0.050 (fast, sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 47.0%
   * - route-18
     - release 1.1: ``make THREADS=8 RECORD=1 signoff`` from an empty build folder on ``fc3090f`` (spares stage joins
       its cells' supply pins), stopped by overflow in the second route (DRT-0352); run on in the same folder on
       ``f26bbed`` and ``b2a0342`` (congestion rounds, from ``eco_route_snapshot``), stopped by a -0.014 ns hold miss at a pad input,
       and on ``459c725`` (crashed before any change) and ``4f05785`` (delay cell at pad-driven hold endpoints, from
       ``eco_final_extract``); sign-off, views and
       own checks whole
     - 30,348 (+576 spare)
     - +0.273 (sign-off, extracted)
     - 0.000
     - +0.051 (fast, sign-off)
     - 0 (after the congestion round)
     - clean (sign-off ``drc``)
     - 47.0%
   * - route-19
     - ``make THREADS=8 RECORD=1 signoff`` from an empty build folder on ``c3c7e6b``, beside route-18; stopped in
       ``eco_repair`` once route-18's sign-off had found the hold miss that it would repeat
     - 30,348 (+576 spare)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - route-20
     - release 1.1: ``make THREADS=8 RECORD=1 signoff``, one command, from an empty build folder on a clean checkout
       of ``84feaa3``; sign-off, views and own checks whole; GDS, DEF and final netlist equal to route-18's
     - 30,348 (+576 spare)
     - +0.273 (sign-off, extracted)
     - 0.000
     - +0.051 (fast, sign-off)
     - 0 (after the congestion round)
     - clean (sign-off ``drc``)
     - 47.0%
   * - route-21
     - release 1.2 flow on 6 threads, stage by stage in a folder of its own: pin-row regions, repair at global route
       in three modes, one detailed route, one ECO stage; sign-off's slack, electrical, clocks, antenna and crossings
     - 30,348 (+516 spare)
     - +0.166 (sign-off, extracted)
     - 0.000
     - +0.056 (sign-off)
     - 0
     - not run
     - 45.0% (placement)
   * - route-22
     - release 1.2 candidate: ``make THREADS=8 RECORD=1 signoff``, one command, from an empty build folder on a clean
       checkout of ``6828a58``; DEF and netlist equal to route-21's
     - 30,348 (+516 spare)
     - +0.166 (sign-off, extracted)
     - 0.000
     - +0.056 (sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 47.3%
   * - route-23
     - route-21's folder from the clock tree on, 6 threads, with the pin-row fixes of ``239d80e`` (bus buffers in the
       pin rows, a tap for each bank's pin-row clock sinks); sign-off's slack, electrical, clocks and antenna
     - 30,348 (+516 spare)
     - -0.280 (sign-off, extracted)
     - -2.849 (23 endpoints)
     - +0.061 (sign-off)
     - 0
     - not run
     - not read
   * - route-24
     - ``make THREADS=8 gds`` on ``0d8d42f`` from the floorplan (route-22's synthesis), with route-23's three fixes;
       stopped in its detailed route, since its tree still had ten leaves over 400 um
     - 30,348 (+516 spare)
     - -0.631 (global route stage)
     - -1.431
     - +0.093 (global route stage)
     - 0
     - not run
     - not read
   * - route-25
     - ``make THREADS=8 gds`` on ``aee0e1e`` from the clock tree on (route-24's placement), leaves within 400 um;
       sign-off's slack, electrical, clocks and antenna
     - 30,348 (+516 spare)
     - -0.234 (sign-off, extracted)
     - -0.497 (4 endpoints)
     - +0.061 (sign-off)
     - 0
     - not run
     - not read
   * - route-26
     - release 1.2 run: ``make THREADS=8 RECORD=1 signoff`` on a clean checkout of ``bd5fa42``; stopped after 37
       minutes in the ECO stage's capture hold session (EST-0104); its global route equals route-25's
     - 30,348 (+516 spare)
     - -0.472 (global route stage)
     - -1.932
     - +0.079 (global route stage)
     - 0
     - not run
     - not read
   * - route-27
     - release 1.2 run: ``make THREADS=8 RECORD=1 signoff`` on a clean checkout of ``c139dec``; GDS in 3,353 s,
       SIGNOFF FAIL on one hold miss in ``capture``
     - 30,348 (+516 spare)
     - +0.106 (sign-off, extracted)
     - 0.000
     - -0.042 (``capture``, slow, sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 47.4%
   * - eco-27
     - route-27's ECO stages from its ECO repair on, with the test-mode hold of ``ba6b5c8`` on the extraction;
       sign-off's slack, electrical, clocks and antenna
     - 30,348 (+516 spare)
     - +0.100 (sign-off, extracted)
     - 0.000
     - +0.083 (sign-off)
     - 0
     - not run
     - not read
   * - route-28
     - release 1.2 run: ``make THREADS=8 RECORD=1 signoff`` on a clean checkout of ``5a734a2``; GDS in 2,993 s,
       SIGNOFF OPEN (the four ``tool:`` rows); detailed route equal to route-27's, ECO databases equal to eco-27's
     - 30,348 (+516 spare)
     - +0.100 (sign-off, extracted)
     - 0.000
     - +0.083 (sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 47.3%
   * - spares-28
     - the spares stage alone on route-28's global placement: fine-grid thresholds of 5, 4 and 3 (44, 45, 45 groups),
       then the pin-row rule of ``86d5747`` (47 groups)
     - 30,348 (+564 spare)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
   * - route-29
     - ``make THREADS=8 RECORD=1 signoff`` on a clean checkout of ``86d5747`` (47 spare groups); GDS in 2,577 s, SIGNOFF
       FAIL on ``parasitics`` alone (``spare_32_lo`` split by the extraction), ``lvs`` and ``drc`` pass
     - 30,348 (+564 spare)
     - +0.116 (sign-off, extracted)
     - 0.000
     - +0.087 (sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 47.4%
   * - eco-29
     - route-29's ECO route and final stage with ``4da57f1`` (one antenna net left after three rounds), then with
       ``beac2f4`` (five rounds, clean); sign-off's slack, electrical, clocks and parasitics on the second
     - 30,348 (+564 spare)
     - +0.114 (sign-off, extracted)
     - 0.000
     - +0.087 (sign-off)
     - 0
     - not run
     - not read
   * - route-30
     - ``make THREADS=8 RECORD=1 signoff`` on a clean checkout of ``4da57f1``; stopped in its detailed route once
       eco-29 had shown the antenna net that it would repeat
     - 30,348 (+564 spare)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
   * - route-31
     - release 1.2: ``make THREADS=8 RECORD=1 signoff`` on a clean checkout of ``beac2f4``; detailed route equal to
       route-29's, ECO route equal to eco-29's; GDS in
       3,944 s with others beside it, SIGNOFF OPEN (the four ``tool:`` rows)
     - 30,348 (+564 spare)
     - +0.114 (sign-off, extracted)
     - 0.000
     - +0.087 (sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 47.4%
   * - route-32
     - release 1.2 rebuilt: ``make THREADS=8 gds`` on ``e66ce9e``; final DEF, netlist, database and GDS equal to
       route-31's; GDS in 3,573 s
     - as route-31
     - not run
     - not run
     - not run
     - 0
     - not run
     - 47.4%
   * - change-1
     - revision 1 on route-32's base (``3eab1b6``): ``make eco-signoff``; routing failed on 39 Min Area islands of
       the change nets
     - 30,348 (16 spare cells used)
     - +0.114 (sign-off)
     - 0.000
     - +0.087 (sign-off)
     - 0
     - stopped
     - 47.4%
   * - change-2
     - revision 1 with the splice's minimum-area patches (``1fa1802``): SIGNOFF FAIL on ``record`` alone (no row yet),
       frozen 12 of 12, 39 nets rerouted, every own check passed
     - 30,348 (16 spare cells used)
     - +0.114 (sign-off)
     - 0.000
     - +0.087 (sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 47.4%
   * - route-33
     - release 1.3: ``make THREADS=8 RECORD=1 signoff`` on a clean checkout of ``1fa1802``; base equal to route-31's
       by MD5, GDS in 3,947 s with change-2 beside it; base SIGNOFF OPEN, revision 1 SIGNOFF OPEN (the four ``tool:`` rows each); ``make`` returned 2 on the base's views (stamp race)
     - 30,348 (16 spare cells used in revision 1)
     - +0.114 (sign-off)
     - 0.000
     - +0.087 (sign-off)
     - 0
     - clean (sign-off ``drc``, both)
     - 47.4%
   * - trial-16
     - revision 1's RTL before the repairs (``4c248ff``), ``make THREADS=6 gds``; stopped in its detailed route once
       the repaired RTL was ready
     - 
     - +0.145 (repair at global route)
     - 
     - 
     - 
     - stopped
     - 
   * - route-34
     - release 1.4: ``make THREADS=8 gds`` on a clean checkout of ``62b7297`` (2,303 s), then ``make THREADS=8
       RECORD=1 signoff`` on ``62b7297`` and on ``d7ac219`` in its build folder; SIGNOFF OPEN both times (the four
       ``tool:`` rows), every own check passed
     - 30,406
     - +0.277 (sign-off)
     - 0.000
     - +0.103 (sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 47.4%
   * - route-37
     - release 1.4 rebuilt: ``make THREADS=8 RECORD=1 signoff`` from an empty build folder on a clean checkout of
       ``56b8081`` (5,069 s); GDS equal to route-34's by MD5, SIGNOFF OPEN (the four ``tool:`` rows), every own check
       passed
     - 30,406
     - +0.277 (sign-off)
     - 0.000
     - +0.103 (sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 47.4%
   * - route-38
     - as route-37 on ``5a6634e``, with the bench's latency checks (6,252 s); GDS equal to route-34's by MD5, SIGNOFF
       OPEN (the four ``tool:`` rows), every own check passed
     - 30,406
     - +0.277 (sign-off)
     - 0.000
     - +0.103 (sign-off)
     - 0
     - clean (sign-off ``drc``)
     - 47.4%

Records:

* ``first_synthesis.rst``: cells per unit at ``DEPTH`` = 128 with both ABC scripts, and the choice of ``DEPTH``.
* ``stamp_rule.rst``: the reference model against the first and the revised stamp rule.
* ``placement.rst``: the placed design, timing by path class, and the trial clock tree against the 3.0 ns insertion limit.
* ``clock_tree.rst``: the core tree built by script, from 5.24 ns and 1.20 ns to 2.91 ns and 0.37 ns (placement).
* ``routing.rst``: global-route overflow over the bank column, its cause and the floorplan fix; repair on global routes.
* ``signoff.rst``: the first routed database, its sign-off run and the project's checks.
* ``column.rst``: runs ``route-9`` to ``route-11``: the whole ``make signoff`` run, and the read-data AND-OR moved out of
  the bank column after global placement.
* ``hold.rst``: runs ``route-11`` and ``route-12``: the hold and slew misses at SRAM inputs traced to the corner
  parasitics and the second route, the last repair stage, and the ``make signoff`` run of the current flow.
* ``closure.rst``: runs ``route-4`` to ``route-8``: wire values fitted to extraction, the bank read path, the shift port
  skew, clock gates in test mode, the post-route repair, and the whole ``make signoff`` run.
* ``release.rst``: runs ``route-13`` to ``route-15``: the release runs of release 1.0, the SRAM output load that failed
  route-13, the figures of route-14, and route-15, the one-command run that repeated them.
* ``second_route.rst``: run ``trial-keep-wires``: a second route that keeps the first route's wires, its two failed
  forms (DRT-1010 on wires extracted in the writing session, and guides across the SRAMs from the incremental global
  route), and its times and figures against route-14.
* ``decap.rst``: run ``trial-decap``: the decap stage's cells and report, the floorplan check's decap count and its bad
  inputs, and global and detailed routing with the cells against route-15.
* ``spares.rst``: runs ``spares-1`` and ``route-17``: the spare groups, their chains and trees, and the distance from
  each unit's registers to the nearest spare flop.
* ``capture.rst``: runs ``capture-before`` and ``route-17``: capture on release 1.0's layout, the choice of fix, and
  capture, the functional crossings and setup after it.
* ``release_1_1.rst``: runs ``route-16`` and ``route-17``: the release runs of release 1.1, the setup miss after the
  second route and the spare gates' supply pins that stopped them, and sign-off.
* ``route_18.rst``: run ``route-18``: the spares stage's supply pins, the second route's overflow and its congestion
  rounds, the hold miss at a pad input and its delay cell, why the hold repair passed over that pad's net, sign-off
  and the own checks.
* ``route_20.rst``: run ``route-20``, release 1.1's one clean ``make signoff``: its identity with route-18, sign-off,
  the own checks and stage times.
* ``estimate.rst``: runs ``estimate-20`` and ``pad-net-probe``: the global-route estimate against the first route's
  extraction on route-20's layout in every mode, the margins it gives for repair at global route, and the step of the
  last repair's hold repair that left the pad net on the placement estimate.
* ``route_21.rst``: run ``route-21``: the bank pin rows as exclusive regions and the two forms that failed first, the
  nets left across the channels, the layer adjustments and the first route's violations, repair at global route, the
  ECO stage, and the two faults that sign-off found (SRAM input slew on a write data bus, clock slew at the banks'
  pin-row registers).
* ``route_22.rst``: run ``route-22``, release 1.2's candidate run: stage times against route-20 and sign-off.
* ``route_23.rst``: run ``route-23``: the pin-row fixes for route-21's two faults, what they fixed and what they moved.
* ``route_24.rst``: run ``route-24``: the causes of route-23's three misses, their fixes, and the leaves that halving
  across the longer side left long.
* ``route_25.rst``: run ``route-25``: the tree with leaves within 400 um, stage by stage against route-23, sign-off's
  four checks (``clocks`` passes), and the ECO design repair's fanout buffers that failed ``electrical`` and ``slack``.
* ``route_27.rst``: runs ``route-26`` and ``route-27``, release 1.2's second candidate: stage times against route-20 and
  route-22, sign-off with one hold miss in ``capture``, the own checks, and the trial ``eco-27`` of the ECO stages
  with test-mode hold on the extraction.
* ``route_28.rst``: run ``route-28``, release 1.2's third candidate: its identity with route-27 and eco-27, stage times
  and the host's speed, sign-off (SIGNOFF OPEN), the own checks, the reports on the final database, and the spare
  groups that the bank pin rows had cut from 48 to 43.
* ``route_29.rst``: runs ``route-29`` and ``route-30``, trials ``spares-28`` and ``eco-29``: the spare groups beside the
  pin rows, the net that the extraction split, and the antenna rounds that three did not close.
* ``route_31.rst``: run ``route-31``, release 1.2: its identity with route-29 and eco-29, the ECO route's rounds, stage
  times, sign-off, the own checks and the reports on the final database.
* ``revision_1.rst``: runs ``route-32``, ``change-1``, ``change-2`` and ``route-33``, release 1.3: the base rebuilt
  bit for bit, the change list and its paths before and after routing, the scratch routes, the minimum-area patches,
  and the sign-off of both revisions.
* ``route_34.rst``: run ``route-34`` and trial ``trial-16``, release 1.4: revision 1 laid out whole with the repairs,
  stage times and sign-off against route-31, and the own checks.
* ``route_37.rst``: runs ``route-37`` and ``route-38``, release 1.4 rebuilt from an empty build folder with one
  command each: identity with route-34, times, sign-off and the own checks.
