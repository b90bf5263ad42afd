=========================
Irbis-DPM specification
=========================

Irbis-DPM is the spectral moment engine of a digital-array weather radar
processor. It takes corner-turned dwells of dual-polarization samples, forms
the Doppler spectrum of each range gate, removes noise and ground clutter
bins and reduces what remains to four moments per gate: differential
reflectivity (ZDR), correlation, differential phase and total power. Four
identical partitions (``dpm_part``) do the spectral work. The top
(``dpm_top``) deals the samples out, keeps the clutter map, computes the
moments and queues the records.

The block is built on ASAP7 for a 909 ps ``core_clk`` (1.1 GHz) and signed off
at SS, 0.63 V, 100 C, with hold also checked at FF. The ports, the record and
register formats and the rules seen at the ports are given in the Irbis-DPM
interface document. Memory layouts are given in the Irbis-DPM memory map.

Data flow
=========

A beat of ``s_axis_tdata`` carries one H/V sample pair with 16-bit I and Q
parts. The upstream corner turn interleaves four dwells into a group of 256
beats, so beat ``b`` of a group is pulse ``b / 4`` of the gate for partition
``b % 4``. The block accepts one beat per cycle and the distributor deals the
beats in turn, so each partition takes one beat every four cycles, together
with its window coefficient. Each partition windows its samples, runs them
through one streaming FFT shared by H and V, forms the spectral products of
each bin, writes them into its spectra buffer and then reads the dwell back to
sum the bins that pass the noise and clutter masks. The moment unit takes the
four partitions' results in turn and the formatter writes two beats per gate
into the output FIFO, which drives ``m_axis_``.

A partition handles one gate every 256 cycles and the block four gates every
256 cycles. The throughput does not depend on ``FFT_WIDTH``.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Instance
     - Module
     - Work
   * - ``u_dist``
     - ``dpm_distributor``
     - Registers ``s_axis_`` at the west pins, checks framing, deals beats in
       turn with their window coefficient and range cell, raises
       ``smp_wake`` ahead of each transfer into a partition and decides
       flushes. Holds the shadow and active window tables.
   * - ``u_part0`` to ``u_part3``
     - ``dpm_part``
     - Spectral work of one gate every 256 cycles.
   * - ``u_map``
     - ``dpm_map_ctrl``
     - Clutter map of 4,096 range cells in two ``fakeram7_2048x39``
       (``u_map_ram0``, ``u_map_ram1``). Performs each clutter update as one
       read-modify-write, serves register map reads and clears the map.
   * - ``u_moment``
     - ``dpm_moment``
     - One iterative unit shared by the partitions. A CORDIC in vectoring
       mode gives phase and cross-power magnitude while a logarithm engine
       beside it gives the five logarithms.
   * - ``u_fmt``
     - ``dpm_formatter``
     - Packs each gate into two record beats and applies the drop rule.
   * - ``u_fifo``
     - ``dpm_out_fifo``
     - 256 x 64 FIFO (``u_fifo_ram``, ``fakeram_256x64``) and the
       two-entry output stage that drives ``m_axis_`` from flops.
   * - ``u_regs``
     - ``dpm_regs``
     - Register block in the ``core_clk`` domain: settings, commands,
       status, counters, window access and map access.
   * - ``u_reg_port``
     - ``dpm_reg_port``
     - ``reg_clk`` front end of the register port and the handshake crossing
       into the core domain.

Partition units
---------------

The units follow the data from west to east.

.. list-table::
   :header-rows: 1
   :widths: 18 54 28

   * - Unit
     - Work
     - Rate
   * - Window (``dpm_window``)
     - Multiplies the four parts of a sample by ``smp_coef`` and rounds them
       to ``FFT_WIDTH`` bits.
     - one sample pair every four cycles
   * - FFT (``dpm_fft``)
     - 64-point radix-2\ :sup:`2` single-path delay feedback FFT with H and V
       interleaved in each delay line and full-rate twiddle multipliers after
       the second and fourth butterfly stages. Bins leave in bit-reversed
       order.
     - one step per cycle at most, one step every two cycles in operation
   * - Spectral products (``dpm_products``)
     - Forms ``|H|^2``, ``|V|^2`` and ``H.V*`` per bin and scales, rounds
       and saturates them into a 128-bit bin word.
     - one bin every four cycles, every two during a flush
   * - Write pass (``dpm_write_pass``)
     - Writes bin words into the spectra buffer, forms the noise floor and
       zero-Doppler power and requests the clutter update.
     - as bins arrive
   * - Mask and sum (``dpm_mask_sum``)
     - Reads the dwell back, masks bins under the noise threshold and
       clutter-notched bins, adds the rest into four 40-bit sums and a count.
     - one bin in every cycle without a write
   * - Result register
     - Holds sums, count, range cell, clutter flag and noise floor until the
       moment unit takes them.
     - one result every 256 cycles

``FFT_WIDTH`` is a parameter of ``dpm_part``, accepted from 16 to 20 and set
to 16. It is never overridden at instantiation, so all partitions have the
same width. The width is chosen after the first synthesis as the accepted
value whose cell count comes nearest to the budget of 27,000 cells per
partition. At 18 the first synthesis gave about 51,800 cells per partition.
The FFT registers, the twiddle multipliers and the product multipliers all
shrink with the width, so the nearest value is the smallest one, 16.

Arithmetic
==========

The reference model (``model/dpm_model.py``) follows these definitions bit for
bit. ``W`` stands for ``FFT_WIDTH``. On signed values ``>>`` is an arithmetic
shift that rounds towards minus infinity. ``sat_W(x)`` clamps ``x`` to
``[-2^(W-1), 2^(W-1)-1]`` and ``sat16`` to the 16-bit signed range. ``bitrev6``
reverses six bits.

Window
------

Each part ``x`` (H_I, H_Q, V_I, V_Q, 16-bit signed) is multiplied by the
coefficient ``c`` of its pulse (16-bit unsigned, value ``c / 65536``)::

    y = (x * c + 2^(31-W)) >> (32-W)

The result is W-bit signed and cannot overflow.

FFT
---

The FFT is a radix-2\ :sup:`2` decimation-in-frequency transform of 64
complex points, computed for H and V separately. The input array ``x[0..63]``
holds the windowed pulses 0 to 63 with ``re = I`` and ``im = Q``. Each
butterfly output is halved with rounding::

    rs(s) = sat_W((s + 1) >> 1)

Three stage pairs run on spans ``N = 64, 16, 4``. For the pair on span ``N``
the array is split into blocks of ``N`` consecutive positions. Positions below
count from the start of the block, with ``h = N/2`` and ``q = N/4``::

    BF2I   for n in 0..h-1:
               a = x[n], b = x[n+h]
               x[n] = rs(a + b), x[n+h] = rs(a - b)

    BF2II  for u in 0..1, for n in 0..q-1:
               a = x[u*h + n], b = x[u*h + n + q]
               if u == 1: b = (b.im, -b.re)
               x[u*h + n] = rs(a + b), x[u*h + n + q] = rs(a - b)

    twiddle (spans 64 and 16 only)
           position u*h + g*q + n (u, g in 0..1, n in 0..q-1)
           is multiplied by T(e), e = (64/N) * n * (u + 2*g)

