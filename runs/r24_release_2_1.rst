=================
r24: release 2.1
=================

Release 2.1 is commit c329e7d: 2.0's function, clock, latency, pins and outline, with 204
islands of spare cells, a buffer fixed at every port and REV's minor byte in tie cells
(specification, Engineering changes), the project's planted faults and the committed views in
the sign-off, and the metal-only ECO stage. It was signed off in a clean clone with an empty
build folder::

    git clone ... rel21 && cd rel21 && ln -s EMPTY_FOLDER build
    make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

The clone rebuilt synthesis, floorplan, spares, placement, clock tree, routing, the post-route
stage, the GDS and the views, ran the whole sign-off, every project script and ``make handoff``,
in 134 minutes, beside the trial ECO's sign-off (record r23) and the whole DRC deck below. Its
synthesis, final DEF, netlist and SPEF are byte for byte those of the working tree at the same
commit, its GDS differs only in time stamps (the layouts compare equal cell by cell), and its
six views are the committed ones. The layout is the one of record r22.

.. image:: img/fde_r24_final.png
   :width: 480

Verdict
=======

::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 1051 s
    PASS  lvs          7 of 7 items passed, 877 s
    PASS  slack        42 of 42 items passed, 1032 s
    PASS  power        4 of 4 items passed, 2924 s
    PASS  ir           2 of 2 items passed, 3384 s
    PASS  gatesim      24 of 24 items passed, 3918 s
    PASS  mutants      2 of 2 items passed, 5531 s
    PASS  drc          3 of 3 items passed, 5899 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       19 of 19 items passed, 803 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fde: 31 passed; not applicable: frozen, antenna, levels

