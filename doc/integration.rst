Pilinite-SHR integration
========================

Pilinite-SHR is delivered as one hard block, ``shr_top``, with its eight
partitions (``shr_lane``) placed inside it. Ingest streams enter on the west
edge, egress streams leave on the east edge, the AHB-Lite port is on the
north edge, and clocks, resets and scan are on the south edge. The block
routes its signals on M1 to M7 and carries its power mesh on M8 and M9, so
the chip reaches it only at its pins and at the M9 supply straps.

Figures below come from the layouts of release 1.6 (runs, "Release 1.6"),
unless a line names another run. Release 1.6 lays both levels out again
with the lane's chunk mend. Its outlines and pins are those of 1.2 to 1.5,
and only the LEF files' OBS sections differ.

Outline and placement
---------------------

=============================  ==========================================
Item                           Value
=============================  ==========================================
die                            527.472 x 271.620 um
core                           523.314 x 267.300 um, margin of about 2 um
partitions                     eight of 115.452 x 115.560 um, four columns
                               127.44 um apart, north row R0, south row MX
channels                       11.988 um between partition columns
spine                          36.17 um between the two partition rows
bays                           12.636 um (west) and 12.906 um (east)
cells of the top's own         22,859 after synthesis, 49,053 cells
                               placed, 567 of them spares and their ties
=============================  ==========================================

The views are drawn for R0. The block can also be placed MX, MY or R180,
which keep every layer in its own direction. A quarter turn would turn the
rows, the pins and the mesh across the kit's preferred directions (M8
horizontal, M9 vertical), so it is not allowed. Nothing of the chip routes over the block, because its signals and
its mesh fill M1 to M9 there. The sign-off checks of the top ran on this
outline, and its figures (signed-off run) are die 143,272 um2 and a core of
139,882 um2.

Pins
----

Every signal pin is a rectangle on the die edge. The M4 and M5 pins are
24 x 84 nm, the M6 and M7 pins 32 x 69 nm. The spans and least pitches below
are read from the routed top's DEF.

=======  ==================================  =====  ========  ======================  =================
Edge     Ports                               Pins   Layers    Span along the edge     Least pitch
=======  ==================================  =====  ========  ======================  =================
west     ``ing_*``                           1,176  M4, M6    y = 80.7 to 191.5 um    96 nm M4,
                                                                                      128 nm M6
east     ``egr_*``                           536    M4, M6    y = 54.7 to 217.0 um    96 nm M4,
                                                                                      128 nm M6
north    ``ahb_*``                           86     M5, M7    x = 198.5 to 218.4 um   96 nm M5,
                                                                                      128 nm M7
south    clocks, resets, ``scan_*``          156    M5, M7    x = 13.2 to 514.3 um    96 nm M5,
                                                                                      512 nm M7
=======  ==================================  =====  ========  ======================  =================

