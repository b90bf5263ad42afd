=====================================
make signoff from a clean checkout
=====================================

rel6
----

``make signoff JOBS=6`` of commit 0ad676f, whose design inputs are those of
da5255a and whose record holds rel5's renewed count, started at 15:31 in a
fresh clone with an empty ``build/``. The partition reached GDS and views at
16:40 (detailed routing 24 minutes) and its sign-off read::

   SIGNOFF PASS dpm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +13.9 ps at SS and hold +7.6 ps at FF (``spec_we`` to
``u_spec_lo.u_macro/we_in``). The top's global routing ended at 16:53. Its
detailed routing went 16,890, 5,646, 2,571, 180, 58, 38, 37, 37, 9, 9, 4, 4
and 2 violations, then held at 1 violation from the 27th pass to the 47th.
It was stopped at 18:40, after 1 hour 47 minutes, because the ECO stage, the
sign-off and its records could not have ended before the landing. rel6 has
no top result. On the same inputs rel5's detailed routing reached
0 violations in 64 minutes.

rel5
----

Result: SIGNOFF PASS on the partition in the make, and on the top in a
second whole sign-off run on the same final database after the record
renewal; SIGNOFF PASS with ``--release`` at both levels; every own check,
the scan shift through all 4 + 19 chains and the withdrawn-shape check pass
except ``floorplan_figures`` (partition utilization 57.2%, pending). The RTL
is that of the three mends after release 1.0 (commits ea185ea, 8bbff6a and
cd6d744, runs/reset_mends.rst).

``make signoff JOBS=6`` ran on commit da5255a in the working clone from an
empty ``build/``, on the pinned thread counts, on a machine with 15 cores.
The partition's stages started at 03:31 and its make ended at 04:56
(1 hour 25 minutes to GDS and its views; detailed routing 31 minutes, the
ECO stage 30 minutes). The partition's ECO stage::

   figure                   before          after
   setup (ps)                 1.14          14.82
   hold (ps)                -13.96           6.74
   clock slew (ps)           149.7           64.9
   pins over                    25              1
   cells                     49700          49888
   4 clock buffers, 0 router violations, 30 minutes

