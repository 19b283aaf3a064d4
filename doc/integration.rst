===========
Integration
===========

The equalizer ``fde`` is handed to the receiver top as one flat hard block on ASAP7. It sits
between the synchronizer and the PN correlator on its west side and the deinterleaver on its
east side, and firmware reaches it over AHB-Lite from the north. It runs on the core clock
``clk`` (882 ps) and the fabric clock ``hclk`` (2.5 ns), as described in :doc:`specification`
(Clocks and resets). What the block does at its ports is specified in :doc:`interface`.
Release 1.0 passed the whole sign-off in record r14. Release 1.1 is the 1.0 layout with the tap
floor added by an ECO (record r16), with the same pins, outline and placement. Its views come
from ``make eco1-views`` into ``build/eco1/handoff/`` under the same names, and ``make
eco1-handoff`` reads them back. The figures below are from the 1.0 layout unless they name
another record.

Views
=====

``make views`` builds every view from a clean checkout into ``build/handoff/``. It runs
synthesis, floorplan, placement, clock tree, routing and the post-route ECO, merges the GDS,
and then writes the abstract, the constraints of both modes and a timing model for each mode
and corner from the ECO's database. ``make signoff`` runs the whole sign-off on the same
results, and ``make handoff`` reads every view back as the top would. Nothing under ``build/``
is committed. The views of another final layout, such as an ECO's, are written and checked by
``make views handoff VIEWS_SOURCE=DIR HANDOFF_DIR=DIR``, where ``DIR`` holds ``fde_final.odb``
with its DEF, netlist, SPEF and GDS.

==================  ==============================  ===================================
view                file in ``build/handoff/``      note
==================  ==============================  ===================================
GDS                 ``fde_final.gds``               SRAM cells empty
LEF abstract        ``fde.lef``                     pins and obstructions
routed netlist      ``fde_final.v``                 chains stitched
DEF                 ``fde_final.def``               the routed layout
SPEF                ``fde_final.spef``              the kit's one extraction rule set
Liberty, SS         ``fde_slow.lib``                0.63 V, 100 C, no input drivers
Liberty, FF         ``fde_fast.lib``                no input drivers
Liberty, SS, shift  ``fde_shift_slow.lib``          0.63 V, 100 C, no input drivers
Liberty, FF, shift  ``fde_shift_fast.lib``          no input drivers
SDC, functional     ``fde_func.sdc``                port budgets resolved
SDC, scan shift     ``fde_shift.sdc``               port budgets resolved
==================  ==============================  ===================================

Each timing model is written in a session that has only its own corner's libraries, so that the
fast model never sees the slow delays. The models leave out the input driver of the SDC, since
the top times its own drivers, and the model writer leaves out exceptions with ``-through`` or
``-to`` (the crossing bounds), so a model may be tighter than the block. The hand-off SDC files
are the constraints as the layout reads them, with the port budgets resolved to plain delays
against a register's clock pin; the source files in ``constraints/`` read the sign-off
command's procedures for the mean clock arrival and run only where that command is installed.

Each mode has its own timing models, which go with the SDC of the same mode:

==========  ======  ======================  ==================
mode        corner  timing model            constraints
==========  ======  ======================  ==================
functional  SS      ``fde_slow.lib``        ``fde_func.sdc``
functional  FF      ``fde_fast.lib``        ``fde_func.sdc``
scan shift  SS      ``fde_shift_slow.lib``  ``fde_shift.sdc``
scan shift  FF      ``fde_shift_fast.lib``  ``fde_shift.sdc``
==========  ======  ======================  ==================

The functional models are written with ``scan_en`` held low, as ``fde_func.sdc`` holds it, so
they have no arcs on the scan ports. The shift models are written from ``fde_shift.sdc``, with
both clocks at 10 ns and ``scan_en`` free. In them every ``scan_in`` bit has setup and hold to
its chain's clock and every ``scan_out`` bit a clock-to-output delay from it (``clk`` for bits 0
to 14, ``hclk`` for bit 15), and ``scan_en`` has setup and hold to both clocks. Because each
chain's output is gated by ``scan_en``, the shift models also have a combinational arc from
``scan_en`` to every ``scan_out``. The slowest scan port is ``scan_en``, which needs 1.18 ns
from its pin to the registers at SS, against the 7.97 ns that the period leaves after its
2.0 ns budget and the uncertainty. The shift models time the functional ports too, but at the
shift period, so they serve scan shift only.

The GDS holds the standard cells' own layouts, but the kit's SRAM (``fakeram7_2048x39``) has
no layout, so its nine instances refer to an empty cell of that name. The top must put its own
layout of that cell (20.33 x 166.6 um, pins on M4 along one long edge, as in its LEF) under
that name, or keep it as a black box through its own checks.

Pins and supplies
=================

