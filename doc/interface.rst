Pilinite-SHR interface
======================

Pilinite-SHR takes eight streams of newline-delimited JSON documents on its
west edge and gives column pages on eight streams on its east edge. Software
loads the schema and controls the block over AHB-Lite on the north edge. This
note gives what is seen at the ports and registers, fully enough to verify
from. The plan (``doc/plan.rst``) gives the pipeline, floorplan and budgets.

Clocks and resets
-----------------

=============  =========  ==================================================
Signal         Domain     Use
=============  =========  ==================================================
``clk``        core       1.0 GHz, every port except AHB-Lite
``hclk``       fabric     400 MHz, asynchronous to ``clk``, AHB-Lite only
``rst_n``      core       active low, asynchronous at the pin
``hresetn``    fabric     active low, asserted and deasserted on an ``hclk``
                          rising edge by the AHB system
=============  =========  ==================================================

A reset of one domain alone does the following.

- ``rst_n`` clears every core register: the lanes, the tries' lookup state,
  the banks, the crossbar and both bays. Data in flight is lost, and pages
  that were not yet drained are lost. The applied configuration (hash byte,
  ingest enable, last leaf) returns to zero, so software must load the
  schema and apply the configuration again. The fabric registers keep their
  values. A command in flight ends with ERROR. It can end with OKAY only
  when all eight lanes acknowledged it before the reset reached the command
  bridge, and either way the reset then undoes what it did.
- After ``rst_n`` ends, every lane writes zeros to all 256 trie entries and
  every bank to all 32 tail entries, because the macros power up with random
  contents. This takes 260 ``clk`` cycles. ``STATUS.core_ready`` is low from
  the assertion of ``rst_n`` until the clear has finished.
- ``hresetn`` clears the fabric registers and returns the AHB-Lite slave to
  idle. The core keeps running with its applied configuration, so CONFIG
  can read zero while ``STATUS.ingest_enabled`` reads 1. A command whose
  request the core has taken completes there, and its response is lost. A
  command that ``hresetn`` meets before the core has taken it has no effect.
  The malformed and too-deep bits of STATUS and the SKIPPED registers read
  zero until the next status snapshot arrives, and then show the core's
  counts, which ``hresetn`` does not clear.

Minimum reset lengths:

- ``rst_n`` low for at least 8 ``clk`` cycles. It passes a two-stage
  synchronizer and three pipeline stages before it reaches the last core
  register, and the ``hclk`` side then sees ``core_ready`` low for at least
  the 260 cycles of the clear.
- ``hresetn`` low for at least 2 ``hclk`` cycles. The fabric registers reset
  synchronously in the first cycle. The core side of the command handshake
  returns to idle within 4 ``clk`` cycles of the request falling, or, for a
  command that the lanes are still executing, once the last lane has
  acknowledged it. A command issued after ``hresetn`` waits for that.

No port accepts a transfer while the logic behind it is in reset.
``ing_tready`` can still take beats until the reset reaches the west bay's
ready register, up to five ``clk`` cycles after ``rst_n`` falls at the pin,
and those beats are lost. It is then low during reset, during the clear, and
until software has applied ingest enable. ``egr_tvalid`` is low during reset.
``ahb_hreadyout`` is high from the first ``hclk`` edge of ``hresetn``, as
AHB-Lite expects, and no transfer can start then. A COMMAND write during
``rst_n`` or the clear ends with ERROR and has no effect. When ``rst_n``
reaches the east bay, ``egr_tvalid`` falls whether or not ``egr_tready`` has
taken the word, and the word is lost.

Top-level ports (``shr_top``)
-----------------------------

Lane n uses bits [128n+127:128n] of ``ing_tdata``, bits [16n+15:16n] of
``ing_tkeep`` and bit n of the one-bit ingest signals. Bank n uses bits
[64n+63:64n] of ``egr_tdata`` and bit n of the one-bit egress signals.

