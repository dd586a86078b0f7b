Own checks of the routed levels
===============================

These are the project's own scripts for what the sign-off command does not
measure. The figures below come from the routed partition and top of the
signed-off run, ``make signoff`` on a fresh clone of commit ``f0a0c59``, unless
a paragraph names an earlier layout. The flat timing with the port lines
was run with the script of commit ``b79a2e4`` and its successor on the same
layouts, which the main build gave bit for bit (equal DEF hashes).

Flat timing
-----------

``make flat-timing`` links both levels' final netlists as one design, with
the partition's netlist in all eight copies and its SPEF read with ``-path``
for each, and times it with the top's constraints of each mode, one corner a
run. It links 2,032,269 instances and takes about 20 seconds a run.

==========  ============  =============  ==========
Mode        Corner        Setup          Hold
==========  ============  =============  ==========
func        SS            +18.8 ps       +15.5 ps
func        FF            +244.4 ps      +8.2 ps
shift       SS            +7,884.9 ps    +15.5 ps
shift       FF            +8,342.4 ps    +8.2 ps
==========  ============  =============  ==========

The worst setup path is inside the top, from ``egr_tready[2]`` to the east
bay's FIFO count, and the worst hold path is inside every partition copy, on
a scan input behind ``reset_n``, as in the partition's own sign-off. Across
the partition edge the worst setup slack at SS is +51.3 ps into the
partitions (``scan_in[12]``) and +45.0 ps out of them (``scan_out[36]``),
and the worst hold slack at FF is +32.1 ps (``egr_tdata``).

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

``make clock-report-top`` measures each register's clock arrival midway
between early and late, at one corner a run.

==========================================  ==============  ==============
Figure                                      SS              FF
==========================================  ==============  ==============
partition insertion, min, mean, max         161, 176, 204   reported
partition port registers off the mean       13.1 ps         within 30 ps
top ``clk`` insertion, min, mean, max       449.7, 464.1,   261.8, 269.3,
                                            480.0           279.2
top ``clk`` skew, all registers             30.4 ps         17.4 ps
top ``clk`` port registers off the mean     14.4 ps         7.5 ps
top ``hclk`` insertion, mean                206.3 ps        118.3 ps
partition flops against the top's mean      -6.0 to +7.8    -0.1 to +8.0
                                            ps              ps
partition flops against the top's ports     up to 21.6 ps   up to 15.5 ps
==========================================  ==============  ==============

Every line passes its 30 ps bound. On the layouts of ``2aa7bb1`` the
partitions' flops came 22 to 32 ps after the top's mean arrival at SS, and
up to 44.6 ps from the top's port registers, because the tree stage set each
partition pin's delay in steps of one buffer (about 29 ps) against its own
estimate of the mean. The tree stage now sizes the last buffer to each pin's
delay (``flow/cts.tcl``). The report was seen to fail on a leaf buffer
swapped for a weaker one.

Layout check
------------

``make check-layout-lane check-layout-top`` holds the routed levels to the
plan. Every rule passes: SLVT share 12.9% (partition) and 5.2% (top),
against 35%; rows filled 59.6% and 30.9%; six channels of 11.988 um; bays of
12.636 and 12.906 um; a spine of 36.168 um; a core margin of 2.052 um. The
check was also seen to fail on an SLVT-heavy copy and on a partition moved
by 2 um.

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
routed netlists. All 8 partition chains (856 or 857 flops) and all 75 chains
at the top (64 through the partitions, 10 of 912 or 913 flops on ``clk`` and
one of 329 on ``hclk``) pass, in 1 and 4 seconds. A cut chain and two
swapped chains fail, as they should.
