Port isolation
==============

Release 1.3 drives every output port of ``shr_lane`` and ``shr_top`` from a
buffer of its own, and every input port's net holds the port and one
buffer. The layouts below were built from ``rtl/`` with the flow of the
commits that add the port rule and the port buffers, in the main build on
2026-12-24. The release run repeats them (``runs/release_1_3.rst``).

Cause
-----

Each level's timing view gives a ``clk`` minimum period, which the view
writer takes from the register paths with every output loaded to the
capacitance limit of its driver (184.32 fF for ``BUFx4_ASAP7_75t_R``). In
release 1.2 the partition's view read 999.996 ps at SS and the top's
983.2 ps, because register paths ran through the nets of output ports:

- The flow put each port's buffer on the port net with ``insert_buffer
  -net``, which moves every load of the net behind the buffer. Where the
  RTL reads one of its own outputs (``xout_len`` 1 to 3 in the partition,
  ``ing_tready``, ``egr_tlast`` and ``egr_tvalid`` at the top), or a scan
  chain ends on a flop that also feeds logic (``scan_out`` 0 to 5), that
  logic stayed on the port's net.
- The buffering accepted any buffer or inverter as the port's driver.
  Synthesis drives most outputs from a flop through an ``INVx1``, which then
  drove the pin alone, and placement had put buffers on some top inputs
  up to 160 um from their pins.

We timed the 1.2 layouts in a scratch session with the view's constraints
and 184.32 fF on every output, from every register to every register and
clock gate enable:

=====  ==========  ==================================================  ============
Level  Corner      Worst path                                          Period
=====  ==========  ==================================================  ============
lane   SS          ``u_depth.out_data[16]`` through ``port_buffer160``  1,326.5 ps,
                   (the ``scan_out[2]`` net) to                        view
                   ``u_fields.u_key_queue.g_entry[0].stored[18]``      999.996 ps
lane   TT          the same path                                       849.1 ps,
                                                                       view 846.5
lane   FF          ``u_trie.u_macro`` to itself                        684.9 ps,
                                                                       view 684.9
top    SS          ``u_west_bay.ing_tready[6]`` through its port       991.1 ps,
                   buffer to ``u_west_bay.g_lane[6].u_skid.g_entry     view 983.2
                   [1].u_gate.u_icg/ENA``
top    TT          the same path                                       705.9 ps,
                                                                       view 700.1
top    FF          the same path                                       557.0 ps,
                                                                       view 551.9
=====  ==========  ==================================================  ============

The writer never writes more than the period, so the partition's view gave
999.996 ps for a path that needs 1,326.5 ps at that load. The top's figures
differ from the writer's by 6 to 8 ps, as in ``runs/abstract_shr_top.rst``.

Fix
---

- ``flow/port_buffers.tcl`` gives every port a ``BUFx4`` named
  ``port_buffer_N`` at its pin. The port keeps its net and name, and every
  other pin of that net moves to a new net behind the buffer. Only these
  buffers count, so a port driven by an inverter or by a distant buffer
  gets one too. The clock ports are left to the tree, and an input that
  nothing reads keeps no buffer.
- The buffers are made at the end of scan stitching, the last step that
  joins port nets, and the buffers and port nets are kept by
  ``dont_touch`` in every later stage. Detailed placement, the tree and
  routing stop if any port net holds another load after their repairs, so
  nothing is mended afterwards.
- The layout check lists every port net with another load or driver, or
  whose driver or only load is not a buffer, and fails on any. It fails
  on the 1.2 layouts and passes on 1.3:

  ========================  ==================================  ===========
  Layout                    Port nets that fail                 Shared with
                                                                logic
  ========================  ==================================  ===========
  partition, 1.2            101 of 490                          9
  top, 1.2 (ECO layout)     54 of 1,951, and 3 inputs unread    13
  partition, 1.3            0 of 490                            0
  top, 1.3                  0 of 1,951, and 3 inputs unread     0
  ========================  ==================================  ===========

  The unread inputs are ``ahb_haddr`` 0 and 1 and ``ahb_htrans[0]``. No
  port needed an exception. The clock ports pass the rule too, since each
  one's net holds the tree's root buffer alone.

