# Nettuno VCS

A virtual-clock ATM cell scheduler for OC-192c egress in IHP SG13G2. Cell descriptors arrive from the switch fabric, wait
in per-connection queues in eight ECC-protected SRAM banks, and leave for the SONET framer in virtual-clock order, one per
slot of five core cycles, while the framer holds credit. The chip has 128 connections, 2,048 descriptor buffers, ten kit
SRAMs, an 89-pad ring and a clock-multiplier PLL (a black-box hard macro, seven times the 19.44 MHz reference), and is
signed off at 136.08 MHz at the slow corner.

<img src="runs/route_31.png" width="320" alt="vcs_chip, release 1.2, routed">

## Release

Release 1.2 (commit `beac2f4`, run `route-31`, `runs/route_31.rst`) is the current release. It rebuilds from that
commit alone:

    git checkout beac2f4
    make THREADS=8 signoff

It keeps the design content of release 1.1 (three signed-off modes, spare cell groups, 282 pF of decap, the capture
repair) on a layout respun by a flow that converges in one detailed route and one ECO stage (`doc/flow.rst`): the
rows along each bank's pins are a region for that bank's own cells, design rules, setup and hold are repaired on the
global routes in all three modes, and the ECO stage repairs the first route's extracted wires and routes only the
nets that it changed. Route-31 is one `make THREADS=8 RECORD=1 signoff` from an empty build folder on a clean checkout
of `beac2f4`: SIGNOFF OPEN, every check passed but the four `tool:` rows of release 1.1 (Open items), and every own
check passed. It renewed `runs/signoff.csv`.

| figure | release 1.1 (`route-20`) | release 1.2 (`route-31`) |
|---|---|---|
| synthesis to GDS, 8 threads | 16,117 s, three detailed routes | 3,944 s with other runs beside it (route-28 alone: 2,993 s), one detailed route (947 s) and one ECO route (1,659 s) |
| `make signoff`, one command | 6 h 2 min | 1 h 53 min (route-28: 98 min) |
| spare groups, logic cells | 48, 576 (1.90%) | 47, 564 (1.86%) |

Release 1.2's time targets are 90 minutes to GDS and 3 hours for `make signoff` at 8 threads with nothing beside the
run. Route-28 (`runs/route_28.rst`), alone on the host up to its GDS, reached it in 2,993 s and ended `make signoff`
in 98 minutes, with route-29 beside its sign-off;
route-31, with a trial, its sign-off and CI beside it up to its ECO route, reached GDS in 3,944 s and ended `make
signoff` in 1 hour 53 minutes.

