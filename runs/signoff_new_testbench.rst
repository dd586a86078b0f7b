Sign-off of the 1.4 layouts with the new testbench
==================================================

The testbench now runs ``hclk`` at its own period, walks the register map
from every state in a ninth run (``registers_live``) and waits on the AHB
completion counter alone. The functional constraints take the core period
from ``::core_period_ps``, 1000 ps when unset. None of this touches the RTL
or the layout scripts, so the layouts of release 1.4 must come out again
unchanged and pass sign-off with the new testbench.

Run
---

We cloned commit ``5ae112f`` afresh, with ``build/`` linked to an empty
folder, and ran from its root on 2026-12-25::

  make signoff SIGNOFF_RECORD= SIGNOFF_CHECKS=--release SIGNOFF_CORES=12 BENCH_JOBS=9

It took 72 minutes on 15 cores, with the continuous integration run beside
it for its first 21 minutes on a second fresh clone of the same commit.
``make signoff`` now also runs ``bench-period`` (every run at 0.909 ns on
the RTL and on both routed netlists), ``bench-saturate`` and
``period-check``::

  signoff: build-lane           PASS
  signoff: build-top            PASS
  signoff: shr_lane             SIGNOFF PASS
  signoff: shr_top              SIGNOFF PASS
  ...
  signoff: latency              PASS
  signoff: check-layout-top-eco PASS
  signoff: eco-base-top         PASS
  signoff: eco-base-faults-top  PASS
  signoff: bench-period         PASS
  signoff: bench-saturate       PASS
  signoff: period-check         PASS
  signoff: 21 passed, 0 failed

The synthesized netlists, final DEF, final netlists, SPEF and timing views
of both levels are byte for byte those of the 1.4 release build. The GDS
files differ only in their header, which holds the time they were written.
Every figure of the two sign-off reports (power, slack, areas, wire length,
cell counts, coverage) equals that of the 1.4 release run but the
testbench's run time (``rtl_simulation_s``, 28.6 s against 52.4 s in the
partition's report and 30.9 s against 53.5 s in the top's, each with the
machine shared), so the layouts and figures of 1.4 stand.

Function checks
---------------

Both levels ran the nine runs on the RTL at 1.0 ns, and on the synthesized
and final netlists from three random starts and from all ones.

=============================  =====================  =====================
Check                          ``shr_lane``           ``shr_top``
=============================  =====================  =====================
bench, nine runs               pass, 28.6 s in all    pass, 30.9 s in all
gatesim, synth and final       18 of 18 items         18 of 18 items
coverage, lines                100.0%                 99.6%
coverage, branches             99.6%                  99.1%
mutants, all                   30 of 30               30 of 30
mutants, control               18 of 20               20 of 20
=============================  =====================  =====================

The partition's survivors are 92 and 102, as in 1.4 (``runs/mutants.rst``).
The testbench figures are those of 1.4: ``bench_cycles`` 23,335, 4,778
tokens per thousand cycles and 727 for a single column. The top's run
times add up to 30.9 s with both levels' checks and the layout builds
sharing the machine, and no note on the total was given.

Runs at 0.909 ns
----------------

``bench-period`` ran the nine runs on the RTL and on the rebuilt netlists
of both levels in one model, nine side by side, in 407 s:

================  =========  =========  ==============  ============
Run               RTL        Netlists   Tokens per      Single
                  cycles     cycles     1,000 cycles    column
================  =========  =========  ==============  ============
workload          23,402     23,402     4,778
parse             63,250     63,250
backpressure      20,203     20,203                     727
schema            16,042     16,036
reset             38,142     38,142
rate              8,658      8,658
registers         15,451     15,451
registers_live    21,705     21,716
latency           3,828      3,828
================  =========  =========  ==============  ============

The netlist model gives every flop output 10 ps. Where an edge of ``hclk``
falls within 10 ps of an edge of ``clk``, a crossing then takes its value
one edge later than on the RTL, which moves ``schema`` by 6 cycles and
``registers_live`` by 11. Which crossings move was not traced.
``runs/bench_clocks.rst`` explains the differences from the figures at
1.0 ns.

Continuous integration
----------------------

``make ci`` on a fresh clone of ``5ae112f``, with an empty environment but
for ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``, passed 12 of 12 steps in
21 minutes, among them ``ci-bench-period`` (the nine runs on the RTL at
0.909 ns) and ``ci-bench-saturate``.
