Register walks from every state
===============================

The register block (``ahb_regs``) answers AHB-Lite transfers on ``hclk``,
passes commands to the core through ``cmd_bridge`` and reads STATUS and the
SKIPPED registers from ``status_bridge``. Up to release 1.4 the testbench
walked its 1,024 word addresses from one state only, with ingest off and no
traffic, and wrote COMMAND with code 0 alone. We now walk the map from every
state that the interface specification names, write COMMAND with every code
from 0 to 7 in each of them, and try every transfer size at a listed and an
unlisted offset.

The walks
---------

Every transfer of a walk is issued back to back and judged against the
testbench's model of the block (``model_response``, the register table and
the command table in ``tb/shr_tb.sv``), which gives its response, its read
data on the whole word and its effect on the register values. A command that
ends with OKAY must also have held its data phase for at least four ``hclk``
cycles, the least that its crossing to the core and back through two
synchronizers can take. ``model/registers.py`` holds the same map and command
table, and ``model/tests/test_bench_map.py`` holds the two equal.

Three kinds of walk are used:

- The listed walk reads each listed register, writes it with its inverse,
  reads the whole map back and undoes an RW write. A write that reaches
  another register, or a STATUS bit taken from the wrong source, shows there.
- The size walk reads and writes at one listed and one unlisted offset for
  each ``ahb_hsize`` from 0 to 7. The listed offset moves with the size over
  COMMAND, CONFIG, ENTRY_LO, STATUS, ENTRY_HI, SKIPPED5 and ENTRY_ADDR, and a
  COMMAND write carries a valid code.
- The full walk covers all 1,024 word addresses, reading the map back after
  every 64 words.

The walks run in a new testbench run, ``+test=registers_live``, and in the
registers run, whose full walk now takes its answers from the same model.
The traffic comes from two new cases, ``walk_traffic`` and ``walk_saturate``
(``tests/cases/README.rst``).

=====================  ==============================================  =========  ==================
State                  Walks and commands                              Transfers  Cycles (1.0 ns)
=====================  ==============================================  =========  ==================
``rst_n`` held         listed, sizes, codes 0 to 7 (all ERROR)         330        13 to 992
clear after ``rst_n``  codes 0 to 7 with ingest enable staged (all     23         992 to 1,640
                       ERROR), STATUS polled until ``core_ready``
both resets            listed, sizes, codes 0 to 7, STATUS after       452        1,640 to 3,490
                       each
behind a command       79 pairs of a command and a transfer that       158        3,490 to 5,137
                       waits behind it
under traffic          codes 0 to 3 and 5 to 7, ingest off and on,     2,355      5,137 to 17,050
                       full walk
errors and skips       listed, sizes, codes 0 to 7, then clear         364        17,050 to 19,322
counted                status
after clear status     listed                                          273        19,322 to 20,057
counters full          as errors and skips counted, then after the     637        68,392 to 70,612
                       clear (``make bench-saturate``)
registers written      full walk (``+test=registers``)                 2,307      595 to 11,452
=====================  ==============================================  =========  ==================

The figures come from the logs of the sign-off bench check described under
run times, and from ``make bench-saturate`` at commit ``46c08dc`` for the
saturated counters.

Effects of the commands
~~~~~~~~~~~~~~~~~~~~~~~

A code outside 1 to 4 must end with ERROR and do nothing, and so must every
code while ``core_ready`` is low. We check the effect, and not the response
alone, as follows:

- While ``rst_n`` is held and in the clear after it, CONFIG holds
  ingest_enable set. STATUS.ingest_enabled must stay 0 until ``core_ready``
  rises, and ``ing_tready`` low. Apply config goes first in the clear,
  because a command that the core wrongly took there would hold the bridge
  until the clear ends.
- After both resets, apply config with ingest_enable set must raise
  STATUS.ingest_enabled. Clear status and codes 5, 6 and 7 then follow with
  ingest_enable cleared in CONFIG and zero in the entry registers, and STATUS
  must keep ingest_enabled after each. The last apply config must clear it.
- Under traffic, the codes that answer ERROR are written with an empty entry
  staged at the address of a key in use and ingest_enable cleared. No page
  closed by flush may arrive in the next 300 cycles, and the token
  scoreboard would see the key lost. Write entry then rewrites the key's own
  entry, apply config repeats the configuration, flush must close at least
  one page within 2,000 cycles, and apply config with ingest_enable cleared
  must lower STATUS.ingest_enabled and ``ing_tready`` until it is set again.
