Own checks of the routed levels
===============================

These are the project's own scripts for what the sign-off command does not
measure. The figures below come from the routed partition and top of
release 1.1, with spare cells and decap, signed off by ``make signoff`` with
``--record`` on the main build of commit ``2a500ea``, unless a paragraph
names another layout. Release 1.0's figures (layouts of ``f0a0c59``) are
given beside them where they moved.

Flat timing
-----------

``make flat-timing`` links both levels' final netlists as one design, with
the partition's netlist in all eight copies and its SPEF read with ``-path``
for each, and times it with the top's constraints of each mode, one corner a
run. It links 795,916 instances (2,032,269 in 1.0, when single-site fillers
filled every gap) and takes about 20 seconds a run.

==========  ============  =============  ==========
Mode        Corner        Setup          Hold
==========  ============  =============  ==========
func        SS            +17.6 ps       +16.6 ps
func        FF            +255.8 ps      +8.4 ps
shift       SS            +7,971.4 ps    +16.6 ps
shift       FF            +8,373.3 ps    +8.4 ps
==========  ============  =============  ==========

The worst setup path at SS is inside every partition copy, from
``u_string.close_object[3]`` to ``u_depth.depth[53]`` (in 1.0 it was inside
the top, from ``egr_tready[2]``, at +18.8 ps); the top's own worst is
+60.0 ps from ``egr_tready[6]``. The worst hold path at FF is inside the
top, from ``egr_tready[4]`` to the east bay's ``egr_tvalid[4]`` register
(+8.4 ps); inside the partition copies it is +9.5 ps, on a scan input of
``u_string``. Across the partition edge
the worst setup slack at SS is +87.8 ps into the partitions
(``scan_in[52]``) and +59.5 ps out of them (``scan_out[57]``), and the worst
hold slack at FF is +21.4 ps, from ``u_emit.xout_chunk[16]`` to the
crossbar. With 1.0's layouts these were +51.3, +45.0 and +32.1 ps. The
3,907 drivers without loads that the script reports without parasitics
include the open outputs of the spares.

The script also lists the worst setup and hold path through every port of
the partition, over all eight copies, and through every port of the top.
No port fails. The partition ports are tabled in the budgets (Partition
port budgets, section Results in flat timing) and the top's ports in the
integration notes (section Port timing budgets). ``scan_en``,
``scan_mode`` and ``sch_bank`` have no path, and ``rst_n`` has no hold
path at the top, because its hold is a false path.

Earlier layouts gave one hold miss of 0.5 ps at FF on ``egr_tdata[129]``
(layouts of ``2aa7bb1``, setup +30.1 ps), +7.8 ps of setup at SS (flow of
``dea6143``) and +30.5 ps with no hold miss (``1649c79``). The miss went with
the partition clock pins balanced to the top's mean.

The script was seen to fail on a clock period cut to 900 ps (setup in every
copy at -79.6 ps), on a missing top SPEF, and on a partition netlist that
names a cell the libraries do not hold. With the period cut to 700 ps the
port lines failed on 28 partition ports and 12 ports of the top, for
example::

  FAIL: port egr_credit (input): setup -0.6 ps ..., hold 165.4 ps ...
  FAIL: top port egr_tready (input): setup -281.2 ps ..., hold 59.5 ps ...

That run also showed that the path file's folder was made only at the end,
so a report outside ``build/flat`` stopped the script. The folder is now
made first.

Clock report
------------

``make clock-report-lane`` and ``make clock-report-top`` measure each
register's clock arrival midway between early and late, at one corner a
run, and hold the port registers of each level within 30 ps of its mean.
The top's report also holds each partition's registers, and the top's
registers on that partition's port paths, within 30 ps of each other. It
takes the partitions' registers from flat timing of the functional mode at
the same corner (``make clock-report-top`` runs it first), which links the
partition's netlist and parasitics behind the top's own clock drivers; it
fails when that report is missing, lacks a copy, or gives the top's
registers another count or mean than its own session does.

The figures below come from the layouts of ``ac743d8`` (release 1.6), in
the main build of its ``--record`` run.

