Fill turnaround in the miss runs
================================

A fill entry is held from the miss that S2 allocates it for until its completion leaves S2, so the entry
count and the time that an entry spends between two fills set the miss bandwidth (see the specification,
Miss bandwidth). The turnaround of an entry runs from its last return at the pins to its next fill request
on the north port. In ``test=miss_returns`` the bench measures a fill every 70.0 cycles per entry, 46.4 of
them from the request to the last return, which leaves 23.6 cycles of turnaround. This record follows the
turnaround cycle by cycle through the RTL of commit 7a438e8 and splits the window average into steps.

The runs use seed 1 and the bench's default round trip of 32 cycles::

  make sim TEST=miss_returns SIM_EXTRA=tests/trace/zc_fill_trace.sv SIM_ARGS='+fill_trace_from=3036 +fill_trace_to=3066'
  make sim TEST=miss_read_write SIM_EXTRA=tests/trace/zc_fill_trace.sv SIM_ARGS='+fill_trace_from=5000 +fill_trace_to=5062'
  make fill-trace TRACE_TEST=miss_returns
  make fill-trace TRACE_TEST=miss_read_write

The last two run ``make sim`` with ``SIM_ARGS='+fill_trace_summary'`` and average over the bench's own
window. The target fails when the log holds no summary, as it did for ``TRACE_FROM=100 TRACE_TO=120``, a
window of ``test=miss_returns`` without a fill request. Cycle numbers are the bench's. An event in cycle c takes effect at the clock edge that ends the
cycle, and the trace line ``T c`` shows the registers during cycle c.

One entry of test=miss_returns
------------------------------

Entry 3 receives its last sector in cycle 3041 and transfers its next fill request in cycle 3065, 24 cycles
later. Entries 0 and 3 requested two cycles apart, so they finish together, and their replays and
completions share the op register and the S0 slots.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - cycle
     - event
     - register stage or wait
   * - 3041
     - Sector 5, the last of entry 3, is at the pins and loads the return register
     - register stage
   * - 3042
     - The sector is written into the line buffer and marked fetched
     - register stage
   * - 3043
     - The merge choice register of pair 2 takes the sector
     - register stage
   * - 3044
     - Pair 2 grants the merge and loads its merge data register
     - register stage
   * - 3045
     - The merge is written into the macros, the last of the entry
     - register stage
   * - 3046
     - The entry is finished
     - register stage
   * - 3047
     - The op register takes the replay of the parked read
     - register stage
   * - 3048
     - The replay is taken into S0
     - register stage
   * - 3049
     - The op register takes the replay of entry 0, finished in 3048, which ranks ahead of a completion
     - op priority
   * - 3050
     - The replay of entry 0 is taken into S0, and the op register takes the completion of entry 3
     - register stage
   * - 3051
     - The slot is left empty for the second beat of the replay of entry 0
     - empty slot (second beat)
   * - 3052
     - The completion is taken into S0
     - register stage
   * - 3053
     - S1 takes the completion
     - register stage
   * - 3054
     - S2 takes the completion
     - register stage
   * - 3055
     - The completion commits in S2, and entry 3 is free
     - register stage
   * - 3056
     - ``req_ready`` is set, and the miss accepted in 3057 takes entry 0, the lowest free entry
     - another request first
   * - 3057
     - That miss reads both halves, so ``req_ready`` falls for its second beat
     - empty slot (second beat)
   * - 3058
     - ``req_ready`` is set
     - register stage
   * - 3059
     - The next miss is accepted into S0
     - port transfer
   * - 3060
     - S1 takes the miss
     - register stage
   * - 3061
     - S2 takes the miss
     - register stage
   * - 3062
     - S2 allocates entry 3, and its claim retags a clean way
     - register stage
   * - 3063
     - The request register takes the request of entry 3, having passed that of entry 0 on in 3062
     - register stage
   * - 3064
     - The output register takes the request
     - register stage
   * - 3065
     - The fill request of entry 3 is transferred
     - register stage

One tile of test=miss_read_write
--------------------------------

