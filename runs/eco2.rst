.. ============================================================================
.. eco2.rst : metal-only ECO of release 1.2 into release 1.3
.. ============================================================================

=========================
ECO 2 and release 1.3
=========================

1 Changes
=========

Release 1.3 takes two changes of function and a new revision on the routed
layouts of release 1.2, on metal and via layers only (Caxito-TPE interface,
sections 6.1, 6.2, 8.2 and 13). A done slot of equal generation takes an
arrival whose ``count``, ``ctr`` or ``tag`` differs from the completed
message's as a field error, COMPLETIONS counts only the events that leave
with ``aborted`` = 0, and ID reads 0x54504503. Every cell of release 1.2
stays, of its size, in its place. The RTL of main is release 1.2's, and the
change is the patch ``eco/eco2_rtl.patch``, which make applies to the copy
under ``build/eco2/``::

    --- a/rtl/tpe_ahb_slave.sv
    -  localparam logic [7:0]  REVISION = 8'h02;
    +  localparam logic [7:0]  REVISION = 8'h03;
    --- a/rtl/tpe_io_south.sv
    -      cpl_sent   <= cpl_valid && cpl_ready;
    +      cpl_sent   <= cpl_valid && cpl_ready && !cpl_fields[CPL_ABORT_BIT];
    --- a/rtl/tpe_slice_scoreboard.sv
    -  assign field_error = r_bad || (is_open && gen_equal && fields_differ);
    +  assign field_error = r_bad || ((is_open || is_done) && gen_equal && fields_differ);

The bench, model and cases of the change are the run record "Release 1.3
testbench".

2 Method
========

No cell may be added, so each change is built from the spare clusters of
release 1.2 (16 in the slice, 8 in the spine, each with two NAND2, two NOR2,
two INV, an AOI22, an OAI22, an XOR2, an AO222, a BUFx4 and two flops). The
ECO's files all lie under ``eco/``, which no stage of release 1.2 reads.
Before the ECO starts, ``make eco-start-check`` compares the SHA-256 of
each level's final DEF and GDS with ``eco/start_sums.txt``, which ``make
eco-start-sums`` wrote from the release run of 1.2. The DEF holds no time
stamp, and the GDS is written without one.

The plan (``eco/spare_plan.py``) compares the routed netlist of the start
with the patched RTL's netlist, synthesized with the settings of 1.2, on
8,192 random patterns of their common sources with ``scan_en`` and
``test_mode`` at 0. Each endpoint whose value differs is followed into its
new cone down to nets that the routed netlist carries. A routed net is taken
as a leaf only once SAT proves it equal, or equal when inverted, to the new
net over the two netlists' common sources. An endpoint whose new function
is its old input net ANDed or ORed with one routed net takes one gate on the
old net, again only when proved. For each leaf, the net is chosen by its
extracted setup slack at SS, its distance and its layers, with a floor of
150 ps of slack, and a net wired above M4 is the last choice. The cones are
then mapped onto the spare types alone, and each gate takes the nearest
free spare of its type to the drivers of its inputs. The revision bit moves
its load from the tie-low cell's net to the tie-high cell's own net. The
plan ends with the estimated timing of the patch before any route, from
placement wires before and after the edits: the change at the start's loads
of each tapped net (the existing paths through it), and each new path.

The ECO stage (``eco/spare_stage.tcl``) makes the edits on the start's
database and writes a patched DEF. A scratch session from that DEF
(``eco/spare_route.tcl``) turns every net that the ECO does not change into
special wiring, so that the router can neither move nor rip it, and routes
the changed nets on M2 to M4 only. ``eco/spare_splice.py`` puts their
routes into the patched DEF, the stage reads it back, extracts it and stops
on any timing miss, and ``eco/change_list.py`` writes the change list. No
hold cell, resize or repair buffer is possible there, since each would be a
base-layer change.

Three earlier tries on copies of the 1.2 build decided the method:

