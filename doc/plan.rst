Nettuno VCS chip: specification and plan
=========================================

The chip is a virtual-clock cell scheduler for OC-192c egress in IHP SG13G2. Cell descriptors arrive from the switch fabric,
wait in per-connection linked lists in eight descriptor banks, and leave for the SONET framer in virtual-clock order, one per
slot of five core cycles. The core runs at 136.08 MHz from a clock-multiplier PLL (a black-box hard macro). What is seen at the
pins and registers is in doc/interface.rst, and this note covers how the chip is built.

We sign off one flat level, ``vcs_chip``, in three modes: ``func``, ``shift`` and ``capture``.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - module (instance)
     - clock
     - content
   * - ``arrival_port`` (``u_arrival_port``)
     - fabric, core
     - Input registers, handshake, 16-entry Gray-pointer FIFO of 27 bits (``async_fifo``).
   * - ``queue_manager`` (``u_queue_manager``)
     - core
     - Slot sequencer, linked lists, free list, state and rate access with forwarding, initialization, sweep, ECC,
       the ten SRAM wrappers.
   * - ``stamp_unit`` (``u_stamp_unit``)
     - core
     - ``now``, ``max(now, last) + increment`` with the clamp and the wraparound compare.
   * - ``sorter`` (``u_sorter``)
     - core
     - ``DEPTH`` entries of {valid, stamp 16, connection 7}, head at entry 0, broadcast register.
   * - ``departure_port`` (``u_departure_port``)
     - core, fabric
     - 16-entry FIFO (``async_fifo``), credit counter, output registers.
   * - ``spi_port`` (``u_spi_port``)
     - spi, core
     - SPI slave, request toggle crossing, register file, counters.
   * - ``clock_reset`` (``u_clock_reset``)
     - all
     - PLL bypass mux, SPI clock mux, root clock gate, reset synchronizers, lock synchronizer, core reset sequencer.
   * - ``secded_encode``, ``secded_decode``
     - core
     - Extended Hamming code, one encoder and one decoder per codeword kind, shared by the eight banks.
   * - ``bank_ram``, ``state_ram``, ``rate_ram``
     - core
     - SRAM wrappers.
   * - ``clock_gate``, ``synchronizer``, ``clock_mux``, ``scan_out_mux``
     -
     - Kit-cell wrappers (``sg13g2_slgcp_1``, two ``sg13g2_dfrbpq_1``, ``sg13g2_mux2_2``, ``sg13g2_mux2_1``).

``DEPTH`` is a parameter of ``vcs_core``, set within 96 to 128 (see Size). Connections at or above ``DEPTH`` are disabled, so
the sorter can never be full when an insert arrives: each connection has at most one entry.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - word
   * - ``u_bank[0..7]``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - descriptor codeword [25:0] (20 data + 6 check), next-pointer codeword [41:26] (11 data + 5 check), [47:42] zero
   * - ``u_state_ram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - head 11, tail 11, count 12, last stamp 16, + 7 check in [56:0], [63:57] zero
   * - ``u_rate_ram``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - increment 16 + 6 check in [21:0], [31:22] zero

A buffer number is {bank [10:8], address [7:0]}. The bank's bit mask writes one codeword alone, so a descriptor write leaves the
link untouched and the reverse. The wrappers tie ``A_BIST_*`` low and ``A_DLY`` high, and drive ``A_REN`` on reads only.
``A_MEN``, ``A_WEN`` and ``A_REN`` of every SRAM are low while ``rst_n`` is low or the core reset is asserted. Every
SRAM is clocked from below the root gate, so no SRAM clock toggles while the core is idle. The idle power rests on both.

The code is the extended Hamming SEC-DED code of "Fault Tolerant Microprocessor Design", section 4.2.1. Data bits take the
code positions that are not powers of two, in ascending order from data bit 0 at position 3. Check bit ``i`` is the XOR of
the data bits whose position has bit ``i`` set. The overall parity bit is the XOR of every data and check bit, so that the
whole codeword has even parity. The stored codeword is {parity, check bits, data}, with the data at the low end. On a read,
a non-zero syndrome with odd overall parity is a single error at that position, a zero syndrome with odd parity is an error
in the parity bit, and a non-zero syndrome with even parity is a double error. A syndrome with odd parity that points past
the codeword's last position cannot come from one flipped bit, and is taken as a double error too. The all-zero word is a
valid codeword, which the initialization uses.

Three flipped bits are beyond the code. Their syndrome is the XOR of three positions, with odd parity. When it points past
the last position the read counts as a double error. Otherwise it is taken for a single error at that position and
miscorrected, so the data keeps the three flips (or a fourth, when the position is a data bit), and the read counts as a
single error. In a rate word (16 data bits, positions 1 to 21) flips of data bits 0 and 1 and check bit 4 give syndrome
22, so the increment reads 16,383 and the word is not written back. Flips of data bits 0, 1 and 3 give syndrome 1, the
position of check bit 0, so the data keeps all three flips, and a departure or arrival that reads it writes the wrong
value back as a clean word.

The kit's read access is 5.3 to 5.5 ns at the slow corner. Read data is registered beside each macro in the cycle after the
access, and decoding starts one cycle later.

Slot schedule
-------------

A free-running counter numbers the core cycles of a slot c0 to c4. Every access kind has one fixed cycle, so no bank,
memory or sorter port is ever asked for twice in one cycle. Operations of slot ``k`` finish in slot ``k+1``.

