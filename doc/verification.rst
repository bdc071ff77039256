Verification of vcs_chip
========================

The top-level testbench (``tb/vcs_tb.sv``, module ``vcs_tb``) drives ``vcs_chip`` at its pins only and checks it against
"Interface of vcs_chip". It was written from that document and the port list, without the RTL. Verilator builds it with
``--binary --timing``, and every run is chosen by plusargs and ends with ``BENCH PASS`` or ``BENCH FAIL``. A second
build of the same bench adds modules bound to kit cells and SRAM models, which look inside the chip (see Bound checks).

Testbench
---------

Clocks are applied at their stated periods: ``ref_clk`` 51.44 ns (from ``+period_ns``), ``fabric_clk`` 20 ns, and
``spi_sck`` 100 ns during frames only. ``scan_en`` stays low, and so does ``test_mode`` except in the ``bypass`` run.
Inputs change 3 ns after the rising edge of ``fabric_clk`` and the pins are sampled at the falling edge, which gives the
values that the next rising edge takes.

Every arrival carries a descriptor whose buffer handle is a running sequence number, so the scoreboard can match each
departure to exactly one arrival. The scoreboard keeps one list per connection and applies these rules:

* a departure must match a waiting arrival of its connection, and every arrival ahead of it in that list must be one that
  may be discarded or lost;
* an arrival is classed when it is transferred: it must depart, it may be discarded (a rate write to or from 0 in flight,
  or the free list near empty), or it must be discarded (increment 0, connection at or above ``DEPTH``);
* at each checkpoint the traffic is stopped, everything that must depart has departed, and the count of discards must
  equal the change of ``DROP_COUNT`` read over SPI;
* a core reset marks every waiting cell as lost, and such a cell must not depart once the ports have reopened.

The credit model follows the departure port section: it rises with ``dep_credit``, saturates at 255, falls with
``dep_valid``, and is cleared by ``rst_n`` alone. The interface counts a credit in the cycle after ``dep_credit``. The
bench keeps the model for a latency of zero, one and two cycles, so it does not hold the chip to the one-cycle latency
where the counter saturates. ``dep_valid`` while all three are at zero is an error. A watch also fails the run when no cell
departs for 40 us while cells wait and every model holds credit.

For each reset the bench finds the interval in which ``arr_ready`` is low. It must start within 2.5 us of the request,
last at least 1.85 us (256 core cycles of initialization), and hold ``dep_valid`` low. An arrival is held at the port during
every reset and must be taken in the first cycle of ``arr_ready``. While ``rst_n`` is low, ``arr_ready`` and
``dep_valid`` must be low, and ``arr_ready`` must be low once the PLL has been out of lock for 250 ns. A low ``arr_ready``
for over 1 us with no reset pending is an error, which catches a soft reset that repeats itself and a reset that closes
the ports again after they have reopened.

The bench also holds the chip to the closing times of "Interface of vcs_chip", section Resets. From the edge of
``spi_sck`` that samples bit 32 of a write of 1 to ``CTRL.SOFT_RESET``, or from a fall of ``pll_lock``, it counts the
rising edges of ``fabric_clk``. After the eighth, ``arr_ready`` and ``dep_valid`` must be low, and they must stay low
until 1.85 us after the request, before which the initialization cannot end. A request after which the ports of an
earlier reset reopen (``arr_ready`` rises at the end of a closure of over 1 us that began before the request) may see
them open, and must see them low from the 13th edge on. Every run prints the most edges that it needed for soft resets,
for lock losses and for requests as the ports reopen.

``DEPTH`` is read from its register at the start of every run, and the tests adapt to it. A watchdog ends every run after
1.5 ms of simulated time (2 ms for ``workload`` and ``shares``).

Runs
----

The review items are those of the design review (R for the first review, S for the second).

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - plusargs
     - cases
     - review items
   * - ``+test=workload``
     - Every connection configured and backlogged with full credit. Departures per microsecond over 2,200 departures
       (``FIGURE departure_mcells_per_s``, at least 27.2), then a 22 us idle window. The window limits are printed as
       ``load_start_ns``, ``load_end_ns``, ``idle_start_ns`` and ``idle_end_ns`` for the power run.
     -
   * - ``+test=shares``
     - Exact departure order first. Six filler connections at increment 16,383 fill the departure FIFO with credit
       withheld, which stalls the core with fillers still queued and so holds ``now``. Then the other 122 connections
       are loaded with 2 to 4 cells each, one connection at a time, at increments from 16 to 16,383 that include equal
       ones, pairs one bit apart in bits 8 to 13, and doubles. Every first arrival is stamped from the same ``now``, so
       the bench predicts the whole order of their 377 departures (the earliest stamp first, a re-stamp from the popped
       stamp, equal stamps in the order of stamping) and fails at the first departure that differs. Then increments 32
       and 48 backlogged for 7,000 departures, checked as 600:400 in every 1,000, with a credit stall of 400 slots in
       the middle. Increments 16 against 16,383 (1,024 departures between two of the slow connection). Increment set to
       0 while backlogged. A connection that returns after ``now`` has moved many times around the stamp range must
       leave within a few slots. Ten cells on an idle link, 250 us of idle, then one cell at increment 1,600 against a
       backlog at 16, which must leave after about 100 cells.
     - R4, R13, S1, S2, S7
   * - ``+test=collisions``
     - One connection held at 0 to 2 cells with arrivals at every phase of the slot, with full and with random credit.
       Sparse single cells on 16 connections against a connection at increment 16,383 for about 4,000 slots, which
       passes every connection through the sweep many times, with single errors injected in state words so that the
       sweep has corrected words to write back. Queue-length reads during this traffic, checked against the
       bench's counts, and every touched queue reads 0 at the end.
     - R2
   * - ``+test=reset_core``
     - A clear of ``DROP_COUNT``, an ``IRQ_ENABLE`` write and a rate write just before a soft reset take effect once,
       and the soft reset is taken once. Then 24 soft resets in mid-traffic, each shifted by 1.53 ns against the
       fabric clock and the slot, with the first arrival after each and the rates read back. Six credits in a closed
       loop must still give the full slot rate afterwards, and the chip must use every credit it holds. Increments 32,
       40 and 48 must then share exactly 450:360:300 of 1,110 departures.
     - R1, R3, R5, S3, S4, S5
   * - ``+test=reset_lock``
     - As ``reset_core`` for lock loss: the reference is stopped for 3 to 5 periods, ten times in mid-traffic, with
       SPI writes just before the lock loss and during the reset. Rates are kept. A lock loss is then swept in 20 ns
       steps across the ports' reopening after a soft reset: the ports close at most twice, and the first held arrival
       is taken in the first ready cycle. Every rise of ``pll_lock`` must come within 2 ns of a rising edge of
       ``ref_clk``, since the PLL's Liberty times ``LOCK`` from that edge (also checked in ``reset_chip``).
     - R1, R3, R5, S3, S4
   * - ``+test=reset_chip +seed=3``
     - ``rst_n`` at 100 ns in mid-traffic, with an SPI read, and in a second round a write, in the first frame after
       ``rst_n``. Four rounds of soft reset, ``rst_n`` and lock loss together from random points of random traffic.
       A lock loss 60 ns after ``rst_n`` rises, and one 1 us into the initialization after a soft reset, must keep the
       ports closed until the second initialization ends. After ``rst_n`` the rates read 0, ``IRQ_ENABLE`` reads 3 and
       the port is ready within 3 us.
     - R1, R6
   * - ``+test=spi``
     - Every register read from idle and under full load. Rate clamping, short frames, ignored writes, write-to-clear
       counters, ``IRQ_STATUS`` write-one-to-clear and the ``irq`` pin against ``IRQ_ENABLE``.
     - R11
   * - ``+test=ecc``
     - Single and double errors injected in a descriptor, a link and a state word. A double error in a link or state
       word must halt the chip until a soft reset, after which it works again. A rate word with a single error counts
       once and is scrubbed, and one with a double error reads 16,383 until it is rewritten. A rate write against a
       pending write-back, swept over 20 offsets, must leave the written value.
     - R10, S6
   * - ``+test=limits``
     - The free list emptied with credit withheld (the queues must hold exactly 2,048 cells), then arrivals that meet a
       departure with no free buffer. A disabled connection and connections at or above ``DEPTH`` discard.
     - R7
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random traffic on ten connections, random rates (0 included) rewritten during traffic, random credit modes and
       SPI reads.
     -
   * - ``+test=bypass``
     - ``test_mode`` high from before ``rst_n`` rises, so the core and the SPI port run on ``fabric_clk``. SPI frames
       are clocked by ``fabric_clk`` (32 cycles with ``spi_cs_n`` low). Sixteen cells on four connections, then a lone
       backlogged connection that must leave every 100 ns (five ``fabric_clk`` cycles). Only ``dep_desc[19:16]`` is
       compared, because bits [15:0] are the scan-out pins in test mode. The port must be ready within 256
       ``fabric_clk`` cycles and 1 us of ``rst_n``.
     -

