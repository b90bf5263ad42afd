=====================
Irbis-DPM interface
=====================

``dpm_top`` has four interfaces: the sample stream in (``s_axis_``), the record
stream out (``m_axis_``), the register port (``reg_``) and the scan ports. The
two streams are AXI4-Stream on the rising edge of ``core_clk``, and a beat is
transferred at an edge at which ``tvalid`` and ``tready`` are both 1. The
register port is a four-phase handshake on ``reg_clk``. The arithmetic behind
the record fields and the internal timing are given in the Irbis-DPM
specification.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 5 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``core_clk``
     - sample pair
   * - ``s_axis_tuser``
     - in
     - 12
     - ``core_clk``
     - range cell, used on beats 0 to 3 of a group
   * - ``s_axis_tlast``
     - in
     - 1
     - ``core_clk``
     - last beat of a group (beat 255)
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``core_clk``
     -
   * - ``s_axis_tready``
     - out
     - 1
     - ``core_clk``
     - forced low while the core domain is in reset
   * - ``m_axis_tdata``
     - out
     - 64
     - ``core_clk``
     - record beat
   * - ``m_axis_tlast``
     - out
     - 1
     - ``core_clk``
     - second beat of a record
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``core_clk``
     - forced low while the core domain is in reset
   * - ``m_axis_tready``
     - in
     - 1
     - ``core_clk``
     -
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access performed, forced low while the register domain is in reset
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 19
     - both
     - chain inputs
   * - ``scan_out``
     - out
     - 19
     - both
     - chain outputs

``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are each the AND of a flop
and a copy of the synchronized reset of their domain, which is asserted
asynchronously. The copy comes from extra stages of the reset synchronizer
placed at the pins and is released one or two edges after the reset of the
logic, while the flop behind the gate is still low. No other logic lies
between a flop and a top output.

Scan chain bits ``4p+3`` to ``4p`` serve partition ``p``, bits 16 and 17 are
the top's ``core_clk`` chains and bit 18 its ``reg_clk`` chain.

Partition ports
===============

``dpm_part`` has the parameter ``FFT_WIDTH`` (default 16, not overridden in
``dpm_top``; the partition bench also builds it at 20).
All inputs and outputs are registered on the partition's side of the
boundary.
Inputs land on the gated clock, except ``smp_wake`` and the ``cfg_`` inputs,
which land on the ungated clock. Outputs come from flops. A strobe is 1 for
exactly one cycle per event. Its inputs are specified only as ``dpm_top``
drives them (Irbis-DPM specification, Latency constants). The partition bench
(``tests/part_bench``) keeps the rules of the table below and returns
``cm_done`` and takes results at times that no run of ``dpm_top`` gives a
partition, so that a dwell's flag returns while the previous mask pass or its
sums are still in the way (Irbis-DPM specification, Partition and
Verification).

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - ungated core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's ``part_rst_n_q``
   * - ``smp_wake``
     - in
     - 1
     - opens the root clock gate, 1 at the edge two cycles before every
       transfer into the partition, and free at every other edge
   * - ``smp_valid``
     - in
     - 1
     - one sample pair
   * - ``smp_data``
     - in
     - 64
     - ``{V_Q, V_I, H_Q, H_I}``, as ``s_axis_tdata``
   * - ``smp_coef``
     - in
     - 16
     - window coefficient, unsigned, value ``smp_coef / 65536``
   * - ``smp_first``
     - in
     - 1
     - with ``smp_valid``, pulse 0 of a dwell
   * - ``smp_cell``
     - in
     - 12
     - with ``smp_first``, range cell of the dwell
   * - ``smp_end``
     - in
     - 1
     - strobe, the dwell whose 64th sample was taken last is complete. It
       may come any time after that sample and before the next sample or
       ``smp_flush``.
   * - ``smp_good``
     - in
     - 1
     - with ``smp_end``, 1 for a valid dwell and 0 for a framing error (no
       record, no map update)
   * - ``smp_flush``
     - in
     - 1
     - strobe, start a flush
   * - ``smp_flush_done``
     - out
     - 1
     - strobe, every flush step has entered the FFT
   * - ``cm_req``
     - out
     - 1
     - strobe, clutter update request, the ``cm_`` data below is held until
       ``cm_done``
   * - ``cm_cell``
     - out
     - 12
     - range cell
   * - ``cm_power``
     - out
     - 33
     - zero-Doppler power ``hh[0] + vv[0]``
   * - ``cm_noise``
     - out
     - 33
     - noise floor
   * - ``cm_gain``
     - out
     - 8
     - clutter gain sampled for the dwell
   * - ``cm_smooth``
     - out
     - 3
     - smoothing shift sampled for the dwell
   * - ``cm_done``
     - in
     - 1
     - strobe, update performed
   * - ``cm_flag``
     - in
     - 1
     - with ``cm_done``, clutter flag
   * - ``res_valid``
     - out
     - 1
     - result register full
   * - ``res_take``
     - in
     - 1
     - strobe, the moment unit took the result
   * - ``res_sum_hh``
     - out
     - 40
     - unsigned
   * - ``res_sum_vv``
     - out
     - 40
     - unsigned
   * - ``res_sum_re``
     - out
     - 40
     - signed
   * - ``res_sum_im``
     - out
     - 40
     - signed
   * - ``res_count``
     - out
     - 7
     - bins summed, 0 to 64
   * - ``res_cell``
     - out
     - 12
     - range cell
   * - ``res_flag``
     - out
     - 1
     - clutter flag
   * - ``res_noise``
     - out
     - 33
     - noise floor
   * - ``cfg_noise_thr``
     - in
     - 8
     - ``NOISE_THR``
   * - ``cfg_clutter_gain``
     - in
     - 8
     - ``CLUTTER_GAIN``
   * - ``cfg_smooth``
     - in
     - 3
     - ``SMOOTH``
   * - ``cfg_notch``
     - in
     - 4
     - ``NOTCH``
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - as at the top
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs

