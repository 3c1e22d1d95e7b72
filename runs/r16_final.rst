R16: whole sign-off after the hand-off fixes
============================================

This run took a clean checkout of commit 1634e1f through ``make signoff`` from an empty build
folder, after R15 had failed on the dated hand-off SPEF. Since R12 the hand-off parasitics are
extracted in OpenROAD without a date, and the acceptance run also proves the synthesized netlist
against the RTL and times every mode with the fill in the parasitics. The RTL, constraints and
flow are those of R12, and the synthesized netlist and merged GDS equal R12's byte for byte.

Verdict
-------

::

    SIGNOFF OPEN helmsman (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, levels, faults

As in R12, the one open item is the slew on the 18 output bond pads, a ``tool:`` row in
``signoff/pending``. The rebuilt check passed 5 of 5 items with the committed manifest, and every
figure of the sign-off command equals R12's: setup +0.543 ns, hold +0.099 ns, 39.03 mW, IR drop
0.22%, 0 DRC markers, LVS 26 of 26, mutants 28 of 30 and 16 of 20, 58.0% routed utilization. The
sign-off command took 62 minutes of the run.

Project checks and results
--------------------------

Every step after the sign-off command passed, each with its failure case: ``make checks`` and
``make test-checks`` (scan shift through all four chains, no unknown control output after reset,
spares and decap, TopMetal2 spacing, the stricter antenna deck, clock and data slew, the floorplan
on the routed layout), the proof of the synthesized netlist against the RTL, which found the
changed gate of its failure case, and the hand-off constraint check. The IR report, now on the
hand-off SPEF that equals sign-off's extraction, gives 39.04 mW and, at 1.25 times that power,
3.08 mV (0.257%) on ``VDD`` and 2.65 mV (0.221%) on ``VSS``. The BIST test on the routed netlist
with slow-corner delays passed with the same 1,841 reported timing-check violations as R12, and
failed with slower SRAM reads. The fill timing report gave R13's table, with +0.330 ns setup and
+0.075 ns hold at worst. The whole ``make signoff`` took 137 minutes on 8 threads.

As in R12, the ``--release`` bars were not run, since a pending row stands.
