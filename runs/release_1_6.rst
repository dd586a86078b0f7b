Release 1.6
===========

Release 1.6 is commit ``43a8f2d``, rebuilt by ``git checkout 43a8f2d &&
make signoff``. It mends the field stage so that a piece of a value that
sends no token takes no cycle of its own, repairs slew on the partition's
scan enable tree, moves a clock leaf buffer of the top to the registers it
drives, and lays both levels out again. The outlines, pins, macro places
and supply mesh are those of 1.5 (``make footprint`` against the 1.5
release build found both levels equal), and the testbench and case files
are the locked ones.

Changes
-------

- ``rtl/lane_fields.sv``: when a value fills its chunk and runs past the
  beat with at most a chunk of bytes left, the field stage loads that rest
  into the chunk register in the cycle that sends the full chunk, on the
  path from the beat start and on the path after a key. The rest takes no
  cycle of its own (``runs/lane_rate.rst``, Value pieces; review row L20).
- ``flow/shr_lane.vars.tcl``: the partition lifts the case analysis on
  ``scan_en`` for design repair, as the top does for ``scan_mode``, so
  slew and capacitance are repaired on the scan enable tree.
- ``flow/finish.tcl``: the slew restore after threshold recovery and the
  final electrical report lift the case analysis on every test input, so
  the flow's report reads the nets that sign-off checks.
- ``flow/cts.tcl`` and ``flow/shr_top.vars.tcl``: at the top, a clock leaf
  buffer more than 30 um from the middle of its loads moves to that middle
  after the tree is built. Leaves that drive a partition's clock pin stay.

The lane's unit harness times twelve new cost cases against the plan's rate
condition with no slack, and each failed on the RTL before the mend
(``tests/unit/lane/README.rst``). ``make lane-shapes`` times skipped
150-byte strings from every byte of a chunk at ``CHUNK_BYTES`` 8 and 4.

Layouts that did not stand
--------------------------

Three layouts were made and read before the released one, in the main
build:

- The first layout of ``c08179f`` (the RTL mend alone) stopped at the top's
  global route at -50.6 ps, on ``scan_en`` into the ``hclk`` register
  block's scan enables. The top's tree had come out 80 ps deeper than in
  1.5 (flops at 553.5 ps against 470.8 ps), with BUFx4 buffers in its
  trunk, so the mean ``clk`` arrival from which the layout times
  ``scan_en`` came later, and these paths cross to ``hclk`` under a 1 ns
  bound. The partition's sign-off of the same run failed ``electrical``:
  an INVx1 of the scan enable tree drove eight inverters at 337 ps of slew
  against 320 ps. The flow had held ``scan_en`` by case analysis in every
  stage of the partition, which gives its nets no slew.
- The second, with the scan enable repaired (``71b0dc6``, sign-off run at ``0901085``), put the top's
  flops at 501.5 ps and routed both levels. Sign-off passed the partition
  and failed the top's ``clocks``: eight crossbar head flops of lane 4 took
  61.2 ps of slew at TT against 60 ps, behind a leaf buffer that the tree
  left 91 um away.
- The third (``cc08b9e``) also moved the four leaves that drive the
  partitions' clock pins, and was stopped at routing. ``ac743d8`` leaves
  those.

Record run
----------

``make signoff SIGNOFF_CORES=12 BENCH_JOBS=9`` ran in the main build on
``ac743d8`` and wrote ``runs/signoff.csv`` (commit ``43a8f2d``). It took 65
minutes on 15 cores and gave SIGNOFF PASS for ``shr_lane`` (28 checks) and
``shr_top`` (29 checks). Of its 25 steps ``clock-report-top`` failed
(Not checked, below) and the other 24 passed. The partition's run ended::

  PASS  mutants      2 of 2 items passed, 831 s
          note: survivor 92 (control): rtl/lane_lookup.sv:288: 'active & (flight_state == TRIE_IDLE) & key0_valid' stuck at 0 in ...
  PASS  rtl          6 of 6 items passed, 306 s
  SIGNOFF PASS shr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The RTL check proved every compare point of both levels: 7,039 of 7,039
registers' next states in the partition and 9,450 of 9,450 at the top. The
top's run ended::

  PASS  clocks       16 of 16 items passed, 1020 s
  SIGNOFF PASS shr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its report gives the worst clock pin slew at TT as 39.7 ps, on
``u_ahb_regs.entry_lo[31]``, against the 61.2 ps of the second layout
above.

Flat timing of the routed layouts gives +24.3 ps of setup at SS, inside
``u_lane_0``'s stack, and +9.9 ps of hold at FF. It puts the partitions'
registers -1.1 to +11.6 ps from the top's mean at SS and +7.0 to
+11.8 ps at FF::

  clk: 9121 top registers, mean arrival 494.2 ps
  clk: 7032 registers of u_lane_3, mean arrival 493.1 ps, -1.1 ps against the top's (bound 30.0)
  clk: 7032 registers of u_lane_6, mean arrival 505.7 ps, +11.6 ps against the top's (bound 30.0)

