# Nettuno VCS

A virtual-clock ATM cell scheduler for OC-192c egress in IHP SG13G2. Cell descriptors arrive from the switch fabric, wait
in per-connection queues in eight ECC-protected SRAM banks, and leave for the SONET framer in virtual-clock order, one per
slot of five core cycles, while the framer holds credit. The chip has 128 connections, 2,048 descriptor buffers, ten kit
SRAMs, an 89-pad ring and a clock-multiplier PLL (a black-box hard macro, seven times the 19.44 MHz reference), and is
signed off at 136.08 MHz at the slow corner.

<img src="runs/routed.png" width="320" alt="vcs_chip routed">

## Release 1.0

Release 1.0 is the commit that carries this README. Its figures come from run `route-15`: `make THREADS=8 signoff`
from an empty build folder on a clean checkout of commit `4573e0d`, in one command (4 hours 15 minutes on 8 threads).
The chip is not signed off: sign-off reads SIGNOFF OPEN (25 checks passed, `lock` and `record` among them), with setup
and hold met in every mode at every corner (worst +0.302 ns and +0.056 ns), and design rules, antennas, clocks, DRC
and LVS passing. What stays open is on `signoff/pending` and in the table below.

Route-15 repeated run `route-14` exactly: its final DEF, final netlist and GDS are byte for byte route-14's, its
sign-off figures equal route-14's record in `runs/signoff.csv` (`record`, 19 of 19), and every own check printed
route-14's figures. Route-14 had reached that layout in two commands: run `route-13` (one `make THREADS=8 signoff`
from an empty build folder on `65b4bb8`) failed sign-off on one SRAM output's load, commit `8b93fb5` added SRAM
outputs to the last repair stage, and route-14 redid that stage in a copy of route-13's build folder
(`runs/release.rst`). The flow of `4573e0d` is that of `8b93fb5`; the commits after `4573e0d` change documents, run
records, the pending texts and a trial script that `make` does not run.

| open check | best figure (run) | cause | own check that stands in |
|---|---|---|---|
| `mutants` | 25 of 30 caught, 26 needed (`route-14`); 24 in `route-15` | five survivors that no pin-level test reaches, and a sixth (`core_in_reset` unreset) whose proof ended at the tool's CPU limit in route-15 (`signoff/pending`) | none; listed miss |
| `routing` | 69 ports above Metal5 (`route-15`) | `tool:` the check counts the bond pads' TopMetal2 pins of a padded chip as routing | `check-floorplan-final` (routing layers of every net) |
| `gatesim` | 12 of 13 items; the final netlist does not build (`route-15`) | `tool:` the flattened analog supply pad model becomes `assign x = x` | `check-gate-bench` (48 of 48 pass), `check-fourstate`, `check-scan-shift` |
| `power` | not measured (`route-15`) | `tool:` the same build failure | `check-idle-power` (idle over load) |
| `ir` | not measured (`route-15`) | `tool:` takes `power`'s activity | `check-core-drop` (`VDD`, `VSS`), `check-vddpll-drop` |

Handed over by `make views`, which `make signoff` runs, into `build/vcs_chip/views/` (not committed): the GDS with seal
ring and fill that sign-off read, a LEF abstract, Liberty of the chip at the three corners, the final netlist without
and with supply connections, SPEF at each corner, the SDC of each mode as signed off with propagated clocks, the pad
list, and the PLL's LEF, Liberty and model. `doc/integration.rst` is the integration note for the board and the package,
with the pad list and the pin timing generated from route-14's views; route-15's views are the same files but for the
SPEF date lines. The exit criteria's other items on route-15: the floorplan check's keep-out result (no cell in the PLL
keep-out and only PLL nets in their corridors, `check-floorplan-final`), LVS with `VDDPLL` apart from `VDD` (26 of 26
items, `VDDPLL` and `VSSPLL` joined only to the PLL and their pads), and idle over full-load power (4.43%,
`check-idle-power`).

## Targets and results

