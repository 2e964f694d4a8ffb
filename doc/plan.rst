.. ============================================================================
.. plan.rst : specification, floorplan and clocking
.. ============================================================================

=============================
Caxito-TPE specification
=============================

1 Design
========

Caxito-TPE is the triggered-send and reassembly engine of one 800 Gb/s NIC
port, built in ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C). One
set of layouts is closed for a 1 GHz speed grade with the same function and
cycle counts, and is signed off at both grades (section 2.2).
Arrival events of a reliable unordered transport with packet spraying are
scored per packet in a bitmap. A message that has received all its packets
sends a completion event and increments its completion counter, and a counter
that reaches a posted threshold releases the send descriptor waiting on it to
the transmit scheduler. The ports, formats, registers and ordering rules are
given in the interface specification (Caxito-TPE interface), which this
document does not repeat.

The engine has two levels. The partition ``tpe_slice`` is hardened once and
placed four times (``u_slice0`` to ``u_slice3``). The top level ``tpe_top``
holds the spine, the AHB-Lite slave and the bridge between the two clocks.
Slice ``s`` owns the messages and counters whose IDs have ``s`` in bits 9:8,
so a message only ever completes on a counter of its own slice.

2 Clocks, resets and modes
==========================

2.1 Clocks and modes
--------------------

The clocks and modes are listed below.

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
     - Use
   * - ``clk``
     - core clock
     - 1.25 ns, or 1.0 ns at the 1 GHz grade
     - every slice register, the spine, the core side of the bridge
   * - ``hclk``
     - fabric clock
     - 2.5 ns, asynchronous to ``clk``
     - AHB-Lite slave and the fabric side of the bridge
   * - ``func``
     - mode
     - both clocks at speed
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - mode
     - both clocks at 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

2.2 Speed grades
----------------

The layouts are built with the 1 GHz constraints and signed off twice, under
the configurations ``tpe_slice`` and ``tpe_top`` at 800 MHz and
``tpe_slice_1ghz`` and ``tpe_top_1ghz`` at 1 GHz. The grades differ only in
the numbers below, which every mode file of both levels takes from one table
(``constraints/grades.toml``). Uncertainties, OCV, the SRAM derate, ``hclk``,
AHB-Lite and scan shift are the same at both grades, and so are the minimum
input delays of the slice (section 7.1).

.. list-table::
   :header-rows: 1

   * - Number (ps)
     - 800 MHz
     - 1 GHz
   * - ``clk`` period
     - 1,250
     - 1,000
   * - south and test ports, input / output delay
     - 500 / 550
     - 400 / 440
   * - slice ports, input / output delay
     - 900 / 850
     - 650 / 600
   * - bound on ``rst_n`` and the clock crossings
     - 1,250
     - 1,000

Each SRAM is taken at 3 mW for the static drop at 800 MHz and at 3.75 mW at
1 GHz, since its power follows its access rate.

2.3 Resets
----------

Every register resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. ``rst_n`` passes a two-flop reset synchronizer with
asynchronous assertion and then two plain ``clk`` registers, so that the core
reset both asserts and deasserts on ``clk`` edges and its whole tree is timed
like data. Readies and valids of the core's ports are registers cleared by the
same timed reset, so a port never takes a transfer while the logic behind it
is in reset. With ``test_mode`` high the pin reaches the registers directly.

``hresetn`` is synchronous to ``hclk`` and is a timed input of the AHB-Lite
slave, which therefore answers in the first ``hclk`` cycle after the reset
ends. The bridge carries each domain's reset state to the other through
synchronizers. What a reset of each domain alone does is specified in the
interface specification, section 9, and the bridge's realignment after a
fabric reset in section 4.4 below.

3 Slice
=======

3.1 Units
---------

Each slice holds seven SRAM macros behind the wrappers ``tpe_sram_256x64``
(six ``fakeram_256x64``) and ``tpe_sram_64x256`` (one ``fakeram7_64x256``).
The units are listed below.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Content
   * - Event ingress
     - ``tpe_slice_ingress``
     - port register, field checks, ingress FIFO of 4
   * - Scoreboard
     - ``tpe_slice_scoreboard``
     - four bitmap banks of 256 messages by 64 packets, the message state,
       the one-cycle update loop
   * - Counter table
     - ``tpe_slice_counter``
     - 256 counters and the read-modify-write slot for every counter change
   * - Deferred-send store
     - ``tpe_slice_defer``
     - 64 descriptors, free list, threshold-ordered lists, release queue
   * - Egress
     - ``tpe_slice_egress``
     - completion and release port registers
   * - Configuration
     - ``tpe_slice_cfg``
     - counter access from the spine, slice status counters

