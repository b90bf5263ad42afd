===================================
Irbis-DPM integration notes
===================================

``dpm_top`` is a hard block that contains four copies of the hard partition
``dpm_part``. It takes corner-turned dwells on ``s_axis_``, gives moment
records on ``m_axis_`` and is set up through the register port. Both levels
are delivered as layout, abstract and netlist, and the partition views are
those that the top was built on. Ports, formats and registers are given in the
Irbis-DPM interface document, and the memories in the Irbis-DPM memory map.

Release 1.0 is commit 816d890. Both levels are signed off from a clean
checkout of it (run rel4: SIGNOFF PASS on each level, also with
``--release``). The present RTL adds three mends at the top (window table
swap at a core reset, ``MAP`` read cell, sampled core reset); its build from
an empty build folder is run rel5 (commit da5255a): SIGNOFF PASS on the
partition, and on the top once its record of excepted endpoints was renewed,
also with ``--release`` at both levels. Figures below that were measured name
the run that produced them (see the run log); those of rel1b and rel3 were
read during the runs, whose reports were lost. Figures that involve the SRAMs rest on
their typical-only timing views and on assumed macro power, so they are
estimates.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 22 22

   * - Level
     - Outline
     - Area
     - Routing layers
     - Supply pins
   * - ``dpm_top``
     - 360.045 x 240.03 um (3:2)
     - 86,422 um\ :sup:`2`
     - signals on M7 and below, power on M8 and M9
     - ``VDD``, ``VSS`` on M9
   * - ``dpm_part``
     - 265.14 x 54.81 um
     - 14,532 um\ :sup:`2`
     - signals and power on M6 and below
     - ``VDD``, ``VSS`` on M6

The outline was fixed at RTL freeze. The block owns every layer up to M9
over its whole outline, so no chip route may cross it.

