Power recovery
==============

Pilinite-SHR draws 314.0 mW on the sign-off workload at 1.0 GHz: eight
copies of ``shr_lane`` at 36.9 mW each and 19.0 mW in ``shr_top`` itself.
Release 1.4 must bring the block to 282.6 mW or less, and each partition to
33.2 mW or less.

Breakdown of release 1.3
------------------------

Every figure below comes from the 1.3 release layouts, commit ``9fe270c``,
in a build folder of that release. The sign-off power group ran once for
each level, the lane first::

  signoff run signoff/shr_lane.toml --only power -j 4 --out build/power_1_3/lane
  signoff run signoff/shr_top.toml --only power -j 3 --out build/power_1_3/top

Both passed (lane 3 of 3 items in 448 s, top 4 of 4 in 318 s). The
workload is 23,334.675 ns of ``test=workload`` with clk at 1 ns, simulated
without cell delays, so glitch power is left out. The rest was made from
those two folders by the scripts, run from the project's root::

  POWER_RUN=build/power_1_3/lane POWER_TABLES=build/power_1_3/tables/lane \
    openroad -no_init -threads 1 -exit scripts/power_breakdown.tcl
  (the same with POWER_CLOCK_ONLY=1, and for top)
  DESIGN=shr_lane POWER_RUN=build/power_1_3/lane POWER_TABLES=build/power_1_3/tables/lane \
    openroad -no_init -threads 1 -exit scripts/leakage_ss.tcl
  (the same for shr_top)
  python3 scripts/power_breakdown.py build/power_1_3 --json build/power_1_3/tables/breakdown.json

