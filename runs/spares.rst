Spare cells
===========

Run ``spares-1`` put the spare groups of ``flow/spares.tcl`` into route-15's global placement and took the result
through scan stitching, resizing, detailed placement and the clock trees, on 4 threads. Route-15's own stage databases
and logs are the reference. The routed stages were not run, so this table comes from ``cts.odb`` and will be renewed
on the release run with ``make spare-reach`` on the final database.

Placement and chains
--------------------

The stage placed 48 groups (25 on coarse and 23 on fine points, with 17 of the 72 candidates moved and 24 dropped),
holding 720 cells, of which 576 count as logic cells, 1.90% of the 30,277 logic cells of synthesis. Of the 96 spare
flops, 82 hang on the core root gate's output, 10 on the fabric clock and 4 on the SPI clock.

.. code-block:: text

   spares: 72 grid points, 17 moved and 24 dropped
   spares: 48 groups, 720 cells, 576 of them logic cells
   spares: core domain, 41 groups, 82 flops
   spares: fabric domain, 5 groups, 10 flops
   spares: spi domain, 2 groups, 4 flops

Every spare flop is on a chain in ``scan_chains.txt``. The core chains grew from 366 or 367 cells to 372 or 373, the
fabric chains from 271 to 276 and the SPI chain from 64 to 68.

On ``resize.odb``, ``detail_place.odb`` and ``cts.odb`` a script in the build folder found all 720 cells, every gate and
tie cell still marked dont_touch with its inputs on the group's own tie net and its output open, the tie nets holding
only their group's cells, and no spare flop marked. Resizing inserted the same 1,376 low and 124 high tie cells as in
route-15, so the spare ties were left alone. After the trees, every core spare flop reaches the root gate through
buffers alone, every fabric spare flop sits below ``clock_fabric_root`` and every SPI spare flop below the SPI clock
mux. ``check_placement`` passed in detailed placement and after the trees.

Clock trees
-----------

The figures of ``make check-clock-figures`` at the slow corner with placement parasitics (``CLOCK_FIGURES_SPEF=none``),
and of the tree stage's log:

.. list-table::
   :header-rows: 1

   * - figure
     - route-15
     - spares-1
   * - clk_core sinks, min / mean / max ns, skew ns
     - 4,769, 2.360 / 2.452 / 2.731, 0.371
     - 4,851, 2.333 / 2.450 / 2.732, 0.399
   * - clk_fabric sinks, min / mean / max ns, skew ns
     - 542, 2.661 / 3.135 / 3.273, 0.612
     - 552, 2.641 / 3.091 / 3.264, 0.622
   * - clk_spi sinks, min / mean / max ns, skew ns
     - 64, 1.495 / 1.701 / 1.993, 0.498
     - 68, 1.520 / 1.715 / 2.019, 0.499
   * - register groups and SRAMs, tree buffers
     - 14, 1,018
     - 18, 1,058
   * - balancing buffers, branch means after balancing ns
     - 154, 2.303 to 2.587
     - 162, 2.303 to 2.587
   * - fabric delay buffers, fabric lead in shift ns
     - 11, 1.092
     - 10, 1.113
   * - worst setup slack in the tree stage ns
     - -1.340
     - -1.279

The spare flops on the root gate's net raise the register groups below the tap from 4 to 8. The core skew is 0.028 ns
worse and the fabric lead in shift 0.021 ns larger, both well inside their limits (0.6 ns skew, 1.2 ns from the mean
arrival in shift). We have not checked whether the skew change comes from the spares or from the moved placement.

Reach
-----

A group is in reach of a unit when its middle lies within 150 um (half the coarse pitch, Manhattan) of the box around
the unit's registers. Distances run from every register of the unit to the nearest spare flop, Manhattan, from cell
centre to cell centre.

===============  =================  =========  ===============  ===================================  =====================================
Unit             Register box (um)  Registers  Groups in reach  Nearest spare flop, mean / max (um)  Nearest on own clock, mean / max (um)
===============  =================  =========  ===============  ===================================  =====================================
arrival port     223 x 386          500        8                78 / 167                             86 / 207
queue manager    1337 x 1546        978        42               166 / 739                            182 / 816
stamp unit       44 x 129           16         4                68 / 101                             169 / 211
sorter           887 x 1580         3165       44               132 / 290                            140 / 298
departure port   320 x 246          507        7                67 / 144                             76 / 199
SPI port         282 x 314          170        10               76 / 145                             80 / 169
clock and reset  152 x 83           29         5                63 / 93                              165 / 690
===============  =================  =========  ===============  ===================================  =====================================

The queue manager's maximum belongs to the capture registers in the bank channels, where no group may go. The clock and
reset unit's maximum on its own clock belongs to its few fabric registers, and the stamp unit's registers lie between
the two SPI groups, so their nearest core flop is a point further.

Sign-off
--------

A copy of the configuration with ``cts.odb`` as its database passed structure, crossings and equiv. Structure finds no
constant output and no unread input among the spares, and an ``[[allow]]`` entry for ``spare_*`` fails it with "names
that match no finding", so the configuration holds none. Equiv proved all 5,366 registers of synthesis with
``scan_en`` and ``test_mode`` held at 0, and the 96 extra flops did not disturb it.

The scan shift check (``checks/scan_shift.sh``) on the netlist that sign-off wrote from ``cts.odb`` and the new chain
list passed: "16 chains shift exactly, 5461 flops in the chain list, 5461 scan flops in the netlist", in 65 s.

Not run: routing, the later repair stages and the whole sign-off, so the routed timing, the spare cells' effect on
congestion and the shift through the routed netlist remain for the release run.

Release 1.1 (run route-17)
--------------------------

The spares stage gave the same 48 groups in route-17, which starts from its own global placement, and ``make
spare-reach`` on route-17's final database prints the reach table above figure for figure: the legalizer moved no
group far enough to change a distance at this resolution. Sign-off's ``structure`` passed (6 of 6) on the final
netlist with no ``[[allow]]`` entry, and ``equiv`` passed (6 of 6) with the 96 spare flops in it. The first sign-off
run on route-17 found the spare gates' and ties' supply pins on no net, which ``flow/final.tcl`` connected
(``runs/release_1_1.rst``); since ``fc3090f`` the spares stage connects them as it places them, and on route-17's
global placement it leaves no supply pin on no net (run route-18, ``runs/route_18.rst``). No ``[[allow]]`` entry lists the spares' constant outputs and unread inputs, because
the check reports none and an entry that matches nothing fails it.

