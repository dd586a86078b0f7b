Pilinite-SHR metal-only ECO
===========================

From release 1.1 both levels carry spare cells and decap, so a logic fix
found after tape-out can be made in the wiring alone. The cells, their places
and every layer up to M1 stay as released, and only the layers from V1 up are
drawn again. This note is the procedure for such a change at either level,
``shr_lane`` or ``shr_top``.

Release 1.2 (commit ``444c89c``) is the first ECO made this way, at the top
(ECO record "Unmapped register addresses answer ERROR"). It kept the newest
function in ``rtl/`` and rebuilt its base with the change taken out again.
From release 1.3 the procedure runs the other way round, as below: the
frozen release's RTL and scripts stay as they are, and the ECO's changes are
patches that make applies to a copy. The targets below are those of the
top. The partition's would be written the same way and have not been.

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

``rtl/``, ``tb/``, ``tests/``, the constraints and the layout scripts stay
those of the frozen release, so that ``make`` rebuilds its database. An ECO
named ``NAME`` is made with ``ECO=NAME`` on the command line. Its RTL and
test changes are one patch, which make applies to a copy of ``rtl/``,
``tb/`` and ``tests/`` in ``build/eco/shr_top_source/``, together with a
design file for that copy. Before the first ECO on a release, the sums of
the release run's final files are committed, and the base is held to them.

=================================  ==========================================
File                               Holds
=================================  ==========================================
``eco/NAME.patch``                 the RTL and test change, from the frozen
                                   ``rtl/``, ``tb/`` and ``tests/``
``eco/NAME.edits``                 the connections, one a line:
                                   ``disconnect INSTANCE PIN`` and
                                   ``connect INSTANCE PIN NET``
``eco/shr_top_base.sha256``        the sums of the base's ``9_final`` files
                                   in the release run, written by
                                   ``make base-sums-top
                                   TOP_BASE_DIR=FOLDER``
``flow/eco.tcl``                   the ECO stage, the same for every ECO
``scripts/eco_design.py``          the design file of the patched copy
``scripts/eco_nets.py``            the nets whose pins or wires differ
                                   between two DEF files
``scripts/eco_base.py``            the XOR of the base layers of two GDS
                                   files, run in KLayout
``scripts/eco_places.py``          the comparison of the components, special
                                   nets, pins, rows and die of two DEF files
``scripts/eco_faults.py``          the bad inputs on which the two
                                   comparisons are seen to fail
``scripts/eco_picture.py``         a picture of the changed nets over the
                                   layout
``signoff/shr_top_eco.toml``       the ECO's sign-off configuration, which
                                   shares ``signoff/shr_top.common.toml``
                                   with the base's
=================================  ==========================================

The base stays in ``build/shr_top/``, where the release built it. The ECO
works in ``build/eco/shr_top/``, and the synthesis of the patched copy goes
to ``build/eco/shr_top_rtl/``.

==================================  ==========================================
Target                              Builds or checks
==================================  ==========================================
``make check-base-top``             the base's DEF, netlist and SPEF against
                                    ``eco/shr_top_base.sha256``
                                    (``TOP_BASE_DIR=FOLDER`` checks another
                                    folder)
``make eco-source-top``             the patched copy and its design file
``make eco-synth-top``              the synthesis of the patched copy, which
                                    ``equiv`` reads
``make eco-top``                    the ECO stage (``10_eco.def``,
                                    ``10_eco.v``, ``10_eco_SS.spef``,
                                    ``10_eco_FF.spef``) and the report of
                                    changed nets (``nets.txt``)
``make eco-gds-top``                ``10_eco.gds``, merged as the release's
``make eco-views-top``              the LEF and the Liberty at SS, TT and FF
                                    from ``10_eco``
``make eco-base-top``               the base-layer XOR and the comparison of
                                    the DEF files
``make eco-base-faults-top``        the two comparisons on bad inputs
``make check-layout-top-eco``       the layout check in its ECO mode
``make eco-windows-top``            the sign-off DRC windows that hold wiring
                                    of each changed net
``make signoff ECO=NAME``           both levels from RTL, the base check, the
                                    ECO, sign-off of the top with
                                    ``signoff/shr_top_eco.toml``, and the own
                                    checks on the ECO's files
==================================  ==========================================