``res_valid`` stays 1 and the ``res_`` data stays stable until ``res_take``.

Sample stream
=============

.. list-table:: Sample beat
   :header-rows: 1

   * - Bits
     - Field
   * - ``s_axis_tdata[15:0]``
     - H_I, 16-bit two's complement
   * - ``s_axis_tdata[31:16]``
     - H_Q
   * - ``s_axis_tdata[47:32]``
     - V_I
   * - ``s_axis_tdata[63:48]``
     - V_Q
   * - ``s_axis_tuser[11:0]``
     - range cell

A group is 256 beats. Beat ``b`` (0 to 255) is pulse ``b / 4`` of the dwell of
partition ``b % 4``, and the ``s_axis_tuser`` of beat ``p`` (0 to 3) gives that
dwell's range cell. The ``s_axis_tuser`` of the other beats is ignored. Beat
255 carries ``s_axis_tlast``. Each beat is multiplied by window coefficient
``b / 4`` of the active window table.

``s_axis_tready`` is low:

* while ``core_rst_n`` is asserted,
* during the map clear of 2048 cycles after a core reset,
* from a flush decision until all four partitions report the flush done,
* while zero beats are padded after an early ``s_axis_tlast``,
* while a commanded map clear is pending or running, from the edge after the
  ``CLEAR`` write until the clear is done and every update queued behind it
  has been written back.

Framing
-------

An early ``s_axis_tlast`` on beat ``b < 255`` ends the group. Beats 0 to ``b``
are used, and the block then pads beats ``b+1`` to 255 with zero beats, one per
cycle, with ``s_axis_tready`` low. The group gives no record and no map update,
and ``FRAME_ERRORS`` increments once. The next accepted beat is beat 0 of a new
group.

A missing ``s_axis_tlast`` on beat 255 also makes the group bad and increments
``FRAME_ERRORS`` once. The following beats are accepted and discarded up to and
including the next beat with ``s_axis_tlast``. The beat after it is beat 0 of a
new group. Discarded beats do not arm a flush.

In both cases the four dwells of the bad group give no record, and the record
sequence number does not advance for them.

Flush
-----

After a group has ended (including a bad group), if no beat is accepted for 16
consecutive cycles, the block holds ``s_axis_tready`` low and flushes the four
partitions, which pushes the last group's dwells out of the FFT. Its records
follow after the flush. ``s_axis_tready`` returns high once all four partitions
have finished their flush, which takes about 130 cycles. One flush follows each
ended group at most, and ``FLUSHES`` counts them. A flush that falls due while
a commanded map clear is pending or running waits until the clear is done.

Record stream
=============

Each good gate gives one record of two beats. ``m_axis_tlast`` is 1 on the
second. Records of one group come out in partition order 0, 1, 2, 3. The cycle
at which each record is written follows from the latency constants of the
Irbis-DPM specification.

