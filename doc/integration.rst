.. ============================================================================
.. integration.rst : datasheet for the chip integrator
.. ============================================================================

==================================
Caxito-TPE integration datasheet
==================================

1 Design
========

Caxito-TPE is the triggered-send and reassembly engine of one 800 Gb/s NIC
port. It is delivered as the hard block ``tpe_top`` in ASAP7, closed for
800 MHz at the slow corner (SS, 0.63 V, 100 C). The block holds the spine,
an AHB-Lite slave on the 400 MHz fabric clock, and four placements of the
hardened partition ``tpe_slice``. Both levels sign off, and the RTL is
frozen. Ports, data formats, registers, resets and ordering are given in
the interface specification (Caxito-TPE interface), and the design itself
in the specification (Caxito-TPE specification). This datasheet gives what
is needed to place, supply, clock, constrain and test the block.

Every figure measured on a layout comes from the release run of release
1.0, ``make signoff`` and ``make handoff`` from a clean checkout of commit
f10114b with an empty build folder, recorded in the run record "Release 1.0
pass". Where a figure was read from that run's reports rather than from the
record, the table says so. Figures that rest on the SRAMs' typical-only
views are estimates (section 9).

2 Deliverables
==============

Release 1.1 changes two functions by ECO (Caxito-TPE interface, section 13)
and keeps the outline, pins, clock tree, placement and budgets of release
1.0, so this datasheet holds for both releases. Its figures are those of
release 1.0. ``make handoff`` collects the views of each level, ``tpe_slice``
and ``tpe_top``, in ``build/handoff/tpe_slice`` and ``build/handoff/tpe_top``.
A release's views are rebuilt from its own commit (README, section on
releases). At release 1.1's commit, ``make handoff RELEASE=1.1`` puts them
in ``build/eco1/handoff``.
Each folder holds the views listed below, every file named after its level
(``tpe_top.gds``, ``tpe_top_SS.lib``, ``tpe_top.func.sdc`` and so on).

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - Corners or modes
   * - GDS
     - routed layout merged with the kit's cell layouts (the top also with
       the slice's GDS), SRAMs as empty cells
     - 
   * - abstract LEF
     - outline, pins and routing blockages
     - 
   * - Liberty
     - timing model written from the routed layout and its parasitics
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
   * - netlist
     - Verilog of the routed layout, without fillers and taps
     - 
   * - SPEF
     - parasitics of the routed layout, extracted with the kit's RC rules
     - one set for every corner
   * - SDC
     - written by OpenROAD from the mode's constraints on the final layout,
       with each clock's mean arrival resolved to a reference pin at SS; it
       sources no file (times in ps, loads in fF)
     - ``func`` and ``shift``, one file each
   * - manifest
     - ``MANIFEST.csv``: every file of the folder with its kind, corner or
       mode, the flow stage that wrote it, its size, SHA-256 and the commit
     - 

The spare cells and the revision byte's tie cells of both levels are
listed in ``build/handoff/spares``, one CSV file a level with a picture of
where the clusters and the ID cells stand. Each row gives a cell's place,
orientation and the net on each pin, and each ID bit's rows give its value,
the tie cell that drives the read mux and the via or wire at that cell's
pin, which a metal change moves to flip the bit.

The corners' voltages and temperatures are those of the Liberty views.
The views of each level are then read back in a fresh timing session for
each mode (``make readback``), with the kit's LEF and Liberty and, for the
top, the slice's hand-off views. The target fails on a view that is
missing, differs from its manifest entry or does not load, on an unlinked
cell, on any warning of the session and on drivers without parasitics
beyond those that drive nothing. The read-back of the release run is listed
below, at SS, from the flow's SPEF (sign-off extracts its own).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup WNS
     - Hold WNS
     - Cells
   * - ``tpe_slice``
     - ``func``
     - +51.9 ps
     - +25.3 ps
     - 19,094
   * - ``tpe_slice``
     - ``shift``
     - +6,607.9 ps
     - +22.6 ps
     - 19,094
   * - ``tpe_top``
     - ``func``
     - +159.5 ps
     - +40.5 ps
     - 24,404
   * - ``tpe_top``
     - ``shift``
     - +159.3 ps
     - +52.8 ps
     - 24,404

The GDS handed over is byte for byte the GDS that sign-off read (release
run record, section 6).

