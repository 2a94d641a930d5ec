=========================
Girvan-ZC design review
=========================

The plan was checked against its requirements before design work started, by working concrete cases
through it and recomputing its budgets. Only faults that could be shown with a failing case were kept.
Every serious finding was fixed in the plan, and the specification describes the fixed design. The last
column names the test or run that covers each finding. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A recompressing write hit writes its tag from S2 three cycles after acceptance, so a hit accepted two
       cycles after it loses its tag read and leaves after seven cycles. A miss that finds no free fill entry
       and holds S2 delays the next hit by a memory round trip. Neither is a bank conflict.
     - Serious
     - No accepted request waits for anything but a bank conflict. Tag writes go through a tag write buffer
       with forwarding and drain in a slot that ``req_ready`` refused a cycle ahead. A shortage of fill
       entries or waiter slots is refused at the port. Misses and writes to pending tiles park in fill
       entries.
     - Latency assertion in every bench run, ``test=races`` (recompressing writes before hits, exhausted fill
       entries)
   * - 2
     - A read of a missing tile parks, and a write of the same tile waits at S2 for the read's replay. The
       replay enters ahead of the tag lookup, behind the write, and neither moves. A fifth read of the tile
       that finds no free waiter slot closes the same loop.
     - Serious
     - Nothing waits at S2. The write parks in a fill entry of the tile, and replays enter at S0 in slots
       that the port refused. A write that follows a waiting read takes an entry behind the read's entry
       (second review, case 4).
     - ``test=races`` (read then write, many reads of one missing tile), pipeline model deadlock check (``make
       model``)
   * - 3
     - A read one cycle behind a read that allocates a fill entry at S2 was matched before the entry existed,
       so it takes a second entry or a second way. The second fill overwrites writes parked in the first. A
       request one cycle behind an entry that S2 frees parks on a dead entry.
     - Serious
     - A second bypass completes the S1 lookup with the entry that S2 allocates or frees, compared on the
       whole tile address.
     - ``test=random`` (back-to-back requests to one tile in every order), pipeline model (``make model``)
   * - 4
     - The writeback reads sector 0 of a victim and ``mem_wr_ready`` stays low. A write of sector 0 passes S2
       and is merged, the old copy is sent, the line is handed over and the write is lost. A write past S2
       also lands at E4 after a writeback read that outranks it.
     - Serious
     - The first sector read of the writeback is the cut-off (later the cycle in which the writeback takes
       the victim, finding W2). It waits until no write to the line is between S2 and E4 (later widened to
       S1, finding P1) and fixes the set to send. A later write of the tile parks
       in a new fill entry that waits until the writeback is accepted.
     - ``test=races`` (recompression before and after the cut-off with ``mem_wr_ready`` held low), message
       model (``make model``)
   * - 5
     - A read of a victim decides on its way one cycle before the writeback is accepted. The new tile's merges
       start at once, and the read returns the new tile's data. A write waiting for acceptance resumes on its
       old lookup and writes into the new tile's line.
     - Serious
     - The handover is an internal operation through the pipeline that retags the line from S2 with the
       bypass. The new tile's merges start only after it passes E4.
     - ``test=races`` (reads and writes of the victim around acceptance), pipeline model (``make model``)
   * - 6
     - With ``mem_wr_ready`` registered, the output register is reloaded before the block knows whether the
       transfer happened. A sector is sent twice or lost, or the port runs at half rate (18 GB/s instead of 36
       GB/s).
     - Serious
     - ``mem_rd_req_ready`` and ``mem_wr_ready`` go unregistered into the enables of their output registers,
       with 382 ps inside the block.
     - ``test=random`` and ``test=workload`` (random ready inputs, every sector checked once), sign-off timing
       of the north port budget
   * - 7
     - A fill entry requests tile A, ``rst_n`` pulses, the entry is reused for tile B, and the sectors of A
       arrive with the same id and merge as B.
     - Serious
     - ``rst_n`` also resets the memory controller's side of the channel, so no return or writeback transfer
       from before a reset crosses the ports after it.
     - ``test=reset_clk`` (memory model keeps the rule, assertion that no return arrives for an id not
       requested since reset)
   * - 8
     - ``rst_n`` falls between edges while ``req_ready`` and ``req_valid`` are 1. The depth-test unit counts
       the request as accepted while S0 is cleared, and the request is never answered.
     - Serious
     - Every valid and ready output is ANDed after its register with the synchronized reset of its domain,
       which asserts without a clock.
     - ``test=reset_clk`` and ``test=reset_ring`` (reset between edges with traffic pending, assertion that no
       valid or ready output is 1 during reset)
   * - 9
     - About 1,124 nets cross each column boundary. M6, the only horizontal signal layer over the macro row,
       has 1,312 tracks, 984 after the stock reserve of 0.25, and fewer with straps.
     - Serious
     - No M6 strap crosses the macro row, the M6 reserve there is near 0.1, and a 20 um south band adds M4 and
       M6 tracks for part of the read bus.
     - Global-route overflow at each boundary in the first routed run's record (``runs/``). The estimate at
       placement has 13 edges over by one track (run place-2).
   * - 10
     - 16,384 scan flops of line buffer and 1,700 um2 of other fill and writeback cells in a north band of 235
       x 48 um reach 68% before clock, hold and repair cells.
     - Serious
     - The die is sized with scan flops (finding 11), which gives a band of about 52 um. The line buffers of
       P0 and P3 may spill into the west and east zones. Local density stays under 65% at placement.
     - Floorplan check in CI, placement density in the run records (``runs/``). At four entries the band
       measured 41% (run place-2).
   * - 11
     - 21,237 um2 at 48% gives a core of 297 x 149 um, and the scan swap then adds 2,005 um2, which puts
       placement at 52.5%.
     - Serious
     - Utilization is counted at the start of placement, with scan flops, taps and macros, which gives about
       311 x 156 um for eight entries.
     - Floorplan check in CI (48% within one point at the start of placement). At four entries the die is
       311.58 x 157.41 um at 47.9% (run route-7).
   * - 12
     - Each pair column draws 1.78 W/mm2 of macro power. With each bump feeding one point, the static drop
       comes to about 3.4% with the logic, above the 3% limit.
     - Serious (estimate)
     - Each bump is modelled as the points where M9 straps pass under its 16 um pad, and the straps start at
       0.544 um on M7 and 1.6 um on M8 and M9.
     - Sign-off IR check, 1.70% on VDD and 2.01% on VSS (run b2)
   * - 13
     - The second beat of an eight-sector read left seven cycles after acceptance.
     - Minor
     - The extra capture stage after the east crossbar was removed. The first beat leaves at five cycles and
       the second at six, and ``req_ready`` falls for the one cycle in which the second beat needs the pairs.
     - ``test=full_read`` and the latency assertion of finding 1
   * - 14
     - The unit table did not add up.
     - Minor
     - The table was recounted. It now points at nine fill entries, which the first synthesis decides.
     - First synthesis (runs synth-8 and synth-4), which measured 83,140 cells at eight entries and 57,886 at
       four, and set ``FILL_ENTRIES`` to 4


Protocol model findings
=======================

The fill, writeback, eviction and replay rules are model-checked by two protocol models (``make model``). Both models keep data as small version numbers, and a read must return at least the version
of the last write accepted before it, exactly that version for a hit.

=====================  ==================================================================  ==========  =======
Model                  Size                                                                States      Run
=====================  ==================================================================  ==========  =======
``zc_messages.m``      1 set, 2 ways, 3 tiles of 2 sectors, 2 fill entries, 2 waiter        3,942,933   79 s
                       slots, 2 operations from S2 to E4, 4 requests
``zc_pipeline.m``      1 set, 1 way, 2 tiles of 2 sectors (one in each half), 2 fill        4,882,067   133 s
                       entries, 3 waiter slots, 4 requests, stepped one edge at a time
=====================  ==================================================================  ==========  =======

