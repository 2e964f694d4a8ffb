.. ============================================================================
.. release12.rst : recorded run of release 1.2
.. ============================================================================

========================
Release 1.2 recorded run
========================

1 Runs
======

Release 1.2 is a new implementation of the function of release 1.1 at the
same outlines and interfaces, with fewer hold cells, less power, spare cells
and a metal-programmable revision byte (ID 0x54504502). The changes are
recorded in "RTL changes of release 1.2", "Slice layout flow for release
1.2" and "Top layout flow for release 1.2". This record gives the recorded
whole run of the integrated sources and the two changes that it called
for. The runs below were made at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Steps
     - Outcome
   * - integration build
     - b469e62
     - slice and top layouts, flat timing and targets on the merged
       branches
     - with the slice's larger leaf clusters the boundary skew read 31.9 to
       36.8 ps at SS; taken back (section 2.4)
   * - recorded run
     - 5ab498d
     - ``make signoff SIGNOFF_ARGS=--record RUN_NAME='release 1.2 run'``
       from a clean checkout with an empty build folder, 75 min 31 s
     - slice ``SIGNOFF PASS``; top ``SIGNOFF FAIL`` on ``electrical``
       alone; the targets failed on the boundary skew at ``u_slice2``
   * - skew trials
     - 5ab498d with trial changes
     - four changes of the top's clock stage on the recorded run's slice,
       judged by flat timing and targets
     - the south taps' placement found as the cause (section 2.6)
   * - recorded run, top continued
     - 3e434de
     - the same checkout moved to 3e434de; ``make signoff-top
       SIGNOFF_ARGS=--record``, then the project's checks, tables, unit
       benches, baseline and spare list. The slice's stages and sign-off
       were not redone, since no input of theirs changed
     - both levels ``SIGNOFF PASS``; every project check passes, the targets with them

   * - hold stage trial
     - 3d2b9da on a copy of the continued run's build
     - the top's hold stage again with the extracted routes kept through
       its slew mend, then its final stage and views, and sign-off
       ``--only timing``
     - hold at FF +7.9 ps in place of +0.2 ps, ``electrical`` passes (section 2.7)
   * - recorded run at 3d2b9da
     - 3d2b9da
     - ``make signoff SIGNOFF_ARGS=--record RUN_NAME='release 1.2 run'``
       from a clean checkout with an empty build folder, 50 min 22 s
     - both levels ``SIGNOFF PASS``; every project check passes, the
       targets with them; the slice's layout and figures equal those of
       the run at 5ab498d

   * - release run at 9a4318d
     - 9a4318d
     - ``make signoff RELEASE_RUN=1 RUN_NAME='release 1.2 run'`` and ``make
       handoff RELEASE_RUN=1`` from a clean checkout with an empty build
       folder, 43 min 26 s and 1 min 32 s
     - both levels ``SIGNOFF PASS`` with ``--release``, the record check
       passing; the table comparison failed, so the unit benches, tests and
       baseline did not run, and the hand-off failed at the slice's
       read-back (section 2.8)
   * - release run
     - 6b52776
     - the same commands from a clean checkout with an empty build folder,
       45 min 39 s and 2 min 51 s
     - both levels ``SIGNOFF PASS`` with ``--release``, the record check
       passing; every project check, the table comparison and its test,
       the unit benches, tests and baseline pass; the hand-off and its
       read-back pass, its manifests name 6b52776 and the checkout stays
       clean (section 3.1)

Every figure below is from the recorded run at 3d2b9da unless a row names
another. Its slice is the slice of the recorded run at 5ab498d, figure for
figure.

2 Changes
=========

2.1 RTL
-------

Each SRAM is clocked through a clock gate opened by its own chip enable,
each word of the release queue through a clock gate opened by its write
enable, and ID bits 7:0 come from a TIEHI and a TIELO cell for each bit.
The bench, coverage and mutants pass on the RTL, with the top's control
mutant 110 still the one equivalent survivor.

2.2 Slice flow
--------------

The kit's delay cells serve hold repair alone, scan shift has a hold margin
of its own (10 ps), the chains are stitched again by clock arrival once the
tree stands, the slice's minimum input delay is set by port group, each
SRAM's clock gate stands on its branch ahead of its buffer with the branch
aimed 64 ps ahead of the registers, and 16 spare clusters stand east of the
macro band.

2.3 Top flow
------------