Every target above takes ``ECO=NAME``. Without it, the comparisons and the
layout check's ECO mode read the release's own layout in place of the ECO's,
so ``make signoff`` on a release runs them with the base compared to itself.
That shows on every release that the scripts work on its database before an
ECO needs them. The own checks and the hand-off read the top from
``TOP_FINAL_DIR`` and ``TOP_FINAL``, which name the ECO's folder and stage
when ``ECO`` is given.

Making a fix
------------

The RTL change comes first, after the specification. It is written on a
copy of the frozen sources and kept as ``eco/NAME.patch``, together with the
testbench cases that show the fault and the fix, and its commit names the
report, review or failing test that calls for it, as for any change after
the freeze (Pilinite-SHR plan, section RTL freeze). ``rtl/`` and ``tb/`` do
not change. Sign-off's testbench runs on the patched copy, through the
design file that ``make eco-source-top`` writes.

We then compare the cone of each changed register between the base's final
netlist and the synthesis of the patched copy. Registers keep their RTL names in
synthesis (Tools, section Synthesis), so the changed cones can be found by
name. A change of a few gates is mapped by hand. A larger one is
synthesized alone, as a small module with only the spare kinds allowed, and
the result is assigned to spare instances by hand.

The fix takes its spares from the nearest complete island, that is the
nearest one that still holds every kind the fix needs. The layout check
gives the three nearest complete islands of the cells that a pattern
matches::

  CHECK_NEAREST='u_ahb_regs.state*' make check-layout-top

A fix is not split over islands unless one island cannot hold it, because
every net between islands is a long wire on a spare's weak output. A
partition port or a long net across the spine or a bay is driven by a
``BUFx12f`` or an ``INVx8``.

Unused inputs of a used spare stay on their tie net. An input that must be 1
takes the island's ``TIEHIx1``, and one that must follow another input is
joined to that input's net. A tie cell's output may be reused by the fix,
within its 16 inputs.

A flop for the fix is one of the island's ``SDFHx1``. It has only the
inverted output QN, and its reset is logic in front of D, as everywhere in
the design. Its CLK comes off the tie net and goes onto the nearest leaf net
of the clock tree, that is a net driven by a leaf buffer that loads flop
clock pins. The leaf must be on the ungated tree, unless the RTL register
sits behind a clock gate, in which case it goes on that gate's branch or on
the island's ``ICGx1``. The hazards are these:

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

``flow/eco.tcl`` is a stage like the others, run by ``make eco-top``
through the router. It reads the base's ``9_final.def``, copied into the
ECO's folder, and does this, in order:

1. Source ``flow/corners.tcl`` (and with it ``flow/load.tcl``) and read
   ``eco/NAME.edits``.
2. Stop if an edit names an instance that is not in the layout, a filler,
   decap or tap, a pin that the cell lacks, or a spare input that is not on
   its tie net, and lift ``dont_touch`` from the spares and tie nets that
   the edits name. ``dont_touch`` also bars a change of connections, and the
   first run stopped there.
3. Set the routing layers from the level's settings and start incremental
   global routing.
4. Make the connections with ``dbITerm disconnect`` and ``dbITerm connect``,
   creating each new net with ``odb::dbNet_create``, and collect every net
   whose pins changed, the tie nets included.
5. ``odb::dbWire_destroy`` on the wire of each such net.
6. End incremental global routing, then ``detailed_route`` with the level's
   signal layers.
7. ``global_connect``, ``check_placement`` and ``drt::check_drc`` over the
   whole die.
8. Write ``10_eco.def``, ``10_eco.v`` and the touched nets
   (``10_eco.nets``), then extract and write ``10_eco_SS.spef`` and
   ``10_eco_FF.spef``, and report the timing through the new logic.

The stage runs no repair, placement or filler command, so the fill and the
decaps stay where they are. The DEF is written before extraction, because
extraction drops the router's patches. ``scripts/eco_nets.py`` then fails if
the nets whose pins changed differ from the touched ones, and lists the nets
that the router moved to make room.

In release 1.2 the stage took 15 s at the top. The router moved 25
untouched nets near the change, none of them a clock net, and found no
violation. It can also
stop with DRT-1231, a pin with no access point, on nets that the ECO did not
touch. Those nets' wires are then destroyed too and the stage is run again.
This did not happen at the top.

The GDS is merged from ``10_eco.def`` with the same LEF and cell GDS as the
release (``make eco-gds-top``).

The function
------------

