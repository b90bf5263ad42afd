==================
Mutant survivors
==================

Both mutant draws were run with
``signoff run signoff/dpm_part.toml --only bench,coverage,mutants -j 4``
and the same command on ``signoff/dpm_top.toml``. The draw is the tool's own.
The draws after the changes below ran on the RTL of commit 48d7a0d. The
draws before ran on earlier RTL without the write pass threshold change (top)
or the distributor table read (both). They drew the same mutants, at moved
line numbers. Each survivor was either caught by a better test
or traced to a change that cannot reach the ports with any stream that the
specification allows.

Two runs were changed, and their vectors were generated again. The other ten
are byte for byte the same.

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - Run
     - Change
     - Cycles before
     - Cycles after
   * - ``width``
     - Each of the two passes ends with a group of white noise at 16,000 to
       18,000 LSB RMS on H and V (``noise_dwell``)
     - 7,176
     - 7,688
   * - ``reset_core``
     - A last core reset while partitions 2 and 3 hold results and have no
       other work, then one more group (finding R1 of the design review)
     - 13,034
     - 15,682

The twelve runs take 1.2 s together in Verilator after the build.

Tool lines
==========

The first line of each block is from the console, the others are the item
texts in report.json.

Partition, before (182 s) and after (154 s)::

   PASS  mutants      2 of 2 items passed
   all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Top, before::

   PASS  mutants      2 of 2 items passed, 635 s
   all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

Top, after::

   PASS  mutants      2 of 2 items passed, 616 s
   all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

A draw in between, on the RTL before the distributor change, proved top
mutant 99 equivalent and replaced it with mutant 110 (``u_map.update_old_q``
stuck at 1), which ``width`` catches. That draw gave 16 of 20 in control. The
proof of mutant 99 takes about as long as the tool allows, so its verdict
varies from draw to draw.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 12 24

   * - Level
     - Mutant
     - Change
     - Before
     - After
   * - top
     - 1
     - ``u_part0.u_write_pass.floor_q[25]`` stuck at 0 in the load of
       ``cm_noise_q``
     - survived
     - caught by ``width``
   * - top
     - 17
     - ``!scan_en`` stuck at 1 in the FIFO macro's ``ce``
     - survived
     - survived, not observable
   * - top
     - 23
     - ``u_part3.u_fft.busy`` terms stuck at 1
     - survived
     - survived, not observable
   * - top
     - 96
     - ``u_part3.u_products.product_valid_q`` loses its reset
     - survived
     - survived, not observable
   * - top
     - 99
     - flush terms of ``u_part0.u_dwell.busy`` stuck at 0
     - survived
     - survived, not observable
   * - top
     - 102
     - ``operand_valid_q`` stuck at 1 in the square load of
       ``u_part3.u_products``
     - survived
     - survived, not observable
   * - top
     - 104
     - ``power_position_q >= 56`` stuck at 1 in
       ``u_part1.u_write_pass.final_valid_q``
     - survived
     - survived, not observable
   * - top
     - 105
     - ``write_en`` inverted in the FIFO's ``busy``
     - survived
     - survived, not observable
   * - partition
     - 8
     - ``u_fft.u_twiddle2.input_valid_q`` inverted in its ``busy``
     - survived
     - survived, not observable
   * - partition
     - 12
     - ``u_fft.valid[1]`` stuck at 1 in ``u_fft.busy``
     - survived
     - survived, not observable
   * - partition
     - 98
     - ``!macro_valid_q`` stuck at 1 in ``u_mask_sum.start``
     - survived
     - survived, not observable
   * - partition
     - 105
     - ``request`` inverted as the load enable of
       ``u_write_pass.noise_thr_q``
     - survived
     - survived, not observable

Loud noise
==========

Top mutant 1 clears bit 22 of the noise floor that partition 0 sends with its
map request and keeps for the mask pass and the result. The bit is set only
for a noise floor of 2\ :sup:`22` or more, which with the flat window takes
white noise of about 16,000 LSB RMS per channel. The weather dwells of the
other runs stay below 2\ :sup:`12`. The noise group of ``width`` gives noise
floors between 2\ :sup:`22` and 2\ :sup:`23` in all four partitions (noise
logarithms 5,752 to 5,867), and the generator stops if one of them falls
below 2\ :sup:`22`. With the mutant on, ``width`` fails::

   ERROR m_axis beat 32 (record 16) mismatch: expected tdata 00101c2e0001001a tlast 0 at cycle 5327, got tdata 00101d1d0003201a tlast 0 at cycle 5327
   ERROR m_axis beat 73 (record 36) mismatch: expected tdata 16999a4cfcb00035 tlast 1 at cycle 7208, got tdata 150a9a4cfcb00035 tlast 1 at cycle 7208
   BENCH FAIL: 3 errors in test width

