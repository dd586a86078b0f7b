Equivalence points of the partition
===================================

Sign-off's ``rtl`` check pairs the 6,913 registers of ``shr_lane`` by name
and proves each next state, clock and reset, the 160 outputs and the 477
macro inputs of the final netlist against the RTL, which makes 21,376
compare points. It reads the netlist that it writes from
``build/shr_lane/9_final.def``, not ``files.synth``, and with synthesis
alone it does not run::

  ERROR rtl          0 of 1 items passed, 0 s
          error run: files.def: there is no file build/shr_lane/9_final.def

Each point goes to SAT sweeping with 3,000 conflicts a node and 3,000 a
point (``rtl/abc.log`` in the check's folder). What is left rests on 64
random runs of 20,000 cycles. All runs below are on commit ``7f9ef00``,
with the partition built by ``make synth-lane route-lane`` and checked by
``signoff run signoff/shr_lane.toml --only lock,design,rtl``.

Points
------

The check on the current flow reproduced the count of releases 1.1 and 1.2::

  pass registers: 6902 of 6913 registers' next states proved equal to the RTL
  pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
  note: not a full proof: 11 of 21376 compare points rest on 20000 random cycles (u_classify.out_data[17], u_classify.out_data[18], u_classify.out_data[19] and 8 more)

``rtl/points.txt`` names all eleven as undecided next states:

==============  ===============================================  ==========================
Unit            Registers                                        Next state depends on
==============  ===============================================  ==========================
``u_classify``  ``out_data[17]``, ``[18]``, ``[19]``, ``[20]``   ``front_advance``
``u_depth``     ``other[10]``, ``other[11]``                     ``front_advance``
``u_fields``    ``ahead[3]``, ``[10]``, ``[11]``, ``[14]``,      the step decision
                ``after_colon``
==============  ===============================================  ==========================

``front_advance`` is ``!depth_valid || fields_take``, and ``fields_take``
is the field stage's ``finish``. In the netlist its cone holds about 5,000
gates and reads 288 registers. It enables the stage registers of the
class, string and depth stages and moves the read side of the ingress
buffer. The field stage's ``ahead`` and
``after_colon`` take the same step decision as their next state.

Cause
-----

Every undecided point is true. The eleven points that the check left in
``rtl/abc.rest.aig`` were all proved with a larger budget, at 12,660
conflicts on average, and none gave a counterexample. No reachable-state
invariant is needed, since the registers are free in this proof, so the
points come from no counter, unused encoding or other sequential
structure of the RTL. They are next states that lie behind the step
decision, which the netlist builds in a different form from the RTL, and
their proofs need between 3,000 and 46,000 conflicts against the check's
budget of 3,000.

Which of these points stay open is a matter of the order of nodes. We ran
the check's own miter (``rtl/abc.aig``) through its own sweep once as
written and again with inputs, outputs and nodes reordered by ABC's
``permute`` (seeds 1 to 8, or 1 to 11). The logic is the same in every
order:

===================================  ==========  ================
Netlist                              As run      Reordered
===================================  ==========  ================
synthesis, current settings          1           30 to 36
final, current settings              11          18 to 25
final, attempt 1                     3           5 to 17
final, attempt 2                     8           7 to 22
final, attempt 2 placement, no       10          9 to 27
logic rebuilt by the router
synthesis, attempt 3                 0           0 to 8
final, attempt 3                     0           0 to 5 (0 in 4
                                                 of 11)
===================================  ==========  ================

The synthesized netlist alone was checked through a configuration outside
the repository whose ``files.def`` named ``2_grid.def`` (the netlist before
scan and any repair). That gave one point (``u_fields.ahead[0]``, 45,738
conflicts), but 30 to 36 once reordered, so the single point was chance.
The router's timing repair rebuilds cones of logic (1,568 rebuilt gates in
the final netlist), and the final netlists of releases 1.0 and 1.1 differ
in layout, and their points (7 and 11) with them. Repair is not the cause,
though. With no logic rebuilt after placement the final netlist still left
10 points, and reordered the current final netlist leaves fewer points
(18 to 25) than its synthesized netlist (30 to 36). The cause lies in synthesis, which shapes
the late step decision for speed. It copies gates so that the late enable
chooses last (the front registers see several different forms of it),
collapses long late logic before optimisation, and makes rewrites that are
hard to prove without the synthesis stages as hints.

