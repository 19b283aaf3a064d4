==========================================
r07: copies of the high-fanout registers
==========================================

After placement, 312 flops of the transform control, the kernels and the equalizers drove more
than 32 loads, counted through buffers and inverters: 153 in the kernels, 143 in the equalizers
and 16 in the transform control. The worst were the kernels' ``inverse_control`` (102 loads),
the equalizers' byte-shift registers ``coarse_*_25`` (60 to 71) and ``launch_settings`` (60).
A cloning stage in placement had been tried before (r02), but its netlist could not be proved
equal to the RTL, so the copies are now written in the RTL.

Each offending register became several registers with the same D, reset and enable, and each
copy feeds one slice of the old loads. We chose the number of copies from the placed counts so
that no copy drives more than about 24 loads, because scan stitching adds one load and a small
change elsewhere in the RTL moved a flop's synthesized loads by up to 8. Copies alone did
not help the registers that feed multipliers, because a bit of one operand reaches every
partial product of the other. Each product is therefore formed as two or three smaller ones,
each with its own copy of the operand. In the equalizer the byte shift became a case, so each
copy drives a decoder instead of a shifter's mux selects. The kernel's sine term is now negated
as its complement plus one, so that each copy of the direction drives only the XOR gates of its
quarter. No latency changed (kernel 16 cycles, equalizer 28).

=========================================  ======  =====  ===================================
register (per lane unless noted)           before  after  each copy feeds
=========================================  ======  =====  ===================================
kernel ``inverse_control``                 1       9      a quarter of a twiddled part, or
                                                          the negate flags
kernel ``twiddle_route``                   12      24     a quarter of an operand, or a digit
                                                          of a constant
kernel ``point_route``                     2       6      a third of a part
kernel ``shift_re``, ``shift_im``          1, 1    3, 3   a third of an aligned part
kernel ``control_negate``                  24      96     a quarter of one product of a sum
kernel ``control_snapshot``                29      71     a fifth of a drain word
kernel drain selects, ``zero_first``,      2       4      half of a word
``zero_take_sum``
kernel operand of each product             1       2      one digit of the constant
kernel constant of each product            1       3      a third of the operand
kernel ``point_position``, ``slot_a``      1       3, 2   the pair stage, the operand muxes
twiddle exponent ``point_twiddle``         1       4      a digit of the cosine or sine table
equalizer multiplicands (``rr_a`` ...)     1       3      one digit of the multiplier
equalizer multipliers (``rr_b`` ...)       1       3      a third of the multiplicand
equalizer reciprocal, each part            2       6      a sixth of P
equalizer P at rank 23, each part          1       2      one byte of R
equalizer byte shift ``coarse_*_25``       2       6      a ninth of v (per part)
equalizer bit shift ``fine_*_26``          1       4      a quarter of t (per part)
``launch_settings`` (once)                 1       4      one group of pass settings
bank-mux, data and route selects, source   2       4      a quarter of the 36-bit word
=========================================  ======  =====  ===================================

Both runs below used ``make place THREADS=4`` and ``make fanout`` on the same flow.

Results
=======

=====================================  =====================  =====================
item                                   before                 after
=====================================  =====================  =====================
flops over 32 loads (three units)      312                    0
worst flop                             102, a kernel's        26, a kernel's
                                       ``inverse_control``    ``out_data[10]``
synthesized cells                      83,370                 91,149
synthesized registers                  17,389                 19,740
synthesized area, macros included      42,568 um2             43,653 um2
placed cells (no taps or macros)       87,336                 94,814
placed area, macros included           44,920 um2             46,156 um2
setup at SS, ideal clocks, placed      +37.7 ps               +52.6 ps
hold at SS, ideal clocks, placed       +11.2 ps               +11.4 ps
equivalence, placed netlist and RTL    .                      equivalent
sign-off bench, RTL simulation time    29 s                   40 s
=====================================  =====================  =====================

The top of the fanout list after the copies::

    15324 flops; the most loaded (loads behind buffers, pins on the flop's own net):
       26     1  u_xform.lanes[0].present.u_kernel.out_data[10]$_DFF_P_
       26    12  u_xform.launch_settings[1]$_DFF_P_
       25    15  u_xform.lanes[0].present.point_twiddle_sin_high[3]$_DFF_P_
    fanout: no flop drives more than 32 loads

A dot in the table marks a figure that was not taken in the run before the copies.

The worst setup path now runs from a kernel's ``zero_take_sum`` copy into ``output0_im``.
Before, it ran from ``product_low`` into ``twiddled_im``, through the old add or subtract.
Synthesis's own estimate of the layout now misses the clock by 2 ps (it met it by 1 ps
before) on the front end's ``cir_ready`` port path, which the copies do not touch, and
placement meets it.

The copies cost 7,779 synthesized cells (9%): 2,351 flops, and most of the rest in the split
products of the equalizer's multipliers and the kernel's constant multipliers. They also made
the testbench slower. A loop over the 96 negate copies was not unrolled by the simulator, and
it had taken the bench's RTL simulation to 46 s. Writing it as one concatenation brought it to
40 s, just under the time above which the sign-off notes that gate-level and mutant runs get
slow.

The sign-off's mutant run after the copies caught 29 of 30 (bar 26) and 18 of 20 in control
logic (bar 14), one fewer than r03. The new survivor inverts the enable of the store and kernel
settings (``launch_settings[1]``), so they load in every cycle but the launch's and take the new
pass's values one cycle late. The settings are first needed a few cycles after the launch, so
we expect that no test at the ports can see it, as with the two survivors of r03; this was
argued, not proved.

Not checked here: the clock tree, routing and the sign-off's timing on the extracted layout.
The transform engine's testbench passes at one and two lanes, and the equalizer, slicer and
output unit testbenches pass. The padding unit testbench fails with 8,348 errors both before
and after these changes, which do not touch the padding unit.