Hold is repaired on the extracted routes in a stage of its own after
detailed routing, the delay cells serve hold repair alone, the south
stations' clock gates take taps of their own about 25 ps earlier, the
chains are stitched again by clock arrival, the spine's rows start 0.54 um
higher, the slice pin delay buffers are judged by the worst pair at SS and
FF, 8 spare clusters stand along the spine, and the 16 ID tie cells are
kept from link on and fixed beside their read data registers.

2.4 Slice leaf clusters taken back
----------------------------------

The slice flow's leaf clusters of 40 registers over 30 um at a 55 ps slew
aim put the slice's registers 26 ps later behind its clock pin. The top's
tree reaches each slice pin early by the slice's insertion, so the spine
went later with it, and the boundary skew read 31.9 to 36.8 ps at SS on
the integration build::

    FAIL  boundary skew func_SS u_slice3     36.8 ps between facing registers, insertion 367.1 ps in the slice, 344.7 ps in the spine (at most 30)

The clusters went back to 24 over 20 um at the builder's own aim (b469e62).
With them, global route left one gcell edge near x 62, y 81 um a track over
at the 8% reserve, and the reserve is now 6%.

2.5 Slew of scan_en's tree
--------------------------

The recorded run's top failed ``electrical`` on the tree of ``scan_en``::

    fail slew/func/SS: 9 pins over; worst u_slice0/scan_en 0.4409 ns (at most 0.2961), rebuffer213/A 0.449 ns (at most 0.32)

A BUFx2 at the port drove the net to the slices, and no repair saw it,
since the net of a port under case analysis is left alone and the route
stage runs no design repair. A design repair on the extracted routes would
add some 1,800 buffers for edge rates that no limit asks for. The top's
hold stage now takes each driver of a net over a slew limit in either
mode, with ``scan_en`` and ``test_mode`` free, to the next larger drive of
its kind before it repairs hold (07a99e7). On the continued run it resized four cells
in two rounds::

    slew: rebuffer1 from BUFx2_ASAP7_75t_R to BUFx3_ASAP7_75t_R
    slew: _4723_ from INVx1_ASAP7_75t_R to INVx2_ASAP7_75t_R
    slew: test_mode_buffer11349 from BUFx4_ASAP7_75t_R to BUFx5_ASAP7_75t_R
    slew: rebuffer1 from BUFx3_ASAP7_75t_R to BUFx4_ASAP7_75t_R

2.6 South taps and the boundary skew
------------------------------------

The recorded run's targets failed at ``u_slice2`` alone, with 31.6 ps at
SS and 30.6 ps at FF against 30 ps. The worst pair was ``post_data[240]``,
from ``u_post_dispatch.u_station.out_data[240]`` at 377.2 ps to
``u_slice2/u_defer.post_word[240]`` at 345.7 ps. Traced through the flat
run, the spine's facing registers fell into two groups under
``clkbuf_4_0_0_clk``: 1,640 of them at 372.4 to 385.7 ps and 1,355 at
351.1 to 359.3 ps, where the fresh build's were all within 321.0 to 331.6
ps. Each south tap buffer had been placed at its gates in the pin field,
far from the trunk net that it joined, so it hung a long branch on a trunk
after the tree was balanced::

    south tap 0: 2 gates from clknet_leaf_14_clk to clknet_5_1_0_clk, 43.1/28.4 ps earlier
    south tap 1: 2 gates from clknet_leaf_6_clk to clknet_4_0_0_clk, 56.4/31.2 ps earlier

Each tap now stands at the pin of its net nearest to its gates (3e434de).
Four trials on the recorded run's slice judged the change.

.. list-table::
   :header-rows: 1

   * - Trial
     - Boundary skew SS (slices 0 to 3)
     - Boundary skew FF
     - Flat hold FF
   * - recorded run
     - 24.1, 23.6, 31.6, 28.1 ps
     - 22.8, 23.1, 30.6, 29.0 ps
     - +2.0 ps
   * - tap beside its net's driver
     - 24.0, 12.4, 27.3, 23.2 ps
     - 13.1, 13.6, 22.0, 20.2 ps
     - +0.7 ps, 727 hold cells, the taps' lead fell to 20 ps
   * - the same with a pair rule lag of 2 ps
     - 23.5, 13.2, 17.5, 22.4 ps
     - 13.5, 14.0, 13.5, 11.9 ps
     - func SS failed on the slices' ``rst_n`` budget (848 ps against 750)
   * - tap at its net's pin nearest its gates
     - 23.5, 12.3, 16.6, 23.5 ps
     - 13.9, 14.4, 13.7, 21.4 ps
     - +6.7 ps

