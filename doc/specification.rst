===========================================
rockfish-fde: frequency-domain equalizer
===========================================

:Version: 2.3

The block equalizes the DTMB single-carrier frames of six receiver channels, one frame at a
time, in fixed slots. For each frame it folds the PN padding onto the frame head, transforms
the frame and the channel impulse response (CIR) with a 3780-point prime-factor FFT, applies an
MMSE weight per bin, slices to the channel's QAM grid, refines the channel estimate once from
those decisions, equalizes again with the refined estimate and sends the 3780 symbols east
exactly 96,000 core cycles after the frame's first sample was taken. Each frame also rebuilds,
from its own CIR, the padding that the channel's next frame subtracts.

The level is flat and named ``fde``. Ports, registers and stream rules are in
:doc:`interface`. The reference model in ``model/`` is bit-exact with the RTL at every stored
vector, and this document is what both are written from. The one known exception is a CIR whose
taps end in the last four cycles of its window, which the model still takes and the RTL counts
as late (design review, G5).

Number formats
==============

All internal samples are complex with 18-bit two's-complement parts (I in bits 17:0 and Q in
bits 35:18 of a store word, bits 38:36 written as zero). Constants are 14-bit two's complement.
Output symbols have 14-bit parts.

Every arithmetic step that drops bits uses one rounding function. For an integer ``v``, a right
shift ``s`` and a width ``w``::

    rnd(v, s)    = v                                        if s = 0
                 = floor((v + 2^(s-1) - [v < 0]) / 2^s)     otherwise
    sat(v, w)    = min(max(v, -2^(w-1)), 2^(w-1) - 1)
    rs(v, s, w)  = sat(rnd(v, s), w)

``rnd`` rounds to nearest with ties away from zero. Sums and products before ``rs`` are exact.
Where a step only adds or subtracts (the front end), it saturates with ``sat`` alone.

Input samples and CIR taps enter as 12-bit parts and are widened to 18 bits as ``x << 4``.

Transform
=========

Index map
---------

N = 3780 = 4 x 27 x 5 x 7, and the four factors are coprime, so the transform is a
prime-factor (Good-Thomas) algorithm with no twiddles between the dimensions. A point with
indices (n1, n2, n3, n4) lives at natural index::

    n = (945 n1 + 140 n2 + 756 n3 + 540 n4) mod 3780

We use this map for the input and for the output. The DFT then separates into four small
DFTs, each rotated by r = (N / Ni) mod Ni: r = 1 for the radix-4, radix-5 and radix-7
dimensions and r = 5 for the 27-point dimension. A rotated R-point DFT is::

    X[k] = sum over m of x[m] W_R^(r m k),   W_R = exp(-j 2 pi / R) forward, exp(+j 2 pi / R) inverse

With this map the frame is stored in natural order before and after every transform, so the
equalizer, slicer, tap window and output all work on natural indices.

Passes
------

A transform is six passes, in this order:

=====  =======  ===========  ======================================================
pass   radix    butterflies  points of one butterfly
=====  =======  ===========  ======================================================
0      4        945          n1 = 0..3, others fixed; written back to the same indices
1      3        1260         27-point stage, Ns = 1
2      3        1260         27-point stage, Ns = 3
3      3        1260         27-point stage, Ns = 9
4      5        756          n3 = 0..4, others fixed; written back to the same indices
5      7        540          n4 = 0..6, others fixed; written back to the same indices
=====  =======  ===========  ======================================================

The 27-point dimension is a self-sorting (Stockham) decimation in time with root
w = W_27^5, so its output is in natural order too. For Ns in (1, 3, 9) and, for each fixed
(n1, n3, n4), each j in 0..8, the butterfly reads the three points at n2 = j + 9 m (m = 0..2),
multiplies point m by the twiddle ``W_27^(5 (j mod Ns) m 9 / Ns)``, takes the 3-point DFT with
rotation 2 (since w^9 = W_3^2), and writes output m to n2 = (j div Ns) 3 Ns + (j mod Ns) + m Ns.
At Ns = 1 every twiddle is 1, and at Ns = 9 the write indices equal the read indices.

The inverse transform uses the same passes with the conjugate roots (W for the inverse
direction above, and conjugate twiddles). It carries no 1/N factor; the pass shifts below set
the scale.

Kernel arithmetic
-----------------

Constants are Q12 in 14 bits: for an angle t, ``C(t) = rnd(4096 cos t)`` and
``S(t) = rnd(4096 sin t)``, rounded half away from zero. A point x = (xr, xi) times the
constant exp(-j d t), where d = +1 forward and -1 inverse, is::

    re = xr C(t) + d xi S(t)
    im = xi C(t) - d xr S(t)

A twiddle is applied to each input point of passes 1 to 3 and rounded at once:
``x' = rs(re, 12, 18) + j rs(im, 12, 18)`` with t = 2 pi e / 27 and e the twiddle's exponent
modulo 27. Passes 0, 4 and 5 and twiddle exponent 0 leave the point as it is.

Butterfly output k of a radix-R pass is the exact sum over the R points of the point times the
constant with t = 2 pi ((r m k) mod R) / R, rounded once::

    y[k] = rs(sum_re, 12 + s, 18) + j rs(sum_im, 12 + s, 18)

where s is the pass shift from the table below. The sums fit in 36 bits.

Pass shifts
-----------

Each transform in the schedule has a shift for each pass (pass 0 first).

===========  ========================  ===================
transform    shifts                    total
===========  ========================  ===================
FFT of y     1 1 1 1 1 1               6
FFT of h     0 0 0 0 0 0               0
IFFT of X    1 1 1 1 1 1               6
FFT of x^    1 1 1 1 1 1               6
IFFT of H'   2 2 2 2 2 2               12
FFT of h'    0 0 0 0 0 0               0
IFFT of X'   1 1 1 1 1 1               6
===========  ========================  ===================

The scales follow from these. A CIR tap of 1.0 is 2^10 at the input and 2^14 inside, and the
FFT of h carries no shift, so H is in units of 2^14. The equalizer multiplies by 2^14 / \|H\|^2,
so X has the scale of Y, and the IFFT returns the symbols at (3780 / 4096) of their input
scale. The slicer gives its decisions in that same scale. The FFT of the decisions therefore
carries the same 3780 / 4096, the estimate H' carries its inverse, and the IFFT of H' with a
total shift of 12 returns h' at exactly the scale of h. We chose this so that no constant
multiply is needed to undo the 3780-point transform's gain.

Stores and banks
----------------

Each working store is a pair of 2048 x 39 macros. Natural index n lives in macro (bank)
``n mod 2`` at word ``n div 2``. By the index map, the bank of a point is n1 mod 2.

Two lanes each read one point and write one point a cycle, and in every cycle their two reads
and their two writes must fall in different banks:

- Radix-3, -5 and -7 passes: all points of a butterfly share n1. Lane 0 takes the butterflies
  with even n1 and lane 1 the matching ones with n1 + 1, in the same order.
- Radix-4 pass: lane 0 takes butterfly b in point order 0, 1, 2, 3 and lane 1 takes butterfly
  b + 1 in point order 1, 0, 3, 2, for reads and writes alike. 945 butterflies are odd, so
  lane 0 takes the last one alone; the pass reads for 1,892 cycles.
- The front end writes natural pairs (2i, 2i + 1), the equalizer reads and writes bins
  (2i, 2i + 1), and the padding unit reads two taps (2i, 2i + 1) a cycle.

The model checks every two-a-cycle access of every step exhaustively against this bank
function.

The PN store P holds each channel's padding q (up to 945 samples), and the frame's CIR taps
that the padding is rebuilt from, from step 2 until the rebuild has read them. Channel c keeps its even samples in macro c mod 3 and its odd
samples in macro (c + 1) mod 3. The word address is ``(c div 3) * 1024 + (n mod 2) * 512 +
n div 2``, so each macro holds four regions of 512 words and no two channels share one.

Equalizer
=========

The equalizer forms a b* 2^14 / (\|b\|^2 + c) per bin, where a and b are 18-bit complex and c is
an unsigned 32-bit register value:

1. P = a b* exactly: ``Pr = ar br + ai bi``, ``Pi = ai br - ar bi``.
2. D = br^2 + bi^2 + c exactly. If D = 0 the result is 0.
3. e = floor(log2 D). If e <= 15, Dn = D << (15 - e). Otherwise Dn = rnd(D, e - 15) for the
   unsigned D, and if that gives 2^16, Dn = 2^15 and e = e + 1. Dn lies in [2^15, 2^16).
4. R = rnd(2^31 div Dn, 1), the reciprocal 2^30 / Dn rounded to nearest, in [2^14, 2^15].
5. Result: ``rs(Pr R, e + 1, 18)`` and ``rs(Pi R, e + 1, 18)``.

Steps 3 and 8 use a = Y, b = the channel estimate and c = the channel's sigma^2 register.
The last pass of step 5 uses a = Y, b = the FFT of the decisions and c = the EPSILON
register, which gives the per-bin estimate H'.

Slicer
======

