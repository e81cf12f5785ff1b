route-07: the band floorplan through every stage
===============================================

The flow of commit dd2d075 (the band floorplan, the RTL of commit 61cfdfd
with the profile select registered a cycle earlier, port registers FIRM
beside their pins, the strap pairs and vias over the macros' supply bars)
ran from synthesis to GDS in one build folder with 8 threads. Placement
used attempt 2 of congestion-05 (density 0.58, layer capacities read by
placement, the routability step held to 0.70). Global route keeps its
congested result, detailed route stops after its second iteration, and the
repair stage after routing, the antenna repair and the clock trunk's
routing rule stay off, since each waits for a route without overflow.

Synthesis: 57,839 cells and the ten macros at 8 profiles (synth-03: 57,980), 541,330 um2
after dead logic is removed, 622,691 um2 after scan replacement.

Floorplan (``outline.txt``)::

   south row channel nets           63 121 121 117 117 82
   north row channel nets           63 87 117 101 117 99
   core width um                    2342.78
   core height um                   1901.28
   band height um                   495.1
   aspect ratio                     1.232
   utilization of free area pct     45.0
   die area um2                     4500880

The core height moved 13.4 um up from the 46% figure (1,887.9 um) to the
nearest step at which the north row stands on the met5 pitch, which gives
45.0%. The power grid hook set 820 vias onto the macros' supply bars, and
``check_power_grid`` finds every shape on VDD and VSS connected.

Placement: HPWL 2,725 mm after global placement. ``make check-floorplan``
on the detailed placement passes all 81 verdicts: band density 56.5%, every
capture register within 35.7 um of its ``dout`` pin, every port register
within 29.1 um of its pin (198 of 198; route-06: 186 of 198, worst
42.2 um), the ECO channel 44.38 um wide (106 tracks against 85, and the
41.40 um that the row of moved pins needs). 223 port registers stand FIRM
on free sites beside their pins with their rows' orientation; 16 of the
configuration input registers found no free site within 24 rows and were
left to legalization.

Clock tree and timing after it (placement parasitics): setup +0.097 ns,
hold +0.049 ns after the hook's repair. ``make clock-report`` on
``4_cts.odb``::

   PASS slow func clk insertion 3.332 ns, limit 3.50, 12859 pins, latest u_d1/u_macro/clk1
   PASS slow func clk skew 0.590 ns, limit 0.60, earliest u_cm_stage/forced[5]$_DFFE_PN0P_/CLK at 2.742
   PASS fast func clk insertion 1.425 ns, limit 3.50, 12859 pins, latest u_d1/u_macro/clk1
   PASS fast func clk skew 0.302 ns, limit 0.60

``make sram-hold`` on ``4_cts.odb`` passes all 64 port checks at both
corners and modes, S0 and S1 port 0 included (worst +0.077 ns, u_s1 port 1
at ff). ``make long-paths`` (slow corner, OCV, uncertainty, placement
parasitics) on the band's longest full-cycle wires::

   C capture to D port 1 address            slack   4.620 ns  u_c3/p1_rdata[25]$_DFFE_PP_/Q to u_d2/u_macro/addr1[7]
   C capture to S port 1 address            slack   4.157 ns  u_c3/p1_rdata[11]$_DFFE_PP_/Q to u_s1/u_macro/addr1[8]
   C capture to S port 0 address            slack   1.836 ns  u_c3/p1_rdata[15]$_DFFE_PP_/Q to u_s1/u_macro/addr0[3]
   D capture to egress registers            slack   1.217 ns  u_d0/p1_rdata[20]$_DFFE_PP_/Q to u_pipe/eg_data[0]$_DFFE_PN0P_/D
   S capture to egress registers            slack   2.055 ns  u_s1/p0_rdata[24]$_DFFE_PP_/Q to u_pipe/eg_data[3]$_DFFE_PN0P_/D
   S port 0 read to its capture             slack   4.349 ns  u_s1/u_macro/dout0[5] to u_s1/p0_rdata[5]$_DFFE_PP_/D

Global route after the tree::

   met1            227070        183964           81.02%             6 /  1 / 16234
   met2            270276        248287           91.86%             2 /  6 / 12482
   met3            283957        211087           74.34%             8 /  1 / 5986
   met4            184469        116226           63.01%             2 /  4 / 2631
   Total           965772        759564           78.65%            18 / 12 / 37333
   [INFO GRT-0018] Total wirelength: 7364432 um

The overflow is route-06's 65,618 less 43%, with the same causes as in
congestion-05: nets laid across the macros where the band and channels
around them are full, and the pending table's horizontal wiring. With
global route parasitics the worst setup path is the core reset's recovery
into the tributary table (``u_rst_sync/release_q`` through nine placement
buffers to ``u_trib_table/g_lane[3].g_trib[17].entry_q[5]/RESET_B``), on
detoured wires.

Detailed route: 131,236 violations after the first iteration and 87,922
after the second (route-06: 317,836 and 269,087). The violations follow the
global route's overflow, most of them wires laid across the SRAMs, which
the layout picture shows. The flow's final report reads -4.52 ns of setup
on the flow's single SPEF; sign-off's figures by corner are in signoff-06.

Stage times: synthesis 1 minute, floorplan 1, global placement 8, timing
repair 12, detailed placement 2, clock tree 3, global route 20, detailed
route 33, finishing 4; 81 minutes from the floorplan to the GDS.
