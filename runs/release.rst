.. ============================================================================
.. release.rst : closure and release 1.0 sign-off pass
.. ============================================================================

==================
Release 1.0 pass
==================

1 Runs
======

The release run was ``make signoff SIGNOFF_ARGS=--record`` followed by
``make handoff``, from a clean checkout of commit f10114b with an empty
build folder, at 4 threads. The sign-off step ran the slice's layout and
views, then the slice's whole sign-off beside the top's layout, then the
top's whole sign-off, and last the project's own checks and generated
tables. It took 63 min 44 s, and the hand-off step 4 min 51 s.

A first run of the same steps at commit 61e1142 passed every check with the
same figures (section 2). Its hand-off step merged both GDS files again,
because the merge had just moved from file dates to content stamps, and the
merge wrote the time into each GDS. The handed-over GDS files therefore
differed in their bytes from those that sign-off had read. The merge now
writes no timestamps, so the same database gives the same bytes, and the
pass was repeated from a clean checkout. Both runs gave the same figures,
flat timing and target reports and hold cell table. Commits after f10114b
change documents and run records, and one exports the flow's home folder
from the make include to the layout scripts, which read it from the
environment that the release run already had.

2 Sign-off
==========

Both levels give ``SIGNOFF PASS`` with the outline goals, as the last lines
of the two runs show::

    PASS  drc          3 of 3 items passed, 1020 s
    PASS  mutants      2 of 2 items passed, 1205 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS tpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  mutants      2 of 2 items passed, 1997 s
    PASS  drc          3 of 3 items passed, 2481 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable because both runs were made with
