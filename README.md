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

![routed partition (route-part-e), M4 to M6](runs/dpm_part_routed.png)

![routed top (route-top-e), M4 to M7](runs/dpm_top_routed.png)

The design is not signed off. `make signoff` ran once from a clean checkout
(clean-a, commit 0479465, 4 hours 15 minutes): it built both levels to GDS and
the whole `signoff run` left the partition OPEN on port register skew only, and
the top OPEN on setup, hold, clock slew and port register skew, data slew,
static IR, levels and its record, with DRC, LVS, gate-level simulation and
equivalence passing (runs/clean_signoff.rst). Every miss is listed in
`signoff/pending` with its figure and cause.

Since then the flow has changed. The partition's ECO stage copies
the driving tree buffer beside slow clock pins (route-part-e); its sign-off
passes 27 checks and misses hold by 3.1 ps and port register skew by 9.5 ps,
both at one register, `enable_q`. The top's partitions are fed from a trunk
along the distributor column and the top's tree shares one delay chain, which
cut the failing endpoints after the clock tree from 176 to 16 in a trial
(route-top-f: setup -36.9 ps, TNS -0.10 ns after the tree). That run stopped in
detailed routing at 115 violations, most of them on M6, likely from M7 straps
doubled for IR, which the flow has since put back; the current flow's top has
not been routed. The top's IR is now taken at the bump points that the
specification names, where route-top-e's grid drops 4.8 to 6.7%, and its M8
straps are three times denser.

RTL freeze: commit 0217378. After it, the flush assertion in the dwell control
was armed only after a reset (commit b2f0ea5), because the top's gate-level
runs start the partitions from random states; the logic is the same, and the
synthesized mapping moved by 23 um2. The outline is 360.045 by 240.03 um (3:2,
86,422 um2; earlier records gave 360.855 by 240.57 um, which the flow never
built), with partitions of 265.14 by 54.81 um (see the specification,
section Floorplan), and the flow holds both. runs/runs.rst names the flow of
each run below.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Partition setup, SS | slack at least 0 | +10.4 ps | route-part-e |
| Partition hold, FF | slack at least 0 | -3.1 ps, 1 endpoint (`enable_q`/SI) | route-part-e |
| Partition port register skew, SS | at most 45.5 ps from the mean | 55.0 ps on 2 registers (`enable_q`) | route-part-e |
| Top setup, SS | slack at least 0 | -140.2 ps, 247 endpoints, worst u_map.cell_q to u_map.update_sum_q | clean-a |
| Top hold, FF | slack at least 0 | -15.6 ps, 2 endpoints | clean-a |
| Top clock-pin slew, TT | at most 60 ps | 100.7 ps on 34 pins | clean-a |
| Flat timing across the hierarchy | slack at least 0 | setup -223.8 ps, hold -15.6 ps in func; shift setup clean | clean-a |
| Partition clock skew, latency | | 116 ps, 430 ps | route-part-e |
| Core skew across the hierarchy | at most 100 ps | 155.2 ps (partitions' means 36 ps apart on the tree builder's macro tree) | clean-a |
| Partition static IR | 0.6% (its share of 2%) | 0.41% | route-part-e |
| Top static IR | 1.4% (its share of 2%) | 2.47% fed over the M9 straps (clean-a); 6.71% (VDD) and 4.81% (VSS) at the bumps on the same grid (route-top-e) | clean-a, route-top-e |
| DRC, LVS, routing | no marker beyond a stock block's | partition and top: 0 markers, LVS passing, 0 router violations | route-part-e, clean-a |
| Partition utilization | 54% | 53.8% at the floorplan, 58.0% routed | route-part-e |
| Partition channels | at most 12 um | 11.50 um to the map strips, about 4 um between partitions | clean-a |
| SLVT share | at most 32% of cells | partition 7.0%, top 4.8%, chip 6.7% | clean-a |
| Idle power | at most 15% of full load, standard cells | 13.9% at SS (10.4% at TT) | clean-a |
| Throughput, block | at most 64 cycles per gate | 64 | bench `workload` |
| Throughput, partition | at most 256 cycles per gate | 256 | bench `workload` |
| Partition cells | 27,000 planned | 46,492 at synthesis (FFT_WIDTH 16), 50,509 placed | route-part-e |
| Top cells | 14,000 planned | 21,248 at synthesis, 27,370 placed | clean-a |
| RTL line and branch coverage | 90% each | partition 99.3% and 99.3%, top 99.0% and 98.2% | clean-a |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 18 of 20, top 28 of 30 and 15 of 20 (93% and 75%) | clean-a, runs/mutants.rst |
| Scan shift through every chain | all chains | 4 of 4 in the partition, 19 of 19 at the top | clean-a, route-part-e |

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
partition's routed views), runs the whole `signoff run` on each, the scan shift
simulation through every chain of the final netlists (`make scan-shift`) and
the project's own checks (`make own-checks`: flat timing across the hierarchy,
core skew, utilization and channels, SLVT share, idle power), and the
withdrawn-shape check. It took 4 hours 15 minutes on eight threads, with other
flows on the machine (clean-a).

Other targets: `make cases` (vectors from `model/gen_cases.py`), `make bench`
(all bench runs in Verilator), `make place-part`, `make place-top`,
`make eco-part` (the ECO stage on the routed partition, which `make
final-part` runs first), `make eco-top` (the same stage on the routed top,
which its final step does not yet take), `make final-part`, `make final-top`, `make
pictures-routed PYTHON=$PYTHON_EXE`.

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
