Hold and slew at the SRAM inputs: route-11 to route-12
======================================================

Route-11's sign-off missed hold by 0.026 ns at one SRAM data input at the fast corner, in both modes, and found two
SRAM data inputs over the SRAM view's slew limit at the slow corner. The flow's post-route repair (``eco_repair``)
had read +0.081 ns of hold on the same path. Nothing in the flow timed the wires that sign-off times.

The hold path
-------------

``bank_flip_descriptor`` to ``u_bank[2]`` ``A_DIN[1]``, fast corner, func. We timed route-11's final database in
OpenSTA with the same Liberty views and SDC, once with sign-off's fast parasitics and once with the flow's
(``flow/final.tcl`` as it was then). Delays and arrival times in ns:

.. list-table::
   :header-rows: 1

   * - point
     - sign-off delay
     - sign-off arrival
     - flow delay
     - flow arrival
   * - ``clock_trunk_1/X``
     - 0.0937
     - 0.3047
     - 0.0811
     - 0.2919
   * - ``bank_flip_descriptor/CLK`` (launch)
     -
     - 0.9939
     -
     - 0.9466
   * - ``place12971/X`` (buf_1, 84 fF)
     - 0.1478
     - 1.5010
     - 0.1404
     - 1.4355
   * - ``A_DIN[1]`` (data arrival)
     -
     - 1.6304
     -
     - 1.5560
   * - ``clock_tap_1002/X`` (capture)
     - 0.2025
     - 0.8307
     - 0.1721
     - 0.7622
   * - ``clock_delay_66/X``
     - 0.2147
     - 1.0453
     - 0.1841
     - 0.9463
   * - ``A_CLK`` (capture)
     -
     - 1.3017
     -
     - 1.1999
   * - library hold time
     - 0.3511
     -
     - 0.3532
     -
   * - slack
     - **-0.0264**
     -
     - -0.0031
     -

The SRAM's fast Liberty view, the derates, the uncertainty, the propagated clocks and the SRAM clock's route were the
same in both. The parasitics were not. Sign-off extracts at nominal and scales only capacitance for its corners
(``C_UNIT`` 1.12 at slow, 0.88 at fast, resistance as extracted). The flow scaled resistance and capacitance
together, by 1.11 and 0.89, so at the fast corner every wire had 11% less resistance than sign-off's. The capture
clock's long wires (``clock_tap_1002`` to ``clock_delay_66``, 0.2147 ns against 0.1841) gained more from that than
the data path did, which made 0.023 ns of the 0.107 ns difference.

The other 0.084 ns came from the second route. ``eco_repair`` repaired hold on the first route's wires, and
``eco_route`` then took every wire out and routed the design again, so the data net and the SRAM's clock branch that
sign-off timed were not the ones that the repair had timed. No stage after ``eco_route`` looked at timing.

The slew misses
---------------

.. list-table::
   :header-rows: 1

   * - SRAM input
     - driver
     - net
     - slew at slow (limit 0.595 ns)
     - stage that left it
   * - ``u_bank[3]`` ``A_DIN[40]``
     - ``place12804``, sg13g2_buf_1, from design repair at placement, east of the bank column at (976, 1359)
     - 447 um routed (Metal3 110, Metal4 137, Metal5 199) for 143 um of half-perimeter, 107 fF of wire
     - 0.927 ns (typical 0.544, limit 0.476)
     - the second route, which took the net from the SRAM's bottom edge down into the channel, east on Metal5 to
       x = 1085 um and back, past a crowded east flank
   * - ``u_bank[4]`` ``A_DIN[26]``
     - ``_23364_``, sg13g2_xnor2_1, the last gate of the SECDED encoder
     - 111 um (Metal2 22, Metal3 90), 21 fF
     - 0.628 ns
     - the second route and the single-size gate: the xnor2_1 drives the SRAM pin directly, with a slow input

Neither net was over its limit on the estimates that design repair judged, and design repair ran before the second
route. The 1.2 ns data slew limit of the repair session is not the cause: the SRAM pins keep their Liberty limit in
that session.

