First synthesis and the choice of DEPTH
=======================================

Runs ``place-delay`` and ``place-speed`` synthesized the same RTL at ``DEPTH`` = 128 with Yosys and two ABC scripts of the
flow (``flow/synth.tcl``, switch ``ABC_SCRIPT``). Cells are the flattened netlist's logic cells, buffers and ties aside,
counted per unit before anything merges across units (``$(BUILD)/synth/cells_per_unit.txt``).

.. list-table::
   :header-rows: 1

   * - unit
     - delay script
     - speed script
     - flops
   * - ``u_sorter``
     - 37,272
     - 23,149
     - 3,165
   * - ``u_queue_manager``
     - 5,639
     - 3,930
     - 971
   * - ``u_departure_port``
     - 1,391
     - 1,023
     - 507
   * - ``u_arrival_port``
     - 1,258
     - 794
     - 500
   * - ``u_spi_port``
     - 793
     - 628
     - 170
   * - ``u_stamp_unit``
     - 756
     - 629
     - 16
   * - ``u_clock_reset``
     - 140
     - 121
     - 29
   * - ``g_scan_out``
     - 16
     - 16
     - 0
   * - total
     - 47,265
     - 30,290
     - 5,358
   * - cell area
     - 0.624 mm2
     - 0.536 mm2
     -

The delay script splits the sorter's 4:1 choice and compare into many small cells. It was 0.42 ns slower after placement
(below), so it bought nothing. The speed script is the flow's default from this run on.

The sorter is 76% of the logic, 181 cells per entry, against 110 in the plan's estimate. The plan's other units came in
below their estimates (the ports at 0.8k to 1.0k against 2k each).

``DEPTH`` moves the count by about 176 cells per entry: a synthesis of the same RTL at ``DEPTH`` = 96 gave 24,638 cells
with the speed script and 37,783 with the delay script, so the delay script cannot come near 31,000 anywhere in the range.
128 is the top of the range because the pinout carries a 7-bit connection number, and at 128 the count is 30,290, the
nearest to 31,000 that the range allows.
We keep ``DEPTH`` = 128, so no connection number is disabled by depth and the R7 case does not arise at the pins.
