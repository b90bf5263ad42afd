# Irbis-DPM

Irbis-DPM is the dual-polarization spectral moment engine of a digital-array
weather radar processor. It takes corner-turned dwells of H/V sample pairs on a
64-bit AXI4-Stream input, forms a 64-point Doppler spectrum of each range gate,
masks noise and ground clutter bins against a noise floor and a clutter map of
4,096 range cells, and writes one record per gate (total power, ZDR,
correlation, differential phase, noise floor) to a 64-bit AXI4-Stream output.
Four hardened partitions (`dpm_part`) do the spectral work and the top
(`dpm_top`) deals the samples, keeps the clutter map, computes the moments and
queues the records. The block is built on ASAP7 for a 909 ps core clock with
11 SRAM macros: two `fakeram7_128x64` per partition for the spectra buffer, two
`fakeram7_2048x39` for the clutter map and one `fakeram_256x64` for the output
FIFO.

<img src="runs/rel5_dpm_top_routed.png" width="360" alt="routed top of rel5, M4 to M7">

Routed top of rel5, M4 to M7: the four partition strips stacked in the west,
the clutter map strips, the moment unit and the output FIFO in the east. The
partition's picture is runs/rel5_dpm_part_routed.png, and release 1.0's are
runs/rel4_dpm_top_routed.png and runs/rel4_dpm_part_routed.png.

## Status

The RTL at the head of `main` carries three mends at the top made after
release 1.0 (commits ea185ea, 8bbff6a and cd6d744, runs/reset_mends.rst).
rel5, one `make signoff JOBS=6` of commit da5255a (the mends and their
records) in the working clone from an empty `build/` on a machine with 15
cores, ran from start to end in one session, 03:31 to 08:08: partition
1 hour 25 minutes to GDS and views, top synthesis to GDS 2 hours 23 minutes
(detailed routing 64 minutes, ECO stage 60 minutes), sign-offs and own checks
49 minutes (runs/clean_signoff.rst, runs/rel5_signoff_excerpt.txt).

- Partition: SIGNOFF PASS (29 checks) in the make, and again with
  `--release` (rel5-part-release, `"release": true`).
- Top: **SIGNOFF PASS** (30 checks) in run rel5-top-b, a whole `signoff run
  signoff/dpm_top.toml` on rel5's final database after the record renewal,
  and again with `--release` (rel5-top-release, `"release": true`). The
  top's sign-off inside the make read SIGNOFF FAIL on `record` alone, with 29
  checks passing: the count of endpoints under a timing exception rose from
  1,173 to 1,176 with the mends' synchronizer and copy flops, and the record
  holds that count exactly. `signoff run --only exceptions,record --record`
  on the same database wrote the new count into runs/signoff.csv (run
  rel5-record).
- Scan shift through all 4 partition chains and all 19 top chains, the
  withdrawn-shape check and every own check pass except `floorplan_figures`
  (partition utilization 57.2%, pending, as in release 1.0). The make exited
  non-zero on that check and on the top's record.
- `make handoff` wrote the views of both levels from rel5's final databases
  (handoff-rel5, doc/integration.rst).
- CI: `.ci/run` passed on clean clones with an empty HOME of da5255a
  (ci-da5255a, 10 passed, 22 minutes), of 0ad676f, rel5's records
  (ci-0ad676f, 10 passed, 18 minutes), of 24cfd4e (ci-24cfd4e, 10 passed,
  19 minutes), of 4ba9b24 (ci-4ba9b24, 10 passed, 18 minutes), of 93b0839
  (ci-93b0839, 10 passed, 20 minutes), of 3dd008b (ci-3dd008b, 10 passed,
  20 minutes), of 2cff72f, which adds the partition bench and its fault
  (ci-2cff72f, 11 passed, 31 minutes), and of 112e0ed, its records
  (ci-112e0ed, 11 passed, 30 minutes); the commits after da5255a change no
  RTL, constraint or flow file, and 2cff72f adds to the partition's sign-off
  configuration.

**Release 1.0 is commit 816d890, signed off at both levels** (rel4, three
sessions on one build folder on the machine before; SIGNOFF PASS on both
levels, also with `--release`; runs/clean_signoff.rst,
runs/rel4_signoff_excerpt.txt). Its views were written by `make handoff`
(handoff-rel4).

## Targets and results

Every figure is rel5's (commit da5255a, clean) unless its row names another
run: the partition's sign-off report in that make (build/signoff/dpm_part),
the top's sign-off report in that make (build/signoff/dpm_top), whose figures
rel5-top-b's report (build/signoff/dpm_top_b) repeats to the last digit but
for the RTL simulation's run time, and
the own checks of the same make. Figures that
involve the SRAMs rest on their typical-only timing views and are estimates.
Release 1.0's figures are in runs/clean_signoff.rst (rel4).

