Speed grade at 1.1 GHz
======================

The next layout release of Pilinite-SHR is a faster grade, with the core
clock ``clk`` at 1.1 GHz (909 ps) at SS. We timed the routed layouts of
release 1.4 (commit ``0d03a14``) at that period to see what fails and why.
No RTL, floorplan or layout was changed and no layout was built. ``hclk``
stays at 2.5 ns, and the I/O delays, uncertainties and derates are those
signed off.

At 909 ps the partition misses by 57.9 ps, the top by 56.1 ps and the flat
block by 60.4 ps, with 2,752, 956 and 23,406 failing setup ends. The views'
``clk`` minimum periods are 966.9 ps (partition) and 960.0 ps (top). Most
failing ends miss by 40 ps or more, because threshold recovery left every
path it touched at about 35 ps of slack at 1.0 GHz. Hold does not move.
The workload's power, scaled from the 1.4 sign-off figures, is an estimated
29.1 mW a partition and 253.4 mW for the block, within the goals.

Runs
----

Every run read the 1.4 release build ``/var/cache/shr_rel14`` (the layouts
of ``0d03a14``) and wrote into the build folder ``/var/cache/shr_wt_sta``
(``build/`` of the working copy). The top's final layout is
``shr_top/9_final``, since 1.4 has no ECO (``TOP_FINAL_DIR`` and
``TOP_FINAL`` in the Makefile). The commands ran from the root of commit
``25386d4``, and ``make domain-power`` from ``6b165a8``, which adds it::

  make period-check SPEED_BASE=/var/cache/shr_rel14
  make speed-grade CORE_PERIOD=909 SPEED_BASE=/var/cache/shr_rel14
  make domain-power SPEED_BASE=/var/cache/shr_rel14

``make speed-grade`` runs ``scripts/speed_grade.tcl`` three times in the
router, at SS with the flow's extracted parasitics (``9_final_SS.spef``):

- ``speed-grade-lane``, the partition's routed DEF and SPEF with its own
  constraints;
- ``speed-grade-top``, the top's routed DEF and SPEF with the partition's
  SS view and LEF from the same build;
- ``speed-grade-flat``, both netlists, with the partition's SPEF read onto
  each of the eight copies, as ``scripts/flat_timing.tcl`` does.

The three took 28 s together. Reports are in ``build/speed_909/``
(``speed_LEVEL.txt``, and ``speed_LEVEL_paths.txt`` with the worst paths
stage by stage). The script fails on a missing or empty input, a link or
parasitic annotation it cannot read or that leaves a loaded driver without
parasitics, a clock period other than the one asked for, an empty path
report and any report line it does not parse. It was seen to fail with the
partition's SPEF misnamed::

  make speed-grade-lane CORE_PERIOD=909 SPEED_BASE=/var/cache/shr_rel14 \
    SPEED_LANE_SPEF=/var/cache/shr_rel14/shr_lane/9_final_ss.spef SPEED=build/speed_fail
  FAIL: parasitics /var/cache/shr_rel14/shr_lane/9_final_ss.spef is missing
  speed_grade: 1 failed

Constraints
-----------

The period of ``clk`` in ``constraints/shr_lane_func.sdc`` and
``constraints/shr_top_func.sdc`` now comes from ``::core_period_ps``, and
is 1000 ps when that is unset. Sign-off, synthesis and the layout flow do
not set it. At the top the two crossing bounds and the ``rst_n`` bound
follow it. The shift mode, port budgets, uncertainties and derates are
unchanged.

``make period-check`` reads each level's routed layout twice, with the
functional constraints of ``0d03a14`` (taken by ``git show`` into
``build/period_check/0d03a14/``) and with the new ones, the period left
unset. It writes both sets back with ``write_sdc`` and compares them and
the summary lines::

  period-check-lane: 1486 constraint lines and 3 figures as in 0d03a14
  period-check-top: 5888 constraint lines and 3 figures as in 0d03a14

=========================  ==========================  ==========================
Figure at 1000 ps, SS      ``shr_lane`` (both sets)    ``shr_top`` (both sets)
=========================  ==========================  ==========================
worst setup slack          +33.1 ps, 0 failing         +34.9 ps, 0 failing
worst hold slack           +12.8 ps, 0 failing         +29.6 ps, 0 failing
timed endpoints            14,586                      22,236
=========================  ==========================  ==========================

