# Nettuno VCS

A virtual-clock ATM cell scheduler for OC-192c egress in IHP SG13G2. Cell descriptors arrive from the switch fabric, wait
in per-connection queues in eight ECC-protected SRAM banks, and leave for the SONET framer in virtual-clock order, one per
slot of five core cycles, while the framer holds credit. The chip has 128 connections, 2,048 descriptor buffers, ten kit
SRAMs, an 89-pad ring and a clock-multiplier PLL (a black-box hard macro, seven times the 19.44 MHz reference), and is
signed off at 136.08 MHz at the slow corner.

<img src="runs/routed.png" width="320" alt="vcs_chip routed">

## Releases

Release 1.1 (commit `84feaa3`, run `route-20`) is the current release, and the targets table below gives its figures.
It rebuilds from that commit alone:

    git checkout 84feaa3
    make THREADS=8 signoff

Release 1.2 is in work on `main`. It keeps every design content of release 1.1 (three signed-off modes, 48 spare cell
groups, 282 pF of decap, the capture repair) and respins the layout with a flow that converges in one detailed route
and one ECO stage (`doc/flow.rst`): the rows along each bank's pins are an exclusive region for that bank's own cells,
design rules, setup and hold are repaired on the global routes in all three modes, and the ECO stage repairs the first
route's extracted wires and routes only the nets that it changed. The bench catches 27 of 30 mutants with its bound
checks (`doc/verification.rst`, Bound checks); a `--release` run counts the main bench alone.

Its latest candidate run, `route-27` (`runs/route_27.rst`), is one `make THREADS=8 RECORD=1 signoff` from an empty
build folder on a clean checkout of `c139dec`. It reached GDS in 3,353 s (56 minutes, one detailed route of 987 s and
one ECO route of 1,022 s), and the whole command took 1 hour 45 minutes. It ended with SIGNOFF FAIL: 24 checks passed,
`slack` failed on hold in `capture` at the slow corner (-0.042 ns at four scan enable pins of bank 6's read data
registers), and the four `tool:` rows stayed open. Every other figure below is met, and every own check passes.
Release 1.2 is not declared. The hold miss comes from the ECO stage's test-mode hold sessions, which timed on the
placement estimate; `ba6b5c8` times them on the first route's extraction, and a trial of the ECO stages on route-27's
databases with it (`eco-27`, `runs/route_27.rst`) passed sign-off's `slack`, `electrical`, `clocks` and `antenna`
(hold +0.083 ns, setup +0.100 ns); the whole `make signoff` of that commit has not been run. The first candidate, `route-22` (`runs/route_22.rst`),
failed `clocks` and `electrical`; runs `route-23` to `route-26` closed those (`runs/route_23.rst` to
`runs/route_25.rst`).

| figure | release 1.1 (`route-20`) | release 1.2 candidate (`route-27`) |
|---|---|---|
| sign-off | SIGNOFF OPEN, 24 passed | SIGNOFF FAIL, 24 passed, `slack` failed |
| synthesis to GDS, 8 threads | 16,117 s, three detailed routes | 3,353 s, one detailed route (987 s) and one ECO route (1,022 s) |
| `make signoff`, one command | 6 h 2 min | 1 h 45 min |
| setup, every mode and corner | +0.273 ns | +0.106 ns |
| hold, every mode and corner | +0.051 ns | -0.042 ns in `capture` at the slow corner, 4 endpoints; `func` and `shift` +0.067 ns |
| design rules (`electrical`) | 28 of 28 | 28 of 28 |
| clock slew and port skew (`clocks`) | 18 of 18 | 18 of 18 |
| core clock insertion and skew, slow | 2.644 ns, 0.412 ns | 2.616 ns, 0.575 ns |
| fabric clock insertion, slow | 3.322 ns | 3.239 ns |
| scan port skew | 1.073 ns | 1.082 ns |
| mutants | 24 of 30 | 27 of 30 (2 others proved equivalent), 17 of 20 in control logic |
| DRC, LVS | pass (5,561 s), pass | pass (2,933 s), pass |
| utilization without and with decap and fill | 47.0%, 90.4% | 47.4%, 90.9% |
| decap | 8,442 cells, 282.0 pF | 8,439 cells, 282.0 pF |
| supply drop `VDD`, `VSS`, `VDDPLL` | 0.297%, 0.247%, 0.463% | 0.317%, 0.244%, 0.463% |
| idle over load power | 5.32% | 5.22% |
| bench on the final netlist | 48 of 48 | 48 of 48 |

Handed over by `make views`, which `make signoff` runs, into `build/vcs_chip/views/` (not committed): the GDS with seal
ring and fill that sign-off read, a LEF abstract, Liberty of the chip at the three corners, the final netlist without
and with supply connections, SPEF at each corner, the SDC of each mode (`func`, `shift`, `capture`) as signed off with
propagated clocks, the pad list, and the PLL's LEF, Liberty and model. `doc/integration.rst` is the integration note
for the board and the package, with release 1.1's pad list, pin timing, supply drop, idle power, scan chains and
capture timing.

