Latency
=======

The latency testbench (``tests/latency/``) runs the top-level testbench's
``latency`` traffic on the RTL and watches the partitions from outside. It
times each lane-bank pair without contention, every egress word, and a run
in which appends of one parity meet a draining page (review finding R1). The
bounds are 7 cycles from the lane's token register to the bank's value write
for each of the 64 pairs, and 6 cycles from the bank's read of a page word
to the east-edge output register.

We ran it on commit ``f0a0c59``, the commit of the signed-off layouts, and
again on the release commit ``98fd9ea`` with the same output, with
``rtl/``, ``tb/`` and ``tests/`` as committed, from the repository root::

  bash tests/latency/run.sh

The script writes ``build/tb/latency/sim/seed1.log``, prints the part of it
below and exits 0::

  crossbar latency in cycles, lane token register to bank value write (bound 7)
  lane  bank 0  bank 1  bank 2  bank 3  bank 4  bank 5  bank 6  bank 7
     0       6       6       6       6       6       6       6       6
     1       6       6       6       6       6       6       6       6
     2       6       6       6       6       6       6       6       6
     3       6       6       6       6       6       6       6       6
     4       6       6       6       6       6       6       6       6
     5       6       6       6       6       6       6       6       6
     6       6       6       6       6       6       6       6       6
     7       6       6       6       6       6       6       6       6
  egress latency, bank read to east-edge output register: 880 words, 2 to 2 cycles (bound 6)
  east-bay haul, partition egress port to east-edge output register: 1 to 1 cycles
  collision case: 640 tokens, 640 drain reads, 25 tokens delayed by a drain read, crossbar at most 7, egress at most 2
  LATENCY PASS

=========================================  =====  ============================
Measure                                    Bound  Measured
=========================================  =====  ============================
crossbar, each of the 64 lane-bank pairs   7      6
crossbar, a token that met a drain read    7      7 (25 of 640 tokens)
egress, bank read to east-edge register    6      2 (880 words)
east-bay haul, partition port to register  none   1
=========================================  =====  ============================

The pairs case sends one token for each pair, one lane at a time, so no two
tokens meet in the crossbar, and the table gives that token's latency. The
bench fails unless all 64 pairs take the same number of cycles. A word that
finds the east-bay FIFO empty goes straight to the output register, which is
why egress takes 2 cycles. The run on commit ``25cefe9`` gave the same
figures.

The script was seen to fail on this commit with a bound of 5 cycles
(``bash tests/latency/run.sh +crossbar_bound=5``), which lists all 64 pairs
and the collision case, and with an egress bound of 1 cycle
(``+egress_bound=1``). Both exit 1.

Not measured here:

- The consumer holds ``egr_tready`` high in both cases, so the 3-cycle egress
  path behind a stalled consumer (Pilinite-SHR plan, section Latency) is not exercised.
- The bench runs with seed 1 only, on the RTL and not on a netlist.
