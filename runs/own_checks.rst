====================
Project's own checks
====================

Five scripts measure the targets that the sign-off command does not judge:
flat timing across the hierarchy, core skew across the hierarchy, partition
utilization and channel widths, the SLVT share and idle power. A sixth proves
the functional mode's one setup exception inside ``core_clk``. Each reads the
final views, prints its figures and ends with one line, ``NAME: PASS ...`` or
``NAME: FAIL ...``, and exits non-zero on a fail. A missing file, a tool
session that stops or times out, a warning that the script does not expect
and a figure that it cannot find all fail the check. ``make own-checks``
(``scripts/checks.mk``) runs every check even after one has failed, and each
check has its own target.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Limit
     - Limit variable
   * - ``flat_timing``
     - ``flat-timing``
     - setup and hold slack not negative, both modes, SS and FF
     -
   * - ``core_skew``
     - ``core-skew``
     - 100 ps at SS and FF
     - ``SKEW_LIMIT_PS``
   * - ``floorplan_figures``
     - ``floorplan-figures``
     - partition utilization 54% within 2 points, channels at most 12 um
     - ``UTILIZATION_TOLERANCE_PCT``, ``CHANNEL_LIMIT_UM``
   * - ``slvt_share``
     - ``slvt-share``
     - 32% of cells at each level and for the chip
     - ``SLVT_LIMIT_PCT``
   * - ``idle_power``
     - ``idle-power``
     - 15% of the sustained workload's standard-cell power at SS
     - ``IDLE_LIMIT_PCT``
   * - ``scan_input_proof``
     - ``scan-input-proof``
     - every break of the proof below fails
     -

The limit variables exist to show a check failing. The limits themselves are
the specification's.

Inputs
======

.. list-table::
   :header-rows: 1

   * - Input
     - Variable
     - Default
   * - top netlist
     - ``TOP_NETLIST``
     - ``build/signoff/dpm_top/layout/final.v``
   * - partition netlist
     - ``PART_NETLIST``
     - ``build/signoff/dpm_part/layout/final.v``
   * - top parasitics
     - ``TOP_PARASITICS``
     - ``build/signoff/dpm_top/parasitics``
   * - partition parasitics
     - ``PART_PARASITICS``
     - ``build/signoff/dpm_part/parasitics``
   * - top database
     - ``TOP_DATABASE``
     - ``build/dpm_top/6_final.odb``
   * - partition database
     - ``PART_DATABASE``
     - ``build/dpm_part/6_final.odb``

Netlists and parasitics default to what the sign-off run extracts, so the
flat checks see the same views as sign-off. A parasitics path that is a folder
holds ``SS.spef``, ``FF.spef`` and ``TT.spef``. A single file, such as the
flow's ``6_final.spef``, is then read at every corner. Results go to
``build/checks`` (``CHECKS_DIR``).

Flat timing and core skew
=========================

One ``sta`` session runs for each mode (``func``, ``shift``) and corner (SS,
FF). It reads the standard-cell Liberty of the corner as the flow does (LVT,
RVT and SLVT), the Liberty of the three SRAM shapes, both netlists, links
``dpm_top``, reads the top's SPEF and the partition's SPEF once for each copy
with ``read_spef -path u_partN``, then ``constraints/dpm_top_MODE.sdc`` with
``clock_tree_built`` set and every clock propagated. The SDC's port budgets
count from the register nearest the mean clock arrival. At the top's sign-off
that mean is over the top's own registers, since the partitions and the SRAMs
are macros there, while in a flat session it would be over every register of
the chip: on swap-top-k the ``core_clk`` reference in func then fell inside a
partition, with no clock path shared with the distributor, and
``s_axis_tvalid`` and ``s_axis_tdata[42]`` read -11.4 and -1.5 ps flat while
the top's own run met them. Each session therefore takes the reference
register of each clock from the effective SDC of the top's sign-off run in the
same mode and corner (``TOP_SIGNOFF``, by default ``build/signoff/dpm_top``)
and reads a copy of the mode's SDC in which ``at_mean_arrival`` names that
register. The session fails unless the effective SDC names exactly one
reference for each clock, that register is in the flat netlist, and the SDC
has one ``at_mean_arrival`` for each clock and no other. The partition's
10% derate on ``fakeram7_128x64`` is added, since the top's SDC derates only
its own macros. Every driver that has a load must carry parasitics.

