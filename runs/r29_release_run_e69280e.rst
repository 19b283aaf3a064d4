=================================================
r29: a release run of e69280e, and the whole deck
=================================================

Commit e69280e held the mend of record r28 with its documents, and was signed off as a
release candidate in a clean clone with an empty build folder::

    git clone ... rel23 && cd rel23 && ln -s EMPTY_FOLDER build
    make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--release

The clone rebuilt synthesis, floorplan, spares, placement, clock tree, routing, the post-route
stage, the GDS and the views, ran the whole sign-off, every project script and ``make
handoff``, in 47 minutes, beside the kit's whole DRC deck on the working tree's layout. Its
synthesis, final DEF, routed netlist and SPEF are byte for byte those of the working tree's
build of record r28, its GDS differs only in time stamps (KLayout's layout comparison finds the
two equal), and its six views are the committed ones. The whole deck then found one marker of a
rule beyond the stock blocks' (below), so this layout was not released; record r30 has the
layout that was.

.. image:: img/fde_r28_final.png
   :width: 480

Verdict
=======

::

    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 301 s
    PASS  slack        42 of 42 items passed, 312 s
    PASS  lvs          7 of 7 items passed, 535 s
    PASS  power        4 of 4 items passed, 847 s
    PASS  ir           2 of 2 items passed, 1192 s
    PASS  gatesim      24 of 24 items passed, 1295 s
    PASS  mutants      2 of 2 items passed, 1533 s
    PASS  drc          3 of 3 items passed, 1632 s
    PASS  rtl          7 of 7 items passed, 1803 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       19 of 19 items passed, 254 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fde: 31 passed; not applicable: frozen, antenna, levels

``faults`` planted the 19 patches of ``tests/faults`` one at a time, and each one's bench case
failed with its message. ``rebuilt`` found the six committed views equal to the ones just built,
and ``record`` held all 16 figures to r28's in ``runs/signoff.csv``: every one was equal. The
mutant check caught 28 of 30 and 18 of 20, and its four survivors are 2.0's (specification,
Verification). The ``rtl`` check leaves 1,735 of 61,986 compare points to its random runs. The
bench's twelve runs took 34.3 s of simulation.

The project's own checks after it all passed: model, banks, schedule, refinement, residue,
symbols, the transform bench, the unit benches, the register bench (REV 0x0000_0203), the
four-state reset run, the smoke bench's store comparison, pin capacitance, fanout (29 at most),
floorplan, SLVT share (15.5%), the scan trace (20,475 scan flops, all on chains; 204 spare flops
tied and on no chain) and ``make handoff`` (``handoff_check: every check passed``).

Figures
=======

Every figure equals r28's, where the table against 2.2 stands. The main ones:

=========================  ==================
figure                     2.3
=========================  ==================
setup, SS, func            +57.1 ps (bar +27)
hold, FF                   +11.8 ps (bar +8)
power, workload            63.36 mW
latency, occupancy         96,000, 99,781
synthesized cells          91,339
placed cells               111,339
static IR drop             1.49%
=========================  ==================

The kit's whole DRC deck
========================

``make drc`` ran the kit's deck over the whole layout in 400 windows of 15 um, four at a time,
in 78 minutes beside the release run. It gave 281,858 markers in 17 rules: the 16 rules of 2.2's
280,181 markers (record r27) and one more, ``GATE.ACTIVE.S.4`` (gate to active spacing, 9 nm),
with one marker::

    GATE.ACTIVE.S.4 154.9630 15.5520 154.9680 15.6330

The marker lies inside ``remap6866``, the layout's one ``AO211x2_ASAP7_75t_L``, which timing
repair placed in the placement stage. The kit's own layout of AO211x2 draws a gate 5 nm from
its own active in every threshold (L, R, SL, SRAM), so the marker comes with the cell wherever
it stands; moving its neighbour one site away left it where it was. Of the kit's cells that
the flow may use, no other has a gate closer than 9 nm to an active. The sign-off's DRC draws
175 of the die's 874 windows and did not draw this one. The flow now keeps repair from using
AO211x2 (``flow/settings.tcl``), and record r30 has the layout without it.

Not run
=======

The trial metal-only fix was not run, since it is a fix of 2.2's layout; it runs at commit
6ef5ab8 (README).