- Routing the changed nets in the database itself, with the router's top
  layer at M4, stopped on the ports' access (DRT-0073, 412 pins on M6).
  With the top layer left at M6 and only the global route held to M4, the
  router also moved six nets that the ECO does not change, among them
  ``clknet_leaf_15_clk``, which lost an M5 wire and two VIA45. Holding every
  other net as special wiring left every net that the ECO does not route
  as it was.
- The first plan of the top's change followed the whole cone of
  ``cpl_sent``. It tapped a reset net 95 um away and took six spares in
  three clusters, and the route left 28 violations in the crowded south
  end. The one-gate form on the old input net takes an INV and a NOR2 of
  cluster 0 beside the south station.
- The first plan of the slice took each proposed match from the patterns
  alone. The new ``stat_duplicate`` input is 0 on every pattern, so its
  one-gate form (the old net ANDed with an unrelated net) passed the
  patterns, and sign-off's ``equiv``, ``rtl`` and ``gatesim`` failed on
  ``u_scoreboard.stat_duplicate`` and ``stat_error``. With every match
  proved, the plan follows both cones to eleven proved leaves.

3 Plans
=======

The plans below are the plan stage's logs (``build/eco2/LEVEL/plan/plan.log``)
of the recorded run, written before any route. The change lists number each
level's change 1: the slice's is change 1 of section 13 of the
specification, and the top's is change 2.

3.1 Slice
---------

The two changed endpoints are the inputs of ``u_scoreboard.stat_duplicate``
and ``u_scoreboard.stat_error``. Their new cones hold 8 gates above 11
leaves, each proved equal to a routed net in 12 proofs, and map onto 17
spares: 5 INVx2, 2 NAND2x1 and 10 NOR2x1 in clusters 06, 08, 09, 10, 11 and
13. The two old drivers, ``u_scoreboard._3758_`` (AND2x2) and
``u_scoreboard._3760_`` (AND3x1), are left in place with their outputs
open. The estimate for the tapped nets is listed below, in ps, as the
extracted slack of the start, the change that the placement estimate gives,
and their sum.

.. list-table::
   :header-rows: 1

   * - Tapped net
     - Setup at SS
     - Change
     - Estimate
     - Hold, worst corner
     - Estimate
   * - ``u_scoreboard._2321_``
     - 300.7
     - its only load moves
     - no path
     - 117.9
     - no path
   * - ``u_scoreboard._1668_``
     - 523.5
     - -60.5
     - 463.0
     - 81.3
     - 107.0
   * - ``u_scoreboard._1112_``
     - 566.5
     - -16.3
     - 550.2
     - 60.4
     - 68.1
   * - ``net1757``
     - 794.0
     - -4.3
     - 789.7
     - 69.8
     - 71.3
   * - ``u_scoreboard._1316_``
     - 575.9
     - -56.5
     - 519.4
     - 67.0
     - 106.8
   * - ``u_scoreboard._1314_``
     - 232.5
     - -31.5
     - 201.0
     - 112.6
     - 127.1
   * - ``u_scoreboard._1257_``
     - 172.2
     - -25.3
     - 146.9
     - 112.2
     - 126.9
   * - ``u_scoreboard._1009_``
     - 249.5
     - -49.3
     - 200.2
     - 92.0
     - 104.7
   * - ``u_scoreboard._1150_``
     - 395.2
     - -156.9
     - 238.3
     - 44.4
     - 56.1
   * - ``u_scoreboard._1152_``
     - 390.7
     - -150.2
     - 240.5
     - 56.3
     - 69.5
   * - ``u_scoreboard._1154_``
     - 390.7
     - -64.2
     - 326.5
     - 81.5
     - 102.6

The least setup slack of a tapped net was 172.2 ps, so none of them is on
the one-cycle update loop, and no tap needed a BUFx4 to isolate it. The
estimate of the new paths was -13.6 ps of setup at SS (through
``spare_10_nor2_a`` and ``spare_13_nor2_a`` to ``stat_duplicate``) and
56.1 ps of hold at FF. The placement estimate of a path that crosses six
clusters is pessimistic: the extracted route gave that path +78.1 ps in
sign-off (section 4).

3.2 Top
-------