``make signoff JOBS=6`` then went on from the partition's saved databases
(04:56): top synthesis (20,826 cells, the sign-off count), placement at
05:02, the tree at 05:07, global routing at 05:11 with no overflow. Top
detailed routing took 64 minutes (910% CPU, 16.2 GB peak) and went 15,521,
4,679, 2,518, 116, 30, 22, 21, 21 and 0 violations. The top's ECO and swap
stages::

   before: setup -20.18 ps, hold -23.34 ps, TNS -79.03 ps, clock-pin slew 63.8 ps (11 pins over 60 ps)
   clock balance: 121 buffers at 117 tree cells, leaf nets computed at 676.0 to 692.4 ps
   ECO round 1: 3 clock buffers, 487 new, 15 resized and 0 moved cells, 26853 nets to route
   after: setup 12.43 ps, hold -12.88 ps, TNS 0.00 ps, clock-pin slew 50.4 ps (0 pins over 60 ps)
   0 router violations after the last round, 60 minutes
   swap: 25 swaps to a slower flavour (3 of them balance buffers on a launch clock's path)
   after swap: setup 12.43 ps, hold 3.07 ps

The final stage ended at 07:19. The sign-offs read::

   SIGNOFF PASS dpm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 1176, recorded as 1173 (within 0.02)
   SIGNOFF FAIL dpm_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The top's one failing item is the count of endpoints under a timing
exception, which the record holds exactly: the mends added synchronizer and
copy flops whose paths the existing exceptions cover (1,173 to 1,176). Every
other top check passed in the make, timing and layout included. The make
went on with the scan shift, the own checks and the withdrawn-shape check
(runs/own_checks.rst) and exited 2 at 08:08: on the top's record and on
``floorplan_figures``.

On the same final databases, with nothing built again:

- rel5-record: ``signoff run signoff/dpm_top.toml --only exceptions,record
  --record -j 4 --out build/signoff/record_top`` wrote the three exception
  figures into runs/signoff.csv (excepted endpoints 1,176).
- rel5-top-b: ``signoff run signoff/dpm_top.toml -j 10 --out
  build/signoff/dpm_top_b`` (08:26 to 08:48) read ``SIGNOFF PASS dpm_top:
  30 passed; not applicable: frozen, antenna, rebuilt, faults``, with the
  same figures as the make's run.
- rel5-part-release and rel5-top-release: ``signoff run --release -j 7`` on
  each level (build/signoff/rel_part, ended 09:02; build/signoff/rel_top,
  ended 09:20) read SIGNOFF PASS, 29 and 30 checks, with ``"release": true``
  in both reports.

Figures, from the reports of the partition's sign-off in the make and of
rel5-top-b::

   partition setup/func/SS | 0.014822 ns, u_mask_sum.decide_data_q[1]$_DFF_P_/QN to u_mask_sum.sum_hh_q[39]$_SDFFE_PP0P_/D
   partition hold/func/FF  | 0.007867 ns, u_mask_sum.sum_re_q[34]$_SDFFE_PP0P_/QN to res_sum_re[34]$_DFF_P_/D
   partition port skew 13.2 ps at SS, 16.0 ps at FF; clock-pin slew 46.8 ps at TT; clock skew 33.3 ps at 396.7 ps
   partition IR 0.31% / 0.32%; 49,886 placed cells, 7,353.0 um2, 181,724 um of wire, 17.29 mW
   top setup/func/SS | 0.012432 ns, u_dist.table_took_q$_DFF_P_/QN to u_dist.s1_coef_q[0][14]$_DFF_P_/D
   top hold/func/FF  | 0.003073 ns, u_dist.shadow_q[10][14]$_DFF_P_/QN to u_dist.active_q[10][14]$_DFF_P_/D
   top port skew 21.9 ps at SS, 15.6 ps at FF; clock-pin slew 48.8 ps at TT; clock skew 56.0 ps at 647.2 ps
   top IR 1.15% / 1.06%; worst data slew 297 ps at SS; 25,621 placed cells, 331,338 um of wire, 86.0 mW
   top coverage 99.08% lines, 98.01% branches; mutants 27 of 30, control 15 of 20

The top's worst hold path is the window table copy from the shadow to the
active table, which since the first mend is made one edge after the edge that
accepts beat 0 with a swap due; at +3.1 ps it is the thinnest margin of the
build. The lines are kept in
runs/rel5_signoff_excerpt.txt. ``make handoff`` on these databases is run
handoff-rel5 (runs/runs.rst).

rel4
----

Result: SIGNOFF PASS at both levels, and SIGNOFF PASS with ``--release`` at
both levels, on commit 816d890 built from an empty ``build/``; every own
check, the scan shift through all 19 chains and the withdrawn-shape check
pass except ``floorplan_figures`` (partition utilization 57.2%, pending).
The run took three sessions on one clone and build folder, as told below.

``make signoff JOBS=6`` started at 20:22 in a fresh clone of commit 816d890
with an empty ``build/``, on the pinned thread counts, on a machine with 15
cores at 2.0 GHz. ``.ci/run`` ran beside it for its first 30 minutes
(ci-816d890). The partition took 2 hours 43 minutes to GDS and its views
(detailed routing 54 minutes at eight threads, 5.85 CPU hours; the ECO stage
71 minutes, nearly all of it routing every net again), against 1 hour
34 minutes in rel3 on the machine before. The partition's sign-off read::

   SIGNOFF PASS dpm_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``signoff run signoff/dpm_part.toml --release -j 3 --out
build/signoff/rel_part`` on the same database (38 minutes, beside the top's
routing; rel4-part-release) read the same verdict, with ``"release": true``
in its report. The partition's figures, from its report::

   pass setup/func/SS | 0.01285 ns (at least 0), u_products.word_low[32]$_SDFF_PN1_/QN to u_write_pass.power_q[31]$_DFF_P_/D
   pass hold/func/FF | 0.008314 ns (at least 0), u_fft.data_re[64]$_DFF_P_/QN to u_fft.u_twiddle1.input_re_q[0]$_DFF_P_/D
   pass port_skew/func/SS/core_clk | 0.014614 ns (at most 0.04545), cfg_noise_thr_q[6]$_DFF_P_/CLK at 0.4113, mean 0.3967; 0 of 511 port registers over
   pass port_skew/func/FF/core_clk | 0.016021 ns (at most 0.04545), wake_delay_q$_DFF_P_/CLK at 0.2325, mean 0.2485; 0 of 511 port registers over
   pass slew/func/TT | 47.542 ps (at most 60), u_fft.u_twiddle1.re_carry_q[33]$_DFF_P_/CLK; 0 of 7968 pins over
   pass slew/func/SS | 0 pins over; worst _78241_/SE 0.2864 ns (at most 0.32)
   pass drop/VDD | 0.30986 % (at most 0.6), 2.17 mV at u_spec_hi.u_macro (256.22, 43.2)
   pass drop/VSS | 0.31643 % (at most 0.6), 2.21 mV at u_spec_hi.u_macro (256.22, 42.816)
   pass cells | 44504 cells (at most 81000), buffers and ties aside; 54000 planned
   pass total | 17.29 mW on the run test=workload, mode func, corner TT

Clock skew 31.9 ps at 396.7 ps of latency (SS), 49,880 placed cells of
7,352.5 um2, 57.2% utilization, 181,762 um of wire, DRC 0 markers beyond a
stock block's, LVS, equivalence, gate-level simulation and record passing.
The ECO stage's own figures::

   figure                   before          after
   setup (ps)                 2.45          12.85
   hold (ps)                -14.42           1.61
   clock slew (ps)           140.9           64.9
   pins over                    25              1
   cells                     49699          49882
   4 clock buffers, 0 router violations, 71 minutes

The top followed on the partition's views: synthesis at 23:05 (20,684
cells), placement at 23:12, the tree at 23:19, global routing at 23:26
(6 minutes 51 seconds). Its detailed routing (12 threads) had run 2 hours
29 minutes when the target was stopped at 01:55, with 2,134 violations after
the second optimization pass, then 48, 16, 14 and 14 after the next four.