The kit's ICG gives its rising CLK to GCLK arc a condition on SE. In shift,
case analysis makes that condition false and no rising edge passes a gate that
``scan_mode`` holds open, so the session reads copies of the SEQ Liberty
without the condition.

``flat_timing`` fails on a negative setup or hold slack in any session.
Recovery, removal and gating checks count with setup and hold.

``core_skew`` uses the two functional sessions. At each corner it takes the
late arrival of ``core_clk`` at the clock pin of every edge-triggered
register of the top and of the four partitions. The skew is the largest minus
the smallest of these latencies. Minimum, maximum and mean latency are printed
for the chip and for each level. Clock gates and SRAM clock pins are not
registers and are left out. A session is reused only while its inputs keep
their size and time stamp.

Scan input proof
================

``constraints/dpm_top_func_scan.sdc`` takes the setup checks from the core
chains' ``scan_in`` ports off in the functional mode, where ``scan_en`` is
low. ``scripts/scan_input_proof.py`` reads both final netlists (the top's and
the partition's, defaults as above) and the SS Liberty of the cells and
SRAMs, and shows three things: each of the 18 ports, followed through buffers
and inverters and across the partition pins, reaches only ``SI`` pins of scan
flops; the ``SE`` of each of those flops follows ``scan_en`` through
non-inverting buffers, in the partition to its ``scan_en`` pin and at the top
from each partition's ``scan_en`` pin to the port; and the flop's next state
from its Liberty, with ``SE`` low, is the same for either ``SI``. Anything
else that a port reaches, an ``SE`` behind any other cell, a net that nothing
drives, an unknown cell or pin and a missing port each fail it.
``tests/scan_proof`` runs it on small netlists in CI: the good pair passes,
and each of those breaks fails with its own message.

Floorplan figures
=================

Utilization is the area of standard cells, taps and macros over the core area
of the final partition database. Fill and decap are left out, which is also
how sign-off's ``utilisation_pct`` counts. The target sizes the core from the
synthesized cells, and placement, the clock tree and repair add cells later.
The check therefore allows 2 points either side, as the floorplan's own
setting does, and prints how many points the added cells take.

A channel is the space between a partition and another macro of the top whose
extents overlap across it, with no third macro in that space. Partition to
partition and partition to map strip channels are measured. Space between a
partition and the die edge is not a channel.

SLVT share
==========

Standard cells are counted by the suffix of their master in each final
database. Well taps, fill and decap are left out. The chip counts four
partitions and the top. A cell of no known flavour fails the check.

Idle power
==========

Idle power is the standard-cell power averaged over core cycles 256 to 512
after the last valid input sample. It is compared with the standard-cell
power of the sustained workload over the 512 cycles (two groups) that end at
that sample. Both windows come from the bench's ``workload`` run, which
prints the idle window.

Method:

1. Cell models are written from the kit's Liberty by Yosys. The clock gates
   have a state table and no function, so their model is a latch open while
   CLK is low followed by an AND.
2. Both final netlists get one sampling call for every 64 nets
   (``scripts/net_activity.py``). Verilator builds the bench with them and a
   counter (``scripts/net_activity.cpp``), which counts each net's
   transitions and high time inside both windows. A value counts only once
   simulation time has moved on, so steps within one instant are no
   transition.
3. A first run gives the windows. A second run counts. Both must pass the
   bench and print the same idle window.
4. For each window and corner, an ``sta`` session reads the netlists and
   parasitics, takes only ``set_load`` and ``set_driving_cell`` from the
   functional SDC and defines no clock, because OpenSTA would otherwise run a
   clock at its full rate behind closed gates. Every connected cell pin and
   every input port takes its rate and duty from the counts. The check fails
   if any is missing, and if the timer caps any pin faster than once a
   nanosecond, which happens where clock edges are slow.
5. Standard-cell power is the total of ``report_power`` less its macro and
   pad rows. The ratio is judged at SS, the corner of the targets, and
   printed at TT.

Limits of the method:

- The simulation has no delays, so glitch power is left out, as in sign-off.
- Activity comes from one run of one workload with one seed.
- Nothing is propagated. Only the internal states of sequential cells come
  from the timer's model.
- Verilator's own trace is not used. With the top's nets traced it stopped
  with an internal error (``V3Localize``) in the bench's clock processes.
- Sign-off's power check keeps an activity file, but over its own window, and
  at the top it simulates the partitions as RTL. It cannot give the two
  windows of the whole chip, so it is not reused.
- The gate-level build takes about 8 minutes and is kept while its sources
  are unchanged.

Clock slew
==========

The SDCs in ``constraints/`` set no limit on clock-path transitions
(``set_max_transition -clock_path`` or any other), so no own clock slew check
exists. Sign-off's ``clocks`` and ``electrical`` checks judge slew against the
kit's and Liberty's limits.

Trial runs
==========

The scripts were developed on the placed databases of both levels, with SPEF
estimated from placement, and then on the routed partition with the top after
its clock tree (no routing yet, SPEF estimated). These are not sign-off
figures.

Placed databases, no clock tree::

    flat_timing: FAIL worst setup -10431.5 ps (func_SS), worst hold -10207.7 ps (func_SS)
    core_skew: FAIL skew 15169.6 ps at SS, latency 745.9 to 15915.5 ps, mean 10981.9 ps (limit 100 ps)
    floorplan_figures: FAIL partition utilization 54.9% (target 54 +-2), widest channel 12.74 um
      u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
    slvt_share: PASS dpm_part 6.4%, dpm_top 5.4%, chip 6.3% (limit 32%)
    idle_power: FAIL ... 25285 pins lose their simulated rate

The unbuffered clock net explains the timing, skew and power results. With
ideal clocks the same flat session gave -249.6 ps, as the top's placement run
did alone.

Routed partition, top after its clock tree::

    flat_timing: FAIL worst setup -346.2 ps (func_SS), worst hold -791.8 ps (shift_SS)
    core_skew: FAIL skew 226.6 ps at SS, latency 732.0 to 958.6 ps, mean 842.1 ps (limit 100 ps)
    floorplan_figures: FAIL partition utilization 59.3% (target 54 +-2), widest channel 12.31 um
      u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
    slvt_share: PASS dpm_part 7.3%, dpm_top 6.0%, chip 7.2% (limit 32%)
    idle_power: PASS idle 10.866 mW of sustained 83.378 mW at SS, 13.0% (TT 9.5%, limit 15%)

.. list-table::
   :header-rows: 1

   * - Level
     - registers
     - latency SS (ps)
     - skew SS (ps)
   * - top
     - 4,582
     - 732.0 to 958.6
     - 226.6
   * - each partition
     - 7,970
     - 802.6 to 899.1
     - 83.3

The top's own registers spread over 226.6 ps, while each partition stays at
83.3 ps. Of the partition's 59.3% utilization, 6.0 points are cells that
placement, the clock tree and repair added. The channel between the
partitions and the first map strip is 12.31 um, wider than 12 um, because the
top floorplan gives any spare width to the map controller channel.

Failures on bad inputs
======================

Each script was seen to fail::

    flat_timing        PART_PARASITICS at a missing file      FAIL no session gave slack figures
    core_skew          top sign-off views not yet built       ERROR missing input build/signoff/dpm_top/layout/final.v
    floorplan_figures  map strip moved 5 um east              widest channel 17.74 um (limit 13 um)
    slvt_share         SLVT_LIMIT_PCT=6                       FAIL dpm_part 7.3%, dpm_top 6.0%, chip 7.2% (limit 6%)
    idle_power         IDLE_LIMIT_PCT=10                      FAIL ... 13.0% (TT 9.5%, limit 10%)
    idle_power         placed netlists, no clock tree         25285 pins lose their simulated rate

The figures of the final views are still to be measured.

Results
=======

The checks ran on the routed partitions of route-part-b (their sign-off
netlist and SPEF) and on the top's global-route netlist of route-top-a with
parasitics estimated from placement (runs flat-a and idle-a), because the
top's detailed routing did not converge. The top's figures are estimates.

.. code-block:: text

   flat_timing: FAIL worst setup -474.3 ps (func_SS), worst hold -751.4 ps (shift_SS)
   core_skew: FAIL skew 228.0 ps at SS, latency 712.2 to 940.1 ps, mean 869.7 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 59.4% (target 54 +-2), widest channel 12.31 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 7.3%, dpm_top 6.6%, chip 7.2% (limit 32%)
   idle_power: PASS idle 11.574 mW of sustained 84.834 mW at SS, 13.6% (TT 10.0%, limit 15%)

The scan shift simulation passed on the partition's final netlist (four
chains of 1,992 flops) and on the top's global-route netlist with the
partitions' final netlists (19 chains).