Fix
---

* ``extract_corners`` in ``flow/setup.tcl`` writes the corners as sign-off does (capacitance 12% up and down,
  resistance nominal), and ``eco_move``, ``eco_repair`` and ``final`` use it. The wire estimates of ``flow/rc.tcl``
  take the same factors.
* A new stage, ``eco_final``, after ``eco_route``. ``flow/extract.tcl`` extracts the second route's wires in a
  session of its own, because ``extract_parasitics`` rewrites the routed wires in memory and the detailed router
  then stops on them (DRT-1010, seen when both ran in one session). ``flow/eco_final.tcl`` reads those parasitics,
  gives every SRAM input above 0.476 ns (80% of 0.595) a stronger drive, sizes up slow buffers on paths within
  0.1 ns of failing setup (added during route-12, below), repairs design rules and then hold with a margin of
  0.05 ns, routes only the changed nets incrementally, and reports the ten worst hold endpoints at SRAM inputs
  before and after.
* The hold margin covers the new nets, which are timed on the placement estimate until they are routed. The sign-off
  command's help (``signoff help closing``, section ihp-sg13g2 at size) reports that a margin of 0.03 ns left nothing
  at sign-off, so we took 0.05 ns.

Three forms of the slew repair were tried on route-11's ``eco_route`` database (4 threads):

.. list-table::
   :header-rows: 1

   * - form
     - result
   * - every driver given a buf_4 beside it, or sized to buf_4
     - routed clean in 1,654 s; ``u_bank[7]`` ``A_DIN[23]`` went from 0.480 to 0.61 ns, because its buf_8 driver now
       drove a buf_4 that drove the wire
   * - a buf_4 at the SRAM pin for gates and large buffers
     - Metal2 and Metal3 shorts among the SRAM's pins; the router was still at 57 violations after 30 minutes
   * - the size up one step (buf_4 to buf_8, buf_8 to buf_16)
     - the legalizer found no room for the larger cells east of the column (DPL-0036)

The stage keeps the first form and leaves buf_8 and larger drivers as they are.


Ten worst hold endpoints at SRAM inputs
---------------------------------------

``make sram-hold`` (``flow/sram_hold.tcl``) times the final database at the fast corner in each mode, one session a
mode. Route-11, on sign-off's fast parasitics (slack in ns):

.. list-table::
   :header-rows: 1

   * - SRAM
     - input
     - func
     - shift
   * - ``u_bank[2]``
     - ``A_DIN[1]``
     - -0.0264
     - -0.0264
   * - ``u_bank[4]``
     - ``A_REN``
     - +0.0439
     - +0.0439
   * - ``u_bank[1]``
     - ``A_DIN[39]``
     - +0.0446
     - +0.0446
   * - ``u_bank[1]``
     - ``A_DIN[29]``
     - +0.0458
     - +0.0458
   * - ``u_bank[1]``
     - ``A_DIN[1]``
     - +0.0538
     - +0.0538
   * - ``u_bank[1]``
     - ``A_DIN[27]``
     - +0.0660
     - +0.0660
   * - ``u_bank[2]``
     - ``A_DIN[27]``
     - +0.0766
     - +0.0766
   * - ``u_state_ram``
     - ``A_DIN[5]``
     - +0.0869
     - +0.0869
   * - ``u_bank[4]``
     - ``A_DIN[6]``
     - +0.0977
     - +0.0977
   * - ``u_state_ram``
     - ``A_ADDR[1]``
     - +0.1034
     - +0.1033

Route-12, on the flow's final parasitics (``make sram-hold``), which here read lower than sign-off's:

