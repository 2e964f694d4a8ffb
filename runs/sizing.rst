.. ============================================================================
.. sizing.rst : first cell counts and the bank count
.. ============================================================================

======================================
Sizing at the first synthesis
======================================

1 Run
=====

Both levels were synthesized at full size with the specification's clock
(1.25 ns at SS), scan-replaceable flops and kept registers, by
``make synth-slice synth-top`` at commit 79ac86f of the RTL. The slice was
synthesized twice, once with ``NUM_BANKS`` = 4 (four 256x64 banks) and once
with ``NUM_BANKS`` = 2 (two 256x128 banks, in a scratch copy with the 256x128
view added), to set the bank count from the counts.

2 Cells per unit
================

The slice's cells by unit are listed below, with both bank counts.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 4 banks
     - Flops, 4 banks
     - Cells, 2 banks
     - Flops, 2 banks
   * - ``u_defer``
     - 7,347
     - 2,415
     - 7,351
     - 2,415
   * - ``u_scoreboard``
     - 2,519
     - 738
     - 2,693
     - 842
   * - ``u_counter``
     - 1,562
     - 214
     - 1,548
     - 214
   * - ``u_egress``
     - 1,352
     - 644
     - 1,353
     - 644
   * - ``u_cfg``
     - 802
     - 200
     - 793
     - 200
   * - ``u_ingress``
     - 400
     - 304
     - 404
     - 304
   * - slice's own logic
     - 1,939
     - 2
     - 1,953
     - 2
   * - slice
     - 15,921
     - 4,517
     - 16,095
     - 4,621

The top's cells by unit, with the slice as a black box, are listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_io_south``
     - 3,244
     - 1,284
   * - ``g_egress[0..3]`` (mid stations of each slice's outputs)
     - 4 x 1,306
     - 4 x 644
   * - ``u_post_dispatch``
     - 1,330
     - 521
   * - ``u_arr_dispatch``
     - 341
     - 127
   * - ``u_cfg``
     - 909
     - 218
   * - ``u_ahb_slave``, ``u_bridge``, merges, reset
     - 306
     - 132
   * - top's own logic
     - 836
     - 2
   * - top
     - 12,189
     - 4,860 (4,747 on ``clk``, 113 on ``hclk``)

3 Choice of the bank count
==========================

The engine totals below count four slices and the top.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slice
     - Top
     - Engine
     - Plan
   * - synthesis, 4 banks
     - 15,921
     - 12,189
     - 75,873
     - 110,000
   * - synthesis, 2 banks
     - 16,095
     - 12,189
     - 76,569
     - 110,000
   * - placed, 4 banks, taps included
     - 21,528
     - 24,385
     - 110,497
     - 110,000

Two banks give 174 more cells a slice, because the 128-bit pending-write and
capture registers outweigh the two banks' control that they save, so the
count barely moves with the parameter. ``NUM_BANKS`` stays at 4, which
keeps the plan's 28 SRAMs and comes within 0.5% of the planned 110,000 cells
once placed (placement figures from the first placed runs of both levels,
``runs/README.rst``).

The synthesized counts lie below the estimates of 24,000 cells a slice and
14,000 at the top. The gap closes at placement, where port buffers, scan,
repair and taps add 35% to the slice and double the top, whose spine buses
took about 7,900 repeaters. No logic was added or removed to reach a size.