The top's tree stage set the partition pins with two-buffer chains and put
the top's flops at 501.6 ps, against 470.8 ps in 1.5::

  clock tree: clkbuf_leaf_6__10751_ moved 90.6 um to the middle of its 8 loads
  clock tree: u_lane_0/clk from 284.0 to 330.4 ps through BUFx4_ASAP7_75t_L, BUFx6f_ASAP7_75t_L, flops at 505.0 ps against 501.6 ps at the top
  clock tree: top flops at 501.6 ps once the partition pins are set

``make lane-shapes`` and ``make placed-workload`` gave the figures of
``runs/lane_rate.rst`` again, and ``make unit-lane`` passed 96 of 96
cases.

Release run
-----------

A fresh clone of ``43a8f2d``, with ``build/`` linked to an empty folder, ran
from its root on 2026-12-26::

  make signoff SIGNOFF_RECORD= SIGNOFF_CHECKS=--release SIGNOFF_CORES=12 BENCH_JOBS=9
  make handoff

The first line took 82 minutes on 15 cores (10:00 to 11:22 UTC), with the
continuous integration run beside it on a second fresh clone of ``43a8f2d``,
with an empty environment but for ``PATH``, ``FLOW_HOME`` and
``PYTHON_EXE``. That passed 14 of 14 steps in 23 minutes. The release run
ended::

  signoff: shr_lane             SIGNOFF PASS
  signoff: shr_top              SIGNOFF PASS
  ...
  signoff: clock-report-top     FAIL, exit 2
  ...
  signoff: placed-workload      PASS
  signoff: 24 passed, 1 failed

with ``SIGNOFF PASS shr_lane: 29 passed`` and ``SIGNOFF PASS shr_top: 30
passed``, and every recorded figure measured again within the bars of
``record`` (17 of 17 and 18 of 18 items). The final DEF, netlists, SPEF and
the views of both levels have the same SHA-256 as those of the record
build, so the figures of the README, the integration notes and this record
stand for the release. ``eco/shr_top_base.sha256`` now holds the sums of
the top's final files from this run. ``make handoff`` ran in the release
clone after the run.

Figures that moved from 1.5
---------------------------

=============================================  ==========  ==========  =====================================
Figure                                         1.5         1.6         Reason
=============================================  ==========  ==========  =====================================
cells after synthesis, partition               32,437      33,042      the chunk rest, the only RTL change
cells after synthesis, top                     22,855      22,859
power, partition (workload, TT)                27.0 mW     27.4 mW
power, block                                   234.5 mW    237.6 mW
partition setup at SS (sign-off)               +38.5 ps    +36.6 ps
partition hold at FF (sign-off)                +9.7 ps     +9.7 ps
top setup at SS (sign-off)                     +37.8 ps    +20.6 ps    ``scan_in[24]`` into ``u_lane_3``
                                                                       under the functional input budget
top hold at FF (sign-off)                      +10.2 ps    +9.7 ps
flat setup at SS                               +12.2 ps    +24.3 ps    inside ``u_lane_0``'s stack
flat hold at FF                                +10.5 ps    +9.9 ps
``ing_tvalid`` setup at SS (flat)              +75.5 ps    +80.5 ps
``egr_tready`` setup at SS (flat)              +72.1 ps    +38.4 ps
``ing_tdata`` hold at FF (flat)                +22.6 ps    +34.1 ps
partition view, ``clk`` minimum period at SS   965.6 ps    966.7 ps
top view, ``clk`` minimum period at SS         959.9 ps    960.0 ps
top view, ``hclk`` minimum period at SS        814.1 ps    820.2 ps
partition mean flop arrival beside the views   175.1 ps    174.6 ps
top flops' mean arrival at SS (flat)           461.8 ps    494.2 ps    a deeper tree at the top
SLVT share, partition                          5.7%        7.3%
SLVT share, top                                0.8%        1.1%
worst clock pin slew at TT, top (sign-off)     41.8 ps     39.7 ps
partition mutants caught                       29, 19      30, 19      survivor 92
RTL check, partition points on random cycles   5           0
=============================================  ==========  ==========  =====================================

Not checked
-----------

- The layouts were not timed at 909 ps.
- ``make clock-report-top`` fails at SS: it reads the top's port registers
  30.9 to 36.6 ps from the registers of six partition copies, over its
  30 ps bound, because it counts the partitions' insertion behind a BUFx4
  driver (196.5 ps against 174.6 ps without one). Flat timing puts the
  copies -1.1 to +11.6 ps from the top's mean, and every port path passes
  there and in sign-off. The step stays failed in ``make signoff``.
- The top's clock tree latency varied from 470.8 to 553.5 ps between the
  layouts above with no change to its RTL, constraints or flow, only to
  the partition's views. Why the tree builder chose BUFx4 buffers in the
  trunk of the deeper tree was not traced.
