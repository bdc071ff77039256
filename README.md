# Nettuno VCS

A virtual-clock ATM cell scheduler for OC-192c egress in IHP SG13G2. Cell descriptors arrive from the switch fabric, wait
in per-connection queues in eight ECC-protected SRAM banks, and leave for the SONET framer in virtual-clock order, one per
slot of five core cycles, while the framer holds credit. The chip has 128 connections, 2,048 descriptor buffers, ten kit
SRAMs, an 89-pad ring and a clock-multiplier PLL (a black-box hard macro, seven times the 19.44 MHz reference), and is
signed off at 136.08 MHz at the slow corner.

<img src="runs/route_31.png" width="320" alt="vcs_chip, release 1.2, routed">

## Release

Release 1.3 is run `route-33`, one `make THREADS=8 RECORD=1 signoff` from an empty build folder on a clean checkout
of commit `1fa1802` (`runs/revision_1.rst`). Both revisions ended SIGNOFF OPEN with only the four `tool:` rows open and
every own check passed, but the run itself returned 2: the base's `make views` stopped on a stamp file that the
change's make rewrote at the same moment. Commit `4d9a8ee` keeps the two makes apart; the release run on it has not
been made (Open items).

| revision | what it is | commit | run | verdict |
|---|---|---|---|---|
| base (revision 0) | release 1.2's layout, rebuilt bit for bit (final DEF, netlist, database and GDS equal to route-31's by MD5) | `beac2f4`, rebuilt from `1fa1802` | route-31; route-33 | SIGNOFF OPEN, 25 passed, the four `tool:` rows open |
| revision 1 | the `DROP` interrupt and the `REVISION` register (0x0A reads 1), made from spare cells in Metal1 to Metal4 and Via1 to Via3 alone (`doc/plan.rst`, Revision 1) | `1fa1802` (`eco/`) | route-33 | SIGNOFF OPEN, 26 passed, the four `tool:` rows open |