Tile 1a4319ac186 is read in all eight sectors and then written in its lower half. The read parks in entry 0,
which fetches the tile, and the write takes entry 1 behind it. Entry 0 receives its last sector in cycle 5005
and transfers its next fill request, for tile 1a4319ac188, in cycle 5026. Entry 1 is freed two cycles after
that request.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - cycle
     - event
     - register stage or wait
   * - 5005
     - Sector 7, the last of entry 0, is at the pins and loads the return register
     - register stage
   * - 5006
     - The sector is written into the line buffer and marked fetched
     - register stage
   * - 5007
     - The merge choice register of pair 1 still holds sector 3 of the entry, whose grant is set
     - merge queued on its pair
   * - 5008
     - Sector 3 is written, and the merge choice register of pair 1 takes sector 7
     - register stage
   * - 5009
     - Pair 1 grants the merge
     - register stage
   * - 5010
     - Sector 7 is written, the last merge of entry 0
     - register stage
   * - 5011
     - Entry 0 is finished
     - register stage
   * - 5012
     - The op register takes the replay of the read
     - register stage
   * - 5013
     - The replay is taken into S0
     - register stage
   * - 5014
     - The op register takes the completion, and the slot is left empty for the second beat of the replay
     - register stage
   * - 5015
     - The completion is taken into S0
     - register stage
   * - 5016
     - S1 takes the completion
     - register stage
   * - 5017
     - S2 takes the completion
     - register stage
   * - 5018
     - The completion installs the line, keeps it pinned and hands it to entry 1 (OWN_WAIT), and entry 0 is
       free
     - register stage
   * - 5019
     - ``req_ready`` is set, and the completion passes E4, so entry 1 owns the line
     - register stage
   * - 5020
     - The read of tile 1a4319ac188 is accepted into S0, and the merge choice registers take the four
       sectors of entry 1
     - port transfer
   * - 5021
     - S1 takes the read, and all four pairs grant the merges of entry 1
     - register stage
   * - 5022
     - S2 takes the read, and the four written sectors of entry 1 reach the macros
     - register stage
   * - 5023
     - S2 allocates entry 0, whose claim finds a dirty victim (EVICT), and entry 1 is finished
     - register stage
   * - 5024
     - The request register takes the request of entry 0, and the op register the completion of entry 1
     - register stage
   * - 5025
     - The output register takes the request, and the completion of entry 1 is taken into S0
     - register stage
   * - 5026
     - The fill request of entry 0 is transferred
     - register stage
   * - 5028
     - The completion of entry 1 commits in S2, which unpins the line, and entry 1 is free
     - register stage
   * - 5029
     - ``req_ready`` is set, which the port's entry count had held low since 5021
     - register stage
   * - 5030
     - The write of tile 1a4319ac188 is accepted, and S2 places it in entry 1 behind entry 0 in 5033
     - entry count

The fill of a dirty victim does not wait for the writeback, because the fetch of a new tile needs no line. Its
handover follows later, when the writeback is accepted.

Window averages
---------------

Each step ends at an edge. A step without a wait takes the number of cycles in the second column, and the
waits that the summary finds are listed beside the ``test=miss_returns`` figure, in cycles per fill. Both
windows hold 256 fills.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 36

   * - step
     - register stages
     - miss_returns
     - miss_read_write
     - waits in miss_returns
   * - last return to last merge written
     - 4
     - 4.50
     - 4.14
     - 0.16 merge refused for the read of a replay, 0.34 behind another merge of its pair
   * - to entry finished
     - 1
     - 1.00
     - 1.00
     -
   * - to first replay taken into S0
     - 2
     - 2.41
     - 2.02
     - 0.27 empty slots (0.23 second beat, 0.04 tag write), 0.14 op register holding or preferring
       another op
   * - to completion taken into S0
     - 2
     - 3.39
     - 2.00
     - 0.92 op register holding or preferring another op, 0.43 empty slots, 0.04 slot given to the port
   * - to completion in S2, entry free
     - 3
     - 3.00
     - 3.00
     -
   * - to ``req_ready`` set with a free entry
     - 1
     - 2.33
     - 1.00
     - 0.85 empty slots (0.64 second beat, 0.21 tag write), 0.34 slots taken by other misses, 0.26
       internal op in the register, 0.01 entry count
   * - to next miss accepted
     - 1
     - 0.98
     - 1.00
     -
   * - to S2 allocating the entry
     - 3
     - 2.98
     - 3.00
     -
   * - to request register loaded
     - 1
     - 1.00
     - 1.00
     -
   * - to request transferred
     - 2
     - 2.00
     - 2.00
     -
   * - last return to request transferred
     - 20
     - 23.60
     - 20.17
     -

