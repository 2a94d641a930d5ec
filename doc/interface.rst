=====================
Girvan-ZC interface
=====================

``girvan_zc`` has two clock domains. Everything but the ring node runs on ``clk``, and the ring node runs on
``ring_clk``. The two clocks are asynchronous. Signals are active high except the two resets. A transfer on a
valid and ready pair takes place at a rising edge of the port's clock at which both are 1. Data inputs are
registered at the pins and outputs come from registers, with the exceptions marked in the tables. Lane ``k``
of ``req_wdata`` and of ``rsp_data`` is bits ``[256k+255:256k]``.


Ports
=====

West (requests from the depth-test unit)
----------------------------------------

==============  ===  =====  ============  ======================================================
Port            Dir  Width  Pin register  Meaning
==============  ===  =====  ============  ======================================================
``req_valid``   in   1      yes           A request is offered
``req_ready``   out  1      yes           The block accepts a request at the next edge,
                                          gated by the reset
``req_write``   in   1      yes           1 for a write, 0 for a read
``req_tile``    in   41     yes           Tile address, set in bits 4:0, tag in bits 40:5
``req_code``    in   2      yes           Compression code of the tile
``req_mask``    in   8      yes           Sectors read or written
``req_wdata``   in   1024   yes           Write data, four sector lanes
==============  ===  =====  ============  ======================================================

East (read data to the depth-test unit)
---------------------------------------

==============  ===  =====  ============  ======================================================
Port            Dir  Width  Pin register  Meaning
==============  ===  =====  ============  ======================================================
``rsp_valid``   out  1      yes           One beat of read data, gated by the reset
``rsp_tile``    out  41     yes           Tile of the read
``rsp_mask``    out  8      yes           Sectors carried in this beat, one half only
``rsp_data``    out  1024   yes           Read data, four sector lanes
==============  ===  =====  ============  ======================================================

North (memory controller)
-------------------------

=======================  ===  =====  ============  =============================================
Port                     Dir  Width  Pin register  Meaning
=======================  ===  =====  ============  =============================================
``mem_rd_req_valid``     out  1      yes           A fill request is offered, gated by the reset
``mem_rd_req_ready``     in   1      no            The controller takes the fill request
``mem_rd_req_tile``      out  41     yes           Tile to fetch
``mem_rd_req_mask``      out  8      yes           Sectors to fetch
``mem_rd_req_id``        out  4      yes           Fill entry, 0 to ``FILL_ENTRIES`` - 1 (0 to 3)
``mem_rd_valid``         in   1      yes           One returned sector
``mem_rd_id``            in   4      yes           Fill entry of the returned sector
``mem_rd_sector``        in   3      yes           Sector number
``mem_rd_data``          in   256    yes           Sector data
``mem_wr_valid``         out  1      yes           A writeback sector is offered, gated by the reset
``mem_wr_ready``         in   1      no            The controller takes the sector
``mem_wr_tile``          out  41     yes           Tile written back
``mem_wr_sector``        out  3      yes           Sector number
``mem_wr_last``          out  1      yes           Last transfer of the tile's writeback
``mem_wr_data``          out  256    yes           Sector data
=======================  ===  =====  ============  =============================================

The two ready inputs go without a register into the enables of their output registers.

South (ring, clocks, resets and test)
-------------------------------------

===================  ===  =====  ============  ==============================================
Port                 Dir  Width  Pin register  Meaning
===================  ===  =====  ============  ==============================================
``ring_in_valid``    in   1      yes           A flit arrives
``ring_in_flit``     in   44     yes           Incoming flit
``ring_out_valid``   out  1      yes           A flit leaves, gated by the ring reset
``ring_out_flit``    out  44     yes           Outgoing flit
``ring_node_id``     in   4      yes           Node number, a static strap
``clk``              in   1      no            Main clock, 1.125 GHz
``rst_n``            in   1      no            Reset of the ``clk`` domain, active low
``ring_clk``         in   1      no            Ring clock, 200 MHz
``ring_rst_n``       in   1      no            Reset of the ``ring_clk`` domain, active low
``test_mode``        in   1      no            1 in scan shift
``scan_en``          in   1      no            1 in scan shift, opens all clock gates
``scan_in``          in   32     chain flop    Scan chain inputs
``scan_out``         out  32     chain flop    Scan chain outputs, tied low in the RTL
===================  ===  =====  ============  ==============================================


