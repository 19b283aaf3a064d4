=====================================
r05: cases of the second plan review
=====================================

Five cases from a second reading of the plan were each given a directed test and run on the
design as it stood (RTL of r04), with a copy of the testbench that left out the new sequence
ports where the old RTL lacked them. The review table keeps them as R13 to R17.

======  ==========================================  =========================================
case    test                                        result on the r04 RTL
======  ==========================================  =========================================
R13     run ``cir_sequence``: core reset at beat    fails: ``CIR with seq 7 taken by the frame
        1,000 of channel 0 before its CIR, then     with seq 6``, and every later frame
        channel 0's CIR, then channels 1 to 3;      mismatches
        an older CIR in a window; a missing CIR
R14     every run, cases regenerated with PN420     fails on every PN420 and PN945 frame that
        and PN945 at twice the body's power         subtracts a rebuilt padding (pn945 frames
                                                    1 to 3, modes 4, framing_cir 2 and 4,
                                                    framing_code 2, bridge 1); PN595 passes
R15     stream outputs may change only at rising    fails: ``fr_ready fell, 0.300 ns after a
        clk edges; resets 0.3 ns after an edge      clk edge``, likewise cir_ready, sym_valid
R16     ``cutwritebus``: fabric reset 1 ns after    passes: the target SIG takes the whole new
        a write enters the crossing, another        value, no other CFG or SIG changes
        address and data on the bus in reset
R17     ``firstwrite``, ``firstread``: first        passes
        access after a fabric reset, ``hready``
        from the default slave
======  ==========================================  =========================================

The first version of ``cutwritebus`` showed another master's NONSEQ write on the bus during
the reset. The slave, which takes an address phase during its synchronized reset so as to
serve the first transfer after it (R17), took that one as well and drove ``hreadyout`` low
inside the reset. AHB has every master drive IDLE in reset, so the test now shows the other
address and data with IDLE, and the interface says so.

Fixes
=====

- R13: ports ``fr_seq[3:0]`` and ``cir_seq[3:0]``. The front end registers the first tap
  offered with ``cir_first`` while ``cir_ready`` is low, judges its distance from the frame's
  number in the next cycle and raises ``cir_ready`` two cycles after the offer: own CIR taken,
  older dropped, later left waiting.
- R14: the padding rebuild maps its sums to q as Sr - Si and Sr + Si for PN420 and PN945, in a
  register stage of its own before rounding (slack +190 ps at synthesis).
- R15: ``rst_n`` passes a two-flop synchronizer, and the core reset and the port gating are
  two registers with one D. The ports drop at the third edge after ``rst_n`` falls (the fourth
  when the first flop misses it), and the core is cleared at the next edge.

After the fixes every run of the bench passes (11 runs, 627,030 cycles in the workload run,
41 s in all), and the unit, register and four-state benches pass. Synthesis gave 83,591 cells
and 42,655 um2 against 83,370 and 42,568 before.

Side effects
============

- The model's refinement check now fails for PN945: the refined output is 1.26 dB worse than
  the first equalization. With the padding at twice the body's power, the padding rebuilt
  from h' over 945 taps leaves 15.7 dB below the body over the frame head
  (``model/padding_residue.py``: PN420 24.8 dB, PN595 25.3 dB), which raises the noise of H'
  and so of h'. It stands in ``signoff/pending``.
- The mutant run on this RTL left a new survivor, a constant address bit of the equalizer's
  zero-flag delay. No run had a denominator of zero next to one that was not. ``fullscale``
  now ends with a frame with a silent CIR, SIG = 0 and EPS = 0, whose H' divides by zero in
  every bin but bin 0.