The bank count ``NUM_BANKS`` is the sizing parameter. It is 4 (256x64 banks)
and may be 2 (two ``fakeram_256x128``), with the packet index split into bank
and bit accordingly and no change to message size or rate.

3.2 Arrival pipeline
--------------------

An arrival passes four stages. I is the port register with the field checks,
backed by the ingress FIFO, which is bypassed when empty. R reads the message
state and one bitmap bank word. U sets the bit, detects a duplicate,
increments the received count and compares it with the expected count in one
cycle. C is the completion port register in the egress. An arrival in U that
addresses the same bank word or message as the arrival before it takes that
arrival's result from the U register, so that the bit set, count and compare
close in one cycle.

Every macro is single-port, so each SRAM has one pending-write register with
its address. A read takes the port first, and a pending write is written in
the next cycle without a read of that SRAM. A wrapper's read data after a
write cycle is undefined. When a write would find the pending-write register
still full, I holds for one cycle so that it drains. Every reader of every
SRAM takes the newest copy of its word, from a later pipeline stage, the
pending-write register or the SRAM, in that order. An arrival whose word is
already held in U or in the pending-write register may skip its read, but it
captures that copy at the edge where it would have read. A slice therefore
accepts one arrival a cycle for packets of one message and one every two
cycles for different messages. The engine's rate of one arrival a cycle rests
on messages spread over four slices, with the ingress FIFOs absorbing bursts.

The skip and hold rules are settled as follows. An arrival in I skips its read
of an SRAM when the arrival in R has the same word, and takes U's result in
the next cycle. It also skips when that SRAM's pending-write register holds
its word, and copies the word into a capture register at that edge. I holds
when the arrival in R may write an SRAM whose pending-write register is full
and that I must read. This is decided before the outcome is known, so a
duplicate or stale arrival in R can also hold I for one cycle. An arrival
stalled in R by back-pressure copies its read data into the capture register
in its first stalled cycle. U keeps the word after every arrival, dropped ones
included, for the U to U loop.

A bank word whose valid bit in the message-state word is clear reads as zero,
so opening a message clears no bitmap. An arrival that aborts an open message
and completes a one-packet message stays in U for a second cycle, sending the
aborted event first and then the completion.

3.3 Counter slot
----------------

Every change to a counter word goes through one read-modify-write slot: K1
reads the counter table and K2 computes the new word. K2 feeds K1 directly
when the next change names the same counter, which is the counter's own
one-cycle loop. The changes are a completion's increment, a post, a release
and a configuration write of COUNT. K2 compares the count with the armed
threshold after every change, and while the count is at or above it the head
is released into the release queue and the next entry is armed. A word that
is still due after a change asks for a repeated release in the next cycle but
one, so a burst on one counter releases one descriptor every two cycles.

Releases come first: a repeated release, then a held release, which is the
compare after a walk or a waiting counter's turn. Below them come a
configuration access, and then posts and increments in turn. A release never
takes the cycle after another release while a configuration access, a post
or an increment can go, so these get at least every other cycle whatever the
counters are doing. Without that rule two counters whose bursts are due
together alternate in K1, since each result is still due, and hold the
increment queue full for as long as both bursts last. A repeated release
that yields this way puts its counter on a waiting list, unless it is
already on one. Waiting counters are taken in release cycles that no
repeated release wants, so while other changes wait the bursts of a slice
run one after another. A waiting counter's release reads its word from the
table, and the repeated releases that follow it come from the result
register again. Every change on a counter that is not in the result or
pending register takes a read and a write-back of the table, so a steady
stream of increments on different counters, one every two cycles, fills the
table's port, and each waiting counter's turn costs the increments a read
and a write. Bursts due on more than 8 counters at a time therefore slow
the arrivals by up to 2 cycles a counter (interface, section 11).

