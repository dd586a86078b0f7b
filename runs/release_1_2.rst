Release 1.2
===========

Release 1.2 is commit ``444c89c``, rebuilt by ``git checkout 444c89c && make
signoff``. From it a transfer to an offset outside the register map answers
ERROR. The top takes the change as a metal-only ECO on its 1.1 layout (ECO
record "Unmapped register addresses answer ERROR"), and the partition is
that of 1.1. The build rebuilds the top's 1.1 base from ``rtl/`` with the
ECO's patch taken out, holds its final DEF, netlist and SPEF to the sums of
the 1.1 release run (``eco/shr_top_1_1.sha256``), and runs the ECO stage on
it. The top is signed off with ``signoff/shr_top_eco.toml``.

Release run
-----------

We cloned ``444c89c`` afresh, with ``build/`` linked to an empty folder, and
ran from its root on 2026-12-24::

  make signoff SIGNOFF_RECORD= SIGNOFF_CHECKS=--release SIGNOFF_CORES=8
  make handoff

It took 82 minutes on 15 cores (20:28 to 21:50 UTC), with the
continuous integration run on a second fresh clone of the same commit
beside it for the first 19 minutes::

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
  signoff: eco-base-top         PASS
  signoff: eco-base-faults-top  PASS
  signoff: eco-windows-top      PASS
  signoff: 15 passed, 0 failed

The base check passed on all four files::

  9_final.def: OK
  9_final.v: OK
  9_final_SS.spef: OK
  9_final_FF.spef: OK

The partition's run ended::

  PASS  drc          3 of 3 items passed, 989 s
          note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64, fakereg
          note: the deck ran on 36 of the die's 144 windows; --seed draws others
          note: 19487 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1251 s
          note: survivor 92 (control): rtl/lane_lookup.sv:288: 'active & (flight_state == TRIE_IDLE) & key0_vali
          note: survivor 102 (control): rtl/lane_stack.sv:406: 'state == STACK_RUN' stuck at 1, in the logic of 
  PASS  rtl          7 of 7 items passed, 1474 s
          note: compared only with scan_en = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 11 of 21376 compare points rest on 20000 random cycles (u_classify.out_data[17
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS shr_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's ECO run ended::

  PASS  equiv        6 of 6 items passed, 138 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 70 mor
  PASS  frozen       7 of 7 items passed, 184 s
  PASS  rtl          6 of 6 items passed, 259 s
          note: compared only with scan_en = 0, scan_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 70 mor
  PASS  gatesim      16 of 16 items passed, 1133 s
  PASS  mutants      2 of 2 items passed, 1806 s
          note: survivors were not tried for differences that no output uses: the design is too large
          note: survivor 21 (all): rtl/rf_32x46.sv:12: u_xbar.g_lane[0].u_input.u_rest.g_entry[0].u_gate.clk inv
  PASS  drc          3 of 3 items passed, 2466 s
          note: the deck ran on 297 of the die's 1484 windows; --seed draws others
          note: 245838 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  goals        6 of 6 items passed, 0 s
          note: nets_rerouted = 46, with no bound
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS shr_top: 31 passed; not applicable: antenna, rebuilt, faults

Rebuilt files
-------------

The partition's DEF, netlist, SPEF, LEF, Liberty at SS, TT and FF and mean
clock latency have the same SHA-256 sums as in the 1.1 release run. Its GDS
differs in a few header bytes, and KLayout's layout comparison found it
equal in every cell and shape. The ECO's DEF, netlist and SPEF equal those
of the ECO run on the main build, so the stage repeats exactly at 4
threads.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``444c89c``, with an empty environment but
for ``PATH``, ``FLOW_HOME`` and ``PYTHON_EXE``, passed 10 of 10 steps in
19 minutes. The top's mutant draw ran on the 1.2 RTL: 29 of 30 and 20 of 20
caught, with the same survivor 21 as in 1.1, and no mutant drawn in the new
decode.

Hand-off
--------

``make handoff`` wrote the hand-off folder (``build/handoff/`` with its
``SHA256SUMS``) after checking that the ECO's LEF equals the base's. Against
the 1.1 hand-off the sums of every partition file but its GDS are equal,
and so is the top's LEF. The top's netlist, SPEF, Liberty at SS, TT and FF
and GDS are the ECO's, and the SDC files are those of 1.1.
