.. ============================================================================
.. rtl12.rst : RTL changes of release 1.2
.. ============================================================================

==========================
RTL changes of release 1.2
==========================

1 Changes
=========

Release 1.2 keeps the function of release 1.1 at every port, with the same
ports, modules, clocks, resets and modes. The three RTL changes below were
made on the frozen RTL, each for the reason given. The power figures are
from the fresh build run at cf7e82b (``make signoff``), section 6.2 of its
run record.

.. list-table::
   :header-rows: 1

   * - Change
     - Files
     - Reason
   * - Each SRAM wrapper clocks its macro through ``tpe_clock_gate``
       (``u_clock_gate``), opened by the chip enable. The test enable is
       tied low, since the SRAMs are not scanned and need no clock in shift.
     - ``rtl/tpe_sram_256x64.sv``, ``rtl/tpe_sram_64x256.sv``,
       ``rtl/tpe_sram_256x128.sv``
     - The seven SRAMs of a slice took every ``clk`` edge and drew 15.98 mW
       of Liberty power on the workload.
   * - ID bits 7:0 come from ``tpe_revision`` (``u_revision`` in the AHB
       slave), with a TIEHI and a TIELO cell for each bit and the one of the
       bit's value wired to the read mux. The revision is 8'h02, so ID reads
       0x54504502. Synthesis keeps both cells of every bit.
     - ``rtl/tpe_revision.sv``, ``rtl/tpe_ahb_slave.sv``,
       ``rtl/cells/``, both design files, ``tools/synth.tcl``
     - The block had no way to take a metal-only revision change.
   * - Each of the 64 words of the defer unit's release queue is clocked
       through its own ``tpe_clock_gate`` (``g_queue[i].u_word_gate``, test
       enable ``scan_en``), opened by a one-hot write enable from the write
       pointer unless the queue is full.
     - ``rtl/tpe_slice_defer.sv``
     - The queue was written in every cycle on an ungated clock and drew
       0.37 mW a slice.

The release queue is a packed array. Declared unpacked with a gated write
for each word, it was read by the mutants check as a memory of 64 write
ports, one in each slice, which the check's proofs could not model. No
survivor of the top was then tried for equivalence, and four survived where
release 1.1 left one.

The project's simulations of RTL (unit benches, the bench's revision test,
xprop, the post_held mutant runs and the ECO bench on its start) read
two-line models of the tie cells from ``rtl/cells``. The product model of the
post_held proof takes the queue words as registers loaded on their write
enable.

2 Runs
======

Every run used 3 threads in a worktree of branch ``rtl12``. After each
change the following passed: ``make bench-top bench-slice`` (sign-off's
lock, design and bench), ``make unit-bench revision-test xprop``, ``make
synth-slice synth-top`` and ``make equiv-slice``. Coverage and mutants of
both levels ran at d35118a with ``make ci-bench-top`` and then ``make
ci-bench-slice``, one after the other, to stay within 3 threads.

The results at d35118a are listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench, top and slice
     - PASS, 16 and 15 items
   * - unit benches
     - 7 of 7 PASS
   * - revision test
     - 8'h02 ``BENCH PASS``, 8'h03 fails with ``ID (0x0000) reads
       0x54504502, expected 0x54504503``
   * - xprop
     - outputs known in 600 ``clk`` and 300 ``hclk`` cycles
   * - slice equivalence
     - ``EQUIVALENT``
   * - coverage, top and slice
     - lines and branches 100%
   * - mutants, top
     - all 30 of 30, control 19 of 20
   * - mutants, slice
     - all 30 of 30, control 20 of 20
   * - post_held mutant (``make mutant-post-held mutant-post-held-visible
       mutant-post-held-proof``, at d9ad7c8)
     - no output difference in 46 lockstep runs, the visible mutant
       caught, proof PASS in 10 s, the run without the read rule fails

3 Cell counts
=============

The standard cells of each synthesized netlist, from ``counts.txt``, are
listed below. Flops stay at 4,517 in the slice and at 4,747 ``clk`` and 113
``hclk`` flops in the top.

