============================
r06: static IR drop and grid
============================

The sign-off's power and IR checks (``--only power,ir``) were run on the routed layout of
r04, fed over its M9 straps, which form the block's supply pins. Power took 22 minutes and IR
10. The workload gave 95.1 mW, of which each macro drew about 5.7 mW (its Liberty power plus
the 2.5 mW that the limits add). The drop missed the limit by twice::

    OPEN  ir   0 of 2 items passed, 1906 s
      fail drop/VDD: 5.3387 % (at most 2.5), 37.4 mV at clkbuf_leaf_40__017743_ (342.144, 217.89)
      fail drop/VSS: 5.4457 % (at most 2.5), 38.1 mV at clkbuf_leaf_64__017743_ (353.43, 216)
      note: static, with ideal supplies: VDD over its 9 pin shapes on M9; VSS over its 9 pin shapes on M9

Diagnosis
=========

We repeated the VDD analysis outside the sign-off on the same database, cells and powers,
first with some layers' resistance cut to 1%, then with the grid rebuilt at other settings
(the signal wiring left as it was, which the solver does not read). The worst drop:

=================================================================  =========
grid                                                               drop
=================================================================  =========
r04 as routed (M5 10.8 um, M6 10.8, M7 21.6, M8 and M9 43.2)       5.34%
r04, M8, M9 and V7 to V9 at 1% resistance                          4.6%
r04, M1 to M4 and V1 to V4 at 1%                                   3.2%
r04, M5 to M7 and V5, V6 at 1%                                     1.6%
rebuilt as r04                                                     5.47%
M8 and M9 at 10.8 um                                               3.46%
that, and M5 at 5.4 um                                             2.73%
that, and M6 at 5.4 um (M5 at 10.8)                                3.21%
that, and M6 and M7 straps twice as wide                           3.27%
M8 and M9 at 10.8, M6 at 5.4, M7 at 10.8                           3.09%
M8 and M9 at 10.8, no macro power                                  3.40%
M8 and M9 at 10.8, SRAM grid halo 0.5 um                           1.79%
M8 and M9 at 21.6, SRAM grid halo 0.5 um                           2.10%
M8 and M9 at 43.2, SRAM grid halo 0.5 um                           5.34%
M8 and M9 at 10.8, SRAM grid halo 0.5 um, M6 at 5.4                1.45%
=================================================================  =========

Once M8 and M9 were dense, the worst spot stayed at a level-3 clock buffer in the first row
above macros A1 and B0, and taking the macros' power away hardly moved it. That row's VDD rail
had no via stacks to M5 from x = 153.8 to 207.8 um: its edge lay 7 nm inside the SRAM grid's
halo (the macro's top at 195.208 um plus 1.08 um), and pdngen leaves out vias in the halo. The
rail next to every macro edge was fed from beyond the macro's width. With M8 and M9 at 43.2 um
the long M7 runs to the next M8 strap dominate instead.

Fix
===

M8 and M9 straps at 10.8 um (the layers carry no signals), and the SRAM grid's halo at 0.5 um,
inside the 1.08 um placement halo, so that rails beside a macro keep their vias. M5 stays at
10.8 um: at 5.4 um global routing overflowed by one track south of the macro band, at macro
P1's west corner and in the pin channel between B0 and B1 (six edges on M2, M4 and M6 near
y = 26 um), which the flow refuses. The figure on the final
layout is in the run that follows.
