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
271.620 um, with bays of about 12 um (12.042 and 12.204 um) at the west and
east sides, a 36 um spine through the middle and four columns of 115.452 um
partitions, 127.872 um apart, with 12.42 um channels between them. The partitions of the north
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
``2aa7bb1`` (RTL of ``2b60c53``), which times both levels as one design with
the top's constraints (Own checks of the routed levels, section Flat
timing). Its report lists, for the paths from the top into the partitions
and for those back, the five worst endpoints of each check and the worst path
in full. A group whose ports appear in that list has its worst slack given.
A group that does not appear has a slack at least that of the fifth endpoint
listed, given as such. The script's ``FLAT_PATHS`` setting lists more
endpoints, which would give every group a figure of its own. The functional mode is shown at the corner that binds
each check, setup at SS and hold at FF.

==========================  ===================================  ===================================
Group                       Setup at SS                          Hold at FF
==========================  ===================================  ===================================
ingest in                   at least +47.1 ps                    +54.5 ps, ``ing_tdata`` of u_lane_1
ingest out                  at least +93.0 ps                    at least +49.9 ps
egress in                   at least +47.1 ps                    at least +54.6 ps
egress out                  at least +93.0 ps                    at least +49.9 ps
crossbar in                 at least +47.1 ps                    +46.9 ps, ``xout_credit`` of u_lane_2
crossbar out                at least +93.0 ps                    +49.5 ps, ``xout_chunk`` of u_lane_5
command in                  at least +47.1 ps                    at least +54.6 ps
command and status out      at least +93.0 ps                    at least +49.9 ps
``rst_n``                   +335.6 ps from the top's pin,        +53.7 ps, u_lane_6
                            at least +47.1 ps from the pipeline
``scan_in``                 +37.8 ps, u_lane_2                   at least +54.6 ps
``scan_out``                +76.3 ps, u_lane_3                   at least +49.9 ps
==========================  ===================================  ===================================

No path across the boundary fails. At the other corners the same paths have
more room: at FF setup is at least +258.5 ps in and +264.3 ps out, and at SS
hold is at least +111.9 ps. The shift mode gives at least +9,037.8 ps of
setup at SS and the same hold as the functional mode.

The report prints the worst path of each check in full. For those paths we
read the arrival at the partition pin against the partition's mean clock
arrival, midway between early and late, from the clock report of the same
layouts (488.2 to 498.0 ps at SS, 288.4 to 297.8 ps at FF). The two
references differ by the derates, so the parts below are good to about
20 ps.

============================================  ==========  ======  ===========  ======
Path                                          Top's part  Budget  Partition    Budget
============================================  ==========  ======  ===========  ======
``scan_in[22]`` into u_lane_2, setup at SS    800 ps      600 ps  170 ps       400 ps
``scan_out[30]`` of u_lane_3, setup at SS     680 ps      600 ps  250 ps       400 ps
``xout_credit`` into u_lane_2, hold at FF     +13 ps      +20 ps  makes it up
``xout_chunk[4]`` of u_lane_5, hold at FF                         +46 ps       +20 ps
``egr_tdata[45]`` of u_lane_7, hold at SS                         +102 ps      +20 ps
============================================  ==========  ======  ===========  ======

The scan chains take more than the top's 600 ps in both directions, by
about 200 ps into the partition and 80 ps out of it. The top's constraints
give its scan ports 500 ps outside the block, and hold repair put five
buffers on ``scan_in[22]`` between the port and the partition. The chains
meet only because the partition's side of them is short. The functional
mode has ``scan_en`` at 0, so these paths carry no data there, but they are
timed. On the hold side the top's credit to u_lane_2 reaches the pin about
13 ps after the partition's mean arrival, sooner than the 20 ps the partition
was timed with, and the port buffer and gate inside the partition make it
up. Every other printed path keeps within its budget.