The message model reduces the pipeline to an in-order queue from S2 to E4. The pipeline model holds the tag
macro, the tag write buffer, the fill-entry table and the writeback state, and checks that the S1 view built
from the macro read and the bypasses always equals the tag state. The models leave out bank conflicts (the
pair ranking is kept only as the order of accesses at one edge), the later arbiter change, more than one set,
the timing of the memory, resets, the ring node and the counters, the writeback's slots and read order, runs
of more than four requests, and writes of several sectors in one half. The pipeline model takes the cut-off
and the first sector read as separate steps with any delay between them. Livelock is checked only in the
pipeline model, which must drain within 48 cycles after the last request.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Tiles A and B are resident and clean, and an entry for tile C holds a returned sector. A read of A
       decides at S2 on way 0 as a hit. The entry for C then takes way 0, which is clean, retags it and merges
       its sector, and the read of A returns the sector of C as the data of A.
     - Serious
     - Every retag, of a clean victim as well as after a writeback, is a handover operation through the
       pipeline, and merges start only after it has passed E4.
     - Protocol models (``make model``), directed test M1 in ``test=protocol``
   * - M2
     - Clean tile A in way 0 is chosen as the victim for C, and its writeback counts as accepted at once. A
       read of A then misses, its entry is past the writeback and takes way 1, and the handover of way 1
       retags it to A while way 0 still holds A. The tag compare then matches two ways.
     - Serious
     - A fill entry for a tile that still has an old copy waits until that copy has been retagged, not only
       until its writeback is accepted. The race-stall counter counts these cycles too.
     - Protocol models (``make model``), directed test M2 in ``test=protocol``
   * - P1
     - Dirty tile A is chosen as a victim while a write of A sector 1 is in S1. The writeback sees nothing
       between S2 and E4, reads sector 0 and fixes the set to sector 0. The write then passes S2 as a hit on a
       victim before its cut-off, reaches E4 while the writeback is sending, and is lost at the handover.
     - Serious
     - The cut-off also waits while a write to the tile of the victim is in S1, so the window is S1 to E4.
       The S1 check compares the set only, to stay off the tag-compare path, and its cycles count as race
       stalls.
     - Pipeline model (``make model``), directed test P1 in ``test=protocol``
   * - P2
     - A finished entry sends its tag update through the pipeline. A read of the tile passes S2 while the
       update is in S0 or S1, parks in the entry and adds a sector to its fill request. The update then frees
       the entry with that sector outstanding, and its return reaches a free or reused entry.
     - Serious
     - The tag update checks the entry again at S2. If a request has parked since the update was issued, the
       update does nothing and is issued again later.
     - Pipeline model (``make model``), directed test P2 in ``test=protocol``
   * - P3
     - More tiles miss in a set than it has ways. A filled line becomes a victim again before the read that
       waited for it has replayed, the replay misses and evicts the other tile's line, and the two reads evict
       each other without end.
     - Serious
     - A line stays pinned until every read released by its fill has passed S2 on replay. The entry itself is
       free at the tag update.
     - Pipeline model drain bound (``make model``), directed test P3 in ``test=protocol`` (five one-sector
       reads into a full set, each answered before the run ends)


Second review
=============

A second reading of the plan against the requirements gave six cases in which requests meet on one tile,
one set or the fill entries. Each case is driven cycle-exact by ``test=review``, which also runs as part of
``test=protocol`` in sign-off, and the bench checks the result against the reference model and with checks
of its own. Five cases were already handled by the design as built. The sixth was a real fault, and was fixed
in the RTL and in the reference model, which now accepts no write accepted after a read in that read's data.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - R1
     - A read of a sector that is valid in the line arrives while a newer write of that sector waits in the
       tile's fill entry, or in a new entry after a writeback cut-off, and would hit the old data.
     - Serious
     - Already handled. Every request to a tile with a fill entry parks in that entry, even when its sectors
       are valid, so the read replays after the write has merged.
     - ``test=review`` case 1
   * - R2
     - A write to sector 1 of a dirty victim is in S1 in the cycle of the writeback's cut-off, so the set sent
       leaves sector 1 out and the write is lost at the handover. A write to a clean victim meets the retag
       of its line.
     - Serious
     - Already handled. The cut-off window runs from S1 to E4 (finding P1). For a clean victim, the dirty bits
       written from S2 reach the victim choice through the tag bypass, which turns the retag into an
       eviction, and a later write sees the retag and parks.
     - ``test=review`` case 2, ``test=protocol``
   * - R3
     - Two misses to one set in consecutive cycles choose the same victim way and merge into one line.
     - Serious
     - Already handled. The tag bypass carries the pin set by a claim in S2 to the victim choice of the next
       claim in S1.
     - ``test=review`` case 3, bench checks on line owners and duplicate tags
   * - R4
     - A read of tile A with code 3 parks on a fill. A write of A with code 0 parks in the same entry, the
       return of sector 0 is dropped, and the read replays with the new sector 0 and the old sectors 1 to 3.
       The depth-test unit decodes them as code 3, which gives neither form of the tile.
     - Serious
     - Fixed. A read returns exactly the writes to its tile accepted before it. A write that follows a
       waiting read of its tile parks in a new fill entry behind the read's entry, which fetches and merges
       only after the older entry has replayed its reads and completed. Later requests match only the newest
       entry.
     - ``test=review`` case 4, the reference model in every run
   * - R5
     - A read two cycles behind a write miss of the same tile is compared with the fill entries before the
       write's entry exists, and fetches the tile a second time.
     - Serious
     - Already handled. The entry's tile match starts when the miss leaves S1, so the read in S0 sees it, and
       the second bypass covers a read one cycle behind.
     - ``test=review`` case 5
   * - R6
     - A fixed reserve of three fill entries leaves entries idle when misses come far apart, and a burst of
       misses and parked reads can still find no free entry or waiter slot.
     - Serious
     - Already handled. ``req_ready`` counts the requests that may still claim an entry or a slot exactly,
       so every entry can be in use and no accepted request finds the entries or slots full.
     - ``test=review`` case 6, bench checks on allocation


Closure of the base revision
============================

After the base first passed sign-off (run signoff-4 on the layout of run route-7), it was checked again
against the requirements, this time with its measured results and its records. The check gave five
findings. Two of them were faults of the records rather than of the design, which their severity marks.
All five are closed on the layout of run b2, on which the whole sign-off passes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The writeback kept one sector read open at a time and sent at most one sector every two cycles. The
       write direction therefore moved 18 GB/s, where the clock was set for one sector per cycle (36 GB/s)
       in each direction.
     - Serious
     - Four sector slots in front of the port register and a read stage that chooses one sector read per
       cycle, so a queued victim streams at one sector per cycle. The plan of the change was reviewed on its
       own (see `Writeback at full rate`_).
     - ``test=writeback`` (``writeback_sectors_per_kcycle`` 1,000 over bursts of four queued eight-sector
       victims), ``test=writeback_random``, ``test=workload`` (run b2)
   * - C2
     - The pending row on miss bandwidth held the workload's miss phase, 489 memory-side sectors per 1,000
       cycles with returns and writeback transfers together (run signoff-3), against 2,000, the port rate of
       both directions added. Four fill entries cannot reach that at the bench's round trip, and no bound of
       either direction was given.
     - Serious (records)
     - The specification's Miss bandwidth section derives a bound for returns, for the writeback and for a
       read followed by a write of each tile, and directed runs measure each at a fixed round trip. The
       pending row stays only for the two directed figures below their bounds, with the cause: each fill
       entry is busy about 14 cycles for its eight returns and about 24 cycles from its last return to its
       next fill request, which the bounds do not count.
     - ``test=miss_bandwidth`` at a round trip of 32 cycles: read misses return 456 sectors per 1,000
       cycles against 1,000, and a read followed by a write moves 404.6 sectors and 33.7 tiles against 750
       and 62.5. ``test=writeback`` 1,000 against 1,000 (run b2)
   * - C3
     - The specification kept the requirements' estimate of about 50,000 cells as the planned size, and the
       pending list carried the measured count as a miss, although four fill entries, the fewest that the
       requirements accept, already gave 57,886 cells (run synth-4).
     - Minor
     - The requirements' cell counts are estimates, so the specification's planned size is the count
       measured at four entries, 60,351 cells with the full-rate writeback (run synth-6). The pending row
       was dropped.
     - Run synth-6, size check of sign-off (run b2)
   * - C4
     - From synthesis to the routed layout the block grew by 27,168 cells and about a third of its cell
       area (run route-8), and no record accounted for it. Of the added cells, 7,247 were hold buffers, and
       about 5,200 of them were not needed to keep the repair margin.
     - Serious (records)
     - The run record on growth from synthesis to layout accounts for every class. The surplus came from
       the hold repair after global route, which worked from a late clock estimate, and from the padding
       of the repair after routing. Hold is now left out of the repair after global route, the padding is
       off, and the margin of the last repair is 8 ps. The same netlist then takes 2,558 hold buffers (run
       g3), and the netlist with the full-rate writeback 3,320 (run b2).
     - Runs g3, b1 and b2 with sign-off timing, and the whole sign-off of run b2
   * - C5
     - The picture of the README showed the placed design of run route-7, not the routed layout, and did not
       tell the units apart.
     - Minor
     - ``make picture`` draws the README picture from the routed database of run b2, with the registers of
       each unit in a colour of their own.
     - ``make picture`` (run b2)


