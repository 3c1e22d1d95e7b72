R13: metal fill in the parasitics, and the extraction gap
=========================================================

The sign-off extraction does not see the metal fill, which the GDS step adds below TopMetal1 after
routing and which comes as close as 0.45 um to the routed wires. This run puts the fill into the
extraction of the R12 layout and times every mode at both corners with and without it. The run
found along the way that the router's own extraction reads more capacitance than the sign-off
extraction, so the hand-off parasitics are now written in OpenROAD (commit b4b6f8c). The layout
is the one of R12, and the constraints are the flat hand-off constraints of each mode.

Extraction gap
--------------

With the same rules file on the same final DEF, the three extractions gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Extraction
     - Nets
     - Capacitance
     - Worst setup, func, slow
   * - Sign-off command
     - 64,724
     - 660.29 pF
     - +0.543 ns
   * - OpenROAD (hand-off and this run)
     - 64,724
     - 660.29 pF
     - +0.511 ns
   * - The router's own
     - 64,762
     - 691.32 pF
     - +0.389 ns

OpenROAD's result equals the sign-off one in total capacitance and total resistance. The router's
own reads 4.7% more capacitance. The last row is timed in the router. On OpenROAD's parasitics
the router's timer gives +0.498 ns on the same endpoint as sign-off
(``u_track.captured[247]``), so the heavier extraction alone costs 0.11 ns and moves the worst
path to ``u_code_nco.frequency[28]``. The flow times its repairs on the router's
extraction, so a path at the ECO's setup target of 0.05 ns stands about 0.15 ns higher at
sign-off, and the setup repairs of R07 onwards were sized against wires that are heavier than
sign-off's. The 0.03 ns
between OpenROAD's timing with the hand-off constraints and the sign-off command's, on equal
parasitics and the same endpoint, was not traced. The flow itself was not changed, since that
would change the layout.

Fill as grounded metal
----------------------

``make fill-rc-report`` cuts the GDS fill of Metal1 to Metal5 into 696,314 rectangles and adds
them to ``VSS`` in a copy of the final layout. It then extracts both layouts in OpenROAD and times
each mode at the slow and fast corners, one session each. The extraction takes supply shapes as
grounded neighbours. Floating fill couples a wire to its neighbours in series through the fill,
which loads it less than ground does, so the setup figures with fill are a bound from below.

::

    Total capacitance at nominal: 660.29 pF without fill, 727.67 pF with it (+10.2%), 64724 nets
    mode     corner check     no fill       fill   change  worst endpoint with fill
    func     slow  setup      0.5108     0.3295  -0.1813  u_core.u_bank.u_code_nco.frequency[28]$_DFFE_PN0P_/D
    func     slow  hold       0.2827     0.2594  -0.0233  u_core.u_frontend.u_wipeoff.steer[18]$_DFF_PN0_/SCD
    func     fast  hold       0.0725     0.0823  +0.0098  u_core.u_bank.g_lag[3].u_lag.shadow_i[6]$_DFF_PN0_/SCD
    shift    fast  hold       0.0777     0.0751  -0.0026  u_core.u_frontend.u_time_base.adjust[0]$_DFFE_PN0P_/D
    capture  fast  hold       0.0777     0.0751  -0.0026  u_core.u_frontend.u_time_base.adjust[0]$_DFFE_PN0P_/D
    Worst slack with the fill: 0.0751 ns

Every mode keeps positive setup and hold slack with the fill grounded. The worst setup slack falls
by 0.18 ns to +0.330 ns in ``func`` and ``bist``, and the worst hold slack is +0.075 ns in
``shift`` and ``capture``. Floating fill lies between the two columns for setup. Hold has no such
bound, because the fill slows clock and data paths alike, but both columns pass. The full table
is in ``build/fill_rc/summary.txt``. The summary fails when a timing run or an extraction is
missing, and it was seen to fail with one timing log taken away.

What this leaves open
---------------------

The fill is still not in the parasitics that the sign-off command reads, and its coupling is
bounded here, not extracted as floating metal. No signal-integrity analysis was run.
