Layout flow
===========

The flow takes the frozen RTL to a GDS with seal ring and fill in one ``make`` per stage. Each stage is one OpenROAD
(or Yosys, or KLayout) script that reads the previous stage's database from ``build/vcs_chip/`` and writes its own,
with its log and wall time in ``build/vcs_chip/logs/``. A stage reruns when the content of its inputs changes, not
their dates. ``THREADS`` (default 4; the recorded runs use 8) is pinned, and results repeat at a fixed count. Run no
other make target in a build folder while a layout stage runs there: a target with the final results among its
prerequisites checks every stage's stamp and rebuilds the flow at its own thread count.

Stages
------

.. list-table::
   :header-rows: 1

   * - target
     - scripts
     - what it does
   * - ``synth``
     - ``flow/synth.tcl``
     - Yosys with ``read_slang``, inferred clock gates, the kit's cells
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - die, pad ring, PLL and its keep-out, SRAMs, bank channel blockages, scan flops, constraint checks of the three
       modes
   * - ``pdn``
     - ``flow/pdn.tcl``
     - core ring, straps, SRAM stripes, PLL supplies
   * - ``place``
     - ``flow/global_place.tcl``, ``flow/spares.tcl``, ``flow/scan_stitch.tcl``, ``flow/resize.tcl``,
       ``flow/detail_place.tcl``
     - global placement with the capture registers held under their SRAM outputs, the bank pin rows' exclusive
       regions, cells off the banks and channels moved east of the column, spare cell groups, scan stitching, tie
       cells and design repair, detailed placement
   * - ``cts``, ``cts-repair``
     - ``flow/cts.tcl``, ``flow/cts_repair.tcl``
     - clock trees (clusters halved across their longer side, leaves within 400 um), each bank's pin-row sinks on a
       tap of their own, then on the placement estimate setup and hold
       in ``func``, hold in ``shift``, design rules and hold in ``capture``
   * - ``route-repair``
     - ``flow/route_repair.tcl``
     - on the global routes, one mode a session: in ``func`` the fabric clock delay (three stages), a buffer in each
       bank's pin rows for every bus to two or more banks, design rules, setup and hold; hold in ``shift``; design
       rules and hold in ``capture``
   * - ``decap``
     - ``flow/decap.tcl``
     - decap cells locked into part of the free sites of the dense regions
   * - ``global-route``
     - ``flow/global_route.tcl``
     - the global route that the detailed router follows, antenna jumpers, fill
   * - ``route``
     - ``flow/detail_route.tcl``
     - the only full detailed route, the route snapshot, antenna diodes
   * - ``eco``
     - ``flow/extract.tcl``, ``flow/eco_repair.tcl``, ``flow/eco_hold.tcl``, ``flow/eco_route.tcl``
     - on the extracted wires, SRAM input slew, SRAM output load, design rules, setup and hold in ``func``; hold in
       ``shift`` and ``capture``; then a route of the nets that these and the antenna diodes changed, and of the nets
       whose extracted resistors fall into parts (``flow/spef_opens.py``), with every other wire kept, and antenna
       rounds until one finds no violation (at most six)
   * - ``final``, ``gds``
     - ``flow/final.tcl``, ``flow/gds.py``
     - database, DEF, netlists and parasitics at three corners, which must split no net; GDS with seal ring and fill
   * - ``views``
     - ``flow/views.tcl``
     - the hand-off views (README, Release)

Revision 1 stages
-----------------

Release 1.3 made revision 1 (plan, section Revision 1) as a metal-only change on release 1.2's final database, by
``eco/eco.mk`` in ``build/vcs_chip_eco1/``. From release 1.4 on the Makefile no longer includes it, and the stages
below run at commit ``dee117a``. They are content-stamped like the base's, and each writes a checkpoint that the next
reads.

.. list-table::
   :header-rows: 1

   * - target
     - scripts
     - what it does
   * - ``eco-sources``, ``eco-synth``
     - ``eco/rtl.patch``, ``eco/bench.patch``, ``flow/synth.tcl``
     - a patched copy of the sources and checks in ``build/vcs_chip_eco1/src``, and its synthesis by the base's
       script (``files.synth`` of the change)
   * - ``eco-plan``
     - ``eco/plan.tcl``, ``eco/logic.tcl``
     - stops unless the base's final DEF and netlist match ``eco/base.md5``, then chooses the spares and leaves and
       writes the change list, which must equal ``eco/change_list.tsv``
   * - ``eco-edit``
     - ``eco/edit.tcl``, ``eco/apply.tcl``
     - the base's final database with the change list's pins moved and the wires of its nets taken out, as
       ``edit.odb`` and ``edit.def``
   * - ``eco-route``, ``eco-splice``
     - ``eco/route.tcl``, ``eco/splice.tcl``
     - the change nets routed on Metal1 to Metal3 in a scratch session from ``edit.def``, every other net held, with
       jumper-only antenna rounds; their wires spliced into ``edit.odb`` and every other net compared with the base
   * - ``eco-final``, ``eco-gds``
     - ``flow/final.tcl``, ``flow/gds.py``
     - the base's final stage and stream on the spliced database
   * - ``eco-masks``
     - ``eco/masks.py``
     - the GDS layers that differ from the base's, which must lie in ``ECO_MASK_LAYERS``
   * - ``eco-signoff``
     - ``signoff/vcs_chip_eco1.toml``
     - the change's sign-off, with the base's own checks run from the patched copy and revision 1's views

At ``dee117a``, ``make signoff`` starts ``eco-signoff`` beside the base's sign-off once the base's GDS is written, and
``make eco-paths`` reports the slack through each new cell on the change's extraction.

