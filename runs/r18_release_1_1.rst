=================
r18: release 1.1
=================

Release 1.1 is commit 171913e. Its RTL is 1.0's with the two patches of ``eco/`` and its layout
is 1.0's with the tap floor ECO (r16). Both levels were signed off in one clean clone with an
empty build folder. The clone was made at e4a61e2 and pulled forward between the steps;
5cec554 and 171913e differ from e4a61e2 only in the README, run records, ``runs/signoff.csv``
and ``signoff/pending``, which no build stage reads:

1. ``make gds views eco1-views eco1-synth THREADS=6`` built 1.0's database, its views, the ECO
   layout and its views, and the patched RTL's synthesis in 8 min 47 s. The 1.0 and ECO DEFs and
   the patched synthesis were byte for byte those of the working tree.
2. ``make signoff THREADS=8 SIGNOFF_JOBS=7`` on 1.0, at 5cec554 (52 min)::

       PASS  record       18 of 18 items passed, 0 s
       SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   Its own checks then stopped at the refinement check, which passed while the commit under
   test (5cec554) still listed it in ``signoff/pending``; the wrapper fails such a row. The
   row went in 171913e, and after pulling that commit ``make checks fanout fpcheck`` and the
   SLVT and scan checks all passed in the same clone.
3. ``make signoff-eco1 THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` at 171913e
   (49 min)::

       PASS  frozen       4 of 4 items passed, 388 s
       PASS  slack        42 of 42 items passed
       PASS  drc          3 of 3 items passed
       PASS  goals        7 of 7 items passed, 0 s
       PASS  record       18 of 18 items passed, 0 s
       SIGNOFF PASS fde_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

   and every own check on the patched copy passed after it (model, banks, schedule, refinement, residue, xform, units, registers, four-state
   reset, SLVT share and scan shift).

A dry run of the CI on a clean clone of 171913e with an empty HOME and ``env -i`` passed in
18 min 2 s, with the release's sign-off running beside it at a lower priority; on its own it
took about 9 minutes in record r14.

The release's figures equal the record's (setup +27.1 ps, hold +9.6 ps, power 99.35 mW, 91,327
synthesized cells; ``runs/signoff.csv``), so the flow rebuilt the same layout. The later commits
add documents, this record and the DRC scripts of r17, none of which a build stage reads.
