.. ============================================================================
.. slice12.rst : slice layout of release 1.2
.. ============================================================================

===========================
Slice layout of release 1.2
===========================

1 Runs
======

The slice of release 1.2 is laid out at the outline, period, uncertainties,
derates and port budgets of release 1.1. It holds the 1.2 RTL, with the
SRAM and release queue clock gates, and the changes to the flow below, each
made at its cause. Every step was built from the RTL to the routed slice
with ``make THREADS=4 build/tpe_slice/final/tpe_slice.def``, which takes
about a minute, and judged by the global route log and the hold table
(``make THREADS=4 hold-cells``). Comparisons of settings that were not kept
ran in a scratch copy of the flow on the same inputs and are named as
trials. The fresh build run at cf7e82b, "Fresh build of the 1.1 function
and recovery baseline", is the baseline.

The final runs are listed below, each at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Outcome
   * - layout
     - 9700fd7
     - ``make THREADS=4 build/tpe_slice/final/tpe_slice.def``, then
       ``make THREADS=4 views-slice``
     - routed with 0 router, 0 antenna and 0 slew and load violations
   * - sign-off subset
     - 9700fd7
     - ``signoff run signoff/tpe_slice.toml -j 4 --only
       slack,electrical,clocks,placement --out build/signoff/tpe_slice.part``
     - ``SIGNOFF PARTIAL``, the four checks pass, 6 min 35 s
   * - sign-off power
     - 9700fd7
     - ``signoff run signoff/tpe_slice.toml -j 4 --only power --out
       build/signoff/tpe_slice.power`` and ``scripts/power_groups.py`` on it
     - ``PASS``, 24.36 mW, 4 min 55 s
   * - project checks
     - 9700fd7
     - ``make hold-cells hold-cells-test scan-shift-slice
       floorplan-check-slice spare-rule-test equiv-slice-placed``
     - each passes, and each test fails its planted input

2 Results
=========

The main figures of the fresh build and of release 1.2 are compared below.
Slack is the sign-off's, setup at SS and hold at FF. Power is the sign-off
power run's at TT on the bench run ``test=workload``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fresh build (cf7e82b)
     - Release 1.2 (9700fd7)
   * - setup, hold
     - +73.3, +10.2 ps
     - +80.9, +10.8 ps
   * - hold cells (inputs, scan shift, SRAM inputs, flop to flop)
     - 1,406 (627, 498, 271, 10)
     - 231 (7, 59, 165, 0)
   * - hold cell area
     - 114.0 um2
     - 13.5 um2
   * - cells, of them clock tree and spare cells
     - 19,557, 460 and 0
     - 17,563, 397 and 240
   * - clock skew, clock slew at TT, port skew
     - 30.5, 25.1, 18.9 ps
     - 32.5, 36.3, 17.2 ps
   * - utilization
     - 53.3%
     - 52.6%
   * - SLVT cells
     - 4.0%
     - 0.9%
   * - routed wire
     - 196.6 mm
     - 207.4 mm
   * - slice cells' power (clock tree, registers, clock gates, spare cells)
     - 1.621 mW (0.741, 0.687, 0.057, 0)
     - 1.164 mW (0.617, 0.329, 0.092, 0.031)
   * - SRAMs' Liberty power, total
     - 15.98, 38.60 mW
     - 2.19, 24.36 mW

The RTL of release 1.2 accounts for the registers' and the SRAMs' power, by
its release queue and SRAM clock gates, and for 744 fewer synthesized cells
("RTL changes of release 1.2"). The flow accounts for the hold cells, the
clock tree and the spare cells. The spare cells draw 0.031 mW, all of it in
the clock pins of their 32 flops.

3 Changes
=========

3.1 Delay cells for hold repair alone
-------------------------------------

Hold repair padded with buffer chains, since the platform's dont-use list
bars the kit's delay cells. They are now freed around each hold repair of
the cts, groute and route stages and barred again after it, so that setup
and design repair never take them. At c02715c the hold cells fell from
1,406 (114.0 um2) to 976 (62.5 um2): inputs from 627 to 241 and SRAM inputs
from 271 to 213, of which 56 spare where 107 were. Scan shift rose from 498
to 514. Setup at SS moved from +59.9 to +79.0 ps in the flow's own report
and utilization from 53.3% to 53.0%.

3.2 Spare cells
---------------

The place stage adds 16 clusters of ``flow/common/spares.tcl`` after the
stitch and before legalization, on a 2 by 8 grid east of the macro band's
halos, 6 um clear of the port buffers at the east edge and 4 um clear of
the south and north rows (x 50.56 and 72.76 um, y 15.53 to 173.20 um).
Every later stage checks each cluster, cell by cell, and stops on a missing
or changed one. Each stage log from place to final reads::

    spare cells: 240 in 16 clusters, 32 of them flops

