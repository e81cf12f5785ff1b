signoff-09: release 1.2
========================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 06da316,
whose flow is route-11's: the pending table in eight groups, the grid from
the IR budget, the 46.0% outline, and the routing stages of route-10
behind ``TSI_CONGESTED_ROUTE = 1`` (the trunk rule, antenna repair and the
repair stage held back, detailed route stopped after its second
iteration). Its base is called route-15 here and its ECO eco-07. The flow
took 79 minutes (14:01 to 15:20 at 8 threads), the base's items and the
ECO chain side by side 61 more.

First pass (06da316)
--------------------

Placement, the tree and global route repeat route-11 exactly (17,787
overflow, the same capacity and demand by layer). Detailed route::

   detailed route 1: 2 iterations, 47665 violations, 1407 s

(77,047 after the first iteration; release 1.1's route-09: 131,124 and
88,105). Both sign-off runs ended ``SIGNOFF FAIL`` on two checks that the
pending list does not hold::

   ir      drop/VDD error: power.sources: ['met5', 1.0, 1877.14] lies on no wire of VDD
   rebuilt signoff/tsi.sources.toml fail: differs from build/flow/power/tsi.sources.toml

The committed feed points were release 1.1's: grid-01 gave the north row
its own met5 offset and the outline moved the row 24 um south, and the
file was not regenerated then. ``make power-sources`` of this run wrote the
right ones; they were committed (a52d7df) with the renewed
runs/signoff.csv from this pass's ``--record`` and signoff/pending with
its figures (f77fdac). No flow stage reads either file.

Second pass (f77fdac)
---------------------

The clone was brought to f77fdac and ``make signoff`` ran again without
``--record``. Every flow and ECO stage was up to date by content, so only
the sign-off items ran (32 minutes). Summary::

   signoff: 13 passed, 4 failed, logs in build/signoff/logs

The failed items are the two sign-off runs (``SIGNOFF OPEN``) and the two
clock reports, each with its rows in signoff/pending.

