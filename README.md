# Inesite-FAE

Inesite-FAE is the time-binned flow aggregation engine of a network telemetry ASIC.
Two 72-bit update lanes feed a distributor that steers each update to one of four
hardened slices, which keep byte, packet, latency and queue-depth bins for 256 flows
each in SRAM. When an epoch ends, the slices scan their completed bins and the top
merges them in epoch order, appends each flow's key and queues 256-bit export records.
A 544-bit parser bus passes through in exactly two cycles. The four slices and the top
are specified at about 101,000 cells with 44 SRAM macros. The engine is closed in ASAP7
at 1.0 GHz (release 1.6, with fewer SRAM accesses and gated macro clocks) and as a faster
grade at 1,100 MHz (release 1.5), on a memory release without `fakeram_256x128`, which
the design replaces by two `fakeram_256x64` macros for each bin. Release 1.7 is a
derivative with three bins a record in a smaller outline, signed off at 1.0 GHz with its
release run open on one bar.

![Engine of release 1.6: four slices, the spine and the channels](runs/engine_lp_layout.png)

## Releases

The [release notes](doc/releases.rst) give each release's history, runs and power
figures.

| Release | What it is | Serves | State | Commit | Run |
|---|---|---|---|---|---|
| 1.7 | Release 1.6's function at `BINS` = 3 in a smaller outline (slice 143.848 x 84 um, die 353.696 x 184 um) | 1.0 GHz chips whose collector drains the export stream every epoch | Signed off (R45); the top's release run passes, the slice's fails on the mutant bar, which counts the locked bench alone (25 of 30) | 3738298 | R43, R44, R45, R46 |
| 1.6 | Release 1.4's function with fewer SRAM accesses and gated macro clocks | 1.0 GHz chips that need the dormancy walk | Signed off | 2e7ec00 | R40, R41, R42 |
| 1.5 | Release 1.4's function at 909 ps | 1,100 MHz chips | Signed off | 67a5db7 | R35, R36, R37 |
| 1.4 | Dormancy walk by an ECO of release 1.3's slice | Reference only | Not signed off, open on the ECO's size goals | f6050b5 | R32, R33 |
| 1.3 | The 1.0 GHz engine without the dormancy walk | 1.0 GHz chips without the walk | Signed off | a74445c | R26, R27 |
| 1.0 to 1.2 | Earlier releases of the 1.0 GHz engine | None | Replaced by 1.3 | abb4c5f, 8d817b7, 30fb2f9 | R19, R22, R25 |

## Targets and results

Clean runs rebuild the layouts byte for byte, release 1.3's in R30, R32, R36, R41 and
R45, release 1.5's in R36, R41 and R45, release 1.6's in R41 and R45, and release 1.7's
in R45.

