.. ============================================================================
.. interface.rst : ports, formats, registers and ordering rules
.. ============================================================================

==========================
Caxito-TPE interface
==========================

1 Design
========

Caxito-TPE scores the packets of a reliable unordered transport into per-message
bitmaps, sends a completion event for each message that has received all its
packets, counts completions on completion counters, and releases a posted send
descriptor when its counter reaches the descriptor's threshold. The engine is
the top level ``tpe_top`` with four identical slices ``tpe_slice``
(``u_slice0`` to ``u_slice3``). Slice ``s`` owns the messages whose
``msg_id[9:8]`` is ``s`` and the counters whose ``counter_id[9:8]`` is ``s``.

Every figure below is in cycles of ``clk`` unless stated otherwise.

2 Ports of tpe_top
==================

The top's ports are listed below. Directions are seen from the engine.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low (section 9)
   * - ``arr_valid``, ``arr_ready``, ``arr_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - arrival events
   * - ``post_valid``, ``post_ready``, ``post_data``
     - in, out, in
     - 1, 1, 256
     - ``clk``
     - descriptor posts
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - completion events
   * - ``rel_valid``, ``rel_ready``, ``rel_data``
     - out, in, out
     - 1, 1, 256
     - ``clk``
     - send releases
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, synchronous to ``hclk``
   * - ``ahb_sel``
     - in
     - 1
     - ``hclk``
     - AHB-Lite HSEL
   * - ``ahb_addr``
     - in
     - 16
     - ``hclk``
     - HADDR
   * - ``ahb_trans``
     - in
     - 2
     - ``hclk``
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - ``hclk``
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - ``hclk``
     - HSIZE
   * - ``ahb_wdata``
     - in
     - 32
     - ``hclk``
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - ``hclk``
     - HREADY of the bus
   * - ``ahb_readyout``
     - out
     - 1
     - ``hclk``
     - HREADYOUT
   * - ``ahb_rdata``
     - out
     - 32
     - ``hclk``
     - HRDATA
   * - ``ahb_resp``
     - out
     - 1
     - ``hclk``
     - HRESP (0 OKAY, 1 ERROR)
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in the functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in the functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 26
     -
     - scan chains (section 12)

The core's ports do not depend on ``hclk``, which may stop between AHB-Lite
transfers.

3 Ports of tpe_slice
====================

The slice uses the top's names for the same interfaces. Every slice port is
registered inside the slice, and the top registers every signal that it
drives into a slice or takes from one.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - timed core reset from the top, active low, synchronous to ``clk``
   * - ``arr_valid``, ``arr_ready``, ``arr_data``
     - in, out, in
     - 1, 1, 128
     - arrival events of this slice's messages
   * - ``post_valid``, ``post_ready``, ``post_data``
     - in, out, in
     - 1, 1, 256
     - descriptor posts on this slice's counters
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data``
     - out, in, out
     - 1, 1, 64
     - completion events
   * - ``rel_valid``, ``rel_ready``, ``rel_data``
     - out, in, out
     - 1, 1, 256
     - send releases
   * - ``cfg_req_valid``
     - in
     - 1
     - configuration request, one cycle
   * - ``cfg_req_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_req_addr``
     - in
     - 10
     - slice register address (section 8.3)
   * - ``cfg_req_wdata``
     - in
     - 32
     - write data
   * - ``cfg_rsp_valid``
     - out
     - 1
     - response, one cycle, for reads and writes
   * - ``cfg_rsp_rdata``
     - out
     - 32
     - read data, 0 for a write
   * - ``cfg_init_done``
     - out
     - 1
     - the slice has initialized its SRAMs since its last reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5
     - the slice's own scan chains

4 Transfers
===========

Every data port follows the valid/ready rule. A transfer takes place at each
rising edge of ``clk`` at which valid and ready are both high. Once valid is
high it stays high, with its data unchanged, until the transfer. Ready may rise
and fall at any time, and an output's valid never waits for its ready. The
engine's readies and valids are register outputs.

5 Data formats
==============

5.1 Arrival event
-----------------

