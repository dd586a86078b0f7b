Pilinite-SHR plan
=================

Pilinite-SHR turns eight streams of JSON documents into column pages. Each of
its eight identical partitions (``shr_lane``) parses one stream into tokens
and is also the column bank for 32 of the 256 columns. A token crossbar in
the top level (``shr_top``) carries every token from the lane that made it to
the bank that owns its column. Each bank appends tokens to pages and drains
full pages on its own 64-bit AXI4-Stream. The block is built in ASAP7 with
one core clock (``clk``, 1.0 GHz) and one fabric clock (``hclk``, 400 MHz)
for the AHB-Lite register block.

What is seen at the ports and registers is specified in
``doc/interface.rst``. This note derives the pipeline, the sizes and the
floorplan. The budgets of the partition ports are derived in
``doc/budgets.rst``.

Lane pipeline
-------------

==========  =================  ==============================================
Stage       Unit               Work
==========  =================  ==============================================
L0          ``lane_ingress``   4-entry beat FIFO, filled by the west bay
                               against credits, ``tkeep`` check
L1          ``lane_classify``  quote, backslash, bracket, colon, comma and
                               white-space bitmaps, 16 bits each
L2          ``lane_string``    escaped quotes from odd backslash runs,
                               in-string mask by prefix XOR, with the
                               backslash and in-string carries
L3          ``lane_depth``     structural mask, per-byte depth by prefix sum
                               over the open and close bits, depth carry
L4          ``lane_fields``    key and value boundaries, 24-bit key hash,
                               value chunker, 4-entry key queue
L5          ``lane_lookup``    lookup cache, trie read, tag compare, child
                               select and next address, linear probe, schema
                               writes
L6          ``lane_stack``,    path stack by depth, repetition and definition
            ``lane_emit``      levels, written-leaf mask and nulls, token
                               register and crossbar credits
==========  =================  ==============================================

Each carry loop closes inside its own stage, so L2 and L3 hold one loop
each and nothing else. The carries advance only with the beat.

From L4 on, a cycle has three resources: one key resolved by the lookup
cache, one trie read, and one token. L4 cuts each beat into steps, and the
stack executes one step a cycle. A step is one of these:

- an optional record brace, then a key that ends in the beat, then the
  bracket that opens its value or the start of its value (with a colon and
  no comma between them), and, if the value ends in the beat, up to two
  closing brackets after it;
- the end of a value carried over from the last beat, then up to two closing
  brackets, or a key and the start of a value that runs past the beat;
- a record brace, a key and the brace that opens its object, then a key in
  that object and the start of a value that runs past the beat, when both
  keys fit in the key queue;
- any single event: a record brace, a bracket, a key whose value starts in
  the next beat, or a value start or chunk.

Exact rate condition: a beat moves on in one cycle when it holds one step,
yields at most one token, needs at most one trie read beyond its cache hits,
and no close in it emits a null. A step with two keys hits twice when the
second key's parent is the first key's result. Beyond that, each further
step costs one cycle, each further trie read (a cold key, a probe, an
unknown key) one cycle, each null one cycle, a second close in a step one
cycle unless no leaf of the outer object is still clear, and a ``tlast``
beat that leaves a record, key or value open one cycle. Every extra cycle
stalls L0 to L3.

So flat records such as ``,"k12":"abcdefg"`` move at one beat a cycle, and
so do nested records such as ``{"r":{"b0":"...",...}}`` whose first value
runs past the first beat, once their keys are in the cache. A nested record
such as ``{"a":{"b7":12}}`` in one beat holds two steps and takes two
cycles. Log records repeat their keys, so after the first record of a shape
the outer keys hit the cache.

The lookup cache holds eight recent results (parent and key hash to entry,
unknown keys too) in flip-flops. It is looked up only with a registered
parent, so it never lengthens the trie loop. For each pair of entries a
flop records whether one entry's parent is the node that the other opens,
written with the entry, so the second key of a two-key step hits by a hash
compare and an AND-OR beside the first.

Trie loop
~~~~~~~~~