On the routed top
-----------------

The checks ran again on route-top-d, the first routed top, with its sign-off
netlist and SPEF and the partitions of route-part-b, from its separate
checkout. Utilization was taken from route-part-d::

   flat_timing: FAIL worst setup -242.7 ps (func_SS), worst hold -55.8 ps (func_FF)
   core_skew: FAIL skew 232.5 ps at SS, latency 725.1 to 957.6 ps, mean 810.3 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 58.0% (target 54 +-2), widest channel 11.50 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 7.3%, dpm_top 4.6%, chip 7.0% (limit 32%)
   idle_power: PASS idle 11.480 mW of sustained 84.592 mW at SS, 13.6% (TT 10.0%, limit 15%)
   scan_shift: PASS 19 chains

With the corrected shift SDC, shift mode no longer fails. The setup and hold
misses are the top's own (see the routing records). The skew comes from the
top's registers at 758 to 958 ps, the late ones behind clock gates that the
clock-tree hook delayed twice, against partition registers at 725 to 904
ps. The partitions' own skew is 73 ps at SS. The scan shift simulation also
passes on the four regrouped chains of route-part-d.

From a clean checkout
---------------------

``make signoff`` in a clean clone of commit 0479465 (run clean-a) ran the
checks on its own final views of both levels::

   flat_timing: FAIL worst setup -223.8 ps (func_SS), worst hold -15.6 ps (func_FF)
   core_skew: FAIL skew 155.2 ps at SS, latency 798.6 to 953.7 ps, mean 883.7 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 58.0% (target 54 +-2), widest channel 11.50 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 7.0%, dpm_top 4.8%, chip 6.7% (limit 32%)
   idle_power: PASS idle 11.654 mW of sustained 84.089 mW at SS, 13.9% (TT 10.4%, limit 15%)
   scan_shift: PASS 4 chains
   scan_shift: PASS 19 chains