3 Outline and pins
==================

3.1 Outline and slices
----------------------

The top is 228.096 um wide and 387.45 um high (88,376 um2). Two mirrored
pairs of slices stand either side of a vertical spine 48.384 um wide, with
a plain channel of 9.99 um between the near and the far pair. Each slice
is 89.856 x 188.73 um and keeps a halo of 1.08 um. The slice instances are
listed below. MY is written as FN in the DEF.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
     - Position
   * - ``u_slice0``
     - 0, 0
     - R0
     - south-west, near pair
   * - ``u_slice1``
     - 138.24, 0
     - MY
     - south-east, near pair
   * - ``u_slice2``
     - 0, 198.72
     - R0
     - north-west, far pair
   * - ``u_slice3``
     - 138.24, 198.72
     - MY
     - north-east, far pair

The top routes signals on M2 to M7, and M7 crosses the slices, which keep
M1 to M6. M8 and M9 carry only the supply mesh (section 4). The channels
have no rows and hold no cells.

3.2 Pins
--------

Every signal pin of the top lies on the south edge or in one of the two
channel mouths, as listed below. Pins in a mouth follow port order from
south to north, spread evenly between 1 um above the near pair and 1 um
below the far pair, and alternate between the two layers.

.. list-table::
   :header-rows: 1

   * - Side
     - Ports
     - Layers
     - Place
   * - south
     - ``arr_*``, ``cpl_*``, ``post_*``, ``rel_*`` (712 pins), ``clk``,
       ``rst_n``
     - M5 and M7 alternating, ``clk`` and ``rst_n`` on M7
     - the spine's foot, ``clk`` and ``rst_n`` at its centre line
       (section 3.3)
   * - east
     - ``hclk``, ``hresetn``, ``ahb_sel``, ``ahb_trans``, ``ahb_write``,
       ``ahb_size``, ``ahb_addr``, ``ahb_wdata``, ``ahb_ready``,
       ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata`` (92 pins)
     - M4 and M6
     - east channel mouth
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[25:0]``, ``scan_out[25:0]``
       (54 pins)
     - M4 and M6
     - west channel mouth

The pin spans read from the routed top's DEF of the release run are listed
below.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Span (um)
   * - south
     - 714
     - x from 91.024 to 137.004
   * - east
     - 92
     - y from 189.756 to 197.648
   * - west
     - 54
     - y from 189.804 to 197.648

The top's abstract LEF gives VDD and VSS
as the ends of the M8 straps at its east and west edges. The block is fed
from above through the bump lattices of section 4, which the abstract does
not show.

Inside the top each slice has its pins on M6 along its spine edge, on every
second M6 track clear of the straps, and its supply pins are its own M6
straps. The slice's pin groups, read from the routed slice's DEF (slice
coordinates with R0), are listed
below from south to north.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - y span (um)
   * - ``rel_*``
     - 258
     - 1.040 to 42.832
   * - ``post_*``
     - 258
     - 43.984 to 85.840
   * - ``clk``, ``rst_n``
     - 2
     - 94.416, 94.544
   * - ``arr_*``
     - 130
     - 95.696 to 116.688
   * - ``cpl_*``
     - 66
     - 118.416 to 128.976
   * - ``cfg_*``
     - 78
     - 130.128 to 142.800
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 12
     - 186.192 to 187.600

3.3 South pin field
-------------------

The south field follows the NIC pipeline's order. Byte groups run from west
to east, each holding one byte of every interface that is that wide, in the
order arrivals, completions, posts and releases, with each interface's
valid and ready ahead of its byte 0. Each pair of pins takes two M7 tracks
(0.128 um), one pin on M7 and the next on M5. The field is split at the
spine's centre line for ``clk`` and ``rst_n``, which falls inside byte
group 11. Arrival bits 127 to 59 are not read and completion bit 63 is 0
(Caxito-TPE interface, section 5), but every bit has its pin.

The table below is generated by ``scripts/south_pins.py`` (``make
south-pins``) from a routed top, and the generator fails when a south port
is missing or the pins are out of order.

.. include:: south_pins.rst

4 Power
=======

