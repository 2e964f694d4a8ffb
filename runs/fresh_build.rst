.. ============================================================================
.. fresh_build.rst : fresh build of the 1.1 function and recovery baseline
.. ============================================================================

=====================================================
Fresh build of the 1.1 function and recovery baseline
=====================================================

1 Runs
======

The sources hold the function of release 1.1, and this build takes them
from RTL to sign-off with the flow of release 1.0. It is not a release. It
is the baseline against which the power and area recovery of release 1.2
will be judged. Four runs decided it, each at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Steps
     - Outcome
   * - trial build
     - 1a58650 (layout), 7c8d5c9 (sign-off)
     - ``make signoff`` in a worktree, with the flow of release 1.0
     - slice ``SIGNOFF PASS``; top ``SIGNOFF FAIL`` on ``record`` alone;
       the project's targets failed on the boundary skew (section 4)
   * - top trial
     - 7c8d5c9 with the delay cell of section 4
     - ``make layout-top flat-timing targets`` on the trial build's slice
     - boundary skew 17.7 to 21.7 ps, every other target as before
   * - first fresh build run
     - 28e387d
     - ``make signoff SIGNOFF_ARGS=--record RUN_NAME='fresh build run'``
       from a clean checkout with an empty build folder
     - both levels ``SIGNOFF PASS``, every project check passes, in 58 min
       27 s, but the bench ran 10 of its 12 runs
   * - fresh build run
     - cf7e82b
     - the same, with ``resend`` and ``resend_mix`` in both design files
     - both levels ``SIGNOFF PASS``, every project check passes; 76 min
       54 s beside other runs on the machine

The record check of the trial failed because the top's cell area and setup
slack had moved from release 1.0's recorded figures::

    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 3258.8, recorded as 3352.3 (within 67)
            fail setup_slack_ns: 0.1993, recorded as 0.16464 (within 0.025)

The fold had left the bench's runs ``resend`` and ``resend_mix`` out of
the design files, so the first fresh build run did not run the 15 cases
that release 1.1 added. A bench run with another revision in the design
file showed 10 failing runs where there should have been 12. With both
runs back, the fresh build run at cf7e82b repeated every step. Its layouts,
sign-off figures, flat timing, targets and baseline tables equal those of
the first run, and its ``--record`` left ``runs/signoff.csv`` unchanged.
Its record check is not applicable, since the run was made with
``--record``. Every figure below is from that run unless a row names
another. The layout pictures and the drop map were drawn from the first
run's layouts.

2 Fold
======

``rtl/`` is byte for byte the copy that release 1.1's patches give. In a
clean checkout of 43c0332, ``make eco1-source`` built the patched copy,
and the comparison with the folded sources gave no difference::

    $ diff -r rtl build/eco1/rtl   (main vs the copy that make eco1-source builds at 43c0332)
    exit 0

