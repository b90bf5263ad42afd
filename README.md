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

![routed partition, M4 to M6](runs/dpm_part_routed.png)

![top after global routing](runs/dpm_top_global_route.png)

The design is not signed off. The partition is routed to GDS by `make` and has
been through the whole `signoff run`, with two small misses. The top is built
through global routing; its detailed routing did not converge in the first
pass (2,183 violations after six iterations, all in the window tables above the
map strips), so its sign-off run was made on the global-route database. Every miss is listed in `signoff/pending` with its
figure and cause.

RTL freeze: commit 0217378. The outline is 360.855 by 240.57 um (3:2, 86,811
um2), with partitions of 265.14 by 54.81 um (see the specification, section
Floorplan). The runs in the table below were built by `make signoff` from a
clean checkout of commit ddec10c (partition) and 7d031a6 (top), whose RTL
differs from the frozen RTL only in the reset of the distributor's wake
registers.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Partition setup, SS | slack at least 0 | -9.3 ps, 3 endpoints (reset port to the mask-and-sum control) | route-part-b |
| Partition hold, FF | slack at least 0 | +1.9 ps | route-part-b |
| Top setup, SS | slack at least 0 | not timed at global route; -474 ps flat, estimated | flat-a |
| Top hold, FF | slack at least 0 | not timed at global route; -751 ps flat in shift (reset removal between the clocks), estimated | flat-a |
| Partition clock skew, latency | | 63 ps, 438 ps | route-part-b |
| Core skew across the hierarchy | at most 100 ps | 228 ps, estimated, set by the top's own registers | flat-a |
| Partition static IR | 0.6% (its share of 2%) | 0.45% | route-part-b |
| Top static IR | 2% per rail | not measured (no routed top) | route-top-a |
| Partition DRC, routing | no marker beyond a stock block's | 0 markers, 0 router violations | route-part-b |
| Partition utilization | 54% | 54.0% at the floorplan, 59.4% routed (hold buffers, tree) | route-part-b |
| Partition channels | at most 12 um | 4.05 um between partitions, 12.31 um to the map strips (11.5 um in the frozen floorplan, not built) | route-top-a |
| SLVT share | at most 32% of cells | partition 7.3%, top 6.6%, chip 7.2% | flat-a |
| Idle power | at most 15% of full load, standard cells | 13.6% at SS (10.0% at TT), estimated on the top at global route | idle-a |
| Throughput, block | at most 64 cycles per gate | 64 | bench `workload` |
| Throughput, partition | at most 256 cycles per gate | 256 | bench `workload` |
| Partition cells | 27,000 planned | 46,820 at synthesis (FFT_WIDTH 16), 53,213 placed | route-part-b |
| Top cells | 14,000 planned | 21,119 at synthesis, 28,133 after the tree and hold repair | route-top-a |
| RTL line and branch coverage | 90% each | partition 99.3% and 99.3%, top 99.1% and 98.2% | `signoff --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 18 of 20, top 28 of 30 and 15 of 20 (93% and 75%) | `signoff --only mutants`, runs/mutants.rst |
| Scan shift through every chain | all chains | 4 of 4 in the partition, 19 of 19 at the top (netlist at global route) | route-part-b, flat-a |

Runs are listed in runs/runs.rst, and the routed runs are described in
runs/routing.rst. Figures that involve the SRAMs rest on their typical-only
timing views and are estimates.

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
partition's routed views), runs the whole `signoff run` on each, the scan shift
simulation through every chain of the final netlists (`make scan-shift`) and
the project's own checks (`make own-checks`: flat timing across the hierarchy,
core skew, utilization and channels, SLVT share, idle power), and the
withdrawn-shape check. It takes about two hours on eight threads.

Other targets: `make cases` (vectors from `model/gen_cases.py`), `make bench`
(all bench runs in Verilator), `make place-part`, `make place-top`,
`make final-part`, `make final-top`, `make pictures-routed
PYTHON=$PYTHON_EXE`.

The hand-off views are built by `make final-part` and `make final-top`:
`build/dpm_part/6_final.{gds,v,spef,sdc}` with the partition's LEF and Liberty
at each corner in `build/dpm_part/abstract/`, and
`build/dpm_top/6_final.{gds,v,spef,sdc}`.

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