The top's registers spread over 130.6 ps at SS and each partition over 114.2
ps, and the partitions' means lie 36 ps apart (868.8 to 904.7 ps), so the
chip's skew is 155.2 ps. Shift mode is clean for setup and misses hold by
15.6 ps at FF on the same path as func (runs/clean_signoff.rst).

route-top-i
-----------

``make own-checks`` and ``make scan-shift`` on route-top-i and the partition of
route-part-e (the sign-off runs of both levels as inputs)::

   flat_timing: FAIL worst setup -158.8 ps (func_SS), worst hold -11.6 ps (func_FF)
   core_skew: FAIL skew 161.7 ps at SS, latency 570.1 to 731.7 ps, mean 679.3 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 58.0% (target 54 +-2), widest channel 11.50 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 6.9%, dpm_top 4.5%, chip 6.7% (limit 32%)
   idle_power: PASS idle 10.671 mW of sustained 83.005 mW at SS, 12.9% (TT 9.4%, limit 15%)
   scan_shift: PASS 4 chains
   scan_shift: PASS 19 chains

Shift setup is +82.7 ps at SS, and hold misses by 11.6 ps at FF in both
modes. The insertion delay fell from about 880 ps (clean-a) to 680 ps with
the trunk and its single shared chain; the skew did not, and the registers
that set its two ends were not looked up.

