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
