# Inesite-FAE

Inesite-FAE is the time-binned flow aggregation engine of a network telemetry ASIC.
Two 72-bit update lanes feed a distributor that steers each update to one of four
hardened slices, which keep byte, packet, latency and queue-depth bins for 256 flows
each in SRAM. When an epoch ends, the slices scan their completed bins and the top
merges them in epoch order, appends each flow's key and queues 256-bit export records.
A 544-bit parser bus passes through in exactly two cycles. The four slices and the top
are specified at about 101,000 cells with 44 SRAM macros. The engine is closed in ASAP7
at 1.0 GHz (release 1.6, with fewer SRAM accesses and gated macro clocks) on a memory
release without `fakeram_256x128`, which the design replaces by two `fakeram_256x64`
macros for each bin. Release 1.7 is a derivative with three bins a record in a smaller
outline. Every release carries the repairs of R47 (record reads during export stalls,
the epoch load race and the response words after write commands). Releases 1.3, 1.5, 1.6
and 1.7 are signed off with them in R51, a clean `make signoff`, and release 1.4 stays
open on its ECO's size goals.

![Engine of release 1.6: four slices, the spine and the channels](runs/engine_lp_layout.png)

## Releases

The [release notes](doc/releases.rst) give each release's history, runs and power
figures.

| Release | What it is | Serves | State | Commit | Run |
|---|---|---|---|---|---|
| 1.7 | Release 1.6's function at `BINS` = 3 in a smaller outline (slice 143.848 x 84 um, die 353.696 x 184 um) | 1.0 GHz chips whose collector drains the export stream every epoch | Signed off (R51); release runs not repeated (before the repairs the slice's failed on the mutant bar, which counts the locked bench alone) | e85683c | R47, R48, R51 |
| 1.6 | Release 1.4's function with fewer SRAM accesses and gated macro clocks | 1.0 GHz chips that need the dormancy walk | Signed off | e85683c | R47, R48, R51 |
| 1.5 | Release 1.4's function at 909 ps | 1,100 MHz chips | Signed off (R51), the top with its clock edit at the port banks and its repair on the detailed routes | e85683c | R47, R50, R51 |
| 1.4 | Dormancy walk by an ECO of release 1.3's slice | Reference only | Not signed off, open on the ECO's size goals (R51) | e85683c | R47, R49, R51 |
| 1.3 | The 1.0 GHz engine without the dormancy walk | 1.0 GHz chips without the walk | Signed off | e85683c | R47, R48, R51 |
| 1.0 to 1.2 | Earlier releases of the 1.0 GHz engine | None | Replaced by 1.3 | abb4c5f, 8d817b7, 30fb2f9 | R19, R22, R25 |

Releases 1.3, 1.5, 1.6 and 1.7 were signed off before the repairs at a74445c, 67a5db7,
2e7ec00 and 3738298 (R26, R36, R41, R45), and those layouts keep the three faults. The release runs
(`signoff run --release`) were not repeated on the repaired layouts.

## Targets and results

The clean run R51 (commit e85683c) built every release from an empty build folder. Its
routed DEFs of releases 1.3, 1.6 and 1.7 are R48's byte for byte, and the 1,100 MHz top's
is that of R50's working build.

| Target | Specification | 1.3 (R51) | 1.5 at 1,100 MHz (R51) | 1.6 (R51) | 1.7 three bins (R51) |
|---|---|---|---|---|---|
| Updates per cycle, pass-through and port-to-write cycles | 2.0 at least, 2, 6 at most | 2.000, 2, 6 | 2.000, 2, 6 | 2.000, 2, 6 | 2.000, 2, 6 |
| Setup at SS with OCV (slice, top, flat) | 0 ps at least | +21.0, +45.9, +57.2 ps | +7.0, +8.9, +7.0 ps | +32.6, +35.2, +55.1 ps | +39.6, +95.7, +56.1 ps |
| Hold at SS and FF (slice, top, flat) | 0 ps at least | +12.1, +9.9, +9.9 ps | +12.9, +8.8, +8.8 ps | +11.9, +7.7, +7.7 ps | +12.0, +6.7, +10.3 ps |
| IR drop (slice + top) | 2.5% per rail (0.3% + 2.2%) | VDD 0.14 + 1.50%, VSS 0.14 + 1.77% | VDD 0.16 + 1.71%, VSS 0.16 + 2.01% | VDD 0.10 + 1.13%, VSS 0.10 + 1.34% | VDD 0.11 + 1.60%, VSS 0.10 + 1.15% |
| Slew at SS (slice, top) | at most 320 ps | 232.0, 277.3 ps | 217.6, 264.8 ps | 203.2, 301.9 ps | 199.2, 183.8 ps |
| Port clock arrival (slice, top) | within 50 ps of the mean (45.5 ps at 909 ps) | 13.7, 23.3 ps | 12.0, 37.1 ps | 12.5, 25.3 ps | 12.5, 24.7 ps |
| SLVT share (slice, top) | at most 28% | 7.3%, 2.3% | 9.7%, 4.8% | 7.8%, 0.7% | 4.5%, 0.8% |
| Starting utilization of a slice | 53% | 53.5% | 53.7% | 53.7% | 53.7% |
| Outline (slice, die, channels) | 15,500 um2, 80,000 um2, 12 um | 187 x 81, 440 x 178, 11.976 um | same | same | 143.848 x 84, 353.696 x 184, 11.928 um (goals 12,500 and 67,500 um2) |
| Die aspect | a rectangle near 2:1 (taken as 1.8:1 to 2.2:1), long axis west to east | 2.47:1, missed (open) | 2.47:1, missed (open) | 2.47:1, missed (open) | 1.92:1 |
| Cells at synthesis (slice, top) | 22,000 and 13,000 (estimates) | 10,434, 20,819 | 10,421, 20,671 | 10,483, 20,894 | 9,254, 20,837 |
| Macros | 44 | 44 | 44 | 44, each clock pin gated | 36 (three bins), each clock pin gated |
| Withdrawn master | in no sign-off database | none | none | none | none |
| Mutants caught, all and control | 26 of 30, 14 of 20 | slice 27, 19; top 28, 16 | slice 26, 20; top 27, 15 | slice 26, 20; top 27, 15 | slice 26 with the extra bench (25 by the locked bench), 20; top 26, 15 |
| Power (slice, engine) | 1.6: 47.0, 255.0 mW | 56.80, 308.53 mW | 64.89, 348.42 mW | 42.88, 232.04 mW | 35.08, 197.63 mW (goals 37.5, 212.0) |
| Dormant records cleared | within 2^21 epoch ends | not met (R28) | 1,058,931 ends | 1,058,931 ends | 1,058,932 ends |