The steps add up to the bench's 23.6 cycles, over the same 256 fills. The bench truncates its figures to
one decimal, and the summary gives 70.05 and 46.45::

  miss returns: an entry fetched every 70.0 cycles, 46.4 of them from its request to its last return
  FILL TRACE turnaround 23.60 cycles over all 256 fills of the window, 0 of them counted apart
  FILL TRACE an entry requested every 70.05 cycles, 46.45 of them from its request to its last return

In ``test=miss_returns`` 33 fills had ``req_ready`` set at the edge that freed their entry, by the count of
another free entry, and 4 of their misses were accepted one cycle before the entry was freed. Those steps then count less than their register stages, which is why the port steps
average slightly below them. No bank conflict stalled S0 to S2 in either window, and the free waiter slots
never held the port.

Where the cycles go
-------------------

In ``test=miss_returns`` 20 of the 23.6 cycles are register stages. The waits come to 3.8 cycles, mostly for
S0 slots: empty slots after reads and replays of both halves and after tag writes cost 1.6, the single op
register, which serializes the replays and completions of two entries that finish together, costs 1.1,
internal ops and other misses ahead at the port 0.6, and the merges 0.5, while the fills whose miss was
accepted early save 0.2. In ``test=miss_read_write`` each tile holds a second entry for its write, so only
two entries fetch at a time, and a read's entry requests every 59.17 cycles, 39.00 to its last return and
20.17 of turnaround that is nearly all register stages, which gives a tile every 29.6 cycles.

Not checked
-----------

Only the RTL was traced, at one seed and one round trip. The summary splits the merge waits by the cycles in
which a pair refused a chosen merge of the entry and counts the rest as merges queued on the pair, so that
split is approximate, while the slot and port waits are taken from the conditions of each cycle. The run of
``test=miss_read_write`` prints 405.0 memory-side sectors per 1,000 cycles, where the specification's table
gives 404.6, and its tile figure of 33.7 agrees.

Release 1.3
-----------

In release 1.3 each fill entry has a retire slot. An entry hands its tile to the slot at the edge at which its
last merge wins its pair and is free from that edge on, while the slot replays the parked reads and runs the
completion (see the specification, Fills and Turnaround). The north request register loads straight from the
lowest entry with wanted sectors, or from S2 for the read that S2 allocates an entry for, so there is no issue
register. The turnaround therefore no longer holds the replays and the completion, and the specification
derives 7 cycles for it. The runs below trace the RTL of commit e5e7c6d, with seed 1 and the bench's round
trip of 32 cycles::

  make sim TEST=miss_returns SIM_EXTRA=tests/trace/zc_fill_trace.sv SIM_ARGS='+fill_trace_from=3018 +fill_trace_to=3042'
  make sim TEST=miss_read_write SIM_EXTRA=tests/trace/zc_fill_trace.sv SIM_ARGS='+fill_trace_from=5027 +fill_trace_to=5054'
  make fill-trace TRACE_TEST=miss_returns
  make fill-trace TRACE_TEST=miss_read_write

The tracer was rewritten for the new RTL. Its steps now end at the merge choice, the hand-over, the rise of
``req_ready``, the acceptance of the next miss, the allocation at S2, the load of the request register and the
transfer. The slot's replays and completion are summed on a line of their own. The bench's ``+trace`` plusarg
adds its own lines for requests, returns and beats. The target still fails when the log holds no summary, as
it did for ``TRACE_FROM=20 TRACE_TO=60``, a window of ``test=miss_returns`` in which no fill request closes a
turnaround::

  FILL TRACE no fill request closed a turnaround in the window
  no fill trace summary in build/trace/miss_returns_20.log