An arrival event on ``arr_data`` has the fields below. Bits 127 to 59 are not
used and are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``msg_id``
     - message ID; bits 9:8 select the slice
   * - 17:10
     - ``gen``
     - generation of the message ID
   * - 25:18
     - ``pkt``
     - packet index, 0 to 255
   * - 34:26
     - ``count``
     - packets in the message, 1 to 256
   * - 42:35
     - ``ctr``
     - counter index within the message's slice
   * - 58:43
     - ``tag``
     - the user's tag, returned in the completion event

5.2 Descriptor
--------------

A descriptor on ``post_data`` is stored whole and returned unchanged on
``rel_data``. Only its low 30 bits are read by the engine.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``counter_id``
     - counter that the descriptor waits on; bits 9:8 select the slice
   * - 29:10
     - ``threshold``
     - count at which the descriptor is released
   * - 255:30
     - payload
     - passed through

5.3 Completion event
--------------------

A completion event on ``cpl_data`` has the fields below. Bit 63 is 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``msg_id``
     - message ID
   * - 17:10
     - ``gen``
     - generation of the message that ended
   * - 27:18
     - ``counter_id``
     - ``{msg_id[9:8], ctr}`` of that message
   * - 43:28
     - ``tag``
     - the message's tag
   * - 52:44
     - ``count``
     - packets expected
   * - 53
     - ``aborted``
     - 1 when a newer generation ended the message before all its packets
       arrived
   * - 62:54
     - ``received``
     - packets received, equal to ``count`` unless aborted

5.4 Message-state word
----------------------

Each slice keeps one 64-bit word for each of its 256 message slots. It is
visible only through the events, but the reference model and the bench use the
same fields. Unused bits are 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``state``
     - 0 idle, 1 open, 2 done
   * - 9:2
     - ``gen``
     - generation
   * - 18:10
     - ``expected``
     - packets expected
   * - 27:19
     - ``received``
     - packets received
   * - 35:28
     - ``ctr``
     - counter index
   * - 51:36
     - ``tag``
     - tag
   * - 55:52
     - ``word_valid``
     - one bit per bitmap bank word; a word whose bit is clear reads as zero

Packet index ``pkt`` selects bitmap bank ``pkt[7:6]`` and bit ``pkt[5:0]``
with four banks of 256x64, or bank ``pkt[7]`` and bit ``pkt[6:0]`` with two
banks of 256x128.

5.5 Counter word
----------------

Each slice keeps one 64-bit word for each of its 256 counters.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - ``count``
     - completions counted, saturating at 0xFFFFF
   * - 20
     - ``overflow``
     - set when an increment finds the count saturated; cleared only by a
       write of COUNT
   * - 40:21
     - ``threshold``
     - armed threshold, the threshold of the list head; 0 when unarmed
   * - 41
     - ``armed``
     - the counter's descriptor list is not empty
   * - 47:42
     - ``head``
     - store entry at the head of the list
   * - 53:48
     - ``tail``
     - store entry at the tail of the list

6 Arrival processing
====================

6.1 Outcome
-----------

A slice processes its arrivals one at a time, in the order of acceptance at
the south edge. Generations are compared as 8-bit serial numbers: ``gen`` is
newer than the stored generation when ``(gen - stored) mod 256`` is 1 to 127,
equal when it is 0, and older otherwise. The outcome of an arrival that
passes the field checks of section 6.2 is given by the slot's state.

.. list-table::
   :header-rows: 1

   * - Slot state
     - Generation
     - Bit
     - Outcome
   * - idle
     - any
     -
     - opens the message with this arrival's fields, sets the bit, received 1
   * - open
     - equal
     - clear
     - sets the bit and counts it
   * - open
     - equal
     - set
     - duplicate, dropped, DUPLICATES counts it
   * - open
     - newer
     -
     - aborted completion event for the open message, no increment; the new
       generation opens as from idle
   * - open
     - older
     -
     - stale, dropped, STALE counts it
   * - done
     - newer
     -
     - opens the message as from idle
   * - done
     - equal
     -
     - duplicate of the completed message, dropped, DUPLICATES counts it.
       From release 1.3 the arrival has the completed message's ``count``,
       ``ctr`` and ``tag``, since any other is a field error. In releases
       1.1 and 1.2 every such arrival was a duplicate, whatever its fields,
       and in release 1.0 STALE counted it.
   * - done
     - older
     -
     - stale, dropped, STALE counts it