.. list-table:: Record beat 0
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [11:0]
     - range cell
   * - [18:12]
     - bins summed (0 to 64)
   * - [19]
     - clutter flag
   * - [31:20]
     - 0
   * - [47:32]
     - total power ``Lp``
   * - [63:48]
     - record sequence number

.. list-table:: Record beat 1 (``m_axis_tlast`` = 1)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - ``zdr``, signed
   * - [31:16]
     - ``corr``, signed
   * - [47:32]
     - differential phase, 1/65536 of a turn
   * - [63:48]
     - noise floor ``Ln``

The logarithmic fields are base-2 logarithms with eight fraction bits. The
sequence number is 16 bits wide, counts every record formed since the core
reset, dropped records included, starts at 0 and wraps.

Output FIFO and overflow
------------------------

Records pass through a FIFO of 256 beats and a two-entry output stage, so
``m_axis_tready`` may stay low for a while without loss. When the first beat of
a record is to be written and fewer than two FIFO entries are free, the whole
record is dropped and ``DROPS`` increments. A FIFO entry is free again once its
read into the output stage has been issued. A record is never cut by a drop.
``RECORDS`` counts the records written. ``m_axis_tlast`` follows the parity of
the beats sent since the core reset.

Register port
=============

The port performs one access at a time in four phases:

#. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. These stay stable until ``reg_ack`` is 1.
#. The port performs the access exactly once in the core domain and raises
   ``reg_ack``, with ``reg_rdata`` valid for a read.
#. The master drops ``reg_req``.
#. The port drops ``reg_ack``. The next request may start once ``reg_ack`` is
   low.

The time to ``reg_ack`` depends on the phase of the two clocks. A ``MAP`` read
also waits for the map controller, which can take more than 2048 ``core_clk``
cycles while a clear runs. Every access is acknowledged, including accesses to
unused addresses.

Register map
============

Addresses are word addresses on ``reg_addr`` and data is 32 bits. The
registers live in the ``core_clk`` domain and take their reset values from
``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x44504D31
     -
   * - 0x0001
     - ``CTRL``
     - WO
     -
     - [0] ``SWAP``, [1] ``CLEAR``. Writing 1 requests the command. Reads
       return 0.
   * - 0x0002
     - ``STATUS``
     - RO
     -
     - [0] swap pending, [1] map clear pending or running, [2] flush
       running, [3] group in progress
   * - 0x0003
     - ``NOISE_THR``
     - RW
     - 0x20
     - [7:0] noise threshold in 1/16 of the noise floor
   * - 0x0004
     - ``CLUTTER_GAIN``
     - RW
     - 0x40
     - [7:0] clutter gain in 1/16
   * - 0x0005
     - ``SMOOTH``
     - RW
     - 3
     - [2:0] smoothing shift of the clutter map
   * - 0x0006
     - ``NOTCH``
     - RW
     - 2
     - [3:0] notch width in bins
   * - 0x0008
     - ``RECORDS``
     - RO, write clears
     - 0
     - records written to the FIFO
   * - 0x0009
     - ``DROPS``
     - RO, write clears
     - 0
     - records dropped
   * - 0x000A
     - ``FRAME_ERRORS``
     - RO, write clears
     - 0
     - groups with an early or missing ``s_axis_tlast``
   * - 0x000B
     - ``FLUSHES``
     - RO, write clears
     - 0
     - flushes
   * - 0x000C
     - ``MAP_HI``
     - RO
     - 0
     - [5:0] ``power[37:32]`` and [6] flag of the last ``MAP`` read
   * - 0x0100 to 0x013F
     - ``WINDOW[k]``
     - RW
     - none
     - [15:0] shadow coefficient ``k``. Reads return the shadow table.
   * - 0x1000 to 0x1FFF
     - ``MAP[c]``
     - RO
     -
     - ``power[31:0]`` of range cell ``c``. The read latches ``MAP_HI``.

Other addresses read 0 and ignore writes. Unused bits read 0. Writes to RO
registers are ignored, except that any write to a counter clears it whatever
the data. The counters are 32 bits wide and wrap. Each counter increments
one edge after its event: the edge that accepts an early ``s_axis_tlast`` or
beat 255 without it, the flush decision, or the edge that writes or drops the
first beat of a record.

The status bits are defined as follows:

* swap pending, from the ``SWAP`` write until the copy at the next accepted
  beat 0,
* map clear pending or running, from the ``CLEAR`` write, or from the core
  reset, until the clear is done,
* flush running, from the flush decision until all partitions have finished
  their flush,
* group in progress, from the acceptance of beat 0 until the last beat of the
  group, real or padded, has been dealt.

