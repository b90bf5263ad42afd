===================================
Irbis-DPM integration notes
===================================

``dpm_top`` is a hard block with four copies of the hard partition
``dpm_part`` inside. It takes corner-turned dwells on ``s_axis_`` and gives
moment records on ``m_axis_``, and it is set up through the register port.
Ports, formats and registers are given in the Irbis-DPM interface document.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Operation
     - Scan shift
     - Pin
   * - ``core_clk``
     - 1.1 GHz (909 ps)
     - 100 MHz
     - west edge, mid-height
   * - ``reg_clk``
     - 200 MHz (5 ns)
     - 100 MHz
     - north edge

The two clocks are asynchronous and may come from unrelated sources. The
block's clock tree holds the ``core_clk`` skew within 100 ps across the
hierarchy. The setup uncertainty assumed for the source is 30 ps and the hold
uncertainty 8 ps.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted
asynchronously at any time. The block synchronizes their release, so no
relation to either clock is needed. Both clocks must run while a reset is
asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Pin
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - west edge
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - north edge

Both must be asserted at power-on. Either can later be asserted alone, with
the effects listed in the Irbis-DPM interface document.

Port timing
===========

The block is timed with the following delays outside its pins, at SS, 0.63 V,
100 C. The chip must meet them with the block's ports driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Delay outside the block
   * - ``s_axis_`` inputs, ``s_axis_tready``
     - func
     - 410 ps of 909 ps
   * - ``m_axis_`` outputs, ``m_axis_tready``
     - func
     - 365 ps of 909 ps
   * - ``reg_`` inputs and outputs
     - func
     - 2.5 ns of 5 ns
   * - resets, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - 50% of the period
   * - every port
     - shift
     - 4 ns of 10 ns

The ``s_axis_`` input registers and the ``m_axis_`` output flops are at the
pins. ``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` each pass one AND
gate with a pin copy of the synchronized reset after their flop.

Pins and layers
===============

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``s_axis_``, ``core_clk``, ``core_rst_n``
   * - east
     - ``m_axis_``
   * - north
     - ``reg_``, ``reg_clk``, ``reg_rst_n``
   * - south
     - ``scan_``, within 17 um of the south-west corner

The outline is a 3:2 rectangle of 360.045 by 240.03 um (86,422
um\ :sup:`2`), fixed at RTL freeze. Signals route on M1 to M7 inside the block, and M8 and M9 carry its
power, so no chip routing may cross the block.

The supply pins are ``VDD`` and ``VSS`` on the block's M9 straps. The chip
feeds them from bumps on M9 at a 50 um pitch for each rail, at the bump
locations used as power sources in the block's IR analysis. The block's
static IR limit of 2% of the supply per rail is measured from these bumps.

Scan
====

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - Chain
     - Clock
   * - ``4p+3`` to ``4p``
     - four chains of partition ``p`` (``p`` = 0 to 3)
     - ``core_clk``
   * - 16, 17
     - top logic
     - ``core_clk``
   * - 18
     - register port front end
     - ``reg_clk``

The 19 chains are mux-D chains. ``scan_mode`` must be 1 throughout test. It
makes all clock gates transparent and passes ``core_rst_n`` and ``reg_rst_n``
straight to the logic, so the tester controls the resets from the pins.
``scan_en`` selects shift, and both clocks run at 100 MHz in shift. No chain
mixes the two clocks. The SRAM chip enables are held low during shift. In
operation ``scan_mode`` and ``scan_en`` must be tied to 0. The chain lengths
are reported by the flow with the stitched netlist.

Hand-off views
==============

``make handoff`` builds the views of both levels from a clean checkout into
``build/handoff/dpm_part/`` and ``build/handoff/dpm_top/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - final layout
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing model at SS, 0.63 V, 100 C
   * - Netlist
     - Verilog of the final placed and routed design, with scan
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - constraints of each mode (``func``, ``shift``)

The macros have only a typical timing view, so paths through an SRAM in the
Liberty model and the SPEF-based timing are estimates. For simulation of the
netlist, the project's SRAM models in ``models/`` must be used, because
the kit's model of ``fakeram7_128x64`` is an empty stub and its other two
models OR each write into the stored word.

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

When the sample stream stops after a complete group, the block waits 16 cycles
and then flushes the partitions, with ``s_axis_tready`` low for about 130
cycles. The records of the last group come out after the flush. By about 240
cycles after the last sample the partitions have no work left and their root
clock gates close. Only the moment unit and the FIFO keep running, until the
last records have been sent. Over cycles 256 to 512 after the last valid
sample the standard-cell power is at most 15% of the sustained workload's.

If the stream pauses inside a group, no flush takes place. The partial dwells
wait in the partitions with their clocks gated, and the records of the group
before are held back until enough of the current group has arrived to push
them out of the FFT. A source that pauses mid-group therefore delays records,
and a source that pauses for more than 16 cycles between groups loses about
130 cycles to a flush each time. A sustained stream without gaps runs at four
gates every 256 cycles.

If ``m_axis_tready`` is held low, records collect in the FIFO (128 records and
two beats in the output stage) and later ones are dropped and counted in
``DROPS``.