The bench, model and unit benches differ from the 1.1 copy only where the
fold meant them to. The bench reads its case files from ``tests/cases``
without a prefix, and it takes the ID's revision byte from the define
``TPE_REVISION``, which both design files hand it (8'h01). The model
writes the case files with the ID's byte 7:0 at 0, and the top's unit bench
takes the same define. The regenerated case files equal release 1.1's
``r11_*`` files line by line, except the header and the ID line of each
``regs`` file (``000054504500`` for ``000054504501``). The 15 cases that
release 1.1 added keep their names in runs ``resend`` and ``resend_mix``,
and each one's failure on the 1.0 RTL stands as recorded in the run record
"Release 1.1 testbench". It was not run again.

``make revision-test`` gives the bench's register run the design file's
revision and then another one, and the second must fail on the ID::

    revision 8'h01: BENCH PASS
    revision 8'h00: CASE register_map FAIL ID (0x0000) reads 0x54504501, expected 0x54504500

``make unit-bench`` runs the seven unit bench runs (scoreboard, slice in
both builds, and the top's four tests), and all seven pass. With
``REVISION=8'h00`` its three top runs that read the ID fail.

3 Sign-off
==========

Both levels give ``SIGNOFF PASS`` with the locked limits and their outline
goals::

    SIGNOFF PASS tpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures are compared below with the release runs of 1.0 (f10114b) and
1.1 (43c0332). Setup is taken at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Fresh build
   * - slice setup, hold
     - +59.4, +10.4 ps
     - +50.3, +10.6 ps
     - +73.3, +10.2 ps
   * - top setup, hold
     - +164.8, +9.6 ps
     - +164.8, +9.6 ps
     - +222.1, +8.6 ps
   * - flat func setup (SS), hold (FF)
     - +52.1, +0.9 ps
     - +41.7, +1.0 ps
     - +64.0, +6.7 ps
   * - flat shift setup (SS), hold (FF)
     - +153.4, +0.9 ps
     - +153.4, +1.0 ps
     - +382.7, +6.7 ps
   * - boundary skew, SS and FF
     - 23.8, 26.1 ps
     - 23.8, 26.1 ps
     - 19.5, 21.7 ps
   * - cells, slice and top
     - 19,087 and 24,400
     - 19,098 and 24,405
     - 19,557 and 21,332
   * - hold cells, slice and top
     - 1,067 and 4,070
     - 1,067 and 4,070
     - 1,406 and 2,438
   * - synthesized cells, slice and top
     - 15,914 and 12,196
     - 15,822 and 12,182
     - 15,822 and 12,182
   * - slice utilization
     - 53.1%
     - 53.1%
     - 53.3%
   * - static drop VDD, VSS (slice plus top)
     - 2.06%, 1.58%
     - 2.06%, 1.57%
     - 1.36%, 1.38%
   * - power, slice and top (TT, workload)
     - 38.61, 156.29 mW
     - 38.61, 156.29 mW
     - 38.60, 156.22 mW
   * - mutants, all and control
     - 30/30, 20/20 at each level
     - 30/30 and 20/20 (slice), 30/30 and 19/20 (top)
     - 30/30 and 20/20 (slice), 30/30 and 19/20 (top)

The figures move for these reasons, as the reports show them.

* The slice's worst path runs from the counter table's SRAM to
  ``u_counter.result_word[30]`` at +73.3 ps. In release 1.0 it ran from the
  same SRAM to a defer entry's clock gate (+59.4 ps), and in 1.1 from the
  scoreboard's state SRAM to ``pw_state_data[27]`` through the ECO's
  added load (+50.3 ps).
* The slice now holds 1,406 hold cells, where 1.0 held 1,067. Inputs need
  625 (421), scan shift 496 (424) and SRAM inputs 271 (221). The hold
  table's median skew on input paths rose from 11.7 to 16.0 ps, and the
  slice's clock skew from 27.5 to 30.5 ps, so the fresh tree needs longer
  chains. This is where the 459 extra cells come from.
* The slice holds 781 SLVT cells (4.0%), where 1.1 held 214 (1.1%). Most
  are AO32x1 and inverters that the setup repair swapped, against clock
  gates and inverters of the tree in 1.1 (section 3.1).
* The top's worst func path in 1.0 and 1.1 ran from ``rst_n`` to
  ``u_io_south.u_rel_station.in_ready`` (+164.8 ps). Here the ``rst_n``
  paths read +385 ps and more, and the worst path is a slice's scan output
  to the port ``scan_out[16]`` (+222.1 ps). Section 3.1 traces the reset's
  buffering.
* The top holds 3,073 fewer cells: 1,632 fewer delay cells and 1,439 fewer
  buffers and inverters, most of them setup repair buffers. The clock stage
  now delays each slice pin by one buffer (section 4), so the slices'
  outputs reach the egress skid registers later. In the trial build, which
  had no such buffer, 1,822 delay cells stood between the slices' outputs
  and those registers, and here 1,202 do. The largest setup need of the
  slice view's ``post`` inputs fell from 224 to 92 ps (SS table maxima).
  The repair buffers were not traced to their paths.
* Flat hold rose from +1.0 to +6.7 ps at FF, against the top's own +8.6 ps.
* The top's drop fell from 1.88% to 1.18%. Near the worst point, 76 port
  buffers and 44 hold cells stood on the bottom rail in release 1.0, and
  now 29 port buffers stand there (section 6.3).

3.1 Traces
----------

Both traces compare the fresh build run (commit cf7e82b) with release 1.1
(commit 43c0332), whose top and slice are release 1.0's layouts (f10114b)
with the ECO and carry the same cells on these paths. Neither difference
comes from a flow setting, since the flows differ only in the clock stage's
delay cell. Both come from what the repair stages kept on paths that had
already met.

The ``rst_n`` paths run from the south pin up the spine to the reset logic
beside ``u_reset_sync``, about 250 um away, and on from its OA222 to the
stations. The pin is where it was in release 1.0, and the reset logic and
the station's register stand within 6 um of their places there. The final
stage's reports at SS show the gain before the reset logic::

    release 1.1 (43c0332)
         3    7.5   34.8   43.7  432.3 v max_length10790/Y (BUFx3_ASAP7_75t_R)
                    35.5    2.8  435.1 v _4725_/A (INVx2_ASAP7_75t_R)
                                1070.2   data arrival time
                                 153.9   slack (MET)
    fresh build (cf7e82b)
         3   12.8   32.3   40.1  255.9 v max_length11347/Y (BUFx6f_ASAP7_75t_R)
                    36.2    6.2  262.0 v _4724_/A (INVx4_ASAP7_75t_R)
                                 824.4   data arrival time
                                 400.0   slack (MET)

In release 1.0 the clock stage's design repair put four slew buffers on the
chain. Its setup repair sizes every cell for slack and area, and took 9,640
cells down, five of the chain's buffers among them, one to ``HB1xp67``,
which the stage lets repairs use. The route stage began with this same path
as its worst, at +85.2 ps on global routes, and took its sizing pass back,
since the pass lowered the worst slack to +50.7 ps. In the fresh build the
clock stage added no buffer on the chain and took only three from
``BUFx6f`` to ``BUFx5``. The route stage began with a scan output as its
worst, at +149.0 ps, and kept its sizing pass, which took 512 cells up, the
chain to ``BUFx6f`` and ``BUFx12f`` among them. The path to
``u_io_south.u_rel_station.in_ready`` compares as follows.

.. list-table::
   :header-rows: 1

   * - ``rst_n`` to ``u_io_south.u_rel_station.in_ready``, SS
     - Release 1.1 (43c0332)
     - Fresh build (cf7e82b)
   * - buffers from the pin to the reset logic
     - 11, ``BUFx2`` to ``BUFx6f`` and one ``HB1xp67``
     - 6, ``BUFx3`` to ``BUFx12f``
   * - arrival at the reset logic
     - 435.1 ps
     - 262.0 ps
   * - buffers from the OA222 to the station
     - 7, ``BUFx2`` to ``BUFx5``
     - 5, ``BUFx3``
   * - arrival at the station
     - 1,070.2 ps
     - 824.4 ps
   * - slack in the final stage's report
     - +153.9 ps
     - +400.0 ps

The slices' ``rst_n`` pins hang from the same OA222 through a tree that the
fresh route stage also took up, from ``BUFx3`` to ``BUFx12f`` and
``BUFx16f``, and their earliest arrival fell by 26 to 27 ps at FF
(Caxito-TPE specification, section 7.1).

The slice's SLVT cells come from its clock tree stage. Its setup repair
began with 29 endpoints short of its 20 ps margin, the worst by 12.0 ps at
the counter table's SRAM address. The first sizing pass, which sizes every
cell for slack and area at once, mended them all. It resized 1,887 cells
with 1,477 threshold swaps, and every later step was taken back. In release
1.0 the same stage began with 50 endpoints short, the worst by 29.6 ps at
the scoreboard's bank SRAM, and its first pass left 9 of them. Its buffer and
rebuild steps were then kept, and it resized 3,990 cells with 3,085 swaps.
Both stages raised LVT by about the same (853 and 891 cells), but the
fresh one raised SLVT by 843 where release 1.0's raised it by 300. The
global route stage's repair swapped part of them back in both builds. The
counts after each stage, from the stages' netlists, and the paths of the
final SLVT cells are listed below. Each cell is counted on the worst path
through it in a timing session of the final slice layout at SS in the
functional mode, with its own parasitics, by a script that is not kept.

.. list-table::
   :header-rows: 1

   * - Slice
     - Release 1.1 (43c0332)
     - Fresh build (cf7e82b)
   * - SLVT cells after placement, clock tree, global route
     - 257, 557, 214
     - 197, 1,040, 781
   * - LVT cells after placement, clock tree, global route
     - 540, 1,393, 1,068
     - 539, 1,430, 1,314
   * - SLVT logic cells, other than clock gates
     - 174
     - 740
   * - of them on paths with 200 ps of setup slack or more
     - 56
     - 532
   * - on the scoreboard's SRAM reads and SRAM addresses
     - 21, from +51.4 ps
     - 326, from +285.9 ps
   * - on the counter table's reads into the defer entries' clock gates
       and ``result_word``
     - 37
     - 188, from +59.9 ps

Most of the fresh build's SLVT cells therefore sit on paths with hundreds of
picoseconds to spare, where they are not needed. A threshold swap costs no
area in the kit (``AO32x1`` is 0.117 um2 in every flavor), so the area side
of the sizing pass does not hold it back. Only the counter table's 188 lie
near the slice's worst path. Why the first pass chose these cells was not
traced inside the repair.

4 Setting change: slice pin delay cell
======================================

The trial build's targets failed on the boundary skew::

    FAIL  boundary skew func_SS u_slice0     37.6 ps between facing registers, insertion 311.5 ps in the slice, 327.3 ps in the spine (at most 30)
    FAIL  boundary skew func_SS u_slice3     34.5 ps between facing registers, insertion 312.3 ps in the slice, 325.7 ps in the spine (at most 30)
    FAIL  boundary skew func_FF u_slice0     31.0 ps between facing registers, insertion 199.1 ps in the slice, 215.1 ps in the spine (at most 30)

The fresh slice's tree reaches its port registers 156.4 ps after its clock
pin at SS, where release 1.0's took 171.2 ps. The top's clock stage found
each slice's port registers 21 to 24 ps ahead of the spine registers that
face them. It tried one ``BUFx4_ASAP7_75t_SL`` at each slice pin, which
would have put the port registers past the spine's mean at SS, and took the
buffer back, as the stage's rule says. The step was the cause, and the
smallest change at it is the cell. ``slice_delay_cell`` became
``BUFx4f_ASAP7_75t_SL``, whose step at a slice pin is 12.9 ps at SS and
7.9 ps at FF (the BUFx4 step is 23.9 and 13.3 ps). The stage kept one at
each pin::

    u_slice0: clock pin from -23.4/-20.7 to -7.1/-13.1 ps apart with u_slice0_clock_delay11349

.. list-table::
   :header-rows: 1

   * - Boundary skew (worst pair)
     - Trial build, BUFx4
     - Fresh build, BUFx4f
   * - SS
     - 34.5 to 37.6 ps
     - 17.7 to 19.5 ps
   * - FF
     - 29.3 to 31.0 ps
     - 21.6 to 21.7 ps

No other flow, constraint or RTL setting changed beyond the fold. The
baseline below is measured after this change.

5 Project checks
================

Each check's log names the databases that it read (``build/checks``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func and shift at SS and FF
     - 4 of 4 pass; setup +64.0 and +382.7 ps at SS, hold +6.7 ps at FF
   * - slice budgets, four contexts
     - pass; least group slack 25.4 ps (``u_slice1``, releases, output,
       func at FF)
   * - scan shift
     - all 5 chains of the slice and all 26 of the top shift as defined
   * - four-state reset
     - outputs known on the RTL and on the final netlists; the three cut
       netlists fail as they should
   * - targets
     - ``TARGETS PASS: 0 failed``
   * - hold cell table
     - 1,406 cells in the slice's classes
   * - unit benches, revision test
     - 7 of 7 pass; the revision test fails on the ID as it should
   * - equivalence check's own test
     - a copy of the placed slice netlist with ``u_cfg._0936_`` made an OR
       gate is found to differ
   * - 64 drivers without parasitics in flat timing
     - 16 a slice copy, all unloaded outputs of loaded cells

From commit 3e693d5 on, each flat timing run names its worst setup and hold
path. The four runs were made again at that commit by ``make flat-timing``,
with ``LAYOUT_BUILD`` on this run's layouts and ``CHECKS`` on a folder that
holds a copy of its exports, and every other figure equals this run's. The
worst paths are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup path
     - Worst hold path
   * - func at SS
     - +64.0 ps, ``u_slice0/u_counter.u_table.u_macro/rd_out[51]`` to
       ``u_slice0/u_counter.result_word[30]``
     - +35.4 ps, ``u_slice0/u_ingress.read_ptr[0]`` to the scan input of
       ``u_slice0/u_ingress.read_ptr[1]``
   * - func at FF
     - +403.4 ps, ``u_slice3/u_defer.g_entry[21].entry_threshold[10]`` to
       the port ``scan_out[16]``
     - +6.7 ps, the port ``cpl_ready`` to ``u_io_south.cpl_sent``
   * - shift at SS
     - +382.7 ps, the port ``rst_n`` to
       ``u_post_dispatch.u_station.skid_valid[1]``
     - +35.4 ps, as in func at SS
   * - shift at FF
     - +822.5 ps, as in shift at SS
     - +6.7 ps, as in func at FF

The +6.7 ps hold at FF is not a slice path. It runs from the south input
``cpl_ready``, whose minimum input delay is 0 at the top's mean clock
arrival, into ``u_io_south``, the path class of the top's 376 needed input
chains (section 6.1).

6 Baseline
==========

6.1 Hold cells
--------------

Each hold chain is judged by the slack that its worst endpoint keeps
without it, at FF, against the stage's margin (15 ps in the slice, 10 ps at
the top). A needed chain goes below 0, a margin chain stays between 0 and
the margin, and a spare chain stays above it. The estimate subtracts the
chain's delay, and on an earlier build a removal of 15 sample chains showed
that it errs low, so the spare counts are conservative. Both tables are
generated by ``make baseline`` (``scripts/hold_cells.tcl`` and
``scripts/hold_summary.py``).

.. list-table::
   :header-rows: 1

   * - Level, class
     - Cells
     - Area
     - Needed, margin, spare
     - Cause
   * - slice, input to flop
     - 627
     - 55.0 um2
     - 527, 100, 0
     - min input delay 0 at the slice's mean clock arrival, against a
       clock spread of 16 ps median at the capturing registers
   * - slice, scan shift
     - 498
     - 38.1 um2
     - 30, 450, 18
     - shift hold at FF across a 21 ps median skew, with the 15 ps margin
   * - slice, flop to SRAM
     - 271
     - 20.2 um2
     - 12, 152, 107
     - the SRAM's hold check of about 63 ps with its derate
   * - slice, flop to flop
     - 10
     - 0.7 um2
     - 0, 4, 6
     - skew between gated branches
   * - top, slice to flop
     - 1,202
     - 71.5 um2
     - 0, 0, 1,202
     - the route stage's hold repair on global-route parasitics at the
       egress skid registers
   * - top, repair buffer
     - 487
     - 29.5 um2
     - 0, 2, 482
     - delay cells that design and setup repair took as buffers, since the
       clock stage frees them before those repairs
   * - top, input to flop
     - 378
     - 35.8 um2
     - 376, 1, 1
     - south ``post_data`` and ``arr_data`` into ``u_io_south``, whose
       registers are clocked 27 ps after the mean at which the minimum
       input delay of 0 counts
   * - top, scan shift
     - 364
     - 21.2 um2
     - 0, 334, 30
     - skid to out hop of the egress stations, 29 ps median skew
   * - top, flop to flop
     - 23
     - 1.4 um2
     - 0, 0, 23
     - skew between the stations' gated branches

The top's table holds 2,454 cells: the 2,438 delay cells and 16 buffers
inside chains.

6.2 Power
---------

Power is read from each sign-off power run's own instance table, at TT in
the functional mode with the activity of the bench run ``test=workload``
(100% of pins annotated). ``make power-groups`` fails unless the groups and
the parts apart add up to the report's total. The sign-off counts each SRAM
at its Liberty power plus the fixed 3 mW of the limits, so the SRAMs stand
apart: 15.98 mW from Liberty and 21.0 mW fixed for the seven of a slice,
together 96% of its 38.60 mW. Both parts rest on the abstract, typical-only
SRAM views and are estimates. At the top, the four slices stand apart at
their own run's total (154.42 of 156.22 mW). The groups are stated on the
rest, the cells of each level.

.. list-table::
   :header-rows: 1

   * - Group
     - Slice
     - Top
   * - clock tree
     - 0.741 mW (45.7%)
     - 0.695 mW (38.5%)
   * - registers
     - 0.687 mW (42.4%)
     - 0.427 mW (23.7%)
   * - clock gates
     - 0.057 mW (3.5%)
     - 0.038 mW (2.1%)
   * - hold cells
     - 0.032 mW (1.9%)
     - 0.073 mW (4.1%)
   * - port buffers
     - 0.014 mW (0.8%)
     - 0.065 mW (3.6%)
   * - other buffers and inverters
     - 0.035 mW (2.1%)
     - 0.407 mW (22.5%)
   * - other logic
     - 0.056 mW (3.5%)
     - 0.099 mW (5.5%)
   * - cells of the level
     - 1.621 mW
     - 1.804 mW

In the slice, 610 registers that no clock gate serves draw 0.59 of the
0.69 mW. The defer unit's release queue (``u_defer.queue``, 384 registers)
draws 0.37 mW of it, and its free list 0.06 mW. The top's other buffers
and inverters are mostly the repeaters of the spine's buses.

6.3 Static drop at the top
--------------------------

.. image:: ../doc/img/tpe_top_drop.png
   :width: 320
   :alt: Drop map of the top's VDD in percent of 0.7 V

The worst VDD drop is 8.22 mV (1.17% at the point, 1.18% in the sign-off
figure) at x 136.7, y 0.27 um, the east end of the spine's bottom row. The
ten worst points are listed below, from ``make baseline-ir``.

.. list-table::
   :header-rows: 1

   * - Rank
     - Point (um)
     - Drop
     - Nearest feed point
     - Near it
   * - 1, 2, 3
     - 136.7, 134.4, 132.1 at y 0.27
     - 1.17%, 1.17%, 1.15%
     - 15.0, 14.7, 14.9 um
     - 3, 8 and 7 port buffers
   * - 4, 5
     - 44.9, 294.8 and 44.9, 96.1
     - 1.13%, 1.13%
     - 9.1, 9.2 um
     - supply points of ``u_slice2`` and ``u_slice0``
   * - 6
     - 129.9, 0.27
     - 1.12%
     - 15.3 um
     - 9 port buffers
   * - 7, 8
     - 183.2, 294.8 and 183.2, 96.1
     - 1.09%, 1.09%
     - 9.1, 9.2 um
     - supply points of ``u_slice3`` and ``u_slice1``
   * - 9, 10
     - 127.5, 125.5 at y 0.27
     - 1.07%, 1.01%
     - 16.1, 17.0 um
     - 1 hold cell and 9 port buffers each

In the region x 120.5 to 141.7 um, y 0 to 5.3 um, 51 port buffers draw
24.9 uA, 8 hold cells 2.0 uA and 37 other cells 6.8 uA. On the bottom rail
itself, 29 port buffers draw 14.1 uA and no hold cell stands. Each slice
draws 55.15 mA at its supply point. The feed point is 15 um from the worst
point, so distance and strap pitch do not set it. The spine's M5 straps stop
at y 0.787 um, short of the south pin field, so the VDD rail at y 0.27 um
has no via stack of its own. It hangs from one stack at x 113.96 um, and
its cells' current runs up to 23 um along the rail. VSS at y 0 does the
same. Away from the bottom rail the spine's worst is 0.39%.

6.4 Boundary skew
-----------------

``make baseline-skew`` reads each slice's clock pin and the spine's
boundary registers from the final layouts, one corner a session. Its pair
skew is within 3 ps of the flat timing's.

.. list-table::
   :header-rows: 1

   * - Corner
     - Slice pin
     - Port registers
     - Spine registers (range)
     - Apart
     - Pair skew (flat)
   * - SS
     - 164.4 to 164.9 ps
     - 329.8 to 330.3 ps
     - 325.2 to 326.8 ps (320.9 to 331.6)
     - +3.5 to +5.0 ps
     - 16.1 to 17.9 ps (17.7 to 19.5)
   * - FF
     - 110.8 to 110.9 ps
     - 208.8 to 208.9 ps
     - 213.7 to 214.7 ps (209.7 to 219.9)
     - -4.8 to -5.9 ps
     - 20.6 to 20.7 ps (21.6 to 21.7)

The step at a slice pin is one ``BUFx4f_ASAP7_75t_SL``, 12.9 ps at SS and
7.9 ps at FF. At SS the port registers now sit 3.5 to 5.0 ps after the
spine's mean and at FF 4.8 to 5.9 ps before it, so the FF pair of 21.7 ps
sets the margin. The pair skew stays within 30 ps
for a change of the slice's port register latency from -12.0 to +14.5 ps
at SS with no step. The clock stage's rule, which keeps a step only while
the port registers stay before the spine's mean at both corners, meets
-50.5 to -44.0, -38.0 to -31.0, -25.0 to -18.0 and -12.0 to +14.5 ps. A
rule on the worst pair at SS and FF would meet all of -50.5 to +14.5 ps.

For the release stations (DR-19), the slices of the three attempts came 8
to 10 ps early at SS, and BUFx4 steps of about 26 ps then gave 35 to 52 ps
of pair skew. With the finer step, a shift of that size lies inside the
window that needs no step, so the skew no longer rules out moving the
release pins.

7 Recovery plan
===============

The plan below gives, for each item, the cause from section 6, the change
that the team would make, the figure it expects and what it risks. The
expected figures are estimates from the baseline tables, and none of the
changes was run.

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Expected
     - Risk
   * - top hold, slice to flop (1,202 spare)
     - repair hold at the route stage on extracted parasitics after
       detailed routing, or drop the chains whose endpoints keep the margin
       without them, as a scripted stage before the final one
     - -1,200 cells, -71 um2
     - hold at FF on the final routes; a second detailed route
   * - top hold, repair buffers (487)
     - free the delay cells only around ``repair_timing -hold`` in the
       clock stage
     - -487 from the hold count, area about the same
     - setup repair buffers grow instead
   * - top hold, south inputs (376 needed)
     - clock the ``u_io_south`` input registers about 25 ps earlier by a
       tap of their own nearer the clock pin
     - up to -340 cells, -32 um2
     - south setup budgets of 500 and 550 ps; the scan shift of those
       registers
   * - scan shift hold (top 364, slice 498)
     - stitch each chain in order of clock arrival, and give the shift mode
       a hold margin of 5 ps in place of the functional one
     - -300 at the top, -400 a slice
     - shift hold at FF; chain lengths move
   * - slice hold, inputs (527 needed)
     - set the slice's minimum input delay from its placed contexts, in
       which flat timing gives its inputs 90 to 111 ps of hold slack with
       the chains in place, less the chains' own delay
     - -400 to -550 cells, up to -48 um2 a slice
     - the top must then meet that minimum at every slice input
   * - slice hold, SRAM inputs (107 spare, 152 in margin)
     - free the delay cells for the slice's hold repair as at the top
     - -150 cells, -10 um2
     - rests on the SRAMs' typical-only view
   * - slice registers, release queue (0.37 mW)
     - a clock gate on each queue word's write enable in
       ``tpe_slice_defer``
     - -0.35 mW a slice, about 22% of its cells' power
     - an RTL change: equivalence, mutants and the clock tree again
   * - clock trees (0.74 and 0.70 mW)
     - larger leaf clusters and smaller leaf drives
     - -10 to -20% of each tree
     - clock skew and with it the hold cells
   * - SRAM clocks (15.98 mW a slice from Liberty, outside the targets)
     - gate each SRAM's clock with its ``ce_in``, which is high in 0 to 27%
       of the workload's cycles, and never for scoreboard banks 1 to 3
     - about -14 mW a slice, on the abstract views
     - an estimate on the abstract SRAM model; the fixed 21 mW remains
   * - top drop, bottom rail (1.18%)
     - start the spine's rows 0.54 um higher, or carry the M5 straps into
       the pin field, so that the bottom rail gets a via stack every 5.4 um
     - about 1.13%, then set by the slices' supply points
     - about 25 um2 of foot rows; 90 to 280 cells move
   * - boundary skew (21.7 ps at FF)
     - judge the worst pair at SS and FF in the clock stage, and take the
       slice's port registers behind the pin's real slew
     - about 17 ps at both corners
     - hold at the slice inputs loses about 13 ps at FF, of at least 90 ps

The targets of the recovery are set on the cells of each level, not on the
SRAMs: about -2,300 hold cells at the top and -1,100 a slice, and -0.45 mW
a slice and -0.15 mW at the top.

Release 1.2 also adds spare cells and a metal-programmable revision byte.

* A spare cluster holds 2 NAND2x1, 2 NOR2x1, 2 INVx2, 1 AOI22x1, 1 OAI22x1,
  1 XOR2x1, 1 AO222x2, 1 BUFx4, 2 SDFHx1 and a TIEHI and a TIELO, in RVT:
  15 cells and 2.03 um2, inputs tied low. The slice gets 16 clusters on a
  2 by 8 grid over its logic area, away from the SRAM columns (240 cells,
  32.5 um2). The spine gets 8, spread along its length (120 cells,
  16.2 um2).
* The revision byte is ID bits 7:0 in the top's AHB slave. Each bit is
  driven by a TIEHI and a TIELO cell placed side by side next to the read
  mux, kept by ``set_dont_touch``, and joined to one of them on M1 or M2,
  so that a change of one via or wire flips it (16 cells, 0.7 um2).
* The slice's outline is frozen, and its utilization target is 53% within
  0.51 points. It is now 53.3%, 9,013 um2 of 16,910 um2. The slice's hold
  items above free about 87 um2, and the spares take 32.5 um2, so the
  slice ends near 53.0%, within the target. The hold cells that the
  recovery frees pay for the spares about 2.7 times over.

8 Not checked
=============

* None of the recovery's changes was run; every expected figure is an
  estimate from the baseline.
* The spare counts of the hold tables subtract each chain's delay and
  remove no chain. The cause of the top's route-stage overshoot was checked
  at only 4 endpoints of an earlier build.
* The power groups and the drop rest on the sign-off's power run at TT
  with the SRAMs' typical-only views, and they are estimates.
* The flat shift setup moved from +153.4 to +382.7 ps with the top's
  ``rst_n`` paths (section 3.1). The repair stages' choices were traced
  through their logs and netlists only, not inside the repair.
* The generic ECO rules of ``eco/eco.mk`` were not run end to end after
  they took over from release 1.1's, since no ECO is pending. ``make
  equiv-test`` shows that the equivalence check still refuses a
  difference.
