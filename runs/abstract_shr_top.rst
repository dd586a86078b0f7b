Timing views and LEF of shr_top
===============================

``make abstract-top`` writes the top's LEF and one Liberty view for each of
SS, TT and FF, each corner in a session of its own, from the routed and
extracted top. The run recorded here read the routed partition and top in the
build, whose stage hashes all matched the flow and RTL of commit
``b668bba``. Each session took about 6 seconds. The tools' own lines are in
``tools/logs/``.

Cause and fix
-------------

The view writer stopped at SS, because it leaves out every path exception
given with ``-through`` or ``-to`` and warns that the model may then be too
tight. Under the router's no-guess rule that warning ends the stage. In the
functional constraints of the top the exceptions with ``-to`` are the four
clock-crossing bounds: a 1,000 ps maximum delay that ignores clock latency
from ``hclk`` to ``clk`` and back, and a false hold path each way. The two
exceptions on ``rst_n`` have ``-from`` only and are kept.

A boundary model holds only arcs between ports and registers, and we found
that every port of the top is timed against its own budget's clock:

==========================  ===============  ==============================
Ports                       Budget clock     Arcs in the SS view
==========================  ===============  ==============================
1,250 inputs                ``clk``          setup and hold to ``clk``
51 inputs                   ``hclk``         setup and hold to ``hclk``
610 outputs                 ``clk``          clock to output from ``clk``
35 outputs                  ``hclk``         clock to output from ``hclk``
``rst_n``                   ``clk``          setup only
==========================  ===============  ==============================

No arc of the model crosses between the clocks, so the four exceptions have
nothing to act on. To confirm this we wrote the SS view again three times, in
scratch sessions outside the repository: with the four lines deleted, with
their bound cut to 700 ps, and with the clocks in asynchronous groups in
their place. All three views were byte for byte the same as the one written
with the exceptions. The view is therefore not tighter on their account.
``tools/views/abstract.tcl`` now lets the warning pass at the top only.
It is a hook of its own, which no layout stage hashes, and the partition's
views still stop on the warning.

The top's constraints set the input drivers with no switch to leave them
out, so the views read a copy of the functional constraints in
``build/shr_top/views/`` without the ``set_driving_cell`` line. The copy's
rule fails if any such line is left, which was seen on an unedited copy. The
views from the copy were byte for byte the same as views written from the
top's own constraints at all three corners, and the partition's SS view
written with its driver forced on also matched its own. We keep the copy so that the views
do not depend on that behaviour.

Results
-------

=============================  ====================  =================================
Figure                         Before                After
=============================  ====================  =================================
``make abstract-top``          stops at SS           three views and the LEF
Liberty pins                   none                  1,954 (LEF: the same and the
                                                     two supplies)
``clk`` mean late arrival      none                  455.6, 341.1, 275.4 ps at SS,
                                                     TT, FF (9,450 flops)
``hclk`` minimum period        none                  713.6 ps at SS (register paths:
                                                     713.5 ps)
``clk`` minimum period         none                  999.996, 793.1, 633.3 ps at SS,
                                                     TT, FF (register paths: 919.6
                                                     ps at SS)
=============================  ====================  =================================

What the model leaves out
-------------------------

- Every path between ``clk`` and ``hclk`` inside the top, with the four
  exceptions on them. These stay with the top's own constraints and the
  sign-off crossing check.
- Every path between registers inside the top and inside the partitions.
  The partitions enter only through their own views, as the top was timed.
- The shift mode. The views are written from the functional mode, where
  ``scan_en`` and ``scan_mode`` are held at 0, so both have no arcs. The scan
  ports carry only the functional arcs to the clock of their chain.
- ``ahb_haddr[1:0]`` and ``ahb_htrans[0]``, which are not read and have no
  arcs.
- The hold check on ``rst_n``, which is a false path. Its setup arc is the
  same with or without the 1,000 ps bound, so the bound's release of clock
  latency is not kept either.
- The input drivers, which the user of the view supplies.
- The mean clock arrival that the top's budgets count from. The view gives
  only the earliest and latest clock tree paths, and the mean stands in
  ``build/shr_top/shr_top_CORNER.latency`` beside it.
