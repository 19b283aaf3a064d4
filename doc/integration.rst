===========
Integration
===========

The equalizer ``fde`` is handed to the receiver top as one flat hard block on ASAP7. It sits
between the synchronizer and the PN correlator on its west side and the deinterleaver on its
east side, and firmware reaches it over AHB-Lite from the north. It runs on the core clock
``clk`` (882 ps) and the fabric clock ``hclk`` (2.5 ns), as described in :doc:`specification`
(Clocks and resets). What the block does at its ports is specified in :doc:`interface`.
Release 2.3 is a new layout from the RTL with the clock, latency, pins, outline and spare cells
of 2.2. Every frame rebuilds the next frame's padding from its own CIR, so a frame whose
decisions are wrong no longer passes its error on to the channel's later frames, and the clock
tree stage puts each clock's root buffer at its pin. The islands of spare cells, the buffer
fixed at every port and the minor revision held in tie cells are placed as in 2.1 (Spare cells
and metal-only fixes, below). Software tells the releases apart by the REV register, which reads
0x0000_0203 in 2.3 (:doc:`interface`). ``make handoff`` holds its LEF pins to release 1.1's, so
the receiver's top needs no change. Releases 1.0 to 2.2 rebuild at their own commits (README,
Releases). The figures below are from the 2.3 layout (record r30) unless they name another
record.

Views
=====

``make views`` builds every view from a clean checkout into ``build/handoff/``. It runs
synthesis, floorplan, placement, clock tree, routing and the post-route ECO, merges the GDS,
and then writes the abstract, the constraints of both modes and a timing model for each mode
and corner from the ECO's database. ``make signoff`` runs the whole sign-off on the same
results, and ``make handoff`` reads every view back as the top would, compares the LEF's pins
with release 1.1's list (``flow/pins_1_1.txt``) and holds every input's pin capacitance to its
bound. The abstract, the four timing models and a Verilog stub of the ports are also committed
in ``views/``, and the sign-off fails if they differ from the ones just built. Nothing under
``build/`` is committed. The views of another final layout, such as an ECO's, are written and checked by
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
``scan_en`` to every ``scan_out``. The slowest scan port is ``scan_en``, whose setup arcs in
``fde_shift_slow.lib`` need at most 0.95 ns from its pin to the registers, against the 7.97 ns
that the period leaves after its 2.0 ns budget and the uncertainty. The shift models time the
functional ports too, but at the shift period, so they serve scan shift only.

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
exact positions are release 1.1's, taken from ``flow/pins_1_1.txt`` at the floorplan: 93 pins on
the west edge and 33 on the east edge on M4, 88 on the north edge and 35 on the south edge on
M5.
The die is the core plus 2.16 um on each side, a core of 365.742 x 222.210 um in a die of
370.062 x 226.530 um, held at the outline of the RTL freeze. The LEF abstract blocks every
metal from M1 to M9 over the whole die, so the top routes nothing across the block.

Every input but the clocks drives one ``BUFx4_ASAP7_75t_L`` fixed at its pin, and every output
is driven by one, so the pin capacitance no longer depends on where timing repair puts the
logic. The pin capacitance of every input in the 2.3 timing models (``python3
scripts/pin_caps.py`` on ``fde_slow.lib`` and ``fde_fast.lib``, record r30), with a bus's bits
as a range, and the bound that ``make handoff`` holds at both corners:

