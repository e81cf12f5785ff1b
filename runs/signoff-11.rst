signoff-11: release 1.3
========================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of 76cecc7,
whose flow is route-18's: the ring floorplan, the port and capture
registers locked at their pins through global placement, the gaps blocked
but for 1% and the gap buffers, and the routing stages behind
``TSI_CONGESTED_ROUTE = 1`` (the trunk rule, antenna repair and the repair
stage held back, detailed route stopped after its second iteration). Its
base is route-18's placement and global route and its ECO eco-08. The flow
took 46 minutes (21:59 to 22:45 at 8 threads).

First pass (76cecc7)
--------------------

Placement, the tree and global route repeat route-18 exactly (the same
database checksums at global placement, resizing, detailed placement and
the tree; 3,851 overflow). Detailed route::

   detailed route 1: 2 iterations, 26658 violations, 919 s

(46,913 after the first iteration; release 1.2's route-15: 77,047 and
47,665). The base's items::

   FAIL signoff: SIGNOFF OPEN tsi (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical
   FAIL clock-report: FAIL slow func clock slew 2.366 ns, limit 0.75, 17262 pins, 23 over
   FAIL floorplan: FAIL core density: 61.1% (548501 of 897153 um2 of rows ...), limit 60%
   FAIL sram-hold: FAIL slow func u_s0/u_macro/clk0 hold margin -0.179 ns, 32 bits, 32 registers
   PASS handoff, power-sources, scan-sim, xcheck, signaling-cases

The floorplan check also failed ``port registers`` (40 of 198 within 30 um
after detailed placement, worst 86.6 um at ``eg0_ts[9]``), which passes on
the same flow's global placement. Neither row was in signoff/pending yet.

The ECO stopped in its hold repair after routing::

   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'eg3_strobe'.

The repair, free on the nets of the moved lanes, tried to buffer at the
moved input port itself. eco/eco.tcl now holds the moved inputs' own nets
(from the pin to its buffer) through the repair; run on a copy of this
base (4 threads, 1,271 s) it completed, with 37 instances changed by the
post-route repair. The fix, signoff/pending with this pass's figures and
runs/signoff.csv as this pass's ``--record`` wrote it were committed
(6bf3b87).

Base revision ``tsi``, as sign-off reads it::

   ir      drop/VDD pass: 0.5725 % (at most 3), 10.3 mV at clkbuf_branch_west_north_2_1 (11.04, 1444.32)
   ir      drop/VSS pass: 0.75361 % (at most 3), 13.6 mV at u_d2/place16196 (154.56, 957.44)
   slack   setup/func/ss: -5.3388 ns, u_arb/req_ts[0][7] to u_c0/u_macro/addr1[3]; 850 of 30213 endpoints
   slack   hold/func/ss: -1.7633 ns, eg0_mfp[2] to u_arb/req_mfp[0][2]; 97 endpoints
   slack   hold/func/ff: -0.85972 ns, the same path; 181 endpoints
   clocks  port_skew/func/ss/clk: 2.1529 ns (at most 0.5), u_arb/req_ts[0][0] at 5.142, mean 2.99
   clocks  slew/func/tt: 165.27 ps (at most 150), 139 of 13061 pins
   power   130.5 mW on the workload at tt

Open: routing 15,844 rule violations (met1 shorts 7,794, met1 spacing
5,095, met3 spacing 949, met2 shorts 733), 8,862 of them shorts; drc 8,165
markers (m1.2 5,913, m2.2 1,550, m3.2 297, m4.2 179, m1.7 128); lvs 8,048
SRAM-edge faults and 2,262 shorts; antenna 713 nets (worst
``c_cmd_addr[11]`` on met3, ratio 1,097.41 against 400); electrical 2,103
slew and 103 capacitance pins at ss.

``make clock-report`` on the hand-off SPEF: clk insertion 5.376 ns at ss
(latest ``u_c0/u_macro/clk0``) and 2.022 ns at ff, skew 2.679 and 0.984 ns,
clock-path slew 2.366 ns at ss on 23 pins (``clkbuf_part_east_south_1/A``
on the trunk to the south-east); mclk 1.477 ns and 0.078 ns pass. The root
stands at the core region's centre and the tree's three regions are still
columns of equal width, so the C stack's die-edge gaps are reached last.

``make sram-hold``: 62 of 64 port checks pass in both modes; S0 port 0
misses by 0.179 ns at ss and 0.119 ns at ff (capture clock 3.726 ns against
the macro's 3.060 ns at ss).

Second pass (6bf3b87)
---------------------

The clone was brought to 6bf3b87 and ``make signoff SIGNOFF_FLAGS=--record``
ran again. No flow stage was rebuilt (its databases matched by content);
the ECO ran with its fix (1,270 s at 4 threads) and every sign-off item
ran. Summary::

   signoff: 10 passed, 7 failed, logs in build/signoff/logs

The base's verdicts equal the first pass's. ``floorplan`` now lists the
core density as a known miss and fails on the port registers alone, which
had no row yet. ECO revision ``tsi_eco`` (eco-08)::

   SIGNOFF OPEN tsi_eco (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical
   frozen  7 of 7 pass (ports, logic, clock tree, pins, pin order, outline, listed)
   eco count: 190 instances added, resized or moved (0.28%), limit 2016
   slack   output_setup/func/ss: -2.4097 ns, u_pipe/eg_valid[3] to eg3_valid; 2 of 54 endpoints
   slack   recovery/shift/ss: -1.0241 ns, rst_n to u_pipe/eg_data[30]/RESET_B; 10 endpoints
   electrical slew/func/ss: 2180 pins over; worst output250/A 8.24 ns

The ECO's own timing of the moved lanes before routing gave +3.028 ns
(setup) and +0.765 ns (hold); after routing and its repair -1.234 ns at
``eg3_valid``, so the moved lanes miss their 7.0 ns output budget on the
ring's base (release 1.2's eco-07 met them by +0.341 ns). The moved pins
stand 256 to 1,266 um from their registers (Manhattan, median 773 um),
and their wires run along the east gaps 3 and 4, which overflow in the
base. Routing reads 16,703 rule violations, DRC 9,799 markers, LVS 13,365
SRAM-edge faults and 2,249 shorts, antennas 737 nets; IR drop 0.573% and
0.754%, as the base.

``--record`` renewed runs/signoff.csv with both revisions' figures; it and
signoff/pending with the rows of this pass (the ECO's, the port registers')
were committed (6dd4f2a).

Third pass (6dd4f2a)
--------------------

The clone was brought to 6dd4f2a and ``make signoff`` ran without
``--record``. Every flow and ECO stage was up to date by content, so only
the sign-off items ran (27 minutes). Summary::

   signoff: 11 passed, 6 failed, logs in build/signoff/logs

   SIGNOFF OPEN tsi (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical
   SIGNOFF OPEN tsi_eco (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical
   record  19 of 19 items passed (both revisions)
   floorplan: 90 passed, 0 failed, 2 listed misses

Every figure of both reports equals the second pass's except the RTL
simulation time. The failed items are the two sign-off runs
(``SIGNOFF OPEN``), the two clock reports and the two SRAM capture hold
checks, each with its rows in signoff/pending.

Not run in this record: the routing stages for a route without overflow
(trunk rule, detailed route to convergence, antenna repair, the repair
stage), which stay held back while global route overflows.
