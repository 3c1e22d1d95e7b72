Hand-off Views
==============

The hand-off views describe the final layout of the Helmsman-TWTT chip: the merged GDS, the
routed netlist, its parasitics, constraints and timing models, and the lists that the package
drawing and the tester need. The layout is not signed off. Its whole sign-off run ends open on
one item, the slew at the output bond pads, which the project's README lists. ``make handoff``
writes the views to ``build/handoff/`` from the final layout in ``build/flow/final/``
(``HANDOFF_LAYOUT`` names another), and ``manifest.txt`` gives the size, SHA-256 and command of
each. The small text views are also kept in ``doc/handoff/``, and ``make handoff-docs`` copies
them there from a new build.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``helmsman_chip.gds``
     - merged layout with pads, bond pads, SRAMs, seal ring and fill, copied from the final GDS
   * - ``helmsman_chip.def``
     - routed and filled layout, copied from the final DEF
   * - ``helmsman_chip.v``
     - routed netlist without supplies, for simulation and timing. Fill, decap and I/O filler
       cells are left out.
   * - ``helmsman_chip_pwr.v``
     - routed netlist of every cell with its ``VDD``, ``VSS``, ``IOVDD`` and ``IOVSS`` pins, for
       LVS and for simulation with supplies
   * - ``helmsman_chip_typ.spef``, ``helmsman_chip_slow.spef``, ``helmsman_chip_fast.spef``
     - parasitics at nominal, maximum and minimum RC
   * - ``helmsman_chip.lef``
     - abstract of the die: its pins and obstructions
   * - ``helmsman_chip_slow.lib``, ``helmsman_chip_typ.lib``, ``helmsman_chip_fast.lib``
     - timing models of the functional mode at 1.08 V and 125 C, 1.2 V and 25 C, and 1.32 V
       and -40 C
   * - ``helmsman_func.sdc``, ``helmsman_shift.sdc``, ``helmsman_bist.sdc``,
       ``helmsman_capture.sdc``
     - constraints of each mode, flat and standing alone
   * - ``pads.txt``
     - pad list for the package drawing
   * - ``keepout.txt``
     - the keep-out for the process monitor and trim fuses
   * - ``scan_chains.txt``
     - the four scan chains for ATPG

How the views are written
-------------------------

Parasitics
~~~~~~~~~~

The routed layout is extracted once with the platform's OpenRCX rules
(``IHP_rcx_patterns.rules``) in OpenROAD, and the nominal result is written as the typical SPEF.
On the final layout this extraction gives the same 64,724 nets, total capacitance (660.29 pF)
and total resistance as the sign-off command's. The router's own extraction of the same layout with the
same rules gives 691.32 pF, which is why the views are not extracted there. The slow and fast
files are the typical file with ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF`` in place of
``*C_UNIT 1 PF``, which scales every capacitance, coupling included, by the factors that the
sign-off extraction applies at maximum and minimum RC. Resistance stays at nominal in all three.
A reader that accepts only whole capacitance units needs the values scaled in place instead.

Constraints
~~~~~~~~~~~

The constraints in ``constraints/`` source the sign-off command's helper, which can resolve port
budgets against the layout's clock arrivals, so they can't be handed on as they are. Each mode's
file is read on the final layout with both corners' parasitics and every clock propagated, the
state in which sign-off reads it, and written back with ``write_sdc``. Every value is then a
number and every object a port, pin or clock of the flat netlist. The writer names the slow
library in each ``set_driving_cell``, and that name is taken out so that the file reads at any
corner. Each written file is then read in a fresh session at the typical corner, which must take
it without an error, without a ``source`` line and without loading any of the helper's
procedures.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session that loads only that corner's Liberty and SPEF. With
several corners loaded, the fast model would take the slow corner's clock-to-output delays and
hide hold misses at the next level. The models are written from the functional constraints
without the ``set_driving_cell`` lines, since the model would otherwise count the board's driver
into every input arc. Path exceptions with ``-through`` or ``-to`` are not carried into a model.

Abstract
~~~~~~~~

In the layout, ``VDD`` and ``VSS`` have the core grid's top straps as pins, over which the
sign-off's grid checks feed the core. The abstract gives them their five bond pads each, as
``IOVDD`` and ``IOVSS`` have, since those are what the package connects. The obstructions cover
Metal1 to TopMetal2 over the die, the keep-out included, and ``keepout.txt`` gives the keep-out.

Lists
~~~~~

``pads.txt`` gives each pad's side, its order along the side (west to east on the south and north
sides, south to north on the west and east sides), its instance, cell, port or supply net and the
centre of its bond pad in die coordinates. It is checked against the pad order in
``flow/config.tcl``.

``keepout.txt`` gives the keep-out box, the layers that the layout blocks there, the supply straps
that cross it on TopMetal1 and TopMetal2, and the area of every GDS layer inside it in the merged
GDS. Its generator fails if a cell, a fill shape or any shape of Metal1 to Metal5 lies inside.

``scan_chains.txt`` is traced from the layout's connectivity, scan input pad to scan output pad,
through buffers and inverters. Each chain line gives its ports, length and lockup latches, and
each element line its kind, instance, cell, scan data pin, active clock edge (or, for a lockup
latch, the clock level at which it is transparent) and the inversion from the scan input.

Results
-------

``make ir-report`` and ``make spare-report`` give the results that the specification asks of the
layout, and ``make handoff-docs`` copies them here with the small views.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``ir.txt``
     - worst static drop of ``VDD`` and ``VSS`` at the workload's power and at 1.25 times it,
       against 2% at 1.25 times
   * - ``ir_vdd.png``, ``ir_vss.png``
     - maps of each rail's drop at 1.25 times the workload's power
   * - ``spares.txt``
     - every spare group's cells, centre and tie nets, the spares' share of the instances, the
       200 um squares that hold a group, and the decap share of the filler area

The drop is computed in two steps. OpenROAD reads the workload's activity (``IR_ACTIVITY``: a VCD,
a SAIF, or the activity table that the sign-off command's power check leaves under
``build/signoff/RUN/activity``) at the typical corner with the typical parasitics and the
functional constraints, and writes every instance's power. It stands in for the router here,
whose own power figures for the scan flops come to about half of those of OpenROAD and the
sign-off's power check (2.9 against 5.9 uW for an ``sg13g2_sdfrbpq_1`` at 137 MHz), which puts
the workload at 32.8 mW in place of 41.6 mW. The router's solver then reads the
layout alone, takes each instance's power times each factor of ``IR_SCALES``, and solves each
rail fed from its five pad cells only, with one source where each pad's strap leaves the pad.
Since no Liberty is loaded there, the solver adds no power of its own. The drops must follow the
factors, as static drop is linear in the current, and the run fails if they do not or if a rail
reaches 2% at the last factor.

The spare report is written by the project's spare check, which also fails if the spares fall
under 1.5% of the instances, if a group lacks a flop, a mux or a gate or has an untied input, if
a 200 um square with room outside the macros and the keep-out holds no group, or if decap covers
less than half of the filler area.

Checks on bad cases
-------------------

``make test-handoff`` shows that the checks refuse what they should: constraints that source the
sign-off helper (``tests/cases/sdc_helper.sdc``), a Metal2 shape in the keep-out
(``tests/cases/keepout_metal.py``), and twelve times the workload's power. ``make
test-check-spares`` does the same for the spare check.

Repeatable builds
-----------------

Every view is written without a date or an absolute path, and lists are sorted where the order is
free, so that the same layout gives the same files byte for byte, the results included. The GDS
and DEF are copies, so their checksums equal those of the final layout.