- Corner parasitics. ASAP7 has one set of extraction rules, so the TT and FF
  views are timed on the same SPEF as SS.

Misses and open points
----------------------

- The ``minimum_period`` of ``clk`` reads 999.996 ps at SS, where the same
  session reports 919.6 ps for the register paths and a worst setup slack of
  +58.4 ps, and the ``hclk`` figure agrees with its register paths. It did not
  move with the crossing exceptions gone, with ``hclk`` at 1,000 or 2,000 ps,
  or with the clocks in asynchronous groups. With ``clk`` at 1,200 ps it
  read 1,102.0 ps. We have not found its source, so a user of the view should
  take the top's period from the clock and not from this attribute.
- On the signed-off layouts (commit ``f0a0c59``) the attribute reads 998.2 ps
  at SS, 689.3 ps at TT and 549.1 ps at FF. In a session set up as the SS
  view's, the timer's minimum period report gave 911.2 ps for ``clk`` with
  register paths only, 975.1 ps with the port paths at their budgets, and
  797.1 ps for ``hclk``, which equals that view's ``hclk`` attribute. A
  partition view whose own ``clk`` minimum period was cut from 969.5 ps to
  900 ps left the top's figure at 998.2 ps, so it does not come from the
  partitions' period check either. The source is still open.
- The views were not timed against the top's layout, and no consumer has
  read them. Sign-off judges no view of the top.


Minimum period of clk
---------------------

The ``clk`` minimum period of the top's view is the period that the top's
register paths need when every output is loaded to the largest capacitance
the view allows. The view writer runs the load axis of each output pin's
tables up to that pin's ``max_capacitance``, and with no limit in the
constraints this is the limit of the cell that drives the pin (184.32 fF for
``BUFx4_ASAP7_75t_R``, at every corner). It then times the internal paths at
that load. Thirteen outputs share their net with a gate inside the top:
``ing_tready`` 0 and 2 to 7, ``egr_tlast`` 2, 3, 6 and 7, and ``egr_tvalid``
2 and 6. The worst of these paths starts at the register
``u_west_bay.ing_tready[3]``, runs through the buffers of the
``ing_tready[3]`` pin and goes on from the pin's net to the enable of a clock
gate of the west bay's skid buffer
(``u_west_bay.g_lane[3].u_skid.g_entry[0].u_gate.u_icg``). At the 4 fF of the
top's constraints it has 314.8 ps to spare. At 184.32 fF the last port buffer
takes 280.9 ps instead of 46.8 ps and 3.8 ps are left. No ``hclk`` output
shares its net, so the ``hclk`` figure equals its register paths.

We wrote the views again in ``build/shr_top/minperiod/`` as the Makefile
does (6 s and 0.8 GB a corner), and each was identical to the copied one
apart from its first line. Each test below changed one thing in a copy of the
view's constraints, or added one command after them, and wrote the SS view to
a scratch file.

==================================================================================  ==============
Change from the SS view's session                                                   ``clk`` figure
==================================================================================  ==============
none                                                                                998.2 ps
setup uncertainty 0 instead of 30 ps                                                968.2 ps
no derates                                                                          950.7 ps
clock period 1,100 or 1,200 ps                                                      998.2 ps
clock period 990 ps                                                                 990.0 ps
clock period 950 ps                                                                 950.0 ps
clock period 900 ps                                                                 911.2 ps
one group of ``clk`` port budgets cut by 80 or 100 ps, or the ``hclk`` ones by 200  998.2 ps
``hclk`` at 2,000 or 3,000 ps, or the crossing exceptions deleted                   998.2 ps
partition view without its minimum period, pulse width or clock tree delays         998.2 ps
partition view with 50 ps on every setup, hold or clock to output arc               998.2 ps
``set_load`` 20 fF on the outputs                                                   998.2 ps
setup checks of two clock gates in the west bay doubled                             999.996 ps
false path from the ``u_west_bay.ing_tready`` registers                             911.2 ps
``set_max_capacitance`` 46.08 fF on the outputs                                     998.2 ps
``set_max_capacitance`` 184.32 fF on the design                                     998.2 ps
``set_max_capacitance`` 160 fF on the design                                        955.3 ps
``set_max_capacitance`` 92.16 fF on the design                                      911.2 ps
==================================================================================  ==============