The loop from the trie's read data through the tag compare, child select
and home-address XOR back to the macro's address pins closes in one cycle,
so that a key nested in the previous key's object is looked up in the next
cycle. At SS the macro's view gives a clock-to-output of 218 ps and a setup
of 50 ps. With the 10% derate for its typical-only view these are 240 ps and
55 ps.

===================================  ========
Item                                 ps
===================================  ========
period                               1000
setup uncertainty                    -30
macro clock-to-output, derated       -240
macro setup, derated                 -55
OCV on the logic (5% of about 700)   -35
left for wires, compare, select,     640
XOR and address mux
===================================  ========

This is an estimate, because the macro has no slow-corner view.

Bank
----

==========  ================  ==============================================
Stage       Unit              Work
==========  ================  ==============================================
B0          ``bank_ingress``  6-entry token FIFO, bypassed when empty,
                              credits to the crossbar
B1          ``bank_append``   reads the column's tail entry, forwards
                              in-flight updates, writes the value slot and
                              the level entry
B2          ``bank_drain``    full-page queue, reads the header, level and
                              value words, egress register and credits to
                              the east bay
==========  ================  ==============================================

Each column has two pages of 8 slots. Slot k of a page lies in
``u_value_even`` or ``u_value_odd`` by the parity of k, at address
{column, page, k[2:1]}, and its level entry lies in ``u_levels`` at
{column, page, k[2]} under a 16-bit write mask. ``u_tail`` holds each
column's filling page, slot count and page sequence, and only the append
stage writes it. The page-full bits are flip-flops owned by the drain, so
every macro has one writer.

The drain reads the words of a page in order and wins the value macro. An
append that meets it waits one cycle, which the bank FIFO absorbs. Because
the drain alternates between the two macros, an append waits at most one
cycle.

The value macros have no write mask, so a slot is one whole word, and the
two macros hold exactly 32 columns of 2 pages of 8 slots. This caps
``CHUNK_BYTES`` at 8.

Memories
--------

==================  ======================  ===============  =========  ===
Instance            Macro                   Size (um)        Ports      n
==================  ======================  ===============  =========  ===
``u_trie``          ``fakeram_256x64``      16.72 x 42.0     1RW        1
``u_value_even``,   ``fakeram_256x64``      16.72 x 42.0     1RW        2
``u_value_odd``
``u_levels``        ``fakeregfile_128x64``  8.36 x 33.6      1R 1W      1
``u_tail``          ``fakeregfile_32x46``   6.08 x 16.8      1R 1W      1
==================  ======================  ===============  =========  ===

The eight partitions hold 40 macros. Each sits behind a wrapper
(``sram_256x64``, ``rf_128x64``, ``rf_32x46``). The kit ships no usable
behavioural model of the register files, and its RAM model ORs a write into
the old word, so we simulate all three with models of our own in
``tb/macros``. Clock gates (``cg_gate``, on ``ICGx1_ASAP7_75t_R``) and
synchronizers (``sync_cell``) also sit behind wrappers.

Top
---

- The west bay has a 2-entry skid buffer per lane at the ingest ports, so
  ``ing_tready`` comes from a register, and then forwards beats to the
  lane's L0 against credits.
- The crossbar sits in the middle of the spine. Each lane has a 4-entry input
  FIFO written against credits. Each bank has a round-robin allocator over
  the eight FIFO heads that grants only with a bank credit, an 8:1 mux and
  an output register.
- The east bay has a 4-entry egress FIFO per bank, filled against credits,
  and the AXI4-Stream output register.
- The register block on ``hclk`` sits at the spine's centre. A command
  crosses to ``clk`` by a request and acknowledge handshake, with its data
  held in ``hclk`` registers, and is broadcast on ``sch_*`` to all eight
  lanes in the same cycle.

Latency
-------

Crossbar latency is counted from the edge that loads the lane's token
register:

=====  ===========================================================
Edge   Register
=====  ===========================================================
E0     lane token register (``xout_``)
E1     crossbar input FIFO, after the long haul from the partition
E2     allocation and mux into the crossbar output register
E3     bank input register, after the long haul to the partition
E4     ``u_tail`` read data
E5     append register (slot address, forwarded tail)
E6     value and level write at the macros
=====  ===========================================================