The slicer maps each point to the nearest point of the channel's constellation, per axis for
the square grids, and gives that point's value in the slicer's input scale. The levels and
thresholds follow from the constellation unit d that the synchronizer's gain control gives at
the 12-bit input, chosen for a mean power of 2^18 in every mode. A grid value g (odd) has the
level ``rnd(g d 945 / 64)`` in the slicer's input scale (16 for the widening times 3780 / 4096),
and the boundary between g and g + 2 is ``ceil((g + 1) d 945 / 64)``. A magnitude on or above a
boundary takes the outer level, so a point exactly on it goes away from zero. Negative inputs
are sliced by magnitude and given the negative level.

======  ===  ==========================  ===================
mode    d    levels for g = 1, 3, 5, 7   boundaries
======  ===  ==========================  ===================
4-QAM   362  5345                        none
16-QAM  162  2392, 7176                  4785
32-QAM  114  1683, 5050, 8416            3367, 6734
64-QAM  79   1166, 3499, 5832, 8165      2333, 4666, 6999
======  ===  ==========================  ===================

Cross 32-QAM has the 6 x 6 grid without its four corners. A point whose nearest grid point is a
missing corner (+-5, +-5) goes to (+-5, +-3) when ``|I| >= |Q|`` and to (+-3, +-5) otherwise,
with the signs kept, which is the nearest valid point.

Padding
=======

The padding of each PN mode is the frame header that a DTMB transmitter sends, as GB 20600-2006
(Framing structure, channel coding and modulation for digital television terrestrial
broadcasting system) defines it in clause 4.6.2. The standard's own text was not at hand, so
the definitions below are the ones that published descriptions of the standard agree on. Two
open implementations of the header, one of them the dtmb-sdr receiver, give the same chips for
PN420 and PN945.

Each header is the output b[0] .. b[L - 1] of a linear feedback shift register of order r,
starting from the bits b[0] .. b[r - 1] given below, with chip +1 for a 0 bit and -1 for a 1
bit:

=======  ====  ========================  ===========================================  ===================  ==============
mode     L     polynomial (published)    recurrence                                   start b[0 .. r - 1]  first 32 chips
=======  ====  ========================  ===========================================  ===================  ==============
PN420    420   1 + x + x^5 + x^6 + x^8   ``b[k + 8] = b[k] ^ b[k + 2] ^ b[k + 3] ^``  1 0 1 1 0 0 0 0      0xB0A5E9FE
                                         ``b[k + 7]``
PN595    595   1 + x^3 + x^10            ``b[k + 10] = b[k] ^ b[k + 7]``              1 0 0 0 0 0 0 0 0 0  0x80249A6B
PN945    945   1 + x^2 + x^7 + x^8 +     ``b[k + 9] = b[k] ^ b[k + 1] ^ b[k + 2] ^``  1 1 1 1 1 0 1 1 1    0xFB946DFF
               x^9                       ``b[k + 7]``
=======  ====  ========================  ===========================================  ===================  ==============

In the hex figures the first chip is the top bit and a 1 is chip -1. The registers have periods
255, 1023 and 511, so the PN420 header is a 255-chip m-sequence with 82 chips before it and 83
after it, cyclically, and the PN945 header a 511-chip one with 217 chips on either side. The
PN595 header is the first 595 chips of its 1023-chip m-sequence. Its start is unconfirmed:
the two open implementations agree on the recurrence but one starts a chip later (first 32
chips 0x004934D7), and we follow the other.

GB 20600-2006 lets a transmitter change the phase of the PN420 and PN945 headers from frame to
frame within a superframe, or keep it constant. The block subtracts a padding rebuilt from the
previous frame's header, so it needs the constant-phase header, whose chips are the ones above
in every frame.

Every header is sent on both rails. Chip c is ``c (1 + j) A`` at the 12-bit input, with A =
2^9 for PN420 and PN945, which gives twice the body's mean power of 2^18 (see the slicer), and A
= 2^9 / sqrt 2 for PN595, which gives the body's power. Inside, where the input is widened by
2^4, that is 2^13 and 2^13 / sqrt 2 a rail.

The padding rebuild forms, for every m below L, the sums ``Sr[m]`` and ``Si[m]`` of
``c[(m - n) mod L] h[n]`` over n < L, for the I and Q parts of the source taps h (see the front
end), with c = +1 or -1. The chip (1 + j) turns this into::

    PN420, PN945   q[m] = rs(Sr[m] - Si[m], 1, 18) + j rs(Sr[m] + Si[m], 1, 18)
    PN595          q[m] = rs((Sr[m] - Si[m]) 2896, 13, 18) + j rs((Sr[m] + Si[m]) 2896, 13, 18)

The shift of 1 follows from the chip amplitude 2^13 and the tap scale 2^14. For PN595 the gain
is 2^13 / sqrt 2 over 2^14, which is 1 / (2 sqrt 2) = 0.35355. The 14-bit constant 2896 / 8192
= 0.35352 is the nearest, 0.01% low. For example, a single tap of 1.0 (2^14) at n = 0 rebuilds
the header as ``8192 c (1 + j)`` in PN420 and PN945 and as ``5792 c (1 + j)`` in PN595.

Tap floor
=========

The refined estimate h' carries the noise of H' in every one of its L taps, while a channel has
a handful of paths, and the correlator's CIR carries its own estimation noise in every tap. The
noise of h' comes back in H'', which the second equalization divides by, and the noise of the
CIR in the rebuilt padding, where PN420 and PN945 carry it at twice the body's power over up to
945 taps. In version 1.0, without a floor, the refined output in PN945 was worse than the first
equalization.

The tap floor clears every tap whose I and Q parts both lie in [-2^n, 2^n), where n is the
FLOOR field of CTRL. It acts twice in a frame: on h' in the last pass of step 6, before h' is
written to B, and on the CIR in the first pass of step 2, before the taps are written to P for
the padding rebuild. In terms of the bits, a tap is cleared when bits 17 down to n of each part
all equal its sign bit. FLOOR = 0, the reset value, clears no tap. Taps at n >= L are zeroed
anyway, so the floor only acts below L. FLOOR is taken at the frame's first beat, as CFG, SIG
and EPS are.

At the scale of h (a tap of 1.0 is 2^14), FLOOR = 7 clears a tap whose parts are both below
1/128 of the channel's unit gain. A path at 45 degrees is cleared up to about -39 dB of unit
power, and one on an axis up to -42 dB. We recommend 7. At 8 a channel with a diffuse tail of
weak paths (40 paths of -36 dB each) loses so much of the tail that the refinement is worse than
the first equalization in every PN mode, while 6 leaves more of the noise. Values of 12 and
more clear paths that matter, and 14 and 15 clear every tap below unit gain (a path of unit
gain at 45 degrees has parts of 11,585). For a channel whose taps are all below unit gain, the
symbols and the padding are then zero. Since h' holds parts up to 8.0, a tap of a path above
unit gain can still pass the floor.

The refinement check (``model/refinement.py``) runs eight channels for twelve frames each, with
a CIR 25 dB off, and compares frames 4 to 11 against the symbols sent. Three have the bench's
three to eight paths within L / 2, two have paths within 595 and 945 taps, and three have a
diffuse tail. The figures are from the checks of record r28:

=================================  ================  ==================  ==================
channel                            first, FLOOR = 0  refined, FLOOR = 0  refined, FLOOR = 7
=================================  ================  ==================  ==================
PN420 16-QAM, 3 paths in 136 taps  -21.70 dB         -23.48 dB           -25.84 dB
PN595 64-QAM, 4 paths in 207       -19.81 dB         -20.91 dB           -25.80 dB
PN945 16-QAM, 4 paths in 94        -18.54 dB         -19.21 dB           -23.22 dB
PN595 16-QAM, 4 paths in 561       -21.73 dB         -23.28 dB           -25.65 dB
PN945 16-QAM, 7 paths in 844       -20.38 dB         -20.86 dB           -24.86 dB
PN420 16-QAM, diffuse, 210         -21.99 dB         -23.86 dB           -25.33 dB
PN595 64-QAM, diffuse, 297         -23.04 dB         -25.35 dB           -27.17 dB
PN945 16-QAM, diffuse, 472         -21.19 dB         -21.65 dB           -24.49 dB
=================================  ================  ==================  ==================

With FLOOR = 7 the first equalization gains too, as the padding that it subtracts is cleaner
(PN945 over 94 taps: -19.57 dB), and the refinement gains 2.44 to 5.54 dB over the first
equalization in every channel, against 0.46 to 2.31 dB at FLOOR = 0. No tap of a path at -30 dB
of the channel's power or more was cleared in these runs. The padding residue check
(``model/padding_residue.py``) leaves 28.8 to 45.7 dB between the body and what is left of the
padding in the frame head over its eight channels, the diffuse ones being the worst.

The test on h' reads the kernel's output in the cycle that it is written, and the clear of
each quarter word is registered alongside the write data and applied on the way to the stores,
so the schedule and the latency are those of version 1.0. The copy to P is tested the same way
on the read data of step 2's first pass, by a second test in each lane. Each lane decodes the
frame's FLOOR into the mask of bits that must equal the sign when a pass is launched, on a
launch pulse of its own. The test compares each part's 17 lower bits with its sign, so the
kernel gives the two signs a copy of their own (``out_sign``), and the output flops keep within
32 loads (record r20).

Front end
=========

