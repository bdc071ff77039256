Release 1.4: route-34
=====================

Route-34 lays out revision 1's RTL whole, with the repairs of the SPI port across a core reset, the departure FIFO's
refill, the reset sequencer's release and the PLL model. ``make THREADS=8 gds`` ran from an empty build folder on a
clean checkout of ``62b7297``, alone on the host apart from short bench simulations. ``make THREADS=8 RECORD=1
signoff`` then ran twice in the same build folder: on ``62b7297``, and on ``d7ac219``, which adds the bench's new cases
and changes only the bench, the documents and the reasons of two crossing entries. The layout's inputs are the same by
content in both commits, so the second sign-off found every stage up to date and rebuilt nothing.

.. image:: route_34.png
   :width: 480

(Written by ``flow/picture.tcl`` from route-34's final database, 800 pixels wide.)

Flow
----

The flow is release 1.2's (``runs/route_31.rst``). The spares stage laid 46 groups with 552 logic cells (1.82% of
30,406), where route-31 laid 47 groups with 564; why one grid point more was dropped was not traced. Repair at global route
in ``func`` ended at +0.033 ns (route-31: +0.073 ns). The detailed route converged in five iterations (11,849, 3,265,
2,828, 68 and 0 violations). The ECO repair changed 203 cells on 143 nets, and the ECO route needed one antenna round:

.. code-block:: text

   ECO route                           1,978   150   120   0
   antenna round 1, 18 violations        520    17     8   0
   antenna round 2                     no violation
   check_antennas: 0 net violations; final extraction: 0 of 42,103 nets split at each corner

A trial of the same flow on the RTL of ``4c248ff`` (revision 1 without the repairs, 6 threads) was stopped in its
detailed route once the repaired RTL was ready. Its repair at global route ended at +0.145 ns in ``func``. It ran at another thread
count, so its stages do not compare with route-34's exactly.

.. list-table:: Stage times (s), 8 threads
   :header-rows: 1

   * - stage
     - route-31
     - route-34
   * - synthesis to detailed placement
     - see ``runs/route_31.rst``
     - 203
   * - tree and repairs to global route
     - see ``runs/route_31.rst``
     - 554
   * - detailed route
     - 947
     - 749
   * - ECO repair and hold sessions
     - see ``runs/route_31.rst``
     - 174
   * - ECO route
     - 1,659
     - 548
   * - final and GDS
     - see ``runs/route_31.rst``
     - 81
   * - synthesis to GDS
     - 3,944
     - 2,303
   * - ``make signoff``, GDS up to date
     - 
     - 2,917 (``62b7297``); 3,270 (``d7ac219``)

Sign-off
--------

Both sign-offs read SIGNOFF OPEN with 25 checks passed and only the four ``tool:`` rows open (``gatesim``,
``routing``, ``power``, ``ir``, the same errors as in route-31). ``record`` is not applicable, since each run wrote it.
The figures below are the second run's; the layout figures of both runs are equal.

.. list-table::
   :header-rows: 1

   * - figure
     - route-31
     - route-34
   * - setup, worst (``func``, slow)
     - +0.114 ns
     - +0.277 ns
   * - hold, worst (fast)
     - +0.087 ns
     - +0.103 ns
   * - scan port skew (limit 1.2 ns)
     - 1.089 ns
     - 1.187 ns
   * - logic cells (synthesis)
     - 30,277
     - 30,406
   * - utilization, cells and macros over core
     - 47.4%
     - 47.4%
   * - DRC
     - pass, 2,803 s
     - pass, 2,277 s
   * - LVS
     - pass, 1,426 s
     - pass, 1,197 s
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 100%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20

The scan port skew is 13 ps inside its locked limit, against 111 ps in route-31. It is the spread of the scan ports'
registers against the mean clock arrival, and no step of the flow balances it.

Own checks
----------

Every own check and self-test passed beside both sign-offs. The second ran the bench of ``d7ac219``, new cases
included, on the final netlist (48 of 48). The layout figures of both are equal:

.. list-table::
   :header-rows: 1

   * - check
     - route-31
     - route-34
   * - core clock insertion, skew (slow)
     - 2.594 ns, 0.542 ns
     - 2.518 ns, 0.341 ns
   * - fabric clock insertion (slow)
     - 3.234 ns
     - 3.336 ns
   * - scan
     - 16 chains, 5,459 flops
     - 16 chains, 5,467 flops
   * - decap
     - 8,462 cells, 282.0 pF
     - 8,416 cells, 282.0 pF
   * - ``VDD``, ``VSS`` drop
     - 0.327%, 0.244%
     - 0.299%, 0.248%
   * - ``VDDPLL``, ``VSSPLL`` drop
     - 0.463%, 0.385%
     - 0.463%, 0.385%
   * - idle over load power
     - 5.25% (1.531 over 29.193 mW)
     - 5.28% (1.549 over 29.324 mW)
   * - bench on the final netlist
     - 48 of 48
     - 48 of 48
   * - four-state outputs after reset
     - known
     - known

Not checked
-----------

* The hand-off views' Liberty was written one corner per session as before. No timing at the top of a board was run.
* The run was not repeated from a clean checkout of ``d7ac219`` in one command; the second sign-off took the first's
  build folder, whose layout inputs are the same by content.
