First sign-off run of shr_lane
==============================

We ran the whole sign-off command on the partition once, on the routed and
filled layout of ``make gds-lane`` (commit ``6be0986`` for the partition's
sources, with ``files.def`` and ``files.gds`` set to ``9_final``). Every
check but those that read the testbench's ``rate`` run passed, including
slack in both modes at both corners, electrical rules, routing, DRC, LVS,
the grid and the static drop. The verdict was FAIL.

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  grid         7 of 7 items passed, 31 s
  PASS  structure    6 of 6 items passed, 33 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  crossings    2 of 2 items passed, 72 s
  PASS  equiv        6 of 6 items passed, 86 s
  PASS  macros       15 of 15 items passed, 103 s
  OPEN  bench        10 of 11 items passed, 120 s
          fail run/test=rate: BENCH FAIL rate: case rate_warm lane 0 took 350 cycles for 35 records, expected 280 (cycle 1000), after: rate rate_warm...
  ERROR coverage     1 of 2 items passed, 120 s
          error run: run test=rate of shr_tb does not pass: BENCH FAIL rate: case rate_warm lane 0 took 350 cycles for 35 records, expected 280 (cycl...
  PASS  parasitics   3 of 3 items passed, 123 s
  PASS  electrical   13 of 13 items passed, 125 s
  PASS  corners      11 of 11 items passed, 125 s
  PASS  slack        36 of 36 items passed, 127 s
  PASS  lvs          7 of 7 items passed, 144 s
  OPEN  mutants      0 of 1 items passed, 253 s
          error run: with no mutant on, run test=rate of shr_tb does not pass on the RTL as Yosys reads it: BENCH FAIL rate: case rate_warm lane 0 to...
  PASS  routing      6 of 6 items passed, 308 s
  FAIL  gatesim      14 of 16 items passed, 371 s
          fail synth/test=rate: fails from seed1, seed2, seed3, ones: BENCH FAIL rate: case rate_warm lane 0 took 350 cycles for 35 records, expected...
          fail final/test=rate: fails from seed1, seed2, seed3, ones: BENCH FAIL rate: case rate_warm lane 0 took 350 cycles for 35 records, expected...
  PASS  drc          3 of 3 items passed, 389 s
  PASS  power        3 of 3 items passed, 551 s
  PASS  ir           2 of 2 items passed, 601 s
  PASS  exceptions   3 of 3 items passed, 701 s
  PASS  clocks       10 of 10 items passed, 701 s
  PASS  constrained  19 of 19 items passed, 701 s
  PASS  sdc          20 of 20 items passed, 701 s
  PASS  rtl          7 of 7 items passed, 743 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for shr_lane: run once with --record, and commit it
  figures: bench_tokens_per_kcycle=4778 bench_cycles=23335 bench_single_column_tokens_per_kcycle=727 synth_cells=29721 die_area_um2=13342 core_area_u...
  SIGNOFF FAIL shr_lane (not signed off): 23 passed; failed: coverage, gatesim, record; open: bench, mutants; not applicable: frozen, antenna, rebuil...
  exit=1

Cause and what follows
----------------------

- ``bench``, ``coverage``, ``gatesim`` and ``mutants`` all fail on the same
  run, ``test=rate``, which misses its bound on nested records
  (``runs/lane_rate.rst``). Coverage and mutants stop before they measure
  anything, because they need every run to pass first. The rows stand in
  ``signoff/pending``.
- ``record`` failed because ``runs/signoff.csv`` did not exist yet. A second
  whole run with ``--record``, after the misses above were listed and with
  the egress ``tlast`` fix of the top in the testbench's design, wrote it
  and ended::

    SIGNOFF OPEN shr_lane (not signed off): 23 passed; open: bench, coverage, mutants, gatesim
- The figures: setup slack +32.5 ps and hold slack +9.0 ps (sign-off's own
  extraction), 36.1 mW on the workload, 29,721 cells after synthesis.

Not run here: the top level, flat timing across both levels, the scan shift
simulation, and a written timing view of the routed partition for the top.

Run after the rate fix
----------------------

After the rate fix (commit ``2b60c53``), the testbench cases of
``a7d661a`` and the layout of ``1649c79`` (``runs/route_shr_lane.rst`` for
the stages, ``runs/route_shr_top.rst`` for the flow changes), the whole run
passed. It was run with ``--record`` and took 19 minutes on 10 cores::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 16 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  grid         7 of 7 items passed, 24 s
  PASS  structure    6 of 6 items passed, 26 s
  PASS  design       14 of 14 items passed, 43 s
  PASS  crossings    2 of 2 items passed, 49 s
  PASS  lvs          7 of 7 items passed, 98 s
  PASS  equiv        6 of 6 items passed, 102 s
  PASS  parasitics   3 of 3 items passed, 117 s
  PASS  electrical   13 of 13 items passed, 117 s
  PASS  slack        36 of 36 items passed, 118 s
  PASS  corners      11 of 11 items passed, 118 s
  PASS  coverage     3 of 3 items passed, 436 s
  PASS  routing      6 of 6 items passed, 479 s
  PASS  macros       15 of 15 items passed, 505 s
  PASS  bench        11 of 11 items passed, 535 s
  PASS  drc          3 of 3 items passed, 553 s
  PASS  gatesim      16 of 16 items passed, 583 s
  PASS  power        3 of 3 items passed, 599 s
  PASS  ir           2 of 2 items passed, 641 s
  PASS  mutants      2 of 2 items passed, 742 s
  PASS  exceptions   3 of 3 items passed, 809 s
  PASS  clocks       10 of 10 items passed, 809 s
  PASS  constrained  19 of 19 items passed, 809 s
  PASS  sdc          20 of 20 items passed, 809 s
  PASS  rtl          7 of 7 items passed, 961 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS shr_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: setup slack +36.0 ps and hold slack +8.1 ps in sign-off's own
extraction, 36.6 mW on the workload at TT, 34,093 cells after synthesis,
5,752 um2 of cells in a core of 12,847 um2, 255,210 um of wire. Coverage
and the mutant draw passed (27 of 30, and 17 of 20 in control logic).

Two runs came before this one. The first, with an earlier state of the new
testbench cases, failed ``test=schema`` in gate simulation of the final
netlist and in the mutant check's clean run (``schema_restart traffic
ended before the last write``). The case was revised before ``a7d661a``.
The second failed only on rows of ``signoff/pending`` with no miss left
under them (rate, coverage, gate simulation, mutants), and the rows were
removed.

