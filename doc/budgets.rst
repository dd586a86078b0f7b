Partition port budgets
======================

Every port of ``shr_lane`` is registered at the partition, except ``rst_n``
and ``scan_*``, which go straight to a register or come straight from one.
So a flat path across the boundary is one register in the top, a long haul
over the partitions on M6 and M7, and one register in the partition. We
split the 1.0 ns cycle of each such path between the two levels and write
the split into the partition's SDC. Its constraints give the top's share as
the input or output delay, counted from the partition's mean clock arrival.

The top's share
---------------

The routed top fixes how far each interface runs. The die is 527.472 x
271.620 um, with bays of 12.636 and 12.906 um at the west and east sides, a
36 um spine through the middle and four columns of 115.452 um partitions,
127.44 um apart, with 11.988 um channels between them. The partitions of the north
row (``u_lane_0`` to ``u_lane_3``) stand at R0 and those of the south row at
MX, so every spine edge faces the spine. The far ends below are the places
the plan gave them: the bays at the die's sides, the crossbar in the middle
of the spine, and the register block and reset pipeline at its centre
(x = 264 um).

==================================  ==========================================  ===========  =========
Ports                               Far end in the top                          Worst case   Haul (um)
==================================  ==========================================  ===========  =========
``ing_*``                           west-bay skid buffer and credit count       u_lane_3, 7  400
``egr_*``                           east-bay FIFO and credit register           u_lane_0, 4  395
``xout_*``, ``xin_*``               crossbar FIFO, output and credit registers  u_lane_3, 7  185
``sch_*``, ``sts_*``, ``rst_n``     command and status bridges, reset pipeline  u_lane_0, 3  255
``scan_*``                          the top's scan ports on the south edge      u_lane_0..3  185
==================================  ==========================================  ===========  =========

A haul is the Manhattan distance from the far end to the farthest pin of the
partition edge. We take a repeated wire on M6 at the slow corner as 45 ps per
100 um. That figure comes from the kit's M6 values (11.9 ohm and 0.176 fF per
um) with a ``BUFx12f_ASAP7_75t_R`` every 150 um, about 47 ps of buffer and
22 ps of wire per segment, and it is an estimate.

The top's part of a path into the partition is the clock-to-output of its
launching register (70 ps for ``DFFHQNx1_ASAP7_75t_R`` at SS), the haul with
the 5% late derate, and 30 ps for the skew between the top's register and the
partition's mean clock arrival. On a path out of the partition the
clock-to-output is replaced by the setup of the capturing register (30 ps).
The command broadcast reaches eight partitions, so its tree adds about two
buffers (40 ps) on the way in.

The scan chains have no register in the top. A chain runs from the top's
``scan_in`` port straight to the partition and from the partition straight
to the top's ``scan_out`` port, and the top's constraints give those ports
500 ps outside the block. That 500 ps takes the place of the register in the
top's part.

==================================  ==========  ===========  ============
Ports                               Haul (ps)   Top in (ps)  Top out (ps)
==================================  ==========  ===========  ============
``ing_*``                           189         289          249
``egr_*``                           187         287          247
``xout_*``, ``xin_*``               87          187          147
``sch_*``, ``sts_*``, ``rst_n``     120         260          180
``scan_*``                          87          617          617
==================================  ==========  ===========  ============

The partition's part
--------------------

Inside the partition a path in runs from the pin through a port buffer to a
register next to the edge, and a path out runs the other way. With the
30 ps setup uncertainty and 30 ps for the port register's distance from the
mean clock arrival, we need about 125 ps in and 160 ps out.

==================================  ==========  ===========
Item                                In (ps)     Out (ps)
==================================  ==========  ===========
register clock-to-output                        70
port buffer and wire to the edge    35          30
register setup                      30
setup uncertainty                   30          30
port register against the mean      30          30
total                               125         160
==================================  ==========  ===========

Budgets
-------

We give the top 600 ps of every port path, the 60% that the floorplan
suggests, and the partition keeps 400 ps. The worst top path with a
register at both ends (the ingest hauls, 289 ps) then has 311 ps to spare
for detours around the crossbar and the busiest channel cut, and the
partition's worst side has 240 ps. One figure for all ports keeps the
partition's timing views and the flat timing simple to compare. The scan
ports break the top's share by about 17 ps in the estimate, because of the
500 ps outside the block. They keep the same budget, because the partition's
side of a chain is one port buffer and a scan input (see the results below).

For hold, the fastest top path into a partition is the clock-to-output of
its register at FF (35 ps) and at least one repeater (20 ps), less the early
derate and the 30 ps of skew, which leaves 20 ps. The top's capturing
registers need about 10 ps of hold plus the same skew, less one repeater, so
a partition output must not change for 20 ps after the mean clock arrival.

Every port with a path has the same budget. The input delay is
``-max 600 -min 20`` and the output delay ``-max 600 -min -20``, both on
``clk`` at the partition's mean arrival.