The cell counts of the plan were corrected to the first synthesis. Both sets
stand below, with the counts of the runs that the views come from.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Level
     - Requirement estimate
     - Plan, first synthesis
     - Synthesized
     - Placed
   * - ``dpm_part``, each
     - 27,000
     - 46,500 (``FFT_WIDTH`` 16)
     - 46,492 (rel5)
     - 49,886 (rel5)
   * - ``dpm_top`` logic
     - 14,000
     - 21,300
     - 20,833 (rel5, the flow's count)
     - 25,621 (rel5)
   * - Block
     - 122,000
     - 207,300
     - 206,801
     - 225,165

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 26 26

   * - Clock
     - ``func``
     - ``shift``
     - Pin
     - Mean arrival at the port registers, SS
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - west edge, M4, mid-height
     - 647.2 ps (rel5), and 396.7 ps after the ``dpm_part`` pin
       (rel5)
   * - ``reg_clk``
     - 5 ns (200 MHz)
     - 10 ns
     - north edge, M5
     - 161.3 ps (rel5)

The two clocks are asynchronous and may come from unrelated sources. The only
paths between them are the register port handshake, whose request and
acknowledge each pass a two-flop synchronizer (``dpm_sync2``), and the
register reset, which ``u_crossing_rst_sync`` brings into the ``core_clk``
domain. Address, write data and read data are held stable while the handshake
qualifies them. The constraints bound every crossing path by one core period
and check no hold between the clocks.

The block is timed with 30 ps of setup and 8 ps of hold uncertainty on both
clocks and 5% OCV (10% on the SRAM cells). The block gates its own clocks.
Each partition has one root gate at its ``core_clk`` pin, and the top gates
its moment unit, formatter and FIFO together from one gate.

The ``core_clk`` skew across the hierarchy is specified at 100 ps, measured
flat over every register of the top and the four partitions. On rel5 it
reads 60.2 ps at SS (667.3 ps at ``u_moment.zdr_q[12]`` to 727.5 ps at
``u_map.product_sum_q[10]``) and 46.9 ps at FF. Inside a partition the skew
is 33.3 ps at 396.7 ps of latency (rel5's partition sign-off), against the
50 ps planned for it; the top's own registers spread over 60.2 ps at SS,
10.2 ps more than the top's 50 ps share.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted
asynchronously at any time, together or alone. Each is released through a
two-flop ``dpm_reset_sync`` in its own domain, so the release needs no
relation to either clock. Both clocks must run while either reset is
asserted, because every reset behind the synchronizers is synchronous. Both
resets must be asserted at power-on.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Every control, valid and count flop of the ``core_clk`` domain: the
       partitions (one cycle later, through ``part_rst_n_q``), the
       distributor, the map controller, the moment unit, the FIFO and its
       output stage, the settings and the counters. Dwells and records in
       flight are lost, a pending ``SWAP`` or ``CLEAR`` is dropped and the
       record sequence number restarts at 0. The clutter map is cleared in
       the 2048 cycles after the release, with ``s_axis_tready`` low. The
       window tables and the core-side flops of the register crossing are
       not touched. An access that reaches its perform edge before the core
       logic enters reset, at the third ``core_clk`` edge after the
       assertion, is performed then, and a later one waits and is performed
       once after the release.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The ``reg_clk`` front end of the register port and the core-side
       crossing flops (``u_req_sync``, ``core_ack_q``, ``issued_q``). No
       setting, counter, table or map entry changes.

The lengths cover every edge that a reset must reach. For ``core_rst_n``
that is the top's reset stage, the partition's root-gate enable register and
the gated flops, at most four edges, with the rest as margin. Four
``reg_clk`` cycles give at least four ``reg_clk`` edges and about 22
``core_clk`` edges. Datapath and delay-line flops have no reset, because no
valid output depends on them after a reset.

``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` fall as soon as the
reset of their domain is asserted, so no transfer completes on a reset edge.
The effect of each reset on an access in flight is given in the Irbis-DPM
interface document.

Supply and IR drop
==================

The supply is 0.63 V at the SS sign-off corner. The chip feeds ``VDD`` and
``VSS`` from bumps on M9 on a 50 um pitch for each rail, the ``VDD`` grid
offset from the ``VSS`` grid by 25 um in x and y, which gives 35 ``VSS`` and
28 ``VDD`` bumps over the outline. These bump locations are the power sources
of the block's IR analysis, each taken as a 16 um pad on one of its rail's M9
straps, and the chip must place its bumps there. The top's M9 straps repeat
every 25 um for each rail, its M8 straps every 8.4 um and its M7 straps every
10.8 um, and the M7 straps land on the partitions' M6 supply pins.

The static IR limit is 2% of 0.63 V (12.6 mV) per rail, from the bumps to
every cell. Because the drops of the two levels add, the limit is divided
between them.

.. list-table::
   :header-rows: 1
   :widths: 24 22 28 26

   * - Level
     - Share
     - Measured, worst rail
     - Run
   * - ``dpm_part``
     - 0.6% (3.8 mV)
     - 0.32% (2.21 mV) on ``VSS``, 0.31% (2.17 mV) on ``VDD``
     - rel5
   * - ``dpm_top``
     - 1.4% (8.8 mV)
     - 1.15% (8.06 mV) on ``VDD``, 1.06% (7.42 mV) on ``VSS``
     - rel5

Both levels meet their shares, and the two drops add to at most 1.47% on
``VDD`` against the 2% limit. The analysis assumes 1.0 mW for each spectra
macro, 0.6 mW for each ``fakeram7_2048x39`` and 0.8 mW for the FIFO macro,
and takes each partition at the power of its own run (17.3 mW on the
workload at TT, rel5). The sign-off power of the block is 86.0 mW on the
workload at TT (rel5), an estimate.

Port timing
===========

Every budget counts from the mean clock arrival at the block's port
registers, given under Clocks, so the chip's clock tree must bring its own
registers to that arrival. The ports are driven by a ``BUFx4_ASAP7_75t_R``
and loaded with 10 fF. Delays are at SS, 0.63 V, 100 C.

.. list-table:: ``dpm_top``
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Mode
     - Outside the block
     - Inside the block
   * - ``s_axis_`` inputs, ``s_axis_tready``
     - ``func``
     - 410 ps
     - 499 ps
   * - ``m_axis_`` outputs, ``m_axis_tready``
     - ``func``
     - 365 ps
     - 544 ps
   * - ``reg_`` inputs and outputs, ``scan_in[18]``, ``scan_out[18]``
     - ``func``
     - 2.5 ns of 5 ns
     - 2.5 ns
   * - ``scan_mode``, ``scan_en``, other ``scan_in`` and ``scan_out`` bits
     - ``func``
     - 454.5 ps (50%)
     - 454.5 ps
   * - ``core_rst_n``, ``reg_rst_n``
     - ``func``
     - bounded at 909 ps from the pin, no hold check
     -
   * - every port
     - ``shift``
     - 4 ns of 10 ns (40%)
     - 6 ns

In ``shift`` the ``reg_`` ports, ``reg_rst_n`` and bit 18 of the scan ports
are timed against ``reg_clk`` and every other port against ``core_clk``.

In ``func`` the core chains' ``scan_in`` bits (all but bit 18) have no setup
check: ``scan_en`` is low in that mode, so no ``SI`` pin is sampled, and
``shift`` times those paths. Their hold checks stay. The exception
(``constraints/dpm_top_func_scan.sdc``) rests on a structural proof on the
final netlists of both levels, ``make scan-input-proof``: each of these ports
reaches only ``SI`` pins of scan flops, through buffers and inverters, each of
those flops' ``SE`` follows ``scan_en`` through buffers, and the scan flop's
next state with ``SE`` low does not depend on ``SI``. The written ``func`` SDC
of the hand-off carries it.

.. list-table:: ``dpm_part``
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Mode
     - Outside the partition
     - Inside the partition
   * - every port
     - ``func``
     - 363.6 ps (40%)
     - 545.4 ps (60%)
   * - every port
     - ``shift``
     - 4 ns (40%)
     - 6 ns (60%)

The ``s_axis_`` input registers and the ``m_axis_`` output flops stand at
the pins. ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` each pass one
AND gate with a pin copy of the synchronized reset after their flop, and no
other logic lies between a flop and a top output. Every partition port is
registered on the partition's side, and ``smp_wake`` and the ``cfg_`` inputs
land on the ungated clock.

The port registers must clock within 45.5 ps of their mean arrival. In the
routed views all of them lie inside it: at the top the worst is
``m_axis_tdata[48]``, 21.9 ps early at SS (rel5), and in the partition
``cfg_noise_thr_q[6]``, 13.2 ps late at SS (rel5).

Pins
====

.. list-table:: ``dpm_top``, route-top-i
   :header-rows: 1
   :widths: 12 10 46 32

   * - Edge
     - Layer
     - Ports
     - Span
   * - west
     - M4
     - ``core_clk`` (at y 120.0 um), ``core_rst_n`` and ``s_axis_``, 81
       pins
     - y 91.2 to 148.8 um
   * - east
     - M4
     - ``m_axis_``, 67 pins
     - y 96.3 to 143.8 um
   * - north
     - M5
     - ``reg_``, ``reg_clk`` and ``reg_rst_n``, 85 pins
     - x 279.7 to 356.3 um, above the map strips
   * - south
     - M5
     - ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out``, 40 pins
     - x 3.0 to 16.1 um, below the distributor column

.. list-table:: ``dpm_part``, route-part-e
   :header-rows: 1
   :widths: 12 10 46 32

   * - Edge
     - Layer
     - Ports
     - Span
   * - west
     - M4
     - ``core_clk`` (at y 27.4 um), ``core_rst_n``, ``smp_`` and
       ``scan_``, 111 pins
     - y 1.0 to 53.8 um
   * - east
     - M6
     - ``cm_``, ``res_`` and ``cfg_``, 330 pins
     - y 6.3 to 48.4 um

Coordinates count from the lower left corner of the outline. Inside the top
the partitions are stacked north to south with their west edges facing the
distributor, and the clutter map strips stand east of them.

Scan
====

Scan is full scan with mux-D flops (``SDFH``). Only two modes are timed.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - operation, both pins tied to 0
   * - ``shift``
     - 1
     - 1
     - chain shift, both clocks at 10 ns

``scan_mode`` makes every clock gate transparent and passes ``core_rst_n``
and ``reg_rst_n`` straight to the logic, so the tester controls the resets
from the pins. The SRAM wrappers hold every chip enable low while ``scan_en``
is 1. Capture (``scan_mode`` 1, ``scan_en`` 0) is not a timed mode.

.. list-table:: Chains of ``dpm_top`` (route-top-i on route-part-e)
   :header-rows: 1
   :widths: 22 30 14 18 16

   * - ``scan_in``, ``scan_out`` bit
     - Chain
     - Clock
     - Flops
     - Inverting
   * - ``4p`` to ``4p+3``
     - chains 0 to 3 of ``u_partp`` (``p`` = 0 to 3)
     - ``core_clk``
     - 1,992 each
     - no
   * - 16
     - top logic
     - ``core_clk``
     - 2,287
     - yes
   * - 17
     - top logic
     - ``core_clk``
     - 2,286
     - no
   * - 18
     - register port front end
     - ``reg_clk``
     - 69
     - yes

No chain mixes the two clocks. An inverting chain returns the complement of
what was shifted in. The partition on its own has ``scan_in[3:0]`` and
``scan_out[3:0]`` with the four chains above. The scan shift simulation
passes through all 19 chains of route-top-i and the four of route-part-e, and
again on rel1b, on rel4 (release 1.0) and on rel5.

Start-up sequence
=================

After power-on the software must run the following sequence before it sends
samples:

#. Release both resets after their minimum length.
#. Read ``STATUS`` until bit 1 is 0. The map clear takes 2048 ``core_clk``
   cycles after the release, and ``s_axis_tready`` stays low until it is done.
#. Write ``NOISE_THR``, ``CLUTTER_GAIN``, ``SMOOTH`` and ``NOTCH`` where the
   reset values do not suit.
#. Write the 64 window coefficients ``WINDOW[0]`` to ``WINDOW[63]``.
#. Write ``CTRL`` with ``SWAP`` set. The first group sent afterwards uses the
   new table.

The window tables have no reset. Groups sent before step 5 use an undefined
table, and their records are undefined. After a core reset alone the tables
keep their contents, so only the settings and a swap that was pending at the
reset need to be written again. After a register reset alone only an access
whose acknowledge was not seen needs repeating. A repeated ``CLEAR`` clears
the map a second time if the first has already finished, so ``STATUS`` is read
before it is repeated.

Idle behaviour
==============

A sustained stream without gaps runs at four gates every 256 cycles. When the
stream stops after a complete group, the block waits 16 cycles and then
flushes the partitions, with ``s_axis_tready`` low for about 130 cycles. The
records of the last group come out after the flush. By about 240 cycles after
the last sample the partitions have no work left and their root clock gates
close. Only the moment unit and the FIFO keep running, until the last records
have been sent. Over cycles 256 to 512 after the last valid sample the
standard-cell power must be at most 15% of the sustained workload's. It is
13.4% at SS and 9.8% at TT (rel5).

If the stream pauses inside a group, no flush takes place. The partial dwells
wait in the partitions with their clocks gated, and the records of the group
before are held back until enough of the current group has arrived to push
them out of the FFT. A source that pauses mid-group therefore delays records,
and a source that pauses for more than 16 cycles between groups loses about
130 cycles to a flush each time.

If ``m_axis_tready`` is held low, records collect in the FIFO (128 records and
two beats in the output stage) and later ones are dropped and counted in
``DROPS``.

Hand-off views
==============

``make handoff`` builds the hand-off views of both levels from the routed
databases ``build/dpm_part/6_final.odb`` and ``build/dpm_top/6_final.odb`` and
the files that the final stage wrote beside them. The views go to
``build/handoff/LEVEL/``, where LEVEL is ``dpm_part`` or ``dpm_top``, and
``HANDOFF_DIR`` on the make command line puts them elsewhere. A database that
exists is taken as it stands, so the target never runs a stage of the flow
again. A missing one is built through its stages first. The logs of the
hand-off sessions are kept in ``LEVEL/work/``.

.. list-table::
   :header-rows: 1
   :widths: 12 28 32 28

   * - View
     - Corner and mode
     - Written by
     - Path
   * - GDS
     - all
     - final stage, ``do-gds``
     - ``LEVEL/LEVEL.gds``
   * - LEF
     - all
     - ``flow/handoff_lef.tcl``
     - ``LEVEL/LEVEL.lef``
   * - Liberty
     - SS, 0.63 V, 100 C, ``func``
     - ``flow/handoff_liberty.tcl``
     - ``LEVEL/LEVEL_slow.lib``
   * - Liberty
     - TT, 0.7 V, 25 C, ``func``
     - ``flow/handoff_liberty.tcl``
     - ``LEVEL/LEVEL_typical.lib``
   * - Liberty
     - FF, 0.77 V, 0 C, ``func``
     - ``flow/handoff_liberty.tcl``
     - ``LEVEL/LEVEL_fast.lib``
   * - Netlist
     - all
     - final stage, ``do-finish``
     - ``LEVEL/LEVEL.v``
   * - SPEF
     - SS, TT and FF
     - final stage, ``do-finish``
     - ``LEVEL/LEVEL.spef``
   * - SDC
     - ``func``
     - ``flow/handoff_sdc.tcl``
     - ``LEVEL/LEVEL_func.sdc``
   * - SDC
     - ``shift``
     - ``flow/handoff_sdc.tcl``
     - ``LEVEL/LEVEL_shift.sdc``

Each Liberty model is written in an OpenROAD session that has only its own
corner loaded, because with several corners loaded the fast model takes the
slow clock-to-output. The session reads the final SPEF first and then the
functional SDC without ``set_driving_cell`` and ``set_load``, which the model
would otherwise count into every arc (with the 10 fF output load the
partition's clock-to-output at FF came out 13 ps late at the top's own load). The top's models read the partition's models of the
same corner. The models hold the boundary arcs of the functional mode.

The timing model that OpenROAD writes gives each input one setup and one hold
constraint, taken without the SDC's 5% derates and at an ideal input edge.
``flow/view_constraints.tcl`` therefore reads each input's slack once as the
model is taken and then with the derates at input transitions of 5, 20, 40,
80, 160 and 320 ps, and writes each constraint as a table over the input's
transition (template ``input_transition``) with the difference added. Each
input also carries ``max_transition : 320``, the kit's limit, so that the
driving level keeps its edges inside the table. The partition's views for the
top's flow are written the same way (``flow/abstract.tcl``). The clock-to-
output arcs are derated as cell delays by the SDC of the level that reads the
view. The model keeps one table for each of them, taken from the latest path;
in the fast view, where hold binds, each output's tables are moved to its
earliest path by the difference measured without derates (up to 26 ps on
route-part-h), and the slow and typical views keep the latest path, where
setup binds. With both changes the top's own hold on the path from
``u_part1/res_sum_hh[2]`` reads -2.7 ps at FF on swap-top-k, against flat
timing's -1.9 ps, where the views without them gave +22.3 ps.

The kit has one extraction corner (a single rules file,
``rcx_patterns.rules``), so one SPEF for each level serves SS, TT and FF. Only
the cells change between corners, and the wires keep the same resistance and
capacitance.

Each SDC is written by ``write_sdc`` after the mode's constraints from
``constraints/`` have been read on the routed design with its SPEF at all three
corners. The port budgets in it refer to a register clock pin chosen nearest
the mean clock arrival at every corner, so the files need none of the
project's Tcl helpers.

The SRAMs have a typical timing view only: ``fakeram7_128x64`` in the
partition, ``fakeram7_2048x39`` and ``fakeram_256x64`` in the top. Their TT
tables are used at SS and FF too, with the 10% derate of the SDC. The
following figures rest on them and are therefore estimates:

- the slack at SS and FF of every path into or out of an SRAM inside either
  level,
- the clock latency in the Liberty models, because the SRAMs' clock pins
  load the ``core_clk`` tree with their typical pin capacitance at every
  corner.

No data arc of the Liberty models starts or ends at an SRAM, since every port
meets a register or the partition's own port first. This was found when the
views of route-part-e and route-top-i were built, and each level's list of
the ports that reach a macro or the partition is written to
``LEVEL/work/macro_ports.rpt``.

The GDS of each level holds the SRAMs as empty cells of the macro's name, and
the chip merges their layout. The top's GDS contains the partition's layout.

rel5 views
----------

``make handoff`` on rel5's final databases (commit da5255a, run handoff-rel5)
wrote these 18 files, one timing view a corner in a session of its own. The
GDS, netlist and SPEF of each level are byte-identical to the final databases
that were signed off (rel5 for the partition, rel5-top-b and rel5-top-release
for the top). The LEF of both levels and the partition's shift SDC are the
same files as release 1.0's. The first 16 digits of each file's SHA-256
identify it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - ``dpm_part``
     - ``dpm_top``
   * - ``build/handoff/LEVEL/LEVEL.gds``
     - b5556e942b3b5141
     - acba04f7562f74c3
   * - ``build/handoff/LEVEL/LEVEL.lef``
     - 967e8abdb147fd8b
     - defb188f86404f40
   * - ``build/handoff/LEVEL/LEVEL.v``
     - 5cf8b4b2abc1d701
     - 3d31e0d914710211
   * - ``build/handoff/LEVEL/LEVEL.spef``
     - 9283fb7f3c6c9030
     - 91cc16fb19d08037
   * - ``build/handoff/LEVEL/LEVEL_slow.lib``
     - e62a4400d0b49c31
     - d04a23b9680c2ace
   * - ``build/handoff/LEVEL/LEVEL_typical.lib``
     - 598111211e74b536
     - 8fb6b711eafa66b9
   * - ``build/handoff/LEVEL/LEVEL_fast.lib``
     - 597c53b7efd3b548
     - 3469b5b2e8130f0c
   * - ``build/handoff/LEVEL/LEVEL_func.sdc``
     - 2ab0ee9dbf313ec4
     - deca3d7968c5cfc3
   * - ``build/handoff/LEVEL/LEVEL_shift.sdc``
     - 8e14a506e8b365a5
     - edea154a4ff29e4b

Release 1.0 views
-----------------

``make handoff`` on rel4's final databases (commit 816d890, run handoff-rel4)
wrote these 18 files; after both sign-offs ``make -n handoff`` found nothing
to build, and the GDS, netlist and SPEF of each level are byte-identical to
the final databases that were signed off. The first 16 digits of each file's
SHA-256 identify it.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - ``dpm_part``
     - ``dpm_top``
   * - ``build/handoff/LEVEL/LEVEL.gds``
     - e1cd8af20e7bb6f7
     - 60ebff4753c778d4
   * - ``build/handoff/LEVEL/LEVEL.lef``
     - 967e8abdb147fd8b
     - defb188f86404f40
   * - ``build/handoff/LEVEL/LEVEL.v``
     - 906aa159da3f170b
     - 205592e734f1471a
   * - ``build/handoff/LEVEL/LEVEL.spef``
     - a074634c493cc491
     - 103dbe41c2399983
   * - ``build/handoff/LEVEL/LEVEL_slow.lib``
     - 986af6cdb48f95a3
     - c67cf64981be993b
   * - ``build/handoff/LEVEL/LEVEL_typical.lib``
     - 13fdeb40fe30fe10
     - 6ec1fae04c4a77b9
   * - ``build/handoff/LEVEL/LEVEL_fast.lib``
     - e641d93b08f285e5
     - b0a0f5ae9b595567
   * - ``build/handoff/LEVEL/LEVEL_func.sdc``
     - bda61ed15835887c
     - 592f412452510462
   * - ``build/handoff/LEVEL/LEVEL_shift.sdc``
     - 8e14a506e8b365a5
     - e08f557a806f2965

The builds are not exactly repeatable (the run log), so a new build of the
same commit can give files with other digits.
