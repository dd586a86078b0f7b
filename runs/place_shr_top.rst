Placement of shr_top
====================

This run placed the top's own logic (22,866 cells, 9,450 flops, 88 clock
gates) around the eight partitions, which stand as hard blocks from the
partition's abstract of ``place_shr_lane``. The netlist came from the
project's synthesis script with the partition's slow view as the block,
called as the Makefile's top rule calls it, because that rule had not run
yet. Timing is at SS with the functional constraints, ideal clocks and wires
estimated from the placement. The layout is in ``build/shr_top/run9/``, and
the pictures are ``shr_top_place.png`` and ``shr_top_spine.png`` (the middle
of the spine) beside this note.

.. image:: shr_top_place.png

Floorplan
---------

The die is 513.216 x 252.720 um for partitions of 112.212 x 112.320 um. The
spine is 23.7 um tall and the channels between partition columns are
11.772 um wide, with no rows. The bays and the spine hold 820 taps and 3,562
end caps. The mesh has one pair of M9 straps over each bay and about every
25 um between, and M8 pairs over the partitions only.

Results
-------

::

  outline: partitions 112.212 x 112.320 um, die 513.216 x 252.720 um
  after design repair: worst slack -52.6 ps, total -84.6 ps
  after legalization: worst slack 34.6 ps
  setup at placement: worst slack 34.6 ps against a target of -50 ps

======================================  ==========================
Figure                                  Value
======================================  ==========================
cells fill of the rows                  43.5%
worst setup slack                       +34.6 ps, TNS 0
cells by threshold                      RVT 90.9%, LVT 5.7%, SLVT 3.5%
scan chains 32 to 41 on ``clk``         912 to 913 flops
scan chain 42 on ``hclk``               329 flops
global route trial                      no overflow left, 10.1% of the die
                                        above capacity, 122% over partition 2
worst path at the global route trial    -103.2 ps, ``u_xbar.g_lane[4].``
                                        ``u_input.head[1]`` to
                                        ``u_xbar.bank_token[256]``
======================================  ==========================

Long hauls
----------

Before timing repair the worst paths were the hauls from the bays to the
inner partitions and the crossbar's allocation, each buffered for slew alone
with small buffers (``u_xbar.g_lane[0].u_input.read_pointer`` to
``u_xbar.bank_token[615]``: 6 gates, 6 buffers, 428 ps in buffers and 484 um
of wire for 114 um of distance). The changes below followed, each measured
on one netlist.

Timing repair now runs after design repair wherever design repair leaves a
miss. The wires are estimated with the values of M6 and M7, because the
hauls cross the partitions, where only those layers are free. On the
22,583-cell netlist:

=================================  ================  ===============
Figure                             Kit's average RC  M6 and M7
=================================  ================  ===============
after design repair                -294.7 ps         -131.4 ps
after timing repair                +10.3 ps          +56.3 ps
at the global route trial          -244.1 ps         -111.0 ps
die above capacity at that trial   11.4%             8.8%
=================================  ================  ===============

Legalization moved the buffers that repair had put over the partitions by up
to 113 um, and the slack fell to -30.1 ps on the 22,843-cell netlist. A second
timing repair on the legal placement brought it to +88.3 ps, and the second
legalization moved nothing.

With the second repair in, at a placement density of 0.55, the global route
trial stopped with overflow, with 13.6% of the die above capacity
and 140% at the spine edge of partition 6. With one repair it had finished
at 8.3%. At 0.45 it finishes with both repairs, and 0.45 is now the
setting. A wider halo of 3 um on the spine side of the partitions also
finished, but left -244.2 ps at the trial, so it was not kept.

The check also found channels of 12.204 um east of partitions 1 and 5, over
the 12 um of the plan, because each column snapped on its own. The column
pitch now snaps down as a whole.

Failed or not checked
---------------------

- The run record ends as not checked, because the router reports
  ``u_reset_pipe.u_sync.stage1$_DFF_P_/D`` as an unconstrained end (the SDC
  bounds ``rst_n`` by a maximum delay alone).
- At the global route trial, which belongs to the next stage, the crossbar's
  allocation paths from the heads of the input FIFOs to the bank registers
  miss by up to 103.2 ps, and the spine edges of the partitions and the M6
  and M7 over them stay the most crowded places.
- The partitions are timed by views of their placement with ideal clocks, so
  flat timing, hold, the clock tree, the FF and TT corners and the shift mode
  were not checked. IR drop, detailed routing and DRC were not run.