Every stage that adds cells calls ``claim_bank_pin_cells`` (``flow/setup.tcl``) ahead of its legalization, so that
a bank's tie cells, clock cells, bus buffers and antenna diodes join its pin rows' group and every other cell is kept
out.

Reports
-------

These run on the final database, outside ``make signoff``.

.. list-table::
   :header-rows: 1

   * - target
     - report
   * - ``make sram-hold``
     - the ten worst hold endpoints at SRAM inputs at the fast corner in ``func`` and ``shift``
   * - ``make sram-slew``
     - the worst slew of each SRAM input class at the slow and typical corners
   * - ``make root-gate``
     - the core clock root gate's arrivals, delay and sinks, and the reference clock's transition at the PLL, at every
       corner
   * - ``make spare-reach``
     - the spare groups near each unit and the distance from its registers to the nearest spare flop
       (``SPARE_ODB`` names another database)
   * - ``make capture-report``
     - tree insertions from the ``fabric_clk`` pin and the worst hold between the trees and at the scan enables in
       ``capture``
   * - ``make crossing-report``
     - the worst maximum-delay slack of each functional crossing and the worst functional setup, at every corner
   * - ``make pin-timing``
     - the pin timing tables of the integration note, from the chip's Liberty views
   * - ``make column-nets``
     - the nets with pins in two or more channels of the bank column, on the global-route database or the one that
       ``COLUMN_ODB`` names
   * - ``make estimate-report``
     - the global-route estimate against the first route's extraction (``runs/estimate.rst``)

Run times
---------

Synthesis to GDS on 8 threads unless the row says otherwise. The hosts differ in speed: route-20's ran about 1.5
times slower than route-18's by the CPU time of the same first detailed route.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - synthesis to GDS
     - detailed routes
     - sign-off
   * - route-15 (release 1.0)
     - first route, repair, second full route
     - see ``runs/release.rst``
     - two full
     - see ``runs/release.rst``
   * - route-18 (release 1.1, five commands)
     - first route, ECO stages, second route keeping wires, last repair
     - 10,440 s
     - first 3,072 s, second 3,436 s, last repair 2,846 s
     - 59 minutes
   * - route-20 (release 1.1, one command)
     - as route-18
     - 16,117 s
     - first 4,582 s, second 4,968 s, last repair 4,886 s
     - 93 minutes
   * - route-21 (release 1.2 flow, 6 threads, stage by stage)
     - one detailed route, one ECO stage
     - about 6,700 s with the ECO route's two needless detailed routes
     - first 1,782 s, ECO route 2,655 s
     - partial (``runs/route_21.rst``)
   * - route-22 (release 1.2 candidate, one command)
     - as route-21
     - 5,815 s
     - first 1,527 s, ECO route 2,197 s
     - see ``runs/route_22.rst``
   * - route-25 (from the clock tree on, one command)
     - as route-21, with the tree's 400 um leaves
     - from the tree on 4,105 s
     - first 1,092 s, ECO route 1,471 s
     - partial (``runs/route_25.rst``)
   * - route-27 (release 1.2 candidate, one command)
     - as route-25, with the ECO fixes of ``bd5fa42`` and ``c139dec``
     - 3,353 s, alone on the host
     - first 987 s, ECO route 1,022 s
     - 49 minutes (``make signoff`` 1 hour 45 minutes in all, ``runs/route_27.rst``)
   * - route-28 (release 1.2 candidate, one command)
     - as route-27, with the test-mode hold on the extraction of ``ba6b5c8``
     - 2,993 s, alone on the host, which ran about 1.2 times faster than route-27's by the same detailed route's CPU
       time
     - first 826 s, ECO route 972 s
     - 48 minutes (``make signoff`` 98 minutes in all, ``runs/route_28.rst``)
   * - route-29 (one command)
     - as route-28, with the spare groups beside the bank pin rows
     - 2,577 s, with route-28's sign-off beside it for 22 minutes
     - first 795 s, ECO route 644 s
     - 53 minutes (``make signoff`` 96 minutes in all, SIGNOFF FAIL, ``runs/route_29.rst``)
   * - route-31 (release 1.2, one command)
     - as route-29, with the ECO route of split nets and antenna rounds until clean
     - 3,944 s, with a trial, its sign-off and CI beside it up to the ECO route
     - first 947 s, ECO route 1,659 s (five antenna rounds)
     - 51 minutes, alone (``make signoff`` 113 minutes in all, ``runs/route_31.rst``)
   * - route-32 (release 1.2 rebuilt, ``make THREADS=8 gds``)
     - as route-31
     - 3,573 s, alone up to its ECO route; final DEF, netlist, database and GDS equal to route-31's by MD5
     - first 800 s, ECO route 1,675 s
     - not run (``runs/revision_1.rst``)
   * - route-34 (release 1.4, ``make THREADS=8 gds``, then ``make THREADS=8 RECORD=1 signoff``)
     - as route-31, on revision 1's repaired RTL
     - 2,303 s, with short bench simulations beside it
     - first 749 s, ECO route 548 s (one antenna round)
     - 2,917 s with the views and own checks (``runs/route_34.rst``)
   * - route-37 (release 1.4 rebuilt, ``make THREADS=8 RECORD=1 signoff``)
     - as route-34; GDS equal to route-34's by MD5
     - 1,959 s, with a short sign-off retry beside it
     - first 628 s, ECO route 511 s
     - 3,110 s with the views and own checks (5,069 s in all, ``runs/route_37.rst``)
   * - route-38 (as route-37, on ``5a6634e``)
     - as route-34; GDS equal to route-34's by MD5
     - 2,264 s, with short bench simulations beside it
     - first 732 s, ECO route 508 s
     - 3,988 s with the views and own checks, CI beside them (6,252 s in all, ``runs/route_37.rst``)
