CI run time
===========

CI runs ``make ci`` on a clean clone. Until now its four parts ran one after the other: the sign-off
command's lock, design, bench, coverage and mutant groups, the flow through global placement with its
checks, the equivalence proof of the placed netlist, and the early sign-off of the placed design. Runs ci11
and ci11b took 24.5 and 27.7 minutes, against an aim of about 20. The 1.25 GHz grade adds three parts of
its own (its lock, design and bench groups, its flow through global placement with the floorplan check, and
its early sign-off), which would have brought a run in a row to about 28 minutes.

Parts alone
-----------

Each part was timed alone (runs ci12a to ci12j), with at most one sign-off run at a time, while other
layout runs used 8 to 12 threads of the machine. The times therefore move by a minute or more between
runs: the base's function groups took 18.5 minutes in ci11 and 13.2 in ci12a. The average is CPU time over
wall time. The last two columns are the same parts in run ci13, side by side.

==============================================  ======  =======  =====  =======  ==========  =========
Part                                            Run     Threads  Wall   Average  Threads in  Wall in
                                                        alone    (s)    threads  CI          ci13 (s)
==============================================  ======  =======  =====  =======  ==========  =========
Base function groups (with coverage, mutants)   ci12a   6        791    2.6      6           859
Base flow through global placement              ci12b   8        74     2.3      3           87
Base proof of the placed netlist                ci12c   1        34     1.2      1           43
Base early sign-off                             ci12f   6        206    3.1      3           531
Grade lock, design and bench groups             ci12h   6        260    1.2      3           319
Grade flow through global placement             ci12e   8        56     2.6      3           79
Grade early sign-off                            ci12j   6        253    3.2      3           555
Sum                                                              1,674
==============================================  ======  =======  =====  =======  ==========  =========

The base's function groups are the longest part by far and use few of their threads. The simulator builds
the bench and the coverage bench for about 5.5 minutes, two compilers each held up by one large file, and
then builds the mutant bench on one thread for about 4 minutes. Only the mutant runs at the end use about
five threads. The flows take a minute or two, synthesis included.

Structure
---------

``make ci`` now calls ``make -j4 -k`` on the parts, and the grade's parts run in a make of their own
configuration (``make ZC_CONFIG=1g25 ci-function ci-flow early``). The proof and the early sign-off wait
for the flow of their configuration, and the other parts start at once. The base's function groups keep
six threads and every other part runs on three, so the pinned counts of four parts add up to 15. Every part
runs to its end when another fails, and ``make ci`` then exits non-zero with the failing part's lines in
the log.

The base's netlist and placed DEF of ci13, made on 3 threads, are the same as those made on 8 in ci12b, so
the lower thread count of CI changes nothing that is checked. On three threads each early sign-off takes
about 9 minutes instead of 3.5 to 4, and the proof waits for a free slot until 5.4 minutes into the run.
Both still end well before the base's function groups, which run from the first second to the last.

Results
-------

=====  ===================  =====================================  ==========  ==============================
Run    Commit               Parts                                  Wall (min)  Result
=====  ===================  =====================================  ==========  ==============================
ci11   25207b5              base, four in a row                    24.5        pass
ci11b  1d1679b              base, four in a row                    27.7        pass
ci12   fb6e4e0 and change   base and grade, seven side by side     14.1        fail, grade early sign-off
ci13   2359bc2 and change   base and grade, seven side by side     14.4        pass
ci14   0ddebb4              base and grade, seven side by side     15.5        pass, beside run rel12
ci15   f6dbdf2              base and grade, seven side by side,    13.2        pass, beside run rec13b
                            and the fill engine's own bench
ci16   51cb6fe              as ci15                                14.0        pass, beside run rel13
=====  ===================  =====================================  ==========  ==============================

Both new runs were a clean clone with an empty build folder, run as ``.ci/run`` with an empty HOME. In
ci12 every part passed but the grade's early sign-off, which stopped in 16 s on its configuration::

  ERROR sdc          0 of 1 items passed, 0 s
          error run: each [[mode]] needs a name of its own and its sdc files

The grade's configuration took the modes of the common settings as well as its own. Commit e75ae56 gives
each configuration its own modes, and ci13 passed with every sign-off run at SIGNOFF PARTIAL and the proof
EQUIVALENT. The grade's early sign-off of ci12j was run on a configuration with its own modes alone, as that
commit later made it.

The grade's flow also failed alone at first (ci12d, on ba1b3a9), on the floorplan check of the arbiter
spare clusters of pairs 1 and 2, which lay 15.7 to 18.6 um from their arbiters against a limit of 15 um.
Commit 182aa6e puts a cluster beside each arbiter register where they lie more than 20 um apart, and
ci12e was timed with that change.

Run ci14 checked the committed state on a clean clone at the lowest scheduling priority, while the release
run rel12 held two sign-off runs on 12 threads, and passed in 15.5 minutes.

Release 1.3 adds the fill engine's own bench (``make fill-bench``, 17 cases) as an eighth part. Run ci15
checked commit f6dbdf2 on a clean clone with an empty HOME, as ``.ci/run``, at scheduling priority 15,
while the record run rec13b held two layout and sign-off runs on 12 threads. It passed in 13.2 minutes: the
17 cases of the fill bench, the four sign-off runs at SIGNOFF PARTIAL and the proof EQUIVALENT. The base's
function groups again ran from the first minute to the last (the mutant group ended at 792 s). In this
run the lock group of the base's function run found no locked files and was not applicable, because they
were put in place beside the clone a few seconds after the run had started. The grade's runs, which
started later, compared them and passed.

Run ci16 checked commit 51cb6fe, the state after the record runs, in the same way at scheduling priority 19,
while the release run rel13 held two layout and sign-off runs on 12 threads. It passed in 14.0 minutes,
with the lock group passing in every sign-off run.

The repairs after release 1.3 add ``make bench-sizes`` (the hit-stream and recompression cases at 4 and 12
fill entries in both revisions, eight simulations) as a ninth part. Run ci1 ran ``make ci`` in the working
tree in 14.0 minutes and passed. Run ci17 checked commit 47b7d90 on a clean clone with an empty HOME, as
``.ci/run``, while the grade's record run rec14g held a sign-off on six threads. It passed in 14.3 minutes,
with the eight cases of ``make bench-sizes``, the 17 of the fill bench, the four sign-off runs at SIGNOFF
PARTIAL and the proof EQUIVALENT. The mutant group of the base's function run ended at 855 s.

The repairs of the narrowing add the narrowing cases to ``make bench-sizes`` (twelve simulations) and join
them to a sign-off bench run. Run ci18 checked commit 7eb93eb on a clean clone with an empty HOME, as
``.ci/run``, after the record run rec15 had ended, with nothing else running. It passed in 25.7 minutes,
with the twelve cases of ``make bench-sizes``, the 17 of the fill bench, the four sign-off runs at SIGNOFF
PARTIAL and the proof EQUIVALENT. The mutant group of the base's function run ended at 1,538 s, against 855
s in ci17, and it is now the part that sets the time.

The case of a read parked behind a chained entry joins the narrowing group. Run ci19 checked commit 7c5f7ed
on a clean clone with an empty HOME, as ``.ci/run``, after the record run rec16 had ended, with only short
simulations beside it. It passed in 29.1 minutes, with the twelve cases of ``make bench-sizes``, the 17 of
the fill bench, the four sign-off runs at SIGNOFF PARTIAL and the proof EQUIVALENT. The mutant group of the
base's function run ended at 1,741 s and again set the time.
