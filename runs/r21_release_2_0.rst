=================
r21: release 2.0
=================

Release 2.0 is commit 2a6ba35: 1.1's function with the clock gates of record r20, and the pins
at 1.1's places. It was signed off in a clean clone with an empty build folder::

    git clone ... rel20 && cd rel20 && ln -s EMPTY_FOLDER build
    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

The clone rebuilt synthesis, floorplan, placement, clock tree, routing, the post-route stage,
the GDS and the views, ran the whole sign-off, every project script and ``make handoff``, in
67 minutes. Its synthesis and final DEF are byte for byte those of the working tree at the same
commit, and its GDS differs only in the header's time stamp.

.. image:: img/fde_r21_final.png
   :width: 480

Verdict
=======

::

    PASS  slack        42 of 42 items passed, 610 s
    PASS  power        4 of 4 items passed, 1227 s
    PASS  gatesim      24 of 24 items passed, 2412 s
    PASS  mutants      2 of 2 items passed, 3305 s
    PASS  drc          3 of 3 items passed, 3312 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    goals: 99781 (at most 1e+05), 96000 (at least 96000), 96000 (at most 96000),
           83830 (at most 83831), 62.223 (at most 84)

The project's own checks after it: model, banks, schedule, refinement, residue, the transform
bench (25 cases), the unit benches, the register bench, the four-state reset run, fanout (27
at most), floorplan, SLVT share (18.4%), scan shift (15 chains of 1,324 to 1,329 flops on
``clk`` and one of 103 on ``hclk``) and ``make handoff`` (``PASS pins_1_1``) all passed.

The pins
========

After r20, ``make handoff`` failed on that layout's LEF::

    FAIL pins_1_1: 1.1's pin cir_i[0] INPUT M4 0.000 68.832 0.084 68.856 is not in the LEF
         (and 427 more)

The pin placer had placed the pins anew for the 2.0 cells. Placement now sets each signal pin
to the layer and rectangle of ``flow/pins_1_1.txt``, which ``scripts/handoff_check.tcl`` wrote
from 1.1's LEF, and the check passes on the release (``PASS pins_1_1``). The cells were placed
again around the fixed pins, so setup, hold and power moved a little from r20; the record
check holds them within 2% of r20's figures, which ``runs/signoff.csv`` keeps.

Figures
=======

Power by class, against 1.1 (r16) and the record run r20:

=============  ========  ========  ========  ===================
class          1.1, mW   r20, mW   2.0, mW   saved against 1.1
=============  ========  ========  ========  ===================
macros            51.46     34.75     34.74  16.72
registers         27.23     13.61     13.74  13.49
clock network      8.56      4.60      4.36   4.20
combinational     12.10      9.43      9.39   2.71
total             99.35     62.40     62.22  37.13
leakage            1.51      1.49      1.54  -0.03
=============  ========  ========  ========  ===================

The saving of each measure is as in r20: 16.7 mW from the macro gates (planned 16.7) and 20.4
mW from the equalizer lane gates (planned about 20), with the lanes' registers clocked in 5.5%
of the cycles.

=========================  ==========================================================
figure                     value
=========================  ==========================================================
setup, SS, func            +36.0 ps, lane 0 kernel ``product_low[4][5]`` to
                           ``twiddled_re[31]``
hold, FF                   +8.7 ps, lane 0 equalizer ``multiply_ri.digit_low[4]`` to
                           ``multiply_ir.product[12]`` (SI)
clock tree, SS             mean arrival 284 ps, skew 25.8 ps (the sign-off's figures)
cells                      91,156 synthesized, 103,010 placed without taps and fill
area                       16,365 um2 of cells, 46,847 um2 with the macros
SLVT share                 18.4%
IR drop                    1.42% on VDD, 1.35% on VSS
coverage                   lines 96.3%, branches 96.4%
mutants                    27 of 30 and 18 of 20, the five survivors of r20
gate-level runs            24 of 24
=========================  ==========================================================

.. image:: img/fde_r21_gates.png
   :width: 480

The clock gates (red) and the registers behind each equalizer lane's gate (blue, green) in the
release layout, from ``scripts/gates_image.py``.

The kit's whole DRC deck
========================

``make drc`` ran the kit's deck over the whole release layout in 400 windows of 15 um, five at a
time, in 82 minutes (24,599 s of processor time in its windows), beside the release run. It
exits 1 on any marker, and gave these:

====================  =======  ====================================================
rule                  markers  what it holds
====================  =======  ====================================================
M1.S.2                 23,125  M1 spacing
LIG.S.4-5              19,812  device layers, which only the kit's cells draw
GATE.S.1                  143  device layers
LIG.LISD.S.7              420  device layers
V0.S.1                    122  device layers
LIG.SDT.S.8                 2  device layers
GATE.ACTIVE.S.4             1  device layers
V1.S.4                      4  V1 corner spacing
M4.S.3, S.4, S.5        3,256  line ends and run length on adjacent M4 tracks
M5.S.5                    454  run length on adjacent M5 tracks
V2.M3.AUX.2            21,710  via width, in the supply grid's stacks (rail by strap)
V4.M5.AUX.2            59,044  the same
V5.M6.AUX.2            22,626  the same
V6.M7.AUX.2            19,992  the same
V7.M8.AUX.2           102,459  the same
====================  =======  ====================================================

Every one of these rules is of a class that the sign-off allows for a stock block, so the
layout has no marker beyond them, and none needed a fix. Against the 1.0 layout (r17) the
classes are the same but for one GATE.ACTIVE.S.4 marker at (331.92, 28.51) um, between two of
the kit's cells in the south band; the sign-off counts that rule among the kit's cells and their
abutment.

Left open
=========

- The input pin capacitance is above 1.1's on some bits (up to 25 fF on ``fr_seq``, against
  4.63 fF at most in 1.1), where timing repair left the first buffer far from the pin. The
  sign-off times the inputs with these loads, and the integration notes list every pin's
  figure. Buffers placed at the pins would restore 1.1's figures in a later layout.
- ``runs/signoff.csv`` holds r20's figures, not this layout's, since ``--record`` and
  ``--release`` are separate runs and the time allowed one whole run after the pin change.
- The sign-off's mutant draw has five survivors (specification, Verification), two of them new
  in 2.0, each with its argument and a test of the project's own that catches its fault.
- Equivalence rests on random simulation for about 1,700 of 60,480 compare points, as the
  sign-off's note says.