Writeback at full rate
======================

The writeback was widened from one sector every two cycles to one sector per cycle after the first
sign-off of the base (finding C1). The plan of that change was reviewed in the same way, by working cases
through it and recomputing its budgets, with the plan's own cycle model run exhaustively over
``mem_wr_ready`` patterns and randomly over hits, guard waits and dirty sets. The table keeps each finding
with what the design does about it. Rows W10 to W15 are cases that the plan handled.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - W1
     - The writeback takes a pair in every cycle of a stream. A four-sector depth-test write needs all four
       pairs, so it would be refused in every cycle until the stream ends, with the requests behind it, and a
       two-sector write would be refused twice in a row.
     - Serious
     - No fault. The pipeline retries a refused write only on the pairs that refused it, and the arbiter
       never grants the writeback a pair that it granted to it in the cycle before, so the retry is granted.
       During a stream a four-sector write is refused once and takes two cycles, and a two-sector write is
       refused in about half of its cycles. The specification's Arbitration section and known weaknesses
       say so, including the change in write backpressure. In the second revision an urgent fill merge can
       also take the retry's pair, which holds a write for at most three cycles (see the specification's
       Later change).
     - ``test=writeback`` (streams of four- and two-sector writes during a writeback: 375 and 500 writes per
       1,000 cycles, longest wait at the port two cycles against a limit of six, run b2), internal check of
       the base that no pair refuses a depth-test write in two cycles in a row
   * - W2
     - The cut-off of a victim can come several cycles before its first sector read (slots full, the pair
       rule, a refusal), while the specification called the first read the cut-off. A write that reaches S1
       in between parks and goes to the refetch, whereas the text put it in the writeback.
     - Serious
     - The cut-off is now the cycle in which the writeback takes the victim, with the window from S1 to E4 in
       that cycle. The first read may follow later, and writes that reach S1 after the cut-off park. The
       specification, the interface description and the pipeline model (cut-off and first read as separate
       steps) were changed to match.
     - ``test=writeback`` (writes swept across the second victim's cut-off, writes after the cut-off and
       before the first read, which must park and be returned by the refetch), pipeline model (``make
       model``)
   * - W3
     - Hit reads on one pair in every other cycle refuse each retry of one writeback read, because a retry
       always follows its refusal by two cycles. The slots fill and the port stays empty while the hits last.
     - Minor
     - The request unit counts the refusals by hit reads on each pair and pauses the port for three cycles at
       the eighth since the pair last served a writeback read or a merge, which leaves every pair free for
       two cycles in a row (specification, Arbitration). The same count ends the starvation by hit reads on
       all four pairs.
     - ``test=writeback`` (24 hit reads every other cycle on each pair and phase: the longest empty port is
       0 cycles, and the victim completes with its data), the hit-stream cases of ``+hit_stream`` at 4 and
       12 entries in both revisions (``make bench-sizes``)
   * - W4
     - The pair rule and retries change the order of the sectors within a tile, so ``mem_wr_last`` is not
       always on the highest sector.
     - Minor
     - The interface description and the integration notes state that the order within a tile is free,
       that ``mem_wr_sector`` names each sector and that ``mem_wr_last`` marks the last transfer of the tile.
     - Memory model in every run (any order, each sector once)
   * - W5
     - The planned bench run asserts no empty port cycle in a burst, while its own variants (a guard wait, a
       hit refusal, a reset) leave empty cycles.
     - Minor
     - The assertion and the figure apply to plain bursts only. The variants run in bursts of their own that
       the figure leaves out.
     - ``test=writeback``
   * - W6
     - ``mem_wr_last`` is unknown after reset until the first writeback.
     - Minor
     - ``mem_wr_last`` is reset.
     - Four-state reset check (``make xcheck``)
   * - W7
     - The fallback of three slots presents the chosen read in its own cycle, which makes a path from the
       pairs' grants through the read choice and the arbiters into the hold enables of S0 to S3. Its timing
       estimate left out those enables.
     - Minor
     - None needed. Four slots fit at 48.78% utilization, so the fallback is not used. Its path must be
       measured before it is relied on.
     - Floorplan check at the start of placement (runs synth-6 and floorplan-6)
   * - W8
     - The specification's unit table would give the writeback about 1,500 flops, against about 1,730
       counted from the plan.
     - Minor
     - The table gives the 1,735 flops that synthesis measured.
     - Run synth-6
   * - W9
     - The plan's cycle model cleared the writeback at once on reset, where the design runs one more edge,
       carried no row address with its data, had no depth-test writes, and named other sectors than the
       plan's reset case.
     - Minor
     - No change to the design. The figures of the plan's cycle model are replaced by bench measurements, and
       the bench covers the reset, the row address and the writes.
     - ``test=writeback`` (reset with every slot full), ``test=reset_clk``, data checks of every run
   * - W10
     - ``mem_wr_ready`` falls before the first transfer, in the middle of a tile and on its last transfer.
     - None
     - No fault. No arrival lacks a slot, and nothing is lost, sent twice or reordered against the
       reservations.
     - ``test=writeback`` (``mem_wr_ready`` low for five cycles after transfers 2, 4, 7, 8, 12 and 20),
       ``test=writeback_random``
   * - W11
     - A write in the cut-off window moves the cut-off of the next victim, and a cut-off falls while the
       victim ahead is still being read.
     - None
     - No fault in the timing. A write in S1 in the cycle of the last reservation of the victim ahead is in
       the writeback, one that reaches S1 after the cut-off parks. The text is covered by W2.
     - ``test=writeback`` (cut-off sweep)
   * - W12
     - A hit read refuses a sector read, and the sector behind it arrives first.
     - None
     - No fault. The sectors leave in reservation order, and a retry never meets the arbiter's rule against
       two grants in a row.
     - ``test=writeback`` (a hit read on each pair at 24 offsets), internal check of the pair rule
   * - W13
     - ``rst_n`` falls with the port valid, with slots full and ``mem_wr_ready`` at 0 or 1.
     - None
     - No fault. The transfer and last-transfer flags of the extra edge reach only units that reset at the
       next edge, and the memory controller is reset with the block.
     - ``test=writeback`` (reset with every slot full and a request in the first cycle after it),
       ``test=reset_clk``, ``test=replacement``
   * - W14
     - Budgets recomputed: flops, area, utilization against the frozen core, the path from
       ``mem_wr_ready`` and the output budget.
     - None
     - No fault apart from W7 and W8. Synthesis measured 912 flops and 1,636 cells more than before, and
       48.78% utilization at the start of placement.
     - Run synth-6 and its floorplan check
   * - W15
     - Rates recomputed: one sector per cycle for eight- and four-sector victims, about 670 and 400 sectors
       per 1,000 cycles for victims of two and one sectors.
     - None
     - No fault.
     - ``test=writeback`` (``writeback_sectors_per_kcycle`` 1,000)

Spare cells and the metal-only change
=====================================