R7 can only be exercised when ``DEPTH`` is below 128. With ``DEPTH`` at 128 the ``limits`` run says so and checks only
the disabled connection.

Bound checks
------------

Sign-off builds each mutant from a flattened netlist in which only the kit cells and SRAM models keep their instances
and every other net loses its name. A reference to a net inside ``dut`` would stop that build, and sign-off would count
the failed build as a catch. The checks below are therefore modules bound to kit module types (``tb/vcs_checks.sv``).
Each reads only the pins and the model state of its own instance and reaches the bench through ``vcs_tb``, so it builds
and runs alike in the RTL build and in a mutant's build.

Sign-off's design check does not allow a bind in the bench, because it reaches inside the design. The checks therefore
form an extra bench in the sign-off configuration (``[[extra_bench]]`` in ``signoff/vcs_chip.toml``): the same top and
bench file with ``tb/vcs_checks.sv`` added, running ``ecc`` and ``reset_chip +seed=3`` with ``+bound_checks``. Sign-off
counts an extra bench for coverage and mutants, but not at a release. With ``+bound_checks`` a run prints how many
checks were bound and fails unless the rate memory upset, the ten SRAM checks, at least one synchronizer check, the five
arrival take probes and the rate write check are there. Without it, as in the main bench and in ``check-gate-bench``,
the cases of the table below are not run.

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 16 14

   * - check
     - bound to
     - what it does
     - specification
     - fails on
   * - rate word upset
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - When the bench asks, flips the named bits of one stored codeword in the model's array. Used between a rate
       write and the next read of that word, on a connection without traffic.
     - plan, Memories (three flipped bits); interface, Errors
     - mutant 5
   * - synchronizer reset
     - ``sg13g2_dfrbpq_1``, acting only in instances named ``u_stage2``
     - The first stage (the second stage's ``D``) must be 0 while the reset is low, tested 1 ps after each fall of the
       reset and each rise of ``D``.
     - plan, Clocks (crossings)
     - mutant 12
   * - quiet SRAM pins
     - the three SRAM macro types
     - ``A_MEN``, ``A_WEN`` and ``A_REN`` must be low at every rise of ``A_CLK`` while ``rst_n`` is low, and
       ``A_CLK`` must not rise while the bench holds the core idle.
     - plan, Memories
     - mutant 13
   * - arrival take
     - ``sg13g2_dfrbpq_1``, acting only in the first stages of the arrival FIFO's read pointer synchronizer
     - Every change of a ``D`` input is one arrival taken by the core. An arrival transferred at the pins must be taken
       within 15 core cycles (three slots) of the transferring edge, and 5 more for each arrival transferred before it
       and not yet taken. Not applied from a reset request until the ports reopen, while a halt is allowed, or in test
       mode.
     - interface, Arrival port
     - scratch RTL (below)
   * - rate write
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - A rate write must reach the macro (``A_WEN`` high, its address, bits 15 to 2 of the stored value on ``A_DIN``)
       within 11 core cycles of the edge that samples bit 32.
     - interface, SPI, and Requests that meet (SPI rate write against traffic)
     - scratch RTL (below)

Core cycles are counted as rising edges of the PLL output at the core clock multiplexer, where the core clock check
is bound. Bits 0 and 1 are left out of the data compare, because an injected error flips them.

The extra bench adds four cases:

* ``ecc``, ``rate_triple_error_past_last_position``: connection 7 at increment 80, then data bits 0 and 1 and check bit
  4 flipped (syndrome 22). The rate must read 16,383, ``DED_COUNT`` rise by one, ``SEC_COUNT`` stay, and
  ``IRQ_STATUS.DOUBLE_ERROR`` and ``irq`` rise. Three cells then pass, and the word still reads 16,383 with no single
  error counted, since it is not written back. A rate write clears it.
* ``ecc``, ``rate_triple_error_aliased_to_single``: data bits 0, 1 and 3 flipped (syndrome 1). The rate reads 91,
  ``SEC_COUNT`` rises by one and ``DED_COUNT`` and ``IRQ_STATUS`` stay.
* ``reset_chip``, ``rst_n_with_departure_pointer_at_3``: three departures from reset, then ``rst_n`` for 100 ns. The read
  pointer is then Gray 00010, so the first stage of the core side's bit 1 synchronizer holds a 1 when ``rst_n`` falls.
* ``reset_chip``, ``sram_clocks_still_when_idle``: no SRAM clock may rise from 1 us to 6 us after the last SPI access.

Run ``mutants-1`` is ``signoff run signoff/vcs_chip.toml --only bench,coverage,mutants`` on commit ``f15a86e``. The
main bench passed its 12 runs in 7.1 s together (bench check, 87 s with its build), coverage stayed at 100% of 717 lines
and 99.64% of 278 branches, and the mutants check passed:

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - needed
     - by the main bench alone
     - survivors
   * - all
     - 26 of 30 (1 more proved equivalent)
     - 26
     - 24 (80%)
     - 6, 24, 26, 27
   * - control
     - 17 of 20 (1 more set aside)
     - 14
     - 16 (80%)
     - 96, 104, 108

In the mutant build (flattened, from all ones) the 14 runs with no mutant took 11.2 s together, the two extra runs 2.8 s
of it. Mutant 5 fails ``ecc`` with ``+bound_checks``, where the rate word past the last position reads 83 (0x0053)
instead of 16,383 and counts in ``SEC_COUNT``. Mutant 12 fails ``reset_chip +seed=3`` with ``+bound_checks`` on the
synchronizer check of ``u_departure_port.u_fifo.g_read_pointer_sync[1]``, at 0.001 ns (the first stage keeps its
power-up 1), at 10,880 ns (the directed ``rst_n``) and at two later resets. Both were shown again by the repeat
commands that sign-off left for them. The main bench catches mutant 13 in ``bypass``. Run by hand on the extra bench's mutant
build of ``mutants-1``, the same mutant fails the SRAM pin check in ``reset_chip +seed=3`` at 81.674 ns (``A_MEN`` of
the state memory high while ``rst_n`` is low).

The survivors that are left:

* 6, the clamp's ``!last_behind`` inverted. At a re-stamp the last stamp is the popped stamp, which ``now`` took at the
  same edge, and an arrival is stamped from ``now`` itself, so the last stamp is never behind ``now`` and the clamp
  only acts after an upset of ``now`` or of the departing stamp's registers. Neither has a kit cell or a memory where a
  bound module could inject it, and the flattened build has no name for them.
* 24, ``core_in_reset`` never reset. Its two readers, the root gate's enable and the SPI request flop, are held by the
  same reset, and it takes its reset value at the first clock edge in reset. The stale value therefore changes no
  register, no pin and no SRAM pin in simulation, from any start, and the SRAM pin check passes on it. Sign-off sets it
  aside only when its analysis ends within 20 s, which it did not on this host.
* 26 and 27, bits 13 and 8 of one sorter entry's compare difference stuck at 1. The compare reads bit 15 alone, so they
  are equivalent, and only the proof's minute leaves them open.

Sign-off counts the extra bench for coverage and mutants but not at a release, where the main bench alone catches 24 of
30. A release run therefore still fails the mutants check.

Weaknesses of the bound checks:

* The SRAM pin check reads ``rst_n`` from the bench, so it covers a chip reset only. The plan's statement for a core
  reset is not checked, because no kit pin shows the core reset.
* The idle window is one 5 us stretch in ``reset_chip``, not the workload's idle window, which the main bench runs
  without the bound modules.
* The upset writes the model's array directly. The bench picks a connection without traffic, so that no access to the
  word falls in the same time step.
* The synchronizer check finds second stages by the instance name ``u_stage2``, which a renamed wrapper would lose. The
  run then fails only if no second stage at all is found.

Results on the RTL
------------------

The twelve runs were run by ``signoff run --only bench`` with the list above. They took 5.8 s of simulation together
before the cases of Resets, SPI and the departure FIFO, and 7.3 s with them. The table below is from an earlier run of the bench and was not measured again.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - wall clock
     - result
   * - ``workload``
     - 622 us
     - 0.6 s
     - pass, 27.221 M cells/s
   * - ``shares``
     - 1,387 us
     - 1.6 s
     - pass, 377 departures in the predicted order
   * - ``collisions``
     - 356 us
     - 0.4 s
     - pass
   * - ``reset_core``
     - 500 us
     - 0.9 s
     - pass
   * - ``reset_lock``
     - 343 us
     - 0.7 s
     - pass
   * - ``reset_chip +seed=3``
     - 400 us
     - 0.6 s
     - pass
   * - ``spi``
     - 575 us
     - 0.5 s
     - pass
   * - ``ecc``
     - 588 us
     - 0.6 s
     - pass
   * - ``limits``
     - 228 us
     - 0.4 s
     - pass
   * - ``random +seed=1``
     - 238 us
     - 0.3 s
     - pass
   * - ``random +seed=2``
     - 233 us
     - 0.3 s
     - pass
   * - ``bypass``
     - 50 us
     - 0.1 s
     - pass

Two runs first failed on the design, and the checks were kept as they were:

* A lock loss that fell in the initialization after ``rst_n`` or after a soft reset was served only after that
  initialization ended. The ports opened for four ``fabric_clk`` cycles, took arrivals, and closed again for 2 us, and
  the arrivals taken in those cycles were lost without being counted (``reset_chip``). The reset sequencer now starts
  again from initialization with the fabric hold kept up.
* After a double error injected in a state word, a descriptor 0x00000 that never arrived departed on connection 1 before
  the scheduler stopped (``ecc``). A departure still in the pipeline is now dropped when the scheduler halts, unless
  the error is in its own next pointer.

The random rounds of all resets together showed the first fault with seeds 1, 4, 6, 7 and 9 and not with seed 3, so the
two directed cases in ``reset_chip`` keep it covered whatever the seed.

A lock loss that reaches the sequencer in the last cycles before the ports reopen is served as a new reset: ``arr_ready``
still rises for two or three ``fabric_clk`` cycles, 20 to 80 ns after ``pll_lock`` falls at the pin, and the arrivals
taken then are flushed by the reset that follows, as with any lock loss just after reopening. The port closing
check holds such a lock loss to 13 ``fabric_clk`` cycles from the fall of ``pll_lock``. The case reaches that branch
of the sequencer, but cannot tell from the pins whether the restart or the new reset served it.

Coverage over the twelve runs, from sign-off's ``coverage`` in route-34 on ``d7ac219`` and in route-38 on ``5a6634e``
with the latency checks: 100% of lines and of branches, by the design's own bench alone as well. The saturation of ``DROP_COUNT`` in revision 1's ``limits`` case reaches the
counter branch that release 1.2's bench left uncovered.

Not shown by the bench: whether the sweep against an arrival (R2) and the rate write-back against an SPI write (S6) hit
their one-slot windows, since neither is visible at the pins. Both are swept over many offsets and are covered only if one
of the offsets lands in the window.

The gate-level bypass run found a fault that no RTL run can show. The clock gates that synthesis infers took ``SCE``
from ``test_mode``, and since synthesis moves each flop's enable into its gate, their flops loaded at every edge in test
mode with ``scan_en`` low. They now take ``SCE`` from ``scan_en``. Sign-off's equivalence check holds ``test_mode`` at 0
(its ``[[inserted]]`` entry), so it compares the functional mode alone, and the netlist's test mode is shown only by the
bypass run and ``check-scan-shift``. In capture (``test_mode`` high, ``scan_en`` low) the enable logic of the RTL's own
gates cannot be observed through the chains, which leaves it to the functional runs.

Revision 1
----------

Revision 1's cases are part of the bench in ``tb/`` from release 1.4 on. In release 1.3 they ran on a patched copy of
the bench, made by ``make eco-sources`` at commit ``dee117a``, which applied ``eco/bench.patch`` after
``eco/rtl.patch``. The results below are from that copy.

Where revision 1 changes an outcome, the bench changes the existing check:

* address 0x0A reads ``REVISION`` (1) in the register reads of ``spi`` and after a write to it, and 0x0B takes its place
  as the unlisted address;
* every existing read of ``IRQ_STATUS`` compares bits 0 and 1 as before and bit 2 with a model of ``DROP``.

The model counts ``DROP`` as set when an arrival that must be discarded was transferred more than 200 ns after the last
clear and more than 1 us before the read, because a discard can wait up to 16 slots behind a full arrival FIFO. It counts
``DROP`` as clear when no arrival that may be discarded was transferred between 1 us before the last clear and the read.
Either value passes otherwise. A clear is a write of 1 to bit 2, or ``rst_n`` rising.

New cases, each inside an existing run:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - run
     - case
     - checks
   * - ``spi``
     - ``irq_enable_bit_2``
     - ``IRQ_ENABLE`` written as 0xFFFF, 4 and 0xFFFB reads 7, 4 and 3.
   * - ``spi``
     - ``drop_with_enable_clear``
     - Three discards and then one more with ``IRQ_ENABLE`` at 3. ``DROP`` reads 1 and ``irq`` never rises. It rises
       once bit 2 is enabled and falls after the clear.
   * - ``spi``
     - ``drop_irq_between_frames``
     - Eight discards, each over 1 us after the last edge of ``spi_cs_n`` or ``spi_sck``, with ``IRQ_ENABLE`` at 7.
       ``irq`` must rise 78.8 to 122.9 ns after the edge that transferred the arrival, and ``DROP`` reads 1.
   * - ``ecc``
     - ``link_double_error_halts``, ``state_double_error_halts``
     - A discard after the soft reset that ends the halt makes ``IRQ_STATUS`` read 7. After the link double error, a
       write of 4 leaves 3 and a write of 3 leaves 4. After the state double error, a write of 1 leaves 6 and a write
       of 2 leaves 4.
   * - ``limits``
     - ``drop_clear_meets_discard``
     - A disabled connection offered in every ``fabric_clk`` cycle, so one arrival is discarded in every slot, with
       ``IRQ_ENABLE`` at 7. Thirty clears of ``DROP`` are started 1.3 ns apart against a rising edge of ``ref_clk``.
       A clear in the cycle of a discard leaves ``irq`` high throughout, any other leaves it low for 1 to 4 core
       cycles. A gap of 5 cycles fails, since it means that the discard in the cycle of the clear was lost, and so
       does a sweep in which no clear left ``irq`` high.
   * - ``limits``
     - ``drop_with_drop_count_saturated``
     - The same stream up to 65,600 discards. ``DROP_COUNT`` reads 0xFFFF, and after the stream stops a cleared
       ``DROP`` is set by one more discard, which raises ``irq`` and leaves ``DROP_COUNT`` at 0xFFFF.
   * - ``reset_core``
     - ``drop_through_soft_reset``
     - Three rounds of ``DROP`` set and enabled, then a soft reset. ``irq`` never falls, and the first three frames
       read ``IRQ_STATUS`` 4, ``IRQ_ENABLE`` 7 and ``REVISION`` 1, the first of them rotated in each round.
   * - ``reset_lock``
     - ``drop_through_lock_loss``
     - As above, with a lock loss of four reference periods.
   * - ``reset_chip``
     - ``drop_cleared_by_rst_n``
     - Three rounds of ``DROP`` set and enabled, then ``rst_n`` low for 100 ns. ``irq`` is low 1 ns after the fall and
       never rises again. From 100 ns after the rise, the first frames read ``IRQ_STATUS`` 0, ``IRQ_ENABLE`` 3 and
       ``REVISION`` 1, rotated as above. In the first round an arrival to a disabled connection is held at the port
       through ``rst_n`` and must be taken in the first ready cycle, after ``IRQ_STATUS`` has been read.

The window for ``irq`` starts with the path from the transfer: the FIFO write one ``fabric_clk`` cycle later, two core
cycles of pointer synchronizer, c0 to c3 of the slot that takes the arrival and two core cycles to ``irq`` (78.8 ns).
The synchronizer's phase, the opening of the root gate and the wait for c0 can add six core cycles (122.9 ns).

Results
~~~~~~~

On the base RTL with the patched bench, six runs fail and the other six pass. The first failure of each case:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - run
     - first failure of each new or changed case on the base RTL
   * - ``spi``
     - ``REVISION read 0``, ``IRQ_ENABLE written as 0xffff read 3``, ``IRQ_STATUS after three discards read 0``,
       ``irq did not rise for a discard between SPI frames``
   * - ``ecc``
     - ``IRQ_STATUS after a discard read 3 (0x0003), expected 7`` in both halt cases
   * - ``limits``
     - ``irq is low with a discard in every slot and IRQ_ENABLE 7``, then
       ``IRQ_STATUS after a discard with DROP_COUNT saturated read 0``
   * - ``reset_core``, ``reset_lock``
     - ``IRQ_STATUS after a discard before a soft reset`` (or ``lock loss``) ``read 0``, and ``IRQ_ENABLE in the first
       frames after`` the reset ``read 3, expected 7``
   * - ``reset_chip``
     - ``IRQ_STATUS after a discard before rst_n read 0``, ``REVISION in the first frames after rst_n read 0``

On a scratch copy of the patched RTL in which the clear wins over the event, ``limits`` fails with gaps of 5 core cycles
in 6 of the 30 clears and no clear that left ``irq`` high, and ``spi`` still passes.

Run ``eco1-function`` is ``signoff run signoff/vcs_chip_eco1.toml --only lock,design,bench,coverage,mutants`` on the
patched copy of commit ``d0ba004``. Every check passed. Release 1.2's figures are those of route-31's sign-off, except
the simulated times, which come from run ``base-function`` (``signoff run signoff/vcs_chip.toml --only
lock,design,bench`` on the same base sources, passed).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, route-31
     - revision 1, eco1-function
   * - simulated, twelve runs
     - 5.5 ms
     - 8.4 ms
   * - simulation wall clock, twelve runs
     - 5.2 s
     - 7.0 s
   * - ``limits`` simulated
     - 228 us
     - 2,685 us
   * - coverage, lines
     - 100% of 717
     - 100% of 718
   * - coverage, branches
     - 99.64% of 278
     - 100% of 279
   * - mutants, all
     - 27 of 30
     - 26 of 30
   * - mutants, control
     - 17 of 20
     - 17 of 20

On the patched RTL ``irq`` rose 92.0 to 107.9 ns after the eight transfers of ``drop_irq_between_frames``. In
``drop_clear_meets_discard`` 6 of the 30 clears met a discard, and the others left ``irq`` low for 1, 2, 3 and 4 core
cycles 5, 6, 7 and 6 times.

The draw is the same as release 1.2's, and none of its mutants lies in the lines that revision 1 changes. The one
difference is mutant 24 (``core_in_reset`` never reset), which route-31 proved equivalent and which this run left a
survivor, because its proof did not end in time on a loaded host. The saturation of ``DROP_COUNT`` also reaches
the counter branch that the base bench leaves uncovered.

A second draw (``--seed 2``, mutants alone) caught 21 of 30 and 15 of 20, below the bar of 26 for the whole draw. Its
two mutants in the interrupt logic of ``spi_port`` (the register space decode of the ``IRQ_STATUS`` clear inverted, and
``irq`` stuck at 0) were caught in ``reset_chip``. Its nine survivors of the whole draw lie in the sorter, the queue
manager, the stamp unit, a bank, a synchronizer, the rate memory and the reset sequencer, none in the lines of
revision 1. Two mutants of the new lines made by hand were caught in ``spi`` and ``reset_chip``: bit 2 of
``IRQ_ENABLE`` held at 1 in the ``irq`` term, and bit 2 of ``IRQ_ENABLE`` reset to 1.

Not checked, and weaknesses:

* The bench sees a discard only through its transfer, so the two cycles from the event to ``irq`` are checked within a
  window six core cycles wide.
* A clear that met a discard is told from the pins by ``irq`` staying high. A clear that did nothing would look the
  same, and only the other clears of the sweep show that the write works.
* A clear of ``DROP`` during a core reset is not tried, because a frame takes longer than the reset and the
  initialization together.
* The ``DROP_COUNT`` clear that meets a discard is not tried, as in the base bench.
* Around core resets with arrivals still in the scoreboard, and around arrivals that may or may not be discarded, the
  model leaves bit 2 open, so those reads check bits 0 and 1 only.
* ``limits`` now simulates 2.7 ms, which the mutants check repeats for every mutant that it runs.

Reference model
~~~~~~~~~~~~~~~

The reference model (``model/vcs_model.py``) takes the revision as a setting in ``SpiRegisters``: one call per core
cycle with that cycle's events and register access, for ``IRQ_STATUS``, ``IRQ_ENABLE``, ``irq``, ``DROP_COUNT``,
``REVISION`` and the unlisted addresses. Fifteen tests (26 cases) in ``model/test_vcs_model.py`` run each rule on both
revisions, and one ties ``DROP_COUNT`` to the slot model's discards under random traffic (1,900 drops).
``tests/cases/model_register_mutants.py`` runs the tests on 13 wrong copies of the model (the revision swapped, the
clear winning over the event, ``irq`` not registered and others) and fails unless every new test fails on one of them;
it is run by hand, not in CI (32 s).

Checks on the changed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 (commit ``dee117a``), ``make eco-signoff`` ran every own check of the base on revision 1's final database (``OWN_CHECKS``, section Project
checks), from the patched copy, so that the gate-level bench, the four-state check and the idle power take the patched
bench and the scan shift takes the base's chains, which the change keeps. The base's self-tests are not repeated, since
the checks are the same. Two checks of the change's own stages follow, each with a bad input:

