Design review
=============

The plan was reviewed before design work by reviewers who saw only the requirements and the plan, and once more after the
plan had been written up. Each finding is a failing case worked through the plan. The table keeps the case, its severity,
the fix now in the specification, and the bench run or flow run that covers it. Bench runs are named by their plusargs
(doc/verification.rst). A run listed here as covering a case is the one that must show it. Whether it passes is recorded in
runs/ and the README, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - No memory is initialized after a reset: a first arrival reads a random count and tail, and after a core reset old
       counts and links survive while the sorter and free list restart.
     - serious
     - Every core reset initializes all state words and the free list in 256 cycles, ``rst_n`` also clears the rates, and
       ``arr_ready`` stays low until initialization ends.
     - bench ``test=reset_chip`` and ``test=reset_core``: first arrival after each reset, random start
   * - R2
     - The sweep's read-modify-write undoes an arrival or departure that wrote the same connection in between, so a count
       wraps and a stale list is walked.
     - serious
     - The sweep's write-back is cancelled when either wrote the same connection between its read and its write.
     - bench ``test=collisions``
   * - R3
     - A core reset alone clears one side of a clock-crossing FIFO, so the other side reads stale entries or takes old
       arrivals twice.
     - serious
     - Both FIFOs reset as a unit: the fabric side is cleared synchronously under ``fabric_hold`` before the core reset is
       asserted, and both ports stay closed until the core has initialized.
     - bench ``test=reset_core``: soft reset swept over every cycle of a transfer
   * - R4
     - A backlogged connection whose increment is set to 0 is re-stamped with its own stamp and takes the whole link.
     - serious
     - Increment 0 disables arrivals only, and a backlogged connection re-stamps with 16,383.
     - bench ``test=shares``
   * - R5
     - After a core reset the SPI request toggle's last-seen flop is cleared, so a held write runs again, and a soft-reset
       write loops.
     - serious
     - The SPI request logic is on ``rst_n`` alone, so a core reset neither replays nor drops a request. Memory requests
       wait for initialization.
     - bench ``test=reset_core`` and ``test=reset_lock``: SPI writes across a core reset take effect once
   * - R6
     - A reset synchronizer on ``spi_sck`` swallows the first frame after ``rst_n``.
     - serious
     - No synchronizer on ``spi_sck``. The SPI side resets from ``rst_n`` directly and holds its bit counter while
       ``spi_cs_n`` is high, and ``rst_n`` rises with ``spi_cs_n`` high one SCK period before the first edge.
     - bench ``test=reset_chip``: SPI access in the first frame after ``rst_n``
   * - R7
     - With ``DEPTH`` below 128 an arrival to a connection at or above ``DEPTH`` fills the sorter and strands a connection.
     - serious (below 128)
     - Connections at or above ``DEPTH`` are disabled, their arrivals counted and discarded and their rate writes refused.
     - bench ``test=limits``
   * - R8
     - Hold fails at the SRAM inputs at the slow corner (about -0.78 ns, 840 pins).
     - serious
     - SRAM clocks at the early end of the skew window, delay cells budgeted in the channels, hold repaired at slow and
       fast in both modes.
     - flow: hold at slow and fast in both modes after the tree and after routing (first full pass)
   * - R9
     - Hold fails at the port inputs at the slow corner when the fabric tree is over 2.2 ns, and at the scan-ins in
       ``shift``.
     - serious
     - Fabric insertion to the port registers about 2.2 ns or input delay cells, a lockup latch or delay at the head of
       every core-tree chain, hold repaired at slow in both modes.
     - flow: port hold in ``func`` and ``shift`` at the slow corner (first full pass)
   * - R10
     - A corrected rate word is never rewritten, so its single error recurs and a second upset makes a double error.
     - minor
     - A corrected rate word is written back in the rate memory's free cycle.
     - bench ``test=ecc``: single error in a rate word counts once
   * - R11
     - SPI read data is not ready within one SCK bit after the address.
     - minor
     - The frame has a turnaround of six SCK periods, and SPI takes the free memory cycles ahead of the sweep.
     - bench ``test=spi``: reads at 10 MHz under full load and from idle
   * - R12
     - The sorter's 4:1 choice per bit and the hold and fanout buffering push the count over the plan.
     - minor
     - Cells are counted as logic cells, buffers and ties aside, and ``DEPTH`` is set from the first synthesis.
     - flow: first synthesis, cells per unit (runs/)
   * - R13
     - The sweep alone fills the state memory's free cycle, so SPI never gets it.
     - minor
     - The sweep only writes back words that needed a correction, and SPI pre-empts it. Stale last stamps need no
       rewrite, because an arrival to an empty connection is stamped from ``now`` (see S7).
     - bench ``test=shares``: stamp window with a long idle connection
   * - R14
     - A routing blockage over the PLL keep-out also blocks the PLL's own nets, and the reference from its pad misses
       0.4 ns.
     - minor
     - One pin-wide corridor per PLL net, and the reference buffered just outside the keep-out.
     - flow: floorplan check; sign-off electrical on the reference pin
   * - R15
     - A 4 mA output pad misses the 8 ns output budget into 10 pF.
     - minor
     - Outputs use ``sg13g2_IOPadOut16mA``.
     - flow: output budgets at the slow corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ``now`` pausing in stalled slots, two backlogged connections (increments 32 and 48) push their stamps ahead of
       ``now`` by 3.2 per departure. After about 5,000 departures the clamp at ``now + 16383`` sets both stamps and they
       alternate 1:1 instead of 3:2.
     - serious
     - ``now`` moves to the popped stamp at every pop and rises by 16 only while nothing is backlogged, so live stamps
       stay between ``now`` and ``now + 16383`` and the clamp does not act. The fix first proposed, ``now = max(now + 16, S)``,
       still gave 1:1 in the reference model (S7).
     - bench ``test=shares``: 3:2 over more than 6,000 departures; model scenario 1
   * - S2
     - The root clock gate stops ``now`` while a connection's last stamp is far ahead of it, so after an idle period a
       returning connection waits about ten times too long, and a stopped sweep lets old stamps wrap.
     - serious
     - Covered by the S1 fix: every last stamp is at or behind ``now`` whenever the core is empty, so stopping ``now`` and the
       sweep together changes no later order.
     - bench ``test=shares``: idle-then-burst case; model scenario 2
   * - S3
     - Taking a credit at the pop loses credits for cells that a core reset flushes from the departure FIFO.
     - serious
     - The credit counter is on ``fabric_clk`` and falls only when ``dep_valid`` sends a cell. The core pops whenever the
       FIFO has room.
     - bench ``test=reset_core``: departures at full rate after repeated soft resets with cells waiting
   * - S4
     - A core-only reset clears fabric-side flops asynchronously at any phase of ``fabric_clk``, so the credit counter
       or a handshake can capture a mixture.
     - serious
     - The assertion of a core-only reset reaches the fabric side through a synchronizer and clears it synchronously, and
       the core stays out of reset until the fabric side acknowledges. Only ``rst_n`` clears fabric flops asynchronously.
     - bench ``test=reset_core`` (functional outcome); crossings check (structure)
   * - S5
     - A core-only reset clears the rate memory's address and control flops at any time, so an SRAM access in flight can
       damage a rate word that must survive.
     - serious
     - The rate memory's address, enable and write flops are on ``rst_n`` alone, and the memory is disabled synchronously
       for two cycles before the core reset asserts.
     - bench ``test=reset_core``: rates read back and shares kept after soft resets under traffic
   * - S6
     - A corrected rate word waiting for its write-back cycle overwrites an SPI write to the same word.
     - minor
     - The write-back is cancelled if SPI wrote the same word after it was read.
     - bench ``test=ecc``: rate write-back against an SPI write
   * - S7
     - Found by the reference model on the written-up plan. With ``now = max(now + 16, S)`` the re-stamp starts from
       ``now`` whenever ``now + 16`` passes the popped stamp, so 32 and 48 still share 1:1, and 16 and 24 do too. With
       ``now`` jumping at pops it can move 16,383 in one slot, so the sweep cannot keep an idle connection's last stamp
       within 2^15 of ``now``, and a returning connection waited behind 1,024 cells instead of one.
     - serious
     - ``now`` follows the popped stamp and rises by 16 only with nothing backlogged. Arrivals to an empty connection are
       stamped from ``now`` alone, and the sweep only scrubs.
     - model tests (model/test_vcs_model.py); bench ``test=shares``

