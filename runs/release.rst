Release 1.0: runs route-13 and route-14
=======================================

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
