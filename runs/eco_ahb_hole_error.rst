ECO: unmapped register addresses answer ERROR
=============================================

Up to release 1.1 the register block answered a transfer to an offset
outside its map with OKAY, read zero and ignored the write. A driver that
computed a wrong offset saw no bus error and read a plausible zero. From
release 1.2 such a transfer (offset 0x01C, and 0x040 to 0xFFC) ends with
the two-cycle ERROR and has no effect (Pilinite-SHR interface
specification, section Registers). We made the change in the RTL, and in
the top's routed 1.1 layout as a metal-only ECO on spares. The partition is
not touched.

The change
----------

In ``ahb_regs`` the state machine's idle branch went to ``ERROR_FIRST`` on
an address phase whose size was not a word. It now also goes there when the
word address is not listed::

  assign listed = (ahb_haddr[11:2] <= STATUS_ADDRESS) | (ahb_haddr[11:5] == 7'd1);
  ...
  if (address_phase && !(word_size && listed))

The write enable is left as it was. A write to an unlisted offset still
raises it, but no register decodes that address, so it has no effect. The
patch is ``eco/ahb_hole_error.patch``.

Tests
-----

``test=registers`` gained reads and writes of 0x01C, 0x040, 0x7A0 and
0xFFC, a walk of the first 32 words and of each address bit alone set and
alone clear (the bench's commit message says 64 words, which was an earlier
draft), unlisted transfers back to back with a CONFIG write, a COMMAND
and each other, unlisted transfers held behind commands in flight, and an
unlisted write cut by ``hresetn`` in its address phase and in each cycle of
its ERROR. The old case that expected OKAY and zero at unlisted offsets now
expects ERROR. The reference model gained the register map
(``model/registers.py``).

On the 1.1 RTL (``signoff run signoff/shr_top.toml --only
lock,design,bench`` on the tree before the RTL commit) the run failed as
expected, and the other seven runs passed::

  FAIL  bench        11 of 12 items passed, 135 s
          fail run/test=registers: BENCH FAIL registers: read of unlisted 01c ended with OKAY (cycle 392)

Verilator, built as sign-off builds it, and the four-state simulator gave
the same first failure on the 1.1 RTL. On the new RTL all eight runs passed
in both, and the other seven runs gave the same cycle counts as on 1.1. The
``registers`` run grew from 2,883 to 3,738 ``clk`` cycles (3.35 G
instructions against 2.55 G). The registers run also failed, as it should,
on copies of the RTL that answer ERROR at the SKIPPED registers, that
answer ERROR to reads only, and that drop the transfer after an ERROR.
Sign-off's gate simulation ran the same bench on the resynthesis and on the
ECO netlist in the release run (section Sign-off).

Mapping onto spares
-------------------

The state machine's next state reads ``word_size`` at three pins, two on
the AO221 ``_37096_`` and one on the OA211 ``_37101_``. The new RTL is the
old one with ``word_size`` replaced by ``word_size && listed`` in that
cone, so the fix drives those three pins from a new net
``eco_word_listed``. The write enable's AND5 ``_37713_`` keeps
``word_size``. The address bits come from the buffered copies that the
layout already had near the block (``net23`` to ``net32`` for
``ahb_haddr[10:2]`` and ``[11]``), and ``word_size`` from ``net9134``.

The layout check gave spine04 as the nearest complete island to the three
state flops (19.2 to 19.8 um, against 30.1 um for spine05)::

  CHECK_NEAREST='u_ahb_regs.state*' make check-layout-top TOP_FINAL_DIR=build/shr_top TOP_FINAL=9_final ECO=

=============================  ==============================================  =====================
Spare                          Gate                                            Output net
=============================  ==============================================  =====================
``spare_spine04_NOR3x1_0``     ``ahb_haddr[11:9]`` all zero                    ``eco_upper_zero``
``spare_spine04_NOR2x1_0``     ``ahb_haddr[8:7]`` both zero                    ``eco_middle_zero``
``spare_spine04_NAND3x1_0``    ``ahb_haddr[4:2]`` not 7                        ``eco_not_word7``
``spare_spine04_OAI21x1_0``    not ((``ahb_haddr[5]`` or not 7) and            ``eco_low_unlisted``
                               upper zero)
``spare_spine04_NOR2x1_1``     ``ahb_haddr[6]`` zero and not the above         ``eco_lower_listed``
``spare_spine04_NAND2x1_0``    not listed                                      ``eco_unlisted``
``spare_spine04_INVx1_0``      not ``word_size``                               ``eco_word_size_n``
``spare_spine04_AOI21x1_0``    ``word_size`` and listed (A1 and A2 joined)     ``eco_word_listed``
=============================  ==============================================  =====================

No register is needed, so no flop or clock gate joined the clock tree. The
connections are ``eco/ahb_hole_error.edits``.

ECO stage
---------

``make eco-top`` rebuilt the base, checked its DEF, netlist and SPEF
against the 1.1 release run's sums (all four OK; a copy with one state flop
moved by 54 nm failed on ``9_final.def``), and ran ``flow/eco.tcl``. The
first run stopped at once on ODB-0370, because ``dont_touch`` also bars a
change of a spare's connections, so the stage now lifts it from what the
edits name. The second run took 15 s::

  eco: 52 edits, 21 nets touched
  [INFO DRT-0199]   Number of violations = 29.   (first pass)
  [INFO DRT-0199]   Number of violations = 0.    (third pass)
  [INFO DRT-9903] check_drc: 0 violations.
  eco at SS: setup 53.0 ps, hold 16.6 ps
  eco at FF: setup 59.2 ps, hold 9.4 ps