The second trial showed that nothing in the top's constraints holds
``rst_n`` to the slices' input budget, so a setup repair may size its
chain down. It is listed in section 8.

2.7 Hold repair on the extracted routes
---------------------------------------

The continued run's top passed sign-off with +0.2 ps of hold at FF, on
``scan_in[24]`` into ``g_egress[3].u_cpl_station.out_valid`` SI, where the
hold stage had read +5.3 ps after its repair with a margin of 10 ps. The
stage read that path at +5.2 ps on the extracted routes before its repair,
and the shift pass left it: the slew mend of section 2.5 ended each round
with an estimate from the global route, which replaced the extracted
parasitics, so the repair judged every path on the global route's wires.
Its shift pass began with 8.0 ps as the worst slack, at
``g_egress[3].u_rel_station.out_data[245]`` SI, and ended at 10.1 ps.

The mend now reads the extracted routes again after its resizes, since
only masters changed and every net keeps its wire (3d2b9da). On a copy of
the continued run's build, the hold stage's shift pass then began with
5.9 ps at ``g_egress[3].u_cpl_station.out_valid`` SI and ended at 10.1 ps.

It added 13 shift hold cells in place of 19, resized three drivers for
slew in one round in place of four in two (``rebuffer1`` stays a BUFx3),
and read +10.1 ps at FF after the incremental route. Sign-off's timing
group on that build passed, ``electrical`` with it, with hold at FF
+7.9 ps and setup +210.3 ps.

2.8 Release run at 9a4318d
--------------------------

The first release run signed off both levels with ``--release`` and the
record check, on layouts equal to the recorded run's, and then stopped at
the comparison of its generated tables with the committed copies::

    FAIL slice_budgets.rst: differs beyond its run and commit
    -.. 1.2 run at commit <commit> with uncommitted changes. Edit the script,
    -.. not this file.
    +.. 1.2 run at commit <commit>. Edit the script, not this file.

The recorded run writes its ``runs/signoff.csv`` rows before the tables,
so the committed copies always name their commit with uncommitted
changes, and the release run's never do. The comparison now takes the mark
in a committed copy as part of the commit, with the comment markers that
the longer line moved, and fails a generated copy that carries it
(6b52776). Its test plants the mark as well as a changed figure.

Its hand-off failed at the slice's read-back, which allows the 17 unloaded
drivers of the release 1.0 slice::

    mode   corner  setup WNS  setup TNS   hold WNS    cells unlinked unannotated
    func   SS           76.6        0.0       12.1    17810        0         240
    miss: func: [WARNING STA-0361] net 'NULL' not found.

The outputs of the spare cells stand on no net, and the read-back asked
for the loads of a net that was not there. Its warnings also kept the
count against the limit out of the report. It now counts the outputs of
spare cells and of the unused tie cell of each ID bit apart, fails any
other output on no net, and keeps the limits of 17 and 4 for the rest
(dfbae8d). On copies of the recorded run's views both levels pass, with 16
and 4 unloaded drivers and 224 and 120 spare outputs, and a slice netlist
with one port buffer's output cut off fails on that buffer.

3 Sign-off
==========

Both levels give ``SIGNOFF PASS`` with the locked limits in the recorded
run at 3d2b9da::

    SIGNOFF PASS tpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check is not applicable, since the run was made with
``--record``, and the run was not made with ``--release``.

3.1 Release run
---------------

The release run at 6b52776 signed off both levels with ``--release`` and
the record check, which compared its main figures with the recorded run's
rows of ``runs/signoff.csv``::

    SIGNOFF PASS tpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal those of the recorded run, and so do its tables, which
the comparison found the same as the committed copies apart from their
commits::

    slice_budgets.rst: 522 lines against 523 committed; commits 6b52776174fe against 3d2b9daa72f4, on lines [5, 36] and [5, 37]; the committed copy marks uncommitted changes
    same  slice_budgets.rst
    same  south_pins.rst
    same  bus_plan.rst
    documents PASS: 3 compared

