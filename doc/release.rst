Release 1.0
===========

Release 1.0 hands on the final layout of Helmsman-TWTT: the RTL frozen at commit 13485ea, laid
out flat in IHP SG13G2 at 137 MHz, and run through the whole sign-off command in R16 on commit
1634e1f. The layout is the same as that of R12 on commit 4856f99, byte for byte in the GDS. Later
commits change documents and run records only, so a clean checkout of this release rebuilds the
same netlist, GDS and hand-off views.

The layout is **not signed off**. R16 ends in SIGNOFF OPEN with one item open, the electrical
check's slew at the 18 output bond pads, which stands in ``signoff/pending`` as a fault of the
command. Every other check of the command passes, and so do the project's own checks.

Deliverables
------------

``make handoff`` writes the views to ``build/handoff/`` from the final layout, and the hand-off
notes in ``doc/handoff/README.rst`` describe each one and how it was written.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Deliverable
     - Where
   * - Merged GDS with pads, bond pads, SRAMs, seal ring and fill
     - ``helmsman_chip.gds``, SHA-256 ``7ca26319...5ba0`` in ``doc/handoff/manifest.txt``
   * - Routed netlists, without and with supply pins
     - ``helmsman_chip.v``, ``helmsman_chip_pwr.v``
   * - DEF, and SPEF at the slow, typical and fast corners
     - ``helmsman_chip.def``, ``helmsman_chip_{slow,typ,fast}.spef``
   * - Constraints of each mode, flat and standing alone
     - ``helmsman_{func,shift,bist,capture}.sdc``
   * - Abstract and timing models
     - ``helmsman_chip.lef``, ``helmsman_chip_{slow,typ,fast}.lib``
   * - Pad list, keep-out, scan chain list
     - ``doc/handoff/pads.txt``, ``keepout.txt``, ``scan_chains.txt``
   * - Static IR drop with maps of both rails
     - ``doc/handoff/ir.txt``, ``ir_vdd.png``, ``ir_vss.png``
   * - Spare cells and decap
     - ``doc/handoff/spares.txt``
   * - Run records
     - ``runs/``, with R16 as the closing run

Rebuilding
----------

``make signoff`` on a clean checkout rebuilds the layout from the RTL, writes the views, runs the
whole sign-off command and then the project's checks. It took 137 minutes on 8 threads in R16.
The sign-off command reads the committed pad list, keep-out, scan chain list, manifest and spare
report and compares each with the one just built.

Known limitations
-----------------

The README's open items apply to this release. In short, the bond pads' slew item is open, six
mutants survive the bench within its bars, and the floating fill is not in the parasitics that
sign-off reads. With the fill extracted as grounded metal every mode still passes (R13), and the
kit's extra DRC rules, which sign-off leaves out, found nothing on the final GDS (R14).