One entry of test=miss_returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entry 0 requested tile 0df6a794b88 in cycle 2988, receives its last sector in cycle 3027 and transfers its
next fill request, for tile 0df6a794b8c, in cycle 3034, 7 cycles later. Every step is a register stage.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - cycle
     - event
     - register stage or wait
   * - 3027
     - Sector 7, the last of entry 0, is at the pins and loads the return register
     - register stage
   * - 3028
     - The sector is written into the line buffer, and the merge choice register of pair 3 takes it from the
       return register
     - register stage
   * - 3029
     - Pair 3 loads its merge data register and grants the merge, entry 0 hands its tile to slot 0 and is
       free, and ``req_ready`` is set with entry 0 counted as free
     - register stage
   * - 3030
     - The merge is written into the macros, and read 236 of tile 0df6a794b8c, which names both halves, is
       accepted
     - register stage
   * - 3031
     - S0 holds the read
     - register stage
   * - 3032
     - S1 holds the read, and entry 0, the only free entry, takes its tile
     - register stage
   * - 3033
     - S2 allocates entry 0 and retags a clean way, and the request register loads the fill request
     - register stage
   * - 3034
     - The fill request of entry 0 is transferred
     - register stage

Slot 0 meanwhile holds read 232, which had parked in entry 0. The op register takes its replay at the end of
cycle 3030 and keeps it through 3031, the empty slot after read 236. The replay enters S0 in 3032, the
completion enters S0 in 3034 and commits in S2 in 3037, which frees the slot, and read 232 is answered in
cycles 3037 and 3038.

Entry 3, whose returns follow, shows the commonest wait. Its sectors 6 and 2 arrive last, in cycles 3036 and
3037, and both sit in pair 3. The merge choice register of pair 3 holds sector 6 through its grant in 3038 and
its write in 3039, so sector 2 is chosen one cycle late, entry 3 hands over in 3040 and its request leaves
in 3045, 8 cycles after its last return.

One tile of test=miss_read_write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile 0a755866b96 is read in all eight sectors (read 214, accepted in cycle 4991) and then written in its
lower half (accepted in 5003). The read parks in entry 0, which requests the tile in 4995 while the dirty
victim of its way is written back, and the write takes entry 1, placed behind entry 0 in 5006. Entry 0 owns
the line from 5013. It receives its last sector in cycle 5034 and transfers its next fill request, for tile
0a755866b98, in cycle 5041. Entry 1 hands over in 5048.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - cycle
     - event
     - register stage or wait
   * - 5034
     - Sector 7, the last of entry 0, is at the pins and loads the return register
     - register stage
   * - 5035
     - The merge choice register of pair 1 takes the sector from the return register
     - register stage
   * - 5036
     - Pair 1 grants the merge, entry 0 hands its tile to slot 0, which is closed because entry 1 waits
       behind it, and ``req_ready`` is set
     - register stage
   * - 5037
     - Read 216 of tile 0a755866b98 is accepted, and entry 1 now waits on slot 0
     - register stage
   * - 5038
     - S0 holds the read, and the op register holds the replay of read 214 through the empty slot after it
     - register stage
   * - 5039
     - S1 holds the read, and the replay enters S0
     - register stage
   * - 5040
     - S2 allocates entry 0, whose claim finds a dirty victim (EVICT), and the request register loads the
       fill request
     - register stage
   * - 5041
     - The fill request of entry 0 is transferred, and the completion of slot 0 enters S0
     - register stage
   * - 5044
     - The completion commits in S2. It installs the line, keeps it pinned and hands it to entry 1
       (OWN_WAIT), and slot 0 is free. Read 214 is answered in 5044 and 5045
     - slot
   * - 5045
     - The completion passes E4, so entry 1 owns the line from the end of the cycle
     - slot
   * - 5046
     - The merge choice registers take the four written sectors of entry 1
     - entry behind
   * - 5047
     - Pairs 0 to 2 grant their merges, and pair 3 refuses sector 1 for a writeback read of entry 0's victim
     - writeback read first
   * - 5048
     - Pair 3 grants sector 1, the last merge of entry 1, which hands the tile to slot 1, and ``req_ready``
       is set
     - entry behind
   * - 5049
     - The write of tile 0a755866b98 is accepted, and S2 places it in entry 1 behind entry 0 in 5052
     - entry behind

Slot 1 has no waiting reads. Its completion enters S0 in 5050 and commits in S2 in 5053, which unpins the line.
Each pair of entries, a read's and the write's behind it, thus finishes a tile every 46.22 cycles on average.

Window averages
~~~~~~~~~~~~~~~