Our own equivalence stage proves both netlists with no open point
(``make equiv-lane-synth`` in 12 s, ``make equiv-lane`` in 14 s), because
it steps through the synthesis stages from the RTL to the netlist and
needs no register pairing. It therefore never proves the step decision in
one piece.

Attempts
--------

Every attempt changed synthesis settings alone. The RTL, the constraints
and the layout scripts were left as they are.

#. Synthesis leaves out the rewrites that are hardest to prove. The
   synthesized netlist was fully proved as run. The route stage then
   failed with three M4 spacing violations at a pin of ``u_levels.u_macro``,
   so the final netlist was taken from a copy of the route and finish
   stages that ran on past that failure. Its check left 3 points
   (``u_classify.quote[12]``, ``u_classify.quote[13]``,
   ``u_ingress.read_pointer[1]``). Dropping the rebuild of priority
   choices beside this setting gave a byte-identical netlist, so that was
   not laid out.
#. As 1, with a setup uncertainty of 80 ps in synthesis, so that the
   layout would need no rebuilt logic after the clock tree. The setup
   slack after the tree went from -34.5 ps (attempt 1) to -0.2 ps, but the
   router still rebuilt 285 gates, and the check left 8 points (``u_classify.open_object[0]``, ``u_depth.depth_carry[0]``,
   ``u_ingress.count[0]`` and 5 more).
#. As 1, with the late logic kept as written, so there are no gate copies
   for a late select and no collapse of long late logic. The check proved
   every point::

     pass registers: 6913 of 6913 registers' next states proved equal to the RTL

   It took 187 s and left no random runs. The synthesis estimate is clearly
   worse (-167 ps against -18 ps), although the routed partition meets
   setup with 15.7 ps.

Release 1.3
-----------

Release 1.3 keeps the synthesis settings above, since no attempt both
proved every point and kept the synthesis estimate. Its partition layout
differs from the one above by its port buffers and its repair margin, and
the check on it left 4 points, the same kind of next state behind the step
decision::

  note: not a full proof: 4 of 21376 compare points rest on 20000 random cycles (u_depth.live[2], u_depth.live[3], u_depth.live[4] and 1 more)

The routing stage of 1.3 also routes the nets of any marker that the router
leaves once more, which cleared the same three M4 violations at
``u_levels.u_macro`` in the 1.3 flow.

Before and after
----------------

============================  =========  =========  =========  =========
Figure                        Current    Attempt 1  Attempt 2  Attempt 3
============================  =========  =========  =========  =========
cells (synthesis)             34,098     32,083     31,966     30,777
cell area, um2                7,316.5    7,116.9    7,126.6    6,989.0
setup estimate, ps            -18.4      -51.4      -97.6 [1]  -167.1
setup slack at placement, ps  +0.3       +17.8      +26.3      +28.2
routed setup at SS, ps        +17.6      +18.5      +26.4      +15.7
routed hold at FF, ps         +9.5       +9.5       +8.9       +8.9
route stage                   passed     3 DRC      passed     passed
points on random cycles       11         3 [2]      8          0
============================  =========  =========  =========  =========

[1] Against the raised uncertainty, so about -48 ps against the SDC's 30 ps.
[2] From the final netlist of a route that left DRC violations.

Still open
----------

- No change is committed. Attempt 3 reaches a full proof, but its
  synthesis estimate is clearly worse than today's, and a change had to
  keep the estimate and the cell count. Attempts 1 and 2 leave fewer
  points than today but do not remove them.
- The full proof of attempt 3 is not robust. Reordered, its final miter
  left up to 5 points, so a later layout of that netlist can again put a
  few points on random cycles.
- Attempt 3 was checked for the ``rtl`` check, the route stage's own
  checks and our equivalence stage only. The rest of the partition's
  sign-off, gate simulation in particular, was not run on it.
- The testbench and the lane unit harness were not run, because no RTL
  changed.
