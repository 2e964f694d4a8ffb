.. ============================================================================
.. eco1.rst : ECO 1 and release 1.1
.. ============================================================================

========================
ECO 1 and release 1.1
========================

1 Changes
=========

Release 1.1 takes two changes of function by ECO on the routed databases of
release 1.0 (Caxito-TPE interface, sections 6.1, 8.2 and 13). In the slice,
an arrival that passes the field checks and finds its slot done with an
equal generation is counted in DUPLICATES and no longer in STALE. At the
top, bits 7:0 of ID give the revision, so ID reads 0x54504501.

The RTL of release 1.0 stays as it is. The change is the patch
``eco/eco1_rtl.patch``, which make applies to a copy under
``build/eco1/``, with the bench's patch ``eco/eco1_bench.patch``. The RTL
diff is::

    --- a/rtl/tpe_ahb_slave.sv
    +++ b/rtl/tpe_ahb_slave.sv
    -  localparam logic [31:0] ID_VALUE = 32'h5450_4500;
    +  localparam logic [31:0] ID_VALUE = 32'h5450_4501;
    --- a/rtl/tpe_slice_scoreboard.sv
    +++ b/rtl/tpe_slice_scoreboard.sv
    -  assign duplicate   = !field_error && is_open && gen_equal && bit_set;
    -  assign stale       = !field_error && !is_idle && !gen_newer && !(is_open && gen_equal);
    +  assign duplicate   = !field_error && ((is_open && gen_equal && bit_set) || (is_done && gen_equal));
    +  assign stale       = !field_error && !is_idle && !gen_newer && !gen_equal;

2 Method
========

No tool computes a functional patch, so ``scripts/eco_patch.py`` finds it.
The 1.1 RTL is synthesized with the settings of 1.0. Both that netlist and
the routed 1.0 netlist of the same level are simulated on 8,192 random
patterns of their sources (ports, register outputs and SRAM outputs, paired
by name), with ``scan_en`` and ``test_mode`` held at 0. Three quarters of
the patterns are biased towards 0 or 1, so that wide compares such as the
8-bit generation match also come out true. An endpoint (register input,
SRAM input or output port) whose values differ is patched: its 1.1 cone is
copied gate by gate until it reaches a net that the routed netlist already
carries, exactly or inverted. The gates of 1.0 that then drive nothing are
removed. The simulation only plans the patch. The result is proved by the
equivalence checks of section 6.

The ECO stage of each level (``flow/tpe_slice/eco.tcl``,
``flow/tpe_top/eco.tcl``) opens the final 1.0 database and applies the
plan. Each new gate goes into the run of abutting fillers nearest to the
mean of the cells it connects to. Every other cell keeps its place, and no
cell is resized. Only the nets whose pins change are routed, in one
incremental global and detailed route, with every other wire loaded. A net
that only gains a pin, or loses one to a removed gate, keeps its wire, and
the router adds or trims the branch. Only the nets whose driver pin moves
lose their wires. Timing is then extracted, and the stage stops on any
miss, since a repair would move cells that the ECO keeps. Last, the gaps
are filled under new names (``ECO1_FILLER_*``), and the DEF, netlist and
parasitics are written. The 1.0 view scripts and the GDS merge then run on
the 1.1 folders.

A first try of the slice, on a copy, destroyed the wires of every touched
net. The router then moved one other net (a jog of ``u_defer._01074_`` on
M4, 47 um from the nearest new gate). Holding the other nets by
``set_dont_touch`` did not keep it. Keeping the wires of nets that only
gain a pin left the slice with no other net moved, but the top, whose
removed gate's inputs still lost their wires, moved five other nets. With
the wires of nets that only gain or lose a pin kept, no other net moved at
either level, and that is the stage as it stands. ``scripts/eco_compare.py`` compares the start and result DEFs
after every run, and fails on a start cell that moved, a removal outside
the plan, or a change of the supply wiring.

3 Patch plans
=============

The plans are written by the planner before each ECO stage runs, and the
goals of the 1.1 configurations were set from them. The new gates are
copies of 1.1 netlist gates.

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints changed
     - Gates in
     - Gates out
     - Nets to route
   * - slice
     - D of ``u_scoreboard.stat_duplicate`` and ``u_scoreboard.stat_stale``
     - 6: 3 AND (AND3x1 twice, AND2x2), 2 INVx1, 1 AO32x1
     - 2: ``u_scoreboard._4131_`` (AND3x1), ``u_scoreboard._4132_`` (AND4x1)
     - 18, and 2 nets of the removed gates' outputs go
   * - top
     - D of ``u_ahb_slave.ahb_rdata[0]``
     - 2: INVx1, AO221x1
     - 1: ``u_ahb_slave._123_`` (AO32x1)
     - 9, and 1 net of the removed gate's output goes