route-top-j
-----------

The scripts behind ``make own-checks`` and ``make scan-shift``, called directly
on route-top-j and route-part-h (the sign-off runs of both levels as inputs),
on the same mistaken reading that the RTL had moved past the top's netlist
(its stage stamps match the current files, so make would not have rebuilt it)::

   flat_timing: FAIL worst setup -141.1 ps (func_SS), worst hold -6.9 ps (func_FF)
   core_skew: FAIL skew 114.0 ps at SS, latency 640.7 ps at smp_coef[10]$_DFF_P_/CLK to 754.7 ps at u_part2/dwell_threshold[34]$_DFF_P_/CLK, mean 733.1 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 57.2% (target 54 +-2), widest channel 11.50 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 6.7%, dpm_top 5.3%, chip 6.5% (limit 32%)
   idle_power: PASS idle 9.957 mW of sustained 75.793 mW at SS, 13.1% (TT 9.6%, limit 15%)
   scan_shift: PASS 4 chains
   scan_shift: PASS 19 chains

The scan shift build first failed on ``ICGx3_ASAP7_75t_R``, since the bench
modelled only the smallest clock gate and the partition's tree now sizes its
gates up; the larger gates got the same model. Shift setup is +39.0 ps at SS.
At SS the four partitions' registers span 721.7 to 754.7 ps and the top's
640.7 to 750.5 ps; at FF the whole chip spans 60.7 ps.

route-top-k
-----------

The scripts called directly on route-top-k's whole sign-off run
(``TOP_NETLIST`` and ``TOP_PARASITICS`` from ``build/signoff/top_k``) and
route-part-h's::

   flat_timing: FAIL worst setup -18.0 ps (func_SS), worst hold -5.5 ps (func_SS)
   core_skew: PASS skew 58.9 ps at FF, latency 434.7 ps at u_map.clear_active_q$_SDFF_PP1_/CLK to 493.6 ps at m_axis_tdata[21]$_DFF_P_/CLK, mean 462.9 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 57.2% (target 54 +-2), widest channel 11.50 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 6.7%, dpm_top 5.1%, chip 6.5% (limit 32%)
   idle_power: PASS idle 10.158 mW of sustained 75.994 mW at SS, 13.4% (TT 9.9%, limit 15%)
   scan_input_proof: PASS the scan inputs reach only SI pins of scan flops whose SE follows scan_en, and those flops' next state with SE low does not depend on SI
   scan_shift: PASS 19 chains

Core skew at SS reads 58.8 ps (716.9 ps at ``u_regs.count_low_q[2][8]`` to
775.7 ps at ``res_take_q[1]``); the check's last line names the larger of the
two corners. Flat setup in shift is +46.3 ps. The partition's scan shift was
not run again, since its netlist is route-part-h's.

swap-top-k and route-top-l
--------------------------

The scripts called directly on swap-top-k's whole sign-off run
(``build/signoff/top_k_swap``, ``CHECKS_DIR=build/checks_swap``) and
route-part-h's::

   flat_timing: FAIL worst setup -18.0 ps (func_SS), worst hold -1.9 ps (func_FF)
   core_skew: PASS skew 58.9 ps at FF, latency 434.7 ps at u_map.clear_active_q$_SDFF_PP1_/CLK to 493.6 ps at m_axis_tdata[21]$_DFF_P_/CLK, mean 462.9 ps (limit 100 ps)
   slvt_share: PASS dpm_part 6.7%, dpm_top 5.2%, chip 6.5% (limit 32%)
   scan_input_proof: PASS the scan inputs reach only SI pins of scan flops whose SE follows scan_en, and those flops' next state with SE low does not depend on SI