Requests
========

``req_ready`` comes from a register and does not depend on ``req_valid`` in the same cycle. The block places
no rule on a request that has not been accepted, which may change or be withdrawn.

Writes
------

A write names sectors of one half only (``req_mask[7:4]`` or ``req_mask[3:0]`` is 0). A write that names both
halves must not be sent, and its outcome is undefined. Lane ``k`` carries sector ``4h + k`` of half ``h``. The
effective mask is ``req_mask`` restricted to the live sectors of ``req_code``, and only those sectors are
written. A write sets the stored code of the tile to ``req_code``. A write that goes into the line sets it at
once, and a write that parks in a fill entry sets it through that entry (see `Hits and latency`_). When the
new code has fewer live sectors than the stored one, the sectors above the new live count are dropped. They
become invalid and clean and are not written back, apart from the cases of a victim listed in `Writeback and
refetch`_. A write gets no response.

A write with an empty effective mask follows the same rule, with one exception. To a tile that has neither a
line nor a fill entry it has no effect, and no fill entry is taken for it.

Reads
-----

A read returns one beat for each half that ``req_mask`` names, the lower half first. The ``rsp_mask`` of a
beat holds the named sectors of that half that are live under the ``req_code`` of the read, and lane ``k``
carries sector ``4h + k``. Lanes outside ``rsp_mask`` carry undefined data. ``rsp_tile`` is the tile of the
read. A read with ``req_mask`` equal to 0 returns no beat. A read that names sectors but no live sector
returns its beats with ``rsp_mask`` equal to 0. ``rsp_valid`` is 1 for one cycle per beat, and the east port
has no backpressure.

Hits and latency
----------------

A read hits when its tile has a line, every live sector it names is valid in the line, and the tile has no
fill entry. A tile has a fill entry from the acceptance of the first request that parks on it until the tag
update of its fill has passed S1, also in the last part of that time, in which the replays and the tag update
run from the entry's retire slot. A write hits under the same condition when its line has also not passed a writeback cut-off. A
write that finds a line, no fill entry and no cut-off goes straight into the line even when the sectors it
names are not valid, because it replaces whole sectors and needs no old data. A read that names no live sector
never parks and is answered like a hit. A write with an empty effective mask to a tile that has neither a
line nor a fill entry has no effect (see `Writes`_). Every other request parks in a fill entry and is a miss.

For a read answered like a hit and accepted at rising edge ``t``, the first beat is driven from edge ``t + 5``
and the second beat from edge ``t + 6``. The only exception is a bank conflict. In each cycle in which a
depth-test write ahead of the read is refused a bank pair, the write and the requests behind it wait one
cycle, and the beats leave one cycle later. In the base revision only a writeback read can refuse a depth-test
write. In the second revision a fill merge refused twice in a row can also do so (see `Same bank pair`_). A
parked read answers after its fill completes, with no fixed bound on its latency. Every accepted read is
answered, provided the memory returns what is requested and, in the base revision, depth-test writes leave
the merges of its fill a free cycle on their pairs. Hit reads hold a writeback sector read or a fill merge
off its bank pair for at most 24 cycles in either revision. Once hit reads have refused such an operation
eight times on one pair since that pair last served one, ``req_ready`` falls for three cycles and no internal
operation enters, which leaves every pair free for at least two cycles in a row.

After a read that names both halves is accepted, ``req_ready`` is 0 for the next cycle. In a stream of hits
that change no code or valid bit, with no writeback and no fill pending, ``req_ready`` stays 1 apart from
those cycles, which gives four sectors per cycle.

``req_ready`` may also be 0 in these cases:

* when the block uses the slot for an internal operation (a claim, a completion, a handover or a replay),
* in the slot after an operation that may write the tag word (a request that misses the tag, a write that
  changes the code or the valid bits, or an internal operation other than a replay), in which the tag write
  buffer drains,
* while the free fill entries, or the free waiter slots, do not exceed the requests that may still claim one,
* while a refused write holds the pipeline, and for one cycle after it when a request was accepted at the
  stalled edge,
* for three cycles once hit reads have refused a writeback sector read or a fill merge eight times on one
  bank pair since that pair last served one,