Every figure is from run `route-15` (one `make THREADS=8 signoff` on commit `4573e0d`): its `signoff run
signoff/vcs_chip.toml`, the `make own-checks` that `make signoff` runs after it, and, for the report targets named,
route-14's final database, which route-15's equals. `runs/signoff.csv` holds route-14's main figures, and route-15's
`record` found its own equal to them.

| target | limit | measured | source |
|---|---|---|---|
| departure rate, every connection backlogged | at least 27.2 M cells/s | 27.221 M cells/s | bench `test=workload` (sign-off `bench`, `goals`) |
| logic cells, buffers and ties aside | about 31,000 (DEPTH 96 to 128) | 30,277 at DEPTH 128 (sign-off `size`) | sign-off |
| utilization, (cells + macros) / core | at most 52% | 46.4% (0.730 + 0.772 mm2 over 3.238 mm2) | `check-floorplan-final` |
| die by the requirements' rule | larger of the pad ring and the 52% square | 2,540 um, pad-limited (`doc/plan.rst`, Sizes); the locked goal of 6,451,600 um2 is met exactly (sign-off `goals`) | sign-off |
| setup, every mode, every corner | no violation | met (worst +0.302 ns) | sign-off `slack` |
| hold, every mode, every corner | no violation | met (worst +0.056 ns, bank 4 `A_DIN[7]` at the fast corner) | sign-off `slack`, `make sram-hold` |
| shift-mode port skew | at most 1.2 ns (locked) | 1.101 ns slow, 0.715 typical, 0.484 fast (sign-off `clocks`, 13 of 13) | sign-off |
| core clock insertion from `u_pll/CLK_OUT` | at most 3.0 ns | 2.677 ns slow, 1.767 typical, 1.234 fast | `check-clock-figures` |
| core clock skew | at most 0.6 ns | 0.417 ns slow, 0.329 typical, 0.268 fast | `check-clock-figures` |
| fabric clock insertion from the pad | at most 3.5 ns | 3.321 ns slow, 2.075 typical, 1.379 fast | `check-clock-figures` |
| scan | 16 chains, one domain each | 16 chains, 5,365 flops, shift exactly | `check-scan-shift` |
| no control output unknown after reset | none | none on the final netlist (`arr_ready`, `dep_valid`, `irq`, `pll_lock`, `spi_miso` known in 900 samples after reset) | `check-fourstate` |
| routing | Metal1 to Metal5, no violation | 0 router violations, antenna clean | sign-off `antenna` |
| design rules on the final netlist | Liberty limits | met (sign-off `electrical`); worst SRAM input slew 0.513 ns at the slow corner against 0.595, worst SRAM output load 0.052 pF against 0.064 after buffering | sign-off, `make sram-slew` |
| TopMetal2 wide-line spacing | 5 um | met (closest 5.000 um, between the VDD and VSS rings) | `check-tm2-spacing` |
| static drop on `VDDPLL` | at most 2% | 0.463% (`VSSPLL` 0.385%) | `check-vddpll-drop` |
| static drop on other supplies | at most 3% (locked) | `VDD` 0.268% (3.22 mV), `VSS` 0.240% (2.88 mV), typical corner, load-window power, fed at the five core supply pad pairs | `check-core-drop` |
| bench on the final netlist | 12 runs pass from every power-up state | 48 of 48 pass (12 runs from three random starts and all ones, level-sensitive reset models) | `check-gate-bench` |
| idle power over full-load power | at most 15% | 4.43% (idle 1.225 mW, load 27.654 mW, standard cells, typical corner, final-netlist activity in the workload run: load 440.4 to 521.2 us, idle 565.4 to 587.4 us) | `check-idle-power` |
| bench coverage | 90% of lines and branches | 100% lines (717 of 717), 99.64% branches (277 of 278) | sign-off `coverage` |
| LVS | clean, `VDDPLL` apart from `VDD` | pass, 26 of 26 (2,057 s); `VDDPLL` and `VSSPLL` join only the PLL and their pads (`check-floorplan-final`) | sign-off `lvs` |
| PLL keep-out | no cell and no other net in it | none: only PLL nets, each in its corridor, over 40,716 routed nets | `check-floorplan-final` |
| DRC | clean | pass, 3 of 3 items (4,313 s); 1,049 markers where bond pads meet their I/O cells, inside the kit's black boxes, not counted by sign-off | sign-off `drc` |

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

