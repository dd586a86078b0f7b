Spares and decap
================

The figures below come from the main build of commit ``2a500ea``, the
layouts that ``make signoff --record`` signed off at both levels (the
flow at 4 threads, which repeats exactly). The plan of both features is in
Pilinite-SHR plan, section Spare cells and decoupling. The islands are
drawn over each floorplan in ``runs/shr_lane_spares.png`` and
``runs/shr_top_spares.png`` (``make runs/shr_lane_spares.png
runs/shr_top_spares.png``, from the final DEF): grey macros or partitions,
red spare cells, and a red circle of 30 um around the middle of each
island.

Spare cells
-----------

``make check-layout-lane check-layout-top`` counts the spares of the routed
levels, by kind and by island, and measures the largest straight distance
from a placed logic cell (buffers and hold delay cells aside) to the
nearest island that holds every kind.

==============================  ====================  ====================
Figure                          Partition             Top
==============================  ====================  ====================
islands, all complete           7 (i0 to i6)          21 (spine00 to
                                                      spine12, west0 to
                                                      west3, east0 to
                                                      east3)
spares an island                54                    23
spares in all                   378                   483
tie cells (TIELOx1)             70                    84
share of placed cells           1.0% of 37,879 logic  1.0% of 47,730 logic
                                cells                 cells of the top
spares used                     0                     0
spares not fixed                0                     0
farthest logic cell             24.3 um, to i5        27.2 um, to east0
==============================  ====================  ====================

Counts by kind, as the check printed them::

  partition: INVx1=28 INVx8=7 BUFx2=21 BUFx4=7 BUFx12f=7 NAND2x1=28 NAND3x1=14
    NOR2x1=28 NOR3x1=14 AND2x2=21 OR2x2=14 AOI21x1=21 AOI22x1=14 OAI21x1=21
    OAI22x1=14 AO21x1=21 AO22x1=21 OA21x2=14 XOR2x1=7 XNOR2x1=7 SDFHx1=35
    ICGx1=7 TIEHIx1=7
  top: INVx1=42 INVx8=21 BUFx2=21 BUFx12f=21 NAND2x1=42 NAND3x1=21 NOR2x1=42
    NOR3x1=21 AOI21x1=21 AOI22x1=21 OAI21x1=21 OAI22x1=21 AO22x1=21 AO221x1=21
    XOR2x1=21 XNOR2x1=21 SDFHx1=42 ICGx1=21 TIEHIx1=21

The farthest cells are ``u_bank_drain.g_entry[44].data[21]`` in the
partition and ``u_east_bay.g_bank[6].u_egress.g_entry[3].data[21]`` at the
top. The check was run once with an island left out
(``make check-layout-lane CHECK_DROP_ISLAND=i5``, on the routed partition of
``2a500ea``) and failed as it should; the script exited with 1 and make
stopped::

  removed 64 cells of island i5
  FAIL: farthest logic cell _46851_ is 59.3 um from island i4, at most 30.0 um

With the spares in, the partition's equivalence proof of our own (``make
equiv-lane``) ended EQUIVALENT, the scan shift of every chain passed with
the spare flops outside the chains, and sign-off's equivalence, LVS, DRC,
structure and both gate simulations passed at both levels
(``runs/signoff_shr_lane.rst``, ``runs/signoff_shr_top.rst``). Sign-off's
RTL check reports 11 of 21,376 partition compare points resting on random
cycles, where release 1.0 had 7: four in ``u_classify``, two in ``u_depth``
and five in ``u_fields``. No spare connects to their logic; the final
netlist around them changed with timing repair, and we did not find why
these points stay undecided.

Decap
-----

The route stage places decap after global routing and its repairs and
before detailed routing, first within 2 um of the clock tree's buffers and
gates, the bank pipelines or the crossbar and the macro or partition pins,
then in every gap of at least four sites. Fillers take what is left at the
finish stage.