and the final DEF and netlist hold the 240 cells. The tree takes the 32
spare flops as sinks (4,549 in all).

The floorplan check, the chain trace, the hold table and the power groups
take a cell as a spare by the name rule ``spare_NN_KIND`` of the cluster
table (``scripts/spares.py``), and hold it to its master and to every input
but the clock on its cluster's tie net. The floorplan check reports::

    PASS  spare cells          240 in 16 clusters by the name rule spare_NN_KIND, inputs on their cluster's tie net; 32 flops kept off the chains and the scan enable
    PASS  unloaded cells       0 cells drive nothing, 16 spare outputs of loaded cells, 224 spare cells idle by rule

``make spare-rule-test`` moves the SI pin of ``spare_00_flop_a`` to cluster
01's tie net in copies of the placed DEF and netlist, and both checks fail
on it::

    floorplan check status 1: FAIL  spare cells          1 fault: spare_00_flop_a/SI is on spare_01_low, not spare_00_low
    chain trace status 1: spare faults (1), such as spare_00_flop_a/SI is on spare_01_low, not spare_00_low

At 5a09b58 the 32 new sinks changed the tree (449 to 479 buffers, skew 28.8
to 17.9 ps), and the hold cells fell from 976 to 660 and setup from +79.0
to +40.8 ps with it. Utilization rose from 53.0% to 53.1%.

3.3 Clock tree
--------------

The tree builder bounds its leaves by a slew aim at the registers, which
its log gives as 37.5 ps, and each leaf served about ten registers. The
leaves now take up to 40 registers over 30 um with an aim of 55 ps at SS.
The figures of 5a09b58 and 83b7cfd are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clusters of 24 over 20 um
     - Clusters of 40 over 30 um, 55 ps
   * - tree buffers, leaves
     - 479, 465
     - 309, 302
   * - skew of the builder, largest slew at a register (SS)
     - 17.9, 49.1 ps
     - 28.0, 56.1 ps
   * - hold cells, setup
     - 660, +40.8 ps
     - 707, +64.0 ps

The power was compared at 8b120b3, the tree being the only difference:
0.799 mW for the smaller clusters against 0.734 mW, and 1.693 against
1.635 mW for the slice's cells. Smaller leaf cells cost more than they
saved. With BUFx4 and BUFx3 as leaf cells the tree took 557 buffers and the
slice 1,172 hold cells, and with BUFx4 and BUFx6f 358 and 1,209. On this
branch the tree held 386 buffers with 380 leaves, its skew was 24.2 ps, and
it drew 0.617 mW against the fresh build's 0.741 mW.

The larger clusters were taken back once the top was built on this slice
(b469e62). Its registers sat 26 ps later behind the clock pin, the top's
tree followed to feed each slice pin that much earlier, and the boundary
skew read 31.9 to 36.8 ps at SS against the limit of 30 ps. The run record
"Release 1.2 recorded run" gives the figures.

3.4 Scan shift margin
---------------------

The plan review's finding RC-05 asks for a shift margin of its own of at
least the hold lost from the repair's estimate to flat timing. The shift
margin is 10 ps. The functional hold passes had padded the shift paths to
15 ps, because the timer reads SI pins in the functional mode too, so they
now leave SI pins out, and the shift passes take them to 10 ps. From the
table of 83b7cfd, 180 of the 409 shift cells stood on chains whose
endpoints keep less than 10 ps without them. At e6e34a7 scan shift took
261 cells and the slice 523 in place of 707.

Flat timing at FF of the slice inside the fresh build's top, whose layout
was not built again, gives the slice's worst shift endpoint as::

    u_slice0/u_defer.queue[289]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  229.4  240.9   11.5 (MET)

at 9700fd7 (10.9 ps at e6e34a7, 13.8 ps in the fresh build at 15 ps). At
the slice's worst shift endpoint no hold was lost from the estimate. The
flat worst of 8.3 ps is a path of the top's own.

3.5 Scan order
--------------

The chains were stitched by location before the tree existed. The cts
stage now stitches each chain again once the tree stands. Each chain keeps
its ports and its share of the flops from south to north, and so its
length. Each next flop is the nearest one clocked at most 8 ps after the
one before it at FF, and a flop of the same leaf, which the timer takes as
clocked together, goes first if it lies at most 3 um further. The scan
check reads the chains from the cts log.

The figures of the order by location and by arrival are compared below.

