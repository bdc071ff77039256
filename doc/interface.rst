Interface of vcs_chip
=====================

The chip takes 20-bit cell descriptors with a 7-bit connection number from the switch fabric, keeps them in per-connection
queues and hands them to the SONET framer in virtual-clock order, at most one per slot of five core cycles, while the framer
holds credit. This note gives everything that is seen at the pins and through the SPI registers. Internal structure is in the
plan (doc/plan.rst).

Pins
----

Every signal pin has its own pad. Outputs use 16 mA output pads and are specified into 10 pF.

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 64

   * - pin
     - dir
     - clock
     - function
   * - ``arr_valid``
     - in
     - ``fabric_clk``
     - An arrival is offered in this cycle.
   * - ``arr_desc[19:0]``
     - in
     - ``fabric_clk``
     - Cell descriptor: buffer handle [19:4], PTI [3:1], CLP [0]. Bits [15:0] are the scan-in pins in test mode.
   * - ``arr_conn[6:0]``
     - in
     - ``fabric_clk``
     - Connection number of the arrival.
   * - ``arr_ready``
     - out
     - ``fabric_clk``
     - The chip takes an offered arrival in this cycle.
   * - ``dep_valid``
     - out
     - ``fabric_clk``
     - A departure is presented in this cycle. There is no ready: credit guarantees room at the framer.
   * - ``dep_desc[19:0]``
     - out
     - ``fabric_clk``
     - Descriptor of the departing cell, as it arrived. Bits [15:0] are the scan-out pins in test mode.
   * - ``dep_conn[6:0]``
     - out
     - ``fabric_clk``
     - Connection of the departing cell.
   * - ``dep_credit``
     - in
     - ``fabric_clk``
     - Each cycle with ``dep_credit`` high returns one credit.
   * - ``fabric_clk``
     - in
     -
     - Fabric clock, 50 MHz. Scan clock (25 MHz) in test mode.
   * - ``ref_clk``
     - in
     -
     - PLL reference, 19.44 MHz. The core clock is seven times this (136.08 MHz).
   * - ``spi_sck``
     - in
     -
     - SPI clock, 10 MHz at most, running only during a frame.
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - SPI chip select, active low.
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data in, sampled on the rising edge of ``spi_sck``.
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out, launched by the rising edge of ``spi_sck``. Low outside read data.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low.
   * - ``scan_en``
     - in
     - async
     - Scan shift enable. Low in functional operation. During shift ``spi_cs_n`` is held low, since the SPI frame logic is reset while it is high.
   * - ``test_mode``
     - in
     - async
     - Test mode: bypasses the PLL and the reset synchronizers, and routes scan-out to ``dep_desc[15:0]``. Low in functional operation.
   * - ``pll_lock``
     - out
     - async
     - Lock output of the PLL, passed straight to the pad.
   * - ``irq``
     - out
     - async
     - Interrupt, active high, level: ``IRQ_STATUS`` and ``IRQ_ENABLE`` have a bit in common.

The supply pads are five core ``VDD``/``VSS`` pairs, four ``IOVDD``/``IOVSS`` pairs and the ``VDDPLL``/``VSSPLL`` pair, which
feeds the PLL alone. The pad positions are in the plan.

Timing at the pins
~~~~~~~~~~~~~~~~~~

All figures are against the clock at its pin.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - input delay (min, max)
     - output delay (max), load
   * - ``arr_*``, ``dep_*``
     - ``fabric_clk``, 20 ns
     - 2 ns, 9 ns
     - 8 ns, 10 pF
   * - ``spi_*``
     - ``spi_sck``, 100 ns
     - 0 ns, 45 ns
     - 50 ns, 10 pF
   * - every pin in scan shift
     - ``fabric_clk``, 40 ns
     - 2 ns, 9 ns
     - 8 ns, 10 pF

Arrival port
------------

An arrival is transferred at a rising edge of ``fabric_clk`` where ``arr_valid`` and ``arr_ready`` are both high. The fabric
may hold ``arr_valid`` high for any number of cycles and may change the descriptor after each transfer. ``arr_ready`` is low
while the arrival FIFO (16 entries) cannot take another transfer, and while the core is in reset or initializing.

Every transferred arrival has exactly one outcome:

