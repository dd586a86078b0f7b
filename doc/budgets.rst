Partition port budgets
======================

Every port of ``shr_lane`` is registered at the partition, except ``rst_n``
and ``scan_*``, which go straight to a register or come straight from one.
So a flat path across the boundary is one register in the top, a long haul
over the partitions on M6 and M7, and one register in the partition. We
split the 1.0 ns cycle of each such path between the two levels and write
the split into both SDC files. The partition's constraints give the top's
share as the input or output delay, counted from the partition's mean clock
arrival.

The top's share
---------------

The top floorplan fixes how far each interface runs. The die is 488 x 240 um
with 12 um bays on the west and east sides, a 24 um spine through the middle
and four columns of 106 um partitions with 12 um channels between them. The
crossbar takes the middle 135 um of the spine (x = 176 to 312 um), and the
register block and the reset pipeline sit at its centre (x = 244 um).

==============  =====================================  ===========  ==========
Ports           Far end in the top                     Worst case   Haul (um)
==============  =====================================  ===========  ==========
``ing_*``       west bay skid buffer                   u_lane_3, 7  400
``egr_*``       east bay FIFO                          u_lane_0, 4  400
``xout_*``,     crossbar input FIFO, output register   u_lane_0, 3  180
``xin_*``
``sch_*``,      register block, reset pipeline         u_lane_0, 4  245
``sts_*``,
``rst_n``
``scan_*``      scan ports on the south edge           u_lane_0..3  360
==============  =====================================  ===========  ==========

A haul is the Manhattan distance from the far end to the farthest pin of the
partition edge. We take a repeated wire on M6 at the slow corner as 45 ps per
100 um. That figure comes from the kit's M6 values (11.9 ohm and 0.176 fF per
um) with a ``BUFx12f_ASAP7_75t_R`` every 150 um, about 47 ps of buffer and
22 ps of wire per segment, and it is an estimate until the top is routed.

The top's part of a path into the partition is the clock-to-output of its
launching register (70 ps for ``DFFHQNx1_ASAP7_75t_R`` at SS), the haul with
the 5% late derate, and 30 ps for the skew between the top's register and the
partition's mean clock arrival. On a path out of the partition the
clock-to-output is replaced by the setup of the capturing register (30 ps).
The command broadcast reaches eight partitions, so its tree adds about two
buffers (40 ps).

==============  ============  ============  ============
Ports           Haul (ps)     Top in (ps)   Top out (ps)
==============  ============  ============  ============
``ing_*``       189           289           249
``egr_*``       189           289           249
``xout_*``,     85            185           145
``xin_*``
``sch_*``,      116           256           176
``sts_*``,
``rst_n``
``scan_*``      170           270           230
==============  ============  ============  ============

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
suggests as a start, and the partition keeps 400 ps. The worst top path (the
ingest hauls, 289 ps) then has 311 ps to spare for detours around the
crossbar and the busiest channel cut, and the partition's worst side has
240 ps. One figure for all ports keeps the partition's timing views and the
flat timing simple to compare. If flat timing shows a haul that needs more,
we move that interface alone.

For hold, the fastest top path into a partition is the clock-to-output of
its register at FF (35 ps) and at least one repeater (20 ps), less the early
derate and the 30 ps of skew, which leaves 20 ps. The top's capturing
registers need about 10 ps of hold plus the same skew, less one repeater, so
a partition output must not change for 20 ps after the mean clock arrival.

==============================  ==================  ====================
Ports                           Input delay (ps)    Output delay (ps)
==============================  ==================  ====================
every port but ``clk`` and      -max 600, -min 20   -max 600, -min -20
``scan_en``
==============================  ==================  ====================

``scan_en`` is held by case analysis in both modes and gets no delay.
``sch_bank`` is tied at the top and has no path there, but it takes the same
budget. The shift mode runs ``clk`` at 10 ns with the same delays, so its
port paths have ample room.

Loads and drivers
-----------------

The top places a repeater within about 20 um of each partition pin, so every
output sees 4 fF (3.4 fF of M6 and the repeater's pin) and every input is
driven by ``BUFx4_ASAP7_75t_R``. The partition's timing views are written
from its SDC with ``sdc_no_drivers`` set, because the view writer would
otherwise count the driver of the clock port into every arc.
