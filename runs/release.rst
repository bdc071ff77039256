Release 1.0: runs route-13 to route-15
======================================

Run route-13
------------

``make THREADS=8 signoff`` from a fresh clone of commit ``65b4bb8`` with an empty build folder, in one command. The
flow differs from route-12's in one place that moves the layout: ``extract_corners`` now gives the fast corner 0.88
of nominal capacitance, as sign-off does (run record Hold and slew at the SRAM inputs, section Fast-corner
capacitance). The clone lay outside the project's parent folder, so sign-off found no locked files to compare and
read ``lock`` as N/A; route-14 compares them.

The run took 4 h 1 min on 8 threads (14,455 s): 2 h 9 min from synthesis to GDS, an hour of sign-off (DRC 3,600 s
beside LVS 1,717 s), 85 s of views and the own checks, which all passed. Every stage up to the first route repeated
route-12 exactly. From the move stage on, the flow's hold repair saw the
heavier fast-corner wires:

.. list-table::
   :header-rows: 1

   * - stage
     - route-12
     - route-13
   * - ``eco_repair``, worst hold before repair (func, fast)
     - +0.012 ns, 66 endpoints inside the 0.1 ns margin
     - +0.035 ns, 49 endpoints inside the margin
   * - ``eco_shift_hold``, hold buffers
     - 76
     - 80
   * - ``eco_route`` (second route)
     - 2,824 s
     - 3,617 s
   * - ``eco_final``, setup on the second route's wires
     - -0.100 ns
     - -0.279 ns
   * - ``eco_final``, buffers beside SRAM input drivers
     - 6
     - 13
   * - ``eco_final``, after repair and incremental routing (flow's extraction)
     - +0.245 ns setup, +0.007 ns hold
     - +0.302 ns setup, +0.056 ns hold

Sign-off read the flow's figures exactly: setup +0.3020 ns and hold +0.0558 ns (route-12: +0.2449 and +0.0295, with
the flow's own hold reading 0.022 ns lower than sign-off's). LVS passed in 1,717 s and DRC in 3,600 s, and the run
went on to write the hand-off views (19 files, 85 s) and to run the own checks. Its verdict:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 177 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_queue_manager.u_bank[3].u_ram.u_sram/A_DOUT[34] 69.21 fF (at most 64)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_core.u_queue_manager.u_bank[3].u_ram.u_sram/A_DOUT[34] 69.21 fF (at most 64)
   OPEN  mutants      1 of 2 items passed, 505 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL vcs_chip (not signed off): 23 passed; failed: electrical; open: mutants, gatesim, routing, power, ir; not applicable: lock, frozen, rebuilt, levels, faults

Its mutants ran beside its own DRC and LVS and beside route-14's ``eco_final``, and caught 24: the proof that
``core_in_reset`` unreset changes no pin did not finish in its minute.

The miss is bank 3's ``A_DOUT[34]``. The second route took its net, one SRAM output and one flop 250 um away, to
66.6 fF of wire, and design repair leaves a net that a macro drives alone. Nothing in the flow looked at SRAM outputs
after the second route, and route-12's wires had kept every one below the limit. ``eco_final`` now puts a buf_4 at
each SRAM output above 80% of the 0.064 pF limit on the extracted wires (commit ``8b93fb5``). On route-13's second
route that buffers three outputs:

.. list-table::
   :header-rows: 1

   * - SRAM output
     - load on the second route (pF, slow)
   * - ``u_bank[3]`` ``A_DOUT[34]``
     - 0.0692
   * - ``u_rate_ram`` ``A_DOUT[17]``
     - 0.0627
   * - ``u_state_ram`` ``A_DOUT[48]``
     - 0.0515

Run route-14
------------

Three commands in a copy of route-13's build folder, whose stage stamps matched up to the second route because no
input of those stages differs between ``65b4bb8`` and ``8b93fb5``:

* ``make THREADS=8 final``, with ``flow/eco_final.tcl`` as ``8b93fb5`` commits it (the file was committed after this
  command, unchanged), which redid ``eco_final`` (1,044 s) and the final database;
