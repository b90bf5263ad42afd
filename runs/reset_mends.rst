=========================================
Swap, map read and core reset mends (RTL)
=========================================

Three faults at the top were mended in one RTL change after release 1.0
(commits ea185ea, 8bbff6a and cd6d744). The latencies, port edges and record
timing of the specification are kept, and the partition's RTL is unchanged.

Faults and mends
================

Swap dropped by a core reset. The distributor copied the shadow table into
the active table in every cycle at beat 0 while a swap was pending, so that
the last copy was the one at the group start. A core reset drops the pending
swap but could not undo the copies already made, and every later group was
windowed by the dropped table. The active table now takes the shadow table
one edge after the edge that accepts beat 0 with a swap due
(``u_dist.table_copy_q``). Beat 0 and beat 1 read the shadow table in the
meantime, and a table write that falls at beat 0 with a swap due waits one
edge, so that the copy still takes the shadow table as it stood at the
accepting edge.

Map read cut by a register reset. The map controller took the range cell of
a ``MAP`` read from ``access_addr``, the ``reg_clk`` register ``addr_q``, when
it selected the read, up to some 2,070 core cycles after the perform edge.
Once a register reset has dropped the request, ``addr_q`` loads ``reg_addr``
at every ``reg_clk`` edge, so the read took another cell, or a mix of two.
The cell is now held in ``map_cell_q`` from the perform edge. No other core
logic uses the address or the write data after that edge, and the crossing
waiver of ``access_addr`` in ``signoff/dpm_top.toml`` says so.

Core reset race at the register crossing. ``u_core_rst_sync`` cleared the
core domain's synchronous reset asynchronously, so the flops that perform a
write (``u_regs.win_write_q``) and the ones that acknowledge it
(``u_reg_port.core_ack_q``) could see its fall at different edges, while the
window tables and the crossing outlive the reset. The synchronizer now samples
``core_rst_n`` through two flops without a reset (``SAMPLED``), so the core
logic enters reset at the third edge after the fall and leaves it at ``r`` as
before. The pin copies keep an asynchronous two-flop chain of their own. An
access whose perform edge falls in the two edges before the logic enters
reset is now performed and acknowledged then, which the interface states.

Tests
=====

Each test was seen to fail on the RTL of commit 523769a (release 1.0's RTL)
and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test
     - RTL of 523769a
     - Mended RTL
   * - ``window`` run, last group after a swap dropped by a 20-cycle core
       reset
     - ``ERROR m_axis beat 296 (record 148) mismatch: expected tdata
       000018b400040001 ... got tdata 000018250009c001``, 8 errors, all in
       records 148 to 151
     - pass (first record ``0x000018b400040001``, ``0x0000d73e000102d5``)
   * - ``reset_reg`` run, ``MAP`` read of cell 0x010 cut by a register reset
       behind a clear and four updates, then ``MAP_HI``
     - ``ERROR reg cycle 2073: read of 000c (access 102) expected
       00000040, got 00000000``
     - pass
   * - ``make reset-race``, core reset 10 ps before the perform edge of a
       ``WINDOW[5]`` write, register port's reset copy 30 ps late
     - write acknowledged, ``WINDOW[5]`` reads 0x1111 after the reset;
       ``1 passed, 1 failed``
     - ``2 passed, 0 failed``

The model's core logic takes the sampled reset and its pins the asynchronous
one, and the ``reset_core`` vectors follow from that. The other nine runs'
vectors are unchanged. The model unit test of an access held by a core reset
now asserts the reset two edges earlier, and a new unit test covers a read
performed in the two edges before the logic enters reset (it fails on the
model with the asynchronous reset).

Trials
======

Two trials ran the top's flow on the partition's placed views
(``ABSTRACT_SOURCE=3_place``, 6 threads) in scratch clones. They are not
results of the design; they decided the structure.

- copy-flag-trial-a: the first form of the copy flag loaded
  ``table_swap_due & take_real`` and was anchored beside the take copy. Its input path went from the take copy to the
  table area and back, and placement read -21.44 ps at SS on it::

     u_dist.table_took_q$_DFF_P_/QN ... wire3861/Y 347.18 ... _23380_/Y (AO221x1) 536.71
     ... wire3770/Y 756.81 ... u_dist.table_copy_q$_DFF_P_/D 875.89   -21.44 slack (VIOLATED)

  The flag now takes the distributor's own group start, which the table copies
  of the beat index equal, and is placed with the distributor. Placement then
  read +10.04 ps worst setup (tns 0) (copy-flag-trial-b).
- crossings-floorplan-trial: with the pin copies fed from the sampled pair,
  ``signoff run --only crossings`` on the floorplan netlist failed ``reset/core_rst_n``: stage 1 of
  2 (``u_core_rst_sync.pin_q[0]``) must feed one flip-flop and nothing else.
  With their own asynchronous chain it passed (10 crossings). The other
  failures of that run name scan ports that the floorplan netlist has not yet
  stitched, and are left to the crossings check on the final database.
- cts-3place-trial: the first trial went on to the clock tree, which failed: the placed
  partition's views give its clock pins 6,325 ps of insertion, the top's
  balance delayed its own tree towards that, and hold repair stopped at the
  buffer limit (RSZ-0060, 17,399 buffers, hold -1,206 ps at ``u_moment``). Views
  of a placed partition serve the top's placement only.

Function sign-off of the top on commit cd6d744 (run function-cd6d744, ``signoff run
signoff/dpm_top.toml --only lock,design,bench,coverage,mutants -j 3``): PASS,
16 of 16 bench items, lines 99.08% (1,075 of 1,085), branches 98.01% (394 of
402), mutants 27 of 30 and 16 of 20 in control, with the survivors 9, 17, 23,
94, 99, 101 and 102 of runs/mutants.rst. The two uncovered branches of
``dpm_reset_sync`` are its scan bypass.
