Status snapshot across either reset alone
=========================================

The status bridge carries the malformed and too-deep bits and the eight
skipped counters from ``clk`` to ``hclk`` by a two-phase handshake. The
``clk`` side takes a snapshot and toggles ``snapshot_request`` whenever the
synchronized acknowledge equals the request, and holds the snapshot until
then. The ``hclk`` side captures the 144 snapshot flops into the fabric
copy whenever the synchronized request differs from
``snapshot_acknowledge``. The data paths are bounded at one ``clk`` period,
which holds only while the snapshot stays still under every capture.

Cause
-----

Each reset put its own side of the handshake back to phase 0 while the
other side went on.

- ``hresetn`` cleared ``snapshot_acknowledge`` but neither the request
  synchronizer nor the ``clk`` side. After a capture that had set the
  acknowledge to 1, the ``clk`` side was still on its way to reload on
  that 1, and then reloaded once more on the reset's 0. The ``hclk`` side
  left reset with a stale synchronized request of 1 against an
  acknowledge of 0 and captured at once, while the ``clk`` side reloaded.
- ``rst_n`` cleared ``snapshot_request`` and the snapshot even while a
  request was open, so the data changed under a capture that was already
  on its way, and a request that fell back to 0 read as a new one on the
  ``hclk`` side.

The command bridge has a four-phase handshake and was not mended. After
``hresetn`` its request is low, and the ``clk`` side takes a command only
after seeing the request low (``armed``), so a stale request can be taken
only within the synchronizer's lag, at least 7.5 ns before the next
command can load the held fields. ``rst_n`` leaves the ``clk`` side
disarmed, so a request held across it is not taken. The harness found no
capture within a ``clk`` period in any of its runs.

Fix
---

``a1948d7`` changes ``rtl/status_bridge.sv`` alone.

- ``snapshot_acknowledge`` follows the synchronized request in every
  ``hclk`` cycle and has no reset. A capture is a cycle in which the two
  differ, as before. ``hresetn`` clears the fabric copy and no longer
  moves the phase, and a request that arrives during ``hresetn`` is
  acknowledged without a capture, so STATUS bits [23:8] and the SKIPPED
  registers read zero until the next snapshot.
- In ``rst_n`` the ``clk`` side holds an open snapshot and clears the
  snapshot and the request only once the request is acknowledged, so the
  reset never changes the data or the phase under a capture. After
  power-up the acknowledge is unknown in a four-state simulation, and that
  case takes the clearing branch.

Both synchronizers stay ``sync_cell`` instances, and the crossing entries
of ``signoff/shr_top.toml`` name the same registers.

Unit harness
------------

``make unit-bridge`` (``tests/unit/bridge/README.rst``) gives 4,000 pulses
of one reset alone at four drifting clock pairs, against each bridge. The
status figures below are the same in Verilator and in the four-state
simulator. Before is the harness's own commit ``5a55c24`` on the old RTL,
after is ``a1948d7``.

======================  =======================  =======================
Status runs             ``5a55c24``              ``a1948d7``
======================  =======================  =======================
``hresetn``, 4 pairs    3 of 4 failed, 23 to     all passed, no close
                        141 close captures a     capture, least margin
                        run, least 0.200 ns      5.000 ns
``rst_n``, 4 pairs      all failed, 404 to 482   all passed, no close
                        close captures a run,    capture, least margin
                        least 0.000 ns           4.884 ns
first capture after     7.48 ns                  9.98 ns
``hresetn`` ends, at
most
command runs, 8         all passed, least        the same
                        margin 4.318 ns
======================  =======================  =======================

A close capture comes within a ``clk`` period of a snapshot change. The
run at 0.909 ns with ``hresetn`` passed on the old RTL too (least 2.957
ns), as did runs at the testbench's locked 1.0 and 2.5 ns. A few lines of
the old run::

  FAIL status_fabric_1.0246_2.5: 4000 resets, 54532 captures, 138 within a clk period of a change (least margin 0.205 ns); 138 close
  FAIL status_core_1.0_2.4417: 4000 resets, 55699 captures, 447 within a clk period of a change (least margin 0.000 ns); 447 close
  9 passed, 7 failed