* ``eco-masks-selftest``: a copy of the base's GDS with a 2 um square added on TopMetal2 must fail on 134/0 alone and
  pass once TopMetal2 is allowed, and a GDS cut short must stop with status 2.
* ``eco-splice-selftest``: a copy of the edited database in which one held net has lost its wire and another a pin
  must stop the splice with both named.

Both refused their bad inputs on route-32's build folder (``runs/revision_1.rst``), and every own check passed on the
changed layout in run change-2.

Resets, SPI and the departure FIFO
----------------------------------

These cases check the SPI port across a core reset, the departure FIFO's refill, the reset sequencer's release and the
PLL model. Each was seen to fail on the RTL and PLL model of commit ``4c248ff``, before their repair, with the bench
built as sign-off builds it.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - run
     - case
     - checks
   * - ``reset_lock``
     - ``rate_accesses_in_one_reset``
     - Two and three rate writes to connections 11 to 13 in one lock loss, a queue-length or rate read in place of the
       second frame (it must read 0), and two and three writes in a soft reset prolonged by a lock loss. Every write is
       read back after the ports reopen. Before the repair: ``rate of connection 11 read 500 (0x01f4), expected 1100
       (0x044c)``, ten errors over the six cases.
   * - ``reset_lock``
     - ``rate_write_as_lock_falls``
     - The edge that samples bit 32 of a write to connection 11 is held until ``pll_lock`` falls and given 4 to 28 ns
       later, then a write to connection 12 follows during the lock loss. Both must be read back. Before the repair,
       leads of 10 to 18 ns lost the second write and leads of 20 to 28 ns the first.
   * - ``reset_lock``
     - ``lock_falls_after_reference_stops``
     - ``pll_lock`` must fall within 160 ns of the last rising edge of ``ref_clk``, also when the reference stops 100 ns
       after a relock that followed an 8 us stop. Before the repair: ``pll_lock fell 3484.7 ns after the last rising
       edge of ref_clk``.
   * - ``reset_core``
     - ``rate_read_across_initialization_end``
     - A rate read swept in 40 ns steps across the end of the initialization after a soft reset, each timing twice. It
       must read 0 when bit 10 is sampled more than 150 ns before the ports reopen, the stored value when more than
       100 ns after, one of the two in between, and the same value at the same timing. Before the repair: ``rate read
       requested 527.0 ns before the ports reopened read 321, expected 0``, 20 errors.
   * - ``limits``
     - ``single_credit_refills_departure_fifo``
     - 40 cells on connection 1 with no credit (queue length 24), then one credit at a time must leave 23 and 22.
       Before the repair: ``queue length of connection 1 after single credit 1 read 24 (0x0018), expected 23``.
   * - ``limits``
     - ``single_credit_frees_a_buffer``
     - With 2,048 buffers in use and the departure FIFO full, one credit must free a buffer for the next arrival,
       which is queued and not discarded. Before the repair: ``DROP_COUNT ... read 121 (0x0079), expected 120``.
   * - ``reset_chip``
     - ``soft_reset_as_initialization_ends``
     - A soft reset whose bit 32 comes 30 to 118.5 ns before the ports would reopen after a lock loss, in 60 steps of
       1.5 ns (about a fifth of a core cycle). The pins do not show a core reset, so the bound check below judges it.
       The steps that find the ports reopening are held to the bound of 13 ``fabric_clk`` cycles.

