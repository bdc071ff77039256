Pin-row fixes: run route-23
===========================

Route-23 repeats route-21 from the clock tree on, in route-21's folder on 6 threads, with the two fixes of
``239d80e`` for the faults that sign-off found on route-21 and route-22 (``runs/route_21.rst``, Sign-off of the routed
layout). It ran beside route-22's sign-off, so its times are upper bounds.

* Clock: each bank's read flag register joins its SRAM's clock group, and each bank's capture gate and that group take
  a tap buffer of their own at their centroid, which the pin rows then hold (``flow/cts.tcl``). 137 clock cells joined
  the banks' groups in the tree stage, against 112 in route-21.
* Buses: every net to the SRAM inputs of two or more banks gets a buf_2 in each bank's pin rows for that bank's pins,
  ahead of the repair at global route (``flow/route_repair.tcl``): 96 buses and 236 buffers. ``make column-nets``
  counts 76 of them among the 113 nets across channels, as buses that now end at their buffers.

.. list-table:: Route-21 against route-23 (ns; slow setup, worst hold of both corners)
   :header-rows: 1

   * - point
     - route-21
     - route-23
   * - ``func`` at global route, before repair
     - -1.926 setup, TNS -87.7
     - -1.218 setup, TNS -93.4
   * - ``func`` after repair at global route
     - +0.040 setup, +0.091 hold
     - +0.105 setup, +0.084 hold
   * - global route stage
     - -0.382 setup, TNS -1.561, +0.082 hold
     - -0.139 setup, TNS -0.213, +0.093 hold
   * - detailed route violations by iteration
     - 12,488, 2,865, 2,834, 47, 0
     - 12,256, 2,883, 2,698, 60, 2, 2, 0
   * - first route's extraction
     - -0.190 setup, TNS -0.731, +0.060 hold
     - -0.373 setup, TNS -1.609, +0.055 hold
   * - ECO repair, cells new, resized or moved
     - 259 (199 diodes)
     - 266 (210 diodes)
   * - ECO design repair
     - 34 buffers on 32 nets
     - 15 buffers on 11 nets
   * - ``shift`` hold before its ECO repair
     - -0.070, 21 cells
     - -0.088, 100 cells
   * - nets routed by the ECO route
     - 320
     - 488

The ECO route took 1,970 s: its antenna rounds added 65 diodes and then 1, each followed by a detailed route, and
stopped at the round that added none (``617d714``). Sign-off on route-23's final database, ``signoff run
signoff/vcs_chip.toml --only slack,electrical,clocks,antenna``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 64 s
   PASS  electrical   28 of 28 items passed, 103 s
   FAIL  slack        62 of 63 items passed, 103 s
           fail setup/func/slow_1p08V_125C: -0.27991 ns (at least 0), u_core.u_queue_manager.pop_armed$_DFF_PN0_/Q to u_core.u_sorter.g_entry[125].entry_stamp[10]$_DFF_PN0_/D; 23 of 11807 endpoints miss, by 2.849 ns in all
   FAIL  clocks       13 of 18 items passed, 203 s
           fail slew/func/typ_1p20V_25C: 181.45 ps (at most 150), u_core.u_queue_manager.bank_write_link[1]$_DFF_PN0_/CLK; 6 of 5451 pins over
           fail port_skew/shift/slow_1p08V_125C/clk_scan: 1.2003 ns (at most 1.2), u_core.u_departure_port.u_fifo.g_write_pointer_sync[2].u_sync.u_stage2/CLK at 2.442, mean 3.643; 2 of 5369 port registers over

What the fixes did and what they moved:

* The SRAM input slew is met: ``electrical`` passes 28 of 28, against 19 of 28 on route-21 and route-22.
* No pin-row register or capture gate is among the clock slew failures any more. Six pins remain over 150 ps at the
  typical corner (worst 181 ps, ``bank_write_link[1]``), all queue manager registers east of the column, which
  route-21 had at up to 203 ps.
* The scan port skew now misses by 0.3 ps (1.2003 ns against 1.2 ns, two fabric-side synchronizer registers): the
  pin-row sinks' own taps moved the mean of all registers in shift to 3.643 ns.
* Setup misses by 0.280 ns in ``func`` at the slow corner, on 23 endpoints from ``pop_armed`` to the sorter's entry
  stamps, a path that neither fix touches. The ECO stage's repair had read +0.322 ns on its estimates, so a net that
  it changed came out slower once routed; the path was not traced.

Route-23 ran only these four checks. It shows that the two fixes answer the faults that they were made for, and that
the flow around them still needs its setup and port skew to be closed before a release run.