That is six cycles against the bound of seven. Every pair crosses the same
registers, so the count is the same for all 64 lane-bank pairs. A drain read
on the same value macro delays the write to E7, which still meets the bound.

Egress latency is counted from the edge that loads the read address (R0):
R1 drain register, then after the long haul R2, which is the output register
when the east-bay FIFO is empty and the FIFO otherwise, and R3 output
register behind the FIFO. That is two cycles when the consumer keeps up and
three against the bound of six when it has just stalled. Words are read in
page order and never wait between R0 and R1.

Credits and FIFO depths
-----------------------

A FIFO that must pass one entry a cycle needs as many entries as its credit
loop has cycles.

==================  =========================================  =====  =====
FIFO                Credit loop                                Loop   Depth
==================  =========================================  =====  =====
lane L0             bay register, L0 write, pop and credit     4      4
                    register, bay counter
crossbar input      E0 token, E1 write, E2 pop, credit         4      4
                    register, lane counter
bank input          E2 grant, E3 register, pop, credit         4      6
                    register, crossbar counter, plus the
                    append's wait on a drain read and on a
                    full column
east bay            R1 word, R2 output register (FIFO          4      4
                    bypassed when empty), credit register,
                    drain counter
==================  =========================================  =====  =====

Throughput
----------

A bank accepts one token a cycle at its append stage. A lane takes one beat
a cycle under the exact rate condition above, which is narrower than the
requirements' rule of one beat a cycle while each beat yields at most one
token. Beats of at most one token take more than a cycle in these shapes,
measured at one lane with ``make lane-shapes`` at commit ``10dae28``
(``runs/lane_rate.rst``):

- A nested record such as ``{"a":{"b7":12}}`` in one beat holds two steps
  and moves at 0.500 beats a cycle with both keys cached.
- A key that misses the cache d places past its home, or an unknown key that
  misses it behind d entries, needs d + 1 trie reads, so the lane moves at
  1/(d + 1) beats a cycle: 0.500, 0.333 and 0.250 for d of 1 to 3.
- The chunks of a skipped value pass one a cycle although they yield no
  token. Records of a known key and a skipped 150-byte string move at 0.524
  beats a cycle with ``CHUNK_BYTES`` at 8 and at 0.275 with ``CHUNK_BYTES``
  at 4, wherever in a chunk the string starts (``make lane-shapes`` at
  commit ``dab66a4``).

With uniform destinations an input-queued 8x8 crossbar that serves only the
FIFO heads saturates at 0.618 tokens per input and cycle, because of
head-of-line blocking (Karol, Hluchyj and Morgan, "Input Versus Output
Queueing on a Space-Division Packet Switch", IEEE Transactions on
Communications, 1987, the table for finite N). Eight inputs then give 4.95
tokens a cycle against the required 4.5. If the workload measures below 4.7,
allocation looks at the first two entries of each input FIFO, keeping order
per lane and bank.

The workload case gives 4,778 tokens per 1,000 cycles, but its 64 keys each
sit at their home address, so it pays no probe. On schemas of 160 top-level
keys placed at the first free address from their homes, each record's keys
miss the cache and pay their probes, and ``make placed-workload`` gave 4,257
to 4,650 over sixteen seeds, six of them under 4,500. So the cluster is
shown to meet 4.5 tokens a cycle on a schema whose keys sit at home, but not
on every schema that software can place.

At 4.5 tokens a cycle a bank takes 0.5625 tokens a cycle and drains 11 words
per 8 tokens, which is 0.77 words a cycle on a port that carries one.

One bank that receives tokens for one column only sustains 8/11 = 0.73
tokens a cycle, since a page of 8 tokens needs 11 egress words. It takes one
token a cycle for as long as the two pages and the FIFOs absorb the
difference, which from an empty column is 27 tokens at the lane's token
register (the 16 slots of the two pages, one token held in the append stage,
six in flight against the bank's crossbar credits and four in the lane's
crossbar input FIFO). A token needs more than one 64-bit word of
egress, so no fix within the given macros and egress width exists.

Clocks and crossings
--------------------