The hand-off holds the views of both levels by mode and corner, the spare
lists and their pictures. Every manifest row names
6b52776174fed91f609c2ec36d373387ca6b7e75, ``git status`` was empty after
the run, and the GDS of each level in the hand-off equals the GDS that
sign-off read. The read-back of the views in a fresh timing session gave
the figures below at SS, with the flow's SPEF (sign-off extracts its own).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS
     - Hold WNS
     - Cells
     - Unloaded drivers, spare outputs
   * - ``tpe_slice``
     - ``func``
     - +76.6 ps
     - +12.1 ps
     - 17,810
     - 16, 224
   * - ``tpe_slice``
     - ``shift``
     - +6,651.1 ps
     - +31.3 ps
     - 17,810
     - 16, 224
   * - ``tpe_top``
     - ``func``
     - +213.7 ps
     - +37.1 ps
     - 19,527
     - 4, 120
   * - ``tpe_top``
     - ``shift``
     - +498.8 ps
     - +45.2 ps
     - 19,527
     - 4, 120

``make spare-list-test`` on the same build failed as it must, on
``spare_05_nand2_b is missing from the DEF or not placed``.

The figures are compared below with the release run of 1.1 (43c0332) and
the fresh build run (cf7e82b). Setup is taken at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Fresh build
     - Release 1.2 recorded run
   * - slice setup, hold
     - +50.3, +10.6 ps
     - +73.3, +10.2 ps
     - +83.1, +6.9 ps
   * - top setup, hold
     - +164.8, +9.6 ps
     - +222.1, +8.6 ps
     - +210.3, +7.9 ps
   * - flat func setup (SS), hold (FF)
     - +41.7, +1.0 ps
     - +64.0, +6.7 ps
     - +80.9, +6.7 ps
   * - flat shift setup (SS), hold (FF)
     - +153.4, +1.0 ps
     - +382.7, +6.7 ps
     - +493.5, +6.7 ps
   * - boundary skew, SS and FF (worst pair)
     - 23.8, 26.1 ps
     - 19.5, 21.7 ps
     - 23.5, 21.4 ps
   * - cells placed, slice and top
     - 19,098 and 24,405
     - 19,557 and 21,332
     - 17,803 and 19,523
   * - synthesized cells, slice and top
     - 15,822 and 12,182
     - 15,822 and 12,182
     - 15,078 and 12,228
   * - hold cells, slice and top
     - 1,067 and 4,070
     - 1,406 and 2,454
     - 391 and 520
   * - slice utilization
     - 53.1%
     - 53.3%
     - 52.8%
   * - SLVT share, slice and top
     - 1.1%, 1.5%
     - 4.0%, 1.7%
     - 0.6%, 2.1%
   * - static drop VDD, VSS (slice plus top)
     - 2.06%, 1.57%
     - 1.36%, 1.38%
     - 0.86%, 0.88%
   * - power, slice and top (TT, workload)
     - 38.61, 156.29 mW
     - 38.60, 156.22 mW
     - 24.42, 99.62 mW
   * - cells' own power, slice and top
     - not split
     - 1.621, 1.804 mW
     - 1.231, 1.925 mW
   * - slice budgets, least group slack
     - not split
     - 25.4 ps
     - 19.4 ps
   * - mutants, all and control (slice; top)
     - 30/30, 20/20; 30/30, 19/20
     - 30/30, 20/20; 30/30, 19/20
     - 30/30, 20/20; 30/30, 19/20

The top's hold slack of +7.9 ps at FF is the south input ``rel_ready``
into ``u_io_south.u_rel_station.skid_valid`` D, behind its hold chain, and
flat timing's worst hold is the same path at +6.7 ps in both modes. The
scan input ``scan_in[24]``, at +0.2 ps in the continued run, is no longer
among sign-off's worst hold paths (section 2.7). The slice's worst setup path now ends at a defer entry's clock gate
enable (``u_slice2/u_defer.g_entry[40].u_entry_gate.u_icg/ENA``, +80.9 ps
flat). The top's cells draw more power than in the fresh build, mainly in
the clock tree (0.802 against 0.695 mW), whose south taps are BUFx8 cells
on trunk nets.

4 Recovery
==========