The burst's samples are numbered s = 0 .. 3779 + L, two a beat with the even one in the low
slot. Samples below 3780 are the body and the rest the padding, pad[m] = sample 3780 + m.
With the channel's stored padding q (or zero, see below), the frame written to store A is::

    head[n] = sat(body[n] - q[n], 18)              for n < L, kept in store B
    y~[n]   = sat(head[n] + pad[n], 18)            for n < L
    y~[n]   = body[n]                              for L <= n < 3780

q is zero for the first frame of a channel after a core reset, after a change of that
channel's PN mode, and after any framing error on that channel. Missing samples of a short
burst count as zero, and samples past 3780 + L are dropped.

Every frame rebuilds the next frame's padding from its own CIR: the L taps as stored for step
2 (12-bit taps times 2^4), cleared by the tap floor of CTRL. The first pass of step 2 writes
them to P as it reads them, and taps that did not arrive are written as zero. The padding
never depends on the frame's decisions, so a frame whose decisions are wrong, because of a fade,
a burst of noise or a padding that was cleared, passes no error on to the next frame. Only a
CIR that is wrong, or a channel that changes between frames, leaves a wrong padding, and it
lasts one frame.

A frame that subtracts no padding keeps the whole response of the header on its head, and with
strong echoes most of its decisions are wrong. A channel therefore needs one frame after its
padding is cleared, when its CIR is good enough for its QAM mode, and after a frame that is
disturbed on air the next frame is clean again. After a change of the channel's paths the
first frame subtracts the padding of the old paths, and the channel needs one more frame.

The model's symbol check (``model/symbol_check.py``, in ``make checks``) judges x' against the
symbols sent. In the bench run ``padding`` the PN945 16-QAM channel over echoes at 310, 620 and
930 chips has no wrong symbol from its second frame on except in its fourth, which is sent with
40 LSB of noise a rail. Over random channels with five paths below L, 16-QAM and the exact CIR,
eight a case and PN mode, one frame of eight disturbed by 30 or 60 LSB of noise a rail or by 100
samples of 600 LSB on its head leaves every later frame clean, and after a change of the paths
every frame from the second is clean (record r28). Without a disturbance every channel is clean
from its second frame, with the exact CIR or a CIR 25 dB off.

The limits of these statements were seen in longer runs of the same check (record r28). A CIR
25 dB off leaves a padding residue of its own, and with ``--channels 72 --frames 10`` 6 of the
108 such 16-QAM channels had wrong symbols in one later frame (2 to 786), where 2.2's design
gave 7. In 64-QAM (``--qam 3 --channels 24 --frames 10``) no channel with a CIR 25 dB off is
clean, because the first equalization reaches only about 18 dB. With the exact CIR the 64-QAM
channels are clean from their second frame, but for one wrong symbol in the seventh frame of
one PN420 channel, as in 2.2.

Missing body samples are not written. The FFT of y~ instead reads every index at or above
``max(L, min(2 b, 3780))`` as zero, where b is the number of beats taken, and head pairs that
never arrive are written to store B as ``sat(0 - q[n])`` ahead of the padding phase.

Output
======

The output takes x' in natural order and gives ``rs(x', 3, 14)`` on I and Q.

Pipelines
=========

The kernel and the equalizer are pipelined for 882 ps at SS, and their latencies are fixed.
The sequencer's step times and the transform control's write strobes count on them, and the
testbenches check each one (the transform engine's bench every pass, the equalizer's unit
bench every result).

==========================  =======  ============================================
unit                        latency  counted from, to
==========================  =======  ============================================
kernel, radix-4 pass        12       first read request of the pass to its first
                                     write request
kernel, radix-3 pass        15       as above
kernel, radix-5 pass        14       as above
kernel, radix-7 pass        16       as above
equalizer                   28       the edge that takes an operand pair to the
                                     edge that loads its result
==========================  =======  ============================================

The ranks below are those of one lane as built. Both lanes are alike. Registers count bits,
copies included, and the ranks are the ones that ``scripts/stage_balance.tcl`` times on the
routed layout. Record r13 gives each rank's slack and why the ranks stand where they do.

Kernel
------

A point enters the point rank and passes the pair, operand, product and sum ranks. In a
radix-3 pass the point first goes once round the operand, product and twiddle ranks and comes
back into the point rank twiddled. The twelve accumulators hold the finished sums for one cycle
after a butterfly's last product. In that cycle the drain loads them, and the align rank takes
the first output straight from accumulators 0 and 1. Output 0 is taken with the last product,
since the next butterfly's first sum replaces it a cycle later. The align rank also decides the
saturation of each part and the carry into bit 9, so the output rank only increments two 9-bit
halves and selects. The pass settings are copied from the transform control at each pass.
The transform control loads the kernel's radix, direction and shift at the edge that ends the
launch cycle of a pass, so they hold the pass's values from the next cycle until the next launch,
before the pass's first point reaches the kernel.

========  ==================================================  =========
rank      computes                                            registers
========  ==================================================  =========
settings  radix, twiddle and point routes, direction and      53
          shift, in copies
point     the arriving point, or the twiddled point rounded   47
          to 18 bits
pair      held point, point 0, v = a - b, slot tags           126
operands  u = a + b, operand and constant selection, copies   495
          for each digit and third
products  19 x 14 products as a high and a low half,          521
          accumulator and drain controls
twiddle   twiddle sums re and im (radix 3)                    68
sums      the twelve accumulators and output 0                476
drain     finished sums, shifted out one a cycle              411
align     shift by the pass shift, rounding increment,        49
          saturation and carry flags
output    two 9-bit increments, saturation to 18 bits         37
========  ==================================================  =========

Equalizer
---------

The result leaves 28 ranks after the operands arrive. P waits beside the divider, one copy a
rank, and e and the zero flag wait beside it too. Each quotient rank also holds the divisor and
the remainder for the next one. Rank 25 resolves the low 27 bits of P R and keeps the upper
bits as a sum and a carry word, which rank 26 adds before its byte shift.

====  ========================================================  =========
rank  computes                                                  registers
====  ========================================================  =========
1     copies of a, b and c                                      680
2     digit products of the six 18 x 18 products                476
3     the six products                                          248
4     P = a b*, D = \|b\|^2 + c                                  110
5     D shifted by whole bytes                                  102
6     D shifted within the top byte (W), W all ones, e          99
7     Dn = rnd(W, 1), first remainder, shift                    113
8-21  one quotient bit each, bits 14 to 1                       114 to 127
22    quotient bit 0 (a comparison only)                        96
23    R = rnd(Q, 1) or zero, copies of R and P                  346
24    partial products of P R                                   224
25    P R, low 27 bits resolved, upper bits as sum and carry    211
26    P R finished, shifted right by whole bytes                148
27    shifted by the remaining bits, range, rounding carries    48
28    rs(v, e + 1, 18)                                          36
====  ========================================================  =========

Schedule
========

All times are core cycles counted from the frame's first accepted beat (cycle 0). Every step
starts at a fixed time, so the schedule is the same in every PN mode and whatever the input
length. A transform pass takes 1,920 cycles: 1,890 (1,892 for radix 4) of reads, the kernel
latency and turnaround. A pass that ends in the equalizer takes 1,952.

====  =================================================  ================  =======  =======
step  work                                               stores            start    end
====  =================================================  ================  =======  =======
0     body to A, head minus q to B, padding onto the     P -> A, B; C      0        2,372
      head from B into A; CIR to C
1     FFT of y~ (Y rests in A)                           A <-> B           2,372    13,892
2     FFT of the CIR, reads at n >= L or past the taps   C <-> B, P        13,892   25,412
      received return zero (H rests in C); the first
      pass also writes taps n < L, under the floor as
      zero, to the channel's P region
3     equalize X = Y H* / (\|H\|^2 + sigma^2)            A, C -> B         25,412   27,364
4     IFFT of X, slicer on the last pass (x^ in B)       B <-> C           27,364   38,884
5     FFT of x^, last pass forms H' with Y from A        B <-> C, A        38,884   50,436
6     IFFT of H', taps n >= L and taps under the floor   B <-> C           50,436   61,956
      zeroed (h')
7     FFT of h' (H'' rests in B)                         B <-> C           61,956   73,476
8     equalize X' = Y H''* / (\|H''\|^2 + sigma^2)       A, B -> C         73,476   75,428
9     IFFT of X' (x' rests in C)                         C <-> A           75,428   86,948
10    padding rebuild q = pn (*) h mod L from the CIR    P -> B -> P       75,428   about
      taps h in P, q to B, then copied to P                                         90,400
11    output of 3,780 symbols                            C                 96,000   99,780
====  =================================================  ================  =======  =======

A transform that starts in store S with partner T runs its passes S -> T -> S -> T -> S -> T
-> S, so its result rests where it began. The engine ends about 9,000 cycles before 96,000 and
the padding chain about 9,000 before 99,780. ``fr_ready`` rises again once steps 10 and 11 have
both ended, so a channel holds the block for a little over 99,780 cycles, under the 100,000
budget. With LANES = 1 (a trial build for the cell count only) every pass takes twice as long
and the schedule above does not hold.

The input window closes at cycle 2,364, after the longest burst (2,363 beats). Beats after it
are taken and dropped up to ``fr_last``. The frame's own CIR is taken from cycle 2 (its first tap
is judged by sequence number first) up to cycle 13,890, before step 2 starts; taps later than
that are dropped up to ``cir_last`` and counted as missing.