======================  ====  ===========  ======  ==================================
Port                    Dir   Width        Edge    Function
======================  ====  ===========  ======  ==================================
``ing_tvalid``          in    8            west    AXI4-Stream valid, per lane
``ing_tready``          out   8            west    ready, from a register
``ing_tdata``           in    1024         west    16 bytes a lane, byte 0 in [7:0]
``ing_tkeep``           in    128          west    byte enables
``ing_tlast``           in    8            west    end of document
``egr_tvalid``          out   8            east    AXI4-Stream valid, per bank
``egr_tready``          in    8            east    ready
``egr_tdata``           out   512          east    one 64-bit page word a bank
``egr_tlast``           out   8            east    last word of a page
``ahb_hsel``            in    1            north   AHB-Lite slave select
``ahb_haddr``           in    12           north   byte address
``ahb_htrans``          in    2            north   IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``          in    1            north
``ahb_hsize``           in    3            north   2 (word) only
``ahb_hwdata``          in    32           north
``ahb_hready``          in    1            north   bus ready
``ahb_hreadyout``       out   1            north
``ahb_hrdata``          out   32           north
``ahb_hresp``           out   1            north   0 OKAY, 1 ERROR
``clk``                 in    1            south
``hclk``                in    1            south
``rst_n``               in    1            south
``hresetn``             in    1            south
``scan_en``             in    1            south   scan shift enable
``scan_mode``           in    1            south   test mode: core reset from the pin
``scan_in``             in    75           south   chain inputs
``scan_out``            out   75           south   chain outputs
======================  ====  ===========  ======  ==================================

Scan chains 0 to 63 run through the partitions (chain 8n+c is chain c of
``u_lane_n``), chains 64 to 73 through the top's ``clk`` registers and chain
74 through the ``hclk`` registers. In functional mode ``scan_en`` and
``scan_mode`` are 0.

Ingest
~~~~~~

Each lane takes one AXI4-Stream of documents. A document is a sequence of
records, each a JSON object, separated by white space (space, tab, CR, LF),
and ``tlast`` ends it. ``tkeep`` must be contiguous from byte 0, and all ones
on every beat without ``tlast``. A beat with ``tlast`` and ``tkeep`` of zero
is allowed and carries no byte. Any other ``tkeep`` makes the beat malformed.

Egress
~~~~~~

Each bank gives its pages on one AXI4-Stream. ``egr_tvalid`` stays high
until ``egr_tready`` takes the word, and ``egr_tdata`` and ``egr_tlast``
hold meanwhile. A page is one header word, two level words and one value
word a slot, and ``egr_tlast`` marks its last word.

Partition ports (``shr_lane``)
------------------------------

The partition's ports are all on ``clk``. Every output is driven from a
register, and every input is registered before it reaches logic, except
``rst_n`` and ``scan_*``. ``CHUNK_BYTES`` is written C below.

======================  ====  =========  ======  ===================================
Port                    Dir   Width      Edge    Function
======================  ====  =========  ======  ===================================
``clk``                 in    1          spine
``rst_n``               in    1          spine   synchronous, from the reset pipeline
``ing_tvalid``          in    1          west    beat from the west bay
``ing_tdata``           in    128        west
``ing_tkeep``           in    16         west
``ing_tlast``           in    1          west
``ing_credit``          out   1          west    one pulse per freed L0 entry
``egr_tvalid``          out   1          east    page word to the east bay
``egr_tdata``           out   64         east
``egr_tlast``           out   1          east
``egr_credit``          in    1          east    one pulse per freed east-bay entry
``xout_valid``          out   1          spine   token to the crossbar
``xout_bank``           out   3          spine   leaf[2:0]
``xout_column``         out   5          spine   leaf[7:3]
``xout_rep``            out   4          spine   repetition level
``xout_def``            out   4          spine   definition level
``xout_len``            out   4          spine   length code
``xout_last``           out   1          spine   last chunk of the value
``xout_chunk``          out   8C         spine   value bytes, byte 0 in [7:0]
``xout_credit``         in    1          spine   one pulse per freed crossbar FIFO entry
``xin_valid``           in    1          spine   token from the crossbar
``xin_lane``            in    3          spine   source lane
``xin_column``          in    5          spine
``xin_rep``             in    4          spine
``xin_def``             in    4          spine
``xin_len``             in    4          spine
``xin_last``            in    1          spine
``xin_chunk``           in    8C         spine
``xin_credit``          out   1          spine   one pulse per freed bank FIFO entry
``sch_valid``           in    1          spine   command, one cycle
``sch_op``              in    2          spine   0 entry, 1 flush, 2 config, 3 clear status
``sch_addr``            in    8          spine   trie address
``sch_data``            in    63         spine   entry, or configuration in [31:0]
``sch_bank``            in    3          spine   bank number of the instance, tied at the top
``sch_ack``             out   1          spine   one pulse when the command has taken effect
``sts_ready``           out   1          spine   clear finished
``sts_idle``            out   1          spine   no beat, key, token, closed page or
                                                 page word held in the partition