`make signoff` rebuilds everything from a clean checkout to GDS, runs `signoff run signoff/vcs_chip.toml` whole (both
modes, every corner), writes the hand-off views (`make views`) and then runs `make own-checks`, the project's own
checks and their self-tests (`doc/verification.rst`, section Project checks). It runs outside CI. On 8 threads run
`route-15` took 4 hours 15 minutes: 2 hours 13 minutes from synthesis to GDS (detailed route 35 minutes, second route
62, last repair 17), 72 minutes of sign-off (DRC 4,313 s beside LVS 2,057 s), 82 s of views and 49 minutes of own
checks, which ran beside a trial layout run of 6 threads. `runs/second_route.rst` records a second route that keeps
the first route's wires, which took 32 minutes on 6 threads against the full second route's hour; it is not in the
flow. `runs/signoff.csv` holds the main figures of run `route-14`, written by `signoff run --record`, and sign-off's
`record` check compares each later run with them (route-15: 19 of 19 within 2%). `make RECORD=1 signoff` writes them
anew, for a change that moves them.

Reports on the final database, outside `make signoff`: `make sram-hold` lists the ten worst hold endpoints at SRAM
inputs at the fast corner in both modes, `make sram-slew` the worst slew of each SRAM input class at the slow and
typical corners, `make root-gate` the core clock root gate's arrivals, delay and sinks and the reference clock's
transition at the PLL at every corner, `make spare-reach` the spare groups near each unit and the distance from its
registers to the nearest spare flop (`SPARE_ODB` names another database), `make capture-report` the tree insertions
from the `fabric_clk` pin and the worst hold between the trees and at the scan enables in capture, `make
crossing-report` the worst maximum-delay slack of each functional crossing and the worst functional setup, both at
every corner, and `make pin-timing` the pin timing tables of
`doc/integration.rst` from the chip's Liberty views. `make column-nets` counts the nets with pins in two or more
channels of the bank column, on the global-route database or the one that `COLUMN_ODB` names.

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

- Mutants: 26 of 30 over all modules are needed (85%). Route-14's sign-off caught 25, as route-11's and route-12's
  did; route-15's caught 24, and so did a run of mutants alone beside only a DRC. Five survivors cannot be reached
  from the pins (`signoff/pending`), and no better test for them was found. The sixth, `core_in_reset` unreset,
  changes only an SRAM's pins while idle: route-14's sign-off set it aside, and in route-15 its proof ended at the
  tool's 20 s CPU limit without a result.
- Sign-off's `routing` counts the 69 signal ports above Metal5, which are the bond pads' TopMetal2 pins. This is listed
  as a fault of the command (`tool:`), and the floorplan check stands in for the routing layers.
- The final netlist does not build in sign-off's simulator (the analog supply pads' model becomes `assign x = x`), which
  stops the final gate-level bench, `power` and `ir` (`tool:`, signoff 1.6d, retried alone on route-12's and route-14's
  databases with the same result, and the same in route-15). Own checks stand in: `check-gate-bench` runs the 12 bench
  runs on the final netlist in Verilator from three random power-up states and all ones (48 of 48 pass on route-15),
  with the project's own level-sensitive reset models, because Verilator applies a reset from the Liberty view's models
  only on its edge (with those, 12 of 48 passed on route-11). `check-idle-power` gives the idle over full-load ratio,
  and `check-core-drop` solves the core supplies' static drop with its load-window activity. No own check holds the
  absolute power to a limit.
- The plan's 60 um of IO filler on a 23-pad side is margin, not a kit rule: only three pad joints need 1 um
  (`doc/plan.rst`, Sizes). The die stays at 2,540 um; a ring of about 2,481 um would meet the pad rules studied.
- Two cells of the read-data logic still stand in one channel of the bank column, a nand4 and the buffer after it,
  because each is joined only to the other there. The move stage after the first route takes them.
- The state word still stores each connection's last stamp, which the revised stamp rule no longer reads.
