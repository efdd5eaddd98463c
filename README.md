# Inesite-FAE

Inesite-FAE is the time-binned flow aggregation engine of a network telemetry ASIC.
Two 72-bit update lanes feed a distributor that steers each update to one of four
hardened slices, which keep byte, packet, latency and queue-depth bins for 256 flows
each in SRAM. When an epoch ends, the slices scan their completed bins and the top
merges them in epoch order, appends each flow's key and queues 256-bit export records.
A 544-bit parser bus passes through in exactly two cycles. The block is closed in ASAP7
at 1.0 GHz on a memory release without `fakeram_256x128`, which the design replaces by
two `fakeram_256x64` macros for each bin.

![Engine floorplan: four slices, the spine with its key and export macros, the channels with the pass-through's stage and repeater regions](runs/engine_layout.png)

Both levels are signed off. In run R26, a `make signoff` from a clean checkout of
commit a74445c, the slice `fae_slice` and the engine `fae_engine` each end their whole
sign-off run in SIGNOFF PASS, every own check passes, and `signoff/pending` holds no
row. **Release 1.3** goes out from that commit: its release runs, `signoff run
--release` on both levels, end in SIGNOFF PASS, and `make handoff` built the hand-off
views (R27, `runs/`). The layouts are those of releases 1.1 and 1.2 (R21, R24), byte for
byte. Release 1.3 adds to release 1.2 (commit 30fb2f9, R24 and R25) the slice's written
coverage exclusion of its byte-sum saturation, which no bench run reaches, so that both
levels' coverage runs count every line and branch. One design weakness stays open: epochs of a few
cycles, far below the 2,048 needed for lossless export, keep the scan from clearing the
high records' live bits, so after 2^27 such epochs an idle record's old bins can count as
current again (Design review, case 21).

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained updates per cycle | at least 2.0 | 2.000 | R26, `fae_engine_tb +test=workload` | a74445c |
| Pass-through latency | exactly 2 cycles | 2 | R26, every engine bench run | a74445c |
| Slice port to record write | at most 6 cycles | 6 | R26, `fae_slice_tb` (`bench_port_to_write_cycles`) | a74445c |
| Setup at SS with OCV | no negative slack | slice +20.8 ps, top +7.6 ps, flat between registers +20.8 ps | R26 | a74445c |
| Hold at SS and FF | no negative slack | slice +9.1 ps, top +9.3 ps, flat between registers +9.1 ps | R26 | a74445c |
| Static IR drop | 2.5% per rail, both levels added (0.3% slice, 2.2% top) | VDD 0.14% + 1.50%, VSS 0.14% + 1.77% | R26 | a74445c |
| Slew at SS | at most 320 ps | slice worst 213.2 ps, top worst 314.7 ps | R26 | a74445c |
| Clock arrival at port registers | within 50 ps of the mean | slice 13.7 ps (SS), top 29.1 ps (TT), each at its worst corner | R26 | a74445c |
| SLVT share of cells | at most 28% at each level | slice 5.4%, top 2.6% | R26 | a74445c |
| Starting utilization of a slice | 53% | 53.3% | R13 | e8ec721 |
| Outline | slice at most 15,500 um2, die at most 80,000 um2, channels at most 12 um | 187 x 81 um (15,147 um2), 440 x 178 um (78,320 um2, aspect 2.47), channels 11.976 um | R26 | a74445c |
| Cells | 22,000 per slice, 13,000 at the top (estimates) | 10,240 per slice and 20,866 at the top at synthesis; 13,887 and 35,432 after layout | R15, R20 (by class) | 302fbbf, 2f7161b |
| Macros | 44 | 44 (8 + 1 in each slice, 8 at the top) | R26 | a74445c |
| Withdrawn master | in no sign-off database | in none of 36 netlists, DEFs, databases, LEFs and GDS of either level, nor in the hand-off views | R26, R27 | a74445c |

The flat figures come from the project's own check across the hierarchy, which times
paths between registers and macros through the slices' routed netlists. Port paths are
judged by each level's sign-off run. Figures that pass through an SRAM rest on the kit's
typical-only views with a 10% derate, so they are estimates. The run records under
`runs/` name each run's commit. RTL freeze is at commit 125a50f. The changes to the RTL
since then each name the report line that asked for them (the staged resets and the
export skid register).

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

The test command is `make ci`, which `.ci/run` calls on a clean checkout after it has
installed the Debian packages that the build uses. It runs the
sign-off command's function checks on both levels (lock, design, bench, coverage,
mutants), synthesizes and places the slice, proves the placed netlist equal to the RTL,
holds the placement to the floorplan and scan targets, runs the sign-off command's
early constraint checks on both levels and runs every own check on its bad input.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the sign-off
command on the slice and then on the engine, and runs the own checks (`make check-own`);
run R26 gives its last result from a clean clone.
`make handoff` writes the GDS, LEF, Liberty, netlist, SPEF and SDC of each level under
`build/handoff/`. `make` alone synthesizes both levels and proves them equal to the RTL.

The project needs the ASAP7 kit and its flow platform (`$FLOW_HOME`), OpenROAD and
OpenSTA, Yosys, KLayout with its Python module (`$PYTHON_EXE`), Verilator, the sign-off
command `signoff`, and the team's synthesis, layout, simulation and equivalence tools,
which `tools/README.rst` lists with the step that each one runs. The sign-off command
is the project's sign-off; the project writes no copy or wrapper of its checks, and
its own scripts in `checks/` cover only what that command does not measure.
