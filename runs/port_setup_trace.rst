Setup at three top ports, release 1.4 against release 1.3
=========================================================

In flat timing at SS, release 1.4 lost setup on three ports of ``shr_top``
against release 1.3: ``ing_tvalid`` fell from +114.1 to +44.7 ps,
``egr_tready`` from +68.7 to +56.1 ps and ``egr_tdata`` from +157.4 to
+109.8 ps. ``ing_tvalid`` and ``egr_tready`` are inputs of the top and
``egr_tdata`` is an output, and all three paths lie in the top's own
cells. We traced each path stage by stage in both release builds, flat and
with the top alone, as the hold trace did (``runs/hold_trace.rst``).

Runs
----

- Release 1.3: a build folder of commit ``9fe270c``.
- Release 1.4: a build folder of commit ``0d03a14``.
- Script: ``scripts/hold_trace.tcl`` with ``TRACE_DELAY=max`` for setup,
  run by ``make path-trace`` of commit ``fd9c93c``, which runs it in the
  router as ``make flat-timing`` does (two threads, 24 s and 1.9 GB flat,
  4 s and 0.7 GB for the top alone).
- Constraints: ``git diff 9fe270c 0d03a14 -- constraints`` changes only
  ``constraints/shr_top_io.sdc``, where the top's minimum input delays
  became ``input_min``. That is ``-input_hold_margin`` in the layout
  sessions of the top (16 ps) and 0 in sign-off, in flat timing and in our
  runs, unless ``TRACE_INPUT_MARGIN`` sets it.

The setup runs, with ``B`` the build folder of each release::

  export TRACE_FROM='ing_tvalid* egr_tready*' TRACE_TO='egr_tdata*'
  export TRACE_PATHS='{ing_tvalid[4] u_west_bay.ing_tready[4]$_DFF_P_/D}
    {egr_tready[6] u_east_bay.egr_tvalid[6]$_DFF_P_/D}
    {egr_tready[2] u_east_bay.g_bank[2].u_egress.count[1]$_DFFE_PP_/D}
    {u_east_bay.g_bank[5].output_data[15]$_DFF_P_/CLK egr_tdata[335]}
    {u_east_bay.g_bank[0].output_data[12]$_DFF_P_/CLK egr_tdata[12]}'
  make path-trace TRACE_BUILD=$B TRACE_DELAY=max
  make path-trace TRACE_BUILD=$B TRACE_DELAY=max TRACE_LEVEL=top

The hold runs at FF took ``TRACE_FROM`` on the three input bits,
``TRACE_THROUGH`` on the hold buffers of the traced paths and the same
input pairs::

  make path-trace TRACE_BUILD=$B TRACE_CORNER=FF
  make path-trace TRACE_BUILD=$B TRACE_CORNER=FF TRACE_LEVEL=top TRACE_INPUT_MARGIN=0
  make path-trace TRACE_BUILD=$B TRACE_CORNER=FF TRACE_LEVEL=top TRACE_INPUT_MARGIN=16

A last setup run named every bit of ``ing_tvalid`` and ``egr_tready`` in
``TRACE_FROM``. Names with a dollar sign go through the environment,
because make would expand them on its command line. Every run passed. The
script failed as it should on a build folder without layouts (four missing
files), on an end that matches nothing (``count[9]``), on
``TRACE_DELAY=typ`` and on a pair with one name. Its check on an empty path
report was not seen to fail. The worst setup and hold of each run's
whole design are in ``runs/runs.csv`` as ``trace_*``.

Our flat figures equal the flat reports on disk to 0.1 ps on the three
ports and on the design's worst path in both releases. In the router
every driver with loads is annotated flat, so the split nets of the
OpenROAD sessions of the hold trace do not arise. The top alone reads the flow's SPEF, while
sign-off extracts afresh. The 1.4 top alone reads +34.9 ps on
``ing_tvalid[4]``, where sign-off's ``setup.rpt`` reads +41.1 ps on the same
path. The hold trace's top run of 1.3 at FF, repeated in the router, reads
1.0 ps lower on ``scan_in[64]`` and ``ing_tdata`` (+7.2 and +12.4 ps against
+8.2 and +13.4 ps in OpenROAD).

Summary
-------

