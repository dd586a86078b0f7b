Hold at FF, release 1.3 against release 1.2
============================================

Four hold figures at FF fell from release 1.2 to release 1.3. We traced each
path in both release builds with ``scripts/hold_trace.tcl`` in OpenROAD, on
the routed DEF and the FF SPEF of the flow, with the FF Liberty of the three
flavors, the memories' views and, at the top, the partition's FF view. The
constraints are read after the parasitics with the tree flag set, as in
sign-off and ``scripts/flat_timing.tcl``, so the input delays hang on the
register clock pin nearest the mean arrival.

Runs
----

- Release 1.2: a build folder of commit ``444c89c``
  (recorded by ``7f9ef00``). Its top is the ECO layout ``eco/shr_top/10_eco``
  on the 1.1 base, and its partition that of 1.1.
- Release 1.3: a build folder of commit ``9fe270c``.
- The constraints are the same in both (``git diff 444c89c 9fe270c --
  constraints`` is empty).

Each run is one OpenROAD session, for example at the top of 1.3::

    TRACE_LEVEL=top TRACE_DEF=$B/shr_top/9_final.def TRACE_SPEF=$B/shr_top/9_final_FF.spef \
    TRACE_BLOCK_LEF=$B/shr_lane/shr_lane.lef TRACE_BLOCK_LIB=$B/shr_lane/shr_lane_FF.lib \
    TRACE_FROM='scan_in[64] ing_tdata*' openroad -threads 1 -exit scripts/hold_trace.tcl

``TRACE_LEVEL=flat`` takes ``TRACE_TOP_NETLIST``, ``TRACE_TOP_SPEF``,
``TRACE_LANE_NETLIST`` and ``TRACE_LANE_SPEF`` instead, and took 26 minutes
a release on one thread. The script fails on a missing input, a start or
end that matches nothing, an empty path report or an annotation report it
cannot read. It was seen to fail on a misnamed SPEF of the partition.

Every figure below is from our own runs unless it names the sign-off or the
flat report on disk. Our runs read the flow's SPEF, while sign-off extracts
afresh, so our figures differ from sign-off's by up to 0.9 ps.

========================================  ===========  ===========  ==================
Figure                                    1.2          1.3          Run
========================================  ===========  ===========  ==================
partition, worst hold                     +9.5 ps      +8.6 ps      ``level=lane``
top alone, ``scan_in[64]``                +19.0 ps     +8.2 ps      ``level=top``
top alone, worst ``ing_tdata``            +19.6 ps     +13.4 ps     ``level=top``
flat, ``scan_in[64]``                     +12.2 ps     -2.0 ps      ``level=flat``
flat, worst ``ing_tdata``                 +12.8 ps     +3.2 ps      ``level=flat``
flat report on disk, ``scan_in[64]``      +17.0 ps     +2.6 ps      ``make flat-timing``
flat report on disk, ``ing_tdata``        +17.6 ps     +7.8 ps      ``make flat-timing``
========================================  ===========  ===========  ==================

Three figures of the 1.2 column in the release records belong to other
paths. The top's sign-off +9.1 ps and the flat +9.4 ps are both the east
bay path ``g_bank[0].output_data[0]`` to ``g_bank[1].u_egress.g_entry[0].data[23]``,
and ``scan_in[64]`` had +19.0 ps alone and +17.0 ps flat. The +17.0 ps given
for ``ing_tdata`` is ``ing_tkeep[42]``; ``ing_tdata[264]`` had +17.6 ps.

Our flat runs read 4.4 to 4.8 ps below the flat reports on disk in both
releases. In OpenROAD the nets that cross into a partition stay annotated in
part (2,384 drivers in 1.3, 2,386 and 72 unannotated in 1.2), the clock nets
among them, so the flat mean arrival and its reference pin come out about
4.5 ps earlier. The script allows those nets only off the traced paths, and
none of the traced paths passes one. The change from 1.2 to 1.3 agrees
within 0.4 ps with the reports on disk.

Top, ``scan_in[64]`` to the first flop of its chain
---------------------------------------------------

Chain 64 now starts on ``u_west_bay.g_lane[4].u_skid.g_entry[1].data[144]``
instead of ``g_lane[5].g_entry[0].data[141]``, because the chains were
stitched again by location on the new placement. The new first flop is
clocked 39.5 ps after the input reference, against 33.8 ps for the old
one, and its data path carries two hold buffers (35.3 ps) where 1.2 had
three (43.5 ps). Both releases have a BUFx4 port buffer on this input. In
1.3 it stands at the pin, so it drives the long wire (10.1 fF against
6.6 fF) and is 1.7 ps slower. Repair stops at the 10 ps margin at global
route, and the top then lost 2.2 ps of FF hold in detailed routing (10.1 to
7.9 ps in ``8_route.log``) against 0.9 ps in 1.2.

