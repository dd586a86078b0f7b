Release 1.0
===========

Release 1.0 is commit ``98fd9ea``, rebuilt by ``git checkout 98fd9ea && make
signoff``. Its RTL, constraints, layout scripts and sign-off configurations
are those of ``f0a0c59``, whose layouts were signed off with ``--record``. The
commits between them add the lane harness's rate cases, the port lines of flat
timing and the records.

Release run
-----------

We cloned ``98fd9ea`` afresh, with ``build/`` linked to an empty folder, and
ran from its root::

  make signoff SIGNOFF_RECORD= SIGNOFF_CHECKS=--release SIGNOFF_CORES=8
  make handoff
  bash tests/latency/run.sh

The first line builds both levels from RTL to GDS and views, runs the
sign-off of each level with the release bars, which compare every recorded
figure with ``runs/signoff.csv``, and then every own check. It took
86 minutes on 15 cores, with the continuous integration run beside it for
the first 21 minutes::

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

  PASS  mutants      2 of 2 items passed, 1349 s
  PASS  rtl          7 of 7 items passed, 1656 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS shr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run took about 50 minutes, most of them in the DRC deck
(2,880 s), and ended::

  PASS  mutants      2 of 2 items passed, 2194 s
  PASS  drc          3 of 3 items passed, 2880 s
          note: the deck ran on 297 of the die's 1484 windows; --seed draws others
          note: 242024 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS shr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every recorded figure was measured again within the bars of ``record``
(setup, hold, power, cell counts, areas, wire length and the testbench's
throughput), so the release layouts equal those of the signed-off run. The
flat timing's port lines equal those of the main build line for line.

``make ci`` on a clean clone of ``98fd9ea`` passed 10 of 10 steps in
21 minutes. ``make handoff`` built the folder below, and the latency
testbench printed the table of ``runs/latency.rst`` unchanged and
``LATENCY PASS``.

Hand-off
--------

``make handoff`` writes one folder with both levels' views and a
``SHA256SUMS``. Every file but the two GDS files had the same checksum as
the folder built from the main build of ``f0a0c59``'s layouts. The GDS files
differ, and we did not look into how (the writer may stamp the time).

===================  ===========  ==========================================
File                 Size         Made from
===================  ===========  ==========================================
``shr_lane.gds``     61.7 MB      routed partition, cells' GDS merged
``shr_lane.lef``     78 kB        routed partition
``shr_lane.v``       10.2 MB      final netlist
``shr_lane_*.lib``   1.3 MB each  SS, TT and FF, one session a corner
``shr_lane_*.spef``  47.5 MB      SS and FF, the same extraction
``shr_lane_*.sdc``   1 to 3 kB    func, shift and the port budgets
``shr_top.gds``      180.8 MB     routed top with the partitions' GDS
``shr_top.lef``      313 kB       routed top
``shr_top.v``        28.2 MB      final netlist, ``shr_lane`` as a block
``shr_top_*.lib``    5.3 MB each  SS, TT and FF, one session a corner
``shr_top_*.spef``   114.1 MB     SS and FF, the same extraction
``shr_top_*.sdc``    2 to 3 kB    func, shift and the port budgets
===================  ===========  ==========================================

What each view leaves out is in the integration notes (section Hand-off
views).

What the release leaves open
----------------------------

- The DRC deck ran on a sample of windows, 36 of 144 in the partition and
  297 of 1,484 at the top. The other windows were not checked.
- The equivalence of the partition's RTL and netlist rests on random cycles
  for 7 of 21,376 compare points in ``u_classify``, so it is not a full
  proof.
- Every path, power and drop figure through a memory rests on its
  typical-only view and the requirements' per-macro powers, and is an
  estimate.
- The drop at the top rests on bump rows over the partitions' middles.
- Cell counts are over the requirements' estimates.
- Partition mutants 92 and 102 and top mutant 21 survive the sign-off draw
  (``runs/mutants.rst``).
- The ``clk`` minimum period in the top's Liberty is unexplained.
