# Nettuno VCS

A virtual-clock ATM cell scheduler for OC-192c egress in IHP SG13G2. Cell descriptors arrive from the switch fabric, wait
in per-connection queues in eight ECC-protected SRAM banks, and leave for the SONET framer in virtual-clock order, one per
slot of five core cycles, while the framer holds credit. The chip has 128 connections, 2,048 descriptor buffers, ten kit
SRAMs, an 89-pad ring and a clock-multiplier PLL (a black-box hard macro, seven times the 19.44 MHz reference), and meets
timing at 136.08 MHz at the slow corner. Sign-off reads SIGNOFF OPEN: four checks stay open on faults of the sign-off
tool itself (Open items).

<img src="runs/route_34.png" width="320" alt="vcs_chip, release 1.4, routed">

## Release

Release 1.4 is run `route-34` (`runs/route_34.rst`): revision 1's RTL laid out whole, with the repairs listed below.
Run `route-38` rebuilt it with one command, `make THREADS=8 RECORD=1 signoff`, from an empty build folder on a clean
checkout of `5a6634e`, whose bench holds the chip to the interface's latencies. Its GDS equals route-34's by MD5, and
it ended SIGNOFF OPEN, 25 passed, with only the four `tool:` rows open and every own check passed (6,252 s).
Route-37 did the same on `56b8081`, before the latency checks (5,069 s, `runs/route_37.rst`). Later commits change
only documents and run records.

| release | what it is | commit | run | verdict |
|---|---|---|---|---|
| 1.4 | revision 1 (`REVISION` reads 1) laid out whole, with the repairs below | `5a6634e` | route-34, rebuilt as route-37 and route-38 | SIGNOFF OPEN, 25 passed, the four `tool:` rows open |
| 1.3 | revision 1 made from spare cells in Metal1 to Metal4 and Via1 to Via3 of release 1.2 | `dee117a` (`eco/`) | route-33 | SIGNOFF OPEN, 26 passed; the run returned 2 on a stamp race in the base's views (`runs/revision_1.rst`) |
| 1.2 | the base (revision 0) | `beac2f4` | route-31 | SIGNOFF OPEN, 25 passed |

Release 1.4 behaves as release 1.3 at the pins except where these repairs change it (Interface of vcs_chip, sections
Departure port, SPI and Resets):

- A rate write during a core reset or the initialization after it is done at once, so every write is kept and done
  in frame order however long the reset lasts. A rate or queue-length read that reaches the core during a core reset
  or initialization returns 0. Release 1.3 kept one waiting access and lost an earlier one to a later frame.
- SPI read data is settled within 14 core cycles of the edge that samples bit 10, well before the SPI side loads it
  at bit 16.
- The core pops a cell into the departure FIFO whenever it has room for one (two while a pop is in flight), so a
  single credit refills the FIFO and frees a buffer.
- A soft reset or lock loss that comes as the ports reopen after an earlier reset asserts the core reset only after
  the fabric side has acknowledged the new hold.
- The PLL's behavioural model drops `LOCK` two reference periods after the reference stops, also after a long stop,
  and never runs its output clock from a gap.