Additions and subtractions act on both components. The rotation by ``-j`` in
BF2II is exact and is not saturated. The twiddle factors are 18-bit signed
with 1.0 = 65536::

    wr = floor(cos(2*pi*e/64) * 65536 + 0.5)
    wi = floor(-sin(2*pi*e/64) * 65536 + 0.5)
    re = sat_W((a.re*wr - a.im*wi + 32768) >> 16)
    im = sat_W((a.re*wi + a.im*wr + 32768) >> 16)

After the three pairs, position ``p`` holds bin ``k = bitrev6(p)``. The
hardware emits positions 0 to 63 in order, with H and V of one position on
consecutive steps (H first).

Bin word
--------

For bin ``k`` with ``H = (hr, hi)`` and ``V = (vr, vi)`` the exact products
are::

    hh = hr^2 + hi^2
    vv = vr^2 + vi^2
    re = hr*vr + hi*vi
    im = hi*vr - hr*vi

Each is scaled by ``s = 2W - 32``. When ``s > 0`` the scaled value is
``(x + 2^(s-1)) >> s``, and when ``s = 0`` it is ``x`` itself. Then ``hh`` and
``vv`` saturate to ``[0, 2^32-1]`` and ``re`` and ``im`` to
``[-2^31, 2^31-1]``. The bin word is ``{im, re, vv, hh}`` with ``hh`` in bits
[31:0].

.. list-table:: Width-dependent shifts
   :header-rows: 1

   * - ``FFT_WIDTH``
     - Window shift ``32-W``
     - Bin-word shift ``s``
   * - 16
     - 16
     - 0
   * - 18
     - 14
     - 4
   * - 20
     - 12
     - 8

With these shifts ``hh``, ``vv`` and ``im`` stay inside their ranges at any
width. Only ``re`` can reach ``2^31``, when all four parts of the bin equal
``-2^(W-1)``, and it then saturates to ``2^31-1``. At a width of 16 there is
no shift, and without the saturation that value would wrap to ``-2^31``.

The saturation of ``re`` cannot be reached from the ports. The window output
is at least ``-2^(W-1)+1``, and a butterfly or twiddle output has both parts
at ``-2^(W-1)`` only if its inputs already have, so no bin reaches that value.
The testbench therefore exercises the butterfly and twiddle saturation but
not this one.

Noise floor and zero-Doppler power
----------------------------------

The write pass forms the total power ``tp(k) = hh(k) + vv(k)`` (33 bits) of
each bin and the eight segment sums ``S_s``, each over bins ``8s`` to
``8s+7`` (36 bits)::

    noise = (min over s of S_s) >> 3      (33 bits)
    P0    = tp(0)

Clutter map update
------------------

A map entry is ``{flag, power[37:0]}`` and is zero after a clear. For an
update request with range cell ``c``, zero-Doppler power ``P0``, noise floor
``noise``, gain ``g`` and smoothing shift ``a``::

    old  = entry(c).power
    d    = P0 - old                       (39-bit signed)
    new  = old + (d >> a)
    flag = 16 * new > g * noise
    entry(c) = {flag, new}

The flag is returned to the requesting partition.

Mask and sum
------------

The dwell's threshold ``thr`` and notch width ``w`` are the values of
``cfg_noise_thr`` and ``cfg_notch`` sampled at the dwell start. Bin ``k`` is
summed if::

    16 * tp(k) >= thr * noise   and   not (flag and min(k, 64-k) < w)

A notch width of 0 removes no bin. The sums ``sum_hh`` and ``sum_vv`` are
40-bit unsigned and ``sum_re`` and ``sum_im`` 40-bit signed. The count is the
number of summed bins (0 to 64). Sixty-four 32-bit fields need at most 38
bits, so the sums never overflow.

Logarithm
---------

``L(x)`` is a base-2 logarithm with eight fraction bits, for ``x`` unsigned
up to 42 bits. ``L(0) = 0``. Otherwise, with ``e`` the index of the most
significant one (0 to 41)::

    m = x << (15 - e)        if e <= 15
    m = x >> (e - 15)        otherwise (truncating, 16 bits, bit 15 set)
    for i in 1..8:
        m = (m * m) >> 15
        if m >= 65536: bit_i = 1, m = m >> 1
        else:          bit_i = 0
    L = e * 256 + {bit_1 .. bit_8}

``bit_1`` is the most significant fraction bit.

CORDIC
------

The CORDIC runs in vectoring mode on ``X = sum_re`` and ``Y = sum_im`` in
42-bit signed registers, with the angle ``z`` in 1/65536 of a turn (modulo
2\ :sup:`16`)::

    z = 0
    if X < 0: X = -X, Y = -Y, z = 32768
    for i in 0..15:
        if Y >= 0: (X, Y, z) = (X + (Y >> i), Y - (X >> i), z + A_i)
        else:      (X, Y, z) = (X - (Y >> i), Y + (X >> i), z - A_i)

Each step uses the X and Y of the step before on its right-hand side. The
magnitude is ``M = X`` and the phase ``z`` after the last step. The angles are
``A_i = floor(atan(2^-i) * 65536 / (2*pi) + 0.5)``:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A_i
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1
     - 1
     - 0

Moments
-------

::

    Lhh  = L(sum_hh)
    Lvv  = L(sum_vv)
    Lp   = L(sum_hh + sum_vv)
    Lm   = L(M)
    Ln   = L(noise)
    zdr  = Lhh - Lvv                                  (16-bit signed)
    corr = sat16(Lm - 184 - ((Lhh + Lvv) >> 1))

The constant 184 is ``256 * log2(K)`` rounded, where ``K = 1.64676`` is the
gain of the 16 CORDIC steps, so ``corr`` is the logarithm of the correlation
magnitude without that gain. The record layout is given in the Irbis-DPM
interface document.

Operation
=========

Distributor
-----------

Beat ``b`` (0 to 255) of a group goes to partition ``b % 4`` as pulse
``b / 4`` with coefficient ``active_table[b / 4]``. The range cell of
partition ``p``'s dwell is the ``s_axis_tuser`` of beat ``p``, which is the
dwell's pulse 0. A group ends normally when beat 255 carries
``s_axis_tlast``.

An early ``s_axis_tlast`` on beat ``b < 255`` is a framing error. Beats 0 to
``b`` are dealt, then the distributor holds ``s_axis_tready`` low and deals
zero beats (data 0, coefficient 0) for beats ``b+1`` to 255, one per cycle.
This keeps the FFT block phase of all partitions aligned. The group is marked
bad and ``FRAME_ERRORS`` increments. The next accepted beat is beat 0 of a new
group.

A missing ``s_axis_tlast`` on beat 255 is also a framing error. The group is
marked bad, ``FRAME_ERRORS`` increments, and beats are then accepted and
discarded up to and including the next beat with ``s_axis_tlast``. The beat
after it is beat 0 of a new group. Discarded beats end no group, so they arm
no flush.

``smp_end`` and ``smp_good`` go to all four partitions once the group's last
beat (255, real or padded) has been dealt and before any beat of the next group
reaches a partition. A bad dwell gives no record and no map update.

Writes to the window table go to the shadow table. A swap command copies the
shadow table into the active table with the acceptance of the next beat 0, so
one group never mixes two windows. A command written while no group is in
progress applies to the next group. Neither table has a reset.

Flush
-----