``sts_malformed``       out   1          spine   pulse per malformed document
``sts_deep``            out   1          spine   pulse per document nested too deep
``sts_skip``            out   1          spine   pulse per skipped key or element
``scan_en``             in    1          spine
``scan_in``             in    8          spine
``scan_out``            out   8          spine
======================  ====  =========  ======  ===================================

Credits start at the receiving FIFO's depth after reset: 4 for L0
(``ing_credit``), 4 for the east-bay FIFO (``egr_credit``), 4 for the
crossbar input FIFO (``xout_credit``) and 6 for the bank FIFO
(``xin_credit``). A sender sends only while it holds a credit.

Tokens
------

A token carries one chunk of one value, or marks a null or an aborted value.

=========  =====  =========================================================
Field      Bits   Meaning
=========  =====  =========================================================
bank       3      leaf number [2:0]
column     5      leaf number [7:3]
rep        4      repetition level
def        4      definition level
len        4      0 no bytes, 1 to C bytes, 15 aborted value
last       1      last chunk of the value
chunk      8C     bytes of the chunk, byte 0 in [7:0], unused bytes zero
=========  =====  =========================================================

- A value of n bytes gives ceil(n/C) tokens. Every token but the last holds
  C bytes, and the last has ``last`` set and the remaining bytes.
- An empty string gives one token with len 0, last set and the leaf's own
  definition level.
- A null gives one token with len 0, last set and a definition level below
  the leaf's own. So a reader tells a null from an empty string by the
  definition level alone.
- An aborted value gives one token with len 15 and last set, after any
  chunks of that value already sent. A reader discards the whole value. A
  chunk of C bytes goes out only when the parse reaches a further byte of
  its value or the byte that ends it, so a full chunk still held at the
  abort is dropped.

Values are the raw bytes. A string value is the bytes between its quotes,
with escape sequences left as they are. Any other value (number, ``true``,
``false``, ``null``) is the bytes from its first byte up to the white space,
comma, or closing bracket that ends it.

Schema
------

The schema is a tree of keyed nodes under a root. Node 0 is the root, which
has no entry. Every other node has one trie entry and a node number of 1 to
255, chosen by software. A leaf node holds values and owns one leaf number
(0 to 255). An interior node holds an object and owns the range of leaf
numbers of the leaves below it, numbered in depth-first order, so that the
range is contiguous. The root owns leaves 0 to ``CONFIG.last_leaf``.

Trie entry (63 bits, ``ENTRY_HI`` bits [30:0] are entry bits [62:32]):

=========  =========  ======================================================
Field      Bits       Meaning
=========  =========  ======================================================
valid      [0]        entry in use
interior   [1]        node holds an object; leaf node when 0
parent     [9:2]      parent node number (0 for a top-level key)
hash       [33:10]    24-bit key hash
child      [41:34]    this node's own number, the parent of its children
column     [49:42]    leaf number, or the first leaf for an interior node
last       [57:50]    last leaf (interior nodes)
maxdef     [61:58]    the node's definition level
repeated   [62]       the node's value is an array
=========  =========  ======================================================