With ``PERIOD_CHECK_PERIOD=909`` the same check fails, as it should. The
partition's constraints then differ in the clock alone, and the top's in
the clock, both crossing bounds and the ``rst_n`` bound::

  < create_clock -name clk -period 1000.0000 [get_ports {clk}]
  > create_clock -name clk -period 909.0000 [get_ports {clk}]
  <     -to [get_clocks {hclk}] 1000.0000
  >     -to [get_clocks {hclk}] 909.0000
  <     -to [get_clocks {clk}] 1000.0000
  >     -to [get_clocks {clk}] 909.0000
  <     -from [get_ports {rst_n}] 1000.0000
  >     -from [get_ports {rst_n}] 909.0000

Synthesis reads the new constraints as it read the old. On a fresh clone
of ``252530e`` into an empty build folder, ``make synth-lane`` and ``make
synth-top``, with ``TOP_BLOCK_VIEW`` set to the 1.4 partition's SS view, wrote netlists
byte for byte equal to the ``synth.v`` of both levels in the 1.4 release
build. The layout stages after synthesis were not rerun here.

Summary at 909 ps
-----------------

=================================  ================  ================  ==================
Figure, SS                         partition alone   top alone         flat
=================================  ================  ================  ==================
worst setup slack                  -57.9 ps          -56.1 ps          -60.4 ps
total negative slack               -121.9 ns         -25.0 ns          -1,011.6 ns
failing setup ends                 2,752 of 14,586   956 of 22,236     23,406 of 135,316
worst hold slack at 909 ps         +12.8 ps          +29.6 ps          +28.1 ps
worst hold slack at 1000 ps        +12.8 ps          +29.6 ps          +28.1 ps
failing hold ends                  0                 0                 0
view's ``clk`` minimum period      966.9 ps          960.0 ps
=================================  ================  ================  ==================

Hold is the same at both periods, as it must be between registers of one
clock. The 1000 ps figures are those of ``make period-check``, and for flat
timing the release's own ``make flat-timing`` report (``flat/flat_func_SS.txt``
of the 1.4 build). Every flat setup figure on ``clk`` is the 1.0 GHz
figure less 91 ps. The flat worst path lies in ``u_lane_1``, from
``u_fields.u_event_queue.read_pointer[1]`` to ``u_stack.top[28]``.

The failing ends by how far they miss:

=============  ===========  ===========  ============
Miss           partition    top          flat
=============  ===========  ===========  ============
0 to 10 ps     114          210          1,220
10 to 20 ps    171          159          1,602
20 to 30 ps    140          154          1,354
30 to 40 ps    179          198          1,709
40 to 50 ps    826          213          6,841
50 ps or more  1,322        22           10,680
=============  ===========  ===========  ============

In the partition 2,148 of 2,752 ends miss by 40 ps or more. Threshold
recovery kept every path it slowed at 35 ps (``runs/power_recovery.rst``),
which is 56 ps short at 909 ps. At the top, whose recovery margin was 40 ps,
the misses spread more evenly.

Failing ends by class
---------------------

Each failing setup end is counted once, by its worst path, in the first of
these classes that fits: a path between ``clk`` and ``hclk``, a path from
or to a port of the level being timed, a path across a partition's
boundary, a path from or to a memory pin, a clock gate's enable, and else
the units (RTL instances) of its start and end.

========================  =========  ===  ======
Class                     partition  top  flat
========================  =========  ===  ======
crossings between clocks  0          0    0
top's ports               (none)     140  118
partition ports           4          416  904
memory access             129        0    1,092
clock gates               39         31   343
inside units              2,580      369  20,949
total                     2,752      956  23,406
========================  =========  ===  ======

In flat timing every partition class holds the same ends in all eight
copies, give or take a few, and the flat partition counts are about eight
times the partition's own.

Inside units
~~~~~~~~~~~~