In the first pass the lower threshold lets 50 bins into the sums instead of
16. In the second pass (NOISE_THR 0) only the noise logarithm changes.

Survivors that cannot reach the ports
=====================================

Clock gate enables (top 23, 99 and 105, partition 8 and 12). Top 99 takes
the flush terms out of the dwell control's busy. During a flush the window
and FFT pipelines keep the enable up on their own, and the tool proved this
mutant equivalent in one draw. The others hold a busy term high, so the gated
clock also runs while the partition or the moment unit is idle. On such an
edge every flop either loads under a valid that is low while idle (FFT
stages, window and product operands, result register) or takes a value that
is read only with such a valid (``smp_first_q``, ``smp_cell_q``,
``smp_good_q``, ``cm_flag_q``, the spectra read data). At the partition's own
ports the extra edges would show only if a transfer came without
``smp_wake``, which the distributor never does.

Scan enable (top 17). The FIFO macro's ``ce`` is no longer held low while
``scan_en`` is 1. Functional operation holds ``scan_en`` at 0, so this belongs
to the scan shift simulation, which waits for stitched chains.

Top 96. ``product_valid_q`` loads ``partial_valid_q`` on every edge of the
gated clock, and ``partial_valid_q`` has a reset. Because the root gate is
open in reset, ``product_valid_q`` is 0 from the second reset edge on, far
inside the minimum reset of 16 cycles.

Top 102. The square terms are also loaded while the product pipeline is
empty. This happens only while ``operand_square_q`` is 0 with no pair in the
pipeline, that is before the first pair after power-up or after a reset. The
loaded operands are marked invalid and are replaced by the next pair's cross
terms before any use.

Top 104. ``final_valid_q`` is set for every bin position instead of positions
56 to 63. ``floor_q`` then also follows partial segment sums before position
56, but ``final_first_q`` reloads it at position 56, so the floor at position
63 is the same. ``floor_block_q`` moves to the next dwell at its position 0
instead of 56. It is read only when the map request loads, on the fourth
edge after the position 63 write. The next dwell's position 0 is written two
cycles later at the earliest and reaches ``floor_block_q`` on the fifth edge,
one edge after the request has loaded.

Partition 98. The mask pass may start while the last read of the previous
pass is in the macro stage. That stage holds the last read alone in exactly
one cycle, two cycles after the read. In that cycle the data or the decision
stage still holds the read before it, because bin words are written at most
every second cycle (one word per pair of FFT steps) and a read takes every
cycle without a write. The start is therefore still blocked. In all twelve
runs the model never writes one partition's buffer on two consecutive
cycles.

Partition 105. ``noise_thr_q`` follows the threshold setting of the dwell at
``floor_block_q`` in every cycle except the request, instead of loading it at
the request. It differs from the design only if ``floor_block_q`` moves on
before the requesting dwell's mask pass starts, which needs a later dwell of
the same partition to reach position 56 of its write pass first. The later
dwell is pushed through its write pass by the samples after it, or at the
fastest by a flush at one step per cycle. The mask pass waits only for the
flag, the previous pass and the accumulators. The accumulators could be
blocked only by a result from two dwells earlier, and the moment unit takes
every result within 240 cycles, less than one group. In the model of the
twelve runs every mask pass starts in the cycle its flag allows, and the
closest later position 56 is written 105 cycles after it (the flush at the
end of ``workload``). A commanded clear does not help, as it also stops the
sample stream and the flushes that would push the later dwell out.

Top draw after the take copy change
===================================

Commit 1927c35 changed the distributor's beat index beside the tables, which
moved the numbering of every later mutant, so the top's draw changed. It was
run with the same command as above on that RTL, once before and twice after
the change to ``map`` below::

   PASS  mutants      2 of 2 items passed, 421 s
   all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

   PASS  mutants      2 of 2 items passed, 657 s   (after the change to map)
   all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