The last dwell of a burst stays inside the FFT pipeline until 126 further
steps push it out. After a group has ended (its last beat dealt, a bad group
included) and no beat has been accepted for 16 consecutive cycles, the
distributor holds ``s_axis_tready`` low and sends ``smp_flush`` to all four
partitions. Each partition feeds 64 zero sample pairs (128 FFT steps) at one
step per cycle, tagged as a flush block so that the FFT block phase stays
aligned, and reports ``smp_flush_done`` once all steps have entered the FFT.
The flush block gives no bin words. ``s_axis_tready`` returns high once all
four partitions have reported. Only one flush follows an ended group, and
``FLUSHES`` counts them. A flush decision waits while a commanded map clear
is pending or running.

Sustained input has no gaps, so it never causes a flush. A gap longer than 16
cycles at a group boundary costs one flush, about 130 cycles with
``s_axis_tready`` low.

Partition
---------

The FFT is valid-driven. Each stage advances only when a step arrives, so a
gap only stalls it. The two steps of one sample pair (H, then V) enter on
consecutive cycles. Output step ``m`` (0 to 127) of block ``B`` leaves the FFT
when input step ``128*B + m + 126`` has entered, plus the fixed pipeline
latency ``P_FFT``. Output steps belong to the block named by their tag. A
flush block is tagged when its first step enters and gives no bin words.

The write pass writes each bin word of a dwell as soon as it is ready, and a
write has priority over a read at the buffer. When the last bin has been
written and the noise floor is complete, the write pass looks up whether the
dwell is good. A good dwell raises ``cm_req`` with its range cell, ``P0``,
noise floor and the gain and smoothing shift sampled for it, and the
partition holds them until ``cm_done`` returns the flag. A bad dwell ends
there with no update and no result, although its bins were written like
those of a good dwell and take the same write cycles.

The decision holds wherever the input pauses. The last bin of a dwell leaves
the FFT only after pulse 62 of the next block has entered, and the dwell's
``smp_end`` always reaches the partition before any sample or flush step of
the next block.

The mask pass of a dwell starts when its flag has returned, the previous mask
pass is complete and the accumulators are free. It reads bins ``k = 0`` to 63
in order, one read in every cycle without a pending write. A bin reaches the
sums four cycles after its read address is issued (address register, SRAM
access, data register, mask decision and add). When the pass ends, the sums
move into the result register if it is empty. Otherwise they wait in the
accumulators and the next mask pass waits behind them.

The settings ``thr``, gain, smoothing shift and notch width are sampled when
pulse 0 of a dwell enters the partition and travel with the dwell.

Clutter map controller
----------------------

The map controller serves partition updates (``cm_req``), register map reads
and clears one at a time in arrival order. Requests arriving in the same cycle
are served in the order partition 0, 1, 2, 3, then the register read, then
the clear. An
update takes 5 cycles and a map read takes 2. Because each update is one
read-modify-write in this order, two gates on one range cell, in one group or
in consecutive groups, both count.

The arbiter has six sources (four partitions, the register read and the
clear). For each source it holds a pending bit and the set of pending sources
that arrived before it (``blocked_q``). The oldest pending source is the one
whose set is empty, and its one-hot ``head`` bit selects the operation
directly.

The selection edge loads only the stage flag, the partition number
(``part_q``, with a one-hot copy), the range cell (``cell_q``), which addresses
the read, and the smoothing shift ``a``. The power, noise floor and gain of an
update are taken one edge later from the partition's ``cm_`` outputs through
a mux on the one-hot copy. This relies on the partition holding them from
``cm_req`` until ``cm_done``, and keeps the arbiter off the wide request mux.

.. list-table:: Update stages
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Stage
     - Operation
   * - 1
     - read
     - bank read at ``cell_q``. Noise floor, gain, ``P0 >> a`` and the low
       ``a`` bits of ``P0`` are loaded at the end of the cycle.
   * - 2
     - data
     - ``old``, ``P0 >> a`` and ``old >> a`` reduced to a carry-save pair and
       the borrow of the low bits, ``g * noise`` as a carry-save pair,
       ``wake`` to the partition
   * - 3
     - new value
     - ``new`` and ``(g * noise) >> 4`` added out
   * - 4
     - difference
     - ``flag = new > (g * noise) >> 4``
   * - 5
     - write-back
     - ``{flag, new}`` written, ``cm_done`` and ``cm_flag`` loaded at the end
       of the cycle

After a core reset the controller clears both banks, one address per cycle
for 2048 cycles, and ``s_axis_tready`` stays low meanwhile. Requests wait
behind the clear. The clear counts as selected at edge ``r - 1`` (``r`` as in
the Port edges table), so a request waiting behind it is selected at
``r + 2047``.

A commanded clear (``CTRL.CLEAR``) first waits for a running flush to end and
for the zero beats padded after an early ``s_axis_tlast``. A ``CLEAR``
performed at the edge before the one that takes an early ``s_axis_tlast`` also
waits for the padded beats, and a clear that waits for them starts at the edge
that deals padded beat 255. Otherwise a ``CLEAR`` performed at edge ``p``
starts the clear at ``p + 1``, or at ``e + 136`` when it waits for a flush
decided at edge ``e``. Its request reaches the map controller one edge after
the start. ``s_axis_tready`` is low from ``p + 1``, requests already queued are
served, the clear runs for 2048 cycles and requests queued meanwhile follow it.
``s_axis_tready`` returns high, and flushes may start again, once the clear is
done and every update queued behind it has been written back. It loads 1 at
the later of ``C + 2050`` and ``U + 7``, where ``C`` is the edge that selects
the clear and ``U`` the edge that selects the last update served behind it.

A flush and the padded beats move the FFT on with the input held. A clear
started during either would let the next dwells end their write pass while the
updates of the dwells before them wait behind the clear, and a buffer half
would then be overwritten before its mask pass. Once the clear has started, no
beat is taken or padded and no flush starts until ``s_axis_tready`` returns
high, so a dwell whose update waits behind the clear is never followed into
the write pass by the next dwell of its partition. A ``CLEAR`` written while a
clear is pending or running is ignored.

Moment unit, formatter and FIFO
-------------------------------

The moment unit takes results in partition order 0, 1, 2, 3, 0 and so on. The
take of partition ``p`` happens at ``max(R + 4, T_prev + 60)``, where ``R`` is
the cycle at which ``p``'s ``res_valid`` output register rose and ``T_prev``
the previous take. Takes are at least 60 cycles apart, so a round of four
fits in the 256 cycles of one group. ``mom_valid`` follows the take
by a fixed number of cycles. The formatter writes record beat 0 into the FIFO
in the cycle after ``mom_valid`` and beat 1 in the cycle after that.

At the write cycle of beat 0, if fewer than two FIFO entries are free, the
record is dropped (neither beat written) and ``DROPS`` increments. Otherwise
both beats are written and ``RECORDS`` increments. The record sequence number
counts every record formed, dropped ones included.

The FIFO has a single port and writes have priority. A read is issued in a
cycle with no write when the FIFO is not empty and the output stage occupancy
plus the reads in flight is less than two, judged on the registered state
before the edge. The read data enters the two-entry output stage one cycle
later. The output stage drives ``m_axis_`` from flops, and
``m_axis_tlast`` is 1 on every second beat sent.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 54

   * - Memory
     - Macro
     - Count
     - Organization
   * - Spectra buffer
     - ``fakeram7_128x64``
     - 2 per partition, 8 in all
     - one 128-bit bank of 128 words, address ``{dwell parity, bin}``, low
       half in ``u_spec_lo`` and high half in ``u_spec_hi``
   * - Clutter map
     - ``fakeram7_2048x39``
     - 2
     - 4,096 range cells, bank selected by range cell bit 0, entry
       ``{flag, power[37:0]}``
   * - Output FIFO
     - ``fakeram_256x64``
     - 1
     - 256 beats of 64 bits