Flat timing is the project's own check across the hierarchy. Power is at TT, with the
slice on `latency,back_to_back` before release 1.6 and on `scan_full` in it, and the
engine on `workload`. Figures through an SRAM, power included, use the kit's typical-only
views (with a 10% derate for timing), so they are estimates. RTL freeze is at commit
125a50f, and each RTL change since (the staged resets, the export skid register and the
three repairs of R47) names the report or the test that asked for it.

## Open items

- Release 1.7's release runs were not repeated on the repaired layout. Before the
  repairs its slice's release run failed on the mutant bar (R46): one survivor of the draw
  at three bins needs a saturated latency sum in bin 2, which the locked slice bench never
  reaches. The extra bench `tests/fae_slice_saturate_tb.sv` brings the draw to 26 of 30 in
  sign-off runs (R48), but a release run counts the locked bench alone, 25 of 30.
- Release 1.4 is not signed off. Both ECO levels end SIGNOFF OPEN (R49, R51) on the ECO's size
  goals in `signoff/pending`: 761 cells added (goal 600), 241 removed (goal 200) and 1,994 nets
  rerouted (goal 1,000), after four attempts before the repairs (R29). The top's levels
  check stays open with the slice's run. Every other check passes. In R48 the ECO's slice
  also failed the clock check, which the ECO's fix to the new registers' clock leaves
  cleared in R49.
- The die of releases 1.3 to 1.6 is 2.47:1, not near 2:1 (floorplan check, open in
  `signoff/pending`). The slice's single macro row fixes the die's width, and 2.2:1 would
  need 88,000 um2 against the 80,000 um2 goal (Design plan, Area).
- Release 1.3 misses the dormant-record bound (Design review, case 21). An old bin
  returns after exactly 2^27 epoch ends (R28).
- With the walk, records are undefined while 2^27 - `BINS` or more ended epochs wait for
  export (Interface specification).
- The release runs were not repeated on the repaired layouts, and every power figure is
  an estimate on typical-only SRAM views.
- No ECO or metal change of an earlier layout is left that the repaired layouts do not
  use: release 1.4's ECO runs on release 1.3's repaired slice, and the grade top's route
  closure is part of its routing stage.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout with an empty
HOME after installing the build's Debian packages. It runs the sign-off command's
function checks of releases 1.3 to 1.7 and its early checks of 1.3, 1.5, 1.6 and 1.7, the
macro enable check at four and three bins and every own check on its bad input. The
placed slices of releases 1.3, 1.5, 1.6
and 1.7 are each proved equal to their RTL and held to the floorplan and scan targets. A
sign-off step passes on PARTIAL, OPEN or PASS, where OPEN means that every miss stands
in `signoff/pending`. On a clean clone of commit 78a0259, `.ci/run` passed 41 of 41
steps in 1,042 s, beside the sign-off runs of R51's `make signoff` on the same 15 cores.

| Command | What it does |
|---|---|
| `make` | Synthesizes both levels and proves them equal to the RTL |
| `make signoff` | Builds releases 1.3 to 1.7 and runs the sign-off command and own checks on each level (166 minutes on 15 cores in R51) |
| `make handoff`, `handoff-eco`, `grade-handoff`, `lp-handoff`, `3bin-handoff` | Hand-off views of releases 1.3, 1.4, 1.5, 1.6 and 1.7 |
| `make grade-TARGET`, `lp-TARGET`, `3bin-TARGET` | A release 1.3 target for 1.5 (`build/g1100`), 1.6 (`build/lp`) or 1.7 (`build/3bin`) |
| `make check-enables`, `3bin-check-enables`, `check-bench-patch` | The macro enable check at four and three bins, and the bench patch's stimulus and figures at four bins |
| `make sim-slice-long LONG_ARGS=... LONG_RTL=DIR` | The long slice bench of R28, outside CI |

The project needs the ASAP7 kit and its flow platform (`$FLOW_HOME`), OpenROAD and
OpenSTA, Yosys, KLayout with its Python module (`$PYTHON_EXE`), Verilator, Python 3 with
`tomllib`, Z3, `patch`, the sign-off command `signoff`, and the team's synthesis, layout,
simulation and equivalence tools, which [tools/README.rst](tools/README.rst) lists. The
project writes no wrapper of the sign-off command, and `checks/` covers only what that
command does not measure.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `macros/`, `model/`, `tb/` | RTL, SRAM models, reference model and testbenches |
| `eco/`, `lp/`, `3bin/` | Patches of releases 1.4, 1.6 and 1.7 |
| `constraints/`, `flow/`, `tools/` | SDC, layout stages, and all that names the team's tools |
| `signoff/`, `designs/`, `checks/`, `tests/` | Sign-off configurations, open items, own checks and CI |
| `doc/`, `runs/` | Documents, run records and pictures |