* while a fill completion is retried, while a writeback cut-off has waited more than eight cycles, and while
  the next writeback transfer has waited more than eight cycles for writes to its tile,
* during reset.


Memory side
===========

Both memory handshakes keep their payload stable while valid is 1 and ready is 0, and valid stays 1 until the
transfer, unless ``rst_n`` falls. The ready inputs may depend on the valid outputs in the same cycle, and the
valid outputs do not depend on the ready inputs in the same cycle.

Fill requests and returns
-------------------------

A fill request names a tile, a nonzero sector mask and the fill entry that sends it. A sector is outstanding
from the transfer of the request that names it until it returns. While an id has outstanding sectors, its
requests name the same tile and none of those sectors, and no other id requests that tile. An entry may send a
further request before its first has fully returned. The mask names the sectors that reads parked in the entry
need and that are neither valid in the line, nor held in the line buffer, nor named by an earlier request of
the entry. An entry that holds only parked writes sends no request. An entry placed behind another entry of
its tile (see `Same fill entry`_) sends its requests only after that entry has completed.

The controller returns each requested sector exactly once, one sector per cycle on ``mem_rd_valid``, in any
order and interleaved between ids, from the edge after the request's transfer on. There is no backpressure. A
return of a sector that is not outstanding for its id must not be sent. The returned data is the memory's
value of the sector, after all writebacks of that tile that were accepted before the request.

Writebacks
----------

A writeback sends one sector per transfer on ``mem_wr``. The transfers of one tile follow each other with no
transfer of another tile between them. A writeback is accepted when its last transfer completes. It sends each
sector in its set exactly once, in any order, and ``mem_wr_sector`` names the sector of each transfer.
``mem_wr_last`` marks the last transfer of the tile, which need not carry the highest sector of the set. A
victim with no dirty live sector, or whose set becomes empty before it has offered a transfer, is replaced
without a writeback (see `Writeback and refetch`_). The block can offer one writeback sector in every cycle, and the next tile may follow the last transfer of a tile
in the next cycle.

Rules for the memory controller
-------------------------------

* A fill request of a tile is ordered after all writebacks of that tile accepted before it.
* ``rst_n`` also resets the controller's side of the channel. No return and no writeback transfer for anything
  made before a reset crosses the ports after it.


Register ring
=============

The ring is a chain of nodes on ``ring_clk`` without backpressure. A flit has 44 bits.

=======  ==============  ====================================================
Bits     Field           Values
=======  ==============  ====================================================
43:42    kind            0 read request, 1 write request, 2 read response,
                         3 write response
41:38    node id         Target node
37:32    index           Register index
31:0     data            Write data, read data, or the echoed write data
=======  ==============  ====================================================

The node registers ``ring_in`` at the pins. A request flit whose node id equals ``ring_node_id`` is consumed
and replaced in the same slot by its response. The response has the kind of the request plus 2, the same node
id and index, and as data the register value for a read or all 32 bits of the written data for a write.
Every other flit, responses and requests for other nodes, passes unchanged. An empty slot stays empty, and
``ring_out_flit`` then holds stale data. A flit sampled at one rising edge of ``ring_clk`` leaves from the
next, two cycles after it was presented. ``ring_node_id`` is registered at the pin without reset and must be
static.

Registers
---------

=====  ============  ======  ==========  =======================================================
Index  Name          Access  Reset       Fields
=====  ============  ======  ==========  =======================================================
0      CONTROL       RW      0           Bit 0 hit counter enable, bit 1 miss counter enable,
                                         bit 2 sector counter enable, bit 3 race-stall counter
                                         enable. Other bits read 0.
1      SNAPSHOT      RW      0           Write bit 0 = 1 to request a snapshot, and bit 1 = 1
                                         with it to clear the counters at the snapshot. Read
                                         bit 0 is 1 while a snapshot is open or held. Other
                                         bits read 0.
2      HIT           RO      0 (rst_n)   Snapshot of the hit counter
3      MISS          RO      0 (rst_n)   Snapshot of the miss counter
4      SECTOR        RO      0 (rst_n)   Snapshot of the sector counter
5      RACE_STALL    RO      0 (rst_n)   Snapshot of the race-stall counter
6-63                 RO      0           Reserved, read 0
=====  ============  ======  ==========  =======================================================

