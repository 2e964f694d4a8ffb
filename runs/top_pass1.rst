.. ============================================================================
.. top_pass1.rst : first whole sign-off run of the routed top
.. ============================================================================

============================
Top sign-off, pass 1
============================

1 Run
=====

The top was taken from its placement through scan stitching, the clock
trees, global and detailed route, fill, the GDS merge with the slice's
layout and the hand-off views, on the slice's frozen outline (89.856 um,
top die 228.096 x 387.45 um). The sign-off command then ran every check on
it. All timing, logic and layout checks passed. The run failed on the
static drop of VSS, on the slices' levels check and on the missing record
row. A partial run with the corrected VDD feed points then passed levels.
The second whole run, made with ``--record``, ended ``SIGNOFF OPEN`` with 28
checks passed and only the VSS drop open. The flat timing of the top with
its four slices then found the slices' port registers early against the
spine, so the clock tree was balanced again and the third whole run, also
with ``--record``, gave the same verdict on the new layout.

2 Causes and fixes
==================

Global routing first overflowed along the foot's top edge (y = 30 um). Every
wire between the south registers and the spine crosses that edge, about
2,100 of them, against about 2,200 vertical tracks across the spine. The
vertical layers (M3, M5, M7) now keep their whole capacity, and the
horizontal ones the platform's 25%.

Detailed routing then left up to 65 shorts in a band just under that edge.
The legalizer kept every cell of no region out of the foot's box, so port
buffers, output inverters and hold cells stood in a wall along its top, and
each south output bit crossed the edge twice. The placement regions are
released after stitching, and the route closes in one call. No south
register moves more than 30 um from the south edge.

The first timing run failed the slew limit at the slices' ``test_mode``
pins (0.67 ns, at most 0.32 ns), because design repair leaves nets under
case analysis alone. The control now gets a buffer at its pin and one at
each slice pin. Setup repair had also removed two AHB port buffers, which
the port buffer rule needs, so every buffer on a port's net is kept from
repair.

The KLayout merge read the slice's LEF from a relative path, which it takes
from the DEF's folder, made the slice an empty macro, and put the mirrored
slices a slice width off. The LEF files are now given by full paths.

The flat timing gave 34.5 ps at SS between the slices' port registers and
the spine registers that face them (at most 30 ps), and -2.1 ps of hold at
FF from ``scan_in[22]``. The tree had balanced each slice pin with the
view's insertion, which runs to the slice's latest register, while its port
registers come 29 ps earlier at SS and 16 ps at FF. Their insertion is now
measured on the routed slice, and one delay buffer ahead of each slice pin
brings them within 7.4 ps of their spine registers. Flat timing then gives
18.4 ps at SS and +8.3 ps of hold at FF.

The sign-off's drop check found the lowest VDD feed points 0.475 um below
the end of their M9 straps. They are taken at 14.6 um, on the straps,
inside the bumps' 16 um.

The figures before and after these changes are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Pass 1
   * - global route overflow (edges)
     - 11,940 (25% on every layer)
     - 0
   * - router violations after detailed route
     - 65
     - 0
   * - slew at ``u_slice3/test_mode``, SS
     - 669 ps
     - within 320 ps
   * - ports without a buffer
     - 2
     - 0
   * - boundary skew in flat timing, SS
     - 34.5 ps
     - 18.4 ps
   * - flat hold, FF
     - -2.1 ps
     - +8.3 ps

3 Results
=========

The main figures of the routed top in the third whole run are listed
below. Slack, skew, drop and power are the sign-off command's. The slice
offsets come from the final stage's extraction, with each slice's port
registers taken at its clock pin's arrival plus their insertion measured on
the routed slice (158.6 ps at SS, 94.7 ps at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, func and shift
     - +217.8 ps, +234.3 ps (TNS 0)
   * - hold slack, FF, func and shift
     - +5.5 ps, +5.5 ps
   * - top register clock latency, SS, and skew
     - 357.4 ps, 12.4 ps
   * - port registers from the mean arrival, worst corner
     - 3.3 ps (at most 62.5 ps)
   * - slice port registers against their spine registers, SS
     - -3.4, -4.6, -3.5, -3.4 ps (``u_slice0`` to ``u_slice3``)
   * - the same, FF
     - -5.7, -7.4, -6.4, -6.3 ps
   * - global route overflow
     - 0
   * - router violations, DRC markers judged
     - 0, 0
   * - cells (hold cells, clock buffers)
     - 23,202 (4,254, 346)
   * - cell area, utilization with the slices
     - 3,297.6 um2, 80.6%
   * - power, TT, with the slices
     - 156.6 mW
   * - static drop, VDD and VSS
     - 1.23%, 3.67%

The last lines of the first whole run were these::

    PASS  drc          3 of 3 items passed, 1982 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail tpe_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL tpe_top (not signed off): 27 passed; failed: ir, levels, record

and of the third::

    OPEN  ir           1 of 2 items passed, 653 s
            fail drop/VSS: 3.671 % (at most 2), 25.7 mV at port_buffer_24911701 (136.161, 0)
    PASS  mutants      2 of 2 items passed, 1606 s
    PASS  drc          3 of 3 items passed, 2033 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN tpe_top (not signed off): 28 passed; open: ir

4 Open and unchecked
====================

The VSS drop stays open in ``signoff/pending``. The lowest row of VSS
bumps lies 33.7 um from the south edge, so the foot's ground current runs
that far along the M9 straps, and the bump lattice needs a VSS row nearer
that edge. The first whole run found no slice report for the levels check,
since the slice's own run was rewriting it at the time. The power of each slice
is its own run's, in which every SRAM is taken at 3 mW, so power and drop
are estimates. The sign-off command times the slices by their Liberty
views; the flat timing above is the project's own check, and the scan shift
simulation was not run on this layout. The kit has no antenna rules and no
layout of the SRAMs, which are empty cells in the merged GDS. The DRC deck
ran on 180 of the die's 897 windows.