A message whose received count reaches its expected count ends: the slot
becomes done, a completion event with ``aborted`` = 0 leaves on ``cpl_data``,
and the message's counter is incremented once. An arrival that opens a message
of one packet completes it at once. When that arrival also aborts an open
message, the slice sends the aborted event first and then the completion, so
that one arrival gives two events, in that order, and one increment.

6.2 Field errors
----------------

An arrival that meets any condition of the table below is a field error. It
is dropped and counted in ERRORS of its slice, with no change to the slot
and no event.

.. list-table::
   :header-rows: 1

   * - Condition
     - Slot
     - Releases
   * - ``count`` is 0 or above 256
     - any
     - every release
   * - ``pkt`` is at or above ``count``
     - any
     - every release
   * - ``count``, ``ctr`` or ``tag`` differs from the open message's
     - open, equal generation
     - every release
   * - ``count``, ``ctr`` or ``tag`` differs from the completed message's
     - done, equal generation
     - from release 1.3. In release 1.2 and earlier these fields were not
       compared on a done slot.

Each of the three fields is compared alone, so one differing field is an
error. The error checks come before the outcome table, so an error arrival
is never counted as a duplicate or stale. A slot of older or newer
generation compares no field.

6.3 Completion order
--------------------

A slice sends its completion events in the order of the arrivals that caused
them. Events of different slices leave in any order.

7 Counters and descriptors
==========================

7.1 Counter changes
-------------------

Four kinds of change act on a counter word: the increment of a completed
message, a descriptor post, a release and a write of COUNT. Each is applied
whole, one at a time, in the counter's read-modify-write slot, so every change
sees the result of the change before it. After every change the slice compares
the count with the armed threshold, and while the counter is armed and the
count is at or above the threshold, it releases the head descriptor and arms
the next, one release every two cycles on one counter (section 7.4).

7.2 Posts and the list order
----------------------------

A post is stored in a free store entry of the slice named by
``counter_id[9:8]`` and linked into the counter's list in threshold order.
Among equal thresholds the earlier post stays ahead. A post below the head's
threshold joins at the head and a post at or above the tail's at the tail, and
only a post between the two walks the list. A descriptor whose
threshold is already met when it is posted is released at once. While a post
walks a counter's list to find its place, releases of that counter wait, other
changes go on, and the compare is made again once the post is linked. Each
posted descriptor is released exactly once, and never before its threshold is
met.

7.3 Store capacity and the credit rule
--------------------------------------

Each slice stores 64 descriptors. A slice whose store is full holds its post
input, and since posts are broadcast up the spine in order, a post to a full
slice also holds posts to the other slices. The user must therefore keep at
most 64 descriptors posted and not yet released for each slice, counting posts
by ``counter_id[9:8]`` and releases by the same field of ``rel_data``. Within
that rule every post is accepted, after at most the time that the slice takes
to link the posts ahead of it. A slice takes one post at a time: its post
input is held from the edge that accepts a post until the post is linked,
which takes 3 cycles for an append and one more cycle for each list entry at
or below its threshold, the head included. A post to a counter whose release
burst is in progress waits until the burst has passed its threshold. A post
that follows one that walked waits until the slot has compared the walked
counter again, and that compare waits for any release burst that is running
on the slice. A post beyond the credit is not lost: it waits at its full slice, holding the posts
behind it, until an entry frees.

7.4 Release order
-----------------

A counter's descriptors leave in threshold order, with posting order among
equal thresholds. Releases of different counters, and of different slices,
leave in any order. A post joins its counter's order when it is linked. The
time from its acceptance to the link is free, so a descriptor that becomes
due before then may leave ahead of it whatever the thresholds.

A burst on one counter releases one descriptor every two cycles, plus 2
cycles for each post that joins it or is sent back. Bursts on different
counters of a slice leave at up to two releases in three cycles, the rate of
the store's port, while no increment, post or configuration access of the
slice waits. While one waits, releases and other changes take turns in the
counter's slot, and the bursts run one at a time at one release every two
cycles. A counter whose burst waits for its turn is put on a waiting list.
The lists are served in rounds, newest counter first, and a counter that
starts to wait joins the next round, so every waiting counter gets its turn
within two rounds. N descriptors that become due on a slice together, on any
number of its counters, therefore all leave within 15 + 2(N - 1) cycles of
the first due arrival, plus 2 cycles for each arrival still ahead of that
arrival in the input buffers (at most 8, so at most 16 cycles), plus the 2
cycles of each post that joins them, however long the arrivals go on. The
input buffers are the south input station, the mid station and the slice's
port register and four-entry FIFO, which hold 9 arrivals between them. A
post that would walk into the due burst of a waiting counter is sent back and
then waits until that counter's turn has come.

