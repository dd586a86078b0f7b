Surviving mutants
=================

The last sign-off mutant draw left five survivors at the top (27 of 30 over
all modules and 18 of 20 in control caught) and six at the partition (27 of
30 and 17 of 20). Both bars were met, but every survivor needed a better
test or a written reason. We ran the draw again on the
working tree of this record, with the same seed, at both levels::

  signoff run signoff/shr_top.toml --only mutants --out build/mut_top
  signoff run signoff/shr_lane.toml --only mutants --out build/mut_lane

The partition draws its mutants in ``shr_lane`` and runs them in the
top-level testbench, where all eight lanes take the mutated module.

Results
-------

==================================  ===============  ===============
Draw                                Before           After
==================================  ===============  ===============
top, all modules                    27 of 30         29 of 30
top, control                        18 of 20         20 of 20
partition, all modules              27 of 30         30 of 30
partition, control                  17 of 20         18 of 20
==================================  ===============  ===============

With no mutant on, all eight runs of the testbench pass at both levels
(``signoff run signoff/shr_top.toml --only lock,design,bench`` and the
same with ``signoff/shr_lane.toml``). On the final tree they took 36.6 s
and 34.2 s of simulation in all, against the 40 s allowed, for 174,833
cycles. The time depends on the machine's load: one earlier run of the
partition's bench, before the last two cuts below, took 43.4 s. The
``parse`` run grew from 43,125 cycles and 8.0 s (with the unfinished cases
and none of the new ones) to 62,360 cycles and 11.6 s, and its watchdog
from 120,000 to 200,000 ns. Coverage of the RTL by all runs on the final
tree (``signoff run signoff/shr_top.toml --only coverage --out build/cov``)
is 99.6% of lines (1645 of 1651) and 99.1% of branches (666 of 672).

Survivors
---------