=========================  ===================================================  ==========  ==========  ==========  ==========
Port                       Path                                                 flat 1.3    flat 1.4    top 1.3     top 1.4
=========================  ===================================================  ==========  ==========  ==========  ==========
``ing_tvalid``             ``[4]`` to ``u_west_bay.ing_tready[4]``              **+114.1**  **+44.7**   +106.2      +34.9
``egr_tready``             ``[6]`` to ``u_east_bay.egr_tvalid[6]``              **+68.7**   +91.6       +60.8       +81.8
``egr_tready``             ``[2]`` to ``g_bank[2].u_egress.count[1]``           +123.5      **+56.1**   +115.5      +46.3
``egr_tdata``              ``g_bank[5].output_data[15]`` to ``[335]``           **+157.4**  +176.2      +164.1      +209.0
``egr_tdata``              ``g_bank[0].output_data[12]`` to ``[12]``            +184.2      **+109.8**  +190.9      +142.5
=========================  ===================================================  ==========  ==========  ==========  ==========

Slacks are in ps at SS, and the bold figure is the port's worst in that
release. ``ing_tvalid`` fell on the same path. On the two egress ports the
1.3 worst path gained slack and another bit became the worst. Threshold
recovery changed no cell on the five paths of 1.4 (``8_route.def`` and
``9_final.def`` have the same masters there), and it does not touch port
paths since ``439fcb4``.

The input reference of flat timing is the register clock pin nearest the
mean over all registers. It is ``u_east_bay.g_bank[1].u_egress.g_entry[1].data[64]``
in 1.3 (late arrival 488.7 ps) and ``u_lane_1/u_stack.g_frame[11].stored[4]``
in 1.4 (502.9 ps). The top alone takes a bay register (496.6 and 512.6 ps).
The flat reference stands 7.9 ps before the top's in 1.3 and 9.7 ps in 1.4.
An earlier reference helps the setup of an input, so the inputs fell
1.8 ps less flat than in the top alone, and their falls lie in the top.
On ``egr_tdata`` the flat reference costs 26.0 ps, as below.

``ing_tvalid``
--------------

The fall is the hold buffers. The path carries five, all BUFx2 RVT, where
1.3 had two: four on the input's trunk before the AND gate that feeds the
whole skid buffer (two placed after the tree, two at global route) and one
at the D pin of ``ing_tready[4]`` (after the tree). They take 146.7 ps at SS
against 58.7 ps. The logic got faster by 17.9 ps. The 1.3 placement had
put a rebuffer after the full adder, and without it the adder drives the NOR
directly (75.2 against 59.7 ps). The AND gate is LVT in 1.4.

=====================================  ===========  ===========  =======
Element, flat at SS                    1.3          1.4          Change
=====================================  ===========  ===========  =======
input reference, late arrival          488.7 ps     502.9 ps     +14.2
input pin and port buffer (BUFx4 R)    1.8, 42.2    1.7, 42.1    -0.2
hold buffers on the trunk (BUFx2 R)    30.3, 28.4   30.4, 28.1,  +56.1
                                                    28.0, 28.3
AND2x2                                 44.0 R       34.8 L       -9.2
INVx1 R, MAJx2 R, FAx1 R               33.1, 46.2,  37.0, 48.6,  +21.8
                                       59.7         75.2
rebuffer after the adder (BUFx2 R)     39.8         none         -39.8
NOR2x1 R                               16.2         25.5         +9.3
hold buffer at D (BUFx2 R)             none         31.9         +31.9
wires                                  3.2          3.9          +0.7
data path, input delay to D            344.7        415.4        +70.7
capture clock, early arrival           431.3        439.7        +8.4
library setup time                     33.7         26.8         -6.9
slack                                  +114.1       +44.7        -69.4
=====================================  ===========  ===========  =======

The buffers buy more hold than the repair asks for. The repair aims at
10 ps at FF, timed from 16 ps before the input's budget, so 26 ps in its
own view. At the routed layout the trunk's worst hold end reads 43.8 ps
in that view (1.3: 21.8 ps) and 59.9 ps flat (1.3: 33.2 ps). The 1.4 top
alone with ``TRACE_INPUT_MARGIN=16`` reports::

  input hold margin: 16 ps
  through hold3144/Y: hold slack 43.8 ps, ing_tvalid[4] to u_west_bay.g_lane[4].u_skid.count[1]$_DFFE_PP_/D
  through hold345/Y: hold slack 68.2 ps, u_west_bay.g_lane[4].u_skid.count[1]$_DFFE_PP_/QN to u_west_bay.ing_tready[4]$_DFF_P_/D