The spare plan of the base and the metal-only form of the change order (specification, Spare cells and
Metal-only layout of the revision) were reviewed before any of their scripts. The review had the
requirements, the plan, the base of release 1.0 as built and the change order's netlist of the all-layer
revision. It placed the planned clusters on that base, timed the change's cone as synthesized onto the
spare types with the SS SLVT views and the platform's wire RC, and read the base's sign-off parasitics for
the paths and the clock leaves. Rows S10 to S14 are cases that the plan handled.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Each gate took the free spare nearest to the mean place of the pins it joins, and those include far
       base drivers. On the 1.0 placement pair 3 then took its flops from pair 2's cluster and gates from
       two grid clusters up to y 98 um, with one internal net of 101 um. ``count_high_next`` of pair 3 missed
       setup at SS by 26.9 ps and ``count_low_next`` by 9.8 ps, and no repair step follows.
     - Serious
     - Each pair's cone takes spares only from the pair's own two arbiter clusters, nearest to the mean
       place within them. The script times the touched paths on placement wires before it changes any wire,
       and stops when they miss the margins (20 ps setup, 8 ps hold).
     - Run m1 (touched paths at +72.6 ps on placement wires and +104.5 ps extracted at SS, +32.1 ps hold at
       FF)
   * - S2
     - A spare flop whose clock is tied low is an unclocked register, which the sign-off check of
       constrained endpoints fails (76 in the base).
     - Serious
     - A spare flop's clock joins ``clk`` before the tree, so the tree builder gives it a leaf. Its data,
       scan input and scan enable stay tied low. The change moves a used flop to the leaf of its pair's
       ``grant_write``, which the frozen check's exceptions cover.
     - Sign-off of the base with spares (constrained, clocks)
   * - S3
     - The planned points of pair 3's clusters, (117.3, 30.4) and (117.3, 32.6) um at global placement,
       lie inside ``g_pair[1].u_ram_high``, where no row exists.
     - Serious
     - A cluster point within 4 um of a macro moves out past the nearest free edge. The floorplan check
       holds every spare within 8 um of its cluster's centre and each arbiter cluster within 15 um of the
       pair's ``grant_write`` or ``merge_grant``.
     - Floorplan check at global and detailed placement (CI)
   * - S4
     - The plan did not say that the scan stitch leaves the spare flops out. A spare stitched into a chain
       would stop its shift.
     - Serious
     - The stitch skips spare flops by name. The chain report counts an unused spare (scan input tied)
       apart from the chain flops, and the floorplan check counts the spare flops apart by name.
     - Chain report (chains of 668 and 669 flops, 76 unused spares), ``make scan-shift``
   * - S5
     - Every spare gate drives a constant output, which the sign-off structure check could fail.
     - Minor
     - No fault. The check passed on the base with spares and no listed exception, because no spare output
       drives a net.
     - Sign-off structure check of the base with spares
   * - S6
     - The base netlist has 76 registers that synthesis did not make, and the plan said only how the
       metal-only revision names its count registers.
     - Minor
     - No fault. Unused spare flops hold a tied input and drive nothing, and both proofs leave them out. The
       equivalence tool proved the placed netlist with spares in 27 s, and the sign-off equivalence check
       passed on the final netlist.
     - ``make ci-equiv``, sign-off equiv of the base
   * - S7
     - All four ``refused`` registers stand at x 111.8 to 113.6 um near y 18 um, with no cluster within
       10 um. The ``refuse`` output of pair 0 runs 54.7 um.
     - Minor
     - None. The OR that feeds ``refused`` takes its inputs from the cone, so a wire of that length lies on
       one side of it wherever it stands, and the path keeps 178 ps by the review's estimate.
     - Run m1 (slack at the changed registers' data pins)
   * - S8
     - The plan said that every point of the standard-cell area has a cluster within about 35 um. The worst
       point, (248.6, 1.1) um, is 50.3 um away.
     - Minor
     - The plan now says about 50 um.
     - Review computation
   * - S9
     - The 10 um square at x 130 to 140 um, y 20 to 30 um is 57% full after detailed placement, and three
       clusters bring it to about 65%, the die's peak.
     - Minor
     - None. The clusters stand where the arbiters are, and the base routed with no overflow.
     - Run s1 (global route)
   * - S10
     - Spares of each type within 20 um of each pair's ``grant_write``, for the change built twice over.
     - None
     - No fault. Pair 0 has three clusters within 20 um where two are needed, and pairs 1 to 3 share seven
       where six are needed.
     - Review computation
   * - S11
     - x1 SLVT spares over the wire lengths of S10 at SS and 1.125 GHz.
     - None
     - No fault once S1 is fixed. The base leaves 226 to 436 ps at the changed data pins. The all-layer
       revision's -29.5 ps before repair came from its four-level RVT mapping, not from the budget.
     - Run m1
   * - S12
     - The clock leaf of each pair's ``grant_write`` after it gains the count flops.
     - None
     - No fault. Pairs 2 and 3 share one leaf, which gains four sinks: 3.0 ps more insertion at SS and 1.5
       ps at FF, slew from 26 to 32 ps. The other leaves change by about 1 ps.
     - Sign-off of the metal-only revision (clocks, slack)
   * - S13
     - Chains that gain flops, and hold at FF on the new links and the touched paths.
     - None
     - No fault. Four chains grow to 670 or 671 flops, 0.45% apart against the 1% rule. Links like the new
       ones hold by 22.8 to 25.6 ps at FF, and the changed data pins by 44.7 to 100.7 ps.
     - Run m1, ``make scan-shift`` on the metal-only revision
   * - S14
     - Cost of the spares: area, leakage, utilization, SLVT share.
     - None
     - No fault. 100.8 um2, 4.0 uW of leakage at TT (0.25% of the block), 48.78% at the start of placement
       and about 52% routed, SLVT from 4.2% to about 5.2% of cells (run s1 measured 5.4%).
     - Run s1 (cell classes), ``make check-vt``


The 1.25 GHz grade
==================

The plan of the 1.25 GHz grade (specification, The 1.25 GHz grade and Floorplan of the 1.25 GHz grade) was
reviewed with the timing record of run t800, before any flow change for the grade. Cell figures come from
the ASAP7 library views at FF, TT and SS, and wire is counted at the specification's 0.9 ps/um. Rows G7 to
G16 are cases that the plan handled.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The regions hold the 256 ``mem_wr_data`` registers in the strip, and the plan counts their inputs as
       paths between registers with 773 ps. A sector arriving from a pair loads straight into the port
       register when its slot is the oldest, so these inputs are macro reads with 843 ps less the macro's
       240 ps. The worst of them, the low macro of P0 to ``mem_wr_data[115]``, keeps 9.3 ps in run t800 and
       the class 9.9 ps in run g1, about 10 um of wire. The macro pins lie at or below the top of the macro
       row (y 104.5 um) and the strip starts at y 140.25 um, so a register moved there from beside the pair
       columns gains about 36 um from the pairs below it, about 32 ps. Each bit takes data from all four
       pairs, whose channels lie 172 um apart (x 79 to 251 um), so from any place in the strip the farthest
       pair is at least 122 um away. The slot registers follow the port registers and take the same wire
       into their own macro reads. The plan's margin of about 318 ps for the class belongs to the planned
       read to the east ports, not to this path.
     - Serious
     - Leave the ``mem_wr_data`` registers out of the regions, and hold only registers whose inputs come from
       registers (``mem_wr_tile``, the sector, last and entry fields, and the 52 fill request registers).
       Budget every register that a region moves on its input as well as its output, with 603 ps after the
       macro's clock-to-output for a macro read.
     - Run g2 (macro-read slack into ``mem_wr_data`` and the slots, north port slack), the grade's sign-off
       run (slack)
   * - G2
     - The regions rest on run g1, which misses the north port paths by 43.0 ps at global route on placement
       wires, and on the statement that the base's 382 ps covered the wire to the pins while the grade's
       341 ps do not. Run t800 contradicts it. The base's routed layout, whose output registers the plan
       says stood as far from their pins, meets every port path at the grade's 432 ps outside, and its worst
       port path is ``scan_out[0]`` at +18.2 ps. The -43.0 ps is compared with no figure of the base at the
       same stage.
     - Minor
     - Take run g1's settings unchanged through routing and its repair, or time the base's global-route
       database at 800 ps, before any region is added. Add regions only for north endpoints that still miss
       after routing, budgeted as in G1.
     - Run g2 (north port slack with and without the regions), the grade's sign-off run (slack)
   * - G3
     - The plan gives the clock-gate enables about 610 ps. A gate whose clock arrives 120 to 170 ps ahead of
       its registers, with about 45 ps of setup, has 558 to 608 ps, and the record's worst gate, the S3 data
       gate of P2 at 160 ps ahead, has 568 ps. The table quotes the best case, as it does for the base.
     - Minor
     - The table should give 558 to 608 ps. The class still closes on the grade's netlist, since run g1 leaves
       the enables +30.8 ps at global route against -10.5 ps in run t800.
     - Run g2 (clock-gate enable slack), the grade's sign-off run (slack)
   * - G4
     - The plan keeps the hold table of the data macros because the period does not enter it. The table rests
       on RVT S3 flops with 35 to 45 ps of clock-to-output at FF, and the grade lets repair choose thresholds
       with SLVT up to 32%. At the slew and loads that give those figures (10 ps, 0.72 to 2.88 fF) the
       library's SDFHx1 switches in 28 to 37 ps as LVT and 24 to 32 ps as SLVT. Less 5%, data then reaches the
       macro 62.5 to 71.3 ps or 58.6 to 66.7 ps after its clock, against the 63 ps needed, a margin of -0.5 to
       +8.3 ps or -4.4 to +3.7 ps. Hold repair would then pad macro inputs in the pair channels, which the
       early macro clock is there to avoid.
     - Minor
     - Keep the S3 and merge data registers of the pair channels and the write data select in front of the
       macros at their base thresholds through every repair, and list any cell between them and a data macro
       that changes threshold.
     - Run g2 (thresholds of the pair channel registers), the grade's sign-off run (hold at FF at the data
       macro inputs)
   * - G5
     - The grade keeps the spare clusters so that the arbiter change can go in by metal. On the base at
       888.9 ps the change's paths kept +72.6 ps on placement wires, which the script holds to its 20 ps
       margin before it changes a wire, and +104.5 ps extracted (run m1). At 800 ps the same paths keep
       -16.3 ps and +15.6 ps, so the script stops. Splitting a pair's clusters more than 20 um apart, as the
       grade plans, puts 20 um or more of wire inside the cone wherever its gates come from both clusters,
       about 18 ps more.
     - Minor
     - State whether the grade takes the change by metal. If it does, map the cone onto the spare types for
       800 ps, build one pair's change from one cluster, and time it on the grade's placement before the
       spares are fixed. Otherwise the grade takes the change only as an all-layer revision with its own
       repair.
     - The grade's sign-off run with the metal-only change (slack at the changed registers)
   * - G6
     - The plan does not say whether the regions exclude other cells, which is how the placer takes a region
       unless it is made a guide. Over the whole edge the strips take 15 x 309 um (4,641 um2), 31% of the
       48.9 um north band. The band's cells, 41% of it at place-2 plus the 423 um2 of the full-rate
       writeback, would then average 63 to 65% in the rest, against 65% for local density. The input
       registers of the memory side (``mem_rd_data`` and the return's fields) could stand no nearer than
       15 um to their pins.
     - Minor
     - Make the regions guides, or let them admit other cells, and say so in the plan. Measure the band's
       density with them.
     - Run g2 (north band density at placement, floorplan check)
   * - G7
     - Between registers at 773 ps. In run t800 the fill engine's paths from the tag stage miss by 19.3 ps,
       and the worst is already 24 levels of SLVT logic (752 ps) with its capture clock 39 ps ahead of its
       launch (292 and 331 ps), so threshold swaps can't close it.
     - None
     - No fault. Synthesis for 800 ps closes it, and run g1 leaves these paths +37.6 ps at global route.
     - Run g2, the grade's sign-off run (slack)
   * - G8
     - Into the macros, crossbars and the read to the east ports at 800 ps.
     - None
     - No fault. Run t800 leaves the paths into the macros +45.5 ps and the crossbars +30.8 ps, and the
       planned read from P0 to the east port registers takes about 525 ps of its 843 ps.
     - Run g2, the grade's sign-off run (slack)
   * - G9
     - Hold at FF under the grade's constraints.
     - None
     - No fault. Only the setup edge moves, and run t800 gives +8.5 ps of hold at FF against +6.0 to +7.0 ps
       for the three configurations at 888.9 ps (run s1).
     - The grade's sign-off run (hold)
   * - G10
     - Static IR drop with the macros at 4.45 and 1.12 mW and the logic and clock tree switching 11% faster.
     - None
     - No fault. Scaled from the base's 1.70% and 2.01%, the drop is about 1.9% and 2.2%. It reaches 3% only
       if the power behind it rises 49% over the base's, where the clock adds 11% and the SLVT leakage of
       G11 about 1% at SS.
     - The grade's sign-off run (ir)
   * - G11
     - Leakage at the SLVT limit. At 32% of about 80,000 routed cells, 25,600 cells are SLVT against about
       4,300 at 5.4%.
     - None
     - No fault. An SLVT gate leaks 5 to 15 nW at TT and 31 to 96 nW at SS 100 C, against 0.05 to 0.15 nW as
       RVT and 0.5 to 1.5 nW as LVT at TT. The added cells cost about 0.2 mW at TT, 0.2% of the workload's
       122 mW, and about 1.3 mW at SS.
     - ``make check-vt``, the grade's sign-off run (power)
   * - G12
     - Clock arrival at the north port registers once they stand in the strip.
     - None
     - No fault shown. In run route-7 the ``mem_`` registers arrive 332.3 to 354.3 ps against a mean of
       354.7 ps. The strip lies no farther from the die centre, where the trunk ends, than the west and east
       port registers in the corners (about 232 um), which run route-7 holds within 13 ps of the mean. The
       tree's 30 ps bound does not keep a register within 30 ps of the mean on its own, since two registers
       of run t800 arrive 39 ps apart, so the check must run on the grade's layout.
     - ``make port-clocks``
   * - G13
     - Scan shift at 100 MHz.
     - None
     - No fault. Shift keeps its 10 ns clocks and its 360, 400 and 480 ps port budgets, which leave at least
       9,493 ps inside, and shift hold does not depend on the period. In ``func`` the scan ports keep 360 ps,
       and ``scan_out[0]`` is then the tightest port path at +18.2 ps (run t800).
     - ``make scan-shift``, the grade's sign-off run (``shift`` timing)
   * - G14
     - ``mem_wr_valid`` and ``mem_rd_req_valid`` are ANDed after their registers with the synchronized reset,
       which starts in the south band, so that port path crosses at least 135 um and no region shortens it.
     - None
     - No fault. Run t800 passes every port path with at least 18.2 ps. Run g2 must name the startpoints of
       the ``mem_rd_req_valid`` paths that fail, since a region can't help one that starts at the reset
       synchronizer.
     - Run g2 (north port startpoints)
   * - G15
     - Die and footprint frozen to the base's.
     - None
     - No fault. The die is 311.58 x 157.41 um, 49,046 um2 against 49,100, and the grade's netlist fills
       48.8% of the core at the start of placement (run g1), inside 47 to 49%.
     - Run g2 (floorplan check)
   * - G16
     - Hit throughput and latency at 800 ps.
     - None
     - No fault. The RTL and the bench count cycles, so the period does not enter. The workload measures
       4,000 sectors per 1,000 cycles against 3,960, and hits leave at five and six cycles.
     - ``+test=workload``, ``+test=full_read``

The findings were settled by runs before the grade's flow was fixed (runs' record Layout of the 1.25 GHz
grade).