The slice's new logic reuses nine existing nets of the scoreboard's
classification. The top's reuses the decode of the read phase and of the
status address.

4 Results
=========

The run did what the plans said, at both levels, as ``eco_compare.py``
reads it from the start and result DEFs and the sign-off command's
``frozen`` check confirms. The comparison is listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, plan
     - Slice, run
     - Top, plan
     - Top, run
   * - gates added
     - 6
     - 6
     - 2
     - 2
   * - gates removed
     - 2
     - 2 (the planned ones)
     - 1
     - 1 (the planned one)
   * - gates resized or moved
     - 0
     - 0
     - 0
     - 0
   * - fillers displaced
     - runs of at least 32 sites (1.728 um of gates)
     - 17 fillers, 9 new fillers in the rest of the runs and the holes
     - runs of at least 13 sites (0.702 um)
     - 2 fillers, 6 new fillers
   * - nets routed
     - 18, and 2 nets go with the removed gates
     - 18; sign-off's ``nets_rerouted`` 20
     - 9, and 1 net goes with the removed gate
     - 9; sign-off's ``nets_rerouted`` 10
   * - other nets whose wires moved
     - 0
     - 0
     - 0
     - 0
   * - supply wiring, clock tree, pins, outline
     - unchanged
     - unchanged
     - unchanged
     - unchanged

Each new gate lies within 0.5 um of the mean of the cells that it connects
to. The router left no violation and no antenna violation at either level.
Of the nets routed, those that only gained a pin kept their wire and gained
a branch, and those that lost a removed gate's pin were trimmed (at the top,
``u_ahb_slave._019_`` went from 157 wire and via entries to 113). Hold cells
stay at 1,067 in the slice, and the ECO needed no timing repair.

5 Timing
========

Timing before is that of the release 1.0 layouts and after that of the 1.1
layouts, both from the release run (section 8). Setup is taken at SS and
hold at FF, the worst hold corner in every run.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS, 1.0
     - Setup WNS, 1.1
     - Hold WNS, 1.0
     - Hold WNS, 1.1
   * - slice (sign-off)
     - +59.4 ps
     - +50.3 ps
     - +10.4 ps
     - +10.6 ps
   * - top (sign-off)
     - +164.6 ps
     - +164.6 ps
     - +9.6 ps
     - +9.6 ps
   * - flat, func
     - +52.1 ps
     - +41.7 ps
     - +0.9 ps
     - +1.0 ps
   * - flat, shift
     - +153.4 ps
     - +153.4 ps
     - +0.9 ps
     - +1.0 ps

TNS is 0 everywhere. The slice lost 9.1 ps of setup on its worst path,
which does not pass through the new gates. The patch's AO32x1 reads
``u_scoreboard._1359_``, the output of ``remap2965``, an OR3x1 on that path,
and the added load slows it. Through the new gates themselves the setup
slack is above 300 ps and the hold slack above 80 ps. The loss leaves a
margin of +50.3 ps, so no repair was made, since the ECO repairs only a
violation that the change leaves. The same path sets the flat design's
worst setup. The boundary pair skew and the slice budgets do not change,
since no clock or port path was touched (section 6).

6 Checks
========

Every check of the project ran on the 1.1 layouts with ``RELEASE=1.1``,
and each log opens with the databases and sign-off runs that it read (for
example ``database: build/eco1/tpe_slice/final/tpe_slice.odb`` and
``signoff: build/signoff/tpe_top_eco1``). All pass, as listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on release 1.1
   * - flat timing, func and shift at SS and FF
     - PASS in all four runs, figures in section 5
   * - slice budgets in the four placed contexts
     - PASS, least group slack 27.2 ps (``u_slice1``, releases, output,
       func at FF), as in 1.0
   * - scan shift
     - all 5 chains of the slice and all 26 of the top shift as the 1.0
       stitching logs define them
   * - four-state reset on the final netlists
     - every control output known within 600 ``clk`` and 300 ``hclk``
       cycles; the three cut netlists fail as they should
   * - targets
     - ``TARGETS PASS: 0 failed``; boundary pair skew 23.8 ps at SS and
       26.1 ps at FF against 30 ps, as in 1.0; static drop sums 2.06% VDD
       and 1.57% VSS; SLVT 1.1% slice, 1.5% top
   * - hold cell table
     - 1,067 cells, as in 1.0, classes sum to every cell
   * - equivalence of each ECO netlist with the 1.1 RTL
     - both ``EQUIVALENT (exit 0)``; the top with its four slices compared
       at their pins and both clocks named, so its control rule is off
   * - the same equivalence on the 1.0 slice netlist (own test)
     - ``NOT-EQUIVALENT (exit 1)``, as it must