* ``make THREADS=8 signoff`` on ``8b93fb5``, stopped in its GDS step after a few seconds, because it lacked
  ``RECORD=1``;
* ``make THREADS=8 RECORD=1 signoff`` on ``8b93fb5``, which found ``eco_final`` and the final database current and
  wrote the GDS, ran sign-off whole, wrote the hand-off views and ran the own checks.

A clean run of ``8b93fb5`` rebuilds the same earlier databases from the same inputs at the same thread count, but
that run was not made. Release 1.0 takes its figures from route-14.

Sign-off reads SIGNOFF OPEN with 24 checks passed, ``lock`` among them, and only the listed items open:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 155 s
   PASS  slack        42 of 42 items passed, 158 s
   OPEN  gatesim      12 of 13 items passed, 185 s
   OPEN  power        0 of 1 items passed, 210 s
   OPEN  ir           0 of 1 items passed, 210 s
   OPEN  routing      5 of 6 items passed, 410 s
   OPEN  mutants      1 of 2 items passed, 478 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  lvs          26 of 26 items passed, 1799 s
   PASS  drc          3 of 3 items passed, 3856 s
   SIGNOFF OPEN vcs_chip (not signed off): 24 passed; open: mutants, gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults, record

``record`` is N/A because the run wrote ``runs/signoff.csv`` anew. Its figures against route-12's record:

.. list-table::
   :header-rows: 1

   * - figure
     - route-12
     - route-14
   * - setup slack (ns)
     - +0.2449
     - +0.3015
   * - hold slack (ns)
     - +0.0295
     - +0.0558
   * - cell area (um2)
     - 731,584
     - 731,490
   * - wire length (um)
     - 2,562,030
     - 2,565,190
   * - DRC, LVS (s)
     - 3,307 and 1,643
     - 3,856 and 1,799

The flow's last report and sign-off now read the same setup and hold to three decimals (+0.302 and +0.056 ns). At the
fast corner the worst SRAM input hold is bank 4's ``A_DIN[7]`` at +0.0558 ns in both modes (``make sram-hold``), and
the worst SRAM input slew is 0.513 ns at bank 3's ``A_DIN[11]`` against 0.595 ns at the slow corner and 0.349 ns
against 0.476 ns at the typical corner (``make sram-slew``).

The project's own checks, from the same command, all passed (with their self-tests):

.. list-table::
   :header-rows: 1

   * - check
     - route-12
     - route-14
   * - ``check-clock-figures``, core insertion and skew, slow
     - 2.645 and 0.386 ns
     - 2.677 and 0.417 ns
   * - ``check-clock-figures``, fabric insertion, slow
     - 3.320 ns
     - 3.321 ns
   * - ``check-core-drop``, ``VDD`` and ``VSS``
     - 0.270% and 0.240%
     - 0.268% and 0.240%
   * - ``check-vddpll-drop``, ``VDDPLL``
     - 0.463%
     - 0.463%
   * - ``check-idle-power``
     - 4.43% (1.227 of 27.668 mW)
     - 4.43% (1.225 of 27.654 mW)
   * - ``check-gate-bench``
     - 48 of 48
     - 48 of 48
   * - ``check-scan-shift``, ``check-fourstate``, ``check-tm2-spacing``, ``check-floorplan-final``
     - pass
     - pass

The fast-corner figures of ``check-clock-figures`` moved most (core insertion 1.173 to 1.234 ns), because the fast
SPEF now carries 0.88 of nominal capacitance where route-12's carried 0.786.

