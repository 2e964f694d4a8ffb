.. ============================================================================
.. top12.rst : the top's layout flow for release 1.2
.. ============================================================================

===============================
Top layout flow for release 1.2
===============================

1 Runs
======

Release 1.2 keeps the top's outline, targets and interfaces and asks for
fewer cells and less power, spare cells and a metal-programmable revision
byte. The top's flow took seven changes, each at the cause that the
recovery plan of the run record "Fresh build of the 1.1 function and
recovery baseline" (section 7) names. Every run was made at 4 threads on
the branch's slice, which is the fresh build's slice. The SRAM clock gates
that came with the revision byte's RTL stop the slice's clock stage
(``u_counter.u_table.u_macro is not clocked by clk``), and the slice's flow
is being changed on another branch, so make was told to take the slice's
final layout and views as they stood (``-o``). The runs that decided something are listed
below.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Outcome
   * - 1.2 RTL, flow of main
     - 859c2ac
     - 4,947 hold chain cells, 25,124 cells, setup +209.5 ps, hold +5.4 ps
   * - hold stage, default hold repair
     - trial
     - 1,845 hold chain cells, 545 of the 578 shift chains and all 852
       slice to flop cells spare
   * - spare flops joined to the nearest clock buffer of any level
     - trial
     - pair skew 51 to 56 ps at SS in the final stage's report
   * - chains in the order of the walk by location
     - trial
     - 503 hold chain cells, 153 of them from the clock stage's shift pass
   * - slice port registers measured without the slice pin's slew
     - 782e642
     - flat pair skew 24.6 to 34.8 ps at SS, 13.4 to 19.8 ps at FF
   * - hold set aside at every register in the route stage
     - trial
     - 265 hold chain cells, flat hold -2.2 ps at the arrival inputs
   * - final
     - b1fcf28
     - 352 hold chain cells and 19,284 cells, and flat timing, scan shift
       and the sign-off subset pass

The RTL change alone moved the top a long way. With main's flow the 1.2 RTL
(16 tie cells and a mux input more) left 4,947 hold chain cells, where the
fresh build left 2,454, among them 910 flop to flop cells from the route
stage's repair on global routes. Both builds stand as baselines in
section 3.

2 Changes
=========

2.1 Hold repair on the extracted routes
---------------------------------------

A stage of its own, ``hold``, now stands between ``route`` and ``final``.
It extracts the routed top, repairs hold to the 10 ps margin, legalizes the
new cells with every other cell locked, drops the wires of the nets that
the repair changed, routes them again and extracts once more::

    routed FF: worst setup 424.2 ps, worst hold 4.1 ps
    hold repair: 2 cells added, 0 resized, 4 nets to route
    detailed route call 1: 0 violations
    repaired FF: worst setup 424.2 ps, worst hold 10.9 ps

The first runs of the stage showed where the fresh build's spare chains
came from. The router's hold repair pads by default every end that meets
the margin by a few ps more. On the extracted routes, with one end under 10
ps, it added 780 delay cells, and with the option that repairs only the
ends under the margin it added one (the document "Tools", section 6). The router's
setup repair also mends the hold misses of its own estimate, and both the
clock stage's estimate and the global route's read the slices' outputs at
the egress skid registers short. Hold at the slices' outputs is therefore
set aside until the hold stage, which needed 1 cell there and 1 more
elsewhere. Setting hold aside at every register instead let the route
stage's setup repair take out the south input chains as buffers that did
not pay, and flat hold then fell to -2.2 ps at the arrival inputs.

2.2 Delay cells for hold repair alone
-------------------------------------

The HB delay cells stay barred in every stage, and the hold repair frees
them around its own calls, so the repair_buffer class is empty. The clock
stage's setup repair starts on a miss (u_slice3/scan_in[0], -22.4 ps) and
buffers its way out, and a second call in the same session does nothing. A
setup repair of the placement in a session of its own, at the start of the
route stage, took out 1,689 buffers that did not pay in the run that tried
it, for 19 ps of setup at the estimate (21,329 to 19,642 cells), and 355 in
the final run.

2.3 South inputs
----------------