``scripts/power_breakdown.tcl`` repeats the sign-off power session (same
libraries, database, parasitics, port loads and activity, read from the
run's ``power/power.tcl``), writes the power of every instance and traces
each clock pin back through buffers to a clock gate or a port. With
``POWER_CLOCK_ONLY=1`` it gives every pin of the registers, clock gates and
macros a toggle rate of zero, except the clock pins, before the activity is
applied. The internal power left at those cells is what the clock edges
alone charge. ``scripts/power_breakdown.py`` checks that its own session
totals agree with the sign-off run's ``instances.tsv`` to 0.1% and that
``power_mw`` equals that sum plus the fixed macro powers, then forms the
tables. Each script stops with exit code 1 on a missing input or an
unparsed line. Both failures were seen once: a line of ``instances.tsv``
replaced by ``u_garbled BUFx2_ASAP7_75t_R not-a-number``, then a deleted
``clock_paths.tsv``. The Tcl script stopped the same way with
``POWER_RUN`` pointing at a folder that does not exist.

Sign-off figures
~~~~~~~~~~~~~~~~

======================  ==============  ===========
figure (mW)             ``shr_lane``    ``shr_top``
======================  ==============  ===========
internal                25.202          9.933
switching               3.199           8.990
leakage (TT)            0.773           0.068
clock                   2.096           3.393
sequential              5.132           5.617
combinational           2.365           9.981
macro                   27.281          0.000
power_mw                36.875          18.991
======================  ==============  ===========

The partition's ``power_mw`` is the sum of its ``instances.tsv`` (29.175 mW)
plus 7.7 mW of fixed macro power from ``[power.macro_mw]`` (three
``fakeram_256x64`` at 2.0, one ``fakeregfile_128x64`` at 1.2 and one
``fakeregfile_32x46`` at 0.5). Its macro group (27.281 mW) is that 7.7 mW
and 19.581 mW of Liberty internal power at the macros, of which 18.830 mW is
their clock pins.

The top's ``power_mw`` is already the top's own power. Its run noted that
the power of ``shr_lane`` is only what Liberty and ``power.macro_mw``
state, and the eight ``u_lane_*`` rows of its ``instances.tsv`` are zero.
The top takes a partition's power from an earlier run on the same GDS, and
the power-only run of the lane does not read the GDS, so it was not taken.
The block is therefore 18.991 + 8 x 36.875 = 313.990 mW, and the top's own
share is 18.991 mW (6.0%).

Clock power
~~~~~~~~~~~

=============================================  ============  ===========
part (mW)                                      ``shr_lane``  ``shr_top``
=============================================  ============  ===========
tree buffers, internal                         0.523         1.508
tree buffers, leakage                          0.001         0.004
clock nets of the tree buffers, switching      1.529         1.802
clock gates, internal and leakage              0.039         0.057
gated clock nets, switching                    0.005         0.023
register clock pins, internal                  4.523         3.818
macro clock pins, internal (Liberty)           18.830        0.000
=============================================  ============  ===========

The first five rows add up to the sign-off clock figure (tree buffers and
clock gates). The clock nets' switching includes the pin capacitance of
the registers and macros on them. Register clock pins are taken from the
clock-only view, not split per pin, because the timer's Tcl interface gives
internal power per instance only. That view counts the CK-to-QN arcs at
zero, so it is the power of a cycle in which the register's data does not
change.

The kit's macros charge 1.345 pJ on each rising and falling edge at every
clock pin, whatever their enables do, which is 2.690 mW per pin at 1 GHz.
Each lane has seven such pins:

========================  ======  ======  =============  ===========  ==============
macro                     pin     enable  enable high    clock pin    gated, saves
========================  ======  ======  =============  ===========  ==============
``u_trie.u_macro``        clk     ce_in   0.627          2.690 mW     1.004 mW
``u_value_even.u_macro``  clk     ce_in   0.521          2.690 mW     1.288 mW
``u_value_odd.u_macro``   clk     ce_in   0.521          2.690 mW     1.288 mW
``u_levels.u_macro``      wclk    wen_in  0.521          2.690 mW     1.288 mW
``u_levels.u_macro``      rclk    ren_in  0.130          2.690 mW     2.340 mW
``u_tail.u_macro``        wclk    wen_in  0.524          2.690 mW     1.281 mW
``u_tail.u_macro``        rclk    ren_in  0.608          2.690 mW     1.055 mW
========================  ======  ======  =============  ===========  ==============

"Enable high" is the share of the workload in which the enable is 1, and
"gated, saves" is the clock pin's power times the share in which it is 0.

Clock gates
~~~~~~~~~~~

In the lane, 3,567 of the 6,948 registers sit behind a clock gate, 3,346
are clocked straight from the clk tree and 35 are spare flops. In the top,
7,672 of 9,492 are gated, 1,449 of the ungated ones are on clk and 329 on
hclk, and 42 are spares. The open share is the gate's GCLK toggle rate over
its CLK toggle rate, which equals the share of cycles with ENA high here.

=====================================================  =====  =========  ==========
gate group                                             gates  registers  open share
=====================================================  =====  =========  ==========
``shr_lane``: ``u_bank_drain.g_entry[*].u_gate``       64     1,664      0.001
``shr_lane``: ``u_stack.g_frame[*].u_gate``            15     532        0.001
``shr_lane``: ``u_ingress.g_entry[*].u_gate``          4      580        0.131
``shr_lane``: ``u_fields.u_event_queue...u_gate``      4      320        0.131
``shr_lane``: ``u_fields.u_key_queue...u_gate``        4      112        0.129
``shr_lane``: ``u_bank_append.u_stage1_gate``          1      85         0.521
``shr_lane``: ``u_bank_append.u_stage2_gate``          1      146        0.521
``shr_lane``: ``u_fields.u_chunk_gate``                1      64         0.516
``shr_lane``: ``u_emit.u_chunk_gate``                  1      64         0.516
``shr_top``: ``u_east_bay...u_egress.g_entry[*]``      32     2,080      0.000
``shr_top``: ``u_east_bay.g_bank[*].u_output_gate``    8      512        0.717
``shr_top``: ``u_west_bay...u_skid.g_entry[*]``        16     2,320      0.265
``shr_top``: ``u_xbar.g_lane[*].u_input.u_head_gate``  8      720        0.521
``shr_top``: ``u_xbar...u_input.u_rest.g_entry[*]``    24     2,040      0.131
=====================================================  =====  =========  ==========

The seven spare clock gates of the lane and the 21 of the top have no
registers and never toggle. All gates together draw 0.044 mW in the lane
and 0.080 mW in the top.

Registers loaded with unchanged data
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each register with a running clock, the share of its clock edges at
which the output changes is the QN toggle rate over the CK rising-edge
rate. The clock-only power of the register times the share without a change
is the power that its clock pin spends on unchanged data. Of the lane's
6,419 clocked registers, 4,931 change in fewer than 10% of their clocked
cycles, and such cycles cost 4.273 of the 4.523 mW at the register clock
pins. In the top, 3,763 of 7,370 do, for 3.107 of 3.818 mW.

===============================================================  =====  =====  ============  =========
register group                                                   bits   clock  changes/edge  unchanged
===============================================================  =====  =====  ============  =========
``shr_lane``: ``u_bank_ingress.entry[*][*]``                     510    clk    0.010         0.577 mW
``shr_lane``: ``u_stack.written[*]``                             256    clk    0.004         0.306 mW
``shr_lane``: ``u_lookup.cache_result[*][*]``                    248    clk    0.019         0.278 mW
``shr_lane``: ``u_lookup.cache_hash[*][*]``                      192    clk    0.029         0.207 mW
``shr_lane``: ``u_depth.depth[*]``                               64     clk    0.004         0.142 mW
``shr_lane``: ``u_classify.out_data[*]``                         128    clk    0.106         0.132 mW
``shr_lane``: ``u_string.out_data[*]``                           128    clk    0.106         0.132 mW
``shr_lane``: ``u_depth.out_data[*]``                            128    clk    0.106         0.132 mW
``shr_lane``: ``u_lookup.parent_number[*][*]``                   112    clk    0.027         0.131 mW
``shr_top``: ``u_xbar.bank_token[*]``                            680    clk    0.240         0.604 mW
``shr_top``: ``u_west_bay.g_lane[*].u_skid.g_entry[*].data[*]``  2,320  gated  0.183         0.590 mW
``shr_top``: ``u_xbar.g_lane[*].u_input.head[*]``                656    gated  0.260         0.297 mW
``shr_top``: ``u_east_bay.g_bank[*].output_data[*]``             512    gated  0.340         0.277 mW
``shr_top``: ``u_status_bridge.skipped[*][*]``                   128    clk    0.000         0.156 mW
``shr_top``: ``u_status_bridge.snapshot_skipped[*]``             128    clk    0.000         0.155 mW
===============================================================  =====  =====  ============  =========

Repair cells
~~~~~~~~~~~~

The repair commands name their buffers ``hold``, ``rebuffer``,
``load_slew``, ``max_length`` and ``remap`` with a number. The stage that
added each one is the first of ``6_place``, ``7_cts``, ``8_route`` and
``9_final`` whose DEF holds it. Power is the instance's total in the
workload session.

==========================  ========  =====  ========
cells                       added at  count  power
==========================  ========  =====  ========
``shr_lane`` hold           7_cts     2,216  0.186 mW
``shr_lane`` hold           8_route   789    0.028 mW
``shr_lane`` rebuffer       7_cts     277    0.111 mW
``shr_lane`` rebuffer       8_route   111    0.048 mW
``shr_lane`` load_slew      7_cts     1      0.002 mW
``shr_lane`` rebuffer       6_place   1,633  0.392 mW
``shr_top`` hold            7_cts     3,641  0.415 mW
``shr_top`` hold            8_route   4,092  0.275 mW
``shr_top`` rebuffer        7_cts     22     0.016 mW
``shr_top`` load_slew       8_route   5,256  2.094 mW
``shr_top`` max_length      8_route   2      0.000 mW
``shr_top`` remap           8_route   21     0.008 mW
``shr_top`` rebuffer        6_place   9,002  4.553 mW
``shr_top`` load_slew       6_place   605    0.252 mW
``shr_top`` max_length      6_place   214    0.182 mW
``shr_top`` remap           6_place   682    0.055 mW
==========================  ========  =====  ========

After the tree, hold repair added 3,005 cells (0.214 mW) to each lane and
7,733 (0.690 mW) to the top, and setup repair added 388 rebuffers
(0.159 mW) to each lane and 22 (0.016 mW) to the top. The top's 5,256
``load_slew`` buffers of the route stage (2.094 mW) come from electrical
repair on global routes, not from timing. Resizing is not visible by name.
Between ``6_place`` and ``9_final``, 8,091 lane cells and 10,564 top cells
changed master, but the power that those changes cost or saved was not
separated, nor was sizing by setup repair told from sizing by hold or
electrical repair.

Leakage at SS
~~~~~~~~~~~~~

``scripts/leakage_ss.tcl`` reads the kit's SS Liberty (0.63 V, 100 C), the
files and order that ``flow/load.tcl`` reads at SS, into a session with the
sign-off run's ``final.odb`` and no activity, and takes ``report_power``'s
leakage. These figures are our own estimate, not sign-off figures. The
memories have a typical view only, so their 0.645 mW is the typical
Liberty's leakage. The partitions' SS view states no leakage, so the top's
figure is its own cells alone. The lane by threshold flavour:

==============  =============  ===================  =============
flavour         cells          area                 leakage at SS
==============  =============  ===================  =============
SLVT (``_SL``)  8,568 (21.6%)  1,011.9 um2 (17.1%)  0.608 mW
LVT (``_L``)    8,570          1,074.0 um2          0.097 mW
RVT (``_R``)    22,570         3,824.3 um2          0.044 mW
memories        5              2,489.8 um2          0.645 mW
total                                               1.393 mW
==============  =============  ===================  =============

The shares are of the 39,708 standard cells of the lane other than fill,
tap, decap and row-end cells (43,713 cells, no leakage in the SS files).
SLVT cells are a fifth of the lane's logic and 81% of its standard-cell
leakage at SS. The top leaks 0.500 mW at SS: SLVT 3,201 cells
(0.301 mW), LVT 6,625 (0.121 mW), RVT 40,108 (0.079 mW).

What was not separated
~~~~~~~~~~~~~~~~~~~~~~

* Power of resizing, as above.
* The tree's power per sink: the clock nets' switching includes the clock
  pins of gated and ungated registers and of the macros together.
* Glitch power, which the zero-delay workload does not have.
* Internal power per pin: the register and macro clock figures come from
  the clock-only view.

Candidate savings
~~~~~~~~~~~~~~~~~

Ranked by the power that each could remove on this workload. Each figure
is an upper bound from the tables above, before the cost of whatever
replaces it. The target is 3.7 mW per partition and 31.4 mW for the block.

#. Gate the seven macro clock pins by ce_in, wen_in and ren_in: up to
   9.54 mW per partition, 76.4 mW for the block. A lane's clock gate draws
   about 0.002 mW, and the gated macro clock path needs its own timing.
#. Registers clocked with unchanged data: 4.27 mW per partition and
   3.11 mW in the top, 37.3 mW for the block. The widest ungated groups
   (``u_bank_ingress.entry``, ``u_stack.written``, ``u_lookup.cache_*``)
   hold 1.37 mW of it per lane, and ``u_xbar.bank_token`` and the status
   snapshot registers 0.92 mW of the top's.
#. Clock tree buffers and nets: 2.05 mW per partition and 3.31 mW in the
   top, 19.7 mW for the block. Gating more registers removes leaf load from
   it, by an amount not separated here.
#. Repair margin after the tree: 0.37 mW per partition (hold 0.21, setup
   0.16) and 0.71 mW in the top, 3.7 mW for the block. The top's route-stage
   ``load_slew`` buffers add 2.09 mW.
