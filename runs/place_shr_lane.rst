Placement of shr_lane
=====================

This run took the synthesized partition (26,099 cells, 6,817 flops, 95 clock
gates and five macros) through ``lane_floorplan``, ``lane_grid``,
``scan_swap``, ``global_place``, ``scan_stitch`` and ``detail_place``, and
wrote the abstract for SS, TT and FF in three sessions. Timing is at SS with
the functional constraints, ideal clocks and wires estimated from the
placement. The layout is in ``build/shr_lane/`` and the picture is
``shr_lane_place.png`` beside this note.

.. image:: shr_lane_place.png

Floorplan
---------

The outline comes from the netlist at 54%: 4,048.5 um2 of cells and
2,489.8 um2 of macros give a core of 110.05 x 110.16 um in a die of
112.212 x 112.320 um. The macros stand flush with the north edge:

==================  ======  ==========  ===========================
Instance            Orient  West edge   Pins face
==================  ======  ==========  ===========================
``u_trie``          MY      1.080       east, the lane logic (34 um)
``u_value_even``    MY      52.218      east, channel to ``u_value_odd``
``u_value_odd``     R0      73.926      west, the same channel
``u_levels``        MY      91.692      east, channel to ``u_tail``
``u_tail``          R0      105.030     west, the same channel
==================  ======  ==========  ===========================

The floorplan placed 581 taps and 878 end caps. The ingest and egress pins
keep to the south 45% of the west and east edges, and the scan ports stand in
pairs, one pair to each quarter of the spine edge.

Results
-------

::

  outline: cells 4048.5 um2, macros 2489.8 um2, die 112.212 x 112.320 um
  after design repair: worst slack 33.2 ps, total 0.0 ps
  after legalization: worst slack 27.4 ps
  setup at placement: worst slack 27.4 ps against a target of -50 ps

======================================  ==========================
Figure                                  Value
======================================  ==========================
starting utilization                    0.539
utilization after placement             58.8% (cells fill 51.9% of the rows)
worst setup slack                       +27.4 ps, TNS 0
worst path                              ``u_string.close_array[0]`` to
                                        ``u_depth.depth_carry[3]``, 24
                                        stages of the depth prefix sum
cells by threshold                      RVT 68.5%, LVT 17.6%, SLVT 13.9%
scan chains                             4 on ``clk``, 1,704 to 1,705 flops
global route trial                      no overflow left, 0.6% of the die
                                        above capacity, 114% at the
                                        ``u_tail`` pin channel
static drop, input activity 0.2         1.6% worst, 0.05% average
======================================  ==========================

Timing repair only on a miss
----------------------------

Design repair alone met the clock, yet timing repair still traded about 700
cells for SLVT ones. We now run it only when design repair leaves a miss.
Both columns are on the first complete netlist (25,236 cells):

====================  ====================  ==================
Figure                Timing repair always  Only on a miss
====================  ====================  ==================
worst setup slack     +40.9 ps              +29.7 ps
SLVT share            18.7%                 15.9%
====================  ====================  ==================

Barring SLVT until timing repair was also tried on that netlist. It left
-119.8 ps after design repair and +37.3 ps at the end with 19.8% SLVT, so
the flow keeps all three flavours open to the placer.

Scan ports by stripe
--------------------

The scan outputs are tied low until the stitch, so the pin placer had put all
four together at the east end of the spine edge, far from three of the
chains. The floorplan now places each chain's ports in its own quarter, and
the stitch gives each stripe to the chain whose port lies in it. Both columns
are on the present netlist:

==========================  ====================  ==================
Figure                      Pins by the placer    A pair per stripe
==========================  ====================  ==================
``scan_out`` arrival        127.6 to 238.7 ps     123.0 to 166.8 ps
==========================  ====================  ==================

M5 strap pitch
--------------

A static estimate of the drop, with the placement's wires, an activity of 0.2
at the inputs and the macros at their Liberty power, found the worst drop in
the dense logic just south-east of the trie, where the rails run 5.4 um
between two M5 pairs. Halving the pitch of the pairs cut it. We took
2.7 um, which takes about 13% of the M5 tracks:

==========================  ==========  ==========
Figure                      5.4 um      2.7 um
==========================  ==========  ==========
worst drop on VDD           3.70%       1.59%
average drop on VDD         0.12%       0.05%
==========================  ==========  ==========

The limit of 1% holds for the sign-off run, with the workload's activity and
the macro power of the specification, so this estimate only ranks the two
grids.

Failed or not checked
---------------------

- The chains hold 1,704 flops each, over the limit of 1,000, and
  ``scripts/check_floorplan.tcl`` fails on all four. At 6,817 flops the
  partition needs seven chains, or its flops must fall below 4,000. Its four
  scan ports are fixed by the specification.
- The check was also run on a copy of ``1_floorplan.def`` with ``u_trie``
  turned to R0. It failed on the orientation and on the pins, which then face
  the core edge.
- Hold, the clock tree, the FF and TT corners and the shift mode were not
  timed. The views were written from the placement with ideal clocks, so they
  carry no insertion delay and must be written again after the tree.
- The drop was only estimated as above. Routing beyond the global route
  trial and the equivalence of ``6_place.v`` were not run here.