The block is supplied from bumps over an M8 and M9 mesh. Both mesh layers
have straps 1.6 um wide that alternate between VDD and VSS. The M8 straps
run east to west every 10 um from 5 um above the south edge (VSS first),
so each net has one every 20 um. The M9 straps run south to north every
20 um from 14.048 um (VDD first), so each net has one every 40 um. M7
straps 0.544 um wide, one pair every 10.8 um, connect the mesh to the
slices' M6 straps and to the spine's own grid of M1 and M2 rails and M5 and
M6 straps.

Each bump stands over a crossing of an M9 strap and an M8 strap of its own
net, so that the via array between them takes its current straight down.
Each net's bumps form a lattice of 40 um pitch whose lowest row lies next
to the south edge. The static drop analysis takes these bumps as its feed
points, as listed below.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Columns, x (um)
     - Rows, y (um)
   * - VDD
     - 60 (6 by 10)
     - 14.048 to 214.048, every 40
     - 15 to 375, every 40
   * - VSS
     - 50 (5 by 10)
     - 34.048 to 194.048, every 40
     - 5 to 365, every 40

The limit of 3% static drop per rail is split between the levels, with
1.0% inside a slice, from its M6 pins, and 2.0% at the top, from the bumps
to the slice pins. The drops and the power of the release run are listed
below. The power comes from the sign-off reports, at TT on the bench's
workload run, and counts each SRAM at 3 mW. The same
reports place the top's worst drop on both rails at a port buffer on the
south edge, near the east end of the pin field. All of these figures are
estimates, because the SRAM views are typical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (limit 1.0%)
     - Top (limit 2.0%)
     - Sum (limit 3%)
   * - static drop, VDD
     - 0.18% (1.28 mV)
     - 1.88% (13.2 mV)
     - 2.06%
   * - static drop, VSS
     - 0.24% (1.71 mV)
     - 1.33% (9.32 mV)
     - 1.58%
   * - power, TT
     - 38.61 mW
     - 156.3 mW, the four slices included
     - 

5 Clocks
========

The block has two clocks, asynchronous to each other. Both run at 10 ns
in scan shift (section 7).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin
     - Loads
   * - ``clk``
     - 1.25 ns
     - south edge, at the spine's centre line
     - every slice register, the spine, the core side of the bridge
   * - ``hclk``
     - 2.5 ns
     - east channel mouth, first pin from the south
     - the AHB-Lite slave and the fabric side of the bridge

The ``clk`` tree runs from its pin up the spine to the south I/O registers,
the egress stations, the mid stations and the four slice clock pins, which
sit near the middle of each slice's spine edge. Each slice's own tree
reaches its registers some time after its clock pin, and the slice's
Liberty view gives that insertion delay. The top therefore feeds each slice
pin early by about that delay, so that the slice's port registers and the
spine registers that face them are clocked within 30 ps of each other. The
tree builder balances each slice pin against the view's insertion delay,
which runs to the slice's latest register, while the port registers come
up to 30 ps earlier. The clock stage then puts delay buffers, at most
three, ahead of a slice pin whose port registers are more than 10 ps
early. It keeps a buffer only while the buffer brings the
worst corner nearer and leaves the port registers no later than the spine's
mean at every corner.

The clock arrivals of the release run are listed below. They were read
from the final stage's clock report and the flat timing runs, and no slice
pin carries a delay buffer, since one buffer (about 26 ps at SS) would have
made the port registers later than the spine's mean. A negative offset
means that the slice's port registers are clocked before the spine's
registers that face them.

.. list-table::
   :header-rows: 1

   * - Slice
     - Pin arrival, SS
     - Port registers, SS
     - Facing spine registers, SS
     - Offset, SS and FF
     - Worst facing pair, flat, SS and FF
   * - ``u_slice0``
     - 143.5 ps
     - 314.7 ps
     - 333.3 ps
     - -18.6 ps, -19.1 ps
     - 23.5 ps, 26.0 ps
   * - ``u_slice1``
     - 143.7 ps
     - 314.9 ps
     - 333.0 ps
     - -18.1 ps, -18.1 ps
     - 23.0 ps, 25.7 ps
   * - ``u_slice2``
     - 142.7 ps
     - 313.9 ps
     - 332.6 ps
     - -18.7 ps, -20.8 ps
     - 23.8 ps, 26.0 ps
   * - ``u_slice3``
     - 142.7 ps
     - 313.9 ps
     - 332.8 ps
     - -18.9 ps, -21.2 ps
     - 23.8 ps, 26.1 ps

