====
Runs
====

One row for each run that decided something; the record named in the first column gives the
cause, the fix and the report lines. In the placed runs (r02, r07), WNS and hold are at SS with
ideal clocks; in r04, r10, r11, r14 and r20 to r30 they are the sign-off's worst setup slack
(func, SS) and worst hold slack (any mode and corner) on the extracted layout; r16 is release
1.1's ECO layout, and r23 and r26 the trial metal-only ECO on the 2.1 and 2.2 layouts.
``signoff.csv`` holds the figures of the whole sign-off of r30, written by the sign-off
command's ``--record``, which the release run of r30 matched. The DRC column counts the
sign-off's violations; r29 and r30 give the kit's whole deck on their layouts. Cells from r04 on exclude taps and fill.

======  ===================  ===========  ========  ========  ========  ==========  =====  ===========
record  stage reached        cells        WNS (ps)  TNS (ps)  hold      overflow    DRC    area (um2)
======  ===================  ===========  ========  ========  ========  ==========  =====  ===========
r01     synthesis, LANES=1   53,579       .         .         .         .           .      38,186
r01     synthesis, LANES=2   83,370       .         .         .         .           .      42,568
r02     placement            98,104       +43.8     0         +11.2     .           .      44,923
r03     mutants              .            .         .         .         .           .      .
r04     routed, GDS          95,559       +45.3     0         +1.6      0           0      45,626
r05     synthesis            83,591       .         .         .         .           .      42,655
r06     IR analysis of r04   .            .         .         .         .           .      .
r07     placement            94,814       +52.6     0         +11.4     .           .      46,156
r08     RTL freeze, synth.   89,657       .         .         .         .           .      43,591
r09     own checks           .            .         .         .         .           .      .
r10     whole sign-off       100,484      +36.3     0         +5.5      0           0      46,456
r11     ECO trial on r10     110,170      +36.2     0         +16.5     0           0      .
r12     IR, rail ends        .            .         .         .         0           0      .
r13     RTL after freeze     .            .         .         .         .           .      .
r14     whole sign-off       99,990       +43.9     0         +9.7      0           0      46,534
r15     tap floor, model     .            .         .         .         .           .      .
r16     1.1 ECO sign-off     100,739      +27.1     0         +9.6      0           0      46,625
r17     DRC of r14, whole    .            .         .         .         .           0      .
r18     release 1.1          100,739      +27.1     0         +9.6      0           0      46,625
r19     power of 1.1         .            .         .         .         .           .      .
r20     2.0 sign-off         103,664      +38.8     0         +9.3      0           0      46,839
r21     release 2.0          103,010      +36.0     0         +8.7      0           0      46,847
r22     2.1 sign-off         107,257      +34.2     0         +12.1     0           0      47,214
r23     metal ECO on 2.1     107,257      +34.2     0         +12.1     0           0      47,214
r24     release 2.1          107,257      +34.2     0         +12.1     0           0      47,214
r25     2.2 sign-off         108,970      +37.1     0         +11.9     0           0      47,590
r26     metal ECO on 2.2     108,970      +37.1     0         +11.9     0           0      47,590
r27     release 2.2          108,970      +37.1     0         +11.9     0           0      47,590
r28     2.3, first layout    108,282      +35.7     0         +12.1     0           0      47,393
r28     2.3 sign-off         111,339      +57.1     0         +11.8     0           0      47,784
r29     release e69280e      111,339      +57.1     0         +11.8     0           0      47,784
r30     2.3 without AO211x2  110,853      +45.5     0         +12.0     0           0      47,733
r30     release 2.3          110,853      +45.5     0         +12.0     0           0      47,733
======  ===================  ===========  ========  ========  ========  ==========  =====  ===========

Areas include the nine macros (30,483 um2). A dot marks a figure that the stage does not give.
The DRC figures of r17, r21 and r24 count markers beyond a stock block's rule classes over the whole
layout, where the sign-off draws windows of it.