8 Registers
===========

8.1 AHB-Lite access
-------------------

The slave accepts single 32-bit word transfers (``ahb_size`` = 2, address
bits 1:0 zero). A transfer with another size or an unaligned address, to an
address not in the map, or a write to a read-only register gets the two-cycle
ERROR response and has no effect. Registers marked fabric are answered with no
wait state. Registers marked core are read or written in the ``clk`` domain,
and the slave inserts wait states until the core answers. A core register
access ends at most 72 + 8 ``clk`` and 7 ``hclk`` cycles after its address
phase while the core is ready and no resync is in progress, where the 72
cycles are the slice's (section 8.3). It is answered with ERROR while the core
is in reset or initializing. During a resync (section 9.2) it is held, then
served, even where STATUS.CORE_READY reads 0. BURST and PROT signals are not
present, and every transfer type other than NONSEQ and SEQ is idle. While no
transfer is in its data phase, and after every ``hclk`` edge that samples
``hresetn`` low, the slave drives ``ahb_readyout`` high with OKAY. An ERROR
response may follow wait states, when the core is lost while the access waits
on it.

8.2 Register map
----------------

The registers are listed below by byte address.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Side
     - Content
   * - 0x0000
     - ID
     - RO
     - fabric
     - 0x54504505 in release 1.5 (0x54504504 in release 1.4,
       0x54504503 in release 1.3, 0x54504502 in release 1.2, 0x54504501 in
       release 1.1, 0x54504500 in release 1.0). Bits 7:0 give the revision.
   * - 0x0004
     - STATUS
     - RO
     - fabric
     - bit 0 CORE_READY: the core is out of reset and initialized; bit 1
       RESYNC: the bridge is realigning after a fabric reset
   * - 0x0010
     - ARRIVALS
     - RO
     - core
     - arrival events accepted at the south edge, 32-bit, wrapping
   * - 0x0014
     - POSTS
     - RO
     - core
     - descriptor posts accepted
   * - 0x0018
     - COMPLETIONS
     - RO
     - core
     - completion events sent with ``aborted`` = 0, counted at their
       transfer on ``cpl_data``. An arrival that gives an aborted event and
       a completion counts once. Aborted events are counted by ABORTS[s]
       from release 1.3, and release 1.2 and earlier counted them here as
       well.
   * - 0x001C
     - RELEASES
     - RO
     - core
     - releases sent
   * - 0x0100 + 0x10·s
     - DUPLICATES[s]
     - RO
     - core
     - arrivals dropped by slice ``s`` as duplicates, on an open slot of
       equal generation with the bit set and, from release 1.1, on a done
       slot of equal generation. From release 1.3 a done slot counts here
       only the arrivals with the completed message's ``count``, ``ctr``
       and ``tag``.
   * - 0x0104 + 0x10·s
     - STALE[s]
     - RO
     - core
     - arrivals dropped by slice ``s`` as stale: on an open or done slot of
       older generation, and in release 1.0 also on a done slot of equal
       generation
   * - 0x0108 + 0x10·s
     - ERRORS[s]
     - RO
     - core
     - field errors dropped by slice ``s`` (section 6.2), from release 1.3
       also on a done slot of equal generation
   * - 0x010C + 0x10·s
     - ABORTS[s]
     - RO
     - core
     - aborted completion events of slice ``s``, counted when the slice
       processes the arrival, ahead of the event's transfer
   * - 0x2000 + 8·c
     - COUNT[c]
     - RW
     - core
     - counter ``c`` (0 to 1023): bits 19:0 count, bit 20 overflow; a write
       sets both
   * - 0x2004 + 8·c
     - THRESHOLD[c]
     - RO
     - core
     - bits 19:0 armed threshold, bit 31 armed

From release 1.2 each revision bit of ID is driven by one of a pair of tie
cells, a tie-high and a tie-low placed side by side, and a change of one via
or M1/M2 wire moves the bit to the other cell. Bits 31:8 read 0x545045.