Earlier releases rebuild from their commits alone, with `make THREADS=8 signoff`: release 1.1 is `84feaa3` (run
`route-20`, `runs/route_20.rst`), release 1.0 is `0a17378` (runs `route-14` and `route-15`, `runs/release.rst`;
its limits file predates the capture mode, so its `lock` check fails against the specification's current lock).

Handed over by `make views`, which `make signoff` runs, into `build/vcs_chip/views/` (not committed): the GDS with seal
ring and fill that sign-off read, a LEF abstract, Liberty of the chip at the three corners, the final netlist without
and with supply connections, SPEF at each corner, the SDC of each mode (`func`, `shift`, `capture`) as signed off with
propagated clocks, the pad list, and the PLL's LEF, Liberty and model. `doc/integration.rst` is the integration note
for the board and the package, with route-31's pad list, pin timing, supply drop, idle power, scan chains and
capture timing.

## Targets and results

Every figure is from run `route-31` on `beac2f4`: its `signoff run signoff/vcs_chip.toml --record` and the project's
own checks, which `make signoff` ran beside it, and the reports that the row names, run on its build folder after
its GDS.

| target | limit | measured | source |
|---|---|---|---|
| departure rate, every connection backlogged | at least 27.2 M cells/s | 27.221 M cells/s | bench `test=workload` (sign-off `bench`, `goals`) |
| logic cells, buffers and ties aside | about 31,000 (DEPTH 96 to 128) | 30,277 at DEPTH 128 (sign-off `size`), and 564 spare logic cells (1.86%) | sign-off, `flow/spares.tcl` |
| utilization, (cells + macros) / core, decap and fill left out | at most 52% | 47.4% (0.761 + 0.772 mm2 over 3.238 mm2); 90.9% with decap and fill (1.410 mm2) | `check-floorplan-final` |
| die by the requirements' rule | larger of the pad ring and the 52% square | 2,540 um, pad-limited (`doc/plan.rst`, Sizes); the locked goal of 6,451,600 um2 is met exactly (sign-off `goals`) | sign-off |
| synthesis to GDS, 8 threads | within 90 minutes, nothing beside it | met: 3,944 s (65.7 minutes) in route-31 with a trial, its sign-off and CI beside it up to the ECO route; 2,993 s (49.9 minutes) in route-28, alone | run logs |
| `make signoff`, 8 threads | within 3 hours | met: 112 min 34 s in route-31 (589 min of user CPU time); 98 min in route-28 | run logs |
| setup, every mode, every corner | no violation | met (worst +0.114 ns, `func`, slow, `bank_read_selected[4]` to `departure_code[6]`) | sign-off `slack` |
| hold, every mode, every corner | no violation | met (worst +0.087 ns, state SRAM `A_DIN[16]` at the fast corner, in every mode); at the slow corner +0.204 ns | sign-off `slack` |
| capture crossings between the trees | no hold violation | worst +0.409 ns slow, +0.125 fast (SPI to core); fabric to core +0.700 and +0.175; before the fix -0.781 ns (`runs/capture.rst`) | `make capture-report` |
| `func` crossings after the capture fix | within 7.348 ns | at least 2.603 ns to spare (fabric to core, slow) | `make crossing-report` |
| scan port skew (shift and capture) | at most 1.2 ns (locked) | met (sign-off `clocks`, 18 of 18), 1.089 ns at worst (slow corner) | sign-off |
| core clock insertion from `u_pll/CLK_OUT` | at most 3.0 ns | 2.594 ns slow, 1.694 typical, 1.174 fast | `check-clock-figures` |
| core clock skew | at most 0.6 ns | 0.542 ns slow, 0.379 typical, 0.281 fast | `check-clock-figures` |
| fabric clock insertion from the pad | at most 3.5 ns | 3.234 ns slow, 2.038 typical, 1.376 fast | `check-clock-figures` |
| scan | 16 chains, one domain each | 16 chains, 5,459 flops (94 spare), shift exactly | `check-scan-shift` |
| spare cells | 1% to 3% of the logic cells | 47 groups, 564 logic cells (1.86%), every spare flop on a chain and on its area's tree; release 1.1 had 48 groups (Open items) | `flow/spares.tcl`, `make spare-reach` |
| decap | the plan's 282 pF | 8,462 cells, 282.0 pF, each locked where the decap stage put it | `check-floorplan-final` |
| no control output unknown after reset | none | none on the final netlist (`arr_ready`, `dep_valid`, `irq`, `pll_lock`, `spi_miso` known in 900 samples after reset) | `check-fourstate` |
| routing | Metal1 to Metal5, no violation | 0 router violations, antenna clean, no net's extraction split (final stage) | sign-off `antenna`, `parasitics` |
| design rules on the final netlist | Liberty limits | met in all three modes (sign-off `electrical`, 28 of 28) | sign-off |
| TopMetal2 wide-line spacing | 5 um | met, no violation | `check-tm2-spacing` |
| static drop on `VDDPLL` | at most 2% | 0.463% (`VSSPLL` 0.385%) | `check-vddpll-drop` |
| static drop on other supplies | at most 3% (locked) | `VDD` 0.327% (3.92 mV), `VSS` 0.244% (2.92 mV), typical corner, load-window power, fed at the five core supply pad pairs | `check-core-drop` |
| bench on the final netlist | 12 runs pass from every power-up state | 48 of 48 pass (12 runs from three random starts and all ones, level-sensitive reset models) | `check-gate-bench` |
| idle power over full-load power | at most 15% | 5.25% (idle 1.531 mW, load 29.193 mW, standard cells, typical corner, final-netlist activity in the workload run: load 440.4 to 521.2 us, idle 565.4 to 587.4 us) | `check-idle-power` |
| bench coverage | 90% of lines and branches | 100% lines, 99.6% branches | sign-off `coverage` |
| mutants | sign-off's shares | pass, 27 of 30 caught (90%, at least 85%; 2 others proved equivalent), 17 of 20 in control logic (85%, at least 70%) | sign-off `mutants` |
| LVS | clean, `VDDPLL` apart from `VDD` | pass, 26 of 26 (1,426 s); `VDDPLL` and `VSSPLL` join only the PLL and their pads (`check-floorplan-final`) | sign-off `lvs` |
| PLL keep-out | no cell and no other net in it | none: only PLL nets, each in its corridor, over 42,029 routed nets | `check-floorplan-final` |
| DRC | clean | pass, 3 of 3 items (2,803 s); 1,049 markers where bond pads meet their I/O cells, inside the kit's black boxes, not counted by sign-off | sign-off `drc` |

Runs are described in `runs/runs.rst`, and the flow's stages, reports and run times in `doc/flow.rst`. Open items are
listed in `signoff/pending` and below.

## RTL freeze

RTL freeze is declared: the RTL was frozen at commit `c44b2cb` after the first full pass (run `route-3`), and the
frozen RTL is now that of commit `d4c0555`, the one change made since under the freeze rule:

- `d4c0555`: the departing descriptor's codeword is registered in `c0` and decoded on its way into the departure FIFO.
  Reason: route-3's setup report (-2.265 ns, `bank_read_selected` to `departure_desc`, across the bank column and
  through the SECDED decoder in one cycle) and the global routes of run `route-4` (-1.144 ns after repair)
  (`runs/closure.rst`, The bank read path). The bench passes 17 of 17 and coverage holds.