Writes to read-only and reserved registers are ignored and still answered. CONTROL and the open snapshot are
reset by ``ring_rst_n``, and the snapshot registers by ``rst_n``.

Counters
--------

The counters are 32 bits wide, run on ``clk``, wrap around, and are reset by ``rst_n``. Each counts only while
its enable bit, synchronized into ``clk``, is 1.

============  ======================================================================  ==========
Counter       Counts                                                                  Per cycle
============  ======================================================================  ==========
hit           Accepted requests that hit                                              0 or 1
miss          Accepted requests that parked in a fill entry                           0 or 1
sector        Sectors taken on ``mem_rd``, dropped ones included, and ``mem_wr``      0 to 2
              transfers
race stall    ``clk`` cycles in which a writeback cut-off waits for writes from S1    0 or 1
              to E4 (see `Writeback and refetch`_), or a fill entry waits for a
              writeback to be accepted or for the old line of its tile to be
              retagged
============  ======================================================================  ==========

A request counts once at most. A write into sectors of its line that were not valid, and a read that names no
live sector of a tile without a line or with a fill entry, count as neither, and so does a write that has no
effect. Replays and other internal operations are not counted.

Snapshots
---------

A write of SNAPSHOT with bit 0 set opens a snapshot, and a write with bit 0 clear has no effect. The ``clk``
side copies the four counters at one edge, as they stood before that edge's events, and with the clear bit it
restarts them from that edge's events, so no event is lost or counted twice. A snapshot is open until the
acknowledge is back in the ring domain. Reads of indexes 2 to 5 return 0 while a snapshot is open and the
copied values after it. A snapshot write that finds a snapshot open is held, one deep, and its snapshot starts
when the open one closes. Further writes join the held one, and their clear bits are ORed.


Where requests meet
===================

The outcomes below hold at any distance between the requests, including consecutive cycles. Where an outcome
is stated free, each listed outcome is correct.

Data values
-----------

A sector's value is that of the last accepted write to it. A sector that was never written, or whose last
write was dropped by a recompression, holds what the memory returns, which may be an older writeback. A read
returns, for each sector in its ``rsp_mask``, the value at its acceptance. This holds for a read that parked
in a fill entry as well, and a write accepted after a read never reaches that read.

Hits answer in acceptance order. Reads of one tile that name a live sector also answer in acceptance order,
parked or not, and a read that names no live sector answers like a hit and can pass them. A parked read answers
after its fill, so responses may leave out of acceptance order, and the depth-test unit matches them by
``rsp_tile``.

Same tile
---------

=============================================  ==============================================================
Case                                           Outcome
=============================================  ==============================================================
Write, then read                               The read returns the write.
Read, then write, both hits                    The read returns the data from before the write.
Write, then read one cycle later               As with any larger distance, without extra latency for a hit.
Read, then write one cycle later               As with any larger distance.
Two writes of one sector                       The later one holds, in the line or in the line buffer.
Read parked on a fill, then a write            The read does not return the write. While the read waits,
                                               the write takes a new fill entry (see `Same fill entry`_).
Write parked on a fill, then a read            The read parks in the same entry and returns the write.
Several reads parked on one entry              Each follows the rules above. They answer in acceptance order.
Write lowering the code                        Sectors above the new live count are dropped, also in the line
                                               buffer of a fill entry.
=============================================  ==============================================================

Same set
--------

The tag write buffer and the two bypasses give each request the tag state left by the requests ahead of it.
Requests to one set in consecutive cycles therefore behave as if they were far apart, and none waits. Two
misses in one set take different ways. A miss whose set has all four ways pinned waits in its fill entry, not
in the pipeline. The victim is the least recently used way that is not pinned, in the pseudo-LRU sense. While
no way of the set is pinned, the two most recently used tiles of a set are never evicted, whatever the
placement of the ways, and this is checked at the ports. While a way is pinned, the victim can be the second
most recently used tile, and the most recently used tile is evicted only when every other way is pinned.
Which of the other tiles is evicted is not checked, and only the data rules and the memory-side rules apply to
it.

Same bank pair
--------------

A pair serves one sector per cycle and grants a hit read, then a writeback read, then a depth-test write, then
a fill merge. A refused depth-test write waits with the requests behind it. Two hit reads do not meet on a
pair. In the base revision a fill merge waits for as long as writeback reads and depth-test writes take its
pair in each cycle, and the parked reads of its entry wait with it. Hit reads hold it for a bounded time only
(see `Hits and latency`_).

