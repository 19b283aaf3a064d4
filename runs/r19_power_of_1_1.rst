=====================================
r19: where release 1.1's power goes
=====================================

Release 1.1 takes 99.35 mW on the six-channel workload, and release 2.0 must take at most 84.0
with the same function, clock, latency and outline. Before changing the RTL we split the
sign-off's own power figure of 1.1 by class, unit, register bank and macro, and read the clock
tree from the routed netlist. The figures come from the sign-off run of record r16 (its
``power/instances.tsv``, ``activity/activity.tcl`` and ``report.json``) and that run's netlist,
read by ``scripts/power_report.py``::

    python3 scripts/power_report.py build/signoff/fde_eco1 build/eco1/flow/fde_final.v

The power is the sign-off's: the final netlist with extracted parasitics at the typical corner,
activity from the workload run on that netlist at 882 ps, and 2.5 mW added for each macro. A
clean-clone run of 31ae8a9 gave the same 99.35 mW.

By class
========

=======================  ========
class                    mW
=======================  ========
macros                   51.46
registers                27.23
clock network             8.56
combinational            12.10
total                    99.35
leakage (in the above)    1.51
=======================  ========

Of the macros' 51.46 mW, 22.50 is the adder and 28.96 comes from their Liberty, which charges
1.345 pJ on each clock edge whatever the chip enable is: 3.05 mW for a macro whose clock runs.

By unit
=======

The netlist is flat, and only registers, macros and clock gates keep their names. Each other
cell is counted with the unit whose registers its outputs reach, so the logic columns are an
estimate of the split, not a measurement of it.

=====================  ======  ==========  ===========  ========  =========  ==========
unit                   flops   flops, mW   logic cells  logic mW  clocked %  changed %
=====================  ======  ==========  ===========  ========  =========  ==========
equalizer, lane 0       4,692        7.38       14,201      1.71       81.0        15.5
equalizer, lane 1       4,692        7.37       14,309      1.68       81.0        15.4
kernel, lane 0          2,283        4.44       10,409      2.94       81.0        30.2
kernel, lane 1          2,283        4.49       10,462      3.05       81.0        30.5
transform control       1,352        1.90        4,617      1.29       81.0        13.6
padding rebuild         2,693        0.43       15,385      0.56        7.7         3.2
register file             390        0.56        1,349      0.00      100.0         0.0
front end                 986        0.14        3,643      0.08        8.6         0.9
sequencer                 142        0.20          668      0.01      100.0        11.4
slicer, lanes 0 and 1      96        0.17          655      0.19       81.0        32.0
AHB slave and bridge      147        0.12          640      0.03       53.8         0.0
output                    201        0.02          553      0.04        3.7         1.8
clock tree                  .           .          448      8.53          .           .
stores A, B, C, P           .       28.96          115      0.00          .           .
=====================  ======  ==========  ===========  ========  =========  ==========

"Clocked" is the share of cycles in which a unit's flops get a clock edge. "Changed" is, for
each register bank, the share of cycles in which its busiest bit changes, averaged over the
unit's flops. It bounds from below the cycles in which the bank loads a new value. The
equalizer lanes are a quarter of the flops each, are clocked in 81% of the cycles, change in
15%, but do useful work only in the two equalize passes and the estimate pass: 3 x 1,952 =
5,856 cycles of a 104,505-cycle slot (5.6%). Their operand register ``mmse_b`` and the first
ranks behind it change in 38% of the cycles, since they load the read data or the kernel's
output in every transform pass. The kernel lanes are busy in 42 passes of 1,920 cycles, 77% of
a slot, against their gate's 81%.

Macros
======

======  =========  ==========  ========
macro   clocked %  accessed %  mW
======  =========  ==========  ========
A0, A1      100.0        29.2      3.20
B0, B1      100.0        70.0      3.28
C0, C1      100.0        69.3      3.22
P0, P1      100.0         4.5      3.18
P2          100.0         6.8      3.18
======  =========  ==========  ========

Clock tree
==========

The ``clk`` tree has 444 buffers and four unit gates, and reaches 19,865 sinks at eight or nine
cells from the port (15,398 and 4,467 sinks). The 19,278 flops behind a gate are 97.0% of the
sinks, and the nine macros are not among them. The tree's cells take 8.53 mW, nearly all in the
buffers. The unit gates are open as follows:

=====================  ======  ======
gate                    sinks  open %
=====================  ======  ======
transform engine       15,398    81.0
padding rebuild         2,693     7.7
front end                 986     8.6
output                    201     3.7
=====================  ======  ======

What follows
============

Two measures cover most of the clock power that buys nothing: a gate for each macro that
passes only the edges of its accesses (16.7 mW by the table above), and a gate for each
equalizer lane that runs only while the lane holds an operand or a result (about 20 mW with its
share of the tree). The specification's Power section gives both, with their costs, and the
measures that we leave alone, each with its figure.