.. list-table::
   :header-rows: 1

   * - Commit
     - Slice cells
     - Slice ICGs
     - Top cells
     - Top revision ties
   * - 0cf607b (release 1.1 function)
     - 15,822
     - 91
     - 12,199
     - 0
   * - 07063cc (SRAM clock gates)
     - 15,844
     - 98
     - 12,199
     - 0
   * - b257d86 (revision byte)
     - 15,844
     - 98
     - 12,224
     - 16
   * - d35118a (release queue gates)
     - 15,078
     - 162
     - 12,224
     - 16

The defer unit falls from 7,336 to 6,534 cells, since the 384 queue
registers no longer hold their value through a mux on their inputs. The AHB slave grows
from 159 to 181 cells, 16 ties and the read mux gates that the constant ID
bits no longer fold away. Without ``set_dont_touch`` on the ties,
synthesis kept only the 8 connected cells.

4 Instances
===========

The SRAM clock gates of a slice have the flat names below in
``build/tpe_slice/synth/tpe_slice.v``. In the top they sit in each slice
instance (``u_slice0`` to ``u_slice3``).

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock gate
   * - message state
     - ``u_scoreboard.u_state_ram.u_clock_gate.u_icg``
   * - bitmap banks 0 to 3
     - ``u_scoreboard.g_bank[0].g_narrow.u_ram.u_clock_gate.u_icg`` to
       ``g_bank[3]``
   * - counter table
     - ``u_counter.u_table.u_clock_gate.u_icg``
   * - store
     - ``u_defer.u_store.u_clock_gate.u_icg``

The revision ties are ``u_ahb_slave.u_revision.g_bit[0].u_high`` and
``u_low`` up to ``g_bit[7]`` in ``build/tpe_top/synth/tpe_top.v``, 8
``TIEHIx1_ASAP7_75t_R`` and 8 ``TIELOx1_ASAP7_75t_R``. ``g_bit[1].u_high``
and the ``u_low`` cells of bits 0 and 2 to 7 drive gates of the read mux,
and the other eight drive nets without a load. A script outside the
repository counted the cells and their loads and read the byte as 0x02. It
failed when asked for 0x03, and when one TIEHI was taken out of a copy of the
netlist.

5 Equivalence with the earlier RTL
==================================

``make equiv-slice`` compares a netlist with its own RTL. To judge the
changes themselves, the slice netlist of the gated queue was also compared
with the RTL of earlier commits, in separate checkouts.

.. list-table::
   :header-rows: 1

   * - Reference RTL
     - Netlist
     - Verdict
   * - 0cf607b
     - e84e9d2 (unpacked queue)
     - differs only at the seven SRAM clock pins, which the SRAM gates
       move
   * - 07063cc with the queue declared packed and not gated
     - d35118a
     - ``EQUIVALENT``
   * - 07063cc as committed
     - d35118a
     - ``INCONCLUSIVE``, since the queue registers' names changed from
       ``queue[i][b]`` to ``queue[n]`` and no pairing was found

An SRAM macro does nothing at a clock edge with its chip enable low, and
its read data is used only in the cycle after a read, so the SRAM gates
change no port.

6 Mutants left
==============

No port sequence shows the mutants below. The top's survivor is the one
that release 1.1 also left, and its run record "Post_held reset mutant at
top" gives the reason.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant and verdict
     - Reason
   * - top
     - 110, control, survived: ``rtl/tpe_slice_defer.sv:413``, the reset
       value of ``post_held`` stuck at 1
     - the word that it writes is written over before any read
   * - top
     - 15, all, set aside: the chip enable of bank 1's SRAM stuck at 1 at
       ``ce_in``
     - only reads that no output uses
   * - slice
     - 100 and 103, control, set aside: bank 3's ``word_enable`` and the
       counter's ``issue`` stuck at 1
     - only reads that no output uses
   * - top, slice
     - 8, 23 and 97 of the top and 92 of the slice, equivalent
     - proved by the check to change no output

No mutant was drawn on a revision tie or on a new clock gate.

7 Not checked
=============

* The power saving was not measured. The layout and the sign-off power run
  of the SRAMs' abstract views come later.
* Nothing was placed or routed, so gate-level simulation, scan shift on
  netlists, xprop on netlists and the structure check of the unloaded tie
  nets did not run.
* The ECO bench on its start (``eco/eco.mk``) reads the tie cell models but
  was not run, since no ECO is set up.
* The simulator takes its own thread count, which ``tools/tools.mk`` does
  not set. The post_held runs, made with ``make -j 3``, used about 7.5
  cores on average over their 43 s.