Synthesis changed once since the freeze, not the RTL: `b240a9e` takes the inferred clock gates' test enable from
`scan_en`, for the gate-level bypass run's failure (`runs/closure.rst`, Clock gates in test mode). The SPI frame logic
is reset while `spi_cs_n` is high in test mode too, so the tester holds `spi_cs_n` low in shift, as `doc/plan.rst`
states. Later RTL changes need a reason from a report, a review or a failing test.

## Building and testing

Tools needed: Yosys with `read_slang`, OpenROAD, Icarus Verilog, Verilator, KLayout with its Python module
(`$PYTHON_EXE`), Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, the ORFS platform files in `$FLOW_HOME`, and the
installed `signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the self-test of `flow/spef_opens.py`, `signoff run signoff/vcs_chip.toml --only
lock,design,bench,coverage,mutants`, the
flow from synthesis through detailed placement with the timing report and the floorplan check (and that check's run on
a bad floorplan), and `signoff run signoff/vcs_chip.toml --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS, runs `signoff run signoff/vcs_chip.toml` whole (three
modes, every corner) and, beside it, writes the hand-off views (`make views`) and runs `make own-checks`, the
project's own checks and their self-tests (`doc/verification.rst`, section Project checks), whose output lands in
`build/vcs_chip/logs/own_checks.log` and is shown when sign-off ends. It runs outside CI. `runs/signoff.csv` holds
release 1.2's main figures (route-31), written by `signoff run --record`, and sign-off's `record` check compares each
later run with them; `make RECORD=1 signoff` writes them anew.

The flow's stages, the reports on the final database and the run times are in `doc/flow.rst`. Run no other make
target in a build folder while a layout stage runs there: a target with the final results among its prerequisites
checks every stage's stamp and rebuilds the flow at its own thread count.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file. `vcs_chip` holds the pads, the PLL and `vcs_core`.
- `tb/`: the self-checking testbench and the benches of the four-state and scan shift checks; `model/`: the slot-level
  reference model and its tests.
