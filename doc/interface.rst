=========
Interface
=========

The block has two clock domains. Everything on the streams, the stores and the register file
runs on the core clock ``clk`` (882 ps). The AHB-Lite slave runs on the fabric clock ``hclk``
(2.5 ns), which is asynchronous to ``clk``, and reaches the register file through a four-phase
request and acknowledge crossing.

Ports
=====

=============  =====  =====  ======  ==========================================================
port           dir    width  clock   function
=============  =====  =====  ======  ==========================================================
clk            in     1      .       core clock
rst_n          in     1      .       core reset, active low, synchronized to ``clk`` at both edges
hclk           in     1      .       fabric clock
hresetn        in     1      .       fabric reset, active low, asynchronous assertion
fr_valid       in     1      clk     frame beat valid
fr_ready       out    1      clk     frame beat taken when valid and ready are both high
fr_first       in     1      clk     first beat of a burst
fr_last        in     1      clk     last beat of a burst
fr_chan        in     3      clk     channel, read on the first beat
fr_pn          in     2      clk     PN mode, read on the first beat (0 PN420, 1 PN595, 2 PN945)
fr_seq         in     4      clk     burst sequence number, read on the first beat
fr_i0, fr_q0   in     12     clk     even sample of the beat
fr_i1, fr_q1   in     12     clk     odd sample of the beat
cir_valid      in     1      clk     CIR tap valid
cir_ready      out    1      clk     tap taken when valid and ready are both high
cir_first      in     1      clk     first tap
cir_last       in     1      clk     last tap
cir_seq        in     4      clk     sequence number of the CIR's burst, read on the first tap
cir_i, cir_q   in     12     clk     tap value, 1.0 is 1024
sym_valid      out    1      clk     symbol valid, one a cycle for 3,780 cycles, no backpressure
sym_first      out    1      clk     first symbol of a frame
sym_chan       out    3      clk     channel of the frame
sym_i, sym_q   out    14     clk     symbol
hsel           in     1      hclk    AHB-Lite slave select
haddr          in     12     hclk    byte address
htrans         in     2      hclk    transfer type
hwrite         in     1      hclk    write
hsize          in     3      hclk    transfer size, only 3'b010 (32 bits) is served
hwdata         in     32     hclk    write data
hready         in     1      hclk    previous transfer done
hrdata         out    32     hclk    read data
hreadyout      out    1      hclk    slave ready
hresp          out    1      hclk    0 OKAY, 1 ERROR
scan_en        in     1      .       scan shift enable, low in functional mode
scan_in        in     16     .       scan chain inputs (chains 0 to 14 on clk, 15 on hclk)
scan_out       out    16     .       scan chain outputs
=============  =====  =====  ======  ==========================================================

In the RTL the scan outputs are tied low. The chains are stitched in the layout.

Frame stream
============

A burst is ceil((3780 + L) / 2) beats: 2,100 for PN420, 2,188 for PN595 and 2,363 for PN945.
Each beat carries samples 2i (slot 0) and 2i + 1 (slot 1). For odd L the last beat's slot 1 is
unused. ``fr_first`` marks the first beat, which also carries ``fr_chan``, ``fr_pn`` and
``fr_seq``, and ``fr_last`` the last one. The synchronizer numbers its bursts modulo 16 in the
order it sends them, whatever their channel, and the correlator gives each CIR the number of
the burst that it was estimated from. A burst should arrive without gaps, but ``fr_valid`` may drop inside
it.

``fr_ready`` is high while the block waits for a burst (enabled, out of reset and free), and
then until the burst's ``fr_last`` is taken. Between bursts it is low while the block works on
the frame, and rises again when the frame's padding rebuild and output have both ended. While
the block waits, beats without ``fr_first`` are taken and dropped.

A burst is taken as a frame when its channel is 0 to 5 and its PN code is not 3. Every frame
taken gives 3,780 symbols starting exactly 96,000 cycles after its first beat. A burst with a
channel above 5 or PN code 3 gives no symbols. It is taken and dropped up to ``fr_last``, the
matching error bit is set (CHANNEL and PN_CODE both, when the burst has both faults), and the
block waits for the next ``fr_first``. A reserved PN code on
a channel from 0 to 5 also counts an error for that channel and clears its padding. A channel
above 5 names no context, so nothing else changes.

A frame whose burst is short (``fr_last`` before the expected count) has its missing samples
taken as zero. A long burst has its extra beats dropped up to ``fr_last``. Beats after cycle
2,364 of the frame are dropped too and count as missing. Either case sets FRAME_LENGTH, counts
an error for the channel and clears its padding. A burst counts one error however many of
these faults it has, so a burst that is both late and short counts one. ``fr_first`` inside a
burst is an ordinary data beat.

CIR stream
==========

The CIR carries exactly L taps, tap 0 with ``cir_first`` and tap L - 1 with ``cir_last``.
Taps are stored from the first beat of the frame up to cycle 13,890, so that the tap count is
final when step 2 starts at cycle 13,892.