.. list-table::
   :header-rows: 1

   * - SRAM
     - input
     - func
     - shift
   * - ``u_bank[4]``
     - ``A_DIN[11]``
     - +0.0073
     - +0.0073
   * - ``u_bank[7]``
     - ``A_BM[41]``
     - +0.0623
     - +0.0623
   * - ``u_bank[7]``
     - ``A_BM[40]``
     - +0.0624
     - +0.0624
   * - ``u_bank[7]``
     - ``A_BM[39]``
     - +0.0625
     - +0.0625
   * - ``u_bank[5]``
     - ``A_DIN[28]``
     - +0.0681
     - +0.0680
   * - ``u_state_ram``
     - ``A_ADDR[0]``
     - +0.0713
     - +0.0713
   * - ``u_bank[4]``
     - ``A_DIN[7]``
     - +0.0713
     - +0.0713
   * - ``u_state_ram``
     - ``A_DIN[5]``
     - +0.0716
     - +0.0716
   * - ``u_rate_ram``
     - ``A_ADDR[1]``
     - +0.0748
     - +0.0748
   * - ``u_bank[4]``
     - ``A_DIN[6]``
     - +0.0781
     - +0.0781

The worst of them, ``u_bank[4]`` ``A_DIN[11]``, was not among the ten worst before the stage (whose worst read
+0.063 ns) and read +0.0073 ns after its incremental route. On sign-off's fast parasitics (``make sram-hold
HOLD_SPEF=...``) the same endpoint reads +0.0295 ns, which is sign-off's worst hold, and the next SRAM input reads
+0.0841 ns. So on this database the flow's final parasitics read 0.022 ns lower than sign-off's at that pin, where on
route-11's wires they agreed; the cause was not traced.

Results
-------

On route-11's ``eco_route`` database, in the ``eco_final`` session (func, extracted as sign-off does):

.. list-table::
   :header-rows: 1

   * -
     - before
     - after
   * - worst setup slack
     - +0.130 ns
     - +0.103 ns
   * - worst hold slack
     - -0.041 ns
     - +0.032 ns
   * - SRAM inputs over 0.476 ns at slow
     - 27
     - none over the limit (0.595 ns)

``signoff run --only slack,electrical`` on that database, after ``flow/final.tcl``, read the same figures
(``setup_slack_ns=0.10317 hold_slack_ns=0.0317``), and both checks passed every item but the pending rows that
asked for their own removal. Before the fix the flow's stage read -0.041 ns where sign-off read -0.026 ns on the
same wires; the 0.015 ns by which the flow was more pessimistic there was not traced.

Run route-12
------------

``make THREADS=8 RECORD=1 signoff`` from an empty build folder, started at 21:24 on commit ``7bd0629`` in a checkout
of its own. Before the run reached ``eco_final``, the checkout was moved three times to later commits, each
changing only ``flow/eco_final.tcl`` among the flow's inputs, together with documents, the pending list and the
project's checks; every earlier stage's inputs are the same at all four commits, so their results stand for the
last one (``a1a40ab``). Twice the run was stopped in ``eco_final`` and started again with the same command in the
same folder, which redid only ``eco_final`` and what follows it:

* ``eco_final`` found the second route 0.100 ns short of setup at ``u_bank[7]`` ``A_ADDR[6]``, where ``eco_repair``
  had read +0.253 ns on the first route's wires (the new corner parasitics gave the first route -0.185 ns where
  route-11's gave -0.528). The stage repaired only design rules and hold, so it was stopped and setup repair added.
* ``repair_timing -setup`` then stopped on the incremental global route (GRT-0703). The path ran through four
  buf_1 from placement repair on nets of 120 to 160 fF with slews of 0.76 to 1.00 ns, so the stage now sizes up
  every buf_1 or buf_2 with a slew over 0.5 ns on a path within 0.1 ns of failing; that selected exactly those four,
  and the estimate after the edits read +0.245 ns.

Its sign-off run ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 156 s
   PASS  electrical   19 of 19 items passed, 151 s
   PASS  lvs          26 of 26 items passed, 1643 s
   PASS  drc          3 of 3 items passed, 3307 s
   SIGNOFF OPEN vcs_chip (not signed off): 24 passed; open: mutants, gatesim, routing, power, ir; not applicable:
   frozen, rebuilt, levels, faults, record

Every open check is on the pending list. ``record`` wrote ``runs/signoff.csv`` and compared nothing, because the run
had ``--record``. Against route-11's file:

.. list-table::
   :header-rows: 1

   * - figure
     - route-11
     - route-12
   * - ``setup_slack_ns``
     - 0.129595
     - 0.244902
   * - ``hold_slack_ns``
     - -0.026424
     - 0.029525
   * - ``cell_area_um2``
     - 731,103
     - 731,584
   * - ``wire_length_um``
     - 2,564,700
     - 2,562,030

The other 13 figures are unchanged. Mutants caught 25 of 30 again, with the DRC and LVS running beside them.

The run took 3 hours 53 minutes of wall time, about 27 minutes of it in the two stopped attempts and the changes
between them. Stage times (s, 8 threads), without the stopped attempts:

.. list-table::
   :header-rows: 1

   * - stages
     - time
   * - synthesis to global route
     - 989
   * - detailed route
     - 2,389
   * - ``eco_move``, ``eco_repair``, ``eco_shift_hold``
     - 196
   * - ``eco_route`` (second route)
     - 2,824
   * - ``eco_final`` with its extraction
     - 997
   * - ``final`` and ``gds``
     - 111
   * - sign-off (DRC 3,307, LVS 1,643, beside each other)
     - about 3,300
   * - ``make own-checks``
     - about 1,560 (all passed)

The move stage and the second route still earn their hour. ``make column-nets`` on route-12's global routes counts
211 nets across the column's channels (route-11: 212) and 7 a22oi and nand4 gates in the column. After the first
route, ``eco_move`` read -0.185 ns and still found 19 cells in the column on paths within 0.3 ns (nand4 gates and
buffers in one channel), and ``eco_repair`` took the moved design to +0.253 ns on its estimate. What would shorten
the run is the second route itself: it takes every wire out, because routing the repaired nets alone once stopped
on DRT-1010. That stop came from extraction in the same session, which ``eco_final`` now avoids, and the whole of
``eco_final``, with its incremental route of 51 nets, took 16 minutes. An incremental second route of
``eco_repair``'s 714 nets is the next thing to try.

Fast-corner capacitance
-----------------------

The difference left open above is the flow's own fast-corner extraction. ``extract_corners`` wrote the slow SPEF
after ``adjust_rc -cc_factor 1.12 -gndc_factor 1.12`` and then asked for the fast one with a factor of 0.88/1.12,
on the assumption that the second call compounds the first. OpenRCX applies each factor to the extracted values, so
the fast SPEF carried 0.786 of nominal capacitance. Sign-off writes one extraction for every corner and scales it
with the header (``*C_UNIT 0.88 PF`` at the fast corner).

The net at ``u_bank[4]`` ``A_DIN[11]`` (``net13549``, a buf_4 driving two SRAM data inputs and two buffers), total
capacitance in pF on route-12's final database, resistance 672.4 ohm in all five:

.. list-table::
   :header-rows: 1

   * - SPEF
     - written
     - effective
   * - flow, typical
     - 0.0900
     - 0.0900
   * - flow, slow
     - 0.1008
     - 0.1008
   * - flow, fast, before the fix
     - 0.0707
     - 0.0707
   * - flow, fast, after the fix
     - 0.0792
     - 0.0792
   * - sign-off, fast
     - 0.0900
     - 0.0792 (C_UNIT 0.88)

Over the first 1,559 nets above 1 fF the flow's fast SPEF averaged 0.7857 of typical and the slow one 1.12. With
the proc corrected (commit ``fb049c5``), route-12's final database extracted again reads +0.0295 ns of hold at
``u_bank[4]`` ``A_DIN[11]`` (``flow/sram_hold.tcl``, func), the same as sign-off. The error made the flow's fast-corner
hold repair in ``eco_repair``, ``eco_shift_hold`` and ``eco_final`` work against wires 10% lighter than sign-off's,
so it repaired more than was needed, and it made the fast-corner figures of ``check-clock-figures`` and the fast
hand-off SPEF too light. Run route-13 is the first on the corrected proc (run record Release 1.0).
