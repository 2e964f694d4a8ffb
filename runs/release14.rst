.. ============================================================================
.. release14.rst : release 1.4, the 1.3 function at 800 MHz and 1 GHz
.. ============================================================================

================================
Release 1.4 at two speed grades
================================

1 Changes
=========

Release 1.4 is a new implementation from the RTL of the release 1.3
function, with ID 0x54504504, closed for 1 GHz and signed off on one set of
layouts at 800 MHz (``tpe_slice``, ``tpe_top``) and at 1 GHz
(``tpe_slice_1ghz``, ``tpe_top_1ghz``). The ECO 2 patches of release 1.3
are applied to ``rtl/``, ``tb/``, ``model/`` and ``tests/unit/``, and the
case generator writes ``tests/cases`` again. The revision byte is the only
RTL change. The 1 GHz what-if on the release 1.3 layouts found every failing
path inside the slice, 15 to 26 cells deep with most of its delay in cells,
and the first 1 GHz layouts closed every class by sizing and threshold
voltage (run record "1 GHz what-if on release 1.3"), so no path needed an
RTL change and no cycle count changed.

The mode files of both levels and grades are written from one table
(``constraints/grades.toml``). The layouts are built with the 1 GHz files.
Each slice port keeps 350 ps of an input path and 400 ps of an output path
at both grades (650 and 600 ps of delay at 1 GHz, 900 and 850 ps at
800 MHz), and the minimum input delays stay those of release 1.2, since the
set that the specification's rule gave from the first 1 GHz layouts did not
hold on the layouts built with it (Caxito-TPE specification, section 7.1).
The flow now keeps the scan input buffers from the repairs, which removed
two of them on another netlist and stopped the clock stage.

2 Runs
======

The recorded run was ``make signoff SIGNOFF_ARGS=--record RUN_NAME='release
1.4 run'`` from a clean checkout of 2215078 with an empty build folder, in
47 min 30 s at 4 threads a tool, followed by ``make handoff`` in
5 min 18 s. Its ``runs/signoff.csv`` rows and generated tables were
committed at 5a067d4, the release commit. The release run from 5a067d4 is
given in section 7. Every figure below is from the recorded run, and the
release 1.3 figures are those of its release run at 652141d.

3 Verdicts
==========

The four configurations gave ``SIGNOFF PASS``, as the runs' last lines show.

.. code-block:: text

    SIGNOFF PASS tpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpe_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tpe_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Each top's ``levels`` check read its own grade's slice run, which its slice
macro names. Every project check passed at both grades: flat timing in both
modes at SS and FF, the slice budgets in all four placements, the targets,
scan shift through every chain, the four-state reset on the RTL and on the
final netlists, the bus plan, the hold-cell and power tables, the cells by
threshold voltage, the unit benches, the revision, SRAM clock gate, bridge
mutant and equivalence tests, and the hand-off with its read-back under
both grades' constraints and the spare lists.

4 Figures
=========

The main figures of each grade are listed below beside release 1.3's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - 1.4 at 800 MHz
     - 1.4 at 1 GHz
   * - slice setup at SS / hold at FF (sign-off)
     - +78.1 / +6.0 ps
     - +57.3 / +6.8 ps
     - +54.3 / +6.8 ps
   * - slice hold, every corner
     - +6.0 ps
     - +4.7 ps (SS)
     - +4.7 ps (SS)
   * - top setup at SS / hold at FF (sign-off)
     - +210.3 / +7.9 ps
     - +280.0 / +9.9 ps
     - +133.9 / +9.9 ps
   * - flat, functional mode, setup at SS / hold at FF
     - +61.7 / +6.8 ps
     - +252.6 / +7.4 ps
     - +51.0 / +7.4 ps
   * - flat, scan shift, setup at SS
     - +493.5 ps
     - +543.6 ps
     - +293.6 ps
   * - worst flat setup path
     - state SRAM to ``stat_duplicate`` (ECO path)
     - ``scan_out[14]``
     - counter SRAM to ``u_defer.g_entry[11]`` clock-gate enable
   * - slice budgets, least group slack / least minimum margin
     - 19.4 / 7.2 ps
     - 16.1 / 27.9 ps
     - 16.1 / 27.9 ps
   * - boundary skew, worst pair at SS / FF
     - 23.5 / 21.3 ps
     - 26.6 / 19.6 ps
     - 26.6 / 19.6 ps
   * - static drop, VDD / VSS sums (estimates)
     - 0.86 / 0.88%
     - 0.84 / 0.88%
     - 1.04 / 1.09%
   * - power at TT on the workload, slice / top (estimates)
     - 24.42 / 99.62 mW
     - 24.35 / 99.22 mW
     - 30.08 / 122.51 mW
   * - slice utilization, cell area
     - 52.8%, 3,092.1 um2
     - 53.2%, 3,172.4 um2
     - same layout
   * - cells synthesized, slice / top
     - 15,144 / 12,213
     - 16,174 / 12,228
     - same netlists
   * - cells placed, slice / top
     - 17,803 / 19,523
     - 19,257 / 19,621
     - same layouts
   * - SLVT share, slice / top / overall
     - 0.6 / 2.1 / 0.9%
     - 3.8 / 2.3 / 3.5%
     - same layouts
   * - latency, completion / release (bench)
     - 8 / 12 cycles
     - 8 / 12 cycles (10.0 / 15.0 ns)
     - 8 / 12 cycles (8.0 / 12.0 ns)

