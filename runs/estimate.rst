Global-route estimate against extraction: runs estimate-20 and pad-net-probe
===========================================================================

Release 1.2 is to repair design rules, setup and hold at global route and then route once, so the repair at global
route needs margins that cover what the estimate misses. We measured the estimate on route-20's layout (release 1.1),
whose first detailed route was extracted before any ECO changed it. The global route of ``global_route.odb`` was
timed with ``estimate_parasitics -global_routing`` exactly as ``flow/global_route.tcl`` makes it, and the same
endpoints, clock sinks and nets were timed on ``detail_route.odb`` with the slow and fast SPEF that
``eco_move_extract`` wrote from it. Both sides use the flow's corners (``read_kit_corners``) and wire values
(``set_flow_rc``) in each of the three modes. Route-20's databases and extraction were copied into this branch's build
folder and read there. The global route was run again in each session rather than read from the guides. It
repeated the flow's log exactly (3,401,114 um, worst setup +0.170 ns, worst hold +0.083 ns).

The command was ``make THREADS=2 estimate-report``, then with the first route's extraction in ``eco_move/`` (the target now takes it from ``eco/``, where the release 1.2 flow writes it, or from ``ESTIMATE_SPEF_DIR``): six OpenROAD sessions of ``flow/estimate_report.tcl``, 63 s to
103 s each and 8 minutes in all, then ``flow/estimate_compare.py``. The comparison it writes holds every table
behind the figures below, and is committed beside this record as ``estimate_tables.txt``.

Differences are extracted minus estimated. A negative slack difference means the estimate was optimistic, and a
load or slew ratio above 1 means the extraction is heavier.

The two netlists
----------------

The extracted database differs from the global-route database only by the antenna diodes that ``repair_antennas``
added after the detailed route: 144 ``sg13g2_antennanp`` cells on 91 nets. No other cell was added, removed or
resized, and every net has the same cell pins apart from the diodes.

Setup
-----

On the 20 worst setup endpoints of the estimate (func, slow corner) the extraction was better by 0.206 ns on
average, and only ``departure_code[5]`` got worse (+0.178 to -0.019 ns). Most of the estimate's worst endpoints are
in the sorter (broadcast copies and entries), and every one of those extracted better. The extraction's worst
endpoints are elsewhere, on the bank read paths that cross the bank column:

.. list-table:: Worst setup endpoints of the extraction, func, slow corner (ns)
   :header-rows: 1

   * - endpoint
     - start
     - estimate
     - extracted
     - difference
   * - ``departure_code[4]``
     - ``bank_read_selected[3]``
     - +0.315
     - -0.161
     - -0.476
   * - ``departure_code[5]``
     - ``bank_read_selected[3]``
     - +0.178
     - -0.019
     - -0.197
   * - ``u_bank[3]`` ``A_DIN[38]``
     - ``bank_address[6]``
     - +0.791
     - +0.102
     - -0.689
   * - ``departure_code[1]``
     - ``bank_read_selected[2]``
     - +0.771
     - +0.110
     - -0.661
   * - ``dep_write_head[1]``
     - ``bank_read_selected[3]``
     - +0.417
     - +0.142
     - -0.275

Of the 2,579 endpoints within 1 ns of failing on either side, the difference averages +0.252 ns, its 1st percentile
is -0.267 ns and its worst is -0.720 ns (``departure_code[6]``, +1.666 to +0.946 ns). All nine differences worse
than -0.5 ns are on paths from ``bank_read_selected`` or ``bank_address``, the paths for which ``eco_move`` moves
cells out of the column after the route. Below +0.65 ns on the estimate, no endpoint on another path was
optimistic. The nets of these paths were not traced one by one. The heaviest load ratios of the whole design are on
the bank read-data nets (``bank_read_data[278]``, 169 fF estimated, 247 fF extracted).

Hold
----

