# Inesite-FAE

Inesite-FAE is the time-binned flow aggregation engine of a network telemetry ASIC.
Two 72-bit update lanes feed a distributor that steers each update to one of four
hardened slices, which keep byte, packet, latency and queue-depth bins for 256 flows
each in SRAM. When an epoch ends, the slices scan their completed bins and the top
merges them in epoch order, appends each flow's key and queues 256-bit export records.
A 544-bit parser bus passes through in exactly two cycles. The block is closed in ASAP7
at 1.0 GHz (release 1.6, with fewer SRAM accesses and gated macro clocks), and as a faster
grade (release 1.5) at 1,100 MHz, on a memory release without `fakeram_256x128`, which
the design replaces by two `fakeram_256x64` macros for each bin.

![Engine floorplan: four slices, the spine with its key and export macros, the channels with the pass-through's stage and repeater regions](runs/engine_layout.png)

**Release 1.4** adds a dormancy walk to each slice, so that a flow's old bins can no
longer count as current when the 27-bit epoch number wraps (Design review, case 21).
It is a functional ECO of release 1.3's routed slice: the RTL and bench changes are
patches under `eco/`, and a scripted stage (`make eco`) brings the changed logic into
the routed database with no pin changed and no start cell moved. The top's layout is
release 1.3's, merged again with the changed slice. In run R32, a `make signoff` from a
clean checkout of commit f6050b5, release 1.3 rebuilds byte for byte and ends SIGNOFF PASS
on both levels, and the ECO's configurations end SIGNOFF OPEN, **so release 1.4 is not
signed off**. Every check and locked limit passes on both ECO levels, the top's control
mutants included (15 of 20 caught, at least 14, since the top's bench gained its
`dormant` run, which shows the walk's forced slots at the engine's ports). What keeps
release 1.4 open are the ECO's own size goals, which stand in `signoff/pending`, and the
top's levels check, which stays open while the slice's run is open:

- The ECO's size goals, set before its first sign-off run and missed by four attempts
  (R29): 742 cells added (goal 600), 249 removed (goal 200) and 1,948 nets rerouted
  (goal 1,000). No start cell moved (goal 0).

The long slice runs of R28 show release 1.3 returning an old bin after exactly 2^27
epoch ends, and losing 2^27 ends of scan without an overrun flag when the export is
stalled, and release 1.4 passing the same runs. Release 1.4's hand-off views are built
by `make handoff-eco` (R31, and again in R33 at commit f6050b5, where its release runs fail on
the size goals and the top's levels check alone). `runs/slice_eco_layout.png` shows the cells that the ECO
added to the routed slice. One limit remains and is stated in the Interface
specification: while 2^27 - `BINS` or more ended epochs wait for export, their records
are undefined.

**Release 1.5** is a faster grade of the engine, for chips whose ingress pipelines run
`clk_core` at 1,100 MHz (Design plan, Faster speed grade). It is release 1.4's function,
dormancy walk included, laid out afresh at a 909 ps period with release 1.3's outlines,
macro and pin places, channels and grid, and its own configurations and limits
(`signoff/fae_slice_1100.toml`, `signoff/fae_engine_1100.toml`). The port delays outside
the engine are the requirements' own, and the slice's boundary is split at 360 ps outside.
Every class of paths closed with placement, sizing and Vt, so the grade has no RTL change
of its own (R34). **Release 1.5 is signed off**: in run R36, a `make signoff` from a clean
checkout of commit 67a5db7 (126 minutes on 15 cores), both grade configurations end
SIGNOFF PASS with every own check passing on their databases, release 1.3 still ends
SIGNOFF PASS on both levels with its routed DEFs byte for byte R26's, and release 1.4's
ECO database is R32's with the same verdicts. In R37 the grade's release runs pass and
its hand-off views are built (`make grade-handoff`). Its margins are thin at the top:
setup +12.0 ps, hold +5.0 ps and the port clock arrival 39.9 ps of 45.5 ps (R35, R36).

![Engine at 1,100 MHz: the same floorplan, laid out afresh](runs/engine_1100_layout.png)

**Release 1.6** recovers power at 1.0 GHz (Design plan, Power recovery (release 1.6)). It is release
1.4's function, dormancy walk included, with a further patch under `lp/`: an update
enables only its current bin pair and the epoch macro, a record read only the pair that it
reads, forwarding is per bin, and every SRAM clock pin is gated by that macro's own enable
through the clock-gate wrapper. The Interface specification states which macros each
operation enables, and the project's own simulation check (`make check-enables`) compares
every enable and clock edge with it. Both levels are laid out afresh at 1.0 GHz in release
1.3's outlines, macro and pin places, channels and grid, with their own configurations
(`signoff/fae_slice_lp.toml`, `signoff/fae_engine_lp.toml`) and locked power goals. Both end
SIGNOFF PASS (R40): the slice takes 42.81 mW on its bench's full-rate run `scan_full` (goal
47.0 mW, release 1.4 59.89 mW) and the engine 231.54 mW on `workload` (goal 255.0 mW,
release 1.4 321.70 mW). **Release 1.6 is signed off**: in run R41, a `make signoff` from a
clean checkout of commit 2e7ec00 (172 minutes on 15 cores), both release 1.6
configurations end SIGNOFF PASS with their power goals and every own check and the enable
check passing, releases 1.3 and 1.5 end SIGNOFF PASS with their routed DEFs byte for byte
R36's, and release 1.4's ECO database is R36's with the same verdicts. In R42 its release
runs pass and its hand-off views are built (`make lp-handoff`). Every power figure rests
on the kit's typical-only SRAM views, which book the same energy on every clock-pin edge, so it is an
estimate. With a compiled SRAM whose clock power follows its enable, the gates would save
less and the narrower reads about the same.

![Engine of release 1.6: release 1.3's floorplan, laid out afresh](runs/engine_lp_layout.png)

| Power at 1.0 GHz (TT, sign-off) | Release 1.4 (R38) | Release 1.6 (R40) |
|---|---|---|
| Slice, cells | 4.18 mW | 3.48 mW |
| Slice, bin macros from the views | 22.89 mW | 6.90 mW |
| Slice, epoch macro from the view | 2.83 mW | 2.43 mW |
| Slice, fixed macro figures | 30.00 mW | 30.00 mW |
| **Slice on `scan_full`** | **59.89 mW** | **42.81 mW** |
| Top alone, cells | 24.79 mW | 24.02 mW |
| Top alone, export register files from the views | 22.06 mW | 10.49 mW |
| Top alone, key macros from the views | 11.30 mW | 1.80 mW |
| Top alone, fixed macro figures | 24.00 mW | 24.00 mW |
| **Engine on `workload`, four slices at their own figure** | **321.70 mW** | **231.54 mW** |

## Targets and results

Release 1.3 is signed off (R26, commit a74445c) and is what R30, R32, R36 and R41 rebuild.
Release 1.4 is its ECO, measured in R32 from commit f6050b5 with the same figures as in R30
(commit 01f9ebf), since its databases are the same byte for byte, as they are in R36 and
R41. Release 1.5 is the 1,100 MHz grade, measured in R35 (layouts of commit 1068c73) and
again in R36 and R41 from clean checkouts, whose routed DEFs are R35's byte for byte.
Release 1.6 is measured in R40 (layouts of commits d06fee3 and 545acbf) and again in R41
from a clean checkout of commit 2e7ec00, whose routed DEFs are R40's byte for byte.

| Target | Specification | Release 1.3 (R26) | Release 1.4 (R32) | Release 1.5, 1,100 MHz (R35; R36 at 67a5db7) | Release 1.6, 1.0 GHz (R40; R41 at 2e7ec00) |
|---|---|---|---|---|---|
| Sustained updates per cycle | at least 2.0 | 2.000 | 2.000 (`fae_engine_tb +test=workload`) | 2.000, bench at 909 ps | 2.000 |
| Pass-through latency | exactly 2 cycles | 2 | 2 (every engine bench run) | 2 | 2 |
| Slice port to record write | at most 6 cycles | 6 | 6 (`fae_slice_tb`, `bench_port_to_write_cycles`) | 6 | 6 |
| Setup at SS with OCV | no negative slack | slice +20.8 ps, top +7.6 ps, flat between registers +20.8 ps | slice +25.0 ps, top +7.6 ps, flat +25.0 ps | slice +26.6 ps, top +12.0 ps, flat +12.0 ps | slice +23.9 ps, top +63.5 ps, flat +63.5 ps |
| Hold at SS and FF | no negative slack | slice +9.1 ps, top +9.3 ps, flat +9.1 ps | slice +9.1 ps, top +9.3 ps, flat +9.1 ps | slice +12.4 ps, top +5.0 ps, flat +5.0 ps | slice +12.8 ps, top +9.8 ps, flat +11.6 ps |
| Static IR drop | 2.5% per rail, both levels added (0.3% slice, 2.2% top) | VDD 0.14% + 1.50%, VSS 0.14% + 1.77% | VDD 0.14% + 1.56%, VSS 0.14% + 1.84% | VDD 0.16% + 1.71%, VSS 0.18% + 2.01% (macro power scaled by 1.1) | VDD 0.10% + 1.13%, VSS 0.10% + 1.33% |
| Slew at SS | at most 320 ps | slice 213.2 ps, top 314.7 ps | slice 211.7 ps, top 314.7 ps | slice 223.8 ps, top 292.2 ps | slice 243.6 ps, top 275.9 ps |
| Clock arrival at port registers | within 50 ps of the mean | slice 13.7 ps (SS), top 29.1 ps (TT) | slice 14.6 ps (SS), top 29.1 ps (TT) | slice 12.8 ps, top 39.9 ps, both at SS, against 45.5 ps at 909 ps | slice 9.8 ps, top 22.5 ps, both at SS |
| SLVT share of cells | at most 28% at each level | slice 5.4%, top 2.6% | slice 6.7%, top 2.6% | slice 5.2%, top 5.2% | slice 8.5%, top 2.2% |
| Starting utilization of a slice | 53% | 53.3% (R13, commit e8ec721) | unchanged, the ECO starts from the routed slice | 53.7% (R34) | 53.7% (R39) |
| Outline | slice at most 15,500 um2, die at most 80,000 um2, channels at most 12 um | 187 x 81 um (15,147 um2), 440 x 178 um (78,320 um2, aspect 2.47), channels 11.976 um | unchanged (frozen outline and pins) | unchanged, laid out afresh in the same outlines | unchanged, laid out afresh in the same outlines |
| Cells | 22,000 per slice, 13,000 at the top (estimates) | 10,240 per slice and 20,866 at the top at synthesis; 13,887 and 35,432 after layout (R15, R20) | 10,565 per slice at synthesis; 13,625 placed in a slice after the ECO, the top unchanged | 10,450 per slice and 20,740 at the top at synthesis; 13,488 and 32,895 placed | 10,474 per slice and 20,891 at the top at synthesis |
| Macros | 44 | 44 (8 + 1 in each slice, 8 at the top) | 44, none moved | 44, in release 1.3's places | 44, in release 1.3's places, each clock pin behind its own gate |
| Withdrawn master | in no sign-off database | in none of 36 inputs, nor in the hand-off views (R27) | in none of 36 inputs, nor in the hand-off views (R33) | in none of 36 inputs (R35), nor in the hand-off views (R37) | in none of 36 inputs (R40) |
| Mutants caught, all and control | at least 26 of 30 and 14 of 20 at each level | slice 27 and 18, top 28 and 16 (R32) | slice 26 and 20, top 27 and 15 | slice 26 and 20, top 27 and 15 | slice 26 and 20, top 27 and 16 |
| Power on the workload (sign-off, macros at the level's figures; slice on `latency,back_to_back` up to release 1.5, top on `workload`) | release 1.6: slice at most 47.0 mW on `scan_full`, engine at most 255.0 mW on `workload`; none before | slice 56.8 mW, top 309.4 mW (R32) | slice 59.2 mW (cells 3.5), top 318.8 mW (cells 24.8); on `scan_full` 59.89 mW and 321.70 mW (R38) | slice 64.9 mW (cells 3.9), top 348.7 mW (cells 26.0), with the macros' figures scaled by 1.1 | slice 42.81 mW on `scan_full` (cells 3.48, goal 47.0), top 231.54 mW (cells 24.02, goal 255.0) |
| Dormant records cleared | within 2^21 epoch ends | not met: an old bin returns after 2^27 ends (R28) | 1,058,931 ends in the starvation run (`bench_clear_bound_ends`); long runs pass (R28) | 1,058,931 ends (`bench_clear_bound_ends`) | 1,058,931 ends (`bench_clear_bound_ends`) |

The ECO's own goals were set before its first sign-off run.

| ECO goal | Target | Release 1.4 (R32) |
|---|---|---|
| Start cells moved | 0 | 0 |
| Cells added | at most 600 | 742, open (R29) |
| Start cells removed | at most 200 | 249, open (R29) |
| Nets rerouted | at most 1,000 | 1,948, open (R29) |
| Dormant record clear bound (slice bench) | at most 2,097,152 epoch ends | 1,058,931 |
| Interval between forced slots (slice bench) | at least 4,096 epoch ends | 4,120 |
| Top: cells added, removed | 0 | 0, 0 |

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
| `eco/` | Release 1.4's patches of the slice RTL and bench, which `make eco` applies to a copy of the sources |
| `lp/` | Release 1.6's patch of the RTL, applied after release 1.4's to a copy of the sources (`make lp-tree`) |
| `constraints/` | SDC of each level in the `func` and `shift` modes, and the `func` mode of the 1,100 MHz grade (`*_1100.func.sdc`) |
| `flow/` | Platform copy without the withdrawn SRAM, the layout stages of each level and the slice's ECO stage |
| `tools/` | Everything that names the team's tools, with their versions |
| `signoff/`, `designs/` | Sign-off configurations with the locked limits, and the open items |
| `checks/`, `tests/` | The project's own checks, their bad inputs, and the CI and sign-off steps |
| `doc/` | Design plan, interface specification, review, bank map and integration notes |
| `runs/` | Run table, run records, recorded sign-off figures and layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout after it has
installed the Debian packages that the build uses. It runs the
sign-off command's function checks on both levels (lock, design, bench, coverage,
mutants), and on release 1.4's patched sources those of the slice and the top's lock,
design and bench, synthesizes and places the slice, proves the placed netlist equal to the RTL,
holds the placement to the floorplan and scan targets, runs the sign-off command's
early constraint checks on both levels, runs the 1,100 MHz grade's lock, design and bench
checks at 909 ps and its early checks on the grade's placed slice and synthesized top,
runs release 1.6's function checks (the slice's lock, design, bench, coverage and mutants,
the top's lock, design and bench), its macro enable check and its early checks on its
placed slice and synthesized top, and runs every own check on its bad input. The grade's
and release 1.6's steps run as two groups beside the others. On a clean clone of commit
e73e014 with an empty HOME, `.ci/run` passed 28 of 28 steps in 969 s.

`make signoff` rebuilds every level of release 1.3 from a clean checkout to GDS, runs
the sign-off command on the slice and then on the engine and runs the own checks
(`make check-own`). It then runs release 1.4's ECO (`make eco eco-engine`), the
sign-off command on the ECO's slice and top (`signoff/fae_slice_eco.toml`,
`signoff/fae_engine_eco.toml`) and the own checks on the ECO's databases (`make
check-own-eco`). The 1,100 MHz grade's layouts run beside release 1.3's, and its
sign-off runs (`signoff/fae_slice_1100.toml`, `signoff/fae_engine_1100.toml`) and own
checks (`make grade-check-own`) follow. Release 1.6's layouts run after the grade's,
also beside release 1.3's, and its sign-off runs (`signoff/fae_slice_lp.toml`,
`signoff/fae_engine_lp.toml`), own checks (`make lp-check-own`) and macro enable check
(`make check-enables`) come last; run R41 gives the result and time from a clean clone.
Every target of release 1.3 runs for the grade as `grade-TARGET` (such as
`make grade-final-engine` or `make grade-path-classes`), in `build/g1100`, with the
grade's constraints and settings, and for release 1.6 as `lp-TARGET`, in `build/lp`.
`make handoff` writes the GDS, LEF, Liberty, netlist, SPEF and SDC of each level of
release 1.3 under `build/handoff/`, `make handoff-eco` those of release 1.4 under
`build/handoff/eco/`, `make grade-handoff` those of release 1.5 under
`build/g1100/handoff/`, and `make lp-handoff` those of release 1.6 under
`build/lp/handoff/`. `make sim-slice-long LONG_ARGS=... LONG_RTL=DIR` runs the long
slice bench of R28 outside CI. `make` alone synthesizes both levels and proves them
equal to the RTL.

The project needs the ASAP7 kit and its flow platform (`$FLOW_HOME`), OpenROAD and
OpenSTA, Yosys, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Z3 (for the
ECO's cone proofs), `patch`, the sign-off
command `signoff`, and the team's synthesis, layout, simulation and equivalence tools,
which `tools/README.rst` lists with the step that each one runs. The sign-off command
is the project's sign-off; the project writes no copy or wrapper of its checks, and
its own scripts in `checks/` cover only what that command does not measure.
