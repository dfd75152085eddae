=====================================
WANGARATTA-AIC block specification
=====================================

1. Design
=========

WANGARATTA-AIC is the PUSCH HARQ-ACK canceller and de-rate-matcher of the
uplink chain. It takes equalized resource elements (REs) for four layers,
holds the REs that are reserved for a HARQ-ACK of one or two bits, cancels the
ACK symbol from them once the ACK decoder has answered, and de-rate-matches
every layer into a circular buffer of 8-bit LLRs that the LDPC decoder reads
over a credit link. The SoC has two of these blocks, one per uplink chain.

The block is built in ASAP7 at 1.0 GHz as two levels. The lane partition
``aic_lane`` is hardened once and placed four times (``u_lane0`` to
``u_lane3``), and lane n serves layer n. The top ``aic`` holds the spine
logic, the four hold SRAMs, the clock H-tree and the LLR link registers.

Throughput is one RE per lane per cycle in the data phase, or 4 G RE/s for
the block.

2. Slot sequence
================

A slot is processed in five phases. All four lanes take part in every phase.

1. Configuration. Configuration beats (``re_tuser`` = 1) write the registers
   of section 3. The packet ends with ``re_tlast``. A slot may start without
   a configuration packet, in which case the registers keep their values.
2. Data. Data beats (``re_tuser`` = 0) carry the REs of the slot, one RE per
   layer per beat, with RE index j = 0, 1, ..., N_RE - 1 in ascending order
   and each index exactly once. The last data beat has ``re_tlast`` = 1. A
   reserved RE (section 5) is written to the hold SRAMs and every other RE
   goes to the lanes as a data RE.
3. ACK. If the slot reserves at least one RE, ``ack_ready`` is asserted after
   the last data beat and exactly one ACK response is taken. A slot that
   reserves no RE skips phases 3 and 4.
4. Rerun. The top reruns the slot's reserved REs in RE order. An ACK RE is
   cancelled and its residual power accumulated, and its data positions stay
   at zero. Every other reserved RE (all of them on DTX) goes to its lane as a
   replayed RE. After ACK bits, four residual-power beats leave on ``res_``.
5. Release and readout. The top sends every lane a release beat. Each lane
   flushes its coalescers, drains its queues and bank pipelines, and then
   asserts ``llrN_avail``. After ``llrN_start`` the lane streams its buffer
   out in position order.

``re_tready`` is low from the cycle after the slot's last data beat is taken
until all four lanes have sent their last LLR beat.

3. Configuration
================

3.1 Configuration beat
----------------------

A configuration beat writes one 32-bit register. The register address is in
``re_tdata[175:160]`` and the value in ``re_tdata[31:0]``. Other bits are
ignored. Registers keep their values across slots and are cleared by reset.