The waiting lists are linked through the counter words, in bits that the
count, threshold and list fields leave free: a mark says that the counter is
on a list, and a link and an end bit name the counter below it. A counter
joins a list as its word moves from the result to the pending register,
which is always the case in the cycle of the yield, so joining writes
only that copy, which is then kept dirty. Two lists take turns: a counter
joins the list of the next round, and the slot takes counters from the list
of this round, newest first, until it is empty. The word of a taken counter
gives the next one in the cycle after, which the turn of the increments
leaves free, and the taken counter's release clears its mark. A counter is
taken within two rounds, whatever else joins. The lists cost the slice 20
flops, where a map of all 256 counters would cost 256 flops and its search.

A post waits while K1 holds a repeated release or a turn of its own
counter. It goes ahead of that release and joins at the head when its
threshold is below the head's, which keeps threshold order without a walk,
and a post that would walk while its counter's head is due is sent back to
wait. When that counter is waiting, the post then waits until the counter's
turn has come, so that it does not take every other turn of the increments
meanwhile. A
configuration access therefore waits for at most one release and for
write-backs of the table, well within 72 cycles of its request. The increment
queue between the completion register and the slot holds 4, and the
scoreboard is held only when that queue or the completion register is full.

3.4 Deferred-send store
-----------------------

The owning slice stores each posted 256-bit descriptor in a free store entry
and links it into its counter's list in threshold order, with posting order
among equal thresholds. The counter word holds the list's head and tail, and
per-entry next pointers and thresholds are kept in registers. A post at or
above the tail's threshold is appended at once, and other posts walk the list
from the head. While a post walks a counter's list, releases of that counter
wait, because a release that removes the walk's predecessor would otherwise
leave the new entry unreachable. The compare is made again once the post is
linked. The store's port serves release reads before post writes, and a full
store holds ``post_ready`` low for its slice.

A slice links one post at a time, so its post input is held from an accept
until that post is linked. Each store entry keeps its successor's index and
threshold in registers, and the tail keeps its own threshold there. A post
takes at least 5 cycles from its accept to its own release read, and the
store port takes at most 2 reads in 3 cycles, so a post's store write always
lands before any read of its entry. The store therefore needs no bypass from
its pending-write register, and an assertion holds the design to that rule.
The release queue holds at most 62 entries within the credit rule of the
interface specification.

4 Top
=====

4.1 Spine
---------

The spine has four parts: the south I/O registers, the stations, the merge,
and the configuration path. Inbound arrivals and posts are broadcast up the
spine once, through one mid station each at the channel's height, with a
valid bit per slice decoded from bits 9:8 of the message or counter ID. Each
slice's completion and release outputs have their own egress station, which
the placer puts between the slice's output pins and the south edge (section
5.2). Two 4-to-1 round-robin arbiters at mid height choose among these
stations and load the south output registers, so the merge sits between two
register stages and no grant reaches back into a slice. Synthesis folds each
merge's data select into the south output station, so only the arbiters
stand at mid height. Every station is a two-entry
skid buffer, so no ready signal crosses a boundary or the spine without a
register.

The modules of the top are listed below.

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - ``tpe_top``
     - integration, slice instances, reset distribution
   * - ``tpe_io_south``
     - registers of the four south-edge interfaces, placed at the pins
   * - ``tpe_station``
     - two-entry skid-buffer station, by width
   * - ``tpe_dispatch``
     - slice decode of arrivals and posts
   * - ``tpe_merge``
     - round-robin merge of completions and of releases
   * - ``tpe_ahb_slave``
     - AHB-Lite slave, fabric registers, wait states
   * - ``tpe_cdc_bridge``
     - request and response crossing between ``hclk`` and ``clk``
   * - ``tpe_cfg``
     - core-side register access to the slices, engine status counters
   * - ``tpe_sync``, ``tpe_reset_sync``, ``tpe_clock_gate``
     - synchronizer, reset synchronizer and ICG wrappers

4.2 Latency
-----------

Latency is counted in ``clk`` edges from the edge that accepts the arrival at
the south edge to the edge at which the output transfer completes. The table
gives the stages for the far pair, which leaves two cycles of margin on the
completion (bound 10) and three on the release (bound 15).

.. list-table::
   :header-rows: 1

   * - Edge
     - Completion path
     - Release path
   * - 0
     - south input register
     - south input register
   * - 1
     - mid station and dispatch
     - mid station and dispatch
   * - 2
     - slice I
     - slice I
   * - 3
     - R (SRAM read)
     - R
   * - 4
     - U
     - U
   * - 5
     - slice completion register C
     - counter read K1
   * - 6
     - slice's egress station
     - K2, release decision into the release queue
   * - 7
     - merge, south output register
     - queue read, store address
   * - 8
     - transfer at the port
     - store read
   * - 9
     -
     - slice release register
   * - 10 to 12
     -
     - slice's egress station, merge and south output register, transfer