| Item | Target | Measured | Run |
|---|---|---|---|
| Partition setup, SS | slack at least 0 | +14.8 ps (`u_mask_sum.decide_data_q[1]` to `u_mask_sum.sum_hh_q[39]`) | rel5 |
| Partition hold, FF | slack at least 0 | +7.9 ps | rel5 |
| Partition port register skew | at most 45.5 ps from the mean | 13.2 ps at SS, 16.0 ps at FF | rel5 |
| Partition clock-pin slew, TT | at most 60 ps | 46.8 ps | rel5 |
| Partition clock skew, latency | at most 50 ps inside a partition (plan) | 33.3 ps at 396.7 ps, SS | rel5 |
| Partition static IR | 0.6% (its share of 2%) | 0.31% (VDD), 0.32% (VSS) | rel5 |
| Partition DRC, LVS, routing | no marker beyond a stock block's | passing, 0 router violations | rel5 |
| Partition utilization | 54% within 2 points | **57.2% routed** (pending) | rel5 |
| Partition cells | 27,000 estimated by the requirements; 46,500 in the corrected plan | 46,492 at synthesis (FFT_WIDTH 16), 49,886 placed | rel5 |
| Top setup, SS | slack at least 0 | +12.4 ps (`u_dist.table_took_q` to `u_dist.s1_coef_q[0][14]`) | rel5 |
| Top hold, FF | slack at least 0 | +3.1 ps (`u_dist.shadow_q[10][14]` to `u_dist.active_q[10][14]`, func and shift) | rel5 |
| Top port register skew | at most 45.5 ps from the mean | 21.9 ps at SS (`m_axis_tdata[48]`, early), 15.6 ps at FF | rel5 |
| Top clock-pin slew, TT | at most 60 ps | 48.8 ps | rel5 |
| Top clock skew, latency | (within core skew) | 56.0 ps at 647.2 ps, SS | rel5 |
| Top static IR | 1.4% (its share of 2%) | 1.15% (VDD), 1.06% (VSS); with the partition's 0.32%, at most 1.47% | rel5 |
| Top data slew, SS | at most 320 ps | worst 297 ps | rel5 |
| Top DRC, LVS, equivalence, gate-level simulation | passing | passing, 0 router violations | rel5 |
| Top record | figures within 2% of runs/signoff.csv | passing after the renewal (excepted endpoints 1,176, recorded 1,173 before rel5-record) | rel5-top-b |
| Top cells | 14,000 estimated by the requirements; 21,300 in the corrected plan | 20,826 at synthesis (sign-off count), 25,621 placed | rel5 |
| Flat timing across the hierarchy | slack at least 0 | setup +12.4 ps, hold +3.1 ps (func; shift +55.4 / +12.3 ps at SS) | rel5 |
| Core skew across the hierarchy | at most 100 ps | 60.2 ps at SS (`u_moment.zdr_q[12]` to `u_map.product_sum_q[10]`), 46.9 ps at FF | rel5 |
| SLVT share | at most 32% of cells | partition 6.7%, top 9.3%, chip 7.0% | rel5 |
| Idle power | at most 15% of full load, standard cells | 13.4% at SS (9.8% at TT) | rel5 |
| Scan shift through every chain | all chains | 4 of 4 in the partition, 19 of 19 at the top | rel5 |
| Power, workload, TT | estimate | partition 17.3 mW, top 86.0 mW | rel5 |
| Throughput, block | at most 64 cycles per gate | 64 (bench `workload`) | rel5 (sign-off bench) |
| Throughput, partition | at most 256 cycles per gate | 256 (bench `workload`) | rel5 (sign-off bench) |
| RTL line and branch coverage | 90% each | partition 99.3% and 99.3%, top 99.1% and 98.0% | rel5 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 18 of 20, top 27 of 30 and 15 of 20 | rel5, runs/mutants.rst |

## Open items

- Partition utilization: 57.2% against 54% within 2 points, after three
  attempts (`signoff/pending`); the own check `floorplan_figures` fails on it
  (runs "rel4 own checks" and "rel5 own checks").
- The top's SIGNOFF PASS on the mended RTL comes from sign-off runs on
  rel5's final database after the record renewal (rel5-top-b,
  rel5-top-release); the make's own top sign-off failed `record`. The make
  signoff from an empty `build/` after the renewal (rel6, commit 0ad676f)
  passed the partition's sign-off and was stopped in the top's detailed
  routing, which held at 1 violation for 20 passes (runs/runs.rst), so it
  has no top result.
- Both ECO stages route every net again; keeping the unchanged nets' wires
  failed in the router (eco-changed-nets-trial, runs/clean_signoff.rst).
  rel5 took 4 hours 37 minutes on a machine with 15 cores; release 1.0
  (rel4) took some ten hours on the machine before, over three sessions.