.. list-table:: Hold differences, ns (estimate's 20 worst endpoints; every endpoint within 1 ns)
   :header-rows: 1

   * - mode, corner
     - worst estimated
     - worst extracted
     - mean of 20
     - worst of 20
     - optimistic of 20
     - 1st percentile, all
     - worst, all
   * - func, slow
     - +0.087
     - +0.189
     - +0.107
     - -0.016
     - 1
     - -0.136
     - -0.340
   * - func, fast
     - +0.083
     - +0.013
     - -0.016
     - -0.083
     - 13
     - -0.082
     - -0.136
   * - shift, slow
     - -0.110
     - -0.045
     - +0.114
     - +0.015
     - 0
     - -0.175
     - -0.340
   * - shift, fast
     - +0.083
     - +0.013
     - -0.013
     - -0.084
     - 13
     - -0.075
     - -0.136
   * - capture, slow
     - -0.110
     - -0.045
     - +0.112
     - +0.015
     - 0
     - -0.250
     - -0.893
   * - capture, fast
     - +0.081
     - +0.013
     - -0.012
     - -0.087
     - 12
     - -0.072
     - -0.134

At the slow corner the estimate is pessimistic where hold is short. Most of the worst endpoints are fabric and credit
inputs from the pads (``offered_desc``, ``credit_returned``), which extract 0.015 to 0.26 ns better. At the fast
corner the estimate is optimistic at the SRAM inputs. ``u_bank[2]`` ``A_DIN[0]`` went from +0.097 to +0.013 ns,
the state RAM's ``A_DIN[2]`` from +0.126 to +0.032 ns, and bank 6's byte masks lost 0.03 to 0.14 ns. The large
slow-corner losses (-0.31 ns at the state RAM's ``A_DIN[2]``, -0.34 ns at a FIFO scan input and bank 6's byte masks,
-0.89 ns at ``scan_en`` pins of the sorter in capture) are on endpoints with 0.46 to 1.8 ns of slack on the estimate,
and none came within 0.17 ns of failing. The worst hold endpoint of shift and capture
(``u_spi_port.read_shift[0]`` ``SCD``, -0.110 ns estimated, -0.045 ns extracted) is the miss that ``eco_shift_hold``
repairs after the route.

The clock
---------

.. list-table:: Core clock ``clk_core``, func, 4,851 sinks (ns)
   :header-rows: 1

   * - corner
     - insertion, estimate
     - insertion, extracted
     - skew, estimate
     - skew, extracted
     - sink arrival difference (mean, range)
   * - slow
     - 2.685
     - 2.616
     - 0.376
     - 0.389
     - -0.067 (-0.129 to -0.011)
   * - fast
     - 1.210
     - 1.184
     - 0.237
     - 0.229
     - -0.021 (-0.049 to +0.011)

Arrivals are taken midway between early and late, as the clock figures check takes them. The estimate places every
tree a little late, by about 0.07 ns for the core clock and 0.15 ns for the fabric clock at the slow corner, and
gets the skew within 0.013 ns. The scan clock of shift and capture is 0.19 ns late at the slow corner. The endpoint
slacks above already carry these differences, so the clock needs no margin of its own.

The bank column's nets
----------------------

.. list-table:: Extracted over estimated, func, slow corner
   :header-rows: 1

   * - nets
     - quantity
     - count
     - median
     - 90th percentile
     - worst
   * - pins on a bank SRAM
     - load
     - 1,675
     - 0.83
     - 1.14
     - 1.42
   * - pins on a bank SRAM
     - wire length
     - 1,675
     - 0.70
     - 0.92
     - 1.40
   * - pins in two or more channels
     - load
     - 208
     - 1.02
     - 1.20
     - 1.34
   * - pins in two or more channels
     - wire length
     - 208
     - 0.92
     - 0.96
     - 0.98
   * - every signal net, 20 fF and over
     - load
     - 11,566
     - 0.94
     - 1.07
     - 1.47
   * - every signal net, 0.2 ns and over
     - slew
     - 11,109
     - 0.95
     - 1.06
     - 1.49

The global router sees the detours round the banks: no net across the channels extracts longer than its global
route. Their load is still up to 1.34 times the estimate, so a wire in the column costs more per micron than the
fitted layer values give. The global route's length runs from gcell to gcell, so short nets read longer than they
route (median 0.62 over every net). The worst driver slack among these nets changes little (0.684 to 0.619 ns). The
failing bank read paths are not explained by these two classes, and the read-data nets stand in neither.

Margins for repair at global route
----------------------------------

A repair at global route leaves endpoints at or just above its margin M. We therefore chose each margin as the
smallest M, in 0.05 ns steps, for which every endpoint estimated below M + 0.1 ns loses at most M - 0.05 ns on the
extraction, and no endpoint estimated at or above M fails on the extraction. The 0.05 ns is the allowance for what one
layout does not show. ``flow/estimate_compare.py`` computes it.

.. list-table:: Proposed margins
   :header-rows: 1

   * - check
     - measured optimism
     - margin
     - release 1.1's value in ``flow/route_repair.tcl``
   * - setup, func, slow
     - 0.476 ns (``departure_code[4]``)
     - 0.55 ns
     - 0.2 ns
   * - hold, every mode, fast
     - 0.113 ns (``u_fifo.storage[55]`` ``SCD``; 0.094 ns at the state RAM's ``A_DIN[2]``)
     - 0.20 ns
     - 0.1 ns
   * - hold, every mode, slow
     - none
     - 0.05 ns
     - 0.1 ns
   * - load (cap margin)
     - worst ratio 1.47, 32.0% of the limit
     - 35%
     - 20%
   * - slew (slew margin)
     - worst ratio 1.49, 32.9% of the limit
     - 35%
     - 20%

``repair_timing -hold`` takes one margin for every corner, so the fast corner's 0.20 ns governs. The design-rule
margins cover the worst ratio over every signal net with 20 fF or 0.2 ns and more, rounded up to 5%. The worst of
these are the bank read-data nets (``bank_read_data[38]`` and ``[278]``, 1.42 and 1.46).

Notes on these figures:

- They come from one layout. The allowance of 0.05 ns is a choice, not a measurement.
- The setup margin is set by the bank read paths alone. Without them no endpoint below 0.65 ns was optimistic, and
  the rule would give 0.05 ns. A uniform 0.55 ns margin asks the repair to find 0.38 ns more than the estimate's
  worst path had in route-20, and may cost area on paths that do not need it. Fixing the column's estimate, or a
  tighter constraint on the bank read group in the repair session only, would be the alternative.
- Route-20's design was already repaired for hold in func with 0.1 ns at global route (``flow/route_repair.tcl``). No
  func endpoint was estimated below +0.08 ns, so endpoints repaired right to the margin were not observed.
- The slew and load ratios are per net, not at the Liberty limit of each pin. Nets near their limit were not picked
  out.
- The typical corner was not measured (the flow repairs at slow and fast only).
- The first route's antenna diodes are part of the extracted load and not of the estimate.

Why the repair passed over the pad's net
----------------------------------------

The route-18 record (Release 1.1: run route-18, section Why the repair passed over the pad's net) found that
``repair_timing -hold`` in ``flow/eco_final.tcl`` left the pad net ``arr_conn_core[3]`` on the placement estimate
(0.283 pF) instead of its extraction (0.193 pF), and so read hold at ``offered_conn[3]`` as +0.409 ns instead of
+0.008 ns and added nothing. We repeated that session on route-20's ``eco_route.odb`` and its ``eco_final`` slow and
fast SPEF with ``flow/parasitics_probe.tcl``, which runs the stage's reading, parasitics and ``repair_design`` and then
the hold repair with the resizer's debug output, in eight cases (``make parasitics-probe``). Each took 1.5 to 3 minutes
at 2 to 4 threads.

The debug output of the stage's own case shows the step:

.. code-block:: text

   [DEBUG RSZ-repair_hold]  g_pad_arr_conn[3].u_pad/p2c hold_slack=0.008/0.587 setup_slack=11.030/10.746 fanouts=1
   [DEBUG RSZ-journal] journal begin
   [DEBUG RSZ-repair_hold]  insert hold20425
   [DEBUG RSZ-journal] journal restore starts >>>
   [DEBUG RSZ-repair_hold]  u_core.u_queue_manager.bank_link_value[1]$_DFF_PN0_/Q hold_slack=0.072/0.036 ...
   [DEBUG RSZ-repair_hold]  insert hold20426
   [DEBUG RSZ-journal] journal end
   [INFO RSZ-0032] Inserted 1 hold buffers.
   probe repair_hold: net arr_conn_core[3], 3 pins, load slow 0.2827 pF, hold 0.409 ns

The repair did put a delay cell on the pad's net, as a trial, and then undid it. Undoing it disconnected and
reconnected the flop's ``D`` pin, which marks the net's parasitics invalid, and the next update estimated the net
afresh from the source that the last ``estimate_parasitics`` set, which is placement. The extraction of that net was
not restored. The repair then moved on to the next endpoint. On the second pass ``offered_conn[3]`` read +0.409 ns and
was no longer a violation. The cell that the repair reports is the one at ``bank_link_value[1]``.

The trial was undone because the repair's own test compared two sources. It keeps a hold cell only if the driver's
slew grows by no more than 20% and setup does not fall below its margin. Put in by hand halfway between pad and flop,
the cell moves the pad's slew from 0.542 ns on the extraction to 0.785 ns (1.45 times), because the pad net after the
change is timed on the placement estimate at 0.282 pF. The pad net still runs the full 1.4 mm after the change,
since its antenna diode stands by the flop. The placement estimate gives this net 0.19 fF/um at the slow corner, where
its extraction gives about 0.13 fF/um.

.. list-table:: Pad net ``arr_conn_core[3]`` on route-20's ``eco_route.odb`` and its extraction, slow corner
   :header-rows: 1

   * - case
     - parasitics behind the extraction
     - pad net load after hold repair
     - hold at ``offered_conn[3]``
     - cell on the pad net
   * - ``flow``
     - placement estimate (0.283 pF for this net)
     - 0.283 pF
     - +0.409 ns
     - none, trial undone
   * - ``no_moves``
     - placement estimate, hold margin -1 ns
     - 0.193 pF
     - +0.008 ns
     - none, nothing tried
   * - ``dont_touch``
     - placement estimate, pad net dont_touch
     - 0.193 pF
     - +0.008 ns
     - none, net skipped
   * - ``trial``
     - placement estimate, one cell put in by hand
     - 0.282 pF
     - (not repaired)
     - pad slew 0.542 to 0.785 ns
   * - ``global``
     - global-route estimate (0.296 pF for this net)
     - 0.296 pF
     - +0.175 ns
     - none, trial undone
   * - ``detailed``
     - placement estimate, source then set to detailed routing
     - (stopped)
     - (stopped)
     - ``repair_design`` stopped, RSZ-0074
   * - ``spef_only``
     - none
     - 0.190 pF
     - +0.478 ns
     - ``hold20425`` (``dlygate4sd3_1``) drives ``D``
   * - ``hold_first``
     - none, then placement estimate, extraction read again, setup and design repair
     - 0.190 pF, 0.193 pF read again
     - +0.481 ns, +1.355 ns after the later repairs
     - ``hold20425`` drives ``D``, kept by the later repairs

Repair design alone, and a hold repair that tries nothing, leave the extraction in place. Marking the net dont_touch
keeps it too, but then nothing can repair the endpoint. The global-route estimate is no better for this net (0.296 pF),
so its trial is undone in the same way. Setting the source to detailed routing after reading the extraction, which
the tool offers for repair after routing, makes the resizer estimate changed nets from global routes, and
``repair_design`` stopped on one of them (RSZ-0074, a net routed to 1 of its 4 pins). With the extraction alone and
no estimate behind it, the trial's before and after are both read on extracted wires, the trial is kept, and the
endpoint gets its delay cell without the stage's pad-input step.

The ``hold_first`` case then runs ``estimate_parasitics -placement``, reads the extraction again and makes the stage's
setup and design repairs (``repair_timing -setup -setup_margin 0.05``, ``repair_design`` with 20% margins). The
extraction read back without a warning and the pad net returned to 0.193 pF. The delay cell's output net, which the
extraction does not hold, then read only 3 fF, and after the later repairs 0.140 pF, which is the placement estimate
for about 720 um: the cell stands halfway between pad and flop. Both hold cells of the repair were still there after
the later repairs, and worst setup stayed at +0.273 ns.

.. code-block:: text

   probe read_again: net arr_conn_core[3], 3 pins, load slow 0.1929 pF, hold 0.481 ns
   probe later_repairs: net arr_conn_core[3], 3 pins, load slow 0.1929 pF, hold 1.355 ns
   probe: 2 of 2 hold cells left after the later repairs: hold20426, hold20425
      0.193    0.540    0.267    2.485 ^ g_pad_arr_conn[3].u_pad/p2c (sg13g2_IOPadIn)
      0.140    0.886    1.236    3.721 ^ hold20425/X (sg13g2_dlygate4sd3_1)

The tool's source agrees (The-OpenROAD-Project/OpenROAD). ``src/est/src/OdbCallBack.cpp`` marks a net's parasitics
invalid on every pin connect and disconnect, with no regard to where they came from. In
``src/est/src/EstimateParasitics.cpp``, ``updateParasitics`` estimates every invalid net again from the source
recorded by the last ``estimate_parasitics`` (placement, or global routes for both the global-routing and
detailed-routing sources). With no source set it leaves the net as it is. ``src/rsz/src/RepairHold.cc`` wraps each
hold cell in ``journalBegin``/``journalRestore`` and restores it when ``slew_after / slew_before > 1.20`` at the driver
or setup falls below its margin. Issue #6065 in the same repository says the same of post-route repair: the first
parasitics come from the detailed route, and nets modified in later iterations are estimated from the global route.
The stored copies of these files are of other versions than the installed build (26Q2), so the experiment above, not
the source, is the evidence for this build.

The fix at the cause, for the lead to weigh:

- Run the last repair's hold step first, on the extraction with no estimate behind it, so that a trial is judged on
  the extracted wires and an undone trial leaves them. Then run ``estimate_parasitics -placement``, read the extraction
  again, and make the other repairs (SRAM input and output buffers, sizing, setup, design rules), which need an
  estimate for the nets that they create. The order matters, since the tool offers no way back to no estimate
  within a session (its source setting takes placement, global routing or detailed routing only).
- While the hold step runs, the cells it adds have no wire on their output nets. That makes hold pessimistic and setup
  and slew optimistic on those nets until the estimate is made. The stage now repairs design rules ahead of hold,
  because a delay cell at an SRAM input loads the net ahead of it. With hold first, the design repair after it sees
  that load. In the probe the setup and design repairs kept both hold cells.
- Reading the extraction again after the hold step gave the new cell's output net 3 fF, not its placement estimate,
  until a later repair estimated it afresh. Why was not traced. The stage should estimate the nets that the hold step
  made after reading the extraction again, or check their loads, before trusting them.
- With that, the pad-input delay cell step of ``flow/eco_final.tcl`` is no longer needed for this endpoint. The
  stage's comment that calls the cause untraced is left as it stands, since the stage scripts are unchanged here.
- In release 1.2 the same applies to the one ECO after the detailed route. Most hold repair moves to global route
  with the margins above, where every net is on the same estimate.

What was not run or checked:

- The fixed order was not run through the whole stage, routed or extracted, so the endpoint's hold after routing
  was not read, and sign-off was not run. On the placement estimate the delay cell drives 0.140 pF at 0.886 ns of
  slew, which the design repair left as it was; its routed load and slew were not read.
- The ``spef_only`` case ran ``repair_design`` without an estimate. The buffer it inserted has no wire parasitics on
  its new net, which was not checked further.
- Other nets that route-20's last repair touched and undid were not listed. Any of them may have been judged on the
  placement estimate in the same way.
- The probe's cases skip the sizing, buffers and setup repair that ``flow/eco_final.tcl`` runs before design repair.
  Route-18's probe showed that they leave the pad net as it was, and here ``repair_design`` found 17 slew and 4 load
  violations against route-18's 1 and 1, since those steps were left out.