Clocks and resets
=================

The block has two clocks, each with its own reset. The core clock ``clk`` runs the streams, the
stores, the transform engine, the sequencer and the register file. The fabric clock ``hclk``
runs the AHB-Lite slave and the fabric half of the register crossing, and has no phase relation
to ``clk``. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation on cells and nets and 10% on the SRAM, whose only timing view is typical.

======  =====  ============  =============  =================  ================
clock   port   period, func  period, shift  setup uncertainty  hold uncertainty
======  =====  ============  =============  =================  ================
core    clk    882 ps        10 ns          26 ps              8 ps
fabric  hclk   2.5 ns        10 ns          75 ps              8 ps
======  =====  ============  =============  =================  ================

The constraints have two modes, ``func`` and ``shift``, and both read the same port, derate and
crossing constraints. In ``func`` the SDC holds ``scan_en`` low, which keeps every scan flop on
its data input and leaves each clock gate to its own enable. In ``shift`` both clocks run at 10
ns (100 MHz) and ``scan_en`` is free, so the scan inputs, the SI pins and the scan outputs are
timed. The port budgets and loads are given in :doc:`integration`.

Clock gates
-----------

The core's units are clocked through four ``fde_clkgate`` instances, each around the kit's
latch-based ICG: the front end, the transform engine (with its kernel, equalizer and slicer
lanes), the padding rebuild and the output. The sequencer drives their enables. From release
2.0 eleven more gates sit inside them (Power): one in each store wrapper ``fde_sram`` on the
macro's chip enable, and one in each equalizer lane of the transform engine, behind the
engine's gate. The sequencer, the register file and the store request merge run on ``clk``
itself, and the fabric domain has no gate. Each enable is ORed with the core reset, so a gate
is open while the core is in reset and the gated flops take their synchronous reset. Without
that, a gate that powers up closed would leave its unit unknown. The test enable of every gate
is ``scan_en``, so every gate is open while the chains shift.

The requests of the transform engine, the padding rebuild and the output rise with the unit's
start and stay high for 31 cycles past its done, so that the unit's last store requests, pulses
and valid outputs are back at rest before its gate closes. From the 32nd cycle after done the
request is low until the next start. The transform engine's request starts with step 1 and
ends after the done of step 9, since the steps of a frame follow each other. The front end's
request is high while the block is free, so that it sees ENABLE and new bursts, while it has a
stream, pipeline or store request in progress, and in the cycle that ends a frame, so that it
can raise ``fr_ready``.

Resets
------

ASAP7 has no scan flop with an asynchronous reset, so the design's flops have a synchronous
reset or none, and each reset reaches them through registers of its own clock.

``rst_n`` passes a two-flop ``fde_sync`` on ``clk`` (``u_core_rstsync``), whose output feeds two
registers with the same D. ``core_rst_n`` resets the units and opens the clock gates.
``port_rst_n`` gates ``fr_ready``, ``cir_ready`` and ``sym_valid``, and is a register of its own
so that it can be placed near the ports, away from the core reset's tree. Both are plain ``clk``
registers, so the core reset is synchronous at assertion and release, and the three stream
outputs change only on ``clk`` edges. The edge at which the core enters and leaves reset, and
what a reset does to frames, registers and the crossing, are given in :doc:`interface` (Resets).

``hresetn`` clears the two flops of ``fde_rstsync`` (``u_fabric_rstsync``) at once, so the
fabric half is in reset as soon as ``hresetn`` falls, and releases it at the second rising
``hclk`` edge after ``hresetn`` rises. These two flops keep their asynchronous reset. They have
no scan twin and stay off the chains.

Crossing
--------

The AHB slave reaches the register file through ``fde_bridge``, a four-phase request and
acknowledge. The fabric half loads the address, write data and write flag into holding registers
and raises ``request``. The core half sees the synchronized request, makes one access, keeps the
read data and error flag in its own holding registers and raises ``acknowledge``. Both halves
then lower their flags in turn. A reset clears only its own side's flags, and that side stays
idle until the other half has answered that it saw the reset and is idle too (``fabric_up``,
``core_up`` and the two ``down_seen`` flags), so neither half can take a stale request or
acknowledge. Every flag crosses through a two-flop ``fde_sync``. The holding registers change
only while ``request`` and the synchronized ``acknowledge`` are both low, so they are stable
whenever the other side reads them.

The slave launches a transfer only while the crossing is up on both sides. A waiting transfer
that has seen the core up, at its address phase or later, gets ERROR as soon as the slave sees
the core down, however short the core reset. One that finds the core down waits up to six
``hclk`` cycles for it to come up, so that the first transfer after a core reset is served.
That wait is what lets a transfer placed at the very end of a core reset be served after it
(Interface, Resets).

The sign-off configuration (``signoff/fde.toml``) lists each crossing with its scheme. The
bridge's flags and holding registers are in ``u_bridge``.

===================================================  ============  ==========================
signals                                              direction     scheme
===================================================  ============  ==========================
``rst_n``                                            port to clk   two-flop synchronizer
``hresetn``                                          port to hclk  reset, released through
                                                                   ``fde_rstsync``
``request``, ``fabric_up``, ``core_down_seen``       hclk to clk   two-flop synchronizer
``acknowledge``, ``core_up``, ``fabric_down_seen``   clk to hclk   two-flop synchronizer
``hold_write``, ``hold_addr``, ``hold_wdata``        hclk to clk   qualified by the handshake
``hold_error``, ``hold_rdata``                       clk to hclk   qualified by the handshake
===================================================  ============  ==========================

In the SDC, every path from a ``clk`` register to an ``hclk`` register, and back, is bounded to
882 ps with ``set_max_delay -ignore_clock_latency`` and has no hold check, since the two clocks
have no edge in common. One core period is the bound in both directions, so that the held data
have settled well before the flag that qualifies them has passed its synchronizer. Only
register-to-register paths are bounded. A bound from clock to clock would also catch
``scan_en``, which is timed from ``clk`` into the ``hclk`` registers as well, and cut its 2 ns
budget. The reset ports are treated the same way. ``rst_n`` reaches only the first stage of its
synchronizer and is bounded to 882 ps, ``hresetn`` to 2.5 ns, and neither has a hold check.

Clock tree
----------

Each clock gets its own tree, built without inverters from a ``BUFx24`` root with SLVT
``BUFx12``, ``BUFx16f`` and ``BUFx24`` buffers to 30 ps of skew and 45 ps of slew, and routed on
M4 to M7. The SRAM clock pins stay on the tree and are balanced with the registers. Hanging them
on the nearest leaf of the ungated tree instead left the middle stores up to 190 um from a leaf
and cost 11,000 hold buffers. The port budgets count from the mean clock arrival at the
registers, so the constraints are read again once the tree exists. Repair then runs at both
corners, and a second hold pass in ``shift`` mends the SI and SE pins, which ``func`` does not
time. In the signed-off 1.0 layout (record r14) the ``clk`` tree reached the registers in 268 ps
on average at SS (186 ps at FF) with 29 ps of skew, and the ``hclk`` tree in 63 ps (40 ps at FF).

From release 2.0 eleven of the gates stand inside the tree (Clock gates). Placement puts each
macro's gate past the macro's end beside its clock pin, and each equalizer lane's gate at the
mean place of its sinks. The tree builder then moves a gate to the root of its own branch and
balances the gated branches with the rest, and repair sizes the macro gates for their pins
(``ICGx8DC``). In the 2.0 layout (record r20) the ``clk`` tree reaches the registers in 290 ps on
average at SS (199 ps at FF) with 23 ps of skew, and the SRAM clock pins within 8 ps of the
registers' mean. In 2.3 (record r30) it reaches them in 291 ps at SS (201 ps at FF) with 27 ps
of skew, through 563 clock buffers against 540 in 2.0.

After routing, the ECO stage times the extracted design in both modes at SS and FF and repairs
whatever is below 30 ps of setup or 10 ps of hold slack, or breaks a slew, load or fanout
limit. The release holds setup to +27 ps at SS and hold to +8 ps at FF, and the stage aims a
few picoseconds above both, since the sign-off's extraction reads a little either side of the
flow's. Only new
and resized cells move, and only their nets are routed again.

Size
====

The RTL of release 2.3 synthesizes to 91,348 cells (record r28): 91,339 standard cells, 20,477
of them registers, and the nine macros. ``scripts/size_report.py`` splits that netlist by unit, reading
the SS Liberty files named in ``flow/settings.tcl``, and with ``--layout`` it adds the cells
that the layout places by name, the spare cells and the port buffers::

    python3 scripts/size_report.py build/flow/synth/fde_synth.v --layout build/flow/eco/fde_final.v

