=========================
Irbis-DPM design review
=========================

The plan was reviewed before design work by working concrete cases through
it. The first review gave findings R1 to R10. The second review, of the
revised plan, gave cases C1 to C6. The steady-state schedule of a group, the
reuse of the buffer halves, the fit of 64 summed 32-bit fields in 38 bits, the
pin counts, the SRAM read path, the partition strip area and both IR budgets
were recomputed and held. The runs named below are the testbench runs, the
four-state Icarus run after reset and the first synthesis report.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - The root gate enable took only busy and ``smp_wake``. Both are 0 or
       unknown in reset, so gated flops saw no edge, their synchronous resets
       never acted, and after release a random counter or ``res_valid`` sent
       garbage.
     - high
     - The enable register also takes the reset and resets to 1, so the gates
       are open through reset. The partition reset stage is on the ungated
       clock.
     - ``reset_core``, whose last core reset comes while partitions 2 and 3
       hold results and have no other work
   * - R2
     - The kit's SRAM models OR a write into the stored word and the
       ``fakeram7_128x64`` model is an empty stub. The FIFO fails at beat
       257, a map clear changes nothing and smoothing ORs into old values.
     - medium
     - The project's models of the three shapes, in which a write
       replaces the word, are the macros' simulation models.
     - ``workload`` (past 8,200 cycles), ``map`` (a large then a small value)
   * - R3
     - Two gates on one range cell, in one group or in consecutive groups,
       both read the old entry, and the later write-back loses one update.
     - medium
     - The map controller performs each update as one read-modify-write in
       arrival order, in partition order when simultaneous, and returns the
       flag.
     - ``map``
   * - R4
     - A partition timed out by itself while the distributor could still
       deal a beat, so a beat was lost or misframed. A slow flush and mask
       pass kept the partitions busy to cycle 455, through the idle window.
     - high
     - Only the distributor decides a flush, 16 cycles after a group ends,
       with ``s_axis_tready`` low. The flush runs at one step per cycle and
       the mask pass reads in every free cycle, so the drain ends near cycle
       240.
     - ``gaps``, ``workload`` (idle window)
   * - R5
     - At ``FFT_WIDTH`` 16 without a shift the real cross term wraps to
       -2\ :sup:`31`, and unshifted sums need 46 bits.
     - low
     - Each bin-word field is shifted by ``2W - 32`` with rounding and
       saturation. The model takes ``FFT_WIDTH`` as a parameter.
     - ``width``
   * - R6
     - A core reset cleared the crossing's core-side acknowledge and read
       data during a handshake. The read returned 0, or a missed short
       acknowledge made the access happen twice.
     - medium
     - The core-side crossing flops take the register reset. A core reset
       only holds the access off, and it is then performed once.
     - ``reset_core``, ``reset_both``
   * - R7
     - Rewriting the window table takes about 1,400 cycles, so about 22
       dwells got mixed windows. A clear commanded mid-group let earlier
       write-backs land after it.
     - medium
     - Shadow and active window tables with a swap at the next beat 0. The
       clear runs inside the map controller, in arrival order with the
       updates.
     - ``window``, ``map``
   * - R8
     - ``s_axis_tready`` from a flop is still 1 at the first edge at which
       the reset acts, so a beat is accepted and lost.
     - low
     - ``s_axis_tready`` and ``reg_ack`` are forced low by the asynchronously
       asserted synchronized reset.
     - ``reset_core``, ``reset_reg``, ``reset_both``
   * - R9
     - The CORDIC and three or four logarithms in series take 65 to 81
       cycles per gate. The backlog grows every group and partition 3's
       result is overwritten by group 8.
     - medium
     - A logarithm engine runs beside the CORDIC, at most 60 cycles per gate
       with the result transfer.
     - ``workload`` (cycles per gate)
   * - R10
     - A synchronous reset on the 4,536 FFT delay-line flops of a partition
       costs as many reset gates (264 um\ :sup:`2`), which would force
       ``FFT_WIDTH`` down.
     - low
     - Only control, valid and count flops take a reset.
     - first synthesis report, four-state Icarus run after reset
   * - C1
     - A mask pass can end while the previous result still waits for the
       moment unit, which serves partition 3 up to 180 cycles after partition
       0. With the sums kept in the result register, one of the two results
       was lost.
     - high
     - A result register separate from the accumulators. Finished sums wait
       in the accumulators while it is full, and the next mask pass waits.
     - ``workload``, ``gaps``
   * - C2
     - A commanded clear takes 2048 cycles, about eight groups. With samples
       still flowing, updates queued behind it, write passes waited for their
       flags and later dwells overwrote buffer halves before their mask pass.
     - high
     - The clear waits for a running flush, then holds ``s_axis_tready`` low
       until it is done and no update is queued. Flush decisions wait
       meanwhile.
     - ``map``
   * - C3
     - Busy counted a held result and a stalled partial dwell, so a
       partition whose input paused inside a group kept its root gate open
       through the idle window.
     - medium
     - Busy is raised by pending activity only.
     - ``workload`` (idle window), ``gaps``
   * - C4
     - After an early ``s_axis_tlast`` the partitions held partial dwells,
       so the FFT block phase slipped and all later dwells were
       framed wrongly.
     - high
     - The distributor pads the group to beat 255 with zero beats, holding
       ``s_axis_tready`` low, and marks the dwells bad. ``FRAME_ERRORS``
       counts the group.
     - ``framing``
   * - C5
     - The map controller used the gain and smoothing registers current at
       the update, while threshold and notch were sampled at the dwell
       start, so a register write in between mixed settings within one
       dwell.
     - low
     - The partition sends the gain and smoothing sampled at pulse 0 with
       its map request.
     - ``small`` (smoothing and gain rewritten about 100 cycles into a
       dwell)
   * - C6
     - ``m_axis_tvalid`` from a flop is still 1 at the first edge at which
       the core reset acts, so the sink takes a beat from a FIFO that is
       being reset.
     - low
     - ``m_axis_tvalid`` is forced low by the asynchronously asserted
       synchronized core reset.
     - ``reset_core``, ``reset_both``