- With the ports isolated the partition's register paths set its figure,
  and at +15.5 ps of routed setup slack that gave 984.5 ps. The partition's
  repair from the tree on now aims at 30 ps of setup slack, which gave
  +60.0 ps routed. The top's egress inputs then met their clock gates
  24.3 ps inside the period, because the hold buffers of the egress flops
  sit on the port buffer's output net ahead of the gates' enables, so the
  top's repair aims at 40 ps, which gave +54.3 ps. With the pins held to
their 1.2 places (below) the routed top has +42.9 ps.

Three faults were met on the way, each mended in the flow:

- Routing left a knot at a memory pin of the partition (a short and two
  spacing markers on M4 next to ``u_levels.u_macro``). The routing stage now
  routes the signal nets of any marker once more from new guides, which
  cleared it.
- A second timing repair after the tree left a hold buffer 10 ps over the
  slew limit. Design repair now follows it.
- The far top buffers mentioned above broke the slew limit on 13 input
  nets once their nets were held by ``dont_touch``.
- On the rebuilt netlist the pin placer moved 1,769 of the top's 1,954
  signal pins, which ``make footprint`` against the 1.2 release run found.
  The top's floorplan now makes every pin from ``flow/shr_top.pins``, the
  pins of the 1.2 routed top, and ``make check-pins-top`` holds the routed
  pins to that list. The partition's pins came out as in 1.2.

Results
-------

=============================================  ==============  ==============
Figure                                         1.2             1.3
=============================================  ==============  ==============
partition view, ``clk`` minimum period, SS     999.996 ps      940.2 ps
partition view, TT                             846.5 ps        755.5 ps
partition view, FF                             684.9 ps        667.2 ps
top view, ``clk`` minimum period, SS           983.2 ps        903.3 ps
top view, TT                                   700.1 ps        654.2 ps
top view, FF                                   551.9 ps        511.5 ps
top view, ``hclk`` minimum period, SS          794.0 ps        761.2 ps
top's sign-off margin on the partition view's  0.004 ps        59.8 ps
minimum period at SS
port buffers of their own (partition, top)    none            489 and 1,949
=============================================  ==============  ==============

Each 1.3 figure is the period less the slack of the register path that
``flow/abstract.tcl`` reports beside the view:

=====  ======  ============================================================
Level  Corner  Path
=====  ======  ============================================================
lane   SS      ``u_string.open_array[0]`` to ``u_depth.depth_carry[2]``,
               +60.0 ps
lane   TT      ``u_trie.u_macro`` to itself, +244.5 ps
lane   FF      ``u_trie.u_macro`` to itself, +332.8 ps
top    SS      ``u_xbar.g_lane[3].u_input.head_valid`` to the clock gate
               enable of ``u_xbar.g_lane[4].u_input.u_head_gate``, +96.7 ps
top    TT      the same path, +345.8 ps
top    FF      the same path, +488.5 ps
=====  ======  ============================================================

At TT and FF the partition's figure comes from the memory's own read path,
whose view is typical only, so those two figures are estimates.

The isolation and the margins cost the partition 125 um2 of logic cell area
(5,778.5 to 5,903.7 um2, 2.2%) and raised its SLVT share from 9.7% to
21.7%. Its sign-off hold at FF fell from +9.3 to +7.8 ps. The worst hold
path is now a scan path (``u_stack.top[37]`` to
``u_stack.g_frame[1].stored[25]``), whose launching flop setup repair
made SLVT, with its faster clock to output. The top's SLVT share went from
6.9% to 6.4%.

Not checked
-----------

- The writer's own load and slew for the register paths were not read, and
  the figures above agree with the period less the reported slack to
  0.2 ps.
- The chip's loads on the ports are not known. The figures hold for any
  load up to the limit, because no register path now sees a port's load.
