Route-23's misses: run route-24
===============================

Route-24 is ``make THREADS=8 gds`` on a clean checkout of ``0d8d42f`` in a build folder of its own, seeded with
route-22's synthesis: the flow's common scripts had changed since route-22 (``617d714``), so it ran from the floorplan.
It carried three fixes for route-23's misses (``runs/route_23.rst``), each from a cause read in route-23's results:

* Setup (-0.280 ns, ``pop_armed`` to the sorter's entry stamps): the ECO stage's own log reads +0.322 ns after its
  setup repair and -0.446 ns after its design repair. Two antenna diodes that the stage had just added took a placement
  buffer's net (``place16009``) from 8 loads to 10, over the kit's fanout limit of 8, and design repair split it with a
  ``buf_1`` on 138 fF (``fanout21138``), which the path then crossed at 0.82 ns. Nothing repaired setup after it. Fix:
  design repair runs ahead of setup repair in ``flow/eco_repair.tcl``.
* Scan port skew (1.2003 ns against 1.2 ns): route-23's earliest fabric register arrived 0.095 ns before route-22's with
  the same delay chain. Route-22's ECO had put three antenna diodes on the fabric pad's core-side net
  (``fabric_clk_core``, 0.205 pF against 0.160 pF), whose slower edge delayed the first stage. Fix: a third ``buf_2``
  stage ahead of the fabric root in ``flow/route_repair.tcl``.
* Clock slew (six pins over 150 ps at the typical corner): read on route-23's final database with the typical views,
  the pins lie on three leaves, ``clock_leaf_954``, ``950`` and ``961``, with four or five sinks each spread over 0.6
  to 1.2 mm of the column's east edge and 0.20 to 0.24 pF of wire. The clusters were halved across x and y in turn, so
  a group of registers in a strip kept the strip's height. Fix: halve across the longer side of the sinks' box
  (``flow/cts.tcl``).

What it showed, and why it was stopped
--------------------------------------

Halving across the longer side did not shorten the leaves enough. On route-24's clock tree (``cts.odb``) ten leaf
nets still spanned over 400 um (half perimeter of the driver and sinks), up to 902 um for six pins
(``clock_leaf_1004``), against twelve on route-23's tree. The registers outside the unit gates are sparse along the
column (spare flops and the queue manager's per-bank registers), so a cluster of eight can be long whichever way it is
cut. The latest branch also came later on the placement estimate, and the balance step added more delay buffers:

.. list-table:: Core tree on the placement estimate (``flow/cts.tcl`` log, slow corner)
   :header-rows: 1

   * - run
     - tree buffers
     - latest branch mean
     - balance buffers
     - core tree in shift
   * - route-22
     - 1,058
     - 2.549 ns
     - 91
     - 2.419 ns
   * - route-23
     - 1,062
     - 2.649 ns
     - 115
     - 2.504 ns
   * - route-24
     - 1,062
     - 2.706 ns
     - 183
     - 2.548 ns
   * - route-24's placement with ``aee0e1e``, a trial of the tree stage alone
     - 1,078
     - 2.563 ns
     - 95
     - 2.438 ns

Repair at global route in ``func`` went from -1.925 ns to +0.069 ns and stopped short of its 0.2 ns margin (RSZ-0062).
At the global route stage setup read -0.631 ns (TNS -1.431 ns): ``bank_read_selected[7]`` to ``dep_write_head[6]``,
launched at 2.687 ns through a branch buffer on 0.626 pF (``clock_branch_1006``, 1,554 um), with ``_24334_``
(``xor2_1``) on 0.146 pF at 1.885 ns of slew. Hold was +0.093 ns.

Route-24 was stopped in its detailed route after two iterations (12,289 and 2,973 violations), since its tree was to
be built again. ``aee0e1e`` halves a leaf further while its sinks' box exceeds 400 um; run on route-24's placement, the
tree stage alone then left one clock net of a leaf over 400 um, and the numbers in the last row above.

Stage times on 8 threads, with short timing probes of 2 to 4 threads beside it at times (seconds): floorplan 4.7, grid
20.2, global placement 161.0, spares 3.7, scan 3.4, resize 18.7, detailed placement 12.4, clock tree 127.6, repair
after the tree 48.4, 21.3 and 40.5, repair at global route 536.3 (``func``), 116.5 (``shift``) and 91.5 (``capture``),
decap 6.7, global route 81.5.