- `views/`: the PLL's LEF, Liberty at three corners and behavioural model.
- `flow/`: synthesis, constraints by mode (`flow/constraints/`), floorplan, power grid, placement, scan, clock tree,
  repair, routing and GDS scripts.
- `checks/`: the project's own checks, each a Make fragment with its self-test; their bad inputs are in `tests/cases/`.
- `signoff/`: the sign-off configuration, the specification's limits (unchanged) and the pending list.
- `doc/`: the specification (`plan.rst`), the pins and registers (`interface.rst`), the design review, the
  verification note, the layout flow (`flow.rst`) and the integration note (`integration.rst`).
- `runs/`: the run table and the records of runs that decided something.

## Open items

- The `tool:` rows of signoff 1.6d stand as in release 1.1, retried in route-28, route-29 and route-31 with the same
  errors: `routing` counts the 69 bond pads' TopMetal2 pins of a padded chip as routing (`check-floorplan-final`
  stands in), and the final netlist does not build in sign-off's simulator, since the analog supply pads' model
  becomes `assign x = x`, which stops `gatesim`, `power` and `ir`. `check-gate-bench`, `check-idle-power` and
  `check-core-drop` stand in; no own check holds the absolute power to a limit.
- Spare groups: release 1.2 has 47 groups and 564 logic cells (1.86%) where release 1.1 had 48 and 576 (1.90%). Since
  the bank pin rows hold each bank's own cells, the queue manager's bank registers sit in the column, where no group
  may go. From route-21 to route-28 the grid laid 43 groups, which the run table had given as release 1.1's 576 cells
  (corrected with route-28); the pin-row rule of `86d5747` brought 47, with the new groups beside the column. The
  queue manager's registers lie 187 um on average and up to 681 um from a spare flop (release 1.1: 166 and 739), and
  up to 908 um from one on their own clock (release 1.1: 816), since three of the new groups took the fabric domain
  (`runs/route_29.rst`).
- The repair at global route in `func` stops short of its 0.2 ns margin (+0.073 ns in route-31), on the bank read
  paths, whose global-route estimate misses the extraction by up to 0.69 ns (`runs/route_21.rst`). The ECO stage
  closes them on the extracted wires.
- The ECO route took five antenna rounds in route-31 (63, 6, 11 and 1 diodes, then none), each a detailed route of
  the diodes' nets, so it ran 1,659 s against route-29's 644 s with one round. The stage allows six.
- On one net of route-29 (`spare_32_lo`) the extraction's ordered wire split although `lvs` found the shapes joined.
  Why it broke was not traced. The ECO route now routes such nets again, and the final stage stops on any split net
  rather than rerouting it.
- `make column-nets` on route-31's global route counts 30 nets in its class `other`, repair buffers in the part of
  the lowest channel that is kept free for the clock root, which drive pins of banks 0 and 1 together (route-21: 28).
- Mutants: sign-off's `mutants` passes, 27 of 30 over all modules (2 others proved equivalent) and 17 of 20 in control
  logic, with the bound checks of `tb/vcs_checks.sv`, which run as an extra bench since sign-off's `design` check
  counts a `bind` in the main bench as reaching inside the design. A `--release` run counts the main bench alone. The
  stamp clamp (mutant 6) cannot be reached without an upset in a register that no kit cell or memory holds, and the
  two sorter compare bits (26, 27) are equivalent (`doc/verification.rst`).
- The decap amount rests on a chosen 10% local share of the first cycle's switching charge, not on a droop simulation
  (`doc/plan.rst`, Power). The SRAMs' current is not in the grid's current-density figures.
- The plan's 60 um of IO filler on a 23-pad side is margin, not a kit rule: only three pad joints need 1 um
  (`doc/plan.rst`, Sizes). The die stays at 2,540 um; a ring of about 2,481 um would meet the pad rules studied.
- The state word still stores each connection's last stamp, which the revised stamp rule no longer reads.
