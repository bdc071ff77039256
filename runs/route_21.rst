Release 1.2 layout: run route-21
=================================

Route-21 is the first run of the release 1.2 flow, in a build folder of its own at 6 threads, stage by stage while
the scripts were settled. It decided the floorplan's pin-row regions, the repair at global route in three modes,
the single detailed route and the ECO stage. Release 1.2's own run (route-22) repeats it in one command at 8
threads from a clean checkout.

Keeping the bank column clear
-----------------------------

Release 1.1 placed the read select's gates and the repair buffers in the four free rows under each bank, moved
some out after global placement and more after the first route (``eco_move``). In route-20 each channel's rows
held about 120 tie cells, 42 capture registers and 75 to 133 buffers and other cells, and at global route 208 nets
had pins in two or more channels, 192 of them through a cell in a channel.

The rows are now an exclusive region for each bank (``flow/global_place.tcl``). The group holds the bank's capture
registers and clock gate, and ``claim_bank_pin_cells`` (``flow/setup.tcl``) adds the tie cells, clock cells and
antenna diodes whose loads all lie at that bank, ahead of each legalization. Two attempts failed first:

* With the regions in the floorplan, the global placer diverged at its first iteration (GPL-0304, the region's
  utilization read -0.79%). The rows are therefore blocked during global placement and become regions after it.
* With the rows blocked, the placer put each capture register next to its read select, up to 1.8 mm east, and
  legalization pulled it back alone (19% more HPWL, 294 registers moved over 100 um). The capture registers are now
  held under their SRAM outputs while the placer runs, so the read select is placed against them.

Legalization moves every other cell out of the rows, and cells that the placer left on a bank or in a channel go to
the mean height of the cells that they join, 10 um east of the column, as in release 1.1 (254 cells in route-21).
Antenna repair could not place 18 of 45 diodes with the regions in place (DPL-0036, also with inclusive regions), so
``repair_antennas_in_rows`` takes the regions out while it runs and restores them with their members.

``make column-nets`` on the global-route database:

.. list-table::
   :header-rows: 1

   * - class
     - route-20
     - route-21
   * - nets across channels
     - 208
     - 114
   * - SRAM pins only: a bus to two or more banks, driven from east of the column
     - 3
     - 75
   * - scan chain between capture registers of two banks
     - 13
     - 5
   * - reset and scan enable trees to capture registers of two banks
     - 0
     - 3
   * - read data, a capture register's output to the select and the next register's scan input
     - 0
     - 3
   * - other, through a cell in a channel
     - 192
     - 28
   * - read select gates in the column
     - 6
     - 1

The shared write data, address and mask buses reach several banks by construction, and the scan chains and the
reset and scan-enable trees join the capture registers of neighbouring banks; each runs east out of one channel and
into the next. The 28 others are repair buffers in the part of the lowest channel that is kept free for the clock
root (west of that channel's blockage, above the PLL keep-out), which drive pins of banks 0 and 1 together. That area
is not part of any region; keeping it for the clock root cells alone is left open.

Global route and repair
-----------------------

The layer adjustments are the kit's figures for a block of this size (0.65 on Metal2, 0.5 on Metal3, 0.15 above),
in place of release 1.1's 0.4, 0.2 and 0.1. Route-20's first detailed route had most of its first-iteration
violations on Metal2 (6,241 shorts and 4,117 spacing of 18,031), with no global-route overflow, so Metal2's guides
were too full for the router rather than short of capacity. Route-21's global route has no overflow with the new
adjustments either:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          312860         86082           27.51%             0 /  0 /  0
   Metal3          575156        144453           25.12%             0 /  0 /  0
   Metal4          770460         93665           12.16%             0 /  0 /  0
   Metal5          979998         51276            5.23%             0 /  0 /  0

Repair runs on the global routes in each mode before the route (``flow/route_repair.tcl``), with the margins of
``runs/estimate.rst`` as settled in ``flow/settings.tcl`` (setup 0.2 ns, hold 0.12 ns, slew and load 20% with a
1.2 ns data slew limit for design repair alone):

.. list-table:: Repair at global route, route-21 (ns, slow setup, worst hold over both corners)
   :header-rows: 1

   * - session
     - before
     - after
     - cells new or resized
     - time (s, 6 threads)
   * - ``func``
     - setup -1.926, hold -0.060
     - setup +0.040, hold +0.091
     - 1,223
     - 628
   * - ``shift``
     - hold -0.528
     - hold +0.120
     - 44
     - 125
   * - ``capture``
     - hold +0.015
     - hold +0.079
     - 79
     - 138

Setup did not reach its margin: the worst path left runs from ``bank_init`` through the write data's encoder and a
chain of repair buffers to bank 7's ``A_DIN[20]``, a bus that reaches every bank from the east edge. The global route
stage read -0.382 ns on it and +0.082 ns of hold.

The detailed route
------------------

One detailed route, with no antenna round of its own (``flow/detail_route.tcl``). Its violations after each iteration,
against route-20's first route:

.. list-table:: Router violations after each iteration
   :header-rows: 1

   * - iteration
     - route-20 (8 threads)
     - route-21 (6 threads)
   * - 0
     - 18,031
     - 12,488
   * - 1
     - 7,656
     - 2,865
   * - 2
     - 6,901
     - 2,834
   * - 3
     - 148
     - 47
   * - 4 and on
     - 2, 1, 1, 0
     - 0

.. code-block:: text

   route-20, iteration 0
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   4117      0     45      0     14      0     27
   Recheck             71      0   3488      0   1747      0    398      0    203
   Short                0     81   6241     53   1347      7    123      7     50

   route-21, iteration 0
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   2804      0     30      0     58      0     25
   Recheck             76      0   2555      0   1656      0   1095      0    823
   Short                0     66   2117     46    680      8    301      9    127

Metal2's shorts fell to a third, and more of the work moved to Metal4 and Metal5. The route took 1,782 s on 6 threads
(2 h 19 min of CPU time), against 4,582 s on 8 threads for route-20's first route and its antenna round (4 h 14 min of
CPU time for the route alone).

