Second revision, function
=========================

The patch ``eco/girvan_zc_eco.patch`` was applied to a copy of the sources by ``make eco-src`` and run in
the simulator with ``make eco-sim``, which binds the arbiter checker ``tb/zc_arbiter_peek.sv`` into every
pair. All twelve existing runs and the four new cases pass on the patched RTL, and the checker found no
cycle in which a pair's count, grants or refusal differ from the rule. The hit latency check of the
testbench was active in every run. The workload still gives 4,000 sectors per 1,000 cycles.

====================  ======  =============  ==================
Run (``+test=``)      Result  Writes taken   Late hit beats
====================  ======  =============  ==================
workload              pass    0              0
random, seeds 1 to 4  pass    0, 0, 4, 2     3, 9, 12, 3
reset_clk             pass    0              0
reset_ring            pass    0              0
ring                  pass    0              0
races                 pass    0              0
full_read             pass    0              0
protocol              pass    0              0
replacement           pass    0              0
merge_over_write      pass    4              8
merge_behind_read     pass    3              12
merge_reset           pass    7              12
merge_held_write      pass    4              8
====================  ======  =============  ==================

Random seeds 5 to 64 also pass with the checker, with 43 writes taken in all. No run reached the case in
which an urgent merge yields because its data is forwarded through S3.

The sign-off command ran the revision's bench and coverage in Verilator, from
``signoff/girvan_zc_eco.toml`` on the generated ``build/eco/src/design.json``, in which ``full_read`` runs
with ``+arbiter`` and so also runs the four cases::

  PASS  bench        16 of 16 items passed, 132 s
  PASS  coverage     3 of 3 items passed, 134 s
  lines 99.541 % (at least 90), 1085 of 1090 covered
  branches 99.121 % (at least 90), 451 of 455 covered

Its lock and design checks pass too. The mutant and gate simulation checks were not run.

Both revisions were also synthesized, outside the flow, to run the cases on a netlist. The base gives
58,715 cells with 19,909 registers and the revision 58,723 cells with 19,917 registers, the eight new
ones kept under the names ``g_pair[N].u_pair.merge_refusals``. On the revision's netlist the twelve
existing runs and ``+test=arbiter`` pass at the ports. These counts come from a whole new synthesis and
say nothing about the cells that the ECO will add.

Seen to fail
------------

On the unpatched RTL and on the base netlist each of the four cases fails, because the merge waits
until the stream ends and the parked read is not answered in time::

  merge over write: read of tile 11832c95344, returned at cycle 489, answered at cycle -1, stream taken until cycle 597

Eight copies of the patched RTL with a changed rule were run through the four cases, with the checker and
without it, as a netlist run would be.

=====================================  ====================  ==============================
Changed rule                           With the checker      Ports only
=====================================  ====================  ==============================
urgent after one refusal               all four fail         all pass
urgent after three refusals            all four fail         all pass
hit read clears the count              all four fail         all four fail
urgent merge wins over a hit read      all four fail         all four fail (read data)
taken write not refused                all four fail         merge_held_write fails
taken write granted as well            all four fail         all pass
count without reset                    merge_reset fails     all pass
no guard on forwarded data             all pass              all pass
=====================================  ====================  ==============================

The port checks see whether the merge gets in and whether the data is right, not the exact count. A
granted taken write, with the merge writing the same row, changes no data, because the write is still
held and written again. A count without reset cannot show at the ports, because the fill engine drops its
merges in reset. The forward guard has no case that reaches it.

Forwarded merge data
--------------------

``+test=merge_forward`` was added to reach the yield of an urgent merge whose data is forwarded through S3
(checker event 5). It runs alone, with ``make eco-sim TEST=merge_forward SEED=1``, and fails in every run::

  arbiter peek: urgent merge takes the pair from a depth-test write: 4 cycles, first at 744
  arbiter peek: urgent merge yields to a held write while its data is forwarded: 0 cycles, first at -1
  BENCH FAIL at cycle 3303: arbiter peek: urgent merge yields to a held write while its data is forwarded never seen

Each round sets up the three parts of the event on pair 0. The merge is urgent behind reads of both halves
of a resident tile, a writeback read of a dirty victim is refused by the same reads and retried every other
cycle, and the depth-test write is followed by a write to the merging tile. A cycle trace of pair 0 (the
depth-test write in S2 at cycle t) shows the two phases of the retries:

=====  ==============================  ==========================  ==========================  ============
Round  S2 in cycle t-1                 Pair 0 in cycle t-1         Pair 0 in cycle t           Second write
                                                                                               in S2
=====  ==============================  ==========================  ==========================  ============
0, 2   second beat of the last read    read, writeback refused     urgent merge takes write    t+4
1, 3   empty                           writeback read              urgent merge takes write    t+3
=====  ==============================  ==========================  ==========================  ============

In neither phase does the second write reach S2 in the stall cycle, and in neither does the writeback read
refuse the write at t. The reason lies in the port's count of fill entries (see the specification's known
weaknesses). The merging entry and the victim's entry are both busy, so two requests are accepted in
consecutive cycles only when the two slots ahead of the first hold no request. The second write therefore
comes later, or the slot ahead of the depth-test write gives pair 0 away. The only filler that keeps both
working is the second beat of a replay, and the replay of the merging entry is followed by its completion
operation, which takes the slot meant for the second write.

The forward guard was then dropped from a scratch copy of the patched RTL, so that an urgent merge takes
any write. With that RTL every run below gives the same result as with the real one: the twelve bench runs
pass, and ``merge_forward`` fails at cycle 3303 with the same message. No run tells the two rules apart,
which matches the earlier row "no guard on forwarded data" above.

=========================================  ======================  ======================
Run (``make eco-sim TEST=...``, seed 1)    Patched RTL             Without the guard
=========================================  ======================  ======================
workload                                   pass                    pass
random ``+seeds=4``                        pass                    pass
miss_bandwidth                             pass                    pass
reset_clk                                  pass                    pass
reset_ring                                 pass                    pass
ring                                       pass                    pass
races                                      pass                    pass
full_read ``+arbiter``                     pass                    pass
protocol                                   pass                    pass
replacement                                pass                    pass
writeback                                  pass                    pass
writeback_random ``+seeds=4``              pass                    pass
merge_forward                              fail (event 5 unseen)   fail (event 5 unseen)
=========================================  ======================  ======================

In these runs the simulator still exited with 0 after ``BENCH FAIL``, because the testbench raised ``$error``
only for the review cases, so a failed run showed only in its output. The testbench now ends every failed
run with ``$fatal``, and ``make eco-sim TEST=merge_forward`` stops with a non-zero status.

On the RTL of release 1.3
-------------------------

The retire slots of release 1.3 change when a fill entry frees, so the case was run again on the patched RTL
of commit eca30bf (``make eco-sim TEST=merge_forward``, seed 1). It fails as before: in four rounds an urgent
merge takes a pair from a depth-test write 4 times and a hit read wins over an urgent merge 182 times, but the
yield of an urgent merge whose data is forwarded is never seen, and the bench stops at cycle 3261 with that
message. The slot ahead of the depth-test write is still empty or given to the merge or the writeback read,
so the change does not make the case reachable, and the row merge_forward stays in ``signoff/pending``. The
revision's twelve bench runs pass on the same RTL (the revision's sign-off bench, run rec13).