The settings ``NOISE_THR``, ``CLUTTER_GAIN``, ``SMOOTH`` and ``NOTCH`` are
sampled when pulse 0 of a dwell enters its partition and apply to that whole
dwell. A bin is notched when the dwell's clutter flag is set and its distance
from zero Doppler, ``min(k, 64-k)``, is less than ``NOTCH``.

Window table
------------

``WINDOW`` writes go to the shadow table. A ``SWAP`` copies the shadow table
into the active table with the acceptance of the next beat 0, so a group is
always windowed by one table. A ``SWAP`` written while no group is in progress
applies to the next group. Neither table has a reset, so records before the
first swap after power-on are undefined.

Clutter map
-----------

The map holds a smoothed zero-Doppler power and a clutter flag for each of
4,096 range cells. Each good dwell updates the entry of its range cell once.
A map read, a clutter update and a clear are served one at a time in arrival
order. After a core reset the map is cleared during 2048 cycles with
``s_axis_tready`` low. A ``CLEAR`` command waits for a running flush to end
and for the zero beats padded after an early ``s_axis_tlast``, then holds
``s_axis_tready`` low, lets the queued requests finish, clears the
map in 2048 cycles and serves the requests that arrived meanwhile.
``s_axis_tready`` returns high once the clear is done and every update queued
behind it has been written back.
An entry reads 0 after a clear until a dwell on its range cell updates it.

Meeting requests
================

The last column names the testbench run that exercises each case (the
Irbis-DPM specification, section Verification).

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome
     - Run
   * - Counter write and counter increment in one cycle
     - The write wins. The counter reads 0 and the event is not counted.
     - ``framing`` (``FRAME_ERRORS``), ``backpressure`` (``DROPS``)
   * - Counter read and increment in one cycle, for example a ``DROPS``
       read at the edge at which the FIFO drops a record
     - The read returns the value before the increment. The next read
       includes it.
     - ``framing`` (``FRAME_ERRORS``), ``backpressure`` (``DROPS``)
   * - ``SWAP`` write and the acceptance of beat 0 in one cycle
     - The copy is not made for this group. ``STATUS[0]`` stays 1 and
       the next group is windowed by the new table. A ``SWAP`` performed
       one edge earlier applies to this group, and ``STATUS[0]`` is 0
       after its beat 0.
     - ``window``
   * - ``WINDOW`` write while a swap is pending
     - The copy at the edge that accepts beat 0 takes the shadow table
       as it stands before that edge. A ``WINDOW`` write is written into
       the shadow table one edge after the edge that performs it, so a
       write performed at that edge or the one before reaches only the
       shadow table and the next swap, and one performed two edges
       before or earlier is copied. The port cannot aim an access at a
       given core cycle, so software must not write the shadow table
       while ``STATUS[0]`` is 1.
     - ``window``
   * - ``SWAP`` while a swap is pending
     - Merged with the pending swap. One copy takes place.
     - ``window``
   * - ``SWAP`` at the edge that accepts beat 0 while a swap is pending
     - The pending swap is made for this group, and the new ``SWAP`` stays
       pending for the next group with ``STATUS[0]`` at 1.
     - none
   * - ``SWAP`` and ``CLEAR`` in one write
     - Both commands are taken, each by its rule.
     - ``window``
   * - ``CLEAR`` while a clear is pending or running
     - Ignored.
     - ``registers``
   * - ``CLEAR`` while a flush is running
     - The clear waits for the end of the flush.
     - ``registers``
   * - ``CLEAR`` while zero beats are padded after an early
       ``s_axis_tlast``
     - The clear waits for the last padded beat (beat 255). This also
       holds for a ``CLEAR`` performed at the edge before the one that
       takes the early ``s_axis_tlast``. The updates of the dwells that
       the padded beats push out of the FFT arrive behind the clear and
       are applied to the cleared entries.
     - ``map``
   * - Flush due while a clear is pending or running
     - The flush waits until the clear is done and every update queued
       behind it has been written back. It is decided at the edge at which
       ``s_axis_tready`` would otherwise load 1, so ``s_axis_tready`` stays
       low.
     - ``registers``
   * - Clutter updates from several partitions in one cycle
     - Served in partition order 0, 1, 2, 3.
     - every run
   * - ``MAP`` read and the clutter update of the same range cell
     - Served one at a time in arrival order, and the read never sees a
       half-done update. A read that arrives at least one edge before
       the update's request returns the entry before the update. A read
       that arrives in the same cycle follows the update, and one that
       arrives while the update runs waits for its write-back. Both
       return the updated entry, and ``MAP_HI`` is latched from the same
       entry.
     - ``map``
   * - Two dwells on one range cell, in one group or in consecutive
       groups
     - Both updates are applied, one after the other, in the order
       above.
     - ``map``
   * - ``MAP`` read and clear
     - The read returns the entry after all clears and updates served
       before it, in arrival order.
     - ``registers``, ``map``
   * - Clutter update pending when a commanded clear arrives
     - Updates that are queued or running when the clear arrives are
       applied before it, and the clear then sets their entries to 0.
       Their flags come from the entries before the clear. Updates that
       arrive during the clear are applied after it, to the cleared
       entries.
     - ``map``
   * - FIFO write and FIFO read in one cycle
     - The write goes first. The read is issued in the next cycle
       without a write.
     - every run
   * - Settings write during a dwell
     - The dwell keeps the values sampled at its pulse 0. The write
       applies from the next dwell.
     - ``small``
   * - Register access during a core reset
     - An access that reaches its perform edge before the core logic
       enters reset (Resets) is performed then. A later one waits and is
       performed once after the reset ends, on the reset values. A
       ``MAP`` read then also waits for the map clear.
     - ``reset_core``
   * - Register reset during an access
     - ``reg_ack`` drops at once. Whether the access is performed is
       given under Resets.
     - ``reset_reg``
   * - Core reset during a record
     - ``m_axis_tvalid`` drops at once and the FIFO is emptied, so a
       record can end after its first beat. The next beat sent is a
       first beat.
     - ``reset_core``

