Release 1.3
===========

Release 1.3 is commit ``9fe270c``, rebuilt by ``git checkout 9fe270c && make
signoff``. Both levels are built again from ``rtl/``, which holds the
function of release 1.2, in all layers. Every port of both levels has a
buffer of its own (``runs/port_isolation.rst``), every spare island is
complete, and the register testbench walks all 1,024 word addresses. The
outlines, pins, macro places and supply mesh are those of 1.2. The 1.2 ECO's
patch, edits and base sums have left the build, and the ECO procedure now
takes its changes as patches on a copy (``doc/eco.rst``).

Release run
-----------

We cloned ``9fe270c`` afresh, with ``build/`` linked to an empty folder, and
ran from its root on 2026-12-25::

  make signoff SIGNOFF_RECORD= SIGNOFF_CHECKS=--release SIGNOFF_CORES=12
  make handoff
  make footprint BASE=FOLDER

where ``FOLDER`` is the build folder of the 1.2 release run. The first line
took 66 minutes on 15 cores (03:08 to 04:14 UTC), with the continuous
integration run beside it for the first 23 minutes on a fresh clone of
``cdbebaa``, which differs from ``9fe270c`` in documents alone::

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
  signoff: check-pins-top       PASS
  signoff: latency              PASS
  signoff: check-layout-top-eco PASS
  signoff: eco-base-top         PASS
  signoff: eco-base-faults-top  PASS
  signoff: 17 passed, 0 failed

The partition's run ended::

  PASS  drc          3 of 3 items passed, 464 s
          note: the deck ran on 36 of the die's 144 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 924 s
          note: survivor 92 (control): rtl/lane_lookup.sv:288: ...
          note: survivor 102 (control): rtl/lane_stack.sv:406: 'state == STACK_RUN' stuck at 1, ...
  PASS  rtl          7 of 7 items passed, 1260 s
          note: not a full proof: 4 of 21376 compare points rest on 20000 random cycles (u_depth.live[2], ...)
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS shr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ended::

  PASS  mutants      2 of 2 items passed, 1430 s
          note: survivor 21 (all): rtl/rf_32x46.sv:12: u_xbar.g_lane[0].u_input.u_rest.g_entry[0].u_gate.clk inverted ...
  PASS  drc          3 of 3 items passed, 1848 s
          note: the deck ran on 297 of the die's 1484 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS shr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every recorded figure was measured again within the bars of ``record``.
The partition's records in ``runs/signoff.csv`` come from the ``--record``
run of its 1.3 layout, which this run rebuilt unchanged. The top's come from
the ``--record`` run of ``c289e81``, whose top differed from this one in its
pins (below); this run's top figures lie within their bars, and the top was
not recorded again.
The final DEF, netlist, SPEF, LEF and Liberty of both levels have the same
SHA-256 as those of the main build, and the flat timing's port lines equal
the main build's, so the figures of the README, the integration notes and
the port budgets stand for the release. ``eco/shr_top_base.sha256`` holds
the sums of the top's final files from this run, for the next ECO.

A first release run, on a fresh clone of ``c289e81``, was stopped by us
during the partition's sign-off. ``make footprint`` on its layouts showed
that the pin placer had moved 1,769 of the top's 1,954 signal pins, so the
top's floorplan now makes its pins from the 1.2 list (``runs/port_isolation.rst``).
It gave no verdict. The continuous integration run on a second fresh clone
of ``c289e81``, with an empty environment but for ``PATH``, ``FLOW_HOME``
and ``PYTHON_EXE``, passed 10 of 10 steps in 23 minutes; the pins do not
enter it.

Own checks
----------

- The layout check passed at both levels, with the port rule: 0 of 490 and
  0 of 1,951 port nets shared, the three unread top inputs listed, every
  island complete, and the farthest logic cell 24.3 um and 27.1 um from a
  complete island.
- The latency testbench printed the table of ``runs/latency.rst`` unchanged
  and ``LATENCY PASS``.