A CIR is matched to its frame by sequence number, because a core reset or a dropped burst can
leave a CIR in the stream whose frame never ran. From the frame's first beat until its own
CIR begins, the front end looks at the tap offered with ``cir_first`` while holding
``cir_ready`` low, and compares d = (``cir_seq`` - ``fr_seq``) mod 16:

======  =================================================================================
d       action
======  =================================================================================
0       the frame's own CIR: ``cir_ready`` rises and the taps are taken up to ``cir_last``
8..15   an older CIR: it is taken and dropped up to its ``cir_last``, and the next one is
        compared in turn. Nothing is counted.
1..7    a CIR of a later frame: it waits with ``cir_ready`` low until that frame's first beat
======  =================================================================================

An older CIR that is being dropped when the window closes is still dropped up to its
``cir_last``. The decision is registered, so ``cir_ready`` rises two cycles after the tap is offered,
and the offered tap must be held (valid and data) until it is taken. Taps offered without
``cir_first`` while a first tap is awaited are taken and dropped. Outside the window from a
frame's first beat to the end of its CIR, taps wait. For the sequence numbers to stay
unambiguous, the CIR stream must never run more than 7 bursts ahead of the frame stream or 8
behind it.

A short CIR has its missing taps taken as zero. A long CIR has its extra taps dropped up to
``cir_last``. A frame whose CIR is not complete by cycle 13,890 (none arrived, or it is still
arriving) has its remaining taps counted as zero, and a CIR that has begun is drained up to
its ``cir_last`` with ``cir_ready`` high. Each of these sets CIR_LENGTH (late: CIR_LATE as
well), counts an error for the channel and clears its padding. Like the burst, the CIR counts
one error however many faults it has, so a frame counts at most two errors.

A first tap offered in cycle 13,889 is the last to be judged. It is taken in cycle 13,891,
after the window has closed, so when it begins the frame's own CIR, that CIR is drained as a
late one and counts one error with CIR_LENGTH and CIR_LATE. A first tap offered from cycle
13,890 on waits for the next frame's first beat.

Symbol stream
=============

``sym_valid`` is high for 3,780 consecutive cycles per frame, symbol 0 first with
``sym_first``. The downstream deinterleaver samples the first symbol at the clock edge 96,000
cycles after the edge that took the frame's first beat. There is no handshake.

Registers
=========

Registers are 32 bits at word-aligned byte addresses. Only 32-bit transfers are served.
A transfer of another size, an unaligned address or an address not in the table gets a
two-cycle ERROR response and has no effect. A write to ID, REV or a CST register gets OKAY and
changes nothing. Reserved bits read as zero.

=====================  ====  ======  =========================================================
address                name  access  fields
=====================  ====  ======  =========================================================
0x000                  CTRL  RW      bit 0 ENABLE: new bursts are taken while set;
                                     bits 11:8 FLOOR: taps of h' and of the CIR whose
                                     parts both lie in [-2^FLOOR, 2^FLOOR) are cleared,
                                     0 clears none
                                     (version 1.1 and later; reserved in 1.0)
0x004                  STAT  RW1C    bit 0 FRAME_LENGTH, bit 1 CIR_LENGTH, bit 2 CHANNEL,
                                     bit 3 PN_CODE, bit 4 CIR_LATE (sticky, write 1 to clear);
                                     bit 8 BUSY (read only). BUSY is set one cycle after a
                                     frame's first beat is taken and cleared when the frame's
                                     padding rebuild and output have both ended, at the edge
                                     at which ``fr_ready`` rises again if ENABLE is set. A
                                     dropped burst never sets it.
0x008                  ID    RO      0x4644_4501
0x00C                  EPS   RW      epsilon of the channel refinement, unsigned
0x014                  REV   RO      bits 15:8 major and 7:0 minor revision, 0x0000_0203
                                     (version 2.0 and later; unmapped in 1.x)
0x100 + 0x10 c         CFG   RW      channel c (0 to 5): bits 1:0 QAM (0 4-QAM, 1 16-QAM,
                                     2 32-QAM, 3 64-QAM)
0x104 + 0x10 c         SIG   RW      channel c: sigma^2, unsigned
0x108 + 0x10 c         CST   RO      channel c: bit 0 PAD_VALID, bits 2:1 LAST_PN,
                                     bits 15:8 ERRORS (saturates at 255),
                                     bits 31:16 FRAMES (wraps). PAD_VALID is set when a
                                     frame's padding rebuild ends, unless an error was
                                     counted for that frame. It is cleared by every error
                                     counted for the channel, and one cycle after the first
                                     beat of a frame whose PN mode differs from LAST_PN.
                                     LAST_PN takes the frame's PN mode when its rebuild
                                     ends, so a burst with PN code 3 leaves it unchanged.
=====================  ====  ======  =========================================================