The trunk has 17.8 ps to spare in the repair's view. The buffer at the D
pin serves a path from ``count[1]`` with 68.2 ps of hold at FF, and the
path from ``ing_tvalid[4]`` itself has 90.8 ps. In 1.3 the margin would
have asked for 4.2 ps more on this trunk, which is less than one buffer
(11.2 ps at FF), so the margin explains at most one of the three added
buffers. The others come from the repair after the tree and at global
route, which time on estimated wires. The top's ``7_cts.log`` reads 5,336
hold buffers after the tree (1.3: 3,641), from a hold of -54.9 ps at FF
after the tree, with the margin (1.3: -36.6 ps, without it).

``egr_tready``
--------------

The old worst path (``egr_tready[6]`` to ``egr_tvalid[6]``) gained 22.9 ps,
because it now carries three hold buffers (96.0 ps) in place of five
(178.6 ps). The new worst, ``egr_tready[2]`` to
``u_east_bay.g_bank[2].u_egress.count[1]``, lost 67.4 ps by the same
mechanism. It carries five hold buffers, four placed after the tree and one
at global route, where 1.3 had one. The netlist of this cone is new (the
top was synthesized again against the 1.4 partition view), and its logic is
67.7 ps shorter, with a slow ``AO33x2_ASAP7_75t_R`` (68.2 ps).

=====================================  =============  =============  =======
Element, flat at SS                    1.3            1.4            Change
=====================================  =============  =============  =======
input reference, late arrival          488.7 ps       502.9 ps       +14.2
input pin and port buffer (BUFx4 R)    1.6, 39.9      1.5, 43.5      +3.5
hold buffers                           38.4           42.8, 34.4,    +139.3
                                       (BUFx2 R)      32.1, 39.0,
                                                      29.4 (BUFx4
                                                      and BUFx2 R)
logic cells                            204.1 (nine,   136.4 (four,   -67.7
                                       SL, L, R)      SL, R)
wires                                  2.9            1.4            -1.5
data path, input delay to D            286.8          360.4          +73.6
capture flop                           SDFHx1 R       SDFHx3 L
capture clock, early arrival           423.4          444.6          +21.2
library setup time                     14.4           15.2           +0.8
slack                                  +123.5         +56.1          -67.4
=====================================  =============  =============  =======

Here the margin does bind on part of the cone. The worst hold end of
``egr_tready[2]`` (``write_pointer[1]``) reads 24.7 ps in the repair's
view, but the chain in front of ``count[1]`` reads 41.3 ps (15.3 ps to
spare), and the branch of ``hold209`` and ``hold210`` reads 31.6 ps (5.6 ps
to spare). The fall is spread over the port. Every bit of ``egr_tready``
now reads between +56.1 and +74.5 ps, against +68.7 to +120.3 ps in 1.3.

``egr_tdata``
-------------

The old worst path (``egr_tdata[335]``) gained 18.8 ps. The new worst,
from ``u_east_bay.g_bank[0].output_data[12]``, lost 74.4 ps, of which the
top alone shows 48.4 ps. Its launching flop is ``SDFHx2_ASAP7_75t_R``,
which the route stage's repair sized up (in 1.3 the same repair made it
``SDFHx1_ASAP7_75t_L``). Its gated clock branch lost a level, so that
one BUFx16f drives all 64 output flops of the bank (37.1 fF, 41.2 ps of slew
at CLK against 18.1 ps behind a leaf buffer in 1.3). The flop is clocked
20.3 ps later and its clock to QN is 37.2 ps slower. The rest of the data
path has one more buffer and more wire. In flat timing the reference is now
in ``u_lane_1``, which shares less of the tree with the east bay, so the
clock reconvergence credit fell from 24.1 to 13.1 ps, and the required
time fell by 0.9 ps. In the top alone the reference is a bay register,
whose early arrival rose by 14.5 ps and its credit from 24.1 to 34.6 ps,
so the required time rose by 25.1 ps. That is the 26.0 ps between the two
falls.