The build folder was kept on the machine, and at 02:38 the next day
``make signoff JOBS=6`` was started again in the same clone, on the same
commit and thread counts (rel4, resumed). The stage stamps hold the content
of each stage's inputs, so nothing up to the top's global routing was built
again: the make went on from the top's detailed routing, which had no saved
database. The partition's sign-off, which the target runs beside the top's
build, ran again on the same database (02:38 to 03:07) and read the same
verdict and figures (SIGNOFF PASS, 29 passed; setup +12.85 ps, hold
+8.31 ps). The top's detailed routing repeated the first attempt's counts
pass for pass (13,884, 4,659, 2,134, 48, 16, 14, 14) and ended with
0 violations after 3 hours 2 minutes (10,904 s, 960% CPU, 17.1 GB peak).
The ECO stage started at 05:40 on the routed and extracted database::

   before: setup -30.06 ps, hold -24.56 ps, TNS -76.94 ps, clock-pin slew 85.3 ps (1 pins over 60 ps)
   clock balance extracted: 441 leaf nets, mean arrivals 585.3 to 695.1 ps
   clock balance: 16.5 ps a buffer, the median of 274 chained buffers
   clock balance: 116 buffers at 108 tree cells, leaf nets computed at 686.8 to 703.3 ps
   ECO round 1: 3 clock buffers, 596 new, 7 resized and 0 moved cells, 26965 nets to route

after three clock-pin copies (1, 10 and 3 pins) ahead of the balance. Its
detailed routing, every net again, took 150 minutes to 0 violations and
ended at::

   after: setup -12.13 ps, hold -1.26 ps, TNS -53.17 ps, clock-pin slew 52.0 ps (0 pins over 60 ps)
   round 1: 116 balance buffers, 3 clock buffers, 596 new, 7 resized and 0 moved cells, 26965 nets routed again
   0 router violations after the last round, 150 minutes

The swap stage (08:11 to 08:13) made five swaps, all to faster flavours and
none on a clock path, and read, in the flow's own timing::

   figure                         before          after
   setup (ps)                     -14.64           3.90
   hold (ps)                        4.75           4.75

The final stage wrote the top's GDS and views at 08:17, and the top's sign-off
(``make signoff-top``, six jobs) and a ``--release`` run (four jobs,
``build/signoff/rel_top``) started beside ``make handoff``, which wrote the
18 views of both levels in 12 minutes (handoff-rel4). Both sign-off runs were
stopped with the target at 09:10, before their verdicts (every check judged
by then had passed; the top's DRC stood at 161 of 185 windows).

At 09:58 the same day ``make signoff JOBS=6`` was started a third time in the
same clone, on the same commit, thread counts and kept build folder (rel4,
third session). No stage was built again: the make went straight to the
sign-offs. The partition's sign-off ran a third time on the same database
and read the same verdict and figures. The top's sign-off (10:15 to 11:09,
six jobs) read::

   SIGNOFF PASS dpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and ``signoff run signoff/dpm_top.toml --release -j 4 --out
build/signoff/rel_top``, started beside it at 09:57 (rel4-top-release-b),
read the same verdict at 11:12, with ``"release": true`` in its report. The
top's figures, from its report::

   pass setup/func/SS | 0.001792 ns (at least 0), m_axis_tready to m_axis_tdata[43]$_DFF_P_/D
   pass hold/func/FF | 0.004747 ns (at least 0), u_map.threshold_q[12]$_DFF_P_/QN to u_fifo.spare_q[12]$_DFF_P_/SI
   pass hold/shift/FF | 0.004747 ns (at least 0), u_map.threshold_q[12]$_DFF_P_/QN to u_fifo.spare_q[12]$_DFF_P_/SI
   pass port_skew/func/SS/core_clk | 0.032457 ns (at most 0.04545), u_dist.table_took_q$_DFF_P_/CLK at 0.6899, mean 0.6575; 0 of 181 port registers over
   pass slew/func/TT | 49.097 ps (at most 60), u_fifo.spare_q[17]$_DFF_P_/CLK; 0 of 4623 pins over
   pass slew/func/SS | 0 pins over; worst output260/A 0.2698 ns (at most 0.32)
   pass drop/VDD | 1.152 % (at most 1.4), 8.06 mV at u_part0 (145.53, 206.601)
   pass drop/VSS | 1.0596 % (at most 1.4), 7.42 mV at u_part1 (145.53, 147.465)
   pass cells | 19401 cells (at most 42000), buffers and ties aside; 28000 planned
   pass total | 85.8 mW on the run test=workload, mode func, corner TT

