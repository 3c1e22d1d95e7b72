R19: closing run of release 1.1
===============================

This run took a clean checkout of commit 10ff56e through ``make signoff`` from an empty build
folder. It rebuilt release 1.0 from ``rtl/`` and the flow, ran its sign-off and checks, then made
the frame adjustment ECO on release 1.0's filled database and ran release 1.1's own sign-off and
checks. The whole run took 241 minutes on 8 threads.

Release 1.0
-----------

::

    SIGNOFF OPEN helmsman (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, levels, faults

The merged GDS equals R16's byte for byte (MD5 716ac1cec1fc837d8fb6212752bd5203), and the rebuilt
check passed 5 of 5 items against release 1.0's committed hand-off files. Every figure equals
R16's: setup +0.543 ns, hold +0.099 ns, 39.03 mW, IR drop 0.22%, 0 DRC markers, LVS 26 of 26,
mutants 28 of 30 and 16 of 20. The project's checks and their failure cases, the proof of the
synthesized netlist, the IR report, the timed BIST run (1,841 reported timing-check violations,
as before) and the fill timing report all passed. The sign-off command took 49 minutes.

Release 1.1
-----------

::

    SIGNOFF OPEN helmsman_eco1 (not signed off): 30 passed; open: electrical; not applicable: lock, levels, faults

Every check of the ECO configuration passed but the electrical check: frozen 12 of 12, equiv 6
of 6 against the patched RTL synthesized again, rtl 7 of 7, slack 75 of 75, DRC 3 of 3, LVS 26 of
26, bench 17 of 17 with the patched bench, gatesim 24 of 24, coverage 98.4% of lines and 96.1% of
branches, goals 8 of 8 and record 17 of 17. The sign-off command took 50 minutes. Its bench runs
took 42 s together, and it notes that more than 40 s slows the gate-level and mutant runs.

The ECO layout equals the one committed in ``doc/handoff/eco1/manifest.txt`` (final DEF SHA-256
ae94af2e208bee4b, GDS MD5 de178e09ad45dcd664ee477aa90d08d5), so the rebuilt check compared 3 of
3 files equal. The electrical check is open on the bond pads' slew alone, the configuration's own
``tool:`` row. Its slew reports list no pin of the ECO: at the slow corner in ``func`` the 27
pins over the limit are the 18 output pads' board-side pins, whose slew the check does not judge,
the bond pads' pins and their ports. After R19 the row was tried again on signoff 1.6d, with a
copy of the configuration that lists ``IO_BOND_*/pad`` under ``[[timing.macro_pin]]``, and the
check stopped as before:

::

    ERROR electrical   0 of 1 items passed, 244 s
            error run: [[timing.macro_pin]] IO_BOND_*/pad matches no macro or pad pin (INSTANCE/PIN)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, moved, resized, removed
     - n/a
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     - n/a
     - 52 (the 50 touched nets and 2 that the router moved)
   * - Spare cells used
     - n/a
     - 17 (2 flops, 2 buffers, 13 gates, groups 32, 33, 42, 51, 52)
   * - Tied spare cells left
     - 1,105 (1.61%)
     - 1,088 (1.59%), 80 groups, every square
   * - Scan chains
     - 2,583, 2,582, 2,582, 2,582
     - 2,583, 2,582, 2,583, 2,583
   * - Sign-off setup, hold
     - +0.543 ns, +0.099 ns
     - +0.543 ns, +0.099 ns
   * - Flow's timer, worst setup and hold in ``func``
     - +0.389 ns, +0.080 ns
     - +0.389 ns, +0.080 ns
   * - Flow's timer, paths through the ECO's nets
     - n/a
     - setup +1.257 ns, hold +0.194 ns
   * - Clock slew, sign-off's clock check
     - 83 ps
     - 103 ps
   * - Power, IR drop at 1.25 times
     - 39.03 mW, 0.257%
     - 39.05 mW, 0.257%
   * - Mutants
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20, the same six survivors
   * - Layers outside Metal1 to Metal5 and their vias
     - n/a
     - 30 of 30 equal to release 1.0's

``doc/handoff/eco1/spares_used.txt`` lists each spare cell used and the signal it now makes. The
flow's timer reads the same worst paths before and after in every mode, since the ECO's paths
have more slack than release 1.0's worst ones. Its hold figure leaves out the DAC pads, which
sign-off judges one corner at a time.

After the command, every step on the ECO layout passed, each with its failure case:

- ``make checks`` and ``make test-checks``: scan shift through all four chains of the ECO netlist,
  no unknown control output after reset, the spare report counting only tied cells, TopMetal2
  spacing, the stricter antenna deck, clock and data slew on every pin in every mode at both
  corners (worst clock pin 0.269 ns slow), and the floorplan with chains of 2,583, 2,582, 2,583
  and 2,583 flops
- the base-layer comparison with release 1.0's GDS, 30 layers equal in 528 s
- the proof of the patched RTL's synthesized netlist against the patched RTL
- the IR report, 39.05 mW, and at 1.25 times 3.08 mV (0.257%) on ``VDD`` and 2.65 mV (0.221%) on
  ``VSS``, in ``doc/handoff/eco1/ir.txt``
- the BIST test on the ECO netlist with slow-corner delays, 1,840 reported timing-check
  violations (release 1.0: 1,841), and its failure with slower SRAM reads
- the register block's unit test, 32 checks, and its failure on a block whose clear wins

The ``--release`` bars were not run, since a pending row stands in each configuration.
