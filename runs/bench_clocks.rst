Testbench clocks and run times
==============================

The testbench (``tb/shr_tb.sv``) drives the core clock ``clk`` and the
fabric clock ``hclk`` from two free-running generators. Sign-off runs its
eight runs on the RTL at a 1.0 ns core clock and sums their wall times. The
next layout release is a faster grade with ``clk`` at 909 ps and ``hclk``
still at 2.5 ns. This note records why the runs had grown slow and what
made them faster, and the runs at 0.909 ns on the RTL and on the routed
netlists of release 1.4.

Clocks
------

=========  =============  =======  ===============  ========================
Clock      Plusarg        Default  Halves           First rising edge
=========  =============  =======  ===============  ========================
``clk``    ``period_ns``  1.0 ns   low half first,  end of the first low
                                   whole ps         half (500 or 454 ps)
``hclk``   ``hclk_ns``    2.5 ns   equal            ``hclk_phase_ps``, 300 ps
=========  =============  =======  ===============  ========================

At 0.909 ns the low half of ``clk`` is 454 ps and the high half 455 ps. The
streams are driven at the falling edge of ``clk`` and sampled a quarter
period later (250 or 227 ps). The AHB master drives at the falling edge of
``hclk`` and samples 625 ps later.

At 1.0 ns ``hclk`` is exactly 2.5 core periods, so its rising edge always
comes 200 or 700 ps before a rising edge of ``clk``, in turn. At 0.909 ns
four ``hclk`` periods are eleven ``clk`` periods and 1 ps. The first four
rising edges of ``hclk`` come 154, 381, 608 and 835 ps before a rising edge
of ``clk``, and each of these leads shrinks by 1 ps every 10 ns. After
2.27 us each phase has moved on by a quarter period, so a run of 2.3 us or
more meets every lead from 0 to 908 ps in 1 ps steps. The reset and
registers runs also widen one low half of ``hclk`` by 0.37 core periods at
each step of their sweeps.

Run times at 1.0 ns
-------------------

Cause
~~~~~

A profile of the ``latency`` run in sign-off's simulator (Verilator, built
by hand with sign-off's options) put 25% of the time in evaluating
triggers and 24% in the scheduler of timed processes, against 33% in the
design's modules. The model held 1,248 wait triggers, and 1,238 of them
were ``ahb_wait``'s ``wait (ahb_completed > id)``. The simulator inlines
every call of the task, so each call site had an expression of its own,
and every one of them was evaluated in every time slot, whether or not a
transfer was pending. The registers walk adds call sites, so the cost grew
with the bench.

The cycles themselves go mostly to setup that the clocks bound. With marks
in a scratch copy of the bench, ``parse`` (62,360 cycles) spends 32,892
cycles in its 15 schema loads and configurations, about 35 cycles
(14 ``hclk`` periods) an entry for the four-phase command crossing. The
15 core resets with their 260-cycle clear take 4,230 cycles, and the ends
of the cases 6,317, of which 2,894 go to the two status reads behind the
30-cycle snapshot and 2,319 to waiting for the lanes to go idle. The
traffic itself takes about 18,900. We kept these cycles. The load goes through
the register block and the command bridge, which the parse cases exercise
with every entry, and a load past the bus would not work on the netlists.

Fix
~~~

``ahb_wait`` now loops on ``@(ahb_completed)``, an expression that every
call shares, so the model holds 11 wait triggers. The logs of all eight
runs are the same as before, line for line. A profile of the ``parse``
run after the fix puts 57% of the time in the design's modules, 16% in the design's own triggers
(mostly the gated clocks of the drain entries) and 2% in the scheduler.

Results
~~~~~~~

