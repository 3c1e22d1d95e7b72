R05: the second whole sign-off run
==================================

The layout was rebuilt with the spare tie nets renamed and the signal ports on the pads' Metal5
pins (commits 7691d97 and d5131d2, the decks without the extra rules from commit 2a0691c) and
run through the whole sign-off command in 39 minutes. Its figures were written to ``runs/signoff.csv``.

26 checks passed, among them bench (14 of 14), coverage, mutants, gatesim (18 of 18, every bench
run on the synthesized and the final netlist, so the memory BIST run too), equiv, rtl, structure,
crossings, parasitics, electrical, clocks, routing (6 of 6), antenna, grid, power, ir and lvs
(26 of 26). Two failed:

- slack: one endpoint, ``u_core.u_track.state[99]`` from ``u_core.u_track.mode_strong``, missed
  setup by 13.5 ps in ``func`` and ``bist`` at the slow corner. The flow's own extraction read
  +0.268 ns on the same layout, because it is nominal where the sign-off corner scales the
  capacitance by 1.12. The ECO now repairs setup to 0.3 ns (commit a31cdab), which the flow reads
  as +0.302 ns.
- drc: the same fill-spacing markers at the seal ring as in R04, and the density windows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow, func and bist
     - -0.014 ns
   * - Hold slack, fast, every mode
     - +0.105 ns
   * - Clock latency, skew, port skew
     - 5.00 ns, 1.23 ns, 0.57 ns
   * - Clock slew at the typical corner
     - 56 ps
   * - Power of the workload
     - 41.2 mW (clock 13.7 mW, pads 4.5 mW)
   * - Static IR drop
     - 0.22% (2.7 mV), against 1.6%
   * - Wire length
     - 4.40 m, on Metal2 to Metal5 only
