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

<img src="runs/rel4_dpm_part_routed.png" width="360" alt="routed partition of rel4, M4 to M7">

Routed partition of rel4, M4 to M7. The top's latest routed picture is that of
clean-b (runs/clean_b_dpm_top_routed.png), from the RTL before commit 1927c35.

## Status

**The block is not signed off, and release 1.0 has not been made.** The
partition is signed off from a clean checkout; the top is not.

- Partition: SIGNOFF PASS (29 checks) and SIGNOFF PASS with `--release` in
  rel4, the `make signoff` of commit 816d890 from an empty `build/`
  (runs/clean_signoff.rst). The same held in rel3 (commit ac0c500) and rel1
  (commit c49bdbc).
- Top: no clean run of commit 816d890 has reached sign-off. rel4's
  `make signoff` was started again on its kept build folder (same clone,
  commit and thread counts); the top's detailed routing then ended with
  0 violations after 3 hours 2 minutes (run "rel4, resumed"), and its ECO stage, which routes every
  net again, ended after 150 minutes at setup -12.13 ps and hold -1.26 ps in
  the flow's timing; the swap stage took these to +3.90 ps and +4.75 ps. The
  target was stopped during the top's sign-off, with every check judged so
  far passing (slack, clocks, IR, LVS, gate-level simulation and others) and
  DRC, levels and record not yet judged, so rel4's top has no sign-off
  verdict (runs/clean_signoff.rst). On the present machine a whole
  `make signoff` takes about ten hours (partition 2 hours 43 minutes, top
  detailed routing 3 hours, the top's ECO stage about 2.5 hours, then the
  swap stage, sign-off and own checks), longer than one run could be given.
  The last clean top to reach sign-off,
  rel3 (commit ac0c500), read SIGNOFF FAIL with 29 checks passing: hold at FF
  missed by 0.64 ps on one scan link. Commit 816d890 adds a clock step to the
  swap stage, which on rel3's database took that endpoint to +3.01 ps with
  setup unchanged at +7.72 ps (swap-clock-trial, the flow's own timing); a
  sign-off of that database (rel3s) had passed every check up to DRC when the
  machine was replaced, and its verdict was lost.
- The hand-off target `make handoff` wrote all 18 views on rel4's final
  databases in 12 minutes (handoff-rel4); the top's views come from a
  database that has no sign-off verdict, so they are not released.
- CI: `.ci/run` passed on a clean clone of 816d890 with an empty HOME
  (ci-816d890, 9 passed, 30 minutes). The commits after 816d890 change only
  records and docs.

## Targets and results

Each figure names its run. Partition figures are rel4's (commit 816d890,
clean). Top figures are rel3's (commit ac0c500, clean; its reports were lost
with the machine, so these are the figures read during the run) or, where
rel3's own checks were lost, rel1b's (rel1's clean build of commit c49bdbc,
taken from the swap stage on at commit 6bd8ee1). Figures that involve the SRAMs rest on their typical-only timing views
and are estimates.

