Timing closure of shr_top
=========================

This note covers three open items of the routed top: slews over the limit
on the scan enable tree, the clock balance between the partitions and the
top, and the hold miss read in flat timing. Every run started from the
layout recorded in "Clock tree, routing and GDS of shr_top" (third pass,
+52.7 ps of setup at SS and +7.4 ps of hold at FF) with the RTL of
``2b60c53``. The partition was rebuilt by the same commands and came out
byte for byte the same, so its layout, views and latency files are
unchanged. All figures below come from ``make route-top``, ``make gds-top``,
the project's own checks and ``signoff run signoff/shr_top.toml --only
slack,electrical`` on those layouts.

Scan enable tree
----------------

Sign-off read 78 pins over the slew limit in both modes at SS::

  fail slew/func/SS: 78 pins over; worst load_slew1/A 0.3676 ns (at most 0.32), _25179_/A1 0.3539 ns (at most 0.32)
  fail slew/shift/SS: 78 pins over; worst load_slew1/A 0.3676 ns (at most 0.32), _25179_/A1 0.3539 ns (at most 0.32)

67 of them are SE pins in the west bay and five more sit on buffers of the
same tree (``load_slew8``, ``rebuffer147``, ``rebuffer309``, ``rebuffer310``)
and on ``u_lane_0/scan_en``. The other six lie on one net, behind an INVx1
of the scan-mode reset bypass (``_24380_``) that drives ``load_slew1`` and
four OA222 gates over 70 um. The router read none of them, because both
``scan_en`` and ``scan_mode`` are held by case analysis in both modes, and
repair and the limit reports pass constant nets by. With the case analysis
lifted on the final layout, the router's own extraction gave 72 pins over
the limit.

Walking the tree showed how it was built. Global placement buffers the
enable on its own, as a chain: 1,015 buffers at global placement and 596 in
22 levels at the tree stage, widest net 70 loads. Timed free, the path from
the port to the slowest clock gate took 1.93 ns at SS.

What we tried, in order:

- Timing ``scan_en`` with the core scan ports' budget (500 ps against the
  mean clock arrival) and repairing at placement. The chain missed by up to
  1.7 ns at 9,535 ends, and timing repair resized 27,678 cells with 4,619
  threshold swaps to close them. Freeing ``scan_mode`` as well brought the
  scan-mode reset bypass into the core clock's paths: ends behind the reset
  missed by up to 91.5 ps at placement (``u_east_bay.bank_credit[4]``), and
  the raw ``rst_n`` path by 26.8 ps. Both were rejected.
- Design repair on a tree built by place. It downsized the upper buffers to
  BUFx2 and put BUFx2 repeaters in series, and the path to a west-bay clock
  gate grew from 681 to 913 ps. The tree's cells and nets are now kept from
  repair.
- Separate setup and hold arrivals for the enable. The second input delay
  replaced the first, hold at the SE pins then read from the clock's source
  and missed by 196.9 ps at FF, so one arrival at the mean clock arrival is
  used.

The fix has three parts:

- ``flow/scan_stitch.tcl`` takes the placement chain out after stitching
  and builds the enable as a tree by place, where the top's settings give
  ``scan_enable_tree``. The pins are halved along the longer side until a
  group holds at most 24 pins within 40 um (width plus height). Each group
  gets a BUFx6f at the member nearest its centre, and the buffers are
  grouped the same way, at most 8 a group with twice the span a level. The
  top's 9,546 pins came out as 517, 69, 14, 3 and 1 buffers in 5 levels, and
  the widest net holds 19 pins. Repair later put two buffers on the port's
  own net, which is not part of the kept tree.
- The top's layout stages time ``scan_en`` free (``free_test_inputs``),
  with an arrival at the mean clock arrival, so that the SE pins are timed
  within one core cycle and hold is repaired on the shift paths. The tree's
  cells and nets are dont_touch in those stages.
- ``scan_mode`` keeps its case analysis in timing and loses it around each
  design repair (``held_test_inputs``), so repair sizes the bypass nets
  without timing the bypass at 1 GHz.

The sign-off constraints are unchanged and hold both inputs in each mode.
The partition's settings name neither list, so its flow runs as before.

On the final layout, with ``scan_en`` free and extracted wires, the SE pins
have +104.9 ps of setup (the ``hclk`` registers, through the crossing's
maximum delay), +261.0 ps at the clock gates and +83.0 ps of hold at FF.
The worst shift path (QN to SI) holds by +9.6 ps at FF.

Clock balance at the partition pins
-----------------------------------

The clock report failed at SS before::

  FAIL: u_lane_2/clk: arrival 322.0, registers at 498.0 against the top's mean 465.9 (bound 30.0)
  FAIL: u_lane_2: 855 top port registers, arrival min 453.4, max 473.9, within 44.6 of the partition's 498.0 (bound 30.0)

