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
``set_dont_touch`` did not keep it. With the wires of nets that only gain or
lose a pin kept, no other net moved at either level, and that is the stage
as it stands. ``scripts/eco_compare.py`` compares the start and result DEFs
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

RESULTS

5 Timing
========

TIMING

6 Checks
========

CHECKS

7 Bench
=======

BENCH

8 Release run
=============

RELEASE

9 Open items
============

OPEN