Signed-off runs
---------------

``make signoff`` on fresh clones of ``6da9055`` and ``f0a0c59`` (the same
design files) gave SIGNOFF PASS for the partition with the same figures in
``runs/signoff.csv``. The latter took 29 minutes on 8 cores::

  PASS  slack        36 of 36 items passed, 192 s
  PASS  bench        11 of 11 items passed, 524 s
  PASS  routing      6 of 6 items passed, 1068 s
  PASS  coverage     3 of 3 items passed, 1074 s
  PASS  gatesim      16 of 16 items passed, 1176 s
  PASS  drc          3 of 3 items passed, 1249 s
          note: the deck ran on 36 of the die's 144 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 1375 s
  PASS  mutants      2 of 2 items passed, 1470 s
          note: survivor 92 (control): rtl/lane_lookup.sv:288: ...
          note: survivor 102 (control): rtl/lane_stack.sv:406: 'state == STACK_RUN' stuck at 1, in the logic of u_stack.begin_close
  PASS  rtl          7 of 7 items passed, 1717 s
          note: not a full proof: 7 of 21376 compare points rest on 20000 random cycles (u_classify.open_object[0], ...)
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS shr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +36.0 ps at SS and hold +8.1 ps at FF, the drop 0.66% on VDD
and 0.69% on VSS, 36.6 mW on the workload at TT, 34,093 cells after
synthesis and 38,168 placed. Coverage of the partition's RTL is 100% of
lines and 99.6% of branches, and the draw caught 30 of 30 mutants and 18 of
20 in control logic. Survivor 92 is killed by the lane's unit harness and
102 is argued equivalent (``runs/mutants.rst``). The equivalence of RTL and
netlist is not a full proof for 7 points of ``u_classify``, which rest on
random cycles.

Release 1.1 layouts, with spares and decap
------------------------------------------

With seven islands of spare cells and the decap fill in the partition,
``make signoff SIGNOFF_CORES=8`` (which passes ``--record``) on the main build
of ``2a500ea`` gave SIGNOFF PASS for the partition, in 21 minutes of
sign-off on 8 cores::

  PASS  lvs          7 of 7 items passed, 114 s
  PASS  slack        36 of 36 items passed, 151 s
  PASS  equiv        6 of 6 items passed, 192 s
  PASS  routing      6 of 6 items passed, 673 s
  PASS  bench        11 of 11 items passed, 759 s
  PASS  drc          3 of 3 items passed, 825 s
          note: the deck ran on 36 of the die's 144 windows; --seed draws others
          note: 19487 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  coverage     3 of 3 items passed, 830 s
  PASS  gatesim      16 of 16 items passed, 860 s
  PASS  power        3 of 3 items passed, 884 s
  PASS  ir           2 of 2 items passed, 928 s
  PASS  mutants      2 of 2 items passed, 1035 s
          note: survivor 92 (control): rtl/lane_lookup.sv:288: ...
          note: survivor 102 (control): rtl/lane_stack.sv:406: 'state == STACK_RUN' stuck at 1, in the logic of u_stack.begin_close
  PASS  rtl          7 of 7 items passed, 1277 s
          note: not a full proof: 11 of 21376 compare points rest on 20000 random cycles (u_classify.out_data[17], ...)
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS shr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack is +27.7 ps at SS and hold +9.3 ps at FF (+36.0 and +8.1 ps in
1.0), the drop 0.66% on VDD and 0.69% on VSS, 36.6 mW on the workload at TT,
34,093 cells after synthesis (unchanged) and 38,327 placed, 448 of them
spares and ties. The spares are in the netlist, DEF and GDS that LVS, DRC,
equivalence and gate simulation read. The equivalence of RTL and netlist
rests on random cycles for 11 points (7 in 1.0); Spares and decap lists
them. The figures that moved are tabled in Spares and decap.