The pins are placed on all four edges, as the specification lists them (Floorplan, Pins). Frame
and impulse-response ports are on the west edge at mid height, symbols on the east edge, the
AHB-Lite port with ``hclk`` and ``hresetn`` on the north edge, and ``clk``, ``rst_n`` and the
scan ports on the south edge. West and east pins are on M4, north and south pins on M5. Their
exact positions come from the pin placer and are read from the DEF or the LEF: 93 pins on the
west edge and 33 on the east edge on M4, 88 on the north edge and 35 on the south edge on M5.
The die is the core plus 2.16 um on each side, a core of 365.742 x 222.210 um in a die of
370.062 x 226.530 um, held at the outline of the RTL freeze. The LEF abstract blocks every
metal from M1 to M9 over the whole die, so the top routes nothing across the block.

In 1.0 the input ``cir_last`` had 16.1 fF of pin capacitance at SS, because its first buffer
stood about 80 um inside the edge. The 1.1 ECO drives it from a buffer beside its pin. The pin
capacitance of every input in the 1.1 timing models (``python3 scripts/pin_caps.py`` on
``fde_slow.lib`` and ``fde_fast.lib``, record r16), with a bus's bits as a range:

===========  ====  ============  ============
input        bits  SS, fF        FF, fF
===========  ====  ============  ============
clk          1     2.70          3.19
rst_n        1     0.81          0.92
fr_valid     1     0.75          0.83
fr_first     1     0.78          0.86
fr_last      1     0.81          0.88
fr_seq       4     0.74 - 0.94   0.81 - 1.02
fr_chan      3     1.48 - 1.58   1.73 - 1.82
fr_pn        2     0.99 - 1.49   1.07 - 1.73
fr_i0        12    0.68 - 0.85   0.76 - 0.92
fr_q0        12    0.68 - 0.70   0.76 - 0.78
fr_i1        12    0.68 - 0.85   0.76 - 0.92
fr_q1        12    0.68 - 0.72   0.76 - 0.80
cir_valid    1     1.40          1.64
cir_first    1     1.34          1.57
cir_last     1     0.90          0.97
cir_seq      4     0.78 - 0.95   0.86 - 1.03
cir_i        12    0.70 - 1.02   0.77 - 1.14
cir_q        12    0.73 - 4.63   0.80 - 4.75
hclk         1     3.42          3.92
hresetn      1     0.69          0.77
hsel         1     0.87          0.95
haddr        12    0.70 - 0.87   0.78 - 0.94
hwrite       1     0.79          0.87
hsize        3     0.76 - 0.79   0.84 - 0.87
htrans       2     0.01 - 0.77   0.01 - 0.84
hwdata       32    0.69 - 0.86   0.76 - 0.94
hready       1     0.73          0.80
scan_en      1     0.81          0.93
scan_in      16    0.77 - 5.72   0.85 - 5.80
===========  ====  ============  ============

``htrans[0]`` drives nothing inside the block (the slave tells IDLE and BUSY apart by
``htrans[1]`` alone), so its 0.01 fF is the pin's wire, and the timing models have no arc for
it.

VDD and VSS are pins only on M9. Each M9 strap of the grid is a pin over its whole length, north
to south across the core, 34 for each supply from x = 2.151 to 224.379 um. The straps are 1.6 um
wide, VDD and VSS 1.2 um apart, one pair every 10.8 um. M8 and M9 over the block carry its grid
and no signals.

Clocks
======

``clk`` and ``hclk`` are asynchronous to each other, and the block's crossing between them is
its own. The block was closed with the uncertainties given in the specification (26 ps setup on
``clk``, 75 ps on ``hclk``, 8 ps hold on both), so the jitter that the top's clocks bring must
fit within them. In scan shift both clocks run at 10 ns.

Each clock has its own tree inside the block, from its pin to the registers. The port budgets
below count from the mean clock arrival at the block's registers, not from the clock pin. The
top must therefore clock the neighbours' port registers at the block's insertion delay after the
clock pin, or the difference comes out of the budgets. The mean arrival at the registers, and
the spread of the port registers' arrivals about it, were these in r14:

=====  ======  =============  ==========  =====================
clock  corner  mean arrival   port skew   skew limit at ports
=====  ======  =============  ==========  =====================
clk    SS      268 ps         15.1 ps     44.1 ps
clk    FF      186 ps         10.7 ps     44.1 ps
hclk   SS      63 ps          0.8 ps      125 ps
hclk   FF      40 ps          1.0 ps      125 ps
=====  ======  =============  ==========  =====================

The SRAMs' clock pins arrive within the registers' spread (259 to 275 ps at SS in the flow's
clock report). The timing
models carry the same insertion delays in their clock arcs.

Port budgets
============

