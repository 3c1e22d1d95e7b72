Releases
========

Release 2.1
-----------

Release 2.1 repairs five faults of the function that releases 1.0 to 2.0 share, and gives the
keep-out a full fifth of the core. Release 1.1's change is now part of ``rtl/`` and ``tb/``, and the
repairs are made in the RTL itself. Release 2.0's flow lays the repaired RTL out again, so every
layer of the GDS changes and release 2.1 needs a full mask set. Release 2.1 is the current
release. It is not signed off (R32), and the README gives its figures and open items.

Repairs
~~~~~~~

Each repair has a bench test that fails on release 2.0's RTL and passes on release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Fault in releases 1.0 to 2.0
     - Repair
     - Bench test
   * - Ring word 3 of a peer whose carrier frequency *F* (``CARR_FREQ`` plus ``carr_rate``) is
       below zero gains the slot's sample count *N* in whole cycles at each set-up.
     - The set-up's phase advance takes *F* as a signed number. The low half of the product
       keeps its top bit, which it lost once *N* reached 2^21 samples.
     - ``carrier_sign``
   * - With own slot 0, the burst after a frame whose last slot ``FRAME_ADJ`` or the clock filter
       adjusted is cut short or not sent, and ``tx_underrun`` is set.
     - The time base marks each sample with the transmit lead's wrap and index, taken from the
       slot's real length, and the receive FIFO carries them to the transmit NCO.
     - ``lead_adjust``
   * - A slot that starts while the previous slot's update or the next set-up runs, as after a
       PPS restart, is tracked with the previous set-up and writes a record and loop state.
     - ``slot_active`` falls in the cycle after each first sample, so a set-up serves only the
       slot that starts next.
     - ``pps_update``
   * - A ``RING_DATA3`` read after the writer overwrote the snapshot's entry skips an unread
       entry.
     - ``ring_advance`` moves the read pointer only while it still addresses the snapshot's entry.
     - ``snap_overrun``
   * - An enable and a PPS alignment in the same sample leave ``pps_align`` set, and the next
       PPS edge restarts the time base again.
     - A PPS edge in the start's sample counts as the alignment.
     - ``enable_align``
   * - The keep-out is 94 rows, 355.32 um, 1.51 um short of a fifth of the core.
     - 95 rows, 359.10 um on each side, and a floorplan check that measures the blockages and
       the free square on the layout.
     - ``make r2-test-check-floorplan``

What stays
~~~~~~~~~~

The die and core outline, the pads and their order, the pins and their sides, the power grid, the
routing layers, the clock names, the modes and the constraints are release 2.0's, and so is the
flow under ``flow/r2/`` but for one change in its ECO stage: a ``buf_16`` clock buffer whose far
loads lie on opposite sides gets a copy beside it for each group of them (R31). The
deliverables and the way to rebuild them are those of release 2.0 below. ``make signoff`` builds
and signs off release 2.1, and the pad list and the keep-out in ``doc/handoff/`` and the files in
``doc/handoff/r2/`` are release 2.1's.

Earlier releases
~~~~~~~~~~~~~~~~

Releases 1.0, 1.1 and 2.0 build and sign off at commit e3f8087. Release 1.1's ECO scripts and
patches stay in the tree but are no longer built or run: ``eco/rtl.patch`` and ``eco/tb.patch``,
``flow/eco1.tcl``, ``flow/eco1_nets.py``, ``flow/eco1_timing.tcl``, ``scripts/eco1.mk``,
``scripts/check_base_layers.py``, ``design_eco1.json`` and the configurations
``signoff/helmsman.toml`` and ``signoff/helmsman_eco1.toml``. The register block's unit test of
release 1.1 (``eco/spi_registers_tb.sv``) runs on ``rtl/`` in CI. The rules of release 1.0's own
flow (``make place``, ``make gds`` and the other targets without the ``r2-`` prefix) stay in the
Makefile. They now lay out the current RTL with release 1.0's clock tree, which no release uses,
and no run has tried them since commit e3f8087.

Release 2.0
-----------

This section describes release 2.0 as released. It builds at commit e3f8087, where ``make signoff``
signs it off, as releases 1.0 and 1.1 below do with ``make signoff-releases-1``.

Release 2.0 lays out release 1.1's function again on the same outline, to take back power and
area. Its netlist is synthesized from release 1.1's patched RTL (``rtl/`` with ``eco/rtl.patch``),
the netlist against which release 1.1's ECO was proved, and its bench is release 1.1's. No RTL
changes, so the function is release 1.1's, and only the order of the scan chains differs (see
Layout changes). The layout is new and every layer of the GDS changes, so release 2.0 needs a full
mask set. The measured figures are in the README, section Release 2.0, and in the run records.
It draws less power at the workload than release 1.1
(37.90 against 39.05 mW) and meets every other target, but it misses its power goal of 35.1 mW
and is not signed off (R30).