.. list-table::
   :header-rows: 1
   :widths: 8 23 23 23 23

   * - cycle
     - sorter
     - state memory
     - rate memory
     - banks
   * - c0
     - pop head (departure of slot ``k``)
     - departure read (head connection)
     - departure read (head connection)
     -
   * - c1
     -
     - departure write (slot ``k-1``)
     - arrival read
     - free-list read (link of the free head)
   * - c2
     - arrival insert (slot ``k-1``)
     - arrival read
     - write-back of a corrected departure read (slot ``k-1``)
     - tail-link write (slot ``k-1``)
   * - c3
     -
     - arrival write (slot ``k-1``)
     - write-back of a corrected arrival read (slot ``k-1``)
     - head read (descriptor and link)
   * - c4
     - re-stamp insert (slot ``k``)
     - free cycle: SPI, then the sweep
     - SPI read or write
     - descriptor write, or free-list push

The arrival of slot ``k`` is taken from the FIFO in c0. The departure pops in c0 when the sorter is not empty, the departure
FIFO has room for one cell, or for two while the previous slot's pop is still on its way into it (it is written in c1),
and the core is initialized and not halted. The pop is decided in c4
of the slot before and held in a flop, so that its fanout into the sorter starts from a register. Bank accesses are set up
one cycle early in flops, with the encoders after them.

Re-stamp loop
~~~~~~~~~~~~~

From the pop of a connection to its new stamp being eligible again takes five cycles:

#. c0: entry 0 drives the state and rate addresses directly. At the clock edge the head {stamp ``S``, connection ``C``} is
   registered, the sorter shifts towards the head, and ``now`` becomes ``S``.
#. c1: raw state and rate words are registered beside the macros.
#. c2: SEC-DED correction, merged with pending writes to ``C`` (see Forwarding). The count tells whether ``C`` stays backlogged.
#. c3: ``max(now, S) + inc'``, clamped to ``now + 16383``, is formed and loaded into the sorter's broadcast register.
   ``S`` is the connection's last stamp, taken from the popped head rather than from the state word, which holds the
   same value.
   The head buffer is read from its bank.
#. c4: the broadcast stamp is compared with every entry and inserted, so it is eligible at the next c0.

The departing descriptor's codeword is registered in c0 of slot ``k+1`` and corrected on its way into the departure FIFO in
c1, when the new head (its next pointer) is written back. Its single and double error flags are counted one cycle later than
the other decoders' flags, which changes no count.

Arrival pipeline
~~~~~~~~~~~~~~~~

#. c0: the FIFO head is taken and registered. A connection at or above ``DEPTH`` is discarded here.
#. c1: rate read. The buffer is chosen: the one freed by this slot's departure if there is one, else the free head.
#. c2: state read.
#. c3: corrected increment. An increment of 0 discards the arrival, and a full free list without a departure does too.
#. c4: descriptor write into the chosen buffer, or the freed buffer is pushed if the arrival was discarded.
#. c1 of slot ``k+1``: the stamp of an arrival to an empty connection, ``now + inc`` with the ``now`` of slot ``k+1``, is
   formed and loaded into the broadcast register, and it is inserted in c2.
#. c2 of slot ``k+1``: tail-link write for an arrival to a backlogged connection. c3: state write.

Forwarding
~~~~~~~~~~

A state word can be read before the previous operation on the same connection has written it back. Each state read is merged at
its correction stage with the newest pending write to the same connection: the previous slot's arrival, then the previous
slot's departure, and for the arrival read also this slot's departure. The next pointer of a departure that is still in
flight is taken from its corrected bank read. When an arrival and a departure meet on one connection in one slot, the arrival
writes the final state and the departure's write is overwritten. The free head is read in c1 of every slot, so that a pop in
c4 can take the next free buffer, and a push in c4 writes the old free head into the pushed buffer's link. A buffer pushed in
one slot is read back in c1 of the next, after its write.

The sweep
~~~~~~~~~

The sweep scrubs the state memory. It reads one connection in the free cycle of every other slot and, if the word needed a
correction, writes it back corrected in the next free cycle. The write-back is cancelled if a departure or arrival wrote the
same connection in between, since that write already stored a clean word. An SPI access takes the free cycle first, and a
write-back that loses its cycle is dropped, so that connection waits for the next pass. A pass over ``DEPTH`` connections takes
2 x ``DEPTH`` slots, 9.4 us at 128.

Stamp window
------------

Stamps, ``now`` and increments are 16 bits in 1/16 slot. Every two stamps that are ever compared must lie within 2^15 of each
other:

* ``now`` moves to the popped stamp at every pop, rises by 16 per slot only while no connection is backlogged, and holds
  during a credit stall, so live stamps do not age;
* the sorter pops the earliest live stamp, and every new stamp is ``now`` or a later stamp plus an increment of at least 16,
  so no live stamp is ever earlier than ``now``;
* every new stamp is at most ``now + 16383``, the largest increment, so the live spread is at most 16,383, below 32,768. The
  clamp at ``now + 16383`` is kept as a guard and does not act;
* an empty connection's last stamp is at or behind ``now``. ``now`` can move by up to 16,383 in one slot (a lone connection
  with the largest increment), so no sweep could keep a last stamp within 2^15 of ``now``. An arrival to an empty connection
  is therefore stamped from ``now`` alone, which is what ``max(now, last)`` gives whenever the two can be compared.

An increment of 0 disables new arrivals only: a backlogged connection whose rate is set to 0 is re-stamped with 16,383 and
drains at the lowest rate. The root clock gate stops ``now`` only when no connection is backlogged, and every last stamp is then
at or behind ``now``, so the pause changes no later order.

The first form of the plan advanced ``now`` by 16 per slot and clamped stamps at ``now + 16383``. Two backlogged connections
with spare link capacity then drifted ahead of ``now`` until the clamp set both stamps and their 3:2 share became 1:1, and a
pause of the root gate left a returning connection about ten times too late. The reference model shows both
(tests/cases/model_scenarios.txt).

Initialization and errors
-------------------------

After every core reset the queue manager writes all 256 state words to zero (empty, last stamp 0) and links the 2,048 buffers
into the free list, eight banks in parallel, in 256 cycles: buffer {b, a} links to {b, a+1}, the last of bank b to {b+1, 0},
and the free head is buffer 0. Initialization ends with ``INIT_DONE``, and the FIFOs open after that. The rate words are
cleared separately, once after ``rst_n``: a counter on the power-on reset writes all 256 to zero in the first 256 core cycles,
whatever the sequencer does, so the clear is over before ``INIT_DONE`` can rise.