=====================================  ==========  ==========  =======
Element, top alone                     1.2         1.3         Change
=====================================  ==========  ==========  =======
input reference, clock arrival         244.9 ps    253.1 ps    +8.2
input pin                              0.7         0.9         +0.2
port buffer (BUFx4)                    20.0        21.7        +1.7
hold buffers                           16.1,       23.1,       -8.2
                                       11.4, 16.0  12.2
data arrival at SI                     313.5       316.6       +3.1
capture clock arrival                  278.7       292.6       +13.9
uncertainty                            8.0         8.0
library hold time                      7.8         7.9         +0.1
required                               294.4       308.5       +14.1
slack                                  +19.0       +8.2        -10.8
=====================================  ==========  ==========  =======

The mean arrival over the top's registers rose from 261.7 to 271.2 ps, so
the reference moved less than the capture flop did. Relative to the
reference, the capture clock lost 5.7 ps and the data path 5.1 ps.

Flat, ``scan_in[64]``
---------------------

The path and its cells are those of the top alone. Flat, the reference is a
partition register, because the mean now takes the partitions' registers
too. In our runs it stands 6.8 ps before the top's own reference in 1.2
and 10.1 ps before it in 1.3 (5.6 ps in the flat report on disk, whose
reference clock arrives at 247.5 ps). The top repairs against its own mean,
so flat timing loses that gap on every top input, on top of the 10.8 ps
above.

=====================================  ============  ============  =======
Element, flat                          1.2           1.3           Change
=====================================  ============  ============  =======
input reference, clock arrival         238.1 ps      243.0 ps      +4.9
reference register                     ``u_lane_4``  ``u_lane_1``
data path, pin to SI                   68.5          63.5          -5.0
capture clock arrival                  278.7         292.6         +13.9
library hold time                      7.8           7.9           +0.1
slack                                  +12.2         -2.0          -14.2
=====================================  ============  ============  =======

Ingest, ``ing_tdata``
---------------------

The worst bit moved from ``ing_tdata[264]`` (into ``g_lane[2].g_entry[0].data[8]``)
to ``ing_tdata[172]`` (into ``g_lane[1].g_entry[1].data[44]``). Neither bit
is the worst in the other release (``[172]`` had +26.5 ps flat in 1.2, and
``[264]`` has +25.1 ps in 1.3). The new endpoint's D pin is clocked
48.6 ps after the reference (43.3 ps in 1.2), and its slower clock slew
(18.5 against 12.6 ps) raises the library hold time from 2.9 to 6.7 ps. The
data path is almost the same length (66.5 against 67.1 ps), but in 1.3 the
port buffer drives a 12.1 fF wire to a rebuffer, as on ``scan_in[64]``.

=====================================  ===============  ===============  =======
Element, flat                          1.2 ``[264]``    1.3 ``[172]``    Change
=====================================  ===============  ===============  =======
input reference, clock arrival         238.1 ps         243.0 ps         +4.9
input pin                              7.6              0.9              -6.7
port buffer (BUFx4)                    none             22.7
cells to D                             rebuffer 20.1,   rebuffer 19.8,   -0.6
                                       hold 20.0,       hold 17.1
                                       rebuffer 17.0
capture clock arrival                  281.4            291.6            +10.2
library hold time                      2.9              6.7              +3.8
slack                                  +12.8            +3.2             -9.6
=====================================  ===============  ===============  =======

Partition, worst hold
---------------------

The worst path is now ``u_stack.top[37]`` to the scan input of
``u_stack.g_frame[1].stored[25]``, a direct QN to SI connection with no
hold buffer. Setup repair, which aims at 30 ps, made the launching flop
SLVT (``SDFHx1_ASAP7_75t_SL``), so its clock to QN fell from 40.7 to
34.7 ps, and the rebuilt tree clocks it 4.0 ps earlier. At global route the
partition stood at +10.2 ps at FF, and detailed routing took 1.6 ps of it
(0.7 ps in 1.2). The 1.2 worst path now has a hold buffer and +14.3 ps.