Clock skew 49.2 ps at 657.5 ps of latency (SS), 25,733 placed cells of
3,909.5 um2, 328,910 um of wire, 0 router violations and 0 DRC markers beyond
a stock block's (185 of the die's 925 windows, the tool's draw), LVS,
equivalence, gate-level simulation, levels, goals and record passing. Setup
at SS is the thinnest figure: +1.8 ps on an input path from
``m_axis_tready``.

The make went on to the scan shift and the own checks::

   scan_shift: PASS 4 chains
   scan_shift: PASS 19 chains
   flat_timing: PASS worst setup 1.8 ps (func_SS), worst hold 4.7 ps (func_FF)
   core_skew: PASS skew 63.8 ps at FF, latency 415.8 ps at u_part2/wake_delay_q$_DFF_P_/CLK to 479.7 ps at u_fifo.spare_q[17]$_DFF_P_/CLK, mean 441.3 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 57.2% (target 54 +-2), widest channel 11.50 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 6.7%, dpm_top 4.9%, chip 6.5% (limit 32%)
   idle_power: PASS idle 9.925 mW of sustained 75.697 mW at SS, 13.1% (TT 9.6%, limit 15%)
   scan_input_proof: PASS the scan inputs reach only SI pins of scan flops whose SE follows scan_en, and those flops' next state with SE low does not depend on SI
   PASS fakeram7_64x256 is absent from the platform copy and from 102 built files

The target exited with status 2 at 11:39 (103 minutes in this session), on
``floorplan_figures`` alone: partition utilization stays the one miss, listed
in ``signoff/pending``. Core skew at SS reads 50.0 ps (686.3 ps at
``u_regs.count_low_q[3][8]`` to 736.3 ps at ``u_part1/dwell_threshold[34]``);
each partition's registers spread over 33.4 ps at SS and 33.6 ps at FF, and
the top's own registers over 49.0 ps at SS and 53.0 ps at FF, so at FF they
alone take 3 ps more than the top's 50 ps share of the plan; the whole spread,
63.8 ps, is within the 100 ps of the requirement. The lines of this
session are kept in ``rel4_signoff_excerpt.txt``, and the top's routed picture
in ``rel4_dpm_top_routed.png``. ``make -n handoff`` found nothing to build
after the sign-offs, and the views' GDS, netlists and SPEF are byte-identical
to the signed-off final databases.

rel4 is therefore one ``make signoff`` of commit 816d890 from an empty
``build/``, run in three sessions on the same clone and build folder (20:22 to
01:55, 02:38 to 09:10, 09:58 to 11:39): the stage stamps compare the content
of each stage's inputs, so a stopped run resumed where it had no saved
database, and nothing was edited in between. It is not a run that started
early in one session and ended in it; on this machine the whole target takes
some ten hours.