A double error in a next pointer that is used (a link of a connection with more than one cell, or of the free head) or in a
state word stops the scheduler until a core reset, because the lists can no longer be trusted. Operations already in the
pipeline finish, except a departure, whose descriptor is dropped unless the error is in its own next pointer, and ``now``
and the sweep stop. A double error in a descriptor is passed on, and one in a rate word reads as 16,383. A corrected
rate word is written back in c2 (departure read) or c3 (arrival read) of the slot after the read, unless SPI wrote the
same word in between. A link error is counted, and halts the scheduler, only when the link is used.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - reaches
   * - ``clk_core``
     - ``u_pll/CLK_OUT``
     - 7.348 ns
     - the core through the bypass mux and the root gate
   * - ``clk_fabric``
     - ``fabric_clk`` pad
     - 20 ns
     - both ports' fabric side
   * - ``clk_spi``
     - ``spi_sck`` pad
     - 100 ns
     - the SPI slave
   * - ``clk_ref``
     - ``ref_clk`` pad
     - 51.44 ns
     - the PLL only
   * - ``clk_scan`` (shift)
     - ``fabric_clk`` pad
     - 40 ns
     - every flop, through the bypass muxes

Core, fabric and SPI clocks are asynchronous. In the core domain the bypass mux (``u_core_clock_mux``, ``test_mode`` selects
``fabric_clk``) feeds an always-on branch and the root gate (``u_root_gate``). The always-on branch clocks the reset
sequencer, the reset and lock synchronizers, the arrival FIFO's write-pointer synchronizer, the SPI request synchronizer and
the gate enable. The root gate opens as soon as any of these sees work (an arrival waiting, an SPI request, a reset in
progress) and closes when the core has been idle for 16 cycles: initialized, sorter empty, no operation in flight, no SPI
access pending. Below it, the sorter is gated in groups of eight entries and the bank and ECC registers by their enables.

The core tree is built by script (``flow/cts.tcl``) from the floorplan. The mux and the root gate sit beside the PLL
keep-out, with a strong root buffer next to them, and a trunk of three buffers at most 450 um apart runs to the centroid of
the core registers, where the tap drives two levels of tap buffers. Every sink then sees the same cells: a unit gate
(or, for registers that no unit gate serves and for each SRAM, a buffer in its place), the gate's buffer, a branch
buffer and a leaf buffer, each level in clusters of at most eight, the Liberty fanout limit. Clusters come from
halving the sinks across the longer side of their box, and a leaf's sinks are halved further while their box exceeds
400 um of half perimeter, since the registers outside the unit gates are sparse along the bank column. Each gate is
moved to the middle of its registers, since ``sg13g2_slgcp_1`` is weak. A balancing pass then measures each branch's mean arrival and
puts buffers ahead of the early ones, the always-on branch included. The fabric, SPI and always-on subtrees are left to
the tree builder. On the routed layout the core insertion is at most 2.77 ns and the skew 0.55 ns at the slow corner
(run ``route-3``).

Crossings: the FIFO pointers cross in Gray code through two-flop synchronizers, FIFO words are read only behind a
synchronized pointer, the SPI request is a toggle through a two-flop synchronizer with its address and data held stable, and
SPI read data is written within 14 core cycles (103 ns) of the edge that samples bit 10 and loaded by the SPI side at the
edge that samples bit 16, six SCK periods (600 ns at 10 MHz) later. A read that reaches the core during a core reset
reads 0 without a memory access, so no read completes later than that. Both
flops of every synchronizer are cleared by its reset, so a FIFO side counts its room and its words from the reset
pointers in every cycle after its own reset, even when that reset is shorter than a clock period.

Resets
~~~~~~

``rst_n`` asserts every domain asynchronously and releases each through its own two-flop synchronizer (core always-on
branch, fabric). The SPI side is reset by ``rst_n`` directly and holds its bit counter in reset while ``spi_cs_n`` is high,
so no synchronizer on ``spi_sck`` is needed. Because ``spi_sck`` only runs during a frame, the host must raise ``rst_n`` with
``spi_cs_n`` high at least one SCK period before the next frame.

A core-only reset (soft reset or lock loss) is sequenced on the always-on branch by flops that only ``rst_n`` resets:

#. quiesce: for two cycles the queue manager starts no memory access of its own;
#. hold: ``fabric_hold`` is raised in the fabric domain through a synchronizer. The fabric side of both FIFOs clears its
   pointers and its output flags synchronously, and the hold is synchronized back;
#. reset: the core reset is asserted for at least eight cycles, and for as long as the synchronized lock is low;
#. release: the queue manager initializes, and the hold is dropped once ``INIT_DONE`` is seen. A new request that comes
   after the hold has been dropped waits until the acknowledgement of that hold has fallen, so that the next hold is
   acknowledged on its own.

Only ``rst_n`` clears fabric flops asynchronously, and the rate memory's address, enable and write flops sit on ``rst_n``
alone, so a core-only reset never disturbs an SRAM access or a fabric flop mid-cycle. The credit counter and the SPI
registers are on ``rst_n`` alone.

The SPI request logic is on ``rst_n`` alone too, so a core reset neither replays nor loses a request. From the quiesce
until ``INIT_DONE`` the queue manager answers a waiting request at once: a rate write goes straight to the rate memory,
whose port the core leaves idle then, and a read returns 0. The SPI port itself answers 0 to a rate or queue-length read
that arrives while the core is in reset, without a request. The soft-reset bit starts the sequence, which stretches the reset itself.