- G1 and G2. Run g2 held the north output registers near their pins. The macro reads into the writeback kept
  +40.2 ps once routed, so G1's loss did not appear, but the spread registers made the writeback's output
  gate 157 ps early and its enable from ``mem_wr_ready`` missed by 1.3 ps. Run g1r took the base's settings
  through routing, as G2 asked, and met 800 ps with +16.4 ps. The regions were dropped.
- G3. The specification gives 558 to 608 ps for the clock-gate enables.
- G4. Without regions the grade's flow is the base's, whose repair chooses thresholds. Hold at the data macro
  inputs is +24.0 ps at FF in run g1r, so no threshold rule was added.
- G5. In this release the change order is built on the 1.125 GHz base alone, by either form. The grade
  carries the base's spares, so that a later change to it can use them after its own timing.
- G6. No region remains.
- G12. The port registers of run g1r arrive within 21.0 ps of the mean at SS and 12.8 ps at FF.
- G14. No ``mem_rd_req_valid`` path fails in run g1r.
- G9 to G11. The grade's sign-off (run so1) gives +5.6 ps of hold at FF, 1.88% and 2.23% of static drop on
  VDD and VSS, and 8.2% SLVT with 1.64 mW of leakage at TT against the base's 1.61 mW.
- G13. The scan shift of the grade's netlist passes on all 32 chains, and shift timing is met (run so1).
- G15 and G16. The frozen check of pins, pin order and outline passes, and the bench at 800 ps measures
  4,000 hit sectors per 1,000 cycles (run so1).