ID reads the same in every release, since drivers match it whole. Software tells the releases
apart by REV and FLOOR: 1.0 and 1.1 answer a read of REV with ERROR, as any unmapped address,
2.0 returns 0x0000_0200, 2.1 0x0000_0201, 2.2 0x0000_0202 and 2.3 0x0000_0203. Of the two
1.x releases, only 1.1 reads back a FLOOR that was written. The function of 2.0 and 2.1 is that
of 1.1. Release 2.2 rebuilds the padding from the frame headers of GB 20600-2006, on both
rails, and a frame that subtracts no padding rebuilds the next one from its own CIR. From 2.3
every frame rebuilds it from its own CIR, never from h' (Specification, Padding and Front end).
The minor revision is held by tie cells that a metal-only fix can rewire, so such a fix takes a
minor revision that no release has used, 0x0000_0204 or later for a fix of 2.3.

All registers but ID and REV reset to zero on a core reset. Clearing ENABLE stops new bursts
from being taken, and a burst already begun runs to its ``fr_last``. A frame in the block runs
to its end as if ENABLE were set, so it still takes its own CIR and drops the older CIRs and
the taps without ``cir_first`` ahead of it. FRAMES counts a frame at its first beat. A
channel's CFG and SIG and the EPS register are latched at its frame's first beat, so a write
takes effect at that channel's next frame. A write in the same cycle as the first beat is seen
by the next frame, not this one. FLOOR is latched at the first beat in the same way, whatever
the channel. ENABLE and FLOOR share CTRL, so a driver that sets ENABLE writes FLOOR in the same
access; 7 is the recommended value, and values of 14 and 15 clear every tap below unit gain.

Where requests meet
===================

- A register write and a frame's first beat on the same channel: the frame uses the old value.
- Status events and a write of 1 to the same STAT bit in one cycle: the bit stays set.
- A frame count and an error count for one channel in one cycle: both are counted.
- Back-to-back frames: the next burst waits on ``fr_ready`` and is never refused otherwise.
- A CIR for the next frame offered while the current frame's CIR drains: it waits for the
  next frame's first beat, since ``cir_ready`` drops after ``cir_last``.
- A CIR whose frame was aborted by a core reset, offered after the reset: its sequence number
  is older than the next frame's, so it is dropped rather than taken for that frame.

Resets
======

A core reset (``rst_n`` low) aborts the frame in flight and clears the contexts, the registers
and ENABLE. ``rst_n`` passes a two-flop synchronizer and one more register, so the core enters
reset at the third rising edge of ``clk`` after ``rst_n`` falls, or at the fourth when the
synchronizer's first flop misses the fall. From that edge ``fr_ready``, ``cir_ready`` and
``sym_valid`` are low, and the logic behind them is cleared at the next edge. A beat or tap
taken at that edge or before it belongs to the aborted frame. The three outputs change only on
``clk`` edges, so the neighbouring blocks can time them like any other output. The reset ends
the same way, three or four edges after ``rst_n`` rises. ``rst_n`` must stay low for at least
five ``clk`` cycles with the clock running, and at power-up the outputs are defined from the
fourth edge of the reset.

After the reset ends, the streams stay stalled until ENABLE is set, and the front end then
drops beats up to the next ``fr_first``. Taps wait until that frame's first beat, and then
those ahead of the next ``cir_first`` are dropped.

AHB transfers during a core reset get an ERROR response, except near its start and end, which
the slave sees late through the crossing's synchronizers. A transfer whose address phase falls
in the last four ``hclk`` cycles of the reset may instead wait and be served after it, on the
cleared registers. The slave waits six ``hclk`` cycles for the core, and the core's ready flag
rises one ``clk`` cycle after the reset ends and passes two ``hclk`` flops, so the window is four
``hclk`` cycles less one ``clk`` cycle (9.1 ns, or 11 ``clk`` edges, at the rated clocks).
The slave sees the core go down one ``clk`` cycle and up to three ``hclk`` cycles after the
core enters reset, so a transfer placed within that time of the start of a shorter reset gets
ERROR although the reset is over. When ``clk`` is slower than ``hclk``, a transfer placed within
two ``clk`` and five ``hclk`` cycles after a core reset ends may also get ERROR.

As AHB requires, every master drives IDLE while ``hresetn`` is low; the address and data lines
may show anything. A fabric reset (``hresetn`` low) returns the AHB slave and its half of the
crossing to idle from the first ``hclk`` edge at which it is low: from then on ``hreadyout`` is
high and ``hresp`` is OKAY until the reset ends, and a transfer in flight is dropped. The core
keeps working and its registers keep their values. A transfer whose address phase falls in the
first ``hclk`` cycle after ``hresetn`` rises is served.

The crossing's address, write-data and read-data holding registers have no reset and change
only while both the request and the synchronized acknowledge are low. A reset on either side
clears only its own request or acknowledge. A write that is cut by a fabric reset is either
done whole or not at all. A read cut by a core reset gets ERROR, or OKAY with the register's
value when the core made the access before it entered reset; it never gets OKAY with other
data.
