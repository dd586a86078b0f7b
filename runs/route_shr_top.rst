Clock tree, routing and GDS of shr_top
======================================

This run took the placed top of commit ``2b60c53`` (the rate fix, with the
flow of ``dea6143``) through ``cts``, ``route`` and ``finish`` with
``make gds-top``, which also rebuilt the partition and its views from its
routed layout. The GDS takes each partition from the partition's own GDS.

.. image:: shr_top_route.png

Clock tree
----------

The partitions' clock pins stay on ``clk``, so the tree builder balances
them against the insertion delay in the partition's timing view. That view
gives only the earliest and latest register, and the latest is a memory, so
the first tree clocked the partitions' flops about 70 ps ahead of the top's.
The partition's flow now writes the mean late arrival at its flops beside
its views (177.2 ps at SS), and the top puts buffers in front of each
partition pin until the pin's arrival plus that mean meets the mean of the
top's flops::

  clock tree: u_lane_0/clk from 290.6 to 350.7 ps with 2 buffers, flops at 527.9 ps against 512.1 ps at the top
  clock tree: u_lane_7/clk from 282.1 to 337.2 ps with 2 buffers, flops at 514.4 ps against 512.1 ps at the top

The first tree was built on M4 to M7 with the builder's own buffer spacing.
At global routing a quarter of the top's flops came 130 ps later than the
rest, behind nets of up to 260 um that zigzagged from the west half of the
spine to the east. Ten top-level hold paths missed by up to 125 ps at FF.
With the clock on M6 and M7 and a buffer at least every 60 um, the flops
arrived within 50 ps of each other at global routing.

Spine
-----

With the planned 24 um spine, global routing reached 123% of what detailed
routing can fill at the spine's middle, with 9.7% of the die over 100%, and
incremental routing after repair stopped on congestion. The spine is now
36 um, which makes the die 527.5 x 271.6 um. The channels snap up to
12.42 um, where they had snapped down to 11.99 um.

Results
-------

==========================================  =====================  ===================
Figure                                      First tree (24 um)     Present
==========================================  =====================  ===================
setup at SS after the tree                  -67.2 ps               -7.0 ps
hold buffers at the tree stage              6,765                  5,224
setup at SS on global routes                -276.9 ps              -119.3 ps
setup at SS after global-route repair       congestion stop        +30.2 ps
routed setup at SS, hold at FF              not reached            +23.7 ps, +5.8 ps
router violations                           not reached            0
==========================================  =====================  ===================

The first routed top held 114,324 um2 at 82% of its core with the partitions,
with 673,347 vias. The hold buffers sit mostly on the ingest and egress
inputs, whose budget has a minimum of 0 against the mean clock arrival.

Not checked here
----------------

The top's own scripts ran on this layout and are recorded in
``runs/own_checks.rst``. The sign-off run of the top is in
``runs/signoff_shr_top.rst``.

Second pass
-----------

After the first sign-off run of the top (``runs/signoff_shr_top.rst``), the
layout of commit ``1649c79`` added a slew margin of 25% for the top, port
buffers again before detailed routing, and M8 straps over the partitions at
12.5 um. It routed with no violation at +36.8 ps of setup at SS and +0.8 ps
of hold at FF, in 114,107 um2.

Third pass
----------

The grid's via stacks now keep M6 and M7 at their least width
(``-min_width_layers``), because pads of the 1.6 um straps' width broke the
kit's 640 nm limit on those layers. A trial of the grid stage alone gave
pads of at most 54 nm on M6 and 32 nm on M7, against 1,536 and 1,514 nm
before. The top routed with no violation at +52.7 ps of setup at SS and
+7.4 ps of hold at FF, in 114,151 um2.