A step without a wait takes the number of cycles in the second column. The waits are listed for
``test=miss_returns`` in cycles per fill. The window holds 257 fills of ``test=miss_returns`` and 256 of
``test=miss_read_write``, whose write entries fetch nothing and so close no turnaround.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 36

   * - step
     - register stages
     - miss_returns
     - miss_read_write
     - waits in miss_returns
   * - last return to last merge chosen
     - 1
     - 1.18
     - 1.18
     - 0.16 behind another merge of the pair, 0.02 merge refused for a replay's read
   * - to last merge winning, hand-over
     - 1
     - 1.00
     - 1.00
     - one cycle in the window, refused for a replay's read
   * - to ``req_ready`` set with a free entry
     - 0
     - 0.18
     - 0.04
     - 0.08 internal ops in the op register, 0.09 empty slots (0.05 second beat, 0.04 tag write), 0.01
       slots taken by other misses
   * - to next miss accepted
     - 1
     - 0.99
     - 1.00
     -
   * - to S2 allocating the entry
     - 3
     - 2.99
     - 3.00
     -
   * - to request register loaded
     - 0
     - 0.00
     - 0.00
     -
   * - to request transferred
     - 1
     - 1.00
     - 1.00
     -
   * - last return to request transferred
     - 7
     - 7.35
     - 7.22
     -

In ``test=miss_read_write`` the waits are 0.18 behind another merge of the pair and 0.04 at the port. The
steps add up to the bench's figure over the same 257 fills. The bench truncates its two figures to one
decimal, so their difference reads 7.4::

  miss returns: an entry fetched every 46.6 cycles, 39.2 of them from its request to its last return
  FILL TRACE turnaround 7.35 cycles over all 257 fills of the window, 0 of them counted apart
  FILL TRACE an entry requested every 46.62 cycles, 39.28 of them from its request to its last return

In 3 fills ``req_ready`` was already set by another free entry when the entry handed over, and in 2 of them the
miss was accepted one cycle before the hand-over, which is why the port steps average slightly below their
stages. No bank conflict stalled S0 to S2 in either run, and no turnaround waited for the count of free
entries or for the request register.

The slots take these times in cycles, off the turnaround.

=================================  ============  =======================  ==========================
Slot step                          miss_returns  miss_read_write, reads   miss_read_write, writes
=================================  ============  =======================  ==========================
Hand-over to first replay in S0    3.03          3.01
To completion in S0                2.05          2.00                     2.00
To completion in S2, slot free     3.00          3.00                     3.00
Hand-over to slot free             8.08          8.01                     5.00
=================================  ============  =======================  ==========================

Every slot with reads replayed exactly one, and no completion aborted.

Where the cycles go
~~~~~~~~~~~~~~~~~~~

Of the 7.35 cycles in ``test=miss_returns``, 7 are register stages, as the specification derives. The merges
add 0.18, mostly where the last two sectors of an entry sit in one pair, because a merge choice register is
busy for the cycle of the grant and the cycle of the write. The port adds 0.18 when entries hand over close
together and the internal ops of their slots take the S0 slots. With the shorter turnaround the entries fall
into step one behind the other, so an entry's returns wait only 0.28 cycles behind those of the others, against
7.4 in release 1.2. Four entries therefore return 32 sectors every 46.62 cycles.

In ``test=miss_read_write`` a read's entry is held from its allocation to its hand-over for 42 cycles and the
write's entry for another 42, and each waits 4 cycles free before the next tile takes it. The specification
derives 40.4 tiles and 485 sectors per 1,000 cycles from a tile holding entries for about 99 cycles. That
figure counts the write's entry from the read's request, but the write is allocated 11 cycles after it, so a
tile holds entries for 92 cycles and the run gives more.

=============================================  ===========  ===========
Figure, seed 1, round trip 32                  Release 1.2  Release 1.3
=============================================  ===========  ===========
Turnaround, ``test=miss_returns``              23.60        7.35
Entry period, ``test=miss_returns``            70.05        46.62
Request to last return, ``test=miss_returns``  46.45        39.28
Returns per 1,000 cycles                       456.0        686.0
Turnaround of a read's entry, read then write  20.17        7.22
Tiles per 1,000 cycles, read then write        33.7         43.2
Memory-side sectors per 1,000 cycles           405.0        518.2
=============================================  ===========  ===========

Not checked
~~~~~~~~~~~

Only the RTL was traced, at one seed and one round trip. The waits of the merge steps are taken from the first
pair that holds a sector of the entry back in each cycle, and the port waits from the first condition that
keeps ``req_ready`` low, so where two causes meet only one is counted.