- ``clk`` enters at the middle of the south edge, runs to the spine's centre
  and then through a balanced tree to the eight partition clock pins, the
  bays and the crossbar. The top's tree is balanced against the partitions'
  insertion delay from their timing views.
- ``hclk`` serves only the register block.
- Commands cross from ``hclk`` to ``clk`` by a four-phase request and
  acknowledge handshake. The request and acknowledge pass ``sync_cell``
  synchronizers, and the command's data is held in ``hclk`` registers until
  the acknowledge returns. The data paths are bounded by
  ``set_max_delay -ignore_clock_latency`` at one ``clk`` period, so they
  settle before the synchronized request can select them.
- ``core_ready``, ``idle`` and ``ingest_enabled`` cross to ``hclk`` through a
  ``sync_cell`` each. The status snapshot (sticky bits and skipped counters)
  crosses by a second request and acknowledge handshake, of two phases.
  Neither reset alone may move its phase under a capture, so its
  acknowledge follows the synchronized request in every ``hclk`` cycle and
  has no reset, and ``rst_n`` clears the snapshot only once the hclk side
  has acknowledged it.

Resets
------

- ``rst_n`` is synchronized once at the spine's centre by a ``sync_cell`` on
  the raw pin and then pipelined by two register stages to the partitions
  and bays. Each partition registers it once more. Assertion and
  deassertion both pass the synchronizer, so every core register sees a
  synchronous reset five cycles after the pin. The minimum length of 8
  cycles covers these five stages with margin. In ``scan_mode`` the core
  reset comes straight from the pin, so the tester controls it.
- ``hresetn`` is deasserted on an ``hclk`` edge by the AHB system, so the
  register block uses it directly as a synchronous reset, timed as an input
  of ``hclk``. A synchronizer there would hold the block in reset through
  the first transfer after reset.
- ASAP7's scan flip-flop has no asynchronous reset, so every reset in the
  design is synchronous after its synchronizer.
- After ``rst_n`` each lane clears its 256 trie entries and each bank its 32
  tail entries before ``ing_tready`` can rise, because the macros power up
  with random contents.

Size
----

The sizes below are the cell counts after synthesis in the last sign-off
runs of both levels. They replace the estimates that the plan started from.

==================  ===========  ===============  ===========
Level               Estimate     After synthesis  Flip-flops
==================  ===========  ===============  ===========
``shr_lane``        24,000       34,093           6,913
``shr_top`` (own)   17,000       22,878           9,450
whole block         209,000      295,622          64,754
==================  ===========  ===============  ===========

The whole block is eight partitions and the top's own cells, about 295,600
cells. The sign-off configurations plan 48,000 cells for the partition and
32,000 for the top, and both counts are below those.

The trial synthesis already gave the partition 26,734 cells, 11% over its
estimate before scan and repair. It then grew with the rate fix (Lane beat
rate, sections Fix and Nested records). The field stage now finds the first
four items after its cursor at once and cuts each beat into steps, the stack
executes a step in one cycle, the key queue takes two keys a cycle, and the
lookup cache keeps a link flop for each pair of entries. That record gives
26,198 cells before the fix, 29,726 after its first part and 34,098 after
the two-key step, and the sign-off run's synthesis of the frozen RTL gives
34,093.

Synthesis keeps every RTL register, and none is merged or dropped for being
constant or equal to another (Trial synthesis, first paragraph). So the
flip-flop counts are the RTL's own.

The top's estimate counted only the data registers of the bays and the
crossbar, 8,336 flip-flops: 2,320 in the west skid buffers, 2,720 in the
crossbar FIFOs, 688 in the crossbar output registers, 2,080 in the east
FIFOs and 528 in the egress output registers. Synthesis gives 9,450, and
counted by instance name in the netlist of the top's second sign-off run the
register block, the command and status bridges and the reset pipeline add
778, and the credit counters, allocators and head registers of the crossbar
and the bays about 340.

``CHUNK_BYTES`` stays at 8. A chunk of 4 bytes saved 6% of the partition's
cell area and about 480 flip-flops in the trial synthesis (Trial synthesis,
Chunk width), which leaves the partition far above its estimate. It would
also fill only half of each 64-bit word in the value macros and on egress,
so the same value bytes would take twice the slots and egress words.