Two bound checks in ``tb/vcs_checks.sv`` serve these cases. The first fails when the core reset (the reset pin of the
arrival FIFO's write pointer synchronizer) is low while the fabric hold (the second stage of its synchronizer) is
low, or while ``arr_ready`` or ``dep_valid`` is high, outside ``rst_n`` and test mode. Before the repair it reported
``core reset low while the fabric hold is low`` and ``arr_ready 1 dep_valid 0 while the core is in reset`` in
``reset_chip``. The second holds every period of the PLL output at the core clock multiplexer within 10% of 7.349 ns,
and reported ``PLL output period 18.371 ns`` after each restart of the reference before the repair.

The latencies of the interface are held by the port closing check of the bench (Testbench) and by the arrival take
and rate write checks (Bound checks). In run ``function-38`` (``signoff run signoff/vcs_chip.toml --only
bench,coverage,mutants`` on commit ``5a6634e``) they measured:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - latency
     - bound
     - worst seen
     - runs and count
   * - soft reset to ports closed
     - 8 ``fabric_clk`` cycles
     - 6
     - ``reset_core`` (92), ``reset_lock`` (15), ``reset_chip`` (29)
   * - fall of ``pll_lock`` to ports closed
     - 8 ``fabric_clk`` cycles
     - 7
     - ``reset_lock`` (41), ``reset_chip`` (66)
   * - request as the ports reopen to ports closed again
     - 13 ``fabric_clk`` cycles
     - 9
     - ``reset_chip`` (36), ``reset_lock`` (7)
   * - transfer to arrival taken, less 5 for each arrival ahead
     - 15 core cycles
     - 11
     - ``ecc`` (669), ``reset_chip`` (2,438), both with ``+bound_checks``
   * - bit 32 to rate write in the rate memory
     - 11 core cycles
     - 10
     - ``ecc`` (49), ``reset_chip`` (33), both with ``+bound_checks``

The same run passed bench (17 of 17 items, the twelve runs simulating the same time as before), coverage (100% of
lines and branches, by the design's own bench alone as well) and mutants (26 of 30 over all modules and 17 of 20 in
control logic, with survivors 6, 24, 26, 27, 97, 105 and 108).

The runs of the extra bench count their own closings (``reset_chip`` with ``+bound_checks`` needed at most 6, 7 and 9
cycles as well). The two soft resets of ``ecc`` end a halt, where the full arrival FIFO already holds ``arr_ready``
low. Each check was seen to fail once on a scratch copy of the RTL, kept outside the repository and built with the
same bench:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change to the scratch copy
     - first failure
   * - three more ``fabric_clk`` flops on the fabric hold
     - ``reset_core``: ``arr_ready 1 dep_valid 0 8 fabric_clk cycles after the edge that samples bit 32 of the soft
       reset at 206281.5 ns, bound 8``. ``reset_lock``: the same ``after the fall of pll_lock at 37757.0 ns``.
   * - a request that meets the release of the fabric hold waits 16 more core cycles
     - ``reset_chip +seed=3``: ``arr_ready 1 dep_valid 0 13 fabric_clk cycles after the edge that samples bit 32 of the
       soft reset at 628426.6 ns, bound 13``, in ``soft_reset_as_initialization_ends``. ``reset_lock`` fails the same
       way in ``lock_loss_as_ports_reopen``, and ``reset_core`` passes.
   * - an arrival taken only when it already waited at the previous slot's first cycle, and two more core flops on the
       SPI request
     - ``ecc +bound_checks``: ``arrival transferred at 43410.0 ns not taken within 15 core cycles and 5 for each arrival
       ahead`` and ``rate write to connection 2 reached the rate memory 12 core cycles after bit 32, bound 11``.

Not checked, and weaknesses:

* The arrival take and rate write checks run only in the two runs of the extra bench, so a release counts neither.
  Register writes are not timed, and neither is a rate write in test mode.
* The arrival take check counts the arrivals ahead from its own queue of transfers. After a failure it empties the
  queue, so later arrivals of the same burst are judged with fewer ahead than they have. It does not act from a reset
  request until the ports reopen, nor while a halt is allowed.
* A rate write is matched by address and bits 15 to 2 of its value, so a write-back of the same value within the 11
  cycles would stand in for it.
* The closing bound of a lock loss leaves one cycle, since a lock loss needed 7 of its 8 cycles in these runs.
* A request just after ``arr_ready`` has risen is held to 8 cycles, not 13. The interface does not say where "as the
  ports reopen" ends, and every such request of these runs closed the ports within 8.
* The soft reset sweep moves the request in steps finer than a core cycle, but the ``fabric_clk`` phase of each step
  follows from the free-running clocks and is not set. The worst case of the design's synchronizer phases is
  therefore not shown to be reached. A fall of ``pll_lock`` in the last cycles of initialization cannot be placed to
  within a core cycle through the PLL model, so ``lock_loss_as_ports_reopen`` keeps its 20 ns steps.
* A soft reset alone ends (about 2.1 us) before a second frame reaches bit 32, so several writes in one reset are
  tried in lock losses and in a soft reset prolonged by a lock loss.
* The read crossing is judged by the outcome's timing class. A two-state RTL simulation cannot show a mix of old and
  new bits, and with 40 ns steps only one or two reads of a sweep land in the band where either value passes.
* In test mode the SPI port runs on ``fabric_clk``, so six SCK periods are six core cycles, fewer than the read's
  bound, and a second rate write within the 256 cycles of the rate clear after ``rst_n`` would find the request slot
  full and be lost. No case tries SPI accesses in test mode.

Project checks
--------------

Sign-off measures most targets itself. These checks cover what it does not, and each has a self-test that runs it on
a bad input and must see it fail. All run from ``make own-checks``, which ``make signoff`` calls after the sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - target
     - what it measures
     - bad input of the self-test
   * - ``check-fourstate``
     - Icarus, four-state, on the final netlist with the kit's models: every input unknown at power-up, then reset,
       traffic and an SPI read; ``arr_ready``, ``dep_valid``, ``irq``, ``pll_lock`` and ``spi_miso`` must stay 0 or 1
       for 7.5 us after reset.
     - the credit counter's reset tied off in a copy of the netlist
   * - ``check-scan-shift``
     - traces each chain of ``scan_chains.txt`` through the final netlist, then shifts a different random pattern
       through all 16 chains at 40 ns with ``test_mode``, ``scan_en`` high and ``spi_cs_n`` low. Each chain must give
       its pattern back after exactly its length.
     - two chains broken in a copy of the netlist
   * - ``check-clock-figures``
     - core insertion from ``u_pll/CLK_OUT`` (3.0 ns) and skew (0.6 ns) over registers and SRAMs, fabric insertion
       from the pad (3.5 ns), at each corner with that corner's parasitics, midway between early and late arrival
     - one register behind twenty buffers
   * - ``check-idle-power``
     - the ``workload`` run in Verilator on the final netlist, one VCD for its idle window and one for its
       full-load window, OpenROAD power at the typical corner over standard cells; idle over load at most 15%
     - the two windows swapped
   * - ``check-core-drop``
     - PSM static drop on ``VDD`` and ``VSS`` of the final database, fed only at the five core supply pad pairs, with
       the instance power of ``check-idle-power``'s load window at the typical corner; at most 3% of 1.20 V
     - a single ``VDD`` strap left between the pad ring and the core ring, its vias cut to one cut
   * - ``check-tm2-spacing``
     - 5 um between TopMetal2 shapes where one is wider than 5 um and they run side by side for over 50 um
     - a wide strap moved to 3 um from its neighbour
   * - ``check-vddpll-drop``
     - the static drop of ``VDDPLL`` and ``VSSPLL`` from the pad pin to the PLL pin at 4 mA, on the drawn wires with
       the technology LEF's resistances, against 2% of 1.08 V
     - the via arrays of ``VDDPLL`` cut to one cut
   * - ``check-floorplan-final``
     - the floorplan check on the routed database, with the PLL keep-out free of other nets' wiring, and the decap
       cells exactly those of the decap stage's report, each locked in its place, and the report at the planned target
     - the placed-database self-test (a cell and a wire in the keep-out, an SRAM turned R90, a decap cell without a
       report), and a copy of the decap stage's database with one decap cell removed and another unlocked
   * - ``check-gate-bench``
     - the bench's twelve runs in Verilator on the final netlist, with level-sensitive reset models for the reset
       flops, from three random power-up states and from all ones; every run must end with ``BENCH PASS``
     - a flop changed to a cell with no reviewed model; the model test on the Liberty view's flops; bits 4 and 5 of
       the departing descriptor swapped at the scan-out muxes, ``workload`` from every start

The flow also stops on its own on one fault that sign-off would find later. ``flow/spef_opens.py`` reads a SPEF and
names every net whose resistors leave a pin apart from the others. The ECO route takes such nets of the first route's
extraction out and routes them again, and the final stage fails if its own extraction splits any net. ``make ci``
runs its self-test (``spef-opens-selftest``) on a written SPEF with one split net and on one cut short inside a net.

The SDC sets no slew limit on clock paths, so no clock-slew measure of our own is needed; sign-off's ``clocks`` check
holds clock pins to 150 ps at the typical corner.

Static drop on the core supplies
--------------------------------

Sign-off's ``ir`` check takes the activity of its ``power`` check, which does not build on the final netlist, so
``check-core-drop`` stands in for it. It runs OpenROAD's PSM (``analyze_power_grid``) on ``VDD`` and ``VSS`` of the
final database and fails when the worst drop on either net is above 3% of 1.20 V (36 mV). We use the typical corner
(1.20 V, 25 C), because that is where the full-load power is measured.

The current comes from the load-window VCD that ``check-idle-power`` dumps from the final netlist. The check reads
that run's output and does not simulate again, so ``check-idle-power`` must have run first. The check fails if the
VCD, its window limits or the load figure are missing, if the VCD was simulated from another netlist, or if its own
standard-cell power differs from the load figure by more than 0.5%. OpenSTA gives each instance's power from that
activity with the typical Liberty views, the typical parasitics and the functional constraints (``clk_core`` at
7.348 ns), and PSM turns it into current at 1.20 V. On run route-11:

.. list-table::
   :header-rows: 1

   * - instances
     - power in the load window
     - current
   * - standard cells (163,030)
     - 27.614 mW
     - ``VDD`` and ``VSS``
   * - SRAMs (10)
     - 8.150 mW
     - ``VDD`` and ``VSS``
   * - PLL
     - 4.801 mW
     - none, it is on ``VDDPLL`` and ``VSSPLL`` (``check-vddpll-drop``)
   * - pad cells (247)
     - not computed
     - none

PSM feeds a net at its block pins. The check replaces the bond pads' pin markers with pins on the core-side shapes of
every ``sg13g2_IOPadVdd`` ``vdd`` pin (Metal3 to TopMetal2) and every ``sg13g2_IOPadVss`` ``vss`` pin (Metal3 to
TopMetal1), so each net is fed at its five pads and nowhere else. From there the current runs along the pad ring's
rails, which PSM builds from the IO cells' pin shapes, through the TopMetal2 straps between the pad ring and the core
ring, and into the grid. These straps exist on the west and east sides only, so the pads on the north and south sides
reach the core ring through the pad ring. The database holds the flow's signal-wire fits as layer resistances, so the
check puts back the technology LEF's values (Metal1 0.135, Metal2 to Metal5 0.103, TopMetal1 0.021 and TopMetal2
0.0145 ohm per square, 20 ohm per cut for Via1 to Via4, 4 for TopVia1 and 2.2 for TopVia2).

