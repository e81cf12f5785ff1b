signoff-06: sign-off of the band floorplan
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on route-07's build (flow of
commit dd2d075, not a clean checkout) from the checkout at de6f769, whose
base flow equals dd2d075's and which adds the ECO's legalization fix, the
floorplan check's pin-row verdict and ``make long-paths``. The base's items
and the ECO chain ran side by side in 63 minutes. It renewed
runs/signoff.csv for both revisions.

Base revision ``tsi``::

   SIGNOFF FAIL tsi (not signed off): 21 passed; failed: ir, rebuilt; open: routing, antenna, drc, lvs, slack, clocks, electrical

``rebuilt`` and ``ir`` failed on one cause: the committed feed points
(signoff/tsi.sources.toml) were the grid's, which lie on no wire of the
band's die::

   fail signoff/tsi.sources.toml: differs from build/flow/power/tsi.sources.toml
   power.sources: ['met5', 1.0, 1936.64] lies on no wire of VDD

The file was regenerated (``make power-sources``) and committed, and
``signoff run --only ir,rebuilt,grid`` on the same database then passed
all three, with a static drop of 1.53% on VDD and 1.65% (29.7 mV) on VSS,
the worst at the macros of the north row. The whole run was not repeated.

The misses of the routed wires, each listed in signoff/pending:

.. list-table::
   :header-rows: 1

   * - check
     - route-07 (band)
     - route-06 (grid, signoff-05)
   * - setup at ss / tt / ff
     - -5.33 / +2.95 / +4.11 ns
     - -43.16 / -21.30 / -7.98 ns
   * - hold at ss / ff
     - -0.876 / -0.480 ns
     - -3.17 / -1.07 ns
   * - DRC markers
     - 39,296
     - 62,384
   * - LVS SRAM-edge faults, shorts
     - 38,969, 1,948
     - 130,897, 1,540
   * - antenna nets
     - 1,072
     - 990
   * - slew pins over at ss
     - 6,667
     - 6,488
   * - port skew at ss
     - 0.967 ns (97 of 224)
     - 3.65 ns (4 of 224)

The worst setup path starts at ``u_frame/init_busy`` and ends at a C
forwarding register, and the worst hold paths are the pending table's
blocker scan paths, all on detoured wires. The slew misses are the pending
table's nets, whose wires cross the macros beside it. Clock pin slew at tt
passes (126.55 ps against 150).

1,230 of the DRC markers (m5.1 820, m5.2 410) come from the vias that the
grid hook sets onto the macros' supply bars: pdngen centres a strap on its
offset, so the straps lay 0.8 um below the bars and the vias' met5 jutted
out of them. The hook now takes the offset to the strap's centre and checks
that each strap covers the vias whole; on a floorplan of the same geometry
the strap lies on the bar's centre and ``check_power_grid`` finds every
shape connected. The flow was not rerun with it.

The project's checks: scan shift through all eight chains, the four-state
run and the floorplan check (81 verdicts) pass; the signaling cases fail as
listed. ``make clock-report`` on the hand-off SPEF::

   FAIL slow func clock slew 1.352 ns, limit 0.75, 17242 pins, 9 over, worst clkbuf_trunk_east_south_3/A on clknet_root_east
   FAIL slow func clk insertion 4.728 ns, limit 3.50, 12859 pins, latest u_c1/u_macro/clk0
   FAIL slow func clk skew 1.745 ns, limit 0.60, earliest u_c0/u_macro/clk1 at 2.983
   PASS fast func clk insertion 1.833 ns, limit 3.50, 12859 pins, latest u_c1/u_macro/clk0
   FAIL fast func clk skew 0.693 ns, limit 0.60, earliest u_trib_table/g_lane[2].g_trib[12].entry_q[5]$_DFF_PN0_/CLK at 1.140

Before routing the tree met both limits (3.332 ns and 0.590 ns at ss), so
the growth is the routed clock wires' detours, the trunk rule being held
back while global route overflows. ``make sram-hold`` passes 62 of 64 port
checks; u_c0 port 1 misses by 0.006 ns at ff, where the capture registers'
clock comes 0.73 ns after the macro's.

ECO revision ``tsi_eco`` (run eco-03)::

   SIGNOFF OPEN tsi_eco (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

Every failed check of the ECO is listed. ``frozen`` (7 of 7), ``equiv``,
``rtl``, ``gatesim`` and ``ir`` (1.65%) pass, and the 3% count passes at
184 instances. Its figures and the moved lanes' miss are in eco-03.
