Release 1.1
===========

Release 1.1 is commit ``774ecfa``, rebuilt by ``git checkout 774ecfa && make
signoff``. It adds spare cells and decap to both levels (Spares and decap) and
changes no RTL, outline, pin, power grid or locked limit. Its layout scripts
and sign-off configurations are those of ``2a500ea``, whose layouts were
signed off with ``--record``; the commits between them add the spare maps and
records, and bring the README and port budgets to those layouts.

Release run
-----------

We cloned ``774ecfa`` afresh, with ``build/`` linked to an empty folder, and
ran from its root on 2026-12-24::

  make signoff SIGNOFF_RECORD= SIGNOFF_CHECKS=--release SIGNOFF_CORES=8
  make handoff
  bash tests/latency/run.sh

The first line builds both levels from RTL to GDS and views, runs the
sign-off of each level with the release bars, which compare every recorded
figure with ``runs/signoff.csv``, and then every own check, the spare check
among them. It took 70 minutes on 15 cores (15:01 to 16:11 UTC), with the
continuous integration run beside it for the first 18 minutes and a second
draw of DRC windows beside the rest::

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
  signoff: 12 passed, 0 failed

The partition's release run ended::

  PASS  mutants      2 of 2 items passed, 1031 s
          note: survivor 92 (control): rtl/lane_lookup.sv:288: ...
          note: survivor 102 (control): rtl/lane_stack.sv:406: 'state == STACK_RUN' stuck at 1, in the logic of u_stack.begin_close
  PASS  rtl          7 of 7 items passed, 1214 s
          note: not a full proof: 11 of 21376 compare points rest on 20000 random cycles (u_classify.out_data[17], ...)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS shr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ended::

  PASS  mutants      2 of 2 items passed, 1617 s
          note: survivor 21 (all): rtl/rf_32x46.sv:12: u_xbar.g_lane[0].u_input.u_rest.g_entry[0].u_gate.clk inverted at pin wclk of u_lane_5.u_tail.u_macro
  PASS  drc          3 of 3 items passed, 2201 s
          note: the deck ran on 297 of the die's 1484 windows; --seed draws others
          note: 245814 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS shr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every recorded figure was measured again within the bars of ``record``. The
final DEF, netlist and SPEF of both levels have the same SHA-256 as those of
the main build of ``2a500ea``, and the flat timing's port lines equal the
main build's line for line, so the figures of Spares and decap, Own checks
of the routed levels and the README stand for the release.

``make ci`` on a clean clone of ``774ecfa``, with an empty ``HOME``, passed
10 of 10 steps in 17 minutes. ``make handoff`` built the folder below in
16 seconds, and the latency testbench printed the table of
``runs/latency.rst`` unchanged and ``LATENCY PASS``.

A first release run, on a fresh clone of ``2a500ea``, was stopped by us
during the partition's sign-off, because the README and port budgets were
then brought to the layouts in later commits, and the release run had to be
on the commit to be released. It gave no verdict.

Second draw of DRC windows
--------------------------

Sign-off's DRC runs the deck on a sample of windows. Beside the release run
we ran the DRC check alone on the main build's layouts of ``2a500ea`` (the
same files) with another draw::

  signoff run signoff/shr_lane.toml --only drc --seed 2 --out build/signoff/drc_lane_seed2 -j 2
  signoff run signoff/shr_top.toml --only drc --seed 2 --out build/signoff/drc_top_seed2 -j 3

Both passed (3 of 3 items; 36 of 144 windows in the partition and 297 of
1,484 at the top). We did not measure how far the second draw overlaps the
first, so the share of the die that the deck has seen is not known.

Hand-off
--------

``make handoff`` writes one folder with both levels' views and a
``SHA256SUMS``. Every file but the two GDS files had the same checksum as
the folder built from the main build of ``2a500ea``. The GDS files differ in
1,632 bytes for the partition, and KLayout's layout comparison found both
pairs equal in every cell and shape, so the difference lies outside the
geometry.

===================  ===========  ==========================================
File                 Size         Made from
===================  ===========  ==========================================
``shr_lane.gds``     55.7 MB      routed partition, cells' GDS merged
``shr_lane.lef``     78 kB        routed partition
``shr_lane.v``       6.4 MB       final netlist, 448 spares and ties in it
``shr_lane_*.lib``   1.3 MB each  SS, TT and FF, one session a corner
``shr_lane_*.spef``  47.1 MB      SS and FF, the same extraction
``shr_lane_*.sdc``   1 to 3 kB    func, shift and the port budgets
``shr_top.gds``      146.2 MB     routed top with the partitions' GDS
``shr_top.lef``      313 kB       routed top
``shr_top.v``        9.7 MB       final netlist, ``shr_lane`` as a block,
                                  567 spares and ties in it
``shr_top_*.lib``    5.3 to 5.6   SS, TT and FF, one session a corner
                     MB each
``shr_top_*.spef``   120.6 MB     SS and FF, the same extraction
``shr_top_*.sdc``    2 to 3 kB    func, shift and the port budgets
===================  ===========  ==========================================

The netlists and GDS are smaller than in 1.0 because decap cells of up to
ten sites replaced most of the single-site fillers. What each view leaves
out is in the integration notes (section Hand-off views).

What the release leaves open
----------------------------

- The DRC deck ran on samples of windows (two draws at each level); the
  other windows were not checked.
- The equivalence of the partition's RTL and netlist rests on random cycles
  for 11 of 21,376 compare points, in ``u_classify``, ``u_depth`` and
  ``u_fields``, so it is not a full proof.
- Every path, power and drop figure through a memory rests on its
  typical-only view and the requirements' per-macro powers, and is an
  estimate. The decap cells have no Liberty view, so no figure credits them.
- The drop at the top rests on bump rows over the partitions' middles.
- Cell counts are over the requirements' estimates.
- Partition mutants 92 and 102 and top mutant 21 survive the sign-off draw
  (``runs/mutants.rst``).
- The ``clk`` minimum period in both levels' Liberty is set by outputs that
  share their port buffer's net with inside logic (13 in the top, 9 in the
  partition): 983.2 ps at SS in the top's view and 999.996 ps in the
  partition's. No port buffer isolates them yet (runs, "Minimum period of
  clk").
- The metal-only ECO procedure has not been run on a real change.