``faults`` planted the 19 patches of ``tests/faults`` one at a time, and each one's bench case
failed with its message (for example ``latency``: "first symbol 96001 cycles after its first
beat"). ``rebuilt`` found the six committed views equal to the ones just built. ``record``
held all 16 figures to r22's in ``runs/signoff.csv``, and every one was equal.

The project's own checks after it all passed: model, banks, schedule, refinement, residue, the
transform bench, the unit benches, the register bench (REV 0x0000_0201), the four-state reset
run, pin capacitance (its check of 2.0's models fails as it should), fanout (27 at most),
floorplan, SLVT share, the scan trace (19,973 scan flops, all on chains; 204 spare flops tied
and on no chain) and ``make handoff`` (``handoff_check: every check passed``, with the pins,
the pin capacitance and hold at FF).

Spares
======

.. image:: img/fde_r24_spares.png
   :width: 480

Spare islands red, the revision ties and their spares purple, port buffers blue. From
``scripts/spare_report.py`` on the release's final DEF:

=====================================  =================================================
islands                                204 on a 15 um pitch: 94 in the row bands, 110 in
                                       10 columns between the macros
spare cells                            3,884 (3,876 in islands, 8 beside the revision ties)
spare area                             372.1 um2, 2.27% of 16,359 um2 of standard cells
greatest distance to an island         21.4 um (Manhattan) for every kind; 27.6, 35.0 and
                                       42.7 um to the 2nd, 3rd and 4th nearest
island spread                          every spare within 0.9 um of its island's centre
largest holding tie                    11 inputs
port buffers                           246, each within 3.2 um of its pin
=====================================  =================================================

Input pin capacitance, from the release's timing models (``scripts/pin_caps.py``):

===============================  ================  ================  ==============
input                            1.1 (r18), fF     2.0 (r21), fF     2.1, SS / FF
===============================  ================  ================  ==============
largest data input               4.63 (cir_q)      25.46 (fr_seq)    1.08 / 1.16
                                                                     (cir_seq)
most data inputs                 0.7 to 0.9        0.7 to 0.9        0.68 to 0.96
clk                              .                 2.63              2.69 / 3.19
hclk                             .                 3.41              3.15 / 3.64
===============================  ================  ================  ==============

Figures
=======

Power by class against 2.0 (r21), on the six-channel workload at TT:

=============  ========  ========
class          2.0, mW   2.1, mW
=============  ========  ========
macros            34.74     34.87
registers         13.74     13.68
clock network      4.36      4.81
combinational      9.39      9.94
total             62.22     63.31
leakage            1.54      1.53
=============  ========  ========

The 1.09 mW more are the port buffers, the post-route stage's hold buffers for its +10 ps aim
(8,932 against 7,310) and 593 clock buffers against 540 (record r22).

=========================  ==========================================================
figure                     value
=========================  ==========================================================
setup, SS, func            +34.2 ps (release bar +27), lane 0 equalizer ``rr_b[0][7]``
                           to ``multiply_rr.digit_middle[22]``
hold, FF, both modes       +12.1 ps (release bar +8), lane 1 equalizer
                           ``multiply_square_re.digit_low[9]`` to ``digit_low[6]`` (SI)
setup, shift, SS           +246.1 ps
clock tree, SS             mean arrival 297 ps, skew 24.7 ps; ``hclk`` 62 ps
cells                      89,320 synthesized, 107,257 placed without taps and fill,
                           3,884 spares and 246 port buffers among them
area                       16,731 um2 of cells, 47,214 um2 with the macros
SLVT share                 15.3%
IR drop                    1.43% on VDD, 1.28% on VSS
coverage                   lines 96.3%, branches 96.4%
mutants                    27 of 30 and 18 of 20, the five survivors of 2.0
gate-level runs            24 of 24
equivalence                proved for every register of the layout's netlist against
                           the synthesis; against the RTL 1,743 of 60,480 compare
                           points rest on random runs (the multiplier pipeline
                           registers, specification, Verification)
=========================  ==========================================================

The kit's whole DRC deck
========================

``make drc`` ran the kit's deck over the whole release layout (the working tree's GDS at
c329e7d, equal cell by cell to the clone's) in 400 windows of 15 um, four at a time, in 166
minutes beside the other runs (39,673 s of processor time in its windows). It exits 1 on any
marker, and gave 279,760 markers in 16 rules, against 2.0's 273,170 in 17 (record r21):

====================  =======  =======  ============================================
rule                  2.0      2.1      what it holds
====================  =======  =======  ============================================
M1.S.2                 23,125   22,528  M1 spacing
LIG.S.4-5              19,812   20,070  device layers, which only the kit's cells draw
GATE.S.1                  143       22  device layers
LIG.LISD.S.7              420    4,564  device layers
V0.S.1                    122    1,158  device layers
LIG.SDT.S.8                 2        2  device layers
GATE.ACTIVE.S.4             1        0  device layers
V1.S.4                      4        4  V1 corner spacing
M4.S.3, S.4, S.5        3,256    3,426  line ends and run length on adjacent M4 tracks
M5.S.5                    454      496  run length on adjacent M5 tracks
V2.M3.AUX.2            21,710   21,710  via width, in the supply grid's stacks
V4.M5.AUX.2            59,044   59,044  the same
V5.M6.AUX.2            22,626   24,285  the same
V6.M7.AUX.2            19,992   19,992  the same
V7.M8.AUX.2           102,459  102,459  the same
====================  =======  =======  ============================================

Every rule is of a class that the sign-off allows for a stock block, and of 2.0's classes; the
layout has no marker beyond them. LIG.LISD.S.7 and V0.S.1 grew tenfold: 91% and 90% of their
markers lie within 2.5 um of a spare cell, so they came with the islands' packing of the kit's
cells; they are on the kit's device layers, which the layout does not draw. The sign-off's own DRC on its draw of 175 windows judged 0 violations and counted
74,614 markers in 14 stock rules.

The trial metal-only ECO
========================

Record r23 laid REV 0x0000_0202 and FLOOR's reset value 7 onto this layout with five spares
(three OR2 within 13.1 um of their loads and two spare revision ties) and 15 rerouted nets, and
no cell added, moved or resized. Its sign-off passed frozen (base layers, pins, pin order and
outline of this layout), equivalence with the patched RTL, routing, DRC, LVS and timing, and
the block's slacks did not move; the FLOOR registers lost 43 to 48 ps of their 426 to 430 ps.

Left open
=========

- The spare flops' clocks: the nearest leaf of most islands is behind a clock gate, and an
  ungated ``clk`` leaf is 50 um away at the median and 145 um at worst (review, Release 2.1), so
  a fix that adds a register that must run in every cycle costs a long clock wire. No trial used
  a spare flop.
- The post-route stage's +10 ps hold aim added 1,908 hold buffers, about 1 mW.
- Ten islands in the west and east columns are the nearest island of no cell; they stay for fixes
  that move logic there.
- The sign-off's mutant draw keeps 2.0's five survivors, each with its argument and a test of
  the project's own that catches its fault.
- Equivalence against the RTL rests on random simulation for 1,743 of 60,480 compare points.