.. list-table::
   :header-rows: 1

   * - Figure
     - By location
     - By arrival
   * - shift hold cells at e6e34a7 and 8b120b3
     - 261
     - 38
   * - scan wire, routed wire
     - 7.19, 195.3 mm
     - 9.45, 198.1 mm
   * - slice cells' power
     - 1.633 mW
     - 1.635 mW
   * - shift hold cells on the 1.2 RTL (trial at 2f29933, and 9700fd7)
     - 254
     - 59
   * - scan wire on the 1.2 RTL
     - 7.27 mm
     - 7.77 mm

On the 1.2 RTL the same-leaf preference without a bound laid 10.2 mm of
scan wire, and one gcell edge stayed a track over at global route, so it is
bounded at 3 um (a4a07f2). The simulation shifts all five chains as
defined::

    scan shift: all 5 chains shift as defined

3.6 Slice minimum input delay
-----------------------------

The port group minimums came with the merge of ``budget12`` (324923c). On
the flow of 8b120b3 they took the input hold cells from 325 to 3 and the
slice's from 486 to 162. Release 1.2 holds 7 input hold cells.

3.7 SRAM clock gates
--------------------

The merge also brought the 1.2 RTL, in which each SRAM is clocked through
a clock gate of its own. Following the plan review's finding RC-03, the
gate stands on the SRAM's branch beside its clock pin, ahead of the SRAM's
own buffer, and the branch is sized with the gate in it (2f29933). The cts
and groute logs give the enable setup of each gate beside the chip enable
setup at its SRAM, and the hold cells before the SRAMs' inputs. In the
fresh build the chip enable setup at global route was 40.4 ps at the
counter table and 366 to 441 ps at the others.

At a4a07f2, with the lead of 50 ps at SS, the gates' enables kept 39.1 to
341.0 ps at global route, but the SRAM inputs took 361 hold cells. A trial
with the same branch and no gate in it took 114. For the same lead at SS,
the gated branch reached the store 5.4 ps later at FF against its
registers, and the slack of each store input without its chain fell under
the 15 ps margin, as in this row of a trial's hold table::

    u_defer.post_word[114]$_DFF_P_/QN  u_defer.u_store.u_macro/wd_in[114]  FF  47.4  11.2  36.2  -9.9  64.3  63.0

The lead is therefore 64 ps at SS (9700fd7). At global route the
enables keep 98.0 ps or more and the SRAM inputs take 165 hold cells::

    SRAM gate u_counter.u_table.u_clock_gate.u_icg                 clock   89.8 ps at the gate,  173.3 ps at the SRAM; enable setup   98.0 ps, chip enable setup   65.3 ps
    SRAM gate u_scoreboard.g_bank[3].g_narrow.u_ram.u_clock_gate.u_icg clock  104.2 ps at the gate,  193.9 ps at the SRAM; enable setup  202.0 ps, chip enable setup  318.1 ps
    hold cells before SRAM inputs: 165

The gate is kept. The SRAM inputs still take 51 more cells than without the
gates, and 106 fewer than in the fresh build. A lead of 42 ps took 424. The
SRAMs' Liberty power fell from 15.98 to 2.19 mW.

3.8 Global route reserve
------------------------

The 1.2 RTL's first global routes overflow about 9,800 tracks, where the
fresh build's overflowed 5,544, and the tightest area near x 62, y 82 um
reads 118% of what detailed routing can fill. With a tenth of each layer
left to the detailed router, one gcell edge there stayed a track over in
six of nine trials, three of them with the scan order of release 1.2::

    violation type: Vertical congestion
        comment: capacity:16 usage:17 congestion:1

With 8% left (2b7c102) each of three trials routed globally and in detail
with no violation.

4 Unchecked
===========

* The whole sign-off run, with DRC, LVS, drop and the bench, was not run.
* The top was not built on the new slice views. The slice's clock arrival
  at SS grew from 187.8 to 211.3 ps, so the top's clock stage must balance
  its slice pins again, and the flat timing, slice budgets and boundary
  skew of both levels wait for that build.
* The flat timing above used the fresh build's top, whose clock was
  balanced for the fresh slice. Only the slice's own shift and data
  endpoints are read from it.
* The hold table's spare line, which fails on a spare cell inside a hold
  chain or at a chain's end, was not seen to fail. The table's other checks
  stop a planted spare buffer first, for its open output.
* The flow's final summary reads hold at FF after one parasitics read in a
  session of both corners, 11.5 ps here against the sign-off's 10.8 ps. The
  figures of intermediate steps above are the flow's.
* The trials of sections 3.3, 3.5, 3.7 and 3.8 ran in a scratch copy of the
  flow and are not committed.