=======================================  ====  =====  ==========================================================
Units, start to end                      Ends  Worst  Worst path
=======================================  ====  =====  ==========================================================
``u_depth`` to ``u_fields``              501   -57.9  ``close_array[0]`` to ``ahead[2]``
``u_lookup`` to ``u_stack``              311   -55.9  ``result_entry[3][15]`` to ``written[245]``
``u_bank_append`` to ``u_bank_ingress``  302   -54.6  ``s1_column[4]`` to ``entry[2][15]``
``u_depth`` to ``u_depth``               278   -56.9  ``delimiter[0]`` to ``open_array[12]``
``u_depth`` to ``u_classify``            273   -55.9  ``depth[37]`` to ``out_data[89]``
``u_depth`` to ``u_string``              272   -56.3  ``delimiter[0]`` to ``white[8]``
``u_fields`` to ``u_lookup``             195   -55.9  key queue entry to ``parent_known[7]``
``u_fields`` to ``u_depth``              85    -55.5  ``ahead[2]`` to ``depth[39]``
``u_fields`` to ``u_fields``             82    -57.0  ``mode[0]`` to ``ahead[14]``
``u_stack`` to ``u_stack``               80    -56.0  ``close_last[2]`` to ``top[28]``
15 other pairs                           201   -57.0  ``u_string.close_object[0]`` to ``u_depth.depth_carry[1]``
=======================================  ====  =====  ==========================================================

The field stage's ``take`` sets ``front_advance``, which enables the
registers of ``u_classify``, ``u_string``, ``u_depth`` and ``u_ingress``,
so the 960 ends from ``u_depth`` or ``u_fields`` into those units are
mostly the advance path. The ends into ``u_fields.ahead`` and ``mode`` are
the field stage's own cursor, a loop that must close every cycle to keep
one beat a cycle. ``u_bank_append`` to ``u_bank_ingress`` is the append stage's pop
into the bank FIFO.

At the top the unit ends are the crossbar (``u_xbar`` to ``u_xbar``, 352
ends, worst -50.9 ps, input FIFO count to ``head``), the reset pipeline's
second stage into the bays (12 ends, -45.1 ps) and the status bridge (5
ends, -46.7 ps).

Memory access
~~~~~~~~~~~~~

Of the partition's 129 memory ends, 118 are paths from the trie's read data
(``u_trie.u_macro/rd_out``) into the field stage's key queue count (worst
-56.9 ps), 9 into the trie's address (-55.9 ps) and 2 into the tail
register file's read address (-44.2 ps). These slacks rest on the
memories' typical-only views with 10% derate, so they are estimates.

Clock gates
~~~~~~~~~~~

==============================================  =========  ====  =====
Gate, enable check                              Level      Ends  Worst
==============================================  =========  ====  =====
``u_bank_drain.g_entry[*].u_gate``              partition  14    -34.4
``u_stack.g_frame[*].u_gate``                   partition  14    -52.5
``u_fields.u_event_queue.g_entry[*].u_gate``    partition  4     -55.2
``u_fields.u_key_queue.g_entry[*].u_gate``      partition  4     -56.6
``u_fields.u_chunk_gate``                       partition  1     -49.4
``u_bank_append.u_stage1_gate``                 partition  1     -47.5
``u_emit.u_chunk_gate``                         partition  1     -15.0
``u_xbar.g_lane[*].u_input.u_rest.g_entry[*]``  top        24    -51.0
``u_xbar.g_lane[*].u_input.u_head_gate``        top        7     -48.7
==============================================  =========  ====  =====

No memory clock gate of 1.4 (``u_clock_gate``, ``u_read_gate``,
``u_write_gate`` of the five memory wrappers) fails. A gate's enable check
is taken at the gate's own clock pin, which stands at the root of its
branch. On the worst crossbar gate that pin is clocked 163 ps before the
launching register, and the gate's setup is 72.6 ps.

Partition ports and budgets for 909 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We derived the split again by the method of ``doc/budgets.rst``. The top's
estimated need of each group and the partition's need of 125 ps in and
160 ps out do not depend on the period. The top keeps 60% of the cycle,
545 ps, and the partition 364 ps. That covers every functional group, the
worst being the ingest inputs (top 289 ps, partition 125 ps). The scan
ports have no register in the top and 500 ps outside the block, so the top
needs 617 ps there, and the scan group's split is 617 ps and 292 ps.
``make speed-grade`` gives these shares by ``SPEED_BUDGETS``
(``CORE_PERIOD`` x 6 / 10 and ``SPEED_SCAN_SHARE``), and the partition run
times each group again against them.

===============  ==========  ==========  ===============  ==============  ===========
Group            Top need    Shares      Partition side   Flat, worst     Top's part,
                 in / out    top / part  in / out (lane)  in / out        at least
