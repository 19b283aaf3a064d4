=====================================
r22: spares, port buffers and record
=====================================

The first layout of release 2.1, from the RTL with REV's minor byte in tie cells, and its whole
sign-off with ``--record``. The layout adds a stage after the floorplan that fixes 204 islands of
spare cells, places every signal pin from release 1.1's list at the floorplan, and fixes a
buffer at every port before global placement (specification, Engineering changes)::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

at commit afcd518 (the layout of this record is built from the same flow files as the release).

.. image:: img/fde_r22_final.png
   :width: 480

Spares and port buffers
=======================

.. image:: img/fde_r22_spares.png
   :width: 480

Spare islands are red, the revision ties with their spares purple and the port buffers blue
(``scripts/spares_image.py``). ``python3 scripts/spare_report.py build/flow/eco/fde_final.def``
on the final layout::

    islands 204, spare cells 3884 (3876 in islands, 8 beside the revision ties)
    spare area 372.1 um2, 2.27% of 16359.2 um2 of standard cells (103373 cells)
    island spread: every spare within 0.9 um of its island's centre
    kind     islands  greatest distance um to the 1st to 4th nearest island
    and2         204    21.4    27.6    35.0    42.7
    ...
    cells served by each island as the nearest: median 589, most 1139, 10 islands serve none,
    28 serve fewer than 50

Every kind is in every island, so the distances are the same for all kinds. No spare moved or
changed size from the spare stage to the final layout, and the largest holding tie drives 11
inputs. Placement fixed 246 port buffers, one at every input but ``clk``, ``hclk`` and
``htrans[0]`` (which nothing reads) and one at every output, each within 3.2 um of its pin.

Pin capacitance of the inputs, from the timing models (``scripts/pin_caps.py``):

===============================  ================  ================  ==============
input                            1.1 (r18), fF     2.0 (r21), fF     2.1, SS / FF
===============================  ================  ================  ==============
largest data input               4.63 (cir_q)      25.46 (fr_seq)    1.08 / 1.16
                                                                     (cir_seq)
most data inputs                 0.7 to 0.9        0.7 to 0.9        0.68 to 0.96
clk                              .                 2.63              2.69 / 3.19
hclk                             .                 3.41              3.15 / 3.64
===============================  ================  ================  ==============

``make handoff`` holds them to 1.5 fF and the clocks to 4.0 fF in all four models, and passes.

Timing
======

The post-route stage had acted only below +5 ps. With the release's targets of +27 ps of setup
at SS and +8 ps of hold at FF, it now repairs below +30 ps and +10 ps. On the routed layout
(flow's own extraction, ps):

=============  ============  ============
scene          routed        after ECO
=============  ============  ============
slow, setup    +28.6         +28.7
fast, hold     +8.7          +12.2
shift, hold    +7.0          +12.2
=============  ============  ============

The stage added 1,908 hold buffers and resized 125 cells. Before it, the worst hold path ran
from ``scan_en`` to an SE pin in shift at FF (+7.0 ps): the routing stage repairs hold to +10 ps
on global routes, and the extracted wires read a few picoseconds less. The setup repair found
little to gain on the worst paths, the equalizer's multiplier digits.

Sign-off
========

::

    PASS  equiv        6 of 6 items passed, 642 s
    PASS  lvs          7 of 7 items passed, 667 s
    PASS  slack        42 of 42 items passed, 1010 s
    PASS  power        4 of 4 items passed, 2188 s
    PASS  ir           2 of 2 items passed, 2570 s
    PASS  gatesim      24 of 24 items passed, 3141 s
    PASS  mutants      2 of 2 items passed, 3966 s
    PASS  drc          3 of 3 items passed, 4006 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, levels, faults, record

    setup/func/SS  0.034179 ns, u_xform.lanes[0].present.u_mmse.rr_b[0][7] to
                   u_xform.lanes[0].present.u_mmse.multiply_rr.digit_middle[22]
    hold/func/FF   0.012094 ns, u_xform.lanes[1].present.u_mmse.multiply_square_re.digit_low[9]
                   to ...multiply_square_re.digit_low[6]

The faults check was not applicable in this run: the ``[[fault]]`` entries landed while it ran,
and they run only in release runs. ``rebuilt`` compared the six committed views with the ones
just built and passed. ``structure``, ``equiv``, ``lvs`` and ``crossings`` passed with the spare
cells, whose outputs are unconnected, and the spare flops, whose pins are tied.

=======================  =============  =============
figure                   2.0 (r21)      2.1 (r22)
=======================  =============  =============
setup, func, SS          +36.0 ps       +34.2 ps
hold, worst, FF          +8.7 ps        +12.1 ps
power                    62.22 mW       63.31 mW
  macros                 34.74          34.87
  registers              13.74          13.68
  clock network          4.36           4.81
  combinational          9.39           9.94
  leakage                1.54           1.53
synthesized cells        91,156         89,320
placed cells             103,010        107,257
cell area                16,365 um2     16,731 um2
SLVT share               18.4%          15.3%
static IR drop           1.42%          1.43%
mutants                  27/30, 18/20   27/30, 18/20
coverage, lines/branches 96.3%, 96.4%   96.3%, 96.4%
=======================  =============  =============

Power rose by 1.09 mW, in the clock network and the combinational logic: the port buffers,
8,932 hold buffers against 7,310 in 2.0, and 593 clock buffers against 540. The spares
themselves add only leakage. The placed count
holds the 3,884 spares, 246 port buffers and the hold buffers. The five mutant survivors are
2.0's, each with its argument in the specification.

The project's own checks after the sign-off all passed but one: the scan trace counted the 204
spare flops as scan flops with SE off ``scan_en`` and failed. The trace now sets the spare
flops apart and fails if one is on a chain or has a pin on anything but a tie cell (seen failing
with ``spare_000_flop_0``'s clock moved to ``clk``), and passes on this layout. SLVT share
15.3%, fanout 27 at most, floorplan and scan targets met.

Not checked here
================

- The kit's whole DRC deck over this layout: record r24.
- The faults check (release runs only): record r24.
- No metal-only fix was tried in this record: record r23.