#. Leakage: 0.77 mW per partition at TT, of which the macros' Liberty
   states most. Swapping SLVT cells matters at SS (0.61 mW per lane) rather
   than on the workload at TT.

Changes in release 1.4
----------------------

We took the changes in the order of the breakdown above. The first two
were enough for the targets, so the third and fourth candidates were not
taken (below).

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory wrapper now drives its macro's clock pin through a clock gate
(``cg_gate``) enabled by the macro's own enable: ``ce`` for the three RAMs,
``wen`` for a register file's write clock and ``ren`` for its read clock.
The test enable is tied low, because the macros are not on the chains. In
the macro models a clock edge with the enable low changes nothing, so the
wrappers' ports see the same values in every cycle (``runs/equivalence_wrappers.rst``).

The first layouts with the gates showed that where the gate stands matters
more than the gate itself:

- Placed by its enable logic, a gate drove up to 40 um of wire into the
  memory's pin buffer. The value memories were then clocked 130 ps after
  the flops, hold repair at their inputs grew, and the partition's view put
  its latest register at 299 ps against 211 ps in 1.3. The top's tree
  builder balances a partition pin against that figure, and the top's
  whole tree came out 85 ps deeper (its flops at 552 ps against 467 ps),
  which left ``scan_out[6]`` at +1.8 ps in the top's layout.