The flat hold miss, ``u_part1/res_sum_hh[2]`` to ``u_moment.sum_hh_q[2]`` at
FF, is a partition output whose fast view gave clock-to-output about 20 ps
late (clock_tree.rst). Idle power, the floorplan figures and the scan shift
were not run again on swap-top-k: its placement and netlist are route-top-k's
but for 12 cells of another threshold-voltage flavour.

Flat timing on route-top-l (``TOP_NETLIST`` and ``TOP_PARASITICS`` from its
whole sign-off run, ``CHECKS_DIR=build/checks_l``)::

   flat_timing: FAIL worst setup -38.2 ps (func_SS), worst hold -13.9 ps (shift_FF)

The other own checks were not run on route-top-l.

The func session at SS on swap-top-k again, with the reference registers taken
from its sign-off run (commit 3fc517d, ``CHECKS_DIR`` in a scratch folder):
``REFERENCE core_clk u_dist.shadow_q[48][11]$_DFF_P_/CLK``, setup -18.0 ps
(the ``cfg_smooth`` path) with TNS -18.1 ps against -31.0 ps before, hold
+23.4 ps. The other three sessions were not run with the change.

route-top-m
-----------

``make own-checks`` on route-top-m's whole sign-off run and route-part-h's
(``CHECKS_DIR=build/checks_m``, ``TOP_NETLIST``, ``TOP_PARASITICS`` and
``TOP_SIGNOFF`` from ``build/signoff/top_m``), commit 9490651, and the scan
shift of the top's final netlist (``SCAN_SHIFT_WORK=build/scan_shift_m``)::

   flat_timing: PASS worst setup 8.1 ps (func_SS), worst hold 3.7 ps (func_FF)
   core_skew: PASS skew 65.4 ps at SS, latency 684.1 ps at u_part0/u_fft.u_stage2.delay_re[1][254]$_DFF_P_/CLK to 749.5 ps at res_take_q[1]$_SDFF_PN0_/CLK, mean 700.7 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 57.2% (target 54 +-2), widest channel 11.50 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 6.7%, dpm_top 5.3%, chip 6.5% (limit 32%)
   idle_power: PASS idle 9.958 mW of sustained 75.712 mW at SS, 13.2% (TT 9.7%, limit 15%)
   scan_input_proof: PASS the scan inputs reach only SI pins of scan flops whose SE follows scan_en, and those flops' next state with SE low does not depend on SI
   scan_shift: PASS 19 chains

The flat sessions took the reference registers from the top's effective SDC:
for ``core_clk`` ``u_dist.shadow_q[16][10]`` at SS and ``cfg_notch[0]`` at FF
in both modes, for ``reg_clk`` ``access_wdata[0]``. The partition's figures and its
scan shift are route-part-h's and were not run again.

route-top-n
-----------

``make own-checks`` on route-top-n's whole sign-off run and route-part-h's
(``CHECKS_DIR=build/checks_n``, ``TOP_NETLIST``, ``TOP_PARASITICS`` and
``TOP_SIGNOFF`` from ``build/signoff/top_n``), commit 39b2101, and the scan
shift of the top's final netlist (``SCAN_SHIFT_WORK=build/scan_shift_n``)::

   flat_timing: PASS worst setup 2.4 ps (func_SS), worst hold 3.2 ps (func_FF)
   core_skew: PASS skew 65.0 ps at SS, latency 682.8 ps at u_part0/u_fft.u_stage2.delay_re[1][254]$_DFF_P_/CLK to 747.8 ps at res_take_q[1]$_SDFF_PN0_/CLK, mean 699.6 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 57.2% (target 54 +-2), widest channel 11.50 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 6.7%, dpm_top 5.3%, chip 6.5% (limit 32%)
   idle_power: PASS idle 9.961 mW of sustained 75.716 mW at SS, 13.2% (TT 9.7%, limit 15%)
   scan_input_proof: PASS the scan inputs reach only SI pins of scan flops whose SE follows scan_en, and those flops' next state with SE low does not depend on SI
   scan_shift: PASS 19 chains

