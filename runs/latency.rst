Latency
=======

The latency testbench (``tests/latency/run.sh``) was run on commit ``25cefe9``. It times each
lane-bank pair without contention, every egress word, and a run in which
appends of one parity meet a draining page (review finding R1).

::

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

Every pair takes 6 cycles against the bound of 7, and the 25 tokens that met
a drain read took 7. Egress words take 2 cycles against 6, because a word
that finds the east-bay FIFO empty goes straight to the output register. The
script exits 1 when run with a bound of 5 (``+crossbar_bound=5``).