Minimum lengths: ``rst_n`` 100 ns (five fabric cycles, longer than the 30 ns that the flops' recovery and the pads need).
A lock loss is seen when ``pll_lock`` is low for three core cycles. Soft reset and lock loss have no outside minimum.

Test
~~~~

Every flop is a scan flop (``sg13g2_sdfrbpq_1``), and clock gates are ``sg13g2_slgcp_1``. The RTL's gates take ``SCE`` from
``test_mode``. The gates that synthesis infers take it from ``scan_en``, because their flops keep no enable in the data path
and must still hold in test mode while ``scan_en`` is low. There are 16 chains with scan-in on ``arr_desc[15:0]`` and scan-out
on ``dep_desc[15:0]`` through the test-mode muxes (``scan_out_mux``), stitched by placement, one clock domain each. In test
mode the reset synchronizers are bypassed to ``rst_n`` and ``spi_sck`` is replaced by ``fabric_clk``. The SPI frame logic is
reset while ``spi_cs_n`` is high in every mode, so the tester holds ``spi_cs_n`` low during shift, or the SPI chain reads as
all zeros.

Pads and floorplan
------------------

The die is square and pad-limited. The pinout is inherited, so the sides are fixed:

.. list-table::
   :header-rows: 1

   * - side
     - pads
   * - west (23)
     - 19 arrival signals, one core pair, one IO pair
   * - north (23)
     - the other 10 arrival signals on the west half, ``fabric_clk`` in the middle, SPI (4), ``rst_n``, ``scan_en``,
       ``test_mode`` and ``irq`` on the east half, one core pair, one IO pair
   * - east (23)
     - 19 departure signals, one core pair, one IO pair
   * - south (20)
     - ``ref_clk``, ``VDDPLL``, ``VSSPLL`` and ``pll_lock`` at the west end, two core pairs, one IO pair, 10 departure
       signals on the east half

The PLL supply uses ``sg13g2_IOPadAnalog``, because every ``sg13g2_IOPadVdd`` joins the ring's own rail, which is core VDD.
IO fillers fill the gaps between pads, and three joints next to an ``IOVDD`` pad need them (see IO filler under
Sizes and margins).

Floorplan:

* PLL in the south-west corner of the core, pins north, with a 30 um keep-out as placement blockage and routing blockage on
  Metal1 to Metal5. Each PLL signal net crosses it in its own pin-wide corridor straight north. The reference input is
  buffered just outside the keep-out, and the clock root (bypass mux, root gate, first trunk buffer) sits just north of it.
* SRAMs flush with the south and west core edges, pin edges toward the logic, channels of at least 60 um where they stack,
  orientations R0, MX, MY or R180 only. The state and rate memories face the sorter and stamp unit, the banks face the queue
  manager.
* Each bank channel is blocked but for the four rows along the bank's pins. Those rows are an exclusive placement
  region that holds only the bank's own cells: its capture registers and their clock gate, its tie cells, the clock
  cells whose loads all lie there, one buffer for each bus that also reaches another bank, and antenna diodes on its
  nets. Every other cell, the read select and every repair
  buffer among them, stays east of the column, so that no net runs from one channel to another across a bank.
* The sorter is one region at the middle of the core, with the arrival logic to the north-west, the departure logic to the
  east and the SPI port to the north-east.

Power: core ring and straps on TopMetal1 and TopMetal2 fed by the ten core supply pads, Metal1 rails, Metal5 stripes across
the SRAMs' Metal4 supply pins. TopMetal2 lines wider than 5 um keep 5 um from a parallel line that runs beside them for over
50 um. ``VDDPLL`` and ``VSSPLL`` run from their pads to the PLL alone.

Spare cells
-----------

Spare cell groups are added by the flow after global placement, so that a later functional change can be made in the
metal layers alone. Each group is a small cluster of cells around one point of a grid, and holds enough to rebuild a
register bit with its enable and clear, a two-input decoder term and a term of a read mux:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - register bits, or the two stages of a synchronizer
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - decoder terms, enables
   * - ``sg13g2_inv_1``
     - 2
     - polarity of selects and clears
   * - ``sg13g2_mux2_1``
     - 1
     - hold path of an enabled register, two-way read select
   * - ``sg13g2_a21o_1`` (AND-OR), ``sg13g2_o21ai_1`` (OR-AND)
     - 1 each
     - synchronous clear with enable, a term of a one-hot read mux
   * - ``sg13g2_xor2_1``
     - 1
     - compare, parity or toggle
   * - ``sg13g2_buf_2``
     - 1
     - drive for a longer wire
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - the group's own constants

A group takes 64.8 um of row, and is laid out in three rows of at most 26 um. Cells are named
``spare_<group>_<cell>`` (``spare_12_nand0``), the tie nets ``spare_<group>_lo`` and ``spare_<group>_hi`` and the flop
outputs ``spare_<group>_flop<n>_q``.

Places
~~~~~~

* A coarse grid of 300 um pitch covers the core, and a fine grid of 150 um, with the same origin, adds points where a
  150 um square holds at least 6 registers of the SPI port, the queue manager or the departure port. A late change is
  more likely in this control logic than in the regular sorter array.
* A register of these units in a bank's pin rows counts at the rows' right end, at its own height: no group may go in
  the column, so the group that serves it sits beside the column.
* A group must clear placement blockages and macro halos by 20 um, and rows must run under it. The bank channels count
  as blocked up to their banks, including the open pin rows and the clock root's part of the lowest channel.
* A point that fails this moves to the nearest free spot on 10 um rings, up to half its pitch, and is dropped if none is
  free or it comes within 75 um of a group already laid.

On route-15's placement (run ``spares-1`` in runs/) this gives 48 groups out of 72 candidates, 25 on coarse and 23 on
fine points. The groups hold 576 logic cells (flops and gates, buffers and ties aside), 1.90% of the 30,277 logic cells
of synthesis, inside the planned 1% to 3%. Their 11,760 um2 of cells add 0.4% to the core's utilization. Every
register of the sorter lies within 290 um of a spare flop, and the registers of the other units are 63 to 166 um from
one on average. The queue manager's capture registers in the bank channels are the farthest, at up to 739 um, because
no group may go there. ``make spare-reach`` renews these figures on any database.

Since the bank pin rows became regions for each bank's own cells (run ``route-21`` on), the queue manager's bank
registers sit inside the column. Without the pin-row rule above, the grid gave 43 groups out of 68 candidates on
route-28's global placement (516 logic cells, 1.70%), and the queue manager's registers lay 208 um on average and up
to 870 um from a spare flop. With it, on the same placement (run ``spares-28``), it gives 47 groups out of 58
candidates, 564 logic cells (1.86%), and the queue manager's registers lie 187 um on average and up to 689 um from a
spare flop; the sorter's lie within 294 um of one.

Clocking and scan
~~~~~~~~~~~~~~~~~

Spare gates have every input on the group's low tie net and their outputs open. They, their tie cells and the tie nets
are marked dont_touch, so that repair neither sizes, buffers nor removes them. A change that uses a spare gate must
clear the mark first.

Spare flops are clocked in the base layers from the tree of their area, with ``D`` low, ``RESET_B`` high and ``Q`` on a
net of its own. A group's area is the clock domain of most scan flops within 150 um, walked back from their clock pins
through clock gates as the scan stitcher does. The SPI flops and the departure port's fabric flops are outnumbered by
core flops wherever they sit, so two rules are added: a domain holds at least two groups, and a domain that owns 15% of
the flops near a point with no group of its own within 300 um takes that point. The flops then hang on these nets:

* core: the output of the root gate (``u_core.u_clock_reset.u_root_gate``), so they join the register groups of the tree
  below the tap and never sit behind a unit gate;
* fabric: the ``fabric_clk`` pad's net, which the tree stage moves below ``clock_fabric_root``;
* SPI: the output of the SPI clock mux (``u_core.u_clock_reset.u_spi_clock_mux``).

Spare flops are not marked dont_touch, because the tree builder and the stitcher leave a marked cell alone. The
stitcher takes them like any other scan flop, so they are counted in the chain lengths of their domain and shifted
through by the scan shift check. In functional mode their ``D`` is constant and their ``Q`` reaches only a scan input,
so equivalence with the synthesized netlist holds with ``scan_en`` at 0.

Revision 1
----------

Revision 1 adds the ``DROP`` interrupt and the ``REVISION`` register (Interface of vcs_chip, sections Registers and
Interrupts). It was first made as a metal-only change on release 1.2's base layers (release 1.3), and is part of the RTL
and laid out whole from release 1.4 on. The change's patches and stage scripts stay in ``eco/``, outside the build, and
run at the commit that the README names for release 1.3. They were:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``rtl.patch``, ``bench.patch``
     - the change to ``rtl/spi_port.sv`` and the bench, applied with ``patch -p1`` to a copy under
       ``build/vcs_chip_eco1/src``
   * - ``design.json``
     - the design description of the patched copy, read by synthesis and sign-off
   * - ``base.md5``
     - checksums of release 1.2's final DEF and netlist (run route-31); the change stops on any other base
   * - ``logic.tcl``
     - the new cells, their kit cells and the base nets they join, with the function of each base net
   * - ``plan.tcl``, ``change_list.tsv``
     - the choice of spares and leaves, the fanout after the change and the estimated slack of each new path; the
       committed list is the plan's output and must equal it
   * - ``edit.tcl``, ``apply.tcl``
     - the edit of the base's final database, pin by pin from the change list
   * - ``route.tcl``, ``splice.tcl``, ``check.tcl``
     - routing of the change nets in a scratch session, their wiring spliced back with minimum-area patches, and the
       router's checker on the change's area
   * - ``paths.tcl``
     - the slack through each new cell on the change's extraction
   * - ``masks.py``
     - the layers of the change's GDS that differ from the base's

Base and revision 1 side by side:

.. list-table::
   :header-rows: 1

   * - item
     - base (revision 0)
     - revision 1
   * - ``IRQ_STATUS`` (0x03)
     - bits 0 and 1
     - bits 0 to 2, bit 2 ``DROP``
   * - ``IRQ_ENABLE`` (0x04)
     - bits 0 and 1, reset 0x0003
     - bits 0 to 2, reset 0x0003
   * - ``REVISION`` (0x0A)
     - unlisted, reads 0
     - reads 0x0001
   * - registers in release 1.3
     - synthesized from ``rtl/spi_port.sv``
     - two spare flops (``irq_status[2]`` and ``irq_enable[2]``) and 14 spare gates wired in the metal layers
   * - layers in release 1.3
     - all
     - Metal1 to Metal4 and Via1 to Via3 changed; cells, clock tree, pins and every layer from Via4 up unchanged

Logic of the metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched RTL adds two register bits and their next-state, interrupt and read terms. The change maps them onto spare
cells by hand, on nets that the base's netlist already has (the write strobes of 0x03 and 0x04, the read qualifier
and the address decodes), so that no base cell changes:

