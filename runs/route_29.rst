Runs route-29 and route-30, trials spares-28 and eco-29
======================================================

Route-29 is ``make THREADS=8 RECORD=1 signoff`` from an empty build folder on a clean checkout of ``86d5747``, started
at 18:58:38 on 2026-12-27, with route-28's ``lvs`` and ``drc`` beside it for its first 22 minutes. ``86d5747`` changes
only the spares stage: a control register in a bank's pin rows counts towards the fine points at the rows' right end
(``doc/plan.rst``, Spare cells, Places), since route-28 had shown that the pin rows took the spare groups from
release 1.1's 48 to 43 (``runs/route_28.rst``, The spare groups).

The spares stage
----------------

Trial ``spares-28`` ran the spares stage alone on route-28's global placement, first with the fine grid's register
threshold of 6 lowered to 5, 4 and 3 (44, 45 and 45 groups: the squares beside the column hold few control registers
at any threshold, since those registers sit inside it), then with the pin-row rule:

.. code-block:: text

   spares: 5364 scan flops, 1654 of them in the control units, 344 of those in the bank pin rows
   spares: 58 grid points, 16 moved and 11 dropped
   spares: 47 groups, 705 cells, 564 of them logic cells
   spares: core domain, 38 groups, 76 flops
   spares: fabric domain, 7 groups, 14 flops
   spares: spi domain, 2 groups, 4 flops
   spares: 1.86% of 30277 logic cells

Route-29's global placement equals route-28's by MD5, and its spares stage printed the same lines. The new groups
stand at x = 970 to 1,010 um beside each bank's pin rows. ``make spare-reach`` on the trial's spares database,
against route-28's:

.. code-block:: text

   Unit             Register box (um)  Registers  Groups in reach  Nearest spare flop, mean / max (um)  Nearest on own clock, mean / max (um)
   spares-28
   arrival port     154 x 518          500        9                78 / 154                             89 / 264
   queue manager    1341 x 1545        978        40               187 / 689                            228 / 916
   sorter           987 x 1579         3165       46               142 / 294                            151 / 297
   route-28
   arrival port     154 x 518          500        6                96 / 196                             110 / 293
   queue manager    1341 x 1545        978        36               208 / 870                            236 / 870
   sorter           987 x 1579         3165       40               142 / 294                            151 / 297

The other units read as in route-28. The queue manager's farthest register is closer to a spare flop than in release
1.1 (689 um against 739), its mean is 20 um farther (187 against 166), and three of the new groups took the fabric
domain, whose flops are the most within their 150 um, so the queue manager's farthest register on its own clock lies
916 um from a core spare flop.

Route-29
--------

Route-29's repair at global route in ``func`` ended at +0.073 ns (route-28: +0.007 ns), with no overflow. The detailed
route converged in five iterations (12,412, 2,897, 2,659, 60 and 0 violations) in 795 s, the ECO repair changed 217
cells, the shift session inserted 13 hold buffers and the capture session 4, and the ECO route (644 s) routed 236
nets with one antenna round of 63 diodes before the round that added none. The GDS was written 2,577 s after the
start (42.9 minutes), with route-28's sign-off beside the first 22 minutes.

Sign-off failed on ``parasitics`` alone; every other check passed but the four ``tool:`` rows, with setup +0.116 ns
and hold +0.087 ns:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 129 s
           fail slow_1p08V_125C: 1 of 42029 loaded nets have no or partial parasitics (unrouted or open?): spare_32_lo
   PASS  electrical   28 of 28 items passed, 131 s
   PASS  slack        63 of 63 items passed, 134 s
   PASS  clocks       18 of 18 items passed, 224 s
   PASS  mutants      2 of 2 items passed, 439 s
   PASS  lvs          26 of 26 items passed, 1554 s
   PASS  drc          3 of 3 items passed, 3167 s
   SIGNOFF FAIL vcs_chip (not signed off): 24 passed; failed: parasitics; open: gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults, record

``make signoff`` took 95 minutes 53 seconds. The own checks all passed: utilization 47.4% (90.9% with decap and
fill), decap 8,462 cells for 282.0 pF, 16 chains of 5,459 flops shift exactly, core insertion 2.599 ns with 0.547 ns
of skew and fabric insertion 3.234 ns at the slow corner, idle over load 5.25%, supply drops ``VDD`` 0.327%, ``VSS``
0.244% and ``VDDPLL`` 0.463%, and the gate bench 48 of 48.

``spare_32_lo`` is the low tie net of spare group 32 (1,720, 820 um), with 25 pins. Its routed shapes join every pin,
as far as ``lvs`` sees: it passed, and it reads the GDS's shapes. In the extraction, though, its resistors fall into
two parts, one with the pins of ``nor0``, ``nor1``, ``inv0`` and ``nand1/A`` and one with the rest, both in
sign-off's own extraction and in the flow's extraction of the first detailed route (``eco/slow.spef``), whose wire
the ECO route had kept. The extraction orders each wire before it builds its resistors. In the DEF the two parts meet
on a Metal2 run at x = 1,728.0 um, from ``inv1/A`` up to ``nand1/A``, that the router wrote as three short paths, one
ending on the end of another; why the ordered wire broke there was not traced further. No other net of the three
extractions is split.

The fix, ``4da57f1``: ``flow/spef_opens.py`` names every net whose extracted resistors leave a pin apart, the ECO route
takes the wires of the nets that it names in the first route's extraction out with the changed nets' and routes
them again, and the final stage stops if any net of its own extraction is split. Its self-test, which ``make ci`` runs,
feeds it a written case with one split net and a SPEF cut short inside a net.

Trial eco-29 and route-30
-------------------------

Trial eco-29 ran the ECO route and the final stage of ``4da57f1`` on route-29's databases (8 threads, beside route-29's
sign-off and route-30). The ECO route took 44 wires out (route-29: 43) and routed 237 nets, and the final extraction
split no net at any corner. Its antenna rounds inserted 63, 6 and 11 diodes, and the stage's limit of three rounds then
let it end with one net over the antenna rule (``check_antennas``: 1 net violation), which route-29, with one round,
had not met. ``beac2f4`` lets the rounds go on until one finds no violation, up to six, and stops the stage otherwise.

Route-30, ``make THREADS=8 RECORD=1 signoff`` on a clean checkout of ``4da57f1`` from 19:57, was stopped in its
detailed route once eco-29 had shown the antenna net that it would repeat; route-31 is the same command on
``beac2f4``.