The minimum input delay of 0 at the south ports counts from the mean clock
arrival, and the early and late derates of the whole insertion put the post
and arrival stations' registers some 27 ps after it at FF. After the tree,
the four clock gates of those stations move to two taps of their own, each
a BUFx8 on the net above the gates' leaf whose lead comes nearest to 25 ps
at FF::

    south tap 0: 2 gates from clknet_leaf_11_clk to clknet_4_0_0_clk, 46.2/28.1 ps earlier
    south tap 1: 2 gates from clknet_leaf_9_clk to clknet_4_0_0_clk, 42.3/25.7 ps earlier

The median skew of the input chains fell from 25.8 to 3.8 ps, and the
chains from 491 cells of 41.7 um2 to 347 cells of 23.8 um2, each now one
HB1 or HB2. 280 chains are still needed: the D pin's hold time of 12 ps and
the 8 ps uncertainty outlast the 14 ps from pin to D. The stations'
registers stand 48 ps before the mean at SS, within sign-off's port skew
limit of 62.5 ps. The worst setup path from a south input keeps +352.6 ps
at SS (into the post station's head gate enable), where the top's worst
keeps +213.4 ps.

2.4 Scan shift
--------------

After the tree each chain keeps its ports and flops and is stitched again,
latest clock first in steps of 3 ps of FF arrival, each step in the order
of the walk by location. A synchronizer's first stage keeps its second
stage behind it. Shift hops take a hold margin of their own, 10 ps, in a
second pass of the repair. The order pays: the clock stage's shift pass
added 153 delay cells with the location order and 1 with this one, for
2.3 mm more chain wire (8.6 to 11.0 mm). The scan shift simulation passes
on all 26 chains, whose lengths agree with the clock stage's log.

2.5 The top's bottom rail
-------------------------

The spine's M5 straps stop short of the south pins, at 0.517 um for VSS and
0.787 um for VDD, so the VDD rail at 0.27 um hung from one via stack at
x 114 um. The spine's rows now start 0.54 um up. The lowest rails, VSS at
0.54 um and VDD at 0.81 um, take a via stack from each M5 strap of their
net. The two rows cost about 25 um2 of foot.

The drop was measured by ``make baseline-ir`` on a sign-off run of
``power`` and ``ir`` alone. The branch has no sign-off run of its own slice,
so the slices count with the 38.6 mW of the fresh build's slice run, whose
layout is byte for byte the branch's. The top's worst VDD drop is now
1.13% (7.93 mV), at the supply points of u_slice2 and u_slice0, as the
recovery plan expected. The spine's bottom rail reads 0.34% at x 114.0 um,
y 0.81 um, 2.0 um from its nearest rail via stack, where the fresh build
read 1.17% at x 136.7 um, y 0.27 um, 23 um from it::

    rank      x um     y um  drop mV  drop %  feed um rail via um
    1       44.928  294.840     7.93    1.13      9.1   slice pin
    5       91.746  152.010     2.99    0.43     17.2         4.1
    7      114.048    0.810     2.39    0.34     24.5         2.0

2.6 Boundary skew
-----------------

``slice_ports`` now writes the earliest and latest port register of every
boundary port of the routed slice, behind the 31 ps slew at which the
top's tree drives the slice pins. Without that slew they came 9 ps earlier
at SS and 4 ps at FF, and flat pair skew reached 34.8 ps at SS. The clock
stage finds the spine registers that face each slice pin and keeps a
BUFx4f ahead of it while that lowers the larger of the pair skews at SS and
FF, with the slice's side taken 5 ps later for the route, up to four.
u_slice0, u_slice1 and u_slice3 kept one each. From SS to FF the slices'
port registers scale by 0.65, the spine registers by 0.69 and a BUFx4f
step by 0.61, so a step that brings SS in takes FF out, and the worst pair
settles at 23.3 ps at SS and 28.7 ps at FF in the flat timing. The
boundary skew baseline agrees within 3 ps (27.7 ps worst).

2.7 Spares and the revision byte
--------------------------------

The revision byte's RTL was merged (b257d86). The floorplan marks every
``*u_revision*`` cell do-not-touch right after link, and the place stage
fixes each ID bit's TIEHI and TIELO side by side in the row nearest the
bit's ``ahb_rdata`` register and the mux cell that its wired tie drives.
The stitch stage places 8 spare clusters at equal steps up the spine,
alternately at one third and two thirds of its width, and legalizes them.
As sinks of the tree the 16 spare flops lengthened its latest branch from
348 to 384 ps, so they leave clk while the tree is built and then join the
nearest ungated leaf net of clk. Every stage counts 16 revision cells and,
from the stitch on, 120 spare cells before it saves. With one tie taken out
of the floorplan's database the count stops with ``15 cells match
*u_revision*, not 16``. The final DEF and netlist hold all 136.
``remove_unloaded_ties`` now keeps a do-not-touch tie (RC-01), and the scan
shift trace leaves a flop whose scan input and enable are tied off the
chains. With one spare flop's enable on ``scan_en`` it fails as it should.

3 Figures
=========

The figures of the three builds are compared below. Setup is the worst
slack at SS and hold the worst at FF, from the final stage's summary and,
where run, from sign-off. The branch's cells include the 120 spare cells
and the 16 revision ties.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fresh build (cf7e82b)
     - 1.2 RTL, flow of main (859c2ac)
     - This branch (b1fcf28)
   * - hold chain cells
     - 2,454
     - 4,947
     - 352
   * - slice to flop
     - 1,202 (all spare)
     - 2,164 (all spare)
     - 1
   * - repair buffers
     - 487
     - 743
     - 0
   * - input to flop
     - 378 (376 needed)
     - 491 (485 needed)
     - 347 (280 needed)
   * - scan shift
     - 364 (334 in margin)
     - 639 (550 in margin)
     - 2
   * - flop to flop
     - 23
     - 910
     - 2
   * - hold chain area
     - 159.3 um2
     - 311.9 um2
     - 24.1 um2
   * - cells, cell area
     - 21,332, 3,193.4 um2
     - 25,124, 3,407.9 um2
     - 19,284, 3,052.5 um2
   * - setup SS, stage and sign-off
     - +195.6, +222.1 ps
     - +209.5 ps, not run
     - +213.4, +236.8 ps
   * - hold FF, stage and sign-off
     - +8.3, +8.6 ps
     - +5.4 ps, not run
     - +10.9, +8.1 ps
   * - flat hold FF
     - +6.7 ps
     - not run
     - +2.8 ps
   * - boundary skew SS, FF (flat)
     - 19.5, 21.7 ps
     - not run
     - 23.3, 28.7 ps
   * - top VDD drop
     - 1.18% (bottom rail)
     - not run
     - 1.13% (slices' supply points), bottom rail 0.34%
   * - top cells' power
     - 1.804 mW
     - not run
     - 1.777 mW (clock tree 38.2%)

The top's cells draw 1.777 mW at TT on the workload, against 1.804 mW in
the fresh build: the clock tree 0.679 mW (0.695), registers 0.438 (0.427),
hold cells 0.050 (0.073), port buffers 0.041 (0.065), other buffers and
inverters 0.432 (0.407) and other logic 0.100 (0.099), from
``scripts/power_groups.py`` on the same run.

The sign-off subset (``--only slack,electrical,clocks,placement``) ran
without the slice's whole run, and its worst hold is a scan input into
``u_post_dispatch.u_station.out_data[5]``::

    PASS  placement    4 of 4 items passed, 12 s
    PASS  electrical   13 of 13 items passed, 137 s
    PASS  slack        42 of 42 items passed, 138 s
    PASS  clocks       16 of 16 items passed, 305 s
    SIGNOFF PARTIAL tpe_top (not signed off): 4 passed

4 Not checked
=============

* The slice with the 1.2 RTL was not built, since its SRAM clock gates
  stop the slice's clock stage. The top was laid out against the fresh
  build's slice, whose views have the same ports.
* The hold stage's handling of DRT-1231 (a pin without an access point)
  was not exercised: no run stopped on it.
* The whole sign-off run, the equivalence of the final netlist and the
  bench on it are the integrator's.
* The input chains at the south ports (280 needed) remain. A lead of about
  45 ps at FF would clear them and was not tried.
* Power and drop take each slice at the fresh build's slice run, whose
  layout is the branch's, since the branch has no slice run of its own.
* Flat hold at FF is +2.8 ps, at the south inputs (``arr_valid`` into
  ``u_io_south.u_arr_station.out_valid``), about 8 ps under the top's own
  timing there. The cause of the difference was not traced.