The limit on the boundary skew is 30 ps between facing registers, and the
worst pair of the flat runs is the boundary skew that the targets check
reports. Its margin is 3.9 ps at FF. The insertion delays of the release
run, from the same reports and the top's sign-off, are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - slice port registers after the slice's clock pin (mean)
     - 171.2 ps
     - 101.7 ps
   * - ``clk`` at the top's 4,747 registers (mean)
     - 332.5 ps
     - 224.8 ps
   * - ``hclk`` at the top's registers (mean)
     - 145.1 ps
     - 91.0 ps

Inside each slice the seven SRAM clock pins hang on a branch that leads
the registers by about 50 ps, because the SRAM inputs need 55 ps of hold
with the derate of their typical-only view (section 9).

6 Resets
========

Every register resets synchronously, since no ASAP7 scan flop has an
asynchronous reset. Each clock domain has its own reset. The register-level
behaviour, with the bridge's realignment after a fabric reset, is given in
the interface specification (Caxito-TPE interface, section 9).

6.1 Core reset
--------------

``rst_n`` is active low and may fall at any time. It passes a two-flop
reset synchronizer with asynchronous assertion and then two plain ``clk``
registers, so that the core reset both asserts and deasserts on ``clk``
edges and its tree is timed like data. The sequence is as follows.

#. ``rst_n`` falls and is held low for at least 4 ``clk`` cycles.
#. From the fourth rising edge of ``clk`` after it falls, ``arr_ready``,
   ``post_ready``, ``cpl_valid`` and ``rel_valid`` are low. Transfers
   completed before that edge are lost. After power-up the ports have no
   defined value before that edge.
#. ``rst_n`` rises. Every slice clears its message-state and counter SRAMs
   in 256 cycles.
#. ``arr_ready`` and ``post_ready`` rise together at most 300 cycles after
   ``rst_n`` rises, and the first transfer may take place at that edge.

A core reset alone clears the whole engine, while the fabric side keeps
working. STATUS.CORE_READY falls within 12 ``clk`` and 4 ``hclk`` cycles after
``rst_n`` falls, an access that was waiting on the core ends with ERROR,
and core registers answer ERROR until STATUS.CORE_READY is 1 again. Fabric
registers answer normally throughout.

6.2 Fabric reset
----------------

``hresetn`` is active low and synchronous to ``hclk``. It is a timed input
of the AHB-Lite slave with the same budget as the AHB-Lite ports. The
sequence is as follows.

#. ``hresetn`` is sampled low at a rising edge of ``hclk``. The slave
   returns to idle in the same cycle with ``ahb_readyout`` high.
#. ``hresetn`` rises. The slave answers a transfer in the first ``hclk``
   cycle after it rises.
#. The bridge realigns its two sides. Until the core side has discarded
   any access that was outstanding at the reset and acknowledged,
   STATUS.RESYNC reads 1 and core register accesses are held with wait
   states, then served. STATUS.CORE_READY reads 0 for the first 3 ``hclk``
   cycles after ``hresetn`` rises.

A fabric reset alone leaves the core's state and traffic untouched. No
access made before the reset is performed after it, and no response of
such an access answers a later one.

6.3 Resets in test mode
-----------------------

With ``test_mode`` high both resets reach their registers directly from
the pins, so ``cpl_valid`` and ``rel_valid``
are low from the first ``clk`` edge that samples ``rst_n`` low.

7 Test
======

Every register is on a scan chain except the reset synchronizer's flops,
and the SRAMs are not scanned. A chain holds one clock domain and at most
1,200 flops. Each slice has five chains on its own ``scan_in[4:0]`` and
``scan_out[4:0]``, which run straight to top ports, and the top adds five
``clk`` chains and one ``hclk`` chain. Since the kit's scan flops have only
an inverted output, a chain may invert. The test ports are listed below.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - shift enable, 1 in shift and 0 in the functional mode
   * - ``test_mode``
     - 1
     - 1 in shift, 0 in the functional mode, resets from the pins
   * - ``scan_in``, ``scan_out``
     - 26 each
     - chain ``5s`` to ``5s+4`` in slice ``s``, chains 20 to 24 the top's
       ``clk`` chains, chain 25 the top's ``hclk`` chain