The block has 11 macros. The bit-level layouts are given in the Irbis-DPM
memory map.

The memory release withdrew the 64-word by 256-bit single-port shape that held
the spectra buffer as bin pairs written and read on alternate cycles. The
buffer is rebanked onto two ``fakeram7_128x64`` per partition. Each macro
holds one half of each bin word of both dwells, so the pair has the capacity
of the withdrawn shape, and a 128-bit read takes one access of both macros
with the same address. The read path therefore has no bank mux, and the
read-to-sum latency stays at 4 cycles against the specification's bound of 5.
The build removes the withdrawn shape from a run-time copy of the platform.

One bin word is written in one cycle. The write pass needs at most one cycle
in two (during a flush) and one in four otherwise, so the mask pass reads at
least one bin every two cycles and finishes a dwell within 128 cycles.
Successive dwells use alternate halves of the buffer, and a dwell's mask pass
completes long before the dwell after next writes the same half.

Each macro sits behind a wrapper in ``rtl/common`` that holds the chip enable
low while ``scan_en`` is 1. The kit's model of ``fakeram7_128x64`` is an empty
stub and its models of the other two shapes OR each write into the stored
word, so the project simulates all three from models in ``models/``,
in which a write replaces the word.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 909 ps (10 ns in shift)
     - partitions, distributor, map controller, moment unit, formatter,
       FIFO, register block, core side of the register crossing
   * - ``reg_clk``
     - 5 ns (10 ns in shift)
     - front end of the register port

The clocks are asynchronous to each other. The setup uncertainty is 30 ps and
the hold uncertainty 8 ps. The skew of ``core_clk`` is at most 100 ps across
the hierarchy, measured flat. Two modes are timed: ``func`` and ``shift``.

Clock trees
-----------

The skew budget is split between the levels: at most 50 ps among the clock
pins inside a partition, and 50 ps for the top's registers and the four
partitions' clock pin arrivals around the partitions' registers.

A partition's ``core_clk`` enters at the middle of its west edge. The root
clock gate and its enable register stand at the pin, and the ungated port
registers hang on the net ahead of the gate. Behind the root gate, the tree
builder makes one tree for the ungated registers and one for the branch clock
gates and the two SRAMs, and each gate gets a tree of its own. The strip holds
about 8,000 clock pins over 265 by 55 um, about 0.55 per um\ :sup:`2`. The tree
settings follow from that density:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Setting
     - Value
     - Reason
   * - Leaf cluster
     - 30 sinks, 40 um
     - 30 sinks span about 8 um, so the diameter never binds, and the
       largest branch (2,089 registers) needs one level fewer than with 20
   * - Tree and leaf buffer
     - ``BUFx16f``
     - drives a 30-sink leaf (about 25 fF with its wire) under 30 ps of slew
   * - Root buffer
     - ``BUFx24``
     - the 265 um run east from the pin
   * - Clock wire estimate
     - M5
     - the tree is routed on M4 to M6, and the platform's clock estimate
       (51 ohm/um) is well above M5's 19 ohm/um
   * - Root gate
     - ``ICGx4``
     - the smallest gate gave 65 to 77 ps of slew into the whole tree
   * - Branch gates
     - ``ICGx3``
     - each drives a tree of its own
   * - Balance
     - measured, ``BUFx6f`` steps
     - over the whole tree, the port registers ahead of the root gate
       included

The tree builder balances the gated branches against the ungated tree from its
own estimate, which left the branches 74 ps apart and the clock pins 113 ps
apart in route-part-e. Its delay buffers are therefore removed once the tree is
built. The flow then measures the mean arrival of every leaf net at SS on the
same wire estimate that timing repair uses, and works down from the root:
each tree cell gets as many ``BUFx6f`` ahead of it as fit below the latest
leaf under it, where no cell above it was delayed in the same pass. A leaf net
that also feeds clock gates is delayed at its register pins alone. The largest
branch (FFT stage 1, behind two gates and the deepest tree) sets the latency.
The port registers, which are two gates and a whole tree shallower, get the
longest chain (14 buffers, about 257 ps at SS). The balance adds 188 buffers,
and every register has 1 to 15 of them on its clock path.

In route-part-h the clock pins arrive from 410.0 to 442.6 ps at SS (32.6 ps,
mean 424.8 ps, measured from the port with its driving cell on the extracted
routed layout), and the slow timing view gives clock-tree paths of 335.8 to
385.3 ps from the pin. The balance is made at SS only, and TT and FF follow
from the same cells. Note that the balance delays branches by chains of buffers
after the tree is built, which the plan's budget rules out for a designed tree.
A tree with level-matched branches (gates at the leaves or a balanced branch
depth) has not been built.

At the top the partitions' clock pins are kept off the tree builder's net. They
are fed from a trunk of their own along the distributor column: a root buffer
beside the ``core_clk`` pin, a branch buffer between each pair of partitions
and a buffer beside each partition's pin. The tree builder makes the top's own
tree. The trunk and the top's tree share only the port net, so the part of a
cross-boundary clock path that its two ends share is short. A partition's
registers are taken to clock at its pin's arrival plus the midpoint of the
clock-tree paths in its slow timing view, derated by the 5% late derate that
the top's own arrivals carry. The same measured balance then runs over
``core_clk`` with the partition pins counted at that arrival: the tree
builder's delay buffers are removed, the gates are sized to ``ICGx3``, and each
cell from the port down is delayed towards the latest leaf. The top's
registers share the buffers ahead of their tree's root, and the trunk gets
buffers only where a partition is early. As in the partition, the balance is
made at SS only.

That balance reads the placement estimate, which on the routed top put the
leaves behind long tree wires up to 89 ps later than extraction did
(route-top-j; the global-route estimate was further off). The top's ECO stage
therefore balances ``core_clk`` once more on the routed and extracted
database, the same way from the port down towards the latest leaf, with the
buffer delay measured on the extracted chains, before it repairs timing and
routes the design again. Routing every net again moves some paths once more
(route-top-k ended with hold at -5.5 ps and five pins over the slew limit), so
a last stage swaps cells between the kit's threshold-voltage flavours, which
share one footprint and one set of pins: a cell on the data path of an
endpoint below 3 ps of hold goes to a slower flavour, and the driver of a pin
over its slew limit, or a cell on a path below 3 ps of setup, to a faster one.
Each swap stays only where the whole design's timing allows it. The stage
places and routes nothing.

The partition's timing views are written from its routed database with one
corner loaded in each session and from an SDC without the port driving cell.
The timing model gives each input one setup and one hold constraint, taken
without the SDC's derates and at an ideal input edge. At the top the clock-to-
output arcs are derated as cell delays, as in flat timing, but an input's
constraint stands for the partition's own data path less its own clock path,
and the top drove some partition inputs over long wires with edges of up to
579 ps (route-top-k). With views written that way the top met a path into
``u_part3``'s ``cfg_smooth`` inputs with 83 ps to spare that flat timing
missed by 18 ps. Each input's
constraints in the views are therefore tables over the input's transition
(5 to 320 ps), read with the derates, and each input carries the kit's
320 ps transition limit, which the top's repair and sign-off then hold its
drivers to. With these views the top's own timing of that path reads -37 ps
on route-top-k, 19 ps below flat timing's -18 ps with the input's edge at
379 ps, beyond the table.
The views are also written without the SDC's output load, which the model
would count into every clock-to-output arc, and the fast view's output arcs
follow each output's earliest path, since hold binds at FF and the model keeps
one table for each arc (see the integration notes, section Hand-off views).

