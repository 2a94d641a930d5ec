=========================
Girvan-ZC specification
=========================

Girvan-ZC is one slice of the depth-tile cache in the render back end of a desktop GPU. Each slice serves one
32-bit GDDR6 channel, and the GPU carries twelve of them. A slice holds 128 compressed depth tiles in eight
data macros, finds them through four tag macros, and fills and writes back tiles over its memory side.
Requests arrive from the depth-test unit on the west edge, read data returns to the depth-test unit on the
east edge, the memory controller sits on the north edge, and a register ring node on the south edge reads the
counters. The block is built in ASAP7 as one flat hardened block, ``girvan_zc``, with 12 SRAM macros and,
at four fill entries, 58,271 standard cells after synthesis (run synth-7).

The main clock runs at 1.125 GHz (888.889 ps). A channel of 72 GB/s carries 36 GB/s in each direction under an
even read-write mix, which is one 32-byte sector per cycle at 1.125 GHz. The memory side is therefore built
for one sector per cycle in each direction, and a hit moves up to four sectors per cycle. The fill entries
hold a stream of misses below that rate (see `Miss bandwidth`_).

The block is not partitioned. A flat layout of this size takes minutes, and any partition boundary would cut
across the two 1,024-bit buses that carry the write and read data, which are the main congestion risk.

The ports, the register map and the rules that are visible at the ports are given in the interface description
(Girvan-ZC interface). This document gives the design behind them.


Tiles, lines and sectors
========================

A depth tile is an 8x8-pixel block of 256 bytes, stored as eight sectors of 32 bytes. A request names a tile
by a 41-bit tile address, which is a 49-bit byte address without its eight low bits. The low five bits of the
tile address select the set and the upper 36 bits form the tag. The compression code comes with each request
from the depth-test unit's metadata store and gives the live sectors, which are always the lowest ones.

====  ==============  ============
Code  Live sectors    Live count
====  ==============  ============
0     0               1
1     0 and 1         2
2     0 to 3          4
3     0 to 7          8
====  ==============  ============

The cache has 32 sets of four ways, one line per tile, and the line index is ``{way, set}`` (7 bits). Sector
``s`` of a line in set ``set`` is stored in bank pair ``(s + set) mod 4``, at row ``{way, set, s[2]}`` of both
macros of that pair. Each macro holds 128 of the 256 bits of the sector. Sectors 0 to 3 of a line therefore
sit in four different pairs, and so do sectors 4 to 7, which lets a hit move four sectors in one cycle.
Because the rotation uses only the set, the crossbar selects are known when a request is accepted, and only
the way bits of the row wait for the tag compare.

A write carries at most four sectors, all in one half of the tile. A read may name sectors in both halves, and
is then answered in two beats, the lower half first. An uncompressed tile therefore takes two cycles.


Units
=====

The flop and cell counts of the units are the plan's estimates for eight fill entries. They include the scan
flops but not the clock tree, hold buffers or repair. The last two rows are the totals that synthesis
measured (runs synth-8 and synth-4).

=================  ======================================  ======================================  ======  ======
Unit               Modules                                 Contents                                Flops   Cells
=================  ======================================  ======================================  ======  ======
Request pipeline   ``zc_request``                          Port registers, skid buffer, S0 to S2   4,400   6,000
                                                           control, write data stages, write
                                                           crossbar, slot scheduling
Tags               ``zc_tags``                             Four ``zc_tag_ram``, tag write buffer,  1,400   3,500
                                                           compare, line valid, pinned and dirty
                                                           bits, pseudo-LRU, victim choice
Data banks         ``zc_bank_pair`` (four)                 Two ``zc_data_ram``, pair arbiter, S3   1,100   2,000
                                                           registers, write mux
Read crossbar      ``zc_read_xbar``                        Read crossbar, east port registers      1,100   3,000
Fill engine        ``zc_fill``                             ``FILL_ENTRIES`` entries with tile,     17,600  29,000
                                                           masks and an eight-sector line buffer
                                                           held by pair, shared waiter slots,
                                                           tile match, request issue, merges
Writeback          ``zc_writeback``                        Victim queue, sector reads, four        1,735   3,100
                                                           sector slots, memory write port
Ring node          ``zc_ring_node``, ``zc_counters``       Flit handling, enable register, four    500     1,200
                                                           32-bit counters with snapshot,
                                                           handshake between the clocks
Wrappers           ``zc_tag_ram``, ``zc_data_ram``,        Macros, clock gates, synchronizers              300
                   ``zc_clock_gate``, ``zc_sync``,
                   ``zc_reset_sync``
Total, plan        ``girvan_zc``                           Eight fill entries, estimate            26,700  46,500
Total, measured    ``girvan_zc``                           Eight fill entries (synth-8)            28,008  83,140
Total, measured    ``girvan_zc``                           Four fill entries (synth-4)             18,852  57,886
Total, planned     ``girvan_zc``                           Four fill entries, full-rate            20,821  60,351
                                                           writeback (synth-6)
Total, measured    ``girvan_zc``                           Four fill entries with retire slots     21,151  58,271
                                                           (synth-7, release 1.3)
=================  ======================================  ======================================  ======  ======

Release 1.3 adds a retire slot to each fill entry (see `Fills`_). Synthesis at 888.9 ps gives 58,271
cells with 21,151 registers (run synth-7), 2,080 cells fewer and 330 registers more than release 1.2. The
slots, the waiter flags and the hand-over add the registers and about 1,300 cells, and the line buffer's data
select, which now depends only on the entry of a parked write, saves about 3,400. The 1.25 GHz grade
synthesizes to 58,061 cells at 800 ps. The cells of each unit before and after, for both clocks, are in the
runs' record Retire slots.

The writeback row is not the plan's estimate. It gives the 1,735 flops that synthesis measured in the
writeback with its four sector slots (run synth-6), and the plan's 1,500 cells raised by the 1,636 cells that
the slots added to the netlist. The measured totals above come from the writeback of the earlier revision,
which sent half as fast with 823 flops.

Dirty and pinned bits, line valid bits and the pseudo-LRU state are flops. A reset therefore clears them
without a sweep of the tag macros. The tag macro word is ``{tag[35:0], code[1:0], sector_valid[7:0]}``.

The fill engine sets the size of the block. ``FILL_ENTRIES`` may be set from 4 to 12, and the first synthesis
sets it to the value whose cell count comes nearest 50,000. The plan estimated an entry at 2,200 flops and
3,600 cells, which pointed at nine entries. The two measured totals differ by 25,254 cells and 9,156 flops, so
an entry costs about 6,300 cells and 2,300 flops. Each of its 2,048 line-buffer bits has a two-way input
select (parked write or memory return) ahead of its flop, and the merge path selects across every entry and
half for each pair. The rest of the block comes to about 32,600 cells. A count of 50,000 would need three
entries, which is below the accepted range, so ``FILL_ENTRIES`` is 4, the legal value nearest 50,000.
The requirements' cell counts are estimates, and the planned size of the block is therefore the count that
synthesis measures at four entries, 60,351 cells with the full-rate writeback (run synth-6). Nothing is added
or left out to reach a size.

Each entry keeps one tile fill in flight, so the entry count bounds the miss bandwidth (see `Miss
bandwidth`_). The hit throughput does not depend on it (see `Hit pipeline`_).


Hit pipeline
============

A request is accepted at edge E0 and its read data leaves from the east port registers at E5.

====  ===========================================  ===================================================
Edge  Register or macro                            Work in the cycle before the edge
====  ===========================================  ===================================================
E0    S0 port registers (west)                     Request arrives
E1    Tag macros sample the set, S1 holds the      Write crossbar rotates write data into pair order,
      tile match results                           tile compared with the fill entries
E2    S2 decision registers                        Tag compare with both bypasses, sector check, hit
                                                   or park, victim, pair rows and enables
E3    S3 registers in each pair channel            Transport from the west zone to the pair
E4    Data macros sample                           Pair arbitration, settled one cycle ahead
E5    East port registers                          Macro read, read crossbar, transport to the east
====  ===========================================  ===================================================

The first beat of a hit leaves five cycles after acceptance and the second beat six, which meets the bound of
six cycles that the fixed-length fragment delay line of the depth-test unit sets. The data path cannot be
deepened for the same reason. The tag compare drives the bank enables in the cycle before E2, which is
possible because the tag macros and S2 stand side by side in the west zone. After a read that names both
halves is accepted, ``req_ready`` is 0 for one cycle to leave the pairs free for its second beat. Write data
is held in pair order from S1 and written at E4.

Throughput is measured by the workload run as the figure ``hit_sectors_per_kcycle``, which counts the sectors
read and written at the west and east ports per 1,000 cycles of a resident, even read-write stream of
four-sector tiles. The stream can move four sectors each cycle, and the figure must be at least 3,960. The
workload run measures 4,000 (run ``test=workload``).

After a read that names both halves, S2 reloads itself with the upper half for the second beat, and the
empty slot behind it is dropped.


Request slots
=============

No accepted request waits for anything but a bank conflict. The block needs pipeline slots of its own to drain
the tag write buffer, to claim a line, to complete a finished fill, to hand a line over and to replay a
parked read. These internal operations enter at S0 in a cycle in which ``req_ready`` was 0 and pass through the pipeline like
requests.

``req_ready`` comes from a register and is decided one cycle ahead. Its next value takes a little logic from
``req_valid``, ``req_write`` and ``req_mask``, so that it can fall in the cycle right after a read of both
halves is accepted. It is 0 in these cases:

* the cycle after a read that names both halves enters S0,
* an empty slot that the tag write buffer drains in,
* a cycle that an internal operation has claimed,
* while the free fill entries do not exceed the requests that may still claim one, where an entry that
  hands its tile to its retire slot at this edge counts as free,
* while the free waiter slots do not exceed those requests plus a read that is parking in S2,
* while a refused write holds the pipeline, and for one cycle after it when a request was accepted at the
  stalled edge,
* while a fill completion that was aborted is retried,
* while a writeback cut-off has waited more than eight cycles,
* while ``rst_n`` or its synchronized release holds the clk domain in reset.

Up to four requests can still claim a fill entry or a waiter slot after ``req_ready`` was decided: the
requests in S0, in the skid buffer and in S1, and the one accepted at that edge. The port counts them exactly
instead of keeping the plan's fixed reserve of three entries and slots, and each accepted request finds room
at S2 without waiting.

The tag write buffer drains in an empty slot. The next slot into S0 is left empty after any operation that
may write the tag word leaves S1. These are requests that miss the tag, writes that change the code or the
valid bits, and every internal operation except a replay.


Arbitration
===========

Each pair serves one sector access per cycle. Its arbiter grants in this order:

#. hit read,
#. writeback read,
#. depth-test write,
#. fill merge.

In the base revision only a writeback read can refuse a depth-test write. The refusal sets a flop of that
pair, and the OR of the four flops holds S3, S2, S1 and S0 for one cycle. Only the refusing pairs retry the
write, and the tag macros read the set of S1 again. The arbiter never grants the writeback a pair that it
granted to the writeback in the cycle before, so the retry is granted and a depth-test write is refused at
most once. While a writeback streams, it takes one pair in every cycle, so a four-sector write is refused
once and takes two cycles, and a two-sector write is refused in about half of its cycles. With one fill
entry held by the victim, ``test=writeback`` measures 375 four-sector writes and 500 two-sector writes per
1,000 cycles during a stream, and no write waits more than two cycles at the port. S0 never loads at a stalled edge, so a request accepted
at that edge goes into the skid buffer. The delay counts as a bank conflict. Two hit reads do not meet on a
pair, because only one request enters per cycle and the second beat of a read has the pairs to itself. The
later change alters this order (see `Later change`_).

Hit reads rank first and are never refused, so the request unit keeps a stream of them from holding a
writeback read or a merge without end. For each pair it counts the cycles in which a hit read in S2 takes the
pair while a writeback read or a merge waits for it, and it clears the count when the pair serves either. At
the eighth such cycle the port and the internal operations stay out of S0 for three slots, and S2 then holds
no read for at least two cycles in a row, the first of which may still be the second beat of a read of both
halves. A writeback read presented in every other cycle meets one of them, and a waiting merge takes the
other when the writeback read takes the first. A hit read therefore holds a writeback read or a merge for at
most 24 cycles, in both revisions. A stream with nothing waiting loses no slot, so the hit rate of a
resident stream stays at four sectors per cycle.


Fills
=====

A read parks in a fill entry when any live sector that it names is not valid, or when its tile already has a
fill entry. A read that names no live sector never parks. A write parks its sectors in the line buffer of a
fill entry when its tile has no line, or when the tile already has a fill entry, and the pipeline does not
wait for a victim. A miss takes the least recently used way of its set that is not pinned, and its entry waits
while all four ways are pinned.

An entry requests only the missing live sectors that its parked reads need, so an entry that holds only writes
fetches nothing. The north port's request register loads a fill request straight from the wanted sectors of
the lowest entry that has any. When no entry has wanted sectors, it loads the request of the read that S2
allocates an entry for in that cycle, if that entry may fetch at once, so the request leaves one cycle after
S2. The register loads only while it is empty, so ``mem_rd_req_ready`` feeds its valid flop alone and
consecutive requests leave at most every other cycle. Returns arrive in any order, one per cycle, and go into the line buffer with the parked
writes. A return for a sector already written by a parked write is dropped. A parked write that lowers the
code drops the sectors above the new live count from the entry, with their dirty bits. Once the line belongs
to the entry, the line buffer merges into its pairs at the lowest priority.

