Revision 1: the change on release 1.2's base
============================================

These runs made revision 1 (plan, section Revision 1) on release 1.2's base layers. The base was rebuilt first and
checked against the release, the change was routed in a scratch session until it ran clean, and the change was signed
off on the rebuilt base before the release run.

Route-32: the base rebuilt
--------------------------

Route-32 is ``make THREADS=8 gds`` from an empty build folder on commit ``e66ce9e``, whose flow is release 1.2's
(``beac2f4``; the commits between them touch only documents, records and sign-off's pending list). Scratch routes of
the change ran beside it on 4 threads. It reached its GDS in 3,573 s. By MD5 its detailed route database, final
database, final DEF, final netlist and GDS equal route-31's:

.. code-block:: text

   d7e552adfd552d6360c9bf1250b3e4cd  final.def   (eco/base.md5)
   6e4f8154a0664fbae5f06a32ff63bbf7  final.v     (eco/base.md5)
   978f98303e884af162a70dd975bf0af8  final.odb
   7812634008eeb51ba11613bcc1c31e36  final.gds

The change starts from this database, and ``eco/base.md5`` holds the first two sums.

Change list
-----------

``eco/change_list.tsv`` (made by ``eco/plan.tcl`` on route-32's final database) places the 16 new cells in three spare
groups by the SPI port: both flops in groups 20 and 21, which hang below the core root gate, and gates in groups 20, 21
and 24 (group 24 is an SPI group, of which only gates are used). It moves 53 pins and names 39 nets, 14 of them new.
The busiest joined nets end at 8 loads (``u_core.core_por_rst_n``, ``net14610``) and 7 (``u_core.drop_event``,
``_20073_``, ``_20076_``); the tie nets are left out of the fanout limit, as in the base. Each new path's slack through
its cell, on the plan's placement estimate and on the change's extraction after the route (run change-2, ``make
eco-paths``), in ``func``:

.. list-table::
   :header-rows: 1

   * - cell
     - through
     - setup slow, estimate (ns)
     - setup slow, extracted
     - hold fast, estimate
     - hold fast, extracted
   * - ``drop_flop``
     - ``spare_20_flop1/Q``
     - 5.303
     - 5.172
     - 0.233
     - 0.220
   * - ``enable_flop``
     - ``spare_21_flop0/Q``
     - 5.093
     - 4.871
     - 0.196
     - 0.192
   * - ``drop_clear``
     - ``spare_24_nand0/Y``
     - 2.610
     - 2.700
     - 0.752
     - 0.730
   * - ``drop_hold``
     - ``spare_20_andor0/X``
     - 2.610
     - 2.700
     - 0.345
     - 0.334
   * - ``enable_hold``
     - ``spare_21_mux0/X``
     - 3.649
     - 3.740
     - 0.275
     - 0.270
   * - ``irq_term``
     - ``spare_21_andor0/X``
     - 5.303
     - 5.255
     - 0.295
     - 0.306
   * - ``revision_low``
     - ``spare_20_nand0/Y``
     - 4.122
     - 3.830
     - 0.365
     - 0.545
   * - ``revision_high``
     - ``spare_21_nand1/Y``
     - 3.820
     - 3.652
     - -
     - -
   * - ``read0_invert``
     - ``spare_20_inv0/Y``
     - 2.738
     - 2.459
     - 0.352
     - 0.355
   * - ``read0_term``
     - ``spare_20_orand0/Y``
     - 2.738
     - 2.459
     - 0.352
     - 0.355
   * - ``enable_read``
     - ``spare_21_nand0/Y``
     - 3.283
     - 3.423
     - 0.354
     - 0.505
   * - ``drop_address``
     - ``spare_24_nand1/Y``
     - 3.479
     - 3.553
     - -
     - -
   * - ``drop_read``
     - ``spare_24_nor0/Y``
     - 2.862
     - 2.668
     - 0.559
     - 0.719
   * - ``read2_invert``
     - ``spare_20_inv1/Y``
     - 1.614
     - 1.435
     - 0.579
     - 0.559
   * - ``read2_enable``
     - ``spare_21_orand0/Y``
     - 1.614
     - 1.435
     - 0.354
     - 0.505
   * - ``read2_term``
     - ``spare_24_andor0/X``
     - 1.614
     - 1.435
     - 0.317
     - 0.468

A dash means that no path through the cell is timed for hold: its inputs come from the SPI request fields, and hold
from ``clk_spi`` to ``clk_core`` is false in the constraints. The worst new path has 1.435 ns of setup and 0.192 ns of
hold to spare. On the same placement estimate the base's own worst paths read -0.005 ns of setup and -0.033 ns of hold,
against +0.114 and +0.087 ns in its sign-off.

Scratch routes
--------------

The change nets were routed in a scratch session from the edited DEF, with every other net held as special wires.

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - router violations left
     - cause and fix
   * - scratch-1
     - held boxes of type NONE, Metal1 to Metal3
     - 4
     - Two spacing markers lay 0.1 um past the ends of held wires (``spi_address[4]`` at ``read_data[2]``/D,
       ``net18427`` at ``spare_20_flop1``/D), where route-31's own wires had passed. The router reads a special box
       of type NONE as a path and extends its ends by half the width. The other two were shorts of
       ``spare_20_mux0``/X with ``clock_leaf_731_out``, whose Metal2 wire covers that pin.
   * - scratch-2
     - as scratch-1 with Metal1 to Metal4
     - the same 4
     - Not congestion, so the change stays on Metal3.
   * - scratch-3
     - held boxes of type COREWIRE, cells beyond 50 um of the change removed to save time
     - 2
     - The two shorts at ``spare_20_mux0``/X stayed. The plan now passes over a spare whose pin lies within 0.36 um of
       another net's Metal2 everywhere, and takes ``spare_23_mux0``.
   * - scratch-4
     - as scratch-3 with that plan
     - 0
     - 115 s on 4 threads.

On the whole chip the route then ran clean in 162 s on 8 threads. Two further faults showed in the splice: the wire
file had no case for the router's short opcode (a path that starts at a pin's other point), and the splice read it as
a junction; both were fixed, and the splice now checks every wire's shapes against the route's. The base wire of the
irq flop's D net (``_20047_``) ran on Metal4, so the irq term now enters the base OR ahead of the flop at
``_45239_``/B1 instead. Four change nets still had Via3 and Metal4 in their base wires (``u_core.drop_event``,
``u_core.core_por_rst_n``, ``u_core.u_spi_port.request_address[1]`` and ``spare_24_lo``), so the first mask comparison
failed on 49/0, 50/0 and 50/22 (Via3, Metal4 and its fill). Rerouting a net takes out its whole base wire, so those
two layers belong to the change, and the frozen table keeps Via4 and every layer above it.

Change-1 and change-2
---------------------

Change-1 is ``make THREADS=8 eco-signoff`` on route-32's build folder with the change of commit ``3eab1b6`` and the
fixes above. Frozen passed (12 of 12, no cell added, removed, moved or resized), and so did slack (63 of 63), electrical,
clocks, crossings, structure, antenna and parasitics. Routing failed on 39 Min Area markers on change nets: via stacks
with no wire of their own on Metal2 leave two via pads of 0.06 um2 against the rule's 0.144 um2. The scratch
session's router had reported them clean, and its own checker run there found nothing either; in a plain session of
the spliced database it finds all 39. The function checks found the patched copy being rebuilt by the views beside
them and could not run; run again alone on the same sources, design, size, bench, equiv, coverage, mutants (26 of 30
and 17 of 20) and rtl passed, and gatesim on the final netlist, power and ir failed for the base's tool reason (the
analog pad model's ``assign x = x``). Its DRC and LVS were stopped for change-2.

The splice now runs the router's checker on the change's area in a session of its own (the checker keeps the design
that it read first), patches each minimum-area island with 0.2 by 0.76 um along the layer, moves a patch that makes a
marker of another kind to one side (one of the 39), and stops on any marker left on a change net. Change-2, the same
run with commit ``1fa1802``: the splice's three checks found 39, 1 and 0 markers on change nets, and 42,144 other nets
still compared equal to the base's.

Change-2 ran ``make THREADS=8 eco-signoff`` on route-32's build folder, with release run route-33's base stages
beside it. Its stages to GDS took 314 s (plan 25, edit 4, route 115, splice 58, final 34, GDS 79) and the mask
comparison 222 s more. Sign-off ended SIGNOFF FAIL on ``record`` alone, which has no row for ``vcs_chip-eco1`` until a
run records one; every other check passed or was open on its ``tool:`` row:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   OPEN  routing      5 of 6 items passed     (top_layer: the 69 bond pads, as the base)
   PASS  slack        63 of 63 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          26 of 26 items passed, 1688 s
   PASS  drc          3 of 3 items passed, 3170 s
   PASS  goals        7 of 7 items passed     (cells added, removed, moved, resized 0; nets_rerouted 39 of 39)
   OPEN  gatesim, power, ir                   (the analog pad model's assign x = x, as the base)

.. list-table::
   :header-rows: 1

   * - figure
     - base (route-31)
     - revision 1 (change-2)
   * - setup, worst (``func``, slow)
     - +0.114 ns
     - +0.114 ns
   * - hold, worst (fast)
     - +0.087 ns
     - +0.087 ns
   * - scan port skew
     - 1.089 ns
     - 1.089 ns
   * - utilization
     - 47.4%
     - 47.4%
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 39 (the change list's 39)
   * - GDS layers that differ from the base's
     - 
     - 8/0, 8/22, 10/0, 10/22, 19/0, 29/0, 30/0, 30/22, 49/0, 50/0, 50/22 (Metal1 to Metal4 with fill, Via1 to Via3)

Every own check of the base passed on the changed layout, run from the patched copy: floorplan (47.4%, 8,462 decap
cells, 282.0 pF, PLL keep-out), scan shift through the 16 chains, four-state, clock figures at three corners, idle
power (0.0525 of load), core drop (``VDD`` 0.327%, ``VSS`` 0.244%), TopMetal2 spacing, PLL supply drop (0.463% and
0.385%) and the gate-level bench with the patched bench (48 of 48). The two spare flops kept their chain places. The
change's own self-tests ran on the same build folder and each refused its bad input.

Route-33: the release run
-------------------------

Route-33 is ``make THREADS=8 RECORD=1 signoff`` from an empty build folder on a clean checkout of ``1fa1802``, started
at 01:22 on 2026-12-28, with change-2 beside it up to the base's GDS and a local CI run at its end. Its base reached
its GDS in 3,947 s (detailed route 869 s, ECO route 1,737 s, GDS 77 s) and equals route-31's by MD5 (final DEF,
netlist, database and GDS), so the change's checksum check passed. The change's stages then took 389 s to its GDS
(plan 30, edit 3, route 149, splice 67, final 37, GDS 103) and 234 s of mask comparison, beside the base's sign-off.
``make signoff`` ended after 8,005 s.

.. code-block:: text

   SIGNOFF OPEN vcs_chip (not signed off): 25 passed; open: gatesim, routing, power, ir; not applicable: frozen,
   rebuilt, levels, faults, record
   SIGNOFF OPEN vcs_chip-eco1 (not signed off): 26 passed; open: gatesim, routing, power, ir; not applicable:
   rebuilt, levels, faults, record

The base's sign-off gave setup +0.114 ns and hold +0.087 ns, DRC in 3,524 s and LVS in 1,888 s. The change's passed
frozen (12 of 12), goals, equiv, rtl, slack, electrical, clocks, DRC and LVS, and wrote its figures to
``runs/signoff.csv``. Every own check passed on both revisions, with the base's self-tests.

The run returned 2. The base's ``make views`` and the change's make started together and both rewrote the base's
synthesis stamp (``rm: cannot remove 'build/vcs_chip/stamps/synth.md5.new'``), so the base's views were not written;
its own checks ran after it and passed. ``4d9a8ee`` gives every make beside the base's sign-off the base's results as
old files (``-o``), so that only one make walks the base's stamps. That fix has not had a release run. Afterwards a dry
run of ``make -n eco-signoff`` in route-33's folder still ran the recipe's recursive make and started a second sign-off
of the change there, which emptied route-33's report of ``vcs_chip-eco1`` before it was stopped; the figures above come
from route-33's sign-off log and ``runs/signoff.csv``.