Retire slots
============

Release 1.3 gives each fill entry a retire slot. An entry hands its tile to the slot at the edge at which its
last merge wins its pair, takes the next miss for its line buffer, and leaves the replays and the completion
to the slot (specification, Request slots, Fills, Tag state and bypasses and Turnaround). The plan was
reviewed before its RTL was accepted, against the interface description, the earlier rows of this table, the
runs' records Fill turnaround in the miss runs and Base timed at 800 ps, and the results of the pipeline
model. Cycles are counted as in the Turnaround table, from the last return at the pins in cycle 0. Wire is
counted at 0.9 ps/um between places taken from the floorplan, a logic level at 25 to 30 ps at SS, and a
register's clock-to-output with the capture setup at about 70 ps. Rows H11 to H24 are cases that the plan
handles.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - ``req_ready`` for cycle 3 is decided in cycle 2 from the count of free entries, which now includes an
       entry whose last merge wins its pair in that cycle. The win depends on the hit reads and depth-test
       writes that S2 presents to the pairs. As planned, each pair reports the win to the fill engine, so one
       cycle carries the S2 enables from the west zone (x about 40 um) to the arbiter of P3 (about 254 um),
       the win to the fill control in the north band, and the count back to the ``req_ready`` register at
       the west pins. That is about 580 um of wire (520 ps) and 12 to 14 levels, about 900 to 1,000 ps
       against 820 ps at 1.125 GHz and 736 ps at 800 ps. With the win formed in the fill engine from the
       arbiters' registered inputs the path still takes about 730 to 850 ps. The move of the registered S0
       match to the slot ends in the S1 match registers in the west zone and makes the same round trip
       without the count, about 820 to 860 ps through the pairs.
     - Serious (estimate)
     - Form the hand-over condition from registered inputs only, and evaluate it twice from the same
       registers: in the fill engine for the entry, the slot and the waiters, and in the west zone for the
       count and the S1 match. The inputs are the S2 pair enables, the refused flags, ``wb_want``, the merge
       choice of each pair, the slot's busy flag and, for each entry, a registered flag that nothing is
       wanted or requested and every sector is merged except those waiting at a pair. The west copy then
       has one wire leg of about 200 um and about ten levels, about 500 to 550 ps, and it must never be true
       when the fill engine's copy is false. Instead of moving the S0 match at the edge, S1 reads a match of
       an entry that handed over at the last edge, marked by a registered flag, as a match of its slot. That
       changes only where the request parks, not whether it parks, so the tag compare gains nothing. If
       synthesis at 800 ps still misses, count the entry as free from the edge after its hand-over, which
       makes the turnaround 8 cycles and the returns about 588 per 1,000 cycles (row H8).
     - Synthesis at 800 ps and a path-class run on its layout (``make path-classes CLASS_CONFIG=1g25``)
       with the count and the S1 match as named endpoints, the base's sign-off timing, and an internal check
       that the west copy never counts an entry that does not hand over
   * - H2
     - Entry X has merged every sector but the last, which reaches the pins in cycle 0 and the return
       register in cycle 1. The interface description ends a sector's outstanding time when it returns. If
       the fill engine clears its requested bit there too, X has nothing wanted or requested in cycle 1 and
       no unmerged sector in its line buffer, so it is finished and hands over at the end of cycle 1. The
       return is written at that edge into the line buffer of a free entry and is never merged, the slot's
       completion installs the sector as valid, and the replays return the macro's old data. The Turnaround
       table puts the hand-over in cycle 2, so the plan assumes the other reading, but the text does not
       say it, and the pipeline model has no return register.
     - Serious
     - State that a sector counts as requested from the edge at which the request register takes it until
       its return has been written into the line buffer, so that a sector in the request register or in the
       return register holds the hand-over. At every hand-over the fill engine's bench asserts that the
       entry has no sector requested or in the return register, and that every unmerged sector is granted at
       that edge.
     - Fill engine's bench (last return with every other merge done and its pair free, and the request
       register holding the entry's request while ``mem_rd_req_ready`` is 0), the assertion in every run
       of that bench
   * - H3
     - The hand-over also drives the fill engine's own state at the same edge. It loads the slot (tile, way,
       installed, written and keep masks, code and flags, about 74 flops), flags the entry's waiters and
       moves the entries behind. Through the pairs' win these paths start at the S2 registers, the class
       that failed by 19.3 ps in run t800, and take about 380 um of wire and 9 or 10 levels, about 630 to
       710 ps. Synthesis will clock-gate the slot's flops with the hand-over as the gate enable, and a gate
       enable has only 558 to 608 ps at 800 ps.
     - Minor (estimate)
     - Load the slot's tile, way and masks from the entry in every cycle in which the slot is idle, so that
       only the busy, open and behind flags and the waiters' flags depend on the hand-over. Form the win in
       the fill engine from the registered inputs of row H1, which leaves one leg of about 200 um and about
       475 to 550 ps.
     - Path-class run at 800 ps (fill engine endpoints and clock-gate enables), sign-off timing of the base
   * - H4
     - Entry X is finished and holds a waiting read of tile T, and the depth-test unit sends a read of T in
       every cycle that names no live sector (``req_code`` 0 with ``req_mask`` 8'h02, or ``req_mask`` 0).
       Such reads never park and take no waiter slot, so the port stays open. If a request in S1 or S2
       "names the entry" by its tile match, each of them holds the hand-over, X never hands over, and its
       waiting read is never answered.
     - Minor
     - A request in S1 or S2 names an entry only when it will park in it or place an entry behind it, that
       is a write, or a read that names a live sector. The term is formed at S0 from ``req_mask`` and
       ``req_code``.
     - Fill engine's bench (a read of T naming no live sector in every cycle for 200 cycles while X holds a
       waiting read, which must be answered within the stream)
   * - H5
     - The interface description defines a hit by "the tile has no fill entry". From the hand-over until the
       completion has passed S1 the tile has no fill entry but a retire slot, so a read of sectors that were
       already valid meets the definition and must leave at five cycles, while the plan places it behind the
       slot. The same wording decides whether a write goes straight into the line, whether a write with an
       empty effective mask sets the code at once, and what the miss counter counts. The Same tile table
       also says that a read after a parked write parks in the same entry, where it may now take a new entry
       behind the slot. If the frozen bench decides hits from the state of the fill entries, its latency
       assertion fails on such a read.
     - Minor
     - Say "a fill entry or a retire slot" in Hits and latency, Writes, the counter table and the Same tile
       table, and keep the Same fill entry row as it is. Check before the RTL is accepted that the frozen
       bench predicts hits by the rule at the ports. If it reads the entries, the fill engine must report a
       tile in a slot where the bench looks.
     - ``test=review``, ``test=races`` and ``test=random`` on the 1.3 RTL (latency assertion), fill engine's
       bench (a read of kept sectors between hand-over and completion)
   * - H6
     - The completion of slot X is in S1 and a miss of another tile parks in S2. As written, the completion
       aborts and the port is held until its retry has passed, about four cycles. In ``test=miss_returns`` a
       miss passes S2 about every 13 cycles, so about one completion in thirteen meets one. With retire
       slots the only park that concerns the completion is one that places an entry behind slot X, and that
       park sets the slot's behind flag at the edge at which the completion leaves S1, in time for its work
       at S2. The pipeline model passes without the abort.
     - Minor
     - Abort only on a park in S2 that places an entry behind this slot, or read the behind flag at S2 and
       drop the abort. Count aborts in the miss runs.
     - ``make model`` with the abort removed, fill engine's bench (a request placed behind the slot while
       its completion is in S1), abort count in ``test=miss_returns``
   * - H7
     - The pair's win output is new in 1.3, while ``eco/girvan_zc_eco.patch`` and the metal-only change were
       built on the 1.2 base. If the output follows the revision's arbiter, the refusal count and
       ``write_taken`` enter the paths of row H1, which a metal-only change cannot repair. The Refusal count
       section also still says that a return into the chosen sector holds the merge back for a cycle, where
       Fills now clears the merged bit instead.
     - Minor
     - Take the win from the base order in both revisions and say so. The revision only adds wins (an
       urgent merge over a depth-test write), and with ``merge_forward`` the merge loses in both, so the
       base order never claims a win that the revision refuses and a hand-over is at worst one cycle late.
       Rebuild the patch and the metal-only change on the 1.3 base, and align the Later change text with
       Fills.
     - The revision's checks (specification, Checks of the revision) on the 1.3 base with the hand-over
       assertion of row H2, sign-off of both revisions
   * - H8
     - The read-then-write estimate adds the read's entry from allocation to hand-over and the write's
       entry, 99 cycles, and gives 40.4 tiles. It leaves out the four cycles (3 to 6 of the Turnaround
       table) in which each entry is free before S2 takes it again, which would give about 107 cycles and
       37.4 tiles, below the target. It also assumes that the write is accepted one cycle after the read.
       With the port in order and every request waiting for an entry, the read of tile k+2 takes the read
       entry of tile k and the write of tile k+2 waits for the write entry of tile k, so a tile leaves every
       (``R`` + 14) / 2 cycles. The Known weaknesses still give 24 cycles after the last return.
     - Minor (records)
     - Derive the stream from that order. At ``R`` = 32 it gives 43.5 tiles and 522 memory-side sectors per
       1,000 cycles before conflicts (42.6 and 511 with the turnaround of 8 of row H1). This holds while
       the write's entry hands over within about 64 cycles of the read's allocation (the plan gives about
       56), and the figure falls below 40 beyond about 71. The returns figure of about 599 keeps 19 above
       580 with the 7.4 cycles of sharing taken from run b2, and each added cycle of turnaround costs
       about 11 returns and 0.9 tiles per 1,000 cycles.
     - ``test=miss_read_write`` and ``test=miss_bandwidth`` on the 1.3 RTL, ``make fill-trace
       TRACE_TEST=miss_read_write`` (hand-over of the write's entry)
   * - H9
     - Fills says that a tile keeps its slot until the completion has passed S1, and the slot table and
       the second bypass say that the completion frees it at S2. If the slot is idle while the completion
       is in S2, an entry can hand it a new tile at the edge that ends that cycle, and any part of the
       completion's work that reads the slot after that edge (a tag word formed at the next edge, or the
       way passed to the entry behind) takes the new tile's values.
     - Minor
     - State that the slot is idle from the edge that ends the completion's S2 cycle, and that the
       completion takes the tag word, the dirty bits and the hand-over of the line from the slot by then.
     - Fill engine's bench (an entry that finishes while its slot's completion is in S1 and in S2)
   * - H10
     - Tag state and bypasses ends with "These are the only stalls and bypasses of the pipeline", but the
       S0 tile match also compares with the request in S2, because an entry's match starts when its miss
       leaves S1 (row R5). With retire slots, a request in S0 in the cycle in which S2 places an entry behind
       an open slot matches both the slot and the new entry, and must take the entry, or two entries end up
       behind one slot.
     - Minor
     - List the S0 compare with S2 among the bypasses, and state that it wins over an entry or a slot that
       S2 closes.
     - ``test=review`` case 5, ``make model`` (one entry behind every closed entry or slot, chain of three)
   * - H11
     - The bounds of Miss bandwidth with the eight return cycles counted: returns min(1, 32 / (``R`` + 8))
       and, for a read followed by a write, 2 / (``R`` + 8) tiles.
     - None
     - Agreed. An entry keeps one fill in flight, may not request until its line buffer is free, and its
       eight returns cross a port of one sector per cycle, so with four entries no design requests more
       often than every ``R`` + 8 cycles per entry. The interface and the entry count set those cycles, so
       they belong in the bound, while the turnaround belongs to the design and stays in the derived figure
       (``R`` + 14). The tile bound holds by order rather than because every write entry is held for a fill.
       The write of tile k is accepted before the read of tile k+1 and freed only after the read entry of
       tile k hands over, so the read of tile k+2 finds all four entries held until then. The bound column
       falls below release 1.2's by construction, and the target on the table applies to the measured
       figures.
     - ``test=miss_bandwidth`` at round trips of 16 to 128 cycles (no figure above its bound), the frozen
       bench's upper checks
   * - H12
     - Row R4 with the hand-over in its window: write W of tile T while read A waits on entry X, with W in
       S0, S1 or S2 at the hand-over edge.
     - None
     - No fault. In S1 or S2, W names X, so the hand-over waits, W closes X and takes entry Y behind it, and
       the hand-over at a later edge takes Y along. In S0, W compared with X, its match moves to slot X, and
       at S2 it takes Y behind the slot. Both end in the same state. A's replay reads the line at E4 before
       the completion, and Y merges only after the completion has passed E4, so A never returns W. A write
       after every replay is still placed behind the slot until the completion has passed S1, which costs
       time only.
     - ``test=review`` case 4, ``make model`` (chain of three), fill engine's bench (W swept from three
       cycles before to three cycles after the hand-over edge)
   * - H13
     - Rows 4, 5, M2 and W2: a read of victim V after its cut-off while entry X of tile U waits in EVICT, and
       the later hand-over of U.
     - None
     - No fault. The refetch entry of V waits for the acceptance and the retag of V's line and may not
       fetch, so neither the wanted sectors nor the request from S2 send a request for V before the transfer
       with ``mem_wr_last`` (row H20). A line in a retire slot is pinned and never a victim, so no slot meets
       a writeback. Once its completion unpins the line it is chosen like any other.
     - ``test=races`` (reads and writes of the victim around acceptance), ``test=writeback`` (cut-off
       sweep), fill engine's bench (a refetch read in S2 while no entry has wanted sectors)
   * - H14
     - Rows 4, P1, R2 and W2, and a write that lowers the code of a tile in a retire slot.
     - None
     - No fault. A victim is pinned by its claim, and a slot's line stays pinned until its completion or the
       completion of the entry behind, so a slot never meets a cut-off and a recompression of a victim
       behaves as before. A write lowering the code of T in slot X takes entry Y behind the slot and drops
       the sectors above its count from its keep mask. The replays of X return the old data, the completion
       of X installs its own bits, and the completion of Y installs the handed bits masked by the keep mask,
       so the dropped sectors become invalid and clean. The line stays pinned between the two completions,
       so they are never written back.
     - ``test=review`` cases 2 and 4, fill engine's bench (a lower code behind a slot, then a read of a
       dropped sector, which returns the memory's copy)
   * - H15
     - All four ways of a set pinned while an entry in NEED_LINE retries its claim on the eight-cycle tick,
       now with up to eight pins (four entries and four slots).
     - None
     - No fault. A slot's completion waits only for pipeline slots, so every slot frees its pin in bounded
       time and a later tick succeeds. An entry taken for a tile of the same set as its old tile can wait
       for a way while the old tile still pins one, which costs up to eight cycles and only in same-set
       conflicts. No wait closes a loop, because entries wait on memory, on a writeback or on the tile ahead,
       and slots wait on nothing.
     - ``test=protocol`` case P3 (five one-sector reads into a full set), ``test=random``, ``make model``
       drain bound
   * - H16
     - The rule that a return at the edge of its sector's merge clears the merged bit, with the hand-over
       in the same window.
     - None
     - No fault. A finished entry has nothing requested, so once row H2 is fixed no return of its own can
       meet its last merge. No case was found that reaches the rule at all. An entry requests only for reads
       parked in it, a write never parks in an entry on which reads wait, and reads wait until their replay,
       which now runs from the slot, so no sector is outstanding while the line buffer holds data of it to
       merge. The rule and the dropping of returns remain as guards.
     - Fill engine's bench (a check that no return meets a merge of its sector, over the miss runs and the
       random run)
   * - H17
     - A read of valid sectors, a read of missing sectors, a write and a write that lowers the code, each to
       tile T in S0, S1 and S2 at the hand-over edge of entry X.
     - None
     - No fault. In S1 or S2 the access names X and the hand-over waits. A read parks as a waiter of X, and
       a missing sector makes X fetch first. A write goes behind X when reads wait, and otherwise into X's
       buffer, which gives X more to merge. In S0 the match moves to slot X and the access takes a new entry
       Y behind the slot whatever its kind. Y fetches only what the completion does not install, merges
       writes after the completion has passed E4, and with nothing to merge hands over as soon as it owns
       the line. The count took every request in S0 as a possible claimer, so Y is free at S2.
     - Fill engine's bench (each kind swept across the hand-over edge), ``make model`` (covers of each
       overlap)
   * - H18
     - The same four accesses during the slot's replays, with the completion in S1 and with the completion
       in S2.
     - None
     - No fault. During the replays the slot is open in the match and every access takes an entry behind it,
       which fetches and merges nothing until the completion. With the completion in S1, an access in S2 that
       places an entry behind the slot sets the slot's flag in time (row H6), and an access in S0 takes that
       entry (row H10). With the completion in S2, an access in S1 loses its slot match through the second
       bypass and takes the installed tag word through the first, so it hits, parks in the entry behind, or
       misses on the line that the completion has just unpinned. The last merge is written at the edge after
       the hand-over, before any replay reaches E4.
     - ``test=review`` case 5, ``make model``, fill engine's bench (accesses at every offset from the
       completion's S0 to its E4)
   * - H19
     - The four accesses to T while entry Y waits behind slot X, and a chain of slot X, entry Y and entry Z.
     - None
     - No fault. Y is open in the match, so reads park in it and writes go into its buffer until a read
       waits, after which a write takes Z behind Y. The completion of X hands the line to Y alone, Y owns it
       once the completion has passed E4, and Y hands over to its own slot after its merges, waiting only
       while that slot still holds an older tile. Each link waits on the one ahead and the slots wait on
       nothing, so the chain drains.
     - ``make model`` (chain of three), ``test=review`` case 4, fill engine's bench
   * - H20
     - The fill engine's two bypasses: a read in S2 placed behind a slot, or a refetch, while no entry has
       wanted sectors, and a return for an entry in NEED_LINE, EVICT or OWN_WAIT whose pair has a free merge
       choice.
     - None
     - No fault in the plan, which takes a request from S2 only for an entry that may fetch at once, and
       merges only once the line belongs to the entry. Both conditions must also hold on the new paths, and
       an entry that may not fetch must count as having no wanted sectors for the request register.
       Otherwise an entry behind fetches a sector that the slot installs (model finding P5), or a return
       merges into a line that still holds its victim. Neither bypass is in the pipeline model.
     - Fill engine's bench (one case for each condition), ``test=races``
   * - H21
     - ``rst_n`` asserted at a hand-over edge, during a slot's replays, with a completion in S1 or S2 and
       with an entry behind a slot, then a read and a write of the same tile accepted at the fourth edge
       after the release.
     - None
     - No fault. The slots' busy, open and behind flags, the waiters' slot flags and the flag of row H1 are
       control registers of the fill engine and reset with it. The slots' tiles, ways and masks are data and
       take no part while the slot is idle. The fill engine and the pairs leave reset at the same edge, one
       after ``req_ready`` can first rise, and in reset the entries read as free with nothing to hand over,
       so the first count is exact. A merge granted before the reset may write a macro row during it, which
       no line marks valid. The read parks at S2 at the seventh edge and its fill request leaves from S2 in
       the eighth cycle, and the memory controller returns nothing from before the reset.
     - ``test=reset_clk`` with the reset at each of these points
   * - H22
     - ``ring_rst_n`` asserted during the same fills, and a ring read of MISS in the first cycle after it.
     - None
     - No fault. The slots add no crossing, the fill engine goes on, and the counters stop within three
       ``clk`` cycles. An access placed behind a slot counts as a miss, as it did when it parked in the
       entry.
     - ``test=reset_ring``
   * - H23
     - Synthesis growth against the limit of 1,500 cells.
     - None (estimate)
     - No fault shown. Four slots of about 74 bits give about 300 flops, four more 41-bit compares at S0
       about 240 cells, and the selects from the slots into replays and completions about 200, which replace
       selects from the entries. The hand-over, the waiter flags, the S1 redirect, the request from S2 and
       the merge-choice bypass add 300 to 400. About 1,100 to 1,300 cells before repair at 800 ps leave less
       than a quarter of the limit.
     - Synthesis of the 1.3 RTL with ``make unit-cells``
   * - H24
     - Hit latency with the tag compare driving the bank enables, 4,000 hit and 1,000 writeback sectors per
       1,000 cycles, and the memory-side rules of the interface description.
     - None
     - No fault. The S1 decision gains no term. S2 holds either a park or a completion, so one whole-tile
       compare serves both halves of the second bypass, and the slot compares stand in S0 ahead of a
       register. The hand-over takes no pipeline slot, and the replays and completions take the refused
       slots they took before. A finished entry has nothing requested, so an id never requests a new tile
       with sectors outstanding, and its line buffer is free before its next request can leave. An entry
       behind fetches only after the completion, so two ids never fetch one tile at once.
     - ``test=workload``, ``test=full_read``, ``test=writeback``, the memory model of every run