Bits that the table does not name read 0, and the write data bits above bit
20 of COUNT are ignored. Every status counter is 32 bits wide, wraps, and is
cleared by the core reset. A read of a status counter returns its value at an
edge between the access's address phase and its response. A write of COUNT is
a counter change as in section 7.1, so it can release descriptors.

8.3 Slice configuration port
----------------------------

The top turns a core register access into at most one request on a slice's
``cfg_`` port at a time, and only once every slice has raised
``cfg_init_done``. ``cfg_req_addr`` selects a slice register as below, and the
slice answers with one ``cfg_rsp_valid`` pulse within 72 cycles, because the
counter slot serves a configuration access after at most one release and the
table's write-backs. A write to a read-only slice register changes nothing and
answers with read data 0.

.. list-table::
   :header-rows: 1

   * - ``cfg_req_addr``
     - Register
   * - ``{1'b0, ctr[7:0], 1'b0}``
     - COUNT of counter ``ctr``
   * - ``{1'b0, ctr[7:0], 1'b1}``
     - THRESHOLD of counter ``ctr``
   * - ``{1'b1, 7'd0, k[1:0]}``
     - slice status counter ``k``: DUPLICATES, STALE, ERRORS, ABORTS

9 Resets
========

9.1 Core reset alone
--------------------

``rst_n`` may fall at any time. It is synchronized to ``clk`` and then delayed
by two more registers, so that it both asserts and deasserts on ``clk`` edges.
``arr_ready``, ``post_ready``, ``cpl_valid`` and ``rel_valid`` are low at the
fourth rising edge of ``clk`` after ``rst_n`` falls, so the third edge is the
last that can complete a transfer, and they stay low until the end of
initialization. Transfers completed up to the third edge are lost with the
rest of the engine's state. ``rst_n`` must stay low for at least 4 cycles.
After power-up the ports carry no defined value until that fourth edge, so
the user takes no transfer and reads no output before it.

After ``rst_n`` rises, every slice clears its message-state and
counter-table SRAMs in 256 cycles. ``arr_ready`` and ``post_ready`` rise
when all four slices have finished, at most 300 cycles after ``rst_n``
rises, both at the same edge, and the first transfer may take place at that
edge. Every message slot is then idle, every counter zero and unarmed, and
every store entry free.

The fabric side sees the core reset through a synchronizer. STATUS.CORE_READY
falls at most 12 ``clk`` and 4 ``hclk`` cycles after ``rst_n`` falls. An access
that was waiting on the core ends with ERROR, and the first cycle of its ERROR
response comes within the same bound. Core accesses are answered with ERROR
until STATUS.CORE_READY is 1 again, and STATUS.CORE_READY rises at most 4
``hclk`` cycles after ``arr_ready`` and ``post_ready`` rise. Fabric registers
answer normally throughout.

9.2 Fabric reset alone
----------------------

``hresetn`` is sampled at rising edges of ``hclk``. After every ``hclk`` edge
that samples ``hresetn`` low, the slave drives ``ahb_readyout`` high with OKAY.
The slave answers a transfer in the first ``hclk`` cycle after ``hresetn``
rises. The core keeps its engine state and its traffic goes on.

The bridge then realigns its two sides. Until the core side has completed or
dropped any access that was outstanding at the reset and has acknowledged the
realignment, STATUS.RESYNC reads 1 and core register accesses are held with wait states,
then served. While the synchronizer of CORE_READY refills, a STATUS read whose
address phase is taken at the first or second ``hclk`` edge that samples
``hresetn`` high returns CORE_READY 0, and one taken at any of the first three
returns RESYNC 1. When a core reset acts before ``hresetn`` rises, RESYNC
reads 1 at the first four such edges and 0 from the fifth, because the core
side cannot acknowledge and the resync ends when the fabric side sees the core
in reset. When the core is in reset during a resync, the resync ends and a
core access is answered with ERROR, so that the bus is never held. An access
made before the reset is performed, if at all, before STATUS.RESYNC returns to
0, and its response never answers an access made after the reset.

10 Ordering where requests meet
===============================