Each pair channel has a 256-bit merge data register. It is loaded from the line buffer while a merge waits
and holds its value through the grant, so the write data of the macros comes from registers in the channel
through a 2:1 select between the S3 write data and the merge data. A parked write into the merged sector at
the edge of the grant reaches the macro through the S3 register instead. A return into the chosen sector
holds the merge back for a cycle, so that the merge data register takes the returned data. The merge choice
of a pair also
takes the sector in the return register, whose data enters the line buffer at that edge, so a return is
chosen for its merge one cycle after it arrives at the pins. An entry whose chosen merge was dropped by a
recompression stays until that merge has been written. A return at the same edge as the merge of its sector
clears the merged bit of the sector, which is then merged again.

Each entry has a retire slot, which holds a tile whose line buffer is no longer needed while its reads are
replayed and its completion runs. An entry in OWN is finished when it has nothing wanted or requested and
every sector of its line buffer is merged or wins its pair in the current cycle. At the first edge at which
it is finished, which is the edge at which its last merge wins when it had sectors to merge, it hands its
tile to its retire slot and returns to FREE, so the port can take the next miss for its line buffer while
the old tile finishes. An entry with nothing to merge, such as a read behind a slot whose sectors the slot
installs, hands over as soon as it owns its line. The pair has then taken the merge data into its own
register, and the entry's way and tile, which give the merge row, hold until the entry is taken again at
S2, after the macro write. Each pair tells the fill engine whether a waiting merge would win in the
cycle. With nothing requested, no return holds a merge of the entry back, so that is enough. The slot takes the tile, the way, the masks that the completion installs and whether a
request waits behind it. The entry's waiting reads and the entries behind it follow the tile into the slot,
and so does its tile match, also for a request that compared with the entry at S0 in the cycle before. The
hand-over waits while the slot still holds an older tile, and while a request or an operation in S1 or S2
names the entry, so that no decision in flight refers to an entry that has changed its tile.

A sector counts as requested from the edge at which the request register takes it until its return is
written into the line buffer, so a sector in the request register or in the return register holds the
hand-over back. Only a request that will park on the entry or go behind it holds it back in S1 or S2, that
is a write or a read that names a live sector.

The slot's waiting reads are replayed first, and its completion operation comes last. The completion installs
the sector-valid bits, the code and the dirty bits through the tag write buffer, unpins the line and ends the
tile match at S1. It would abort if the slot still had waiting reads, and the port would then be held until a
retried completion succeeds. The completion is chosen only once the last replay has been taken and no read
parks in a slot, so it never aborts. A tile keeps its slot until the completion has passed S1, after all
replays. The slot is idle from the edge that ends the completion's S2 cycle, and by then the completion has
taken the tag word, the dirty bits and the line that it hands on from the slot.
The slot has no line buffer, so a read or write that arrives in that window does not park in it. It takes a
new entry behind the slot, as a write behind waiting reads does (below), and the completion hands it the
line.

A read must not return a write accepted after it, so a write does not park in an entry on which reads wait.
Reads count as waiting from the cycle in which they park at S2 until their replay has left S0. Such a write
takes a new entry for the same tile, placed behind the old one, and the old entry is closed. Only open entries
and retire slots take part in the tile match, so later requests to the tile park in the new entry. The entry
behind holds the write's sectors and code in its line buffer and takes the requests that follow, but it
fetches and merges nothing until the completion of the tile ahead hands it the line, also while that tile is
already in its retire slot. At its allocation it records the valid bits that the tile ahead will install:
those of the retire slot, or, for an entry, its valid, returned, requested and wanted sectors under its keep
mask, its written sectors and the line that it inherits in turn. Once closed, the entry ahead takes no
request, so the record holds until the line is handed on, and the fill engine's bench checks at each
completion that hands a line on that the record equals the slot's valid bits. The entry ahead finishes as
usual, with its own fetch, merges and hand-over to its retire slot, and the entry behind then waits on that
slot. The slot's completion installs the line as above but leaves it pinned and hands it to the entry behind,
which takes the same way and drops from its fetch the sectors that the completion made valid, except those
that a lower code parked in it has dropped, which hold what the memory returns. That completion counts as the
retag of the entry behind, which therefore merges only after it has passed E4, later than every replay of the
tile ahead. A write that follows a waiting read of the entry behind closes it in turn, so the entries of one
tile can form a chain in which each waits only on the one ahead. Every request that may still reach S1 is
already counted as a possible claimer of an entry (see `Request slots`_), and a write placed behind takes one
entry like a miss.

Fill entry states
-----------------

============  ==================================================================================
State         Meaning and next state
============  ==================================================================================
FREE          No tile. A park at S2 allocates the entry. A read that misses on a resident tile
              takes the tile's own line (OWN_WAIT), a write behind waiting reads goes to BEHIND,
              and any other park goes to NEED_LINE.
NEED_LINE     The entry has no line. A claim operation through the pipeline retags a clean or
              invalid way (OWN_WAIT) or queues a dirty victim (EVICT). When all four ways are
              pinned the claim fails and is retried on an eight-cycle tick.
EVICT         The claimed way holds a dirty victim, queued for writeback. The entry goes to
              HANDOVER when the writeback is accepted.
HANDOVER      A handover operation retags the line at S2, and the entry goes to OWN_WAIT.
OWN_WAIT      The line is retagged, and the entry waits until the retagging operation has passed E4.
              Returns are fetched meanwhile. The entry then goes to OWN.
OWN           The line buffer merges into the line. When the entry is finished, it hands its tile to its
              retire slot at the edge of its last merge and returns to FREE.
BEHIND        The entry waits behind a closed entry or a retire slot of its tile and has no line.
              Parks update its line buffer, and it fetches nothing. The completion of the tile
              ahead, from its retire slot, hands over the line (OWN_WAIT), and that completion is
              the retagging operation.
============  ==================================================================================

A retire slot is idle or holds one tile. While it holds one, it is open in the tile match until a request
is placed behind it, which closes it, and its completion frees it at S2.

==============  ==================================================================================
Retire slot     Contents
==============  ==================================================================================
Tile and way    The tile and its line, pinned, for the replays and the completion
Installed       The valid bits that the completion installs, which an entry behind takes over.
                They stand for both the fetched and the kept sectors of the tag unit's update,
                because the pinned line has not changed since the entry took it
Written         The sectors of parked writes, and the dirty-keep mask, from which the
                completion computes the dirty bits, with the code and whether a write set it
Flags           Busy, open in the tile match, closed by a request behind it, completion in flight
==============  ==================================================================================

An entry allocated for a tile whose line is being written back (a refetch) fetches only after that writeback
is accepted, and claims a way only after the handover. Among internal operations a handover goes first, then
a replay, a completion and a claim. The tag write buffer drains in empty slots of its own.

Waiter slots
------------

A parked read waits in one of 2 x ``FILL_ENTRIES`` waiter slots (8 at four entries), which hold its entry,
mask and code, and a flag that marks the read as a waiter of the entry's retire slot. The flag is set for
every waiter of an entry when the entry hands its tile to the slot, and only flagged waiters are replayed.
Replays go oldest first by an age matrix, and a new waiter waits one cycle before it can be replayed. A slot
is freed when its replay is taken. A replay reads the retire slot's way directly, with no tag check, and
answers with the slot's tile.


Writeback
=========

Victims wait in a queue of ``FILL_ENTRIES`` places. A victim with dirty live sectors stays in its line,
pinned, while its writeback runs. The cut-off of a victim is the cycle in which the writeback takes it from
the queue (``wb_cut`` to the fill engine). The cut-off waits while a write to the set of the victim is in S1
or a write to the line is in S2 or S3 (the window from S1 to E4, in the cycle of the cut-off), and it fixes
the set of dirty live sectors to send. A recompression before the cut-off therefore changes the set, also
when the write parks (see below). The check
of S1 compares the set only, which keeps it off the tag-compare path. The first sector read may come any
number of cycles after the cut-off, when a slot and its pair are free. A write that reaches S1 after the
cut-off finds the line past its cut-off and parks, so the line holds still until its sectors are read.

A write that parks on a victim narrows its set, before or after the cut-off. From S2 it names the set and
way, with a keep mask, to the writeback. The mask holds the live sectors of the write's code and the sectors
that reads parked on the tile still take from the memory, because such a read was accepted before the write,
waits for the refetch and must return the value at its acceptance. The fill engine finds the latter in S1:
the wanted and requested sectors of each entry of the tile, less, for an entry still behind another, those
that it will find in the line it inherits, and the sectors that a read parking in S2 names and its entry will
not hold otherwise, from a parked write, a return, its line or the line it inherits.
Before the cut-off the mask narrows the victim's place in the queue, and the cut-off takes the dirty set
under it, so a set that becomes empty there is replaced without a writeback. After the cut-off the
writeback takes the sectors outside the mask out of those still to be read and marks the reserved slots
that hold them. The port skips a marked slot once its data is in, and sends nothing for it.

``mem_wr_last`` is decided when a sector enters the port register, as the absence of a further kept slot or
sector still to be read of the same victim. Once a victim has offered a transfer, the sector that will carry
``mem_wr_last`` is never taken out, so a transfer offered without it always has one to follow. That is the
lowest sector still to be read, which is read last, or once all are reserved the youngest kept slot of the
victim. Before its first transfer a victim can lose every sector, and it is then accepted without a transfer,
through a pending acceptance of its own that waits behind a transfer's and a clean victim's. A tile register
whose victim has not offered a transfer is not free for the next cut-off until that acceptance is taken.

The port register does not load a sector of a victim while a write to the victim's tile whose code drops a
sector that the victim still has to send is in S0, in the skid buffer or in S1, or while a parked write in S2
drops one under its keep mask, because such a write could still drop that sector. A write to another tile,
or one whose code keeps every sector still to be sent, holds nothing. Each write that can drop a sector costs
the stream up to three port cycles in this way, and a wait of more than eight cycles pauses the request
port, as for the cut-off.

The cut-off of a victim may be taken in the cycle in which the writeback reserves the last sector read of the
victim ahead, and it needs a free tile register (see below). A cut-off that has waited more than eight cycles
for writes pauses the port until it is taken, because a run of writes to the set could otherwise hold it
without end. A wait for the victim ahead is not counted. A write to the tile after the cut-off, or to a clean
victim, parks in a new fill entry. A write to the tile before the cut-off parks as well when a read of the
tile is parked ahead of it. Its data is then not in the writeback and is merged into the refetched line. Such
an entry waits until the writeback is accepted and the old line has been
retagged before it takes a line or fetches anything. The memory controller orders a read after an accepted
write of the same tile, and the refetch therefore returns the data just written back.

Every retag passes through the pipeline, as a claim operation for a clean or invalid way and as a handover
operation for a dirty victim after acceptance. The new tile's merges start once the retagging operation has
passed E4, by which time all requests that saw the old tag have finished with the line. A writeback whose set
is empty at the cut-off sends nothing. It is accepted in the cycle after its cut-off, or one cycle later when
the acceptance of a dirty victim falls in that cycle, and no other cut-off is taken while it waits. A clean
victim can therefore be accepted before a dirty victim ahead of it. The waits
for the cut-off, for acceptance and for the retag of an old copy are the race stalls that the race-stall
counter counts.

Sector reads and slots
----------------------

The writeback reads one sector per cycle through the pair arbiters and sends one sector per cycle. Each
read reserves one of four sector slots when it is chosen, carries the slot number through the pairs and
writes its data into that slot on arrival. The port register always loads the oldest reserved slot, so the
sectors leave in the order in which their reads were chosen, whatever order the grants come in.

In each cycle the read stage loads its request register with one of these, in this order:

#. the read presented in the cycle before, when its pair refused it, with its own slot,
#. a new read, when a slot is free and the victim has a sector left on a pair other than the one presented in
   this cycle, which takes the lowest such sector, leaving the lowest sector of the set for last, and the next
   slot in turn,
#. nothing.

The pair arbiter refuses the writeback a pair that it granted to the writeback in the cycle before. The read
stage therefore never presents to the pair that it presents to in the current cycle, and a retry never
breaks that rule either, because the read presented meanwhile was chosen away from the retry's pair. Hit
reads are then the only reads that refuse a writeback read. A victim whose remaining sectors all sit in the
pair just presented leaves one cycle empty, and the last sector of one victim and the first of the next can
change places in this way.

==========  ===========================================================================================
Cycle       Step of a read chosen in cycle d
==========  ===========================================================================================
d           Chosen, slot reserved, request register loaded at the end
d+1         Presented to the pair (``wb_want``), arbitrated, ``wb_grant`` loaded at the end
d+2         Grant seen, the macro takes the row of the read and samples it at the end
d+3         Data on the pair's read output, written into its slot, or loaded into the port register at
            once when its slot is the oldest and the port register loads
d+4         On the port, and its slot is free for the choice of this cycle
==========  ===========================================================================================