* ``DROP`` holds with an AND-OR: its next state is ``drop_event`` or the old bit unless a write of 1 to bit 2 of
  ``IRQ_STATUS`` clears it (a NAND of the strobe and ``request_wdata[2]``). A discard therefore wins over the clear.
* ``IRQ_ENABLE`` bit 2 is a flop with a hold mux on the write strobe, not a gated clock, because the spare flops hang
  on the root gate's output.
* ``irq`` takes an AND-OR term ahead of its flop, so it still rises two core cycles after a discard.
* ``read_data`` bits 0 and 2 take an OR term ahead of their flops, qualified by a register access to 0x0A (bit 0) and to
  0x03 or 0x04 (bit 2).

The 16 cells come from groups 20, 21 and 24 beside the SPI registers, and the change moves 53 pins on 39 nets
(``eco/change_list.tsv``). The irq term enters the base's OR gate ahead of the irq flop rather than the flop's own
input, whose base wire runs on Metal4.

The flops' ``RESET_B`` moves from the group's high tie to a leaf of the core's power-on reset, the signal that resets
the other interrupt bits. Their scan inputs and chain places stay, so in capture they load the new logic.

Spares are chosen by query, each new cell the nearest free spare of its kit cell to the centroid of the base pins that
it joins and of the new cells chosen before it. Flops are taken only from groups whose clock traces back to the core
root gate, since the SPI groups sit inside the SPI port too. Where a base signal is buffered, the load joins the leaf
of its tree nearest to the new cell that has room under the fanout limit of 8. The plan stage applies the edit in
memory and writes each joined net's fanout and each new path's setup and hold slack on the placement estimate at the
slow and fast corners.