===========  ====  ==============  ==============  =====
input        bits  SS, fF          FF, fF          bound
===========  ====  ==============  ==============  =====
clk          1     2.62            3.12            4.0
rst_n        1     0.70            0.78            1.5
fr_valid     1     0.81            0.88            1.5
fr_first     1     0.87            0.95            1.5
fr_last      1     0.90            0.97            1.5
fr_seq       4     0.81 - 0.89     0.88 - 0.97     1.5
fr_chan      3     0.89 - 0.92     0.97 - 1.00     1.5
fr_pn        2     0.87 - 0.89     0.95 - 0.96     1.5
fr_i0        12    0.68 - 0.75     0.76 - 0.83     1.5
fr_q0        12    0.68 - 0.71     0.76 - 0.78     1.5
fr_i1        12    0.68 - 0.81     0.76 - 0.88     1.5
fr_q1        12    0.68 - 0.71     0.76 - 0.78     1.5
cir_valid    1     0.89            0.97            1.5
cir_first    1     0.72            0.79            1.5
cir_last     1     0.86            0.94            1.5
cir_seq      4     0.82 - 0.91     0.90 - 0.99     1.5
cir_i        12    0.70 - 0.89     0.78 - 0.97     1.5
cir_q        12    0.84 - 0.95     0.92 - 1.03     1.5
hclk         1     2.66            3.15            4.0
hresetn      1     0.70            0.78            1.5
hsel         1     0.78            0.86            1.5
haddr        12    0.69 - 0.79     0.77 - 0.87     1.5
hwrite       1     0.77            0.85            1.5
hsize        3     0.75 - 0.87     0.83 - 0.94     1.5
htrans       2     0.01 - 0.86     0.01 - 0.94     1.5
hwdata       32    0.69 - 0.83     0.77 - 0.90     1.5
hready       1     0.69            0.77            1.5
scan_en      1     0.70            0.78            1.5
scan_in      16    0.70 - 0.89     0.78 - 0.97     1.5
===========  ====  ==============  ==============  =====

The clocks drive the root buffers of their trees, which the clock tree stage places in the row
at each pin. In 2.0 timing repair left the first buffer of some inputs up to 110 um inside
the edge, and ``fr_seq`` took 25.46 fF at SS. In 1.1 the largest input was 4.63 fF
(``cir_q``).

``htrans[0]`` drives nothing inside the block (the slave tells IDLE and BUSY apart by
``htrans[1]`` alone), so its 0.01 fF is the pin's wire, and the timing models have no arc for
it.

VDD and VSS are pins only on M9. Each M9 strap of the grid is a pin over its whole length, north
to south across the core, 34 for each supply, each from y = 2.151 to 224.379 um. The straps are
1.6 um wide, VDD and VSS 1.2 um apart, one pair every 10.8 um. M8 and M9 over the block carry
its grid and no signals.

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
the spread of the port registers' arrivals about it, were these in r30 (functional mode):

=====  ======  =============  ==========  =====================
clock  corner  mean arrival   port skew   skew limit at ports
=====  ======  =============  ==========  =====================
clk    SS      291 ps         8.6 ps      44.1 ps
clk    FF      201 ps         6.5 ps      44.1 ps
hclk   SS      60 ps          1.4 ps      125 ps
hclk   FF      39 ps          1.5 ps      125 ps
=====  ======  =============  ==========  =====================

The SRAMs' clock pins, each behind its own clock gate from 2.0, arrive within the registers'
spread (288 to 295 ps at SS against 278 to 301 ps in the flow's clock report of r30). The timing models carry the same
insertion delays in their clock arcs.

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

The transmitter must send the PN420 and PN945 headers with a constant phase. The DTMB standard
(GB 20600-2006, section on the frame header) allows their phase to change from frame to frame
within a superframe or to stay constant. The block rebuilds the padding from one fixed sequence
per PN mode, as :doc:`specification` (Padding) defines it, and subtracts it from the next
frame's head, so it cannot follow a changing phase.

Scan
====

There are 16 chains. Chains 0 to 14 shift on ``clk`` and chain 15 on ``hclk``, both at 10 ns,
with ``scan_en`` high. ``scan_en`` also opens every clock gate. The project's scan shift
simulation holds ``rst_n`` and ``hresetn`` high while shifting, and the tester should do the
same. In the layout of record r30 the ``clk`` chains hold 1,357 to 1,361 flops each and chain
15 holds 104, so a full load takes 1,361 shift cycles (13.6 us at 100 MHz). The 204 spare flops
are on no chain (Spare cells and metal-only fixes). The scan ports are
timed in shift mode only, and only the shift models have arcs for them (Views).

Only shift is constrained. No capture-mode constraints, test patterns or scan description for a
pattern generator are provided.

Power
=====

The sign-off's power analysis of the functional workload (six channels at their slot pitch, at
TT) gives 63.16 mW for 2.3 (record r30), against 63.18 mW for 2.2 (record r25), 63.31 mW for
2.1 (record r22) and 99.35 mW for 1.1 (record r19):

