===============
r08: RTL freeze
===============

The RTL is frozen at the commit that adds this record. It holds the second review's fixes
(r05) and the register copies (r07). From here an RTL change needs a reason from a report, a
review or a failing test, and is recorded with it.

Synthesis of the frozen RTL (``make synth``, SS libraries, 882 ps, two lanes)::

    89657 cells, 19879 of them registers, area 43590.6; the clock of 882 ps is missed by 2 ps,
    by an estimate of the layout (wires, clock tree, buffers at the ports)

The area includes the nine macros (30,482.8 um2), so the standard cells take 13,107.8 um2 at
synthesis. The floorplan adds the tie cells and sizes the core for 54% starting utilization
over cells and macros, at the planned aspect of 1.65 (``make floorplan``)::

    core 365.742 x 222.210 um, die 370.062 x 226.530 um, aspect 1.646
    cells 13405.9 um2, macros 30482.8 um2, utilization 54.0 %
    macro band 29.952 to 196.552 um, rows 27.792 um below and 27.818 um above

This outline, 365.742 x 222.210 um of core in a die of 370.062 x 226.530 um, is the one that
can join the limits. The synthesis estimate's 2 ps miss, on the paths from the frame inputs
into the front end's frame setup, is met after placement and in the routed layout (r10).

Coverage joins the sign-off's function checks in CI from this commit on.
