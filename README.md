# Nettuno VCS

A virtual-clock ATM cell scheduler for OC-192c egress in IHP SG13G2. Cell descriptors arrive from the switch fabric, wait
in per-connection queues in eight ECC-protected SRAM banks, and leave for the SONET framer in virtual-clock order, one per
slot of five core cycles, while the framer holds credit. The chip has 128 connections, 2,048 descriptor buffers, ten kit
SRAMs, an 89-pad ring and a clock-multiplier PLL (a black-box hard macro, seven times the 19.44 MHz reference), and is
signed off at 136.08 MHz at the slow corner.

<img src="runs/routed.png" width="320" alt="vcs_chip routed">

## Release 1.1

Release 1.1 is the commit that carries this README. It is a respin of release 1.0's layout from the same frozen RTL, and
adds a third signed-off mode, `capture`, 48 spare cell groups in the base layers, 8,442 decap cells, and a second route
that keeps the first route's wires. Its figures come from run `route-20` (`runs/route_20.rst`), one command, `make
THREADS=8 RECORD=1 signoff`, from an empty build folder on a clean checkout of `84feaa3`. The commits after `84feaa3`
change documents and the pending list only. Route-20's GDS, DEF and final netlist are bit for bit those of
route-18 (`runs/route_18.rst`), which had reached them in five commands in one folder. Every figure repeated but the mutant count
(24 of 30 against route-18's 25, for a proof that ran out of its CPU time on a slower host).

The chip is not signed off: sign-off reads SIGNOFF OPEN (24 checks passed, `lock` among them; `record` not applicable,
since the run wrote `runs/signoff.csv`, which came out as route-18's). Setup and hold are met in every mode at every corner (worst +0.273 ns and
+0.051 ns), capture included, and design rules, antennas, clocks, crossings, the grid, DRC (5,561 s) and LVS pass. What
stays open is on `signoff/pending` and in the table below.

| open check | best figure (run) | cause | own check that stands in |
|---|---|---|---|
| `mutants` | 24 of 30 caught, 26 needed (`route-20`, as in `route-15` and `route-17`); 25 in `route-14` and `route-18` | five survivors that no pin-level test reaches; a sixth (`core_in_reset` unreset) was set aside in route-14 and route-18, and its proof ended at the tool's 20 s CPU limit in route-15, route-17 and route-20 (`signoff/pending`) | none; listed miss |
| `routing` | 69 ports above Metal5 (`route-20`) | `tool:` the check counts the bond pads' TopMetal2 pins of a padded chip as routing | `check-floorplan-final` (routing layers of every net) |
| `gatesim` | 12 of 13 items; the final netlist does not build (`route-20`) | `tool:` the flattened analog supply pad model becomes `assign x = x` | `check-gate-bench`, `check-fourstate`, `check-scan-shift` |
| `power` | not measured (`route-20`) | `tool:` the same build failure | `check-idle-power` (idle over load) |
| `ir` | not measured (`route-20`) | `tool:` takes `power`'s activity | `check-core-drop` (`VDD`, `VSS`), `check-vddpll-drop` |

Handed over by `make views`, which `make signoff` runs, into `build/vcs_chip/views/` (not committed): the GDS with seal
ring and fill that sign-off read, a LEF abstract, Liberty of the chip at the three corners, the final netlist without
and with supply connections, SPEF at each corner, the SDC of each mode (`func`, `shift`, `capture`) as signed off with
propagated clocks, the pad list, and the PLL's LEF, Liberty and model. `doc/integration.rst` is the integration note
for the board and the package, with route-20's pad list, pin timing, supply drop, idle power, scan chains and
capture timing.

### Release 1.0

Release 1.0 is commit `0a17378` (flow of `8b93fb5`, figures from runs `route-14` and `route-15`, `runs/release.rst`).
It rebuilds from that commit alone:

    git checkout 0a17378
    make THREADS=8 signoff

Its limits file predates the capture mode, so its `lock` check fails against the specification's current lock; every
other figure repeats route-15's. Release 1.0 has two modes, no spare and no decap cells.

## Targets and results

Every figure is from run `route-20` on `84feaa3`: its `signoff run signoff/vcs_chip.toml --record`,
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
`build/vcs_chip/logs/own_checks.log` and is shown when sign-off ends. It runs outside CI. On 8 threads, route-20 took
6 hours 2 minutes in all: 4 hours 29 minutes from synthesis to GDS (detailed route 76 minutes, second route 83, last repair 81)
and 93 minutes of sign-off, on a host about 1.5 times slower than route-18's, whose stages took 2 hours 54 minutes to
GDS (`runs/route_20.rst`, Stage times). The second route keeps the first route's wires and routes only the nets that
the ECO stages changed, in rounds that free the kept wires near any overflow (`runs/second_route.rst`): 1,911 s in
route-17, 3,430 s in route-18 and 4,960 s in route-20, against route-15's 3,744 s for routing everything again.
`runs/signoff.csv` holds the main figures of route-20,
written by `signoff run --record`, and sign-off's `record` check compares each later run with them. `make RECORD=1
signoff` writes them anew, for a change that moves them. Run no other make target in a build folder while a layout
stage runs there: a target with the final results among its prerequisites (`make pin-timing` with the default
`THREADS`, say) checks every stage's stamp and rebuilds the flow at its own thread count.

Reports on the final database, outside `make signoff`: `make sram-hold` lists the ten worst hold endpoints at SRAM
inputs at the fast corner in both modes, `make sram-slew` the worst slew of each SRAM input class at the slow and
typical corners, `make root-gate` the core clock root gate's arrivals, delay and sinks and the reference clock's
transition at the PLL at every corner, `make spare-reach` the spare groups near each unit and the distance from its
registers to the nearest spare flop (`SPARE_ODB` names another database), `make capture-report` the tree insertions
from the `fabric_clk` pin and the worst hold between the trees and at the scan enables in capture, `make
crossing-report` the worst maximum-delay slack of each functional crossing and the worst functional setup, both at
every corner, and `make pin-timing` the pin timing tables of
`doc/integration.rst` from the chip's Liberty views. `make column-nets` counts the nets with pins in two or more
channels of the bank column, on the global-route database or the one that `COLUMN_ODB` names. `make estimate-report`
compares the global-route estimate with the extraction of the first detailed route (endpoint slacks, clock arrivals,
net loads and lengths, in every mode) and derives margins for repair at global route. `ESTIMATE_BUILD` names another
run's build folder.

Flow stages, each with a database in `build/vcs_chip/`: `synth`, `floorplan`, `pdn`, `place` (global placement,
the read-data logic moved out of the bank column, the spare cell groups, scan stitching, design repair, detailed
placement), `cts`, `cts-repair` (setup and hold in func, hold in shift, design rules and hold in capture), `decap`
(decap cells locked into part of the free sites of the dense regions), `global-route`, `route`, `eco` (critical cells
moved out of the bank column, repair on the extracted wires in func, hold repair in shift and in capture, a second
route of the nets that these changed with every other wire kept, and a last repair of SRAM input slew, SRAM output
load, design rules and hold on the second route's extracted wires with incremental routing: `eco_move`, `eco_repair`,
`eco_shift_hold`, `eco_capture_hold`, `eco_route`, `eco_final`), `final` (database, DEF, netlists, parasitics) and
`gds`. A stage reruns when the content of its inputs changes. `THREADS` (default 4; the recorded runs use 8) is
pinned, and results repeat at a fixed count.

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
  verification note and the integration note (`integration.rst`).
- `runs/`: the run table and the records of runs that decided something.

## Open items

- A clean `make signoff` takes long: route-20 took 6 hours 2 minutes at 8 threads on a host about 1.5 times slower than
  route-18's, most of it in the three detailed routes (first route, second route, last repair) and in DRC.
- Mutants: 26 of 30 over all modules are needed (85%). Route-14's and route-18's sign-off caught 25; route-15's,
  route-17's and route-20's caught 24. Five survivors cannot be reached from the pins (`signoff/pending`), and no better test for
  them was found. The sixth, `core_in_reset` unreset, changes only an SRAM's pins while idle: route-14's and
  route-18's sign-off set it aside, and in route-15, route-17 and route-20 its proof ended at the tool's 20 s CPU
  limit without a result (route-20 ran on a host about 1.5 times slower than route-18's, on the same layout).
- Sign-off's `routing` counts the 69 signal ports above Metal5, which are the bond pads' TopMetal2 pins. This is listed
  as a fault of the command (`tool:`), and the floorplan check stands in for the routing layers.
- The final netlist does not build in sign-off's simulator (the analog supply pads' model becomes `assign x = x`), which
  stops the final gate-level bench, `power` and `ir` (`tool:`, signoff 1.6d, the same in route-17, route-18 and route-20). Own
  checks stand in: `check-gate-bench` runs the 12 bench runs on the final netlist in Verilator from three random
  power-up states and all ones (48 of 48 pass on route-20), with the project's own level-sensitive reset models, because Verilator
  applies a reset from the Liberty view's models only on its edge. `check-idle-power` gives the idle over full-load
  ratio, and `check-core-drop` solves the core supplies' static drop with its load-window activity. No own check holds
  the absolute power to a limit.
- The decap amount rests on a chosen 10% local share of the first cycle's switching charge, not on a droop simulation
  (`doc/plan.rst`, Power). The SRAMs' current is not in the grid's current-density figures.
- The second route's congestion rounds take out the wires of every kept net with a pin near an overflowed gcell, by
  the pins' box, not by the wires that cross it: 384 nets in route-18 for two gcells, which more than doubled the
  stage's nets. The last repair's delay cell at pad inputs answers the one endpoint that repair_timing left as it
  was in route-18. A probe on route-18's inputs shows why the repair passed over it: after `repair_timing -hold` the
  pad's net read 0.283 pF on the placement estimate instead of 0.193 pF extracted, and hold +0.409 ns instead of
  +0.008 ns, with no cell added (`runs/route_18.rst`, Why the repair passed over the pad's net). The hold repair
  tried a delay cell on that net and undid it, since on the placement estimate the pad's slew grew 1.45 times, and
  undoing it left the net on that estimate. With the extraction alone in the session the cell is kept
  (`runs/estimate.rst`, Why the repair passed over the pad's net). The stage is not changed yet, other nets that the
  repair touches may be judged the same way, and the comment in `flow/eco_final.tcl` still calls the cause untraced.
- The plan's 60 um of IO filler on a 23-pad side is margin, not a kit rule: only three pad joints need 1 um
  (`doc/plan.rst`, Sizes). The die stays at 2,540 um; a ring of about 2,481 um would meet the pad rules studied.
- Two cells of the read-data logic still stand in one channel of the bank column, a nand4 and the buffer after it,
  because each is joined only to the other there. The move stage after the first route takes them.
- The state word still stores each connection's last stamp, which the revised stamp rule no longer reads.