The table gives the outcome wherever requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - message slot
     - successive arrivals of one message ID, back to back or with any gap
     - processed in acceptance order; each sees the previous one's state,
       received count and bit
   * - bitmap bank word
     - arrivals to one bank word
     - as for the message slot
   * - counter word
     - increment, post, release and COUNT write
     - applied one at a time; the order among requests that arrive together
       from different sources is free, and each source's own order is kept;
       a read returns the word between two changes. A completion's increment
       may reach its counter after the event has left the port, so a COUNT
       read made after the event may not yet include it.
   * - counter list
     - a post walking the list and a release of the same counter
     - the release waits until the post is linked; no descriptor is lost or
       released twice
   * - store entry
     - post write and release read
     - an entry is reused only after its release read; a read of an entry
       whose write is still pending returns the posted descriptor
   * - completion merge
     - events of several slices
     - round-robin among the slices whose events wait at the merge,
       starting at slice 0 after reset, so such a slice is passed there by
       at most 3 transfers of other slices; up to 2 events already held in
       the south output station may leave before it; order between slices
       free
   * - release merge
     - releases of several slices
     - as for completions
   * - AHB-Lite slave
     - one transfer at a time
     - in bus order
   * - core reset
     - traffic in flight
     - lost, section 9.1; no transfer while the logic is in reset
   * - fabric reset
     - an access waiting on the core
     - abandoned, its response discarded, section 9.2

11 Latency and throughput
=========================

Latency is counted from the edge that accepts an arrival at the south edge to
the edge at which the resulting output transfer completes, with the output's
ready held high and no other traffic.

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
   * - arrival to its completion event
     - 10 cycles
   * - arrival that completes a message to the release of a descriptor whose
       threshold it meets
     - 15 cycles

A slice accepts one arrival a cycle for packets of one message and one every
two cycles for different messages. N arrivals of one message are therefore
accepted within N + 16 cycles, and N arrivals of different messages of one
slice within 2N + 16 cycles, while the outputs are ready. The rate holds over
any part of a stream, once the input buffers are full, while the slice takes
no post and its due release bursts are on at most 8 counters at a time. A
counter whose burst waits for its turn costs a read and a write of the
counter table, so while bursts are due on K counters of the slice at a time,
K above 8, the arrivals take up to 2(K - 8) cycles more (at most 112, since
a slice stores 64 descriptors). A post to a counter that is not among the slot's two
newest words takes a read and a write of the counter table, as an increment
does, so posts to several counters during such a stream slow it (60 posts on
16 counters beside 120 arrivals took 334 cycles, where the rule gives 256).
With messages spread over the four slices,
the engine accepts at least 0.95 arrival events a cycle while its outputs are
ready.

12 Test
=======

In the functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both
are 1 and each ``scan_in`` bit shifts into its chain. Chains 0 to 19 belong to
the slices (chains ``5s`` to ``5s+4`` to slice ``s``), chains 20 to 24 are the
top's ``clk`` chains and chain 25 the top's ``hclk`` chain. Chains may invert,
since the kit's scan flops have only an inverted output. With ``test_mode``
high, both resets reach their registers directly from the pins, so
``cpl_valid`` and ``rel_valid`` are low from the first ``clk`` edge that
samples ``rst_n`` low.

The SRAMs are not scanned. From release 1.2 each SRAM takes ``clk`` through a
clock gate that its own chip enable opens, with the gate's test enable tied
low, so in every mode an SRAM is clocked only in the cycles in which its chip
enable is high. The table below gives what the seven SRAMs of a slice see in
each test phase.

.. list-table::
   :header-rows: 1

   * - Phase
     - SRAM activity
   * - scan shift
     - chip enables, addresses and write data follow the shifting scan
       registers, so any SRAM may be read and written at random
   * - capture
     - one access wherever the captured state sets a chip enable
   * - core reset
     - the message-state and counter-table SRAMs are written with zero at
       address 0 in every cycle, and the bitmap banks and the store are
       idle
   * - after the core reset
     - the message-state and counter-table SRAMs are cleared as in
       section 9.1

No SRAM content has to survive a scan test, and a core reset must follow it.
The bitmap banks and the store are never initialized, because a bank word
reads as zero until the message-state word marks it valid, and a store entry
is read only after a post has written it.

13 Revisions
============