What stays
~~~~~~~~~~

The die and core outline, the pads and their order, the pins and their sides, the keep-out, the
power grid and the routing layers are release 1.1's. So are the clock names, the modes and the
constraints in ``constraints/``. The pad list and the keep-out file in ``doc/handoff/`` hold for
release 2.0 unchanged, and its sign-off compares them with the ones rebuilt from its layout.

Releases 1.0 and 1.1 stay buildable as released. Their flow files are unchanged, and
``make signoff-releases-1`` rebuilds both and signs them off as in R19.

Layout changes
~~~~~~~~~~~~~~

Release 2.0 takes power and area back in the clock distribution, the scan order and the margins
of the repairs. The flow of release 2.0 is in ``flow/r2/``, and ``scripts/release2.mk`` runs it.

- ``clk_core`` is distributed from the southwest corner. The pad drives one ``buf_8`` at the
  keep-out's southeast corner and nothing else. From there a spine of ``buf_16`` repeaters, at
  most 350 um apart on Metal4 and Metal5 with double width and spacing, reaches the top node of
  a bisection tree. The tree splits the clock pins into 32 taps, and each node stands midway
  between its two children, so every tap is the same wire length and number of repeaters from
  the top node. Each tap drives its registers through a lean tree: ``buf_2`` leaves of at most
  eight registers, grouped by place and floorplan region, and levels of ``buf_4`` or larger
  above them, each sized to its load. Clock buffers whose loads see slow edges on the routed
  wires are sized up, or their far loads get a buffer of their own.
- Clock gates, clock inverters and the SRAMs' clock pins hang from taps of their own two levels
  above the leaves. The macros then take their clock before the registers that feed them, which
  needs fewer hold cells at the SRAM inputs and leaves more time for the read paths. Taps and
  gates are padded to within 0.08 ns of the latest, taps with ``buf_1`` in front of them and
  gates with ``buf_4`` behind them, where the pads toggle only while the gate is open. On the
  routed layout a branch whose latest register would pass the insertion target loses a pad, and
  a register that its leaf left far away moves onto a leaf beside it (R29).
- The sample clock mux moves from the ``adc_clk`` pad to the keep-out's northeast corner, on the
  shortest way from the core's root buffer to the DAC pads, and ``adc_clk`` reaches it over a
  trunk of its own. The sample trunk runs straight across to the DAC pads instead of round the
  south edge and the keep-out. The forwarded ``dac_clk`` still shares the sample trunk with the
  DAC data.
- The scan chains are stitched again after the clock tree, in the order in which the tree reaches
  the flops. Flops on one leaf are neighbours, and each lockup latch stands beside the flop before
  it. There are still four balanced chains, but their members and order are new.
- The flow extracts the routed layout with sign-off's extraction and reads sign-off's Liberty, and
  the wire values used before routing are fitted to that extraction (R22).
- Hold is repaired in ``capture``, ``shift`` and ``func`` after the clock tree with a margin of
  0.02 ns, and with 0.08 ns of hold uncertainty at the macros instead of 0.15 ns. Setup repair
  keeps every hold cell and removes no buffer. After routing and the taps' last padding, hold is
  repaired again in ``shift`` and ``capture`` at the fast corner.

The *Design Review* document, section Release 2.0, names the check or run that covers each point
of the plan.

Changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The footprint does not change, so the package drawing, the bond plan and the board stay as they
are. You need release 2.0's new views: the GDS, the netlists, the scan chain list, the parasitics,
the timing models and the power figure. Because the sample clock mux has moved, the insertion
delay of ``adc_clk`` inside the chip changes, so you must take the ADC interface's timing from
release 2.0's timing views. The *Integration Notes*, section Release 2.0, give the details.

Deliverables
~~~~~~~~~~~~

``make r2-handoff`` writes the views of release 2.0 to ``build/handoff_r2/``, in the same way as
release 1.0's, and builds the layout first where needed. ``make r2-handoff-docs`` copies the
small ones that are kept in the repository to ``doc/handoff/r2/``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Deliverable
     - Where
   * - Merged GDS with pads, bond pads, SRAMs, seal ring and fill
     - ``build/handoff_r2/helmsman_chip.gds``, SHA-256 in ``doc/handoff/r2/manifest.txt``
   * - Routed netlists, without and with supply pins
     - ``helmsman_chip.v``, ``helmsman_chip_pwr.v``
   * - DEF, and SPEF at the slow, typical and fast corners
     - ``helmsman_chip.def``, ``helmsman_chip_{slow,typ,fast}.spef``
   * - Constraints of each mode, flat and standing alone
     - ``helmsman_{func,shift,bist,capture}.sdc``
   * - Abstract and timing models
     - ``helmsman_chip.lef``, ``helmsman_chip_{slow,typ,fast}.lib``
   * - Scan chain list
     - ``doc/handoff/r2/scan_chains.txt``
   * - Pad list and keep-out, unchanged
     - ``doc/handoff/pads.txt``, ``keepout.txt``
   * - Spare cells and decap
     - ``doc/handoff/r2/spares.txt``
   * - Static IR drop
     - ``build/handoff_r2/ir/``, written by ``make r2-ir-report``
   * - Power at the typical corner with the workload's activity
     - sign-off's power report in ``build/signoff/helmsman_r2/``

