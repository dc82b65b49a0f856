GSM decoder
-----------

The GSM decoder turns the captured SCH window into a cell identity. It finds the timing of
the SCH burst with the extended training sequence, estimates a 5-tap channel, equalizes
the 148 burst symbols with a 16-state Viterbi detector, and decodes the SCH code on the
same add-compare-select array. The result is the BSIC, the reduced frame number, a CRC
flag and the window sample of the burst's first symbol.

The group has one clock (the gated equalizer clock), ``rst_n``, ``search_reset`` and the
ports of the ``gsm_decoder`` table above. It contains five units and two memories:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memory
   * - sch_correlator
     - Sample scaling, timing search over the window, 5-tap channel estimate
     - reads u_burst_mem (sram_512x32)
   * - branch_metric
     - 16 expected energies per burst, 32 Euclidean branch metrics per symbol on one
       shared multiplier
     - reads u_burst_mem, keeps the taps in u_survivor_mem
   * - acs_array
     - Branch metric registers, 16 add-compare-select units, modulo path metrics
     -
   * - traceback
     - Survivor writes, best final state, one traceback step per cycle
     - u_survivor_mem (sram_256x16)
   * - sch_decoder
     - Coded bit selection, Hamming branch metrics of the SCH code, CRC-10, result
       fields
     -

u_burst_mem is written only through the capture port. Each word holds one sample at two
samples per symbol, I in bits 31 to 16 and Q in bits 15 to 0, already derotated by the
FCCH estimate, so only a constant unknown phase remains. The burst is expected near
sample 128, but the whole window is searched.

Operation
~~~~~~~~~

A ``decode_start`` pulse runs the steps below in order, each started by the end of the
one before. A pulse that arrives while a decode runs is ignored. ``decode_done`` follows
18,646 cycles (162 us) after the pulse.

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Cycles (about)
   * - Find the largest sample magnitude (512 reads)
     - sch_correlator
     - 528
   * - Correlate 226 timing candidates of 64 reads each
     - sch_correlator
     - 14,480
   * - Correlate the 5 taps at the chosen timing
     - sch_correlator
     - 326
   * - Expected energies of the 16 patterns
     - branch_metric
     - 38
   * - 148 trellis steps, one every 16 cycles
     - branch_metric, acs_array
     - 2,404
   * - Best final state and equalizer traceback
     - traceback
     - 172
   * - 39 steps of the SCH code, one every 16 cycles
     - sch_decoder, acs_array
     - 627
   * - Code traceback and CRC check
     - traceback, sch_decoder
     - 71

The results hold until the next ``decode_start``. ``decode_ok`` is 1 when the CRC of the
decoded bits is correct. ``bsic`` and ``reduced_frame_number`` are given in either case,
so you must judge a failed CRC by ``decode_ok`` alone.

``search_reset`` returns every unit to idle and clears ``decode_ok``. Memory contents are
not cleared, because the decoder reads only the window written since the last
``fcch_start`` and survivor words written by the current decode.

Sample scaling
~~~~~~~~~~~~~~

Every word is reduced to 8-bit I and Q before use, so that the rest of the datapath does
not depend on the signal level. The first pass reads the whole window and takes the
largest one's complement magnitude m over both rails (x for x >= 0, -x-1 otherwise). The
sample shift is the smallest s from 0 to 8 with m >> s <= 127, and every later read
returns x >> s (arithmetic shift), which lies in -128 to 127.

Timing search and channel estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After derotation the burst is a(n) = 1 - 2 d(n) through the channel, so the reference is
the whole extended training sequence, a(42 + i) = 1 - 2 ts(i) for i = 0 to 63. With x(m)
the scaled sample m, the correlation at sample t is::

   D(t) = sum over i = 0 to 63 of a(42 + i) x(t + 2i)

on each rail, and the tap estimate is h(t) = (D(t) + 32) >> 6 (8 bits, a gain of 1). The
sequence has 29 ones, so D(t) + 32 lies within -8,131 to 8,189 and fits in 14 bits. For
a burst whose first symbol is at sample s, tap k of the channel is h(s + 84 + 2k).