| Item | Target | Measured | Run |
|---|---|---|---|
| Partition setup, SS | slack at least 0 | +12.9 ps (`u_products.word_low[32]` to `u_write_pass.power_q[31]`) | rel4 |
| Partition hold, FF | slack at least 0 | +8.3 ps | rel4 |
| Partition port register skew | at most 45.5 ps from the mean | 14.6 ps at SS, 16.0 ps at FF | rel4 |
| Partition clock-pin slew, TT | at most 60 ps | 47.5 ps | rel4 |
| Partition clock skew, latency | at most 50 ps inside a partition (plan) | 31.9 ps at 396.7 ps, SS | rel4 |
| Partition static IR | 0.6% (its share of 2%) | 0.31% (VDD), 0.32% (VSS) | rel4 |
| Partition DRC, LVS, routing | no marker beyond a stock block's | passing, 0 router violations | rel4 |
| Partition utilization | 54% within 2 points | **57.2% routed** (pending) | rel4 |
| Partition cells | 27,000 estimated by the requirements; 46,500 in the corrected plan | 46,492 at synthesis (FFT_WIDTH 16), 49,880 placed | rel4 |
| Top setup, SS | slack at least 0 | +7.7 ps (`u_dist.table_took_q` to `u_dist.s1_coef_q[0][12]`) | rel3 |
| Top hold, FF | slack at least 0 | **-0.64 ps** on one endpoint (`u_dist.s2_coef_q[12]/SI`); +3.01 ps in the flow's timing after the swap step of 816d890 | rel3; swap-clock-trial |
| Top port register skew, SS | at most 45.5 ps from the mean | 39.3 ps (`u_dist.table_took_q`, late) | rel3 |
| Top clock-pin slew, TT | at most 60 ps | 48.4 ps | rel3 |
| Top static IR | 1.4% (its share of 2%) | 1.15% (VDD), 1.06% (VSS); with the partition's 0.32%, at most 1.47% | rel3, rel4 |
| Top data slew, SS | at most 320 ps | worst 269 ps | rel3 |
| Top DRC, LVS, equivalence, gate-level simulation | passing | passing | rel3 |
| Top cells | 14,000 estimated by the requirements; 21,300 in the corrected plan | 20,684 at synthesis (flow count), 25,542 placed | rel4, rel3 |
| Flat timing across the hierarchy | slack at least 0 | setup +3.9 ps, hold +1.9 ps | rel1b |
| Core skew across the hierarchy | at most 100 ps | **104.2 ps** at `u_dist.table_took_q`, from the clock-pin copy that ac0c500 moved ahead of the balance; not measured on a later database | rel1b |
| SLVT share | at most 32% of cells | partition 6.7%, top 5.3%, chip 6.5% | rel1b |
| Idle power | at most 15% of full load, standard cells | 13.1% at SS (9.6% at TT) | rel1b |
| Scan shift through every chain | all chains | 4 of 4 in the partition, 19 of 19 at the top | rel1b |
| Power, workload, TT | estimate | partition 17.3 mW, top 86.0 mW | rel4, rel3 |
| Throughput, block | at most 64 cycles per gate | 64 (bench `workload`) | rel4 (sign-off bench) |
| Throughput, partition | at most 256 cycles per gate | 256 (bench `workload`) | rel4 (sign-off bench) |
| RTL line and branch coverage | 90% each | partition 99.3% and 99.3%, top 99.1% and 98.2% | ci-816d890 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 18 of 20, top 27 of 30 and 15 of 20 | ci-816d890, runs/mutants.rst |

## Open items

- The top is not signed off from a clean checkout (see Status). A whole
  `make signoff` takes about ten hours on the present machine. Both ECO
  stages route every net again; keeping the unchanged nets' wires failed in
  the router (eco-changed-nets-trial, runs/clean_signoff.rst).
- Partition utilization: 57.2% against 54% within 2 points, after three
  attempts (`signoff/pending`).
- `u_dist.table_took_q` has 6.2 ps of port register skew margin at the top
  (rel3), and core skew on a database after commit ac0c500 has not been
  measured.
- The builds are not exactly repeatable: the same partition files routed to
  183,101 um of wire in rel1 and 183,130 um in rel3.
- The swap stage's clock step (816d890) has been seen to act on one path only.
- Design review items K1, K4 (as a structure), K7 and K8 (doc/design_review.rst).
- Top mutant 110 is caught by a bench run but not counted by the sign-off
  tool; the unreachability of top mutant 9 is argued, not proved
  (runs/mutants.rst).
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
four-state Icarus simulation after reset, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes the partition through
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
0 violations when the run was resumed on its kept build folder; on the
machine before, rel3 took 1 hour 34 minutes for the partition and about
three hours for the top, some 5 hours 50 minutes in all. The target exits non-zero while the partition utilization
row stays open, since its own check fails.

The release run is `signoff run signoff/NAME.toml --release` on each level
after `make signoff`, each with its own `--out`.

Other targets: `make cases` (vectors from `model/gen_cases.py`), `make bench`
(all bench runs in Verilator), `make place-part`, `make place-top`,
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
| `tests/` | generated vectors (`tests/cases`), model unit tests, four-state and scan shift simulations |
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
(runs/take_copy.rst). The outline is 360.045 by 240.03 um (3:2, 86,422 um2),
with partitions of 265.14 by 54.81 um (the specification, section Floorplan).

Earlier databases read SIGNOFF PASS only when built in the working tree:
route-part-h and route-top-n (runs/routing.rst, runs/clock_tree.rst), from RTL
before commit 1927c35. The clean runs before rel4 (runs/clean_signoff.rst):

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
- rel4 (commit 816d890): partition SIGNOFF PASS, also with `--release`; the
  top was stopped in detailed routing.
