Own checks of the routed levels
===============================

These are the project's own scripts for what the sign-off command does not
measure. They ran on the routed partition and top built by ``make gds-top``
at commit ``2b60c53``, with the flow of ``dea6143``.

Flat timing
-----------

``make flat-timing`` links both levels' final netlists as one design, with
the partition's netlist in all eight copies and its SPEF read with ``-path``
for each, and times it with the top's constraints of each mode, one corner a
run. It links 2,017,344 instances and takes about 15 seconds a run.

==========  ============  ==========  ========================================
Mode        Corner        Setup       Hold
==========  ============  ==========  ========================================
func        SS            +7.8 ps     +16.3 ps
func        FF            +238.5 ps   +6.3 ps
shift       SS            +7951 ps    +16.3 ps
shift       FF            +8372 ps    +6.3 ps
==========  ============  ==========  ========================================

No endpoint fails. The worst setup path at SS is inside the top, from
``egr_tready[7]`` to a count in the east bay. Across the partition edge the
worst setup slack is +51.3 ps out of the partitions and +55.2 ps into them,
and the worst hold slack is +40.4 ps. Inside each copy the figures equal the
partition's own (+30.2 ps setup at SS, +8.5 ps hold at FF).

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
partition skew, all registers               43.1 ps         reported
partition port registers off the mean       26.7 ps         within 30 ps
top ``clk`` insertion, min, mean, max       441, 452, 468   reported
top ``clk`` skew, all registers             27.0 ps         reported
top ``hclk`` insertion, mean                189.7 ps        reported
partition flops against the top's ports     27 to 38 ps     15 to 21 ps
==========================================  ==============  ==============

At SS the flops of five partitions lie 30.3 to 37.7 ps from the top's port
registers, against the 30 ps of ``doc/budgets.rst``. The delay in front of
each partition pin comes in steps of one buffer (about 29 ps), and the
tree stage compares late arrivals where the report takes the midpoint. This
is listed in ``signoff/pending`` as ``clock_report_shr_top``. Flat timing
meets across the edge all the same. The report was seen to fail on a leaf
buffer swapped for a weaker one.

Layout check
------------

``make check-layout-lane check-layout-top`` holds the routed levels to the
plan. Every rule passes: SLVT share 12.9% (partition) and 7.4% (top),
against 35%; rows filled 59.5% and 32.3%; six channels of 12.420 um; bays of
12.204 and 12.042 um; a spine of 36.168 um. The trial top floorplan, with
channels of 11.988 um, fails the channel rule, and the check was also seen
to fail on an SLVT-heavy copy and on a partition moved by 2 um.

Scan shift
----------

``make scan-lane scan-top`` shifts a stream through every chain of the
routed netlists. All 8 partition chains (856 or 857 flops) and all 75 chains
at the top (64 through the partitions, 10 of 912 or 913 flops on ``clk`` and
one of 329 on ``hclk``) pass, in 1 and 4 seconds. A cut chain and two
swapped chains fail, as they should.