The router's own figures equal the base's finish stage, since no worst
path runs near the change. Through the new logic setup has 711.4 ps and
hold 97.3 ps. ``scripts/eco_nets.py`` found 8 nets added, 13 with changed
pins (the ten address copies, ``net9134`` and two tie nets), none removed,
and 25 others moved by the router to make room (``build/eco/shr_top/nets.txt``),
none of them a clock net. Sign-off counted the same 46 as ``nets_rerouted``.
No DRT-1231 was met.

.. image:: shr_top_eco.png
   :width: 600

The 21 nets whose pins changed, drawn over the base layout, with the eight
spares in yellow at the foot of the picture.

The unchanged base
------------------

- ``frozen`` kept ports, pins, pin order, outline, placement, base layers
  and the clock tree with 0 changes, and gave ``cells_added``,
  ``cells_removed``, ``cells_resized`` and ``cells_moved`` of 0. A trial
  with ``frozen.layers = ["M1"]`` failed on 25 nets, one for each new
  ``VIA12``, since a via counts on its bottom layer too.
- ``scripts/eco_base.py`` found every layer below V1, and V7 to M9, equal
  in the base and ECO GDS, partitions included. With one M1 rail widened
  by 1 nm it failed on layer 19/0.
- ``scripts/eco_places.py`` found components, pins, rows, outline and
  special nets equal. With one cell moved by a site, and with one supply
  stripe moved, it failed.
- The layout check passed in its ECO mode: the 8 spares in use are those
  the edits name, and island spine04 lost exactly one INVx1, one NAND2x1,
  two NOR2x1, and its NAND3x1, NOR3x1, AOI21x1 and OAI21x1. With a
  misnamed spare in the edits it failed.
- The partition's files are those of 1.1: the release run rebuilt its DEF,
  netlist, SPEF, LEF and Liberty with the same sums as 1.1's.

The hand-off's top LEF equals the base's. Its netlist, SPEF and Liberty
are the ECO's. The Liberty tables differ from the base's in many small
values, for example a table index taken from an AHB input's pin
capacitance (17.6484 to 17.6457 fF). We did not go through the differences
one by one.

Figures
-------

Sign-off figures are from the 1.1 and 1.2 release runs; flat figures from
``make flat-timing`` on the base and on the ECO.

======================================  ===================  ==================
Figure                                  1.1 base             1.2 ECO
======================================  ===================  ==================
sign-off setup at SS (func)             +57.4 ps             +55.1 ps
sign-off hold at SS / FF (func)         +17.0 / +9.1 ps      +17.0 / +9.1 ps
flat ``clk`` setup at SS / FF           +17.6 / +255.8 ps    +17.6 / +255.6 ps
flat ``clk`` hold at SS / FF            +16.6 / +8.4 ps      +16.6 / +9.4 ps
flat ``hclk`` setup at SS / FF          +551.9 / +880.1 ps   +551.8 / +880.1 ps
flat ``hclk`` hold at SS / FF           +23.4 / +9.9 ps      +23.4 / +9.9 ps
``ahb_haddr`` setup at SS / FF          +714.1 / +1008.6 ps  +690.5 / +991.7 ps
``ahb_haddr`` hold at SS / FF           +77.1 / +34.7 ps     +97.7 / +45.8 ps
``ahb_hsize`` setup at SS / FF          +833.6 / +1055.9 ps  +710.5 / +995.0 ps
``ahb_hwdata`` hold at FF               +26.6 ps             +26.6 ps
``ahb_hrdata`` setup at SS              +471.4 ps            +470.3 ps
``ahb_hresp`` setup at SS / hold at FF  +950.3 / +96.2 ps    +951.3 / +96.2 ps
DRC (sign-off deck, router)             0, 0                 0, 0
static drop VDD / VSS                   1.20 / 1.09 %        1.20 / 1.09 %
power on the workload at TT             310.9 mW             310.9 mW
======================================  ===================  ==================

Sign-off's setup at SS moved by 2.3 ps on the same path
(``egr_tready[6]`` to an east-bay clock gate). The port budget counts from a
reference register at the mean clock arrival, and sign-off's pick moved from
``u_status_bridge.skipped[3][7]`` (486.3 ps) to an east-bay register at
488.6 ps. The flat ``clk`` hold at FF rose by 1 ps on an east-bay path,
far from the change, and we did not trace why. The ``ahb_haddr`` and
``ahb_hsize`` paths now run through the new gates.

DRC windows
-----------

Sign-off's DRC deck ran on 297 of the die's 1484 windows.
``make eco-windows-top`` found wiring of all 46 changed nets in sampled
windows. The spares of island spine04 lie in windows 35 and 53, and the
state flops and the address buffers in windows 94 and 30. A window holds a
net when some routed point of it lies inside, so parts of long nets lie
outside every sampled window. The router's ``check_drc`` covered the whole
die.

Not checked
-----------

- After the ECO, island spine04 lacks five kinds, and the farthest logic
  cell is 40.9 um from a complete island (``_32526_``, to spine03), over the
  plan's 30 um. The layout check gives this as a figure on an ECO layout
  and does not judge it. A later fix near the register block takes its
  NOR3, NAND3, AOI21 and OAI21 from spine03 or spine05.
- The new gates are not in a scan chain, as no spare is. They are
  combinational between scanned flops, so scan still controls and observes
  them.
- The DRC deck sampled windows only (above).
- The bench walks 32 of the 1,024 word addresses and each address bit
  alone. Its map is written apart from the model's and not compared with
  it. In the ``hresetn`` cases "no effect" shows only as registers that the
  reset clears anyway. Read data during an ERROR, and a transfer of another
  size held behind a command, are not checked.
- The sign-off mutant draw on the new RTL drew no mutant in the new decode
  (29 of 30 and 20 of 20 caught, the same survivor 21 as in 1.1).