Review of the production base layers
------------------------------------

The plan for release 1.1 (capture mode, spare cells, decap cells and the grid's current density) was reviewed once,
before design work, against the requirements, the whole plan and release 1.0 as built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Decap cells carry the filler class in the kit's LEF, and fill is taken out after the first route and in every ECO
       stage and then put back as plain fill. Decap cells placed before detailed routing would disappear without a
       message, and the floorplan check rejected any decap cell.
     - serious
     - Decap cells are placed locked after the last hold repair that needs their sites and before the last full route,
       in part of the free sites only. Every stage removes plain fill cells alone. The floorplan check compares the
       decap cells with the decap stage's record.
     - run: decap count of the final database equal to the decap stage's (``check-floorplan-final``); sign-off ``drc``
   * - P2
     - A spare flop whose clock pin is tied can be neither used nor tested. The stitcher stops on a flop clocked from a
       tie cell, a flop added later is on no chain, and a dont-touch flop stops the tree builder.
     - serious
     - Spare flops hang on their area's clock below the root gate and below no unit gate, are clustered with the other
       sinks, and are stitched into their domain's chains with D tied low. Only spare gates are dont-touch.
     - run: every spare flop on a chain and on its tree (``runs/spares.rst``); ``check-scan-shift``
   * - P3
     - No mode timed ``scan_en``: shift holds it at 1 and a capture mode would hold it at 0, so the ``SCE`` setup and
       hold of every scan flop and inferred clock gate went unchecked. With the core flops clocked about 4 ns after the
       ``fabric_clk`` pin, a ``scan_en`` change 2 ns after the edge reaches the near ``SCE`` pins first, about 1 ns of
       hold miss at the slow corner.
     - serious
     - Capture holds only ``test_mode``. ``scan_en`` is a timed input with the scan port budget, and its setup and hold
       are checked and repaired at every corner.
     - run: sign-off ``slack`` in capture, worst ``SCE`` hold in ``runs/capture.rst``
   * - P4
     - Capture keeps two asynchronous paths. The PLL's lock flag is launched by ``clk_ref``, which runs in capture
       (51.44 ns against 40 ns), and ``rst_n`` reaches every flop directly in test mode, which sign-off's crossings
       check fails without an entry for that mode.
     - serious
     - The lock flag keeps shift's maximum delay and hold exception. ``rst_n`` is timed as a scan input in capture or
       listed as a crossing of capture with its reason.
     - run: sign-off ``constrained`` and ``crossings`` in capture
   * - P5
     - The RTL's own clock gates take their test enable from ``test_mode``, so they are open in capture, and their
       enables are neither timed nor tested by scan. Only the inferred gates follow their enables.
     - minor
     - Stated in the plan and in the integration note.
     - document: ``doc/integration.rst``, capture mode
   * - P6
     - An own current-density check would measure nothing that could fail: about 23 mA of core current through five
       pad pairs and 4 mA on ``VDDPLL``, against top-metal limits of about 15 mA per um of strap width.
     - minor
     - No check. The specification derives the worst current density against the technology LEF's limits.
     - document: ``doc/plan.rst``, Power

Review of the metal-only change
-------------------------------

The plan of revision 1 (the ``DROP`` interrupt and the ``REVISION`` register as a metal-only change on release 1.2's
base) was reviewed once before design work, by reading.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Spare flops chosen by type and distance alone can be SPI or fabric flops, and two SPI groups sit inside the SPI
       port beside ``irq_status`` and ``read_data``. An SPI-clocked ``DROP`` bit misses every discard between frames,
       since SCK runs only in frames, and ``drop_event`` would enter it with no synchronizer.
     - serious
     - New flops are chosen only among spare flops whose clock traces back to the core root gate, then by distance.
     - bench ``test=spi``: a discard between frames sets ``DROP`` and raises ``irq``; sign-off ``crossings`` and
       ``equiv`` on the change; the change list gives each new flop's clock root
   * - E2
     - The detailed router on a routed database moves neighbouring nets and clock trunks whatever their wire type or
       dont_touch mark, and an incremental global route on this design left about 1,700 shorts at the SRAM supply
       pins (route-13). Nets outside the change list would be rerouted and frozen layers would change.
     - serious
     - The change nets are routed in a scratch session read from the edited DEF, with every other net special, antenna
       repair there by jumpers only, and their wiring spliced into the edited database.
     - sign-off ``frozen`` (base layers, clock tree, layers) and the ``nets_rerouted`` goal; ``antenna``, ``routing``
       and DRC on the change
   * - E3
     - The tie nets are dont_touch, so moving a flop's ``RESET_B`` or a gate input off ``spare_<g>_hi`` or ``_lo``
       stops with ODB-0372.
     - minor
     - The tie nets and chosen gates lose the mark for the edit and get it back after it.
     - run: the edit stage on release 1.2's database (``eco/apply.tcl``)
   * - E4
     - Fanout was budgeted on the reset net alone, but the change adds a load to ``drop_event``, both write strobes,
       ``request_wdata[2]``, the read qualifier, the decodes and the inputs of ``irq`` and ``read_data``. A leaf at 8
       loads fails ``electrical`` at 9, and no cell may be added or resized.
     - minor
     - Every joined net gets a leaf with room. The plan stage stops if any joined net would exceed 8 loads.
     - sign-off ``electrical`` on the change; the fanout column of ``eco/change_list.tsv``
   * - E5
     - The bench already has twelve runs, the sign-off maximum, so new runs for the change cannot be added.
     - minor
     - The new cases join existing runs (``spi``, the reset runs, ``limits``).
     - sign-off ``bench`` and ``design`` on the change's configuration
   * - E6
     - In serial order ``make signoff`` needs at least 158 minutes alone (base 98, then a detailed route with antenna
       rounds, extraction, GDS and a second sign-off), about 3 hours beside other runs.
     - minor
     - The change starts from the base's final database once its checksum matches, and runs while the base's
       sign-off runs.
     - run: the release run's stage times
