=============================
r23: trial metal-only ECO
=============================

A trial of the metal-only ECO stage on the 2.1 layout, to show that the spares serve a fix
without new base layers (specification, Engineering changes). It is not a release. The base is
the final layout that ``make views`` builds at commit c329e7d, the same layout as records r22 and
r24 (its six views are byte for byte the committed ones). The change, in ``eco/trial``:

- REV's minor byte from 0x01 to 0x02: bits 0 and 1 change, so each bit's load moves from its
  tie cell to the spare tie of the other value beside it;
- CTRL.FLOOR leaves reset at 7, the recommended floor, instead of 0: a changed reset value, one
  of the kinds that the plan lists. Every register resets synchronously, so the core reset
  register's inverted output (high during reset) is ORed into D of FLOOR's three low bits.

The RTL change is ``eco/trial/rtl.patch``, applied to a copy of ``rtl/`` by ``make
metal-eco-src`` and synthesized by ``make metal-eco-synth`` as the reference of the ECO's
equivalence check; main keeps 2.1's RTL. The commands::

    make views THREADS=8
    make metal-eco metal-eco-gds metal-eco-synth THREADS=8
    make metal-eco-drc DRC_JOBS=2
    make signoff-metal-eco SIGNOFF_JOBS=4

.. image:: img/fde_r23_eco.png
   :width: 480

The area that the ECO redrew, 39.9 x 35.4 um, from ``scripts/eco_image.py``: cells grey, unused
spares pale red, the spares used dark red, the other cells on the rerouted nets blue, and the
rerouted wires green (M1, M2), orange (M3) and purple (M4 and up). The long wire from the lower
right is the reset tree's local net to the three OR2 spares, and the grey block in the lower left
is an SRAM.

Cells and nets
==============

From the stage's summary, ``build/trial/flow/metal_eco.txt``::

    change (reach 20 um)
      gate or2    spare_054_or2_0    OR2x2_ASAP7_75t_L       10.3 um  A=_075314_ B=_019684_ -> u_regs.ctrl_floor\[0\]$_DFFE_PP_/D
      gate or2    spare_055_or2_0    OR2x2_ASAP7_75t_L        8.8 um  A=_089120_ B=_019684_ -> u_regs.ctrl_floor\[1\]$_DFFE_PP_/D
      gate or2    spare_078_or2_0    OR2x2_ASAP7_75t_L       13.1 um  A=_089121_ B=_019684_ -> u_regs.ctrl_floor\[2\]$_DFFE_PP_/D
      drive  spare_revision_0_L from spare_revision_0/L
      move   _118563_/A from _039587_ to spare_revision_0_L
      drive  spare_revision_1_H from spare_revision_1/H
      move   _149868_/C2 from _039589_ to spare_revision_1_H
    nets removed, without loads: _039587_ _039589_
    nets rerouted: 15
    nets redrawn by the router beside them: none