and of the new one::

  PASS status_fabric_1.0246_2.5: 4000 resets, 53608 captures, 0 within a clk period of a change (least margin 5.205 ns)
  PASS status_core_1.0_2.4417: 4000 resets, 55235 captures, 0 within a clk period of a change (least margin 4.884 ns)
  16 passed, 0 failed

Runs with no reset pulse or no capture fail, and a fault and eight patches
were seen to fail every check of both harnesses once.

Checks of the design
--------------------

Every check below ran in this worktree on the RTL of ``a1948d7``, which
the later commits of this record leave unchanged, one at a time on four
cores. The figures before are from the same checks on a copy of
``5a55c24``.

=========================================  ==================================  ==================================
Check                                      ``5a55c24``                         ``a1948d7``
=========================================  ==================================  ==================================
``make unit-bridge``, both simulators      9 passed, 7 failed                  16 passed, 0 failed
``make ci-bench-top``                      not run                             lock, design and bench (9 runs)
                                                                               pass
``make ci-bench-lane``                     not run                             lock, design and bench pass
``make ci-xcheck``                         not run                             ``XCHECK PASS``
``make ci-coverage``, lines                1,645 of 1,651 (99.64%)             1,646 of 1,652 (99.64%)
``make ci-coverage``, branches             666 of 672 (99.11%)                 666 of 672 (99.11%)
``make ci-mutants``, all modules           30 of 30                            30 of 30
``make ci-mutants``, control               20 of 20                            20 of 20
``make ci-early-top``                      not run                             lock, exceptions, constrained
                                                                               and sdc pass
``make synth-top``, cells                  22,815                              22,832
``make synth-top``, area and slack         4,147.0 um2, +0.6 ps                4,148.1 um2, +1.3 ps
crossings on the routed top                not run                             7 of 7 items pass
=========================================  ==================================  ==================================

- The mutant draw is the same 50 mutants at both commits, and each was
  caught. Only mutant 97 was caught by another run (``registers`` instead
  of ``schema``). The six lines and six branches left uncovered are the
  same, all in ``rtl/cmd_bridge.sv``.
- Synthesis used four threads and the partition's slow view of this
  worktree's routed partition. The mend adds 17 cells, and the bridge
  keeps all its registers.
- The sign-off crossing check reads ``files.def`` and failed at once with
  ``there is no file build/shr_top/9_final.def``, so it needs the layout.
  We built the top through ``make route-top`` and ran ``signoff run
  signoff/shr_top.toml --only crossings --out build/signoff/crossings``.
  It found no unlisted crossing, 7 synchroniser crossings of the bridges
  (among them
  ``snapshot_request`` and ``snapshot_acknowledge`` into their
  ``sync_cell`` first stages) and 144 qualified ones of the snapshot::

    PASS  crossings    7 of 7 items passed, 54 s
            note: listed with a reason, and not verified: other/rst_n

- The testbench runs ``registers``, ``reset`` and ``registers_live`` also
  passed in the four-state simulator (``make sim``), where the snapshot
  handshake has to leave its unknown power-up phase.

Not checked
-----------

- The whole sign-off of either level was not run, nor gate-level
  simulation, equivalence, timing or power of the layout built for the
  crossing check. ``ci-bench-period``, ``ci-bench-saturate``, ``ci-layout``,
  ``ci-floorplan`` and ``ci-early-lane`` were not run. The partition's RTL
  did not change.
- The harnesses judge the time from a data change to its capture in RTL
  simulation. Metastability itself and the routed delays of the bounded
  paths are not simulated.
- The bound of 3 ``clk`` periods on a command taken after ``hresetn`` was
  not seen to fail (``tests/unit/bridge/README.rst``).
- The top-level testbench keeps its clocks locked at 5:2 and gives no
  reset pulse in a drifting phase, so only the unit harnesses cover this
  fault. ``make unit-bridge`` is not a step of continuous integration.