The writer never gives these paths more than the clock period. When they
need more, it writes the period less 0.004 ps, or the register figure at the
timed load where that is larger. This fits the earlier layout's readings of
999.996 ps at a 1,000 ps clock and 1,102.0 ps at 1,200 ps. The figure holds
no share of the period. The uncertainty is counted once and the derates as
the timer applies them. A capacitance limit on the output ports is not read,
but one on the design is, and it caps the outputs' ``max_capacitance``.

The timer agrees once the outputs carry the same load. Its register figure
with ``set_load`` on every output is:

=========  ==========  ==========  ==========  ============
Corner     View        4 fF        184.32 fF   View, 92.16
                                               fF limit
=========  ==========  ==========  ==========  ============
SS         998.2 ps    911.2 ps    996.2 ps    911.2 ps
TT         689.3 ps    657.6 ps    698.2 ps    657.6 ps
FF         549.1 ps    514.0 ps    557.4 ps    514.0 ps
=========  ==========  ==========  ==========  ============

At 184.32 fF the timer's worst register path is the one named above::

    u_west_bay.g_lane[3].u_skid.g_entry[0].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1220.16 1216.33    3.83 (MET)
    187.98  774.86  280.89 1000.56 ^ port_buffer10698/Y (BUFx4_ASAP7_75t_R)

The figure is therefore correct for the load range that the view states, and
we left the view as it is. A design load limit in the view's constraints
would bring the figure down to the register paths, but it would also narrow
the load axis of every output table and hand the integrator a load limit
that no budget of ours defines. The cause in the layout is that these 13
pins are not isolated from the logic that reads them, and the next routed
top should have each of them driven by a buffer of its own. The attribute
also leaves out the port paths at their budgets (975.1 ps at SS), the
partitions' own minimum period (969.5 ps) and every path between the clocks.
The partition's figure of 969.5 ps equals its register paths, with or
without a 92.16 fF limit.

We did not find the exact load and slew at which the writer times these
paths. Its figure differs from the timer's at 184.32 fF by 2.1 ps at SS and
by 8.8 and 8.3 ps at TT and FF. No layout with isolated port nets was built,
and the chip's loads on the 13 pins are not known.

On the layouts with spares and decap (main build of ``2a500ea``) the top's
view reads 983.2 ps at SS, 700.1 ps at TT and 551.9 ps at FF for ``clk`` and
793.9 ps at SS for ``hclk``. The table above was not measured again there.
The same 13 top outputs still share their nets with logic inside the top.

The partition's view now shows the same effect. Its ``clk`` minimum period
is 999.996 ps at SS (969.5 ps in 1.0), 846.5 ps at TT (766.7) and 684.9 ps
at FF (668.9). Nine partition outputs share the net of their BUFx4 port
buffer with logic inside the partition, where 1.0 had four: ``scan_out`` 0
to 5, each behind the last flop of its chain, and ``xout_len`` 1 to 3 (read
from the final DEF: the port buffer's output net has other cell inputs on
it, a timing repair buffer among them on ``scan_out[2]``). We did not trace
which stage put them there. We wrote the SS view
again in a scratch folder, from a wrapper that sources the partition's
functional constraints and adds one line, with the view stage of the
Makefile:

==================================================  ===============
Change from the SS view's session                   ``clk`` figure
==================================================  ===============
none                                                999.996 ps, the
                                                    same view
``set_max_capacitance`` 92.16 fF on the design      999.996 ps
clock period 1,200 ps                               1,199.995 ps
clock period 1,200 ps, ``set_max_capacitance`` 20   982.5 ps
fF on the design
==================================================  ===============

So at the outputs' 184.32 fF limit some register path of the partition
through a shared output net needs more than 1,200 ps, and the writer writes
the period less 0.004 ps. With the outputs' loads capped at 20 fF the figure
falls to 982.5 ps, the register paths (the partition's worst setup path in
flat timing has +17.6 ps). The top's sign-off reads this attribute as the
partition's minimum period and passes it by 0.004 ps at SS; inside the top
these outputs drive the top's own short nets, not 184 fF. We did not find
which path sets the figure, and the partition's port buffers are not
isolated either; both levels need a buffer of its own on each such port.