The findings were settled before the RTL of release 1.3 was committed, and by the runs named here.

- H1 and H3. Not changed. The layouts of commit 3dcfbab time these paths with room at both clocks, and
  where placement put the fill engine's control was not traced. At the final stage the ``req_ready`` register keeps +80.2 ps at 888.9 ps (run l1) and +44.2 ps at 800 ps (run l2),
  the slots' S1 match registers +73.5 ps and the slots' clock-gate enables +76.5 ps at 888.9 ps, and
  neither appears among the 800 ps endpoints within 50 ps. The hand-over reads the pairs' open slot, which
  depends only on their registers and those of S2, and a copy of the merge choice of its own.
- H2. The RTL already clears a sector's requested bit at the edge that writes its return into the line
  buffer. The specification now says so (Fills), and the fill engine's own bench checks at every hand-over
  that the return register holds no sector of the entry and that its fill request does not wait in the
  request register.
- H4. Fixed. Only a request that will park on the entry or go behind it, a write or a read that names a live
  sector, holds the hand-over back. At four entries the port's count of free entries leaves an empty slot at
  least every fourth cycle while an entry is busy, so the bench case ``no_live_stream`` (a read parked on a
  finished entry, then 200 reads naming no live sector) passes with or without the fix, and the fix matters
  at larger entry counts. Working the case found a fault of the RTL: such a read, matching a slot, closed it
  with no entry behind, which left the line pinned. An entry behind is now placed only for a request that
  parks, and the bench checks that a closed slot has exactly one entry behind it, which failed on the earlier
  RTL in case ``no_live_stream``.