The recovery plan of the run record "Fresh build of the 1.1 function and
recovery baseline" (section 7) gave each class an expected saving. The
table gives it beside the measured one. Hold cells are those of the hold
tables (``make hold-cells``, ``make hold-cells-top``). Power is at TT on
the workload, from each level's sign-off power run and
``scripts/power_groups.py``, with each SRAM's Liberty power apart from the
cells' (FD-05). The SRAM figures rest on the SRAMs' abstract, typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - Class
     - Fresh build
     - Change
     - Expected
     - Measured
   * - top, slice to flop chains
     - 1,202 (all spare)
     - hold repaired on extracted routes after detailed routing
     - -1,200
     - 0 (-1,202)
   * - top, delay cells taken as buffers
     - 487
     - delay cells free only to hold repair
     - -487
     - 0 (-487)
   * - top, south inputs
     - 378 (376 needed)
     - south stations clocked about 25 ps earlier by taps of their own
     - up to -340
     - 401, 377 needed (+23): the D pin's 12 ps hold and the 8 ps uncertainty exceed the 14 ps port-to-D path, so a lead of about 45 ps would be needed
   * - top, scan shift
     - 364
     - chains by clock arrival, 10 ps shift margin
     - -300
     - 119 (-245)
   * - top, flop to flop
     - 23
     - hold repair on extracted routes
     - not planned
     - 0 (-23)
   * - top, all hold cells
     - 2,454
     - 
     - about -2,300
     - 520 (-1,934)
   * - slice, inputs
     - 627 (527 needed)
     - minimum input delay by port group
     - -400 to -550
     - 3 (-624)
   * - slice, scan shift
     - 498
     - chains by clock arrival, 10 ps shift margin
     - -400
     - 110 (-388)
   * - slice, SRAM inputs
     - 271 (107 spare)
     - delay cells free only to hold repair
     - -150
     - 276 (+5): the SRAM clock gates in the branch took the gain back; with the slice flow's larger leaf clusters the same branch needed 165
   * - slice, flop to flop
     - 10
     - 
     - not planned
     - 2 (-8)
   * - slice, all hold cells
     - 1,406
     - 
     - about -1,100
     - 391 (-1,015)
   * - slice, release queue registers
     - 0.37 mW
     - a clock gate a word
     - -0.35 mW
     - registers 0.687 to 0.332 mW (-0.355)
   * - slice, clock tree
     - 0.741 mW
     - larger leaf clusters
     - -10 to -20%
     - 0.679 mW (-8%); the larger clusters were taken back (section 2.4), and the gain comes from the gated queue and SRAM branches
   * - top, clock tree
     - 0.695 mW
     - larger leaf clusters
     - -10 to -20%
     - 0.802 mW (+15%): not changed at the top, and the south taps add BUFx8 cells on trunks
   * - slice, cells' power
     - 1.621 mW
     - 
     - -0.45 mW
     - 1.231 mW (-0.390)
   * - top, cells' power
     - 1.804 mW
     - 
     - -0.15 mW
     - 1.925 mW (+0.121)
   * - slice, SRAMs' Liberty power (estimate)
     - 15.98 mW
     - each SRAM clock gated by its chip enable
     - about -14 mW
     - 2.19 mW (-13.79)
   * - top VDD drop (estimate)
     - 1.18%
     - a via stack at the spine's bottom rail
     - about 1.13%
     - 0.72% at the slices' supply points; the bottom rail no longer the worst point
   * - boundary skew at FF
     - 21.7 ps
     - worst pair judged at SS and FF
     - about 17 ps
     - 21.4 ps at FF, 23.5 ps at SS


5 Spares and revision byte
==========================

``make spare-list`` read both final layouts and their netlists and found
every cell, and ``make spare-list-test`` failed as it must on a copy of the
slice's DEF without ``spare_05_nand2_b``::

    spare list: tpe_slice: 240 spare cells in 16 clusters of 15, 0 revision cells
    spare list: tpe_top: 120 spare cells in 8 clusters of 15, 16 revision cells
    spare list: tpe_top: ID bits 7:0 read 0x02 from their tie cells, revision 0x02

The table gives the counts and places. The lists and their pictures are in
the hand-off's ``spares`` folder, and the pictures are committed as
``doc/img/spares_slice.png`` and ``doc/img/spares_top.png``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Area
     - Where
   * - slice
     - 16 clusters of 15 (240 cells, 32 of them scan flops)
     - 32.4 um2
     - a 2 by 8 grid east of the macro band, clear of the port rows
   * - spine
     - 8 clusters of 15 (120 cells, 16 of them scan flops)
     - 16.2 um2
     - along the spine from the foot to the north end
   * - revision byte
     - 8 TIEHI and 8 TIELO
     - 0.7 um2
     - side by side in pairs at x 130.8 to 132.3 um, y 196.3 to 198.7 um,
       beside the AHB read data registers. Each bit is set by the V1 via
       (VIA12) on the pin of the cell that drives the mux, so a change of
       one via and its M1 stub flips the bit

