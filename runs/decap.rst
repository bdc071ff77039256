Decap cells before global routing: trial on route-15's route repair database
============================================================================

Release 1.1 places decap cells in part of the free sites of the sorter array, the clock root and trunk and the SRAM
data paths, in a stage of its own between route repair and global routing (``flow/decap.tcl``). The amount and the
regions are derived in the specification (section Power). We ran the new stage on a copy of route-15's
``route_repair.odb``, and then global routing and detailed routing on its result, to see whether routing stays clean
and how long it takes.

What was run
------------

On 2026-12-26, in a build folder of its own holding copies of route-15's ``route_repair.odb`` and netlist, on 4
threads while other layout runs kept the machine at a load of 7 to 10 on its 15 cores. ``flow/decap.tcl`` and
``flow/global_route.tcl`` (functional SDC) ran to the end. ``flow/detail_route.tcl`` ran for 44 minutes and was
then stopped in its third iteration, since run ``route-16`` was routing the whole flow with the spare and decap cells
at 8 threads and its detailed route replaces this one. No ECO stage, extraction, sign-off or DRC
deck was run on the trial's databases.

Decap stage
-----------

The stage took 8 s. Its report:

.. code-block:: text

   target 282.0 pF, fractions scaled by 0.833, capacitance at 1.2 V typical
   region   free_sites  fraction  decap_8  decap_4    sites        pF
   clock          4194     0.501      290       18     2102      10.6
   sram          31640     0.416     1749      233    13175      66.2
   sorter        98054     0.416     5423      716    40825     205.2
   total        133888     0.419     7462      967    56102     282.0

``check_placement`` passed, and every decap cell is on ``VDD`` and ``VSS``. The floorplan check on the stage's database,
given the report, passed every item:

.. code-block:: text

   PASS utilization: 46.1% (cells 0.720 mm2, macros 0.772 mm2, core 3.238 mm2), limit 52%; 49.2% with 0.102 mm2 of decap and fill
   PASS decap cells: 8429 cells, 282.0 pF against the target of 282.0 pF, each locked where the decap stage put it
   floorplan check: 0 failed

Both bad inputs were rejected. The placed database with one decap cell and no report failed on ``decap cells`` (with
the keep-out, orientation and channel items that the old bad input already breaks). The decap database with one cell
removed and another unlocked failed on that item alone:

.. code-block:: text

   FAIL decap cells: decap_sram_0 missing, decap_sorter_8428 PLACED, not LOCKED
   floorplan check: 1 failed

Neighbours of the decap cells
-----------------------------

The stage puts a decap cell against the cell west of its run with no gap. To see whether the kit's rules want one, the
study ``tests/cases/decap_abutment.py`` abuts every kit cell (fill aside, 80 cells) to both sides of each decap cell, as
drawn and mirrored, and runs the kit's DRC with the tables ``metal1``, ``cont``, ``activ``, ``nwell``, ``psd`` and
``gatpoly`` (17 s). Abutted, the 321 rows have no marker. With a 0.1 um gap between the cells, its bad input, every
joint is marked:

.. code-block:: text

   321 rows, gap 0.0 um, tables metal1, cont, activ, nwell, psd, gatpoly, 0 markers, 0 at a decap cell's edge
   321 rows, gap 0.1 um, tables metal1, cont, activ, nwell, psd, gatpoly, 2568 markers, 2568 at a decap cell's edge
   sg13g2_a21o_1 beside sg13g2_decap_8: Act.b 4, M1.b 4

So the cells need no gap. The study is run from the top of the repository as
``$PYTHON_EXE tests/cases/decap_abutment.py build/decap_abutment`` (a gap in um may follow).

Global and detailed routing
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-15 (8 threads)
     - trial (4 threads)
   * - global route, usage and overflow
     - 342,849 of 3,370,251, 0
     - 342,849 of 3,370,251, 0
   * - setup and hold at global route
     - +0.001 and +0.080 ns
     - +0.001 and +0.080 ns
   * - antenna nets before and after jumpers
     - 164 and 92 (108 jumpers)
     - 164 and 92 (108 jumpers)
   * - fill cells after global route
     - 123,051
     - 117,325
   * - global route stage
     - 55 s
     - 85 s
   * - detailed route, pin access
     - 127 s
     - 305 s
   * - iteration 0, violations and time
     - 17,023, 365 s
     - 17,008, 1,038 s
   * - iteration 1, violations and time
     - 7,770, 349 s
     - 7,693, 863 s
   * - iteration 2
     - 6,905, 321 s
     - stopped at 60% with 7,524, after 419 s
   * - whole detailed route
     - 2,105 s, 0 violations
     - not finished

Reading
-------

The decap cells left the global route unchanged (the same usage, slack and antenna counts), since they have no signal
pins and routing starts at Metal2. They take
5,726 of the fill cells' places. In the detailed route the violation counts of the first two iterations are within 1%
of route-15's, so the cells gave the router no new conflicts that it could not clear as before. The iterations took
2.5 to 2.8 times as long as route-15's, against 2 for half the threads, and 1.3 to 1.5 times the CPU time
(68 against 46 minutes in iteration 0, 56 against 43 in iteration 1). The trial shared the machine with other runs, so we cannot tell how much of
that belongs to the decap cells.

Not checked: a finished detailed route and its ``route_drc`` count, the kit's rules on the routed layout (the
router's Metal1 at pins beside the decap cells), antennas and timing after routing, the room that the ECO stages find near the SRAM pins, and
``check-floorplan-final`` on a final database that holds the cells.