===============  ==========  ==========  ===============  ==============  ===========
ingest           289 / 249   545 / 364   +38.4 / +105.7   -51.3 / +0.6    635 / 650
egress           287 / 247   545 / 364   +164.0 / +80.5   -40.5 / -50.1   750 / 676
crossbar         187 / 147   545 / 364   +154.7 / +87.9   +28.8 / +9.8    671 / 623
command, status  260 / 180   545 / 364   +174.1 / +85.2   -51.0 / +147.4  770 / 483
reset            260 / none  545 / 364   +213.4 / none    +214.7 / none   544 / none
scan             617 / 617   617 / 292   +91.5 / +24.7    -30.5 / -58.8   739 / 701
===============  ==========  ==========  ===============  ==============  ===========

With the signed-off 600 ps the partition's side fails at four ends, all
``ing_tvalid`` into the ingress clock gates (-16.6 ps); with 545 ps every
group passes. The flat column is the release's flat report less 91 ps, and
agrees with our flat run where both give the group's worst (ingest in
-51.3, egress out -50.1, command in -51.0 ps). The last column is the share
plus the partition's slack less the flat slack, in ps. It is a lower bound
for the top's part of the flat worst path, since the partition's worst bit
may not be that path's. The top takes more than its share in every group
but status and reset, and already took more than 600 ps in most of them at
1.0 GHz, where the partition's spare time hid it. On the command broadcast
the top's path from ``u_cmd_bridge.sch_data[34]`` to ``u_lane_3`` is an
inverter and nine buffers (``BUFx2`` to ``BUFx4f``), eight of the ten RVT,
at 45 to 72 ps each, where ``doc/budgets.rst`` assumed a ``BUFx12f`` every
150 um. The output figures of the partition side read about 30 ps low (see
Our timing against sign-off's), so the output rows' lower bounds are about
30 ps low too.

Top's ports
~~~~~~~~~~~

====================  ===================  ===================
Ports                 Top alone            Flat
====================  ===================  ===================
``ing_*`` inputs      -56.1 ps, 14 ends    -46.3 ps, 6 ends
``ing_tready``        +94.2 ps             +89.8 ps
``egr_*`` inputs      -44.7 ps, 71 ends    -34.9 ps, 57 ends
``egr_*`` outputs     +51.5 ps             +18.8 ps
``ahb_*``, inputs     +450.3 ps            +450.3 ps
``ahb_*``, outputs    +406.7 ps            +406.7 ps
``scan_in``           -40.0 ps, 49 ends    -30.5 ps, 38 ends
``scan_out``          -46.6 ps, 24 ends    -58.8 ps, 30 ends
====================  ===================  ===================

The worst ingest input is ``ing_tvalid[4]`` to ``u_west_bay.ing_tready[4]``
and the worst egress input ``egr_tready[2]`` to the east bay FIFO's count.
The AHB-Lite ports are on ``hclk`` and do not move. The scan ports carry no
data in the functional mode, where ``scan_en`` is held at 0, but they are
timed there, and they pass in the shift mode at 10 ns.

Crossings and bounds
~~~~~~~~~~~~~~~~~~~~

No crossing fails. At 909 ps the bound from ``hclk`` to ``clk`` has
+652.1 ps (``u_cmd_bridge.held_op[1]`` to ``ingest_enable``) and the bound
from ``clk`` to ``hclk`` +636.9 ps (``u_status_bridge.idle`` to its
synchronizer). The ``rst_n`` bound has +274.2 ps flat and +419.2 ps at the
top alone, where it ends at the partition's pin.

Worst paths
-----------

Each path below runs from ``clk`` to ``clk``. Stages counts the cells from
the launching register to the capturing one, both included. Cells is the
sum of the cell
arcs, the launching register's clock to output included, and wires the sum
of the net delays from each driver to the next input. A cell's delay
includes the load of the wire that it drives, which is why the wires are
small. Launch and capture are the clock arrivals at the two registers, and
skew is capture less launch. The reports give every stage of these paths
with its wire and cell delay.

Partition alone:

====  =====  =============================  ======  =====  =====  ======  =======  =====
Rank  Slack  Path                           Stages  Cells  Wires  Launch  Capture  Skew
====  =====  =============================  ======  =====  =====  ======  =======  =====
1     -57.9  ``u_depth.close_array[0]`` to  33      850.5  8.7    218.6   157.2    -61.4
             ``u_fields.ahead[2]``
2     -57.3  ``u_depth.depth[6]`` to        32      853.7  12.1   220.4   157.8    -62.6
             ``u_fields.ahead[5]``
3     -57.3  ``u_depth.live[9]`` to         35      863.6  13.0   218.8   170.0    -48.8
             ``u_fields`` event queue 2
4     -57.3  ``u_depth.close_array[0]`` to  33      853.5  9.3    218.6   157.8    -60.8
             ``u_fields.ahead[4]``
5     -57.3  ``u_depth.close_array[0]`` to  33      848.9  9.2    218.6   157.2    -61.4
             ``u_fields.ahead[6]``
6     -57.2  ``u_depth.close_array[5]`` to  28      850.0  12.9   219.6   170.6    -49.0
             ``u_fields`` event queue 1
7     -57.1  ``u_depth.depth[6]`` to        32      861.9  13.0   220.4   170.0    -50.4
             ``u_fields`` event queue 2
8     -57.0  ``u_fields.mode[0]`` to        33      857.8  11.4   218.5   157.8    -60.7
             ``u_fields.ahead[14]``
9     -57.0  ``u_depth.live[9]`` to         35      863.7  13.1   218.8   171.5    -47.3
             ``u_fields`` event queue 1
10    -57.0  ``u_depth.depth[6]`` to        32      863.1  12.4   220.4   171.8    -48.6
             ``u_fields`` event queue 1
====  =====  =============================  ======  =====  =====  ======  =======  =====

Top alone:

====  =====  =========================================  ======  =====  =====  ======  =======  ======
Rank  Slack  Path                                       Stages  Cells  Wires  Launch  Capture  Skew
====  =====  =========================================  ======  =====  =====  ======  =======  ======
1     -56.1  ``ing_tvalid[4]`` to                       13      411.6  3.9    512.6   439.7    -72.9
             ``u_west_bay.ing_tready[4]``
2     -51.0  ``u_xbar`` lane 0 ``head_valid`` to        19      705.9  13.4   516.8   353.9    -162.9
             lane 6 FIFO entry 2 clock gate
3     -51.0  ``u_west_bay`` lane 3 skid ``count[0]``    11      529.8  59.0   505.6   265.0    -240.6
             to ``u_lane_3/ing_tvalid``
4     -50.9  ``u_lane_0/egr_tdata[37]`` to              11      981.5  67.5   299.3   443.1    +143.8
             ``u_east_bay`` bank 0 ``output_data[37]``
5     -50.9  ``u_xbar`` lane 1 FIFO ``count[1]`` to     12      849.5  31.2   516.8   447.9    -68.9
             ``head[58]``
6     -50.8  ``u_xbar`` lane 0 ``head_valid`` to        19      722.7  13.9   516.8   365.0    -151.8
             lane 3 FIFO entry 1 clock gate
7     -50.8  the same to lane 3 FIFO entry 2            19      721.2  13.9   516.8   365.0    -151.8
             clock gate
8     -50.7  ``u_xbar`` lane 1 ``head_valid`` to        20      690.6  26.6   516.7   351.7    -165.0
             lane 4 FIFO entry 1 clock gate
9     -50.7  ``u_cmd_bridge.sch_data[34]`` to           12      710.5  37.3   506.4   265.0    -241.4
             ``u_lane_3/sch_data[34]``
10    -50.7  ``u_lane_0/egr_tdata[30]`` to              11      983.9  65.8   299.3   442.4    +143.1
             ``u_east_bay`` bank 0 ``output_data[30]``
====  =====  =========================================  ======  =====  =====  ======  =======  ======

On paths 3, 4, 9 and 10 one end is a pin of the partition's view. Its
clock arrival is that of the partition's clock pin (265.0 to 299.3 ps), and
the partition's own insertion (192.8 ps mean at SS) lies inside the view's
arc, so their skew is not that of two registers. On path 1 the input
reference is the top's register nearest the mean arrival.

Flat, one line for a path that repeats in several copies:

====  =====  ==========================================  ======  =====  =====  ======  =======  =====
Rank  Slack  Path                                        Stages  Cells  Wires  Launch  Capture  Skew
====  =====  ==========================================  ======  =====  =====  ======  =======  =====
1     -60.4  ``u_lane_1`` event queue                    26      860.9  26.1   482.0   413.8    -68.2
             ``read_pointer[1]`` to ``u_stack.top[28]``
2     -59.4  the same to ``u_stack.top[30]``             26      861.0  25.4   482.0   414.3    -67.7
3     -59.3  ``u_lane_7`` ``u_depth.delimiter[0]`` to    34      870.5  21.2   491.3   429.4    -61.9
             ``u_depth.depth_carry[2]``
4     -59.1  the same as 1 to ``u_stack.top[8]``         26      860.6  26.1   482.0   413.9    -68.1
5     -59.1  the same as 1 to ``u_stack.top[11]``        26      864.0  24.0   482.0   414.9    -67.1
6     -58.8  ``u_lane_0`` ``last_leaf[7]`` to            19      884.6  18.6   470.5   410.6    -59.9
             ``u_stack.close_last[3]``
7     -58.8  the same to ``u_stack.close_last[7]``       19      886.4  16.8   470.5   411.2    -59.3
8     -58.8  ``u_lane_3`` ingress ``stored[39]`` to      9       348.5  37.4   496.5   431.5    -65.0
             ``scan_out[24]``
9     -58.5  the same as 6 to                            19      886.4  18.1   470.5   411.7    -58.8
             ``u_stack.close_last[0]``
10    -58.4  the same as 1 to ``u_stack.top[9]``         26      862.0  25.0   482.0   414.6    -67.4
====  =====  ==========================================  ======  =====  =====  ======  =======  =====

The partition's worst paths are cells, 26 to 35 stages of them, and their
capture clock comes 47 to 68 ps before the launch clock. Of the 326 stages
of the partition's ten paths 162 are SLVT (3,591 ps), 156 LVT (4,820 ps)
and 8 RVT (155 ps). The top's ten paths have 4 SLVT, 72 LVT and 66 RVT
stages (157, 2,925 and 3,410 ps) besides the partition's view, and the flat
ten 123, 71 and 35.

The first path of the partition, stage by stage with its wire and cell
delay in ps::

  u_depth.close_array[0]$_DFFE_PP_   SDFHx4_ASAP7_75t_L      0.0    67.3
  remap1148                          NAND2x2_ASAP7_75t_L     0.6    19.9
  remap1149                          NOR2x2_ASAP7_75t_SL     0.3    11.0
  ...                                (28 more stages)
  _50196_                            AOI21x1_ASAP7_75t_SL    0.1    12.8
  u_fields.ahead[2]$_SDFFE_PP1P_     SDFHx4_ASAP7_75t_L      0.1     0.0
  clock reconvergence pessimism 7.0
  clock uncertainty -30.0
  library setup time -23.2

Views' minimum period
---------------------

``flow/abstract.tcl`` reports a view's ``clk`` minimum period as the period
less the slack of the worst ``clk`` path from a register to a register or a
clock gate's enable (``reports/abstract_SS_period.rpt``), and the view
carries it as ``minimum_period``. Our runs measure the same at 909 ps.

=============  ===========  ===========  ==================================================
View           1.4 build    909 ps run   Path that sets it
=============  ===========  ===========  ==================================================
``shr_lane``   966.9 ps     966.9 ps     ``u_depth.close_array[0]`` to ``u_fields.ahead[2]``
``shr_top``    960.0 ps     960.0 ps     ``u_xbar.g_lane[0].u_input.head_valid`` to the
                                         clock gate of ``g_lane[6]``'s FIFO entry 2
=============  ===========  ===========  ==================================================

Both exceed 909 ps, by 57.9 and 51.0 ps. In the top's run the partition's
view fails its own minimum period check at each of the eight clock pins
(966.9 ps needed, slack -57.9 ps). The top's path from ``u_lane_0``'s
``egr_tdata[37]`` to the east bay is within 0.1 ps of the crossbar path and
would set the top's figure if the partition's arcs were 0.1 ps slower. The
top's ``hclk`` minimum period is 870.8 ps against 2.5 ns and does not
depend on ``clk``. In release 1.3, before threshold recovery, the two
figures were 940.2 and 903.3 ps.

Fixes
-----

For each class we give the fixes of each kind that apply, in the order we
would take them, with the reason. The figures are estimates from the runs
above, and none of the fixes was tried.

Inside the partition's units (2,580 ends, 20,949 flat).

- Repair margin: repair and threshold recovery against the 909 ps clock
  (``::core_period_ps`` in the flow) with the same margins of 30 and
  35 ps. Recovery would then keep the cells that the 2,148 ends missing by
  40 ps or more need.
- Threshold voltage: release 1.3, at 21.7% SLVT in the partition, had a
  minimum period of 940.2 ps, still 31 ps over 909 ps, and 1.4 before
  recovery had 28.9% and +63.9 ps at 1.0 GHz on the routed layout, about
  27 ps short. SLVT alone therefore closes only about half of the 58 ps,
  and the rest needs the RTL fix below or a deeper share. The worst paths
  are already half SLVT by stage.
- RTL: a skid register between the depth stage (L3) and the field stage
  (L4), so that ``front_advance`` comes from a register and no longer
  waits for ``take``. That removes most of the 960 advance ends. The skid
  stage can also form the beat's item and record masks, which the field
  stage's cursor (``ahead``, ``mode``) now builds from the depth stage's
  registers on the 583 ends into ``u_fields``. The cursor itself is a loop
  that must close every cycle for one beat a cycle, so it gets shorter
  logic, not a stage. The lane's latency has no bound of the
  specification, but the unit harness's token bound (N + 6 cycles) holds
  the lane to its register count, so ``RATE_ALLOWANCE`` and the plan must
  change with it. ``u_bank_append`` to ``u_bank_ingress`` gets no stage,
  because the bank's stages are E3 to E6 of the crossbar count, which has
  no spare cycle after a drain read.
- Placement: the worst paths capture 47 to 68 ps before they launch. The
  tree could clock ``u_fields``' and ``u_stack``'s capturing registers
  later, but the paths out of them miss by as much (``u_fields`` to
  ``u_depth`` -55.5 ps), so skew moves the miss round the loop and does
  not remove it.

Memory access (129 ends, 1,092 flat).

- RTL: register the trie's read data before the key queue logic. That adds
  a cycle to each lookup, which the two-key step's rate and the token bound
  would have to absorb, so it comes second.
- Placement: the key queue and its count next to the trie's pin edge,
  which faces the lane logic.
- Threshold voltage: SLVT on the logic between ``rd_out`` and the queue.
  These slacks rest on a typical-only view, so the first step is a slow
  view of the memory.

Clock gates (39 ends, 31 at the top, 343 flat).

- Placement: build the gated branches so that each gate stands one stage
  lower and its clock pin comes later, as 1.4 did for the memory gates.
  The worst crossbar gate's pin is clocked 163 ps before its launching
  register.
- RTL: none proposed. The enables are the write strobes of the same
  cycle, and the crossbar's FIFO has no spare cycle.
- Threshold voltage on the enable cones.

Partition ports (4 at 600 ps, none at 545 ps; 416 at the top, 904 flat).

- Repair margin at the top: the partition keeps its re-derived share and
  the top does not. The top's repair should time its side of each port
  path against its share, not the whole path through the partition's view,
  for example with the partition's pins given the partition's share as
  delays in the top's repair session.
- Floorplan and placement: the hauls are chains of ``BUFx2`` and
  ``BUFx3`` at 45 to 71 ps each. Repeaters of ``BUFx12f`` on M6 and M7, as
  ``doc/budgets.rst`` assumed at 45 ps per 100 um, would bring the ingest,
  egress and command hauls near the estimates.
- RTL: a register stage on the egress haul, since the egress bound is
  6 cycles against 2 (3 after a stall), with one more east-bay FIFO entry
  for the longer credit loop. A stage on the ingest haul, with a fifth L0
  entry, and on the command broadcast are also free of any bound. The
  crossbar hauls (E0 to E1, E2 to E3) get none, because of the 7-cycle
  bound after a drain read.
- Threshold voltage: threshold recovery kept only the top's own port paths
  in their flavour, not the paths to the partitions' pins, whose repeaters
  are mostly RVT.

Top's ports (140 ends, 118 flat).

- Repair margin: the input hold margin of 16 ps added the hold buffers
  that cost ``ing_tvalid`` and ``egr_tready`` their setup (from +114.1 and
  +68.7 ps in 1.3 to +44.7 and +56.1 ps in flat timing at 1.0 GHz). Flat
  hold at FF on those inputs is now +35.2 ps and more, so a smaller margin
  on these two inputs would return most of it.
- Threshold voltage on the east bay's pop and bypass logic behind
  ``egr_tready``.
- The scan ports are timed in the functional mode only because their
  paths exist there. Their top side is wire and hold buffers, and the same
  haul and hold margin fixes apply.

Units of the top (369 ends).

- Threshold voltage: the crossbar's paths are RVT and LVT, and the top in
  1.3 (6.4% SLVT) had a minimum period of 903.3 ps, 5.7 ps under 909 ps.
  Undoing the top's recovery on these paths closes them. RTL has no cycle
  to give here.
- RTL: one more ``rst_n`` register stage at each bay. Core reset then comes
  six cycles after the pin, within the minimum length of 8 cycles.

Crossings: none needed.

Power at 909 ps
---------------

Sign-off runs the workload at the constraints' period, so at 909 ps the
same 23,335 cycles take 21,211 ns and the power rises. We scaled the
sign-off figures of 1.4 (``report.json`` of both levels in the release
build). ``clk``'s switching and internal power, the memories' Liberty
energy among them, scale by 1000/909. Leakage, the ``hclk`` domain and
the fixed memory power that sign-off adds (``[power.macro_mw]``, 7.7 mW a
partition) do not. ``make domain-power`` split the top's own 18.793 mW
into the ``hclk`` domain, 329 registers, 15 tree buffers and 623 cells
that only ``hclk`` data reaches, 0.323 mW, and the rest, 18.470 mW. The
two parts add up to the sign-off total. The script fails on a missing
input, an unparsed line of the power table or a domain cell without a
power line, and failed when pointed at the partition's power table instead
(``SPEED_POWER_RUN=/var/cache/shr_rel14/signoff/shr_lane``, 903 cells
without a line).

=====================================  ===========  ===========  ===========
Figure (mW, TT, workload)              1.0 GHz      909 ps,      Goal
                                       sign-off     estimate
=====================================  ===========  ===========  ===========
partition, internal and switching      18.801       20.683
partition, leakage                     0.706        0.706
partition, fixed memory power          7.700        7.700
partition, ``power_mw``                27.207       29.090       33.2
top's own, ``clk`` domain dynamic      18.445       20.291
top's own, ``hclk`` domain             0.323        0.323
top's own, leakage                     0.025        0.025
block                                  236.452      253.355      282.6
=====================================  ===========  ===========  ===========

Both stay under their goals, by 4.1 mW a partition and 29.2 mW for the
block. If the fixed memory powers stand for energy per access, they scale
too, and the estimate is 29.86 mW a partition and 259.5 mW for the block.
The workload energy of a partition falls from 634.9 to about 617.0 nJ,
since leakage and the fixed power run for less time. A grade with more
SLVT cells would add leakage, which is 0.71 mW a partition at TT now and
was 0.77 mW at 21.7% SLVT in 1.3.

Our timing against sign-off's
-----------------------------

Our runs read the flow's SPEF in the router, while sign-off extracts
afresh. At 1000 ps the partition reads +33.1 ps here and +38.5 ps at
sign-off, and the top +34.9 and +41.0 ps, so our register figures are
about 5 to 6 ps worse. Output ports differ more. Sign-off gives the
partition's ``egr_tdata[54]`` +151.0 ps at 1.0 GHz where we read +116.7 ps,
and at the top ``egr_tdata`` +189.6 against +142.5 ps, ``ing_tready``
+248.8 against +185.2 ps and ``scan_out`` +88.5 against +44.4 ps (our
909 ps figures plus 91 ps, and for ``egr_tdata[54]`` a report of that path
at 1000 ps). Inputs agree within 7 ps (``ing_tvalid`` +75.1 and +74.4 ps in
the partition, +41.1 and +34.9 ps at the top). On ``egr_tdata[54]`` the
router takes the output's required time from the reference register's
clock at 172.2 ps with 7.0 ps of reconvergence credit. Stock OpenROAD, in
the same session, takes 208.2 ps and reads +145.7 ps, close to sign-off. The gap is about
10% of the reference register's insertion delay, which is why it is larger
at the top. The project's flat timing reads outputs the same way, so the flat
``egr_tdata`` of the README (+109.8 ps) is pessimistic by the same amount.
At 909 ps sign-off would give the top's ``scan_out`` about -2.5 ps rather
than -46.6 ps, and the output rows of the budget table above about 30 ps
more slack.

A trial of the script in stock OpenROAD (26Q2), before it was committed,
gave the partition -57.2 ps at 909 ps, but read the flat block's boundary
nets as annotated in part (2,392 drivers), which the script does not
accept, so the recorded runs are the router's.

Not run
-------

- Sign-off's own timing at 909 ps, which extracts afresh, and the
  workload at 909 ps. The power above is an estimate from the 1.0 GHz
  run.
- Hold at FF and TT, and setup at TT and FF. Hold does not depend on the
  period, and hold at SS was checked above.
- The shift mode, whose constraints were not changed.
- Synthesis with the new constraints. It reads the same ``info exists``
  form from ``constraints/shr_top_io.sdc`` already, and at 1000 ps the
  constraints are unchanged.
- Any of the fixes. The estimates of what each would recover come from the
  1.3 and 1.4 figures and the paths above, not from a layout.
