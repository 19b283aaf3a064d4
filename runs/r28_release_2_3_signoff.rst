===========================================================
r28: the padding from every frame's CIR, and 2.3's sign-off
===========================================================

Release 2.2 rebuilt a frame's padding from h', the estimate that the frame refines from its own
decisions, and rebuilt it from the CIR only after a clear. A frame whose decisions were mostly
wrong therefore handed a wrong padding to the next frame, nothing cleared it, and in PN945 the
state held itself. Release 2.3 rebuilds every frame's padding from its own CIR, cleared by the
tap floor, with a new layout from the RTL and 2.2's clock, latency, outline, pins and spare
cells. REV reads 0x0000_0203. The layout below is the one that ``make views`` builds, and the
whole sign-off on it ran in the working tree with ``--record``, which wrote the figures of
``runs/signoff.csv``::

    make gds views THREADS=8
    make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

.. image:: img/fde_r28_final.png
   :width: 480

A settled channel that never recovers
=====================================

One PN945 16-QAM channel over paths at 0 (635), 310 (451j), 620 (-317 + 317j) and 930 (317),
with the exact CIR, noise of 5 LSB a rail and 40 LSB in its fourth frame (a fade or a burst of
interference). In 2.2's model the channel was clean in its second and third frames and then
lost every later frame, 2,730 to 3,269 wrong symbols of 3,780, with STAT, ERRORS and PAD_VALID
showing nothing.

The mend moves the copy to P from the end of step 6 (h') to the first pass of step 2, which
reads the CIR taps from store C: each lane writes the taps n < L that it reads to the channel's
region of P, cleared by a second floor test, and taps past the received count are written as
zero. The front end no longer writes P, step 6 writes h' to store B alone, and h' still gives
H'' and the second equalization. Step 2's first pass has P to itself, since the front end's q
reads end near cycle 2,370 and the rebuild starts at 75,428. The schedule, the latency (96,000)
and the occupancy (99,781) are unchanged.

Tests that fail on 2.2 and pass now:

- The top bench's run ``padding`` carries the case on channel 3 (eight frames from reset). On
  2.2's RTL it fails from frame 2 on (``ERROR cycle 496717: frame 4 symbol 0: i -276 q 1182,
  expected i -318 q 901``), and so do ``pn945`` and ``floor``, whose frames after the first now
  expect the CIR's padding.
- The symbol check judges the run against the symbols sent, and random channels with one
  disturbed frame of eight in every PN mode: 30 or 60 LSB of noise, 100 samples of 600 LSB on
  the head, or a change of the paths. With 2.2's model it fails 89 of the 96 channels, for
  example ``case b PN945 channel 3200 ...: 11491 wrong symbols after frame 3``. Now every
  channel is clean from the frame after the disturbed one, or from the second after a change::

      case  mode    wrong in frame 3  first frame with no wrong symbol from there on
      a     PN945   981 to 1759       4 4 4 4 4 4 4 4
      b     PN945   2639 to 3014      4 4 4 4 4 4 4 4
      c     PN945   1119 to 2661      4 4 4 4 4 4 4 4
      d     PN945   3272 to 3337      4 4 4 4 4 4 4 4
      padding channel 3, PN945 16-QAM
        MER dB   -2.5  26.0  26.2   4.5  25.7  25.1  25.2  26.1
        wrong    3261     0     0  2259     0     0     0     0

- The transform engine's bench checks P after every case, with the copy at every FLOOR from 1
  to 15 and on every channel's region. On 2.2's engine the copy cases and every window case
  fail, with 420 to 945 errors each, since 2.2 wrote h' to P.
- The smoke bench, now in ``make checks``, compares every store at every step with the model
  and fails on 2.2's RTL at ``step3_start P p_taps``.

