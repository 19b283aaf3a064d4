=================
r30: release 2.3
=================

Release 2.3 is commit 8c26c9d: the padding rebuilt from every frame's own CIR and the clock
roots at their pins (record r28), with timing repair kept from the kit's AO211x2 (record r29),
2.2's clock, latency, outline, pins and spare cells, and REV 0x0000_0203. Only the layout
changed from the candidate of record r29: synthesis gave the same netlist byte for byte, and
placement's repair chose other cells where it had placed the AO211x2. The whole sign-off with
``--record`` ran on the working tree's build and wrote ``runs/signoff.csv``, and the release
was then signed off in a clean clone with an empty build folder::

    make gds views THREADS=8
    make signoff THREADS=8 SIGNOFF_JOBS=11 SIGNOFF_ARGS=--record
    git clone ... rel23b && cd rel23b && ln -s EMPTY_FOLDER build
    make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release

.. image:: img/fde_r30_final.png
   :width: 480

Verdict
=======

The sign-off with ``--record`` gave SIGNOFF PASS with 29 checks (faults and record are compared
only at a release), and ``make signoff`` then ran every project check and ``make handoff``,
which all passed. The release run in the clean clone::

    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  bench        16 of 16 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 498 s
    PASS  slack        42 of 42 items passed, 675 s
    PASS  lvs          7 of 7 items passed, 919 s
    PASS  power        4 of 4 items passed, 2053 s
    PASS  gatesim      24 of 24 items passed, 2618 s
    PASS  rtl          7 of 7 items passed, 2894 s
            note: not a full proof: 1752 of 61986 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 3123 s
    PASS  drc          3 of 3 items passed, 3555 s
            note: the deck ran on 175 of the die's 874 windows; --seed draws others
    PASS  faults       19 of 19 items passed, 493 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=63.157 period_ns=0.882 setup_slack_ns=0.045462 hold_slack_ns=0.012006 ...
    SIGNOFF PASS fde: 31 passed; not applicable: frozen, antenna, levels

``faults`` planted the 19 patches of ``tests/faults`` one at a time, and each one's bench case
failed with its message. ``rebuilt`` found the six committed views equal to the ones just built,
and ``record`` held the 16 figures to the record run's. The mutant check caught 28 of 30 and 18
of 20, and its four survivors are 2.0's (specification, Verification). The ``rtl`` check leaves
1,752 of 61,986 compare points to its random runs. The project's own checks after it all
passed: model, banks, schedule, refinement, residue, symbols, the transform bench, the unit
benches, the register bench (REV 0x0000_0203), the four-state reset run, the smoke bench's
store comparison, pin capacitance, fanout (29 at most), floorplan, SLVT share (15.1%), the scan
trace (20,475 scan flops, all on chains; 204 spare flops tied and on no chain) and ``make
handoff`` (``handoff_check: every check passed``).

The clone's build folder was empty and the machine's build cache held nothing of an earlier
run, so every result of the release run, from synthesis to the views, was made from the
committed files. ``make signoff`` took 89 minutes (5,320 s) from synthesis to the end of ``make
handoff``, and it exited 0. Each of the 16 recorded figures equals the record run's value at
the precision that ``runs/signoff.csv`` holds (setup +45.462 ps, hold +12.006 ps, 63.157 mW,
17,250 um2, 91,339 synthesized cells, 730,545 um of wire), and the layout picture that the run
drew shows the same layout as ``img/fde_r30_final.png``.

Figures
=======

=========================  ==================  ==================  ==================
figure                     2.2 (r27)           candidate (r28)     2.3
=========================  ==================  ==================  ==================
setup, SS, func            +37.1 ps            +57.1 ps            +45.5 ps, lane 0
                                                                   equalizer
                                                                   ``square_im_b`` to
                                                                   ``multiply_square_im``
hold, FF                   +11.9 ps            +11.8 ps            +12.0 ps
power, workload            63.18 mW            63.36 mW            63.16 mW
macros                     34.86               34.83               34.82
registers                  13.90               13.92               13.90
clock network              4.90                4.60                4.54
combinational              9.51                10.01               9.90
leakage                    1.55                1.55                1.54
synthesized cells          91,253              91,339              91,339
placed cells               108,970             111,339             110,853
cell area                  17,107 um2          17,302 um2          17,250 um2
post-route ECO cells       2,201               2,349               2,221
SLVT share                 16.8%               15.5%               15.1%
static IR drop             1.33%               1.49%               1.50%
clock tree, SS             294 ps, 20.6 ps     298 ps, 26.3 ps     291 ps, 27.5 ps
                           skew                skew                skew
largest input pin          0.96 fF             0.93 fF             0.95 fF
lines, branches            96.4%, 96.7%        96.3%, 96.4%        96.3%, 96.4%
mutants                    28 of 30, 18 of 20  28 of 30, 18 of 20  28 of 30, 18 of 20
=========================  ==================  ==================  ==================

The layout without AO211x2 reads 11.6 ps less setup slack than the candidate's, on another
path, and stays 18.5 ps over the release bar of +27. The bench's twelve runs took 49.3 s of
simulation in the record run, beside the kit's whole deck and the project's checks, and
79.1 s in the release run, against 34.3 s for the same runs in the release run of record
r29. The bench check passed at each of these times.

The kit's whole DRC deck
========================

``make drc DRC_JOBS=12`` ran the kit's deck over the release run's layout in 400 windows of 15
um, twelve at a time, in 58 minutes (3,476 s), beside a continuous-integration run for part of
that time. It exits 1 on any marker, as it should here. It gave 281,663 markers in 16 rules,
every one of them a rule that the kit's own blocks break too (2.2 gave 280,181 in the same 16
rules, record r27), and none of ``GATE.ACTIVE.S.4``::

      33  GATE.S.1
    4564  LIG.LISD.S.7
   20411  LIG.S.4-5
       2  LIG.SDT.S.8
   22958  M1.S.2
      54  M4.S.3
      18  M4.S.4
    3198  M4.S.5
     508  M5.S.5
    1158  V0.S.1
       4  V1.S.4
   21710  V2.M3.AUX.2
   59044  V4.M5.AUX.2
   25550  V5.M6.AUX.2
   19992  V6.M7.AUX.2
  102459  V7.M8.AUX.2
  281663  markers, all listed in build/flow/drc/markers.txt

Not run
=======

The trial metal-only fix was not run, since it is a fix of 2.2's layout; it runs at commit
6ef5ab8 (README).
