Release 1.6.1
=============

Release 1.6.1 is commit ``5f8cb07``, rebuilt by ``git checkout 5f8cb07 &&
make signoff``. Its RTL, constraints, flow and layouts are those of release
1.6 (``43a8f2d``, ``runs/release_1_6.rst``). It changes one of the
project's own checks, the top's clock report, which failed at SS on 1.6.

The clock report at SS
----------------------

The release run of 1.6 ended with ``clock-report-top`` failing at SS, on
six of the eight copies::

  PASS: u_lane_6/clk: arrival 325.7, registers at 522.2 against the top's mean 494.2 (bound 30.0)
  FAIL: u_lane_6: 854 top port registers, arrival min 485.6, max 502.2, within 36.6 of the partition's 522.2 (bound 30.0)

The report put each partition's registers at its clock pin's arrival in the
top's session plus the mean insertion of the partition's own report,
196.5 ps. That insertion is counted from an ideal edge at the partition's
``clk`` port, through the BUFx4 driver that the partition's constraints set
on every input. Timed alone, the partition's root buffer (a BUFx16f) sees
its input 17.0 ps after the edge (midway between early and late, SS), with
40.8 ps of slew, so its registers come 179.5 ps behind the pin. The pin's
arrival in the top's session already holds the top's own driver, so the
report counted a driver twice. Flat timing, which links the partition's
netlist and parasitics behind the top's drivers, puts the registers 178.6
to 181.9 ps behind the pins, and the copies -1.1 to +11.6 ps from the top's
mean. On the 1.5 layouts the same driver put 9.8 ps before the root buffer,
and the report passed.

The top's report now runs flat timing of the functional mode at its corner
first and takes each copy's mean register arrival from that report. It
fails when the report is missing, lacks a copy, or gives the top's
registers another count or mean than its own session. The 30 ps bound is
unchanged. On the layouts of 1.6 (main build of ``ac743d8``) it passes::

  PASS: u_lane_6/clk: arrival 325.7, registers at 505.7 (180.0 behind the pin) against the top's mean 494.2 (bound 30.0)
  PASS: u_lane_6: 854 top port registers, arrival min 485.6, max 502.2, within 20.1 of the partition's 505.7 (bound 30.0)

==========================================  ===============  ===============
Figure                                      1.6's report     1.6.1's report
==========================================  ===============  ===============
partition registers behind the pin, SS      196.5 ps         178.6 to 181.9
top port registers off their partition, SS  26.2 to 36.6 ps  9.8 to 20.1 ps
top port registers off their partition, FF  17.5 to 21.7 ps  10.1 to 14.9 ps
==========================================  ===============  ===============

It was seen to fail on five bad flat reports (``runs/own_checks.rst``,
Clock report).

Release run
-----------

A fresh clone of ``5f8cb07``, with ``build/`` linked to an empty folder, ran
from its root on 2026-12-26::

  make signoff SIGNOFF_RECORD= SIGNOFF_CHECKS=--release SIGNOFF_CORES=12 BENCH_JOBS=9
  make handoff

The first line took 83 minutes on 15 cores (12:21 to 13:43 UTC), with the
continuous integration run beside it on a second fresh clone of
``5f8cb07``, with an empty environment but for ``PATH``, ``FLOW_HOME`` and
``PYTHON_EXE``. That passed 14 of 14 steps in 25 minutes. The release run
ended::

  signoff: shr_lane             SIGNOFF PASS
  signoff: shr_top              SIGNOFF PASS
  ...
  signoff: flat-timing          PASS
  signoff: clock-report-lane    PASS
  signoff: clock-report-top     PASS
  ...
  signoff: 25 passed, 0 failed

with ``SIGNOFF PASS shr_lane: 29 passed`` and ``SIGNOFF PASS shr_top: 30
passed``, and every recorded figure measured again within the bars of
``record`` (17 of 17 and 18 of 18 items). The final DEF, netlists, SPEF and
the views of both levels have the same SHA-256 as those of the 1.6 release
build and of the ``--record`` build of ``ac743d8``, so ``runs/signoff.csv``,
the figures of the README, the integration notes and
``runs/release_1_6.rst`` stand for this release, and
``eco/shr_top_base.sha256`` holds its top (``eco-base-top`` passed). The
top's clock reports at SS and FF read as in the main build above. ``make
handoff`` ran in the release clone after the run.

Not checked
-----------

- The layouts were not timed at 909 ps.
- The open items of ``runs/release_1_6.rst`` stand, but for the clock
  report.