- With errors and skips counted, the codes that answer ERROR and the legal
  codes but clear status must leave every STATUS bit and SKIPPED count as it
  is. Clear status must then zero them.

Write entry's own effect is seen through the tokens of ``walk_traffic``,
whose schema the run loads with that command.

Under traffic
~~~~~~~~~~~~~

Every lane streams ``walk_traffic`` again and again while the walk runs
(23,139 beats in all). Lanes with an odd number send a malformed document,
lanes 0, 3 and 6 one nested too deep, and each lane skips its own number of
keys and elements. STATUS and the SKIPPED registers are held to bounds there,
because the snapshot lags its events:

- ``core_ready`` and ``ingest_enabled`` read as applied, and no bit outside
  the fields is set. ``idle`` is not judged.
- A malformed or too-deep bit is only set for a lane that was given such a
  document, and a bit once read stays set.
- A SKIPPED count never falls and never exceeds the skips of the documents
  queued so far.

Once the traffic has drained and been flushed, STATUS and every SKIPPED
register must give the exact counts of the case.

Saturated counters
~~~~~~~~~~~~~~~~~~

A skip counter takes at most one skip a cycle, so 65,535 skips need at least
65,535 cycles. The fastest input we found is an array for a leaf that is not
repeated, whose every element after the first is skipped: ``1,`` in two
bytes, one field step and one skip a cycle. Each pass of ``walk_saturate``
gives 3,961 skips a lane and fits the testbench's token table, and the run
queues it 17 times. All eight lanes took 67,337 skips each in 68,000 cycles,
so about 0.99 skips a cycle, and every counter must then read 0xFFFF. The
run takes 70,612 cycles and 18.2 s in the compiled testbench of the sign-off
bench check, more than twice the budget for all new runs, so it is not in
sign-off's list. ``make bench-saturate`` runs it in the project's simulator
(12 s at commit ``46c08dc``).

Mutants
-------

Each new check was seen to fail on a mutant of the register block, the
command bridge or the status bridge, and the ingest port check on one of the
west bay. The mutants are patches under
``tests/registers/``, and ``make bench-patch BENCH_PATCH=tests/registers/NAME.patch
BENCH_TEST=registers_live`` (``registers_saturate`` for ``skipped_wraps``)
applies one to a copy of ``rtl/`` and runs the testbench on it in the
simulator. The target passes when the run ends with a BENCH FAIL line, and
fails on a patch that does not apply or that the run passes (both tried).
The first BENCH FAIL line of each is given below, without its cycle.

===========================  =============  ==============================================================
Patch                        File           BENCH FAIL
===========================  =============  ==============================================================
wide_size_accepted           ahb_regs       rst_n held: read of 034 (SKIPPED5) of size 6 ended with OKAY,
                                            expected ERROR
status_reads_config          ahb_regs       rst_n held: read of 018 (STATUS) gave 00000004, expected
                                            00000000
command_while_not_ready      cmd_bridge     clear after rst_n: STATUS read 00000006, with no command
                                            applied since rst_n
code_zero_accepted           ahb_regs       both resets: COMMAND write of code 0 ended with OKAY, expected
                                            ERROR
command_done_early           cmd_bridge     both resets: COMMAND write of code 1 ended after 2 wait states
error_code_starts_command    ahb_regs       both resets: read of 018 (STATUS) gave 00000003, expected
                                            00000007
command_ready_early          ahb_regs       behind a command: write of unlisted 01c ended with OKAY,
                                            expected ERROR
code_five_writes_entry       ahb_regs       behind a command: COMMAND write of code 4 ended after 3 wait
                                            states
status_busy_bit              ahb_regs       under traffic: STATUS read 0049aa0d, expected core_ready 1,
                                            ingest_enabled 1 and no bit outside the fields
status_error_fields_swapped  ahb_regs       under traffic: STATUS 00aa4905 sets error bits outside 49aa,
                                            the lanes given such documents
status_clear_on_flush        cmd_bridge     under traffic: STATUS 00000a03 dropped error bits 49aa read
                                            before
skipped_lane_shifted         ahb_regs       under traffic: SKIPPED1 read 00000052, expected 70 to 80
code_six_flushes             ahb_regs       under traffic: 7 pages closed by flush after the codes that
                                            answer ERROR