The survivors 17, 23, 94, 99, 101 and 102 of the new draw are the top's 17,
23, 96, 102, 104 and 105 above, at moved numbers. In the first run mutant 97
(the flush terms of ``u_part0.u_dwell.busy``, 99 above) was proved equivalent
and mutant 110 was drawn in its place. In the runs after the change 97 was
kept as a survivor, so 110 was not drawn, and the tool has not itself counted
110 as caught. The bench run with the tool's own mutated netlist and
``+signoff_mutant=110`` fails ``map`` with the two lines below.

Top 110. ``u_part3.u_mask_sum.parity_q`` loads ``dwell_parity`` in every
cycle except the pass start. ``dwell_parity`` changes at the edge at which the
next dwell raises ``cm_req``, so the mutant reads the other buffer half from
the second edge after that request. After the last group of a burst the flush
writes the last dwell's bins every second cycle, and the dwell before it is
read in the cycles between. In all twelve runs partition 3 issues that pass's
last read one edge after the next request (edges 9,898 and 9,899 in
``workload``), one edge before the mutant takes effect. ``map`` now ends with
two more groups (cells 360 to 367), after NOTCH is written 0, and partition
3's dwell in the first group is a full-scale tone in bin 63. A MAP read of
cell 363 is issued with partition 0's request (edge 24,598), which delays
partition 3's update by two cycles, so its read of bin 63 falls at edge
24,746, two edges after the request at 24,744. The generator moves the groups
by up to five cycles to find such a register cycle, and stops if the pass ends
earlier. With the mutant on, ``map`` fails, because the power and
correlation of cell 363 take bin 63 of cell 367::

   ERROR m_axis beat 158 (record 79) mismatch: expected tdata 004f1d95000c016b tlast 0 at cycle 24977, got tdata 004f1bff000c016b tlast 0 at cycle 24977
   ERROR m_axis beat 159 (record 79) mismatch: expected tdata 0000000000000000 tlast 1 at cycle 24978, got tdata 0000000000010000 tlast 1 at cycle 24978
   BENCH FAIL: 2 errors in test map

``map`` grows from 24,296 to 25,518 cycles. Its first 24,296 cycles, and the
other eleven runs, are byte for byte the same.

Top 9. The partition 0 term of ``head[3]`` in the map controller reads
``blocked_q[2][0]`` instead of ``blocked_q[3][0]``. ``head[3]`` differs in two
cases only: partition 3's request is pending behind an older request of
partition 0 with neither partition 1 nor 2 pending ahead of it, or partition
3's request is the oldest while partitions 0 and 2 wait behind it and
partition 0's request is no younger than partition 2's. The write passes of
one group end in the order of beats 248 to 251, or all in one cycle behind a
flush, so whenever partition 0's request is older than partition 3's, the
requests of partitions 1 and 2 are pending between them. Partition 3's request
could be the oldest only ahead of the next group's requests, which need
further beats or a flush, and while a clear runs or an update waits behind it
``s_axis_tready`` stays low and no flush starts, so partition 3 is served
first. A monitor in a scratch copy of the RTL counted no cycle with a
different ``head[3]`` over the 8,164 cycles of the twelve runs with two or more
requests pending. A unit bench of ``dpm_map_ctrl`` alone, with requests raised
in the order 1, 3, then 0 and 2 together (an order the distributor cannot
produce), serves nothing after partition 1's request with the mutant. This
argument rests on the dealing order and the twelve runs, and it is not
proved.

Top draw after the reset mends
==============================

The RTL change of commits ea185ea to cd6d744 (runs/reset_mends.rst) added flops
and logic to the distributor, the register block and the core reset
synchronizer. The same command on commit cd6d744 drew the same survivors at
the same numbers::

   PASS  mutants      2 of 2 items passed
   all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The survivors are 9, 17, 23 (all) and 94, 99, 101, 102 (control), as in the
draw after the take copy change. Mutant 110 was not drawn, so the tool still
has not counted it.