* it is queued on its connection and later departs exactly once, with its descriptor unchanged (unless a double error hits
  its stored descriptor), in the order of arrival within its connection;
* or it is discarded and ``DROP_COUNT`` rises by one. An arrival is discarded when its connection is disabled (increment 0),
  when its connection number is ``DEPTH`` or more, or when all 2,048 buffers are in use and no departure frees one in the
  same slot;
* or it is lost in a core reset, which flushes the arrival FIFO and every queue.

The chip takes at most one arrival per slot, that is 27.2 M arrivals/s, so a fabric that offers more sees ``arr_ready`` fall.
While the scheduler runs, the core takes an arrival within three slots of its transfer when the arrival FIFO holds no
other, and one slot later for each arrival ahead of it.

Departure port
--------------

The credit counter (8 bits) is reset to 0 by ``rst_n`` only. A credit is counted in the cycle after the one with
``dep_credit`` high. It raises the counter by one, unless the counter is at 255 and ``dep_valid`` is low in that cycle.
The counter falls by one in each cycle with ``dep_valid`` high. ``dep_valid`` is high in a cycle only if the
counter is above zero at the start of that cycle, the departure FIFO holds a cell, and the core is neither in reset nor
initializing. ``dep_desc`` and ``dep_conn`` are valid in every cycle with ``dep_valid`` high and are held low otherwise.

The core pops a cell whenever the departure FIFO has room, so up to 16 cells can wait there during a credit stall. A core
reset alone flushes the departure FIFO (those cells never appear at the pins) and keeps the credit counter, because the
framer still holds its credits.

Throughput: with every connection backlogged and credit never short, one cell departs in every slot, which is 27.216 M cells/s
at 136.08 MHz.

Scheduling
----------

Each connection ``c`` below ``DEPTH`` has an increment ``inc(c)``, in 1/16 of a slot, written through SPI. A connection with
increment 0 is disabled. The chip keeps a 16-bit virtual time ``now`` and, for each connection, its last stamp (the stamp of
its head cell, or of its last departed cell once it is empty). All stamp arithmetic is modulo 2^16, and stamp ``a`` is
earlier than ``b`` when ``(a - b) mod 2^16`` is 2^15 or more.

In every slot:

#. If the scheduler holds a backlogged connection and the departure FIFO has room, the connection whose head stamp ``S`` is
   earliest departs one cell, and ``now`` becomes ``S``. Equal stamps leave in the order they were stamped. If a backlogged
   connection exists but the FIFO is full, ``now`` holds. With no backlogged connection, ``now`` rises by 16.
#. If the departing connection still has cells, it is stamped again with ``min(max(now, L) + inc', now + 16383)``, where
   ``L`` is its last stamp (here ``S``) and ``inc'`` is its increment, or 16,383 when its increment is 0 or its rate word
   has a double error.
#. An arrival to an empty connection stamps it with ``now + inc``, where ``now`` is the value after the departure step of the
   next slot, and that stamp becomes eligible two slots after the slot in which the arrival was taken. An arrival to a
   backlogged connection only joins its queue.

A live stamp is never earlier than ``now``, because every stamp is formed from ``now`` or from a later stamp and ``now`` only
moves to the earliest one. So every live stamp lies between ``now`` and ``now + 16383``, the clamp never acts, backlogged
connections share the departures in proportion to ``1/inc``, and a lone connection leaves in every slot. An empty
connection's last stamp is at or behind ``now``, so an arrival is stamped from ``now`` alone: after a long busy period
``now`` may have moved more than 2^15 past that last stamp, which could then no longer be compared with it.

SPI
---

The SPI port is a slave in mode 0 (``spi_sck`` low at rest, data sampled on the rising edge), most significant bit first.
``spi_miso`` is launched by the rising edge that samples the previous bit and is valid from at most 50 ns after that edge until
the clock-to-output delay after the next one, so that it meets the 50 ns output budget at the master's next rising edge. A frame is exactly 32 clock cycles with ``spi_cs_n`` low:

