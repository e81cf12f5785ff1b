signoff-07: make signoff of the band from a clean checkout
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of a3a6b6a,
whose flow adds the grid hook's strap offset (c54885a: straps centred on
the macros' supply bars) and the regenerated feed points to route-07's.
The ECO chain starts only when the base's GDS is written; before it
started, the clone was brought to 9c9d4f7, which changes eco/ alone (eco-04).
The base flow (route-08) took 100 minutes, and the base's items and the
ECO chain (eco-05) side by side 80 more. The run renewed runs/signoff.csv
for both revisions.

Base revision ``tsi``::

   SIGNOFF OPEN tsi (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

Placement and global route repeat route-07 exactly (37,333 overflow,
7,364,432 um), since the grid change touches met5 and the via rows over
the macros alone. Detailed route differs a little (88,018 violations after
two iterations against 87,922), and so do the sign-off figures. ``rebuilt``
and ``ir`` pass with the committed feed points; the static drop is 1.47% on
VDD and 1.58% (28.5 mV) on VSS.

The m5.1 and m5.2 markers of route-07 are gone. In their place stand 1,620
via4.1_b and 820 via4.2 markers, one pair for each via that the grid hook
copied onto a supply bar. With the straps on the bars, pdngen sets its own
via array over each overlap (a 407 um via of 254 cuts on every bar), and
the hook's copies, one every 10 um, overlap its cuts::

   71/44 VIA_via5_6_407020_1600_1_254_1600_1600 (1753.71,1889.66;1754.51,1890.46)
   71/44 VIA_via5_6_1600_1600_1_1_1600_1600     (1753.24,1889.66;1754.04,1890.46)

The copies were taken out of flow/power_sources.tcl after the run. The hook
now requires pdngen's met5 vias over at least half of each bar's width, and
that check fails on route-07's floorplan, where the straps lay beside the
bars (65.6 um of copies on each bar). A floorplan with the change gives
the same feed points.

The project's checks: scan shift, the four-state run and the floorplan
check (81 verdicts) pass; the signaling cases fail as listed. ``make
clock-report``: 4.753 ns insertion and 1.758 ns skew at ss, 1.838 ns and
0.696 ns at ff, clock-path slew 1.358 ns on 9 east-trunk pins at ss.
``make sram-hold``: 62 of 64 port checks pass; u_c0 port 1 misses by
0.009 ns at ff.

ECO revision ``tsi_eco`` (eco-05)::

   SIGNOFF OPEN tsi_eco (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical
   PASS eco count: 186 instances added, resized or moved (0.29%), limit 1945

The script's report at ss with the ECO budgets::

   lanes routed max: 86 paths, worst slack 1.060 ns at u_arb/req_mfp[3][1]$_DFFE_PP_/D
   lanes routed min: 86 paths, worst slack -0.186 ns at u_arb/req_ts[2][1]$_DFFE_PP_/D
   lanes repaired max: 86 paths, worst slack 1.068 ns at u_arb/req_mfp[3][1]$_DFFE_PP_/D
   lanes repaired min: 86 paths, worst slack 0.784 ns at u_arb/req_ts[3][6]$_DFFE_PP_/D

Sign-off's output check at ss passes at +1.458 ns (``eg2_data[4]``), and the
routing check finds no minimum-area violation. ``frozen`` (7 of 7),
``equiv``, ``rtl``, ``gatesim`` and ``ir`` pass.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-06 (route-07, eco-03)
     - signoff-07 (route-08, eco-05)
   * - setup at ss, base / ECO
     - -5.33 / -5.50 ns
     - -5.37 / -5.51 ns
   * - hold at ss, base / ECO
     - -0.876 / -0.823 ns
     - -0.889 / -0.929 ns
   * - ECO moved lanes at ss
     - -2.01 ns
     - +1.46 ns
   * - DRC markers, base / ECO
     - 39,296 / 45,420
     - 40,471 / 43,971
   * - met3 minimum-area violations in the ECO
     - 4,175
     - 0
   * - ECO instances
     - 184
     - 186
   * - static IR drop, worst rail
     - 1.65% (rerun)
     - 1.58%
