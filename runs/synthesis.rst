Trial synthesis
===============

We synthesized the partition alone, with its five macros as black boxes read
from their Liberty views, and the top with the eight partitions as one
hardened block read from the partition's slow-corner view. Both runs use the
SS libraries of RVT and LVT, the functional constraints and the settings of
``tools/README.rst``. Registers keep their RTL names and none is merged or
dropped, so the flop counts are the RTL's own.

The RTL was the uncommitted working tree on top of commit ``9679aab``, while
the lane's field and stack units were still being edited. The recorded runs
(``make ci`` and ``make synth-top`` with ``BUILD=build/synth/ci``) and the
chunk trials therefore read a copy of the sources taken at their start, and
their figures belong to those copies. The slack is the synthesis estimate
with wires and buffers, at ideal clocks. TNS and hold are not estimated at
this stage.

Results
-------

==================  ===========  ===========  ======  ===========  ======  ==========  ============
Level               Cells        Flops        Clock   Macros or    SLVT    Cell area   Worst slack
                                              gates   blocks               (um2)       (ps)
==================  ===========  ===========  ======  ===========  ======  ==========  ============
``shr_lane``        26,734       6,840        95      5 macros     0%      4,114       -52
``shr_top`` (own)   23,394       9,450        88      8 blocks     0%      4,167       +1
==================  ===========  ===========  ======  ===========  ======  ==========  ============

The partition's cell count includes its 95 clock gates and five macros, and
the macros add 2,421 um2 by their Liberty views. The top's count leaves out
the eight partitions.

- The partition is 11% over the planned 24,000 cells, and the count is that
  of a netlist before scan and repair. Placed through ``make ci`` it fills
  59% of its core (7,236 um2) with +36.2 ps of setup slack at SS and 17.2%
  SLVT after repair.
- The top is 38% over the plan's 17,000 cells, with 9,450 flops against the
  plan's 8,300. Its worst estimated path runs from the head of one crossbar
  input FIFO to the count of another.
- SLVT stays at 0% in synthesis, because it is left to timing repair in the
  layout.

Chunk width
-----------

The three trials read one copy of the sources. The width changes the chunk
registers of the lane, the bank FIFO and the token ports, which is 120 flops
a byte, and otherwise moves the count less than the spread between two
builds near the clock.

=============  =======  =======  ==========  ===========
CHUNK_BYTES    Cells    Flops    Cell area   Worst slack
                                 (um2)       (ps)
=============  =======  =======  ==========  ===========
8              26,387   6,840    4,068       -107
6              24,714   6,600    3,826       -312
4              24,980   6,361    3,818       -128
=============  =======  =======  ==========  ===========

Going from 8 to 4 bytes saves 6% of the cell area and about 480 flops. Six
bytes comes nearest to 24,000 cells, but only because that build missed the
clock by more and spent less area, so the cell area is the better measure.
``CHUNK_BYTES`` stays at 8, for the reasons in the plan (section Size).

Settings that decided
---------------------

The first complete partition missed the clock by 1.5 ns. The latest path
ran from the stack's level register through the frame select, the leaf
range of 256 compares and the search for the lowest clear leaf into the
written-leaf mask. The RTL writes that search bit by bit, and synthesis kept
it as a chain of about 60 gates. Rebuilding chains and priority choices as
trees took the path out of the top ten. The estimate also added a clock tree
to every port path, which the budgets, counted from the mean clock arrival,
do not have, so the script now gives every clock a zero latency. SLVT made
the build worse, because near a missed clock it draws a different netlist.
High effort gained another 40 ps. The five builds read the working tree
within a few minutes of each other, and their flop counts agree within one.

=====================================  =======  =======  ===========
Settings                               Cells    SLVT     Worst slack
                                                         (ps)
=====================================  =======  =======  ===========
medium effort, as written              24,023   0%       -1,541
chains and choices rebuilt             25,406   0%       -225
and zero clock latency                 25,903   0%       -165
and SLVT allowed                       24,701   6.1%     -396
RVT and LVT, high effort               25,236   0%       -124
=====================================  =======  =======  ===========

Later edits of the field and stack units brought the partition to about
-50 ps. The remaining worst paths start at the depth unit's outputs and end
in the field unit's colon and key state (``u_fields.after_colon``,
``u_fields.key_phase``) or in the ingress FIFO's count. Those need a change
in the RTL, not in synthesis.

Equivalence
-----------

=========================================  =========================  ==========
Netlist                                    Result                     Time
=========================================  =========================  ==========
synthesized partition, first job           no answer (exit 2)         7 min
same netlist, x as any value, reset held   equivalent                 9 s
sources edited during the run              no answer, budget spent    20 min
placed partition, scan swapped, stitched   equivalent                 1 min
placed partition, one NAND2 made an AND2   not equivalent (exit 1)    1 min
=========================================  =========================  ==========

The first job left every register unpaired. The reference has x where the
RTL reads past the end of an array (``separator_after`` and ``colon_after``
in ``lane_fields``, ``frame`` in ``lane_stack`` and ``entry`` in
``bank_ingress``), and without a reset the checker may start the netlist in
a state that the RTL never reaches. The job now takes an x as any value and
starts from three clocks of ``rst_n`` low. One later run read sources that
had changed since synthesis and spent its budget. The same job passed on a
fixed copy, so the Makefile now synthesizes from a copy and the reference
reads the same one. The planted fault shows that a real difference fails the
target. The tools' own lines are in ``tools/logs/``.

Flow checks
-----------

``make ci`` ran synthesis, the partition's layout through detailed placement
and the equivalence check of the placed netlist in 2 minutes 5 seconds from
an empty build folder (``build/synth/ci_fresh``). Every layout stage ended
with its run record passing, and the last one also passed the checks of
legal placement, the grid and constrained endpoints. With ``rst_n``
misspelt in the port budgets, the floorplan stage stopped at the constraint
that matched nothing.

That last run read later edits of the lane units and gave 27,678 cells,
6,845 flops and -136 ps in synthesis, and +5.3 ps after placement with 19.9%
SLVT. The counts above will move with the RTL until it is frozen.

Not checked
-----------

- The placement and grid checks of the placed partition were not seen to
  fail on a bad layout here.
- The top was not checked for equivalence, and its layout from this netlist
  was not run here.
- Hold is not timed in synthesis. The slack figures rest on the estimate's
  wires and on the macros' typical views with the 10% derate, so they are
  estimates.