Both clocks shift at 100 MHz (10 ns). The chains traced in the final
netlists of the release run are listed below, from its scan shift check,
which shifted through all 26 chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
     - Inverting
   * - slice chains 0 to 3 (top chains ``5s`` to ``5s+3``)
     - ``clk``
     - 904
     - no
   * - slice chain 4 (top chains ``5s+4``)
     - ``clk``
     - 901
     - yes
   * - top chains 20 to 24
     - ``clk``
     - 949
     - yes
   * - top chain 25
     - ``hclk``
     - 113
     - yes

The constraints time only the functional mode and shift (section 8), so a
capture cycle with ``scan_en`` low and ``test_mode`` high is not timed.

8 Constraints
=============

8.1 Modes and budgets
---------------------

Each level has one constraint set for each mode, and the two modes differ
only in their periods, budgets and the values of ``scan_en`` and
``test_mode``, as listed below.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 1.25 ns
     - 2.5 ns
     - 0, 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1

Every port's input and output delay is taken against the mean arrival of
its clock at the block's registers, with a minimum of 0. The budgets are
listed below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` input, output
     - ``shift`` input, output
   * - ``arr_*``, ``post_*``, ``cpl_*``, ``rel_*``
     - ``clk``
     - 500 ps, 550 ps
     - 3,000 ps, 3,000 ps
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 1,250 ps, 1,250 ps
     - 3,000 ps, 3,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[24:0]``, ``scan_out[24:0]``
     - ``clk``
     - 500 ps, 550 ps
     - 3,000 ps, 3,000 ps
   * - ``scan_in[25]``, ``scan_out[25]``
     - ``hclk``
     - 500 ps, 550 ps
     - 3,000 ps, 3,000 ps
   * - ``rst_n``
     - ``clk``
     - no delay, bounded to 1,250 ps from the pin (section 8.2)
     - as in ``func``
   * - every slice port, ``rst_n`` included (slice constraints)
     - ``clk``
     - 750 ps, 750 ps
     - 3,000 ps, 3,000 ps

Both levels take 30 ps of setup and 8 ps of hold uncertainty on every
clock. Inputs are driven by ``BUFx2_ASAP7_75t_R``, the clock pins by
``BUFx4_ASAP7_75t_R``, and every output drives 5 fF. The slice's timing
views are written without its drivers, so that the top's own cells drive
the slice pins.

8.2 Exceptions
--------------

The constraints hold the exceptions listed below and no others. There is
no multicycle path, and the slice has no false path or delay bound, since
every slice port is registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level, modes
     - Reason
   * - ``set_case_analysis`` of ``scan_en`` and ``test_mode`` to 0 or 1
     - both levels, both modes
     - both pins are static in each mode and select it
   * - ``set_timing_derate`` -early 0.95, -late 1.05
     - both levels, both modes
     - on-chip variation of every cell and wire
   * - ``set_timing_derate`` on the SRAM cells (``fakeram*``), delay
       -early 0.90 and -late 1.10, checks 1.10 both ways
     - both levels, both modes (at the top only where the slices are read
       as netlists)
     - the SRAM views are characterized at the typical corner only, so
       they take 10% each way in place of the cells' 5%
   * - ``set_max_delay`` 1,250 ps ``-ignore_clock_latency`` from ``rst_n``
     - top, both modes
     - ``rst_n`` asserts asynchronously into the reset synchronizer and,
       in test mode, straight into the registers, so its delay is bounded
       to one ``clk`` period
   * - ``set_false_path -hold`` from ``rst_n``
     - top, both modes
     - the same paths have no clock to count a hold check from
   * - ``set_max_delay`` 1,250 ps ``-ignore_clock_latency`` from ``clk``
       to ``hclk`` and from ``hclk`` to ``clk``
     - top, both modes
     - the clocks are asynchronous, the bridge passes its handshake
       through synchronizers and holds its data registers until the far
       side has taken them, so each crossing is bounded to one ``clk``
       period
   * - ``set_false_path -hold`` from ``clk`` to ``hclk`` and from ``hclk``
       to ``clk``
     - top, both modes
     - the same crossings have no hold relation

The bound on ``rst_n`` holds in shift too, where it is far shorter than the
period. In the release run it sets the top's worst setup slack in both
modes.

8.3 Timing results
------------------

The worst slacks of the release run, from the sign-off of each level and
from flat timing of the top with its four slices, are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Flat
   * - setup, ``func``, SS
     - +59.4 ps
     - +164.8 ps
     - +52.1 ps
   * - setup, ``shift``, SS
     - +6.60 ns
     - +164.6 ps
     - +153.4 ps
   * - hold, worst corner (FF), both modes
     - +10.4 ps
     - +9.6 ps
     - +0.9 ps
   * - TNS, setup
     - 0
     - 0
     - 0

In the top's sign-off report the worst setup path of both modes runs from
``rst_n`` to ``u_io_south.u_rel_station.in_ready``. The slice's worst
``func`` path runs from a read bit of the counter table's SRAM to a clock
gate's enable. The flat hold minimum lies on the south input
``arr_data[9]``, whose minimum input delay of 0 counts in the flat run from
the mean ``clk`` arrival over the slices' registers as well, 26.8 ps
earlier at FF than the top's own mean that its sign-off uses (+9.6 ps).

9 SRAM views
============

The kit's SRAM macros (``fakeram_256x64`` and ``fakeram7_64x256``, seven in
each slice) come with abstract views and typical-only timing and power, and
with no layout. The figures and views listed below therefore rest on those
views and must be made again once characterized SS, TT and FF views and
layouts of the SRAMs are at hand.

.. list-table::
   :header-rows: 1

   * - Item
     - What rests on the typical-only views
     - To run again
   * - SRAM paths in the slice
     - setup and hold of every path into and out of an SRAM, with 10% of
       derate each way in place of corner data
     - the slice's sign-off, with the SRAM derate set for the new views
   * - SRAM input hold
     - 55 ps of hold at every corner, met by the SRAM clock branch's lead
       of about 50 ps and by delay cells
     - the slice's clock tree and hold repair, if the real hold differs
   * - slice timing views
     - the slice's Liberty views at SS, TT and FF, and so the top's
       sign-off, which reads them
     - the slice's views and the top's sign-off
   * - flat timing
     - the flat runs, the boundary skew and the slice budget table
     - the project's checks (``make checks``)
   * - power and static drop
     - each SRAM at 3 mW, the slice's power and both levels' drops
     - the ``power`` and ``ir`` checks of both levels' sign-off
   * - GDS
     - the SRAMs are empty cells in both levels' GDS, so DRC and LVS do
       not see inside them
     - the GDS merge, DRC and LVS of both levels

10 Slice budgets
================

The slice is constrained with 750 ps of input and output delay on every
port in ``func``, against the mean ``clk`` arrival at its registers, and
with 3,000 ps each way in ``shift`` at 10 ns, with a minimum of 0 in both.
The slice thereby keeps 40% of the period on each port path and leaves 60%
to the top. One set of budgets must hold in all four placed contexts. The
table that follows gives the slack of each port group of each slice in the
flat runs.

.. include:: slice_budgets.rst

11 Known weaknesses
===================

The weaknesses that remain after the release run are listed below, as in
the README.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - release stations kept from their pins
     - about a third of the wires across the foot's top edge
     - the foot and mid regions keep other cells out, so the near pair's
       release bits cross that edge twice (Caxito-TPE plan review,
       DR-19). The route has no overflow. Slice release pins moved above
       the regions eased the tightest area but broke the boundary skew.
   * - boundary skew margin
     - 26.1 ps at FF against 30 ps
     - the top delays a slice's clock pin only in steps of one buffer
       (about 26 ps), so the slices run 18 to 21 ps early
   * - top VDD drop
     - 1.88% against the top's 2.0%
     - not analysed; the worst point is a port buffer on the south edge,
       and this top holds 4,070 hold cells; an estimate
   * - flat hold at FF
     - +0.9 ps on a south input
     - the flat run's reference for the south budgets is the mean over all
       registers (section 8.3); the top's sign-off reads +9.6 ps
   * - SRAM views
     - typical only
     - the kit ships abstract SRAM views, so SRAM paths, power and drop
       are estimates, and the SRAMs are empty cells in the GDS (section 9)

The DRC deck (258 rules) ran on the sign-off command's sample of windows,
36 of the slice's 171 and 180 of the top's 897, with the SRAMs as black
boxes, and the kit has no antenna rules.