===================  ====  =====  ==========  ==================================
Port                 Dir   Bits   Group       Register at the far end
===================  ====  =====  ==========  ==================================
``ing_tvalid``       in    1      ingest      west-bay skid buffer
``ing_tdata``        in    128    ingest      west-bay skid buffer
``ing_tkeep``        in    16     ingest      west-bay skid buffer
``ing_tlast``        in    1      ingest      west-bay skid buffer
``ing_credit``       out   1      ingest      west-bay credit register
``egr_tvalid``       out   1      egress      east-bay FIFO or output register
``egr_tdata``        out   64     egress      east-bay FIFO or output register
``egr_tlast``        out   1      egress      east-bay FIFO or output register
``egr_credit``       in    1      egress      east-bay credit register
``xout_valid``       out   1      crossbar    crossbar input FIFO
``xout_bank``        out   3      crossbar    crossbar input FIFO
``xout_column``      out   5      crossbar    crossbar input FIFO
``xout_rep``         out   4      crossbar    crossbar input FIFO
``xout_def``         out   4      crossbar    crossbar input FIFO
``xout_len``         out   4      crossbar    crossbar input FIFO
``xout_last``        out   1      crossbar    crossbar input FIFO
``xout_chunk``       out   64     crossbar    crossbar input FIFO
``xout_credit``      in    1      crossbar    crossbar lane credit register
``xin_valid``        in    1      crossbar    crossbar output register
``xin_lane``         in    3      crossbar    crossbar output register
``xin_column``       in    5      crossbar    crossbar output register
``xin_rep``          in    4      crossbar    crossbar output register
``xin_def``          in    4      crossbar    crossbar output register
``xin_len``          in    4      crossbar    crossbar output register
``xin_last``         in    1      crossbar    crossbar output register
``xin_chunk``        in    64     crossbar    crossbar output register
``xin_credit``       out   1      crossbar    crossbar bank credit register
``sch_valid``        in    1      command     command bridge broadcast
``sch_op``           in    2      command     command bridge broadcast
``sch_addr``         in    8      command     command bridge broadcast
``sch_data``         in    63     command     command bridge broadcast
``sch_bank``         in    3      command     none, tied at the top
``sch_ack``          out   1      command     command bridge acknowledge input
``sts_ready``        out   1      status      status bridge input register
``sts_idle``         out   1      status      status bridge input register
``sts_malformed``    out   1      status      status bridge input register
``sts_deep``         out   1      status      status bridge input register
``sts_skip``         out   1      status      status bridge input register
``rst_n``            in    1      reset       reset pipeline, second stage
``scan_in``          in    8      scan        the top's ``scan_in`` ports
``scan_out``         out   8      scan        the top's ``scan_out`` ports
===================  ====  =====  ==========  ==================================

``clk`` is the clock. ``scan_en`` is held by case analysis in both modes and
gets no delay. ``sch_bank`` has no path at the top, but it takes the same
budget. The shift mode runs ``clk`` at 10 ns with the same delays, so its
port paths have ample room.

Results in flat timing
----------------------

The figures below come from ``make flat-timing`` on the layouts of commit
``ac743d8`` (release 1.6), in which every port of both levels has a buffer
of its own. It
times both levels as one design with the top's constraints, and lists for
every partition port the worst setup and hold path through that port's pins
on all eight copies. The functional mode is shown at the corner that binds
each check, setup at SS and hold at FF. The copy is the partition at which
the worst path crosses.