The tree stage compared late arrivals, while the report and the port
budgets take the middle of early and late. The late figures put the top's
mean 35 ps after its middle and the partition pins 21 ps after theirs, so
the late comparison left the partitions about 13 ps behind. The loop then
added BUFx4 buffers of about 29 ps while the gap was over 8 ps, which
overshot by up to 21 ps. Routing moved the gap by less than 2 ps.

``flow/cts.tcl`` now compares middle arrivals at SS. It adds coarse
buffers until the pin is no longer early, then tries twelve sizes and
flavours of the buffer next to the pin (BUFx2 to BUFx6f, RVT and LVT) and
keeps the nearest, and it drops the last buffer where the shorter chain
comes nearer.

The first run with this change failed the report the other way, with the
partitions 29 to 48 ps early. The pin's arrival properties give the latest
and earliest over all loaded corners, so the middle mixed SS late with FF
early, and the stage aimed at a top mean of 388 ps where the SS report read
480 ps. The arrivals are now read from the SS report. The same run also
tried feeding late pins from higher up the tree, which never applied once
the arrivals were read right, and that code was taken out. At the tree
stage the pins now stand within 1 ps of the target::

  clock tree: u_lane_0/clk from 276.3 to 303.3 ps through BUFx2_ASAP7_75t_L, flops at 480.4 ps against 480.2 ps at the top
  clock tree: u_lane_5/clk from 268.5 to 304.0 ps through BUFx4_ASAP7_75t_R, flops at 481.1 ps against 480.2 ps at the top

The partition's mean latency is still taken from its latency file (late
arrival, no driving cell, 177.1 ps), which the partition's own clock report
reads as 176.0 ps (middle, with its driving cell). The difference of
1.1 ps was left as it is.

Flat timing
-----------

Before, read flat, ``egr_tdata[129]`` missed hold by 0.5 ps at FF in both
modes. Its budget counts from the mean clock arrival, which flat takes over
the partitions' flops too, and these came 22 to 32 ps after the top's. With
the partitions balanced the miss is gone, and no other change was needed.
The worst hold flat is now +4.2 ps at FF on ``ing_tdata[293]`` into the west
bay, an input path whose budget has a minimum of 0. Inside each copy the
figures equal the partition's own (+8.2 ps of hold at FF).

The partition's timing views are written from constraints without driving
cells: ``flow/abstract.tcl`` sets ``sdc_no_drivers`` before its
constraints are read, and the partition's I/O constraints skip
``set_driving_cell`` under that flag. This was read in the scripts, not
measured in the views. The top's I/O constraints have no such guard, which
matters once the top's own views are written. They were not changed here,
because that change reruns the whole top.

Results
-------

=========================================  =====================  =====================
Figure                                     Before                 After
=========================================  =====================  =====================
router, setup at SS                        +52.7 ps               +54.3 ps
router, hold at SS and FF                  +32.3 ps, +7.4 ps      +26.0 ps, +4.7 ps
router violations                          0                      0
sign-off slack, setup and hold             +49.5 ps, +10.4 ps     +55.0 ps, +7.2 ps
sign-off slew, func and shift at SS        78 pins, 78 pins       0, 0
sign-off slew at TT and FF, capacitance    0                      0
scan enable tree                           596 buffers in 22      604 in 5 levels and 2
                                           levels, 70 loads       on the port, 19 loads
partition flops against top mean, SS       +22.3 to +32.1 ps      -4.5 to +5.3 ps
top port registers off partitions, SS      up to 44.6 ps          up to 18.0 ps
top port registers off partitions, FF      up to 29.0 ps          up to 10.1 ps
flat, func, setup SS and hold FF           +30.1 ps, -0.5 ps      +30.5 ps, +4.2 ps
flat, shift, setup SS and hold FF          +8001 ps, -0.5 ps      +7960 ps, +4.2 ps
hold buffers, tree stage and routing       4,717 and 4,047        5,448 and 3,439
cell area                                  114,151 um2            114,297 um2
SLVT share                                 4.2%                   2.9%
=========================================  =====================  =====================

The sign-off run's electrical check fails only on the pending row for the
slews, under which nothing fails any more::

  fail pending/slew/*: nothing fails under the pending row shr_top:electrical:slew/*: remove the row

Fanout has no limit in Liberty or the constraints, which sign-off notes.
``make scan-top`` shifts through all 75 chains, ``make check-layout-top``
passes every rule, and the clock report and flat timing pass at SS and FF.

Not checked here
----------------

- Only slack and electrical of sign-off ran, not a whole run. The pending
  rows for the slews, the clock report and flat timing still stand and must
  go.
- The partition was not run through sign-off again, since its layout did
  not change.
- The top has no equivalence job, so the rebuilt enable tree is covered
  only by the scan shift check, which drives the enable high through every
  chain.
- The scan enable's arrival in the layout is a setting of the flow, not a
  requirement of the specification. Sign-off never times the enable.
