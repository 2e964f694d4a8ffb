.. ============================================================================
.. release15.rst : release 1.5, the counter slot's release turns
.. ============================================================================

=====================================
Release 1.5 and the slot's turns
=====================================

1 Change
========

Release 1.4 let a repeated release take the counter slot ahead of every other
request. With the bursts of two counters due together, each result was still
due in every cycle, so the releases of the two counters alternated in K1 and
held the slot for as long as both bursts lasted. The increment queue stayed
full, the egress refused the scoreboard's events, and ``arr_ready`` fell: on
the 1.4 RTL, 122 arrivals of different messages of one slice took 283 cycles
against 2N + 16 = 260, and 5 of them took 57 cycles against 26 (slice unit
bench, case ``arrival_rate_two``).

In release 1.5 a release never takes the cycle after another release while a
configuration access, a post or an increment can go. A repeated release that
yields is parked in a park of 4 counters, which is served first in, first out
in release cycles that no repeated release wants, and a post to a parked
counter waits until the park has released it. A counter that finds the park
full is found again by a sweep of all 256 counters in cycles in which no other
change waits (Caxito-TPE specification, section 3.3, and interface, section
7.4). The revision byte is 0x05 (ID 0x54504505). The same cases on the 1.5 RTL
give the figures below.

.. list-table::
   :header-rows: 1

   * - Slice unit bench case
     - Release 1.4
     - Release 1.5
   * - ``arrival_rate_two`` (2 counters of 30)
     - 283 cycles, window +31
     - 234 cycles, window -18
   * - ``arrival_rate_three`` (3 of 20)
     - 266 cycles, window +12
     - 236 cycles, window -18
   * - ``arrival_rate_four`` (4 of 15)
     - 283 cycles, window +27
     - 239 cycles, window -17
   * - ``arrival_rate_eight`` (8 of 7)
     - 279 cycles, window +15
     - 251 cycles, window -13
   * - ``arrival_rate_walker`` (a post to a parked counter)
     - not run
     - 234 cycles, window -18 (254 and +2 without the wait for the park)
   * - longest configuration access under bursts
     - 57 cycles
     - 4 cycles

The window figure is the worst excess of any part of the stream over its own
2N + 16 bound. The design review of the change raised SL-01 to SL-05
(Caxito-TPE plan review), of which SL-02 led to the post's wait for the park.

2 Layout
========

The first layouts of the new RTL (a759e52) put the slice at 53.7% against
53% within 0.51. Synthesis had rebuilt the store's list lookups as AND-OR
trees, and each store entry's 26 gated registers then spread over 44 um at
the median (32 um in release 1.4). With 20 um leaf clusters the clock tree
split every entry into 4 to 6 leaves: 662 clock buffers (385 in 1.4), 65
entry gates sized up to ICGx8DC at 0.70 um2 (19), and 472 shift hold cells
(82) for the larger skew between scan neighbours. Leaf clusters of 30 um and
the double-cell clock gates barred (``flow/tpe_slice/config.tcl``) brought the
same netlist to 53.4%, and the top's boundary skew to 20.2 ps at SS.

The first recorded run (14eb54f) passed all four sign-off configurations but
failed the slice budget check: the top gave ``rst_n`` 72.2 ps at FF at
``u_slice1``, 7.8 ps before the slice's minimum of 80 ps (118.7 ps in release
1.4). The reset's minimum is now 25 ps, the arrival less the 45 ps margin of
the specification's rule (section 7.1). Rebuilt with it, the top gives the
reset 119.2 ps at FF, and every input group holds its minimum with at least
39.9 ps.

3 Runs
======

The recorded run was ``make signoff SIGNOFF_ARGS=--record RUN_NAME='release
1.5 run'`` from a clean checkout of 915795f with an empty build folder, in
62 min 31 s at 4 threads a tool, followed by ``make handoff`` in 5 min 48 s.
The four sign-off runs gave these last lines.

.. code-block:: text

    SIGNOFF PASS tpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpe_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tpe_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project checks, tables, unit benches and tests passed, and the make
stopped at its last step, the baseline's boundary skew report:

.. code-block:: text

    miss: SS u_slice2 pair skew 20.8 ps here, 23.8 ps flat
    worst pair skew 22.3 ps (limit 30, within)
    agreement with flat timing within 3 ps FAIL