- Thin margins in rel5: top hold +3.1 ps at FF on the window table copy
  (`u_dist.shadow_q` to `u_dist.active_q`), top setup +12.4 ps at SS; the
  top's own registers spread over 60.2 ps at SS, 10 ps more than the top's
  50 ps share of the core skew plan (the whole 60.2 ps is within 100 ps).
- The builds are not exactly repeatable: the same partition files routed to
  183,101 um of wire in rel1 and 183,130 um in rel3, and the same top inputs
  routed to 0 violations in 64 minutes in rel5 but held at 1 violation after
  1 hour 47 minutes in rel6.
- The swap stage's clock step (816d890) has acted on rel3's database (one
  path) and on rel5's (three balance buffers on a launch clock's path);
  rel4's swap stage made no clock-path swap.
- The core reset race test delays one branch of the reset in a zero-delay
  Icarus run; the spread on the real tree is covered by the sampled reset's
  timing in sign-off, not by a simulation of the layout.
- No bench case cuts a `MAP` read with a core reset. The case `reset_core`
  sweeps the reset across a `CLUTTER_GAIN` read and `reset_reg` cuts a `MAP`
  read with a register reset, so neither outcome given in the interface
  (Resets, Access in flight) for a `MAP` read in flight at a core reset is
  tested.
- Design review items K1, K4 (as a structure), K7 and K8 (doc/design_review.rst).
- A write pass that drops a dwell whose flag returns while the previous mask
  pass or its sums are still in the way
  (`tests/faults/write_pass_ready_clear.patch`, line 153 of
  `rtl/part/dpm_write_pass.sv`) passes every run of the top bench. In the
  model of the twelve runs no dwell waits for its pass: the least margin is
  13 edges (`map`, partition 1) and 16 in the other runs, at `FFT_WIDTH` 16
  and 20 (runs pass-margins-16 and pass-margins-20). Only the partition bench
  (`make part-bench`) shows the fault. No stream at the top's ports that makes
  a dwell wait was found, and it is not proved that none exists.
- The partition's sign-off configuration gained the partition bench (an extra
  bench for coverage and mutants) and the check `faults` after rel5. They
  have run only in the function group of `make ci` (ci-2cff72f: mutants 28 of
  30 and 18 of 20, faults 1 of 1), not in a whole sign-off run.
- Partition mutant 105 (`noise_thr_q` loaded outside the request) is not
  caught by the partition bench either: its `held` run keeps the settings
  constant and starts the waiting pass long before the next dwell reaches
  position 56 of its write pass (runs/mutants.rst).
- Top mutant 110 is caught by a bench run but not counted by the sign-off
  tool; the unreachability of top mutant 9 is argued, not proved; top mutant
  97 (a clock gate enable term) was proved equivalent in some draws and
  survives in rel5's, with no bench test that catches it (runs/mutants.rst).
- The records of rel1, rel1b, rel3 and rel3s rest on figures read during the
  runs: their build folders were lost when the machine was replaced.

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, KLayout with its Python module (`$PYTHON_EXE` for the layout
pictures), Verilator 5, Icarus Verilog, and Python 3 with pytest (`.ci/run`
installs pytest). Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's unit
tests, regenerates the vectors and compares them with `tests/cases/`, runs the
partition bench (`make part-bench`: `dpm_part` alone at `FFT_WIDTH` 16 and 20,
after its vectors are compared with `model/gen_part_bench.py`), runs the
four-state Icarus simulation after reset and the core reset race at the
register crossing (`make reset-race`, Icarus), runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels (with `faults` on the
partition, which plants the patch in `tests/faults` and expects the partition
bench to fail), takes the partition through
synthesis, floorplan, power grid, scan flop swap and placement, checks the
placed floorplan against its targets, runs `signoff run --early` on both levels
and checks that the withdrawn memory shape appears nowhere in the build.

