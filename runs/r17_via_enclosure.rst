======================================
r17: the V1.M2.EN.2 marker of r12
======================================

r12 noted one V1.M2.EN.2 marker outside the sign-off's DRC windows, on a signal via of net
``_006631_`` at (359.397, 202.581) um. The rule asks that M2 enclose V1 by 5 nm on at least one
side, and stock blocks do not break it. Because the sign-off draws only some windows, we wrote a
DRC run of our own over the whole layout and looked for the via in the database.

DRC over the whole layout
=========================

``scripts/drc_full.py`` runs the platform's KLayout deck on a GDS (``make drc`` for the final
layout). Pin shapes are counted as metal, as in the sign-off. The deck runs flat on windows of
15 um, four at a time, and each window reads every shape that reaches within 1 um of it whole,
so a cut edge never reads as a fault. The taps within 30 um are added, because the latch-up rule
ACTIVE.LUP.1 looks that far. Markers are counted by rule. The script exits 1 on any marker that
a baseline list (``--baseline``) does not hold, and 2 when the deck cannot run.
``--rules`` keeps only the named rules and the derived layers that they use, and ``--size 0``
runs them on the whole layout at once. The two runs behind this record were these (the first is
what ``make drc`` runs)::

    python3 scripts/drc_full.py build/flow/eco/fde_final.gds --size 15 --jobs 4
    python3 scripts/drc_full.py build/flow/eco/fde_final.gds --rules V1.M2.EN.2 --size 0

The deck's own modes did not serve at this size:

=======================================================  ==========================================
run                                                      outcome
=======================================================  ==========================================
hierarchical (``deep``), 4 threads, whole die            still in the gate rules after 10 minutes
tiles of 10 um, 4 threads, a 40 x 40 um box              stalled over 30 minutes in GATE.AUX.2
flat, the two ACTIVE.LUP.1 statements, whole die         not done after 30 minutes
flat, one 40 x 40 um box                                 20 minutes
flat, one 10 x 10 um window                              about 60 s
flat, 15 x 15 um windows, four at a time, whole die      93 minutes (400 windows)
flat, V1.M2.EN.2 alone, whole die                        9.5 minutes, 13 GB
=======================================================  ==========================================

GATE.AUX.2 sizes every gate by 1 mm, which stalls every tile. Most of a window's time goes into
the V1 rules, since the supply rails carry a V1 every 36 nm (8.3 million cuts).

On the 1.0 layout the whole run gives:

====================  =======  ====================================================
rule                  markers  what it holds
====================  =======  ====================================================
M1.S.2                 22,877  M1 spacing
LIG.S.4-5              19,718  device layers, which only the kit's cells draw
GATE.S.1                  517  device layers
LIG.LISD.S.7              420  device layers
V0.S.1                    111  device layers
LIG.SDT.S.8                 2  device layers
V1.S.4                      4  V1 corner spacing
M4.S.3, S.4, S.5        2,946  line ends and run length on adjacent M4 tracks
M5.S.5                    520  run length on adjacent M5 tracks
V2.M3.AUX.2            21,710  via width, in the supply grid's stacks (rail by strap)
V4.M5.AUX.2            59,044  the same
V5.M6.AUX.2            22,416  the same
V6.M7.AUX.2            19,992  the same
V7.M8.AUX.2           102,459  the same
====================  =======  ====================================================

Every one of these classes is one that the sign-off allows for a stock block, so the whole layout
has no marker beyond them. The run took 22,115 s of processor time in its windows.

There is no V1.M2.EN.2 marker on the 1.0 layout. The rule alone over the whole die gives none
either, on 1.0 and on the layouts of fbd562e, a2f73c6 and 7dea401, which we rebuilt to find the
via.

The via
=======

