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

![routed partition (route-part-h), M4 to M6](runs/dpm_part_routed.png)

![routed top (route-top-n), M4 to M7](runs/dpm_top_routed.png)

Both levels read SIGNOFF PASS from the sign-off command, on databases built
in the working tree (route-part-h and route-top-n below) from the RTL before
commit 1927c35. **Nothing is signed
off from a clean checkout, and release 1.0 has not been made.** The clean
rebuild clean-b (runs/clean_signoff.rst) started from an empty `build/` at
commit e2e3929; its top ECO stage stopped on the incremental global route
(GRT-0232), which commit e7d43d1 fixes, and `make signoff` then went on in the
same clone at e7d43d1, rebuilding only the stages whose inputs had changed.
There the partition reads SIGNOFF PASS (28 checks) and the top SIGNOFF FAIL:
27 checks pass, and setup misses by 22.8 ps on one endpoint,
`s_axis_tvalid` to `u_dist.table_took_q`, a register placed at the
north-east corner, some 480 um of wire from its port on the west edge
(route-top-n's thinnest path, +2.4 ps there). Commits 1927c35 and 421b00f fix that
path at its cause, with the window tables keeping the index ready for both
outcomes of the take and two placement anchors (runs/take_copy.rst). In the
trial take-f, the top of the current flow built from synthesis on clean-b's
partition and signed off at commit 5d1120a, setup reads +6.9 ps and hold
+4.0 ps, every other timing, layout and electrical check passes, and flat
timing passes at +6.9 ps; it is not a clean rebuild, and its sign-off reads
SIGNOFF FAIL only on the pending rows that nothing failed under (now removed),
the renewed cell area (now recorded) and a partition verdict older than the RTL
change. A `make signoff` of the current commit from an empty build has not
run yet. route-part-h (stage inputs of commit
fd49dd5) passes 29 checks (runs/clock_tree.rst). Its tree is balanced after
the tree builder has run, by measured chains of buffers, which brought the
clock pins from 116 ps (route-part-e) to 31 ps (route-part-h) apart; the plan
asks for a tree that meets its share by design, and that one has not been
built.

The top's database of record is route-top-n (stage inputs of commit 23b7a61,
on route-part-h's views): route-top-m's routed database (commit 9aacc47,
built from placement by `make final-top`) taken again through the ECO stage,
which now also puts a repeater on any net longer than 250 um, and the swap
stage. The ECO balances the clock once more on extracted parasitics, repairs
and routes every net again; the swap stage repairs what that route moved by
swaps between threshold-voltage flavours of one footprint. Its whole sign-off
run reads SIGNOFF PASS with 30 checks passing, DRC, LVS, equivalence,
gate-level simulation, slack in both modes at every corner (setup +2.4 ps,
hold +3.2 ps), clocks, electrical, IR, routing, power and record among them
(build/signoff/top_n). route-top-m itself missed on one data pin,
`clear_cmd/D` at 519 ps, at the end of a 339 um net that its ECO's route had
lengthened; route-top-n's repeater on that net removed it. The own checks on
route-top-n with route-part-h pass flat timing across the hierarchy (setup
+2.4 ps, hold +3.2 ps), core skew (65.0 ps at SS), the SLVT share, idle power,
the scan input proof and the scan shift through all 19 chains; partition
utilization misses at 57.2% (route-part-h), listed in `signoff/pending`.
Flat timing takes the port budgets' reference register from the top's own
sign-off run, since in a flat session the mean clock arrival would take in the
partitions' registers (runs/own_checks.rst). The last `make signoff` from a
clean checkout is clean-b, described above (runs/clean_signoff.rst).

RTL freeze: commit 0217378. After it, the flush assertion in the dwell control
was armed only after a reset (commit b2f0ea5), because the top's gate-level
runs start the partitions from random states; the logic is the same, and the
synthesized mapping moved by 23 um2 (route-part-c against the frozen netlist,
runs/routing.rst). The outline is 360.045 by 240.03 um (3:2,
86,422 um2; earlier records gave 360.855 by 240.57 um, which the flow never
built), with partitions of 265.14 by 54.81 um (see the specification,
section Floorplan), and the flow holds both. runs/runs.rst names the flow of
each run below.

After RTL freeze the routed reports and the testbench led to four more RTL
changes: the map controller takes the wide fields of a clutter request one
edge after the selection, with a one-hot arbiter (its setup miss of 88.2 ps
in route-top-i came from this path); the distributor raises no flush wake while the map
clears, which had held every partition's root gate open through a clear; and
a commanded clear waits for padded beats, which could otherwise overrun
clutter updates waiting behind it and put one dwell's data into another's
records; and the window tables keep the coefficient index and the beat-0 test
ready for both outcomes of the take (commit 1927c35), since the path from
`s_axis_tvalid` through the take copy to the tables missed setup by 22.8 ps
in clean-b (runs/take_copy.rst). No latency or record timing changed. The
netlist of route-top-j to route-top-n holds the first three: its synthesis
read the distributor as committed in 6d9e2b7. The fourth is in no routed
database of record yet.

## Targets and results

| Item | Target | Measured | Run | Clean rebuild (clean-b) |
|---|---|---|---|---|
| Partition setup, SS | slack at least 0 | +16.7 ps | route-part-h | +17.8 ps |
| Partition hold, FF | slack at least 0 | +7.9 ps | route-part-h | +7.4 ps |
| Partition port register skew, SS | at most 45.5 ps from the mean | 16.8 ps | route-part-h | 15.0 ps |
| Top setup, SS | slack at least 0 | +2.4 ps | route-top-n | **-22.8 ps** (one endpoint, s_axis_tvalid to u_dist.table_took_q) |
| Top hold, SS and FF | slack at least 0 | +3.2 ps at FF, +12.1 ps at SS (-6.1 ps in the flow's own timing before the swap stage) | route-top-n | +3.8 ps at FF, +24.0 ps at SS |
| Top clock-pin slew, TT | at most 60 ps | 55.6 ps | route-top-n | 51.3 ps |
| Top port register skew, SS | at most 45.5 ps from the mean | 14.7 ps | route-top-n | 18.3 ps |
| Top data slew, SS | at most 320 ps | 0 pins over, worst 264 ps at u_part1/scan_in[2] (route-top-m: 1 pin, 519 ps) | route-top-n | 0 pins over, worst 319.8 ps at u_dist.table_took_q/D |
| Flat timing across the hierarchy | slack at least 0 | setup +2.4 ps in func at SS, hold +3.2 ps at FF in both modes; shift setup +49.5 ps | route-top-n with route-part-h | **setup -22.8 ps** (the same path), hold +3.8 ps at FF; shift setup +62.0 ps |
| Partition clock skew, latency | at most 50 ps inside a partition (plan) | 31.2 ps, 395.5 ps | route-part-h | 31.3 ps, 395.4 ps |
| Core skew across the hierarchy | at most 100 ps | 65.0 ps at SS (682.8 ps at u_part0's u_fft.u_stage2.delay_re[1][254] to 747.8 ps at the top's res_take_q[1]) | route-top-n with route-part-h | 57.9 ps at SS, 59.6 ps at FF |
| Partition static IR | 0.6% (its share of 2%) | 0.32% | route-part-h | 0.32% |
| Top static IR | 1.4% (its share of 2%) | 1.15% (VDD) and 1.06% (VSS) at the bumps; with the partition's 0.32%, 1.47% and 1.38% | route-top-n | 1.15% (VDD) and 1.06% (VSS) |
| DRC, LVS, routing | no marker beyond a stock block's | both levels: DRC, LVS and routing passing, no router violation | route-part-h, route-top-n | both levels passing, no router violation |
| Partition utilization | 54% | 53.8% at the floorplan, 57.2% routed | route-part-h | 57.2% routed |
| Partition channels | at most 12 um | 11.50 um to the map strips, 3.94 to 4.13 um between partitions | route-top-n | 11.50 um to the map strips |
| SLVT share | at most 32% of cells | partition 6.7%, top 5.3%, chip 6.5% | route-top-n with route-part-h | partition 6.7%, top 5.3%, chip 6.5% |
| Idle power | at most 15% of full load, standard cells | 13.2% at SS (9.7% at TT) | route-top-n with route-part-h | 13.4% at SS (9.9% at TT) |
| Throughput, block | at most 64 cycles per gate | 64 (bench `workload`) | ci-c252ec6 | 64 |
| Throughput, partition | at most 256 cycles per gate | 256 (bench `workload`) | ci-c252ec6 | 256 |
| Partition cells | 27,000 estimated by the requirements; 46,500 in the corrected plan | 46,492 at synthesis (FFT_WIDTH 16), 49,874 placed | route-part-h | 46,492 at synthesis, 49,884 placed |
| Top cells | 14,000 estimated by the requirements; 21,300 in the corrected plan | 20,651 at synthesis (sign-off's count), 26,159 placed | route-top-k | 20,651 at synthesis, 25,655 placed |
| RTL line and branch coverage | 90% each | partition 99.3% and 99.3%, top 99.1% and 98.2% | ci-c252ec6 | partition 99.3% and 99.3%, top 99.1% and 98.2% |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 18 of 20 (93% and 90%), top 27 of 30 and 15 of 20 (90% and 75%; the same counts on the draw of the RTL after commit 1927c35 in ci-716d3dd) | ci-c252ec6, ci-716d3dd, runs/mutants.rst | partition 28 of 30 and 18 of 20, top 27 of 30 and 15 of 20 |
| Scan shift through every chain | all chains | 4 of 4 in the partition, 19 of 19 at the top | route-part-h, route-top-n | 4 of 4, 19 of 19 |

The "Measured" column is from the databases of record built in the working
tree, which read SIGNOFF PASS; the last column is from clean-b, the `make
signoff` described above (partition from an empty build at e2e3929, top ECO
stage and after at e7d43d1), in which the top is not signed off.
Runs are listed in runs/runs.rst, the routed runs are described in
runs/routing.rst, the partition's ECO in runs/eco_part.rst and the clean
`make signoff` in runs/clean_signoff.rst. Figures that
involve the SRAMs rest on their typical-only timing views and are estimates.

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
partition's while the top is built), the scan shift
simulation through every chain of the final netlists (`make scan-shift`) and
the project's own checks (`make own-checks`: flat timing across the hierarchy,
core skew, utilization and channels, SLVT share, idle power, and the
structural proof behind the functional mode's setup exception on the scan
inputs), and the
withdrawn-shape check. In clean-b, from an empty `build/`, the partition
took 1 hour 24 minutes to GDS and its views, the top 67 minutes from synthesis
to detailed routing; the second make run, from the top's ECO stage on, took
2 hours 5 minutes (ECO 72 minutes, sign-off, scan shift and own checks the
rest), so the whole target takes about 4 hours 30 minutes.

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