We ran ``make check-core-drop`` on the final database of run route-11 and the output of that run's
``check-idle-power``. It took 1 min 57 s on 4 threads, and the self-test 2 min 15 s.

.. list-table::
   :header-rows: 1

   * - net
     - worst drop
     - where
     - worst in the pad ring
     - worst at the SRAMs
   * - ``VDD``
     - 3.24 mV (0.270%)
     - (1084.8, 737.1) um, Metal1 rail
     - 1.31 mV
     - 2.93 mV
   * - ``VSS``
     - 2.88 mV (0.240%)
     - (1121.3, 499.0) um, Metal1 rail
     - 1.35 mV
     - 2.50 mV

Both worst points lie in the southern third of the core near the middle of its width, the part farthest from the
west and east straps. About 1.3 mV of the drop is in the pad ring. Fed at every TopMetal2 node instead (PSM's
``-source_type FULL``, tried once by hand on the same inputs), the worst reads 0.99 mV on ``VDD`` and 0.64 mV on
``VSS``, so about two thirds of the drop lies between the pads and the TopMetal2 straps.

The self-test keeps one of the 42 ``VDD`` straps between the pad ring and the core ring (21 on each side) and cuts its two TopVia2 arrays
to one cut each. ``VDD`` then fails at 158.34 mV (13.195%) and ``VSS``, which is unchanged, passes.