==========================================  ==============  ==============
Figure                                      SS              FF
==========================================  ==============  ==============
partition insertion, min, mean, max         172.0, 196.5,   98.1, 116.5,
(alone, behind its constraints' BUFx4)      216.1           135.4
partition port registers off the mean       23.9 ps         17.6 ps
top ``clk`` insertion, min, mean, max       481.2, 494.2,   284.0, 289.0,
                                            511.7           298.9
top ``clk`` skew, all registers             30.5 ps         14.9 ps
top ``clk`` port registers off the mean     12.9 ps         5.4 ps
top ``hclk`` insertion, mean                149.6 ps        88.2 ps
partition pins' arrival                     314.5 to 325.7  186.8 to 191.1
partition registers behind the pin (flat)   178.6 to 181.9  109.0 to 109.7
partition registers against the top's mean  -1.1 to +11.6   +7.0 to +11.8
partition registers against the top's       up to 20.1 ps   up to 14.9 ps
port registers on their port paths
==========================================  ==============  ==============

Every line passes its 30 ps bound. The spare flops are left out of the
partition's figures, since their clock pins are tied low. Alone, the
partition's registers are counted from an ideal edge through the
constraints' BUFx4 driver, whose delay into the partition's root buffer is
17.0 ps (midway) at SS, so behind the pin they come 179.5 ps after it,
against 178.6 to 181.9 ps in flat timing.

The report was seen to fail on bad flat reports (``make
clock-report-top-SS CLOCK_FLAT_REPORT=FILE``, on the same build): with
``u_lane_6``'s mean moved 30 ps later, on both its lines::

  FAIL: u_lane_6/clk: arrival 325.7, registers at 535.7 (210.0 behind the pin) against the top's mean 494.2 (bound 30.0)
  FAIL: u_lane_6: 854 top port registers, arrival min 485.6, max 502.2, within 50.1 of the partition's 535.7 (bound 30.0)

with it moved 10.1 ps later, on the port registers alone (30.2 ps); with the
top's mean of another layout (470.8 ps); with ``u_lane_2``'s line taken
out; and with no file. Earlier, it was seen to fail on a leaf buffer swapped
for a weaker one.

Layout check
------------

``make check-layout-lane check-layout-top`` holds the routed levels to the
plan. Every rule passes: SLVT share 9.7% (partition, 3,709 of 38,177 logic
cells) and 6.9% (top, 3,305 of 48,168), against 35%; rows filled 59.9% and
31.0%; six channels of 11.988 um; bays of 12.636 and 12.906 um; a spine of
36.168 um; a core margin of 2.052 um. The check was also seen to fail on an
SLVT-heavy copy and on a partition moved by 2 um.

The check also counts the spare cells by kind and by island, requires every
spare fixed and unused (inputs on tie nets, output open), and measures the
straight distance from every placed logic cell other than a buffer or delay
cell to the nearest island that holds every kind, at most 30 um. All 7
islands of the partition (378 spares) and all 21 of the top (483) are
complete, fixed and unused; the farthest cell is 24.3 um from island i5 in
the partition and 27.2 um from island east0 at the top. With island i5 left
out (``make check-layout-lane CHECK_DROP_ISLAND=i5``) it failed, as it
should::

  removed 64 cells of island i5
  FAIL: farthest logic cell _46851_ is 59.3 um from island i4, at most 30.0 um

The counts by kind and island stand in Spares and decap.

That channel rule was wrong. It held each channel to 12.0 to 12.432 um, so
it passed the 12.42 um channels of the first routed tops and failed the
11.988 um ones, where the requirements allow at most 12 um. The rule now
takes 11.568 to 12.0 um, and the floorplan check at most 12.0 um. On the
routed top of ``0a65bf9`` it failed all six channels::

  FAIL: channel between partitions 0 and 1 12.420 um, planned 11.568 to 12.000

The floorplan now snaps the column pitch down to 127.44 um and keeps the
frozen outline, with the bays at 12.636 and 12.906 um, and the check passes
on the routed top of ``6da9055`` (channels of 11.988 um).

Scan shift
----------

``make scan-lane scan-top`` shifts a stream through every chain of the
routed netlists. All 8 partition chains (864 or 865 flops) and all 75 chains
at the top (64 through the partitions, 10 of 912 or 913 flops on ``clk`` and
one of 329 on ``hclk``) pass, in 1 and 3 seconds. The spare flops are not in
any chain and are not counted. A cut chain and two swapped chains fail, as
they should. Earlier versions of this record, the integration notes and the
README gave 856 or 857 flops for the partition's chains, a figure of an
earlier layout; the release 1.0 run had 864 or 865, as now.