Resets
======

``core_rst_n`` and ``reg_rst_n`` may be asserted at any time, independently,
and are released through synchronizers inside the block. Both clocks must run
during reset. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - ``core_rst_n`` alone
     - ``reg_rst_n`` alone
   * - Minimum length
     - 16 ``core_clk`` cycles
     - 4 ``reg_clk`` cycles
   * - ``s_axis_tready``
     - Low from assertion, and low after the release during the 2048-cycle map
       clear.
     - Not affected.
   * - ``m_axis_tvalid``
     - Low from assertion. Records in the FIFO, the output stage and the
       partitions are lost.
     - Not affected.
   * - Registers
     - Settings and counters return to their reset values. A pending
       ``SWAP`` or ``CLEAR`` is dropped. The window tables keep their
       contents. A ``WINDOW`` write performed before the reset reaches the
       shadow table, also when its table write falls in the reset.
     - Not affected.
   * - Clutter map
     - Cleared after the release.
     - Not affected.
   * - Record sequence number
     - Restarts at 0.
     - Not affected.
   * - Access in flight
     - Performed if it reaches its perform edge before the core logic
       enters reset, at the third ``core_clk`` edge after the assertion.
       A ``MAP`` read performed then is acknowledged with its data if the
       data returns by that edge, and ``MAP_HI`` still takes its reset
       value. Otherwise the read is performed again after the release,
       behind the map clear. An access that reaches its perform edge
       later waits and is performed once after the release.
     - ``reg_ack`` low from assertion. Performed as described below.

A register reset cuts the handshake, but not an access that has already
reached the core domain:

* An access already performed stays performed.
* An access whose request has already passed the request synchronizer is
  still performed, on the first ``core_clk`` edge after ``reg_rst_n`` falls,
  and is not acknowledged. A ``MAP`` read started there completes in the core
  and latches ``MAP_HI``, and the next access waits until it has returned
  and is performed one edge after the read's return at the earliest, four
  edges after the map controller selects the read.
* An access whose request has not yet passed the synchronizer is not
  performed before the reset ends.

After the release the front end samples ``reg_req`` again, first at the
third ``reg_clk`` edge after ``reg_rst_n`` rises. A master that still holds
``reg_req`` then starts its access again. It is performed again, or for the
first time, and acknowledged normally. A repeated write clears a counter
again and issues a ``SWAP`` or ``CLEAR`` again, so a master should drop
``reg_req`` while ``reg_rst_n`` is low and repeat only an access whose
acknowledge it has not seen.

When both resets are asserted together, both columns apply. A request
that has passed the synchronizer is then performed only if the first
``core_clk`` edge after ``reg_rst_n`` falls comes before the core logic
enters reset, because an access is never performed while the core is in
reset. An
access whose ``reg_req`` rises in the first ``reg_clk`` cycle after a reset
ends is performed normally, once the synchronizers have released.