The second revision, ``girvan_zc_eco``, bounds that wait. A merge that has been refused in the two cycles
before ranks between the writeback read and the depth-test write:

#. hit read,
#. writeback read,
#. fill merge refused in the two cycles before,
#. depth-test write,
#. fill merge.

A merge counts as refused in every cycle in which it waits for its pair and another access takes it, and its
count of refusals goes back to 0 when it is granted, when no merge waits and when ``rst_n`` resets the pair.
A hit read or a writeback read in the cycle after two refusals still wins, and the merge then takes the next
cycle that neither wants, over a depth-test write if one is there. A write whose pair such a merge takes is
refused in the same way as one refused by a writeback read: it waits one cycle with the requests behind it,
``req_ready`` falls as for any refused write (see `Hits and latency`_), and its data is written a cycle later.
The one exception is a merge whose sector a parked write is writing in that cycle, which then waits and leaves
the write alone.

In the second revision a depth-test write is held for at most three cycles in a row, against one in the base:
a writeback read, the merge, and a second writeback read of the same pair. Each merge takes the pair from at
most one write, so a fill adds at most as many held cycles as it merges sectors (eight for an uncompressed
tile), and on one pair a merge takes a write at most once in four cycles. Hit reads are never refused by
either arbiter, so the latency of a hit changes only through writes ahead of it that were held, which are
bank conflicts. A stream of depth-test writes can therefore no longer hold a merge back in the second
revision, and the condition on depth-test writes above applies to the base revision alone.

Same fill entry
---------------

============================================  ==============================================================
Case                                          Outcome
============================================  ==============================================================
Return of a sector written by a parked write  The return is dropped and the written data holds.
Return of a sector that a parked write        The return is dropped, and the sector holds what the memory
dropped by recompression                      returns at a later fill.
Parked write of a sector already returned     The write replaces the returned data.
Reads waiting on the entry                    They are replayed after the returns and parked writes
                                              have merged into the line, oldest first.
Parked writes                                 They are merged in acceptance order, before the waiting reads
                                              are replayed.
Read while reads wait or replay               It parks in the same entry while the entry still merges.
                                              Once the entry has merged every sector, the tile's replays
                                              and tag update run from a retire slot, and a read then takes
                                              a new entry behind the slot. Either way the tile keeps a fill
                                              entry or slot until all replays are done and the tag update
                                              has passed S1.
Write while reads wait or replay              It takes a new entry for the tile, placed behind this one,
                                              and later requests to the tile park in the new entry. The
                                              new entry fetches and merges nothing until this entry has
                                              completed, and then takes over its line.
============================================  ==============================================================

Writeback and refetch
---------------------

The cut-off of a writeback is the cycle in which the writeback takes the victim from its queue. It waits
while a write to the set of the victim is in S1 or a write to the line is between S2 and E4, and it fixes the
set to send, which holds the sectors that are dirty and live at that moment, with their values, less those
that writes parked on the tile before it have dropped. The sector
reads may follow the cut-off by any number of cycles, and the line does not change in between, because
every write that reaches S1 after the cut-off parks. The check at S1 compares the set only, so a write to
another tile of the same set also delays the cut-off and counts as a race stall.

A write that parks on the victim tile narrows the set, before or after the cut-off. Every sector above the
live count of its code leaves the writeback, with three exceptions:

* a sector already offered on ``mem_wr`` when the write is accepted, because an offered payload stays until
  its transfer,
* a sector that a read of the tile accepted before the write takes from the memory, because that read waits
  for the refetch and returns the value at its acceptance. A parked read takes from the memory the sectors
  that it names as live and that neither a parked write of its entry nor the line that its entry inherits
  from an earlier entry of the tile gives it,
* once the victim has offered a transfer, the sector that is to carry ``mem_wr_last``, so that a transfer
  offered without it always has one to follow. That is the lowest sector of the set, unless a write before
  the first transfer has dropped it.

A victim whose set becomes empty before it has offered a transfer is accepted without one. A transfer of a
tile is not offered while a write to the tile whose code drops a sector that the tile still has to send is in
S0 or S1, or a parked write in S2 drops one.

