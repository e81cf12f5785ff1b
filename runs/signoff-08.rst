signoff-08: release 1.1 from a clean checkout
=============================================

``make signoff`` ran in a clean clone of f9992d8, the release commit, with
runs/signoff.csv holding signoff-07's figures. Its base flow is route-09
and its ECO eco-06. The flow took 99 minutes and the base's items and the
ECO chain side by side 84 more. The make target's own summary is the same
as signoff-07's::

   signoff: 11 passed, 6 failed, logs in build/signoff/logs

The six failed items are the two sign-off runs (``SIGNOFF OPEN``), the
clock reports and the SRAM capture hold checks of both revisions, each
with its row in signoff/pending. The machine also ran the continuous
integration of the same commit during its placement.

Base revision ``tsi``::

   SIGNOFF OPEN tsi (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, levels, faults
   PASS  record       19 of 19 items passed

Placement and global route repeat route-07 and route-08 (37,333 overflow,
7,364,432 um). Detailed route ends with 88,105 violations after two
iterations (route-08: 88,018); the only flow change between the two is
the grid hook's via copies over the macros. The timing,
area, power and wire-length figures equal signoff-07's to within 0.2%.

The via4 markers of signoff-07 are gone: with pdngen's vias alone on the
supply bars, no DRC marker stands on the power grid, and the 38,031 that
remain are the detailed route's. ``grid``, ``ir`` (1.59% on VSS, 1.42% on
VDD) and ``rebuilt`` pass.

The project's checks: scan shift through all eight chains, the four-state
run and the floorplan check (81 verdicts) pass; the signaling cases fail
as listed. ``make clock-report`` on the hand-off SPEF::

   FAIL slow func clock slew 1.358 ns, limit 0.75, 17242 pins, 9 over, worst clkbuf_trunk_east_south_3/A on clknet_root_east
   FAIL slow func clk insertion 4.753 ns, limit 3.50, 12859 pins, latest u_c1/u_macro/clk0
   FAIL slow func clk skew 1.757 ns, limit 0.60, earliest u_c0/u_macro/clk1 at 2.996
   PASS fast func clk insertion 1.838 ns, limit 3.50, 12859 pins, latest u_c1/u_macro/clk0
   FAIL fast func clk skew 0.696 ns, limit 0.60, earliest u_trib_table/g_lane[2].g_trib[12].entry_q[5]$_DFF_PN0_/CLK at 1.141

``make sram-hold`` passes 62 of 64 port checks, S0 and S1 port 0 among
them; u_c0 port 1 misses by 0.008 ns at ff. On the ECO's hand-off SPEF
the tree gives 4.761 ns and 1.765 ns at ss, and u_c0 port 1 misses by
0.010 ns at ff.

ECO revision ``tsi_eco`` (eco-06)::

   SIGNOFF OPEN tsi_eco (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, levels, faults
   PASS  record       19 of 19 items passed
   PASS eco count: 185 instances added, resized or moved (0.29%), limit 1945

The script's report at ss with the ECO budgets::

   lanes routed max: 86 paths, worst slack 1.543 ns at u_arb/req_mfp[3][0]$_DFFE_PP_/D
   lanes routed min: 86 paths, worst slack -0.184 ns at u_arb/req_ts[2][6]$_DFFE_PP_/D
   lanes repaired max: 86 paths, worst slack 1.538 ns at u_arb/req_mfp[3][0]$_DFFE_PP_/D
   lanes repaired min: 86 paths, worst slack 0.454 ns at u_arb/req_ts[2][5]$_DFFE_PP_/D

Sign-off's output check at ss passes at +1.432 ns (``eg2_data[2]``), the
routing check finds no minimum-area violation, and ``frozen`` (7 of 7),
``equiv``, ``rtl``, ``gatesim``, ``ir`` and ``record`` pass. Every failed
check of either revision is listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-07
     - signoff-08 (release 1.1)
   * - setup at ss, base / ECO
     - -5.37 / -5.51 ns
     - -5.37 / -5.54 ns
   * - hold at ss, base / ECO
     - -0.889 / -0.929 ns
     - -0.889 / -0.934 ns
   * - ECO moved lanes at ss
     - +1.46 ns
     - +1.43 ns
   * - DRC markers, base / ECO
     - 40,471 / 43,971
     - 38,031 / 40,739
   * - detailed route violations after two iterations
     - 88,018
     - 88,105
   * - ECO instances
     - 186
     - 185
   * - static IR drop, worst rail
     - 1.58%
     - 1.59%