The netlist is flat, and only registers, macros and clock gates keep their hierarchical names
(``u_xform.lanes[1].present.u_kernel.out_data[10]``, for example). Each gate is therefore
counted with the unit that takes most of its loads. Only 537 gates (29 um2) have loads in more
than one unit, which bounds the error of the split. The clock gates' row holds the 15 ICGs,
those inside the store wrappers and the equalizer lanes too, and the logic that only their
enables read. The register copies are the flops that the
RTL writes only as copies of another register, to cut its loads (record r07). Of each copied
register, every flop beyond the first with the same D is counted in that row and not with its
unit. The scan row is the area that the swap to SDFH at the start of placement adds (0.073 um2
for each of 20,475 flops), and the swap adds no cells. The top level holds the core reset's
synchronizer and registers, the tie cells and the buffers that hold ``scan_out`` low until the
chains are stitched. The revision's eight tie cells are counted with the register file. Areas are the Liberty areas, which give a macro 3,353.9 um2 against its
LEF outline of 3,387.0 um2.

=========================  ======  =========  ===========  =========  ======
unit                        cells  registers  full adders   area um2   share
=========================  ======  =========  ===========  =========  ======
front end                   3,002        986           77      484.3    3.2%
kernel, lane 0             11,918      1,751        2,082    1,666.4   10.9%
kernel, lane 1             11,896      1,751        2,083    1,664.4   10.9%
equalizer, lane 0          16,949      3,892        3,115    2,527.5   16.6%
equalizer, lane 1          16,872      3,892        3,122    2,523.1   16.5%
slicer, lane 0                350         48           16       46.1    0.3%
slicer, lane 1                348         48           15       46.2    0.3%
transform control           5,112      1,432           62      785.2    5.1%
padding rebuild            18,015      3,019        2,037    2,655.4   17.4%
sequencer                     608        143            0       86.2    0.6%
output                        520        201            0       85.7    0.6%
AHB slave and bridge          738        148            0      101.7    0.7%
register file               1,538        390            0      211.0    1.4%
register copies             2,772      2,772            0      808.3    5.3%
clock gates                    74          0            0        9.2    0.1%
store request merge           605          0            0       55.1    0.4%
top level                      22          4            0        2.4    0.0%
scan swap (flops to SDFH)       0          .            .    1,492.6    9.8%
=========================  ======  =========  ===========  =========  ======
standard cells             91,339     20,477       12,609   15,250.8  100.0%
SRAM macros                     9          .            .   30,184.7       .
spare cells (layout)        3,884        204            0      372.1    2.4%
port buffers (layout)         246          0            0       25.1    0.2%
=========================  ======  =========  ===========  =========  ======

The share is of the standard cells' area after the scan swap. The spare and port-buffer rows
come from the final layout's netlist (Engineering changes), and their share is of the same
area. One lane costs 31,274 cells and 5,303 um2 after the swap, about 35% of the standard cells.
That is lane 1's kernel, equalizer and slicer, its own registers in the transform control and
its copies, and lane 0 costs 161 cells more. A build with one lane would save this, but it needs about 148,000 cycles to the
first symbol (r01) and cannot meet the 96,000-cycle latency, so both lanes stay.

The requirements estimated about 50,000 placed cells. That is roughly one lane without the
register copies (53,579 synthesized cells in r01), and the two lanes that the schedule needs
account for the rest:

- Arithmetic. The kernels, the equalizers and the padding rebuild hold 75,650 cells (83% of
  the standard cells) and 12,439 of the 12,609 full adders. Each kernel lane has six 19 x 14
  multipliers, each equalizer lane six 18 x 18 multipliers, the scale by the reciprocal and a
  divider that takes one quotient bit a cycle, and the padding rebuild has 32 complex
  accumulators.
- Pipeline registers. Every unit is pipelined for 882 ps, so registers are 22% of the cells and
  43% of the standard-cell area before the swap (5,972 of 13,758 um2). An equalizer lane alone
  holds 3,892 for its 28-cycle latency, and a third of them hold P while the divider works.
- Register copies. Synthesis keeps every register under its own name, even one that equals
  another, so that equivalence and the scan chains see the registers of the RTL. The 2,772
  copies (800 of selects and shifts, 1,972 of arithmetic operands) therefore stay. That is more
  than the 2,351 flops that r07 added, since some registers were written as several copies
  before it. With the split multipliers that they need, r07 put the copies at 7,779 cells.
- Scan. The swap adds 1,493 um2 but no cells.
- Layout. Timing repair and the clock trees add buffers and inverters, and the routed design
  of r10 has 100,484 cells without taps and fill, 10,836 more than synthesis.

The planned size is therefore corrected to about 90,000 synthesized and 100,000 placed cells,
and nothing was padded or cut to approach the old figure.

Power
=====

Release 1.1 takes 99.35 mW on the six-channel workload (``tests/cases/workload``) at 882 ps,
at the sign-off's typical corner with its adder of 2.5 mW for each macro (record r19). More
than half of it is clock power spent on registers and macros that hold their values:

=======================  ========  ==========================================================
class                    mW        note
=======================  ========  ==========================================================
macros                   51.46     22.50 of it the adder; 28.96 from the macros' Liberty
registers                27.23     19,961 flops, mostly clock-pin power
clock network             8.56     444 buffers, 4 unit gates
combinational            12.10
leakage                   1.51     included in the classes above
=======================  ========  ==========================================================

The macro's Liberty charges 1.345 pJ on each edge of its clock, whatever its chip enable is, so
a macro costs 3.05 mW with its clock running and nearly nothing without. In 1.1 every macro is
clocked in every cycle. Store A is accessed in 29% of the cycles, B and C in 70%, and the three
P macros in 4.5 to 6.8%. The equalizer lanes hold 4,625 flops each, a quarter of the block's,
and take 8.9 mW each with their share of the logic. They sit behind the transform engine's
gate, which is open in 81% of the cycles, but work only in the two equalize passes and the
estimate pass, 5,856 cycles of a 104,505-cycle slot (5.6%). Their operand register loads from
the read data or the kernel in every cycle, so their multipliers toggle through every transform
pass as well, and their busiest pipeline bits change in 38% of the cycles.

We take two measures:

=====================  ===================================  ===========  ===========================
measure                enable                               expected     cost
=====================  ===================================  ===========  ===========================
macro clock gates      the macro's chip enable, one gate    16.7 mW      9 ICGs; the chip enable
(9 gates)              beside each macro's clock pin                     path ends at the gate
equalizer lane gates   from the edge that takes an          about 20 mW  2 ICGs; one more rank of
(2 gates)              operand to the edge after the last                tree in the lanes
                       result
=====================  ===================================  ===========  ===========================

The macro saving is the clock energy of the cycles without an access: 2 x 3.05 mW x 0.71 for A,
2 x 3.05 x 0.30 for B and for C, and 3.05 x (0.955 + 0.955 + 0.932) for P. The lane saving is
94% of the lanes' registers and logic (17.9 mW) and of the clock tree below them (4.0 of 8.5
mW, by their share of the sinks). Together the two should bring the block to about 62 mW,
against the specification's ceiling of 84 mW.

Each gate is an ``fde_clkgate`` with the rules of the unit gates (Clock gates): the kit's ICG,
test enable on ``scan_en`` and open during the core reset. A macro's gate passes exactly the
edges whose chip enable is high. A write takes that edge, and a read word stays on the macro's
output until the next access, so the read data are at rest whenever the clock stops. The
equalizer's request is the OR of its operand strobe, its input valid and the 27 stages of the
write strobe's delay line beside it, and one more cycle, so that the edge after the last result
empties the equalizer's valid pipeline. Its operand and ``c`` registers move behind the gate, so
the multipliers hold their inputs outside the equalizer passes. The route select of the operand
stays on the engine's clock, since the first operand of a pass must see the pass's own select.

The timing cost is small. A chip enable is a register, or an OR of registers in the store
merge, and reaches its gate with most of a period to spare, since the gate sits beside the
macro at the end of the tree. A gate of size x1 would give the macro's 25 fF clock pin a slew of
about 290 ps at SS, past the macro library's 227 ps, so repair sizes each macro gate for its
pin (``ICGx8DC``), and the tree builder balances the gate and pin with the registers. The
equalizer's request comes from the lane's valid registers through an OR of about 30 terms. The
tree builder balances the gated branches against the rest, so the lanes' registers see one ICG
more than before at nearly the same insertion delay. The area is 11 ICGs and the buffers of the
rebalanced tree. Each gate has an RTL assertion (Verification), and a planted fault that stops
the equalizer's clock one cycle early is caught.

Measured on the signed-off 2.0 layout (record r20), the block takes 62.40 mW:

=============  ========  ========  ========  ==========
class          1.1, mW   2.0, mW   saved     planned
=============  ========  ========  ========  ==========
macros            51.46     34.75     16.71  16.7
registers         27.23     13.61     13.62  .
clock network      8.56      4.60      3.96  .
combinational     12.10      9.43      2.67  .
total             99.35     62.40     36.96  about 37
=============  ========  ========  ========  ==========

The macro gates saved 16.71 mW, as planned, since each macro's clock now runs in exactly its
accessed cycles. The lane gates saved the rest, 20.25 mW against about 20: the lanes' registers
are clocked in 5.5% of the cycles, their logic holds its inputs, and the clock tree below their
gates runs as rarely. Record r20 gives the split by unit.

Release 2.3 takes 63.16 mW (record r30), against 63.18 mW for 2.2 (record r25), 63.31 mW for
2.1 (record r22) and 62.22 mW for 2.0's release layout. Against 2.0 it carries the port
buffers, the hold buffers that the post-route stage adds for +10 ps of hold (2,221 cells in
2.3), and a clock tree of 563 buffers against 540. The spare cells add only their leakage.