Every spare input is tied to its cluster's TIELO, and each spare flop is
clocked from a leaf of ``clk`` and stands on no scan chain. The spare
cells draw 0.031 mW in each slice and 0.016 mW at the top, since their
flops are clocked.

6 Project checks
================

Every project check passed on the final layouts of the recorded run at
3d2b9da::

    flat timing func_SS: PASS   (setup +80.9 ps, hold +31.3 ps)
    flat timing func_FF: PASS   (hold +6.7 ps, rel_ready into u_io_south.u_rel_station.skid_valid D)
    flat timing shift_SS: PASS
    flat timing shift_FF: PASS
    slice budgets PASS: ... the least being 19.4 ps (u_slice3, releases, output, run func_FF)
    scan shift: all 5 chains shift as defined      (slice)
    scan shift: all 26 chains shift as defined     (top)
    XPROP outputs known in 600 clk and 300 hclk cycles   (RTL and final netlists)
    TARGETS PASS: 0 failed

The three cut netlists of the four-state check failed as they must, the
slice budget check's own test failed on its raised minimum, the unit
benches (8 runs), the bench's revision test, the SRAM clock gate bench's
test and the equivalence check's planted difference behaved as they must,
and the hold tables of both levels passed their own totals. The targets
list slice utilization 52.8%, SLVT 0.6% in the slice, 2.1% at the top and
0.9% overall, channels of 9.99 um, static drop 0.86% on VDD and 0.88% on
VSS as slice plus top, and boundary skew 12.3 to 23.5 ps at SS and 13.7 to
21.4 ps at FF.

7 Review findings
=================

The five findings of the plan's review are covered as below.

* RC-01: the spare and revision-cell list of both final layouts (section
  5) finds every spare cell and all 16 ID tie cells, and its own test
  fails on a DEF with one spare removed.
* RC-02: the slice's minimum input delays are 30 ps (arrivals), 40 ps
  (posts), 5 and 15 ps (completion and release ready), 30 ps
  (configuration), 80 ps (reset) and 0 for ``scan_in``, ``scan_en`` and
  ``test_mode``. Flat hold passes in both modes at FF in all four contexts,
  the slice budget check passes, and sign-off ``sdc`` passes at the slice.
* RC-03: at global route the SRAM gates' enables kept 98 ps of setup or
  more, and the SRAM inputs took 165 hold cells, on the slice flow's
  branch (run record "Slice layout flow for release 1.2", section 3.7).
  With the leaf clusters taken back, the recorded run's slice holds 276
  SRAM input chains; slice ``slack`` and ``electrical`` pass.
* RC-04: the release run at 6b52776 left its checkout clean, its
  manifests name that commit, and its comparison log found the three
  generated tables equal to the committed copies apart from their commits
  (section 3.1). ``make compare-docs-test`` sees the comparison fail on a
  planted figure and on a planted mark of uncommitted changes.
* RC-05: scan shift is repaired to 10 ps at both levels, at the top on
  the extracted routes since 3d2b9da (section 2.7). Flat hold in shift
  mode at FF is +6.7 ps, on the functional south input ``rel_ready``;
  inside the slices the worst is +31.3 ps. In the continued run a scan
  input read +1.7 ps flat, where the top's repair had judged it on the
  global route's wires.

8 Not checked and open
======================

* The first release run at 9a4318d failed on the table comparison and
  the slice's read-back (section 2.8). Both were mended in the checks,
  and the release run at 6b52776 passed.
* The south input chains (377 needed) remain, and the top's cells draw
  0.12 mW more than in the fresh build, mostly in its clock tree.
* The slice's SRAM input chains (276) did not fall, because the clock
  gates stand in the SRAM branch.
* Nothing in the top's constraints holds ``rst_n`` to the slices' input
  budget of 750 ps, so a setup repair may size its chain down (section
  2.6). The flat timing and the slice budget check judge it in every run.
* The boundary skew depends on where the clock stage's taps and delay
  buffers stand, and an earlier build of nearly the same sources read up
  to 31.6 ps. The margin of this run is 6.5 ps at SS and 8.6 ps at FF.
* The SRAM views are typical only, so the SRAM paths, power and drop are
  estimates, and the SRAMs are empty cells in the GDS.
* The top's control mutant 110 survives as the one equivalent mutant.
* DR-19 (release stations kept from their pins) was not tried again.