flush_runs_clear             ahb_regs       under traffic: no page closed by flush after COMMAND code 2
hole_answers                 ahb_regs       under traffic: read of unlisted 800 ended with OKAY, expected
                                            ERROR
clear_keeps_deep             status_bridge  errors and skips counted, then clear status: read of 018
                                            (STATUS) gave 00490007, expected 00000007
skipped_wraps                status_bridge  counters full: read of 020 (SKIPPED0) gave 00000709, expected
                                            0000ffff
ready_held_after_disable     west_bay       ing_tready[0] is high before ingest enable was applied
===========================  =============  ==============================================================

``code_five_writes_entry`` was meant for the empty entry staged under
traffic, but the command it starts is already caught behind a command,
where the clear status after it ends with the alias's acknowledge. The
staged entry under traffic was therefore not seen to fail on its own.

``ready_held_after_disable`` keeps ``ing_tready`` up while the sender holds
``tvalid`` after apply config has cleared ingest enable. The walk no longer
judges that itself (see below), and the testbench's ingest port check caught
it under traffic, at cycle 6,073 of ``registers_live``. A first version that
kept the ready up only while it stayed high passed, because the skid buffer
fills under traffic and lowers the ready before the command ends.

Run times
---------

The quick sign-off bench check (``signoff run signoff/shr_top.toml --only
design,bench -j 2``, folder ``/var/cache/shr_wt_walk/so_bench``, worktree
at commit ``0905658``) passed all nine runs at 1.0 ns:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 169 s
           pass run/test=registers_live: BENCH PASS
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   figures: ... rtl_simulation_s=43.986

The eight runs of release 1.4 took 39.8 s of this, so the new run adds
4.2 s. The same check on commit ``4c69444``, before our change, gave 49.8 s on a
busier machine (folder ``/var/cache/shr_wt_walk/so_base``). On the last
commit of the walks, ``05c05bc`` (folder ``/var/cache/shr_wt_walk/so_final``,
load average about 4), the nine runs took 54.7 s, of which
``registers_live`` took 5.1 s and the other eight 49.7 s. The 0.909 ns figures come from the compiled testbench of
that check, run with ``+period_ns=0.909 +hclk_ns=2.5``, two runs at a time.

====================  =========  ========  =========  ========
Run                   Cycles     Seconds   Cycles     Seconds
                      1.0 ns     1.0 ns    0.909 ns   0.909 ns
====================  =========  ========  =========  ========
registers             14,238     3.4       15,451     3.5
registers_live        20,057     4.2       21,705     6.5
registers_saturate    70,612     18.2      70,805     16.5
====================  =========  ========  =========  ========

Every run of the testbench, ``registers_saturate`` included, also passed at
both periods in the project's simulator. The wall times of the same run vary
by about 40% with the machine's load, as the two columns of
``registers_live`` show. The registers run keeps its 14,238 cycles.

With the testbench's faster AHB waits merged (commit ``252530e``), the
same check on an otherwise quiet machine took 32.6 s for the nine runs, of
which ``registers_live`` took 3.4 s and ``registers`` 1.8 s, with no note
on the total (folder ``/var/cache/shr_bench/top_merged``).

Findings
--------

No walk found a fault in the RTL, and ``signoff/pending`` has no new row.

What is not covered
-------------------

- Clear status is not written under traffic, because an event near the
  clear may fall on either side and the counts would no longer be exact.
- A write entry or flush during ``rst_n`` or the clear has no effect that
  can be seen, as the clear zeroes the tries and no page is open. Only apply
  config is judged there.
- The commands that transfers wait behind are clear status and the codes
  that answer ERROR. Flush and apply config are in front of a waiting
  transfer only in the registers run's shorter sequences, and write entry in
  none.
- Each size is tried at one listed offset, not at every listed register.
- ``idle`` is not judged under traffic, behind a command or in the clear.
- ``hresetn`` during a walk is left to the registers run, which cuts an
  unlisted write in its address phase and in each cycle of its ERROR.
- The saturated counters are walked only by ``make bench-saturate``, outside
  sign-off.
- The walk does not judge ingest after apply config clears ingest enable.
  It counted the beats taken at the ingest ports from that command's end
  until STATUS had settled, and failed on any (``abe74a8``), but the count
  was removed when the walk's judging moved into one process (``4a0dd3b``).
  Only the testbench's ingest port check, which fails on ``ing_tready`` high
  once the command has ended, now sees such beats.