rel5's top sign-off on commit da5255a, whose RTL is that of cd6d744, drew the
same mutants and read control 15 of 20: mutant 97 (the flush terms of
``u_part0.u_dwell.busy``) was not proved equivalent in that run and stands as
a survivor, as in the second run after the take copy change::

   PASS  mutants      2 of 2 items passed, 1460 s
   all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)
   survivors 9, 17, 23 (all) and 94, 97, 99, 101, 102 (control)

rel5-top-b and rel5-top-release, on the same database, read the same two
lines and the same survivors (runs/rel5_signoff_excerpt.txt). Mutant 97 is
the first draw's top 99 under "Survivors that cannot reach the ports" above;
no bench test catches it.

Write pass ready clear
======================

This fault is not in the tool's draws: line 153 of
``rtl/part/dpm_write_pass.sv`` with ``dwell_accept`` inverted
(``tests/faults/write_pass_ready_clear.patch``). ``ready_q`` is then cleared
in every cycle in which the mask pass does not accept the ready dwell. It
differs from the design only when a dwell's flag returns while the mask pass
cannot start, because the previous pass still reads or drains or its sums
wait in the accumulators behind a held result. The waiting dwell is then
dropped with no result, and the moment unit waits for it.

In the model of the twelve runs no dwell waits for its pass
(``model/gen_cases.py --pass-margins``, runs pass-margins-16 and
pass-margins-20 of commit 09c950d). The least margin between the last edge at
which the previous pass or its sums are in the way and the earliest start of
the next pass is 13 edges in ``map`` (partition 1, cell 365) and 16 edges in
each other run, at both widths. The tight case is the end of a group
followed by a flush. The flushed dwell's bin words are written in every
second cycle, which slows the pass of the dwell before it (a read takes every
cycle without a write, specification section Partition), and the flushed
dwell's flag follows soon after that pass. A map read ahead of an update
moves the update by 2 edges (specification, section Clutter map controller),
as in ``map``. The moment unit's takes are about 60 cycles apart at the
fastest (``step_q`` counts to ``StepNextWake`` = 57, then two arm edges, in
``rtl/top/dpm_moment.sv``), so four results take about 240 cycles, less than
one group of 256. These reasons are read from the
specification and the RTL; only the margins above were measured. So no run of the top
bench shows the fault, and no stream at the top's ports that makes a dwell
wait was found. That none exists is argued here, not proved.

The partition bench (``tests/part_bench``, ``make part-bench``) drives
``dpm_part`` alone into both states. Without the fault its four runs pass
(part-bench-2cff72f and ci-2cff72f). With the patch planted in a copy of
``rtl/`` (part-bench-fault-2cff72f), every run fails at both widths:

- ``inflight`` ends on the watchdog with 1 of 2 results. The flag of dwell 1
  returned 26 edges after that of dwell 0, whose pass needs at least 67.
- ``held`` fails on its third result: dwell 3's result (cell ``abc``) comes
  where dwell 2's (cell ``789``) is expected.

The sign-off check ``faults`` of ``dpm_part`` plants the same patch and runs
the bench. In ci-2cff72f it passed: "the command exited with 1 and printed
'watchdog: 1 of 2 results'".

In ci-2cff72f the partition's draw also ran the partition bench as an extra
bench. It caught 28 of 30 (all) and 18 of 20 (control), with the same
survivors 8, 12, 98 and 105 as before. The bench does not reach partition 105:

- In ``held`` the bench takes the held result 40 edges after the waiting
  dwell's flag (``HELD_TAKE_DELAY``), and the waiting pass starts a few
  edges after that take.
- The next dwell reaches position 56 of its write pass only when the flush
  pushes it out, after the waiting pass has started.
- The settings are the same for every dwell.

Partition 98 stays blocked for the reason given above: the data stage or the
decision stage still holds a read. The top's draw in ci-2cff72f caught 27 of
30 and 15 of 20. The survivors were 9, 17 and 23 (all) and 94, 97, 99, 101
and 102 (control), as in rel5.

Not checked
===========

The analyses above were checked against the model's write and mask start
times over the twelve runs, not proved. No partition bench drives a transfer
without ``smp_wake``, so the clock gate mutants were not shown at the
partition's own ports. Coverage is 425 of 428 lines in the partition and 1,045
of 1,055 in the top. The quadrant case for angles 32 to 47 in
``dpm_twiddle.sv`` (lines 129 to 131) is still not reached, and it was not
examined whether those angles occur at all.