The only signals between the domains are the register handshake and the
register reset. The request (``reg_clk`` to ``core_clk``) and the acknowledge
(back) each pass a two-flop synchronizer (``dpm_sync2``). Address, write data
and read data are held stable by the sending side while the handshake
qualifies them, so they cross without synchronizers. The core domain uses the
address and write data only at the edge that performs the access. The range
cell of a ``MAP`` read is taken into ``map_cell_q`` at that edge and held
there until the map controller selects the read, because a register reset can
drop the request while the read waits, and the register side then loads new
addresses.

Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low, and each passes a two-flop
``dpm_reset_sync`` in its domain. ``reg_rst_n`` is asserted asynchronously and
released synchronously. A third ``dpm_reset_sync`` brings it into the
``core_clk`` domain for the core-side flops of the register crossing.

``core_rst_n`` is sampled by two flops without a reset, so the core logic
enters reset at the third ``core_clk`` edge after ``core_rst_n`` falls and
leaves it at edge ``r`` (Port edges). Every synchronous reset of the core
domain changes just after a clock edge and is timed like data, so all flops
see it at the same edge. The window tables and the core side of the register
crossing outlive a core reset, and an asynchronous fall would let the flops
that perform a write and those that acknowledge it see the reset at
different edges. The pin copies of the core reset come from a second,
asynchronously cleared two-flop chain in the same synchronizer.

When ``scan_mode`` is 1 the synchronizers pass the raw input through. Their
asynchronously reset flops and the pin copies below are the only flops with
an asynchronous reset. Control, valid and count flops take a synchronous
reset, and datapath and delay-line flops take none, because no valid output
depends on their contents after reset.

The synchronized core reset reaches each partition through one register stage
(``part_rst_n_q``) on the ungated ``core_clk`` at the top, so a partition
leaves reset one cycle after the top. Inside the partition all resets are
synchronous. The partition's root clock gate is opened by its reset (see
Clock gating), so the gated flops see the reset edges.

``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are each the AND of
their flop and a pin copy of the synchronized reset of their domain, taken
from extra synchronizer stages beside the pins and released one or two edges
after the logic's own reset, while the flop is still low. The pin copies
are cleared asynchronously by the raw reset, so no transfer completes after
the reset is asserted, although the core logic enters reset up to three edges
later.

A core reset alone returns all control, valid and count flops of the core
domain to their reset values, which empties the FIFO and the output stage and
restores the settings and counters. The clutter map is cleared in the 2048
cycles after the release. The window tables keep their contents. The core-side
flops of the register crossing are not touched. An access performed before
the core logic enters reset stays performed, and one that reaches the core
later waits and is performed once after the reset. A register reset alone resets the front
end and the core-side crossing flops and nothing else. The effect at the ports
is given in the Irbis-DPM interface document.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Minimum
     - Reason
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - The longest reset path is the partition's: the reset stage at the
       top, the partition's root-gate enable register and the gated flops, at
       most four edges. The other 12 cycles are margin, so each synchronous
       reset in the core domain acts on several edges.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - The front end and the acknowledge synchronizer reset on the first
       ``reg_clk`` edge, and the request synchronizer and the core-side
       acknowledge on the first ``core_clk`` edge. Four cycles give at
       least four ``reg_clk`` edges with the reset asserted, whatever its
       phase, and about 22 ``core_clk`` edges.

Both clocks must run during reset.

Clock gating
============

Each partition has one root clock gate (``dpm_clock_gate``, a latch-based
ICG) beside its ``core_clk`` pin. Its enable register sits on the ungated
clock::

    enable_q <= !rst_n | busy | smp_wake

The register resets to 1 and the reset is part of the OR, so the gate is open
throughout reset. ``busy`` is raised by pending activity only: samples or
steps in the FFT pipeline registers, the product pipeline, the write pass, a
waiting or running clutter request, the mask pass, a flush and a result
transfer in progress. A held result and a stalled partial dwell are not busy,
so a partition whose input pauses in the middle of a group closes its gate.

The top raises ``smp_wake[p]`` from the distributor, the map controller and the
moment unit at the edge two cycles before every transfer into partition ``p``
(sample, ``smp_end``, ``smp_flush``, ``res_take``, ``cm_done``), and is free to
raise it at every other edge. To keep the
path from the ``s_axis_`` pins to one gate, every beat offered on
``s_axis_tvalid`` wakes all four partitions, whether or not it is taken. The enable
register takes it on the next edge, so the root gate is open at the edge that
loads the transfer into the partition's input register. The wake registers are
placed at the partition pins, because these are full-cycle paths across the
partition port that lose the partition's clock insertion delay.

The top gates the moment unit, the formatter and the FIFO control the same
way, each from its busy flag. Synthesis adds clock gates for wide enabled
registers such as the FFT delay lines. All gates are transparent when
``scan_mode`` (``test_enable``) is 1.

Idle gates
----------

The block is idle when no valid sample has been offered for 256 cycles. The
idle power is taken over cycles 256 to 512 after the last valid sample of the
``workload`` run. In that time the partitions have finished the last group and
only pass on their results, while the moment unit and the FIFO turn the
results into records.

The last group ends at edge ``L``, at which its last beat is dealt (beat 255,
real or padded). The flush is decided at ``L + 16`` and its step 125 enters
the FFT at ``L + 147``, which pushes out the last bin of the last dwell at
``L + 161``. The bin word is written at ``L + 168`` and the four clutter
requests are pending at ``L + 172``. The map controller selects the first at
``L + 173`` and the update of partition 3, served last, at ``L + 188``. Its
flag reaches the partition at ``L + 194``, its mask pass reads from
``L + 197`` to ``L + 260``, the sums are complete at ``L + 264`` and the
result register loads at ``L + 265`` if it is empty. The partitions' work on
the group therefore ends at ``L + 265`` at the latest, and the gate passes no
edge for it after ``L + 266``. A map read queued ahead of the updates delays
this by 2 cycles and a commanded clear by the rest of the clear.

From edge ``L + 267`` on, for as long as the block stays idle, the root gates
pass exactly these edges:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Gate
     - Edges passed
   * - partition ``p``
     - ``T + 2`` to ``T + 7`` of each take ``T`` of a result of ``p``, and no
       other edge. ``T + 2`` captures ``res_take``, ``T + 3`` clears
       ``res_valid`` and loads sums that wait in the accumulators, and the
       rest come from the stretched wake. The rule holds from the 73rd edge
       after ``p`` last captured ``cm_done`` (its mask pass ends 71 edges
       after it), and not while a clutter request of ``p`` is outstanding
       (from ``cm_req`` to ``cm_done``).
   * - moment unit, formatter and FIFO (``u_moment_gate``)
     - every edge that follows a cycle in which a partition's ``res_valid``
       is 1 or a record is outstanding, and no other edge. A record is
       outstanding from the edge at which its partition captures
       ``res_take`` until the edge that sends its second beat on ``m_axis_``
       or at which ``DROPS`` counts it, so the gate closes two edges after
       the last beat has been sent.

During a reset every root gate is open, and the rule applies again from the
267th edge after the release.

Scan
====