### Release 1.0

Release 1.0 is commit `0a17378` (flow of `8b93fb5`, figures from runs `route-14` and `route-15`, `runs/release.rst`).
It rebuilds from that commit alone:

    git checkout 0a17378
    make THREADS=8 signoff

Its limits file predates the capture mode, so its `lock` check fails against the specification's current lock; every
other figure repeats route-15's. Release 1.0 has two modes, no spare and no decap cells.

## Targets and results

Release 1.1's figures. Every figure is from run `route-20` on `84feaa3`: its `signoff run signoff/vcs_chip.toml --record`,
which renewed `runs/signoff.csv`, and the project's own checks, which `make signoff` ran beside it, unless the row
names another run.

| target | limit | measured | source |
|---|---|---|---|
| departure rate, every connection backlogged | at least 27.2 M cells/s | 27.221 M cells/s | bench `test=workload` (sign-off `bench`, `goals`) |
| logic cells, buffers and ties aside | about 31,000 (DEPTH 96 to 128) | 30,277 at DEPTH 128 (sign-off `size`), and 576 spare logic cells after synthesis (1.90%) | sign-off, `flow/spares.tcl` |
| utilization, (cells + macros) / core, decap and fill left out | at most 52% | 47.0% (0.750 + 0.772 mm2 over 3.238 mm2); 50.2% with the decap cells, 90.4% with decap and fill (1.405 mm2) | `check-floorplan-final` |
| die by the requirements' rule | larger of the pad ring and the 52% square | 2,540 um, pad-limited (`doc/plan.rst`, Sizes); the locked goal of 6,451,600 um2 is met exactly (sign-off `goals`) | sign-off |
| setup, every mode, every corner | no violation | met (worst +0.273 ns, `func`, slow) | sign-off `slack` |
| hold, every mode, every corner | no violation | met (worst +0.051 ns, bank 4 SRAM at the fast corner in `func`); capture +0.051 ns fast, +0.056 slow | sign-off `slack` |
| capture crossings between the trees | no hold violation | worst +0.857 ns slow, +0.357 fast (fabric to core); before the fix -0.781 ns (`runs/capture.rst`) | `make capture-report` |
| `func` crossings after the capture fix | within 7.348 ns | at least 2.309 ns to spare (SPI to core, slow) | `make crossing-report` |
| scan port skew (shift and capture) | at most 1.2 ns (locked) | met (sign-off `clocks`, 18 of 18), 1.073 ns at worst (slow corner) | sign-off |
| core clock insertion from `u_pll/CLK_OUT` | at most 3.0 ns | 2.644 ns slow, 1.726 typical, 1.205 fast | `check-clock-figures` |
| core clock skew | at most 0.6 ns | 0.412 ns slow, 0.310 typical, 0.249 fast | `check-clock-figures` |
| fabric clock insertion from the pad | at most 3.5 ns | 3.322 ns slow, 2.082 typical, 1.390 fast | `check-clock-figures` |
| scan | 16 chains, one domain each | 16 chains, 5,461 flops (96 spare), shift exactly | `check-scan-shift` |
| spare cells | 1% to 3% of the logic cells | 48 groups, 576 logic cells (1.90%), every spare flop on a chain and on its area's tree | `flow/spares.tcl`, `make spare-reach` |
| decap | the plan's 282 pF | 8,442 cells, 282.0 pF, each locked where the decap stage put it | `check-floorplan-final` |
| no control output unknown after reset | none | none on the final netlist (`arr_ready`, `dep_valid`, `irq`, `pll_lock`, `spi_miso` known in 900 samples after reset) | `check-fourstate` |
| routing | Metal1 to Metal5, no violation | 0 router violations, antenna clean | sign-off `antenna` |
| design rules on the final netlist | Liberty limits | met in all three modes (sign-off `electrical`, 28 of 28) | sign-off |
| TopMetal2 wide-line spacing | 5 um | met (closest 5.000 um, between the VDD and VSS rings) | `check-tm2-spacing` |
| static drop on `VDDPLL` | at most 2% | 0.463% (`VSSPLL` 0.385%) | `check-vddpll-drop` |
| static drop on other supplies | at most 3% (locked) | `VDD` 0.297% (3.56 mV), `VSS` 0.247% (2.96 mV), typical corner, load-window power, fed at the five core supply pad pairs | `check-core-drop` |
| bench on the final netlist | 12 runs pass from every power-up state | 48 of 48 pass (12 runs from three random starts and all ones, level-sensitive reset models) | `check-gate-bench` |
| idle power over full-load power | at most 15% | 5.32% (idle 1.565 mW, load 29.413 mW, standard cells, typical corner, final-netlist activity in the workload run: load 440.4 to 521.2 us, idle 565.4 to 587.4 us) | `check-idle-power` |
| bench coverage | 90% of lines and branches | 100% lines, 99.64% branches | sign-off `coverage` |
| LVS | clean, `VDDPLL` apart from `VDD` | pass, 26 of 26 (2,559 s); `VDDPLL` and `VSSPLL` join only the PLL and their pads (`check-floorplan-final`) | sign-off `lvs` |
| PLL keep-out | no cell and no other net in it | none: only PLL nets, each in its corridor, over 41,293 routed nets | `check-floorplan-final` |
| DRC | clean | pass, 3 of 3 items (5,561 s); 1,049 markers where bond pads meet their I/O cells, inside the kit's black boxes, not counted by sign-off | sign-off `drc` |

