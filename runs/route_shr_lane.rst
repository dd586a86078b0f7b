Clock tree, routing and GDS of shr_lane
=======================================

This run took the placed partition (``6_place.def`` of the present netlist,
with eight scan chains) through ``cts``, ``route`` and ``finish``, merged the
GDS with ``flow/gds.py`` and drew ``shr_lane_route.png`` beside this note. The
layout is in ``build/route/``. Every stage loads SS and FF in one session
(``flow/corners.tcl``), repairs setup at SS and hold at both corners, and
names the corner in every timing command.

.. image:: shr_lane_route.png

Clock tree
----------

The tree is built from LVT buffers (BUFx16f at the root, BUFx4 to BUFx12f
below) with a skew bound of 30 ps and a slew aim of 60 ps. It holds 287
buffers for 6,850 sinks in five levels, with 176 to 208 ps of insertion at
SS before repair. The seven memory clock pins are taken off ``clk`` before
the tree is built. Each is then driven by its own BUFx16f from the nearest
net that feeds ungated leaf buffers, so no memory is clocked behind a clock
gate.

After the tree, the SDC is read again with ``clock_tree_built`` set, so the
port budgets count from the mean arrival of the tree. The first line below is
from before repair::

  after the tree: setup -6.8 ps at SS, hold -7.3 ps at SS, -39.6 ps at FF
  clock tree at SS: setup 15.2 ps, hold 11.1 ps
  clock tree at FF: setup 195.1 ps, hold 10.0 ps
  scan enable: 348 buffers in 10 levels, widest net 69 loads, 6944 enable pins
  threshold R: 21778 cells (66.1%)
  threshold L: 6806 cells (20.7%)
  threshold SL: 4342 cells (13.2%)

Hold repair added 1,811 buffers. ``scan_en`` has its buffer tree.

Memory clock pins
-----------------

The channels in which the memory pins lie have no rows, so the nearest site
is up to 33 um from a clock pin, and each pin loads 25 fF. We tried three
ways of hanging the pins on the register tree, before the port buffers below
were added. All figures are at SS with wires estimated from the placement:

===============================  ==============  ==============  ===========
Figure                           Nearest leaf    One buffer a    One buffer
                                 net, no buffer  memory (BUFx8)  a pin
===============================  ==============  ==============  ===========
latency at ``u_tail/rclk``       357 ps          297 ps          266 ps
slew at ``u_tail/wclk``          over 320 ps     152 ps          54 ps
hold buffers after repair        2,367           2,131           2,109
===============================  ==============  ==============  ===========

The memories are still clocked about 60 to 100 ps after most flops, because
their buffers add a stage to the tree and sit at the end of a long wire.

Port buffers
------------

The first sign-off trial failed ``port_buffers`` on 17 ports
(``egr_credit``, ``ing_tvalid``, ``sch_addr[0]`` and others) that met logic
with no buffer between. A second try buffered only the ports that met
anything but a buffer, an inverter or a flop (27 ports). It still failed on
14 ports, such as ``sch_addr[0]``, that drive a single flop, because a flop
does not count as a buffer there. The clock tree stage now puts a BUFx4 under
dont_touch on every port whose net reaches anything but a buffer or an
inverter, which is 344 ports on the present netlist. Timing repair would
otherwise remove them again.

Routing
-------

Global routing on M2 to M5 ended with no overflow, at 23.1% of the
resources and 118% of what detailed routing can fill in the tightest gcell
(at the north end of the ``u_value_even`` pin channel). Setup read -67.6 ps
on global routes and +15.3 ps after repair. Detailed routing ended with no
violation. The routed partition has 214,898 um of wire and 358,496 vias.

Results
-------

Timing is on extracted parasitics (the platform's rules) in the functional
mode:

=====================================  ==================  =================
Figure                                 Without port        Final
                                       buffers
=====================================  ==================  =================
setup at SS                            +28.8 ps            +23.7 ps
hold at SS                             +13.4 ps            +20.0 ps
hold at FF                             +9.5 ps             +9.3 ps
slew, capacitance and fanout misses    0                   0
router violations after fill           0                   0
wiring faults by metal alone           0                   0
cell area                              7,775 um2 (61%)     7,820 um2 (61%)
=====================================  ==================  =================

The sign-off trial (``--only slack,electrical,routing`` on a private copy of
the configuration) gave:

=====================  =====================  =====================
Group                  Without port buffers   Final layout
=====================  =====================  =====================
routing                pass, 6 of 6           pass, 6 of 6
electrical             fail, 12 of 13         pass, 13 of 13
slack                  pass, 36 of 36         pass, 36 of 36
setup slack            +38.0 ps               +32.5 ps
hold slack             +6.2 ps                +9.0 ps
=====================  =====================  =====================

The second try at the port buffers also broke the slew limit of 320 ps on
eight nets at SS in both modes, by up to 1.3 ps by the sign-off extraction,
where the router had read them just under it. Design repair on global routes
now keeps 3% of the slew limit in hand.

Failed or not checked
---------------------

- The flow times the functional mode only. The shift mode was timed by the
  sign-off trial, which passed it. Hold on the scan inputs is repaired in
  the functional mode, where the timer still checks them.
- The memories have no GDS. They are left as empty cells in
  ``9_final.gds``, so drc and lvs see them only as black boxes.
- The technology LEF gives M5 density bounds that no step of the flow holds,
  and no metal fill is made. Density is not checked.
- Each corner's SPEF holds the same extraction, because ASAP7 has one set of
  rules.
- Equivalence of ``9_final.v``, IR drop, drc, lvs and the full sign-off run
  were not run. The timing views were not written again from the routed
  partition, so the top still reads views without a clock tree.
- The top was not taken through these stages.