=============================================  ==============================================================
Case                                           Outcome
=============================================  ==============================================================
Write that reached S1 before the cut-off       It is in the writeback, unless it parks behind a read of the
                                               tile. It is then merged into the refetched line.
Recompression before the cut-off               The set follows the new code. Dropped sectors are not sent,
                                               except those that a read accepted before it still takes
                                               from the memory.
Write or recompression after the cut-off       It parks in a new fill entry, and its data is not in this
                                               writeback. The sectors that its code drops are not sent,
                                               except those listed above. The data of the others stays as
                                               fixed.
Whole set dropped before the first transfer    The victim is replaced without a writeback.
Write to a clean victim                        It parks in a new fill entry.
Read of the victim tile before the handover    It hits the old line while the tile has no fill entry.
Refetch of the victim tile                     The fill entry waits until the writeback is accepted and the
                                               old line has been retagged. No fill request for the tile is
                                               sent from the cut-off until the writeback is accepted.
Request that saw the old tag                   It finishes with the line before the new tile's merges start.
=============================================  ==============================================================

Replays against new requests
----------------------------

A replay enters the pipeline in a slot that the port refused and is ordered against requests by that slot.
Requests accepted before the slot are ahead of it and requests accepted after it are behind it. A replay does
not return a write accepted after its slot.

Ring access against counting
----------------------------

A snapshot copies all four counters at one ``clk`` edge, and the four values therefore belong together. The
copy edge lies between the ring write and the return of the acknowledge, and an event within three ``clk``
cycles of that edge falls in this snapshot or in the next one. A change of CONTROL takes effect within three
``clk`` cycles, and events in that window may or may not be counted.


Resets
======

No port accepts a transfer while the logic behind it is in reset. Each valid and ready output drops as soon as
its reset asserts, without waiting for a clock edge.

===============  ===================================================================================
Port             While its domain is in reset
===============  ===================================================================================
``req``          ``req_ready`` is 0
``rsp``          ``rsp_valid`` is 0
``mem_rd_req``   ``mem_rd_req_valid`` is 0
``mem_rd``       ``mem_rd_valid`` is ignored
``mem_wr``       ``mem_wr_valid`` is 0
``ring_in``      Flits are dropped, neither forwarded nor answered
``ring_out``     ``ring_out_valid`` is 0
===============  ===================================================================================

Each reset must stay low for at least three cycles of its own clock, with that clock running. A reset is
released through a two-flop synchronizer, and the ports leave reset at the third rising edge of its clock
after the reset port rises, or one edge later when the synchronizer goes metastable.

Reset of clk alone
------------------

``rst_n`` empties the cache and all fill entries. All lines become invalid and clean, dirty data is lost
without a writeback, and accepted requests that have not been answered get no response. The counters, their
event registers and the snapshot registers are cleared, and the counter registers read 0 until the next
snapshot. Counting resumes in the first cycle after the reset. The ring node goes on forwarding and
answering, and CONTROL keeps its value. A snapshot that is open while the reset is asserted is answered with
zeros. A counter read that the ring node forms in the cycle in which ``rst_n`` asserts can return a mix of
old bits and zeros.

``req_ready`` is 1 from the third rising edge of ``clk`` after ``rst_n`` rises, and the first request can be
accepted at the fourth. That request is served normally and finds the cache empty. ``mem_rd_valid`` is taken
from the fourth edge on, and no return arrives before the block has sent a fill request.

Reset of ring_clk alone
-----------------------

``ring_rst_n`` clears CONTROL, after which the counters stop within three ``clk`` cycles and keep their
values. It drops any flit inside the node. A held snapshot write is cancelled, and the clear bit of an open
one is reset. The cache and the memory side go on. If the snapshot request level was 1 when the reset
asserted, the ``clk`` side takes one more snapshot without clearing. After the release the node starts no
snapshot until the acknowledge equals its reset request level, and SNAPSHOT bit 0 reads 1 until then. This
relies on the ``clk`` side answering a request within one ``ring_clk`` period, which holds at the specified
clocks (888.9 ps against 5 ns).

The first flit that the node takes is the one presented at the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises. Its response, or the forwarded flit, leaves from the fourth edge.

Scan shift
----------

In shift mode (``test_mode`` and ``scan_en`` at 1) both resets must be held high, because the reset ports
drive the logic directly. The functional ports carry no meaning while the chains shift.