Measured with ``signoff run signoff/shr_top.toml --only design,bench``
(``rtl_simulation_s``, and each run's ``walltime``), three times each and
in turn, on an export of commit ``4c69444`` (before, out folder
``/var/cache/shr_wt_bench/so_bench_base``) and on the branch at ``f4cf740``,
whose testbench is that of ``7f7d9d6`` (after, ``so_bench``). The machine
was shared, with a load average of 1.5 to 2.5.

================  ==========  ==========  ==========  ==========
Run               Before (s)  After (s)   Before      After
                  mean        mean        range       range
================  ==========  ==========  ==========  ==========
``parse``         13.5        9.7         12.7-13.9   9.0-10.7
``reset``         8.3         6.0         7.7-8.9     5.6-6.7
``workload``      5.7         4.0         5.3-6.1     3.6-4.4
``backpressure``  4.4         3.0         3.9-4.8     2.8-3.2
``schema``        3.6         2.9         3.4-3.8     2.6-3.1
``registers``     3.0         2.1         2.9-3.1     1.8-2.3
``rate``          1.9         1.5         1.7-2.1     1.3-1.6
``latency``       1.0         0.6         0.9-1.1     0.6-0.7
all eight         41.5        29.7        39.4-42.7   27.7-32.1
================  ==========  ==========  ==========  ==========

Sign-off starts the eight runs together, and each run's wall time grows
with what else the machine runs. Run one after the other, in models of
sign-off's simulator built by hand, the same runs took 36.7 s before and
16.8 s after, so much of the gain is lost in the sign-off check to the runs
sharing the machine. (The model before had the bench's long function
optimised, which sign-off's build does not do, so 36.7 s is if anything
low.) Two earlier checks on a busier machine gave 49.2 s before and
26.7 s after.

The figures did not move: ``bench_cycles`` 23,335, 4,778 tokens per
thousand cycles and 727 for the single column. Sign-off's coverage check
on ``7f7d9d6`` gave 99.6% of lines and 99.1% of branches, and its
``uncovered.txt`` equals that of the 1.4 release run. The mutant check
(``--only mutants -j 4``, on ``28aad3c``, whose testbench is that of
``7f7d9d6``) caught 30 of 30 over all modules and 20 of 20 in
control logic, in 783 s. Two mutants were caught first by another run than
in 1.4 (18 by ``workload``, 97 by ``schema``).

With the register walks merged, the testbench has nine runs. At commit
``252530e`` one sign-off bench check on an otherwise quiet machine took
32.6 s for all nine, ``registers_live`` 3.4 s of it, with no note on the
total (folder ``/var/cache/shr_bench/top_merged``).

Runs at 0.909 ns
----------------

We ran every listed run on the RTL and on both routed netlists of 1.4,
``/var/cache/shr_rel14/shr_top/9_final.v`` with
``/var/cache/shr_rel14/shr_lane/9_final.v`` in all eight partitions, in one
model of the project's simulator (``tests/period/README.rst``). Their sums
equal ``eco/shr_top_base.sha256`` and the hand-off's ``SHA256SUMS``. The
model built in about 1 minute in 2.8 GB, and a run took about 1 GB. Each netlist run
started from a random state of seed 1. On the branch at ``7296b66``
(0.909 ns) and ``f4cf740`` (1.0 ns), whose testbench is that of
``7f7d9d6``::

  make bench-period BENCH_PERIOD=0.909 BENCH_TOP_NETLIST=/var/cache/shr_rel14/shr_top/9_final.v \
    BENCH_LANE_NETLIST=/var/cache/shr_rel14/shr_lane/9_final.v
  make bench-period BENCH_PERIOD=1.0 BENCH_TOP_NETLIST=... BENCH_LANE_NETLIST=...

Both ended with ``period: 16 passed, 0 failed``, in 519 s and 440 s
with four runs side by side (``build/period/clk0.909_hclk2.5/`` and
``clk1.0_hclk2.5/``, each with its ``summary.json``).

================  ========  ========  ========  ========  ==========
Run               1.0 ns    1.0 ns    0.909 ns  0.909 ns  0.909 ns,
                  RTL       netlists  RTL       netlists  sign-off's
                                                          simulator
================  ========  ========  ========  ========  ==========
``workload``      23,335    23,335    23,402    23,402    23,404
``parse``         62,360    62,360    63,250    63,250    63,250
``backpressure``  20,100    20,100    20,203    20,203    20,203
``schema``        15,940    15,940    16,042    16,036    16,042
``reset``         37,915    37,915    38,142    38,142    38,142
``rate``          8,570     8,570     8,658     8,658     8,658
``registers``     14,238    14,238    15,451    15,451    15,451
``latency``       3,730     3,730     3,828     3,828     3,828
tokens per 1,000  4,778     4,778     4,778     4,778     4,778
cycles
single column     727       727       727       727       727
================  ========  ========  ========  ========  ==========

The rows of runs give ``FIGURE cycles``. The last column comes from a model
of sign-off's simulator built by hand with sign-off's options from the
sources of ``7f7d9d6``, and is not a project command. Every run passed in
every column. A netlist run took 26 s (``latency``) to 462 s (``parse``) on
one thread, against 1 to 10 s on the RTL.

Differences
-----------

The figures per cycle are equal at both periods on every model: 4,778
tokens per thousand cycles and 727 for the single column. Both are counted
in windows of core cycles in which ``hclk`` plays no part. At 1.0 ns the
netlists give the RTL's figures in every run.

The cycle counts grow at 0.909 ns because ``hclk`` is 2.75 core periods in
place of 2.5, and every AHB transfer, status poll and command crossing
takes that many more core cycles. In ``workload``, with marks added to a
scratch copy of the bench, the start (both resets and the status polls)
took 297 cycles in place of 292, the schema load and configuration 2,321
in place of 2,270, and the end of the case 784 in place of 773, while the
measured window stays at 20,000 cycles. That is the 67 cycles. To check that
nothing but the ratio of the clocks moves the counts, we ran the RTL at
0.9 ns with ``hclk`` at 2.25 ns and its first edge at 270 ps, the 1.0 ns
set scaled by 0.9::

  make bench-period BENCH_PERIOD=0.9 BENCH_HCLK=2.25 BENCH_PLUSARGS=+hclk_phase_ps=270 BENCH_MODELS=rtl

All eight logs equal those at 1.0 ns line for line (on ``fe9780f``, and
again on ``d210e98``).

Two differences remain that the ratio does not explain:

- Sign-off's simulator, built by hand from the same files with sign-off's
  options, gives 23,404 cycles for ``workload`` at 0.909 ns, as the first
  look did, and the project's simulator 23,402. The other seven runs give
  the same counts in both. The marks show that ``wait_lanes`` returns one
  cycle later in sign-off's simulator (cycle 23,056 against 23,055), and the
  polls of the end then fall on other ``hclk`` edges. ``wait_lanes`` reads
  the lane queues at the falling edge of ``clk``, at which the ingest driver
  also takes the last beat, and the two simulators order these two
  processes differently there. At 1.0 ns they agree. Making the loop wait
  for the driver removes this case, but it moves four runs' counts at
  1.0 ns and still leaves ``workload`` apart at 0.909 ns (23,407 against
  23,402), because ``run_workload`` reads the same queues at the same edge.
  We left the bench as it was.
- The netlists give 16,036 cycles for ``schema`` at 0.909 ns, against
  16,042 on the RTL. The two runs agree on every transfer up to the end of
  ``schema_reset``, where the first ``STATUS`` poll after the lanes drain
  ends 6 cycles earlier on the netlists. The cell models add 10 ps to every
  flop output, so that the zero-delay clock trees cannot race the data. At
  0.909 ns an edge of one clock at times comes less than 10 ps after an
  edge of the other, and a flop that the other clock samples through a
  synchronizer then changes after that edge in the netlists and before it
  on the RTL. One crossing moves by one edge, and the hclk-bound polls that
  follow fall on other edges. We did not trace which crossing it was. With the flop outputs at 1 ps, in a scratch copy of
  the models, the netlists give 16,042 as the RTL does. At 1.0 ns the
  rising edges of the two clocks stay at least 200 ps apart, and the
  netlists equal the RTL. A synchronizer in silicon may take a change one
  edge earlier or later too, and the runs pass either way.

What failed or was not run
--------------------------

- The check was seen to fail on a bad input. With ``port_buffer_461`` of
  the partition, the buffer that drives ``xout_chunk[5]``, swapped for an
  ``INVx4`` in a copy of the netlist, every run failed on the first token
  it compared, for example ``BENCH FAIL parse: lane 0 leaf 0 got ... chunk
  0000000000000011, expected ... chunk 0000000000000031``, and the script
  ended with ``period: 0 passed, 8 failed`` and exit 1::

    sed 's/^ BUFx4_ASAP7_75t_R port_buffer_461 (/ INVx4_ASAP7_75t_R port_buffer_461 (/' \
      /var/cache/shr_rel14/shr_lane/9_final.v > build/period/faults/shr_lane_port_buffer_461.v
    make bench-period BENCH_MODELS=netlist BENCH_LABEL=fault BENCH_TOP_NETLIST=... \
      BENCH_LANE_NETLIST=build/period/faults/shr_lane_port_buffer_461.v

  The last such run, on ``d210e98``, is in
  ``build/period/clk0.909_hclk2.5_fault/``.

  The first fault run, before ``BENCH_LABEL`` existed, wrote over the logs
  of the 0.909 ns netlist runs, which we then ran again. The check was also seen
  to fail on a partition netlist cut after 100,000 lines (``the build
  exited with 1``), with ``BENCH_TIMEOUT=2`` (five runs ``ran past 2 s``),
  with ``period: netlist ... is missing`` on this branch's empty build
  folder, and on ``BENCH_PERIOD=0``.
- The netlist runs used two random start states at 0.909 ns (seed 2 with
  ``BENCH_SEEDS=2 BENCH_LABEL=seed2`` on ``d210e98``, with the same figures
  as seed 1) and one at 1.0 ns.
- The netlist runs have no cell delays but the 10 ps of the flop models,
  and no timing checks, so they judge function and cycle counts only.
- The registers run's planned walks were not in the bench, so the 7 s
  they may add was not measured.
