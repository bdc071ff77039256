Logic out of the bank column: runs route-9 to route-11
=======================================================

Route-8's seven setup misses (``closure.rst``) all run from ``bank_read_selected`` through the read-data AND-OR of
the eight banks. The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so a net with pins in two channels of
the bank column is routed out of one channel at the column's east side, past the banks and into the other. The
placer's wire model draws such a net straight across the banks, and so does every estimate before detailed routing;
the global placement put 176 of the AND-OR's a22oi and nand4 gates inside the column, between the capture registers
of the banks that each gate joins.

``make column-nets`` (``flow/column_nets.tcl``) counts the nets with pins in two or more channels, their
half-perimeter, and the a22oi and nand4 gates that stand inside the column. On route-8's final database: 552 nets,
235,156 um, 166 gates.

Run route-9
-----------

``make THREADS=8 signoff`` from an empty build folder on commit ``408511c``, in one command (log in the run's build
folder). Every stage repeated route-8: the move stage printed the same lines (``worst slack max -0.731``, ``eco move:
11 endpoints within 0.3 ns, 22 cells in the column on their paths``), and the repair stage read ``worst slack max
0.333``. Stage times: detailed route 1,869 s, second route 3,470 s.

The run took 3 hours 14 minutes, with route-10 and route-11 beside it for most of that time. Its sign-off run ended:

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 1919 s
   PASS  drc          3 of 3 items passed, 3813 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN vcs_chip (not signed off): 22 passed; open: mutants, gatesim, routing, antenna, power, ir, slack,
   electrical; not applicable: frozen, rebuilt, levels, faults

Every figure in its report equals route-8's (setup -0.875662 ns, hold +0.014238 ns, wire length 2,550,520 um,
1,049 DRC markers where the bond pads meet their I/O cells, all inside the kit's black boxes), and ``record`` passed
against ``runs/signoff.csv``. ``make own-checks`` then printed ``own checks: all passed``, with route-8's figures:
utilization 46.3%, idle over full load 0.0442, core insertion 2.734 ns and skew 0.465 ns at the slow corner, fabric
insertion 3.306 ns, 16 chains that shift exactly, ``VDDPLL`` drop 0.463%, and TopMetal2 spacing of at least 5.000 um.
Every miss is on the pending list. The bench of this run is the one before commit ``ab7d0e7``, and its mutants figure
(23 of 30) is route-8's.

The column move (run route-10)
------------------------------

Commit ``2b57d9c`` added a step after global placement: each cell inside the column that is joined to a cell in
another channel than its own, to cells in two channels, or (after the first moves) only to cells east of the column,
moves to the column's east side at the same height; cells with a pin on a macro, a pad or a net of over 100 pins,
tie cells and clock gates stay. It moved 265 cells (145 a22oi, 28 nand4, 14 a21oi, 62 buffers, 10 xnor2, 4 scan
flops and 2 others). Run ``route-10`` was ``make THREADS=8 RECORD=1 signoff`` from an empty build folder on that
commit.

At global route it looked right (table below), but the detailed router stayed at 364 violations from its fourth to
its eighth iteration, where route-9's reached 2 and then 0:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 791.
   [INFO DRT-0199]   Number of violations = 364.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing       89      8      6      0
   Short              226     29      2      4

The run was stopped there. Legalized from one x, the moved gates formed a pile at the mouth of the fourth channel,
where every channel's wires turn north or south: the densest 20 um square of the global-route database held 116
signal pins at 94% cell area (x 960 to 980 um, y 1,280 to 1,300 um), where the densest square elsewhere held 100 pins
at 63%. Commit ``df6c424`` took the move out of main.

The spread move (run route-11)
------------------------------

Commit ``53f57e5`` (first made on branch ``colmove3``) moves the same 265 cells, then places each at the mean height
of the cells that it is joined to (twice, so that chains of moved cells settle), in eight columns 10 um apart east of
the column. Its densest squares are ordinary logic (100 pins at 63%, away from the column). Run ``route-11`` ran on
that branch, whose flow files equal those of ``53f57e5``: ``make THREADS=8 route`` and then ``make THREADS=8 gds``
from an empty build folder, sign-off's timing, electrical, antenna and clock checks (``--only``, with their own
``--out``) to write the pending list, and then ``signoff run signoff/vcs_chip.toml --record`` and ``make THREADS=4
own-checks`` side by side. It is therefore not one ``make signoff`` command, and route-9 stands for that.