A slot is held for the choices of four cycles, so four slots sustain one read per cycle. Three would give
three sectors every four cycles, and without the load of arriving data straight into the port register five
slots would be needed. The number of reserved slots not yet loaded into the port register is counted from
registers only, as the reservations less the transfers, the skipped slots and the port's own valid bit. ``mem_wr_ready``
therefore feeds only the enables of the port registers and the flops that record a transfer and the last
transfer, as the north port budget assumes.

Two tile registers hold the tile and fill entry of the victim being read and of the one ahead of it. The port
register copies them when it loads a sector, so a register is free for the next cut-off once the last sector
of its victim is on the port. The fill entry travels with the sector on the port and is kept at the transfer
with ``mem_wr_last``, because the tile register may already hold the next victim by then. Acceptance is
registered one cycle after that transfer, so a dirty victim is accepted in the cycle after its last transfer.
The victims are sent in queue order.

Eight- and four-sector victims stream at one sector per cycle. ``test=writeback`` measures 1,000 sectors per
1,000 cycles over bursts of four queued eight-sector victims with no empty port cycle between the first and the
last transfer of a burst. A hit read that refuses a writeback read costs the stream two port cycles, and the
sectors of the victim then leave in their reserved order.

========================  =====  ===========================================================================
Registers                 Flops  Contents
========================  =====  ===========================================================================
Victim queue              219    Fill entry, set, way, tag and keep mask of each victim, with its pointers
Cut stage                 46     Next victim and its flag, whose set and way drive the cut-off window check
                                 and the dirty-set lookup
Read stage                102    Set, way and remaining sectors of the victim being read, the select of its
                                 tile register, and two tile registers of 43 bits
Request, grant, arrival   31     Slot, pair and row of the read presented, of the one whose grant is seen,
                                 and the slot and pair of the one arriving
Slots                     1,048  Four slots of 256 data bits, sector, drop mark, register select and full flag
Port                      304    Valid, tile, sector, last, data and fill entry on the port
Counts and acceptance     29     Reservations, transfers, skipped slots, transfer and last-transfer flags,
                                 accepted entry, clean and emptied victims waiting with their entries, the
                                 two victims' no-transfer-yet flags, and the wait counts and port pauses of
                                 the cut-off and of the held transfer
========================  =====  ===========================================================================

Miss bandwidth
==============

The memory side carries at most one sector per cycle in each direction. Below that, the fill entries bound a
stream of misses, and the bound differs by direction. The round trip ``R`` is the number of cycles from the
transfer of a fill request to the return of its sectors. The memory model of the testbench draws it for
each sector, from 16 to 32 cycles in the workload's miss phase, and its fixed round trip (``+round_trip``,
32 cycles by default) serves the directed runs. At 32 cycles, four entries could just keep the return path
busy.

Returns
  Each entry keeps one tile fill in flight, so ``FILL_ENTRIES`` = 4 entries have at most 32 sectors
  outstanding. An entry's eight returns share the return port, which takes one sector per cycle, so the
  last of them arrives at least ``R`` + 7 cycles after the request, and the entry can request again at the
  earliest one cycle later. A fill therefore holds its entry for at least ``R`` + 8 cycles, and returns are
  bounded by min(1, 32 / (``R`` + 8)) sectors per cycle, which is 800 per 1,000 cycles at ``R`` = 32.

Writeback
  The north port takes one sector per cycle, 1,000 per 1,000 cycles, and the writeback sends one sector
  per cycle from its sector slots (see `Writeback`_).

Read followed by write
  The depth-test unit reads a missing tile and then writes to it. The write arrives while the read waits,
  so it takes an entry of its own behind the read's entry (see `Fills`_, and case R4 of the design review)
  and holds it until the tile ahead has completed, which is at least a fill, ``R`` + 8 cycles. Every tile
  in flight therefore holds two entries, and four entries keep two tiles in flight. For uncompressed tiles
  written in one half, the stream is bounded by 2 / (``R`` + 8) tiles and min(1, 16 / (``R`` + 8)) returns
  per cycle, and by min(1, 8 / (``R`` + 8)) writeback transfers per cycle once every new tile evicts a line
  with four dirty sectors. At ``R`` = 32 that is 50 tiles, 400 returns and 200 writeback transfers per 1,000
  cycles, 600 sectors on the memory side. The writeback's present rate does not limit this stream.

The bounds of releases 1.0 to 1.2 counted one round trip per fill and left out the eight return cycles
(1,000 returns, 750 sectors and 62.5 tiles at ``R`` = 32). The frozen bench keeps those bounds for its own
upper checks.

Turnaround
----------

The turnaround of an entry runs from its last return at the pins to its next fill request on the north
port. The retire slot, the merge choice from the return register, the count of an entry that hands over as
free, and the request from S2 overlap it as follows, with no conflict at the pairs or the port.

=====  ==========================================================================================
Cycle  Step, counted from the last return at the pins in cycle 0
=====  ==========================================================================================
1      Return register, the sector chosen for its merge, written into the line buffer at the edge
2      Merge waiting at its pair, which loads the merge data register and grants the merge at
       the edge, the entry hands its tile to its retire slot at the same edge, and ``req_ready``
       is decided with the entry counted as free
3      Merge written into the macros, ``req_ready`` is 1 and the next miss is accepted at the edge
4, 5   S0 and S1
6      S2 allocates the entry, and the request register loads the fill request at the edge
7      Fill request on the north port, transferred while ``mem_rd_req_ready`` is 1
=====  ==========================================================================================

The turnaround is therefore 7 cycles, against 23.6 in release 1.2 (run b2). A merge refused by a hit read,
a writeback read, a depth-test write or another entry's merge on the same pair, an empty slot at the port
(a read of both halves or a tag write two slots ahead), and the wait of a miss behind a request that holds
the port each add to it. The replay and the completion no longer lie between two fills of an entry. With
the turnaround at 7 cycles, an entry of ``test=miss_returns`` fetches every ``R`` + 14 cycles plus the
cycles for which its returns wait behind those of other entries (7.4 at ``R`` = 32 in run b2), and
four entries return 32 sectors in that time.

==========  ==================  ==================  ====================================
``R``       Returns bound       Returns, derived    Read then write, bound: sectors
                                without sharing     and tiles
==========  ==================  ==================  ====================================
16          1,000               1,000               1,000 and 83.3
24          1,000               842                 750 and 62.5
32          800                 696                 600 and 50.0
48          571                 516                 429 and 35.7
64          444                 410                 333 and 27.8
128         235                 225                 176 and 14.7
==========  ==================  ==================  ====================================

In ``test=miss_read_write`` the port takes the requests in order, and each waits for a free entry. The read
of tile k + 2 therefore takes the read entry of tile k once that entry hands over, and the write of tile k + 2
takes the write entry of tile k once the write's merges are done, which follows the read's hand-over by the
replay, the completion and four merges. A tile then leaves every (``R`` + 14) / 2 cycles, which gives 43.5
tiles and 522 memory-side sectors per 1,000 cycles at ``R`` = 32 before any conflict. This holds while the
write's entry hands over within about 64 cycles of the read's allocation.

Directed runs
-------------

The directed runs stream 400 tiles to distinct addresses, spread over the sets in turn, with both ready
inputs held at 1. The window runs from the acceptance of the read of tile 128 to that of tile 384, so the
cache is full when it opens and the stream is steady throughout. ``test=miss_returns`` reads all eight sectors
of each tile, and the lines it evicts are clean. ``test=miss_read_write`` follows each read by a write of
the lower or the upper half, so each tile of the window evicts a line with four dirty sectors. The reference
model checks every read of both runs. Each run fails when a figure exceeds its bound by more than one round
trip's worth over the window, and ``test=miss_returns`` also fails unless all four entries fetched at once.
Both checks were seen to fail. With the bench's entry count set to 1, ``test=miss_returns`` failed on its
bound of 250, and with it set to 2, ``test=miss_read_write`` failed on its bound of 31.2 tiles. With bit 0
of sector 5 inverted in every return of the memory model, both runs failed on the data of their reads.

===============  =============================  ===========================  ======  ========
Stream           Run                            Figure per 1,000 cycles      Bound   Measured
===============  =============================  ===========================  ======  ========
Read misses      ``test=miss_returns``          Returns                      800     686.0
Read then write  ``test=miss_read_write``       Memory-side sectors          600     518.6
Read then write  ``test=miss_read_write``       Tiles                        50.0    43.2
Dirty evictions  ``test=writeback``             Writeback transfers          1,000   1,000
===============  =============================  ===========================  ======  ========

The figures hold at ``R`` = 32 and come from the runs named in the table, on the RTL of run b3, and runs b5
and b7 give the same on the later RTL. The bounds
count the eight return cycles of a fill. The frozen bench still holds the figures against the bounds of
releases 1.0 to 1.2 for its own checks.

The writeback figure comes from bursts of four queued dirty eight-sector victims sent with ``mem_wr_ready``
held at 1 (see `Writeback`_), whose round trip does not enter it.

The workload's miss phase moves 596 sectors per 1,000 cycles on the memory side, returns and writeback
transfers together (run ``test=workload``, 600 before the narrowing was repaired and 490 in release 1.2). Each of its tiles is read and then written in
both halves, at round trips of 16 to 32 cycles, and its tiles fall in random sets.

In ``test=miss_returns`` an entry fetches every 46.6 cycles on average (70.0 in release 1.2). Of these, 39.3
cycles run from its fill request to its last return, the round trip and the cycles in which its eight sectors
come back one per cycle, shared with the other entries, and 7.35 from its last return to its next fill
request, of which 7 are register stages (see `Turnaround`_). Four entries therefore move 32 sectors in 46.6
cycles. In ``test=miss_read_write`` the turnaround of a read's entry is 7.22 cycles, and a tile leaves every
23.1 cycles. The traces are in the runs' record Fill turnaround in the miss runs.

The figures below come from ``test=miss_bandwidth`` in the simulator with ``+round_trip`` set, on the RTL of
run b7 (the current RTL), beside those of release 1.2 (run b2). The row at 32 cycles is also the sign-off bench's. Every figure
is above release 1.2's and below its bound.

==========  ================  ====================  ======================  ======================
``R``       Returns bound     Returns (1.2)         Read then write,        Read then write,
                                                    sectors (1.2)           tiles (1.2)
==========  ================  ====================  ======================  ======================
16          1,000             766.7 (485.5)         694.6 (533.1)           57.9 (44.4)
24          1,000             785.1 (575.7)         584.0 (460.9)           48.7 (38.4)
32          800               686.0 (456.0)         518.6 (404.6)           43.2 (33.7)
48          571               514.8 (359.2)         385.5 (318.6)           32.1 (26.5)
64          444               409.4 (324.9)         306.4 (262.7)           25.5 (21.9)
128         235               225.0 (193.5)         168.6 (154.4)           14.0 (12.8)
==========  ================  ====================  ======================  ======================

At 16 cycles the four entries fall into step and share the return path, so an entry waits longer for its
returns there than at 24 cycles. At 128 cycles an entry's period is 142.1 cycles, R + 14 with its returns
hardly shared, so the returns reach the figure derived without sharing.


Tag state and bypasses
======================

Tag state is read at S1 and written from S2 through a one-entry tag write buffer. Two bypasses complete the S1
lookup. The first forwards the tag word in S2 or in the buffer to a request of the same set. The second
forwards the fill entry that S2 allocates or the retire slot that S2 frees, compared on the whole tile
address. A closed entry or slot takes no part in the match, and its completion leaves the match of the entry
behind it in place. The bypass of the allocation at S2 takes priority over an entry or a slot that the same
allocation closes, so a request behind it parks in the new entry. An entry that hands its tile to its
retire slot moves the registered S0 match of the request behind it to the slot at the same edge. These are the only stalls and bypasses of the pipeline, and
with them a request sees all changes made by the requests ahead of it, however close they follow each other.

The fill engine has two bypasses of its own, which change no order that a request can see. The merge choice
takes a sector from the return register, and the north request register takes a fill request from S2 when
no entry has wanted sectors.


Clocks, resets and modes
========================

==========  ==============  ==========  ===============  =============================
Clock       Port            Functional  Shift            Domain
==========  ==============  ==========  ===============  =============================
clk         ``clk``         888.889 ps  10 ns (100 MHz)  Everything but the ring node
ring_clk    ``ring_clk``    5 ns        10 ns (100 MHz)  Ring node
==========  ==============  ==========  ===============  =============================

The 1.25 GHz grade runs ``clk`` at 800 ps and leaves ``ring_clk`` and both shift clocks as they are (see
`The 1.25 GHz grade`_).

The two clocks are asynchronous in both modes. Every crossing ends in a two-flop synchronizer (``zc_sync``) or
in data that is read only while a synchronized qualifier says it is stable. The counter enables and the
snapshot request cross from ``ring_clk`` to ``clk`` as levels, and the snapshot acknowledge crosses back as a
level.