===============================  ====================  ====================
Figure                           Partition             Top
===============================  ====================  ====================
decap cells                      20,841                64,368
decap area                       3,399.8 um2           15,344.4 um2
of them beside the priority      11,852 cells,         43,758 cells,
cells                            2,049.5 um2           10,026.1 um2
share of the free sites          88.9% of 262,286      96.2% of 1,094,213
filler cells after them          20,441                29,253
===============================  ====================  ====================

What the decap did was judged by running the route stage of both levels
again from the same tree-stage database with the decap placement left
out, in a scratch copy of the flow (not committed):

- Congestion: none. Decap is placed after global routing, and the DECAP
  cells block only M1, below the lowest routing layer, so the global routes
  and their overflow were the same, and the first pass of the detailed
  router found the same number of violations (3,668 in the partition,
  14,740 at the top) with and without decap.
- Setup and hold: the partition's routed setup slack at SS in the flow's own
  timing was +17.6 ps with decap and +18.0 ps without, and hold was the same;
  the top's figures were the same.
- DRC: none. Both levels routed to 0 violations either way, and sign-off's
  DRC of the routed levels with decap passed.
- Static drop: none. The kit's DECAP cells have no Liberty view, so sign-off's
  power and drop analysis does not see them: 0.66% and 0.69% in the
  partition and 1.20% and 1.09% at the top, as in release 1.0. Their
  capacitance is therefore not credited in any figure of ours.

No density of decap cost closure, so the full fill was kept. Whether the
decap holds the supply up during switching is not measured: our analyses are
static.

Figures that moved from release 1.0
-----------------------------------

Release 1.0 figures are those of its release run (fresh clone of
``98fd9ea``); release 1.1 figures are those of the main build of
``2a500ea``, both read from sign-off's reports. Slack is sign-off's, in its
own extraction, in the functional mode.

==============================  ===============  ===============
Partition                       Release 1.0      1.1
==============================  ===============  ===============
placed cells (sign-off count)   38,168           38,327
of them spares and ties         0                448
cell area                       5,752.0 um2      5,785.1 um2
power on the workload at TT     36.59 mW         36.56 mW
leakage at TT                   0.727 mW         0.712 mW
setup at SS                     +36.0 ps         +27.7 ps
setup at FF                     +203.6 ps        +201.0 ps
hold at SS                      +15.5 ps         +21.1 ps
hold at FF                      +8.1 ps          +9.3 ps
static drop VDD, VSS            0.662%, 0.687%   0.663%, 0.687%
wire length                     255,212 um       255,501 um
==============================  ===============  ===============

==============================  ===============  ===============
Top                             Release 1.0      1.1
==============================  ===============  ===============
cells after synthesis           22,878           23,299
placed cells (sign-off count)   48,417           48,297
of them spares and ties         0                567
cell area                       7,201.9 um2      7,238.9 um2
power on the workload at TT     310.81 mW        310.86 mW
setup at SS                     +19.3 ps         +57.4 ps
setup at FF                     +249.5 ps        +259.7 ps
hold at SS                      +24.8 ps         +17.0 ps
hold at FF                      +8.9 ps          +9.1 ps
static drop VDD, VSS            1.196%, 1.091%   1.195%, 1.090%
wire length                     866,687 um       881,109 um
==============================  ===============  ===============

The top's synthesis reads the partition's timing views, which changed with
the partition's layout, so the top was synthesized again and came out with
421 more cells from the same RTL. Without the spares, the partition has 289
fewer placed logic cells than in 1.0 and the top 687 fewer (counted from
the final DEF); timing repair took a different course on each level, and we
did not trace it cell by cell. The top's setup slack at SS gained 38 ps on
the path from ``egr_tready``; we did not trace which change gave it.

Flat timing across both levels (``make flat-timing``, Own checks of the
routed levels): setup +17.6 ps at SS (+18.8 in 1.0) and hold +8.4 ps at FF
(+8.2) in the functional mode, and every port within its budget.