- The layout check's ECO mode, the DEF comparison and the base-layer XOR
  passed with the release's top compared with itself, and the three fault
  runs failed as they should (a moved cell, a moved supply stripe and an
  altered M1 shape).
- ``make footprint`` against the 1.2 release run: both LEF files equal
  with OBS left out (492 and 1,956 pins), the five memories and the eight
  partitions in their 1.2 places, and the partition's M4 and M5 and the
  top's M8 and M9 supply shapes equal. ``make check-pins-top`` held all
  1,954 signal pins to ``flow/shr_top.pins``.
- ``make handoff`` built the hand-off folder with its ``SHA256SUMS``, and
  ``make ci`` passed 10 of 10 steps in 16 minutes in the same clone after
  the release run.

Figures that moved from 1.2
---------------------------

=============================================  ==========  ==========  =====================================
Figure                                         1.2         1.3         Reason
=============================================  ==========  ==========  =====================================
partition view, ``clk`` minimum period at SS   999.996 ps  940.2 ps    ports isolated, repair margin
top view, ``clk`` minimum period at SS         983.2 ps    903.3 ps    ports isolated
partition setup at SS (sign-off)               +27.7 ps    +68.3 ps    repair aims at 30 ps
partition hold at FF (sign-off)                +9.3 ps     +7.8 ps     a scan path whose launching flop
                                                                       became SLVT
top setup at SS (sign-off)                     +55.1 ps    +66.7 ps    repair aims at 40 ps
top hold at FF (sign-off)                      +9.1 ps     +7.3 ps     ``scan_in[64]`` to its chain's first
                                                                       flop; not traced
flat setup at SS                               +17.6 ps    +18.8 ps    now on ``scan_out[6]``
flat hold at FF                                +9.4 ps     +2.6 ps     the ``scan_in[64]`` path above
ingest hold at FF (``ing_tdata``)              +17.0 ps    +7.8 ps     not traced
egress setup at SS (``egr_tready``)            +58.8 ps    +68.7 ps
AHB setup at SS (``ahb_hrdata``)               +470.3 ps   +483.5 ps
partition port setup (``scan_out``)            +66.6 ps    +18.8 ps    the same ``scan_out[6]`` path
SLVT share, partition                          9.7%        21.7%       repair margin
SLVT share, top                                6.9%        6.4%
partition cell area (sign-off)                 5,785.1     5,910.3     port buffers, repair margin
                                               um2         um2
top cell area (sign-off)                       7,239 um2   7,396 um2   port buffers, repair margin
top cells after synthesis                      23,269      23,123      the same RTL against the new
                                                                       partition view; not traced
power, block                                   310.9 mW    314.0 mW    partition power +0.3 mW each
top drop, VDD and VSS                          1.20, 1.09  1.21, 1.10
farthest logic cell from a complete island,    40.9 um     27.1 um     islands complete again
top
partition equivalence points on random cycles  11          4           a different netlist
=============================================  ==========  ==========  =====================================

Every figure stays inside its limit. The hold figures at the top's scan and
ingest inputs lost 1.8 to 9.2 ps against 1.2 and were not traced; the
top's pins now stand at their 1.2 places on a netlist that was placed
anew.

What the release leaves open
----------------------------

- The equivalence of the partition's RTL and netlist rests on random cycles
  for 4 of 21,376 compare points (``runs/equivalence_points.rst``). Our own
  equivalence stage proves the netlist in full.
- The DRC deck ran on samples of windows (36 of 144 in the partition and
  297 of 1,484 at the top); the other windows were not checked.
- Every path, power and drop figure through a memory rests on its
  typical-only view and the requirements' per-macro powers, and is an
  estimate.
- The ECO procedure has not yet run on this release. Its layout check and
  base comparisons ran with the release compared with itself, and the
  patched copy of the sources was made once from a trial patch.
- Both levels stay over the requirements' estimated cell counts.
- The top's recorded figures are those of the layout before its pins were
  held to 1.2, not of this release's top.
- The hold at the top's scan and ingest inputs lost up to 9.2 ps against
  1.2 (table above), and those paths were not traced.
