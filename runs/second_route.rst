Second route keeping the first route's wires: trial on route-13's first route
=============================================================================

The second route (``eco_route``) takes every signal and clock wire out after the ECO stages and routes the whole
design again. It is the longest stage of ``make signoff`` (route-13: 3,617 s on 8 threads, against 2,046 s for the
first route), and the run record Hold and slew at the SRAM inputs (section Run route-12) named an incremental second
route as the next thing to try. This trial keeps the first route's wires on every net that the ECO stages left as it
was, and routes only the rest. The trial was not a stage of ``make``: ``flow/eco_route_incremental.tcl`` and its driver
``flow/trial_second_route.sh`` held it, at commit ``0a17378``. Release 1.1 adopted it (last section).

What was run
------------

On a build folder holding route-13's ``detail_route.odb`` (from route-14's folder, which copied route-13's), at 6
threads, on 2026-12-26 while run route-15 (8 threads) routed beside it, so its times are from a machine with 14 of its
15 cores busy. The steps were first run by hand; the driver was written from those commands and then run whole
(``flow/trial_second_route.sh DIR 6``) on route-15's ``detail_route.odb``, which equals route-13's, beside route-15's
own checks. Its logs equal the hand-run ones line for line apart from paths and times, and it took 3,561 s (second
route 2,087 s, ``eco_final`` 1,234 s). The figures below are the hand-run ones. No sign-off, DRC or LVS was run on the
trial's databases.

First attempt: DRT-1010 on extracted wires
------------------------------------------

Routed from route-13's own ``eco_shift_hold.odb``, the detailed router stopped in its first iteration:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(446.88, 741.72) end=(447.36, 750.61), layer Metal2 on net net16687
   ...
   Error: eco_route_incremental.tcl, 101 DRT-1010

The wire ends lie on the SRAMs' pin edge (y = 750.61 um on bank 1). ``eco_move`` and ``eco_repair`` extract the routed
wires in the session that then writes their database, and extraction rewrites wire ends in memory, the cause that
``flow/extract.tcl`` already names for ``eco_final``. The full second route never sees it, since it takes every wire
out. The trial therefore ran ``eco_move`` and ``eco_repair`` again with their parasitics from ``flow/extract.tcl`` in
a session of its own. Their logs equal route-13's line for line apart from the extraction messages: the same 39 nets
cleared by the move, the same repairs, the same shift-mode hold buffers.

Second attempt: incremental global route
----------------------------------------

Against the first route, the ECO stages left 610 cells new, resized or moved and 1,105 nets with changed pins or
cells; the wires of 604 of them were taken out, and 1,174 nets had none. With ``global_route -start_incremental`` and
``-end_incremental`` around that, the detailed router read 6,319 violations after its first iteration and 1,801 after
its fourth, and then stayed: 1,691 after the eleventh (1,364 Metal4 shorts, 181 Metal4 spacing, 83 Metal5 spacing, 38
Metal5 shorts, 25 Via4 cut spacing). The run was stopped. A run of two iterations wrote the violations: 2,022, of
which 1,469 Metal4 shorts, almost all between ``bank_read_data`` nets and ``VSS`` or ``VDD``, inside the bank column
(x 458 to 1,054 um, y 742 to 2,164 um). Those nets were routed across the bank SRAMs on Metal4, where only the SRAMs'
upright supply pins lie, for example ``bank_read_data[55]`` from its new buf_8 under bank 1 to the read-data flops
above it. The guides were not written out, so whether the incremental global route put them there or the detailed
router left its guides was not looked at.

Third attempt: plain global route, untouched wires kept
-------------------------------------------------------

With a plain ``global_route`` after the touched wires were taken out (the settings of ``eco_route``), the global
router routed only the nets without wires (the trial counted 1,174; the global route's length was 400,543 um, no net
had more than nine pins, and no overflow was left). The untouched nets kept their wires, and the detailed router
converged:

.. list-table::
   :header-rows: 1

   * - round
     - violations by iteration
   * - route
     - 6,473, 803, 689, 41, 1, 1, 0
   * - after 80 diodes
     - 2,514, 250, 190, 34, 1, 0
   * - after 4 diodes
     - 111, 12, 6, 0
   * - after 0 diodes
     - antenna clean, 0 violations

The stage took 1,935 s on 6 threads (route-13's ``eco_route``: 3,617 s on 8). Each of its three detailed routes spent
about 3 minutes on pin access and 6 minutes after its last iteration, so the rounds of antenna repair cost most of the
remainder.

``eco_final`` on the trial's second route, against route-14 (``eco_final`` of the same commit on route-13's full
second route), both from the flow's extraction, slow corner for setup and fast for hold:

.. list-table::
   :header-rows: 1

   * - figure
     - route-14
     - trial
   * - setup on the second route's wires, before repair
     - -0.279 ns
     - +0.223 ns
   * - hold on the second route's wires, before repair
     - +0.052 ns
     - +0.043 ns
   * - buffers sized up, buf_4 beside SRAM input drivers, buf_4 at SRAM outputs
     - 15, 13, 3
     - 10, 14, 4
   * - nets routed again
     - 61
     - 68
   * - setup after repair, routed and extracted
     - +0.302 ns
     - +0.199 ns
   * - hold after repair, routed and extracted
     - +0.056 ns (bank 4 ``A_DIN[7]``)
     - +0.060 ns (bank 2 ``A_DIN[34]``)
   * - slew and load misses apart from the output pads' board load
     - none
     - none
   * - stage time
     - 1,044 s (8 threads)
     - 1,192 s (6 threads)

Reading
-------

The kept wires are the ones that ``eco_repair`` timed on its extraction, so the second route no longer undoes the
repair: setup on the second route's wires is +0.223 ns where the full route left -0.279 ns. The ECO stages to the end
of ``eco_final`` took 3,359 s on 6 threads against 4,873 s on 8 in route-13 and route-14. ``eco_final`` then lost
0.024 ns of setup in its own repair, against a gain of 0.58 ns on the full route, and ended 0.103 ns below route-14
with both met.

Adopted in release 1.1
----------------------

Release 1.1 takes this second route into the flow: ``eco_move`` and ``eco_repair`` read their parasitics from
extraction steps of their own (``eco_move_extract``, ``eco_repair_extract``), and ``flow/eco_route.tcl`` is the
trial's script, run in two sessions (``eco_route_snapshot`` on the first route, ``eco_route`` on the last ECO
stage's database). The trial's driver and the full second route are gone from the flow.

In run route-17 (``runs/release_1_1.rst``) the second route took 1,911 s on 8 threads, with a second 8-thread run
beside it, against 3,744 s for route-15's full second route. It routed clean (0 violations), but its extracted wires
missed setup by 0.635 ns, where the trial on route-13 had +0.223 ns. The nets that the ECO stages changed on a bank
read path were routed round the kept wires, and single-size gates drove them at up to 1.0 ns of slew. ``eco_final``
now buffers such gates and repairs setup on the extracted wires, and ended at +0.283 ns and +0.050 ns. Sign-off of
the result is in ``runs/release_1_1.rst``.

In run route-18 (``runs/route_18.rst``) the kept wires filled two gcells at the bank column that changed nets had to
cross, and the second route's global route ended with two overflows, on which the detailed router stopped
(DRT-0352). The stage now runs its global route in rounds: after a round with overflow, the kept nets with pins near
each overflowed gcell lose their wires too, and it routes again, at most three times. In route-18, round 1 took out
384 more nets and round 2 had no overflow; the second route then took 3,430 s with a second run beside it.