We leave these alone, since the figures of 1.1 (record r19) promise little:

- The kernel lanes (15 mW) are busy in the 42 transform passes, 77% of a slot, against the
  engine gate's 81%, so a gate of their own would save under 1 mW.
- The transform control (3.5 mW) loads its index and request registers in every pass.
- The padding rebuild (1.0 mW), front end and output are behind unit gates that are open 7.7%,
  8.6% and 3.7% of the time.
- The register file (0.6 mW) and the slicer lanes (0.2 mW each).

Floorplan
=========

Data flows west to east, and so does the floorplan. Frames and impulse responses enter on the
west edge, the nine macros stand upright in one band across the middle of the core, and the
symbols leave on the east edge. ``flow/floorplan.tcl`` derives the whole floorplan from the
synthesized netlist and ``flow/settings.tcl``, and the floorplan check in CI holds the placed
design to it.

Outline
-------

The core is sized for 54% starting utilization, counted as standard-cell plus macro area over
the core area, at an aspect ratio of 1.65 (width over height). The nine macros take 9 x 20.33 x
166.6 = 30,483 um2. The height is rounded up to whole rows (0.27 um) and the width to whole
sites (0.054 um), and the die adds 2.16 um on every side. The height is never less than the
macro band with its halos and row bands, 166.6 + 2 x (1.08 + 19) = 206.8 um. That floor binds
only below about 7,600 um2 of cells, and below about 4,100 um2 the aspect ratio would fall under
1.5. The script stops on an aspect ratio outside 1.5 to 1.8. For example, in run r02 the netlist
gave a core of 361.6 x 219.5 um (aspect 1.647).

At the RTL freeze (run r08) this gave a core of 365.742 x 222.210 um in a die of 370.062 x
226.530 um (83,830 um2, aspect 1.646), and that die is now a goal of the limits. Later netlists
are held to the frozen core (``frozen_core`` in ``flow/settings.tcl``), because a few square
microns more or less of cells would otherwise move the die edge by a site or a row.

Macro band and columns
----------------------

The band is centred in the core height, with its bottom edge on a multiple of 0.048 um so that
the macro pins land on M4 tracks. It leaves at least 19 um of rows north and south beyond the
1.08 um halo. The north band gives room to the AHB slave, the bridge and the register file near
their pins, and both bands to the transform datapath over and under the macros. No unit is
fenced in, so the placer is free to follow the data flow. Run r02 had 26.4 um of rows south and
26.5 um north.

From west to east the macros are P0, P1 and P2, then the pairs A0 A1, B0 B1 and C0 C1:

====  ==========  ======================================================
slot  pins face   next to
====  ==========  ======================================================
P0    west (R0)   the front end column
P1    east (MY)   the P channel, facing P2
P2    west (R0)   the P channel, facing P1
A0    east (MY)   the A channel, facing A1
A1    west (R0)   the A channel, facing A0
B0    east (MY)   the B channel, facing B1
B1    west (R0)   the B channel, facing B0
C0    east (MY)   the C channel, facing C1
C1    west (R0)   the C channel, facing C0, then the east column
====  ==========  ======================================================

Macros whose backs meet (P0 P1, P2 A0, A1 B0 and B1 C0) stand 0.216 um apart, three M4 pitches,
which keeps their full M4 obstructions at the 72 nm spacing of wide metal. The width left over
by the macros (core width minus 182.97 um) is shared out as 17% to the front end column, 11% to
the P channel, 15% to the A channel, 19% to the B channel, 15% to the C channel and 23% to the
east column, which holds the sequencer, the padding rebuild and the output. The transform
datapath, bank muxes and equalizer lanes sit in the A, B and C channels and in the row bands
above and below. Every channel must keep 14 um of rows between the halos, so that it still gets
taps. The P channel is the narrowest and needs 14 + 2 x 1.08 = 16.16 um, so the script stops
below a core width of about 330 um. Run r02 had columns of 30.4, 19.7, 26.8, 34.0, 26.8 and 41.1
um.

Every macro has a halo of 1.08 um (four rows) that keeps cells and taps out. In front of each
pin edge, a soft blockage 4.32 um wide keeps global placement's logic away, so that repair can
put hold buffers at the SRAM inputs. Taps are placed every 25 um, with end caps at the rows'
ends.

Pins
----

=====  =============================================================  =====  =====
edge   ports                                                          pins   layer
=====  =============================================================  =====  =====
west   ``fr_*`` and ``cir_*``, within the middle 40% of the height    93     M4
east   ``sym_*``                                                      33     M4
north  the AHB-Lite port, ``hclk`` and ``hresetn``                    88     M5
south  ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``      35     M5
=====  =============================================================  =====  =====

At mid height the west pins face the front end column directly. At r02's height the 93 west pins
share about 88 um of edge.

Routing layers
--------------

Signals are routed on M1 to M7. The router is given M2 to M7, since M1 holds the cells' own pins
and the rails, and the clock trees use M4 to M7. M8 and M9 carry power only.

Scan
----

There are 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``). Chains 0 to 14 shift
on ``clk`` and chain 15 on ``hclk``. At the start of placement every DFFHQN and DFFLQN is
swapped for the SDFH or SDFL of the same size and Vt, under the register's own name, so that
equivalence and sign-off still pair it with the RTL. After the first global placement the chains
are stitched by location. The ``clk`` flops are sorted west to east into 15 strips of equal
count, and each chain climbs the west half of its strip and comes back down the east half, so
that it starts and ends near the scan pins on the south edge. The ``hclk`` flops form chain 15
in the same way. A synchronizer's first stage is stitched directly ahead of its second stage,
and no chain ends on a first stage. Each chain begins and ends at an AND with ``scan_en``, so in
functional mode ``scan_in`` reaches no SI pin and ``scan_out`` stays low, as in the RTL. In run
r02, 17,383 flops were on the chains, 1,151 to 1,155 on each ``clk`` chain and 103 on chain 15.

Power grid
==========

The grid is one mesh for VDD and VSS from the M1 and M2 rails up to the M9 straps, whose whole
length forms the block's supply pins. M5 to M7 pass over the macros, whose obstructions stop at
M4.

=====  ==========  ==============  ===============  ==========
layer  direction   width (um)      spacing (um)     pitch (um)
=====  ==========  ==============  ===============  ==========
M1     horizontal  0.018 (rails)   .                0.27 (rows)
M2     horizontal  0.018 (rails)   .                0.27 (rows)
M5     vertical    0.12            0.072            10.8
M6     horizontal  0.288           0.096            10.8
M7     vertical    0.544           0.16             21.6
M8     horizontal  1.6             1.2              10.8
M9     vertical    1.6             1.2              10.8
=====  ==========  ==============  ===============  ==========

The spacing is the gap between the VDD and VSS straps of a pair. The rails reach the grid only
where an M5 pair crosses them, and at 10.8 um the pairs do not line up with the ends of the row
segments beside the macros. Wherever a row segment ends more than half a pitch (5.4 um) past its
last pair, one more M5 pair is placed over that end. Beyond half a pitch, a rail end fed from
one side sags more than the middle of a span between two pairs. ``flow/pdn.tcl`` finds these
ends from the rows and adds six pairs, beside P0, A0, A1, B1 and C1 and at the core's east
edge. The rails reach M5 through via stacks, and every pair of neighbouring layers from M5 up is joined where they cross. The default
via arrays from M6 to M7 and from M8 to M9 break the deck's cut spacing, so those two
connections use a wider cut pitch (0.078 and 0.114 um). The SRAMs' supply pins are M4 bars
across the whole macro, and the M5 straps that pass over them take vias down. The M5 straps
cover about 2% of the layer, which stays a signal layer.

The static IR drop must stay within 2.5% of the supply on each rail (17.5 mV of the nominal 0.7
V, which the analysis uses). The sign-off adds 2.5 mW to each macro's own Liberty power, about
5.7 mW a macro in the workload, and the SRAM's views are abstract and typical only, so the
figure is an estimate.

The layout of record r04, with M8 and M9 at 43.2 um, dropped 37 mV (5.3%), worst in the first row
above the macro band. Two causes showed up. The SRAM grid's halo covered the first rail beside
each macro, so pdngen left out that rail's via stacks over the macro's whole width, and the
cells on it (a clock buffer among them) drew their current along up to 27 um of 18 nm rail. The
SRAM grid's halo is therefore 0.5 um, inside the 1.08 um placement halo. Second, M8 and M9 at
43.2 um left the current up to 21.6 um of M7 to travel to the next M8 strap; at 10.8 um that
is 5.4 um. On r04's cells and power, the two changes gave 1.8%, against 3.5% for
the M8 and M9 pitch alone and 2.7% for that and M5 at 5.4 um, which also overflowed global
routing at the macro corners (record r06). That left 2.49% in r10, worst at a clock buffer at
the end of a row segment east of C1, 9.5 um of rail from the next M5 pair, which alone carried
8.6 of the 17.4 mV. The rail-end pairs took the drop of that layout's cells and power to 1.60%
(record r12). The drop of the final layout is in ``runs/``.

Engineering changes
===================

