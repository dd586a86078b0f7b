First sign-off run of shr_top
=============================

We ran the whole sign-off command on the top once, on the routed and filled
layout of ``make gds-top`` with the flow of commit ``dea6143`` and the RTL
of ``2b60c53`` (``runs/route_shr_top.rst``). It took 35 minutes on 8 cores.
Slack in both modes and corners, the testbench, coverage, mutants, gate
simulation, power, equivalence and the grid passed. The verdict was FAIL::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_htrans[0]
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 239 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_pipe.u_sync.stage1 (clk), ...
  FAIL  lvs          1 of 3 items passed
          fail gds/cells: 8 cells differ between the GDS and the database: u_lane_4 (shr_lane) is not at its place in the GDS, ...
  FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 39 pins over; worst load_slew1/A 0.3868 ns (at most 0.32), _26630_/A1 0.3724 ns (at most 0.32)
          fail port_buffers: 1 ports meet logic with no buffer or pad between: egr_tready[4]
  PASS  slack        36 of 36 items passed
  PASS  bench        12 of 12 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      16 of 16 items passed
  FAIL  ir           1 of 2 items passed
          fail drop/VDD: 2.0443 % (at most 2), 14.3 mV at u_lane_0 (72.228, 211.668)
  FAIL  mutants      2 of 3 items passed
          fail pending/*: nothing fails under the pending row shr_top:mutants: remove the row
  FAIL  drc          2 of 8 items passed
          fail rule/M4.AUX.3: 4 of 'M4 may not bend' at (16.05, 0.10) in shr_top, ...
          fail rule/M4.S.1: 4 of 'Min. vertical spacing between M4 : 24nm' at (19.58, 0.28) in shr_top, ...
          fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (356.07, 0.00) in shr_top, ...
          fail rule/M6.W.2: 508 of 'Max. vertical width of M6 : 640nm' at (16.69, 160.14) in shr_top, ...
          fail rule/M7.W.2: 3207 of 'Max. horizontal width of M7 : 640nm' at (311.69, 123.66) in shr_top, ...
  FAIL  levels       0 of 1 items passed
          fail shr_lane: build/signoff/shr_lane/report.json says FAIL

Figures: coverage 99.6% of lines and 99.1% of branches; mutants 27 of 30
and 18 of 20 in control logic caught; 312 mW on ``test=workload`` at TT, of
which 293 mW are the eight partitions; 23,176 cells of its own after
synthesis, 51,784 placed; 81.7% of the core with the partitions.

Diagnosis and fixes
-------------------

- The three unread AHB inputs and the clock crossings were not listed.
  ``signoff/shr_top.toml`` now names them, with the command and status
  handshakes as synchronisers, the held command fields and the status
  snapshot as qualified data, and the reset bypass as other.
- The DEF reader placed each mirrored partition by its empty cell, one
  block height low, so the GDS and the database differed and LVS traced
  nothing. ``flow/gds.py`` now places block instances from the DEF against
  their real layout (commit ``1649c79``).
- The slews over the limit lie on the scan enable tree and on nets over the
  partitions, where the router's estimate had them under 0.31 ns. The top's
  repair now keeps 25% in hand. ``egr_tready[4]`` lost its port buffer to
  logic that repair rebuilt, so ports are buffered again before detailed
  routing.
- The drop of 2.04% lies inside the north-west partition, which the top
  feeds through its M8 straps crossing the partition's M5 pins. The M8
  straps over the partitions now stand 12.5 um apart instead of 25.
- The mutant and coverage rows were stale once the rate fix landed.
- The wide-metal errors on M6 and M7 lie in the via stacks that join the
  M2 rails and the partitions' M5 pins to the 1.6 um M8 and M9 straps.
  Their landing pads on M6 and M7 take the straps' width, and the kit allows
  640 nm. The fix is M6 and M7 straps of 0.544 um between the rails and the
  mesh, which the grid does not have yet. The M4 and M5 errors at the south
  edge lie at the scan and clock pins. Both stay open in
  ``signoff/pending``.
- ``levels`` fails while the partition's own run is not PASS.

Second run
----------

The second whole run, with ``--record``, read the layout of commit
``2aa7bb1``: the fixes above, and the grid's via stacks kept at least width
on M6 and M7. It took 22 minutes on 12 cores. Structure, crossings, LVS and
``levels`` now pass, the last because the partition's own run says PASS.
The verdict was FAIL on three checks, all now in ``signoff/pending``, so a
run on these files ends OPEN::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 78 pins over; worst load_slew1/A 0.3676 ns (at most 0.32), _25179_/A1 0.3539 ns (at most 0.32)
  PASS  slack        36 of 36 items passed
  PASS  lvs          7 of 7 items passed
  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.0676 % (at most 2), 21.5 mV at u_lane_0 (72.228, 211.668)
          fail drop/VSS: 3.8237 % (at most 2), 26.8 mV at u_lane_7 (455.652, 59.944)
  PASS  mutants      2 of 2 items passed
  FAIL  drc          3 of 8 items passed
          fail rule/V7.M7.EN.1: 101 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (19.58, 97.13) in shr_top, ...
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL shr_top (not signed off): 26 passed; failed: ir, drc, electrical

The wide-metal errors and the south-edge errors on M4 and M5 are gone.
Setup slack is +49.5 ps and hold slack +10.4 ps in sign-off's extraction,
power 311 mW on the workload at TT, 22,878 cells after synthesis and
49,116 placed.

- The least-width pads traded the width errors for 101 enclosure errors of
  V7 and for fewer cuts, so the drop rose from 2.04% to 3.1% on VDD and
  3.8% on VSS. A via stack from a 0.018 um rail or a 0.12 um pin to a
  1.6 um strap cannot be both narrow and well cut on M6 and M7. The grid
  needs M6 and M7 straps of about 0.5 um between the rails and the mesh,
  which is the next change to ``flow/top_grid.tcl``.
- The slews over the limit lie on the scan enable tree in the west bay
  (67 of the 78 pins) and on three repair buffers. The 25% margin did not
  reach them, because ``scan_en`` is held at 0 by case analysis in the
  flow's constraints and repair passes constant nets by. The tree needs its
  repair with the case analysis lifted.

Signed-off runs
---------------

The grid of via stacks on legal straps, the scan enable tree, the balanced
partition clock pins and the bump sources emptied ``signoff/pending``. The
run of ``make signoff`` on a fresh clone of ``6da9055`` then gave SIGNOFF
PASS at both levels, and the same target on a fresh clone of ``f0a0c59``
(the same design files) gave the same verdicts and wrote the same figures to
``runs/signoff.csv``, value for value. The latter took 50 minutes for the
top on 8 cores, 43 of them in DRC::

  PASS  slack        36 of 36 items passed, 446 s
  PASS  lvs          7 of 7 items passed, 676 s
  PASS  coverage     3 of 3 items passed, 898 s
  PASS  power        4 of 4 items passed, 1176 s
  PASS  gatesim      16 of 16 items passed, 1263 s
  PASS  ir           2 of 2 items passed, 1582 s
          note: static, with ideal supplies: VDD at the 468 points of power.sources; VSS at the 432 points of power.sources
  PASS  mutants      2 of 2 items passed, 1903 s
          note: survivor 21 (all): rtl/rf_32x46.sv:12: u_xbar.g_lane[0].u_input.u_rest.g_entry[0].u_gate.clk inverted at pin wclk of u_lane_5.u_tail.u_macro
  PASS  drc          3 of 3 items passed, 2593 s
          note: the deck ran on 297 of the die's 1484 windows; --seed draws others
          note: 242024 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS shr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============================  ==================  ==================
Figure                        Second run          Signed-off runs
============================  ==================  ==================
setup at SS                   +49.5 ps            +19.3 ps
hold at FF                    +10.4 ps            +8.9 ps
drop VDD, VSS                 3.07%, 3.82%        1.20%, 1.09%
slew misses                   78 pins             0
V7 enclosure markers          101                 0
cells placed                  49,116              48,417
power at TT                   311 mW              310.8 mW
============================  ==================  ==================

The worst setup path is now ``egr_tready[2]`` into the east bay's FIFO
count, an input with 480 ps outside the block. We did not trace which of
the changes between the runs took the 30 ps. The DRC sample covers 297 of 1,484 windows, so
the rest of the die was not checked by the deck; ``--seed`` draws others.

The first call of the target on ``f0a0c59`` asked for ``--record`` and
``--release`` together, which the sign-off command refuses ("CI and
releases compare figures with the record; write it in a run of your own").
Its layouts and own checks were kept, and the second call ran the two
sign-offs with ``--record`` alone.

Release 1.1 layouts, with spares and decap
------------------------------------------

With 21 islands of spare cells and the decap fill in the top, on the
partition of the same run, ``make signoff SIGNOFF_CORES=8`` (with
``--record``) on the main build of ``2a500ea`` gave SIGNOFF PASS for the top,
in 35 minutes on 8 cores, most of them in DRC::

  PASS  slack        36 of 36 items passed, 242 s
  PASS  lvs          7 of 7 items passed, 385 s
  PASS  bench        12 of 12 items passed, 437 s
  PASS  power        4 of 4 items passed, 593 s
  PASS  ir           2 of 2 items passed, 818 s
          note: static, with ideal supplies: VDD at the 468 points of power.sources; VSS at the 432 points of power.sources
  PASS  gatesim      16 of 16 items passed, 896 s
  PASS  routing      6 of 6 items passed, 951 s
  PASS  mutants      2 of 2 items passed, 1527 s
          note: survivor 21 (all): rtl/rf_32x46.sv:12: u_xbar.g_lane[0].u_input.u_rest.g_entry[0].u_gate.clk inverted at pin wclk of u_lane_5.u_tail.u_macro
  PASS  drc          3 of 3 items passed, 2122 s
          note: the deck ran on 297 of the die's 1484 windows; --seed draws others
          note: 245814 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS shr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +57.4 ps at SS and hold +9.1 ps at FF (+19.3 and +8.9 ps in
1.0), the drop 1.20% on VDD and 1.09% on VSS, 310.9 mW on the workload at TT,
23,299 cells after synthesis and 48,297 placed, 567 of them spares and ties.
The worst setup path is from ``egr_tready[6]`` into the east bay's FIFO
entry clock gate. The DRC sample again covers 297 of 1,484 windows, so most
of the die, decap included, was not checked by the deck. The figures that
moved are tabled in Spares and decap.