- The flow now places each gate at its memory's clock pin, hangs it on the
  register tree where 1.3 hung the pin, and then moves it up the tree one
  stage at a time while the memory comes more than 25 ps after the flops'
  mean (``flow/cts.tcl``). At placement the memories are clocked at 174
  to 209 ps against a mean of 189 ps, and the routed view puts its latest
  register at 213.1 ps (1.3: 211.1 ps).

Threshold recovery
~~~~~~~~~~~~~~~~~~

Repair after the tree still aims at 30 ps of setup slack in the partition
and 40 ps at the top, and routing left the partition at +64 ps. The
finishing stage now gives back the SLVT and LVT cells that this slack does
not need, on the routed layout and its extraction (``flow/finish.tcl``):

- Each SLVT cell, the one with the most slack first, goes to LVT, and then
  each LVT cell to RVT. A swap is kept only where its own paths and those of
  its input drivers stay at ``recovery_margin`` (35 ps in the partition,
  the setup margin of 40 ps at the top) or where they stood, and where hold
  at its inputs stays at the repair's hold margin or where it stood.
- Cells on port paths keep their flavour, because the level above times
  those paths through the view's arcs. So do the clock's buffers and gates.
- A driver pushed past its slew or capacitance limit goes back.
- The flavours share their footprint, pins and wiring, and the kit's deck
  holds their implant layers only to not overlapping, so no wire, decap or
  fill moves.