Software sets ``maxdef`` to the node's depth in the tree (1 for a top-level
key) plus the number of repeated nodes strictly above it, so that every
level of the path counts. A leaf's entry gives its own leaf number as its
last leaf. The lane uses the entry as given.

Key hash
~~~~~~~~

For a key of n bytes b(0) to b(n-1), taken raw between its quotes:

- g(b) = {b, bitreverse(b), b[3:0], b[7:4]}, 24 bits.
- hash = {8'h00, n[7:0], 8'h00} XOR the XOR over i of rotl24(g(b(i)), (7 i) mod 24).

The hash depends only on the key's bytes and their offsets from its opening
quote, so it does not depend on where the key falls in a beat.

Lookup
~~~~~~

A key with parent node P and hash H has the home address
``H[8s+7:8s] XOR {P[3:0], P[7:4]}``, where s is ``CONFIG.hash_sel`` (0 to
2). The lane reads the home address and the seven addresses after it,
modulo 256, and stops at the first entry that is valid with parent P and
hash H (found), or at the first invalid entry, or after eight reads (not
found). Software places each entry within eight addresses of its home, and
with no invalid entry between them.

Records
-------

For each record the lane emits, to each leaf of the root's range, exactly
one set of tokens per instance of the path, in the manner of the Dremel
encoding. The rules below are exact, and the reference model follows them.

Levels
~~~~~~

- Every open object and array has a repetition context. The record's root
  object has context 0. An object that is the value of a key has its
  parent's context. Element i of an array of repeated node N has the
  array's parent context for the first element that is not skipped, and
  N's repetition depth for every later one. The repetition depth is the
  number of repeated nodes on N's path, N included. The first element of an
  array of a node that is not repeated also takes the parent context.
- A value token takes the context of the object or array that holds the
  value, and the leaf's ``maxdef``. A plain value given for a repeated leaf
  is taken as an array of one element.
- Opening an object of node N clears the written mask of N's leaf range (the
  root's range for a record). Each value token sets the bit of its leaf.
- Closing an object of node N emits a null token for each leaf of N's range
  whose bit is still clear, in ascending leaf order, each with the object's
  context and N's ``maxdef`` (0 for the root), and sets those bits.
- Closing an array of node N that had no element emits a null token for each
  leaf of N's range with the array's parent context and the definition level
  of the object that holds N's key, and sets those bits. An element that was
  skipped still counts as an element here.

Skipped input
~~~~~~~~~~~~~

Each of these is skipped whole, with anything nested in it, and pulses
``sts_skip`` once:

- a key that is not found (its parent is known);
- a key whose ``column`` bit is already set in the written mask (a
  duplicate key in one object, for an interior node its first leaf);
- an element after the first of an array whose node is not repeated;
- an element of an array that is itself an array;
- an object given for a leaf (as a value or as an array element), and a
  plain value given for an interior node.

The leaves of a skipped part get their nulls when the enclosing object
closes, as for a missing key. Brackets inside skipped input are still
tracked, so depth and bracket errors are found there too. A skip is pulsed
at the key for an unknown or duplicate key, and at the first byte of the
value or element otherwise.

Errors
~~~~~~

A document is malformed when a beat breaks the ``tkeep`` rule, when a
closing bracket does not match the open one or has none, or when a byte at
nesting depth 0 is neither white space nor ``{``. It is too deep when a
sixteenth object or array would be open at once, the record's own object
counting as the first. The lane checks nothing else, and
other grammar faults (a missing colon, say) give tokens that depend on the
implementation.

On an error, and on ``tlast`` while a record is open, the lane does this in
order:

1. If a value is open, it sends an aborted token for that value, with the
   value's levels. A value is open from its first byte (for a string, its
   opening quote). After a key and its colon alone no value is open, and the
   key's leaves get their nulls when the enclosing object closes, as for a
   missing key. Bytes not yet sent in a chunk are dropped. The aborted token
   counts as the leaf's entry, so that leaf gets no null.