The partition's figures and its scan shift are route-part-h's and were not
run again.

rel4
----

``make signoff`` of commit 816d890 from an empty ``build/`` (rel4, its third
session, runs/clean_signoff.rst) ran the scan shift, the own checks and the
withdrawn-shape check on its own final views of both levels, after SIGNOFF
PASS at both::

   scan_shift: PASS 4 chains
   scan_shift: PASS 19 chains
   flat_timing: PASS worst setup 1.8 ps (func_SS), worst hold 4.7 ps (func_FF)
   core_skew: PASS skew 63.8 ps at FF, latency 415.8 ps at u_part2/wake_delay_q$_DFF_P_/CLK to 479.7 ps at u_fifo.spare_q[17]$_DFF_P_/CLK, mean 441.3 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 57.2% (target 54 +-2), widest channel 11.50 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 6.7%, dpm_top 4.9%, chip 6.5% (limit 32%)
   idle_power: PASS idle 9.925 mW of sustained 75.697 mW at SS, 13.1% (TT 9.6%, limit 15%)
   scan_input_proof: PASS the scan inputs reach only SI pins of scan flops whose SE follows scan_en, and those flops' next state with SE low does not depend on SI

Flat setup in shift is +91.3 ps at SS, and flat hold +15.4 ps at SS in both
modes. Core skew at SS is 50.0 ps (686.3 ps at ``u_regs.count_low_q[3][8]``
to 736.3 ps at ``u_part1/dwell_threshold[34]``). At FF each partition's
registers spread over 33.5 to 33.6 ps and the top's own over 53.0 ps
(426.7 to 479.7 ps), 3 ps more than the top's 50 ps share of the plan. The
lines are kept in ``rel4_signoff_excerpt.txt``.

rel5
----

``make signoff JOBS=6`` of commit da5255a from an empty ``build/`` (rel5,
runs/clean_signoff.rst) ran the scan shift, the own checks and the
withdrawn-shape check on its own final views of both levels, after the
partition's SIGNOFF PASS and the top's sign-off (which failed ``record``
alone in that make, and passed in rel5-top-b on the same database)::

   scan_shift: PASS 4 chains
   scan_shift: PASS 19 chains
   flat_timing: PASS worst setup 12.4 ps (func_SS), worst hold 3.1 ps (func_FF)
   core_skew: PASS skew 60.2 ps at SS, latency 667.3 ps at u_moment.zdr_q[12]$_DFF_P_/CLK to 727.5 ps at u_map.product_sum_q[10]$_DFF_P_/CLK, mean 700.2 ps (limit 100 ps)
   floorplan_figures: FAIL partition utilization 57.2% (target 54 +-2), widest channel 11.50 um u_part1 to u_map.u_map_ram0.u_macro (limit 12 um)
   slvt_share: PASS dpm_part 6.7%, dpm_top 9.3%, chip 7.0% (limit 32%)
   idle_power: PASS idle 10.200 mW of sustained 75.929 mW at SS, 13.4% (TT 9.8%, limit 15%)
   scan_input_proof: PASS the scan inputs reach only SI pins of scan flops whose SE follows scan_en, and those flops' next state with SE low does not depend on SI

Flat setup in shift is +55.4 ps at SS, and flat hold +12.3 ps at SS in both
modes. The worst flat paths are the top's own, the same as at the top's
sign-off (setup ``u_dist.table_took_q`` to ``u_dist.s1_coef_q[0][14]``, hold
``u_dist.shadow_q[10][14]`` to ``u_dist.active_q[10][14]``). Core skew at FF
is 46.9 ps. At SS each partition's registers spread over 35.0 ps and the
top's own over 60.2 ps (667.3 to 727.5 ps), 10.2 ps more than the top's
50 ps share of the plan; the whole 60.2 ps is within the 100 ps limit. The
lines are kept in ``rel5_signoff_excerpt.txt``.
