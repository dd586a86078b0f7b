Release 1.4
===========

Release 1.4 is commit ``0d03a14``, rebuilt by ``git checkout 0d03a14 && make
signoff``. It is a power release: the function, the footprint and every
limit are those of 1.3, and the testbench is the locked one of 1.3. Each
memory's clock is gated by the memory's own enable, and the routed layout
gives back the SLVT and LVT cells that setup does not need
(``runs/power_recovery.rst``). The hold that 1.3 lost at the top's inputs
is back (``runs/hold_trace.rst``), and the partition's pins, like the
top's, are now made from the released list.

Release run
-----------

We cloned ``0d03a14`` afresh, with ``build/`` linked to an empty folder, and
ran from its root on 2026-12-25::

  make signoff SIGNOFF_RECORD= SIGNOFF_CHECKS=--release SIGNOFF_CORES=12
  make handoff
  make footprint BASE=FOLDER

where ``FOLDER`` is the build folder of the 1.3 release run. The first line took 79 minutes on 15 cores (10:41 to 12:00 UTC), with
the continuous integration run beside it for its first 22 minutes on a
second fresh clone of ``0d03a14``, with an empty environment but for
``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``; that passed 10 of 10 steps::

  signoff: build-lane           PASS
  signoff: build-top            PASS
  signoff: shr_lane             SIGNOFF PASS
  signoff: shr_top              SIGNOFF PASS
  signoff: scan-lane            PASS
  signoff: scan-top             PASS
  signoff: xcheck               PASS
  signoff: flat-timing          PASS
  signoff: clock-report-lane    PASS
  signoff: clock-report-top     PASS
  signoff: check-layout-lane    PASS
  signoff: check-layout-top     PASS
  signoff: check-pins-lane      PASS
  signoff: check-pins-top       PASS
  signoff: latency              PASS
  signoff: check-layout-top-eco PASS
  signoff: eco-base-top         PASS
  signoff: eco-base-faults-top  PASS
  signoff: 18 passed, 0 failed

The partition's run ended::

  PASS  drc          3 of 3 items passed, 615 s
          note: the deck ran on 36 of the die's 144 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1018 s
          note: survivor 92 (control): rtl/lane_lookup.sv:288: ...
          note: survivor 102 (control): rtl/lane_stack.sv:406: 'state == STACK_RUN' stuck at 1, ...
  PASS  rtl          6 of 6 items passed, 535 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS shr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ended::

  PASS  power        4 of 4 items passed, 1018 s
  PASS  mutants      2 of 2 items passed, 1539 s
  PASS  drc          3 of 3 items passed, 1997 s
          note: the deck ran on 297 of the die's 1484 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS shr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every recorded figure was measured again within the bars of ``record``, and
the goals of 33.2 mW a partition and 282.6 mW for the block passed.

The final DEF and netlist of both levels have the same SHA-256 as those of
the main build whose ``--record`` runs wrote ``runs/signoff.csv`` in
``0d03a14``, so the figures of the README, the integration notes and the
power record stand for the release. ``eco/shr_top_base.sha256`` now holds
the sums of the top's final files from this run, for the next ECO.
``make footprint`` in the release clone against the 1.3 release build found
both levels equal (LEF with OBS left out, 492 and 1,956 pins, memory and
partition places, M4, M5, M8 and M9 supply shapes). ``make handoff`` ran in
the release clone after the run.

Own checks
----------

On the main build of the same layouts: the layout check passed at both
levels (SLVT 6.4% and 1.3%, 0 of 490 and 0 of 1,951 port nets shared, every
island complete, farthest cell 24.6 um and 27.2 um), ``make check-pins-lane
check-pins-top`` held 490 and 1,954 pins to their lists, ``make footprint``
against the 1.3 release build found both levels equal, flat timing and the
clock reports passed, and the lane's unit harness (66 of 66), the latency
testbench, the reset check and ``make equiv-lane`` passed.

Figures that moved from 1.3
---------------------------

=============================================  ==========  ==========  =====================================
Figure                                         1.3         1.4         Reason
=============================================  ==========  ==========  =====================================
power, partition (workload, TT)                36.9 mW     27.2 mW     memory clock gates
power, block                                   314.0 mW    236.5 mW    the partitions' power
power, top's own cells                         19.0 mW     18.8 mW
partition view, ``clk`` minimum period at SS   940.2 ps    966.9 ps    threshold recovery to 35 ps
top view, ``clk`` minimum period at SS         903.3 ps    960.0 ps    threshold recovery to 40 ps
top view, ``hclk`` minimum period at SS        761.2 ps    870.8 ps    threshold recovery
partition setup at SS (sign-off)               +68.3 ps    +38.5 ps    threshold recovery
partition hold at FF (sign-off)                +7.8 ps     +10.7 ps    hold margin of 12 ps
top setup at SS (sign-off)                     +66.7 ps    +41.0 ps    threshold recovery
top hold at FF (sign-off)                      +7.3 ps     +9.3 ps     input hold margin
flat setup at SS                               +18.8 ps    +30.6 ps    now inside a partition
flat hold at FF                                +2.6 ps     +10.2 ps    input hold margin
``scan_in`` hold at FF (flat)                  +2.6 ps     +34.1 ps    input hold margin
``ing_tdata`` hold at FF (flat)                +7.8 ps     +35.2 ps    input hold margin
``ing_tvalid`` setup at SS (flat)              +114.1 ps   +44.7 ps    not traced; the input hold margin's
                                                                       buffers are a likely share
``egr_tready`` setup at SS (flat)              +68.7 ps    +56.1 ps    as above
``egr_tdata`` setup at SS (flat)               +157.4 ps   +109.8 ps   not traced
partition port setup (``scan_out``, flat)      +18.8 ps    +32.2 ps
SLVT share, partition                          21.7%       6.4%        threshold recovery
SLVT share, top                                6.4%        1.3%        threshold recovery
leakage at SS, partition (estimate)            1.39 mW     1.05 mW     threshold recovery
partition cell area (sign-off)                 5,910.3     5,831.9     fewer cells from synthesis
                                               um2         um2
top cell area (sign-off)                       7,396 um2   7,418 um2   hold buffers of the input margin
partition cells after synthesis                34,093      32,508      the wrappers' netlist; not traced
top cells after synthesis                      23,123      22,815      the same RTL against the new
                                                                       partition view; not traced
partition drop, VDD and VSS                    0.66, 0.69  0.41, 0.42  lower power
top drop, VDD and VSS                          1.21, 1.10  0.89, 0.81  lower power
=============================================  ==========  ==========  =====================================

Open
----

- Every path, power and drop figure through a memory rests on its
  typical-only view, and the gated memories' savings on their Liberty's
  clock-pin energy, so these are estimates.
- The memory clock gates are proved harmless on the memories' models only
  (``runs/equivalence_wrappers.rst``).
- The fall of setup on the top's ``ing_tvalid``, ``egr_tready`` and
  ``egr_tdata`` paths was not traced path by path.
- The items carried over from 1.3 are listed in the README under Status.