2. It closes every open object and array from the innermost out, with their
   null tokens, as if the matching closing brackets had arrived.
3. It pulses ``sts_malformed`` (or ``sts_deep``) once. An early ``tlast``
   pulses ``sts_malformed`` too. A container that opens too deep pulses
   ``sts_deep`` and not ``sts_skip``. It is no element of its array, so an
   array that had no other element closes with the empty-array nulls.
4. It discards the rest of the document up to ``tlast``, and a further
   error there gives no second pulse.

No byte of a beat that breaks the ``tkeep`` rule is parsed.

So every record that was started leaves exactly one entry in every leaf of
the root's range. ``tlast`` always clears the parse state for the next
document.

Crossbar order
--------------

Tokens from one lane to one bank arrive at the bank in the order the lane
sent them. Tokens from different lanes to one bank are interleaved by a
round-robin allocator whose rotation is exact (Requests that meet, eight
lanes to one bank). The cycle in which a token reaches the allocator is not
seen at the ports, so a reader separates the lanes by the source lane in the
level entry. Per bank, one token a cycle is granted, only while the bank has
a credit.

Pages
-----

Each bank holds 32 columns (leaf numbers bank + 8 column), each with two
pages of eight slots. A token takes the next slot of its column's filling
page. A page is closed when its eighth slot is written, or by a flush while
it holds at least one slot. The column then fills its other page. While both
pages of a column are closed and not yet drained, tokens for that column
wait in the bank FIFO and hold their crossbar credits, so the whole bank
waits.

Closed pages drain in the order they were closed. A page on the egress is:

=====  ================================================================
Word   Contents
=====  ================================================================
0      header: [4:0] column, [7:5] bank, [11:8] slot count (1 to 8),
       [12] closed by flush, [31:16] page sequence, other bits zero
1      level entries of slots 0 to 3, slot k in bits [16k+15:16k]
2      level entries of slots 4 to 7, slot k in bits [16(k-4)+15:16(k-4)]
3+k    value of slot k, for k below the slot count, byte 0 in [7:0], and
       zero from byte C on when C is below 8
=====  ================================================================

Level entries of unused slots are zero. ``egr_tlast`` is set on word
2 + slot count. The page sequence counts the pages of one column from 0
after reset, modulo 65536.

Level entry (16 bits): [15:13] source lane, [12] last, [11:8] len,
[7:4] rep, [3:0] def.

Registers
---------

