Lane beat rate
==============

The first complete lane matched the reference model on every case of its
unit harness, but the top-level testbench failed its ``rate`` and
``backpressure`` runs, and the workload measured 3902 tokens per 1,000
cycles against the required 4500::

  FAIL  bench        10 of 12 items passed, 69 s
          fail run/test=backpressure: BENCH FAIL backpressure: 30-token burst took 35 cycles at the ingest port
          fail run/test=rate: BENCH FAIL rate: case rate_warm lane 0 took 910 cycles for 35 records, expected 280
  figures: bench_tokens_per_kcycle=3902

Cause
-----

The field stage sent one parser event a cycle and the stack took one event
a cycle. An event was a bracket, a key, a value start or a further chunk, so
a flat pair such as ``,"k12":"abcdefg"`` took two cycles and the nested
record ``{"a":{"b7":12}}`` seven. The lane's token register also waited a
cycle for a credit that had just arrived, and the crossbar's credit loop is
five cycles, so four credits carried only four tokens in five cycles.

Fix
---

- The field stage now finds the first four items after its cursor at once
  and cuts the beat into steps. A step joins a key with the open or value
  start after it, a value with up to two closing brackets, and the end of a
  carried value with the next key and value start.
- The stack executes a step in one cycle. A close after a value pops at once
  when no leaf of its range is clear.
- The token register spends a credit in the cycle it arrives.

Results
-------

Measured with the unit harness (cycles include pipeline fill) and the
top-level testbench, on the working tree that became commit ``1f3bdaf``.

==================================  ===========  ==========
Measure                             Before       After
==================================  ===========  ==========
flat pairs, cycles a beat           2.18         1.23
nested records, cycles a beat       7.08         2.11
workload, tokens per 1,000 cycles   3902         4778
``rate_warm``, cycles a record      26           10 (bound 8)
``rate_cold``, cycles a record      42           17 (bound 17)
``rate_probe``, cycles a record     56           45 (bound 45)
30-token burst, cycles              35           30
partition cells (synthesis)         26,198       29,726
==================================  ===========  ==========

Nested records
--------------