Routing and masks
~~~~~~~~~~~~~~~~~

The detailed router on a routed database moves neighbouring nets and clock trunks whatever their wire type or mark.
The change nets are therefore routed in a scratch session read from the edited DEF, in which every other net is
special, with its shapes as special boxes of a type that the router keeps as drawn. No cell can be added, so antenna
violations are repaired there by layer changes alone (jumpers). The change nets' wiring is then spliced into the
edited database, and every other net's wiring is compared with the base's. The router leaves via stacks without a
wire of their own on the middle layer, under the minimum area, and does not flag them in the scratch session, so the
splice runs the router's checker on the change's area in a session of its own and patches each such island along its
layer. A net that the change reroutes loses its whole base wire, and four of them (``u_core.drop_event`` among them)
ran on Metal4 through Via3 in the base, so those two layers change as well, though the new wires stay on Metal1 to
Metal3. Fill is redone by the base's GDS script, which fills each layer from that layer's
shapes alone, so the layers that the change does not route on keep the base's fill, and ``eco/masks.py`` lists the
layers that differ.

Sign-off
~~~~~~~~

``signoff/vcs_chip_eco1.toml`` (``vcs_chip-eco1``) includes the same locked limits and adds a ``[frozen]`` table on the
base's final database: base layers, clock tree, ports, pins, pin order and outline, and every routing and via layer that
the change does not use. Its goals are no cell added, removed, moved or resized, and no more rerouted nets than the
change list holds. ``files.synth`` is the patched RTL synthesized by the base's script, so equivalence and the RTL
comparison judge the changed layout against the changed RTL.

Sizes and margins
-----------------

* Slot: 5 x 7.348 ns = 36.74 ns, 27.216 M cells/s, 20% above the OC-192c payload cell rate of 22.6 M cells/s.
* Memory: 2,048 buffers = 8 banks x 256 words, count field 12 bits (0 to 2,048), buffer number 11 bits.
* Per slot and bank at most three accesses: an arrival's free-list read, descriptor write and tail-link write, or a
  departure's head read and push. With both, the freed buffer takes the arrival, so the free list is not touched.
* Die: the larger of two squares.

  - Pad ring: 23 pads x 80 um between two 180 um corners is 2,200 um per side. Bond pads (70 um) and the seal ring
    (70 um) outside it on both sides give 2,480 um. The die is 2,540 um, and the floorplan spreads the 60 um that this
    leaves on a 23-pad side as 2 or 3 um of IO filler between every two pads. No kit rule asks for the 60 um (see IO
    filler).
  - Utilization: cells and macros after scan, the tree and repair take 1.500 mm2 (0.728 mm2 of cells and 0.772 mm2 of
    macros, run ``route-1`` in runs/). At 52% that needs a core of 2.885 mm2, 1,698 um square, and with the 370 um
    of pad ring, bond pad and seal ring on each side a die of 2,438 um.

  The pad ring is the larger, so the die is 2,540 um square and the core 1,800 um square (3.24 mm2), at 46%.
* IO filler: pads of the IO library can abut, except where contacts or TopVia2 of the two cells come too close at the
  joint. Two rules of the SG13G2 Layout Rules apply:

  .. list-table::
     :header-rows: 1

     * - rule
       - requirement
       - abutments that break it (left pad first)
     * - Cnt.b (section 5.14, Cont)
       - Cont space at least 0.18 um
       - ``sg13g2_IOPadIOVdd`` against ``IOPadIn``, ``IOPadVss``, ``IOPadIOVss``, ``IOPadVdd`` or ``IOPadIOVdd``, and
         ``IOPadVdd`` against ``IOPadVdd`` (contacts 0.085 to 0.09 um inside each cell edge)
     * - TV2.b (section 5.24, TopVia2)
       - TopVia2 space at least 1.06 um
       - any two of ``IOPadVdd`` and ``IOPadIOVdd`` (TopVia2 0.5 um inside each edge)

  In our pad plan only three joints would break a rule, all Cnt.b: ``IOVDD`` then ``IOVSS`` on the west and south sides
  and ``IOVDD`` then ``fabric_clk`` on the north side. ``VDD`` next to ``VSS``, the other ``IOVDD`` and ``IOVSS``
  neighbours and the two PLL supply pads on ``IOPadAnalog`` abut cleanly. One ``sg13g2_Filler200`` (1 um) clears every
  joint, so the 60 um above is margin that no rule asks for, and as far as the pad joints go the ring would fit a die of
  2,481 um. The floorplan puts 2 or 3 um of filler into every gap on the 23-pad sides and 15 um on the south side, which
  covers the three joints and fills all the others as well.

  The study is ``tests/cases/pad_abutment.py``. It places all 49 ordered pairs of the seven pad cells we use, with their
  bond pads as in the floorplan, once abutted and once each with ``sg13g2_Filler200`` and ``sg13g2_Filler400`` between
  them, and runs the kit's KLayout DRC on each layout (main and extra rule sets, density off):

  .. list-table::
     :header-rows: 1

     * - layout
       - Cnt.b at the joints
       - TV2.b at the joints
       - markers elsewhere
     * - abutted
       - 400
       - 112
       - 1,880
     * - ``sg13g2_Filler200`` (1 um)
       - 0
       - 0
       - 1,979
     * - ``sg13g2_Filler400`` (2 um)
       - 0
       - 0
       - 1,880

  No other rule marks a joint. The markers elsewhere are recommended pad rules (Pad.d1R, Pad.fR, Pad.kR) on every pad
  and bond pad, and the 1 um filler adds Pad.d1R markers where its Activ lies near the bond pad corners. The study takes
  about 17 minutes on two threads, so it has no make target. It is run from the top of the repository with ``PDK_ROOT``
  and ``FLOW_HOME`` set as ``$PYTHON_EXE tests/cases/pad_abutment.py build/pad_abutment`` and writes the layouts, the
  DRC reports and ``summary.txt`` there. Joints between a pad and a corner were not studied.