Five spares were used: three OR2x2 in three islands, 8.8 to 13.1 um from the middle of their
loads, and the spare ties ``spare_revision_0`` (TIELO) and ``spare_revision_1`` (TIEHI). The
reset input ``_019684_`` is the local net of the reset tree nearest the gates (the stage follows
the tree's buffers and inverter pairs). Fifteen nets were routed again: the three gates'
outputs, the four nets on their inputs (the reset tree's and the three former D nets), the six
holding-tie nets that their inputs left, and the two revision nets; the two nets that the revision ties gave up went. No other net was redrawn, no
cell was added, moved or resized, and the router left no antenna violation (it bridges in metal
only) and no DRC violation.

Timing
======

On the flow's own extraction, before and after the ECO (ps)::

    scene           setup        TNS     hold        TNS
    slow             28.7        0.0     30.5        0.0     (same after)
    fast            228.6        0.0     12.2        0.0     (same after)
    shift_slow      232.6        0.0     30.5        0.0     (same after)
    shift_fast      532.6        0.0     12.2        0.0     (same after)

    worst slack at the moved pins over the scenes (ps)
    pin                                                   setup    after     hold    after
    u_regs.ctrl_floor\[0\]$_DFFE_PP_/D                    429.9    381.8     50.6     38.8
    u_regs.ctrl_floor\[1\]$_DFFE_PP_/D                    426.3    383.4     48.0     39.8
    u_regs.ctrl_floor\[2\]$_DFFE_PP_/D                    427.6    380.9     43.8     41.7

Each OR2 and its wire out to the island and back cost the FLOOR registers 43 to 48 ps of setup
(about 36 ps in the gate), within the 40 ps that the plan gives an x1 spare. The REV pins are on
no timed path. The block's worst paths are elsewhere, so its slacks did not move.

Sign-off of the ECO
===================

``make signoff-metal-eco`` on ``build/signoff/trial`` (86 minutes on four jobs, beside the
release run's last checks and the whole DRC deck of record r24)::

    PASS  frozen       4 of 4 items passed, 628 s
    PASS  equiv        6 of 6 items passed, 979 s
    PASS  lvs          7 of 7 items passed, 1159 s
    PASS  electrical   13 of 13 items passed, 1497 s
    PASS  parasitics   3 of 3 items passed, 1503 s
    PASS  slack        42 of 42 items passed, 1510 s
    PASS  corners      11 of 11 items passed, 1510 s
    PASS  routing      6 of 6 items passed, 2573 s
    PASS  exceptions   3 of 3 items passed, 2933 s
    PASS  constrained  19 of 19 items passed, 2935 s
    PASS  clocks       16 of 16 items passed, 2936 s
    PASS  sdc          21 of 21 items passed, 2936 s
    PASS  drc          3 of 3 items passed, 5167 s
    SIGNOFF PARTIAL fde_trial (not signed off): 13 passed; not run: lock, design, bench, ...

    frozen   base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    equiv    19984 of 19984 registers' next states proved equal to the synthesised netlist
             (the synthesis of the patched RTL), 69 of 69 outputs, 477 of 477 macro inputs
    routing  0 of 116646 signal nets open, 0 shorts, 0 violations
    lvs      0 of 116648 nets open, 0 shorts
    drc      0 violations; 74616 markers in 14 stock rules (74614 on the base, r24)

SIGNOFF PARTIAL is the verdict of an ``--only`` run, in which every check that ran passed. The
ECO's figures in ``report.json``: cells added 2 and removed 2 (the netlist leaves out a cell
without connections, so the spare ties that took REV's loads count as added and the revision
ties that gave them up as removed), moved 0, resized 0, nets rerouted 17 (the fifteen and the
two that went).

=======================  ================  ================
timing at sign-off       2.1 base (r24)    after the ECO
=======================  ================  ================
setup, func, SS          +34.2 ps          +34.2 ps
hold, FF, both modes     +12.1 ps          +12.1 ps
setup, shift, SS         +246.1 ps         +246.0 ps
=======================  ================  ================

The worst paths are those of the base, in the equalizer's multipliers. The sign-off's DRC runs
the deck on a draw of 175 of the die's 874 windows, so the redrawn area has a deck run of its
own below.

A first run of the same checks with ``goals`` added (90 minutes) gave SIGNOFF FAIL on that one
check: the four goals of the limits that need the bench's figures and the size check's die area
had no figure, while the configuration's own five goals passed (at most 2 cells added and 2
removed, none moved or resized, at most 24 nets rerouted). The bench cannot serve a fix, since it
holds the release's function and reads CTRL as 0 after reset, so the ECO's sign-off now leaves
out the bench and the goals, and the record gives the frozen check's figures.

The DRC deck over the redrawn area (``make metal-eco-drc``, boxes 2 um around every old and new
wire, 35.9 x 31.4 um, 9 windows, 587 s on two jobs)::

    before: 6421 markers, all of the stock rule classes
    after:     2  M4.S.5       (and 158 in the baseline)
               5  V5.M6.AUX.2  (and 913 in the baseline)
               7  markers not in the baseline
               0  markers of rules that the baseline does not break

The seven markers are where the rerouted wires crossed the stock classes' patterns; none is of
a rule that the base does not already break in those boxes.

Not checked here
================

- The bench, coverage, mutants, gate-level runs, power and IR were not run on the ECO layout:
  the bench holds 2.1's function, which the fix changes. A real fix needs its own bench change.
- The sign-off's ``rtl`` check (the layout's netlist against the patched RTL itself) was not
  run; ``equiv`` compared it with the patched RTL's synthesis, which the CI's and the release's
  ``rtl`` checks hold to the RTL for 2.1.
- The ECO's hand-off views were not written.
- The spare flop was not used, so a fix that clocks one was not tried (review, Release 2.1).