The one changed endpoint is the input of ``u_io_south.cpl_sent``. Its new
function is its old input net ``u_io_south._0003_`` ANDed with the
complement of ``net7182`` (the buffered ``aborted`` bit of the completion
station's output), which one proof confirmed. It maps onto an INVx2 and a
NOR2x1 of cluster 00 at 107 um, 24 um, beside the south station, and leaves
no cell unloaded. The estimate was +381.3 ps of setup at SS and 46.6 ps of
hold at FF on the new path, and -102.4 ps and -32.4 ps of setup on the
existing paths through the two tapped nets, from 488.0 and 480.2 ps. The
revision's bit 0 moves ``u_ahb_slave._143_/A3`` from ``u_ahb_slave._022_``
(the tie-low cell ``g_bit[0].u_low``) to ``u_ahb_slave.u_revision._06_``,
the tie-high cell's own net, which had no load. The tie-low cell is left
with its output open.

4 Results
=========

The figures below come from the recorded run (section 5). The frozen
figures are sign-off's, the wire from a comparison of the routed nets in
the start's and the result's DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - spares used (plan)
     - 17 of 176 free gates (17)
     - 2 of 88 free gates (2)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets routed again (goal, from the plan)
     - 36, 17 of them new (at most 36)
     - 7, 2 of them new (at most 7)
   * - nets changed that the ECO does not route
     - 0
     - 0
   * - wire of the routed nets, start and result
     - 153.6 um and 764.1 um: M3 +399.0, M4 +222.3, M2 +0.1, M5 -10.9
     - 10.1 um and 70.1 um: M4 +42.5, M3 +15.7, M2 +1.8
   * - layers changed
     - M1 to M4, V1 to V3, and M5 and V4 by one net
     - M1 to M4, V1 to V3
   * - held layers (``frozen``)
     - M5 to M9, Pad, V4, V5 unchanged but for
       ``u_scoreboard._2323_`` under ``except``
     - M5 to M9, Pad, V4 to V8 unchanged
   * - router and antenna violations
     - 0, 0
     - 0, 0

The only held-layer change is the old input net of ``stat_duplicate``. Its
only load moves to the ECO's NOR2, so the router drops its wire, with an M5
jumper and two VIA45 that it crossed on. It stands under ``except`` in the
slice's frozen table with that reason. Each new path's slack is listed
below, as the ECO stage's extracted timing gives it, in ps.

.. list-table::
   :header-rows: 1

   * - New path to
     - Setup at SS
     - Hold, worst corner
   * - ``u_scoreboard.stat_duplicate`` D (from ``u_state_ram`` ``rd_out[53]``)
     - +57.6 (sign-off +78.1, the slice's worst path)
     - +145.6
   * - ``u_scoreboard.stat_error`` D
     - +213.2
     - +122.5
   * - ``u_io_south.cpl_sent`` D
     - +382.4 (clk), +611.7 (from ``cpl_ready``)
     - +48.7

Timing, power, drop and skew before and after are listed below. Release
1.2's figures are those of its release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - slice setup at SS, hold at FF (sign-off)
     - +83.1 ps, +6.9 ps
     - +78.1 ps, +6.0 ps
   * - top setup at SS, hold at FF (sign-off)
     - +210.3 ps, +7.9 ps
     - +210.3 ps, +7.9 ps
   * - flat setup at SS, hold at FF, functional mode
     - +80.9 ps, +6.7 ps
     - +61.7 ps, +6.8 ps
   * - flat setup at SS, hold at FF, scan shift
     - +493.5 ps, +6.7 ps
     - +493.5 ps, +6.8 ps
   * - slice budgets, least group slack
     - 19.4 ps
     - 19.4 ps
   * - power, slice and top at TT (estimate)
     - 24.42 mW, 99.62 mW
     - 24.42 mW, 99.62 mW
   * - static drop VDD, VSS, slice and top (estimate)
     - 0.86%, 0.88%
     - 0.86%, 0.88%
   * - boundary skew, worst at SS and FF
     - 23.5 ps, 21.4 ps
     - 23.5 ps, 21.3 ps

The slice's worst setup path is now the new path from the state SRAM to
``stat_duplicate``, 5.0 ps short of 1.2's worst path, which keeps its
83.1 ps. The slice's worst hold path, ``scan_in[3]`` to
``u_ingress.port_data[54]`` SI, lost 0.9 ps although no ECO net is on it;
its cause was not traced. Flat functional setup at SS fell from +80.9 to
+61.7 ps on the same new path, which the clock skew of the slice instances
shortens. The top's figures are unchanged to the tenth of a ps.

5 Runs
======

All runs used 4 threads. The recorded run was ``make signoff
SIGNOFF_ARGS=--record RUN_NAME='release 1.3 run'`` from a clean checkout of
277c44a with an empty build folder, in 46 min 21 s, which rebuilt release
1.2 with the same DEF, GDS and figures as its release run, and then, in the
same checkout fast-forwarded to 13a37d4 (whose changes from 277c44a lie in
``eco/``, the targets check with its rule and the read-back test, which no
stage of 1.2 reads), ``make eco2-release SIGNOFF_ARGS=--record RUN_NAME='release 1.3
run'``. The release run is in section 6.
The ECO part took 54 min 3 s. It gave ``SIGNOFF PASS`` for
``tpe_slice_eco2`` (29 checks) and ``tpe_top_eco2`` (30), with the record
check not applicable as it wrote the rows, and every project check on the
1.3 layouts passed, as did the equivalence of both netlists with the
patched RTL, the copy's unit benches (8 of 8), the new cases on the 1.2 RTL
(9 of 9 failing on their own word), the hand-off with its read-back and
spare lists, and the tests of both on a planted change list. Its layouts
and figures equal those of the development run at 42a3a89 to the byte and
the tenth of a ps. The 1.2 hand-off, which the ECO's read-back counts
from, was run in the same checkout beside the ECO part, before the rule of
``make eco-release`` that now runs it first (135c487). The recorded run's
rows of the four configurations and its tables were committed at 652141d,
the release commit.

6 Release run
=============

The release run, from a clean checkout of 652141d with an empty build
folder, ran ``make signoff RELEASE_RUN=1 RUN_NAME='release 1.3 run'`` and,
once release 1.2's layouts and views were built, ``make eco2-release
RELEASE_RUN=1 RUN_NAME='release 1.3 run'`` beside it, 200 s after the
start. The first took 44 min 38 s and the second 52 min 31 s, so the run
took 55 min 51 s. The sign-off lines were::

    SIGNOFF PASS tpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tpe_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tpe_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Each was judged with ``--release``, so nothing was pending, and the record
check passed on the rows of the recorded run. The start comparison read::

    tpe_slice/final/tpe_slice.def: OK
    tpe_slice/final/tpe_slice.gds: OK
    tpe_top/final/tpe_top.def: OK
    tpe_top/final/tpe_top.gds: OK

The ECO's final DEF and GDS of both levels equal the recorded run's byte
for byte, and so do every figure of section 4. Every project check of both
releases passed, the table comparison passed on its three tables, every row
of the four manifests names 652141d without ``-dirty``, and ``git status``
was empty after the run. The nine new cases failed on the 1.2 RTL on their
own word, as listed in the run record "Release 1.3 testbench".

7 Not run or open
=================

- The plan's placement estimate of the slice's new path (-13.6 ps) is far
  from its extracted slack (+57.6 ps in the stage, +78.1 ps in sign-off),
  and the plan reports it without stopping on it.
- The slice's worst hold path lost 0.9 ps with no ECO net on it, and the
  cause was not traced.
- The change lists number each level's change 1, where section 13 of the
  specification numbers the top's change 2.
- The targets check's rule on unloaded cells with a change list was seen to
  fail once, by hand, on the slice's list with ``u_scoreboard._3758_``
  left out (``TARGETS FAIL: 1 failed``); no make target repeats that.
- The area mapper used only INV, NAND2 and NOR2 and no AOI22, OAI22 or
  AO222, so change 1 takes 10 of the slice's 32 NOR2 spares, spread over
  six clusters.
