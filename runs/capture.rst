Capture mode on release 1.0's layout (run route-15), before any fix
===================================================================

Release 1.1 adds a third timing mode, ``capture``, in which ``clk_scan`` at 40 ns on ``fabric_clk`` reaches the core,
fabric and SPI trees alike and ``scan_en`` is a timed input. We timed run route-15's final database in this mode
before changing the layout, to find out what the mode needs.

What was run, from the worktree on the commit that added the mode:

* ``signoff run signoff/vcs_chip.toml --only slack,clocks,electrical,sdc,constrained,exceptions,corners,parasitics,crossings``
  on route-15's final database and GDS, all three modes, limited to 4 cores (5 min 45 s). We call it run
  ``capture-before`` below. Its crossings check ran on the configuration before the lock flag's capture entry was
  added, and ``crossings`` alone was run again on the committed configuration (53 s).
* ``make capture-report`` on route-15's final database and SPEF (``flow/capture_report.tcl``, one session per corner,
  1 min 51 s in all), and the same script with 40 endpoints a group at the typical and fast corners.
* One OpenSTA session per corner with the functional and shift constraints, for the slack that the crossing endpoints
  have in those modes. It is a scratch script, not a make target.

Nothing else of sign-off was run, and no fix was tried.

Sign-off verdict
----------------

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 188 s
           fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst fanout18692/X 309.4 fF (at most 300)
   FAIL  slack        60 of 63 items passed, 190 s
           fail hold/capture/slow_1p08V_125C: -0.7809 ns (at least 0), u_core.u_clock_reset.hold_applied$_DFF_PN1_/Q to u_core.u_clock_reset.u_hold_acknowledge_sync.u_stage1/D; 12 of 17137 endpoints miss, by 5.488 ns in all
           fail hold/capture/typ_1p20V_25C: -0.49648 ns (at least 0), [same path]; 25 of 17137 endpoints miss, by 3.992 ns in all
           fail hold/capture/fast_1p32V_m40C: -0.35253 ns (at least 0), [same path]; 32 of 17137 endpoints miss, by 3.846 ns in all
   PASS  corners, parasitics, clocks (18 of 18), sdc (31 of 31), constrained (26 of 26), exceptions (3 of 3)

``func`` and ``shift`` read as in route-15, every item passing. Capture's port skew equals shift's (1.101 ns slow,
0.715 typical, 0.484 fast, against 1.2), since both modes use the same trees. The first crossings run failed on one
item, because in capture the lock flag reaches the ``pll_lock`` pad, which no entry covered:

.. code-block:: text

   fail synchroniser/u_core.u_arrival_port.u_fifo.read_binary[4]: in mode capture, u_pll.LOCK reaches pll_lock, which is no flip-flop

With a capture-only ``other`` entry for that path, crossings passed 13 of 13. Capture's crossings are then the lock
flag alone. ``rst_n`` is not among them, because the capture SDC times it as a scan input.

Capture slack per corner from ``capture-before``, in ns:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - setup (worst, ``scan_en`` to an SCE pin)
     - +25.549
     - +27.634
     - +28.865
   * - output setup
     - +20.888
     - +24.938
     - +27.064
   * - hold
     - **-0.781** (12 endpoints)
     - **-0.496** (25)
     - **-0.353** (32)
   * - output hold
     - +7.026
     - +4.113
     - +2.711
   * - recovery (``rst_n``)
     - +25.503
     - +27.469
     - +28.633
   * - removal (``rst_n``)
     - +0.213
     - +0.794
     - +1.119
   * - gating
     - no item
     - no item
     - no item

Sign-off reports no gating item in any mode. The clock gates' enable checks are the Liberty setup and hold of
``sg13g2_slgcp_1`` on ``GATE`` and ``SCE``, and they are counted under setup and hold. Recovery and removal of
``rst_n`` equal shift's figure for figure, so timing ``rst_n`` as a scan input costs nothing in capture.

Tree insertions
---------------