4.3 Configuration path
----------------------

An AHB-Lite access to a core register crosses the bridge to ``tpe_cfg``,
which either answers from its own status counters or makes one request on the
addressed slice's ``cfg_`` port and waits for the slice's single response.
Only one access is in flight at a time, and none reaches a slice before every
slice has initialized. Arrival bits 127:59 and completion bit 63 are not
carried up the spine.

4.4 Bridge and reset realignment
--------------------------------

Requests and responses cross between the clocks by a handshake whose control
passes through ``tpe_sync`` while the data waits in held registers. After a
core reset both sides start from reset values, and the fabric side answers
core accesses with ERROR until it sees that the core is initialized. A fabric
reset alone cannot simply clear the fabric side's handshake, because the core
would read the change as a new request and repeat an old write. The fabric
side therefore sets a resync request while ``hresetn`` is low and holds it
until the core side acknowledges. The core side discards the response of any
access still outstanding, returns its handshake to reset values and raises
the acknowledge, which it drops when the request falls. Core accesses are held
with wait states during the resync and then served.

The request toggle passes one synchronizer stage more than the resync
request, and the response toggle one more than the core's ready flag, so each
side sees a reset of the other before it sees a cleared toggle. For 3 ``hclk``
cycles after ``hresetn`` rises the fabric side ignores a low core ready flag,
because its synchronizer is still refilling.

5 Floorplan
===========

5.1 Sizes
---------

A slice needs about 2,900 um2 of cells after scan and repair (24,000 cells at
about 0.12 um2) and 5,770 um2 of macros (six 16.72 x 42 um and one 33.25 x
46.8 um). At 53% utilization, counting cells and macros over the core, the
slice needs about 16,400 um2. The slice width must be a multiple of 1.728 um,
the least common multiple of the site width (0.054 um) and the vertical track
pitches (M1 and M3 0.036 um, M5 0.048 um, M7 0.064 um), so that the mirrored
copies stay on the site and track grid. Each slice origin in the top lies on
multiples of 1.728 um across and 8.64 um up (rows of 0.27 um and the
horizontal pitches), so the slice height and the channel between the pairs
are chosen together. The sizes that follow are listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - slice width
     - 89.856 um
     - 52 x 1.728 um, set at RTL freeze (section 5.4)
   * - slice height
     - 188.73 um
     - 699 rows of 0.27 um
   * - slice area
     - 16,958 um2
     - core of 697 rows, 16,910 um2, at 53% from the first routed pass
   * - spine width
     - 48.384 um
     - 28 x 1.728 um
   * - channel between the pairs
     - 9.99 um
     - 188.73 + 9.99 = 198.72 um = 23 x 8.64 um
   * - top outline
     - 228.096 x 387.45 um (88,376 um2)
     - two slices and the spine across, two slices and the channel up

The outline is set at RTL freeze from the routed cell area of the first full
pass, hold buffers and taps included, so that it gives 53% (section 5.4).

5.2 Placement of the slices
---------------------------

The slices sit in two mirrored pairs on either side of a vertical spine, as
listed below.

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

The spine's foot holds the 712-pin field on M5 and M7 and ``tpe_io_south``.
The mid stations, the merge's arbiters, ``tpe_cfg`` and the bridge's core
side sit in the spine at the channel's height. The egress stations belong to
no region and are left to the placer. Both pairs stand upright, so the
release pins lie at the south end of every slice and the completion pins
above its middle (section 5.3). The placer puts the near pair's stations
between 32 and 146 um and the far pair's between 239 and 277 um, up to 70 um
south of their completion pins, since the foot and mid regions keep other
cells out. Held at mid height, the stations would carry the near pair's 640
output bits up the spine and all four stations' outputs down again to the
south output stations. That layout left the top's global route short of
tracks at the mid region's floor (142% of capacity, 7.2% of the die over
100%). The AHB-Lite pins enter at the east channel
mouth and the test pins at the west channel mouth, on M4 and M6 in port
order. The channel is the smallest step of the 8.64 um grid that is at least
8 um wide, and it must stay under 12 um. Channels have no rows, so they stay
plain. Slices have a 1.08 um halo at the top. No feedthroughs are planned.