``rate_warm`` still took 10 cycles a record. Its records start with
``{"r":{`` and a key in one beat, which was two steps, and the second close
at the record's end waited a cycle because the root has several leaves.

- The field stage now takes a record brace, a key and its open brace, and a
  second key with the start of a value that runs past the beat, as one step.
  Both keys go into the key queue together, which now takes two a cycle.
- The lookup cache keeps a flop for each pair of entries that says whether
  one entry's parent is the node that the other opens. The second key then
  hits by a hash compare and an AND-OR, and the stack pushes both levels.
- A second close pops in the same step when no leaf of the outer object is
  still clear.

The new step is chosen last in the field stage's decision, because its test
settles last. Three earlier arrangements estimated -82, -108 and -42 ps.

==================================  ===========  ==========
Measure                             Before       After
==================================  ===========  ==========
``rate_warm``, cycles a record      10           8 (bound 8)
``rate_cold``, cycles a record      17           17 (bound 17)
``rate_probe``, cycles a record     45           45 (bound 45)
workload, tokens per 1,000 cycles   4778         4778
partition cells (synthesis)         29,726       34,098
slack estimate at synthesis         -4.7 ps      -18.4 ps
==================================  ===========  ==========

The unit harness (52 cases) and the four-state reset check pass, and every
run of the top-level testbench passes. None of the harness's cases aims at
the new step, so it was also compared with the model on 400 documents
written for it and 600 random cases, outside the repository.

Shapes that still miss
----------------------

The requirements ask for one beat a cycle while each beat yields at most one
token. The plan's rate condition is narrower, because a beat must also hold
one step and need at most one trie read beyond its cache hits. A beat of at
most one token therefore still takes more than a cycle when it holds two
steps, when its key misses the cache and is stored past its home, when an
unknown key misses the cache behind valid entries, and when it carries
chunks of a skipped value. ``make lane-shapes`` times each shape in the
lane's unit harness (``tests/throughput/README.rst``). The figures below
come from commit ``10dae28``, whose RTL is that of release 1.4. On the RTL
of release 1.5, with the lane cost mends, ``make lane-shapes`` at
``8c5b9ea`` gave every figure again, and so did the run at ``dab66a4``,
with the chunk rest mend below.

===============  =====================================================  ======
Shape            Each beat                                              Beats
                                                                        a cycle
===============  =====================================================  ======
``nested_warm``  ``{"a":{"b7":12}}`` and a space, both keys cached      0.500
``flat_warm``    one key and a 7-byte string, 8 keys cached             1.000
``miss_d0``      one key and a 7-byte string, 16 keys missing the       1.000
                 cache, each at its home
``miss_d1``      the same, each key one place past its home             0.500
``miss_d2``      two places past its home                               0.333
``miss_d3``      three places past its home                             0.250
``unknown_d0``   one unknown key and a 7-byte string, 16 keys missing   1.000
                 the cache, nothing at the home
``unknown_d1``   the same behind one entry                              0.500
``unknown_d2``   behind two entries                                     0.333
``unknown_d3``   behind three entries                                   0.250
``skip_string``  records of 11 beats, a known key and then an unknown   0.524
                 key whose 150-byte string is skipped
===============  =====================================================  ======

Each figure is the difference of 256 beats (264 for the skipped string)
between two bursts over the difference in cycles to their last tokens, and
the same ratio to their last beats agreed in every shape. The tokens and
skip events of every run equalled the model's. The last lines of the run
were::

  unknown_d3   one unknown key and value a beat, 16 keys, behind 3 entries                 256   1024    0.250    0.250    1.000  MISS
  skip_string  a known key, then an unknown key with a 150-byte string                     264    504    0.524    0.524    1.000  MISS
  lane-shapes: 11 shapes measured, 8 below one beat a cycle (listed misses)

The nested record holds two steps, the record brace with its key and open
brace, then the inner key and its value with both closes, so it takes two
cycles as the plan states. A key d places past its home and an unknown key
behind d entries each take d + 1 trie reads, one cycle each, so the lane
moves at 1/(d + 1) beats a cycle. The skipped string yields no token but
still passes the field stage one chunk a cycle, so each record of 11 beats
takes 21 cycles. The three controls (cached keys, and misses with nothing
ahead of the key) move at one beat a cycle.

The run was seen to fail on bad harness output. With
``LANE_SHAPES_FAULT=missing`` it printed ``FAIL nested_warm: the harness
left no output``, with ``LANE_SHAPES_FAULT=unparsed`` it printed ``FAIL
nested_warm: unparsed line 'burst of nothing'``, and both ended with
``lane-shapes: FAIL, 1 of 11 shapes not measured`` and exit code 1.

Value pieces
------------

The field stage took one piece of a value's bytes in the beat a cycle. When
a chunk filled and its value went on in the beat, the step sent the full
chunk and left the cursor on the rest. Where that rest ran past the beat,
the next cycle loaded it into the chunk register and sent nothing. A beat
whose end fell inside a chunk of a value so cost one cycle more than its
steps, although the plan's rate condition makes a piece of a chunk still
filling at the beat's end no step. Flat records of a key and a 9-byte
string over two beats, one token a beat, moved at 0.666 beats a cycle at
``CHUNK_BYTES`` 8, and a beat full of a skipped string took three cycles
where its chunks give two.

Commit ``93080dd`` loads that rest into the chunk register in the cycle
that sends the full chunk, both where the value goes on from the beat start
and where it starts after a key, when the rest runs past the beat and holds
at most a chunk. The rest is the upper half of the window that each path's
shifter already forms.

Twelve cases of the lane's unit harness time such beats against the rate
condition with no slack (``tests/unit/lane/README.rst``). On the RTL of
``8f6175d`` each failed; at ``93080dd`` each meets its last-token bound
exactly, in both simulators. Those whose string is known, in cycles to the
last token:

=========================  =====  ======  =====
Case                       Bound  Before  After
=========================  =====  ======  =====
``cost_piece``             70     101     70
``cost_piece_4_5`` to _7   38     53      38
``cost_string_off``        90     125     90
``cost_string_edge``       90     93      90
``cost_string_off_4``      166    201     166
``cost_string_edge_4``     166    169     166
=========================  =====  ======  =====

The skipped strings were timed with ``make lane-shapes`` in records
``{"kkk":1,"U":"..."}`` of 11 beats, whose unknown key of 1 to 8 bytes
starts the 150-byte string at bytes 14 to 21, so at every byte of a chunk.
Before is the shapes run of ``dab66a4`` on the RTL of ``8f6175d`` and
After the run at ``dab66a4``:

=====================================  ============  ======  =====
Start of the string                    CHUNK_BYTES   Before  After
=====================================  ============  ======  =====
byte 0 of a beat                       8             0.500   0.524
any other byte                         8             0.367   0.524
byte 0 of a beat, or byte 4            4             0.268   0.275
any other byte                         4             0.224   0.275
=====================================  ============  ======  =====

Each figure is beats a cycle, 264 beats over the difference in cycles to
the last token of two bursts, as above. A record then takes 21 cycles at
``CHUNK_BYTES`` 8 and 40 at 4: two steps in its first beat and one for
each chunk of the string, which is the plan's rule that a skipped value's
chunks pass one a cycle. The last lines of the run at ``dab66a4`` were::

  skip_21_c8   a known key, then a skipped 150-byte string from byte 21 (5 of its beat, 5 of a chunk)       8    264    504    0.524    0.524    1.000  MISS
  skip_14_c4   a known key, then a skipped 150-byte string from byte 14 (14 of its beat, 2 of a chunk)      4    264    960    0.275    0.275    1.000  MISS
  skip_21_c4   a known key, then a skipped 150-byte string from byte 21 (5 of its beat, 1 of a chunk)       4    264    960    0.275    0.275    1.000  MISS
  lane-shapes: 27 shapes measured, 24 below one beat a cycle (listed misses)

Cluster throughput on placed schemas
------------------------------------

The workload case's 64 keys are drawn so that each sits at its home address,
so none of its lookups pays a probe. ``make placed-workload`` runs the same
testbench run, ``+test=workload``, on schemas of 160 top-level leaves with
three-character keys, each placed at the first free address from its home
under hash byte 0. The records give one key and a 7-byte string a beat over
all 160 columns, on all eight lanes. Every run below passed the testbench's
token checks and ended with ``BENCH PASS``, at commit ``10dae28``.

======  =====  ===========  =====  =========  ==========
Seed    Draws  Keys at      Worst  Reads a    Tokens per
               home                key        1,000 cycles
======  =====  ===========  =====  =========  ==========
1       6      119 of 160   6      1.506      4,567
2       12     113 of 160   7      1.550      4,524
3       1      115 of 160   5      1.562      4,525
4       1      106 of 160   7      1.762      4,257
5       7      108 of 160   7      1.750      4,281
6       1      106 of 160   7      1.681      4,388
7       19     113 of 160   6      1.606      4,452
8       7      118 of 160   7      1.512      4,524
9       21     117 of 160   5      1.544      4,512
10      13     109 of 160   6      1.506      4,585
11      3      116 of 160   5      1.456      4,591
12      1      111 of 160   6      1.556      4,491
13      9      117 of 160   6      1.525      4,529
14      1      109 of 160   5      1.637      4,430
15      4      112 of 160   4      1.438      4,650
16      4      113 of 160   7      1.494      4,589
======  =====  ===========  =====  =========  ==========

Over the sixteen seeds the cluster gave 4,257 to 4,650 tokens per 1,000
cycles, 4,493 on average, and six seeds fall under the required 4,500. The
workload case of ``tests/cases/`` gave 4,778 in the same run. Every key
misses the eight-entry cache, because each record writes all 160 keys, so
each key costs its displacement in extra cycles. The seeds with the most
reads a key give the lowest figures. The requirement of 4.5 tokens a cycle
is therefore shown for a schema whose keys sit at home, and it fails on six
of sixteen schemas that software can place.

``Draws`` counts the draws of 160 keys that the seed took before every key
landed within eight places of its home. The redrawn schemas were refused
for a probe of eight or more, so the measured set leans to short probes.

With ``PLACED_FAULT=header`` seed 1's case lost its beat header, and the run
printed ``FAIL ... BENCH FAIL workload: no beat data for case workload`` for
that seed, then ``placed-workload: FAIL, 1 of 17 runs gave no figure`` with
exit code 1.

The ``--record`` runs of ``61347f4`` and ``ac743d8``, on the RTL of
releases 1.5 and 1.6, gave every seed's figure again. The row
``lane_rate_10dae28`` of ``runs/runs.csv`` stands for these runs. Its
columns hold timing and layout figures only, so the figures are given here.

Not measured
~~~~~~~~~~~~

- The other costs of the rate condition at the lane (nulls, a second close
  in a step, ``tlast`` beats that leave a record open) and the placed
  workload's records with keys left out, whose nulls cost a cycle each.
- Hash bytes 1 and 2, and the model's own placement (``model/trie.py``),
  which picks the hash byte and orders each cluster to shorten probes.
- Schemas with objects or arrays, and the placed workload on the routed
  netlists.