The slice's setup at 800 MHz is that of its port paths. Its ports keep the
same time inside the slice at both grades, so its worst path at 800 MHz is
only 3 ps better than at 1 GHz, while flat timing has 202 ps more at
800 MHz.

5 Threshold voltage, hold cells and power
=========================================

Synthesis maps for the 1 GHz constraints, and the repairs then trade SLVT
for LVT and RVT once timing closes. The shares of each level's logic cells
at every stage are listed below (``make vt-shares``).

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis
     - Placement
     - Clock tree
     - Final
   * - ``tpe_slice``, LVT / SLVT
     - 9.0 / 8.6%
     - 8.0 / 9.0%
     - 11.2 / 9.3%
     - 10.2 / 3.8%
   * - ``tpe_top``, LVT / SLVT
     - 2.9 / 0.3%
     - 1.6 / 0.1%
     - 2.0 / 2.2%
     - 1.9 / 2.3%

The hold cells and the power by group are listed below against release
1.2, from ``make baseline`` and the power tables of both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.4
   * - slice hold cells (SRAM inputs, scan, other)
     - 391 (276 SRAM inputs)
     - 584 (494 SRAM inputs, 82 scan, 8 other)
   * - top hold cells (south inputs, scan)
     - 520 (401 south inputs)
     - 470 (407 south inputs, 63 scan)
   * - slice's own cells at 800 MHz / 1 GHz
     - 1.231 mW
     - 1.160 / 1.425 mW
   * - top's own cells at 800 MHz / 1 GHz
     - 1.925 mW
     - 1.811 / 2.189 mW
   * - top's clock tree at 800 MHz / 1 GHz
     - 0.802 mW
     - 0.693 / 0.849 mW
   * - each SRAM, fixed figure for the drop
     - 3 mW
     - 3 mW / 3.75 mW

The slice's cell area grew by 80.3 um2 against release 1.2, inside the
budget of about 120 um2 that the fixed outline leaves at 53% within half a
point.

6 Weaknesses of release 1.3
===========================

Each weakness listed at release 1.3 was looked at again on these layouts.

.. list-table::
   :header-rows: 1

   * - Weakness
     - Release 1.3
     - Release 1.4
   * - boundary skew margin at SS
     - 6.5 ps
     - 3.4 ps (26.6 ps at ``u_slice1``); the clock stage of release 1.2 is
       unchanged and was not tuned for the new slice tree
   * - south input hold chains
     - 401 cells, 377 needed
     - 407 cells, 339 failing without their chain; the south taps still
       lead by about 25 ps
   * - slice SRAM input chains
     - 276 cells
     - 494 cells, 197 of them failing without their chain; the SRAM
       branch's lead over the registers is that of release 1.2, and the
       cause of the 218 more cells was not traced
   * - top clock tree power
     - 0.802 mW against 0.695 mW
     - 0.693 mW at 800 MHz, closed
   * - ``rst_n`` to the slices
     - no constraint at the top
     - still none; flat timing gives the reset at least 327.3 ps of setup
       slack at 1 GHz and the slice budget check 38.7 ps above its minimum
   * - DR-19, release stations kept from their pins
     - open
     - open, no attempt in this spin

7 Release run
=============

The release run is recorded in the README, section 3.3.

8 What failed or was not run
============================

* The first development run of ``make signoff`` stopped after the slice
  runs, since a run without ``--record`` fails its record check on new
  layouts and the make stopped there, so the tops were first signed off in
  the recorded run.
* The minimums of the specification's rule were tried and did not hold on
  the layouts built with them (section 1).
* One mutant of the bridge survives the locked bench at 1 GHz only: the
  core reset left out of ``resync_ack`` (``tpe_cdc_bridge.sv``, line 208).
  The bench's case ``core_reset_during_resync`` counts ``clk`` edges, and
  at 1.0 ns against 2.5 ns the extra cycle ends before ``hresetn`` is
  sampled high. The top unit bench now sweeps the reset against ``hclk`` at
  both periods and catches it, and ``make bridge-mutant-test`` sees that.
  The sign-off's mutant check of ``tpe_top_1ghz`` gives 29 of 30, inside
  its bar of 26, and the mutant stays a listed miss, since the locked bench
  can't change.
* No RTL change was made for the grade, so the RTL restructurings of the
  bank loop, the ingress and the counter and store paths that could add
  margin were not taken.