The search takes every s from 0 to 217, the offsets at which all 148 symbols lie in the
window. For each s it forms the energy of the five taps::

   W(s) = sum over k = 0 to 4 of (h_I^2 + h_Q^2) at t = s + 84 + 2k

(18 bits), as a sliding sum over the correlations of one sample parity. Even offsets are
taken first in rising order, then odd offsets. The first offset with the largest W wins
(a later one must be strictly larger). The five taps are then correlated again at that
offset and passed to branch_metric.

The winning s is ``burst_offset``, and it is the window sample that the equalizer takes as
the first sample of the SCH burst's first symbol. Symbol n of the burst is read at sample
s + 2n, and tap k of the estimate is the part of symbol n that arrives at s + 2(n + k).
The main GMSK pulse spans four symbols with its peak in the middle, so on a single path
s lies within one symbol of the sample at which the pulse of symbol 0 begins. Delayed
paths can move it later.

The aperiodic autocorrelation of the 64 reference symbols is at most 4 at lags of 1 to 8
symbols, against 64 at lag 0, so the energy window does not settle early on a
delay-spread channel.

Branch metrics
~~~~~~~~~~~~~~

The trellis state after symbol n holds the burst bits d(n) to d(n-3), with
a(n) = 1 - 2 d(n), as state 8 d(n) + 4 d(n-1) + 2 d(n-2) + d(n-3). A branch is named by
its pattern p = 16 d(n) + 8 d(n-1) + 4 d(n-2) + 2 d(n-3) + d(n-4), which leads from
state p mod 16 to state p >> 1. Its expected sample is e(p) = sum over k of a(n-k) h(k),
and its metric is the squared distance to the sample r = x(s + 2n)::

   M(p) = |r - e(p)|^2 = |r|^2 + |e(p)|^2 - 2 Re(r e(p)*)

Pattern p and its complement p XOR 31 have opposite expected values, so the unit works on
the 16 patterns q with d(n) = 0 and writes both metrics of each pair. Per burst it forms
the 16 expected energies E(q) = e_I(q)^2 + e_Q(q)^2 (20 bits) and their sum, and the
metric shift is max(0, bitlength(sum of E) - 9), which puts the channel energy between
16 and 31 after the shift. Per symbol it forms the five products
z(k) = r_I h_I(k) + r_Q h_Q(k) (17 bits) and the sample power R = r_I^2 + r_Q^2
(16 bits). Then for each q, with a_q(k) the symbol that q gives to tap k::

   S(q) = z(0) + sum over k = 1 to 4 of a_q(k) z(k)          (19 bits)
   metric(q) = min(63, (R + E(q) - 2 S(q)) >> shift)
   metric(q XOR 31) = min(63, (R + E(q) + 2 S(q)) >> shift)

The sums are exact in 21 bits and never negative. The patterns are visited in Gray order
(q = m XOR (m >> 1) at phase m), so that each S(q) differs from the one before by 2 z(k)
of a single tap. The energies sit in a ring of 16 registers that shifts in every cycle
and so turns once per window in the same order. The ring is loaded in two passes of 16
cycles: the first shifts in the in-phase squares e_I(q)^2 in Gray order, and the second
adds e_Q(q)^2 to each entry as it comes round.

The five taps are not kept in registers. As sch_correlator delivers them, tap k is
written to u_survivor_mem word 248 + k (h_I in bits 15 to 8, h_Q in bits 7 to 0), a word
that no trellis uses. branch_metric reads a tap 3 cycles before the multiplier or the
expected-value walk needs it and uses the read register of the memory wrapper directly.
The walk of the expected values therefore starts 3 cycles after setup begins.

All products use one 11 x 11 multiplier with a latency of 3 cycles. A symbol takes 12
products (10 for z and 2 for R), and its metrics are written in the window after its
products. Each z(k) of the next symbol is formed in the register that holds z(k) of the
current one, right after the Gray walk has used it for the last time, so only R is held
twice. This gives the schedule below for window w, with products of symbol w - 1 issued
in this order:

.. list-table::
   :header-rows: 1

   * - Phases
     - Product
   * - 0, 1
     - z(0)
   * - 2, 3
     - R
   * - 5, 6
     - z(1)
   * - 7 and 11
     - z(3), held as a partial product between the two
   * - 9, 10
     - z(2)
   * - 12, 13
     - z(4), completed in phase 0 of the next window

The other steps of window w are:

.. list-table::
   :header-rows: 1

   * - Phase
     - Action
   * - 0 to 13
     - Products of symbol w - 1 issued (its sample was read in phase 12 of window w - 1)
   * - 0 to 15
     - Metrics of symbol w - 2 formed, one pattern pair a cycle, written 2 cycles later
   * - 2
     - ACS step of symbol w - 3
   * - 2, 4, 6, 9, 13
     - Reads of taps 1, 3, 2, 4 and 0 from u_survivor_mem (h_Q(3) is held from phase 7
       to phase 11)
   * - 12
     - Read of the sample of symbol w
   * - 15
     - R of symbol w - 1 copied for the next window

Add-compare-select
~~~~~~~~~~~~~~~~~~

acs_array holds the 32 branch metrics (6 bits) and the 16 path metrics (10 bits). A step
computes for every state s the candidates, modulo 1,024::

   c0 = PM(2 (s mod 8)) + BM(2s)
   c1 = PM(2 (s mod 8) + 1) + BM(2s + 1)

It takes the decision y(s) = 1 when c1 - c0 (modulo 1,024) is negative, and keeps c1
if y(s) = 1, else c0. Every path metric feeds exactly two states (s and s + 8).
The step is the only single-cycle path of the group that the 16-cycle window does not
relax, and it has no timing exception.

The metrics never need normalization. With branch metrics from 0 to 63 and every state
reachable from every other in 4 steps, the path metrics of one step lie within 4 x 63 =
252 of each other, so any two candidates differ by less than 315, which the sign of a
10-bit difference resolves. The equalizer starts with every path metric at 0, because the
symbols before the burst are unknown. The SCH code starts in state 0, so every other
state starts at 64, more than the 8 that any path from state 0 can gather in the 4 steps
that reach all states.

Traceback
~~~~~~~~~

Each step writes its 16 decisions (bit s for state s) to u_survivor_mem at the address
of its step number, 0 to 147 for the equalizer and 0 to 38 for the code, so 148 of the
256 words hold decisions. For the equalizer the traceback first scans the 16 path metrics for
the smallest (the first one wins a tie, compared by the sign of the 10-bit difference). For
the code it starts in state 0. It then reads one word a cycle from the last step down to
0, and from state s at step n it gives the bit s >> 3 for step n and moves to state
2 (s mod 8) + y(s), with y(s) the decision of state s.

The equalizer gives the burst bits d(n) from step 147 down, and sch_decoder keeps d(3) to
d(41) as the coded bits c(0) to c(38) and d(106) to d(144) as c(39) to c(77). No
differential decoding is needed, because the differential encoding cancels in the
linearized signal, and no bit is inverted, because the unknown sign of the channel is
part of the tap estimate.

SCH decoding
~~~~~~~~~~~~

The code trellis uses the same states with the information bits in place of d(n), so
pattern p gives the coded pair c0 = p4 XOR p1 XOR p0 and c1 = p4 XOR p3 XOR p1 XOR p0
(p4 is the newest bit). The branch metric of step k is the Hamming distance of that pair
to c(2k) and c(2k + 1), 0 to 2. After 39 steps the traceback from state 0 gives u(0) to
u(34). The CRC divides u(0) to u(24) followed by ten zeros by the polynomial of the SCH
format, and the check passes when the remainder is the complement of u(25) to u(34). The
result fields are taken from u(0) to u(24) as the SCH format gives them:

.. list-table::
   :header-rows: 1

   * - Output
     - Bits
   * - bsic[5:0]
     - u(0) to u(5), u(0) in bit 5
   * - reduced_frame_number[18:0]
     - u(6) to u(24), u(6) in bit 18