Scan is full scan with mux-D flops (``SDFH``). ``scan_mode`` makes the clock
gates transparent and bypasses the reset synchronizers, and ``scan_en``
selects shift. In ``shift`` both clocks run at 10 ns, and no chain mixes
domains. The SRAM wrappers hold the chip enable low during shift.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Ports
   * - ``dpm_part``
     - 4, ``core_clk``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
   * - ``dpm_top``, partition ``p``
     - 4 per partition
     - bits ``4p+3`` to ``4p``
   * - ``dpm_top`` logic
     - 2 ``core_clk``, 1 ``reg_clk``
     - bits 16 and 17 (``core_clk``), bit 18 (``reg_clk``)

In the RTL ``scan_out`` is driven low and the top passes the partition bits
through. The flow stitches the chains by location after placement, each in a
band that starts and ends at its pins. Once the clock tree is built, every
chain is regrouped so that it takes the registers of one leaf net of the tree
after another, because a link between two leaves needs a hold buffer. A chain
keeps its registers and its last register, and starts at the register with the
earliest clock among the tenth of the chain nearest ``scan_in``. The top's scan
ports stand at the west end of the south edge, below the distributor column,
where the partitions' scan pins face.

Floorplan
=========

Partition strip
---------------

A partition is a strip about 213 by 46 um. The cell estimate is 27,000 cells
at about 0.17 um\ :sup:`2` each, a mix of scan flops (0.36 um\ :sup:`2`) and
small logic cells (0.06 to 0.2 um\ :sup:`2`), which is about 4,590
um\ :sup:`2`. The two spectra macros (16.72 by 21.6 um) add 722
um\ :sup:`2`. At 54% utilization (cells, taps and macros over the core) the
strip needs about 9,840 um\ :sup:`2`. Its height is set by the two macros
stacked at its east end (43.2 um) and the rows around them, which gives 46 um
(170 rows of 0.27 um), and the length follows as 213 um.

The FFT sits at the west end and the spectra macros at the east end, pins
facing west towards the mask-and-sum logic. The sample ports and the
``core_clk`` pin are on the west edge, and the ``cm_``, ``res_`` and ``cfg_``
ports on the east edge.

Top outline
-----------

The outline is a 3:2 rectangle, first estimated at 306 by 204 um and fixed at
RTL freeze from the measured areas. The four partition strips are stacked
north to south with 4 um channels between them, which is 4 x 46 + 3 x 4 = 196
um, and 4 um at the north and south edges gives the height of 204 um. The
channels hold only the top's clock and repeater buffers and stay well within
the 12 um channel limit. The 3:2 ratio then gives the width of 306 um.

East of the partitions stand the two clutter map macros (20.33 by 166.6 um),
pins facing west, with the map controller in a 12 um channel in front of them.
The register block fills the 37 um above the map strips, next to the register
port pins. The east column holds the moment unit, the FIFO macro (16.72 by
42.0 um) and the record output stage beside the ``m_axis_`` pins. The
distributor is a narrow column west of the partitions. Beside the 213 um
strips the width leaves 93 um for the distributor column, the map controller
channel, the two map strips (40.7 um) and the east column.

The top's 14,000 cells (about 2,380 um\ :sup:`2`) have about 15,700
um\ :sup:`2` outside the partitions and macros, so the top outline is set by
the partition stack and the map strips, not by the top logic. Over the whole
outline the cells and 11 macros fill about 50%.

.. list-table:: Pin sides of ``dpm_top``
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``s_axis_``, ``core_clk`` (mid-height), ``core_rst_n``
   * - east
     - ``m_axis_``
   * - north
     - ``reg_``, ``reg_clk``, ``reg_rst_n``
   * - south
     - ``scan_``

``core_clk`` enters on the west edge at mid-height. Its trunk runs along the
distributor column to the four partition clock pins (see Clocks). The top's own
tree starts beside the pin and is laid out by the tree builder; it is not held
to a branch through the middle channel.

Frozen outline
--------------

The outline is fixed at RTL freeze from the synthesized areas at
``FFT_WIDTH`` = 16. A partition synthesizes to 46,820 cells and 7,046
um\ :sup:`2` with its two macros. At 54% utilization the core needs 13,048
um\ :sup:`2`, and 199 rows (53.73 um) hold the two macros with a row of
margin, so the core is 264.06 um long and the strip is 265.14 by 54.81 um
with its 0.54 um margins. The flow holds this outline, so that a netlist of
the same logic with a slightly different area leaves it alone. The stack of four strips and three 4.05 um
channels is 231.39 um, which with the 2.16 um core margins and one spare row
above and below needs 236.25 um. The columns from west to east need 360.02
um: the core margins, the distributor column (10.8 um), the strips (265.14
um), the map controller channel (11.5 um), the two map strips with the gap
between them (46.66 um) and the east column (21.6 um). At 3:2 the columns set
the height, rounded up to whole 0.27 um rows: 240.03 um, and the width is
360.045 um. (Earlier revisions of this document gave 360.855 by 240.57 um,
which the flow never built.)

.. list-table::
   :header-rows: 1

   * - Level
     - Width
     - Height
     - Area
   * - ``dpm_part``
     - 265.14 um
     - 54.81 um
     - 14,532 um\ :sup:`2`
   * - ``dpm_top``
     - 360.045 um
     - 240.03 um
     - 86,422 um\ :sup:`2`

.. list-table:: Cell counts
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - Corrected plan, from the first synthesis
   * - ``dpm_part``
     - 27,000
     - 46,500 at ``FFT_WIDTH`` = 16
   * - ``dpm_top``
     - 14,000
     - 21,300
   * - Chip (four partitions and the top)
     - 122,000
     - about 207,000

The design is neither padded nor cut to approach either figure.

Beside the 265.14 um strips the width leaves 94.9 um for the core margins,
the distributor column (10.8 um), the map controller channel (11.5 um plus
the spare width), the two map strips (40.7 um with a 6 um gap) and the east
column (21.6 um). The top's own cells (21,119 at synthesis, about 2,820
um\ :sup:`2` besides its three macros) are well inside that room.

Routing layers and power grid
-----------------------------

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
only power. Over the partitions the top has M7 alone, upright, so a top net
that crosses the partition stack rises to M7 in one channel and comes down in
another. The global router closes its own top layer over a block whose
obstructions reach the layer below it, so the top's global routing runs with
M8 as its top layer under an obstruction over the whole die, which leaves M7
open over the partitions and M8 unused; detailed routing then has M7 as its
top layer. A partition's grid has M1 and M2 rails with M5 and M6 straps, and
its supply pins are its M6 straps. The top adds M7 straps over the whole die,
which land on the partitions' M6 pins, and M8 and M9 straps: M7 on a 10.8 um
pitch, M8 on 8.4 um and M9 on 25 um for each rail. The supply is fed from bumps
on M9 at a 50 um pitch for each rail, each rail's bumps on a 50 by 50 um grid
with the VDD grid offset by 25 um in x and y, which gives 35 VSS and 28 VDD
bumps over the outline. These bump locations are the power sources for the IR
analysis: each bump is taken as a 16 um pad on one of its rail's M9 straps and
fed at five points along the strap under it (``scripts/bump_sources.py`` writes
them into the sign-off configuration).

The static IR limit is 2% of 0.63 V (12.6 mV) per rail. Because the drops of
the two levels add, it is shared as 0.6% (3.8 mV) inside a partition and 1.4%
(8.8 mV) at the top. The analysis assumes 1.0 mW for each spectra macro, 0.6
mW for each ``fakeram7_2048x39`` and 0.8 mW for the FIFO macro.

Port timing budgets
===================