Each reset asserts asynchronously and is released through a two-stage synchronizer (``zc_reset_sync``) in its
own domain. Only those synchronizers have asynchronous-reset flops, because the ASAP7 scan flops have no
reset. Data registers are not reset. In the ``clk`` domain each unit resets synchronously from a register of
its own that is loaded from the synchronized reset, one for each of the request pipeline, the tags, the fill
engine, the four pairs, the read crossbar, the writeback and the counters (ten in all). The synchronized reset
drives only those registers, the ``req_ready`` register and the gates of the four ``clk`` port outputs. Each
valid and ready output is ANDed after its register with the synchronized reset of its domain, so it drops as
soon as the reset asserts. ``req_ready`` can first rise at the third ``clk`` edge after ``rst_n`` rises, and
the other units leave reset one edge later, which no port can see. The ring node resets from the
synchronized ``ring_rst_n`` directly. A reset of ``clk`` alone empties the cache and all fills and clears the
counters. A reset of ``ring_clk`` alone clears the ring node and its enables, and the cache goes on. The
interface description gives the outcome at the ports.

The modes are ``func`` and ``shift``. In ``shift`` the tester drives both clock ports at 100 MHz, ``scan_en``
and ``test_mode`` are 1, all clock gates are open, and the reset ports drive the logic directly in place of
the synchronized resets. There is no scan clock port and no clock mux.


Timing budgets
==============

Timing closes at SS (0.63 V, 100 C) and at FF, with a setup uncertainty of 27 ps, a hold uncertainty of 8 ps
and a 5% derate on cells and nets. A register-to-register path at SS therefore has 861.9 ps, which a path of
about 820 ps fills once it is derated. The macro model has a typical view only, used at both corners, and its
delays, setup and hold are derated by 10% instead of 5%. Every figure below that rests on the macro model is
an estimate.

Ports
-----

The budget inside the block is the period less the delay outside and the setup uncertainty.

================  ==============  ===============  ================================================
Ports             Outside         Inside           Notes
================  ==============  ===============  ================================================
West requests     360 ps          502 ps           Inputs registered at the pins, ``req_ready``
                                                   from a register
East read data    400 ps          462 ps           Outputs from the east port registers
North memory      480 ps          382 ps           Includes the two ready inputs, which go straight
side                                               into the enables of their output registers
Ring              2.0 ns          2.97 ns          Timed against ``ring_clk``
================  ==============  ===============  ================================================

Read stage E4 to E5
-------------------

The longest planned stage runs from a macro output of pair P0 across about 235 um and the read crossbar into
the east port registers. Wire is counted at 0.9 ps/um with repeaters. The data macros' clock is about 70 ps
ahead of the other registers at SS (see `Macro clock skew`_), which moves the launch earlier.

==============================================================  ==========
Item                                                            ps
==============================================================  ==========
Clock period                                                    888.9
Setup uncertainty                                               -27
Macro clock ahead of the east port registers                    +70
Time available                                                  931.9
Macro clock-to-output, 218 ps raised by 10% (estimate)          240
Wire, 235 um at 0.9 ps/um                                       212
Read crossbar, last repeaters and register setup                about 60
Path with the 5% derate on wire and cells                       about 525
Margin (estimate)                                               about 405
==============================================================  ==========

The margin covers detours around the pair channels and the uneven spread of repeaters along the macro row. The
tag path from E1 to E2 starts at the same macro delay of 240 ps and has about 620 ps for the compare, the
bypasses and the pair enables, all within the west zone.

Macro clock skew
----------------

The data macro inputs need 50 ps of hold (55 ps after derating), which the S3 flops beside them cannot give at
FF. The eight data macros have 1,104 inputs (128 data, 8 address, write enable and chip enable each), and
padding each of them would take about 1,100 hold buffer chains in the pair channels. Instead, the macros'
clock pins are fed from an earlier point of the clock tree, about 70 ps ahead of the pair's flops at SS and
about 36 ps at FF.

================================================================  ==============
Hold at FF (estimate)                                             ps
================================================================  ==============
Macro hold, 50 ps raised by 10%                                   55
Hold uncertainty                                                  8
Needed after the macro clock edge                                 63
Macro clock ahead of the S3 flops                                 36
S3 flop clock-to-output, 35 to 45 ps less 5%                      33 to 43
Data arrives after the macro clock edge                           69 to 79
Margin without hold buffers                                       6 to 16
================================================================  ==============

At SS the same skew costs the S3 to macro paths 70 ps of setup, which leaves about 737 ps for a path that
stays inside one pair channel. The tag macros are not given an early clock, and their 212 inputs are left to
hold repair.

Measured at placement
---------------------

At detailed placement, with scan flops and before the clock tree, the worst ``func`` setup slack at SS is
-43.1 ps (run place-2). The worst path is the fill merge select, from the merge entry register through the
line-buffer select in the north band into the write data of a data macro, with no register in the pair
channel. The merge data register of each pair channel (see `Fills`_) has since cut this path.

The 1.25 GHz grade
------------------

The faster memory bin pairs each slice with a 20 Gbps channel. Its 80 GB/s carry 40 GB/s in each direction
under an even read-write mix, which is one sector per cycle at 1.25 GHz. The grade ``girvan_zc_1g25`` is the
same RTL with four fill entries, laid out in the base's outline with the base's pins and macro places and
timed at 800 ps. Uncertainty, derates, corners, the ring clock and the shift clocks are the base's. Hold does
not depend on the period, so the hold budgets of `Macro clock skew`_ stand unchanged.

The functional port budgets keep their share of the period, because the parent's side of each boundary runs
on the same clock. The scan ports keep 360 ps and the ring its 2.0 ns. Both modes' constraints take the period
and the budgets from one table (``constraints/girvan_zc_budgets.tcl``), keyed by the configuration.

================  ==========  ==========  ===========  ===========
Ports             Share       Outside     Inside,      Inside,
                                          base         grade
================  ==========  ==========  ===========  ===========
West requests     40.5%       324 ps      502 ps       449 ps
East read data    45.0%       360 ps      462 ps       413 ps
North memory      54.0%       432 ps      382 ps       341 ps
side
Ring              fixed       2.0 ns      2.97 ns      2.97 ns
================  ==========  ==========  ===========  ===========

At SS a path between registers has 773 ps, which a path of about 736 ps fills once it is derated. Each class
of path loses the 88.9 ps that the period gives up, less what it gains from the clock tree.

======================================  ============  ============  =======================================
Path class                              Base (ps)     Grade (ps)    Notes
======================================  ============  ============  =======================================
Between registers                       862           773           Period less the setup uncertainty
Macro read, E4 to E5                    932           843           Macro clock 70 ps early. Planned path
                                                                    about 525 ps, margin about 318 ps
Tag compare to the bank enables         620           531           After the tag macro's 240 ps
S3 flops into the data macros           737           648           The macros' early clock costs 70 ps
Clock-gate enables                      647 to 697    558 to 608    A gate's clock arrives 120 to 170 ps
                                                                    ahead of its registers, less the
                                                                    gate's setup of about 45 ps
Crossbars                               862           773           Between registers
======================================  ============  ============  =======================================

Run t800 timed the base's routed layout at 800 ps. It misses by 19.3 ps on 18 endpoints, 16 of them in the
fill engine's paths from the tag stage, and two on the enables of pair clock gates (see the runs' record
Base timed at 800 ps). The other classes pass, the macro reads with 9.3 ps to spare. Hold is met with
8.5 ps.

Run g1 laid the RTL synthesized for 800 ps out with the base's settings. At global route, timed on placement
wires, the worst slack is -43.0 ps on 30 endpoints, and every one of them is a port path of the north side
(``mem_wr_tile``, ``mem_wr_data`` and ``mem_rd_req_valid``). The paths inside pass, the macro reads with
9.9 ps, the clock-gate enables with 30.8 ps and the other paths between registers with 37.6 ps. Global
placement puts the writeback's output registers beside the pair columns and in the south band, up to 280 um
of wire from their pins, as it did in the base.