The SDC sets the same budgets in both modes. Every input is assumed driven by a
``BUFx2_ASAP7_75t_L``, and the minimum delays are zero, so the block meets hold on its own and
the top must keep its neighbours' hold with the clocks balanced as above.

==================================================  =====  =====  =========  ==========  =========
ports                                               edge   clock  input max  output max  load (fF)
==================================================  =====  =====  =========  ==========  =========
``fr_*`` inputs, ``fr_ready``                       west   clk    310 ps     310 ps      4
``cir_*`` inputs, ``cir_ready``                     west   clk    440 ps     440 ps      10
``sym_*``                                           east   clk    .          350 ps      10
AHB-Lite signals                                    north  hclk   1.1 ns     1.1 ns      10
``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``  south  clk    2.0 ns     2.0 ns      10
``scan_in[15]``, ``scan_out[15]``                   south  hclk   2.0 ns     2.0 ns      10
==================================================  =====  =====  =========  ==========  =========

For example, the synchronizer has 310 ps from its clock edge to the ``fr_*`` pins, including its
clock-to-output delay and the wire. The block keeps the other 572 ps of the period, less the 26
ps uncertainty and its flops' setup time. On the east side the block has its outputs valid 350
ps before the next edge, and the deinterleaver's wire and setup must fit in those 350 ps. The
scan ports are timed in shift mode only, since ``scan_en`` is low in functional mode and each
chain's ends are gated by it. ``rst_n`` and ``hresetn`` are asynchronous and have no budget.

Resets
======

``rst_n`` may be asserted and released at any time, since it is synchronized inside. It must
stay low for at least five ``clk`` cycles with ``clk`` running, and at power-up the stream
outputs are defined from the fourth ``clk`` edge of the reset. After a core reset the streams
stay stalled until firmware sets ENABLE.

``hresetn`` is asserted asynchronously and released through a synchronizer inside. It should be
low over at least one rising ``hclk`` edge, since the slave's outputs return to idle at that
edge. As AHB requires, every master must drive IDLE on ``htrans`` while ``hresetn`` is low.
Either reset may be asserted alone, and :doc:`interface` (Resets) says what each does.

Neighbours
==========

The blocks around ``fde`` must do the following, as :doc:`interface` specifies in its stream
sections:

- The synchronizer numbers its bursts on ``fr_seq`` modulo 16 in the order in which it sends
  them, whatever their channel. It sends each burst without gaps, though ``fr_valid`` may drop
  inside one, and waits on ``fr_ready`` between bursts.
- The correlator gives each CIR the number of the burst that it was estimated from on
  ``cir_seq``. It holds an offered first tap (valid and data) until it is taken, two cycles
  after it is offered at the earliest, and never runs more than 7 bursts ahead of the frame
  stream or 8 behind it. A frame's CIR must be complete by cycle 13,890 of that frame.
- The deinterleaver takes 3,780 symbols a frame, one a cycle, with no handshake, the first one
  at the edge 96,000 cycles after the edge that took the frame's first beat.
- Firmware sets each channel's QAM mode and sigma^2 before the channel's frame begins, and sets
  ENABLE after every core reset. Only 32-bit accesses are served.

Scan
====

There are 16 chains. Chains 0 to 14 shift on ``clk`` and chain 15 on ``hclk``, both at 10 ns,
with ``scan_en`` high. ``scan_en`` also opens every clock gate. The project's scan shift
simulation holds ``rst_n`` and ``hresetn`` high while shifting, and the tester should do the
same. In the layout of record r14 the ``clk`` chains hold 1,318 to 1,321 flops each and chain
15 holds 103, so a full load takes 1,321 shift cycles (13.2 us at 100 MHz). The scan ports are
timed in shift mode only, and only the shift models have arcs for them (Views).

Only shift is constrained. No capture-mode constraints, test patterns or scan description for a
pattern generator are provided.

Power
=====

The sign-off's power analysis of the functional workload (six channels at their slot pitch, at
TT) gives 99.0 mW in r14: 51.5 mW in the nine macros (their Liberty power plus the 2.5 mW a
macro that the limits assume, so an estimate), 8.5 mW in the clock network, 27.1 mW in the
other registers and 12.0 mW in the logic. Leakage is 1.5 mW of the total. Scan shift was not
analysed.

Static IR drop
==============

The static IR drop limit is 2.5% of the supply on each rail, with 2.5 mW taken for each SRAM
macro. In r14 the block drops 1.64% on VDD and 1.56% on VSS, worst at a leaf clock buffer in
the east column, with every M9 strap held at the supply over its whole length. The top must
therefore feed the M9 straps along their length, not only at their ends, and its own grid may
take the rest of the budget, 0.86 points on VDD and 0.94 on VSS, if the block's 2.5% is the
chip's limit. The figures rest on the SRAM's typical-only power and are estimates.