- H5. The interface description now counts a tile as having a fill entry until the tag update of its fill has
  passed S1, also while the retire slot runs it, which covers hits, writes, the counters and the Same tile
  table. The frozen bench, whose latency check judges every read that it proves a hit, passes on the 1.3 RTL.
- H6. The completion checks only the slot's waiting reads, which its choice already excludes, so it never
  aborts. The abort path stays as a guard, and the mutant that removes its test survives in the sign-off
  draw (argued, not proved).
- H7. The pairs report an open slot by the base order in both forms of the change. The patch applies to the
  1.3 RTL (``make eco-check``), and the revision's bench passes on it. Fills now states that a return into the
  chosen sector holds the merge back for a cycle, as Refusal count says.
- H8. The specification derives the read-then-write stream from the port's order: 43.5 tiles and 522
  memory-side sectors per 1,000 cycles at a round trip of 32 cycles before conflicts, against 43.2 and 518.6
  measured.
- H9 and H10. The specification states when a slot is idle after its completion, and that the bypass of the
  allocation at S2 takes priority over the entry or slot that it closes.
- H11. The bounds count the eight return cycles.
- The fill engine's own bench found two faults of the RTL that the review's cases did not name, both fixed
  before the commit. A lower code parked in an entry behind a slot did not drop its sectors from the valid bits
  handed over, so a later read returned the dropped data (case ``dropped_sector_refetch``). The same handing on
  of valid bits served a write behind waiting reads in releases 1.0 to 1.2, where the case was not simulated.
  And an entry handed over on a count of its chosen merges while a lower code had dropped the sectors of some
  of them (case ``drop_chosen``).