The address holds a target in bits [11:8] and an index in bits [3:0]. Targets
0 to 3 are the layers and target 4 holds the common registers. A beat to any
other address is taken and ignored. A configuration beat that arrives during
the data phase (after the slot's first data beat) is taken and ignored.

The layer registers are listed in the following table. The first six are
forwarded to the layer's lane, which holds them (section 7.1).

=====  ================  =====  ============================================
index  name              bits   meaning
=====  ================  =====  ============================================
0      QM                3:0    modulation order Qm: 2, 4, 6 or 8
1      NCB               14:0   circular buffer length Ncb, fillers included
2      NCB_PRIME         14:0   Ncb' = Ncb minus the filler count
3      K0_PRIME          13:0   start position k0', counted without fillers
4      FILLER_START      13:0   first filler position in the buffer
5      FILLER_LEN        13:0   number of filler positions
8      C_INIT            30:0   scrambling initializer c_init
=====  ================  =====  ============================================

The common registers are listed in the following table.

=====  ================  =====  ============================================
index  name              bits   meaning
=====  ================  =====  ============================================
0      N_RE              15:0   REs per layer in the slot, E/Qm
1      ACK_RE_1BIT       9:0    ACK REs used by a 1-bit ACK
2      ACK_RE_2BIT       9:0    ACK REs used by a 2-bit ACK
4..7   RUN0..RUN3        31:0   reserved-RE runs, section 5
=====  ================  =====  ============================================

The reset value of QM is 2 and of every other register 0.

3.2 Legal configurations
------------------------

A slot is specified only for a legal configuration. The block does not check
these rules, and any other configuration gives unspecified LLRs and residual
power (but never a hang or a lost handshake).

* Qm is 2, 4, 6 or 8 for every layer.
* Ncb is at most 16,384, Ncb' is at least 1, and Ncb = Ncb' + FILLER_LEN.
* k0' < Ncb', FILLER_START <= Ncb' and N_RE <= Ncb'. The last rule lets
  repetition reach E = Qm N_RE, up to 8 Ncb'.
* N_RE is at least 1.
* The runs are in ascending RE order, do not overlap, lie below N_RE, and
  hold at most 768 REs together.
* ACK_RE_1BIT and ACK_RE_2BIT are at most the number of reserved REs.

4. Data beats
=============

Each beat of ``re_tdata`` holds, for layer L, the signed in-phase sample I in
bits [40L+15:40L], the signed quadrature sample Q in [40L+31:40L+16] and the
unsigned scale s in [40L+39:40L+32], and the RE index j in [175:160]. The
samples are in a fixed-point format in which the constellation unit a depends
on the layer's Qm as follows.

==  ==========  =======================================
Qm  a           points on each axis
==  ==========  =======================================
2   2^14        +-a
4   2^13        +-a, +-3a
6   2^12        +-a, +-3a, ..., +-7a
8   2^11        +-a, +-3a, ..., +-15a
==  ==========  =======================================

5. Reserved and ACK REs
=======================

5.1 Reserved-RE runs
--------------------

Each RUN register describes the reserved REs of one OFDM symbol: start RE
index in bits [15:0], count in bits [25:16] and step in bits [31:26]. The run
reserves RE indices start + step k for k = 0 .. count - 1. A run whose count
is 0 reserves nothing, and a step of 0 is treated as 1. The reserved REs of
the slot are numbered r = 0 .. R - 1 in RE order, where R is the sum of the
counts.

5.2 ACK-RE selection
--------------------

After an ACK response with n bits (n = 1 or 2), G = ACK_RE_1BIT or
ACK_RE_2BIT ACK REs are chosen among the reserved REs by the step rule of
TS 38.212 section 6.2.7, applied run by run in order. With m_run reserved REs
in a run and G_left ACK REs still to place:

* if G_left >= m_run, every reserved RE of the run is an ACK RE;
* otherwise, with d = floor(m_run / G_left), the run's reserved REs with
  run-local number k d, for k = 0 .. G_left - 1, are ACK REs;
* G_left then falls by the number chosen, and a run met with G_left = 0 has
  no ACK RE.

The ACK REs are numbered m = 0, 1, ... in RE order. On DTX there is no ACK RE.

6. Top operation
================

6.1 Scrambling
--------------

Each layer has a Gold sequence c(n) of TS 38.211 section 5.2.1 (length-31
sequences x1 and x2, Nc = 1600), started from the layer's C_INIT at the
slot's first data beat. Bit i of RE j of layer L is scrambled by
c_L(Qm_L j + i). Every beat sent to a lane as a data or replayed RE carries
these bits for i < Qm, and zeros above.

6.2 ACK encoding and modulation
-------------------------------

The ACK bits o0 (``ack_data[2]``) and o1 (``ack_data[3]``) are coded by the
repetition code of TS 38.212 section 5.3.3 for K = 1 or 2, with placeholders
x and y, rate matched by repetition and scrambled as in TS 38.211 section
6.3.1.1 (x gives 1, y repeats the previous scrambled bit). For ACK RE m with
RE index j, the scrambled bits b0 and b1 of the RE are:

==========  ==========================  ============================
ACK bits    b0                          b1
==========  ==========================  ============================
1           o0 ^ c(Qm j)                b0
2, m%3 = 0  o0 ^ c(Qm j)                o1 ^ c(Qm j + 1)
2, m%3 = 1  (o0 ^ o1) ^ c(Qm j)         o0 ^ c(Qm j + 1)
2, m%3 = 2  o1 ^ c(Qm j)                (o0 ^ o1) ^ c(Qm j + 1)
==========  ==========================  ============================

Bits b2 and up are placeholders x, so they are all 1 and the ACK symbol is the
outer corner point of the constellation of TS 38.211 section 5.1. Its
components are I_ack = (1 - 2 b0) A and Q_ack = (1 - 2 b1) A, with
A = 2^15 - 2^(15 - Qm/2), that is 16384, 24576, 28672 and 30720 for Qm of 2,
4, 6 and 8.

6.3 Cancellation and residual power
-----------------------------------

For each ACK RE of layer L, with held sample (I, Q), the residual is
rI = I - I_ack and rQ = Q - Q_ack (17-bit signed), and its power term is
floor((rI^2 + rQ^2) / 2^14). The layer's residual power P_L is the sum of the
terms over the slot's ACK REs, as an unsigned 32-bit number, which cannot
overflow for a legal configuration.

After an ACK response with ACK bits, the residual stream sends four beats,
``res_tdata`` = P_0, P_1, P_2 and P_3, with ``res_tlast`` on the fourth. On
DTX no residual beat is sent. The ACK unit takes no new response while the
previous report is still waiting on ``res_tready``.

6.4 ACK port
------------

``ack_data[1:0]`` gives the response: 1 for a 1-bit ACK in o0, 2 for a 2-bit
ACK in o0 and o1, and 0 or 3 for DTX. Bits [15:4] are ignored.
``ack_ready`` is high from the cycle after the slot's last data beat has been
taken until the response is taken, and low at every other time. A response
offered while ``ack_ready`` is low waits.

7. Lane operation
=================

7.1 Lane input beats
--------------------

The top sends lane n one beat per cycle on the lane's ``in_`` port, a
valid/ready interface. ``in_kind`` gives the beat's kind.

=======  ==============  ====================================================
in_kind  kind            in_data
=======  ==============  ====================================================
0        configuration   [63:60] register index, [31:0] value
1        data RE         [15:0] I, [31:16] Q, [39:32] s, [55:40] j,
                         [63:56] descrambling bits
2        replayed RE     as a data RE
3        release         ignored
=======  ==============  ====================================================

The lane's register indices are those of the layer registers 0 to 5, and 6
for N_RE, which the top sends to every lane. After a configuration beat the
lane computes its stream bases (section 7.3) and holds ``in_ready`` low for
at most 12 cycles.

7.2 Demapper
------------

For each RE the demapper gives Qm LLRs by the max-log piecewise-linear rule.
Bits with even index 2k come from I and bits with odd index 2k + 1 from Q, by

* L(0) = x, where x is I or Q;
* L(k) = 2^(Qm/2 - k) a - abs(L(k - 1)) for k = 1 .. Qm/2 - 1.

Each value is multiplied by s, shifted right arithmetically by 14 bits
(rounding toward minus infinity) and saturated to -127 .. 127. It is negated
where its descrambling bit is 1. A positive LLR favours bit 0.

7.3 Positions
-------------

Bit i of RE j is written at buffer position p, found from the rate-matching
output index i N_RE + j of TS 38.212 sections 5.4.2 and 5.4.2.2:

* base_i = (k0' + i N_RE) mod Ncb', computed after configuration;
* q = base_i + j, less Ncb' if it is at least Ncb';
* p = q + FILLER_LEN if q >= FILLER_START, else p = q.

Data and replayed REs take the same path, so a replayed RE lands where it
would have landed in the data phase.

7.4 Coalescing and order of accumulation
----------------------------------------

Position p lies in word w = floor(p / 8), byte p mod 8, of bank w mod 8 at
address floor(w / 8). Each bit stream i has a coalescer that gathers its
LLRs into one word with a byte mask. When an LLR names another word than the
one being gathered, the coalescer sends the gathered word to its bank's queue
and starts the new one. A release beat sends every non-empty word. Holes left
by reserved REs stay clear in the byte mask, so a gap in the RE index never
causes a send by itself.

Each bank combines the words in its queue in the order they were sent,
and words sent in the same cycle in order of stream index. Each masked byte is
added to the buffer's byte with saturation to -127 .. 127. Saturation makes
the result depend on this order, so the order is part of the specification.

7.5 Readout
-----------

The buffer is zero after the clear that follows reset, and each word is
cleared as it is read out, so a position that no LLR reached reads as zero.
This includes fillers and the ACK REs' positions.

A readout sends ceil(Ncb / 16) beats. Beat k holds the LLRs of positions
16k + t in ``llr_data[8t+7:8t]``, for t = 0 .. 15, and the last beat has
``llr_last`` = 1. Each beat takes one credit.

8. LLR link
===========

``llrN_avail`` is high from the cycle in which lane N's buffer is complete
until ``llrN_start`` is taken. ``llrN_start`` is taken in a cycle in which
both it and ``llrN_avail`` are high, and ignored otherwise. Each cycle with
``llrN_credit`` = 1 grants one beat. Credits are counted from reset, with at
most 255 outstanding, and unused credits carry over to later slots. A beat
leaves only with a credit, and ``llrN_valid`` marks it. The link has no
back-pressure beyond credits.

Without contention and with a credit already granted, the first beat of a
readout leaves within 9 cycles of ``llrN_start``: the edge that samples
``llrN_start`` high is cycle 0, and ``llrN_valid`` is high after edge 8. The
eight registers are the top's input register, the lane's input register, the
bank address register (with the readout arbiter ahead of it), the SRAM's own
read, the read data register, the lane's output register, the spine register
and the port register. One cycle is spare against the limit.

9. Reset
========

``rst_n`` is active low and synchronous. It must be held low for at least
4 cycles. It is registered once at the top and again at each lane's port, and
every clock gate is open while reset is asserted.

During reset and until the lanes have cleared their banks (256 cycles), no
port accepts a transfer: ``re_tready`` and ``ack_ready`` are low, and
``res_tvalid``, ``llrN_avail`` and ``llrN_valid`` are low. Credits restart at
0. A reset in mid-slot abandons the slot. The hold SRAMs are not cleared,
since they are always written before they are read.

10. Queue sizing
================

With Qm = 8 and E/Qm a multiple of 64, the eight streams' bases are a multiple
of 64 apart, so all eight complete a word in the same bank in the same cycle.
Each stream then returns to that bank only after 64 REs, and the bank needs at
most 16 port cycles (a read and a write for each word) to absorb the burst.
A queue must hold eight entries to keep the data phase free of stalls, and
``QUEUE_DEPTH`` is chosen from 8 to 16 by trial synthesis.