Release 1.1 is release 1.0 with the two changes of function below. Both are
taken by ECO on the routed layouts of release 1.0, so ports, timing budgets
and every other behaviour are those of release 1.0. The ID register tells the
releases apart.

Release 1.2 has the function of release 1.1 at its ports, in a new
implementation with fewer cells and less power, spare cells, and a revision
byte that one metal or via change can flip. Its ports, clocks, resets and
modes are those of release 1.1, and the RTL changes below carry their
reasons.

Release 1.3 is release 1.2 with the two changes of function below. Both are
taken as a metal-only ECO on the routed layouts of release 1.2, so ports,
timing budgets and every other behaviour are those of release 1.2.

Release 1.4 has the function of release 1.3 at its ports, in a new
implementation from the RTL that closes a 1 GHz speed grade as well as
800 MHz. Its ports, cycle counts, clocks, resets and modes are those of
release 1.3, and the only change seen at the ports or registers is the
revision byte. At 1 GHz the south-edge budgets are 400 ps in and 440 ps out
(Caxito-TPE specification, section 2.2).

Release 1.5 has the ports, clocks, resets and modes of release 1.4 and
the new counter slot below.

The changes of each release are listed below with their sections.

.. list-table::
   :header-rows: 1

   * - Release
     - ID
     - Change
     - Section
   * - 1.0
     - 0x54504500
     - first release
     -
   * - 1.1
     - 0x54504501
     - an arrival that passes the field checks and finds its slot done with
       an equal generation is dropped and counted in DUPLICATES, no longer
       in STALE, whatever its bit, ``count``, ``ctr`` and ``tag``; on a done
       slot with an older generation it stays stale
     - 6.1, 8.2
   * - 1.1
     - 0x54504501
     - bits 7:0 of ID give the release's revision, 0x00 in release 1.0 and
       0x01 in release 1.1
     - 8.2
   * - 1.2
     - 0x54504502
     - every SRAM is clocked through a clock gate that its chip enable
       opens, because the SRAMs took every ``clk`` edge and drew 15.98 mW a
       slice of Liberty power on the workload (fresh build run at cf7e82b,
       ``make signoff``)
     - 12
   * - 1.2
     - 0x54504502
     - ID bits 7:0 read 0x02 and come from a tie-high and tie-low cell pair
       for each bit, because the block had no way to take a revision by a
       metal-only change
     - 8.2
   * - 1.2
     - 0x54504502
     - each word of a slice's release queue is clocked only when it is
       written, because the queue took every ``clk`` edge and drew 0.37 mW a
       slice (fresh build run at cf7e82b, ``make signoff``). Release order
       and latency are unchanged.
     - none
   * - 1.3
     - 0x54504503
     - an arrival on a done slot of equal generation whose ``count``,
       ``ctr`` or ``tag`` differs from the completed message's is a field
       error, dropped and counted in ERRORS, with no change to the slot and
       no event. With all three equal it stays a duplicate. Since release
       1.1 every such arrival counted as a duplicate, so a packet of another
       message that landed on the slot was hidden among retransmissions,
       while the same mismatch on an open slot was already an error.
     - 6.1, 6.2, 8.2
   * - 1.3
     - 0x54504503
     - COMPLETIONS counts the completion events that leave with ``aborted``
       = 0, and ABORTS counts the aborted ones, so an arrival that gives an
       aborted event and a completion counts once in each. Software that
       wanted the delivered messages had to subtract four ABORTS counters,
       read at other times, from COMPLETIONS, which is wrong under traffic.
     - 8.2
   * - 1.3
     - 0x54504503
     - ID bits 7:0 read 0x03. One via and one wire move bit 0 from its
       tie-low to its tie-high cell.
     - 8.2
   * - 1.4
     - 0x54504504
     - ID bits 7:0 read 0x04. The layouts are built anew with the 1.3
       function in the RTL, closed for 1 GHz, and signed off at 800 MHz and
       1 GHz. No cycle count changes, since the 1 GHz what-if on the 1.3
       layouts found every failing path closed by sizing and threshold
       voltage (run record "1 GHz what-if on release 1.3").
     - 8.2
   * - 1.5
     - 0x54504505
     - after a release the counter slot gives the next cycle to a waiting
       increment, post or configuration access, and the counters whose
       bursts wait are served in rounds from waiting lists
     - 7.1, 7.4, 8.3, 11
