signoff-01: the whole sign-off on the first routed pass
=======================================================

``signoff run signoff/tsi.toml --record`` on the database and GDS of
route-02 (settings of commit caf3f6d, RTL frozen at 7553078), every group,
modes ``func`` and ``shift`` at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, with the project's checks run beside it item by item (the
parts of ``make signoff``). The verdict line and ``runs/signoff.csv`` come
from this run; signoff-02 repeats every check but ``drc`` after the shift
constraint fix below.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, design, size, bench, structure, placement, equiv,
       crossings, coverage, macros, parasitics, corners, gatesim, mutants,
       constrained, exceptions, sdc, power
     - pass (frozen N/A)
   * - grid
     - fail: 56 supply pins of the 14 clock trunk inverters on no net
   * - ir
     - error: the current of those inverters cannot be counted
   * - antenna
     - fail: 1,436 nets, worst ratio 645 against 400
   * - routing
     - fail: 22 of 26 rule items, from the detailed route's violations
   * - electrical
     - fail: 5,947 slew pins at ss (worst 1.985 ns), 62 capacitance pins
   * - slack
     - fail: setup -1.53 ns at ss in ``func`` (400 endpoints); in ``shift``
       -10.09 ns from ``mrst_n`` to ``cfg_in_ready`` at ss; hold met
       everywhere, least +0.010 ns in ``shift`` at ff
   * - clocks
     - fail: clock pin slew 482.8 ps at tt against 150 ps, 5,401 pins
   * - rtl
     - fail: 21 registers unproven behind three registers that synthesis
       replaced or merged
   * - lvs
     - fail: 424,767 faults at the SRAM edges and 1,529 shorts
   * - drc
     - fail: 160,536 markers in 19 of the deck's rules (m1.2 spacing
       65,111, m2.2 34,823, m1.7 31,752, m3.2 10,456); the GDS equals the
       database (39 minutes)

Verdict::

   SIGNOFF FAIL tsi (not signed off): 20 passed; failed: rtl, grid, routing,
   antenna, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   levels, faults, record

Tool lines::

   FAIL  slack   41 of 45 items passed
     fail setup/func/ss_100C_1v60: -1.5259 ns, u_pipe/s2_src_entry[0][9]$_DFF_P_/Q to
       u_pipe/s3_table[0][65]$_DFF_P_/D; 400 of 31997 endpoints miss, by 280.7 ns in all
     fail output_setup/shift/ss_100C_1v60: -10.089 ns, mrst_n to cfg_in_ready
   ERROR ir      the current of clkbuf_pin_clk, clkbuf_root, clkbuf_column_west and
     11 more cannot be counted, since their supply pins are on no supply net
   PASS  power   4 of 4 items passed
     note: activity is counted from 317636 to 718353 ns of the run's 719125

Causes and what followed:

- The routing, lvs, drc, antenna and electrical misses and the setup miss
  all come from the overflowing route (route-01, route-02,
  congestion-01). They need a floorplan that routes.
- The trunk inverters are dont_touch so that the flow does not clone them,
  and ``global_connect`` passes over dont_touch cells. The hook now ties
  their supplies when it makes them (commit a08ad07). On a copy of the
  routed database with the 56 pins tied, ``--only grid,ir`` passes: static
  drop 0.24% (4.36 mV) from the 146 met5 feed points of each rail, against
  3%.
- The shift constraints bounded every path from the resets by one core
  period, outputs included, where the 16 ns output budget left nothing. A
  first fix ended the bound at the reset pins; signoff-02 (every check but
  drc, on the same layout) then passed the shift output but failed
  ``constrained`` and ``sdc``, because ``mrst_n`` to ``cfg_in_ready`` became
  a clocked path with a zero input delay and its hold cut, and ``make ci``
  failed at ``signoff --early`` for the same reason. The bound of one core
  period now covers every reset path again, and a path to an output gets
  the 40 ns shift period. slack, sdc, constrained and exceptions were run
  again on the same layout: all pass but the functional setup miss, and
  ``runs/signoff.csv`` holds their renewed figures.
- The ``rtl`` proof finds no partner for ``u_ig1.upd_addr[8]``,
  ``u_ig3.upd_addr[8]`` (constant) and ``cm_wr_ack`` (merged with the
  acknowledge state). Listing them under ``[[retimed]]`` on the cts-04
  netlist made the check an error, because the random cycles never move the
  configuration core's registers behind them: no random packet has a valid
  CRC-16. The registers must keep their names in synthesis.

Project checks on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-sim`` on ``6_final.odb``
     - pass, eight chains (seven of 1,855 to 1,863 flops on ``clk``, 164 on
       ``mclk``)
   * - ``make xcheck``
     - pass, no unknown control output in 6,571 samples after a 340 ns reset
   * - ``make clock-report`` with the hand-off SPEF of each corner
     - ss: 4.724 ns insertion, 1.344 ns skew, clock slew 1.400 ns at
       ``u_c0/clk0`` (59 pins over) fail; ff: 1.816, 0.536 and 0.650 ns
       pass; ``mclk`` passes at both
   * - ``make sram-hold`` with the same SPEF
     - pass, every read port of the ten macros at both corners and modes
   * - ``make check-floorplan`` on ``3_place.odb``
     - 62 passed, 0 failed
   * - ``make signaling-cases``
     - both known misses, as listed
   * - ``make handoff``
     - GDS, LEF, netlists, SDC of both modes, Liberty and SPEF at three
       corners written

Not run: ``make signoff`` in one pass from a clean checkout.