The run time is now the obstacle. On this machine a whole ``make signoff``
takes some ten hours (rel4: partition 2 hours 43 minutes, the top to global
routing 21 minutes, its detailed routing 3 hours 2 minutes, its ECO stage
some 2.5 hours, then the swap stage, both sign-offs and the own checks), most
of it detailed routing and the two ECO stages, each of which routes every net
again. A trial on rel4's routed
partition (eco-changed-nets-trial, a copy of the ECO stage outside the
repository) kept the wires of every net whose pins, cells and places were
unchanged (49,593 nets) and took the wires off the 399 that the ECO had
changed. Detailed routing then read 0 violations at 20% of its first pass (the
router's 0th optimization iteration), 1,056,294 at its end, printed ``Error2: bp.y() >= ep.y()`` on many segments
and ``checkConnectivity break, net cfg_clutter_gain[6]``, and stopped with a
segmentation fault after 60 minutes at three threads. Kept wires are
therefore still routed again over themselves in a new session, as the ECO
stage's comment says, and the stage keeps routing every net. Not tried: the
ECO in the same session as the first detailed route, or its edits kept
within the guides of the first global route.


rel3 and rel3s
--------------

``make signoff`` started at 14:51 in a fresh clone of commit ac0c500 with an
empty ``build/`` (run rel3), on the pinned thread counts, with at most one
other job on the machine. The partition reached GDS and its views 1 hour
34 minutes later, and its sign-off read SIGNOFF PASS with 29 checks passing.
Setup +14.2 ps at SS (``u_products.word_low[37]`` to
``u_write_pass.power_q[31]``), hold +9.1 ps at FF (``u_mask_sum.noise_q[18]``
to ``res_noise[18]``), port register skew 13.3 ps at SS (16.1 ps at FF),
clock-pin slew 47.9 ps at TT, clock skew 33.3 ps at 395.8 ps of latency, worst
data slew 281 ps, IR 0.31% (VDD) and 0.32% (VSS), 49,902 cells of
7,354.1 um2, 57.2% utilization, 17.3 mW, 181,817 um of wire. Its ECO stage
took setup from +2.40 to +14.15 ps and hold from -13.43 to +2.50 ps in the
flow's own timing. ``signoff run signoff/dpm_part.toml --release`` on that
database (four jobs, 22 minutes; rel3-part-release) passed as well, with
``"release": true`` in its report.

The top followed: synthesis at 16:28, placement at 16:32, the tree at 16:36
and detailed routing at 18:05 with 0 router violations. Its ECO stage put in
six clock-pin copies and then 139 balance buffers at 124 tree cells, and took
the flow's extracted timing from setup -7.57 ps and hold -20.50 ps to setup
-13.32 ps (TNS -95.94 ps) and hold -10.23 ps, in 76 minutes, with 25,138 to
25,549 cells. The swap stage made 65 swaps and ended at setup +7.72 ps and
hold -0.64 ps, on the scan link ``u_moment.sum_hh_q[32]`` to
``u_dist.s2_coef_q[12]/SI`` through the hold buffer ``hold4659``: no swap on
that data path gained more. The top's sign-off then read SIGNOFF FAIL: 29 checks passed and ``slack``
failed, with hold at FF -0.641 ps in both ``func`` and ``shift``, on that one
endpoint. Setup +7.7 ps (``u_dist.table_took_q`` to
``u_dist.s1_coef_q[0][12]``); clocks pass, with the port register
``u_dist.table_took_q`` 39.3 ps late (690.4 ps against a mean of 651.1 ps,
limit 45.5 ps); clock-pin slew 48.4 ps at TT, clock skew 63.0 ps, IR 1.15%
(VDD) and 1.06% (VSS), worst data slew 269 ps, 25,542 cells of
3,899.8 um2, 86.0 mW and 328,016 um of wire; record, levels, DRC, LVS,
equivalence and gate-level simulation pass. The make target went on to the
scan shift and own checks; the machine was replaced before their lines were
read, and their results are lost. No ``--release`` run was made of this top.

The miss is the swap stage's: it swapped only cells on the failing data
path, and there none gained enough. Commit 816d890 adds a last step: where a
hold endpoint stays below its margin, a balance buffer (``*clock_balance_*``)
that lies on the launch register's clock path alone goes to a slower
flavour of its footprint, and the swap is kept only if the endpoint gains and
worst hold, worst setup, clock-pin slew and the count of slew misses do not
get worse. On rel3's ECO database (swap-clock-trial) it made 67 swaps, two of
them balance buffers from LVT to RVT, and ended at setup +7.72 ps and hold
+3.01 ps. The step has been seen to act on this one path only.

rel3s is a clone of commit 816d890 on a copy of rel3's build folder without
the top's swap and final stages and its sign-off: only the swap stage, the
final stage and what follows them were built again. Its sign-off had passed
every check up to DRC, slack among them, when the machine was replaced; the
verdict, the scan shift, the own checks and a ``--release`` run begun on it
were lost with the build folder. ``make handoff`` had completed on it
(9 minutes, 18 files). rel3s is not a clean run and nothing in the project's
figures rests on it.

rel3's build folder and reports were lost with the machine, so this section
quotes the figures that were read off its reports during the run; no
excerpt of the reports could be kept.


rel1, rel1b and eco-copy-first
------------------------------

``make signoff`` in a fresh clone of commit c49bdbc with an empty ``build/``
(run rel1, 09:31 to 13:52). The partition read SIGNOFF PASS with 29 checks
passing: setup +13.9 ps, hold +8.8 ps, port register skew 15.8 ps, clock skew
32.2 ps at 395.9 ps of latency, 49,887 cells, 57.2% utilization. A partition
``--release`` run on it, at commit 6bd8ee1, read SIGNOFF PASS as well
(rel1-part-release). The top's ECO stage took the flow's timing from setup
-28.92 ps and hold -25.19 ps to -9.43 ps and -8.04 ps with 118 balance buffers
and 2 clock buffers (67 minutes); the swap stage then stopped with STA-2200,
since its hold endpoint ``scan_out[3]`` is a top-level port that it looked up
as a pin. Commit 6bd8ee1 reads a port endpoint through ``get_ports``.

rel1b took rel1's build from the swap stage on at 6bd8ee1: 20 swaps, setup
+3.99 ps and hold +1.93 ps. The top's sign-off read SIGNOFF FAIL with 29
checks passing; ``clocks`` failed on port register skew, 67.2 ps at SS at
``u_dist.table_took_q`` (572.9 ps against a mean of 640.1 ps). Setup +5.7 ps,
hold +1.9 ps, clock-pin slew 45.7 ps, IR 1.15%, 26,380 cells of 3,955.7 um2,
85.8 mW. Own checks: flat timing passed (+3.9 ps setup, +1.9 ps hold), core
skew failed at 104.2 ps on the same register, idle power 13.1% at SS (9.6% at
TT), SLVT share 6.7%, 5.3% and 6.5%, scan shift passed on 4 and 19 chains,
scan input proof and withdrawn-shape check passed (67 minutes from the swap
stage).

The cause: the ECO stage put a single-pin copy of the clock pin at
``u_dist.table_took_q`` after the clock balance, so nothing padded it to the
tree's latest leaf, and it clocked 67 ps early. Commit ac0c500 puts the
copies in first. Its ECO on rel1's routed database (eco-copy-first) put 126
buffers at 121 tree cells in 85 minutes with 0 router violations, and the
register's clock came to 691.6 ps against a mean of 682.5 ps for the top's
registers (610.7 ps against 677.3 ps before); its swap stage made 16 swaps and
ended at setup +5.31 ps and hold +2.61 ps.

rel2, a ``make signoff`` of 6bd8ee1 from an empty build, was stopped during
the partition's detailed routing once eco-copy-first had shown the fix of
ac0c500; it has no result. ``.ci/run`` on a clean clone of ac0c500 with an
empty HOME passed (9 passed, 27 minutes; ci-ac0c500).

Like rel3's, these build folders were lost with the machine; the figures are
those read off the reports during the runs.


clean-b
-------

``make signoff`` started at 21:17 in a fresh clone of commit e2e3929 with an
empty ``build/``, on the pinned thread counts (eight for the partition, twelve
for the top), with nothing else running on the machine. The partition was
built to GDS and its views by 22:41, its whole sign-off ran beside the top's
build, and the top reached detailed routing (0 router violations, 54
minutes). The top's ECO stage then stopped four minutes in::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   [WARNING EST-0165] Exception during parasitic update: GRT-0232.
   [ERROR EST-0104] inconsistent parasitics state

The parasitics update after the 56th clock balance buffer (the 16th near the
moment unit's clock column) ran the incremental global route, which stops on
congestion unless allowed; just before it, the legalizer had moved all 25,030
placed cells (``Total cells: 25030`` in its summary). The make target went on
to the scan shift, own checks and withdrawn-shape check, which failed for want
of the top's database, and ended after 2 hours 37 minutes. Three runs of the
ECO stage's first part on that routed database found the fix (eco-grt-b1 to
b3 in the run log): with the placed cells locked while the clock buffers go in,
the legalizer moved only the new buffers and the same error came after the
108th cell; with the incremental session started with ``-allow_congestion`` as
well, the stage went on through the repair and the legalization of 700 cells.
Commit e7d43d1 holds both changes.

``make signoff`` was then run again in the same clone at e7d43d1 (00:31 to
02:35, 2 hours 5 minutes). Only the top's ECO stage and the stages after it had changed
inputs (the stage stamps of every other stage checked against the files of
e7d43d1), so only those were built again; the partition's whole sign-off ran
again as the target always runs it. **This is therefore not a run of one
commit from an empty build/**: the partition and the top up to detailed
routing are from e2e3929, whose files for those stages are the same as
e7d43d1's, and the rest from e7d43d1. Release 1.0 was not made.

Partition (built from empty in the first make run; its sign-off ran in both,
with the same figures)::

   SIGNOFF PASS dpm_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup +17.8 ps at SS (``u_products.word_low[37]`` to
``u_write_pass.power_q[31]``), hold +7.4 ps at FF, port register skew 15.0 ps
at SS, clock-pin slew 49.4 ps at TT, clock skew 31.3 ps at 395.4 ps of
latency, worst data slew 280 ps, IR 0.31% (VDD) and 0.32% (VSS), DRC 0,
49,884 placed cells, 57.2% utilization, 17.3 mW. route-part-h had +16.7 ps,
+7.9 ps and 16.8 ps: the clean build is close to it but not the same database
(its detailed route ended at 181,591 um of wire against route-part-h's
181,547 um, from the same synthesized, placed and stitched netlists, which
were byte for byte equal). ``lock`` reads not applicable in the clone, since
the sign-off command finds no lock to compare beside it; in the working tree
it passes.

Top::

   SIGNOFF FAIL dpm_top (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, faults
   fail setup/func/SS: -0.022782 ns (at least 0), s_axis_tvalid to u_dist.table_took_q$_DFF_P_/D; 1 of 10011 endpoints miss, by 0.02278 ns in all
   fail setup_slack_ns: -0.022782, recorded as 0.008119 (within 0.0182)

Everything else passes: DRC (0 markers beyond a stock block's), LVS,
equivalence, gate-level simulation, hold (+3.8 ps at FF, +24.0 ps at SS, in
both modes), clock-pin slew 51.3 ps at TT, port register skew 18.3 ps at SS,
data slew (worst 319.8 ps at ``u_dist.table_took_q/D``, against 320 ps), IR
1.15% (VDD) and 1.06% (VSS), levels, routing and power (86.1 mW). 25,655
placed cells. The ECO stage's own figures, on extraction before and after its
route of every net::

   before: setup -19.36 ps, hold -18.14 ps, TNS -19.36 ps, clock-pin slew 67.0 ps (15 pins over 60 ps)
   round 1: 113 balance buffers, 5 clock buffers, 682 new, 18 resized and 0 moved cells, 26869 nets routed again
   after: setup -24.57 ps, hold -2.69 ps, TNS -37.03 ps, clock-pin slew 54.3 ps (0 pins over 60 ps)
   0 router violations after the last round, 72 minutes

and the swap stage (13 swaps) took it to setup -22.15 ps and hold +3.82 ps.

The one failing path is route-top-n's thinnest (+2.4 ps there). Its start is
the input port ``s_axis_tvalid`` on the west edge (0, 148.8 um) with 410 ps of
input delay after the reference register's clock; the logic that forms the
take sits beside the port (``input130``, ``_33584_``, ``_33585_`` at x = 3.5 to
5.5 um), and the register ``u_dist.table_took_q`` stands at (349.7, 236.5 um),
the north-east corner, beside the beat table logic that reads it
(``table_beat = table_base_q + table_took_q``). Three repeaters carry the
signal some 480 um across the die, and the last net, from ``wire6783`` at
(222.7, 121.2 um), arrives with 318 ps of slew and 106 ps of wire delay. The
path is a placement of one register between a port at one edge and its loads
at the opposite corner, and on clean-b's route it is 25 ps longer than on
route-top-m's. It stays open (signoff/pending). Not tried: a placement
bound that keeps the take logic and the register together, or the register
moved toward the port with the repeaters on its output side, where the table
logic has the rest of the cycle.

Scan shift and own checks, with clean-b's sign-off netlists and parasitics of
both levels::

   scan_shift: PASS 4 chains
   scan_shift: PASS 19 chains
   func_SS   setup WNS     -22.8 ps TNS       -22.8 ps   hold WNS      24.0 ps TNS         0.0 ps
   func_FF   setup WNS      96.1 ps TNS         0.0 ps   hold WNS       3.8 ps TNS         0.0 ps
   shift_SS  setup WNS      62.0 ps TNS         0.0 ps   hold WNS      24.0 ps TNS         0.0 ps
   shift_FF  setup WNS     443.3 ps TNS         0.0 ps   hold WNS       3.8 ps TNS         0.0 ps
   flat_timing: FAIL worst setup -22.8 ps (func_SS), worst hold 3.8 ps (func_FF)
   SS all registers 36432 latency min 673.0 max 730.9 mean 709.9 skew 57.9 ps
   core_skew: PASS skew 59.6 ps at FF, latency 415.4 ps at u_map.clear_addr_q[9]$_SDFFE_PP0P_/CLK to 475.0 ps at res_take_q[1]$_SDFF_PN0_/CLK, mean 442.1 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 57.2% (target 54 +-2), widest channel 11.50 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 6.7%, dpm_top 5.3%, chip 6.5% (limit 32%)
   idle_power: PASS idle 10.190 mW of sustained 75.963 mW at SS, 13.4% (TT 9.9%, limit 15%)
   scan_input_proof: PASS the scan inputs reach only SI pins of scan flops whose SE follows scan_en, and those flops' next state with SE low does not depend on SI
   PASS fakeram7_64x256 is absent from the platform copy and from 102 built files

The make target ends with a failure, from the top's sign-off and the two own
checks that fail.
The routed pictures of clean-b are ``clean_b_dpm_part_routed.png`` and
``clean_b_dpm_top_routed.png`` in this folder (M4 to M7, 600 pixels wide).


clean-a
-------

``make signoff`` ran once in a fresh clone of commit 0479465 (the flow of
route-part-d and route-top-e) with an empty ``build/``, on eight threads, with
other flows running on the machine. It rebuilt both levels from the RTL to
GDS, ran the whole ``signoff run`` on each, the scan shift simulation and the
own checks, and took 4 hours 15 minutes (10:59 to 15:14). The make target ends with a failure,
because the own checks fail; the sign-off command's verdicts are its own.

Partition::

   SIGNOFF OPEN dpm_part (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail port_skew/func/SS/core_clk: 0.054956 ns (at most 0.04545), cfg_noise_thr_q[3]$_DFF_P_/CLK at 0.4851, mean 0.4302; 8 of 511 port registers over

Top::

   SIGNOFF OPEN dpm_top (not signed off): 23 passed; open: ir, slack, clocks, electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults
   fail setup/func/SS: -0.14016 ns (at least 0), u_map.cell_q[0]$_DFFE_PP_/QN to u_map.update_sum_q[29]$_DFF_P_/D; 247 of 10090 endpoints miss, by 14.64 ns in all
   fail output_setup/func/SS: -0.006173 ns (at least 0), u_dist.shadow_q[1][5]$_DFF_P_/QN to scan_out[16]; 1 of 119 endpoints miss
   fail hold/func/FF: -0.015615 ns (at least 0), u_map.updated_q[23]$_DFF_P_/QN to u_moment.log_power_q[7]$_DFFE_PP_/SI; 2 of 10034 endpoints miss
   fail port_skew/func/SS/core_clk: 0.074614 ns (at most 0.04545), smp_wake[3]$_DFF_P_/CLK at 0.7524, mean 0.8271; 4 of 180 port registers over
   fail slew/func/TT: 100.74 ps (at most 60), smp_wake[3]$_DFF_P_/CLK; 34 of 4651 pins over
   fail slew/func/SS: 22 pins over; worst u_dist.s2_flush_q$_SDFF_PN0_/D 0.5958 ns (at most 0.32)
   fail drop/VSS: 2.4714 % (at most 1.4), 17.3 mV at u_part1 (145.53, 147.465)
   fail dpm_part: build/signoff/dpm_part/report.json says OPEN
   run runs/signoff.csv has no row for dpm_top: run once with --record, and commit it

DRC (1,662 s, no marker beyond a stock block's), LVS, gate-level simulation,
equivalence, structure, crossings, routing, power and the SDC checks pass at
the top. The IR figure of that commit feeds each rail over the whole of its
M9 straps; the bump feed points came after it.

Scan shift and own checks::

   scan_shift: PASS 4 chains
   scan_shift: PASS 19 chains
   func_SS   setup WNS    -223.8 ps TNS    -15268.8 ps   hold WNS       4.0 ps TNS         0.0 ps
   func_FF   setup WNS     -16.0 ps TNS       -20.4 ps   hold WNS     -15.6 ps TNS       -15.9 ps
   shift_SS  setup WNS      77.6 ps TNS         0.0 ps   hold WNS       4.0 ps TNS         0.0 ps
   shift_FF  setup WNS     462.1 ps TNS         0.0 ps   hold WNS     -15.6 ps TNS       -15.9 ps
   flat_timing: FAIL worst setup -223.8 ps (func_SS), worst hold -15.6 ps (func_FF)
   SS u_part0 registers 7970 min 803.6 max 917.8 mean 868.8 skew 114.2
   SS u_part3 registers 7970 min 839.6 max 953.7 mean 904.7 skew 114.2
   core_skew: FAIL skew 155.2 ps at SS, latency 798.6 to 953.7 ps, mean 883.7 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 58.0% (target 54 +-2), widest channel 11.50 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 7.0%, dpm_top 4.8%, chip 6.7% (limit 32%)

The four partitions' registers clock at means 36 ps apart (868.8 to 904.7 ps
at SS), because the tree builder hung their pins on different branches of its
macro tree; the trunk of the current flow feeds them within 1 ps of each
other (route-top-f). Idle power and the withdrawn-shape check pass::

   idle_power: PASS idle 11.654 mW of sustained 84.089 mW at SS, 13.9% (TT 10.4%, limit 15%)
   PASS fakeram7_64x256 is absent from the platform copy and from 98 built files

Against the working tree's runs of the same commit, the clean rebuild is not
identical: the synthesized partition netlist is the same file, but its placed
database differs, and the partition ended at setup +12.2 ps, hold +6.5 ps and
port register skew 55.0 ps on 8 registers, where route-part-d had +11.4 ps,
+1.8 ps and 56.0 ps. The cause was not traced. The working tree keeps a
stage whose recorded inputs match, so one of its databases may come from an
earlier state of a file that the stamps do not list; only a clean run shows
what the committed files give. The top of clean-a routed to 0 violations in
77 minutes, and its setup miss is -140.2 ps against route-top-e's -119.5 ps.