=====================================  ==========  ==========  =======
Element, partition                     1.2         1.3         Change
=====================================  ==========  ==========  =======
launch clock arrival                   106.4 ps    102.4 ps    -4.0
launch flop                            SDFHx1 L    SDFHx1 SL
clock to QN                            40.7        34.7        -6.0
wire to SI                             0.2         0.3         +0.1
capture clock arrival                  117.7       126.6       +8.9
uncertainty                            8.0         8.0
reconvergence pessimism                -3.2        -11.8       -8.6
library hold time                      5.6         5.9         +0.3
slack                                  +19.3       +8.6        -10.7
=====================================  ==========  ==========  =======

The later capture clock is offset by the longer common path
(``clkbuf_leaf_2_clk`` and ``clkbuf_leaf_8_clk`` now feed both flops), so
the loss is the SLVT swap and the earlier launch.

Proposed fixes
--------------

No fix was applied. Each one tightens repair only and leaves the
constraints as they are.

- Top inputs (``scan_in[64]`` at sign-off and flat, ``ing_tdata`` flat): in
  the top's repair after the tree and after global route, give the inputs
  a hold margin of their own by timing their ``-min`` input delay 16 ps
  earlier in the repair session, for 26 ps in all at global route. With the
  2.2 ps that detailed routing took, the routed top alone should read about
  +24 ps on ``scan_in[64]`` and ``ing_tdata``. Less the 5.6 ps by which the
  flat reference stands earlier, the flat report should read about +18 ps
  on both, against +17.0 and +17.6 ps in 1.2, and the top's sign-off well
  above +9.1 ps. Each missing 10 ps is about one BUFx2 in these paths (11 to
  16 ps each). The number of input ends that the margin would reach was not
  counted.
- The hold buffers of an input can only go after its port buffer, because
  the port net is held by dont_touch. Placing the first of them next to the
  port buffer would also split the long wire that the port buffer now
  drives (10.1 and 12.1 fF on the traced inputs).
- Partition: raise the hold margin of the partition's repair at global
  route from 10 to 12 ps (a setting in ``flow/shr_lane.vars.tcl`` read by
  ``flow/route.tcl``). With the 1.6 ps that detailed routing took, the
  routed worst path would read about +10.4 ps in our run and about +9.6 ps
  at sign-off, against +9.3 ps in 1.2. 62 ends of the routed 1.3
  partition are under 12 ps at FF (``TRACE_BELOW=12``), so the margin adds
  a few dozen hold buffers.
- The partition's timing view is not involved. None of the four paths
  passes it, and ``flow/abstract.tcl`` writes the views a corner a session
  without driving cells in both releases.

Fixes in release 1.4
--------------------

Release 1.4 took both repair fixes. ``constraints/shr_top_io.sdc`` sets
the top's minimum input delays from ``input_min``, which is
``-input_hold_margin`` where the flow's settings give one (16 ps at the top)
and 0 otherwise, so sign-off reads the constraints unchanged. The
partition's repair keeps ``hold_margin`` (12 ps) in place of 10. The
placing of the first hold buffer next to the port buffer was not taken.
Figures at FF from the 1.4 main build of ``439fcb4`` (``make flat-timing``
and the partition's ``--record`` run):

=============================================  ==========  ==========  ==========
Figure                                         1.2         1.3         1.4
=============================================  ==========  ==========  ==========
flat, worst hold                               +9.4 ps     +2.6 ps     +10.2 ps
flat, ``scan_in`` worst hold                   +17.0 ps    +2.6 ps     +34.1 ps
flat, ``ing_tdata`` worst hold                 +17.6 ps    +7.8 ps     +35.2 ps
partition sign-off hold                        +9.3 ps     +7.8 ps     +10.7 ps
=============================================  ==========  ==========  ==========

The flat worst is now a scan path inside the crossbar's input FIFO
(``u_xbar.g_lane[2].u_input.u_rest``, entry 0 to entry 1), which the input
margin does not reach. The input
margin cost setup on the top's inputs at SS in flat timing: ``ing_tvalid``
fell from +114.1 to +44.7 ps and ``egr_tready`` from +68.7 to +56.1 ps,
both within their budgets.

What was not traced
-------------------

- The 1.3 sign-off folders on disk hold no timing reports, so the sign-off
  figures of 1.3 (+7.3 and +7.8 ps) were taken from the sign-off logs and
  not traced again. Our runs of the same layouts read +8.2 and +8.6 ps.
- The effect of each fix is an estimate from the paths above. No layout was
  rebuilt.
- The setup cost of the extra hold buffers was not checked. The top's
  inputs have at least +100.1 ps of setup at SS in flat timing
  (``doc/integration.rst``), but the partition's 62 ends were not checked.
- The hold paths at SS and TT were not traced.
