signoff-05: release run of make signoff from a clean checkout
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
3e1388c whose ``build/`` was an empty folder, on 15 cores, from 09:30 to
12:41 (3 hours 11 minutes). It built the base revision's flow (route-06),
then ran the base's items and the ECO revision's chain side by side. Its
summary::

   PASS flow
   PASS handoff: PASS shift: tsi_shift.sdc
   PASS power-sources
   FAIL signoff: SIGNOFF FAIL tsi (not signed off): 21 passed; failed: gatesim, rtl; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, levels, faults, record
   PASS scan-sim: PASS chain 7: mclk, 164 flops, 1900 cycles shifted, pattern out after exactly 164
   PASS xcheck: PASS xcheck: 0 unknown of 6571 samples of eg0_valid, eg1_valid, eg2_valid, eg3_valid, cfg_in_ready, cfg_out_valid, 4000 clk cycles after a 340 ns reset
   FAIL clock-report: FAIL slow func clock slew 2.792 ns, limit 0.75, 17383 pins, 37 over
   FAIL floorplan: FAIL port registers: 186 of 198 within 30 um of their pin, worst 42.2 um (u_arb/req_fresh\[3\]$_DFF_PN0_ at eg3_strobe)
   FAIL sram-hold: FAIL slow func u_d2/u_macro/clk1 hold margin -0.337 ns
   PASS signaling-cases: KNOWN MISS robbed_split
   PASS eco
   FAIL eco-signoff: SIGNOFF FAIL tsi_eco (not signed off): 24 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: levels, faults, record
   PASS eco-count: PASS eco count: 101 instances added, resized or moved (0.16%), limit 1946
   PASS eco-scan-sim
   FAIL eco-clock-report: FAIL slow func clock slew 2.594 ns, limit 0.75, 17383 pins, 35 over
   FAIL eco-sram-hold: FAIL slow func u_d2/u_macro/clk1 hold margin -0.331 ns
   PASS handoff-eco: PASS shift: tsi_eco_shift.sdc
   signoff: 10 passed, 7 failed, logs in build/signoff/logs

Base revision. ``gatesim`` and ``rtl`` passed every item and failed only
because their pending rows (the resets run from seed 3, and the pending
table's blocker indices in signoff-04) had nothing left under them: the
bench model's fault (a register write cut by a reset over a word that was
never written) and the blocker register names were fixed in 47d4010. The
rows are removed, so the same run now ends ``SIGNOFF OPEN`` on the listed
misses. ``rtl`` proves all 13,198 registers, with u_ig1 and u_ig3
``upd_addr[8]`` and ``cm_wr_ack`` among them. The floorplan check failed
on port registers that timing repair and legalization moved up to 42.2 um
from their pins; that verdict now has its own pending key.

ECO revision. The frozen items (clock tree, macros, outline, other pins,
logic) pass, equivalence to the frozen netlist and the register proof pass,
and 101 instances were added, resized or moved (25, 20 and 56; 0.16% of
the base's 64,872 instances with a signal connection, limit 1,946). Its misses are the base's, plus 4,742
met3 minimum-area violations that the ECO's detailed route, stopped after
its second iteration as the base's is, left on nets of the centre slots;
they were not diagnosed. The ECO's clock report read the flow's single
SPEF, and the base's the hand-off SPEF of each corner, so the two clock
figures differ although the tree is the same.

.. list-table::
   :header-rows: 1

   * - figure
     - tsi
     - tsi_eco
     - signoff-04 (route-05)
   * - verdict
     - FAIL (only stale rows)
     - FAIL, every item listed
     - FAIL
   * - checks passing
     - 21
     - 24
     - 20
   * - setup at ss / tt / ff, ns
     - -43.16 / -21.30 / -7.98
     - -43.13 / -21.25 / -7.94
     - -21.01 / -6.02 / -
   * - hold at ss / tt / ff, ns
     - -3.17 / -1.79 / -1.07
     - -3.11 / -1.73 / -1.03
     - -3.89 / -2.20 / -1.31
   * - DRC markers
     - 62,384
     - 66,468
     - 89,318
   * - LVS faults at SRAM edges, shorts
     - 130,897, 1,540
     - 130,895, 1,541
     - 188,623, 1,478
   * - antenna nets
     - 990
     - 992
     - 985
   * - slew pins over at ss
     - 6,488
     - 6,521
     - 7,418
   * - clock insertion / skew at ss, ns (make clock-report)
     - 7.39 / 4.21
     - 7.03 / 3.99 (flow SPEF)
     - 7.97 / 4.95
   * - SRAM capture hold, worst, ns
     - -0.337 at ss
     - -0.331 at ss
     - -0.125 at ff
   * - static IR drop
     - 0.29%
     - 0.29%
     - 0.31%
   * - power at tt, mW
     - 148.2
     - 148.3
     - 148.8

The setup figure is worse than signoff-04's although the route is better:
the worst path moved from the profile read (gone) to the profile lookup,
whose select lines run 30 ns across the detoured wires of the lower centre
slot. Not run in this release run: the repair stage after routing and
antenna repair (both switched off while the route overflows), and
``make ci`` (CI passes on each landing).

The function checks were run again on the release run's netlists at commit
3de616a, whose RTL and flow equal 3e1388c's and whose bench has the two
later bench changes: lock, design and bench (16 of 16 items) pass, coverage 99.8% of lines and 99.2% of branches, mutants 28 of 30 and 19 of 20 (survivors 11, 13 and 93), and gatesim passes all 24 runs on both netlists.