.. list-table::
   :header-rows: 1

   * - bits (in order)
     - ``spi_mosi``
     - ``spi_miso``
   * - 1
     - ``WRITE``: 1 write, 0 read
     - low
   * - 2 to 3
     - ``SPACE``: 0 registers, 1 rate table, 2 queue lengths, 3 reserved
     - low
   * - 4 to 10
     - ``ADDRESS[6:0]``
     - low
   * - 11 to 16
     - turnaround, send 0
     - low
   * - 17 to 32
     - write data [15:0], or 0 for a read
     - read data [15:0], or low for a write

A read is requested when bit 10 is sampled, and its data is loaded at the edge that samples bit 16, so the core has six
SCK periods (600 ns at 10 MHz) to fetch it. A write takes effect within 11 core cycles of the edge that samples bit 32. A frame that ends
early performs no write. ``spi_cs_n`` must stay high for at least one SCK period between frames. Space 3 reads 0 and ignores writes.

Rate table (space 1)
~~~~~~~~~~~~~~~~~~~~

Address ``c`` holds ``inc(c)``. A written value from 1 to 15 is stored as 16, one above 16,383 as 16,383, and 0 as 0.
Writes to a connection at or above ``DEPTH`` are refused and such reads return 0. A read returns the stored value after
correction, or 16,383 for a word with a double error. Every rate is 0 after ``rst_n``. A core reset alone keeps the table.

Queue lengths (space 2)
~~~~~~~~~~~~~~~~~~~~~~~

Address ``c`` returns the number of cells queued on connection ``c`` (0 to 2,048), read from the state memory. Writes are
ignored. A connection at or above ``DEPTH`` reads 0.

Registers (space 0)
~~~~~~~~~~~~~~~~~~~

Registers are reset by ``rst_n`` only, unless the table says otherwise. Unlisted addresses read 0 and ignore writes.
The chip exists in two revisions with the same pins and timing. The base (revision 0) is release 1.2. Revision 1 adds the
``DROP`` interrupt and the ``REVISION`` register. Release 1.3 made it in the metal layers of the base, and release 1.4
lays it out whole. Where a row names only the base, revision 1 is the same.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 12 58

   * - addr
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - R
     - 0x5643
     - Constant.
   * - 0x01
     - ``CTRL``
     - W
     - 0
     - Bit 0 ``SOFT_RESET``: writing 1 starts a core reset. Reads 0.
   * - 0x02
     - ``STATUS``
     - R
     -
     - Bit 0 ``INIT_DONE``, bit 1 ``HALTED``, bit 2 ``PLL_LOCK`` (synchronized).
   * - 0x03
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - Bit 0 ``DOUBLE_ERROR``: a double error was read. Bit 1 ``HALT``: the scheduler stopped. Revision 1 adds
       bit 2 ``DROP``: an arrival was discarded. The base reads 0 in bit 2.
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0x0003
     - Enables for the bits of ``IRQ_STATUS``. Bit 2 exists in revision 1 only and resets to 0. The base ignores a
       write to bit 2 and reads 0 there.
   * - 0x05
     - ``SEC_COUNT``
     - R, write clears
     - 0
     - Reads corrected for a single error, saturating at 0xFFFF.
   * - 0x06
     - ``DED_COUNT``
     - R, write clears
     - 0
     - Reads with a double error, saturating at 0xFFFF.
   * - 0x07
     - ``DROP_COUNT``
     - R, write clears
     - 0
     - Discarded arrivals, saturating at 0xFFFF.
   * - 0x08
     - ``DEPTH``
     - R
     - ``DEPTH``
     - Number of connections and sorter entries.
   * - 0x09
     - ``ERR_INJECT``
     - RW
     - 0, also after every core reset
     - Error injection (below).
   * - 0x0A
     - ``REVISION``
     - R
     - 0x0001
     - Revision 1 only. The base has no register here, so the address reads 0 and a driver can tell the two apart.

Interrupts
~~~~~~~~~~

A bit of ``IRQ_STATUS`` is set in the core cycle after its event and stays set until software writes 1 to it. ``irq`` is
high while any bit of ``IRQ_STATUS`` is set together with its enable, and it rises two core cycles after the event. The
events are:

* ``DOUBLE_ERROR``, every read with a double error (the cases under Errors);
* ``HALT``, the scheduler stopping;
* ``DROP`` (revision 1), every discarded arrival, that is every time ``DROP_COUNT`` counts, or would count if it were not
  saturated.