The check has these weaknesses:

* The drop is static, averaged over the 80.8 us load window. Peaks at clock edges, decoupling, the package and the
  bond wires are not modelled, and the sources are ideal.
* The pad cells carry no current. OpenSTA gives one power figure per pad cell (37.4 mW together in the load window,
  most of it from the output drivers' 10 pF loads on ``iovdd``), which cannot be split between its supplies, so their
  own draw from ``vdd`` is left out. Without the pads' Liberty views the core nets into the pads also lose the pads'
  pin capacitance, which puts the standard-cell power 0.07% below ``check-idle-power``'s figure.
* The corner cells show their rails only as stubs at the cell edges, and PSM joins the ports of one pin through
  1 mohm, so the rail around each corner is taken as a short. About 60 um of rail on four layers is near 0.05 ohm,
  which would add under 2 mV even with all 30 mA through one corner.
* The SRAMs' current is spread over their supply pin shapes, and their own grid is not modelled.
* Only the typical corner is solved. At the slow corner the percentage would be higher, but its power is not measured.

Bench on the final netlist
--------------------------

Sign-off's ``gatesim`` cannot build the final netlist, because the kit model of each analog supply pad becomes
``assign x = x`` once the netlist is flattened. ``check-gate-bench`` runs the unchanged bench on that netlist instead,
in one Verilator build made with ``--x-initial unique``. The runs are read from the bench's plusargs in ``design.json``,
and each runs from four power-up states, four runs at a time.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - start
     - runtime plusargs
     - power-up state
   * - ``seed101``, ``seed102``, ``seed103``
     - ``+verilator+rand+reset+2 +verilator+seed+N``
     - every four-state variable random
   * - ``ones``
     - ``+verilator+rand+reset+1``
     - every four-state variable at 1

The cell models come from three places:

* Combinational standard cells are written by Yosys from the functions of the kit's Liberty view, as in
  ``check-idle-power``.
* Every cell that the Liberty view gives a flop, latch or state table is removed from that set. The reset flops and
  the lockup latch (``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2``, ``sg13g2_dfrbpq_1``, ``sg13g2_dllrq_1``) come from
  ``checks/gate_bench_cells.v``, the clock gates from ``checks/idle_power_cells.v``. A sequential cell of the netlist
  that is in neither file fails the check before the build, and so does a module defined twice. Route-11's netlist
  uses ``sg13g2_sdfrbpq_1``, ``sg13g2_sdfrbpq_2`` and ``sg13g2_slgcp_1``, so the other two models are exercised by the
  model test only.
* The bond pads, the kit's IO and SRAM models and the PLL model are those of ``check-idle-power``.

``checks/gate_bench_cells.v`` is used by this check only, so the idle power check and its recorded figures are
unchanged. That check runs from the zero start, where every flop of the netlist already holds its reset value.

Reset flop model
~~~~~~~~~~~~~~~~

The models follow the cells' Liberty functions. The scan flops take ``SCD`` when ``SCE`` is high and ``D`` otherwise,
on the rising edge of ``CLK``, and clear on ``RESET_B`` low. The lockup latch is open while ``GATE_N`` is low and clears
on ``RESET_B`` low.

The models from the Liberty view were not usable here, because Verilator applies an asynchronous reset only on an edge
of the reset net. The bench holds ``rst_n`` low from time zero, so a reset net that powers up already asserted has no
edge, and its flops kept their power-up values until their clock ran. In the cell the reset acts on the level. Our
flop model therefore holds ``Q`` at 0 while ``RESET_B`` is low and clears its state when ``RESET_B`` rises, which is
the state the cell leaves reset with. A flop that is out of reset at time zero keeps its power-up value until it is
clocked, so the random and ones starts still reach it. The latch is written as a level-sensitive process and needs no
such step.

The check first runs a model test (``checks/gate_bench_models.sh`` with ``tests/cases/gate_bench_cells_tb.sv``) from
the four starts. It must see:

* ``Q`` at 0 from time zero while the reset is low, with and without a clock, and still 0 after the release until the
  next clock edge;
* ``D`` or ``SCD`` captured as ``SCE`` selects, and ``Q`` cleared at once when the reset falls between clock edges;
* the latch closed to 0 in reset, transparent with ``GATE_N`` low and holding with it high;
* a flop outside reset at the power-up value, all ones from ``ones`` and neither all 0 nor all 1 over 32 flops from a
  seed.

A run passes with exactly one ``BENCH PASS``, no ``BENCH FAIL`` and exit status 0. A crash, a time-out (900 s per run)
or a missing line fails it. The bench's ``int`` and ``bit`` variables keep 0, and each of its four-state variables is
written before it is read, so the start reaches the design and its models only. A module bound into the bench prints the
power-up value of a variable that is never assigned, and the run fails when that value does not fit its start (all ones,
or random and different for each seed), so a build or a command line that drops the start cannot pass.

Results on route-11
~~~~~~~~~~~~~~~~~~~

On run route-11's final netlist every run passes from every start, 48 of 48. The build took 602 s and the 48 runs 99 s,
719 s for the whole check on 4 threads.

The self-test on the same netlist took 687 s, nearly all of it the build of the swapped netlist (638 s):

* the netlist with one ``sg13g2_sdfrbpq_1`` changed to ``sg13g2_sdfrbp_1`` stops before the build, with no reviewed
  model for that cell;
* the model test on the Liberty view's flops fails from all four starts (from ``ones``, 32 of 32 flops read 1 in
  reset at 1 ns);
