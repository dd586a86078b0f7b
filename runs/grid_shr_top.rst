Power grid of shr_top
=====================

The second sign-off run of the top failed on its grid. DRC found 101 V7
enclosure errors, and the drop read 3.07% on VDD and 3.82% on VSS against
2.0%::

  fail drop/VDD: 3.0676 % (at most 2), 21.5 mV at u_lane_0 (72.228, 211.668)
  fail drop/VSS: 3.8237 % (at most 2), 26.8 mV at u_lane_7 (455.652, 59.944)
  fail rule/V7.M7.EN.1: 101 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

Cause
-----

The grid had rails on M1 and M2, M8 straps over the partitions, and M9
pairs 25.52 um apart, with stacks from the rails and from the partitions'
M5 pins straight to the 1.6 um straps. Their M6 and M7 pads were kept at
least width to meet the kit's 640 nm limit, so each level held one cut, and
V7 sat in a 32 nm pad with no enclosure.

Sign-off's current file shows where the drop lies. It reads a partition as
its abstract and draws the partition's whole current at the middle of each
supply pin, 1.25 mA a pin. At each pin's middle the nearest M8 strap stood
1.05 um away, and its stack carried 0.79 mA through one cut of V5, V6 and V7
(11.8, 8.2 and 8.2 ohm), which is 22 mV. The spine's rails added up to
11 mV near the partitions' edges.

Estimates
---------

We tried each candidate in a scratch session of OpenROAD, outside the
repository: the routed top of the second sign-off run with its grid and
signal wires removed, the candidate's grid stage, that run's instance
powers, 36.6 mW for each partition, and the layer and cut resistances that
sign-off uses. Fed along the M9 straps as the old run was, it gave 3.07% and
3.82%, the same as sign-off. The bump rows are 50 um apart per rail, 16 um
pads with points on each M9 strap under them.

==================================================  ==========  ===========  =========================
Candidate                                           M9 fed      bumps        What it showed
==================================================  ==========  ===========  =========================
first grid                                          3.07, 3.82               the stacks of one cut
M5, M6, M7 straps in the core, M8 every 12.5 um     2.10, 12.4               a spine row lost its
                                                                             stacks in the halo
M6 and M8 pairs on each partition's middle, M9      0.88, 12.5               the same row
every 12.72 um
the same, halo 0.5 um                               5.78, 0.77               the east bay lost M8,
                                                                             cut against the
                                                                             partitions' M8
M8 in the core grid, one pair on each partition     0.99, 0.90  2.54, 2.48   the mesh between bumps
M8 and M9 pairs of 1.6 um every 6.3 um              0.94, 0.83  2.08, 1.84
the same, bump rows over the partitions' middles                1.87, 1.60
M8 and M9 of 2.0 um, every 6.6 and 6.5 um           0.97, 0.80  2.15, 1.78
the same, bump rows over the partitions' middles                1.84, 1.50   chosen
==================================================  ==========  ===========  =========================

Figures are VDD and VSS in percent of 0.7 V. Fed along the M9 straps, the
new grid drops under 1%. From the bumps most of the drop is the mesh's
spreading from each bump, so M8 and M9 went from 25 um to about 6.5 um and
to 2.0 um, the widest that the straps' spacing allows at that pitch. The
bump rows run over the partitions' middles, where sign-off draws their
current.

Fix
---

``flow/top_grid.tcl`` and the POWER settings of the top now build:

- M5 pairs of 0.12 um every 5.4 um, M6 pairs of 0.288 um every 10.8 um and
  M7 pairs of 0.288 um every 12.96 um over the spine, bays and channels;
- M6 pairs of 0.544 um every 10.8 um and M7 pairs of 0.288 um every 6.48 um
  over each partition, in a grid of the partitions with a 0.5 um halo, one
  M6 pair centred on the partition's middle;
- M8 pairs of 2.0 um every 6.597 um in the core grid, one centred on each
  row of partitions, and M9 pairs of 2.0 um every 6.48 um;
- cut pitches of 78 nm on V5 to V7 and 114 nm on V8.

Every M6 and M7 shape is a strap of 0.288 or 0.544 um, so no pad takes the
mesh's width. The sign-off configuration of the top now feeds the rails at
the bumps, written by ``scripts/bump_sources.py`` (``make bump-sources``).

Results
-------

On a layout with the first of the new grids (M8 in the core, 1.6 um mesh),
the router left no violation at +43.7 ps of setup at SS and +5.3 ps of hold
at FF, and sign-off's drc passed with no marker beyond a stock block's
(297 of 1,484 windows). The figures of the final grid are those of the
sign-off run in runs/signoff_shr_top.rst.