``--record``, which wrote their figures to ``runs/signoff.csv``. The timing
of each level alone and of the flat design (the top's netlist with four
copies of the slice's, each with its own parasitics) is listed below. Setup
is taken at SS and hold at FF, which is the worst hold corner in every run.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - ``tpe_slice``
     - ``func``
     - +59.4 ps
     - 0
     - +10.4 ps
   * - ``tpe_slice``
     - ``shift``
     - +6,603.7 ps
     - 0
     - +10.4 ps
   * - ``tpe_top``
     - ``func``
     - +164.8 ps
     - 0
     - +9.6 ps
   * - ``tpe_top``
     - ``shift``
     - +164.6 ps
     - 0
     - +9.6 ps
   * - flat
     - ``func``
     - +52.1 ps
     - 0
     - +0.9 ps
   * - flat
     - ``shift``
     - +153.4 ps
     - 0
     - +0.9 ps

The flat hold minimum lies on a south input, ``arr_data[9]`` into the south
arrival station through its hold cell. The input's minimum delay of 0
counts from a register at the mean ``clk`` arrival, and in the flat design
that mean takes in the slices' registers, so the reference clock arrives at
198.0 ps at FF in place of the top's own mean of 224.8 ps. The top's
sign-off, which holds the budget as the specification sets it, reads
+9.6 ps. The slice's own worst path at SS runs from a read bit of the
counter table's SRAM to a clock gate's enable, and the top's worst in both
modes starts at ``rst_n``, which is bounded to 1,250 ps in both modes.

The bench, coverage and mutants ran in the whole runs with the current
bench, as listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tpe_slice``
     - ``tpe_top``
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught
     - 30 of 30
     - 30 of 30 (2 others proved equivalent, 1 set aside)
   * - control mutants caught
     - 20 of 20 (1 other proved equivalent, 2 set aside)
     - 20 of 20 (1 other proved equivalent)
   * - cells, synthesized and placed
     - 15,914 and 19,087
     - 12,196 and 24,400
   * - die, goal met
     - 16,958.5 um2 (16,958 to 16,959)
     - 88,375.8 um2 (88,375 to 88,376)
   * - static drop VDD, VSS (estimates)
     - 0.18%, 0.24%
     - 1.88%, 1.33%
   * - power at TT, workload run (estimate)
     - 38.61 mW
     - 156.3 mW
   * - DRC deck
     - 258 rules, 0 markers, on 36 of 171 windows
     - 258 rules, 0 markers, on 180 of 897 windows

The DRC deck runs on the command's sample of windows, with the SRAMs as
black boxes (the kit has no layout of them), and the kit has no antenna
rules, so the ``antenna`` check is not applicable.

3 Own checks
============

The project's checks on the same layouts all passed. The targets check
ended as follows::

    PASS  SLVT share overall                 1.2% of 100748 cells (at most 35%)
    PASS  slice unloaded cells               0 cells drive nothing, 17 spare outputs of loaded cells
    PASS  top unloaded cells                 0 cells drive nothing, 4 spare outputs of loaded cells
    PASS  static drop VDD                    2.06% = slice 0.18% + top 1.88% (at most 3%)
    PASS  static drop VSS                    1.58% = slice 0.24% + top 1.33% (at most 3%)
    PASS  boundary skew func_FF u_slice3     26.1 ps between facing registers, insertion 209.4 ps in the slice, 226.8 ps in the spine (at most 30)
    TARGETS PASS: 0 failed

The other checks are listed below with their results.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation
     - all 5 slice chains and all 26 top chains shift as the netlists
       define them
   * - four-state reset, top RTL
     - control outputs known in 600 ``clk`` and 300 ``hclk`` cycles
   * - four-state reset, final netlists of the top and its four slices
     - control outputs of the top and of each slice instance known in 600
       ``clk`` and 300 ``hclk`` cycles; the three cut netlists fail as
       they must
   * - flat timing, four runs
     - pass (section 2)
   * - slice budgets
     - the one set holds in all four placed contexts, 208 group slacks of
       at least 27.2 ps (``u_slice1`` release outputs, hold at FF)
   * - bus plan and south pins
     - regenerated (``doc/bus_plan.rst``, ``doc/south_pins.rst``, 714 pins
       in 32 byte groups)
   * - hold cells
     - every hold cell classed (section 5)

The flat runs find 68 drivers without parasitics, 17 in each slice copy,
and every one has no load: eight read bits of the message-state SRAM that
the slice does not use and nine carry outputs of full adders whose sum
alone is used. Both are unloaded by the design of the cells used.

4 Unloaded repair cell
======================

The earlier routed slice held ``rebuffer1028``, an inverter that drove
nothing. It was made by the timing-driven global placement, whose last
rounds keep their repairs. Until scan is stitched, every scan flop's SI
input reads its own QN, and the placement's repair took that SI for a real
load and buffered it through an inverter pair. Stitching then moved each SI
onto its chain and left six such inverters driving nothing. Timing repair
after the clock tree removed five of them, but not ``rebuffer1028``,
whose driver had three other loads. The stitching step now removes every
combinational cell whose outputs reach no input and no port, repeatedly,
before the place stage legalizes, and the top's stitching does the same
(it found none). The floorplan and scan check and the targets check count
such cells from the DEF. On the earlier layouts the floorplan check failed
as it should::

    FAIL  unloaded cells  6 cells drive nothing, 17 spare outputs of loaded cells: _5047_ (INVx1_ASAP7_75t_R), rebuffer1028 (INVx1_ASAP7_75t_R), ...
    FAIL  unloaded cells  1 cells drive nothing, 17 spare outputs of loaded cells: rebuffer1028 (INVx1_ASAP7_75t_R)

The first line is from the placed slice and the second from the routed
one. With the six inverters gone, the clock tree's and the global route's
repairs chose differently: the slice took 1,067 hold cells in place of
1,229, and its setup slack at SS fell from +84.5 ps to +59.4 ps, with the
worst path now from an SRAM read bit to a clock gate's enable.

5 Hold cells
============

The routed slice holds 1,067 hold cells in 846 chains (86.0 um2), 1,000 of
them from the clock tree stage and 67 from the global route's repair.
``make hold-cells`` classes each chain by the endpoint it pads and times
every such endpoint at FF in both modes. Its table is listed below, with
the skew (capture clock less launch clock), the launch delay and the hold
check as medians in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Mode
     - Cells
     - Chains
     - Area
     - Skew, median (worst)
     - Launch, check
     - Main cause
   * - scan shift hop
     - ``shift``
     - 424
     - 423
     - 31.1 um2
     - 19.9 (29.4)
     - 38.2, 8.9
     - skew (422 chains)
   * - input port to flop
     - ``func``
     - 421
     - 256
     - 37.6 um2
     - 11.7 (18.8)
     - 20.0, 13.6
     - launch delay (135), skew (121)
   * - input port to flop (``scan_en``)
     - ``shift``
     - 1
     - 1
     - 0.1 um2
     - 7.7
     - 8.1, 16.2
     - launch delay
   * - flop to SRAM input
     - ``func``
     - 221
     - 166
     - 17.3 um2
     - -18.6 (-17.1)
     - 60.3, 63.0
     - SRAM hold against launch delay

No flop-to-flop path, SRAM output or output port needed a hold cell. The
scan hops need them because the capture register's clock comes about 20 ps
after the launch register's, which with the 38 ps launch delay, the 9 ps
check and 8 ps of uncertainty leaves less than the 15 ps repair margin. The input ports need them because their minimum input delay
is 0 from the mean clock arrival, which credits none of the top's own
launch delay. The SRAM inputs need them because the SRAM hold check (63 ps
with the derate of the typical-only view) is as long as a register's
launch delay and wire (DR-13). At FF the SRAM's clock comes a median
18.6 ps before the launching register's, where the branch led the register
mean by 47 to 83 ps at SS after the clock tree. Timed without its own cells, 171 chains would miss hold, 542 would
meet it by less than the 15 ps repair margin, and 133 would keep 15 ps or
more. Those 133 (most of them on SRAM inputs) are the first candidates for
the area and power recovery that follows the release. The slack without a
chain is the path's slack less the chain's delay, an estimate that leaves
out the change of load and wire.

6 Hand-off
==========

``make handoff`` wrote nine views and a manifest for each level in
``build/handoff/tpe_slice`` and ``build/handoff/tpe_top``: the GDS, the
abstract LEF, Liberty at SS, TT and FF, the netlist, the SPEF, and an SDC
for each mode. The SDCs are written by OpenROAD from each mode's
constraints on the final layout, with the mean clock arrivals resolved to
reference pins, and source no file. The SHA-256 of each handed GDS equals
that of the GDS that the level's sign-off read, and so do the slice's
abstract and Liberty views that the top's sign-off read. Each level was then read
back in a fresh session for each mode, with the kit's LEF and Liberty, the
slice's views for the top, the handed netlist, SDC and SPEF, as listed
below (SS, ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Cells, unlinked
     - Drivers without parasitics
   * - ``tpe_slice``
     - ``func``
     - +51.9
     - 0
     - +25.3
     - 19,094, 0
     - 17 (at most 17)
   * - ``tpe_slice``
     - ``shift``
     - +6,607.9
     - 0
     - +22.6
     - 19,094, 0
     - 17
   * - ``tpe_top``
     - ``func``
     - +159.5
     - 0
     - +40.5
     - 24,404, 0
     - 4 (at most 4)
   * - ``tpe_top``
     - ``shift``
     - +159.3
     - 0
     - +52.8
     - 24,404, 0
     - 4

The read-back uses the flow's SPEF and sign-off extracts its own, so its
slacks differ from sign-off's by a few ps. It is a check that the views
load and link, not a second sign-off.

7 Checks seen failing
=====================

Each check added for this release was run once on a bad input and failed,
as listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - unloaded cells (floorplan and scan check)
     - the earlier placed and routed slice
     - FAIL naming ``rebuffer1028`` (section 4)
   * - four-state reset on the netlists
     - netlists with the flop behind ``cpl_valid``, ``ahb_readyout`` or a
       slice's ``arr_ready`` fed from its own output
     - each run fails with that output unknown; in every release run
       (``make xprop-netlist-test``)
   * - slice budgets
     - a flat figures file edited to -12.34 ps, a run missing, a file cut
       short, a budget changed in the SDC
     - exit 1 with the cause
   * - south pin table
     - a DEF with one pin removed, two pins swapped
     - exit 1 naming the pin
   * - hold cells
     - a name pattern that matches too few cells, or none
     - exit 2 against the stage summary's count
   * - hand-off read-back
     - a view removed, a netlist cut short, a port renamed in an SDC, the
       layout tool's own shift SDC
     - exit 1 naming the view or the warning

The hold cell script's check that its classes sum to every cell was not
itself seen to fail.

8 Open and unchecked
====================

- DR-19 stays open: the third attempt is in the run record of the release
  stations. The route has no overflow.
- The slice clocks arrive 18 to 21 ps before the spine's registers that face
  them, because the top's clock stage keeps a slice delay buffer (about
  26 ps) only while the port registers stay no later than the spine's mean.
  The worst facing pair reads 26.1 ps at FF against 30 ps.
- The top's VDD drop is 1.88% against its 2.0% share, up from 1.62% in the
  earlier clean pass, with the total power unchanged. Its worst point is
  still a port buffer on the south edge, and this top holds 283 more hold
  cells (4,070). The rise was not analysed further. Both drops are
  estimates, since each SRAM is taken at 3 mW from its typical-only view.
- SRAM paths, power and drop rest on typical-only views, and the SRAMs are
  empty cells in the GDS. The DRC deck ran on a sample of windows (section
  2).
- The flat hold minimum of +0.9 ps lies on a south input whose budget
  counts from the flat design's mean arrival (section 2).