* ``workload`` on the swapped netlist fails from all four starts, each with 2,800 errors, the first at 437,220 ns
  (departure ``00029`` on connection 0 matches no waiting arrival).

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - run
     - simulated
     - wall time per start (s)
     - result, every start
   * - ``workload``
     - 622 us
     - 10 to 12
     - pass
   * - ``shares``
     - 1 ms
     - 22 to 25
     - pass
   * - ``collisions``
     - 357 us
     - 6 to 8
     - pass
   * - ``reset_core``
     - 500 us
     - 8 to 10
     - pass
   * - ``reset_lock``
     - 343 us
     - 6 to 7
     - pass
   * - ``reset_chip +seed=3``
     - 398 us
     - 5 to 6
     - pass
   * - ``spi``
     - 575 us
     - 9 to 10
     - pass
   * - ``ecc``
     - 588 us
     - 10 to 12
     - pass
   * - ``limits``
     - 228 us
     - 4
     - pass
   * - ``random +seed=1``
     - 238 us
     - 4 to 5
     - pass
   * - ``random +seed=2``
     - 233 us
     - 4 to 5
     - pass
   * - ``bypass``
     - 50 us
     - 1
     - pass

The same netlist with the Liberty view's flops passed 12 of 48 (the first version of this check, run route-11): the
eleven runs other than ``bypass`` from ``seed102``, and ``bypass`` from ``seed101``. Every miss began at power-up, for
example ``spi_miso`` high between frames at 700 ns from ``ones``. It is driven by ``read_shift`` in ``spi_port``,
whose reset ``frame_rst_n`` is low while ``spi_cs_n`` is high and whose clock ``spi_sck`` runs only inside a frame.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - flop model
     - random starts
     - ``ones``
     - all
   * - Liberty view, reset on the edge
     - 12 of 36
     - 0 of 12
     - 12 of 48
   * - ``checks/gate_bench_cells.v``, reset on the level
     - 36 of 36
     - 12 of 12
     - 48 of 48

Weaknesses of the check:

* The simulation has zero delay and two states, so it shows neither timing nor unknowns (``check-fourstate`` covers
  unknowns after reset).
* A flop in reset at time zero starts at 0, so the random starts reach the SRAMs and only those flops whose reset is
  high at power-up. The check does not count them.
* When ``CLK`` and ``RESET_B`` rise in the same time step, the flop model's result depends on the order of its two
  processes. In the cell this is a recovery violation, and neither result need match it.
* Three fixed seeds and all ones are four power-up states out of many.
* The check builds its own model, about 10 minutes, apart from the idle power check's traced build.
* The self-test runs one run from four starts on the bad netlist, and builds that netlist in full.