Placement regions that held those registers near their pins closed the north outputs but made the gated
branch of the writeback's output gate span the whole edge, so that gate's clock arrived 157 ps ahead of the
registers and its enable from ``mem_wr_ready`` missed by 1.3 ps once routed (run g2). Taken through routing
without regions, run g1's settings meet 800 ps with +16.4 ps and hold with +8.1 ps (run g1r). The placement
estimate of the long north nets runs about 100 ps late against the routed and repaired layout, so the global
route figure alone does not judge the port paths of the grade. The grade's implementation therefore keeps
every setting of the base but one. Its writeback output gate takes its clock through one SLVT BUFx2
(``LATE_CLOCK_GATES``, in a block of ``flow/config.mk`` that only the grade's flow variant reads), because on
the layout of run rec14 the gate's enable from ``mem_wr_ready`` missed by 7.8 ps at SS with the gate's clock
165 ps ahead of the registers' mean and its registers 10 to 20 ps ahead of it. The buffer moves the gate and
its registers about 20 ps later and shares the margin between that enable and the ``mem_wr`` outputs. The
port clock limit of 30 ps bounds the move from above: an LVT BUFx2, about 25 ps, put the registers 33.1 ps
past the mean (run rec14g).

=======================  =====================================================================
Stage                    The grade's implementation
=======================  =====================================================================
Synthesis                The same script and sources, for the grade's 800 ps. Synthesis mixes
                         the three thresholds, as for the base, and its estimate meets 800 ps
                         with 1 ps to spare at 60,312 cells (run g1).
Threshold mix            Repair chooses thresholds as for the base. SLVT may rise to 32% of the
                         cells (own check), against 7.0% in the base (run rec16).
Placement                The base's density and timing-driven settings. Regions for the north
                         output registers were tried and dropped (run g2).
Clock tree               The base's tree of LVT BUFx12 with its skew bounded to 30 ps, clock
                         gates cloned, and the data macros' early branch, with one SLVT BUFx2
                         in front of the clock pin of the writeback's output gate.
Repair                   The base's margins, 10 ps for setup and 5 ps for hold in the flow,
                         and 8 ps of hold after routing.
Hold                     As the base. The period does not enter the hold checks.
=======================  =====================================================================

The grade's sign-off (run rec16) gives +19.3 ps of setup at SS, from a tag macro's read data into S2 (an
estimate, since the macro's timing view is typical only), and +5.6 ps of hold at FF, 1.91% and 2.29% of
static drop, 8.6% SLVT cells and 124.0 mW on the workload at TT. Its port registers lie within 24.8 ps of the
registers' mean at SS.

RTL, outline, pins, macro places, power grid, spare clusters, the 32 scan chains and their stitch by
location stay as in the base. A path that no setting closes after three different attempts is recorded with
its best figure and listed as pending. The RTL is not changed for the grade alone.


Floorplan
=========

Die size
--------

The die is a rectangle of about 2:1 with its long axis east-west. It is sized for 48% utilization at the start
of placement, counting netlist cells with their scan flops, taps and macros over the core. The plan sized
its estimate of eight entries the same way (a core of about 311 x 156 um), because sizing from the netlist
before the scan swap would have put placement at 52.5%. The block as built has four entries.

===============================================================  ==================
Item (four entries, run route-7)                                 Value
===============================================================  ==================
Data macros, 8 at 16.72 x 84 um                                  11,236 um2
Tag macros, 4 at 6.08 x 11.2 um                                  272 um2
Standard cells with scan flops and taps, start of placement      11,501 um2
Core, 309.42 x 155.25 um                                         48,037 um2
Utilization at the start of placement                            47.9%
Die, with the core margin of 1.08 um on each side                311.58 x 157.41 um
===============================================================  ==================

The writeback's four sector slots (run synth-6) raise the standard cells at the start of placement to
11,924 um2 and utilization to 48.78% of the same frozen core, inside the floorplan check's 47% to 49%. The
layout figures of this document still come from run route-7, before that change.

Zones
-----

==============  ===================  ===========================================================
Zone            Place                Contents
==============  ===================  ===========================================================
West            x 0 to 52.4          Request port registers at the pins, skid buffer, S1 and S2,
                                     write crossbar, tag macros in a column with pins facing
                                     east, tag logic
Pair columns    x 52.4 to 278.2      Four columns P0 to P3, each a mirrored macro (pins east), a
                                     20 um pair channel and an unmirrored macro (pins west)
North band      y 104.5 to 153.4     Above each pair column, that pair's share of the line
                                     buffers and its merge mux, then fill control, writeback and
                                     the memory port registers along the north edge
East            x 278.2 to 306.5     Read crossbar and east port registers at the pins
South band      y 0 to 20.5          Part of the read bus, ring node, reset synchronizers, test
                                     logic, clock entry
==============  ===================  ===========================================================

The data macros stand in one row from y 20.5 to y 104.5, with their M4 pins facing the pair channels. The
row is set on a multiple of 2.16 um next to the planned 20 um of south band, which puts the macro pins on M4
tracks. A column is 53.44 um wide (two macros of 16.72 um and a 20 um channel). Four columns with 4 um
between them take 225.8 um, and the west zone takes 65% of the 80.7 um of core width that they leave. The
north band is the core height less the macro row and the south band, 153.4 - 84 - 20.5 = 48.9 um. Each pair
channel keeps about 10% free area near its arbiter, on a clock leaf with load to spare, for the later
change.

Routing at the column boundaries
--------------------------------

Each sector lane must reach all four pairs. The write bus therefore runs east over the macro row and the read
bus runs east from the pairs to the east zone. At each column boundary the nets of both buses add up to 1,024.

=============================  ===========  ==========  =======
Boundary                       Write nets   Read nets   Total
=============================  ===========  ==========  =======
West zone to P0                1,024        0           1,024
P0 to P1                       768          256         1,024
P1 to P2                       512          512         1,024
P2 to P3                       256          768         1,024
P3 to east zone                0            1,024       1,024
=============================  ===========  ==========  =======

About 100 control nets cross with them, about 1,124 nets in all. Because the macros block M1 to M4, M6 is the
only horizontal signal layer over the macro row. At its 64 nm pitch the 84 um row holds 1,312 M6 tracks, which
is 984 after the stock routing reserve of 0.25, and fewer again with power straps. The fix is in three parts.
No M6 strap crosses the macro row, the M6 reserve over the row is kept near 0.1 (1,181 tracks), and the 20 um
south band adds 416 M4 tracks (48 nm pitch) and 312 M6 tracks. That gives about 1,900 tracks for 1,124 nets.
The write data runs over the macro row on M6 and drops into the pair channels on M5 and M7. The read data
leaves by the south band and by M6. The global-route overflow at each boundary is recorded with the first
routed run.

North band density
------------------

The local density of the north band must stay under 65% at placement. The plan's estimate for eight entries
put 16,384 line-buffer scan flops (5,972 um2) and about 1,700 um2 of other fill and writeback cells, 7,700
um2 in all, into a band of 235 x 52 um, which came to 63%. At four entries the line buffers take 8,192 scan
flops (2,986 um2). Placement measured the band at 41% and the densest bin of the die at 65% (run place-2).

Pins
----

========  ======  ===========  =================================================
Edge      Pins    Layers       Ports
========  ======  ===========  =================================================
West      1,078   M4 and M6    ``req_``
East      1,074   M4 and M6    ``rsp_``
North     622     M5 and M7    ``mem_``
South     164     M5 and M7    ``ring_``, clocks, resets, test controls, scan
========  ======  ===========  =================================================

Layers alternate from pin to pin. The west edge has room for 3,250 M4 tracks and 2,437 M6 tracks, and the
request pins take about a fifth of it.

Power grid
----------

Signals are routed on M2 to M7, M1 is used only inside the cells, and M8 and M9 carry only power.

=============  ===============================================================================
Layer          Use
=============  ===============================================================================
M1, M2         Followpins along the rows
M5, M7         Straps running north to south (0.544 um on M7), outside the data macros
M5             Grid over each data macro that reaches its M4 supply pins and climbs to the M8
               mesh through via stacks
M5 to M8       Via stacks of seven cut rows from every core M5 strap that crosses an M8 strap
M5 to M7       Local straps over the tag macros in the west zone, joined to the M8 mesh
M6             Straps in the north and south bands only, so no M6 strap crosses the macro row
M8             Mesh of 1.8 um straps, one pair every 6 um
M9             Mesh of 1.6 um straps, one pair every 8 um
=============  ===============================================================================

This grid departs from the plan, which joined the M5 and M7 straps by via stacks over the macros. M5 and M7
both run north to south, so over the data macros their overlaps became via arrays of 2,154 cuts that the
grid step dropped, and all eight data macros were left unconnected (run place-1). The straps over each data
macro therefore climb from M5 straight to the M8 mesh. In the macro row the core M5 straps have no M6 strap
to climb on, so they climb the same way. Every M5 to M8 stack keeps to seven rows of cuts, which leaves its
M6 and M7 landings 0.52 um tall, under the 0.64 um that M6 may be wide. Without the core stacks the drop
was 9.1% on each rail (run signoff-1), and with stacks of full width it broke that rule. The M8 mesh is
denser than the plan's, because the west zone lies farthest from the ground bumps. The last buffer of each
macro clock branch is centred on an M5 strap, since a BUFx12 at the end of a row segment drew its current
through several microns of rail. The sign-off IR check gives 1.69% on VDD and 2.02% on VSS (run
signoff-3).

Static drop is judged with each rail fed from bumps on a 50 um pitch. The ground bumps sit half a pitch east of
the supply bumps, so the rails alternate every 25 um along a row. A bump feeds its rail at the points where
that rail's M9 straps (1.6 um wide, one pair of straps every 8 um) pass under its 16 um pad, and only pads that
lie wholly on the die count. This gives 18 bumps and 36 feed points for each rail, which
``flow/bump_sources.tcl`` writes to ``signoff/girvan_zc.sources.toml``. The power for sign-off comes from the
hit and miss phases of the workload run. The data macros draw 4 mW each and the tag macros 1 mW under full
load.
Each pair column draws 8 mW of macro power over 53.44 x 84 um, which is 1.78 W/mm2. For the simpler model in
which each bump feeds one point, a drop of 2.7% at 1.6 W/mm2 scales to 3.0% for the macros alone, and to about
3.4% with the channel logic added, above the limit of 3% per rail. This estimate is the reason for the feed
points under the pad and for the strap widths. The sign-off IR check gives the figure.

Clock tree and scan
-------------------

The clock enters at the middle of the south edge. A trunk on M7 reaches the centre of the die, and the tree is
routed on M4 to M7 with double width and spacing on the trunk. Register groups load through clock gates behind
``zc_clock_gate``, whose test enable is ``scan_en``.

There are 32 scan chains. Chains 0 to 30 hold the ``clk`` registers and are balanced within 1%. At four
entries the placed netlist has 18,848 scan flops (run place-2), of which 104 belong to the ring node, so a
chain holds about 605 flops and one load takes about 6.1 us at 100 MHz. Chain 31 holds the ring node. The
chains are stitched by location after global placement, and no chain ends on the first stage of a synchronizer.

Floorplan of the 1.25 GHz grade
-------------------------------

The grade takes this floorplan as it stands: the outline, the pins and their order, the macro places and
halos, the power grid, the bump feed points, the clock entry, the spare clusters and the 32 scan chains. The
CI floorplan check holds the grade to the same rules as the base. The grade's netlist fills 48.8% of the core
at the start of placement (run g1), the same as the base's. The grade departs from the base only in the
synthesis target (see `The 1.25 GHz grade`_).

The macros' power at 1.25 GHz is scaled with the clock, to 4.45 mW for a data macro and 1.12 mW for a tag
macro. A pair column then draws 8.9 mW over 53.44 x 84 um, 1.98 W/mm2. The base's drop of 1.70% on VDD
and 2.01% on VSS, scaled by the same 1.11 for macros and logic alike, comes to about 1.9% and 2.2%, within
the 3% per rail. The workload's power at TT rises from 110.1 mW to about 122 mW, of which leakage is about
1.6 mW plus what more SLVT cells add.

Global placement leaves the ``merge_grant`` registers of pairs 1 to 3 beside their macros, about 95 um west
of the arbiters' other registers, in the base and the grade alike. Each ``merge_grant`` is therefore moved
beside its pair's ``grant_write`` before the spares go in (see `Spare cells`_).


Spare cells
-----------

The base carries spare cells, so that a change approved after its front-end layers are made can go in by
metal alone. ``flow/spares.tcl`` adds them right after global placement, ahead of the scan stitch, which
leaves them out, and the detailed placer legalizes them with the rest of the design. Just before, each
pair's ``merge_grant`` register is moved beside its ``grant_write``, because the change order rewrites both
from the same late inputs, and a cluster can serve both only when they stand together. Repair then drives
the long wire from ``merge_grant`` to its pair's macros. They sit in clusters of the same 23 spares and
one tie cell.

==================  ======================  =======  ==================================================
Spare               Cell                    Count    Use
==================  ======================  =======  ==================================================
Scan flop           SDFHx1_ASAP7_75t_R      2        every register of the block is a scan flop
Inverter            INVx1_ASAP7_75t_SL      5        inversions, and QN back to true polarity
Buffer              BUFx2_ASAP7_75t_SL      1        a repeater or a hold delay
NAND2, NOR2         NAND2x1, NOR2x1 (SL)    2 each   general two-input logic
AND2                AND2x2_ASAP7_75t_SL     3        enables and qualified selects
OR2                 OR2x2_ASAP7_75t_SL      1        merging a new condition into a next state
NOR3, AND4          NOR3x1, AND4x1 (SL)     2, 1     wide conditions
AOI21, OAI21        AOI21x1, OAI21x1 (SL)   3, 1     two-level forms and XOR
Tie low             TIELOx1_ASAP7_75t_R     1        ties the cluster's inputs, flop clocks aside
==================  ======================  =======  ==================================================

The mix follows the change order. Its cones for one pair, synthesized onto these gate types alone (see
`Metal-only layout of the revision`_), take 5 inverters, 3 AND2, 1 AND4, 3 AOI21, 1 OAI21, 1 NAND2, 2 NOR2
and 2 NOR3, and two flops, so one cluster holds one pair's change. The buffer, the OR2 and one NAND2
are left for a late fix. The kit's XOR cells are not used, because the fast library has no timing arcs
for them. The gates are SLVT, since a spare stands a few microns from the logic that it serves and can't
be resized by a metal change. The flops are RVT like the base's registers.

==================  ======  ================================================================================
Clusters            Count   Place, found by query after global placement
==================  ======  ================================================================================
Arbiter             8       two for each pair, at the midpoint of the pair's ``grant_write`` and
                            ``merge_grant`` registers, the second 2.16 um north of the first (south
                            where north is not free)
Request control     2       at the median place of the one-bit registers of ``u_request``
Grid                28      a grid of 10 by 4 points over the core, 30.9 x 38.8 um apart, less the points
                            within 2 um of a macro
==================  ======  ================================================================================

The 38 clusters hold 874 spares and 38 tie cells, about 1.2% of the placed cells and 101 um2 (0.8% of the
standard-cell area). Each pair's arbiter thus has its change twice over beside it, and every point of the
standard-cell area has a cluster within about 50 um. Global placement can leave registers over a macro,
so a point within 4 um of a macro moves out past the macro's nearest free edge. A cluster is laid out as a
block of four rows around its point before legalization. The floorplan check holds every spare within 8 um
of its cluster's centre, and each arbiter cluster within 15 um of its pair's ``grant_write`` or
``merge_grant``, which the detailed placer may move apart.

Every input of a spare gate is tied to its cluster's tie cell, and its outputs are left open. The spare
gates, the tie cells and the tie nets are dont_touch, so that repair neither removes, sizes nor buffers
them. The spare flops are left free for the tree builder, which stops on a dont_touch flop. A spare flop's
clock joins ``clk`` before the tree is built, so that it gets a leaf near its cluster and the timer sees a
clocked register. A register with its clock tied would be unclocked, which the sign-off check of
constrained endpoints fails. Its data, scan input and scan enable are tied low, so it holds 0, drives
nothing and joins no chain. The chain report counts a spare flop whose scan input is tied apart from the
chain flops, and the floorplan check counts the spare flops apart by name. Both equivalence proofs leave the unused spares out, since nothing
observes them. A change that uses a spare flop moves its clock to the leaf it needs and connects its scan
pins into an existing chain, all by metal. Spares are named ``spare_CLUSTER_TYPE`` with a number (``spare_arb2b_nor31``,
``spare_grid17_flop0``), and the tie cells ``spare_CLUSTER_tie``.

The base as built (run s1) holds the 912 planned cells, 100.8 um2, at every stage from detailed placement
on. The floorplan check passes with them at detailed placement (run s1), at global placement (the flow
that CI runs) and on the final database (run spare-3, the same layout, once the check followed CKINV
cells on the scan links). Pair 3's clusters stand in the south band at y 17.6 and 15.4 um, below the macro over which
global placement had left its registers (``runs/spares.rst``).


Later change
============

The second revision, ``girvan_zc_eco``, changes the pair arbiter alone. A fill merge refused twice in a row on
a pair takes that pair ahead of a depth-test write, and hit reads keep priority. The order becomes:

#. hit read,
#. writeback read,
#. fill merge refused in the two cycles before,
#. depth-test write,
#. fill merge.

Because the change alters the write backpressure seen by the depth-test unit, both revisions are delivered.
The base RTL and scripts stay as they are, so that the base database can always be rebuilt. The change is the
patch ``eco/girvan_zc_eco.patch``, which make applies to a copy of ``rtl/``, ``tb/`` and ``design.json`` in
``build/eco/src``, and an ECO script on the routed base database. The macros and the clock tree are frozen, at
most 500 cells may be added or moved, and the new flops join existing clock leaves and scan chains. The
equivalence checker proves the changed layout equal to the changed RTL. The revision has its own sign-off
configuration, ``signoff/girvan_zc_eco.toml``, with the same limits. From release 1.1 the same change is
also delivered as a metal-only ECO built from the base's spare cells (see `Metal-only layout of the
revision`_).

Refusal count
-------------

Each pair counts the consecutive refusals of its waiting merge in a two-bit register, ``merge_refusals``,
which makes eight flops in the four pairs. A merge waits in a cycle when the fill engine offers one to the
pair (``merge_want``) and the pair did not grant a merge at the last edge (``merge_grant`` is 0). These are
the cycles in which the merge data register loads. A waiting merge that does not win the pair is refused,
whatever took the pair: a hit read, a writeback read, a depth-test write from S2, or a write held in S3
during a stall.

==========================================  =======================
Cycle                                       Count after the edge
==========================================  =======================
Merge waits and is refused, count 0 or 1    count + 1
Merge waits and is refused, count 2         2
Merge waits and wins                        0
No merge waits                              0
Reset of the pair                           0
==========================================  =======================

The count resets synchronously with the pair's own reset register, so it is 0 from the second ``clk`` edge
after ``rst_n`` falls, and the first merge after the reset starts from 0. No count could outlast a reset
anyway, because the fill engine offers no merge while it is in reset. The cycle after a grant is not a
waiting cycle, so the next merge of the pair starts from 0. A return into the chosen sector holds the merge
back for a cycle (see `Fills`_), and that cycle clears the count too.

Pair decision
-------------

A merge with a count of 2 is urgent. In each cycle the pair decides as follows.

==========  ================  ==========  =======================  ==================  ====================
Hit read    Writeback read    Depth-test  Merge                    Granted             Count after the edge
            wins              write
==========  ================  ==========  =======================  ==================  ====================
yes         no                no          any                      hit read            as refused
no          yes               any         any                      writeback read      as refused
no          no                yes         none                     write               0
no          no                yes         count 0 or 1             write               count + 1
no          no                yes         urgent, data forwarded   write               2
no          no                yes         urgent                   merge, write taken  0
no          no                no          waits                    merge               0
==========  ================  ==========  =======================  ==================  ====================

A hit read never waits for a merge, urgent or not. An urgent merge is refused in that cycle, keeps its count
of 2, and wins the next cycle without a hit read or writeback read, over a depth-test write if one is there.
A writeback read wins as in the base, which it cannot do in two cycles in a row. When the
urgent merge takes the pair, the write is refused exactly as a writeback read refuses it: ``grant_write`` stays
0, ``refused`` is set, and the write is held in S3 with S2 to S0 behind it and retried in the next cycle. In
RTL terms only the next states of ``grant_write``, ``refused`` and ``merge_grant`` change, through the new
condition ``write_taken`` (a write present and the merge winning). ``grant_read``, ``wb_grant`` and the
writeback's own rules are unchanged.

The pair's S3 write data register also loads for a merge whose sector a parked write in S2 is writing at the
winning edge (``merge_forward``), because the merge data register then holds the old value. That condition
has no stall term, since a parked write held in S2 writes the line buffer again at every stalled edge. In a
stall that holds a refused write in the pair's S3, a parked write into the waiting merge's sector in S2
therefore makes ``merge_forward`` 1, and if the urgent merge took the pair, S3 would lose the held write's
data. The urgent merge therefore takes a write only while ``merge_forward`` is 0. Otherwise it is refused,
its count stays at 2, and the held write goes ahead. Outside a stall the depth-test write comes from a write
that hits in S2, which is never also a parked write, so the condition only matters in a stall. S3 write data
thus loads for a merge only in a cycle in which no depth-test write of the pair enters or holds S3, as in the
base.

Write backpressure
------------------

A write taken by a merge stalls the pipeline for one cycle, and ``req_ready`` falls as it does for a write
refused by a writeback read (see `Request slots`_). These bounds hold:

* A merge takes at most one write, because the take is its grant. Each stall cycle that the change adds
  therefore belongs to one merged sector, and a fill adds at most one for each sector that it merges, eight
  for an uncompressed tile.
* On one pair a merge takes a write at most once in four cycles, which are the take, the grant cycle and two
  new refusals.
* One write is held for at most three cycles in a row, against one in the base. The longest case is a
  writeback read, then the urgent merge, then a second writeback read on the same pair (sectors ``s`` and
  ``s + 4`` of the victim, read two cycles apart). After that the merge has a count of 0 and the writeback's
  next read is on another pair.

Hit latency
-----------

A hit read ranks first in both revisions, so the arbiter never delays a hit read itself. A read accepted
behind a write that a merge takes leaves one cycle later for each cycle that the write is held, which is a
bank conflict in the same sense as a writeback refusal. Absent a bank conflict the first beat leaves five
cycles after acceptance and the second six, as in the base. The testbench asserts this bound in every run of
both revisions.

Checks of the revision
----------------------

The patch adds four directed cases to the testbench. Each holds the return of a one-sector fill until a
stream of writes and reads of both halves keeps pair 0 busy in every cycle, so that only the revised rule lets
the merge in, and checks against the reference model that every read returns its data. Each case repeats at
several offsets between the stream and the return, which start the merge at each place of the stream's
pattern. At the ports every case checks that the parked read is answered while the stream still runs, which
the base revision never does.

====================  ===============================================================================
Case (``+test=``)     What it adds
====================  ===============================================================================
merge_over_write      Two refusals, then the merge takes the pair from a depth-test write
merge_behind_read     Hit reads of both halves in the cycles after two refusals win, the count stays
                      at 2, and the merge takes the next write
merge_reset           ``rst_n`` in mid-stream at each offset from the return, a request in the first
                      cycle after it, then the case again from the empty cache
merge_held_write      Every write of the stream goes to its own tile, so a held write that was lost or
                      changed shows when the tiles are read back, and at least one hit read behind
                      the taken write must leave late
====================  ===============================================================================

``+test=arbiter`` runs the four in turn, and ``+arbiter`` runs them after the named test. The revision's
``design.json`` runs them after ``full_read``, because the sign-off bench takes at most twelve runs. In RTL
runs of the revision (``make eco-sim``), ``tb/zc_arbiter_peek.sv`` checks every pair in every cycle against
the rule above, its count, grants and refusal, and that held S3 data does not change. It also requires each
case to show its event (a taken write, a hit read over an urgent merge, a held write written later, a reset
with a count above 0). Sign-off and netlist runs leave that file out and rely on the port checks.

A fifth case, ``+test=merge_forward``, aims at the urgent merge that yields to a held write because its data
is forwarded. A fill entry that holds only a write of a one-sector tile merges on pair 0 while reads of both
halves of a resident tile keep pair 0 busy. A write miss on a set of dirty eight-sector lines meanwhile
starts a writeback, whose read on pair 0 the same reads refuse. A depth-test write on pair 0 and a second
write to the fill tile then follow, in four rounds that place the depth-test write at both phases of the
writeback read's retries. The checker requires the yield in this case, and the case fails in every run,
because the port can't place the two writes back to back at that point (see `Known weaknesses`_). It is
therefore not part of ``+arbiter``, and the sign-off bench does not run it.

Layout of the revision
----------------------

The revision's layout is made by ``flow/eco.tcl`` from the base's final database (``6_final.odb``), not
from the routed one before fill (``5_2_route.odb``). The final database is the one that the base signed off
and whose DEF is the start of the revision's frozen check. It already holds the fill cells, so the change
removes only those beside the arbiters, and every other fill cell keeps its name and place. From the
routed database the whole die would be filled again.

The script finds its nets at the pins of registers and clock gates whose names synthesis keeps, for each
pair P:

===============================================  ==============================================================
Pin                                              Net
===============================================  ==============================================================
``g_pair[P].u_pair.grant_read`` D                hit read of the next edge, with the pair's reset
``g_pair[P].u_pair.grant_write`` D               depth-test write of the next edge, writeback read not winning
``g_pair[P].u_pair.merge_grant`` D               merge winning under the base rule
``g_pair[P].u_pair.refused`` D                   write refused by a writeback read
``g_pair[P].u_pair.merge_from_s3`` D             ``merge_forward``
``g_pair[P].u_pair.u_merge_data_gate`` enable    waiting merge
``pair_reset_n[P]`` QN                           pair in reset
===============================================  ==============================================================

Each D net is taken ahead of the delay cells that hold repair put in front of some registers, and the
new logic drives the head of those cells, so that they keep serving the register. With the net of a
register's D pin written as that register's name, the change is:

* ``write_taken`` = ``merge_refusals`` is 2, ``merge_forward`` is 0, ``grant_read`` is 0, the merge
  waits and ``grant_write`` is 1,
* ``merge_grant`` gets ``merge_grant`` or ``write_taken``,
* ``grant_write`` gets ``grant_write`` and not ``write_taken``,
* ``refused`` gets ``refused`` or ``write_taken``,
* ``merge_refusals`` counts while the pair is out of reset, the merge waits and the new ``merge_grant``
  is 0, and is cleared otherwise.

The S3 data gate's enable keeps its function: an urgent merge whose data is forwarded through S3 never
takes a write, so ``merge_wins`` and ``merge_forward`` are both 1 exactly when they are in the base.
Each pair gets two SDFHx1 count flops and eleven gates, 52 cells in all. Because the kit's XOR cells
have no timing arcs in the fast library, the count's next high bit is built from a NAND and an OR.

Each new cell takes the nearest run of fill cells that is wide enough for it, in the rows around the pair's
``grant_write`` and ``merge_grant``. On the base of run b2 the cells of P0 therefore stand in its own
channel, those of P1 and P2 in the channel of P1, and those of P3 below the macro row under P1, where the
base placed the arbiter registers of those pairs. All other cells are locked while the legalizer runs. The
count flops are clocked from the leaf net that clocks ``grant_write``, so no clock cell is added, moved or
sized. Both flops of a pair join the scan chain just ahead of the nearest flop of a chain that no other pair
joins, preferring one on the same clock leaf, and take that flop's scan enable leaf. The chains therefore
grow by two flops each in four of them. Because SDFH has only an inverted output, a chain's inversion
at each place is what ``flow/scan_chains.tcl`` reports from the routed netlist.

The nets whose pins changed lose their wires and are routed again, incrementally in the global router
and then in the detailed router. The paths through the new cells are then timed on extracted wires,
setup at SS and hold at FF. Where they miss the margins ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``
(20 ps and 8 ps, the base's own hold margin), repair runs with every base cell and every net that no new
cell drives held, so it
can only size the new cells and buffer their own nets, and its cells are placed and routed the same
way. The fill is then placed again in the gaps, and the script writes the database as the fill stage
of the flow variant ``eco``, whose final report and GDS steps follow. ``eco_record.txt`` in the
variant's reports lists the cells added, moved and resized, the fill removed and added, the nets
routed again and the slack of the touched paths.

==================  ==========================================================================
Target              Result
==================  ==========================================================================
``eco-synth``       the patched sources synthesized alone (``build/eco/synth/girvan_zc.v``)
``eco``             the revision's DEF, GDS, netlist and SDC in ``build/flow/eco_final``, with
                    its chain report
``eco-timing``      the flow's timing report of the revision in ``func`` and ``shift``, SS and FF
``eco-equiv``       proof that the revision's netlist equals the patched sources
==================  ==========================================================================

The base database comes from this checkout's own build unless ``ECO_BASE`` names the ``6_final.odb`` of
another build, next to its ``6_final.sdc``.

Metal-only layout of the revision
---------------------------------

The third configuration, ``girvan_zc_eco_metal``, builds the same patched RTL as ``girvan_zc_eco`` from the
base's spare cells. No cell is added, removed, moved or resized, fill included, and only wires and vias
change. It is the form of the change for a base whose front-end layers are already made.
``flow/eco_metal.tcl`` makes it from the base's final database.

The change's cones for one pair are written in the base's nets as ``eco/zc_arbiter_change.sv``, with the
nine inputs of the table above (the count flops' inverted outputs among them) and the five next states
that change. Synthesis maps this module onto the spare gate types alone, with 100 ps from every input to
every output, which gives 18 gates for each pair. The script reads that netlist and builds each of its
gates from a spare:

#. The pair's whole change comes from one cluster that still holds every spare it needs, among all 38.
   It is the one whose worst path from an input of the change to a register that the change drives is
   least late, counted from the input's arrival and the register's required time on the base's extracted
   wires, with the wire through the cluster at 1.1 ps per um, and the pair's own two clusters come first
   on a tie. A pair's registers can lie on both sides of the macro row, and a cluster beside one of them
   then leaves the others a long wire on a spare gate. Spares from several clusters would put long wires
   inside the cone, which no repair could buffer.
#. The pair's two count flops are the free spare flops of that cluster nearest to its ``grant_write``
   register.
#. Each gate, in order from the inputs to the outputs, takes the free spare of its type in that cluster
   nearest to the mean place of the pins it joins that are already placed (the base's drivers and loads
   and the spares chosen before it).
#. The cone's pure inputs (the forwarded merge data, the read grant's next state, the merge data gate's
   enable and the pair's reset) are taken from the first copy of each signal, back through buffers and
   inverter pairs that repair put on its way to a far register, since that copy arrives first and lies
   where the signal is made.
#. The chosen spares' inputs leave their tie nets and join the cone's nets, their outputs drive new nets,
   and the D pins of ``merge_grant``, ``grant_write`` and ``refused``, at the head of any hold buffers in
   front of them, move to the new next states.
#. The count flops keep the clock leaf that the base gave them and join a scan chain as in the all-layer
   revision, ahead of the nearest chain flop of a chain that no other pair joins, with that flop's scan
   enable.

Before any wire changes, the touched paths are timed on placement wires, and the script stops when they
miss ``ECO_SETUP_MARGIN`` or ``ECO_HOLD_MARGIN`` (20 ps and 8 ps), since there is no repair step. The nets
whose pins changed are then routed again, incrementally in the global router and then in the detailed
router, and nothing else is touched. The setup slack at SS and the hold slack at FF of the paths into the changed
registers are recorded before and after the change. ``eco_record.txt`` in the variant's reports lists the
spares used by type, the nets routed again and the layers that changed.

The frozen check of ``signoff/girvan_zc_eco_metal.toml`` holds the base layers, the placement, the clock
tree, the pins, their order and the outline to the base's final database, with no exception, because no
spare flop changes its clock leaf. The equivalence checker proves the
changed netlist equal to the patched RTL, guided like the all-layer revision's proof, with each count
register named after the spare flop that holds it.

On the base of run rec16 pair 0 takes ``arb0a``, pair 1 ``arb1b``, pair 2 ``arb1a`` and pair 3 the cluster
``request1`` at the request pipeline's control. Pair 1 takes its ``waiting`` input ahead of a buffer.
The change uses 80 spares: 8 flops, 20 inverters, 12 AND2, 12 AOI21, 8 NOR2, 8 NOR3, 4 NAND2, 4 AND4 and 4
OAI21. It routes 118 nets again. The paths through the spares keep +92.3 ps of setup on placement wires and
+111.9 ps on extracted wires, and +31.5 ps of hold, and the paths into the changed data pins went from +185.2
and +50.0 ps to +111.9 and +50.2 ps (run rec16, ``runs/chained_narrowing.rst``).


Verification
============

The self-checking testbench is written from the interface description and checks the block against the
reference model in ``tb/zc_model.sv``. Its runs are selected with ``+test=``. ``+seeds=N`` runs N seeds from
``+seed`` on in one simulation, each behind a reset, which keeps the sign-off bench within its limit of twelve
runs. The bench list has twelve entries.

=====================  ===========================================================================
Run                    Purpose
=====================  ===========================================================================
workload               Resident even read-write stream for throughput, and misses at the memory
                       side's rate for power activity
random (seeds 1 to 4,  Random traffic, back-to-back requests to one tile in all orders, random
one run)               ready inputs on the memory side
miss_bandwidth         Read misses of uncompressed tiles through every fill entry at a fixed round
                       trip, held against the returns bound, then read misses each followed by a
                       write of one half, held against the bounds of that stream (see `Miss
                       bandwidth`_); ``+test=miss_returns`` and ``+test=miss_read_write`` run
                       each alone
races                  Recompressing writes followed by hits, exhausted fill entries, reads and
                       writes of a missing tile, evictions with recompression around the cut-off
                       and acceptance, a code set through a fill entry followed by a stream of
                       hits during which ``req_ready`` must stay 1, a read that meets the
                       completion of a parked write while another fill replays (144 cases of
                       delay and offset), fills that merge on shared pairs
full_read              Eight-sector reads and the latency of both beats
reset_clk              ``rst_n`` alone in mid-traffic, and a request in the first cycle after it
reset_ring             ``ring_rst_n`` alone in mid-traffic, and a ring access in the first cycle
                       after it
ring                   Register ring accesses against counting
protocol               The five directed tests taken from the protocol models' traces (M1, M2,
                       P1, P2 and P3 of the design review), then the six cases of the second
                       review (``+test=review`` runs them alone), with the read order case placed
                       in each reachable fill entry and waiter slot
replacement            Reset in the middle of fill returns and of a held writeback, after which
                       every tile must miss and return the memory's data, then all 32 sets
                       filled while the two most recently used tiles of each set must stay
                       resident
writeback              Bursts of four queued eight-sector victims sent with ``mem_wr_ready`` at
                       1, which must leave no empty port cycle and give the figure
                       ``writeback_sectors_per_kcycle`` (at least 950), then in bursts of their
                       own: an eviction stream, ``mem_wr_ready`` low for five cycles after
                       transfers 2 to 20, writes swept across the second victim's cut-off,
                       writes after a cut-off and before the first read, a hit read on each
                       pair at each offset, hit reads every other cycle on one pair, streams of
                       four- and two-sector writes during a writeback (their rate, and no write
                       waiting more than six cycles), and ``rst_n`` with every slot full and a
                       request in the first cycle after it
writeback_random       Bursts of one to four victims with random ``mem_wr_ready`` and hit reads
(seeds 1 to 4, one     and writes to the victims' sets, then a read of every tile written
run)
=====================  ===========================================================================

A read must answer at exactly five and six cycles when the bench can prove that it is a hit. A later answer
passes only when a depth-test write ahead of it and enough competing sector accesses can explain a bank
conflict. For any other read the bench flags only an answer that comes too early.

The pseudo-LRU keeps the two most recently used tiles of a set while no way of the set is pinned, whatever
the placement of the ways, and ``test=replacement`` checks this. Which of the other two ways is evicted is not
checked.

The mutant and coverage checks of sign-off run over all twelve entries. The second revision's cases are
described with the change (see `Checks of the revision`_).

=========================================  ==================
Result                                     Value
=========================================  ==================
Mutants killed, all modules                27 of 30 (90%)
Mutants killed, control logic              19 of 20 (95%)
Line coverage                              99.7%
Branch coverage                            99.6%
=========================================  ==================

The figures come from all twelve entries on the RTL of release 1.3 (1,166 of 1,169 lines and 459 of 461
branches), in the function groups of run ci15 on commit f6dbdf2. The lines not covered are the abort of a
retire slot's completion in the fill engine, which release 1.3 no longer reaches (see `Known weaknesses`_),
and the branch not covered is a return into a sector that a parked write has written, which cannot occur.
Release 1.2 gave 28 of 30, 19 of 20, 99.7% and 99.5% (1,097 of 1,100 lines and 441 of 443 branches, run
rel). The four survivors, three in the sample of all modules (the request pipeline's test of a completion in
its abort term, a pair's merge grant without reset, an address bit of a write to a fill entry's requested
bits) and one in the sample of control logic (bit 25 of the race-stall counter), are of the kinds explained
below. The sign-off of the second revision runs the same groups on its patched RTL.

The surviving mutants either change nothing at the ports or need more events than a run gives. The abort
term of the request pipeline is true only when a completion finds its entry not ready, which a retire slot's
completion no longer does, so no run reaches it and the mutant that removes its test changes nothing. A merge grant
of a pair left without reset writes a macro only during the reset, and no valid bit survives the reset. The
requested bits of a fill entry reset into the wrong entry are cleared again when the entry is allocated. A
return taken into a sector that a parked write has written cannot occur, because only reads fetch and a write
never parks in an entry on which reads wait. A mutated bit of the race-stall counter would show only after
2^25 events. These reasons come from reading the RTL and from runs of mutated copies, not from a proof.

The protocol models in ``model/`` (run by ``make model``) check the message protocol of fill, writeback and
refetch, and the pipeline with its tables, stalls and bypasses. The pipeline model takes the cut-off and the
first sector read of a writeback as separate steps with any delay between them, and fails if a write lands
in the line in between.

Sign-off runs on the level ``girvan_zc`` in the modes ``func`` and ``shift``, with ``signoff/girvan_zc.toml``
for the base, and ``signoff/girvan_zc_eco.toml`` and ``signoff/girvan_zc_eco_metal.toml`` for the two forms
of the later change. All three include the limits in ``signoff/girvan_zc.limits.toml`` and the shared
settings in ``signoff/girvan_zc.common.toml``.


Own checks
==========

Some targets are not measured by sign-off, and the project checks them itself. Every check but the
equivalence proof has been seen to fail on a known bad case. ``make own-checks`` runs the first three and the
clock arrival check on the final netlist, and ``make signoff`` runs them after sign-off.

.. list-table::
   :header-rows: 1
   :widths: 16 38 22 24

   * - Check
     - What it holds
     - How to run
     - Seen to fail on
   * - Reset with unknown inputs
     - After reset no valid or ready output is unknown, nor any field of a valid transfer, while write and
       return data are unknown.
     - ``make xcheck`` and ``make xcheck-netlist`` (``tb/xcheck_tb.sv``)
     - ``+unknown_valid``, which leaves ``req_ready`` unknown
   * - Scan shift
     - A random stream is shifted through all 32 chains in shift mode. Each output is compared one chain
       length later with the inverse of its input, because the ASAP7 scan flops have only an inverted output.
     - ``make scan-shift`` (``tb/scan_shift_tb.sv``)
     - ``make scan-shift-broken``, which ties one scan input low and passes only when the shift fails
       (97 bits wrong)
   * - SLVT share
     - At most 32% of the cells are SLVT.
     - ``make check-vt`` (``scripts/check_vt_share.py``)
     - ``tests/cases/vt_share_bad.v`` (66.7%)
   * - Floorplan and scan
     - Utilization, aspect ratio, keep-outs, pin sides, macro orientation, scan flops and routing layers
       meet their targets.
     - ``scripts/check_floorplan.tcl``, run by the flow
     - ``tests/cases/floorplan_bad_settings.mk``
   * - Clock arrival at the ports
     - The registers of each port group lie within 30 ps of the mean clock arrival of all registers of
       their clock, because the port budgets count from that mean.
     - ``make port-clocks`` (``flow/port_clocks.tcl``), at SS and FF
     - A limit of 10 ps
   * - Equivalence
     - The placed netlist is proved equal to the RTL.
     - ``make ci-equiv``
     - a copy of the placed netlist with one AND2 cell turned into an OR2 (instance _069495_), reported not equivalent at the fill request valid register

Clock gates whose enable is reached from a port are listed apart by the clock arrival check and are covered
by the clock gating check. The gate of the writeback output registers sits 105 ps ahead of the mean
arrival at SS (run route-7), because it drives registers along most of the north edge.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - Result
     - Run
   * - Scan shift
     - 6,975 bits matched, chains of 638 and 639 flops and the ring chain of 104. With one scan input
       tied low, 97 bits fail.
     - ``make scan-shift`` on the routed netlist of run route-7
   * - Four-state reset check
     - No control output unknown, on the RTL and on the routed netlist
     - ``make xcheck``, ``make xcheck-netlist`` on the routed netlist of run route-7
   * - SLVT share
     - 2.0% of 79,245 cells
     - ``make check-vt`` on the routed netlist of run route-7
   * - Clock arrival, ``clk`` at SS
     - Mean insertion 354.7 ps. ``req_`` registers 343.0 to 354.4 ps, ``rsp_`` 342.0 to 363.9 ps,
       ``mem_`` 332.3 to 354.3 ps, worst 22.5 ps from the mean.
     - ``make port-clocks``, run route-7
   * - Clock arrival, ``ring_clk`` at SS
     - Mean insertion 109.3 ps with 2.1 ps of spread
     - ``make port-clocks``, run route-7
   * - Clock arrival, ``clk`` at FF
     - Mean insertion 212.0 ps, worst 17.1 ps from the mean
     - ``make port-clocks``, run route-7
   * - Equivalence
     - Proved in 41 s
     - ``make ci-equiv`` on the placed netlist


RTL freeze
==========

The RTL is frozen at the netlist of the routed layout. After the freeze a change to the RTL needs a reason
from a report, a review or a failing test, and its commit states that reason. From the freeze on, coverage is
one of the checks that every change must pass before it lands (``make ci``).


Decisions beyond the plan
=========================

These rules were settled during the design, beyond the plan above.

Request pipeline and fill engine
--------------------------------

The RTL settled these points, which the sections above describe:

* the exact count behind ``req_ready`` and the empty slots for the tag write buffer (`Request slots`_),
* the stall of S0 to S3 by a refused depth-test write, retried only on the refusing pairs (`Arbitration`_),
* the fill entry states, the replays ahead of the completion, and the waiter slots (`Fills`_),
* the cut-off window from S1 to E4 with its check on the set at S1, the pause of the port after a long wait,
  the acceptance registered after the last transfer, and the writeback rate of one sector per cycle with
  its four slots and the pair rule (`Writeback`_).

Interface semantics
-------------------

* A write names sectors of one half only. Only the named sectors that are live under its code are written, and
  the write sets the stored code of the tile to its own code. When the new code has fewer live sectors than
  the old one, the sectors above the new live count are dropped, which makes them invalid and clean, and they
  are not written back.
* A write whose effective mask is empty treats the code like any other write. On a resident tile whose line
  has not passed a writeback cut-off it sets the code at once, and a lower code drops sectors as above. On a
  tile with a fill entry, or whose line has passed a cut-off, it parks, and the entry applies its code. On a
  tile with neither a line nor a fill entry it does nothing.
* A read returns one beat for each half it names, and a beat carries the named sectors of that half that are
  live under the code of the read. A read that names no sector returns no beat.
* A read returns exactly the writes to its tile accepted before it, also when it parked on a fill, and never
  a write accepted after it. Responses may leave out of acceptance order, and the depth-test unit matches
  them by tile.
* ``rst_n`` also resets the memory controller's side of the channel. Nothing from before a reset therefore
  crosses the memory ports after it.
* A write goes straight into the line when its tile has a line that has not passed a writeback cut-off and
  no fill entry, whether or not the sectors it names are valid, because it replaces whole sectors. It counts
  as a hit only when those sectors were valid. A read that names no live sector never parks and is answered
  at hit latency.
* A fill request names the missing sectors that the reads parked in its entry need and that the entry has not
  requested before. An entry that holds only writes fetches nothing.
* The transfers of one writeback are not interleaved with those of another tile, and the order of the sectors
  within a tile is free. ``mem_wr_last`` marks the last transfer of the tile, not its highest sector.
* A request that has not been accepted may change or be withdrawn. The memory-side valid outputs hold their
  payload until the transfer.
* Each reset must stay low for three cycles of its clock. The ports leave reset at the third rising edge
  after the reset port rises. ``req_ready`` can first be 1 after that edge, and the ring node takes its first
  flit at it. The units of the ``clk`` domain leave reset one edge later (see `Clocks, resets and modes`_).
* In the second revision each pair counts the consecutive refusals of its waiting fill merge in two bits, and
  a merge refused twice ranks between the writeback read and the depth-test write (see `Later change`_).

Counters and register ring
--------------------------

* The hit counter counts requests that hit, and the miss counter requests that parked in a fill entry. The
  sector counter counts sectors moved on the memory side, each return and each writeback transfer. The
  race-stall counter counts ``clk`` cycles in which a cut-off waits for writes between S1 and E4, or a fill
  entry waits for the acceptance of a writeback or for the retag of an old copy of its tile.
* The ring flit has 44 bits: kind, node id, register index and 32 bits of data. A request for the node is
  replaced in its own slot by the response, and all other flits pass unchanged, two ``ring_clk`` cycles after
  they entered.
* ``ring_node_id`` is registered at the pin without reset. An empty ring slot leaves with the stale flit data
  of the output register, and a write response echoes all 32 bits of the written data.
* The counters are read through a snapshot that the ring side requests with a toggled level and the ``clk``
  side acknowledges with a level. The snapshot registers are in the ``clk`` domain and are reset by ``rst_n``.
  A snapshot write that finds the previous snapshot still open is queued one deep, and the clear bits of
  queued writes are ORed. A write with bit 0 at 0 does nothing. SNAPSHOT bit 0 reads 1 while a snapshot is
  open or queued, and counter reads return 0 while a snapshot is open.
* Each count input is registered once before it is added. A snapshot with clear loads the counters with the
  events of its own cycle, which therefore fall in the next period, so no event is lost or counted twice.
* ``snapshot_ack`` has no reset and follows the synchronized request in each cycle. A reset of either domain
  therefore cannot leave the handshake waiting.
* A reset of ``ring_clk`` alone resets the input and output valid flops, CONTROL, the request and clear
  levels and the queued write. The ring side then starts no snapshot until the acknowledge equals its reset
  request level. A reset of ``clk`` alone clears the counters, their event registers and the snapshot
  registers, and leaves the ring side and CONTROL as they are. The interface description gives the outcome
  of each at the ports.

Protocol models
---------------

The protocol models found five faults in the plan, which the design review lists with their traces. Their
fixes are part of the text above or of the rules below. The models also settled the rules that the plan left
open.

* Every retag is a handover through the pipeline, and a refetch also waits for the retag of the old copy of
  its tile.
* A request to a tile that has a fill entry parks in that entry, even when the tile is resident and the
  sectors it names are valid.
* A read that misses on a resident tile takes a fill entry on its own line. The entry pins the line at
  allocation and fetches only the live sectors that are neither valid in the line nor held in its buffer. A
  fill for a tile whose own line is a victim waits as a refetch and then takes another way.
* A return is dropped when a parked write has written its sector, or has recompressed the tile so that the
  sector is no longer live. A parked write that drops sectors clears them in the entry, and the line keeps
  none of them at the tag update unless a later parked write wrote them again.
* Parked writes reach the line buffer as they leave S2, in request order, so a hit write decided earlier is
  always in the line before a parked write merges over it. An entry hands its tile to its retire slot only
  while no request in S1 or S2 names it, so no parked write is on its way into a line buffer that has
  taken a new tile (finding P6 of the pipeline model).
* The tag update of a finished entry checks the entry again at S2, and does nothing if a request has parked
  since it was issued. The entry frees its match at the tag update, and its waiters then replay. A line stays
  pinned until every read released by its fill has passed S2 on replay.
* A waiter keeps its slot until its replay hits at S2. A replay that finds a new fill entry for its tile parks
  there again, and one that misses for lack of a free entry waits in its slot until one is free.
* A fresh read checks every sector that is live under its own code. A replay checks only the sectors that are
  live under both its own code and the current code of the tile, and a sector dropped by a write accepted
  after the read returns undefined data. A fill allocated by a replay takes the code of the replay, so the
  stored code can lag the metadata of the depth-test unit until the next write to the tile.
* A tag write decided at edge k enters the tag write buffer at edge k+1, and the slot refused at edge k+1
  drains it into the macro at edge k+2. Back-to-back tag writes therefore need one refused slot each.
* An entry that finds every way pinned takes its victim later without a pipeline slot, because the choice
  changes only the pinned and replacement flops. The retag still passes through the pipeline.
* Internal operations take refused slots in this order: drain of the tag write buffer, tag update, handover,
  replay.

The RTL departs from the models at the end of a fill and in the order of internal operations (see
`Fills`_). Its waiters replay before the completion, which does the tag update. A replay reads the entry's
way directly, without a tag check, and frees its slot when it is taken, so a replay never parks again. An
entry that found no line at allocation claims one later with an operation through the pipeline. The tile
keeps its entry and its line stays pinned until the completion has passed S1, and the completion aborts
while a park is in S2, which serve the fixes of P2 and P3. The models check the order of the rules above,
not this one.

The models do not check the rule that a write behind waiting reads takes an entry of its own (see `Fills`_).
In them that write parks in the entry of the reads, as the rule on dropped sectors above assumes. Closed
entries, the handover of a line from one entry to the next and chains of entries are covered only by the
testbench.

Macros and wrappers
-------------------

* The data macro wrapper ``zc_data_ram`` and the tag macro wrapper ``zc_tag_ram`` hold one macro each. The
  simulation models in ``tb/models/`` replace the word on a write and give read data only in the cycle after a
  read, and the design uses the read data in no other cycle.
* ``zc_clock_gate`` instantiates the kit's integrated clock gate directly, with ``scan_en`` as its test
  enable, and the simulation has a model of that cell.
* ``zc_reset_sync`` passes the reset port straight to its output while ``test_mode`` is 1.
* ``scan_out`` is tied low and ``scan_in`` is unused in the RTL. The chains exist only after stitching, so the
  scan ports are excluded from the comparison of RTL and netlist.

Known weaknesses
----------------

* Timing at placement is short of closure (see `Measured at placement`_).
* Each hit read that refuses a writeback read costs the stream two port cycles, and a stream of hits that
  keeps a writeback read or a merge waiting loses three slots at every eighth refusal.
* Once a victim has offered a transfer, a write that drops the sector which is to end the tile leaves it to be
  sent, with ``mem_wr_last``, because a transfer offered without ``mem_wr_last`` needs one to follow.
* While a writeback streams, each four-sector depth-test write is refused once and two-sector writes are
  refused in about half of their cycles (see `Arbitration`_). ``test=writeback`` measures 375 and 500 writes
  per 1,000 cycles, where the port alone takes two requests in three cycles while the victim holds a fill
  entry. The earlier writeback took a pair only every other cycle, so this change also alters the write
  backpressure that the depth-test unit sees.
* Victims of one or two sectors stream at about 400 and 670 sectors per 1,000 cycles, by a cycle model of the
  read stage, because the next victim waits for a tile register and for its cut-off. The bench measures only
  eight-sector victims.
* With four fill entries the eviction stream is bounded by the request side, not by the writeback.
  ``test=writeback`` measures 728 sectors per 1,000 cycles for write misses over dirty eight-sector victims.
* The all-layer ECO's repair may size only the new cells and buffer their own nets. On the base of run
  rec16 the touched paths began at -14.6 ps of setup at SS in the flow's timing on extracted wires, and
  repair sized or added 2 cells to +37.6 ps. In sign-off the revision's worst setup path runs into the enable
  of pair 1's merge data gate (+43.7 ps). A larger change of the arbiters would need repair of base cells,
  which the frozen placement forbids.
* The worst hold slack at FF is +5.7 ps in the base, at a ``req_wdata`` input into the request unit's skid
  buffer, +5.0 ps in ``girvan_zc_eco``, on the scan link into a new count flop, and +5.9 ps in the metal-only
  form, at a ``req_wdata`` input (run rec16). A parent
  that times the block flat can read hold inside it a few picoseconds worse than the block's own sign-off
  (see the integration notes).
* No bench run reaches the case in which an urgent merge yields because its data is forwarded (see `Pair
  decision`_), so that condition rests on reading the RTL. With four fill entries the case is likely
  unreachable. The writeback read that refuses the depth-test write keeps its victim's entry busy, and the
  merging entry is busy too. ``req_ready`` then accepts two requests in consecutive cycles only when the
  two slots ahead of the first hold no request. The slot just ahead of the depth-test write in S2 is then
  empty, or holds the second beat of a replay. In an empty slot the waiting merge or the writeback read
  takes the pair, so the merge is not urgent or the writeback can't refuse the write in the next cycle. A
  replay of the merging entry is followed by its completion operation, which takes the slot behind the
  write. A rule without the ``merge_forward`` term passes every bench run, so the bench can't tell the
  two apart. ``+test=merge_forward`` fails for this reason (see `Checks of the revision`_).
* The port checks of the revision's cases do not see the exact count, and a merge that took the pair after
  one or three refusals passes them. Only the RTL checker of the pairs holds the count exactly.
* The metal-only revision takes each pair's change from one cluster, which its place estimate chooses
  before any wire is drawn. On the base of run rec16 pair 2 takes ``arb1a``, one of pair 1's clusters, and
  pair 1 the other, so a second metal change of pair 1 would draw on clusters farther from its registers.
* The count flops of the metal-only revision keep the clock leaf of their spare cluster, which is not the
  leaf of their pair's ``grant_write``, so the count paths see the skew between the two leaves.
* The change's cone as synthesized onto the spare types misses its 100 ps budget by 0.3% by synthesis's
  estimate. The routed touched paths keep +111.9 ps of setup slack on the base of run rec16.
* The grade's path from ``mem_wr_ready`` to the enable of the writeback's output clock gate takes its
  margin from the buffer in front of the gate's clock pin, and the ``mem_wr`` outputs give up the same
  amount. The port clock limit of 30 ps leaves the buffer a window of a few picoseconds: without it the
  enable missed by 7.8 ps (run rec14), and with an LVT BUFx2 the gate's registers lay 33.1 ps past the
  mean (run rec14g). A new layout of the grade can move either figure by some picoseconds.
* The grade's hold at FF is +5.6 ps (run rec16), at a ``mem_rd_data`` input into the fill engine's return
  register.
* The placement estimate puts the grade's long north output nets about 100 ps later than the routed and
  repaired layout does (runs g1 and g1r), because it prices every signal wire at the platform's mean of
  32 ohm/um while these nets are routed on M6 and M7 at about 12 ohm/um (run e1). The path classes at
  global route are therefore also timed on the global routes, which stay within 26 ps of the routed slack
  of every class.
* The change order is built on the 1.125 GHz base alone. The grade carries the base's spare clusters, but
  the change's cone has not been timed on them at 800 ps, where the base's margins would shrink by the
  88.9 ps that the period gives up (design review, row G5).
* Correctness after a reset of ``ring_clk`` alone relies on the ``clk`` side answering a snapshot request
  within one ``ring_clk`` period, which holds at the specified clocks.
* A reset of ``clk`` that lands in the cycle in which the ring side reads a counter can return a mix of old
  bits and zeros.
* The message model checks the end of a fill in the order of the plan, not in the order that the RTL uses
  (see `Protocol models`_). The pipeline model checks the retire slots and the entries placed behind, but
  with one set of one way, merges that are never refused and at most four requests, so the wait of a
  hand-over for a slot that still holds an older tile and a handed line in another way are not reached
  there.
* A write behind waiting reads holds a second fill entry until the tile ahead has completed, which halves
  the tiles in flight for a stream of reads each followed by writes (see `Miss bandwidth`_).
* A fill entry requests its next tile 7 cycles after its last return at the earliest, all of them register
  stages (see `Turnaround`_). At a round trip of 32 cycles, read misses return 686 sectors per 1,000 cycles
  against a bound of 800, and a read-then-write stream moves 43.2 tiles per 1,000 cycles against 50 (see
  `Miss bandwidth`_).
* Every request to a tile whose fill is in its retire slot takes a new entry behind the slot, even a read
  of valid sectors, so for a few cycles after each fill such a request waits about as long as the slot's
  replays and completion, and uses an entry.
* The completion of a retire slot can no longer abort, so the retry that holds the port after an abort is
  not reached, and the sign-off's mutant that removes the abort's test survives. The line buffer's data
  select takes a parked write for the whole entry, which rests on no return ever meeting a parked write of
  its entry; the fill engine's own bench checks that rule in every run, and no proof covers it.
* By a reading of the RTL of releases 1.0 to 1.2, an entry behind waiting reads took over the valid bits of
  the entry ahead without dropping the sectors that a lower code parked in it had dropped, so a later read
  could return the dropped data instead of the memory's. The frozen bench's reference model treats a dropped
  sector as undefined. Release 1.3 masks the handed bits, and the fill engine's own bench checks the
  memory's value (case ``dropped_sector_refetch``). The case was not simulated on the earlier RTL.
* While the memory holds ``mem_wr_ready`` low, every fill entry can end up waiting for that writeback or for
  an entry ahead of it, and the port then stays refused until the writeback is accepted. Entries placed
  behind reads make this happen with fewer tiles.