A write to ``IRQ_STATUS`` clears exactly the bits written as 1. A bit whose event comes in the same cycle as its clear
stays set, and a clear of one bit leaves the others as they are. ``IRQ_ENABLE`` changes only the ``irq`` output, so
``IRQ_STATUS`` records events whether or not they are enabled. ``DROP`` is off after ``rst_n``, so software written for
the base sees no new interrupt from revision 1 unless it sets bit 2.

Error injection
~~~~~~~~~~~~~~~

``ERR_INJECT`` bits [1:0] ``TARGET`` select the memory kind (0 off, 1 descriptor banks, 2 state memory, 3 rate memory),
bit 2 ``DOUBLE`` selects a double error, and bit 3 ``LINK`` selects the next-pointer codeword of a bank word instead of the
descriptor codeword. The next write to the target after ``ERR_INJECT`` is written flips data bit 0 of the chosen codeword
after encoding (bits 0 and 1 with ``DOUBLE``), and ``TARGET`` then returns to 0. The writes that count are: for
descriptors, an arrival's descriptor write; for links, a tail-link or free-list push write; for the state memory, any state
write; for the rate memory, an SPI rate write.

Errors
~~~~~~

Every read of a stored codeword is checked. A single error is corrected and counted in ``SEC_COUNT``. A double error is
counted in ``DED_COUNT`` and sets ``IRQ_STATUS.DOUBLE_ERROR``, and then:

* in a descriptor, the descriptor departs as read;
* in a next pointer or a state word, the scheduler stops (``STATUS.HALTED``, ``IRQ_STATUS.HALT``): the core takes nothing
  from the arrival FIFO and nothing departs until a core reset. ``arr_ready`` stays high until the arrival FIFO is full,
  and the arrivals in it are lost in that reset. Cells already in the departure FIFO still leave, and so does the
  departing cell whose own next pointer has the error. Any other departure still in the pipeline is dropped;
* in a rate word, the increment reads as 16,383 until the word is written again. A single error in a rate word is written
  back corrected after a departure or an arrival reads it. An SPI read counts it and does not write it back.

A state word is rewritten at every access, and a rate word after every read by a departure or an arrival, so one injected
single error counts once when its word is read once before the rewrite. A word that is read twice before the rewrite counts twice.

Three flipped bits in one word are beyond the code. A read whose syndrome points past the word's last code position is
handled as a double error in every respect above. Three flips whose syndrome names a position are taken for a single
error there: the read counts in ``SEC_COUNT``, the data keeps the flips, and a rate word read by traffic is written back
with the wrong value (the cases are in the plan, section Memories).

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - reset
     - how it starts
     - what it clears
   * - ``rst_n``
     - pin low for at least 100 ns
     - Everything: every register, both FIFOs, the credit counter, the SPI port, every queue and every rate.
   * - soft reset
     - SPI write of 1 to ``CTRL.SOFT_RESET``
     - The core: queues, sorter, free list, ``now``, both FIFOs, ``ERR_INJECT``, the halted state. Keeps the rates, the
       credit counter, the registers and the SPI port.
   * - lock loss
     - ``pll_lock`` low for at least three core clock periods. A drop shorter than two core clock periods is ignored.
     - As a soft reset. The core stays in reset until the PLL locks again.

After ``rst_n`` rises, or after a core reset has been held long enough, the chip initializes its memories for 256 core
cycles (1.9 us). ``arr_ready`` and ``dep_valid`` stay low from the start of ``rst_n`` until the core has initialized and
both sides of both FIFOs are out of reset. After a soft reset or a lock loss they are low within 8 ``fabric_clk``
cycles of the edge that samples bit 32 of the write of 1 to ``CTRL.SOFT_RESET``, or of ``pll_lock`` falling, until the
same point. A request that comes in the last core cycles of an earlier reset, as the ports reopen, waits for the fabric
side to take the reopening first, so the ports may be open for a few cycles and are low again within 13 ``fabric_clk``
cycles. The first arrival offered once ``arr_ready`` rises is taken in that cycle, and ``STATUS.INIT_DONE`` reads 1
from then on, and 0 while a core reset is asserted and during the initialization after it. After ``rst_n`` the chip is
ready within 3 us once the PLL is locked. The rate table is cleared once after ``rst_n``, in the first 256 core cycles.