.. list-table::
   :header-rows: 1
   :widths: 34 44 11 11

   * - Interface
     - Ports
     - Outside
     - Inside
   * - Samples
     - ``s_axis_`` inputs and ``s_axis_tready``
     - 410 ps
     - 499 ps
   * - Records
     - ``m_axis_`` outputs and ``m_axis_tready``
     - 365 ps
     - 544 ps
   * - Register port
     - ``reg_`` inputs and outputs
     - 2.5 ns
     - 2.5 ns
   * - Other top ports
     - resets, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in
       ``func``
     - 50%
     - 50%
   * - Partition ports
     - every ``dpm_part`` port in ``func``
     - 40% (364 ps)
     - 60% (545 ps)
   * - Scan shift
     - every port in ``shift``
     - 40% (4 ns)
     - 60% (6 ns)

The top's ports are driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.
The input registers of ``s_axis_`` and the output flops of ``m_axis_`` are
placed at the pins. Each partition port is registered on both sides of the
boundary, so every path across it is a flop-to-flop path split 40 to 60. SLVT
cells are limited to 32% of the cells, and flops and clock buffers are LVT.

Latency constants
=================

The reference model reproduces the record timing cycle for cycle from the
constants below. Edges are rising edges of ``core_clk``, and an event at an
edge means that the named flop loads at that edge. These are fixed by rule:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Value
   * - ``smp_wake`` ahead of a transfer into a partition
     - 2 cycles
   * - Partition reset after the top's synchronized reset
     - 1 cycle (``part_rst_n_q``)
   * - FFT output step ``m`` of block ``B``
     - after input step ``128*B + m + 126``, plus ``P_FFT``
   * - Read address to bin in the sums
     - 4 cycles (bound 5)
   * - Idle cycles after a group end before a flush
     - 16
   * - Flush length
     - 128 FFT steps, one per cycle
   * - Map clear
     - 2048 cycles
   * - Map update and map read
     - 5 and 2 cycles
   * - Take of partition ``p``
     - ``max(R + 4, T_prev + 60)``

The pipeline constants are set by the RTL. The names are those of the
``Timing`` class of the reference model, which uses the same values. The
latencies of good dwells do not depend on ``FFT_WIDTH``.

.. list-table:: Pipeline constants
   :header-rows: 1
   :widths: 20 66 14

   * - Name
     - From and to
     - Cycles
   * - ``D_SMP``
     - ``s_axis`` acceptance edge of a beat (or the edge that generates a
       padded beat) to the edge that loads the partition input register.
       The same holds for ``smp_end`` counted from beat 255 and for
       ``smp_flush`` counted from the flush decision.
     - 3
   * - ``LAST_END_DELAY``
     - extra delay of ``smp_end`` at partition 3, so that every partition
       takes it after its pulse 63 and before its next pulse
     - 1
   * - ``D_FFT_IN``
     - partition input register edge to the H step entering the FFT (V one
       cycle later). A flush feeds zero pair ``j`` at ``F + 3 + 2j`` (H) and
       ``F + 4 + 2j`` (V), ``F`` being the input register edge of
       ``smp_flush``.
     - 3
   * - ``FLUSH_DONE``
     - last flush step entering the FFT (``F + 130``) to ``smp_flush_done``
     - 0
   * - ``P_FFT``
     - step entering the FFT to the output step leaving it (one cycle per
       butterfly stage, four per twiddle multiplier)
     - 14
   * - ``L_PROD``
     - V step leaving the FFT to its bin word written into the buffer array.
       The port register is loaded one edge earlier, and no read address is
       issued at that edge.
     - 7
   * - ``CM_REQUEST``
     - last bin word of a good dwell written to ``cm_req``
     - 3
   * - ``CM_ARRIVE``
     - ``cm_req`` to the request pending in the map controller
     - 1
   * - ``CM_DONE_TO_PART``
     - selection of an update to the partition input register loading
       ``cm_done``
     - 6
   * - ``MASK_READY``
     - ``cm_done`` input register edge to the earliest mask pass start
     - 2
   * - ``READ_START``
     - mask pass start to its first read address
     - 1
   * - ``READ_TO_SUM``
     - read address to the bin in the sums
     - 4
   * - ``RESULT_LOAD``
     - last sum to ``res_valid``, when the result register is empty
     - 1
   * - ``NEXT_PASS``
     - result register load to the earliest start of the next mask pass
     - 1
   * - ``TAKE_TO_PART``
     - take edge ``T`` to the partition input register loading ``res_take``
     - 2
   * - ``TAKE_CLEAR``
     - ``res_take`` input register edge to ``res_valid`` falling. Sums
       waiting in the accumulators load one edge later.
     - 1
   * - ``MOMENT_RESULT``
     - take edge ``T`` to ``mom_valid``
     - 56
   * - ``CONFIG_LAG``
     - a settings write performed at edge ``c`` applies to dwells whose
       pulse 0 is loaded at ``c + 2`` or later
     - 2

The following edges at the ports follow from these constants and from the
register stages of the top.

.. list-table:: Port edges
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Edge
   * - First ``s_axis`` handshake after a core reset (``r`` is the first edge
       at which the top is out of reset, two edges after the first edge
       that follows the release of ``core_rst_n``)
     - ``r + 2050``
   * - Record beats written into the FIFO
     - ``T + 57`` and ``T + 58``
   * - ``m_axis`` handshakes of a record that meets no backpressure and no
       earlier record
     - ``T + 61`` and ``T + 62``
   * - ``s_axis_tready`` high again after a flush decided at edge ``e``
     - after edge ``e + 135``
   * - Register access performed, counted from the ``reg_clk`` edge that
       captures ``reg_req``
     - third ``core_clk`` edge, later if the core is in reset or a ``MAP``
       read is outstanding
   * - ``reg_ack`` rising, counted from the core edge that acknowledges
       the access (the perform edge, or three edges after the map
       controller selects a ``MAP`` read)
     - third ``reg_clk`` edge

Verification
============

The testbench (``tb/dpm_tb.sv``) drives ``dpm_top`` at its ports from the
vectors of one run (``tests/cases/RUN``) and checks it cycle for cycle. The
reference model writes the vectors (``model/gen_cases.py``, ``make cases``):
the beats with their gaps, the ``m_axis_tready`` pattern, the register
accesses, the reset pulses in picoseconds and every expected record beat with
the edge of its handshake. The bench checks each record beat, its ``tlast``
and its edge, the read data of each checked register read, and the port rules
of the Irbis-DPM interface document: ``s_axis_tready``, ``m_axis_tvalid`` and
``reg_ack`` low from the assertion of their reset, stable ``m_axis_`` beats
under backpressure, the four-phase handshake and the flush hold. Any
unexpected beat, read or port event fails the run, and a watchdog set by the
model ends it.

The sign-off command runs the twelve runs on the RTL and the netlists with
only ``tb/dpm_tb.sv``, which stays at the ports. ``make bench``
(``tests/run_bench.sh``) builds the same bench in Verilator together with
``tb/dpm_idle_gates.sv``, which is bound into ``dpm_top`` and checks the root
gate enables against the rule of section Idle gates in every idle stretch of
every run. It starts each run from random flop and memory contents
(``+verilator+rand+reset+2``, seed 1). The checker reaches inside the design,
so it stays out of the sign-off bench and its mutant runs, which use the
flattened RTL.

