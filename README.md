# Nettuno VCS

A virtual-clock ATM cell scheduler for OC-192c egress in IHP SG13G2. Cell descriptors arrive from the switch fabric, wait
in per-connection queues in eight ECC-protected SRAM banks, and leave for the SONET framer in virtual-clock order, one per
slot of five core cycles, while the framer holds credit. The chip has 128 connections, 2,048 descriptor buffers, ten kit
SRAMs, an 89-pad ring and a clock-multiplier PLL (a black-box hard macro, seven times the 19.44 MHz reference), and is
signed off at 136.08 MHz at the slow corner.

<img src="runs/placed.png" width="320" alt="vcs_chip placed on its floorplan">

The design is placed on its floorplan. It is not routed and not signed off.

## Targets and results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| departure rate, every connection backlogged | at least 27.2 M cells/s | 27.221 M cells/s | bench `test=workload` (signoff function run) | 450de8b |
| logic cells, buffers and ties aside | about 31,000 (DEPTH 96 to 128) | 30,290 at DEPTH 128 | `place-speed` | 450de8b |
| utilization, (cells + macros) / core | at most 52% | 44.0% | `place-speed` | 450de8b |
| core setup slack at placement, slow corner, ideal clocks | at least -0.37 ns | +0.191 ns | `place-speed` | 450de8b |
| core clock insertion from `u_pll/CLK_OUT` | at most 3.0 ns | 4.83 ns mean, 5.24 ns max (trial tree) | `trial-cts-speed` | 450de8b |
| core clock skew | at most 0.6 ns | 1.20 ns (trial tree) | `trial-cts-speed` | 450de8b |
| fabric clock insertion from the pad | at most 3.5 ns | 2.79 ns max (trial tree) | `trial-cts-speed` | 450de8b |
| PLL keep-out, pad sides, macro orientation | floorplan plan | floorplan check passes (23 items) | `place-speed` | 450de8b |
| setup and hold at sign-off, both modes, every corner | no violation | not run (no routed layout) | | |
| static IR drop | 3% VDD, 2% VDDPLL | not run | | |
| idle power over full-load power | at most 15% | not run | | |
| DRC, LVS, seal ring and fill | clean | not run | | |

Runs are described in `runs/runs.rst`. Open items are listed in `signoff/pending` and below.

## Building and testing

Tools needed: Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, the
ORFS platform files in `$FLOW_HOME`, and the installed `signoff` command, which is the project's sign-off.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, `signoff run signoff/vcs_chip.toml --only lock,design,bench,mutants`, the flow from
synthesis through detailed placement with the timing report and the floorplan check (and that check's run on a bad
floorplan), and `signoff run signoff/vcs_chip.toml --early` on the placed database.

Flow stages, each with a database in `build/vcs_chip/`: `make synth`, `make floorplan`, `make pdn`, `make place`, then
`make timing-place`, `make trial-cts`, `make check-floorplan` and `make picture`. A stage reruns when the content of its
inputs changes. `THREADS` (default 4) is pinned, and results repeat at a fixed count.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file. `vcs_chip` holds the pads, the PLL and `vcs_core`.
- `tb/`: the self-checking testbench, `model/`: the slot-level reference model and its tests.
- `views/`: the PLL's LEF, Liberty at three corners and behavioural model.
- `flow/`: synthesis, constraints by mode (`flow/constraints/`), floorplan, power grid and placement scripts.
- `signoff/`: the sign-off configuration and the specification's limits (unchanged).
- `doc/`: the specification (`plan.rst`), the pins and registers (`interface.rst`), the design review and the verification note.
- `runs/`: the run table and the records of runs that decided something.

## Open items

- The core clock tree misses its 3.0 ns insertion and 0.6 ns skew limits in the trial tree. The cause and the planned trunk
  are in `runs/placement.rst`.
- The mutant check catches 23 of 30 mutants drawn over all modules (85% needed) and passes the control-logic draw (16 of 20).
  The seven survivors change nothing that a test at the pins can reach, as `signoff/pending` lists. Two of them are bits
  of a sorter compare that only its sign bit is read from, which are equivalent but were not proved within the check's
  minute.
- Routing, scan stitching, hold repair, the GDS, power, IR drop, DRC and LVS belong to the first full pass and have not run.
- The state word still stores each connection's last stamp, which the revised stamp rule no longer reads.