``rst_n`` may be asserted at any time. It must rise while ``spi_cs_n`` is high, at least one SCK period before the first
edge of the next frame, because the SPI port leaves reset without a synchronizer. A soft reset or a lock loss is sequenced
inside the chip, so it has no minimum length of its own: the core first stops its memory accesses, the fabric side of both
FIFOs is cleared synchronously in the ``fabric_clk`` domain, and only then is the core reset asserted for at least eight
core cycles.

SPI frames are served during every core reset and initialization. A register access and a rate write are done at once,
so every write is done exactly once and in the order of the frames, however long the reset lasts. A rate or queue-length
read returns 0 when its request reaches the core during a core reset or initialization, that is from the start of the
reset until ``arr_ready`` rises after it, to within a few core cycles. The rate table is kept through a core reset, and
every queue is empty after one.
A frame during ``rst_n`` low is ignored.

Requests that meet
------------------

The following cases are where two requests reach one connection, buffer or memory cycle. Each has a fixed outcome.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - arrival and departure on one connection in one slot
     - The departure is done first. If it leaves the connection empty, no re-stamp takes place and the arrival stamps
       it as an arrival to an empty connection. Otherwise the arrival joins the queue behind the remaining cells.
   * - re-stamp and arrival insert in one slot
     - Both are inserted, in separate cycles. They are for different connections, because a connection has at most one
       sorter entry. With equal stamps, the one stamped first leaves first.
   * - arrival in the slot after a departure or arrival on its connection
     - The arrival sees the state as left by the earlier operation.
   * - departure in the slot after a departure or arrival on its connection
     - The departure sees the state as left by the earlier operation. A connection can leave in consecutive slots.
   * - the sweep against an arrival or a departure
     - The sweep's write-back of a corrected word is cancelled if either wrote the same connection between the sweep's
       read and its write.
       The connection is swept again on the next pass.
   * - SPI against the sweep
     - SPI takes the state memory's free cycle first. The sweep waits.
   * - SPI rate write against traffic
     - The new increment is used by every stamp computed from the slot after the write. A stamp already computed is kept.
   * - SPI rate write against a pending rate write-back
     - The write-back of a corrected word is cancelled if SPI wrote the same word after it was read, so the SPI value stays.
   * - SPI queue-length read against traffic
     - The value is the count at the time of the read. The order against an arrival or departure in the same slot is free.
   * - freed buffer and arrival in one slot
     - The buffer freed by the departure is handed straight to the arrival. The free list is not used in that slot.
   * - SPI rate write to a connection that is backlogged, to 0
     - The connection drains at increment 16,383. Arrivals to it are discarded from the slot after the write.
   * - arrival and the last free buffer
     - An arrival without a departure in the same slot, when no buffer is free, is discarded and counted.
   * - soft reset or lock loss during a transfer at either port
     - A transfer completes at the pins or does not happen at all. A completed arrival that had not reached a queue is lost.
   * - SPI request and a core reset
     - Never lost and never repeated, as described under Resets.
   * - discard and a write of 1 to ``IRQ_STATUS.DROP`` in one cycle (revision 1)
     - ``DROP`` stays set. ``DROP_COUNT`` counts the discard.
   * - discard and a write that clears ``DROP_COUNT`` in one cycle
     - ``DROP_COUNT`` reads 1 afterwards. In revision 1, ``DROP`` is set as well.
   * - discard and ``rst_n`` (revision 1)
     - ``rst_n`` clears ``DROP`` and ``IRQ_ENABLE`` bit 2 at once and holds them. No arrival is taken while it is low, so
       none is discarded, and the first access after it reads ``IRQ_STATUS`` 0, ``IRQ_ENABLE`` 0x0003 and ``REVISION`` 1.
   * - discard and a soft reset or lock loss (revision 1)
     - A core reset keeps ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``DROP_COUNT``, so ``DROP`` stays as it was. No arrival is
       taken from the start of the core reset until initialization ends, so ``DROP`` is next set by a discard after
       that. The first access after the reset reads the registers as they were before it.
   * - discard while no SPI frame is running (revision 1)
     - ``DROP`` is set and ``irq`` rises as at any other time, because the interrupt registers run on the core clock and
       not on ``spi_sck``.