Runs are described in `runs/runs.rst`. Open items are listed in `signoff/pending` and below.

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

It runs the reference model's tests, `signoff run signoff/vcs_chip.toml --only lock,design,bench,coverage,mutants`, the
flow from synthesis through detailed placement with the timing report and the floorplan check (and that check's run on
a bad floorplan), and `signoff run signoff/vcs_chip.toml --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS, runs `signoff run signoff/vcs_chip.toml` whole (three
modes, every corner) and, beside it, writes the hand-off views (`make views`) and runs `make own-checks`, the
project's own checks and their self-tests (`doc/verification.rst`, section Project checks), whose output lands in
`build/vcs_chip/logs/own_checks.log` and is shown when sign-off ends. It runs outside CI. `runs/signoff.csv` holds
release 1.1's main figures, written by `signoff run --record`, and sign-off's `record` check compares each later run
with them; `make RECORD=1 signoff` writes them anew.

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

- Release 1.2 is not declared. Its latest candidate, route-27 on `c139dec`, failed sign-off's `slack` on hold in
  `capture` at the slow corner only: -0.042 ns at four `SCE` pins of bank 6's read data registers, fed from the
  `scan_en` pad (`runs/route_27.rst`). The ECO stage's test-mode hold sessions timed on the placement estimate, which
  put the pad's core-side net at 0.381 pF against 0.194 pF extracted and read +0.118 ns there. `ba6b5c8` times those
  sessions on the first route's extraction alone; its trial on route-27's databases (`eco-27`, `runs/route_27.rst`)
  passed those four checks with hold +0.083 ns. The next release run is `make THREADS=8 RECORD=1 signoff` on a clean
  checkout of `main`.
- The time targets are met in route-27: synthesis to GDS in 56 minutes (target 90) and `make signoff` in 1 hour
  45 minutes (target 3 hours), alone on the host up to GDS. Route-22 had taken 97 minutes to GDS.
- Mutants: sign-off's `mutants` passes, 27 of 30 over all modules (2 others proved equivalent) and 17 of 20 in control
  logic in route-27, with the bound checks of `tb/vcs_checks.sv`, which run as an extra bench since sign-off's
  `design` check counts a `bind` in the main bench as reaching inside the design. A `--release` run counts the main
  bench alone. The stamp clamp (mutant 6) cannot be reached without an upset in a register that no kit cell or memory
  holds, and the two sorter compare bits (26, 27) are equivalent (`doc/verification.rst`); sign-off now proves
  `core_in_reset` unreset (24) equivalent.
- The global-route estimate still misses the bank read paths after the floorplan change: on route-21 the paths from
  `bank_read_selected[7]` extracted up to 0.69 ns worse than estimated (`runs/route_21.rst`), more than the repair
  margin at global route, and the ECO stage repairs them on the extraction. On route-25 and route-27 the repair at
  global route in `func` stopped at +0.007 ns, short of its 0.2 ns margin (`runs/route_25.rst`).
- 28 nets run through the part of the lowest channel that is kept free for the clock root, where repair buffers
  drive pins of banks 0 and 1 together (`make column-nets`).
- The `tool:` rows of signoff 1.6d stand as in release 1.1, retried in route-22 and route-27: `routing` counts the 69 bond pads'
  TopMetal2 pins of a padded chip as routing (`check-floorplan-final` stands in), and the final netlist does not
  build in sign-off's simulator, since the analog supply pads' model becomes `assign x = x`, which stops `gatesim`,
  `power` and `ir`. `check-gate-bench` (48 of 48 on route-27), `check-idle-power` and `check-core-drop` stand in; no
  own check holds the absolute power to a limit.
- The decap amount rests on a chosen 10% local share of the first cycle's switching charge, not on a droop simulation
  (`doc/plan.rst`, Power). The SRAMs' current is not in the grid's current-density figures.
- The plan's 60 um of IO filler on a 23-pad side is margin, not a kit rule: only three pad joints need 1 um
  (`doc/plan.rst`, Sizes). The die stays at 2,540 um; a ring of about 2,481 um would meet the pad rules studied.
- The state word still stores each connection's last stamp, which the revised stamp rule no longer reads.