The 1.0 layout has a different net under that name, at (80, 215) um. The layout of r12 is the one
of 7dea401 (the rail-end pairs with the outline held). Rebuilt, it has ``_006631_`` with this
via. We rebuilt it at 3 threads. The flow does not depend on the thread count here: the 1.0 DEF
rebuilt at 4 threads is byte for byte the one built at 8. The via is a VIA12 under a VIA23 on
pin A2 of ``_151037_`` (AO221x1), which goes up to M3 and M4 at once. From the DEF::

    - _006631_ ( _151037_ A2 ) ( _138592_ B ) ...
      NEW M2 ( 359397 202581 ) RECT ( -41 -9 -5 9 )
      NEW M3 ( 359397 202572 ) ( * 202581 )
      NEW M3 ( 359397 202572 ) VIA34
      NEW M2 ( 359397 202581 ) VIA23
      NEW M1 ( 359397 202581 ) VIA12

The via is on the grid. x = 359.397 um is the centre of the pin (359.388 to 359.406) and lies on
the 36 nm M1 and M3 tracks, and y lies 81 nm above the row at 202.5 um, on an M2 track. The M2
landings of VIA12 and VIA23 reach exactly 5 nm past the cut at each end, and the deck wants more
than that: it opens the M2 beside the cut by 2.5 nm, which removes an end cap of exactly 5 nm.
The router adds an M2 patch to every such stack, because the landing alone (504 nm2) is under the
technology LEF's minimum area of 666 nm2. Here the patch reaches 41 nm left of the centre, so the
cut has an end cap of 32 nm and the deck passes it. The database and its GDS hold the patch.

We removed only that patch. The deck then gives exactly the marker of r12 (the cut from
(359.388, 202.572) to (359.406, 202.590)), and the router's own check of that database gives
``Min Area ... net:_006631_ (359.3830, 202.5720) - (359.4110, 202.5900) on Layer M2``, which
would have stopped the route stage. The marker of r12 therefore came from a layout that lacked
this one patch, not from the router's via. We did not find how that layout was made.

Such stacks are common. Of the 305,174 VIA12 of the 1.0 layout, 30,336 carry no M2 wire and
stand under a VIA23, and every one has its patch. A stream that dropped the patches would give
tens of thousands of markers.

Fix
===

The 1.0 layout needs none. Should a via of a layout lose its end cap, the net can be rerouted on
the routed database: ``make reroute ECO_NETS="NET ..."`` runs ``scripts/eco_reroute.tcl``
(incremental global route, ``odb::dbWire_destroy`` on the nets, detailed route, the router's
and antenna checks), streams the GDS and compares the DRC of the touched area before and after.
We tried it on the database of 7dea401 with the patch removed (through ``ECO_INPUT``), and on the
1.0 database with ``make reroute ECO_NETS=_006631_ THREADS=4 DRC_JOBS=2``, which took 2 minutes
10 seconds in all:

=========================================  ===================  =================
figure                                     7dea401, no patch    1.0
=========================================  ===================  =================
reroute of ``_006631_`` (4 threads)        6.8 s                4.8 s
GDS merge                                  48 s                 42 s
DRC of the touched boxes (2 jobs)          43 s                 35 s
V1.M2.EN.2 in the boxes, before / after    1 / 0                0 / 0
markers not there before                   0                    0
=========================================  ===================  =================

The router put the same stacked via back on pin A2, with a patch to the right this time
(``RECT ( 5 -9 23 9 )``), and two M4.S.5 markers of the old M4 jog went with it.

Not checked
===========

The reroute leaves the timing of the changed nets unextracted. A real ECO stage would extract
and time them as ``flow/eco.tcl`` does. The sign-off was not rerun.

Release 1.1
===========

The rule alone over the whole die of the 1.1 ECO layout (r16), with the same script
(``--rules 'V1.M2.EN*'``, 400 windows, 3 jobs, 798 s), gave 0 markers, and the 1.0 layout run
beside it gave 0 as well (801 s). That covers the areas that the ECO touched, since its cells
and rerouted nets are spread over the die. The full deck was not run over the ECO layout; the
sign-off's own DRC of it drew its windows and found 0 violations (r16 and r18).