On the route's extraction, func read -0.190 ns of setup (TNS -0.731 ns) and +0.060 ns of hold, against -0.161 ns and
+0.017 ns on route-20's first route. ``make estimate-report`` on route-21 (``ESTIMATE_BUILD`` set to its folder) gives
the global-route estimate against this extraction. Away from the bank read paths the estimate is pessimistic: the
estimate's 20 worst setup endpoints, all in the sorter, extracted 0.225 ns better on average. The bank read paths from
``bank_read_selected[7]`` to the write heads and the write data from ``bank_init`` to ``A_DIN[20]`` of banks 6 and 7
extracted 0.41 to 0.69 ns worse, so the read select at the column's edge still detours where the estimate does not
see it. Hold at the fast corner was optimistic by up to 0.18 ns at the state memory's data inputs. The report's rule
asks for margins of 0.75 ns (setup) and 0.25 ns (hold, fast) on this layout, more than repair at global route can
reach without oversizing the sorter, so the ECO stage repairs these paths on the extraction.

The ECO stage
-------------

``eco_repair`` (func, extraction of the route): the antenna repair found 95 nets and added 199 diodes. Hold repair on
the extraction alone found nothing under its 0.05 ns margin. The SRAM input rule took about 20 pins over 0.476 ns,
setup repair reached +0.165 ns and design repair then added 34 buffers on 32 nets; the stage left +0.245 ns of setup and
+0.071 ns of hold on its estimates, with 259 cells new, resized or moved and 167 nets changed. Hold repair in ``shift``
took -0.070 to +0.100 ns with 21 cells and ``capture`` added 19. ``eco_route`` then took out the wires of 70 kept nets
and routed 320 nets. Its global route had no overflow, its detailed route went from 2,531 violations to none, and
antenna repair added 62 diodes for a second route of those nets. Two more detailed routes followed that changed
nothing, since ``repair_antennas`` returned true after finding no violation (fixed in ``617d714``); the ECO route took
2,655 s, of which about 1,000 s were those two routes.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/vcs_chip.toml --only slack,electrical,clocks,antenna,crossings`` on route-21's final database:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 97 s
   FAIL  electrical   19 of 28 items passed, 164 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core.u_queue_manager.u_bank[4].u_ram.u_sram/A_DIN[7] 0.6817 ns (at most 0.5952)
   PASS  slack        63 of 63 items passed, 166 s
   FAIL  clocks       15 of 18 items passed, 299 s
           fail slew/func/typ_1p20V_25C: 278.48 ps (at most 150), u_core.u_queue_manager.u_bank[3].u_ram.capture$_DFF_PN0_/CLK; 17 of 5451 pins over

Setup and hold are met in every mode at every corner (+0.166 ns and +0.056 ns). Two faults are left, and both follow
from the pin rows:

* Three SRAM data inputs, ``A_DIN[7]`` of banks 2 to 4, reach 0.64 to 0.68 ns of slew at the slow corner. Their net
  comes from ``wire21073``, a buf_8 that the ECO stage's design repair put on the write data bus to banks 1 to 4. That
  repair judged the new nets on the placement estimate, which draws the bus straight across the banks, and the ECO
  route took it east out of one channel and into three others. Design repair in the ECO stage added 34 buffers on 32
  nets, most of them buf_8 on write data buses to three or four banks, and only this net came out over the limit.
  A second run of ``eco_repair`` on the same route, with repair_design's wire length set so that no net is split for
  its length alone (``c4058fb``, reverted in ``36af86f``), added the same 34 buffers on 32 nets, so the buffers come
  from the slew repair of the extracted bus nets.
* 17 clock pins exceed 150 ps of slew at the typical corner. A timing session of our own on the same database and
  typical extraction names them: the read flag registers and capture gates of banks 3 to 7 (up to 332 ps) and some of
  the queue manager's bank registers east of the column (up to 203 ps). The core tree's clustering
  (``flow/cts.tcl``) groups sinks by place, and since the banks' capture gates and read flag registers line up under
  the clock pins of the stacked banks, one leaf or tap buffer serves three to five banks from the column's east edge,
  with a wire into each channel.

Neither fault is fixed here. The next attempt buffers each bus once for each bank's channel before the route, and
clusters each bank's pin-row clock sinks on their own.