* Utilization as (cells + macros) / core: macros 0.77 mm2 (eight 256x48, one 256x64, one 256x32 and the 0.0625 mm2 PLL),
  cells about 0.70 mm2 after scan and the tree, about 45% against the limit of 52%.
  Decap and fill cells are physical-only and stay out of this figure. The floorplan check prints it with them too.
* Core path: 7.348 ns less 0.25 ns uncertainty and 5% derate leaves 6.74 ns. SRAM read: 5.5 ns plus 5% from ``A_CLK``
  leaves about 1 ns for wire and setup, so the capture flops sit at the pins.
* Sorter insert in c4: broadcast to ``DEPTH`` entries (about 1.2 ns through a balanced tree), 16-bit wraparound compare
  (about 2 ns), the neighbour's decision and the 4:1 choice (about 1 ns).
* Core clock insertion: mux 0.2, root gate 0.3, root buffer and trunk 0.5, tap levels 0.5, gate, branch and leaf 1.0 ns,
  about 2.6 ns at the slow corner against 3.0 ns, with up to 0.3 ns of balancing buffers on the early branches.

Power
-----

The core cells draw 27.654 mW at the typical corner (1.2 V) in the sustained workload's load window, at 136.08 MHz
(run ``route-15``, ``check-idle-power``). The SRAMs' power is not in that figure. Both the decoupling and the current
densities below are planned from it.

Decoupling
~~~~~~~~~~

Decap cells (``sg13g2_decap_8``, and ``sg13g2_decap_4`` where the larger one no longer fits) are placed in part of the free
sites of three regions where switching is densest:

* the sorter array: every 20 um bin that holds at least two cells of ``u_sorter`` (its registers and unit gates)
* the clock root and trunk: within 20 um of the bypass mux, the root gate, the wake buffer, the root buffer, the trunk
  buffers and the tap
* the SRAM data paths: a 20 um strip in front of each SRAM's pin edge (the channels' pin rows and the north side of the
  state and rate memories), and the bins of every cell on an SRAM pin, which are the capture registers and the read and
  write logic on the bank column's east side

A bin belongs to the first region that claims it, in the order above. A decap cell abuts its neighbours with no gap,
since the kit's front-end and Metal1 rules pass with every kit cell abutted to either side of both decap cells (run
``trial-decap``). The kit's LEF gives the decap cells the filler
class, and their Metal1 must be in place before detailed routing. They are therefore placed and locked by their own stage
after route repair, the last hold repair that needs their sites, and before global routing. Every stage removes only the
plain fill cells, so the decap cells stay until the end. The floorplan check compares the final database with the decap
stage's report, cell by cell.

The amount follows from the charge that the core draws in one cycle at full load and from a droop budget:

* Switching charge per core cycle: Q = P / (V f) = 27.654 mW / (1.2 V x 136.08 MHz) = 169.3 pC, a switched capacitance of
  141 pF.
* Droop budget: 5% of VDD (60 mV) in the first cycle of a step from idle to full load, which is what the core sees when the
  root gate opens on an arrival. The slow corner is 10% below nominal, the static drop may take 3% of that (the locked
  limit), and 2% is left for the board supply.
* Share of the local decap: 10% of the first cycle's charge (16.9 pC). The pads' current and the intrinsic capacitance of
  the cells that do not switch in that cycle are taken to supply the rest. This share was not derived from a droop
  simulation. It is chosen so that the target fits in under half of the dense regions' free sites.
* Target: C = 0.1 x 169.3 pC / 60 mV = 282 pF, about 7,950 ``sg13g2_decap_8``.

The cells' capacitance between VDD and VSS was simulated with the kit's models at 1 MHz (``flow/decap_capacitance.sh``
generates these figures):

.. list-table::
   :header-rows: 1

   * - cell
     - width
     - 1.2 V, 25 C, typical
     - 1.08 V, 125 C, slow
   * - ``sg13g2_decap_8``
     - 3.36 um (7 sites)
     - 35.47 fF
     - 33.77 fF
   * - ``sg13g2_decap_4``
     - 1.92 um (4 sites)
     - 17.92 fF
     - 17.07 fF

At the slow corner the target's cells hold 5% less, so the same charge would droop by 63 mV.

The regions are filled to at most 60% (clock) and 50% (SRAM, sorter) of their free sites, which holds 331 pF. The decap
stage scales these fractions down together until the target is just reached, so that the last repairs after routing still
find room beside the SRAM pins and the spare groups. On route-15's route repair database (run ``trial-decap``):

.. list-table::
   :header-rows: 1

   * - region
     - free sites
     - filled
     - ``decap_8``
     - ``decap_4``
     - capacitance
   * - clock
     - 4,194
     - 50.1%
     - 290
     - 18
     - 10.6 pF
   * - SRAM
     - 31,640
     - 41.6%
     - 1,749
     - 233
     - 66.2 pF
   * - sorter
     - 98,054
     - 41.6%
     - 5,423
     - 716
     - 205.2 pF
   * - total
     - 133,888
     - 41.9%
     - 7,462
     - 967
     - 282.0 pF