The refinement keeps its gain: +2.44 to +5.54 dB over the first equalization at FLOOR 7 over
the refinement check's eight channels (2.2: +2.35 to +5.44). Longer runs of the symbol check
give the limits that the specification (Front end) states: with a CIR 25 dB off, 6 of 108
16-QAM channels over ten frames had wrong symbols in one later frame (2.2's model: 7), and
64-QAM with such a CIR is clean in neither design.

The first layout
================

The first layout of the change passed every sign-off check but ``rebuilt`` (the views were not
yet committed), and two of the project's own checks failed:

- ``make fanout``: the copy's floor took its signs from the read data's bits 17 and 35, which
  drove 43 and 44 loads after placement, over the bound of 32. The floor now takes them from
  four flops of their own, loaded beside the read data, and the worst flop drives 29.
- The ``hclk`` pin read 4.30 fF at SS and 4.79 fF at FF in the timing models, over the clocks'
  bound of 4.0 fF, since the tree builder had put the root buffer 12.6 um from the pin with
  19.2 um of wire. The clock tree stage now moves each root buffer into the row at its pin
  before the tree's repair, and the detailed placement legalizes it: 3.6 um of wire, 2.66 fF.

==========================  ==================  ==================  ==================
figure                      2.2 (r25)           first 2.3 layout    2.3
==========================  ==================  ==================  ==================
setup, SS, func             +37.1 ps            +35.7 ps            +57.1 ps
hold, FF                    +11.9 ps            +12.1 ps            +11.8 ps
power, workload             63.18 mW            62.37 mW            63.36 mW
synthesized cells           91,253              91,355              91,339
placed cells                108,970             108,282             111,339
most loads on a flop        28                  44                  29
``clk``, ``hclk`` at SS     2.81, 2.58 fF       2.57, 4.30 fF       2.62, 2.66 fF
==========================  ==================  ==================  ==================

The review of the change (design review, Release 2.3) found the fanout as well, and four more
faults in the tests and documents, which are mended, and one in the model, which stays open:
the model takes a CIR up to about four cycles past the window that the RTL keeps (G5).

Sign-off
========

The flow's post-route stage read +47.3 ps of setup at SS and +12.0 ps of hold at FF. The
sign-off::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  bench        16 of 16 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  slack        42 of 42 items passed, 331 s
    PASS  lvs          7 of 7 items passed, 518 s
    PASS  power        4 of 4 items passed, 1007 s
    PASS  ir           2 of 2 items passed, 1282 s
    PASS  rtl          7 of 7 items passed, 1339 s
    PASS  gatesim      24 of 24 items passed, 1410 s
    N/A   faults       19 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff`` then ran every project check (the new smoke comparison among them) and
``make handoff``, and all passed: fanout 29 at most, SLVT 15.5%, 20,475 scan flops all on
chains and 204 spare flops on none.

=========================  ==================  ==================
figure                     2.2 (r25, r27)      2.3
=========================  ==================  ==================
setup, SS, func            +37.1 ps            +57.1 ps, lane 1 equalizer
                                               ``scale_re.low_by_top[0]`` to
                                               ``product_low[26]``
hold, FF                   +11.9 ps            +11.8 ps, lane 1 equalizer
                                               ``multiply_square_im``
power, workload            63.18 mW            63.36 mW
macros                     34.86               34.83
registers                  13.90               13.92
clock network              4.90                4.60
combinational              9.51                10.01
leakage                    1.55                1.55
synthesized cells          91,253              91,339
placed cells               108,970             111,339
cell area                  17,107 um2          17,302 um2
SLVT share                 16.8%               15.5%
static IR drop             1.33%               1.49%
clock tree, SS             294 ps, 20.6 ps     298 ps, 26.3 ps
                           skew                skew
lines, branches            96.4%, 96.7%        96.3%, 96.4%
mutants                    28 of 30, 18 of 20  28 of 30, 18 of 20
=========================  ==================  ==================

The mutant check's four survivors are 2.0's (specification, Verification). The ``rtl`` check
leaves 1,735 of 61,986 compare points to its random runs. The bench's twelve runs took 38.3 s
of simulation under the sign-off's twelve jobs, against 34.4 s for 2.2's runs alone; the
``padding`` run grew from 1,897,881 to 2,197,224 cycles.

Not run
=======

The kit's whole DRC deck (``make drc``) was not run on the 2.3 layout; the sign-off's DRC
passed with 0 violations. The trial metal-only fix stays a fix of 2.2's layout and was not run
on 2.3.