Rebuilding
~~~~~~~~~~

``make signoff`` now builds and signs off release 2.0 (``make r2-signoff``). From a clean checkout
it synthesizes the patched RTL, lays it out to the merged GDS, writes the views to
``build/handoff_r2/`` and runs the sign-off command on ``signoff/helmsman_r2.toml``. It then runs
the project's checks on the final layout (``make r2-checks``) with their failure cases, the proof
of the patched RTL's netlist, the IR report, the BIST run on the routed netlist with slow-corner
delays, the timing with the fill in the parasitics, the clock report, the seeded regression and
the window run. The sign-off command compares the pad list, the keep-out file and the three files
in ``doc/handoff/r2/`` with the ones just built.

The configuration adds two goals to release 1.1's limits:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal
     - Release 1.1 (R19)
     - Release 2.0 at most
   * - Power at the typical corner, workload activity
     - 39.05 mW
     - 35.1 mW
   * - Cell area in sign-off's report (standard cells without fill and decap)
     - 1,266,560 um2
     - 1,228,000 um2

Known limitations
~~~~~~~~~~~~~~~~~

The known limitations of release 1.1 apply to release 2.0 as well, unless its closing run shows
otherwise.

Bench update after release 1.1
------------------------------

Release 1.1 stays the current release. No RTL, constraint, layout or GDS changed, and only the
bench and its runs did:

- The steer run failed for about one seed in seven on both releases. For some phases of the ADC
  clock the filter's update lands one sample earlier in the own burst, and the run's rule for
  where the first code step lies did not allow for that. The design does what the specification
  says (R20). The run now reads the steered samples from the carrier, which it steers at 1/32
  cycle a chip, and holds the chips to exactly that step.
- In release 1.1's tie sequence the frame two after each host win carries no write, and the bench
  checks that the filter's step then adjusts the third frame after the win. The specification now
  works this delay through the filter's loop.
- A long window run catches the mutant that takes the whole sample out of *S* at the start of the
  adjusted frame's last slot. It takes 6.2 ms of simulated time, so it runs outside the sign-off
  bench (``make bench-window``).
- ``make regression`` runs every bench test over seeds 1 to 20 for both releases.

The closing run of this update is R21.

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional fix, made as a metal-only ECO on release 1.0's
routed layout. It stops a host write to ``FRAME_ADJ`` from being lost without trace when the clock
filter asks for its own adjustment at about the same time, and it flags every write that is
refused. The closing sign-off run of release 1.1 is R19, on commit 10ff56e, which builds both
releases from a clean checkout. Neither is signed off: each configuration ends in SIGNOFF OPEN
on the bond pads' slew, a fault of the sign-off command that stands in ``signoff/pending``.

Change
~~~~~~

The register port decodes a ``FRAME_ADJ`` write in one core cycle and passes it to the front end
as a strobe in the next. In release 1.0 a filter request made in the decode cycle is taken first,
so the strobe finds ``frame_adj_pending`` high and the write is refused. The host read
``frame_adj_pending`` low before it wrote, nothing tells it afterwards, and ``FRAME_ADJ`` reads
back the value that was dropped. A write made while an adjustment is pending is also refused
without trace.

Release 1.1 changes the following:

- A write wins over a filter request made in its decode cycle. The filter's request is gated with
  the decode once, before it branches, so the front end and the filter always agree on whether the
  filter's step was taken. A cut request is not held. The filter's request in the next frame meets
  the written adjustment still pending, and the one after is taken, so the filter's step adjusts
  the third frame after the cut's frame instead of the first.
- ``STATUS`` bit 11, ``frame_adj_dropped`` (W1C), is set whenever the front end refuses a
  ``FRAME_ADJ`` write, whether the pending adjustment came from the filter or from an earlier
  write. A write of 1 clears it, and so does ``rst_n``, but the soft resets do not.
- ``IRQ_EN`` bit 11 (RW, reset 0) enables the flag onto ``sts_irq``. Because it resets to 0, the
  flag raises no interrupt until you enable it.

``FRAME_ADJ`` still reads back the last value written, which after a refused write is not the
adjustment applied. The *Interface* document gives the outcome for each cycle of the filter's
request from two before to two after the write, for both releases, in section Where requests meet.