The report reads each level in a session of its own and takes arrivals
midway between early and late, and the cause of the 3.0 ps gap on this
layout was not traced. Flat timing, which the targets check judges, gives
23.8 ps at SS and 22.9 ps at FF against 30 ps. The rows and tables of the run
were committed at 5c14a09, and no release run was made.

4 Figures
=========

The main figures of each grade are listed below beside release 1.4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - 1.5 at 800 MHz
     - 1.5 at 1 GHz
   * - slice setup at SS / hold, every corner (sign-off)
     - +57.3 / +4.7 ps
     - +60.9 / +13.6 ps
     - +60.9 / +13.6 ps
   * - top setup at SS / hold (sign-off)
     - +280.0 / +9.9 ps
     - +260.2 / +7.8 ps
     - +115.3 / +7.8 ps
   * - flat, functional mode, setup at SS / hold at FF
     - +252.6 / +7.4 ps
     - +232.6 / +5.7 ps
     - +60.4 / +5.7 ps
   * - flat, scan shift, setup at SS
     - +543.6 ps
     - +584.1 ps
     - +334.1 ps
   * - slice budgets, least group slack / least minimum margin
     - 16.1 / 27.9 ps
     - 22.3 / 36.4 ps
     - as at 800 MHz
   * - boundary skew, worst pair at SS / FF (flat)
     - 26.6 / 19.6 ps
     - 23.8 / 22.9 ps
     - same layouts
   * - static drop, VDD / VSS sums (estimates)
     - 0.84 / 0.88%
     - 0.84 / 0.91%
     - 1.04 / 1.13%
   * - power at TT on the workload, slice / top (estimates)
     - 24.35 / 99.22 mW
     - 24.38 / 99.44 mW
     - 30.12 / 122.80 mW
   * - slice utilization, cell area
     - 53.2%, 3,172.4 um2
     - 53.5%, 3,210.9 um2
     - same layout
   * - cells synthesized, slice / top
     - 16,174 / 12,228
     - 16,240 / 12,236
     - same netlists
   * - cells placed, slice / top
     - 19,257 / 19,621
     - 18,851 / 19,639
     - same layouts
   * - slice clock buffers / hold cells
     - 396 / 584
     - 363 / 381 (225 SRAM inputs, 118 scan, 38 inputs)
     - same layout
   * - top hold cells (south inputs, scan)
     - 470 (407, 63)
     - 535 (489, 45)
     - same layout
   * - SLVT share, slice / top / overall
     - 3.8 / 2.3 / 3.5%
     - 2.1 / 2.5 / 2.1%
     - same layouts
   * - latency, completion / release (bench)
     - 8 / 12 cycles
     - 8 / 12 cycles
     - 8 / 12 cycles
   * - coverage and mutants of the slice configurations, with the extra
       benches / main bench alone
     - 100%, 30 of 30, 20 of 20
     - 100%, 29 of 30, 19 of 20 / 98.8%, 28 of 30, 17 of 20
     - as at 800 MHz

5 What failed or was not run
============================

* The first layouts failed the utilization target, and the first recorded run
  failed the slice budget check on the reset (section 2). Both were mended
  before the recorded run whose figures are given here.
* A post to a counter outside the slot's two newest words costs the table's
  port a read and a write, as an increment does, so posts to several counters
  slow an arrival stream: 60 posts on 16 counters beside 120 arrivals took
  334 cycles against 256 on both the 1.4 and the 1.5 RTL (SL-01). No change
  was made, the interface states it, and the case is not in CI since it fails.
* Under a steady stream of arrivals of different messages a counter that
  found the park full waits until the stream pauses (SL-03), and each sweep
  step writes its word back (SL-04).
* Two mutants of the new logic survive every bench: one that flips bit 1 of
  the sweep's count, which changes no output since the count is only
  compared with zero and still reaches it after 256 steps, and one that
  stops the park's check for a counter already parked, which only moves
  timing within the stated bounds. At a release, when the extra benches do
  not count, the slice configurations catch 28 of 30 mutants and 17 of 20
  control mutants (bars 26 and 14), and the release queue's full branch and
  the park and sweep lines are left to the extra benches.
* The first CI run after the recorded run failed the floorplan check: a
  flop's QN net on the placed slice fed both an inverter of its function and
  the repair buffer in front of the next scan input, and the check, which
  followed a single buffer only, ended chain 4 after 379 of its 914 flops.
  The check now follows every buffer and inverter a few cells deep, finds
  the five chains whole, and still fails on a copy of the DEF with one scan
  input taken off its net. The layouts did not change.