In sign-off, ``equiv`` compares the final netlist with ``files.synth`` and
``rtl`` compares it with the Verilog of the design file. After an ECO the
base's synthesis no longer matches, so the ECO's configuration sets
``files.synth`` to the synthesis of the patched copy
(``make eco-synth-top``), and ``equiv`` proves the ECO netlist against the
changed RTL, register by register. ``equiv`` fails on any point that it
cannot decide. The configuration's design file is the one that make writes
for the patched copy, so ``rtl`` compares the ECO netlist with the changed
RTL directly, and the testbench, coverage and mutants run on it. ``files.def`` and ``files.gds`` name ``10_eco.def`` and
``10_eco.gds``.

The unchanged base
------------------

Sign-off's ``frozen`` check compares the ECO layout with the base, and the
ECO's configuration sets it as follows:

=======================  ===================================================
Key                      ECO setting
=======================  ===================================================
``frozen.start``         ``build/shr_top/9_final.def``
``frozen.keep``          ``ports``, ``pins``, ``pin_order``, ``outline``,
                         ``placement``, ``base_layers``, ``clock_tree``
``frozen.except``        each spare flop or clock gate that joined the
                         clock tree, named as the failure prints it, with
                         ``frozen.reason`` saying why
=======================  ===================================================

``placement`` fails on any start cell that moved or is gone, and
``base_layers`` on any cell, filler included, that is not the same in the
same place. ``netlist`` and ``logic`` are not kept, because the connections
and the function change by design, and ``equiv`` and ``rtl`` cover them.
``frozen.layers`` is not set. With ``M1`` named it failed on 25 nets, one
for each new ``VIA12``, because a via counts on its bottom layer too. The
vias' M1 enclosures lie inside the cells' M1 pins, and the XOR below finds
M1 unchanged.

Two own comparisons back this up (``make eco-base-top``):

- ``scripts/eco_base.py`` runs in KLayout on the base GDS and the ECO GDS
  and takes the XOR of every layer except the routing layers from V1 up.
  Each result must be empty. It takes every other layer that either file
  holds, so that a layer left out of a list cannot pass unseen. At the top
  this covers the partitions inside it.
- ``scripts/eco_places.py`` compares the two DEF files' components, with the
  master, place, orientation and status of each, their special nets, pins,
  rows and die. All must be equal, name for name.

Each was seen to fail once on a bad input that ``scripts/eco_faults.py``
writes: a cell moved by one site for the DEF comparison and an altered M1
shape for the XOR.

Sign-off of the ECO
-------------------

``signoff/shr_top_eco.toml`` includes the same locked limits file as the
base's configuration and the common part of both, and sets ``name`` to
``shr_top``, because the lock looks for the locked limits file of that name
and ``record`` compares the ECO's figures with the top's row in
``runs/signoff.csv``. Its goals are the ECO's targets: ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0, and
``nets_rerouted`` at most 150. A fix takes its spares from one island, at
most 23 cells with about 80 pins, and the router may move about as many
nets again to make room. Release 1.2's ECO rerouted 46.

``make signoff ECO=NAME`` signs the ECO off as the release was: the
partition with ``signoff/shr_lane.toml`` and the top with
``signoff/shr_top_eco.toml``, then these own checks on the ECO's files:

================================  =========================================
Check                             Passes when
================================  =========================================
scan shift (``scan-top``)         every chain shifts as in the release, and
                                  the spares, used or not, are outside the
                                  chains
four-state reset check            no control output is unknown after reset
(``xcheck``)
flat timing, func and shift,      every port budget holds, with the ECO
SS and FF                         netlist and SPEF
clock reports, SS and FF          skew and the port registers' spread
                                  within the release's bounds
layout check                      the spares in use are exactly those that
(``check-layout-top``)            the edits name, and the count of each kind
                                  in each island has fallen by them and by
                                  no more
================================  =========================================

An island that an ECO has drawn on may lack a kind. The layout check then
gives the farthest logic cell's distance from a complete island as a
figure and does not judge it against the plan's 30 um, and the ECO's run
record states it.

The hand-off folder is written again from the ECO files, under the level
names as before, with a new ``SHA256SUMS``. ``make handoff`` stops if the
ECO's LEF differs from the base's.

A figure that moves by more than the ``record`` bar is recorded again with
``--record`` in the ECO's commit, and its run record gives the reason. The
ECO's run record in ``runs/`` gives the cause and the fix, the spares used,
a before-and-after table of the main figures, and whatever failed or went
unchecked.