Repair's own power recovery (``repair_timing -recover_power``) was tried
first and is not used (below).

Breakdown of release 1.4
------------------------

The same scripts ran on the 1.4 layouts of commit ``439fcb4``: the lane's
figures come from its ``--record`` sign-off run, and the top's own from a
power-only run of the top (``signoff run signoff/shr_top.toml --only power
-j 2``), because the full run of the top counts the partitions in its
``power_mw``.

======================  ==========  ==========  ==========  ==========
figure (mW)             lane 1.3    lane 1.4    top 1.3     top 1.4
======================  ==========  ==========  ==========  ==========
internal                25.202      15.692      9.933       9.688
switching               3.199       3.108       8.990       9.078
leakage (TT)            0.773       0.706       0.068       0.026
clock                   2.096       2.162       3.393       3.256
sequential              5.132       5.132       5.617       5.602
combinational           2.365       2.179       9.981       9.935
macro                   27.281      17.734      0.000       0.000
power_mw                36.875      27.207      18.991      18.792
======================  ==========  ==========  ==========  ==========

The block comes to 18.792 + 8 x 27.207 = 236.5 mW, 24.7% under 1.3's
314.0 mW, against a target of 282.6 mW. The partition is 26.2% under 1.3,
against a target of 33.2 mW.

