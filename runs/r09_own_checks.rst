==================================
r09: the own checks on bad inputs
==================================

Every check that the project writes itself was run once on its good input and once on an
input made wrong on purpose. The bad inputs were made in copies under ``build/own/``, never in
the real inputs. An RTL fault went into a copy of the checkout (``git archive HEAD | tar -x -C
build/own/tree_NAME``), a layout fault into a copy of the flow's DEF or netlist, and a changed
expected value into a copy of the generated vectors.

The layout checks read the results of the flow run with the register copies of the kernel,
transform control and equalizer (r07): its floorplan, placed and clock-tree DEFs and its
clock-tree database. That run stopped at global routing with overflow when these checks were
made, so the SLVT share was taken on its clock-tree DEF, and the scan shift ran on the routed
netlist of the run before the copies (17,526 scan flops on 16 chains).

Results
=======

Five checks passed, or were kept open, on an input that they should have failed. They are
marked "fixed" and the line shown is the one after the fix.

=====================  =========================  ============================================  ===================
check                  bad input                  how it failed                                 good input
=====================  =========================  ============================================  ===================
test_model.py          ``--shift-error 1``        ``FAIL rs(3, 1, 18) gave 1``, 22 of 52 fail   52 passed
check_banks.py         ``--bank digit-sum``       ``address map not one to one: working store   PASS, 0 colliding
                                                  map, 1020 samples share a word``              cycles
schedule.py            copy of fde_defs.vh with   ``step 5 starts at 38884, fde_defs.vh has     PASS, occupancy
                       step 5 at 38880            38880``                                       99,780
refinement.py          its good input, and        ``refinement worse by 1.26 dB`` (PN945);      OPEN as listed
                       ``--settle 12`` (fixed)    the crash now exits with 2 and fails
padding_residue.py     ``--single-rail``, and     ``cancels less than 10 dB of the padding in   PASS, 27.8, 25.3
                       ``--settle 12`` (fixed)    2 of 3 modes``, and in 3 of 3 with no figure  and 18.6 dB
tests/xform            RTL copy, seven stages     ``kernel latency 23 is over 22``, BENCH FAIL  16 cycles, PASS
                       before each kernel
tests/units            copy of slicer_out.hex,    ``result 99: 1166 -3499, expected 1166        four units PASS
                       result 99 one LSB off      -3500``
tests/regs             RTL copy, sigma2 reset     ``BENCH FAIL at 62663 ps: cfg_sigma2 of       PASS, 2,401,405
                       to 1                       channel 0``                                   checks
tests/xcheck           RTL copy, sym_chan         ``XCHECK FAIL: 2706 samples with an unknown   reset and frame
                       without its reset          control output``                              PASS
check_floorplan.tcl    A0 turned to R180 (fixed)  ``MISS macro a0: orientation R180 (expected   all targets met
                                                  MY)``
.                      A0 at R0, pins west        ``MISS macro a0 (R0): pins west face 0.00 um
                                                  of rows``, 3 misses
.                      sym_valid on the north     ``MISS pins: 1 misplaced {sym_valid (north,
                       edge                       M5, expected east)}``
.                      one SI pin moved in the    ``MISS chain 3 on clk: 289 flops 2 scan
                       DEF                        loads after ...re_26[0]$_DFF_P_``
.                      settings copy with         ``MISS settings: signal_layers M2-M8 (top
                       signals up to M8           M7)``
.                      no placed DEF              ``ERROR cannot read ...``, exit 2
fanout.tcl             DEF copy, one more load    ``fanout: 1 flops drive more than 32 loads``  no flop over 32
                       on u_xform.qam[1]          (33 loads)                                    (worst 32)
slvt_share.sh          DEF copy, 14,736 LVT       ``slvt share: 24762 of 99046 cells``, exit 1  10.1% (10,026
                       cells made SLVT            (14,735 cells pass)                           cells)
tests/scan             routed netlist copy, one   ``TRACE FAULT: chain 3 forks after            16 chains, SCAN
                       SI pin moved               \u_padding.rail_even_i[27]$_DFF_P_``          PASS
own_check.sh           fanout listed, no placed   ``own check fanout: FAIL (exit 2)``           listed miss OPEN,
                       DEF (fixed)                                                              listed pass fails
clock_report.tcl       no constraints read        ``clock_report: no clock is defined``         clk skew 17.7 ps
                       (fixed)                                                                  (SS), 26.1 (FF)
=====================  =========================  ============================================  ===================

A dot repeats the check above. The model scripts are in ``model/``, the four testbenches run
from ``tests/NAME/run.sh`` and the layout scripts are in ``scripts/``.

