# Inesite-FAE

Inesite-FAE is the time-binned flow aggregation engine of a network telemetry ASIC.
Two 72-bit update lanes feed a distributor that steers each update to one of four
hardened slices, which keep byte, packet, latency and queue-depth bins for 256 flows
each in SRAM. When an epoch ends, the slices scan their completed bins and the top
merges them in epoch order, appends each flow's key and queues 256-bit export records.
A 544-bit parser bus passes through in exactly two cycles. The block is closed in ASAP7
at 1.0 GHz on a memory release without `fakeram_256x128`, which the design replaces by
two `fakeram_256x64` macros for each bin.

![Routed engine](runs/engine_layout.png)

The slice `fae_slice` is signed off (SIGNOFF PASS, run R10). The engine `fae_engine`
is **not signed off**: its sign-off run ends SIGNOFF OPEN (run R09) on its static IR
drop, one reset crossing and the scan enable's slew, and the project's flat timing
check finds hold misses of up to 30 ps across the levels (run R11). Each stands in
`signoff/pending` with its figure and cause.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained updates per cycle | at least 2.0 | 2.000 | R09, `fae_engine_tb +test=workload` |
| Pass-through latency | exactly 2 cycles | 2 | R09, every engine bench run |
| Slice port to record write | at most 6 cycles | 6 (5 without a wait for a slot) | R10, `fae_slice_tb +test=latency` |
| Setup at SS with OCV | no negative slack | slice +73.5 ps, top +24.7 ps, flat +86.0 ps | R10, R09, R11 |
| Hold at SS and FF | no negative slack | slice +3.3 ps, top +4.2 ps, flat -29.7 ps (open) | R10, R09, R11 |
| SLVT share of cells | at most 28% at each level | slice 7.2%, top 8.8% | R11 |
| Static IR drop | 2.5% per rail, both levels added | 2.42% (VDD), 2.22% (VSS); the top alone is over its 1.8% share (open) | R09, R10, R11 |
| Cells | 22,000 per slice, 13,000 at the top (estimates) | 10,252 per slice, 20,091 at the top | R01, R05 |
| Macros | 44 | 44 (8 + 1 in each slice, 8 at the top) | R01 |
| Withdrawn master | in no sign-off database | in none of 33 netlists, DEFs, databases and LEFs | R11 |

Figures that pass through an SRAM rest on the kit's typical-only views with a 10%
derate, so they are estimates. The run records under `runs/` name each run's commit.
RTL freeze is at commit 125a50f; the changes since then each name the report line that
asked for them.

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
| `checks/`, `tests/` | The project's own checks, their bad inputs, and the CI and sign-off steps |
| `doc/` | Design plan, interface specification, review, bank map and integration notes |
| `runs/` | Run table, run records, recorded sign-off figures and layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs the
sign-off command's function checks on both levels (lock, design, bench, coverage,
mutants), synthesizes and places the slice, proves the placed netlist equal to the RTL,
holds the placement to the floorplan and scan targets, runs the sign-off command's
early constraint checks on both levels and runs every own check on its bad input.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off
command on the slice and then on the engine, and runs the own checks (`make check-own`);
run R12 gives its last result from a clean clone.
`make handoff` writes the GDS, LEF, Liberty, netlist, SPEF and SDC of each level under
`build/handoff/`. `make` alone synthesizes both levels and proves them equal to the RTL.

The project needs the ASAP7 kit and its flow platform (`$FLOW_HOME`), OpenROAD and
OpenSTA, Yosys, KLayout with its Python module (`$PYTHON_EXE`), Verilator, the sign-off
command `signoff`, and the team's synthesis, layout, simulation and equivalence tools,
which `tools/README.rst` lists with the step that each one runs. The sign-off command
is the project's sign-off; the project writes no copy or wrapper of its checks, and
its own scripts in `checks/` cover only what that command does not measure.
