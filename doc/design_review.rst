Design review
=============

The plan was reviewed before design work, in two rounds. Each round read
the requirements and the plan only and worked concrete cases through them.
Each finding below names the case that failed, the fix that went into the
plan and the specification, and the run that covers it. Runs named
``test=...`` are runs of the top-level testbench (``tb/shr_tb.sv``), and
``latency`` is the latency testbench in ``tests/latency``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The drain read ahead of a page while appends of the same parity held
       the even macro, so a word left the east edge 8 to 9 cycles after its
       read.
     - serious
     - The drain reads a page's words in order and wins the macro. An
       append that meets it waits one cycle.
     - ``latency`` (collision case)
   * - R2
     - Records ``{"a":{"b7":12}}`` one per beat need two dependent trie
       reads, so a lane ran at half a beat a cycle and the cluster at 4.0
       tokens a cycle.
     - serious
     - 8-entry lookup cache with a parent link between entries, 4-entry key
       queue taking two keys a cycle, home placement by software and a
       stated rate condition. Warm nested records of eight beats take eight
       cycles (``rate_warm``), cold keys and probes the stated extra cycles.
     - ``test=rate``
   * - R3
     - The first AHB write after ``hresetn`` was lost behind a two-flop
       synchronizer.
     - serious
     - ``hresetn`` is the register block's synchronous reset, timed as an
       input.
     - ``test=reset``
   * - R4
     - A commit in the first cycle after ``rst_n`` got OKAY and was then
       erased by the trie clear.
     - serious
     - A command holds ``hreadyout`` until all lanes acknowledge, ends with
       ERROR while the core is in reset or clearing, and STATUS shows core
       ready.
     - ``test=schema``
   * - R5
     - An unterminated value at ``tlast`` joined the next document's value
       in the same column.
     - serious
     - The lane closes an open value with an aborted token (length 15).
     - ``test=parse``
   * - R6
     - A record without a field left that column one entry short.
     - serious
     - Depth-first leaf numbering, leaf ranges in interior entries, a
       written-leaf mask and null tokens at each close.
     - ``test=parse``
   * - R7
     - One bank fed one column at one token a cycle sustains only 8/11 of
       that.
     - serious, bound stated
     - None within the given macros and egress width. The bound and its
       cause are specified.
     - ``test=backpressure``
   * - R8
     - The top's cell estimate of 16,000 did not cover its 8,300 flip-flops.
     - minor
     - The plan derives the top from its flip-flop count (about 17,000
       cells). Trial synthesis gives the real count.
     - ``runs/synthesis.rst``
   * - R9
     - The reason given for capping ``CHUNK_BYTES`` at 8 did not hold for 9
       to 11 bytes.
     - minor
     - The cap comes from the value macros having no write mask.
     - plan
   * - R10
     - The trie loop budget used the macro's figures without the derate.
     - minor
     - 240 ps and 55 ps with the 10% derate, about 640 ps left, marked as
       an estimate.
     - placement timing
   * - R11
     - A key split across a beat boundary would hash differently if bytes
       were weighted by beat position.
     - minor
     - The hash weights each byte by its offset from the opening quote.
     - ``test=parse``
   * - R12
     - Null bytes from ``tkeep`` holes reached the parser.
     - minor
     - ``tkeep`` must be contiguous and full except on the ``tlast`` beat.
       Any other beat is malformed.
     - ``test=parse``
   * - R13
     - With at most 4 probes, about 60% of full-size schemas could not be
       placed.
     - minor
     - Up to 8 probes, a selectable hash byte, and a limit of 255 keyed
       nodes.
     - ``test=parse``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``{"a":1`` with ``tlast``, then ``{"a":2,"b":3}``. The aborted record
       left ``b`` without an entry, so every later record of the lane was
       shifted. Nesting 16 deep did the same.
     - serious
     - On an error or early ``tlast`` the lane aborts the open value and
       then closes every open object and array with its nulls.
     - ``test=parse``
   * - S2
     - After ``rst_n`` the lanes accepted documents before software could
       load the schema and dropped their keys as unknown.
     - serious
     - ``ing_tready`` stays low until software applies ``ingest_enable``
       through the command path.
     - ``test=schema``
   * - S3
     - ``{"a":1,"a":2,"b":3}`` and ``{"a":[1,2],"b":3}`` gave column ``a``
       an extra record entry.
     - serious
     - A key whose leaf is already written, and any second element of a
       node that is not repeated, is skipped and counted.
     - ``test=parse``
   * - S4
     - An empty string, a null and an empty array gave the same token.
     - serious
     - An empty string has the leaf's own definition level. An empty array
       gives its nulls at the definition level of the object that holds the
       key.
     - ``test=parse``
   * - S5
     - A flush right after the last beat closed the pages before the nulls
       of the last record arrived.
     - serious
     - STATUS.idle shows that no beat or token is held between the ingest
       ports and the pages. Software waits for it before the final flush.
     - ``test=schema``
   * - S6
     - A lookup that read a retired key before a schema write and finished
       its probe after it cached the new key as unknown.
     - serious
     - A schema write restarts any unfinished lookup from its home address,
       and no result read before the write enters the cache.
     - ``test=schema``

Later findings
--------------

These came from building the design and changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The trial synthesis gave each partition about 6,800 flip-flops, so
       four chains held about 1,700 each against the limit of 1,000.
     - serious
     - Eight chains per partition, and 75 scan ports at the top.
     - ``scripts/check_floorplan.tcl``
   * - L2
     - With the east-bay FIFO always in the path, its credit loop took 5 to
       6 cycles, so 4 credits carried 0.67 to 0.8 words a cycle, below the
       0.77 that 4.5 tokens a cycle need.
     - serious
     - A word that finds the east-bay FIFO empty goes straight to the
       output register and returns its credit at once.
     - ``test=backpressure``, ``latency``
   * - L3
     - After resets of minimum length, ``egr_tlast`` stayed unknown, because
       it shared the egress output register with the data, which has no
       reset.
     - minor
     - ``egr_tlast`` has its own register with a reset.
     - ``make xcheck``
   * - L4
     - With the planned 24 um spine, global routing of the top reached 123%
       of what detailed routing can fill in the spine once repair had
       buffered the crossbar's long hauls, and incremental routing stopped
       on congestion.
     - serious
     - The spine is 36 um, and the top's clock runs on M6 and M7 with a
       buffer at least every 60 um.
     - ``make gds-top``, ``runs/route_shr_top.rst``
   * - L5
     - The tree builder balanced each partition's clock pin against the
       latest register of its timing view, a memory, so the partitions'
       flops ran about 70 ps ahead of the top's and thousands of hold
       buffers followed.
     - serious
     - The partition's flow writes the mean latency of its flops beside its
       views, and the top delays each partition pin to meet its own mean,
       with the last buffer sized to land within a few ps of it.
     - ``make clock-report-top``, ``runs/timing_closure_top.rst``
   * - L6
     - The top's via stacks ran from 18 nm rails and 0.12 um pins straight
       to 1.6 um straps, with least-width pads on M6 and M7 to meet the
       kit's 640 nm limit: one cut a level, V7 without enclosure, and a
       drop of 3.1% and 3.8% where sign-off draws a partition's current at
       the middle of its pins.
     - serious
     - Every stack lands on M6 and M7 straps of 0.288 or 0.544 um, M6 and
       M8 pairs are centred on each partition's middle, and the 2.0 um mesh
       stands every 6.5 um for feeding from the bumps.
     - sign-off's ir and drc, ``runs/grid_shr_top.rst``
   * - L7
     - Global placement buffered the top's scan enable as a chain 22 levels
       deep, which repair passed by because the enable is held by case
       analysis, and 67 enable pins broke the slew limit.
     - serious
     - The enable is built as a tree by place after stitching, kept from
       repair, and timed free in the layout so that shift paths get hold
       repair.
     - sign-off's electrical, ``runs/timing_closure_top.rst``
   * - L8
     - A driver that computed a wrong register offset got OKAY and read
       zero, so the fault went unseen. Offsets outside the map answered as
       if they were reserved registers.
     - moderate
     - From release 1.2 a read or write of an offset that is not listed
       (0x01C, 0x040 to 0xFFC) ends with the two-cycle ERROR and has no
       effect. The top's routed layout of 1.1 takes the change as a
       metal-only ECO on eight spares of island spine04.
     - ``test=registers`` on the RTL and in sign-off's gate simulation,
       ``runs/eco_ahb_hole_error.rst``
   * - L9
     - Nine outputs of the partition (``scan_out`` 0 to 5, ``xout_len`` 1 to
       3) and thirteen of the top shared their port buffer's net with logic
       inside, because the buffer was put ahead of every load of the net.
       With the outputs at their capacitance limit the register paths
       through those nets needed the whole period, so each timing view read
       a ``clk`` minimum period of 999.996 ps (partition) or 983.2 ps (top).
     - serious
     - From release 1.3 every output port is driven by a buffer of its own
       next to its pin, and every input port's net holds one buffer, made
       after scan stitching and kept from repair to the end. The layout
       check fails on any shared port net. The partition's repair after the
       tree aims at 30 ps of setup slack, so that its view's figure stays
       under 975 ps.
     - ``make check-layout-lane check-layout-top``, the views' minimum
       period, ``runs/port_isolation.rst``
   * - L10
     - Sign-off's RTL check left 7 to 11 of the partition's 21,376 compare
       points on random cycles, all next states behind the field stage's
       step decision, which synthesis rebuilds for its late arrival.
     - moderate
     - Every point was proved with a larger budget, and our own
       equivalence stage proves the netlists in full. Of three synthesis
       settings tried, only keeping the late logic as written proved every
       point, at a synthesis estimate of -167 ps against -18 ps and with a
       proof that node order can break again, so none was taken. The
       points stay listed as open.
     - sign-off's ``rtl``, ``make equiv-lane``,
       ``runs/equivalence_points.rst``
   * - L11
     - Release 1.3 drew 314.0 mW on the workload. The seven memory clock
       pins of each partition drew 18.8 of its 29.2 mW of cell power,
       charged at every edge while the enables were high in 13% to 63% of
       cycles, and repair had left 21.7% of the partition's cells SLVT for
       setup slack that routing then exceeded by 30 ps.
     - moderate
     - From release 1.4 each memory clock is gated by the memory's own
       enable, with the gate placed at the memory's pin and hung on the
       register tree so that the memories stay with the flops. The routed
       layout gives back SLVT and LVT cells where setup keeps 35 ps in the
       partition and 40 ps at the top. The layout check holds the
       partition's SLVT share to 12%, and the sign-off configurations hold
       the workload power to 33.2 mW a partition and 282.6 mW for the block.
     - sign-off's ``power`` and ``goals``, ``make check-layout-lane``,
       ``make equiv-wrappers``, ``runs/power_recovery.rst``
   * - L12
     - Hold at FF fell from 1.2 to 1.3 on the top's inputs (flat
       ``scan_in[64]`` +17.0 to +2.6 ps, ``ing_tdata`` +17.6 to +7.8 ps)
       and in the partition (+9.3 to +7.8 ps at sign-off). Flat timing
       measures a top input from a partition register up to 10 ps ahead of
       the top's own mean, which the top's repair does not see, and
       detailed routing took up to 2 ps after repair.
     - minor
     - The top's repair times its inputs' hold from 16 ps before their
       minimum input delay, and the partition's repair keeps 12 ps of hold
       in place of 10. Sign-off reads the constraints unchanged.
     - ``make flat-timing``, sign-off's ``slack``,
       ``runs/hold_trace.rst``
   * - L13
     - The testbench walked the register map from one state only (ingest
       off, no traffic) and wrote COMMAND with code 0 alone, so a block
       that answered differently during ``rst_n``, under traffic, behind a
       command or with its error bits and counters set would have passed.
     - moderate
     - A new run walks the map after ``hresetn`` with ``rst_n`` held, in
       the clear after ``rst_n``, after both resets, behind a command in
       flight, under traffic and with errors and skips counted, then
       cleared. Every code from 0 to 7 and every size is written in each
       state, and the bench's model gives every answer. The counters at
       0xFFFF take longer than sign-off's runs may, so a run of our own
       walks them. Seventeen mutants of the register block and its bridges
       were each caught once, and no fault was found in the RTL.
     - ``test=registers_live``, ``test=registers``, ``make
       bench-saturate``, ``make bench-patch``, ``runs/register_walk.rst``
   * - L14
     - The testbench ran ``hclk`` at 2.5 core periods, so at a 909 ps core
       clock it would have run the bus at 2.27 ns, faster than its 400 MHz
       limit, and no run could apply both periods of a faster grade.
     - minor
     - ``hclk`` takes its own period (``+hclk_ns``, 2.5 ns unless set), and
       the core clock's halves are whole picoseconds. Every run passes at
       1.0 ns with the figures of 1.4 and at 0.909 ns on the RTL and on the
       routed netlists of both levels. At 0.909 ns the clocks meet at every
       phase in 1 ps steps within 2.3 us.
     - sign-off's ``bench`` and ``gatesim``, ``make bench-period``,
       ``runs/bench_clocks.rst``
   * - L15
     - Flat setup at SS on three of the top's ports fell from 1.3 to 1.4
       (``ing_tvalid`` +114.1 to +44.7 ps, ``egr_tready`` +68.7 to
       +56.1 ps, ``egr_tdata`` +157.4 to +109.8 ps) without a traced
       cause. These are the first paths that a faster grade meets.
     - minor
     - Traced stage by stage against 1.3. On both inputs the top's hold
       repair put five buffers on the worst path where 1.3 had one or two,
       more than its 16 ps input margin explains. On ``egr_tdata`` a sized-up
       flop on a one-level gated branch launches 20 ps later, and flat
       timing now takes the output's reference in a partition. Threshold
       recovery changed no cell on these paths. The 1.4 layouts meet every
       budget and stay as they are, and the speed grade record gives the
       fixes for a faster grade.
     - ``make path-trace``, ``make flat-timing``,
       ``runs/port_setup_trace.rst``, ``runs/speed_grade_1g1.rst``
   * - L16
     - Four lane costs exceeded the plan's rate condition. A close that
       emitted nulls took a cycle more than its nulls, a value of two
       chunks in one beat took three cycles, a ``tlast`` beat that held a
       whole record took two, and an early ``tlast`` took a cycle for the
       failure, one for each open frame and one to pulse ``malformed``.
     - moderate
     - The stack pops a frame with its last null and unwinds a failed
       document in one cycle and one more for each null. The field stage
       sends a full chunk at once when its value goes on in the same beat,
       and lets a ``tlast`` beat go at once when its step opens and closes
       the record. Eighteen cost cases time each shape at the cycles the
       condition gives it, with no slack, and each failed before its mend.
     - ``make unit-lane`` (``cost_*``), ``tests/unit/lane/README.rst``
   * - L17
     - ``hresetn`` or ``rst_n`` alone reset one side of the status
       snapshot's two-phase handshake, so with drifting clocks the ``hclk``
       side captured the 144 snapshot flops within a ``clk`` period of a
       change, against the crossing's one-period bound.
     - serious
     - The acknowledge follows the synchronized request in every ``hclk``
       cycle and has no reset, and ``rst_n`` clears the snapshot only once
       it is acknowledged. The command bridge's four-phase handshake showed
       no such capture and is unchanged.
     - ``make unit-bridge``, ``runs/status_bridge_reset.rst``
   * - L18
     - The top balanced its partition clock pins against the partition's
       mean late arrival, while its own flops counted midway between early
       and late, which put the partitions' flops about 9 ps ahead of the
       top's at SS and spent that on every crossbar wire.
     - minor
     - The partition writes its midway mean beside its views, the top
       balances against it, and the top's input hold margin fell from 16 to
       10 ps. Flat timing now reports each copy's mean register arrival
       against the top's.
     - ``make flat-timing``, ``make clock-report-top``,
       ``runs/release_1_5.rst``
   * - L19
     - The plan's rate condition is narrower than the requirements' one
       beat a cycle for every beat of at most one token. Warm nested
       records of two steps, keys past their home address, unknown keys
       behind other entries and skipped long strings take more than a
       cycle a beat, and the cluster figure was measured only on a schema
       whose keys all sit at home.
     - serious
     - Not mended. The shapes and their rates are measured, the cluster
       figure is measured on schemas placed as software places them, and
       both are listed as misses against the requirements in the plan and
       the README.
     - ``make lane-shapes``, ``make placed-workload``,
       ``runs/lane_rate.rst``
   * - L20
     - A value piece that sent no token took a cycle of its own. When a
       chunk filled and its value ran past the beat by at most a chunk, the
       rest was loaded in the next cycle, so keyed values of nine bytes over
       two beats moved at 0.666 beats a cycle at ``CHUNK_BYTES`` 8, and a
       skipped string that did not start on a chunk edge took three cycles
       a beat where its chunks give two.
     - moderate
     - The field stage loads that rest into the chunk register in the cycle
       that sends the full chunk. Twelve cost cases time such beats at the
       rate condition with no slack, and each failed before the mend.
       Skipped strings now take one cycle a chunk wherever they start, at
       both widths.
     - ``make unit-lane`` (``cost_piece*``, ``cost_string_*``,
       ``cost_skip_*``), ``make lane-shapes``, ``runs/lane_rate.rst``
