======================
Checks seen to fail
======================

Each of the project's own checks was run once on a deliberately bad input.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - Result
   * - Flush assertion in ``dpm_dwell_ctrl``
     - distributor without the flush hold on ``s_axis_tready``, gaps run
     - ``Assertion failed in dpm_tb.dut.u_part0.u_dwell: sample captured
       during a flush`` at 4,508 ns
   * - Testbench record check
     - one expected record moved one cycle late, one read value flipped
     - ``BENCH FAIL`` with the expected and the received beat
   * - Testbench port checks
     - reset gating removed from ``s_axis_tready``, ``m_axis_tvalid`` or
       ``reg_ack``
     - ``BENCH FAIL`` on a handshake during reset
   * - ``scripts/check_floorplan.tcl``
     - settings that expect ``cm_``, ``res_`` and ``cfg_`` on the north edge
     - ``FAIL 441 pins on their planned sides, 330 elsewhere``, exit 1
   * - ``scripts/flat_timing.tcl``, port budget reference
     - the top's effective SDC of func at SS from swap-top-k with one of its 368
       ``core_clk`` references moved to another register
     - ``expected one reference register for core_clk, found
       {u_dist.shadow_q[48][10]$_DFF_P_/CLK} {u_dist.shadow_q[48][11]$_DFF_P_/CLK}``,
       session failed (exit 1); a missing effective SDC stops the session with
       ``ERROR missing input``
   * - ``scripts/check_withdrawn.sh``
     - a built file that names the withdrawn shape
     - exit 1
   * - ``small`` bench run (case C5)
     - partition sends the live gain and smoothing registers with its map
       request instead of those sampled at the dwell start
     - ``BENCH FAIL``: record 62 at cycle 8464, expected
       ``003e08bd000be5b6``, got ``003e09010003f5b6``
   * - Model unit tests
     - twiddle sign flipped, log2 comparison broken
     - 8 and 2 tests fail
   * - Partition bench (``make part-bench``)
     - ``tests/faults/write_pass_ready_clear.patch`` planted in a copy of
       ``rtl/`` (the write pass drops a dwell that waits for its mask pass),
       run part-bench-fault-2cff72f
     - all four runs fail: ``inflight`` at ``FFT_WIDTH`` 16 and 20 with
       ``watchdog: 1 of 2 results, 2 of 2 requests``, ``held`` with ``result
       2: cell abc`` where cell ``789`` is expected; the sign-off check
       ``faults`` of ``dpm_part`` plants the same patch (ci-2cff72f, passed)

The four-state run (``scripts/four_state.sh``, the top from all X and an idle
partition alone) was given the fault of finding R1: the partition's root gate
enable register reset to 0, so that the gate is closed through reset. Both of
its benches still passed. In Icarus an unknown enable lets the first cycle's
clock through as a rising edge, so the gated flops see the reset before the
gate closes. The Verilator bench from all-ones and random starts also passed
with the fault, because the enable register starts at 1 and the gate passes
the first reset edge. The ``reset_core`` run now ends with a core reset of
minimum length that falls while partitions 2 and 3 hold results and have
nothing else to do. With the fault, record 24 at cycle 15321 carries cell 450
from before the reset instead of 462, and the run fails. The four-state run
still cannot show the fault. The flush assertion fires at the first edge of an RTL run
from an all-ones start, before the reset has acted, so RTL runs from such a
start report it.