Each row names the draw, the mutant's number in ``mutants.csv`` and what
now answers it. "Killed" means the run named failed with the mutant on in
the draws above.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Draw, number
     - Mutant
     - Answer
   * - top all, 1
     - ``lane_stack.sv:161``, ``8'(leaf) <= last`` stuck at 0 for leaf
       232 in ``u_lane_2.u_stack.root_clear_bits``
     - Killed by ``test=parse``, case ``parse_range_clear``: ``lane 2 leaf
       232 got rep 0 def 1 len 3 ... expected rep 0 def 0 len 0`` (the
       record that leaves out leaf 232 lost its null).
   * - top all, 21
     - ``rf_32x46.sv:12``, ``clk`` inverted at pin ``wclk`` of
       ``u_lane_5.u_tail.u_macro``
     - Equivalent, see below. Still a survivor in the draw.
   * - top all, 29
     - ``lane_fields.sv:440``, ``follow_array`` stuck at 0 in
       ``nest_shape``
     - Killed by ``test=parse``, case ``parse_shapes``: ``lane 2 leaf 5 got
       rep 0 def 0 len 0 ... expected rep 0 def 1 len 1`` (a colon inside an
       array in a record's opening beat).
   * - top control, 96
     - ``lane_stack.sv:290``, ``close_from <= {1'b0, close_last}`` stuck at
       0 in ``u_lane_7.u_stack.null_found``
     - Killed by ``test=parse``, case ``parse_shapes``: ``lane 7 leaf 5 got
       rep 0 def 1 len 8 ... expected rep 0 def 0 len 0`` (a key repeated
       after its empty array).
   * - top control, 104
     - ``lane_lookup.sv:245``, ``parent_match && cache_valid[target]`` stuck
       at 1 in ``u_lane_7.u_lookup.second_match``
     - Killed by ``test=parse``, case ``parse_link``: ``lane 7 leaf 4 got
       rep 0 def 2 len 8 ... expected rep 0 def 0 len 0``.
   * - partition all, 5
     - ``lane_lookup.sv:243``, ``head_match[source] &&
       cache_link[source][target]`` stuck at 1 in ``second_match``
     - Killed by ``test=parse``, case ``parse_link``: ``lane 5 leaf 0 got
       rep 0 def 2 len 8 ... expected rep 0 def 0 len 0``.
   * - partition all, 18
     - ``lane_stack.sv:161``, ``8'(leaf) <= last`` stuck at 0 for leaf 240
       in ``clear_mask``
     - Killed by ``test=parse``, case ``parse_wide``: ``lane 6 leaf 240 got
       rep 0 def 3 len 2 ... expected rep 1 def 3 len 2`` (a second element
       of the array of objects).
   * - partition all, 29
     - ``lane_stack.sv:161``, bit 1 of the constant inverted for leaf 115
       in the record's ``clear_mask``
     - Killed by ``test=parse``, case ``parse_range_outside``: ``unexpected
       token lane 4 leaf 115``.
   * - partition control, 92
     - ``lane_lookup.sv:288``, ``active & (flight_state == TRIE_IDLE) &
       key0_valid`` stuck at 0 in ``second_cached``
     - Killed in the lane's unit harness by the four ``rate_*`` cases, for
       example ``rate_strings``: ``burst 1 took 67 cycles to its last
       token (bound 66)``. The draw was not run again and runs the
       top-level testbench, which has no such check, so it still counts
       the mutant as a survivor. See below.
   * - partition control, 98
     - ``lane_lookup.sv:467``, ``flight_ends`` inverted for the write of
       ``cache_link[cache_replace][6]``
     - Killed by ``test=parse``, case ``parse_link``: ``lane 5 leaf 6 got
       rep 0 def 2 len 8 ... expected rep 0 def 0 len 0``.
   * - partition control, 102
     - ``lane_stack.sv:406``, ``state == STACK_RUN`` stuck at 1 in
       ``begin_close``
     - Equivalent, see below. Still a survivor in the draw.

New and stronger tests
----------------------

All of them are in ``test=parse``. The cases are described in the
testbench cases' README.

- ``parse_range_clear`` (new) writes every leaf of a root of 241 leaves but
  one of 224 to 239, and then closes ``tail`` and the record in one step.
  Mutant 1 dropped the null of leaf 232, because the double close saw no
  other clear leaf.
- ``parse_range_outside`` (new) applies CONFIG.last_leaf 114 with leaves 115
  to 119 at the top level. With mutant 29 of the partition the record open
  cleared leaf 115 as well, and its second value was sent instead of
  skipped.
- ``parse_wide`` and ``parse_link`` were left unfinished in the working
  tree and are now finished and run. ``parse_wide`` gives arrays of objects
  among leaves 234 to 244, and its second elements caught mutant 18 of the
  partition. ``parse_link`` caught mutant 104 of the top and 5 of the
  partition in the form it was left in (a first draw of both levels on
  that tree), and was extended for mutant 98 (below).
- ``parse_shapes`` has two more documents. A key repeated after its empty
  array must be skipped, because the array's nulls set the written bits.
  Mutant 96 left the bits clear, so the repeat was taken. A colon inside
  an array in the opening beat made mutant 29 of the top take the beat as a
  two-key step.

After the draws, two cases were cut to save simulation time:
``parse_range_clear`` from sixteen records a lane to eight, and the random
part of ``parse_link`` from 40 records a lane to 20. The runs of mutants 1
and 104 of the top and 5 and 98 of the partition were then repeated with
the draws' own binaries (as in ``build/mut_top/mutants/runs/NUMBER.log.cmd``),
and each still failed in ``test=parse`` at the same case. The draws
themselves were not run again.

Mutant 98 turns the write of one link bit (from the new entry to entry 6)
from the cycle in which a lookup ends into every other cycle, so the bit
takes the read data of the lookup before. The random records of
``parse_link`` did not meet that. Each lane now starts with a block for
each cache entry that reads object X from the trie while a key of X sits
in the entry, reads object Y a few cycles later, and then opens Y with a
key of the same name in one beat. The generator follows the cache's
replacement order and checks it against the model's lookups. Blank beats
separate the records of a block, because a key that hits an entry in the
cycle it is replaced did not move the order as the model does.

The top's mutant 29 shows only on input outside the JSON grammar, which the
specification leaves to the implementation. The lane and the model agree
there, so the testbench holds the lane to the model's tokens. A later change
of either on such input will need the case changed with it.

Equivalent mutants
------------------

These change no output of the design, argued from the RTL. The draw did
not prove them. Its proof cuts out instances such as the tail macro and the
event queue, and at the top it noted that survivors were not tried for
differences that no output uses, because the design is too large.

Top 21. The tail macro writes on the falling edge instead of the rising
one. Its write port (``tail_wen``, ``tail_waddr``, ``tail_wdata``) is
driven from flops on the rising edge, so the falling edge writes the same
word to the same address half a cycle early. Only a read on the next rising
edge of the address being written can differ. It then gives the new word
instead of the old one. That read is used in two ways:

- A token read (``tok_valid`` and accepted) at that edge lands in stage 1,
  and the write is then in stage 3 with the same column, so
  ``forward_s3`` (or ``forward_s2`` or the held tail) replaces the read
  data, and ``read_next_sequence`` is only used without forwarding.
- A flush scan read never meets a write of its own address. The scan starts
  only with stages 2 and 3 empty, and during the scan stage 2 holds only the
  scan entry of a column read two cycles earlier.

The tail clear writes before any token is accepted (``tok_ready`` is low
while ``clearing``). So the mutant changes no output.

Partition 102. ``begin_close`` is used only in the ``STACK_UNWIND`` state,
where it is ``level != 0`` as written. With the mutant it also holds at
level 0 when ``close_pending`` is set or the head event is a close.
``close_pending`` is set only by a value step in ``STACK_RUN``, and cleared
by the next ``STACK_RUN`` cycle, which carries out the pending close before
any event, so an unwind never starts while it is set. The event after a
fail is the first event of the next document, because the field stage
discards the rest of the document after a fail. A document's first event
always opens the record (an open, or a value, key or open step with the
record bit) or is a fail, because a byte at depth 0 other than white space
and ``{`` fails the document. So no close can be the head event in an
unwind, and the mutant changes no output.

Open
----

Partition 92 stops the second key of a two-key step from being taken from
the cache beside the first, so the second key is resolved a cycle later as
the next head. The results and their order do not change, only when they
arrive.

A first attempt in ``test=rate`` sent eight records of a nested object with
warm keys and eight flat records of the same bytes through each lane, and
compared the cycles from the eighth record's first beat to its page on the
egress. The unmutated design already gave 20 cycles for the nested records
against 19 for the flat ones, and in the lane's unit harness the mutant did
not move the last token of such a stream (24 cycles with and without it).
That check was removed.

The lane's unit harness now has four ``rate_*`` cases, described in its
README. Each sends a burst of warm nested records to an idle lane, laid out
so that every beat is one step. A record's first beat is the two-key step,
each middle beat ends a value and starts the next key's value, and the last
beat ends the last value and closes the record. A case fails unless every
record takes the two-key step, the last of N beats is offered within N - 1
cycles of the first, and the last token reaches the crossbar port within
N + 6 cycles. The 6 is the count of registers between the ingest and
crossbar ports (seven) less one. It comes from the pipeline, not from the
mutant's figures. We ran ``make unit-lane`` and ``make unit-lane
LANE_SIM=four-state``, each on the RTL and with
``LANE_PATCH=tests/unit/lane/mutant_92.patch``, which applies the mutant to
a copy of ``rtl/`` in the build folder:

====================  =====  ===============  ===============  =====
Case                  Beats  Last beat,       Last token,      Token
                             RTL and mutant   RTL and mutant   bound
====================  =====  ===============  ===============  =====
``rate_strings``      60     59, 59           66, 67           66
``rate_numbers``      50     49, 49           56, 57           56
``rate_short``        32     31, 31           38, 39           38
``rate_mixed``        64     63, 63           70, 71           70
====================  =====  ===============  ===============  =====

Both simulators gave the same figures. On the RTL all 66 cases pass. With
the mutant the four rate cases fail and the other 62 pass.

The mutant is caught by the token bound only, and only because that bound
has no slack. The lost cycle does not add up over the records, so no bound
on the beat rate with any allowance would catch it:

- A record of B beats pushes B keys, two in its first beat, one in each
  middle beat and none in its last, because a step that ends a carried
  value and closes the record holds no key. The lookup must take N + 1 keys
  in the first N beats of a record, but the last beat gives it back the
  cycle, and the mutant's lookup still takes one cached key a cycle.
- A trace of six-beat records with strings, from a copy of the harness
  that also printed the queue counts, showed at most two keys waiting with
  the mutant against one without it, so neither the full key queue nor the
  two-key step's own limit (at most two keys waiting) stopped the field
  stage. The stack ran one cycle later, with one more step in the event
  queue, and the last beat of every burst was offered in the same cycle
  with and without the mutant.
- On a lane that is already busy the stack is several steps behind the
  field stage, and the lost cycle does not show at all. Forty six-beat
  records with strings sent back to back after a cold first record gave 240
  beats in 248 cycles with and without the mutant (``run_lane.py --case``
  on a stream that is not kept).

Still open:

- The sign-off draw runs the top-level testbench, not the unit harness, so
  it still counts mutant 92 as a survivor. The draw was not run again.
  The top-level testbench would need the same timing of one lane from
  idle, from its beats to its tokens at the crossbar.
- The token bound holds the lane to its present register count. A change
  that adds a register between the ports must change ``RATE_ALLOWANCE`` in
  ``run_lane.py`` with the plan.

Both bars were already met before this work, and still are.