===========================================  ===========  ===========
lane part                                    1.3          1.4
===========================================  ===========  ===========
memory clock pins (Liberty)                  18.830 mW    9.286 mW
memory clock gates                           none         0.014 mW
tree buffers and their clock nets            2.053 mW     2.106 mW
register clock pins                          4.523 mW     4.534 mW
hold cells after the tree                    3,005        3,055
SLVT share of logic cells (layout check)     21.7%        6.4%
leakage at SS, our estimate                  1.393 mW     1.047 mW
SLVT leakage at SS                           0.608 mW     0.237 mW
cell area (sign-off)                         5,910.3 um2  5,831.9 um2
setup at SS (sign-off)                       +68.3 ps     +38.5 ps
hold at FF (sign-off)                        +7.8 ps      +10.7 ps
===========================================  ===========  ===========

Each change's share:

- The memory clock gates removed 9.54 mW of the memories' clock-pin power
  per partition, as the breakdown foretold, and their seven gates and
  buffers added 0.07 mW to the clock group. The enables' shares did not
  change.
- Threshold recovery took the partition's SLVT share from 28.9% of its
  logic cells before recovery (11,048 of 38,269) to 6.4%, and leakage at SS from an
  estimated 1.393 to 1.047 mW. At TT it saves 0.07 mW of leakage, and the
  slower cells cut combinational power by 0.19 mW. Setup at SS fell from
  +63.9 ps on the routed partition to +33.1 ps in the flow's timing
  (+38.5 ps at sign-off); the view's ``clk`` minimum period is 966.9 ps
  at SS. The top took 2,350 SLVT and 6,185 LVT cells to the next flavour,
  and its SLVT share is 1.3% (6.4% in 1.3).
- Cell area fell by 1.3% in the partition, because synthesis of the new
  wrappers gave 32,508 cells against 34,093.

Tried and not kept
~~~~~~~~~~~~~~~~~~

Each attempt below ran the partition from the tree or from placement to
its routed layout, and was judged on the routed setup slack and the SLVT
share of the layout check.

- Repair's power recovery (``repair_timing -recover_power 100``) after the
  tree's repair and again after global-route repair. On the 1.3 partition
  it took the SLVT share at the tree from 19.7% to 13.0% and hold at FF from
  10.0 to 5.6 ps. In the 1.4 flow it left 12.9% and 12.7% at setup margins
  of 20 and 15 ps, and its hold repair added 189 buffers.
- SLVT kept out of placement and out of the first round of repair after
  the tree. Placement then stood at -27.3 ps against +30.5 ps, and the
  first round after the tree could not move at all, so the second round
  took 15.8% of the cells to SLVT anyway.
- A setup margin of 15 ps instead of 30 ps. The router left one knot at a
  register file's pins in one run, and the share stayed at 12.7%.
- Repair's power recovery on the routed partition, restricted to the same
  footprint or to threshold swaps: it changed no cell. Unrestricted, it
  resized 3,867 cells, spent the slack down to the margin and cut the SLVT
  share only from 12.9% to 12.6%, with hold at FF down from 9.4 to 6.2 ps.
- Threshold recovery without the hold test swapped capture flops to RVT,
  whose longer hold time took the partition's hold at SS from +7.8 to
  +1.0 ps. Without the port rule it slowed the partition's ``scan_out``
  arcs by 21 ps, which the top's ``scan_out[6]`` path could not absorb.

Not taken
~~~~~~~~~

- Registers loaded with unchanged data (up to 4.27 mW per partition and
  3.11 mW at the top). Gating them needs RTL changes in six units with new
  enable logic that the locked testbench was not written to reach, and the
  targets were met without them.
- The clock tree's buffers and wire, beyond the memory gates. The tree is
  unchanged in structure.
- The top's route-stage ``load_slew`` buffers (2.09 mW), which electrical
  repair adds on global routes.