Stage times of route-14's commands: ``eco_final`` 1,044 s, final database 29 s, GDS 75 s, sign-off about 66 minutes,
views 72 s, own checks about 45 minutes (beside route-13's own checks for the first 20). The second command took
6,817 s.

Not run or not checked: no clean run of ``8b93fb5`` in one command; the lock check of route-13 (N/A outside the
project's parent folder); the five open sign-off items as listed in the README.

Run route-15
------------

``make THREADS=8 signoff`` from an empty build folder on a clean checkout of commit ``4573e0d`` (flow of ``8b93fb5``),
placed in the project's parent folder so that ``lock`` compares the locked files, in one command. It started at 06:55
and ended at 11:10 on 2026-12-26 (15,321 s, exit 0). Beside it ran the tool-row retry below (its first four minutes, 4
threads), the first runs of the trial of ``runs/second_route.rst`` during its layout stages (6 threads, 07:00 to
08:48), and the trial's driver during its own checks (6 threads, from 10:20). Its sign-off, mutants included, ran with
no other layout run on the machine. Stage times (the route-13 column is route-14's folder, whose stages up to the
second route are route-13's and whose last stages are route-14's):

.. list-table::
   :header-rows: 1

   * - stages
     - route-13 and route-14
     - route-15
   * - synthesis to global route and its repair
     - 744 s
     - 788 s
   * - detailed route
     - 2,046 s
     - 2,105 s
   * - ``eco_move``, ``eco_repair``, ``eco_shift_hold``
     - 182 s
     - 181 s
   * - ``eco_route`` (second route)
     - 3,617 s
     - 3,744 s
   * - ``eco_final`` and its extraction
     - 1,044 s and 31 s
     - 994 s and 33 s
   * - ``final`` and ``gds``
     - 29 s and 75 s
     - 29 s and 78 s
   * - sign-off
     - about 66 minutes (DRC 3,856 s, LVS 1,799 s)
     - 72 minutes (DRC 4,313 s, LVS 2,057 s)
   * - views, own checks
     - 72 s, about 45 minutes
     - 82 s, 49 minutes

Every stage's log equals that of route-13's or route-14's folder line for line apart from paths, dates and times, and
``eco_final`` printed route-14's figures (setup -0.279 ns on the second route's wires, 15 buffers sized up, 13 beside
SRAM input drivers, 3 at SRAM outputs, 61 nets routed again, then +0.302 ns and +0.056 ns). The final database, DEF,
netlist and GDS are byte for byte route-14's, and the views differ from route-14's only in the SPEF date lines. The
layout picture made from route-15's final database equals ``runs/routed.png``.

Sign-off:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 150 s
   PASS  slack        42 of 42 items passed, 154 s
   OPEN  power        0 of 1 items passed, 170 s
   OPEN  ir           0 of 1 items passed, 170 s
   OPEN  gatesim      12 of 13 items passed, 228 s
   OPEN  mutants      1 of 2 items passed, 459 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   OPEN  routing      5 of 6 items passed, 504 s
   PASS  lvs          26 of 26 items passed, 2057 s
   PASS  drc          3 of 3 items passed, 4313 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN vcs_chip (not signed off): 25 passed; open: mutants, gatesim, routing, power, ir; not applicable: frozen, rebuilt, levels, faults

``record`` compared the run's main figures with route-14's in ``runs/signoff.csv``, and they are equal: setup
+0.301545 ns, hold +0.05583 ns, cell area 731,490 um2, wire length 2,565,190 um. The project's own checks printed
route-14's lines exactly, self-tests included.

Mutants caught 24 where route-14 caught 25. The difference is mutant 24, ``core_in_reset`` unreset, which changes only
an SRAM's pins while idle: route-14's sign-off set it aside and drew another, and route-15's left it a survivor, its
sequential proof (``dprove`` under a 20 s CPU limit) having ended with no result. A run of mutants alone on the same
sources with the machine otherwise running only route-15's DRC also read 24; one with ``patience = 12`` in a scratch
copy of the configuration read 24 as well, with the same 20 s limit on each proof, so the configuration's patience
does not reach it.

The tool rows were retried alone on route-14's database before route-15 (``signoff run --only
gatesim,power,ir,routing``, signoff 1.6d) and failed as before: ``Wire inputs its own output, creating circular logic
(wire x=x)`` at the analog supply pads' model, and 69 ports above Metal5.
