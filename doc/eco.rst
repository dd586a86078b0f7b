Pilinite-SHR metal-only ECO
===========================

From release 1.1 both levels carry spare cells and decap, so a logic fix
found after tape-out can be made in the wiring alone. The cells, their places
and every layer up to M1 stay as released, and only the layers from V1 up are
drawn again. This note is the procedure for such a change at either level,
``shr_lane`` or ``shr_top``.

We have not run this procedure yet. The scripts, configurations and targets
that it names below are written with the first ECO, and until then they are
proposals.

What may change
---------------

ASAP7 has nine metals, M1 to M9, with the cuts V1 to V8 between them (V0
joins M1 to the cells' local layers). The partition routes signals on M2 to
M5 and ends its supply on M5. The top routes signals on M2 to M7 and carries
its mesh on M7 to M9.

==========================  ======================  ==========================
Layers                      ``shr_lane``            ``shr_top``
==========================  ======================  ==========================
wells, fin, gate, active,   frozen                  frozen
selects, threshold
implants, LIG, LISD, V0,
M1 (the cells' own M1 and
the rails)
V1 to V4, M2 to M5          signal wiring may       signal wiring may change
                            change
V5, V6, M6, M7              not used                signal wiring may change
V7, V8, M8, M9              not used                mesh only, frozen
==========================  ======================  ==========================

The supply wiring stays as it is on every layer: the rails on M1 and M2, the
straps and the partitions' supply pins on M5, and the top's straps and mesh
on M5 to M9.

======================================================  =====================
Item                                                    ECO
======================================================  =====================
master, place, orientation and status of each cell      unchanged
fillers, decaps, taps and tie cells                     unchanged, kept
spare cells                                             rewired only
inputs of a spare                                       taken off their tie
                                                        net where used, else
                                                        left tied
outputs of a spare                                      connected where used,
                                                        else left open
pins of the logic cells                                 may move to another
                                                        net
outputs of tie cells                                    may drive the fix
nets                                                    may be added and
                                                        rerouted
ports, pins, outline, supply wiring                     unchanged
======================================================  =====================

Nothing is added, moved, resized or removed. A fix that needs more than the
spares can give is not a metal-only change.

The spares
----------

The islands, their kinds and their places are given in Pilinite-SHR plan,
section Spare cells and decoupling. The procedure relies on these points:

- Each spare is named ``spare_<island>_<cell>_<index>``, for example
  ``spare_i3_NAND2x1_0`` in the partition and ``spare_spine04_SDFHx1_1`` at
  the top.
- The partition has seven islands, ``i0`` to ``i6``. The top has
  twenty-one: ``spine00`` to ``spine12`` along the spine and its crossbar,
  ``spine04`` over the register block, ``west0`` to ``west3`` in the west
  bay and ``east0`` to ``east3`` in the east bay.
- Each spare input is tied low by a ``TIELOx1`` named
  ``spare_<island>_tie_<index>``, on the net ``spare_<island>_tie_<index>_net``.
  A tie cell drives at most 16 inputs. The outputs are open.
- The spare flops (``SDFHx1``) have CLK, D, SE and SI tied low, and the clock
  gate (``ICGx1``) has CLK, ENA and SE tied low. They are in no scan chain
  and not on the clock tree.
- Each spare is FIXED in the DEF. The combinational spares and the tie nets
  carry dont_touch in every stage, so no repair, resizing or buffer removal
  has touched them. The flops and clock gates are not marked, because the
  tree builder stops on a marked flop, and they reach no timed path.

The kit has no mux cell. A fix is mapped onto these kinds:

=============================  =============================================
Function                       Spares
=============================  =============================================
inversion, polarity            ``INVx1``, or an ``XOR2`` whose second input
                               is the condition (the island's ``TIEHIx1``
                               for a plain inversion)
buffering, long nets           ``BUFx2``, and ``BUFx12f`` or ``INVx8`` for a
                               partition port or a long spine net
AND, OR and their complements  2- and 3-input NAND and NOR
and-or terms                   AOI21, AOI22, OAI21, OAI22, AO22
2:1 mux                        AO22, with an ``INVx1`` on the select
parity, compare                XOR2, XNOR2
register                       ``SDFHx1``, reset as logic in front of D
clock gate                     ``ICGx1``
constant 1                     the island's ``TIEHIx1``
=============================  =============================================

A constant 0 is taken from the island's tie nets.

Files and targets
-----------------

The RTL and the layout scripts of the release stay as they are, so
``make`` at the release tag still rebuilds the release database. An ECO is
a set of files of its own, named by the fix (``NAME`` below).

=================================  ==========================================
File                               Holds
=================================  ==========================================
``eco/NAME.patch``                 the RTL change, for ``patch -p1`` on a copy
                                   of ``rtl/``
``eco/NAME.edits``                 the connections, one a line:
                                   ``disconnect INSTANCE PIN`` and
                                   ``connect INSTANCE PIN NET``
``flow/eco.tcl``                   the ECO stage, the same for every ECO
``scripts/eco_base.py``            the XOR of the base layers of two GDS
                                   files, run in klayout
``scripts/eco_places.py``          the comparison of the components of two
                                   DEF files
``signoff/shr_lane_eco.toml``,     the sign-off configuration of the ECO at
``signoff/shr_top_eco.toml``       each level
=================================  ==========================================

Each ECO works in ``build/eco/LEVEL/``. The release's files are copied into
``build/release/LEVEL/`` first (``9_final.def``, ``9_final.v``,
``9_final_SS.spef``, ``9_final_FF.spef``, ``9_final.gds``, the chain report
and the views), and are read there only. The hand-off folder does not hold
the DEF, so the release build of 1.1 must be kept, or rebuilt from its tag
and checked against the hand-off's ``SHA256SUMS``. Only the netlist and
SPEF can be checked so, because the GDS files of two builds differ in a few
bytes (Release 1.0 and Release 1.1, section Hand-off). In the 1.1 release
run KLayout's layout comparison found the two builds' GDS files equal in
every cell and shape, so a rebuilt GDS is checked that way.

==================================  ==========================================
Target                              Builds or checks
==================================  ==========================================
``make eco-synth-lane ECO=NAME``    the patched copy in
                                    ``build/eco/shr_lane/rtl/``, its design
                                    file, and its synthesis
                                    (``build/eco/shr_lane/synth.v``)
``make eco-lane ECO=NAME``          the ECO stage, ``10_eco.def``,
                                    ``10_eco.v``, ``10_eco_SS.spef``,
                                    ``10_eco_FF.spef``
``make eco-gds-lane``               ``10_eco.gds``, merged as the release's
``make eco-base-lane``              the base-layer XOR and the comparison of
                                    places against
                                    ``build/release/shr_lane/``
``make equiv-lane-eco``             the ECO netlist against the patched RTL
==================================  ==========================================

The top's targets end in ``-top``. The own checks that read ``9_final`` by
name (the scan shift, flat timing, the clock reports and the hand-off) take
the stage and folder as settings, as ``check-layout-lane`` already does with
``LAYOUT_STAGE``.

Making a fix
------------

The RTL change comes first. It is written as ``eco/NAME.patch`` against the
release's RTL, and its commit names the report, review or failing test that
calls for it, as for any change after the freeze (Pilinite-SHR plan, section
RTL freeze). The lane's unit harness takes the patch directly
(``make unit-lane LANE_PATCH=eco/NAME.patch``), and the testbench runs on
the patched copy through the ECO's sign-off configuration
(``signoff run signoff/shr_lane_eco.toml --only lock,design,bench``).

We then compare the cone of each changed register between the release
netlist and the synthesis of the patched copy. Registers keep their RTL names
in synthesis (Tools, section Synthesis), so the changed cones can be found
by name. A change of a few gates is mapped by hand. A larger one is
synthesized alone, as a small module with only the spare kinds allowed, and
the result is assigned to spare instances by hand.

The fix takes its spares from the nearest complete island, that is the
nearest one that still holds every kind the fix needs. The layout check
reports the distance from each logic cell to its nearest island
(``make check-layout-lane``). A fix is not split over islands unless one
island cannot hold it, because every net between islands is a long wire on a
spare's weak output. A partition port or a long net across the spine or a
bay is driven by a ``BUFx12f`` or an ``INVx8``.

Unused inputs of a used spare stay on their tie net. An input that must be 1
takes the island's ``TIEHIx1``, and one that must follow another input is
joined to that input's net. A tie cell's output may be reused by the fix,
within its 16 inputs.

A flop for the fix is one of the island's ``SDFHx1``. It has only the
inverted output QN, and its reset is logic in front of D, as everywhere in
the design. Its CLK comes off the tie net and
goes onto the nearest leaf net of the clock tree, that is a net driven by a
leaf buffer that loads flop clock pins. The leaf must be on the ungated tree,
unless the RTL register sits behind a clock gate, in which case it goes on
that gate's branch or on the island's ``ICGx1``. The hazards are these:

- Hold at FF. The new flop is clocked at its leaf's arrival, and nothing can
  be added to mend a miss. A short path into it gets a spare ``BUFx2`` or an
  inverter pair from the island, and this is planned with the mapping.
- Slew and skew. The tree was built to 60 ps of slew and 30 ps of skew. The
  added pin and its wire slow the leaf and every sink on it, so the flop
  should stand inside the leaf's existing sinks, and the clock report and
  sign-off's clock slew are read for that leaf.
- Scan. The flop's SE and SI stay tied low, so it captures D in every mode
  and stays out of the chains. It is then neither controlled nor observed by
  scan, which the ECO's run record states. Putting it in a chain means
  restitching that chain, which changes its length, its inversion and the
  chain report, and the scan shift check must pass on the new chains.

The used spares keep their names, because a rename would show as a removed
and an added cell. The ECO's run record lists which spare stands for which
RTL register or gate.

The ECO stage
-------------

``flow/eco.tcl`` is a stage like the others, run by ``make eco-lane`` through
the router. It reads ``9_final.def`` of the release and does this, in order:

1. Source ``flow/load.tcl`` and ``flow/corners.tcl``, set the routing layers
   from the level's settings, and read ``eco/NAME.edits``.
2. Stop if an edit names an instance other than a spare, a tie cell or a
   logic cell of the netlist, or a spare pin that is not on its tie net.
3. ``global_route -start_incremental``.
4. Make the connections with ``dbITerm disconnect`` and ``dbITerm connect``,
   creating each new net with ``odb::dbNet_create``, and collect every net whose
   pins changed, the tie nets included.
5. ``odb::dbWire_destroy`` on the wire of each such net.
6. ``global_route -end_incremental``, then ``detailed_route`` with the
   level's signal layers.
7. ``global_connect``, ``check_placement`` and ``drt::check_drc``.
8. Write ``10_eco.def`` and ``10_eco.v``, then extract and write
   ``10_eco_SS.spef`` and ``10_eco_FF.spef``, and report the timing as the
   finish stage does.

The stage runs no repair, placement or filler command, so the fill and the
decaps stay where they are. The DEF is written before extraction, because
extraction drops the router's patches.

The router may also move wires of untouched nets near the change, the clock
wiring among them, so the run reports the nets rerouted, and the clock report
is read again. ``detailed_route`` on a routed block can stop after some
minutes with DRT-1231, a pin with no access point, on nets that the ECO did
not touch. We then add those nets to the list of step 5 and run the stage
again. Destroying every signal wire and keeping the guides also serves, at
the cost of rerouting the whole level.

The GDS is merged from ``10_eco.def`` with the same LEF and cell GDS as the
release (``make eco-gds-lane``). The top's GDS takes the partition's ECO GDS
when the partition changed.

The function
------------

``make equiv-lane`` proves the placed partition against the copy of the RTL
that synthesis read. ``make equiv-lane-eco`` runs the same job on
``build/eco/shr_lane/10_eco.v`` against a reference from the patched copy,
with the patched synthesis's stages as hints. The ECO netlist is written
after fill, so its job also leaves out the filler and decap cells, where the
placed netlist's job leaves out only the taps. The top has no such job, and
its function rests on sign-off's checks alone.

In sign-off, ``equiv`` compares the final netlist with ``files.synth`` and
``rtl`` compares it with the Verilog of the design file. After an ECO the
release synthesis no longer matches, so the ECO's configuration sets:

- ``design`` to the design file that ``make eco-synth-lane`` writes, which
  lists the patched copy in place of ``rtl/`` (the top's lists the
  partition's sources too, patched where the partition changed);
- ``files.synth`` to the synthesis of the patched copy, so that ``equiv``
  proves the ECO netlist against the changed RTL, register by register;
- ``files.def`` and ``files.gds`` to ``10_eco.def`` and ``10_eco.gds``.

``rtl`` then proves the final netlist against the patched RTL. Points that it
cannot decide rest on random runs, as they did in the release (7 of the
partition's 21,376), and ``points.txt`` in the check's folder lists them.

The unchanged base
------------------

Sign-off's ``frozen`` check compares the ECO layout with the release layout.
The release runs gave it nothing to judge, and the ECO's configuration sets
it as follows:

=======================  ===================================================
Key                      ECO setting
=======================  ===================================================
``frozen.start``         ``build/release/LEVEL/9_final.def``
``frozen.keep``          ``ports``, ``pins``, ``pin_order``, ``outline``,
                         ``placement``, ``base_layers``, ``clock_tree``
``frozen.layers``        ``M1``, whose wires, vias and fill must be those of
                         the start
``frozen.except``        each spare flop or clock gate that joined the
                         clock tree, named as the failure prints it
``frozen.reason``        one sentence naming the ECO and why those spares
                         are new sinks of the tree
=======================  ===================================================

``placement`` fails on any start cell that moved or is gone, and
``base_layers`` on any cell, filler included, that is not the same in the
same place. ``netlist`` and ``logic`` are not kept, because the connections
and the function change by design, and the ``rtl`` check covers them.

Two own comparisons back this up (``make eco-base-lane``):

- ``scripts/eco_base.py`` runs in klayout on the release GDS and the ECO GDS
  and takes the XOR of every layer except the routing layers V1 and up (GDS
  layers 20, 21, 25, 30 and so on to 90, all datatypes). Each result must be
  empty. It takes every other layer, so that a layer left out of a list
  cannot pass unseen. At the top this covers the partitions inside it.
- ``scripts/eco_places.py`` compares the two DEF files' components, with the
  master, place, orientation and status of each, and their special nets.
  Both must be equal, name for name.

Sign-off of the ECO
-------------------

``signoff/shr_lane_eco.toml`` and ``signoff/shr_top_eco.toml`` include the
same locked limits files as the release configurations. An included file
cannot be overridden, so each ECO configuration repeats its level's
configuration (modes, macros, port budgets, scan, crossings, power) with the
files above and the ``[frozen]`` table, rather than including it. It sets
``name`` to the level's name, because the lock looks for the locked limits
file of that name, and ``record`` then compares the ECO's figures with the
release's row in ``runs/signoff.csv``.

The ECO is signed off as the release was:

1. ``signoff run signoff/shr_lane_eco.toml --release --out
   build/signoff/shr_lane_eco``, the whole run, with ``signoff/pending``
   empty.
2. For a partition ECO, the partition's LEF, Liberty at SS, TT and FF and
   mean clock latency written again from ``10_eco``, and the top signed off
   with ``signoff/shr_top_eco.toml``, whose ``shr_lane`` macro names the
   partition's ECO GDS and views, so that ``levels`` finds the partition's
   run on that GDS and RTL. The LEF must equal the release's.
3. The own checks on the ECO layouts:

   ================================  =========================================
   Check                             Passes when
   ================================  =========================================
   scan shift (``scan-lane``,        every chain shifts as in the release, and
   ``scan-top``)                     the spares, used or not, are outside the
                                     chains
   four-state reset check            no control output is unknown after reset,
   (``xcheck``)                      on the patched copy
   flat timing, func and shift,      every port budget holds, with the ECO
   SS and FF                         netlists and SPEF
   clock reports, SS and FF          skew and the port registers' spread
                                     within the release's bounds, the used
                                     leaf included
   layout check                      the count of each kind in each island has
   (``check-layout-lane``,           fallen by the spares used and no other
   ``check-layout-top``)             count has changed
   ================================  =========================================

4. The hand-off folder written again from the ECO files, under the level
   names as before, with a new ``SHA256SUMS``.

A figure that moves by more than the ``record`` bar is recorded again with
``--record`` in the ECO's commit, and its run record gives the reason. The
ECO's run record in ``runs/`` gives the cause and the fix, the spares used,
a before-and-after table of the main figures, and whatever failed or went
unchecked.

Worked example
--------------

This example has not been run. It inverts the bit that CONFIG bit 16 loads
into ``last_leaf[0]`` of every partition, using an XOR2 and the ``TIEHIx1``
of the nearest island. The change is made up to show the steps, and the
spare names are those the islands will have, with ``iN`` for the island that
the layout check gives.

1. Write ``eco/last_leaf_invert.patch``, which loads
   ``command_data[16] ^ 1'b1`` into ``last_leaf[0]`` in ``rtl/shr_lane.sv``,
   and run ``make unit-lane LANE_PATCH=eco/last_leaf_invert.patch``.
2. ``make eco-synth-lane ECO=last_leaf_invert``, then compare the D cone of
   the ``last_leaf[0]`` register with the release netlist. Only the pin that
   takes ``command_data[16]`` into that cone should differ, by an inversion.
3. ``make check-layout-lane LANE=build/release/shr_lane``, and read the
   island nearest the cell that owns that pin.
4. Write ``eco/last_leaf_invert.edits``::

     disconnect CELL PIN
     disconnect spare_iN_XOR2x1_0 A
     disconnect spare_iN_XOR2x1_0 B
     connect spare_iN_XOR2x1_0 A command_data[16]
     connect spare_iN_XOR2x1_0 B spare_iN_tiehi
     connect spare_iN_TIEHIx1_0 H spare_iN_tiehi
     connect spare_iN_XOR2x1_0 Y eco_last_leaf_invert_0
     connect CELL PIN eco_last_leaf_invert_0

   ``CELL PIN`` is the pin of step 2, and the two new nets are created by the
   stage.
5. ``make eco-lane ECO=last_leaf_invert``. Its log must show four touched
   nets (``command_data[16]``, the XOR's tie net and the two new nets), no
   DRT-1231 and no marker from ``drt::check_drc``.
6. ``make eco-gds-lane eco-base-lane``. The XOR is empty on every base layer,
   and the components and special nets equal the release's.
7. ``make equiv-lane-eco`` passes.
8. Write the partition's views from ``10_eco``, then ``signoff run
   signoff/shr_lane_eco.toml --release``. ``frozen`` passes with no
   ``except``, since no flop was used, and ``rtl`` and ``equiv`` pass against
   the patched copy.
9. ``make gds-top`` with the partition's ECO GDS, and ``signoff run
   signoff/shr_top_eco.toml --release``.
10. ``make scan-lane scan-top xcheck flat-timing clock-report-top`` and the
    layout checks on the ECO files. Island ``iN`` shows one XOR2 and one
    ``TIEHIx1`` fewer.
11. Write the hand-off again and the run record.
