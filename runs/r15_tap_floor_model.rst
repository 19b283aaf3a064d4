======================================
r15: the tap floor, model and RTL patch
======================================

Release 1.0 left the refinement check open: in PN945 the refined output x' was 1.26 dB worse
than the first equalization. The cause was known from the padding residue check. The refined
estimate h' carries the noise of H' in every one of its 945 taps, and the rebuilt padding carries
it at twice the body's power, which left a residue 15.7 dB below the body in the frame head.
That residue costs both passes of the next frame, so the first equalization of PN945 was also
several dB worse than that of PN420.

Choice of the change
====================

We tried three kinds of limit on h' in the model (a scratch copy of ``equalize_frame``), over
the check's three channels and four more whose paths reach 561 to 944 taps:

- A window from the received CIR's own length (the last tap above a threshold, plus a guard of
  16 taps). PN945 over 94 taps went from -1.26 to +3.02 dB, but every PN945 channel with paths
  beyond 600 taps stayed worse than the first equalization (-0.2 to -1.8 dB), since the window
  then keeps most of the noise.
- The same window with a register for the threshold. As above, and a threshold set too high cut
  a weak path of the PN595 channel (the window fell from 223 to 130 taps).
- A floor on the taps of h' themselves: clear a tap whose two parts are both small. With the
  floor at 2^8 every channel gained, the long ones too (PN945 over 847 taps: +3.35 dB), since a
  channel has a handful of paths however long it is. Between 2^7 and 2^9 the figures move by a
  few tenths of a dB.

We took the floor, as a field of CTRL (bits 11:8, ``FLOOR``) with the reset value 0, which keeps
the behaviour of 1.0, and the specification recommends 8. The test is on the square
``[-2^n, 2^n)`` of both parts rather than on a magnitude, so that it is a comparison of bits
against the sign.

Figures
=======

``python3 model/refinement.py`` (frames 4 to 11 of twelve, EVM against the symbols sent):

=============================  =========  ==========  =========  ==========  ==============
channel                        first, 0   refined, 0  first, 8   refined, 8  path taps cut
=============================  =========  ==========  =========  ==========  ==============
PN420 16-QAM, 136 taps         -21.94 dB  -24.03 dB   -22.20 dB  -25.78 dB   0
PN595 64-QAM, 207 taps         -19.90 dB  -21.09 dB   -20.24 dB  -25.39 dB   0
PN945 16-QAM, 94 taps          -16.63 dB  -15.37 dB   -19.54 dB  -23.15 dB   0
PN595 16-QAM, 561 taps         -21.80 dB  -23.52 dB   -22.10 dB  -25.61 dB   0
PN945 16-QAM, 844 taps         -18.12 dB  -17.11 dB   -21.38 dB  -24.73 dB   0
=============================  =========  ==========  =========  ==========  ==============

The refinement now gains 3.59, 5.15, 3.60, 3.52 and 3.35 dB, against 2.09, 1.19, -1.26, 1.72 and
-1.02 dB at FLOOR = 0. The check fails at ``--floor 0`` with the two PN945 channels, as before.
A path counts in the last column if it has -30 dB of the channel's power or more; no tap of such
a path was cleared in any frame. ``python3 model/padding_residue.py`` gives the residue in the
frame head:

=======  ==============  ========  ========
mode     spread          floor 0   floor 8
=======  ==============  ========  ========
PN420    within L / 2    24.8 dB   34.3 dB
PN595    within L / 2    25.3 dB   36.9 dB
PN945    within L / 2    15.7 dB   34.8 dB
PN595    594 taps        25.1 dB   36.8 dB
PN945    944 taps        15.1 dB   37.2 dB
=======  ==============  ========  ========

RTL and bench
=============

The change is ``eco/tap_floor.patch`` on the 1.0 RTL, which ``make eco1-src`` applies to a copy
in ``build/eco1/src``. ``fde_regs`` holds FLOOR, each kernel lane has an ``fde_xform_floor``
that decodes FLOOR into a mask of the bits that must equal the sign at each pass launch and tests
the kernel's output, and the clear of each quarter word of the write data is registered beside
it (``write_keep``, ``pn_keep``) and applied on the way to the stores. A first version applied
the clear at the D inputs of the write-data registers, which put the level decode, the test and
the clear into one cycle behind the kernel's output. On the 1.0 layout that path came out
454 ps late, so the clear moved behind the registers and the decode into registers of its own.

The bench on the patched copy, with the new ``floor`` run (PN945 over 683 taps, FLOOR 8 and then
5, read back through CTRL), passed all twelve runs bit-exact against the model. Two planted
faults move a bound of the floor by one (a part at 2^n counted as below, or one at -2^n counted
as above); ``PLANT_RTL=build/eco1/src/rtl tests/bench/plant.sh floor_upper floor_lower`` caught
both in the floor run::

    floor_upper caught: ERROR cycle 412507: frame 3 symbol 0: i -390 q -531, expected i -322 q -394
    floor_lower caught: ERROR cycle 412507: frame 3 symbol 0: i -318 q -389, expected i -322 q -394

The floor run's last frame has taps of h' on both sides of both bounds at FLOOR 5, which its
generator requires. The register bench (``tests/regs``) in the patch checks FLOOR's write, read
and reset, and passed.