Memory access
~~~~~~~~~~~~~

u_burst_mem has one port, shared in the order capture port, sch_correlator, branch_metric.
During the FCCH search the capture port carries the FCCH detector's block sums, two words
per 16 samples into words 0 to 127, and their read-back once the FCCH is found
(``capture_read``, data on ``burst_word`` three cycles later). The burst capture then
writes 512 words, and a decode reads 15,444 words (512 for scaling, 226 x 64 for the
search, 5 x 64 for the taps and 148 for the symbols), at most one a cycle. Capture-port
accesses and decode reads never overlap, because the capture ends before
``decode_start``, and an assertion in ``gsm_decoder.sv`` checks it.

u_survivor_mem takes five tap writes during the tap correlation, 32 tap reads during
setup, five tap reads per equalizer window, one write per trellis step (148, then 39)
and one read per cycle during each traceback. The decision write of a window falls in
phase 3, where no tap is read, and a traceback starts only after the last decision of
its trellis has been written, so no two accesses meet. Every reader takes the read data
from the register in the wrapper.

Reference model and unit test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/gsm_decoder.py`` is a bit-accurate model of every step above and contains a
generator of SCH windows. It modulates random bits around the burst as linearized GMSK:
the modulating symbols 1 - 2 d'(n) of 3GPP TS 45.004, section 2.5, are accumulated as
phase steps of pi/2 and sent through the main Laurent pulse (BT 0.3), then through a
5-tap channel at two samples per symbol (three paths over up to two symbols), and
derotated by (-j)^n. The generator fails unless the derotated signal equals
+-j (1 - 2 d(n)) through the pulse and channel, to a relative error of 1e-9. White noise
and a random level are added last. The burst starts (its first symbol's pulse begins) at
a random sample from 116 to 140.

Run as a script, the model decodes generated windows and fails unless every one decodes
with ``burst_offset`` within -2 to 4 samples of the burst start, and ``--corrupt``
damages the windows to show the check failing. ``tests/units/run_gsm_decoder.py``
generates windows with the model, runs ``tests/units/gsm_decoder_tb.sv`` in Verilator
(or Icarus with ``--simulator icarus``) from ``build/gsm_decoder/``, and compares the
sample shift, every timing energy, the taps, the metric shift, every branch metric and
decision of both trellises, both tracebacks, the CRC flag, the result fields, the single
``decode_done`` pulse and the 16 cycles between trellis steps. It also fails when
``burst_offset`` is not within -2 to 4 samples of the burst start. ``--abort``
soft-resets a first decode at a chosen cycle and starts the compared decode in the first
cycle after the reset.

Sizes and timing
~~~~~~~~~~~~~~~~

The group was synthesized alone with the slow corner library (1.08 V, 125 C), the
memories as black boxes and high-fanout nets buffered by the mapper. The figures below
are estimates without wires or clock tree.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
   * - sch_correlator (with its 8 x 8 squarer)
     - 2,459
     - 370
   * - branch_metric (with its 11 x 11 multiplier)
     - 3,893
     - 697
   * - acs_array
     - 2,809
     - 369
   * - traceback (with the survivor memory wrapper)
     - 440
     - 156
   * - sch_decoder
     - 731
     - 143
   * - Burst memory wrapper and port multiplexer
     - 187
     - 109
   * - Total
     - 10,519
     - 1,844

Flattened, the group maps to 10,218 cells (1,781 flip-flops) before buffering and to
10,581 cells with it. The ACS loop (path metric register, two 10-bit additions in
series, the select and the path metric register) arrives in 3.7 ns against 8.2 ns
available after the 0.26 ns uncertainty and the setup time, a slack of 4.5 ns. The worst
path of the buffered netlist is the burst memory read into its wrapper register, with
1.6 ns of slack. Without buffering, the ``decode_start`` clear of the sch_correlator
registers misses by 0.4 ns, because two of its nets drive 97 and 73 pins, so
these figures depend on the buffering that placement will repeat.