=====================================  ============  ============  =======
Element, flat at SS                    1.3           1.4           Change
=====================================  ============  ============  =======
gate ``g_bank[0].u_output_gate``, CLK  398.6 ps      435.2 ps      +36.6
gate to flop CLK                       94.0          77.7          -16.3
launch clock arrival                   492.6         512.9         +20.3
launch flop, clock to QN               77.8 (x1 L)   115.0 (x2 R)  +37.2
cells to the port                      169.6 (INV,   180.2 (INV,   +10.6
                                       2 BUF L,      3 BUF SL,
                                       BUFx4 R)      BUFx4 R)
wires                                  11.4          16.7          +5.3
output reference, early arrival        421.5         431.5         +10.0
clock reconvergence pessimism          +24.1         +13.1         -11.0
required time                          935.5         934.6         -0.9
slack                                  +184.2        +109.8        -74.4
=====================================  ============  ============  =======

Causes
------

- ``ing_tvalid``: the path carries five hold buffers (146.7 ps at SS) where
  1.3 had two (58.7 ps). The input margin of 16 ps explains at most one of
  them, and at the routed layout the trunk keeps 17.8 ps of hold beyond the
  repair's aim at FF.
- ``egr_tready``: the worst bit moved to ``egr_tready[2]`` to
  ``g_bank[2].u_egress.count[1]``, which carries five hold buffers
  (177.7 ps) where 1.3 had one (38.4 ps). The input margin binds on the cone
  but not on this chain, which keeps 15.3 ps of hold beyond the repair's
  aim.
- ``egr_tdata``: the worst moved to ``g_bank[0].output_data[12]``, whose
  launching flop is RVT and sized up by repair, on a gated clock branch
  that lost its leaf level (+57.5 ps of launch and clock to QN). In flat
  timing the reference moved into a partition, which costs 26.0 ps more.

Threshold recovery and the hold buffers of the partitions have no part in
the three falls, and the clock arrivals of the partitions only through the
choice of the flat reference register. Whether the memory clock gates
moved that choice was not separated.

A 909 ps grade
--------------

With the port budgets kept in ps (420 and 480 ps), a period of 909 ps takes
91 ps from every slack, so each path must read +91.0 ps at 1.0 GHz. The
estimates below add stage delays from our runs, and no layout was changed.

==================  ==========  ============  ====================================================
Port                flat 1.4    at 909 ps     What the path would need
==================  ==========  ============  ====================================================
``ing_tvalid``      +44.7       -46.3         One trunk buffer (28 ps at SS, 11.2 ps at FF) and
                                              the buffer at D (31.9 ps, with about 7 ps more setup
                                              time) removed, about +53 ps, trunk hold 32.6 ps at
                                              FF in the repair's view. Bits 0, 5 and 7 (+61.4,
                                              +65.3, +85.6 ps) need 29.6, 25.7 and 5.4 ps,
                                              and their paths were not traced.
``egr_tready``      +56.1       -34.9         ``hold7600`` removed (29.4 ps, hold 29.5 ps at FF)
                                              is not enough. The rest must come from
                                              ``AO33x2_ASAP7_75t_R`` (68.2 ps) or a budget of
                                              445 ps. All eight bits are under +91 ps.
``egr_tdata``       +109.8      +18.8         Meets. A two-level gated branch and an x1 LVT flop,
                                              as in 1.3, would add up to about 57 ps.
==================  ==========  ============  ====================================================

If the budgets shrink with the period (42% and 48% of it, 381.8 and
436.3 ps), the ingest and egress ports get 38.2 and 43.7 ps back, and
``ing_tvalid`` alone misses, by 8.1 ps. On both inputs the lasting fix is in the top's repair, which
places hold buffers for the margin on the cone that the setup path shares.
They would go on the short branches to the skid and egress counters
instead.

What was not traced
-------------------

- Why repair placed the surplus buffers. The sessions after the tree and at
  global route time hold on estimated wires, and they were not repeated.
- Why the tree builder gave ``g_bank[0].u_output_gate`` one level, and
  whether repair at global route sized the flop for setup or for slew.
- The effect of each fix. The figures above are sums of stage delays, and
  the hold of the other ends that a removed buffer serves was read only
  through the named buffers.
- ``egr_tdata`` bits other than the worst two, the shift mode, TT, and
  hold at SS of the traced paths.
- ``doc/integration.rst`` says the ``ing_tvalid`` path ends at a clock
  gate's enable. In the flat report on disk and in our runs it ends at the
  D pin of ``u_west_bay.ing_tready[4]``. That was not changed here.