A fix found after tape-out should change metal and vias alone, so that the base layers of the
block can be reused. From release 2.1 the block therefore carries spare cells in islands over
the whole core, a buffer of its own at every port, and a minor revision that metal alone can
change. The plan below was sized on release 2.0's netlist and layout (record r21), and
``flow/spares.tcl`` and ``flow/place.tcl`` build it.

Spare islands
-------------

Each island holds one cell of each kind that a small fix takes, and the tie cells that hold
their inputs. All are LVT (``_L``) cells, so that the spares add leakage at the LVT rate and only
raise the cell count that the SLVT share is taken of.

============  ====================  =====  =================================================
kind          cell                  count  fixes it serves
============  ====================  =====  =================================================
inv           INVx2                 2      an inverted term, a polarity change, a mux select
buf           BUFx2                 1      a delay on a hold path, a split load
nand2, nor2   NAND2x1, NOR2x1       2, 2   an added term on an enable, select or valid
and2, or2     AND2x2, OR2x2         1, 1   a gate on a strobe, a forced bit
aoi21, oai21  AOI21x1, OAI21x1      1, 1   a term added to a two-input condition
ao22          AO22x1                1      a mux on a data bit (with one inv)
xor2          XOR2x2                1      a conditional inversion, a compare bit
flop          SDFHx1                1      a register added to a control path
tiehi, tielo  TIEHIx1, TIELOx1      1, 1   a constant changed
(holding)     TIELOx1               3      none: each holds up to 11 spare inputs low
============  ====================  =====  =================================================

A changed reset value takes one gate on the register's D input, since every register resets
synchronously: an or2 (with the reset term) sets a bit, an and2 with an inv clears it. An island
is 19 cells and 1.82 um2, and ``flow/sites.tcl`` packs it into the free sites nearest its centre,
so every cell lies within 0.9 um of it.

Islands stand on a 15 um pitch. Each row band holds two lines of them, a quarter and three
quarters of the way across the band, the lines staggered by half a pitch. Inside the macro band,
every stretch of rows between two macros, outside their halos and the pin-edge soft blockages,
holds one column of islands for each 15 um of its width, with one island every 15 um up the
column. That gives two columns in the west column and in store B's channel, three in the east
column, and one in each of the PN, A and C channels. No island lies in a halo, a pin room or a
channel mouth, because the sites are taken from the rows and the soft blockages are counted as
occupied. On 2.0's floorplan and cells this gives:

==============================================  ==========================
islands                                         204 (94 in the row bands,
                                                110 in 10 columns)
spare cells, with the holding ties              3,876 in islands, 8 beside
                                                the revision ties
spare area                                      372 um2, 2.3% of 2.0's
                                                16,365 um2 of standard cells
largest distance from any standard cell to      21.4 um (Manhattan), the
the nearest island holding each kind            same for every kind
largest fanout of a holding tie                 11 inputs (bound 12)
==============================================  ==========================

``scripts/spare_report.py`` gives these figures for any layout, and for the cells of another
layout with ``--cells``. A fix that needs k gates of one kind finds the last of them within
21.4, 27.5, 35.0 and 42.7 um for k = 1 to 4 (half that k for the kinds that an island holds
twice). Inserting a gate means a wire out to the island and back, up to about 43 um or 7.5 fF,
and an x1 spare that drives it takes about 40 ps more than a gate beside its loads (NAND2x1 at
SS, 23 ps at 2 fF against 64 ps at 10 fF). A metal fix is therefore meant for control paths
with that much slack, with no more than four gates of one kind. A fix that needs more, such as
a mux on every bit of a bus or a new reset value of a whole register, needs new base layers.
Ten islands in the west and east columns, where the placer put almost no logic, are the
nearest island of no cell in 2.0's layout. They stay, so that a fix that moves logic there
still finds spares.

How spares sit in the base
--------------------------

- Every spare input, the flop's clock, D, SI and SE among them, is tied low through the
  island's own holding ties, at most 12 inputs to one tie. No input floats, and no tie drives a
  long wire. The spare tiehi and tielo have no load until a fix uses them.