ECO method
~~~~~~~~~~

``rtl/`` and ``tb/`` hold release 1.0 as frozen. Release 1.1's changes are patches in ``eco/``,
and ``make eco-src`` applies them to a copy in ``build/eco1/src``. The RTL patch (``eco/rtl.patch``)
is written in the shape of the gates that the ECO wires, so that the equivalence check can compare
the ECO netlist with the patched RTL.

The ECO starts from release 1.0's routed database. No cell is added, moved, resized or removed.
Two spare flops, two spare buffers and 13 spare gates of five groups near the register block are
rewired, and 50 nets are routed again. The
flag's flop is clocked by ``clk_core``, and the enable bit's flop by the ``IRQ_EN`` word's gated
clock, so that it needs no mux. Both take the core reset. The two flops come from different
groups, and every group keeps a flop, a mux and a gate, so every 200 um square still holds a
usable spare group. Routing changes on Metal1 to Metal5 only, and the metal fill is redone. The
spare check of the ECO layout counts only cells whose inputs are still tied, because a rewired
spare is a functional cell.

The two flops are stitched into scan by routing alone, one into each of two chains of 2,582 flops.
Three chains then hold 2,583 flops and one holds 2,582, where release 1.0 has 2,583, 2,582, 2,582
and 2,582. Release 1.1's chain list is a new file. The hand-off files committed for release 1.0
stay those of release 1.0, because release 1.0's sign-off compares them with its rebuild.

The ECO has its own sign-off configuration with release 1.0's limits, which also requires that no
cell is added, moved, resized or removed. The *Design Review* document, section Frame adjustment
ECO, names the testbench run or check that covers each point of the change.

Rebuilding
~~~~~~~~~~

``make signoff`` on a clean checkout builds release 1.0 first, from ``rtl/`` and the flow, writes
its hand-off views and runs its sign-off and checks against release 1.0's committed files. It then
applies the patches, makes the ECO on release 1.0's routed database and runs the ECO's own
sign-off and checks (``make eco-checks``), with the unit test of the register block
(``make eco-unit``). The targets of release 1.0 named in the README read ``rtl/`` and are
unchanged. The whole run took 241 minutes on 8 threads in R19.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 25 20 15

   * - Target
     - Required
     - Measured
     - Run
   * - Cells added, moved, resized and removed
     - none
     - 0, 0, 0, 0
     - R19
   * - Setup and hold, every mode, routed
     - slack >= 0
     - +0.543 ns and +0.099 ns, as release 1.0
     - R19
   * - Paths through the ECO's cells, flow's timer
     - slack >= 0
     - setup +1.257 ns, hold +0.194 ns
     - R19
   * - Spare groups, one in every 200 um square
     - 1.5% of instances
     - 1.59%, 1,088 cells still tied, 80 groups
     - R19
   * - Scan chains
     - four, within one flop
     - 2,583, 2,582, 2,583, 2,583 flops
     - R19
   * - Layers outside Metal1 to Metal5 and their vias
     - as release 1.0
     - 30 layers equal
     - R19

Known limitations
~~~~~~~~~~~~~~~~~

The known limitations of release 1.0 below apply to release 1.1 as well, unless its closing run
shows otherwise.

Release 1.0
-----------

Release 1.0 hands on the final layout of Helmsman-TWTT: the RTL frozen at commit 13485ea, laid
out flat in IHP SG13G2 at 137 MHz, and run through the whole sign-off command in R16 on commit
1634e1f. The layout is the same as that of R12 on commit 4856f99, byte for byte in the GDS. Later
commits change documents and run records only, so a clean checkout of this release rebuilds the
same netlist, GDS and hand-off views.

The layout is **not signed off**. R16 ends in SIGNOFF OPEN with one item open, the electrical
check's slew at the 18 output bond pads, which stands in ``signoff/pending`` as a fault of the
command. Every other check of the command passes, and so do the project's own checks.

Deliverables
~~~~~~~~~~~~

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
~~~~~~~~~~

``make signoff`` on a clean checkout of release 1.0 rebuilds the layout from the RTL, writes the
views, runs the whole sign-off command and then the project's checks. It took 137 minutes on 8
threads in R16. The sign-off command reads the committed pad list, keep-out, scan chain list,
manifest and spare report and compares each with the one just built.

Known limitations
~~~~~~~~~~~~~~~~~

The README's open items apply to this release. In short, the bond pads' slew item is open, six
mutants survive the bench within its bars, and the floating fill is not in the parasitics that
sign-off reads. With the fill extracted as grounded metal every mode still passes (R13), and the
kit's extra DRC rules, which sign-off leaves out, found nothing on the final GDS (R14).
A ``FRAME_ADJ`` write can also be refused without trace, which release 1.1 fixes.