Floorplan
---------

::

                         north: ahb_*
   +----+-------------+-------------+-------------+-------------+----+
   |    |  u_lane_0   |  u_lane_1   |  u_lane_2   |  u_lane_3   |    |
   | W  |  R0         |  R0         |  R0         |  R0         | E  |
   |    +-------------+-------------+-------------+-------------+    |
   | b  |   spine:         crossbar   regs    crossbar          | b  |
   | a  +-------------+-------------+-------------+-------------+ a  |
   | y  |  u_lane_4   |  u_lane_5   |  u_lane_6   |  u_lane_7   | y  |
   |    |  MX         |  MX         |  MX         |  MX         |    |
   +----+-------------+-------------+-------------+-------------+----+
     west: ing_*       south: clk, hclk, resets, scan_*        east: egr_*

Partition outline
~~~~~~~~~~~~~~~~~

24,000 cells at about 0.15 um2 each with scan and repair take 3,600 um2.
The five macros take 3 x 702 + 281 + 102 = 2,489 um2. At a starting
utilization of 54% the partition needs 11,280 um2, which is a square of
about 106 um. The outline is fixed at RTL freeze from the trial synthesis.

The trial synthesis sized the partition at 54% to a die of
115.452 x 115.560 um, which is now fixed (``die_size`` in
``flow/shr_lane.vars.tcl``). The netlist of the rate fix (34,098 cells)
fills 64% of that core with the macros once routed. The top is fixed from
it at 527.472 x 271.620 um, with a 36 um spine (``runs/route_shr_top.rst``
gives the reason for the wider spine). The partition columns stand
127.44 um apart, the pitch that snaps down to the 432 nm grid, so the
channels are 11.988 um, within the 12 um that the requirements allow. The
bays take the rest of the frozen width, 12.636 um in the west and 12.906 um
in the east. The first routed tops had snapped the pitch up, to 12.42 um
channels.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``2b60c53``, with both outlines above. A later
RTL change needs a reason from a report, a review or a failing test, named
in its commit.