The 8,429 cells cover 0.102 mm2 of the core. On release 1.1's own route repair database (run route-17, with the spare
groups in place) the stage scaled the fractions by 0.843 and placed 8,442 cells (7,450 ``sg13g2_decap_8`` and 992
``sg13g2_decap_4``, 282.0 pF) in 56,118 of 132,141 free sites.

Current density
~~~~~~~~~~~~~~~

The core draws 27.654 mW / 1.2 V = 23 mA at full load, through five pad pairs, and the PLL 4 mA on ``VDDPLL``. The
limits are the average DC current densities of the kit's technology LEF. The grid is the one that ``flow/pdn.tcl`` draws
(widths and pitches under Power grid in ``flow/settings.tcl``), with the via arrays that pdngen made in run
``route-15``. We take the worst currents as follows:

* Ring, pad connections and straps: the whole core current in the one wire or via array. No real distribution comes near
  this bound, so its margins are the least that the grid can have.
* Metal1 rail: a rail is shared by two rows and tapped every 75.6 um at the ``VDD`` straps. Half a segment of both rows,
  packed at three times the mean current per cell area (23 mA over 0.720 mm2 of cells), draws 27 uA. The strongest clock
  buffer (``clock_tap_1002``, 53 uA at the typical corner, route-15's final database) is added to it, so 80 uA.
* Rail via stack: a whole segment of both rows on the same terms, plus that buffer, 108 uA.
* PLL supply: the 4 mA of the PLL in every wire and array of its route. ``VSSPLL`` is drawn alike.

.. list-table::
   :header-rows: 1

   * - layer or via
     - worst current
     - width or cuts
     - density
     - limit
     - margin
   * - core ring, TopMetal1
     - 23 mA
     - 10 um
     - 2.3 mA/um
     - 15 mA/um
     - 6.5
   * - core ring, TopMetal2
     - 23 mA
     - 10 um
     - 2.3 mA/um
     - 16 mA/um
     - 7.0
   * - ring to pad ring, TopMetal2
     - 23 mA
     - 13.33 um
     - 1.73 mA/um
     - 16 mA/um
     - 9.3
   * - ring to pad ring, TopVia2
     - 23 mA
     - 30 cuts
     - 0.77 mA/cut
     - 10 mA/cut
     - 13
   * - straps, TopMetal1
     - 23 mA
     - 5 um
     - 4.6 mA/um
     - 15 mA/um
     - 3.3
   * - straps, TopMetal2
     - 23 mA
     - 5 um
     - 4.6 mA/um
     - 16 mA/um
     - 3.5
   * - strap end on the ring, TopVia2
     - 23 mA
     - 10 cuts
     - 2.3 mA/cut
     - 10 mA/cut
     - 4.3
   * - strap crossing, TopVia2
     - 23 mA
     - 4 cuts
     - 5.75 mA/cut
     - 10 mA/cut
     - 1.7
   * - Metal1 rail
     - 0.080 mA
     - 0.44 um
     - 0.18 mA/um
     - 1 mA/um
     - 5.5
   * - rail stack, Via1 to Via4
     - 0.108 mA
     - 12 cuts each
     - 0.009 mA/cut
     - 0.4 mA/cut
     - 44
   * - rail stack, TopVia1
     - 0.108 mA
     - 5 cuts
     - 0.022 mA/cut
     - 1.4 mA/cut
     - 65
   * - PLL supply at the pad, Metal3 to Metal5
     - 4 mA
     - 10 um
     - 0.4 mA/um
     - 2 mA/um
     - 5.0
   * - PLL supply stack, Via3 and Via4
     - 4 mA
     - 483 cuts each
     - 0.0083 mA/cut
     - 0.4 mA/cut
     - 48
   * - PLL supply stack, TopVia1
     - 4 mA
     - 120 cuts
     - 0.033 mA/cut
     - 1.4 mA/cut
     - 42
   * - PLL supply, TopMetal1
     - 4 mA
     - 10 um
     - 0.4 mA/um
     - 15 mA/um
     - 37
   * - PLL supply jog, TopMetal2
     - 4 mA
     - 5 um
     - 0.8 mA/um
     - 16 mA/um
     - 20
   * - PLL supply jog, TopVia2
     - 4 mA
     - 10 cuts
     - 0.4 mA/cut
     - 10 mA/cut
     - 25
   * - PLL supply at the pin, TopVia2
     - 4 mA
     - 30 cuts
     - 0.13 mA/cut
     - 10 mA/cut
     - 75

Every figure is within its limit, and the least margin (1.7) belongs to a strap crossing under the whole-current bound.
The Metal1 rail is the nearest real case, at 5.5. The SRAMs' own current is not in the 23 mA, so their Metal5 stripes
(3 um, 6 mA each at the limit) are not covered here. No check of the project holds these figures.

Size
----

Cells are counted as the synthesized netlist's logic cells, buffers and ties aside. At the first synthesis with
``DEPTH`` = 128 (run ``place-speed`` in runs/):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``u_sorter``
     - 23,149
     - 3,165
   * - ``u_queue_manager`` (with ECC and the SRAM wrappers)
     - 3,930
     - 971
   * - ``u_departure_port``
     - 1,023
     - 507
   * - ``u_arrival_port``
     - 794
     - 500
   * - ``u_spi_port``
     - 628
     - 170
   * - ``u_stamp_unit``
     - 629
     - 16
   * - ``u_clock_reset``
     - 121
     - 29
   * - scan-out muxes
     - 16
     - 0
   * - total
     - 30,290
     - 5,358

The sorter costs about 176 cells per entry, so ``DEPTH`` = 96 would give about 24,600 cells. We keep ``DEPTH`` = 128, the
top of the range that the 7-bit connection number allows and the nearest to 31,000.