Arrivals at the register and SRAM clock pins, midway between early and late, from the ``fabric_clk`` pad's outer
pin (the board driver's own 0.26, 0.16 and 0.11 ns left out), in ns:

.. list-table::
   :header-rows: 1

   * - point
     - slow
     - typical
     - fast
   * - core tree, 4,769 registers (min, mean, max)
     - 3.485, 3.596, 3.902
     - 2.190, 2.267, 2.519
     - 1.463, 1.522, 1.732
   * - fabric tree, 542 registers
     - 2.421, 2.908, 3.063
     - 1.503, 1.816, 1.910
     - 1.004, 1.213, 1.273
   * - SPI tree, 64 registers
     - 3.009, 3.218, 3.514
     - 1.868, 2.006, 2.197
     - 1.246, 1.342, 1.472
   * - core mean after fabric mean
     - 0.688
     - 0.451
     - 0.309
   * - core mean after SPI mean
     - 0.378
     - 0.261
     - 0.180
   * - bypass line, first buffer to the mux input (6 ``sg13g2_buf_16``)
     - 0.917
     - 0.576
     - 0.391
   * - core clock mux output
     - 1.378
     - 0.848
     - 0.561
   * - fabric root buffer output (behind 11 delay buffers)
     - 1.996
     - 1.231
     - 0.815

The core tree starts at the core clock mux, fixed beside the PLL at (600, 692) um. The ``fabric_clk`` pad sits at
the middle of the north edge, and the bypass line runs from (1270, 2158) straight down to y = 695 and then west to
the mux, about 2,130 um with a ``sg13g2_buf_16`` every 430 um or so. The core tree adds 2.218 ns (slow) below the
mux. The fabric tree hangs below a root buffer at the die's centre, behind the 11 delay buffers that ``flow/cts.tcl``
adds so that shift's fabric registers come near the core's.

Hold between the trees
----------------------

Every miss is a path from the fabric or SPI tree into the core tree, which captures late. Paths from the core tree
into the other two keep large margins:

.. list-table::
   :header-rows: 1

   * - launch to capture
     - endpoints
     - slow
     - typical
     - fast
   * - fabric to core, first stages of the hold acknowledgement and FIFO pointer synchronizers
     - 11
     - -0.781 (hold ack.), -0.527 to -0.442 (pointers)
     - -0.496, -0.348 to -0.207
     - -0.353, -0.255 to -0.164
   * - fabric to core, arrival FIFO words into ``u_queue_manager.arr_desc``
     - 20 bits
     - none below 0
     - 13 below 0, -0.071 to -0.000
     - 20 below 0, -0.089 to -0.027
   * - SPI to core, request toggle into its synchronizer
     - 1
     - -0.184
     - -0.133
     - -0.118
   * - core to fabric (worst, FIFO pointer into its synchronizer)
     - none below 0
     - +1.386
     - +0.869
     - +0.565
   * - core to SPI (worst, ``read_data`` into ``read_shift``)
     - none below 0
     - +0.971
     - +0.614
     - +0.391

The two worst endpoints of the report at the slow corner:

.. code-block:: text

   hold slow_1p08V_125C fabric->core     -0.781  u_core.u_clock_reset.hold_applied$_DFF_PN1_/Q -> u_core.u_clock_reset.u_hold_acknowledge_sync.u_stage1/D
   hold slow_1p08V_125C fabric->core     -0.527  u_core.u_departure_port.u_fifo.read_gray[0]$_DFFE_PN0P_/Q -> u_core.u_departure_port.u_fifo.g_read_pointer_sync[0].u_sync.u_stage1/D

The report's counts and sums equal sign-off's (12, 25 and 32 endpoints, 5.488, 3.992 and 3.846 ns in all).

scan_en
-------

``scan_en`` meets its budget at every SCE pin and every inferred gate:

.. list-table::
   :header-rows: 1

   * - endpoints
     - check
     - slow
     - typical
     - fast
   * - SCE of the 5,365 scan flops
     - hold
     - +0.412
     - +0.910
     - +1.175
   * -
     - setup
     - +25.549
     - +27.634
     - +28.865
   * - SCE of the 54 inferred clock gates
     - hold
     - +1.503
     - +1.603
     - +1.644
   * -
     - setup
     - +26.448
     - +28.210
     - +29.211

The electrical miss is on the ``scan_en`` fan-out. ``fanout18692`` is the third buffer below the ``scan_en`` pad, an
``sg13g2_buf_1`` that drives three more ``sg13g2_buf_1`` and two antenna diodes, 309.4 fF at the slow corner (limit
300). In ``func`` and
``shift`` ``scan_en`` is held constant, so neither sign-off nor the flow's design repair has checked this net before.

Diagnosis
---------

Capture's hold misses come from the core tree arriving 0.31 to 0.69 ns after the fabric tree and 0.18 to 0.38 ns
after the SPI tree. Of that lag, the bypass line contributes 0.917 ns at the slow corner (0.391 at fast) before the
core tree even starts, while the fabric tree was pushed as late as ``func`` allows (fabric insertion 3.321 ns
against the 3.5 ns limit in route-15).

We considered three fixes:

* **Shortening the bypass line.** To clear the fast corner's -0.353 ns the core tree would have to arrive 0.40 ns
  earlier at fast with a 0.05 ns margin, which is about 0.94 ns at the slow corner (the line scales 2.35 to 1 between
  the corners). That is more than the whole line's 0.917 ns. The line already follows the Manhattan path between pad
  and mux with large buffers, so a better layer or buffer spacing can save only part of it. Moving the mux towards
  the pad instead would lengthen the PLL's route to the core tree in ``func``, where the core insertion is
  2.677 ns against a 3.0 ns limit. For ``shift`` a shorter line helps, because the core registers set the mean
  arrival and the earliest fabric register sits 1.101 ns ahead of it (slow). Each 0.1 ns saved would bring them about
  0.09 ns nearer. Margins from the core tree into the others fall by the same amount, but they are +0.391 ns and
  more. ``func`` does not use the line.
* **Delaying the fabric tree.** This would be the same as a shorter line, but ``func``'s 3.5 ns fabric insertion
  limit leaves only 0.18 ns at the slow corner.
* **Delay at the crossing endpoints.** There are 32 endpoints at most, all listed above. The worst needs about
  0.40 ns at fast and 0.83 ns at slow (0.781 and a 0.05 ns margin). The FIFO pointers need 0.30 and 0.58 ns, the SPI
  toggle 0.17 and 0.23 ns, and the FIFO words at most 0.14 ns at fast. ``func`` can take it. The synchronizer first
  stages are bounded by the 7.348 ns maximum delay and have 6.416 ns left at the slow corner. The
  ``u_queue_manager.arr_desc`` inputs have 2.126 ns of setup left at slow, and the words need well under 0.3 ns
  there. In ``shift`` these D pins have no hold check and 38.8 ns of setup, and the clocks do not change, so
  the port timing stays as it is.

The figures support endpoint delay: hold repair in capture at the fast and slow corners on these 32 D pins, with
the 0.1 ns margin that ``eco_shift_hold`` uses for shift. No delay is needed on the ``scan_en`` fan-out. What it needs
is ``fanout18692`` upsized (or design repair with ``scan_en`` free), to clear the 300 fF limit. A shorter bypass line
is worth doing only as an improvement to shift's port skew, and it cannot clear capture on its own.

Weaknesses and open points
--------------------------

* The scaling between corners (2.35 for the line, 2.28 for cells in sign-off's corners check) is read from these
  figures, not from a trial. The delay each endpoint needs must be confirmed by the repair itself at both corners.
* The fast-corner FIFO words miss by 0.027 to 0.089 ns, close to the hold repair's own error (sign-off read route-12's
  hold 0.022 ns lower than the flow did). The repair should see them with margin.
* ``rst_n`` removal at the SPI flops is +0.213 ns at the slow corner, in shift and capture alike. A fix that delays the
  SPI tree would reduce it.
* Sign-off's crossings result in ``capture-before`` is for the configuration before the lock flag entry. The passing
  result comes from a separate ``crossings`` run.
* ``lock``, ``record``, DRC, LVS and the functional checks were not run. ``record`` does not yet hold capture's
  figures.

After the fix: release 1.1 (run route-17)
-----------------------------------------

The fix follows the figures above. The bypass line and the fabric tree were left as they are, and capture's hold is
repaired at the crossing endpoints by two scripted stages, each at the slow and fast corners: ``capture_hold`` after
the tree (``flow/cts_repair.tcl`` with the capture constraints, design rules and hold, 0.05 ns margin, placement
estimate) and ``eco_capture_hold`` after the first route (``flow/eco_hold.tcl``, design rules and hold, 0.1 ns margin).
Design repair in capture takes care of the ``scan_en`` fan-out, which the other modes hold constant. No delay was
put on the ``scan_en`` fan-out, since its hold at the SCE pins was met before the fix.

In route-17 ``capture_hold`` found 114 endpoints below its margin (-1.163 ns at worst on the placement estimate, the
hold acknowledgement's first stage) and inserted 247 hold buffers. ``eco_capture_hold`` found capture at +0.070 ns on
the first route and changed 12 cells. ``make capture-report`` on route-17's final database, in ns:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - core tree, 4,851 registers (min, mean, max)
     - 3.437, 3.580, 3.835
     - 2.158, 2.256, 2.451
     - 1.451, 1.516, 1.680
   * - fabric tree, 552 registers
     - 2.398, 2.855, 3.032
     - 1.490, 1.786, 1.897
     - 0.996, 1.196, 1.270
   * - SPI tree, 68 registers
     - 2.962, 3.162, 3.473
     - 1.841, 1.973, 2.175
     - 1.231, 1.322, 1.458
   * - worst hold, fabric to core
     - +0.823
     - +0.508
     - +0.340
   * - worst hold, SPI to core
     - +0.945
     - +0.572
     - +0.358
   * - worst hold, ``scan_en`` to SCE of the scan flops
     - +0.206
     - +0.721
     - +1.004
   * - worst hold, ``scan_en`` to SCE of the inferred gates
     - +2.450
     - +2.117
     - +1.891
   * - worst hold, every capture endpoint
     - +0.081
     - +0.155
     - +0.050
   * - worst setup, every capture endpoint
     - +20.880
     - +24.944
     - +27.059

Sign-off of route-17 passes capture at every corner (``slack`` 63 of 63 over the three modes): setup +20.880,
+24.944 and +27.059 ns, hold +0.081, +0.155 and +0.050 ns (slow, typical, fast), with ``electrical``, ``clocks``,
``constrained`` and ``crossings`` passing in capture too. The trees arrive as before (the spare flops add 82 core, 10
fabric and 4 SPI sinks). The worst endpoint is still
the hold acknowledgement's first stage, now +0.823 ns at the slow corner where it was -0.781.

The functional crossings
~~~~~~~~~~~~~~~~~~~~~~~~

The delay sits on paths that ``func`` bounds by its 7.348 ns maximum delay between clocks. ``make crossing-report``
gives each bound's worst slack and the worst ``func`` setup. Across the capture stages of route-17 the databases on
either side are timed alike (``CROSSING_SPEF=none``: the flow's two corners on its placement estimate):

.. list-table::
   :header-rows: 1

   * - worst slack, ns
     - ``cts_shift`` (before ``capture_hold``)
     - ``cts_repair`` (after)
     - ``eco_shift_hold`` (before ``eco_capture_hold``)
     - ``eco_capture_hold`` (after)
   * - ``clk_fabric`` to ``clk_core`` (bound 7.348)
     - 4.097
     - 2.563
     - 2.472
     - 2.472
   * - ``clk_core`` to ``clk_fabric``
     - 4.631
     - 4.631
     - 4.637
     - 4.637
   * - ``clk_spi`` to ``clk_core``
     - 3.686
     - 2.378
     - 2.378
     - 2.378
   * - ``clk_core`` to ``clk_spi``
     - 6.177
     - 6.143
     - 6.143
     - 6.143
   * - ``clk_ref`` to ``clk_core``
     - 5.026
     - 5.026
     - 5.026
     - 5.026
   * - ``func`` setup, every endpoint
     - -0.548
     - -0.549
     - +0.357
     - +0.357

``capture_hold`` took 1.5 ns and 1.3 ns of the two crossings into the core: its buffers sit on the arrival FIFO words
into ``u_queue_manager.arr_desc`` and on the SPI request fields, which are both crossings in ``func``. Every crossing
keeps over 2.3 ns to its bound. ``func`` setup moved by 1 ps in ``capture_hold`` (its worst path is a bank read path,
repaired later by ``route_repair``) and not at all in ``eco_capture_hold``.

On the final databases, with each corner's extracted parasitics (route-15 before the respin, route-17 after):

.. list-table::
   :header-rows: 1

   * - worst slack, ns, slow corner
     - route-15
     - route-17
   * - ``clk_fabric`` to ``clk_core``
     - 4.387
     - 2.444
   * - ``clk_core`` to ``clk_fabric``
     - 4.376
     - 4.574
   * - ``clk_spi`` to ``clk_core``
     - 3.551
     - 2.309
   * - ``clk_core`` to ``clk_spi``
     - 6.157
     - 6.134
   * - ``clk_ref`` to ``clk_core``
     - 5.292
     - 5.281
   * - ``func`` setup
     - +0.302
     - +0.283

``func`` setup on the final database is 0.019 ns below route-15's. That difference comes from the respin (spare and
decap cells, the second route that keeps the first route's wires and the last repair stage, ``runs/release_1_1.rst``)
and not from the capture stages, which the table above shows unchanged.