`make signoff` builds both levels to GDS (partition first, then the top on the
partition's routed views), runs the whole `signoff run` on each (the
partition's while the top is built), the scan shift simulation through every
chain of the final netlists (`make scan-shift`), the project's own checks
(`make own-checks`: flat timing across the hierarchy, core skew, utilization
and channels, SLVT share, idle power, and the structural proof behind the
functional mode's setup exception on the scan inputs) and the withdrawn-shape
check. In rel4, from an empty `build/` on a 15-core 2.0 GHz machine, the
partition took 2 hours 43 minutes to GDS and its views; the top reached
detailed routing 21 minutes later, which took 3 hours 2 minutes to
0 violations, its ECO stage 2.5 hours, and the sign-offs, scan shift and own
checks 1 hour 43 minutes, some ten hours in all; on the machine before, rel3
took some 5 hours 50 minutes. The target exits non-zero while the partition
utilization row stays open, since its own check fails.

The release run is `signoff run signoff/NAME.toml --release` on each level
after `make signoff`, each with its own `--out`.

Other targets: `make cases` (vectors from `model/gen_cases.py`), `make bench`
(all bench runs in Verilator), `make part-vectors` (the partition bench's
vectors from `model/gen_part_bench.py`), `make place-part`, `make place-top`,
`make eco-part` (the ECO stage on the routed partition, which `make
final-part` runs first), `make eco-top` (the top's own ECO stage, which balances the clock on
extracted parasitics, repairs and routes again), `make swap-top` (the swap stage after it,
which `make final-top` runs first), `make final-part`, `make final-top`, `make
pictures-routed PYTHON=$PYTHON_EXE`.

`make handoff` writes every hand-off view of both levels from their routed
databases into `build/handoff/LEVEL/` (`HANDOFF_DIR` moves it): GDS, LEF,
Liberty at SS, TT and FF (each written with one corner loaded and without the
port driving cell), the final netlist, the SPEF (the kit has one extraction
corner, so one file serves all three) and the SDC of `func` and `shift`.
doc/integration.rst lists them with the stage that writes each. `make bench`
also binds an idle clock-gate check into the top (`tb/dpm_idle_gates.sv`),
which the sign-off bench does not carry.

`build/` holds every generated file and is not committed.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of the partition (`rtl/part`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `models/` | behavioural models of the three SRAM shapes, used in simulation |
| `model/` | Python reference model and vector generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated vectors (`tests/cases`), model unit tests, the partition bench (`tests/part_bench`), planted faults (`tests/faults`), four-state, reset race and scan shift simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and the own Tcl stages |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, memory map, integration notes, design review |
| `runs/` | run table, run records and the sign-off figures (`signoff.csv`) |

## History

RTL freeze: commit 0217378. After it, the flush assertion in the dwell control
was armed only after a reset (commit b2f0ea5), because the top's gate-level
runs start the partitions from random states; the logic is the same. The
routed reports and the testbench then led to four more RTL changes, none of
which changed a latency or the record timing: the map controller takes the
wide fields of a clutter request one edge after the selection, with a one-hot
arbiter (its setup miss of 88.2 ps in route-top-i came from this path); the
distributor raises no flush wake while the map clears, which had held every
partition's root gate open through a clear; a commanded clear waits for padded
beats, which could otherwise overrun clutter updates waiting behind it; and
the window tables keep the coefficient index and the beat-0 test ready for
both outcomes of the take (commit 1927c35), since the path from
`s_axis_tvalid` through the take copy missed setup by 22.8 ps in clean-b
(runs/take_copy.rst). After release 1.0, one change at the top (commits
ea185ea, 8bbff6a and cd6d744) mended the window table swap at a core reset,
the cell of a `MAP` read cut by a register reset and the core reset's entry
into the logic; the faults, tests and trials are in runs/reset_mends.rst.
The outline is 360.045 by 240.03 um (3:2, 86,422 um2), with partitions of
265.14 by 54.81 um (the specification, section Floorplan).

Earlier databases read SIGNOFF PASS only when built in the working tree:
route-part-h and route-top-n (runs/routing.rst, runs/clock_tree.rst), from RTL
before commit 1927c35. The clean runs (runs/clean_signoff.rst):

- clean-a (commit 0479465): both levels open; the top missed setup by
  140.2 ps, IR and clock limits.
- clean-b (commits e2e3929 and e7d43d1): partition SIGNOFF PASS; top missed
  setup by 22.8 ps on the take copy, fixed in 1927c35 and 421b00f.
- rel1 (commit c49bdbc): partition SIGNOFF PASS; the top's swap stage stopped
  on a port endpoint (fixed in 6bd8ee1). On its database (rel1b) the top
  failed port register skew at `u_dist.table_took_q`, 67.2 ps, from a clock
  pin copy put in after the balance (fixed in ac0c500).
- rel3 (commit ac0c500): partition SIGNOFF PASS, also with `--release`; top
  SIGNOFF FAIL on hold, -0.64 ps on one scan link, which the swap stage's
  clock step of 816d890 takes to +3.01 ps on the same database.
- rel4 (commit 816d890, release 1.0): SIGNOFF PASS at both levels, also with
  `--release`, over three sessions on one build folder.
- rel5 (commit da5255a, the reset mends): partition SIGNOFF PASS; top
  SIGNOFF FAIL on `record` alone (excepted endpoints 1,176 against 1,173),
  then SIGNOFF PASS on the same database after the record renewal, also
  with `--release` at both levels.