``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` are not read and sit apart at
x = 4 um on the north edge. On the south edge the single pins are:

==============  =====  ===========
Pin             Layer  x (um)
==============  =====  ===========
``clk``         M5     263.772
``hclk``        M7     206.352
``hresetn``     M7     211.216
``scan_mode``   M5     222.444
``rst_n``       M7     222.480
``scan_en``     M7     318.352
==============  =====  ===========

The scan ports of the partition chains (0 to 63) stand under their own
partition column, 7.2 um apart. The ports of the top's chains (64 to 73)
are spread over the whole edge, and chain 74 has ``scan_in`` at 131.868 um
and ``scan_out`` at 395.628 um.

Every input is timed as driven by ``BUFx4_ASAP7_75t_R``, and every output
as loaded with 4 fF.

Power
-----

The supply pins are the M9 straps, 2.0 um wide and running north to south
over the whole core height (y = 2.151 to 269.469 um). They stand in pairs,
VSS 3.2 um west of VDD, and the pairs are 6.48 um apart, 80 VDD and 81 VSS
straps from x = 5.752 um (VSS) to 524.152 um (VSS), with pairs over both
bays. M8 runs east to west in pairs of 2.0 um straps every 6.597 um, one
pair centred on each row of partitions. Below the mesh every via stack lands
on M6 and M7 straps of 0.288 or 0.544 um: over the partitions an M6 pair
every 10.8 um, one centred on the partition's middle, crosses their M5
supply pins, and over the spine, bays and channels the rails reach M5 straps
every 5.4 um. The mesh settings are in the top's layout settings (section
POWER) and its grid stage, and the plan derives them (Layers and power).

The chip's supply must land on the M9 straps. The plan gives a bump array
above the block at 50 um per rail, and sign-off feeds the top at the points
of 16 um pads on the M9 straps, in rows over the partitions' middles with
VSS half a pitch east of VDD (``make bump-sources``). A bump array with
other rows drops more: with rows 25 um off the partitions' middles our
estimate read 2.15% on VDD (runs, "Power grid of shr_top"). The block's drop
limit of 3% a rail is shared between the levels, 1.0% inside a partition and
2.0% in the top, because the two drops add. The drop between the bumps and
the M9 straps is the chip's own and is not in these figures.

====================================  ===========  ===============================
Figure                                Limit        Measured
====================================  ===========  ===============================
drop inside a partition, VDD          1.0%         0.41%, partition's sign-off
                                                   run (estimate)
drop inside a partition, VSS          1.0%         0.42%, partition's sign-off
                                                   run (estimate)
drop in the top, VDD                  2.0%         0.89%, top's sign-off run
                                                   (estimate)
drop in the top, VSS                  2.0%         0.82%, top's sign-off run
                                                   (estimate)
power on the workload at TT           282.6 mW     27.4 mW a partition, 237.6 mW
                                                   for the block, 18.7 mW of it in
                                                   the top's own cells (estimate)
====================================  ===========  ===============================

The figures come from the ``--record`` sign-off runs of the 1.6 layouts
(commit ``ac743d8``). The decap cells have no Liberty view, so they change neither figure.

Both drops are static. The partition's has ideal supplies on its 42 M5
shapes a rail. The top's has them at the bump points, and sign-off draws
each partition's current at the middle of its supply pins. The memories'
power comes from their typical-only views and from the per-macro figures of
the sign-off configuration (2.0, 1.2 and 0.5 mW), and it is 17.7 mW of the
partition's 27.4 mW, so the power and drop figures are estimates. The
memories' clocks are gated by their enables, so their clock-pin energy is
charged only in the cycles that access them.

Clocks
------

``clk`` (1.0 GHz) and ``hclk`` (400 MHz) enter on the south edge and are
asynchronous to each other. ``clk`` runs from the middle of the south edge to
the spine's centre and then through a balanced tree on M6 and M7 to the
bays, the crossbar and the eight partition clock pins. ``hclk`` serves only
the register block. Insertion delay is counted from the pin to the register
clock pins, midway between early and late (Own checks of the routed levels,
section Clock report).

=========================================  ======================  ======================
Figure                                     SS                      FF
=========================================  ======================  ======================
``clk``, top's registers, min, mean, max   481.2, 494.2, 511.7 ps  284.0, 289.0, 298.9 ps
``clk``, skew over the top's registers     30.5 ps                 14.9 ps
``clk``, partition registers (means)       493.1 to 505.7 ps       295.9 to 300.8 ps
``hclk``, registers, min, mean, max        146.4, 149.6, 151.5 ps  84.9, 88.2, 90.1 ps
=========================================  ======================  ======================

The top has 9,121 registers on ``clk`` and 329 on ``hclk``.

Every port budget counts from the mean arrival at the registers, so the
chip's timing of a ``clk`` port takes the edge at the ``clk`` pin plus
494.2 ps at SS or 289.0 ps at FF, and of an ``hclk`` port plus 149.6 ps or
88.2 ps. The port registers lie close to that mean: 2,957 ``clk`` port
registers within 12.9 ps at SS and 5.4 ps at FF, and 319 ``hclk`` port
registers within 3.2 ps at both corners.

The registers at the ports are these:

- Ingest: the west bay's two-entry skid buffer per lane takes
  ``ing_tdata``, ``ing_tkeep``, ``ing_tlast`` and ``ing_tvalid``, and
  ``ing_tready`` comes from a register.
- Egress: ``egr_tvalid``, ``egr_tdata`` and ``egr_tlast`` come from the east
  bay's output register. ``egr_tready`` goes through the FIFO's pop and
  bypass logic to that register and to the credit register.
- AHB-Lite: the inputs reach the register block's address, state and
  register flops. ``ahb_hreadyout`` and ``ahb_hresp`` are decoded from the
  state register, and ``ahb_hrdata`` comes through the read mux.

The partition row comes from flat timing, which reads both netlists and
both sets of parasitics. The partitions' registers come -1.1 to +11.6 ps
from the top's mean at SS and +7.0 to +11.8 ps at FF, against 30 ps in the
budgets, 178.6 to 181.9 ps behind their clock pins at SS. The top balances
each partition pin with the partition's midway mean arrival, which is
written from a clock port without a driver and reads about 5 ps below
that. The clock report takes these arrivals from flat timing, and puts the
top's port registers that face each copy within 20.1 ps of its registers
at SS and 14.9 ps at FF.

Resets and bring-up
-------------------

===========  ==============================  ====================================
Reset        Minimum length                  Behaviour
===========  ==============================  ====================================
``rst_n``    8 ``clk`` cycles with ``clk``   asynchronous at the pin, synchronized
             running                         at the spine's centre, then two
                                             register stages and one in each
                                             partition
``hresetn``  2 ``hclk`` cycles with          asserted and deasserted on an
             ``hclk`` running                ``hclk`` rising edge, used directly
                                             as a synchronous reset
===========  ==============================  ====================================

The scan flip-flop of the kit has no asynchronous reset, so every reset in
the block is synchronous after its synchronizer, and both clocks must run
while their reset is low. After ``rst_n`` rises, every lane clears its 256
trie entries and every bank its 32 tail entries, which takes 260 ``clk``
cycles, and STATUS.core_ready stays 0 until then. In test mode
(``scan_mode`` at 1) ``rst_n`` reaches the core reset directly, without the
synchronizer.

Bring-up runs in this order:

1. Start ``clk`` and ``hclk``.
2. Assert ``rst_n`` and ``hresetn``, together or in either order, for at
   least their minimum lengths. ``scan_en`` and ``scan_mode`` are 0.
3. Release both. The register block answers from the first ``hclk`` edge
   after ``hresetn`` rises, also while the core is still in reset.
4. Read STATUS until ``core_ready`` (bit 0) is 1. A command before that ends
   with ERROR and has no effect.

Each reset also works alone. ``rst_n`` alone keeps the register contents
and loses the schema and the applied configuration, so software loads both
again. ``hresetn`` alone keeps the core running (Pilinite-SHR interface,
sections Clocks and resets and Requests that meet).

Software sequence
-----------------

Registers are word accesses only, to the listed offsets. From release 1.2
a transfer of another size, or to an offset outside the map (0x01C, and
0x040 to 0xFFC), ends with ERROR and has no effect. Release 1.1 answered an
unlisted offset with OKAY and read zero. Every command write holds
``ahb_hreadyout`` low until all eight lanes have taken it.

1. Load the schema. For each trie entry write ENTRY_ADDR (0x008), ENTRY_LO
   (0x00C) and ENTRY_HI (0x010), then write 1 to COMMAND (0x014). Each
   write entry ends with OKAY once all eight tries hold the entry.
2. Write CONFIG (0x004) with ``hash_sel``, ``last_leaf`` and
   ``ingest_enable`` set, then write 3 to COMMAND (apply config). The
   ingest ports raise ``ing_tready`` from then on.
3. Send documents. STATUS (0x018) and SKIPPED0 to SKIPPED7 (0x020 to 0x03C)
   can be read at any time and lag the core by up to 30 ``clk`` cycles.
4. To end a stream, send its last document with ``tlast`` and keep the
   egress ports taking words. After the last beat is taken, wait four
   ``hclk`` cycles, then read STATUS until ``idle`` (bit 1) is 1. The core's
   idle falls a ``clk`` cycle after a beat enters the west bay and reaches
   STATUS up to three ``hclk`` cycles later, so an earlier read can still
   show 1. Then write 2 to COMMAND (flush). Read STATUS until ``idle`` is 1
   again, which shows that the flushed pages have left the east edge.
5. Write 4 to COMMAND to clear the malformed and too-deep bits and the
   skipped counters, where wanted.

``idle`` and the flush cover all eight lanes, so the streams end together.
While any lane still sends, the last pages of another stream cannot be
confirmed. A flush is allowed at any time, but before ``idle`` it can close
pages in the middle of records. The schema, ``hash_sel`` and ``last_leaf``
are changed only while ingest is off and ``idle`` reads 1 (Pilinite-SHR
interface, section Requests that meet).

Scan
----

The block has full scan with 75 chains of at most 1,000 flip-flops. No
chain mixes clocks or ends on a synchronizer's first stage.

=============  ======  ========================  ==============
Chains         Clock   Registers                 Flip-flops
=============  ======  ========================  ==============
0 to 63        clk     chain c of u_lane_n is    864 or 865
                       chain 8n + c
64 to 73       clk     bays and crossbar         912 or 913
74             hclk    register block and        329
                       bridges
=============  ======  ========================  ==============

``scan_en`` is the shift enable and also the test enable of every clock
gate except those of the memories. Each partition gates the ports of its
five memories with seven clock gates whose test enable is tied low, so in
test mode a memory's clock follows its functional enable. ``scan_mode``
puts the core reset on the ``rst_n`` pin. In the shift mode both are 1, and
its constraints run ``clk`` and ``hclk`` at 10 ns with the same port budgets
as the functional mode, 500 ps each way for the scan ports. Chain 74 shifts
on ``hclk``. The scan flip-flop has only an inverted output, so a chain of
odd length gives its input back inverted.

``make scan-lane scan-top`` shifted a pattern through every chain of the
routed netlists, and all 75 pass (Own checks of the routed levels, section
Scan shift). The capture cycle (``scan_en`` at 0 with ``scan_mode`` at 1) has
no constraints and is not timed. The scan enable is a buffer tree built in
placement, and it meets the slew limit in sign-off.

Port timing budgets
-------------------

The top's port constraints give the chip's share of each interface path
as input and output delays, the time the chip may take outside the block.
They count from the mean clock arrival at the block's registers (see
Clocks).

=================================  ======  =================  =================
Ports                              Clock   Input delay (ps)   Output delay (ps)
=================================  ======  =================  =================
``ing_*``                          clk     max 420, min 0     max 420, min 0
``egr_*``                          clk     max 480, min 0     max 480, min 0
``ahb_*`` and ``hresetn``          hclk    max 1200, min 0    max 1200, min 0
``scan_in``, ``scan_out``          clk     max 500, min 0     max 500, min 0
``rst_n``                          none    none
``scan_en``, ``scan_mode``         none    none
=================================  ======  =================  =================

Chain 74 has its scan ports on ``hclk`` with the same 500 ps. ``rst_n`` is
bounded by 1,000 ps from the pin to its first register, and ``scan_en`` and
``scan_mode`` are held by the mode.

So an ingest input must settle within 420 ps after the edge at the block's
registers, and its next value must not arrive before that edge. An ingest
output is valid 420 ps before the next edge and changes no earlier than the
edge itself. The unread AHB bits get no delay.

The flat timing of the layouts of commit ``ac743d8`` lists the worst path
through every port of the top (``make flat-timing``, Own checks of the
routed levels, section Flat timing). Each budget holds at both corners.

========================  =============  =============  ===========  ===========
Ports                     Setup at SS    Setup at FF    Hold at SS   Hold at FF
========================  =============  =============  ===========  ===========
``ing_tvalid``            +80.5 ps       +300.4 ps      +85.2 ps     +40.1 ps
``ing_tdata``             +103.1 ps      +312.8 ps      +58.5 ps     +34.1 ps
``ing_tkeep``             +144.8 ps      +331.1 ps      +92.0 ps     +40.8 ps
``ing_tlast``             +193.6 ps      +348.4 ps      +87.8 ps     +37.3 ps
``ing_tready``            +185.0 ps      +371.2 ps      +119.6 ps    +51.6 ps
``egr_tvalid``            +158.3 ps      +323.7 ps      +102.7 ps    +34.0 ps
``egr_tdata``             +110.4 ps      +310.0 ps      +74.5 ps     +20.0 ps
``egr_tlast``             +187.1 ps      +337.6 ps      +86.4 ps     +25.9 ps
``egr_tready``            +38.4 ps       +250.0 ps      +82.9 ps     +37.0 ps
``ahb_*`` inputs          +604.1 ps      +943.0 ps      +111.4 ps    +53.9 ps
``ahb_hrdata``            +396.0 ps      +836.9 ps      +219.4 ps    +107.5 ps
``ahb_hreadyout``         +977.1 ps      +1,124.6 ps    +228.2 ps    +108.8 ps
``ahb_hresp``             +888.7 ps      +1,087.2 ps    +249.8 ps    +118.8 ps
``hresetn``               +367.4 ps      +813.5 ps      +200.9 ps    +95.4 ps
``scan_in``               +27.2 ps       +230.1 ps      +74.3 ps     +31.9 ps
``scan_out``              +36.5 ps       +234.7 ps      +67.6 ps     +19.4 ps
``rst_n``                 +338.5 ps      +683.5 ps      none         none
========================  =============  =============  ===========  ===========

The ``ahb_*`` inputs row gives the worst of ``ahb_hsel``, ``ahb_haddr``,
``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata`` and
``ahb_hready`` (``ahb_hwdata`` in every column). The least setup of the
top's own logic is on ``egr_tready`` (+38.4 ps at SS). The worst path of
the whole block, +24.3 ps at SS, lies inside ``u_lane_0``'s stack, and the
least hold, +9.9 ps at FF, is a scan path from a crossbar head flop into
the status bridge.

Spare cells and decap
---------------------

Both levels carry fixed islands of spare cells for a late fix in metal only:
seven islands of 54 cells in each partition and 21 islands of 23 cells in
the top (along the spine, in both bays and beside the register block), every
input tied low through tie cells and every output open. Spare instances and
their tie nets are named ``spare_<island>_...``; they are in the netlists,
the DEF, the GDS and the hand-off views, outside the scan chains and the
clock tree. An integrator must not remove them, nor treat their open outputs
as errors. The procedure for using them is in Pilinite-SHR metal-only ECO,
and their content and places in Pilinite-SHR plan, section Spare cells and
decoupling. Decap cells fill 88.3% of the partition's free sites and 96.1%
of the top's, and plain fillers the rest; they carry no Liberty view.

Hand-off views
--------------

``make handoff`` builds one folder per level in ``build/handoff/``.

=========  ===========================================  ===============================================
View       Made from                                    Leaves out
=========  ===========================================  ===============================================
GDS        the routed and filled DEF, merged with the   the memories' layout (empty cells, the kit
           kit's cell GDS, and for the top each         has none), metal fill
           partition's own GDS
LEF        the routed layout of each level, every       the inside of the outline
           used layer blocked over the whole outline,
           supply pins on M5 (partition) and M9 (top)
Liberty    the routed layout of each level at SS, TT    the shift mode, input drivers, the mean clock
           and FF, one session a corner, with the SS    latency of the flops (written beside as
           extraction and the functional constraints    ``shr_lane_SS.latency`` and so on, not copied),
                                                        and, in the top's, every path between
                                                        ``clk`` and ``hclk`` and between registers
netlist    the final netlist of each level              the partition's contents in the top's netlist,
                                                        which names ``shr_lane`` as a block
SPEF       the routed layout at SS and FF               the other level's nets, and a second set of
                                                        rules (both files hold the same extraction)
SDC        the constraints of both modes, func and      a capture mode
           shift, with their port budgets
=========  ===========================================  ===============================================

The partition's Liberty gives its ``clk`` a minimum period of 966.7 ps at
SS, 776.4 ps at TT and 688.9 ps at FF. Every output is driven by a buffer
of its own, so no register path sees an output's load, and each figure is
the period less the slack of the partition's worst register path (runs,
"Port isolation"). At TT and FF that path is a memory's own, so those two
figures are estimates.

The partition's Liberty gives the clock's insertion only as the earliest and
latest register, and the latest is a memory, so its maximum insertion is an
estimate. Every timing arc of a memory comes from a typical-only view,
derated by 10% for it, so every slack figure inside a partition that runs
through a memory is an estimate. The mean flop arrival written beside the
routed partition's views, midway between early and late, is 174.6 ps at
SS, 131.4 ps at TT and 108.2 ps at FF, and the top's clock tree was
balanced against the SS figure.

The top's Liberty is a boundary model. Every port is timed against its own
budget's clock, so the view writer's note that it leaves out the
clock-crossing exceptions changes no arc (runs, "Timing views and LEF of
shr_top"). Its ``clk`` minimum period is 960.0 ps at SS, 707.7 ps at TT and
572.7 ps at FF, and its ``hclk`` minimum period 820.2 ps at SS. As in the
partition, every output has a buffer of its own, so these are the top's
register paths at any load up to the outputs' ``max_capacitance`` of
184.32 fF. The attribute counts no port path and no path between the
clocks, so the period is taken from the clock and the port arcs (runs,
"Port isolation" and "Minimum period of clk"). The SDC files read the sign-off command's procedure for the
mean-arrival clock reference, so a timer elsewhere needs an equivalent.

LVS of both levels traced the GDS's metal and vias to the cells' pins,
because the kit has no LVS deck, and at the top the partitions are traced to
their pins only. The memories are empty cells there too, so they are
checked as black boxes.