.. list-table::
   :header-rows: 1

   * - figure
     - route-9 (no move)
     - route-10 (move)
     - route-11 (spread move)
   * - nets across channels, detailed placement
     - 432 (192,453 um)
     - 173 (85,177 um)
     - 161 (76,408 um)
   * - nets across channels, global route
     - 488 (218,807 um)
     - 269 (126,253 um)
     - 212 (100,639 um)
   * - a22oi and nand4 gates in the column, global route
     - 176
     - 24
     - 7
   * - setup at global route (estimate)
     - -0.097 ns
     - -0.143 ns
     - -0.028 ns
   * - hold at global route (estimate)
     - +0.049 ns
     - +0.067 ns
     - +0.045 ns
   * - global-route wire length, overflow
     - 3,308,112 um, 0
     - 3,359,304 um, 0
     - 3,351,686 um, 0
   * - detailed route
     - 0 violations
     - 364 violations, stalled; stopped
     - 0 violations (2,484 s)

The setup figures at global route are the flow's estimate, which draws every net across the channels straight over
the banks; they are not a forecast of sign-off (route-8 read -0.097 ns there and -0.876 ns at sign-off).

On route-11's first route, the move stage (extracted wires) read ``worst slack max -0.528`` against route-9's
-0.731, and moved 20 cells from 19 endpoints within 0.3 ns. Three of the paths still ran through a nand4 at the
channel's west end (``_23134_``, ``_23139_`` and ``_23144_``, x 426 to 450 um in the fourth channel) and the buffers
after it: each nand4 and the buffer that timing-driven global placement put on its output are joined only to each
other and to cells east of the column, so neither counts as joined to another channel, and both stay. The next form
of the move should take every column cell that has no pin on an SRAM.

Sign-off on route-11's second route, against route-9:

.. list-table::
   :header-rows: 1

   * - item
     - route-9
     - route-11
   * - setup, every mode and corner
     - -0.876 ns, 7 endpoints (func, slow)
     - met, worst +0.130 ns
   * - hold, every mode and corner
     - met, worst +0.014 ns
     - -0.026 ns at 1 endpoint in both modes at the fast corner
   * - electrical
     - 2 SRAM input slews and 1 SRAM output load at the slow corner
     - 2 SRAM input slews at the slow corner, one of them also at the typical corner
   * - antenna
     - 1 net (ratio 265.3)
     - clean
   * - clocks
     - pass, 13 of 13
     - pass, 13 of 13

The hold miss runs from ``bank_flip_descriptor`` to ``u_bank[2]``'s ``A_DIN[1]``: the SRAM's clock arrives 0.31 ns
after the register's and its hold time is 0.351 ns, and the repair stage's estimate had left +0.081 ns. The slew
misses are at ``u_bank[3]`` ``A_DIN[40]`` (0.927 ns, limit 0.595) and ``u_bank[4]`` ``A_DIN[26]`` (0.628 ns), on
write-data nets. None was traced further in this run.

The whole sign-off run and the project's checks ended:

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 1716 s
   PASS  drc          3 of 3 items passed, 3454 s
   SIGNOFF OPEN vcs_chip (not signed off): 22 passed; open: mutants, gatesim, routing, power, ir, slack, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

   own checks: all passed

``record`` is not applicable in a run with ``--record``, which wrote ``runs/signoff.csv``. Against route-9: cell
area 731,103 um2 against 728,487, wire length 2,564,696 um against 2,550,520, the same 1,049 DRC markers inside the
kit's black boxes, mutants 25 of 30 with the bench of ``ab7d0e7`` against 23 with the bench before it. The project's
checks: utilization 46.4%, core insertion 2.733 ns and skew 0.451 ns at the slow corner, fabric insertion 3.327 ns,
idle over full load 4.43% (1.225 mW against 27.633 mW), 16 chains that shift exactly, no control output unknown,
``VDDPLL`` drop 0.463%, and TopMetal2 spacing of at least 5.000 um. LVS extraction has the same two merge lines for
the PLL's supplies as route-8 (``closure.rst``).

Next
----

* A delay cell on ``u_bank[2]``'s ``A_DIN[1]``, as a scripted ECO on the routed database, for the 0.026 ns hold miss.
* The column move should take every column cell that has no pin on an SRAM, which also takes the nand4 and buffer
  pairs.
* The two SRAM input slews, net by net.
* One ``make signoff`` command from an empty build folder on the current flow.
