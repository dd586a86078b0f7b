Release 1.5
===========

Release 1.5 is commit ``fc96213``, rebuilt by ``git checkout fc96213 && make
signoff``. It mends four lane cycle costs and the status snapshot handshake
in the RTL, balances the top's partition clock pins on the partition's
midway mean arrival, and lays both levels out again. The outlines, pins,
macro places and supply mesh are those of 1.4, and the testbench and case
files are the locked ones.

Changes
-------

- ``rtl/lane_stack.sv``: a closing frame is popped in the cycle of its last
  null, and a failed document unwinds in the failure event's cycle and one
  more for each null. Each frame records the level of the deepest frame
  below it that still owes a null, and the separate unwind state is gone.
- ``rtl/lane_fields.sv``: a chunk that fills up while its value goes on in
  the same beat is sent at once with ``last`` clear, and a ``tlast`` beat
  whose step opens and closes its record is let go at once.
- ``rtl/status_bridge.sv``: the acknowledge follows the synchronized
  request in every ``hclk`` cycle and has no reset, and ``rst_n`` clears
  the snapshot only once it is acknowledged
  (``runs/status_bridge_reset.rst``).
- ``flow/abstract.tcl`` writes the partition's mean flop arrival midway
  between early and late, as the top counts its own, where it wrote the
  late mean. ``flow/shr_top.vars.tcl`` times the top's input hold from
  10 ps earlier, in place of 16 ps.
- ``scripts/flat_timing.tcl`` reports each partition copy's mean register
  arrival against the top's.

The lane's unit harness times 18 new cost cases against the plan's rate
condition with no slack, and each failed on the RTL before its mend
(``tests/unit/lane/README.rst``). ``make unit-bridge`` drives both bridges
with 4,000 pulses of one reset alone at four drifting clock pairs, and the
status runs failed before the mend.

Release run
-----------

We cloned ``fc96213`` afresh, with ``build/`` linked to an empty folder, and
ran from its root on 2026-12-26::

  make signoff SIGNOFF_RECORD= SIGNOFF_CHECKS=--release SIGNOFF_CORES=12 BENCH_JOBS=9
  make handoff

The first line took 79 minutes on 15 cores (04:20 to 05:39 UTC), with the
continuous integration run beside it on a second fresh clone of
``fc96213``, with an empty environment but for ``PATH``, ``FLOW_HOME`` and
``PYTHON_EXE``. That passed 14 of 14 steps in 24 minutes. The release run
ended::

  signoff: shr_lane             SIGNOFF PASS
  signoff: shr_top              SIGNOFF PASS
  ...
  signoff: unit-lane            PASS
  signoff: unit-bridge          PASS
  signoff: lane-shapes          PASS
  signoff: placed-workload      PASS
  signoff: 25 passed, 0 failed

with ``SIGNOFF PASS shr_lane: 29 passed`` and ``SIGNOFF PASS shr_top: 30
passed``, and every recorded figure measured again within the bars of
``record``. The final DEF, netlists, SPEF and the partition's views have
the same SHA-256 as those of the record build below, so the figures of the
README, the integration notes and this record stand for the release.
``eco/shr_top_base.sha256`` now holds the sums of the top's final files
from this run. ``make handoff`` ran in the release clone after the run.

Record run
----------

``make signoff SIGNOFF_CORES=10 BENCH_JOBS=9`` ran in the main build on
``61347f4`` and wrote ``runs/signoff.csv``. It gave SIGNOFF PASS for
``shr_lane`` (28 checks) and ``shr_top`` (29 checks). Of its 25 steps only
``lane-shapes`` failed, because the rate shape runner called the lane
harness's build with its old arguments. ``8c5b9ea`` mended the runner and
``make lane-shapes`` then measured every shape. The partition's run ended::

  PASS  mutants      2 of 2 items passed, 943 s
          note: survivor 29 (all): rtl/lane_stack.sv:802: u_stack.state stuck at 0 in 'state == STACK_RUN', in the logic of u_stack.idle
          note: survivor 92 (control): rtl/lane_lookup.sv:288: ...
  PASS  rtl          7 of 7 items passed, 1110 s
          note: not a full proof: 5 of 21740 compare points rest on 20000 random cycles (u_fields.ahead[2], u_ingress.count[0], u_ingress.count[1] and 2 more)
  SIGNOFF PASS shr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's ended::

  SIGNOFF PASS shr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Clock balance