===================  =====  ==============  ==========  =============  ==========
Port                 Dir    Setup at SS     Copy        Hold at FF     Copy
===================  =====  ==============  ==========  =============  ==========
``ing_tvalid``       in     +39.2 ps        u_lane_3    +121.1 ps      u_lane_4
``ing_tdata``        in     +39.7 ps        u_lane_3    +46.7 ps       u_lane_4
``ing_tkeep``        in     +38.9 ps        u_lane_7    +51.5 ps       u_lane_4
``ing_tlast``        in     +73.3 ps        u_lane_5    +59.5 ps       u_lane_4
``ing_credit``       out    +167.6 ps       u_lane_3    +53.5 ps       u_lane_0
``egr_tvalid``       out    +46.2 ps        u_lane_4    +82.4 ps       u_lane_3
``egr_tdata``        out    +42.2 ps        u_lane_4    +46.5 ps       u_lane_3
``egr_tlast``        out    +51.3 ps        u_lane_4    +45.8 ps       u_lane_3
``egr_credit``       in     +395.7 ps       u_lane_5    +51.7 ps       u_lane_7
``xout_valid``       out    +174.0 ps       u_lane_0    +80.8 ps       u_lane_2
``xout_bank``        out    +115.3 ps       u_lane_0    +45.7 ps       u_lane_2
``xout_column``      out    +312.6 ps       u_lane_0    +45.1 ps       u_lane_2
``xout_rep``         out    +312.4 ps       u_lane_0    +44.2 ps       u_lane_5
``xout_def``         out    +305.4 ps       u_lane_0    +31.5 ps       u_lane_2
``xout_len``         out    +336.5 ps       u_lane_0    +41.7 ps       u_lane_2
``xout_last``        out    +372.9 ps       u_lane_0    +42.5 ps       u_lane_2
``xout_chunk``       out    +316.0 ps       u_lane_0    +22.4 ps       u_lane_5
``xout_credit``      in     +533.6 ps       u_lane_0    +56.6 ps       u_lane_5
``xin_valid``        in     +247.7 ps       u_lane_4    +104.5 ps      u_lane_6
``xin_lane``         in     +244.6 ps       u_lane_0    +63.6 ps       u_lane_6
``xin_column``       in     +272.0 ps       u_lane_4    +64.1 ps       u_lane_2
``xin_rep``          in     +288.1 ps       u_lane_0    +62.2 ps       u_lane_2
``xin_def``          in     +236.5 ps       u_lane_0    +64.2 ps       u_lane_1
``xin_len``          in     +221.2 ps       u_lane_0    +58.8 ps       u_lane_2
``xin_last``         in     +329.5 ps       u_lane_7    +76.6 ps       u_lane_6
``xin_chunk``        in     +220.3 ps       u_lane_0    +57.1 ps       u_lane_2
``xin_credit``       out    +462.8 ps       u_lane_7    +56.5 ps       u_lane_6
``sch_valid``        in     +112.5 ps       u_lane_3    +81.3 ps       u_lane_1
``sch_op``           in     +56.1 ps        u_lane_3    +97.2 ps       u_lane_1
``sch_addr``         in     +93.9 ps        u_lane_3    +82.9 ps       u_lane_5
``sch_data``         in     +42.5 ps        u_lane_3    +83.9 ps       u_lane_5
``sch_ack``          out    +344.3 ps       u_lane_3    +56.2 ps       u_lane_5
``sts_ready``        out    +332.6 ps       u_lane_3    +51.5 ps       u_lane_5
``sts_idle``         out    +278.4 ps       u_lane_3    +45.1 ps       u_lane_1
``sts_malformed``    out    +262.3 ps       u_lane_3    +57.2 ps       u_lane_5
``sts_deep``         out    +334.8 ps       u_lane_3    +54.2 ps       u_lane_5
``sts_skip``         out    +347.2 ps       u_lane_3    +61.7 ps       u_lane_4
``rst_n``            in     +293.5 ps       u_lane_7    +68.5 ps       u_lane_1
``scan_in``          in     +27.2 ps        u_lane_3    +36.1 ps       u_lane_6
``scan_out``         out    +36.5 ps        u_lane_0    +59.2 ps       u_lane_5
===================  =====  ==============  ==========  =============  ==========

No port path fails. ``scan_en`` and ``sch_bank`` have no path, because
``scan_en`` is held by case analysis and ``sch_bank`` is tied at the top.
The whole design has +24.3 ps of setup at SS, inside partition
``u_lane_0`` from its stack's ``close_last`` to a frame register, and
+27.2 ps across the boundary, on ``scan_in[24]`` into ``u_lane_3``. It has
+9.9 ps of hold at FF, on a scan path of the top from a crossbar head flop
into the status bridge, and +22.4 ps across the boundary, on
``xout_chunk``. At the other corners the boundary has more room: at FF
setup is at least +230.1 ps, and at SS hold is at least +68.9 ps. The
shift mode gives at least 9,027.2 ps of setup at SS across the boundary,
and the same hold as the functional mode. On the 1.5 layouts (``fc96213``)
the whole design had +12.2 ps of setup and +10.5 ps of hold, on the 1.3
layouts +18.8 ps and +2.6 ps, on the
1.1 layouts (``2a500ea``) +17.6 ps and +8.4 ps, and on the 1.0 layouts
(``f0a0c59``) +18.8 ps and +8.2 ps.

The scan ports are the closest, and the worst path of each prints in full.
The parts below were read on the 1.0 layouts (``f0a0c59``) and not read
again on later layouts. On the layouts of ``ac743d8`` ``scan_in[24]`` into
u_lane_3 has +27.2 ps and ``scan_out[7]`` of u_lane_0 +36.5 ps.
We read the arrival at the partition pin against the partition's mean clock
arrival at SS, 458.1 to 471.9 ps over the eight copies in the clock report
of the same layouts, and take 465 ps for all. The part of the other level is
what remains of the cycle after the slack. The launch and capture clocks
carry the derates, so the parts below are good to about 20 ps.

============================================  ==========  ======  ===========  ======
Path                                          Top's part  Budget  Partition    Budget
============================================  ==========  ======  ===========  ======
``scan_in[12]`` into u_lane_1, setup at SS    790 ps      600 ps  155 ps       400 ps
``scan_out[36]`` of u_lane_4, setup at SS     725 ps      600 ps  230 ps       400 ps
============================================  ==========  ======  ===========  ======

The scan chains take more than the top's 600 ps in both directions, by
about 190 ps into the partition and 125 ps out of it. The top's constraints
give its scan ports 500 ps outside the block, and hold repair put four
buffers on ``scan_in[12]`` between the port and the partition. The chains
meet only because the partition's side of them is short. The functional
mode has ``scan_en`` at 0, so these paths carry no data there, but they are
timed. Every functional port keeps at least 40.5 ps of setup (``ing_tdata``)
and 53.2 ps of hold (``xout_chunk``) in flat timing.
