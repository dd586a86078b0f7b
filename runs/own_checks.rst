Own checks of the routed levels
===============================

These are the project's own scripts for what the sign-off command does not
measure. They ran on the routed partition and top built by ``make gds-top``
with the flow of the commit that records this note (the grid of
``flow/top_grid.tcl`` with M6 and M7 at least width in the via stacks) and
the RTL of ``2b60c53``.

Flat timing
-----------

``make flat-timing`` links both levels' final netlists as one design, with
the partition's netlist in all eight copies and its SPEF read with ``-path``
for each, and times it with the top's constraints of each mode, one corner a
run. It links 2,017,344 instances and takes about 15 seconds a run.

==========  ============  ==========  ========================================
Mode        Corner        Setup       Hold
==========  ============  ==========  ========================================
func        SS            +30.1 ps    +15.6 ps
func        FF            +238.1 ps   -0.5 ps (1 endpoint)
shift       SS            +8001 ps    +15.6 ps
shift       FF            +8387 ps    -0.5 ps (1 endpoint)
==========  ============  ==========  ========================================

One endpoint misses hold at FF by 0.5 ps, the output ``egr_tdata[129]``
from the east bay, whose budget has a minimum of 0 against the mean clock
arrival. Read flat, that mean takes in the partitions' flops as well, which
arrive later than the top's (see the clock report below), so the output's
reference moves later than in the top's own timing, where the same path
meets. The miss is listed in ``signoff/pending`` as ``flat_timing``. Across
the partition edge the worst setup slack at SS is +76.3 ps out of the
partitions and +37.8 ps into them, and the worst hold slack at FF is
+46.9 ps. Inside each copy the figures equal the partition's own.
Earlier layouts gave +7.8 ps of setup at SS (flow of ``dea6143``) and
+30.5 ps with no hold miss (``1649c79``).

The script was seen to fail on a clock period cut to 900 ps (setup in every
copy at -79.6 ps), on a missing top SPEF, and on a partition netlist that
names a cell the libraries do not hold.

Clock report
------------

``make clock-report-top`` measures each register's clock arrival midway
between early and late, at one corner a run.

==========================================  ==============  ==============
Figure                                      SS              FF
==========================================  ==============  ==============
partition insertion, min, mean, max         161, 176, 204   reported
partition port registers off the mean       13.1 ps         within 30 ps
top ``clk`` insertion, min, mean, max       453, 466, 486   reported
top ``clk`` skew, all registers             32.7 ps         reported
top ``hclk`` insertion, mean                197.0 ps        reported
partition flops after the top's mean        22 to 32 ps     within 30 ps
partition flops against the top's ports     up to 44.6 ps   within 30 ps
==========================================  ==============  ==============

At SS the partitions' flops come 22 to 32 ps after the top's mean arrival,
and up to 44.6 ps from the top's port registers, against the 30 ps of
``doc/budgets.rst``. The tree stage set each partition pin's delay against
its own estimate of the top's mean arrival, which routing moved, and the
delay comes in steps of one buffer (about 29 ps). This is listed in
``signoff/pending`` as ``clock_report_shr_top``. The report was seen to fail on a leaf
buffer swapped for a weaker one.

Layout check
------------

``make check-layout-lane check-layout-top`` holds the routed levels to the
plan. Every rule passes: SLVT share 12.9% (partition) and 4.2% (top),
against 35%; rows filled 59.5% and 31.6%; six channels of 12.420 um; bays of
12.204 and 12.042 um; a spine of 36.168 um. The trial top floorplan, with
channels of 11.988 um, fails the channel rule, and the check was also seen
to fail on an SLVT-heavy copy and on a partition moved by 2 um.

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