- The spare flop is on no clock tree and in no scan chain, because its clock and scan pins are
  tied. A fix that uses it connects its clock to a leaf net of the branch that the fixed unit's
  registers use, most often the net behind that unit's clock gate, which takes one more sink of
  0.5 fF. Most islands' nearest leaf is behind a gate (an equalizer lane's in 84 of 204), and an
  ungated ``clk`` leaf is 50 um away at the median and 145 um at worst, so a register that
  must run in every cycle costs a long clock wire. The flop has no reset, so a reset takes an
  and2 on D. At FF its clock to QN is 33 ps against up to 28 ps of skew, so a direct path from a
  neighbouring flop takes the island's buffer on D. A fix may stitch the flop into its strip's
  chain in metal (SI from the nearest chain flop's QN, SE from ``scan_en``); otherwise it is not
  scanned, which costs its few faults of coverage. The floorplan check counts the spare flops
  and fails if any is on a chain.
- Spares are placed before global placement as fixed cells with ``dont_touch``. The placer and
  the detailed placer place around them, and repair neither resizes, removes nor uses them. Tie
  repair passes over ``dont_touch`` ties, so the holding ties keep their loads.
- Scan stitching leaves out flops named ``spare_*`` and never removes a ``dont_touch`` tie.
- Every spare output is unconnected, so equivalence sees no spare as part of any logic cone.
  The spares are in the netlist that the layout writes, so LVS compares them as any other cell.
  Their inputs never switch, so they add leakage alone to the power.
- The placement stage's check for untimed pins passes over the spare flops' clock pins and no
  other.

Port buffers
------------

Every input but the two clocks drives exactly one ``BUFx4_ASAP7_75t_L`` (0.53 fF at SS), and
every output is driven by one, each placed in the free site nearest its pin and fixed before
global placement (``port_in_*`` and ``port_out_*``). ``htrans[0]``, which the slave never reads,
drives nothing and gets no buffer. The nets between the pins and these buffers are
``dont_touch``, and the buffers are fixed and ``dont_touch``, so repair may buffer the logic
behind them but can neither move, bypass, resize nor clone them. ``clk`` and ``hclk`` drive the
root buffers of their trees (``BUFx24_ASAP7_75t_SL``, 2.35 fF at SS and 2.84 fF at FF). The
tree builder places a root among its loads, 11.9 um from the ``hclk`` pin in 2.0 and 12.6 um in
the first 2.3 layout (4.30 fF at SS), while the clocks' bound leaves room for about 13 um of
wire at FF. From 2.3 the clock tree stage therefore moves each root buffer into the row at its
pin before the tree's repair, and the detailed placement takes it to the nearest free site.

In 2.0, timing repair put some inputs' first buffers up to 110 um inside the edge, and
``fr_seq`` reached 25.46 fF. From 2.1 the bounds at SS are:

=================  =========  ====================  ====================
inputs             bound, fF  2.0 (record r21), fF  2.3 (record r30), fF
=================  =========  ====================  ====================
``clk``, ``hclk``  4.0        2.63, 3.41            2.62, 2.66
every other input  1.5        0.68 to 25.46         0.68 to 0.95
=================  =========  ====================  ====================

The bounds hold at both corners, and ``make handoff`` fails on any input above its bound in any
of the four timing models.

Minor revision
--------------

REV's low byte is the minor revision. Each of its bits comes from a tie cell of its own
(``fde_tie`` in ``fde_regs``), which synthesis keeps as ``dont_touch`` and repair leaves
alone. The eight ties stand fixed in a line in the north row band, in line with the ``hrdata``
pins, each with a spare tie of the other value (``spare_revision_<bit>``) in the row above. A
metal-only fix moves a bit's load from its tie to the spare beside it, so that the fixed block
reads a minor revision that no release has used. Release 2.3 reads 0x0000_0203, and a fix of
it 0x0000_0204 or later. The trial fix of record r26 on 2.2 read 0x0000_0203 before 2.3 took
that value, and it was never released.

How a metal fix is made
-----------------------

A second synthesis of the whole RTL differs from the released netlist almost everywhere (from
2.0 to 2.1, with eight tie cells changed, only 102 of 87,647 instances kept their cell and nets),
and it uses cells that have no spares, such as full adders and AO32. The fix is therefore
written by hand as a patch to the released netlist: a short list of gates of the spare kinds,
with the nets that they take and the pins that they drive, and of pins that move from one net
to another. The ECO stage maps each gate onto the nearest free spare of its kind, moves the
pins, reroutes only the touched nets on the routed database, and writes the layout. It adds,
removes, moves and resizes no cell, and it runs no repair: timing can be mended only by
rewiring spares. Its sign-off configuration holds ``base_layers``, ``pins``, ``pin_order`` and
``outline`` to the release's layout in ``[frozen]``, proves the patched layout's netlist equal
to a synthesis of the fixed RTL register by register (equivalence does not ask for the same
structure), and runs LVS of the layout against the patched netlist.

The trial of record r26 on the 2.2 layout changed REV's minor byte to 0x03 and FLOOR's reset
value to 7 with three OR2 spares, 8.2 to 16.1 um from their loads, and the spare tie of revision
bit 0. It routed 16 nets again and changed no cell, and its sign-off passed frozen, equivalence,
routing, DRC, LVS and timing. The sign-off of a fix leaves out the bench and the goals, since
the bench holds the release's function, which a fix changes.

Verification
============

The top-level testbench (``tb/``) drives the cases of ``tests/cases`` and checks the ports
against the model's symbols and the rules of :doc:`interface`. A few faults change nothing at
the ports, such as a clock gate that stays open or a setting that is loaded a cycle later than
planned but still before it is used. The RTL holds assertions for these, which every RTL
simulation evaluates and synthesis ignores:

=========  =================================  =================================================
module     assertions                         rule
=========  =================================  =================================================
fde        ``*_gate_check``                   with ``scan_en`` low, a gated clock edge comes only
                                              with its unit's request or in reset
fde_seq    ``*_request_end``,                 each of the three requests is low from the 32nd
           ``*_request_rest``                 cycle after its unit's done, and rises again only
                                              with a start
fde_xform  ``kernel_settings_check``          the kernel has the launched pass's radix,
                                              direction and shift from the cycle after the launch
fde_xform  ``mmse_gate_schedule``             the equalizer's request is high only in an
                                              equalize or estimate pass
fde_xform  ``mmse_gate_occupancy``            the request is high whenever the equalizer holds
                                              an operand or a result in flight
fde_xform  ``mmse_gate_rest``                 while the request is low, the equalizer's output
                                              valid is low
fde_sram   ``macro_gate_rest``                with ``scan_en`` low, a macro's read word changes
                                              only at an edge with its chip enable high
fde_xform  (unnamed)                          one request per macro a cycle, and the slicer's
                                              and equalizer's strobes on time
=========  =================================  =================================================

``tests/bench/plant.sh`` builds the bench on copies of the RTL that each hold one planted fault
and checks that the run named for it fails with the message that belongs to it. ``gate``,
``tail`` and ``settings`` are the first three faults below. ``floor_upper`` and ``floor_lower``
move a bound of the tap floor by one. ``mmse_gate_early`` stops an equalizer lane's clock one
cycle early, before the edge that empties its valid pipeline, which only the assertions see.
``mmse_gate_result`` stops it two cycles early, before the edge that loads the last result, with
the lane's assertions taken out, and the ports show it. In a continuous stream of operands the
drain term of the operand before holds that edge, so a request without only the last stage of
the delay line changes nothing. ``mmse_gate_late`` starts the clock one cycle late, after the
edge that takes the first operand. ``macro_gate_open`` runs every macro's clock in every cycle,
as in release 1.1, ``macro_gate_write`` stops a macro's clock in its write cycles, and
``macro_gate_reset`` keeps a macro's gate closed in reset.

``tests/bench/gate_checks.sv`` is bound into the RTL of the project's own bench builds
(``tests/bench/run.sh``, ``plant.sh`` and ``tests/faults/run.sh``, not the sign-off's bench
check). It checks that each macro's clock has an edge exactly when its chip enable, the core
reset or ``scan_en`` was high before it, and ``macro_gate_reset``, a macro gate that stays
closed in reset, fails it.

The plants of ``tests/bench/plant.sh`` and ``tests/xform/plant.sh`` are kept as patches of the
RTL in ``tests/faults``, which ``make_patches.sh`` writes from their edits, and both scripts
apply them to their copies. Every release run of the sign-off also plants each patch in a copy
of the project and runs ``tests/faults/run.sh`` with the fault's name. The script builds the
top bench or the transform engine's bench from the copy's RTL and runs the one case that
catches the fault. The case must pass on a clean copy and fail on the planted one as the table
gives, and on the transform engine's bench the store comparison must fail as well. A fault has
its plant's name, but the top bench's floor plants take a ``bench_`` prefix and every plant of
the transform engine's bench an ``xform_`` prefix.

=================  =================  ==================  ==============================================
fault              file               case                caught by
=================  =================  ==================  ==============================================
latency            fde_seq.v          registers           first symbol 96001 cycles after its first beat
gap                fde_output.v       registers           sym_valid fell after 997 symbols
request            fde_xform.v        registers           the unnamed request assertion of fde_xform
gate               fde.v              registers           ``output_gate_check``
tail               fde_seq_tail.v     registers           ``xform_request_rest``
settings           fde_xform.v        registers           ``kernel_settings_check``
bench_floor_upper  fde_xform_floor.v  floor               a wrong symbol in frame 3
bench_floor_lower  fde_xform_floor.v  floor               a wrong symbol in frame 3
mmse_gate_early    fde_xform.v        workload            ``mmse_gate_occupancy``
mmse_gate_result   fde_xform.v        workload            a wrong first symbol in frame 0
mmse_gate_late     fde_xform.v        workload            a wrong first symbol in frame 0
macro_gate_open    fde_sram.v         workload            ``macro_gate_edges``, edge with no request
macro_gate_write   fde_sram.v         workload            ``macro_gate_edges``, request with no edge
macro_gate_reset   fde_sram.v         resets              ``macro_gate_edges``, request with no edge
xform_positive     fde_kernel.v       kernel_saturation   no kernel output at +131071
xform_negative     fde_kernel.v       kernel_saturation   no kernel output at -131072
xform_floor_upper  fde_xform_floor.v  ifft_window_floor   a tap at +128 cleared
xform_floor_lower  fde_xform_floor.v  ifft_window_floor   a tap at -128 kept
xform_floor_mask   fde_xform_floor.v  ifft_window_floor3  a tap cleared or kept against the model
=================  =================  ==================  ==============================================

The sign-off's mutant check simulates the design as it rebuilds it, without assertions. Five
of its mutants survived in 2.0 (record r20), and the first four of them survive in 2.3 (record
r30). None of these four changes any output port in any cycle:

- The output gate's test enable inverted. In functional mode the output unit is then clocked
  in every cycle, and with ``scan_en`` high it follows its request. The request covers the unit
  from its start to 32 cycles after its done, and its outputs are at rest from the second cycle
  after done. An idle output unit clocked on holds every output: ``sym_valid``, ``sym_first``
  and ``done`` stay low, ``sym_i`` and ``sym_q`` are loaded with zero while no symbol is valid,
  ``sym_chan`` and the point counter load only at a start, and its store requests stay zero.
  Its data and rounding registers move, but a start reloads them before a valid symbol reads
  them.
- The transform engine's tail counter counting on from zero. The engine's request then comes
  back for 31 of every 32 cycles while it is idle, much as ``scan_en`` high keeps every gate
  open. An idle engine has ``step_busy`` low and its index generators inactive, so
  its store requests, write strobes and ``step_done`` are registered from zero. The read data,
  kernel and equalizer registers that move are ignored while their valid flags are low, and a
  launch reloads the settings and counters before they are used.
- The kernel shift loaded in every cycle but the launch's, so a new step's shift arrives one
  cycle late. Every transform has one shift for all six passes (Pass shifts), so only a step's
  first launch changes it, and the kernel first uses the shift when the pass's first butterfly
  reaches the align rank, near the end of the kernel's 12 to 16 cycles.

- A macro gate that stays closed in reset (``~rst_n`` stuck at 1 in store B0's enable). In
  reset every unit's chip enable is low, so the open gate would clock the macro with nothing to
  write and no read whose data a unit takes, and after the reset both pass the same edges. The
  bound check above catches it.
- A bit of the loop constant inverted in one lane's floor mask (``i >= level``), in 2.0. A mask
  bit then takes the level one away, which matters only at the odd levels next to it, and the
  top bench runs FLOOR 5, 7 and 9 alone. The transform engine's unit bench runs the window pass
  at every FLOOR from 1 to 15, and ``tests/xform/plant.sh floor_mask``, the same fault in every
  low bit, fails it at FLOOR 3.

A padding built from a CIR at FLOOR 8 or more is tested by the two PN420 frames at FLOOR 9 at
the end of the bench run ``padding``, which were added when bit 3 of FLOOR stuck at 0 in the
floor on the CIR survived the first draw of 2.2 (record r25).

With each of the first three mutants on, all eleven bench runs of 1.1, with ``scan_en`` low and
again with it held high, gave the same value on every output in every ``clk`` and ``hclk`` cycle
as the design without it (record r16).

The sign-off's ``equiv`` check proves the routed netlist equal to the synthesized one at every
compare point. Its ``rtl`` check, which compares the routed netlist with the RTL, leaves about
1,700 points undecided (1,712 of 60,480 in records r20 and r21, 1,727 of 62,073 in records r25
and r27, 1,752 of 61,986 in record r30) and rests them on its 64 random runs of 20,000 cycles. In r20 three were rail bits of
``u_padding``, and the rest were the multiplier
pipeline registers of both lanes: the kernel's ``product_high``, ``product_low`` and
``accumulator`` bits (604) and the equalizer's ``multiply_*`` digits and products and
``scale_*`` partial products. Each of these registers takes a product or a partial product as
its next state. The RTL writes a plain multiplication, synthesis builds it as a tree of full
adders of its own choosing, and a proof that two differently built multipliers of 14 to 19 bits
agree is beyond the check's solver in its time. The project's own equivalence run
(``make equiv``, in CI) proves the placed netlist equal to the RTL at every point, using the
synthesis stages as hints, which carry the proof across the multiplier's rewrite. The sign-off's
``equiv`` check then carries it from synthesis to the routed layout.