The metal-only change flow of release 1.3 stays in `eco/` and `signoff/vcs_chip_eco1.toml`, outside the build and
CI; it runs at commit `dee117a`. Releases 1.3 (`dee117a`, `make THREADS=8 signoff`), 1.2 (`beac2f4`), 1.1 (`84feaa3`,
run `route-20`) and 1.0 (`0a17378`; its limits file predates the capture mode, so its `lock` check fails against the
specification's current lock) stay buildable from their commits.

Handed over by `make views` into `build/vcs_chip/views/` (not committed): the GDS with seal ring and fill that
sign-off read, a LEF abstract, Liberty of the chip at the three corners, the final netlist without and with supply
connections, SPEF at each corner, the SDC of each mode (`func`, `shift`, `capture`) as signed off with propagated
clocks, the pad list, and the PLL's LEF, Liberty and model. `doc/integration.rst` is the integration note for the
board and the package.

## Targets and results

Every figure is from run `route-34`: its sign-off on `d7ac219` (`signoff run signoff/vcs_chip.toml --record`), the
project's own checks, which `make signoff` ran beside it, and the reports that the row names, run on a copy of its
build folder after its GDS. Route-37 and route-38 repeated its layout and its sign-off and own-check figures exactly.

| target | limit | measured | source |
|---|---|---|---|
| departure rate, every connection backlogged | at least 27.2 M cells/s | 27.221 M cells/s | bench `test=workload` (sign-off `bench`, `goals`) |
| logic cells, buffers and ties aside | about 31,000 (DEPTH 96 to 128) | 30,406 at DEPTH 128 (sign-off `size`), and 552 spare logic cells (1.82%) | sign-off, `flow/spares.tcl` |
| utilization, (cells + macros) / core, decap and fill left out | at most 52% | 47.4% (0.763 + 0.772 mm2 over 3.238 mm2); 90.9% with decap and fill (1.409 mm2) | `check-floorplan-final` |
| die by the requirements' rule | larger of the pad ring and the 52% square | 2,540 um, pad-limited (`doc/plan.rst`, Sizes); the locked goal of 6,451,600 um2 is met exactly (sign-off `goals`) | sign-off |
| synthesis to GDS, 8 threads | within 90 minutes, nothing beside it | met: 2,303 s (38.4 minutes), with short bench simulations beside it | run logs |
| `make signoff`, 8 threads | within 3 hours | met: 6,252 s (104 minutes) in one command from an empty build folder on `5a6634e` (route-38: 2,264 s to GDS, with CI beside its own checks); route-37 5,069 s on `56b8081` | run logs |
| setup, every mode, every corner | no violation | met (worst +0.277 ns, `func`, slow) | sign-off `slack` |
| hold, every mode, every corner | no violation | met (worst +0.103 ns at the fast corner); at the slow corner +0.111 ns | sign-off `slack` |
| capture crossings between the trees | no hold violation | worst +0.568 ns slow, +0.251 fast (fabric to core); SPI to core +0.664 and +0.260 | `make capture-report` |
| `func` crossings after the capture fix | within 7.348 ns | at least 2.890 ns to spare (SPI to core, slow; fabric to core 2.900 ns) | `make crossing-report` |
| scan port skew (shift and capture) | at most 1.2 ns (locked) | met (sign-off `clocks`, 18 of 18), 1.187 ns at worst (slow corner) | sign-off |
| core clock insertion from `u_pll/CLK_OUT` | at most 3.0 ns | 2.518 ns slow, 1.597 typical, 1.094 fast | `check-clock-figures` |
| core clock skew | at most 0.6 ns | 0.341 ns slow, 0.185 typical, 0.119 fast | `check-clock-figures` |
| fabric clock insertion from the pad | at most 3.5 ns | 3.336 ns slow, 2.111 typical, 1.423 fast | `check-clock-figures` |
| scan | 16 chains, one domain each | 16 chains, 5,467 flops, shift exactly | `check-scan-shift` |
| spare cells | 1% to 3% of the logic cells | 46 groups, 552 logic cells (1.82%) | `flow/spares.tcl` |
| decap | the plan's 282 pF | 8,416 cells, 282.0 pF, each locked where the decap stage put it | `check-floorplan-final` |
| no control output unknown after reset | none | none on the final netlist (`arr_ready`, `dep_valid`, `irq`, `pll_lock`, `spi_miso` known in 900 samples after reset) | `check-fourstate` |
| routing | Metal1 to Metal5, no violation | 0 router violations, antenna clean, no net's extraction split (final stage) | sign-off `antenna`, `parasitics` |
| design rules on the final netlist | Liberty limits | met in all three modes (sign-off `electrical`, 28 of 28) | sign-off |
| TopMetal2 wide-line spacing | 5 um | met, no violation | `check-tm2-spacing` |
| static drop on `VDDPLL` | at most 2% | 0.463% (`VSSPLL` 0.385%) | `check-vddpll-drop` |
| static drop on other supplies | at most 3% (locked) | `VDD` 0.299% (3.59 mV), `VSS` 0.248% (2.98 mV), typical corner, load-window power, fed at the five core supply pad pairs | `check-core-drop` |
| bench on the final netlist | 12 runs pass from every power-up state | 48 of 48 pass (12 runs from three random starts and all ones) | `check-gate-bench` |
| idle power over full-load power | at most 15% | 5.28% (idle 1.549 mW, load 29.324 mW, standard cells, typical corner, final-netlist activity in the workload run: load 440.4 to 521.2 us, idle 565.4 to 587.4 us) | `check-idle-power` |
| bench coverage | 90% of lines and branches | 100% of lines and branches (the design's own bench alone as well) | sign-off `coverage` |
| mutants | sign-off's shares | pass at the bar: 26 of 30 caught (at least 26), 17 of 20 in control logic (at least 14) | sign-off `mutants` |
| LVS | clean, `VDDPLL` apart from `VDD` | pass, 26 of 26 (1,197 s); `VDDPLL` and `VSSPLL` join only the PLL and their pads (`check-floorplan-final`) | sign-off `lvs` |
| PLL keep-out | no cell and no other net in it | none: only PLL nets, each in its corridor, over 42,103 routed nets | `check-floorplan-final` |
| DRC | clean | pass, 3 of 3 items (2,277 s) | sign-off `drc` |

Runs are described in `runs/runs.rst`, and the flow's stages, reports and run times in `doc/flow.rst`. Open items are
listed in `signoff/pending` and below.

## RTL freeze

RTL freeze is declared: the RTL was frozen at commit `c44b2cb` after the first full pass (run `route-3`), and the
frozen RTL is now that of commit `9506b89`, after these changes under the freeze rule:

- `d4c0555`: the departing descriptor's codeword is registered in `c0` and decoded on its way into the departure FIFO.
  Reason: route-3's setup report (-2.265 ns, `bank_read_selected` to `departure_desc`, across the bank column and
  through the SECDED decoder in one cycle) and the global routes of run `route-4` (-1.144 ns after repair)
  (`runs/closure.rst`, The bank read path). The bench passes 17 of 17 and coverage holds.
- `4c248ff`: revision 1 (the `DROP` interrupt and the `REVISION` register) joins the RTL, as released in 1.3 by a
  metal-only change.
- `741ecb5`, `f6d0f4d`, `f8aeae3`, `9506b89`: the reset sequencer's release, the departure pop's room, SPI memory
  accesses across a core reset with the rate clear on the power-on reset, and the PLL model. Reason: the failing bench
  cases of `81bbbaa` (`doc/verification.rst`, Resets, SPI and the departure FIFO), each failing on `4c248ff`.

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

It runs the reference model's tests (both revisions), the self-test of `flow/spef_opens.py`, `signoff run
signoff/vcs_chip.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through detailed placement
with the timing report and the floorplan check (and that check's run on a bad floorplan), and `signoff run
signoff/vcs_chip.toml --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS, runs `signoff run signoff/vcs_chip.toml` whole (three
modes, every corner) and, beside it, writes the hand-off views (`make views`) and runs `make own-checks`, the
project's own checks and their self-tests (`doc/verification.rst`, section Project checks), whose output lands in
`build/vcs_chip/logs/own_checks.log` and is shown when sign-off ends. It runs outside CI. `runs/signoff.csv` holds the
main figures, written by `signoff run --record`, and sign-off's `record` check compares each later run with them;
`make RECORD=1 signoff` writes them anew.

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
- `signoff/`: the sign-off configuration, the specification's limits (unchanged), the pending list, and release 1.3's
  configuration of its metal-only change (run at `dee117a`).
- `eco/`: release 1.3's metal-only change on release 1.2's final database: patches, change list and stage scripts,
  outside the build and CI; they run at `dee117a`.
- `doc/`: the specification (`plan.rst`), the pins and registers (`interface.rst`), the design review, the
  verification note, the layout flow (`flow.rst`) and the integration note (`integration.rst`).
- `runs/`: the run table and the records of runs that decided something.

## Open items

Release 1.4:

- `REVISION` still reads 1. The repairs add no register, but they change what the pins show across a core reset and
  after a single credit, and software cannot tell release 1.4 from release 1.3 by any register. A new value is a
  one-line change in `rtl/spi_port.sv` and needs a new layout run.
- The scan port skew is 1.187 ns against its locked 1.2 ns (route-31: 1.089 ns). No stage of the flow balances it.
- The bench holds the chip to the interface's latencies, and the RTL meets each (run `function-38`): ports closed
  within 6 of 8 `fabric_clk` cycles after a soft reset, 7 of 8 after a lock loss, and 9 of 13 when a request meets
  the reopening; an arrival taken within 11 of 15 core cycles, a rate write within 10 of 11. The arrival and rate write
  checks look inside and run only in the extra bench, which a `--release` run does not count. The sweep of a request
  against the reopening does not set the `fabric_clk` phase, so its worst case is not shown to be reached, and the
  interface does not say where "as the ports reopen" ends (`doc/verification.rst`, Resets, SPI and the departure
  FIFO).
- In test mode the SPI port runs on `fabric_clk`, so a read's six SCK periods are shorter than its bound, and a second
  rate write within the rate clear after `rst_n` is lost. No case tries SPI accesses in test mode.
- Mutants are 26 of 30, at the bar. The survivors are the stamp clamp (6), two sorter compare bits (26, 27), which
  route-31's run proved equivalent and this draw left undecided, and `core_in_reset` never reset (24). That register
  now also decides whether an SPI read reaches the core, but it differs only in the first core cycle after the
  power-on reset, which no SPI request can reach, since `rst_n` holds the SPI port in reset and a frame needs ten SCK
  edges to request a read.

Release 1.3 (`dee117a`):

- Its release run route-33 signed off both revisions (SIGNOFF OPEN, only the `tool:` rows open, every own check
  passed) but returned 2, because the base's views stopped on a stamp race with the change's make. `4d9a8ee` fixed the
  race. The clean release run on it was not made, since release 1.4 lays revision 1 out whole.
- Via3 and Metal4 changed although the change's wires stay on Metal1 to Metal3, because four rerouted nets ran on
  Metal4 in the base. The scratch route leaves Metal2 minimum-area islands that the splice patches by script
  (`runs/revision_1.rst`).

Every release:


- The `tool:` rows of signoff 1.6d stand as in release 1.1, retried in route-28, route-29, route-31, route-33,
  route-34, route-37 and route-38 with the same errors: `routing` counts the 69 bond pads' TopMetal2 pins of a padded
  chip as routing (`check-floorplan-final` stands in), and the final netlist does not build in sign-off's simulator,
  since the analog supply pads' model becomes `assign x = x`, which stops `gatesim`, `power` and `ir`.
  `check-gate-bench`, `check-idle-power` and `check-core-drop` stand in; no own check holds the absolute power to a
  limit.
- Spare groups: release 1.4 has 46 groups and 552 logic cells (1.82%), release 1.2 47 and 564 (1.86%), and release 1.1
  48 and 576 (1.90%). Since the bank pin rows hold each bank's own cells, the queue manager's bank registers sit in
  the column, where no group may go. From route-21 to route-28 the grid laid 43 groups, which the run table had given
  as release 1.1's 576 cells (corrected with route-28); the pin-row rule of `86d5747` brought 47, with the new groups
  beside the column. The queue manager's registers lie 187 um on average and up to 681 um from a spare flop (release
  1.1: 166 and 739), and up to 908 um from one on their own clock (release 1.1: 816), since three of the new groups
  took the fabric domain (`runs/route_29.rst`).
- The repair at global route in `func` stops short of its 0.2 ns margin (+0.033 ns in route-34, +0.073 ns in route-31), on the bank read
  paths, whose global-route estimate misses the extraction by up to 0.69 ns (`runs/route_21.rst`). The ECO stage
  closes them on the extracted wires.
- The ECO route took five antenna rounds in route-31 (63, 6, 11 and 1 diodes, then none), each a detailed route of
  the diodes' nets, so it ran 1,659 s; route-34 needed one (548 s). The stage allows six.
- On one net of route-29 (`spare_32_lo`) the extraction's ordered wire split although `lvs` found the shapes joined.
  Why it broke was not traced. The ECO route now routes such nets again, and the final stage stops on any split net
  rather than rerouting it.
- `make column-nets` on route-31's global route counts 30 nets in its class `other`, repair buffers in the part of
  the lowest channel that is kept free for the clock root, which drive pins of banks 0 and 1 together (route-21: 28).
- Mutants: sign-off's `mutants` passes, 26 of 30 over all modules and 17 of 20 in control logic in route-34 (route-31:
  27 of 30 with 2 others proved equivalent), with the bound checks of `tb/vcs_checks.sv`, which run as an extra bench since sign-off's `design` check
  counts a `bind` in the main bench as reaching inside the design. A `--release` run counts the main bench alone. The
  stamp clamp (mutant 6) cannot be reached without an upset in a register that no kit cell or memory holds, and the
  two sorter compare bits (26, 27) are equivalent (`doc/verification.rst`).
- The decap amount rests on a chosen 10% local share of the first cycle's switching charge, not on a droop simulation
  (`doc/plan.rst`, Power). The SRAMs' current is not in the grid's current-density figures.
- The plan's 60 um of IO filler on a 23-pad side is margin, not a kit rule: only three pad joints need 1 um
  (`doc/plan.rst`, Sizes). The die stays at 2,540 um; a ring of about 2,481 um would meet the pad rules studied.
- The state word still stores each connection's last stamp, which the revised stamp rule no longer reads.