The register block is an AHB-Lite slave on ``hclk``. Only word transfers
(``ahb_hsize`` = 2) to the offsets listed below are accepted. A transfer of
any other size, and a read or a write of any size to an offset that is not
listed (0x01C, and 0x040 to 0xFFC), gets an ERROR response and has no
effect. Writes to the read-only registers are ignored with OKAY. Every
response but a COMMAND write has no wait state. An ERROR response takes two
cycles, as AHB-Lite requires. ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` are
not read, so BUSY is taken as IDLE and SEQ as NONSEQ. Up to release 1.1 an
offset that is not listed read as zero and ignored writes, with OKAY.

======  ============  ====  =====================================================
Offset  Name          Type  Fields
======  ============  ====  =====================================================
0x000   ID            RO    0x5348_5201
0x004   CONFIG        RW    [1:0] hash_sel, [8] ingest_enable, [23:16] last_leaf
0x008   ENTRY_ADDR    RW    [7:0] trie address
0x00C   ENTRY_LO      RW    entry bits [31:0]
0x010   ENTRY_HI      RW    [30:0] entry bits [62:32]
0x014   COMMAND       WO    [2:0] 1 write entry, 2 flush, 3 apply config,
                            4 clear status
0x018   STATUS        RO    [0] core_ready, [1] idle, [2] ingest_enabled,
                            [15:8] malformed per lane, [23:16] too deep per lane
0x020   SKIPPED0      RO    [15:0] skipped keys and elements of lane 0
...     ...           RO    one a lane, 4 bytes apart
0x03C   SKIPPED7      RO    lane 7
======  ============  ====  =====================================================

All RW registers reset to zero. Bits outside the fields of CONFIG,
ENTRY_ADDR and ENTRY_HI, and the unused bits of STATUS and the SKIPPED
registers, read zero, and writes to them are dropped. COMMAND takes its code
from bits [2:0] and ignores bits [31:3], so a write of 0x101 is a write
entry. Reads of COMMAND give zero. A skipped counter stops at 0xFFFF until
it is cleared.

Commands
~~~~~~~~

A COMMAND write holds ``ahb_hreadyout`` low in its data phase until the
command has taken effect in all eight lanes, and then ends with OKAY. A code
outside 1 to 4 ends with ERROR and does nothing. While ``core_ready`` is low
a command ends with ERROR and does nothing. A command that is in flight when
``rst_n`` is asserted ends as given under Clocks and resets. The next
transfer waits in its address phase while ``ahb_hreadyout`` is low, so two
commands never meet in the core, except after ``hresetn``.

- 1, write entry: writes ``ENTRY_HI:ENTRY_LO`` to address ``ENTRY_ADDR`` of
  all eight tries in the same cycle, and clears every lookup cache.
- 2, flush: every bank closes each page that holds at least one slot, in
  ascending column order. The command ends when every bank has queued its
  closed pages for drain. Their words may still be leaving the east edge.
- 3, apply config: copies CONFIG into every lane in the same cycle, and
  clears every lookup cache as a write entry does. ``ing_tready`` can rise
  only while ``ingest_enable`` is applied. Clearing ``ingest_enable`` lowers
  ``ing_tready`` before the command ends. The beats already taken are
  parsed, and a document cut off this way goes on where it stopped once
  ingest is enabled again, because only ``tlast`` ends a document.
- 4, clear status: clears the malformed and too-deep bits and the skipped
  counters.

STATUS.idle is set when no accepted beat, key or token is held between the
ingest ports and the bank pages, and no closed page or page word waits to
leave: every skid buffer, lane pipeline, crossbar FIFO, bank FIFO, drain
queue and east-bay FIFO is empty. Pages that are still filling do not
count, nor does the unfinished record, key or value of a document that
clearing ingest enable cut off, because it waits for the document's next
beat. Idle is set once all of these have been empty for four ``clk``
cycles in a row. Software waits for idle before the final flush of a
stream, so that the flush closes every page of every record. After a flush
has ended, idle reads 0 until the pages it closed have left the east edge.
``core_ready``, ``idle`` and ``ingest_enabled`` pass a synchronizer each and
lag the core by up to three ``hclk`` cycles. The status bits and counters
pass by a request and acknowledge snapshot and lag by up to 30 ``clk``
cycles.

Requests that meet
------------------

Each row gives the outcome where two requests meet on one resource. Where
the order between them is free, the row says so, and a testbench must
accept every order.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - schema write and a lookup, same trie
     - The write takes the trie port for one cycle and the lookup waits. A
       lookup in progress restarts from its home address, every lookup cache
       is cleared, and no result read before the write enters a cache. Each
       key is resolved against the trie as it stands in the cycle its lookup
       ends, and a nested key takes its parent node from its parent key's
       result. A record whose first beat is taken after the command's OKAY
       sees only the new entries. An earlier record can see either entry,
       key by key, but once a lane has used the new entry of a key it does
       not return to the old one.
   * - apply config and a lookup or an open record
     - Lookups restart and caches clear as for a schema write. A restarted
       lookup keeps the home address of the hash byte it started with, and
       keys taken later use the new hash byte. The new ``last_leaf`` applies
       at once, also to a record that is open. So for records open at the
       command, a change of ``hash_sel`` or ``last_leaf`` gives tokens that
       depend on the implementation, and software changes them only while
       ingest is off and STATUS.idle reads 1. A command that leaves both
       unchanged changes no token.
   * - apply config clearing ``ingest_enable``, and traffic
     - ``ing_tready`` falls before the command ends. Beats already taken are
       parsed, and a document cut off this way goes on when ingest is
       enabled again.
   * - flush and an append, same bank
     - The bank takes the flush in the cycle the command reaches it. A token
       that its append stage has taken by then is written first. The bank
       then closes the pages of its 32 columns in ascending order, one
       column a cycle, and takes no token until it has finished. A token
       that waits for a column whose two pages are both closed stays out of
       the flush and takes a slot of the column's next page.
   * - flush and tokens in flight
     - Tokens still in a lane, the crossbar or a bank FIFO when the flush
       reaches their bank go into later pages. That cycle is not seen at
       the ports, so under traffic the split between the flushed pages and
       the next ones is free. Every token still lands exactly once, and the
       tokens of one lane keep their order within a column.
   * - flush and pages waiting to drain
     - The flushed pages queue behind the pages closed before them and drain
       in the order they were closed.
   * - eight lanes to one bank
     - One grant a cycle while the bank holds a credit. The allocator looks
       first at the lanes numbered above the one it granted last and then
       wraps around to lane 0. After ``rst_n`` it starts at lane 0. Only the
       oldest token of each lane's crossbar FIFO competes, so a token that
       waits for a bank without credit holds the lane's later tokens for
       other banks. Order per lane is kept, and the rotation between lanes
       is exact.
   * - drain read and token write, one value macro
     - The drain wins and the append waits one cycle. The drain alternates
       between the two value macros, so an append never waits longer, and
       the token takes at most 7 cycles from the lane's token register to
       its value write.
   * - token for a column with both pages closed
     - The token waits in the append stage until the drain has issued the
       last word of the older page. Every later token of the bank waits
       behind it and holds its crossbar credit.
   * - clear status and a status event
     - An event that reaches the status registers in the cycle of the clear
       counts after it, so under traffic an event near the clear can fall
       on either side. STATUS and the SKIPPED registers show the cleared
       values at most 30 ``clk`` cycles after the command's OKAY.
   * - COMMAND write and ``rst_n``
     - A command that starts during ``rst_n`` or the clear ends with ERROR
       and has no effect. A command in flight when ``rst_n`` is asserted
       ends with ERROR, or with OKAY only if all eight lanes had
       acknowledged it first. Either way ``rst_n`` then undoes its effect.
   * - COMMAND write and ``hresetn``
     - ``hresetn`` ends the transfer, and its response is lost. The command
       completes in the core if the core had taken its request, and has no
       effect otherwise. The next command waits until the core has
       finished.
   * - ``hresetn`` and the status registers
     - The STATUS bits [23:8] and the SKIPPED registers read zero until the
       next snapshot, at most 30 ``clk`` cycles after ``hresetn`` ends, and
       then show the core's counts. CONFIG reads zero while the core keeps
       its applied configuration.
   * - AHB access during ``hresetn``
     - No transfer can start. ``hreadyout`` is high. A transfer whose
       address phase or ERROR response meets the assertion of ``hresetn``
       ends there, its response is lost, and it has no effect.
   * - a transfer after an ERROR response
     - An address phase in the ERROR's first cycle waits, as ``hreadyout``
       is low. One in its second cycle is taken as usual: a listed register
       answers with no wait, a COMMAND write starts, and another size or an
       offset that is not listed starts a new two-cycle ERROR.
   * - a transfer while a COMMAND is in flight
     - It waits in its address phase while ``hreadyout`` is low, whatever
       its offset or size, and is taken in the cycle the command's response
       ends. A transfer to an offset that is not listed then answers ERROR
       and does not touch the command.
   * - other AHB access during ``rst_n``
     - Registers read and write as usual. STATUS reads with core_ready low.
   * - first AHB transfer after ``hresetn``
     - Taken as usual, with no extra wait.
   * - first beat after ``rst_n`` and the clear
     - Taken once ingest enable has been applied again.
   * - ``rst_n`` and a word waiting on egress
     - ``egr_tvalid`` falls when the reset reaches the east bay, and the
       word is lost.