The unit testbenches' run script writes their vectors afresh on every run, so the changed
expected file was given to the built slicer testbench in a copy of its folder. The kernel fault
needed seven stages. With one stage the kernel latency is 17 cycles, which is
within the bound of 22, and the bench passes as it should. The SLVT limit was tried at its
edge: 25% of 99,046 cells is 24,761.5, so 24,761 SLVT cells pass and 24,762 fail. The scan
fault moved the SI pin of ``rail_even_i[28]`` from the QN of ``rail_even_q[17]`` to that of
``rail_even_i[27]``. The trace stops on the fork, and the shift simulation then finds chain 3
untraced::

    TRACE FAULT: chain 3 forks after \u_padding.rail_even_i[27]$_DFF_P_: ...
    TRACE FAULT: 1151 scan flops not reached from a scan_in, such as \u_frontend.beat_count[0]$_DFFE_PP_
        3   clk      -1      -1      1161         1  FAIL (not traced)
    scan FAIL

Fanout passes on the placed DEF with the register copies, but this commit still lists the
fanout row in ``signoff/pending``, so ``make fanout`` reports ``own check fanout: passes, but
signoff/pending still lists it: remove the row`` until the row goes, as it does with the
copies. That is the wrapper's second rule at work.

Fixes
=====

**A listed check that cannot run.** ``own_check.sh`` kept every non-zero exit of a listed
check open. With the fanout row listed, a missing placed DEF (``fanout.tcl`` exits with 2) and
a missing command (127) both read::

    ERROR cannot read build/own/none.def
    own check fanout: OPEN (exit 2), listed in signoff/pending: 312 flops of the kernel, ...

Only exit 1, the check's own miss, is kept open now, and any other status fails with ``could
not run, which no row of signoff/pending covers``. A row that holds its key alone was read as
no row at all, so a listed check that passed also passed. It fails now.

**A crash of the refinement check.** Python exits with 1 on an exception, which is also the
status of the PN945 miss. ``refinement.py --settle 12`` averages no frame and crashes, and its
row kept it open. A crash now exits with 2.

**A padding residue without a figure.** With ``--settle 12`` no frame was left to measure and
every mode printed ``nan dB``. Because ``nan < 10`` is false, the check printed PASS. A mode
without a figure now fails.

**Macro orientation.** ``check_floorplan.tcl`` took the pin side from the pin positions and
measured the rows in front of it, but never judged the orientation. A0 turned from MY to R180
keeps its pins east, so the check passed it (``ok macro a0 (R180): pins east face 25.27 um of
rows``). Each macro's orientation is now held to R0 for a west pin side and MY for an east one,
as the specification's macro table gives them.

**Clock report without clocks.** ``clock_report.tcl`` judges nothing against a limit. It
writes the insertion delay and skew of each clock at both corners, and it stops only when a
clock has no register arrival at a corner. Skew and port budgets are judged by the sign-off
command. With no constraints read, it wrote the table's header alone and the stage went on.
It now stops. The script is part of the clock-tree stage's key, so the next make reruns the
clock tree and routing.

Commands
========

The model checks and testbenches, good input first::

    python3 model/test_model.py; python3 model/test_model.py --shift-error 1
    python3 model/check_banks.py; python3 model/check_banks.py --bank digit-sum
    python3 model/schedule.py --defs build/own/bad/fde_defs_step5.vh
    scripts/own_check.sh refinement python3 model/refinement.py --settle 12
    python3 model/padding_residue.py --single-rail; python3 model/padding_residue.py --settle 12
    (cd build/own/tree_kernel7 && tests/xform/run.sh 2)
    (cd build/own/units_bad && ./obj_slicer/tb_slicer)
    (cd build/own/tree_regs && tests/regs/run.sh)
    (cd build/own/tree_xcheck && tests/xcheck/run.sh)
    make checks THREADS=4

The layout checks (``L=build/own/layout``)::

    FLOORPLAN_DEF=$L/fde_floorplan.def PLACED_DEF=$L/placed_a0_r180.def SETTINGS=flow/settings.tcl \
        openroad -threads 4 -exit -no_init -no_splash scripts/check_floorplan.tcl
    PLACED_DEF=$L/placed_qam1_33.def scripts/own_check.sh fanout \
        openroad -threads 4 -exit -no_init -no_splash scripts/fanout.tcl
    scripts/slvt_share.sh $L/cts_slvt_14736.def
    tests/scan/run.sh $L/fde_final_si_moved.v build/own/scan_bad
    PLACED_DEF=$L/none.def scripts/own_check.sh fanout openroad -threads 4 -exit -no_init -no_splash scripts/fanout.tcl

The clock report ran in the place-and-route shell on the clock-tree database with and without
``read_sdc``, as ``flow/cts.tcl`` sets it up. The scan shift took 2 min 48 s, of which 160 s
built the model.

Not shown
=========

- The fanout figure of this commit's own design (312 flops over 32) was not measured again.
  The placed DEF at hand was the one with the register copies.
- The SLVT share and the clock report were not run on a routed layout.
- The other model scripts and ``tests/scan/run.sh`` still exit with 1 when they cannot run.
  No row lists them, so that fails as it should, but a row for one of them would keep such a
  failure open.
