=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given
only the requirements and the plan. They worked concrete cases through it and reported each
fault with its failing case. Every finding below changed the plan, and the specification
follows the changed plan. The last column names the test or run that covers the finding and
its result on the current main branch.

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 30 34

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - R1
     - With the per-bin estimate H' used directly, the second equalization returns X^ times a
       real factor, so the refinement does nothing.
     - high
     - H' is taken to the time domain, cut to the channel's L taps (h') and transformed back
       (H'') before the second equalization; 42 passes in place of 36.
     - ``model/refinement.py``: refined EVM -24.0 and -21.1 dB against -21.9 and -19.9 dB
       before, for PN420 and PN595. Failed for PN945 once R14 doubled its padding's power
       (-15.4 dB refined against -16.6 dB); passes from release 1.1 with the tap floor (T1).
       The bench compares x' bit-exactly; passes.
   * - R2
     - Store C holds the previous frame's x' in all 3780 words, the CIR writes only L of them,
       and step 2 transforms h plus stale symbols.
     - high
     - Step 2's first pass reads zero at n >= L and for taps not received.
     - Bench run ``fullscale`` (a frame after a full-scale output) and the four-state
       simulation, which also runs a frame into stores that start unknown; both pass.
   * - R3
     - The PN945 padding rebuild on 32 accumulators at one tap a cycle takes 28,350 cycles and
       ends past 100,000; the next frame's front end would read P while it is written.
     - high
     - Two taps a cycle, started when its store is free and run alongside the last IFFT;
       ``fr_ready`` waits for both the rebuild and the output.
     - Bench run ``pn945`` (three PN945 frames back to back): frame_cycles 99,781; passes.
   * - R4
     - A PN mode change latched one frame late, a CIR 5 taps short or long, or a core reset
       mid-burst shifted every later frame of all channels.
     - high
     - Delimiters on both streams, length checks against the burst's own PN mode, zero or
       drop with a sticky error and cleared padding, resynchronization on the next first
       markers, streams wait for ENABLE after a core reset.
     - Bench runs ``framing_burst`` (which holds the bad channel and the reserved code) and
       ``framing_cir``; pass.
   * - R5
     - A ready flop with synchronous reset takes one more beat in the cycle reset falls; an AHB
       write in the first ``hclk`` cycle after ``hresetn`` rises is lost behind the release
       synchronizer.
     - high
     - Ready and valid outputs gated by the core reset, which is now registered (see R15);
       the first AHB transfer after a fabric reset is served.
     - Bench run ``resets``, the bench's own cut transfers in every run, and the register
       bench; pass.
   * - R6
     - The digit-sum parity bank function puts samples 0 and 1 of the first input beat in one
       macro.
     - medium
     - Every two-a-cycle access is in the proved set; n mod 2 with lanes paired across banks.
     - ``model/check_banks.py``: no collision in 273,488 cycles; with the digit-sum function
       111,970 colliding cycles and exit 1.
   * - R7
     - At power-up a unit's clock gate is closed, so its synchronous reset never acts and
       ``sym_valid`` stays unknown.
     - medium
     - Every clock gate is forced open while its domain's reset is asserted.
     - Four-state reset simulation (``tests/xcheck``); passes.
   * - R8
     - A one-sided reset tears bridge data: a fabric reset clears the address while the core
       still sees the request, a core reset clears read data while the slave sees the
       acknowledge.
     - medium
     - Holding registers without reset, changed only while request and synchronized
       acknowledge are both low; each reset clears only its own side.
     - Bench run ``bridge`` and the register bench (each side reset during writes and
       reads at 182 offsets); pass.
   * - R9
     - A PN945 burst (4,725 samples) is odd as well; a front end built for PN595 alone takes
       2,362 beats and misframes.
     - medium
     - The burst is ceil((3780 + L)/2) beats, and for odd L the head's last sample shares a beat
       with the body.
     - Bench runs ``modes``, ``pn945`` and ``framing_burst`` (PN595 and PN945 frames,
       bit-exact); pass.
   * - R10
     - One lane needs about 148,000 cycles to the first symbol and misses the 96,000 latency.
     - medium
     - One lane is a trial synthesis build only.
     - Trial synthesis: 53,579 cells at one lane, 83,370 at two (record r01).
   * - R11
     - Six passes at 1,920 cycles are 11,520, not 11,500; fused stages and the padding chain's
       margin were not counted.
     - medium
     - The schedule is recomputed with fixed step start cycles and both chains' margins.
     - ``model/schedule.py`` (engine margin 9,052 cycles, padding chain 9,673) and the bench's
       latency (96,000 in every frame) and frame_cycles (99,781); pass.
   * - R12
     - Macros flush with an edge leave one band of rows, while the plan put logic north and
       south.
     - medium
     - The macro band is centred with at least 19 um of rows on each side and pin channels of at
       least 14 um.
     - The floorplan check in CI: 26.4 um of rows south and 26.5 um north, channels of 19.7
       um and more; passes.

Second review
=============

A second reading of the plan against the requirements found the cases below. Each was worked
through the design as it stood, given a directed test, and fixed in the specification and the
RTL where the test failed.

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 30 34

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - R13
     - A core reset in channel 0's burst before its CIR was sent. After ENABLE the front end
       waits for channel 1's burst, channel 0's CIR arrives with a valid ``cir_first`` and is
       taken for channel 1, and every later CIR is one frame late with no error raised.
     - high
     - Both streams carry a 4-bit burst sequence number (``fr_seq``, ``cir_seq``). A CIR
       older than the frame is dropped, a newer one waits for its own frame.
     - Bench run ``cir_sequence`` (this case, an older CIR inside a frame's window and a
       frame whose CIR never comes); failed on the design before the fix, passes.
   * - R14
     - The PN amplitude was not defined, and the padding was rebuilt at the body's power in
       every mode. DTMB sends PN420 and PN945 at twice that, so the rebuilt padding was 3 dB
       short and left 0.414 of the body's RMS over the first L samples.
     - high
     - PN420 and PN945 chips are c(1 + j)2^9, PN595 chips c 2^9 on I; the rebuild maps its
       sums to both rails by mode, and the test frames use the same figures.
     - Every bench run (regenerated cases, bit-exact, with a frame of each PN mode that
       subtracts a rebuilt padding) and ``model/padding_residue.py``; pass. The model's
       refinement check now fails for PN945 (see the open items).
   * - R15
     - ``fr_ready``, ``cir_ready`` and ``sym_valid`` fell with the asynchronous ``rst_n``
       at any time in the cycle, inside the setup and hold window of the neighbouring
       blocks' flops.
     - high
     - ``rst_n`` is synchronized at both edges; the core reset and the port gating are
       registers with one D, so the outputs change only on ``clk`` edges.
     - Bench checks in every run (outputs change only at rising ``clk`` edges, low from the
       fourth edge after ``rst_n`` falls) with resets falling 0.3 ns after an edge; failed
       before the fix, pass.
   * - R16
     - A fabric reset 1 ns after a write enters the crossing. If the holding registers'
       clock gates were forced open in reset, they would load the bus's address and data
       while the core makes the access.
     - medium
     - Already handled: the holding registers load only when a transfer is launched, which
       needs the fabric half out of reset and idle; no clock gate forced open in reset
       drives them.
     - Bench event ``cutwritebus`` in run ``bridge`` (another write's address and data on
       the bus during the reset, every CFG and SIG read back); passes.
   * - R17
     - The first AHB access after a fabric reset, with ``hready`` from the default slave
       rather than from our ``hreadyout``, ends its address phase while our slave is still
       held by its reset synchronizer.
     - medium
     - Already handled: the slave takes an address phase during its synchronized reset and
       keeps it, holding ``hreadyout`` low until it serves it.
     - Bench events ``firstwrite`` and ``firstread`` in run ``bridge``, with ``hready``
       driven apart from ``hreadyout``; pass.

Release 1.1: the tap floor
==========================

The tap floor of release 1.1 (specification, Tap floor) changes the architecture, so it had the
same review: a reviewer with no part in it got the requirements, the specification and the
change (the RTL patch and the model's diff), worked cases through it in the model and in the
bench on the patched RTL, and reported the faults below. The RTL matched the model at every
floor value tried (1 to 15, all PN modes).

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 30 34

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - T1
     - A main path and 40 Rayleigh paths of -36 dB each within L / 2. At the then recommended
       FLOOR of 8 the refined output was worse than the first equalization in every PN mode
       (in the check, PN595 64-QAM: -22.13 against -22.90 dB), since the floor clears most of
       the tail.
     - medium
     - The recommended FLOOR is 7; the specification gives the range of paths that a value
       clears and that 14 and 15 clear every tap.
     - ``model/refinement.py`` has three diffuse channels; at 7 it passes (gains 2.34 to
       5.46 dB in all eight channels) and at 8 it fails on the three diffuse ones.
   * - T2
     - FLOOR written at cycle 22,400 of a PN945 frame. The RTL took FLOOR when step 6's last
       pass started (cycle 60,037), while the model takes it per frame, so all 3,780 symbols
       differed; a 1.0 driver that clears CTRL to stop the streams also changed the floor of
       the frame in flight.
     - medium
     - FLOOR is latched at the frame's first beat with CFG, SIG and EPS (4 registers in the
       front end), which is what the model does.
     - Bench run ``floor``: CTRL is written 30,000 cycles into its third frame and applies
       from the fourth; passes bit-exact.
   * - T3
     - ``tests/xform/run.sh`` on the patched copy: the transform engine's unit bench did not
       build, as the patch renamed the engine's write-data outputs and added an input.
     - medium
     - The patch updates the unit bench's ports (the floor held at 0 there).
     - ``make checks`` runs it; passes. From release 2.0 its case ``ifft_window_floor`` runs
       the window pass at FLOOR 7 with taps on both sides of both bounds, and
       ``tests/xform/plant.sh`` catches either bound moved by one.
   * - T4
     - The specification said the long channels' paths reach 594 and 944 taps; they lie
       within those, the last at 560 and 843.
     - low
     - The text and the residue check's labels say "within".
     - Specification, Tap floor.
   * - T5
     - A CTRL write whose access ends in cycle 60,037 of a frame: which frame it applies to was
       not stated.
     - low
     - Gone with T2: FLOOR follows the rule of the first beat.
     - As T2.
   * - T6
     - ``tests/bench/run.sh`` with no arguments ran every case folder, so the 1.1 run
       ``floor`` failed on the 1.0 RTL.
     - low
     - ``run.sh`` takes the runs of the design description, ``design.json``.
     - ``tests/bench/run.sh`` runs the twelve runs of 2.0 and passes.
   * - T7
     - The comment of the ECO's sign-off configuration gave 8 flops and about 530 gates.
     - low
     - Corrected to the 80 flops and about 600 gates.
     - Release 1.1's ECO configuration (commit 171913e); the ``frozen`` check's cells_added
       figure.

Release 2.0: clock gates
========================

The clock gates of release 2.0 (specification, Power) had the same review. A reviewer with no
part in them got the requirements, the specification with the plan and the interface, read the
RTL and the locked simulation models, and worked cases through them, looking first at mode
changes: reset release, scan shift and capture, frame and channel changes, gates that close
before a unit's last output, register reads and the settings latched at the first beat. None
of these broke the plan. The reviewer reported the faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 30 34

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - P1
     - A macro gate of size x1 drives the macro's clock pin (25 fF) alone: at SS its output
       slew is about 291 ps, over the macro library's 227 ps limit, and its 144 ps delay would
       cost the macro inputs' hold unless the tree balances it.
     - medium
     - The flow sizes each macro gate for its pin, and the tree builder balances the gated
       macro pins with the registers (specification, Power).
     - Record r20: repair sizes every macro gate to ``ICGx8DC``, the sign-off's electrical
       check finds no slew or load miss, and the SRAM clock pins arrive within 8 ps of the
       registers' mean at SS. The sign-off's hold at FF passes.
   * - P2
     - Mutants of the lane gate's enable that hold it open (the reset term or the operand
       strobe stuck at 1, the test enable inverted) change no port, so no bench can kill them,
       and they use the margin of the mutant check's bar.
     - medium
     - The specification lists the gates' survivors with the argument for each.
     - Specification, Verification; record r20 gives the sign-off's mutant draw. The sign-off
       sets aside or proves harmless a mutant that only keeps a power-saving gate open.
   * - P3
     - The plant that stopped the lane's clock a cycle early removed the edge that empties the
       valid pipeline, which only the assertions read; the edge that loads the last result
       was untested.
     - low
     - ``mmse_gate_early`` now drops that edge (the last stage of the strobe's delay line),
       and ``mmse_gate_drain`` the one after it. The RTL comment says what the last edge is for.
     - ``tests/bench/plant.sh``: ``mmse_gate_early`` caught by ``mmse_gate_occupancy``, and
       ``mmse_gate_result``, with the equalizer's assertions taken out, caught at the ports
       (frame 0, symbol 0). Dropping only the last stage of the delay line is not caught,
       since in a continuous stream the drain term of the operand before holds that edge.
   * - P4
     - ``macro_gate_rest`` read ``scan_en`` at the checked edge and the chip enable before
       it, so a capture edge right after the last shift edge failed it.
     - low
     - Every term is taken before the checked edge.
     - The reviewer's case (write, read, an idle edge, a read, a shift edge, a capture edge)
       passes. A plant that stops a macro's clock on writes (``macro_gate_write``) is
       caught at the ports.
   * - P5
     - The reviewed interface did not map REV at 0x014, which the RTL serves, and the
       Verification section still named the 1.1 patch files.
     - low
     - The interface maps REV, and Verification lists the new assertions and plants.
     - :doc:`interface`, specification, Verification. The register unit bench reads REV.


Release 2.1: a base for metal-only fixes
========================================

The plan of release 2.1 (specification, Engineering changes) had the same review. A reviewer
with no part in it got the requirements and the specification with the plan, and worked cases
through the first 2.1 layout and 2.0's, looking first at spares that later checks see as loads
or as unconnected, spare flops and their clocks, tie cells, port buffers under repair, the
islands' taps and rails, fixes that find no spare in reach, and revision ties. Islands, taps,
rails, holding ties, revision ties and port buffers held: no spare lay in a halo or blockage,
every spare and port buffer kept its place and size through routing, and each revision load
sat 1.7 to 6.3 um from its tie. The reviewer reported the faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 30 34

   * - id
     - failing case
     - severity
     - fix
     - covered by, state
   * - E1
     - The plan took a metal fix as the difference of two syntheses. From 2.0 to 2.1, with
       only the revision ties changed, 117 cell types changed count by 13,566 cells and 102 of
       87,647 instances kept their cell and nets, and 35% of the cells are kinds with no spare
       (FA, AO32, OA332). The post-route ECO stage would also add and resize cells.
     - high
     - A fix is a hand-written patch to the released netlist in spare kinds only. The metal
       ECO stage runs no repair and adds, moves or resizes no cell. Equivalence against the
       fixed RTL's synthesis proves it, LVS compares the layout with the patched netlist.
     - The trial metal ECO on 2.1 (record r23): ``frozen`` with ``base_layers``, ``equiv``,
       ``lvs`` and timing passed, with three OR2 spares and two revision spares and no cell
       added, moved or resized.
   * - E2
     - "The nearest leaf net of the clk tree" is behind a clock gate for 197 of 204 islands
       (84 behind an equalizer lane's gate), so an added control register would run only
       while that unit runs. An ungated leaf is 50 um away at the median, 145 um at worst.
     - high
     - The plan names the branch a spare flop joins (that of the fixed unit's registers), the
       cost of an ungated one, the and2 for a reset and the buffer on D for hold.
     - Specification, Engineering changes. Open: no trial has used a spare flop, so its
       clock connection is untried.
   * - E3
     - The floorplan check in CI counted the 204 spare flops as scan flops on no chain and
       failed on the first 2.1 placement.
     - high
     - The check counts spare flops apart and fails if any is on a chain.
     - ``make fpcheck``: "204 spare flops, 0 of them on a chain", all targets met.
   * - E4
     - "A 21 um connection adds a few picoseconds" left out the way back and the x1 gate's
       load: up to 43 um and about 40 ps. A fix of several gates of one kind reaches further
       (42 um for the fourth), and a bus-wide fix (an 18-bit mux) needs islands 64 um away.
     - medium
     - The plan budgets the round trip and the load, and bounds a metal fix at four gates of
       one kind on paths with that slack.
     - ``scripts/spare_report.py`` reports the first to fourth nearest island for every kind.
   * - E5
     - The plan said the tree builder puts the clock roots at the pins. The ``hclk`` root was
       11.9 um away in 2.0 and the ``clk`` root 6.9 um in the first 2.1 layout; the bound of
       4.0 fF leaves about 13 um of wire at FF.
     - medium
     - The plan gives the roots' real placement and holds the clocks' bound at both corners.
     - ``make handoff``: pin capacitance in all four models (record r22).
   * - E6
     - ``htrans[0]``, which nothing reads, got a port buffer that drove nothing.
     - low
     - An input that nothing reads gets no buffer.
     - Placement log: "htrans[0] drives nothing and gets no buffer" (record r22).
   * - E7
     - The interface still gave REV as 0x0000_0200.
     - low
     - :doc:`interface` gives 0x0000_0201 and how a metal fix changes the minor byte.
     - The register unit bench reads 0x0000_0201 and passes.
   * - E8
     - Islands are placed by geometry: 16 islands were the nearest of no cell in the first 2.1
       layout, while the densest serve about 1,000 cells each.
     - low
     - None: the islands keep an even reach, so that a fix finds spares where the placer may
       put logic in a later layout. The plan gives the count.
     - ``scripts/spare_report.py`` prints the cells that each island serves.

Release 2.2: the padding and the AHB slave's reset rule
=======================================================

Release 2.2 changes the padding rebuild to the frame headers of GB 20600-2006 on both rails,
rebuilds the padding of a frame that subtracts none from its own CIR, which the front end now
writes to store P, and has the AHB slave refuse a waiting transfer once the core goes down
after it was seen up (specification, Padding, Front end and Crossing). These changes had the
same review. A reviewer with no part in them got the requirements, the specification, the
interface and the RTL, and worked cases through them, looking first at store P (the new writes
against the q reads, step 6's copy and step 10's reads, CIRs that are late, short, long,
drained or of another frame, resets and PN changes in every channel's region), the floor on the
CIR at FLOOR 0 and 15, the PN595 gain at its extremes, the clock gates of the front end and the
padding unit, and the slave under resets of either side at every phase. Four cases of the
reviewer's own (all six channels, a PN mode sequence whose shorter CIR lands on an older and
longer padding, CIR faults, and four floors on the frame built from the CIR) matched the model
on the RTL, and one of them failed on a copy whose front end skipped the floor. No fault was
found in the RTL. The reviewer reported the faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 30 34

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The documents still gave REV as 0x0000_0201, said only that transfers during a core
       reset get ERROR while the register bench served 200 transfers placed up to 11 ``clk``
       edges before the end of one, counted untaken CIR taps as zero in P, and wrote missing
       head pairs "as zero" where the RTL writes ``sat(0 - q[n])``.
     - medium
     - :doc:`interface` gives REV 0x0000_0202 and both ends of a core reset in cycles; the
       specification gives what P holds after a short CIR and the head pairs as written.
     - The register bench (``tests/regs/run.sh``), whose bound on the window is the interface's
       12 cycles and which reads REV as 0x0000_0202.
   * - F2
     - The specification said that a channel's symbols are right from the second frame after
       a clear in every PN mode, and in the next sentences that some channels with a CIR 25 dB
       off are not.
     - low
     - The statement is bounded to the channels and QAM modes that the check ran.
     - ``model/symbol_check.py`` and its longer runs (record r25).

Release 2.3: the padding from every frame's CIR
===============================================

Release 2.3 rebuilds every frame's padding from its own CIR, cleared by the tap floor, in place
of h' (specification, Front end and Tap floor). The first pass of step 2 copies the taps to
store P as it reads them, the front end no longer writes P, and step 6 writes h' to store B
alone. The change had the same review. A reviewer with no part in it got the requirements, the
specification, the interface and the RTL, and worked cases through them, looking first at store
P (the copy against the q reads of step 0 and the rebuild of step 10, every channel's region,
CIRs that are short, long, late, drained or of another frame, resets and PN changes), the
floor on the copy at FLOOR 0, 7 and 15 and written mid-frame, the alignment of the copy's
requests with the read data in both lanes, and the transform engine's clock gate. The
reviewer's own top-bench cases (channel 5 in PN595, a PN945, PN420, PN420 sequence and FLOOR 15)
matched the model on the RTL, and three planted faults of the copy failed the transform
engine's bench. The reviewer reported the faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 26 6 30 34

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The copy's floor test took its signs from the read data's bits 17 and 35, which then
       drove 43 and 44 loads after placement, over the 32 that the requirements allow.
     - high
     - The test takes the signs from four flops of their own beside the read data.
     - ``make fanout`` in CI: no flop above 29 loads (record r28).
   * - G2
     - The interface gave 0x0000_0203 to 2.3, while the specification and the integration
       notes still gave it to the first metal fix of 2.2, and ``eco/trial`` sets it. The trial's
       patch no longer applies to 2.3.
     - medium
     - A fix takes a minor revision that no release has used (specification, Minor revision).
       The trial stays in the tree for 2.2's layout, and the README names the commit at which
       it runs.
     - The register bench reads 0x0000_0203; the trial's run on 2.2 (record r26).
   * - G3
     - The smoke bench, which compares every store at every step with the model, no longer
       built, so the new content of P after step 2 was compared by no run of the top level.
     - medium
     - The bench is mended, and ``make checks`` runs it on ``pn945``.
     - ``make checks`` (smoke), which fails on 2.2's RTL at ``step3_start P``.
   * - G4
     - The model's bank check still checked step 6's copy to P and not step 2's.
     - low
     - The check covers the copy in the read order of step 2's first pass, in every PN mode
       and channel.
     - ``model/check_banks.py``: 0 colliding cycles.
   * - G5
     - The model takes a CIR up to about four cycles later than the RTL and the interface:
       with PN420 taps offered from cycle 13,469 to 13,472 the RTL counts a late CIR and the
       model does not, so the model's P, H and error counts differ for such frames. 2.2 had the
       same fault.
     - low
     - None in this release, which mends the padding alone. The RTL follows the interface;
       the specification and the README list the model's edge as open.
     - None: ``framing_cir`` offers its late CIR at cycle 14,000, clear of the edge.
   * - G6
     - Comments in ``fde_frontend`` and ``fde_padding`` and a paragraph of the specification
       (Verification) still described the copy of h' and the front end's floor.
     - low
     - Reworded.
     - None needed.
