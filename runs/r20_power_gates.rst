==============================================
r20: the 2.0 layout with clock gates, sign-off
==============================================

Release 2.0 is a new layout from the RTL. 1.1's two patches are folded into the RTL (commit
f14211e), and the two measures of the specification's Power section are added (c7b7476): a
clock gate in each store wrapper on the macro's chip enable, and one in each equalizer lane
from the edge that takes an operand to the edge after its last result. Synthesis, floorplan,
power grid and clock tree settings are 1.0's. This record covers the layout up to commit
d8ab407 and its whole sign-off with ``--record``. Record r21 covers the release.

.. image:: img/fde_r20_final.png
   :width: 480

How it got there
================

- The first layout, with the gates placed by the placer, met timing (setup +30.0 ps, hold
  +8.6 ps after the post-route stage) and took 62.32 mW in the sign-off's power check alone,
  against 62 planned.
- Placement then put each macro gate beside its macro's clock pin in the pin channel. Global
  routing overflowed there by two tracks (A0's pins, M4). With the gate past the macro's end in
  the row band and every unit gate at its sinks' mean, one track overflowed in the north band
  (M6). Placement now moves only the new gates: a macro's gate past the macro's end beside the
  clock pin, a lane's gate to its sinks' mean. The unit gates stay where the placer puts them,
  and routing has no overflow. The tree builder moves each gate again to the root of its
  branch (``scripts/gates_image.py`` draws where they end).
- The first whole sign-off passed (28 checks), but the fanout check failed: with the tap floor
  in the RTL, ``u_xform.launch_settings[2]`` drove 73 loads and the kernels' sign bits
  ``out_data[17]`` and ``[35]`` up to 53. 1.1 had added these loads by ECO to a netlist whose
  check had run before them. Each lane's floor mask now loads on two launch pulses of its own,
  and the kernel gives each sign two copies, one for each half of a part (3bc1202). The worst
  flop of the kernel, transform control and equalizer drives 27 loads.
- The post-route stage found shift-mode hold at -4.3 ps at FF and added 254 buffers, after
  which hold was +9.4 ps.
- The scan shift simulation had no model for ``ICGx8DC``, to which repair sizes the macro
  gates. Its models now cover every ICG size.
- ``make handoff`` then found 428 pin shapes away from 1.1's. The pin placer had placed them
  anew for the 2.0 cells. Record r21 sets them from 1.1's list.

Sign-off
========

``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` at 3bc1202, in 68 minutes::

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed, 1341 s
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3748 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    goals: 99781 (at most 1e+05), 96000 (at least 96000), 96000 (at most 96000),
           83830 (at most 83831), 62.396 (at most 84)

The model, unit bench, fanout, floorplan and SLVT checks passed after it (13.6% SLVT), and
the scan check passed once it had the ``ICGx8DC`` model.

Power before and after
======================

From the sign-off's power check and ``scripts/power_report.py`` on this run and on r16's:

=============  ========  ========  ========  ===========
class          1.1, mW   2.0, mW   saved     planned
=============  ========  ========  ========  ===========
macros          51.46     34.75     16.71    16.7
registers       27.23     13.61     13.62    .
clock network    8.56      4.60      3.96    .
combinational   12.10      9.43      2.67    .
total           99.35     62.40     36.96    about 37
leakage          1.51      1.49      0.02    .
=============  ========  ========  ========  ===========

The macro gates saved 16.71 mW against 16.7 planned: every macro's clock now runs in exactly
its accessed cycles (A 29.3%, B 70.0%, C 69.4%, P 4.5 to 6.8%). The equalizer lane gates saved
the other 20.25 mW against about 20: the lanes' registers are clocked in 5.5% of the cycles
against 81%, and change in 2.6% against 15.5%.

=====================  ========  ========
unit                   1.1, mW   2.0, mW
=====================  ========  ========
equalizer, lane 0          9.09      1.13
equalizer, lane 1          9.05      1.20
kernel, lanes 0 and 1     14.92     14.66
transform control          3.20      3.19
stores A, B, C, P         28.96     12.26
clock tree                 8.53      4.49
padding rebuild            0.99      0.91
other units                2.11      2.06
macro adder               22.50     22.50
=====================  ========  ========

The unit split counts each logic cell with the unit whose registers it feeds, so its logic
parts are estimates (r19).

Clock tree
==========

=========================  ===============  ===============
figure                     1.1 (r16)        2.0
=========================  ===============  ===============
buffers and inverters      444              494
clock gates                4                15
sinks behind a gate        97.0%            97.1%
levels from clk to sinks   8 to 9           9 to 11
tree cells' power          8.53 mW          4.49 mW
mean arrival, SS           268 ps           290 ps
skew at the registers, SS  26.5 ps          23.4 ps
=========================  ===============  ===============

The gates add a level to the lanes and the macros, and the tree builder balances them: the
SRAM clock pins arrive within 8 ps of the registers' mean at SS. The sign-off's clock skew
figure is 25.9 ps.

Timing and size
===============

=========================  ==========================================================
figure                     value
=========================  ==========================================================
setup, SS, func            +38.8 ps, lane 1 ``u_mmse.multiply_rr.product[0]`` to
                           ``pr_4[35]``
hold, FF                   +9.3 ps, lane 0 ``multiply_ri.digit_middle[0]`` to
                           ``ri_a[1][0]`` (SI)
cells                      91,156 synthesized (the sign-off's count), 103,664 placed
                           without taps and fill
cell area                  16,356 um2
SLVT share                 13.6%
IR drop                    1.42% on VDD, 1.41% on VSS
coverage                   lines 96.3%, branches 96.4%
mutants                    27 of 30 and 18 of 20
=========================  ==========================================================

Of the mutant survivors, three are 1.1's and two are new: a macro gate closed in reset and one
bit of the floor mask's loop constant. The specification (Verification) gives the argument for
each, and the tests that now catch the two new faults.

.. image:: img/fde_r20_gates.png
   :width: 480

Every clock gate is a red square, the registers behind lane 0's and lane 1's gates are blue and
green, other registers grey and clock buffers orange (``scripts/gates_image.py``). The nine
macro gates stand past the macros' north ends beside their clock pins, and the tree builder has
put each lane's gate at the root of its branch.

Not checked here
================

- The kit's whole DRC deck ran on r21's layout, not on this one.
- Equivalence with the RTL rests on random simulation for 1,712 of 60,480 compare points, as
  the sign-off's note says. An earlier version of this record named ``u_padding``'s rails as
  those points, which was wrong: the check's ``points.txt`` lists only three rail bits. The
  rest are the multiplier pipeline registers of both lanes, the kernel's ``product_high``,
  ``product_low`` and ``accumulator`` bits and the equalizer's ``multiply_*`` digits and
  ``scale_*`` partial products. The specification's Verification section says why they are
  not proved.
- In this layout some inputs had up to 25 fF of pin capacitance (``cir_q[5]``), where repair
  left the first buffer about 110 um from the pin. Record r21 gives the release's figures.