=============  ========  ========  ========  ========
class          1.1, mW   2.1, mW   2.2, mW   2.3, mW
=============  ========  ========  ========  ========
macros            51.46     34.87     34.86     34.82
registers         27.23     13.68     13.90     13.90
clock network      8.56      4.81      4.90      4.54
logic             12.10      9.94      9.51      9.90
total             99.35     63.31     63.18     63.16
leakage            1.51      1.53      1.55      1.54
=============  ========  ========  ========  ========

The macro figure holds the 2.5 mW for each macro that the limits assume (22.5 mW) and the rest
from the macro's Liberty, so it is an estimate. Leakage is part of the classes above. Scan
shift was not analysed. Every clock gate is open while ``scan_en`` is high.

Static IR drop
==============

The static IR drop limit is 2.5% of the supply on each rail, with 2.5 mW taken for each SRAM
macro. In r30 the block drops 1.49% on VDD and 1.50% on VSS, with every M9 strap held at the
supply over its whole length. Both worst points are at clock buffers in the east column, (354.6,
182.3 um) on VDD and (361.8, 181.4 um) on VSS. The top must therefore feed the M9 straps along
their length, not only at their ends, and its own grid may take the rest of the budget, 1.01
points on VDD and 1.00 on VSS, if the block's 2.5% is the chip's limit. The figures rest on the SRAM's typical-only power and are estimates.

Spare cells and metal-only fixes
================================

Release 2.3, like 2.1 and 2.2, is a base for fixes in metal and vias alone, so that a fix found
after tape-out can reuse the block's base layers. The plan and its reasons are in
:doc:`specification`, Engineering changes. This section gives what the layout of 2.3 holds and
how a fix is made.

Revision
--------

REV reads 0x0000_0203 in 2.3: major revision 0x02 in its second byte, minor revision 0x03 in
its low byte (:doc:`interface`). Each bit of the minor byte is driven by a tie cell of its own,
``u_regs.rev_minor_tie[<bit>].u_tie``, and beside each one, one row above in the north row band,
stands a spare tie of the other value, ``spare_revision_<bit>``. A fix moves a bit's load from
its tie to that spare, so the first metal fix of 2.3 reads 0x0000_0204 and the minor byte can
take any value without new base layers. The major byte stays an RTL constant.

Inventory
---------

``python3 scripts/spare_report.py build/flow/eco/fde_final.def`` on the 2.3 layout (record r30):

=========================================  ==========================================
spare islands                              204 on a 15 um pitch: 94 in the two row
                                           bands, 110 in 10 columns between the macros
spare cells                                3,884: 3,876 in islands, 8 beside the
                                           revision ties
spare area                                 372.1 um2, 2.20% of 16,878 um2 of standard
                                           cells
greatest distance from a standard cell to  21.4, 27.4, 35.0 and 42.6 um (Manhattan) to
its 1st to 4th nearest island              the 1st to 4th, the same for every kind
port buffers                               246 ``BUFx4_ASAP7_75t_L`` (``port_in_*``,
                                           ``port_out_*``), each within 3.2 um of its pin
=========================================  ==========================================

Each island holds the same 19 LVT cells, named ``spare_<island>_<kind>_<k>``:

=======  =========================  =====  ====================================================
kind     cell                       count  note
=======  =========================  =====  ====================================================
inv      ``INVx2_ASAP7_75t_L``      2
buf      ``BUFx2_ASAP7_75t_L``      1
nand2    ``NAND2x1_ASAP7_75t_L``    2
nor2     ``NOR2x1_ASAP7_75t_L``     2
and2     ``AND2x2_ASAP7_75t_L``     1
or2      ``OR2x2_ASAP7_75t_L``      1
aoi21    ``AOI21x1_ASAP7_75t_L``    1
oai21    ``OAI21x1_ASAP7_75t_L``    1
ao22     ``AO22x1_ASAP7_75t_L``     1
xor2     ``XOR2x2_ASAP7_75t_L``     1
flop     ``SDFHx1_ASAP7_75t_L``     1      no reset; clock, D, SI and SE tied low
tiehi    ``TIEHIx1_ASAP7_75t_L``    1      no load
tielo    ``TIELOx1_ASAP7_75t_L``    1      no load
tie      ``TIELOx1_ASAP7_75t_L``    3      holding ties (nets ``spare_<island>_low_<k>``), each
                                           holding at most 11 spare inputs low
=======  =========================  =====  ====================================================

Every spare is fixed and ``dont_touch``, its outputs are unconnected, and the spare flops are on
no clock tree and no scan chain. The spares are in the routed netlist (``fde_final.v``), so the
top's LVS and power see them as any other cell; they add leakage alone.

How a metal-only fix is made
----------------------------

A fix is written twice: as a patch of ``rtl/``, which is synthesized as the reference that the
layout's netlist must equal, and as a change file of gates of the spare kinds and pins that
move, which the ECO stage lays onto the routed layout. ``eco/trial`` holds the example of record
r26, a fix of 2.2's layout that runs at 2.2's commit (REV to 0x0000_0203 and FLOOR's reset
value to 7):

- ``eco/NAME/rtl.patch``, applied with ``patch -p1`` to a copy of ``rtl/``;
- ``eco/NAME/change.tcl``, with the commands ``reach UM`` (the farthest that a spare may lie from
  the middle of its loads), ``gate KIND INPUTS LOADS`` (the nearest free spare of that kind
  takes the input nets and drives the loads) and ``move LOADS NET`` (loads leave their nets for
  another). A net is named by a pin that it is on, by the driver pin that drives it, by the tree
  of buffers nearest the gate that a driver feeds, or by name; the comment at the head of
  ``flow/metal_eco.tcl`` gives the forms;
- ``signoff/fde_NAME.toml``, a copy of ``signoff/fde_trial.toml`` with its design and file paths.

Then, on the release's own routed layout (``make views`` at the release commit, or any folder
with ``fde_final.odb`` given as ``METAL_ECO_BASE``), each of these with ``METAL_ECO=NAME``:

=============================  ==========================================================
command                        what it does
=============================  ==========================================================
``make metal-eco``             lays the change onto spares, routes only the touched nets
                               and writes ``build/NAME/flow``; it fails if a cell is
                               added, removed, moved or resized, or if no free spare of a
                               kind is within reach, and its summary gives the spares
                               used, the nets rerouted and the timing before and after
``make metal-eco-gds``         the ECO's GDS
``make metal-eco-drc``         the kit's DRC deck over the redrawn area, before and after;
                               it fails on a rule that the base does not already break
                               there
``make signoff-metal-eco``     the sign-off of the ECO in ``build/signoff/NAME``: frozen
                               (base layers, pins, pin order and outline of the base),
                               equivalence with the patched RTL, routing, DRC, LVS and
                               timing; the bench and the goals stay out, since the bench
                               holds the release's function, so the verdict is SIGNOFF
                               PARTIAL, and ``report.json`` gives the cells and nets that
                               the fix touched
=============================  ==========================================================

The views of the fixed layout are written and read back by ``make views handoff
VIEWS_SOURCE=build/NAME/flow HANDOFF_DIR=build/NAME/handoff``. The stage runs no repair, so a
fix must keep its own timing: an x1 spare driving a wire out to its island and back costs about
40 ps at SS, and a path that needs more than four gates of one kind, or a gate more than about
43 um from its loads, needs new base layers. A spare flop that a fix uses takes its clock from
the nearest leaf net of its unit's branch (most often behind a clock gate), has no reset of its
own and stays off the chains unless the fix stitches it in.