-------------

The tree stage now sets each partition pin so that its arrival plus the
partition's midway mean (175.1 ps at SS) meets the top's flops::

  clock tree: u_lane_0/clk from 262.9 to 295.9 ps through BUFx5_ASAP7_75t_R, flops at 471.0 ps against 470.8 ps at the top
  clock tree: u_lane_5/clk from 260.1 to 302.6 ps through BUFx4_ASAP7_75t_L, BUFx6f_ASAP7_75t_L, flops at 477.7 ps against 470.8 ps at the top

Flat timing of the routed layouts puts the partitions' registers after the
top's mean, by 1.9 to 13.1 ps at SS and 4.7 to 13.3 ps at FF::

  clk: 9121 top registers, mean arrival 461.8 ps
  clk: 7032 registers of u_lane_0, mean arrival 463.7 ps, +1.9 ps against the top's (bound 30.0)
  clk: 7032 registers of u_lane_6, mean arrival 474.9 ps, +13.1 ps against the top's (bound 30.0)

Flat timing gives the partitions an insertion of 178.8 to 181.2 ps from
their pins, about 5 ps over the 175.1 ps measured from a clock port without
a driver, and ``u_lane_5``'s two-buffer chain came 7 ps late at the tree
stage. The flat check was seen to fail with its bound set to 3 ps
(``FLAT_CLOCK_WINDOW=3``, seven failing copies on a trial layout of the
same flow). A trial layout of the 1.4 RTL with only the flow change
(``d98f4b5``) gave the partitions +0.9 to +11.8 ps at SS. Balanced on the
late mean, as in 1.4, the partitions stand about 0.05/1.05 of their
insertion, some 9 ps, ahead of a midway balance.

Figures that moved from 1.4
---------------------------

=============================================  ==========  ==========  =====================================
Figure                                         1.4         1.5         Reason
=============================================  ==========  ==========  =====================================
registers, partition                           6,931       7,032       frame levels for the unwind
cells after synthesis, partition               32,508      32,437
cells after synthesis, top                     22,815      22,855      status bridge
power, partition (workload, TT)                27.2 mW     27.0 mW
power, block                                   236.5 mW    234.5 mW
partition setup at SS (sign-off)               +38.5 ps    +38.5 ps    threshold recovery to 35 ps
partition hold at FF (sign-off)                +10.7 ps    +9.7 ps
top setup at SS (sign-off)                     +41.0 ps    +37.8 ps
top hold at FF (sign-off)                      +9.3 ps     +10.2 ps
flat setup at SS                               +30.6 ps    +12.2 ps    ``scan_out[24]`` under the functional
                                                                       output budget
flat hold at FF                                +10.2 ps    +10.5 ps
``ing_tvalid`` setup at SS (flat)              +44.7 ps    +75.5 ps    input hold margin 10 ps
``egr_tready`` setup at SS (flat)              +56.1 ps    +72.1 ps    as above
``ing_tdata`` hold at FF (flat)                +35.2 ps    +22.6 ps    as above
partition view, ``clk`` minimum period at SS   966.9 ps    965.6 ps
top view, ``clk`` minimum period at SS         960.0 ps    959.9 ps
top view, ``hclk`` minimum period at SS        870.8 ps    814.1 ps
partition mean flop arrival beside the views   192.8 ps    175.1 ps    midway in place of late
SLVT share, partition                          6.4%        5.7%
partition scan chains                          864, 865    879         more registers
partition mutants caught                       30, 18      29, 19      survivors 29 and 92
=============================================  ==========  ==========  =====================================

Not checked
-----------

- The layouts were not timed at 909 ps.
- ``make footprint`` against the 1.4 build was not run, because no 1.4
  build folder was on the machine. The outlines, pin lists and macro
  places come from the same committed files as in 1.4, and ``make
  check-pins-lane check-pins-top`` held the pins to their lists.
- Survivor 29 is killed by the lane's unit harness, not by the sign-off
  draw, whose testbench is locked.