| Target | Specification | 1.3 (R26 at a74445c) | 1.5 at 1,100 MHz (R35 on 1068c73, R36 at 67a5db7) | 1.6 (R40 on d06fee3 and 545acbf, R41 at 2e7ec00) | 1.7 three bins (R44 on a0aed6a, R45 at 3738298) |
|---|---|---|---|---|---|
| Updates per cycle, pass-through and port-to-write cycles | 2.0 at least, 2, 6 at most | 2.000, 2, 6 | 2.000, 2, 6 | 2.000, 2, 6 | 2.000, 2, 6 |
| Setup at SS with OCV (slice, top, flat) | 0 ps at least | +20.8, +7.6, +20.8 ps | +26.6, +12.0, +12.0 ps | +23.9, +63.5, +63.5 ps | +28.7, +88.8, +56.9 ps |
| Hold at SS and FF (slice, top, flat) | 0 ps at least | +9.1, +9.3, +9.1 ps | +12.4, +5.0, +5.0 ps | +12.8, +9.8, +11.6 ps | +11.5, +11.5, +11.5 ps |
| IR drop (slice + top) | 2.5% per rail (0.3% + 2.2%) | VDD 0.14 + 1.50%, VSS 0.14 + 1.77% | VDD 0.16 + 1.71%, VSS 0.18 + 2.01% | VDD 0.10 + 1.13%, VSS 0.10 + 1.33% | VDD 0.11 + 1.60%, VSS 0.10 + 1.17% |
| Slew at SS (slice, top) | at most 320 ps | 213.2, 314.7 ps | 223.8, 292.2 ps | 243.6, 275.9 ps | 266.5, 187.5 ps |
| Port clock arrival (slice, top) | within 50 ps of the mean | 13.7 ps (SS), 29.1 ps (TT) | 12.8, 39.9 ps (SS), limit 45.5 ps | 9.8, 22.5 ps (SS) | 7.4, 19.2 ps (SS) |
| SLVT share (slice, top) | at most 28% | 5.4%, 2.6% | 5.2%, 5.2% | 8.5%, 2.2% | 6.7%, 0.6% |
| Starting utilization of a slice | 53% | 53.3% (R13, e8ec721) | 53.7% (R34) | 53.7% (R39) | 53.6% (R43) |
| Outline (slice, die, channels) | 15,500 um2, 80,000 um2, 12 um | 187 x 81, 440 x 178, 11.976 um | same | same | 143.848 x 84, 353.696 x 184, 11.928 um (goals 12,500 and 67,500 um2) |
| Cells at synthesis (slice, top) | 22,000 and 13,000 (estimates) | 10,240, 20,866 | 10,450, 20,740 | 10,474, 20,891 | 9,136, 20,864 |
| Macros | 44 | 44 | 44 | 44, each clock pin gated | 36 (three bins), each clock pin gated |
| Withdrawn master | in no sign-off database | none (R27) | none (R35, R37) | none (R40) | none (R44) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | slice 27, 18; top 28, 16 (R32) | slice 26, 20; top 27, 15 | slice 26, 20; top 27, 16 | slice 26 with the extra bench (25 by the locked bench), 20; top 27, 16 |
| Power (slice, engine) | 1.6: 47.0, 255.0 mW | 56.8, 309.4 mW (R32) | 64.9, 348.7 mW | 42.81, 231.54 mW | 35.01, 197.84 mW (goals 37.5, 212.0) |
| Dormant records cleared | within 2^21 epoch ends | not met (R28) | 1,058,931 ends | 1,058,931 ends | 1,058,932 ends |

Flat timing is the project's own check across the hierarchy. Power is at TT, with the
slice on `latency,back_to_back` before release 1.6 and on `scan_full` in it, and the
engine on `workload`. Figures through an SRAM, power included, use the kit's typical-only
views (with a 10% derate for timing), so they are estimates. RTL freeze is at commit
125a50f, and each RTL change since (the staged resets and the export skid register) names
the report line that asked for it.

## Open items

- Release 1.7 is signed off (R45), but its slice's release run fails on the mutant bar.
  One survivor of the draw at three bins needs a saturated latency sum in bin 2, which the
  locked slice bench never reaches, since each of its tests starts at epoch 0. An extra
  bench, `tests/fae_slice_saturate_tb.sv`, saturates every bin and brings the draw to 26
  of 30 in sign-off runs (R46), but a release run counts the locked bench alone, 25 of 30,
  so the release bar stays open until the locked bench saturates another bin.
- Release 1.4 is not signed off. Both ECO levels end SIGNOFF OPEN (R32) on the ECO's size
  goals in `signoff/pending`: 742 cells added (goal 600), 249 removed (goal 200) and
  1,948 nets rerouted (goal 1,000) after four attempts (R29). The top's levels check stays
  open with the slice's run. Every other check passes, the top's control mutants included.
- Release 1.3 misses the dormant-record bound (Design review, case 21). An old bin
  returns after exactly 2^27 epoch ends (R28).
- With the walk, records are undefined while 2^27 - `BINS` or more ended epochs wait for
  export (Interface specification).
- Margins are thin at release 1.5's top (setup +12.0 ps, hold +5.0 ps, port clock 39.9 of
  45.5 ps).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout with an empty
HOME after installing the build's Debian packages. It runs the sign-off command's
function checks of releases 1.3 to 1.7 and its early checks of 1.3, 1.5, 1.6 and 1.7, the
placed slice's equivalence and floorplan checks, the macro enable check at four and three
bins and every own check on its bad input. A sign-off step passes on PARTIAL, OPEN or
PASS, where OPEN means that every miss stands in `signoff/pending`. On a clean clone of
commit 7c5a517, `.ci/run` passed 35 of 35 steps in about 21 minutes, beside a
`make signoff` and two sign-off runs on the same 15 cores.

| Command | What it does |
|---|---|
| `make` | Synthesizes both levels and proves them equal to the RTL |
| `make signoff` | Builds releases 1.3 to 1.7 and runs the sign-off command and own checks on each level (216 minutes on 15 cores in R45) |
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