The generated tables of 1.1 (slice budgets) are written to
``build/eco1/checks``, so that the datasheet keeps those of 1.0.

7 Bench
=======

The 1.1 bench is the 1.0 bench patched in the copy, and its cases, runs
and failures on 1.0 are in the run record "Release 1.1 testbench". It adds
13 directed cases in the run ``resend`` and two random cases in the run
``resend_mix``. In the release run ``make eco1-bench-on-1.0`` ran each new
case alone on the 1.0 RTL, and each failed on its own change, for example
``done_equal_bit_clear``: ``DUPLICATES[0] (0x0100) reads 0x00000000,
expected 0x00000008`` and ``id_revision``: ``ID as the core reset falls
(read 0) answered OKAY with 0x54504500, expected 0x54504501``. The 1.0 bench
still passes on 1.0.

Coverage is 100% of lines and branches at both levels of 1.1. The slice's
mutants are all caught (30 of 30, control 20 of 20). At the top 30 of 30
are caught and 19 of 20 control mutants: survivor 110 sets ``post_held`` in
the core reset, which writes a store entry that every post writes again
before it is read, so no port can show it. The check passes within its bar,
and the survivor is listed as a weakness. It is not in the draw of 1.0.

8 Release run
=============

The release run was ``make signoff SIGNOFF_ARGS=--record``, then ``make
handoff`` and ``make handoff eco1-picture RELEASE=1.1``, from a clean
checkout of commit 43c0332 with an empty build folder, at 4 threads. The
sign-off step built and signed off release 1.0, ran its checks and tables,
and then took the ECO and signed off and checked release 1.1, each step in
a make call of its own. It took 2 h 20 min 37 s, and the hand-offs 4 min
34 s and 4 min 12 s. The verdicts are::

    SIGNOFF PASS tpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tpe_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Both 1.1 runs pass ``frozen`` (ports, pins, pin order, outline, clock tree
and placement, with the removed gates listed) and their ECO goals. The
slice's lines are::

    PASS  frozen       7 of 7 items passed, 110 s
            note: placement: frozen.except allows 2 changes
    PASS  goals        9 of 9 items passed, 0 s

Its ``report.json`` gives cells_added 6, cells_removed 2, cells_resized 0,
cells_moved 0 and nets_rerouted 20, and the top's 2, 1, 0, 0 and 10.

Release 1.0's figures in this run equal those of its own release run at
commit f10114b. The record check is not applicable because the runs wrote
``runs/signoff.csv``, whose 1.1 rows are new. The run wrote the slice budget
and south pin tables of 1.0 again, with only their commit changed, and that
left the checkout modified, so the manifests give the commit as
``43c0332...-dirty``.

The hand-off of 1.1 is in ``build/eco1/handoff``, beside that of 1.0, with
the same views and a manifest. Each handed GDS has the SHA-256 of the file
that sign-off read. Read back at SS in a fresh session for each mode, with
no unlinked cell:

.. list-table::
   :header-rows: 1

   * - Level
     - func setup, hold
     - shift setup, hold
     - Cells
   * - slice 1.1
     - +43.2, +24.9 ps (1.0: +51.9, +25.3 ps)
     - +6,607.9, +22.6 ps
     - 19,098 (1.0: 19,094)
   * - top 1.1
     - +159.5, +40.5 ps
     - +159.3, +52.8 ps
     - 24,405 (1.0: 24,404)

9 Open items
============

- The slice's setup margin fell by 9.1 ps (section 5). A timing-aware
  choice among equal nets, or copying one more level of the 1.1 cone, might
  keep it, and was not tried.
- One control mutant of the 1.1 top survives (section 7).
- The planner's simulation only plans the patch. It is the equivalence
  checks that prove it, and a rare difference that the 8,192 patterns miss
  would show there, not in the plan.
- The sign-off command does not count displaced fillers, so they stand in
  this record and in each stage's ``displaced_fillers.txt``, not in
  ``[frozen]``.
- The unit benches of the 1.1 copy are not run by a target.
