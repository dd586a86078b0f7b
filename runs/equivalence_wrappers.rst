Equivalence of the memory wrappers, release 1.4 against 1.3
============================================================

In release 1.4 the clock pin of each memory macro in ``sram_256x64``,
``rf_128x64`` and ``rf_32x46`` is driven through a ``cg_gate`` (the kit's
``ICGx1_ASAP7_75t_R``). The gate is enabled by the macro's own enable
(``ce``, or ``wen`` and ``ren`` for the two register file ports), and
``test_enable`` is tied low. The wrapper ports are the same as in 1.3. In
the behavioural macro models of ``tb/macros`` a clock edge with the enable
low changes nothing, so the wrappers should be equal at their ports.

We compared each 1.4 wrapper with the 1.3 wrapper of commit ``9fe270c``
through ``make equiv-wrappers``. Each 1.4 wrapper was synthesized alone at a
1 ns clock with its clock gates kept, and the reference was written from
the 1.3 RTL. The check starts from any power-up state of the netlist, with
``clk`` as the only clock and no reset, since the wrappers have none. The
tool lines are in ``tools/logs/equivalence.txt`` and the settings in
``tools/README.rst``.

Results
-------

Each wrapper was checked in two ways. In the first the macro is a box read
from its Liberty view and is compared at its pins. In the second the
behavioural model is read into both designs, so the memory words become
registers that the check matches freely.

=============  ====================  ===================  ==========  =====================
Wrapper        Macro as a box        Macro model          Registers   Model check time (s)
=============  ====================  ===================  ==========  =====================
sram_256x64    not equivalent        equivalent, proved   16,448      38
rf_128x64      not equivalent        equivalent, proved   8,256       14
rf_32x46       not equivalent        equivalent, proved   1,518       2
=============  ====================  ===================  ==========  =====================

The comparison at the pins cannot succeed for this change. The checker
compares a box pin by pin, and the macro's clock pin is now on the gate
output instead of ``clk``. It names exactly that pin (``u_macro.clk``, or
``u_macro.wclk`` and ``u_macro.rclk``) and the new gates as registers
without a partner. That job is recorded and does not fail the target.

With the models in place all three proofs were accepted in full (exit 0),
with free register matching, the reference in whichever power-up state
matches the netlist, and the checker's clock rule as a best-effort guard
only. The whole target took 2 min 28 s on four threads. The summary of the run::

  sram_256x64 model            exit 0 (expected)   38 s
  rf_128x64 model              exit 0 (expected)   14 s
  rf_32x46 model               exit 0 (expected)    2 s
  equiv-wrappers: PASS

Fault run
---------

Every run repeats the model check with one gate enable inverted in a copy
of the 1.4 wrapper. All three were found different (exit 1), which is what
the target requires::

  sram_256x64 fault ~ce        exit 1 (expected)   48 s
  rf_128x64 fault ~wen         exit 1 (expected)   23 s
  rf_32x46 fault ~ren          exit 1 (expected)    2 s

A gate that is always enabled is not a fault at the ports, because the
model still applies its own enable. One run on ``rf_32x46`` with both
enables tied to ``1'b1`` proved equal.

Not covered
-----------

- The proof holds for the behavioural models, not for the macros
  themselves. How a real macro responds to a gated clock is not covered.
- The clock gate is taken from its Liberty function. The model in
  ``tb/cells`` was not part of the proof.
- Glitches on the gated clock and the setup of the enable to the gate
  belong to timing and were not checked here.
- The bounded check of our own with a miter of both wrappers was not
  written, because the full proof above made it unnecessary.
- The partition's own equivalence with the 1.4 wrappers is recorded in
  ``runs/release_1_4.rst``.