5.3 Inside a slice
------------------

The seven macros form a band about 38 um wide against the outer edge, with
every macro's pin edge (M4) turned towards the spine. The store (33.25 um
wide) fills the south end of the band. Above it sit three rows of two 256x64
macros with a 4 um channel between them: the counter table beside bank 0, the
message state beside bank 1, and bank 3 beside bank 2, with the banks in the
inner column. The outer macros' pins rise to M5 in the channel and cross the
inner macros on M6, which the macros leave free. The band is then about 181 um
long. Macro halos are 2 um. The update loop sits beside the inner column at
mid height, the port registers line the spine edge, and the post and release
pins sit beside the store's row. Slices route M1 to M6, with power on M1, M2,
M5 and M6 and pins on M6. Signal wires use M2 to M6, and M1 only reaches cell
pins.

Along the spine edge the pins run, from south to north, release and post
(1 to 86 um), ``clk`` and ``rst_n`` near mid height, arrivals, completions
and configuration (up to 143 um), and the test pins at the north end. Pins sit
on every second M6 track clear of the straps. The M5 straps have a pitch of
2.7 um and the M6 straps 5.4 um, and the slice's supply pins are its M6 straps
alone. The core stops one row short of the south and north edges, so that
rails and strap ends stay inside the outline.

5.4 RTL freeze and outline
--------------------------

The RTL is frozen from commit 79ac86f on. From then on an RTL change needs a
reason from a sign-off report, a review or a failing test, and the change and
its reason are recorded in ``runs/``. The first full pass of the frozen RTL
routed 3,175 um2 of cells (1,419 hold buffers among them) and 54 um2 of taps
beside 5,770 um2 of macros, which the first outline of 51 width steps held at
54.3%. At 697 core rows of 188.19 um, 53% needs a core 90.2 um wide, so the
outline grows by one step to 52 steps (89.856 um). The routed slice on that
outline reaches 53.1%, and its die is 16,958 um2. The top's die follows at
228.096 x 387.45 um (88,376 um2), with the channel unchanged.

6 Clock, power and test
=======================

6.1 Clock
---------

``clk`` enters at the spine's foot. A trunk runs up the spine to the south
I/O registers, the egress stations (2,576 of the top's 4,747 ``clk``
registers, in bands at 32 to 146 um and 239 to 277 um), the mid stations and
the four slice clock pins at the middle of each slice's spine edge. Each slice pin is fed early by the slice's own
insertion delay, so that spine registers and slice port registers meet within
30 ps. ``hclk`` enters with AHB-Lite and clocks only the bridge's fabric side
and the slave. ICG cells with a test enable, behind ``tpe_clock_gate``, gate
every register bank of 32 bits or more that loads under an enable. From
release 1.2 each SRAM wrapper also clocks its macro through a gate of its own
(``u_clock_gate``), opened by the chip enable, with the test enable tied low
because the SRAMs are not scanned. Each 6-bit word of the defer unit's release
queue has a gate too (``g_queue[i].u_word_gate``), opened by its own write
enable, since the queue writes one word a cycle and had drawn 0.37 mW a slice
on an ungated clock.

The SRAM inputs need 50 ps of hold, 55 ps with the 10% derate of their
typical-only view, at every corner. That is more than a register's
clock-to-output at FF, so each slice hangs its seven SRAM clock pins on a
branch about 50 ps earlier than the registers that drive them, and delay
cells make up the rest.

6.2 Power
---------

Power reaches the top from an M9 bump grid of 40 um pitch, with VDD and VSS
interleaved, given to sign-off as feed points. M8 and M9 form the mesh, and M7
connects it to the slices' M6 straps and the spine's grid. The limit of 3%
static drop per rail is shared as 1.0% inside a slice, from its M6 pins, and
2.0% at the top, from the bumps to the slice pins, with each SRAM at 3 mW.

6.3 Test
--------

Every register is on a scan chain except the reset-synchronizer flops. A
chain holds one clock domain and at most 1,200 flops, so the chain count of
each level follows from its counted flops. Each slice has five chains on its
own ``scan_in`` and ``scan_out`` ports, which run straight to top ports, and
the top adds five ``clk`` chains and one ``hclk`` chain. The kit's scan flops
have only an inverted output, so chains may invert. The SRAMs are not scanned.

