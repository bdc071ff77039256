Runs
====

One row per flow run that decided something. Timing is at the slow corner (1.08 V, 125 C) with the SDC's 5% derates and
uncertainty, ideal clocks and parasitics estimated from placement, unless the row says otherwise. Overflow is the global
placer's routing estimate, since no run has reached global routing yet. The runs were made on the working tree of the
commit named, which the next commit landed.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 10 10 12 12 8 8

   * - run
     - stage reached
     - logic cells
     - WNS ns (clk_core)
     - TNS ns
     - hold WNS ns (ideal)
     - overflow (tiles)
     - DRC
     - util.
   * - place-delay
     - detailed placement
     - 47,265
     - -0.225
     - -2.733
     - -0.609
     - not read
     - not run
     - 47.2%
   * - place-speed
     - detailed placement
     - 30,290
     - +0.191
     - 0.000
     - -0.585
     - 11.9%
     - not run
     - 44.0%
   * - trial-cts-speed
     - trial clock tree
     - 30,290
     - -0.562 (propagated)
     -
     -
     -
     - not run
     - 44.0%

Records:

* ``first_synthesis.rst``: cells per unit at ``DEPTH`` = 128 with both ABC scripts, and the choice of ``DEPTH``.
* ``stamp_rule.rst``: the reference model against the first and the revised stamp rule.
* ``placement.rst``: the placed design, timing by path class, and the trial clock tree against the 3.0 ns insertion limit.
