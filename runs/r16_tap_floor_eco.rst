=====================================
r16: the tap floor ECO on the 1.0 layout
=====================================

Release 1.1 adds the tap floor (r15) to the signed-off 1.0 layout as a functional ECO. The 1.0
RTL, bench and flow scripts are as they were, so ``make signoff`` still rebuilds 1.0. The
ECO's RTL is the 1.0 RTL with ``eco/01_tap_floor.patch`` and ``eco/02_assertions.patch``
(``make eco1-src``), whose synthesis (``make eco1-synth``) is the reference of the ECO's
equivalence check.

The stage
=========

``flow/eco1.tcl`` (``make eco1``) reads 1.0's final database, the one after the post-route
repair, and works as a list of plain edits:

- 80 new scan flops: FLOOR in the register file (4), its copy for the frame in the front end
  (4), the floor mask of each kernel lane (2 x 18) and the keep registers of the write data
  (24 and 12). Each takes the clock leaf and scan enable of a neighbour of its own clock
  domain and enters the scan chain just ahead of it.
- 610 gates from the synthesis of ``eco/tap_floor_gates.v``, a module written against the 1.0
  netlist's registers (their QN outputs): the new registers' D logic, the read-back of FLOOR
  and the clear of each quarter word of the write data on its way to the stores. Only
  ``hold_rdata[11:8]`` of the 1.0 registers get a new D input.
- The write-data registers drive a new net, and their old nets, which go to the stores, are
  driven by the clear gates. The scan path behind each of them, hold buffers included, stays on
  the register's own output.
- A buffer beside the ``cir_last`` pin takes all of that port's loads.

The new cells start at the mean place of what they connect and are legalized into free sites
with every 1.0 cell locked. The wires of the 1,293 nets whose pins changed are routed again
incrementally. The repair then runs with the 1.0 cells locked and kept as they are, so that it
moves and sizes only new cells, and ends with threshold-voltage swaps and buffers on the 1.0
paths that the new loads slowed, since a larger size would make a 1.0 cell give way. Setup is
repaired to 20 ps in this stage, against the flow's 5, because the new paths cross the die and
their gates were not placed by the placer. The stage takes about a minute with 8 threads. Its
summary (``build/eco1/flow/eco.txt``)::

    edit: 80 flops, 610 gates and a port buffer added, 1293 nets routed again

    after the edit, extracted (ps)
    slow           -640.6   -28082.3     27.0        0.0
    fast              1.2        0.0      9.0        0.0

    changes: 749 cells added, 5 resized, 0 removed, 0 moved
       1 resized FAx1_ASAP7_75t_L -> FAx1_ASAP7_75t_SL
       4 resized SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL

    after the ECO, extracted (ps)
    slow             28.5        0.0     27.0        0.0
    fast            202.2        0.0     10.2        0.0
    shift_slow      176.9        0.0     27.0        0.0
    shift_fast      510.2        0.0     10.2        0.0

How it got there
================

- The first version cleared the write data at the D inputs of the write-data registers. The
  floor's decode, the test and the clear were then one cycle behind the kernel's output, whose
  registers lie along 150 um, and the path missed by 454 ps after repair. The clear moved behind
  the registers (the keep registers) and each lane got its own mask registers.
- The port constraints bound the crossings with ``all_registers`` as the SDC is read, so the
  SDC is read after the new flops stand; read before, the hclk-to-clk paths to the new FLOOR
  registers were timed as same-clock paths (-2.8 ns).
- With the 1.0 cells locked but free to be sized, two kernel registers grew to SDFHx2 and one
  moved by a site; the in-place repair now uses threshold voltages and buffers only.
- The first full scan check found six chains broken at write-data registers, whose scan paths
  ran through hold buffers shared with the store path and so through the new clear gates; the
  scan path now stays on the register's own output (all 19,959 scan flops on 16 chains).
- The new registers were first created with unescaped brackets in their names. The sign-off's
  extraction then found 302 nets with partial parasitics, and power and IR stopped. They now
  carry escaped brackets like every register of the layout.
- The design review of the change (``doc/design_review.rst``, T1 to T7) moved FLOOR's latch to
  the frame's first beat, which added the four front-end registers.

Sign-off
========

``make signoff-eco1 THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` in the working tree of
commit 46b046c (the two commits after it change documents only) took 55 min and gave::

    PASS  frozen       4 of 4 items passed, 312 s
    PASS  equiv        6 of 6 items passed, 408 s
    PASS  slack        42 of 42 items passed, 560 s
    PASS  mutants      2 of 2 items passed, 2798 s
    PASS  drc          3 of 3 items passed, 2931 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS fde_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every own check after it passed: model, banks, schedule, refinement, residue, xform (with
the kernel saturation case), units, registers, four-state reset, SLVT share and the scan shift
through every chain. ``runs/signoff.csv`` holds its figures under ``fde_eco1``.

==================================  ======================  ======================
figure                              1.0 (r14)               1.1 (this run)
==================================  ======================  ======================
setup, func SS                      +43.9 ps                +27.1 ps
hold, worst (FF)                    +9.7 ps                 +9.6 ps
cells, synthesized                  88,669                  91,327
cells, placed                       99,990                  100,739
cells added, resized, removed,      .                       749, 5, 0, 0
moved (``frozen``)
nets rerouted (``frozen``)          .                       1,485
power, workload                     99.0 mW                 99.4 mW
static IR drop                      1.64%                   1.64%
clock arrival SS, skew              268 ps, 29 ps           269 ps, 29 ps
SLVT share                          16.9%                   16.8%
mutants caught                      29 of 30, 18 of 20      29 of 30, 18 of 20
lines, branches covered             96.3%, 96.4%            96.3%, 96.4%
frame latency, occupancy            96,000, 99,781          96,000, 99,781
``cir_last`` pin capacitance, SS    16.1 fF                 0.90 fF
==================================  ======================  ======================

The worst setup path of 1.0 ran from a kernel's constant register to its product register.
In 1.1 it runs from ``lanes[1].u_kernel.out_data[19]`` to that lane's slicer (``sum_zero``),
a 1.0 path that the floor test's extra load on the kernel's output slowed, at +27.1 ps. The
ECO's own worst path, from lane 1's kernel output to ``pn_keep[0]``, has +28.5 ps at the stage's
reading. The frozen check held pins, pin order, outline and placement: no 1.0 cell moved or
went. The mutant check removes assertions before it simulates, so its three survivors stand as
in 1.0. Each is caught by an assertion of the second patch in ``tests/bench/plant.sh``, which
caught all eight plants on the 1.1 RTL (``PLANT_RTL=build/eco1/src/rtl``).

Hand-off
========

``make eco1-handoff`` wrote the views into ``build/eco1/handoff`` and read them back: every
check passed, with the shift-mode models' scan arcs, and the netlist with its SPEF gave
+28.9 ps of setup at SS and +10.2 ps of hold at FF in the top's reading.

Not done here
=============

The V1.M2.EN.2 marker that r12 found on a router-placed via lies outside the sign-off's DRC
windows, and this run's DRC, like 1.0's, drew only those windows (0 violations). Whether the
marker is in the 1.1 layout, and its cause, is in record r17.

.. image:: img/fde_r16_eco.png
   :width: 480