7 Budgets
=========

The south-edge ports have 500 ps of input delay and 550 ps of output delay
against the mean ``clk`` arrival at 800 MHz, and 400 ps and 440 ps at 1 GHz,
so their registers sit within about 30 um of their pins. AHB-Lite ports have
1.25 ns each way against ``hclk``. Slice ports are registered on both sides
of the boundary. The slice keeps 350 ps of each input path and 400 ps of each
output path at both grades, so that one slice layout meets both, and the top
takes the rest of the period. The slice is therefore constrained with 650 ps
of input delay and 600 ps of output delay at 1 GHz, and 250 ps more of each
at 800 MHz. The top's latest arrival at a slice input was 620 ps in the 1 GHz
what-if on the release 1.3 layouts, and the slice's latest output left its
driver at 311 ps, so these budgets leave each side at least 30 ps at 1 GHz
(run record "1 GHz what-if on release 1.3"). One set of slice budgets must
hold in all four placed contexts at each grade, as flat timing shows. SLVT
cells are at most 35% of the cells at each level.

The figures that sign-off holds each level to are listed below.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells limit
     - Top signal layer
     - Static IR drop
   * - ``tpe_slice``
     - 48,000
     - M6
     - 1.0%
   * - ``tpe_top``
     - 28,000
     - M7
     - 2.0%

7.1 Slice minimum input delay
-----------------------------

The slice's minimum input delay is set for each group of input ports, so
that the slice's own hold repair pads only the internal paths that miss
beyond it. Each minimum is the earliest data arrival that the top gives at
the group's slice pins, less a margin, rounded down to whole 5 ps, and it
holds in both modes. The arrival is taken at the slice's first pins in flat
timing of the four placed slices, in both modes at SS and FF. It counts from
the mean ``clk`` arrival at the slice's registers other than its SRAMs and
clock gates, the point from which the slice's input delays count. The scan
and test inputs come straight from top ports whose own minimum is 0, and
they keep 0 until the top's constraints guarantee more. ``make
slice-budgets`` fails where any slice input of any placement, mode or corner
sees data before its group's minimum.

The minimums were derived again for release 1.4. On the first 1 GHz layouts
(commit c8efcfb), built with the minimums of release 1.2, the least
arrivals at FF were 83.9 ps (arrivals), 96.8 ps (posts), 72.4 ps
(completions), 82.5 ps (releases), 76.7 ps (configuration), 177.1 ps
(reset) and 37.6 ps (scan and test), the same at both grades, since no
minimum delay depends on the period. The rule above then gives 35, 50, 25,
35, 30 and 130 ps. With those minimums the slice and the top were built
again, and the top's earliest arrivals fell by 14 to 91 ps (reset 86.2 ps,
arrivals 69.6 ps, completions 43.8 ps), since the top's hold repair and the
sizing of its reset chain follow the slice's views. The reset then arrived
43.8 ps before its new minimum, so the rule's minimums do not hold on the
layouts that they give. Release 1.4 keeps the minimums of release 1.2, which
hold on its layouts with the margins of the slice budget document
(Caxito-TPE slice budgets, section 4), at both grades.

For release 1.5 the reset's minimum is 25 ps. On the layouts built with the
new counter slot and the minimums of release 1.2, the top gave the reset
72.2 ps at FF at ``u_slice1`` (118.7 ps in release 1.4), 7.8 ps before its
minimum of 80 ps, while every other group kept at least 33.8 ps of margin.
The rule above gives 72.2 ps less 45 ps, rounded down, which is 25 ps. The
other groups keep their minimums, so that the trial of release 1.4 is not
repeated for them.

.. list-table::
   :header-rows: 1

   * - Group
     - Inputs
     - Minimum (ps)
   * - arrivals
     - ``arr_valid``, ``arr_data``
     - 30
   * - posts
     - ``post_valid``, ``post_data``
     - 40
   * - completions
     - ``cpl_ready``
     - 5
   * - releases
     - ``rel_ready``
     - 15
   * - configuration
     - ``cfg_req_*``
     - 30
   * - reset
     - ``rst_n``
     - 25
   * - scan and test
     - ``scan_in``, ``scan_en``, ``test_mode``
     - 0

The margin covers what can move the top's earliest arrival or the slice's
clock mean between the build that is measured and the build that is released.
Its parts at FF were estimated for release 1.2 as listed below, and together
they come to 43.3 ps, which is taken as 45 ps.