``make part-bench`` (``tests/part_bench``) runs ``dpm_part`` alone at its
ports, built at ``FFT_WIDTH`` 16 and 20 in Verilator. It tests the mask pass
order of section Partition in two states that the twelve runs never reach at
a partition: in ``inflight`` the flag of a dwell returns while the pass of
the dwell before still reads; in ``held`` the flag returns
while the sums of the dwell before wait in the accumulators behind a result
that is not taken. The dwell waits for its pass and its result follows in
order. The bench keeps the partition port rules of the Irbis-DPM interface
document and checks every clutter request and every result against the
reference arithmetic (``model/gen_part_bench.py`` writes its vectors, and the
target first checks them against the generator). The sign-off command of
``dpm_part`` runs it at the default width as an extra bench, which counts for
coverage and mutants, and its check ``faults`` plants a write pass that drops
a waiting dwell (``tests/faults/write_pass_ready_clear.patch``), on which the
bench must fail. ``model/gen_cases.py --pass-margins`` prints, for each of the
twelve runs, the least margin between a returned flag and the end of the
previous pass or its sums in the model.

``make reset-race`` (``tests/reset_race``) runs ``dpm_top`` in Icarus with
the hierarchy kept and drops ``core_rst_n`` 10 ps before the edge that
performs a ``WINDOW`` write. A zero-delay run has no skew across the reset
tree, so the bench delays the register port's copy of the core reset by
30 ps, which stands for a spread across the tree. The write must be
acknowledged and read back after the reset, with the delay and without it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``workload``
     - 24 groups without gaps, the measured throughput and the idle window
       for power
   * - ``backpressure``
     - 42 groups under short ``m_axis_tready`` stalls and one long stall
       that fills the FIFO and drops 14 records
   * - ``gaps``
     - pauses of 0 to 140 cycles between and inside groups, flushes
   * - ``framing``
     - early and missing ``s_axis_tlast``, one-beat groups
   * - ``registers``
     - reset values, unused addresses, read-only writes, settings, counters,
       ``MAP`` reads, and commanded clears against a clear, a due flush and a
       running flush
   * - ``window``
     - window table rewrites and swaps while groups stream and at beat 0, a
       merged swap, ``SWAP`` with ``CLEAR`` in one write, and a swap
       dropped by a core reset while it waits for beat 0
   * - ``map``
     - repeated range cells, map reads against updates, commanded clears
       against queued and arriving updates and against the padded beats of a
       one-beat group, and a map read that holds back partition 3's mask pass
       until it still reads two edges after the next dwell's request
   * - ``reset_core``
     - core resets in traffic, around register transfers and between the
       beats of a record
   * - ``reset_reg``
     - register resets in traffic and through register transfers, and a
       ``MAP`` read cut by a register reset while it waits behind a
       commanded clear and four updates, followed by a ``MAP_HI`` read
   * - ``reset_both``
     - both resets together, from a minimum power-on reset
   * - ``width``
     - full-scale tones, square waves and noise that saturate the FFT
   * - ``small``
     - weak signals, settings changed inside dwells

Reset cases
-----------

The resets after power-on have the minimum length of section Resets, 16
``core_clk`` cycles or 4 ``reg_clk`` cycles, except one register reset of
``reset_both`` that is 7 ns longer. Both edges of a reset are placed at least
120 ps from every clock edge, so exactly 16 core edges or 4 register edges see
it. The power-on resets are longer, except in ``reset_both``.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - Case
     - Run
     - How
   * - core reset alone in mid-traffic
     - ``reset_core``
     - at a random edge and phase of the fifth group, during a flush with
       records leaving, and while partitions 2 and 3 hold results
   * - register reset alone in mid-traffic
     - ``reset_reg``
     - twelve resets while 20 groups stream
   * - both resets in mid-traffic
     - ``reset_both``
     - at a random edge of the fourth group, reset apart by up to 4 ns,
       and while records leave
   * - access in the first cycle after a core reset
     - ``reset_core``
     - a register read raised at the first ``reg_clk`` edge after each
       release, and a beat offered on ``s_axis_`` in the first ``core_clk``
       cycle after the last release (taken at ``r + 2050``)
   * - access in the first cycle after a register reset
     - ``reset_reg``
     - a register read raised at the first ``reg_clk`` edge after each
       release
   * - access in the first cycle after both resets
     - ``reset_both``
     - a register read raised at the first ``reg_clk`` edge after the later
       release, and a beat offered in the first ``core_clk`` cycle after the
       last pair
   * - core reset at minimum length in each cycle of a transfer
     - ``reset_core``
     - 47 resets asserted from 2 core cycles before the raise of a register
       read to 44 cycles after it, one core cycle apart, through the fall of
       the core-side acknowledge
   * - register reset at minimum length in each cycle of a transfer
     - ``reset_reg``
     - resets asserted 0 to 9 register cycles after the raise of a write,
       at five phases, and one 250 ps before the core edge that performs a
       write
   * - both resets at minimum length in each cycle of a transfer
     - ``reset_both``
     - 10 pairs asserted 0 to 9 register cycles after the raise of a write,
       the core reset within 300 ps of the register reset
   * - both resets at minimum length from a random start state
     - ``reset_both``
     - power-on resets of 16 core and 4 register cycles from random flop and
       memory contents (``make bench``)
   * - resets from a random state of operation
     - ``reset_core``, ``reset_both``
     - the mid-traffic resets above, at edges drawn by the generator

Ordering cases
--------------

The outcome of requests that meet on one address or resource is given in the
Irbis-DPM interface document, section Meeting requests, with the run that
covers each. The generator aims these accesses at their edge: it searches
the register cycle, or the gap before a group, at which the model performs
the access at the edge of the other request, and stops if none does.

Idle gate check
---------------

The check follows each idle stretch from its start: the last beat dealt, or
the end of a reset. It compares the enable of each partition's root gate from
edge ``L + 267``, from the 73rd edge after the partition last captured
``cm_done`` and outside its clutter requests, and the enable of
``u_moment_gate`` from edge ``L + 257``, with section Idle gates. The first
cycle that differs fails the run. In ``workload`` the check also fails if
fewer than 250 cycles of the idle window were checked. Each of the four clock
gate mutants of the sign-off draw (top 23 and 105, partition 8 and 12) holds
an enable high while idle and fails all twelve runs under ``make bench``.

Misses
------

No run fails. ``registers`` used to fail the idle gate check under
``make bench``: a ``CLEAR`` performed between the end of a group and its flush
makes the flush wait for the clear, and while it waited the distributor kept
``smp_wake`` high on all four partitions, so every root gate stayed open for
about 1,950 cycles of the clear. The distributor now raises no flush wake while
the map clears. The check follows section Idle gates: it holds the gates
closed while the clear runs, and moves the end of the flush's own work by the
cycles for which the map held the flush decision. With the former distributor
it still fails ``registers`` (from idle cycle 266 on).

The former distributor also started a ``CLEAR`` among the zero beats padded
after an early ``s_axis_tlast``. The padded beats then pushed the dwells of
the group before into their write pass while the updates of the group two
back waited behind the clear. On that distributor ``map`` delivers 72 of its
76 records under ``make bench``, and the records of cells 320 to 323 carry the
data of cells 324 to 327. Each of the two clears of ``map`` against the padded
beats fails it alone. The clear now waits for the padded beats (section
Clutter map controller).

Not covered
-----------

No run queues a map read or a commanded clear ahead of the last group's
clutter updates, which would move the end of the partitions' work past
``L + 265``. No partition bench drives a transfer into a partition without
``smp_wake``.