The base's RTL, bench and layout scripts are release 1.2's. The change lives in `eco/`: patches to the RTL and bench,
applied to a copy under `build/vcs_chip_eco1/src`, the change list (16 spare cells, 53 pins, 39 nets) and the scripts
that edit the base's final database, route the change nets with every other wire held, and splice them back. It
starts only if the rebuilt base's final DEF and netlist match release 1.2's checksums (`eco/base.md5`), and it runs
beside the base's sign-off. `make views` writes both revisions' hand-off views, revision 1's into
`build/vcs_chip_eco1/views/`. Release 1.2 stays buildable from `beac2f4` with `make THREADS=8 signoff`, as do release
1.1 (`84feaa3`, run `route-20`) and release 1.0 (`0a17378`; its limits file predates the capture mode, so its `lock`
check fails against the specification's current lock).

| revision 1 target | limit | measured (route-33) | source |
|---|---|---|---|
| metal-only | frozen: base layers, clock tree, ports, pins, pin order, outline, and Via4 to TopMetal2 | pass, 12 of 12 | sign-off `frozen` |
| cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | sign-off `goals` |
| nets rerouted | at most the change list's 39 | 39 | sign-off `goals` |
| masks changed | as few as the change allows | Metal1 to Metal4 and Via1 to Via3 with their fill (GDS layers 8, 10, 19, 29, 30, 49, 50); every other layer equal to the base's | `make eco-masks` |
| equivalence with the patched RTL | proved | pass, 6 of 6 (`scan_en` and `test_mode` at 0); `rtl` 7 of 7 | sign-off `equiv`, `rtl` |
| setup and hold, every mode and corner | no violation | pass, 63 of 63, +0.114 ns and +0.087 ns as the base; new paths (change-2) at least +1.435 ns setup at the slow corner and +0.192 ns hold at the fast one | sign-off `slack`, `make eco-paths` |
| electrical, clocks, port skew | as the base | pass (28 of 28, 18 of 18; change-2's port skew 1.089 ns) | sign-off |
| DRC, LVS | clean | pass (3 of 3, 26 of 26) | sign-off |
| bench, coverage, mutants | the base's bars | pass: 17 of 17 runs, coverage 3 of 3, mutants 2 of 2 (change-1's rerun: 26 of 30, 17 of 20) | sign-off |
| own checks of the base | all pass on the changed layout | all passed: drops 0.327% (`VDD`), 0.244% (`VSS`), 0.463% (`VDDPLL`); idle 5.25%; gate bench 48 of 48 with the patched bench; 16 chains shifted; four-state; clock figures | `make eco-own-checks` |
| change stage, base final database to GDS | within 30 minutes at 8 threads | 389 s (plan 30, edit 3, route 149, splice 67, final 37, GDS 103) and 234 s of mask comparison, with the base's sign-off beside it | run logs |
| `make signoff`, both revisions | within 3 hours at 8 threads, nothing beside it | 8,005 s (2 h 13 min), with run change-2 beside it up to the base's GDS (3,947 s) | run logs |

Handed over by `make views` into `build/vcs_chip/views/` and `build/vcs_chip_eco1/views/` (not committed): the GDS
with seal ring and fill that sign-off read, a LEF abstract, Liberty of the chip at the three corners, the final
netlist without and with supply connections, SPEF at each corner, the SDC of each mode (`func`, `shift`, `capture`)
as signed off with propagated clocks, the pad list, and the PLL's LEF, Liberty and model. `doc/integration.rst` is the
integration note for the board and the package, with route-31's pad list, pin timing, supply drop, idle power, scan
chains and capture timing, and a section on revision 1.

## Targets and results

These are the base's targets. Every figure is from run `route-31` on `beac2f4`: its `signoff run
signoff/vcs_chip.toml --record` and the project's own checks, which `make signoff` ran beside it, and the reports that
the row names, run on its build folder after its GDS. Route-33 rebuilt the same layout and signed it off again
(SIGNOFF OPEN, setup +0.114 ns, hold +0.087 ns, every own check passed; its base GDS at 3,947 s, `make signoff` 8,005 s with revision 1); the time rows give both runs.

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

It runs the reference model's tests (both revisions), the self-test of `flow/spef_opens.py`, `signoff run
signoff/vcs_chip.toml --only lock,design,bench,coverage,mutants`, revision 1's patched copy (`make eco-sources`) with
`signoff run signoff/vcs_chip_eco1.toml --only lock,design,bench`, the
flow from synthesis through detailed placement with the timing report and the floorplan check (and that check's run on
a bad floorplan), and `signoff run signoff/vcs_chip.toml --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS, runs `signoff run signoff/vcs_chip.toml` whole (three
modes, every corner) and, beside it, writes the hand-off views (`make views`) and runs `make own-checks`, the
project's own checks and their self-tests (`doc/verification.rst`, section Project checks), whose output lands in
`build/vcs_chip/logs/own_checks.log` and is shown when sign-off ends. Once the base's GDS is written it applies
revision 1 (`make eco-signoff`, `eco/eco.mk`) and runs `signoff run signoff/vcs_chip_eco1.toml` with the own checks on
the changed layout beside the base's sign-off. It runs outside CI. `runs/signoff.csv` holds
the main figures of both revisions, written by `signoff run --record`, and sign-off's `record` check compares each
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
- `signoff/`: the sign-off configurations of the base and of revision 1, the specification's limits (unchanged) and
  the pending list.
- `eco/`: revision 1, a metal-only change on the base's final database: patches, change list and stage scripts.
- `doc/`: the specification (`plan.rst`), the pins and registers (`interface.rst`), the design review, the
  verification note, the layout flow (`flow.rst`) and the integration note (`integration.rst`).
- `runs/`: the run table and the records of runs that decided something.

## Open items

Revision 1:

- Release 1.3 is not yet one clean run. Route-33 (`1fa1802`) signed off both revisions (SIGNOFF OPEN, only the
  `tool:` rows open, every own check passed), but its `make signoff` returned 2 because the base's views stopped on a
  stamp race with the change's make, so route-33 wrote no base views. `4d9a8ee` passes the base's results to every
  make beside the base's sign-off as old files; a release run on it is the next step. Route-33's report of
  `vcs_chip-eco1` was overwritten afterwards by a sign-off started by mistake in its build folder, so its figures come
  from its log and `runs/signoff.csv`.
- Via3 and Metal4 change although the change's wires stay on Metal1 to Metal3. A rerouted net loses its whole base
  wire, and four of the change's nets (`u_core.drop_event`, a leaf of `u_core.core_por_rst_n`, a leaf of
  `request_address[1]` and `spare_24_lo`) ran on Metal4 in the base. Keeping a net's base wire and routing only a
  branch to its new pin would spare both masks; the router does not do that on a held database, and no script here
  does it.
- The scratch route leaves via stacks without a wire of their own on Metal2 under the minimum area (39 in run
  change-1) and reports them clean. The splice patches them by script, checked with the router's checker in a session
  of its own; a patch that the checker would miss is not ruled out.
- Mutants on the patched RTL: 26 of 30 (the bar) and 17 of 20. Mutant 24 (`core_in_reset` never reset), proved
  equivalent in route-31's run, stayed a survivor because its proof timed out on a loaded host.
- The bench sees a discard only at the pins, so `irq` two core cycles after it is checked within a six-cycle window,
  and a clear of `DROP` during a core reset is not tried (`doc/verification.rst`, Revision 1).

Base:


- The `tool:` rows of signoff 1.6d stand as in release 1.1, retried in route-28, route-29, route-31 and route-33 with the same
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
