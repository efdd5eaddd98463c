# Inesite-FAE

Inesite-FAE is the time-binned flow aggregation engine of a network telemetry ASIC.
Two 72-bit update lanes feed a distributor that steers each update to one of four
hardened slices, which keep byte, packet, latency and queue-depth bins for 256 flows
each in SRAM. When an epoch ends, the slices scan their completed bins and the top
merges them in epoch order, appends each flow's key and queues 256-bit export records.
A 544-bit parser bus passes through in exactly two cycles. The block is closed in
ASAP7 at 1.0 GHz, on a memory release without `fakeram_256x128`.

![Placed engine](runs/engine_layout.png)

The design is **not signed off**. The open items stand in `signoff/pending` with their
figures, and the table below gives each target with its latest measured result.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained updates per cycle | at least 2.0 | 2.000 | `fae_engine_tb +test=workload`, commit of the engine bench |
| Pass-through latency | exactly 2 cycles | 2 | `fae_engine_tb`, every run |
| Slice port to record write | at most 6 cycles | 6 (5 without a wait for a slot) | `fae_slice_tb +test=latency` |
| Setup and hold, SS and FF with OCV | no negative slack | see the run table | `runs/runs.rst` |
| SLVT share of cells | at most 28% at each level | slice 4.0% | R03 |
| Static IR drop | 2.5% per rail in all | not yet measured | |
| Cells | 22,000 per slice, 13,000 top (estimates) | 10,252 per slice, 20,091 top | R01, R05 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file, with SRAMs, clock gates and synchronizers behind wrappers |
| `macros/` | Overwrite models of the three SRAM masters, with the LEF's pins |
| `model/`, `tb/` | Reference model and the engine and slice testbenches |
| `constraints/` | SDC of each level in the `func` and `shift` modes |
| `flow/` | Platform copy without the withdrawn SRAM, and the layout stages of each level |
| `tools/` | Everything that names the team's tools, with their versions |
| `signoff/`, `designs/` | Sign-off configurations with the locked limits, and the open items |
| `checks/`, `tests/` | The project's own checks, their bad inputs, and the CI steps |
| `doc/` | Design plan, interface specification, review, bank map and integration notes |
| `runs/` | Run table, run records, report excerpts and layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the
sign-off command's function checks on both levels (lock, design, bench, coverage,
mutants), synthesizes and places the slice, proves the placed netlist equal to the RTL,
holds the placement to the floorplan and scan targets, runs the sign-off command's
early constraint checks on both levels and runs every own check on its bad input.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the sign-off
command and the own checks. `make` alone synthesizes both levels and proves them equal
to the RTL.

The project needs the ASAP7 kit and its flow platform (`$FLOW_HOME`), OpenROAD, Yosys,
KLayout with its Python module (`$PYTHON_EXE`), Verilator, the sign-off command
`signoff`, and the team's synthesis, layout, simulation and equivalence tools, which
`tools/README.rst` lists with the step that each one runs.