Inside a partition the data flows from west to east. The lane fills the
west half and the bank the east half. The macros stand flush against the
north edge (the die's edge), with their pin edges facing the logic that uses
them, and the trie sits beside the lookup and stack logic. Each macro input
needs room for about five hold buffers.

Partition pins:

==========  ==========================================================  =====
Edge        Ports                                                       Pins
==========  ==========================================================  =====
west        ``ing_*``                                                   147
east        ``egr_*``                                                   67
spine       ``xout_*`` 87, ``xin_*`` 87, ``sch_*`` 78, ``sts_*`` 5,     276
            ``clk``, ``rst_n``, ``scan_*`` 17
==========  ==========================================================  =====

The spine edge is the south edge of the R0 master. The clock pin is at the
middle of the spine edge. The south row is placed MX, so every partition's
spine edge faces the spine.

Die
~~~

=========================  ======================================  ======
Dimension                  Parts                                   um
=========================  ======================================  ======
width                      2 margins of 2, 2 bays of 12, 4         488
                           partitions of 106, 3 channels of 12
height                     2 margins of 2, 2 partitions of 106,    252
                           spine of 36
=========================  ======================================  ======

The channels between partition columns are plain routing channels of
12 um. The top holds about 7,500 um2 of cells at 50%. The spine's middle
half (about 230 x 24 um) and the bays (2 x 12 x 236 um) give 11,200 um2, so
the top's regions sit near 68%. The crossbar takes about 135 um of the
spine. The hold buffers on the top's inputs and the repeaters on the
crossbar's long hauls came to more than this estimate, and the spine was
widened to 36 um once the routed top showed it (``runs/route_shr_top.rst``).

The busiest cut, between the second and third columns, is crossed by about
590 ingest wires (four lanes of 147), 270 egress wires (four banks of 67)
and 690 crossbar wires. M6 over the full die height gives about 3,700
tracks, so the horizontal layer is under half used before the power grid.

Layers and power
----------------

- Partitions route signals on M1 to M5 and end their grid on M5: rails on
  M1 and M2, straps on M4 and M5, pins on M5.
- The top routes signals up to M7. Its mesh is M8 (east to west) and M9
  (north to south), 2.0 um straps in pairs, with the M9 straps as the
  supply pins.
- The IR drop limit of 3% per rail is shared as 1.0% inside a partition and
  2.0% in the top, because the two drops add. Power enters from a bump array
  above the block at 50 um per rail, given to sign-off as source points on
  the M9 straps under each 16 um pad. The macros count at 2.0 mW (256x64),
  1.2 mW (128x64) and 0.5 mW (32x46). These are estimates.

The kit allows at most 640 nm of width on M6 and M7, and the odd multiples
of 32 nm up to it. A via stack from an 18 nm rail or a 0.12 um pin straight
to a 2.0 um strap therefore either breaks that limit on its M6 and M7 pads
or, with pads of least width, holds one cut a level and leaves V7 without
enclosure. Every stack of the top now lands on straps of legal width:

================  ==============================  ==============================
Layer             Spine, bays, channels           Over the partitions
================  ==============================  ==============================
M5                0.12 um pairs every 5.4 um      the partitions' pins, 0.12 um
                                                  pairs every 2.7 um
M6                0.288 um pairs every 10.8 um    0.544 um pairs every 10.8 um,
                                                  one centred on the middle
M7                0.288 um pairs every 12.96 um   0.288 um pairs every 6.48 um
M8                2.0 um pairs every 6.597 um     the same, one pair centred on
                                                  each partition row
M9                2.0 um pairs every 6.48 um,     the same
                  over each bay and between
================  ==============================  ==============================

The currents set the pitches. Each partition draws 36.6 mW in its own
sign-off run, 52 mA a rail, and the top's own cells 18 mW over the spine,
bays and channels, 26 mA a rail in all. M5 straps every 5.4 um keep each
rail's run to a stack under 2.7 um, as in the partition.

Sign-off reads a partition as its abstract and draws its whole current at
the middle of each of its 42 supply pins a rail, 1.25 mA a pin. With the M8
straps 12.5 um apart and stacks of one cut a level, the stack nearest the
middle of each pin carried 0.8 mA through 28 ohm of cuts, which was most of
the 3.1% and 3.8% of the first grid. Now an M6 pair is centred on each
partition's middle, so every pin meets its own rail's strap within 0.5 um
of its middle.
That strap takes the current to M7 every 6.48 um, and an M8 pair is
centred on the same line. M8 and M9 stand at about 6.5 um, because from a
bump 50 um away the mesh's sheet resistance sets most of the drop: at
12.7 um, with 1.6 um straps, the estimate read 2.5%.

We estimated each candidate with the power grid analysis of OpenROAD on
the routed top of the second sign-off run, its instance powers, and the
resistances that sign-off uses, fed first along the M9 straps and then at
the bumps (runs/grid_shr_top.rst). The figures of the final grid are
sign-off's own (runs/signoff_shr_top.rst).

Scan
----

Full scan, with chains of at most 1,000 flip-flops. Each partition has 8
chains on ``clk``, because the trial synthesis gave it about 6,800
flip-flops, which four chains could not hold. The top adds 10 chains on ``clk`` and one on ``hclk``. No
chain mixes clocks or ends on a synchronizer's first stage. Clock gates,
with the test enable tied to ``scan_en``, gate the FIFO entries, the stack
and the chunk registers. SLVT cells stay under 35% of the cell count:
synthesis starts from RVT and LVT and uses SLVT only on the paths that need
it.

Spare cells and decoupling
--------------------------

A late functional fix must be possible in metal alone, so both levels carry
islands of spare cells, placed and fixed before global placement. Each
island holds every kind that a small fix of its level's logic needs, and
every logic cell other than a buffer lies within 30 um of a complete
island.

The content of an island follows its level's netlist and the usual shape of
a fix. Inverting gates (NAND, NOR, AOI, OAI) map any small cone, so they
stand above their share of the netlist. The positive AND-OR gates, which
are a third of the partition's logic, follow in smaller numbers. The kit
has no mux cell, so a 2:1 mux is an AO22 with an inverter on its select.
A strong inverter and buffer can drive a partition port or a long spine
net, and the flops are the scan flops that the flow swaps in, with the
design's clock gate beside them. The top's logic is mostly buffers,
flops, inverters and the crossbar's AND-OR gates, so its islands are
smaller and add an AO221.

=================  =========  =========  ====================================
Cell               Partition  Top        Use
=================  =========  =========  ====================================
INVx1              4          2          inversion, mux select
INVx8              1          1          port or long net
BUFx2              3          1          delay, fanout split
BUFx4              1          .          fanout split
BUFx12f            1          1          port or long net
NAND2x1, NOR2x1    4 each     2 each     general logic
NAND3x1, NOR3x1    2 each     1 each     general logic
AND2x2, OR2x2      3, 2       .          enables, qualifiers
AOI21x1, OAI21x1   3 each     1 each     complex logic
AOI22x1, OAI22x1   2 each     1 each     complex logic
AO21x1             3          .          as in the netlist
AO22x1             3          1          mux
AO221x1            .          1          crossbar select
OA21x2             2          .          as in the netlist
XOR2x1, XNOR2x1    1 each     1 each     compare, invert a bit
SDFHx1             5          2          a new or retimed register
ICGx1              1          1          a new clock enable
TIEHIx1            1          1          a constant one
Spares             54         23
TIELOx1 (ties)     10         4          hold every spare input low
=================  =========  =========  ====================================

Combinational spares are LVT, because a fix usually lands on a path that
is already short of time, and the flops, clock gate and ties take the
design's RVT. The partition's seven islands are 6 um wide and five or six
rows high. Six stand on a 38.7 um grid under the macros (at 19, 57.7 and
96.3 um in x, 18 and 54 um in y, the sixth moved to 98 by 60 to reach the
rows below the register files), and the seventh stands in the channel
between the trie and the value macros (36.6 by 94 um). That is 378 spares,
1.0% of the 38,168 placed cells of release 1.0, and 70 tie cells. The
top's islands are 5 um wide and three rows high, 13 along the middle of the
spine every 41.6 um from x = 14 um (the fifth over the register block, the
second to tenth along the crossbar) and four in each bay at y = 30, 85, 187
and 242 um. That is 483 spares, about 1% of the top's own placed cells,
and 84 tie cells. From each island's middle, the farthest row site is 27 um
away in the partition and 28.3 um at the top.

Every spare is named ``spare_ISLAND_CELL_N`` and every tie cell
``spare_ISLAND_tie_N``, on a net ``spare_ISLAND_tie_N_net`` that drives at
most 16 inputs of its neighbours. Every input of a spare is tied low
through a tie cell, never straight to a rail, so an ECO only moves the pin
to another net. Outputs are left open. Spare flops have CLK, D, SE and SI
tied low, and the clock gate has CLK, ENA and SE tied low. A spare flop
then loads no clock net, adds no clock power and no sink to balance, and
can never shift, so it stays out of the chains. A fix that uses one
connects its CLK to the nearest leaf of the tree. Sign-off treats the tied
clock pins as constant, so they leave no register unclocked. The scan
stitcher and the scan checks leave ``spare_*`` flops out, and every stage
marks the combinational spares and the tie nets dont_touch, so repair,
resizing and buffer removal leave them alone. The flops and clock gates are
not marked, because the tree builder stops on a marked flop, and they lie
on no timed path anyway.

Decap is placed after global routing and its repairs, before detailed
routing. The decap cells carry obstructions on M1 only, below the router's
lowest layer, so they take no routing track and cannot crowd the global
routes. They go first within 2 um of the clock tree's buffers and gates, of
the bank pipelines (``u_bank_*``) in the partition and the crossbar
(``u_xbar*``) at the top, and of the macros' and partitions' pins. Every
other gap of at least four sites follows, with the largest decaps that fit
and the threshold flavour of the cell to the west, so that implants run on
unbroken. Plain fillers take the narrower gaps. The figures of each level
stand in runs/, "Spares and decap".