Base revision ``tsi``::

   SIGNOFF OPEN tsi (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, levels, faults
   ir      drop/VDD pass: 1.4771 % (at most 3), 26.6 mV at u_s1/u_macro (1165.53, 1530.34)
   ir      drop/VSS pass: 1.4651 % (at most 3), 26.4 mV at u_s1/u_macro (1165.53, 1530.34)
   rebuilt signoff/tsi.sources.toml pass: equals build/flow/power/tsi.sources.toml
   record  19 figures within 2% of runs/signoff.csv

Open, as sign-off reads them (first pass; the second equals it):

- routing: 28,717 rule violations (met1 shorts 11,883, met1 spacing 5,794,
  met2 shorts 3,443, met3 spacing 2,789), 9,875 shorts;
- drc: 19,247 markers (m1.2 12,811, m2.2 2,682, m3.2 1,616, m1.7 836,
  m4.1 668);
- lvs: 19,343 faults at the SRAM edges (wires on the macros' inner met1)
  and 2,411 shorts;
- antenna: 1,038 nets (worst ``byp_entry[31]`` on met3, 585.61 against
  400);
- slack: setup -4.796 ns at ss in func, 424 of 30,213 endpoints
  (``u_pipe/s3_d_byte[1]`` to ``u_pipe/eg_data[0]``); +2.99 ns at tt,
  +3.91 ns at ff; shift +1.14 ns at ss; hold -0.637 ns at ss, -0.498 ns at
  tt, -0.364 ns at ff (``u_sig0/queue[25][19]`` to ``queue[24][16]/SCD``);
- clocks: port skew 0.604 ns on clk and 1.076 ns on mclk at ss, 0.640 ns
  on mclk at tt; clock pin slew 180.63 ps at tt (253 of 13,061 pins);
- electrical: slew over 0.75 ns on 5,333 pins at ss (worst 4.759 ns in
  the pending table's group 1), 130 at ff; capacitance on 36 pins at ss.

``make clock-report`` on the hand-off SPEF::

   FAIL slow func clock slew 2.314 ns, limit 0.75, 17856 pins, 24 over, worst clkbuf_leaf_mclk_7/A on clknet_1_0__leaf_clknet_tap_mclk
   FAIL slow func clk insertion 5.183 ns, limit 3.50, 12917 pins, latest u_d0/u_macro/clk1
   FAIL slow func clk skew 1.613 ns, limit 0.60, earliest u_profiles/prof_rdata[8]$_DFFE_PN0P_/CLK at 3.570
   FAIL slow func mclk insertion 3.862 ns, limit 3.50, 164 pins, latest u_cfg_tx/crc[10]$_SDFFE_PP1P_/CLK
   FAIL slow func mclk skew 1.643 ns, limit 0.60, earliest u_cfg_rx/length_errors[3]$_DFFE_PN0P_/CLK at 2.220
   FAIL fast func clock slew 1.116 ns, limit 0.75, 17856 pins, 13 over, worst clkbuf_leaf_mclk_7/A on clknet_1_0__leaf_clknet_tap_mclk
   PASS fast func clk insertion 2.019 ns, limit 3.50, 12917 pins, latest u_d0/u_macro/clk1
   FAIL fast func clk skew 0.624 ns, limit 0.60, earliest u_trib_table/g_lane[1].g_trib[35].entry_q[4]$_DFF_PN0_/CLK at 1.395

``make sram-hold`` passes all 64 port checks at both corners in both
modes; the least margin is +0.008 ns at ff (``u_d2`` port 1, ``dout1[7]``).
Scan shift through the eight chains, the four-state run and the floorplan
check (81 verdicts, band density 57.4%) pass; the signaling cases fail as
listed.

``make long-paths`` on the same build's database after the tree (slow
corner, OCV, placement parasitics), run after the second pass::

   C capture to D port 1 address            slack   5.180 ns  u_c2/p1_rdata[9]$_DFFE_PP_/Q to u_d2/u_macro/addr1[7]
   C capture to S port 1 address            slack   5.252 ns  u_c2/p1_rdata[31]$_DFFE_PP_/Q to u_s1/u_macro/addr1[8]
   C capture to S port 0 address            slack   3.267 ns  u_c2/p1_rdata[31]$_DFFE_PP_/Q to u_s1/u_macro/addr0[0]
   D capture to egress registers            slack   1.499 ns  u_d1/p1_rdata[14]$_DFFE_PP_/Q to u_pipe/eg_data[18]$_DFFE_PN0P_/D
   S capture to egress registers            slack   1.386 ns  u_s1/p0_rdata[0]$_DFFE_PP_/Q to u_pipe/eg_data[3]$_DFFE_PN0P_/D
   S port 0 read to its capture             slack   4.360 ns  u_s1/u_macro/dout0[31] to u_s1/p0_rdata[31]$_DFFE_PP_/D

ECO revision ``tsi_eco`` (eco-07)::

   SIGNOFF OPEN tsi_eco (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, levels, faults
   PASS eco count: 163 instances added, resized or moved (0.24%), limit 2017

The script's report with the ECO budgets::

   lanes routed max: 86 paths, worst slack 0.315 ns at u_arb/req_mfp[2][0]$_DFFE_PP_/D
   lanes routed min: 86 paths, worst slack 1.211 ns at eg3_valid
   lanes repaired max: 86 paths, worst slack 0.341 ns at u_arb/req_mfp[2][0]$_DFFE_PP_/D
   lanes repaired min: 86 paths, worst slack 1.214 ns at eg3_valid

The extraction in its own process kept the router's patches. ``frozen``
(7 of 7), ``equiv``, ``rtl``, ``gatesim``, ``ir`` (1.477% and 1.465%),
``rebuilt`` and ``record`` pass; every output passes at ss (worst +1.18
ns, ``cfg_out_data[2]``). Open: the base's misses with 29,014 rule
violations, 20,520 DRC markers, 20,785 SRAM-edge faults and 2,400 shorts,
1,052 antenna nets, setup -4.81 ns at ss, hold -0.636 ns at ss and -0.364
ns at ff, and slew on 5,430 pins at ss, the worst on the moved
``eg2_mfp[0]`` input (7.679 ns at ``u_arb/req_mfp[2][0]/D``, a detoured
wire from the north edge).

Before the release run the merged ECO flow (flow/extract.tcl in place of
the ECO's own extraction) was tried on release 1.1's base, in a clone of
06da316 with ``ECO_BASE_DB`` set to signoff-08's final database: it ran to
GDS and kept 9,887 of the router's 9,894 patch rectangles.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-08 (release 1.1)
     - signoff-09 (release 1.2)
   * - global route overflow after the tree
     - 37,333
     - 17,787
   * - detailed route, two iterations
     - 131,124, 88,105
     - 77,047, 47,665
   * - setup at ss, base / ECO
     - -5.37 / -5.54 ns
     - -4.80 / -4.81 ns
   * - hold at ss / ff
     - -0.889 / -0.483 ns
     - -0.637 / -0.364 ns
   * - clk insertion and skew after routing, ss
     - 4.753 / 1.757 ns
     - 5.183 / 1.613 ns
   * - clk insertion and skew after routing, ff
     - 1.838 / 0.696 ns
     - 2.019 / 0.624 ns
   * - SRAM capture hold
     - 62 of 64, -0.008 ns
     - 64 of 64, +0.008 ns
   * - IR drop VDD / VSS
     - 1.42% / 1.59%
     - 1.477% / 1.465%
   * - DRC markers, LVS SRAM-edge faults
     - 38,031, 38,969
     - 19,247, 19,343
   * - ECO instances
     - 185 (0.29%)
     - 163 (0.24%)
   * - cells after synthesis, placed
     - 57,839, 64,827
     - 60,162, 67,227

signoff-10: release 1.2 from a clean checkout
---------------------------------------------

``make signoff`` then ran in a clean clone of f77fdac itself (flow 17:08
to 18:05, items to 18:56). Global route ended at 17,787 and detailed route
at 47,665 violations after two iterations, as in signoff-09, and the
summary was the same::

   signoff: 13 passed, 4 failed, logs in build/signoff/logs

with ``SIGNOFF OPEN`` for ``tsi`` (23 passed) and ``tsi_eco`` (24 passed),
``record``, ``ir`` and ``rebuilt`` passing in both.
