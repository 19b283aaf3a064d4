==================================================
r10: frozen RTL routed, and the whole sign-off
==================================================

The frozen RTL (r08) went through ``make gds views`` at 8 threads in 4 min 52 s from placement
on (synthesis and floorplan unchanged), and the whole sign-off then ran on it with
``signoff run signoff/fde.toml -j 4 --record`` in 2 h 20 min. Three faults stopped earlier
tries of this run and were fixed first:

- Global routing of the netlist with the register copies exceeded the derated capacity by one
  track at two edges on macro P0's pin side, with free tracks there. The layers are now
  derated by 20% rather than 25%; total use is 12% and the router leaves 0 violations.
- Timing repair had folded the input buffers of four ``scan_in`` ports into the chain gates,
  so the ports met logic directly (electrical ``port_buffers``). The nets between the signal
  ports and their buffers are now marked as not to be touched. The first version of that
  fix marked the supply nets too, which kept every fill cell off VDD and VSS (``grid``:
  420,464 supply pins on no net).
- An SRAM grid halo at the full placement halo, and M8 and M9 at 43.2 um, had left the
  drop at 5.3% (r06).

Results
=======

.. image:: img/fde_r10_routed.png
   :width: 480

The run reported 27 checks passed and one failed, with frozen, antenna, rebuilt, levels,
faults and record not applicable::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  gatesim      0 of 22 items passed
      fail synth/test=workload: fails from ones: BENCH FAIL, after: ERROR cycle 3: sym_first
      without sym_valid
    SIGNOFF FAIL fde (not signed off): 27 passed; failed: gatesim

=================================  ===========================================================
figure                             value
=================================  ===========================================================
setup slack, func                  +36.3 ps at SS, +171.7 ps at TT, +222.3 ps at FF
setup slack, shift                 +233.9 ps at SS
hold slack                         +5.5 ps (shift, FF), +7.8 ps (func, FF), +25.3 ps at SS
clk insertion and skew             273 ps, skew 26 ps (sign-off); 271 ps mean at SS, 22 ps
                                   skew, SRAM clock pins 269 to 277 ps (clock report)
port skew                          13.7 ps
cells                              89,648 synthesized, 100,484 placed (no taps or fill)
areas                              cells 15,973 um2, macros 30,483 um2, core 81,272 um2
power (workload)                   97.8 mW, of which the macros 51.4 mW and the clock 8.3 mW
static IR drop                     2.49% on VDD (17.4 mV), 2.47% on VSS
DRC, router                        0 violations, 0 router markers
flop loads (own check)             32 at most (``u_xform.qam[1]``), after placement
SLVT share (own check)             10.0% of 100,484 cells
scan shift (own check)             all 16 chains shift, 19,877 scan flops, on the routed netlist
coverage                           96.2% of lines, 96.3% of branches
mutants                            28 of 30 over all modules, 18 of 20 in control logic
bench                              latency 96,000 in every frame, occupancy 99,781 cycles
=================================  ===========================================================

The worst setup path runs in a kernel's multiplier, from an operand copy to a product
register (``u_kernel.operand_high[4][5]`` to ``product_high[4][24]``, +26.7 ps at the flow's
own extraction). The worst hold path is a shift-mode scan path from ``scan_in[5]`` into an
equalizer delay register (+5.5 ps at FF).

Gate-level runs
===============

Every gate-level run failed from the all-ones start at cycle 3, on the bench's check that
``sym_first`` is never high without ``sym_valid``. With ``rst_n`` now synchronized, the core
and the ports are cleared only at the fourth ``clk`` edge of the power-on reset (as the
interface says), while the bench judged the symbol port from cycle 3. The bench now starts its
symbol checks at cycle 5. The gate-level check alone, on the same layout with the corrected
bench (``signoff run signoff/fde.toml --only gatesim -j 12``, 22 min), then passed::

    PASS  gatesim      22 of 22 items passed, 1316 s

Open and noticed
================

- No single whole run has passed yet: the one above failed only on the gate-level runs,
  which passed alone afterwards. The next whole run is the sign-off run.
- The IR drop passes with 0.01 points to spare. The worst spot is a level-3 clock buffer at
  the west end of a row segment east of macro C1 (329.0, 49.9 um), the same kind of point
  load at a rail's end that r06 found. The power rose from 94.8 to 97.8 mW with the register
  copies, which took the drop from 1.85% (the layout before the copies) to 2.49%.
- Mutant survivors, none visible at the ports: the test enable of the output unit's clock
  gate inverted, and the transform tail counter's idle test stuck at 1, both clock power
  only; the address of one stage of the equalizer's zero-flag delay, where the flag only
  matters when D = 0, which needs b = 0 and c = 0 and so a product of zero anyway (the
  fullscale run's frame with SIG = 0 and EPS = 0 reaches it and still cannot see it); and the
  launch register of the kernel's shift loaded a cycle late, which no pass uses before its
  first point leaves the kernel 16 cycles later.
- An RTL assertion in ``fde_xform`` (one request per macro a cycle) can fire in the first
  three cycles of a simulation that starts from all ones, before the registered core reset
  reaches it. Netlists carry no assertions, and every run of the sign-off starts the RTL from
  zeros, so nothing reported it. The RTL is frozen and it was left alone.
- The fanout check passes at its limit: ``u_xform.qam[1]``, the slicer's mode, which was not
  copied, drives 32 loads after placement (28 and less for every other flop). In r07's
  placement it drove fewer, and the worst flop was at 26.
- The bench's runs take 41 s in all, just over the sign-off's guideline of 40 s.

``runs/signoff.csv`` holds this run's figures, written by ``--record``.