.. list-table::
   :header-rows: 1

   * - Cause
     - Allowance at FF (ps)
     - Basis
   * - boundary skew judged on the worst pair at SS and FF
     - 13
     - The clock stage then clocks the slices about 13 ps later at FF, as
       the recovery plan in the run record "Fresh build of the 1.1 function
       and recovery baseline" (section 7) estimates it.
   * - clock trees, placement and repair of both levels
     - 26.9
     - Between release 1.1 (commit 43c0332, measured the same way) and this
       build, whose trees, clock stage step and placements all differ, a
       group's least arrival fell by up to 26.9 ps (reset, in scan shift).
       The reset comes from the top's reset tree, whose buffers the top's
       route stage sized anew. Among the data groups the largest fall was
       13.0 ps (completions). The slice's register mean moved against its
       port registers, to which the top balances, by at most 2.4 ps.
   * - OCV
     - 0
     - Flat timing derates the top's launch clock and data early by 5%. The
       slice's view counts its minimum from the early clock arrival at its
       reference register, 9.1 ps before its mean at FF. After the
       reconvergence credit, flat timing clocks the slice's capturing
       registers about 2 ps nearer their mean than the slice's view does.
       Both figures are from timing sessions of the fresh build's layouts
       at FF. The slice's view is therefore the stricter one, by about
       11 ps, which is not credited.
   * - extraction
     - 3.4
     - Sign-off extracts every layout afresh. The slice's hold at FF came
       out 3.4 ps away from its final stage's figure (10.2 against 6.8 ps),
       and the top's 0.3 ps.

At SS the same causes come to about 68 ps, and the slice budget document
gives each group's least arrival at SS.

Once the slice is laid out with these minimums, its timing view carries a
hold requirement at those pins that the top's hold repair must meet. Flat
hold at FF in both modes, the slice budget check and the sign-off's ``sdc``
check cover the minimums.

8 Model checking
================

Two Murphi models check the rules of sections 3.2 to 3.4 before and beside
the RTL, and ``make model`` runs them outside CI. The protocol model passes
completions, posts and releases between agents as messages, so that a message
which a state does not expect is an error, and runs the list walk as single
steps between other changes. The pipeline model steps the slice cycle by
cycle with the message state, one bitmap bank, the counter table and the store,
their pending-write registers and only the bypasses and holds of this
specification. Both check ownership of store entries, data against a shadow
copy of every table, release order and deadlock, and each also runs with one
rule removed to show the counterexample that the rule prevents. Their sizes
are listed below.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - Left out
   * - protocol
     - 2 message slots, 2-bit generations, messages of 1 or 2 packets,
       2 counters saturating at 2, thresholds 1 and 2, 3 store entries
     - overflow bit, tags, status counters, field errors other than the count
   * - pipeline
     - 2 slots, 1 bank of 2 bits, 2 counters, thresholds 1 and 2, 2 store
       entries, 4 arrivals, 3 posts and 1 COUNT write a run
     - back-pressure, generations and aborts, the ingress FIFO, configuration
       reads, walks (2 entries never walk)

No liveness property is checked, because the checker's liveness search did
not finish at these sizes. A quiet-state invariant (no armed counter left with
its threshold met) and a bound of 4 cycles on every wait stand in for it.

The models settled the following rules, which sections 3.2 to 3.4 now state.

* Threshold order holds among the descriptors in a counter's list when a
  release is made. A post joins that order at its own counter change, so a
  post still on its way may leave after a higher-threshold descriptor that was
  already due.
* A release decided before a walk began is checked again when it is issued,
  so the hold during a walk also covers it.
* A walk always ends with a link change in the counter slot, wherever the
  post is placed, and that change ends the hold and repeats the compare.
* A post below the head's threshold joins at the head at once, as a post at or
  above the tail's joins at the tail. Only posts between head and tail walk.
* I skips its read when its word is in R, in U or in the pending-write
  register, and with these skips no read needs a compare with the
  pending-write register afterwards.
* An entry is freed by its release read, so within the credit rule a post
  always finds a free entry.

Each counterexample is a case of the bench's run ``model_cases``, named in the
models' own notes in ``model/``. The store's forward from its pending-write
register is not reached at the pipeline model's size, so the argument of
section 3.4 rests on the RTL's assertion and the bench case
``post_met_during_burst``.
