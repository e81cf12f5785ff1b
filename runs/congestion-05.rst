congestion-05: the band floorplan against the three-column grid
===============================================================

Both floorplans were placed and routed globally with the netlist of release
1.0 (synth-03, 57,980 cells, 632,168 um2 after scan replacement before dead
logic is removed), so that the comparison isolates the floorplan. The grid
is route-06, the release run of commit 3e1388c. The band is the floorplan
of the Specification, Floorplan: two rows of five turned macros along the
south and north edges and the logic in one band between them. Every probe
is ``make route-probe`` (ten congestion iterations, the flow's layer
adjustments, no pin access, nets of more than 1,000 pins left out) on the
database after global placement. The flow's own global route runs after the
tree and the hook's timing repair, with pin access and thirty iterations.

Cause of the grid's overflow, as route-06 left it: at 46% the area free of
macros and halos is 1.37 mm2, and the grid spends about 0.6 mm2 of it on
nine channels that hold only capture registers and buffers. About 49,000
cells stood in the two centre slots at 79.4% and 61.4% placed density, and
placement found a minimum feasible density of 0.67 there.

Band, attempt 1: the floorplan as derived (commit 18dd827)
----------------------------------------------------------

The outline hook removes dead logic first (the data buffer macros' port 0
capture, 128 registers whose outputs are unread), then sizes each channel to
the connected pins along it and the core height to 46%::

   outline: cell area after scan um2         625031
   outline: south row channel nets           35 107 91 117 117 82
   outline: north row channel nets           50 85 117 101 117 85
   outline: core width um                    2315.18
   outline: core height um                   1912.16
   outline: band height um                   506.0
   outline: aspect ratio                     1.211

Placement kept the grid's settings (density 0.60, routability- and
timing-driven). The routability step raised its target density to 0.98 and
reverted to its best iteration at 0.89::

   [INFO GPL-0063] New Target Density:             0.9837
   [INFO GPL-0057] Target density at minimum routing congestion: 0.8925

The west half of the band (the profiles, the pipeline and the signaling
queues) was packed to 85 to 93% in 100 um bins and the east half left at 30
to 55%. The probe counted 44,045, horizontal on met1 (19,343) and met3
(17,582), with 6,553 mm of wire.

Band, attempt 2: even density
-----------------------------

Cause: the routability step packs the band unevenly, although the band has
room for every cell at about 53% of its rows (minimum feasible density
0.53 against the grid's 0.67). Placement was run three ways at a requested
density of 0.58.

.. list-table::
   :header-rows: 1

   * - placement
     - HPWL (mm)
     - probe overflow
     - probe wire (mm)
   * - a: without the routability step
     - 2,432
     - 31,205
     - 5,680
   * - b: routability step held to a density of 0.62
     - 2,431
     - 30,888
     - 5,701
   * - d: b with the global route layer capacities read by placement, held to 0.70
     - 2,694
     - 29,033
     - 5,956

A fourth way, the routability step with the global router's own congestion
map (``-routability_use_grt``), stopped with a floating-point exception in
the timing-driven step that follows (``rsz::Resizer::findResizeSlacks``,
signal 8) and gave no placement.

All three spread the band to 55 to 63% in every 100 um bin. The remaining
probe overflow sits at one place, x 1,400 to 2,000 um in the band, where the
pending table (``u_cm_stage``, 18,149 cells and 0.185 mm2 after placement)
stands. Its own nets are 1,253 of the 1,473 that cross the band at
x = 1,750 um on met1 and met3, against about 1,450 horizontal tracks over
the 500 um of band height. Elsewhere the band is crossed by 600 to 1,100.

Settings d went into the flow (commit 2a52f09), with two floorplan fixes
that the first flow run needed. Detailed placement had failed on 23 capture
registers of ``u_d0`` in a west channel with 5 um of rows (DPL-0036), so
every channel keeps rows for a capture register. And the power grid found no
met5 strap over the north row's supply bars (PDN-0232, PDN-0233), which run
east-west once the macro is turned; both rows now stand on the met5 pitch
with a power and a ground strap over each macro's bars. Floorplan::

   outline: south row channel nets           58 107 91 117 117 82
   outline: north row channel nets           58 85 117 101 117 99
   outline: core width um                    2324.38
   outline: core height um                   1901.28
   outline: band height um                   495.1
   outline: aspect ratio                     1.223
   outline: utilization of free area pct     46.3
   outline: die area um2                     4465697

The floorplan check read 56.5% band density after global placement and
57.5% after detailed placement, with every capture register within 33.5 um
of its pin. After the tree and the hook's repair, with placement parasitics,
setup was +0.067 ns and hold +0.051 ns, and ``make clock-report`` read
3.296 ns of insertion and 0.627 ns of skew at ss (the grid: -1.336 ns,
3.525 and 0.657 ns).

Comparison
----------

.. list-table::
   :header-rows: 1

   * - figure
     - grid (route-06)
     - band (attempt 2, d)
   * - core, um
     - 2,294.02 x 1,933.92, 1.19:1
     - 2,324.38 x 1,901.28, 1.22:1
   * - density where the logic stands
     - centre slots 79.4% and 61.4%
     - band 56.5% (global placement), 57.5% (detailed)
   * - HPWL after global placement, mm
     - 2,789
     - 2,719
   * - probe overflow
     - 24,979
     - 33,209
   * - probe wire, mm
     - 5,629
     - 6,057
   * - flow's global route after the tree, overflow
     - 65,618
     - 35,625
   * - flow's global route, wire, mm
     - 7,673
     - 7,333
   * - met2 usage in the flow's global route
     - 96%
     - 92.7%

The probe reads the grid low: 60% of its overflow lay in gcells over the
SRAMs (congestion-04), and its pin access, which the probe leaves out,
doubled the figure in the flow. In the flow's own global route the band
overflows 46% less with 4% less wire. The band is chosen, and main keeps
only the band; release 1.0 stays buildable from its commit.

The band's flow route (``congestion.rpt`` after thirty iterations), by
place::

   horizontal  band 4,127   channels and strips 341    over macros 8,179
   vertical    band 1,647   channels and strips 1,155  over macros 8,458

Two thirds of the reported overflow lies in gcells over the SRAMs, whose
obstructions cover 97 to 99.5% of met1 to met4: nets that found no track
around a macro and were laid across it. The nets there are mostly repair
buffers' nets, the C and S wrappers' nets and read data, the pending table,
and a few clock nets (``clknet_pin_clk``, ``clknet_root_east``). The
channels' cut demand in that route (``make route-probe``'s channel table
on its guides) is at or above their widths::

   row    channel  width um  middle  mouth  needs um
   south        0     24.38      49     59      24.7
   south        1     45.30      85     98      41.0
   south        2     38.40      69     95      39.7
   south        3     49.44     101    121      50.6
   south        4     49.44     103    119      49.8
   south        5     34.72      75     94      39.3
   north        0     23.92      50     61      25.5
   north        1     35.64      57     49      23.8
   north        2     48.98      99    104      43.5
   north        3     42.54      67     90      37.7
   north        4     48.98      89    107      44.8
   north        5     41.62      80    122      51.0

Band, attempt 3: channels from the measured cut demand
------------------------------------------------------

Cause: the channels were sized to their pins alone and carried 98 to 122
nets at their mouths in the flow's route, up to a quarter more than their
tracks. Fix: each channel at least as wide as that measured demand, with
the ECO reserve on top in the north row's east channel, the table of the
channel table above in flow/geometry.tcl. It was run on the netlist of
route-07, after the RTL change, so it compares with route-07 and not with
synth-03.
The channels grew by 15 um in all, and the core height, which moves to the
nearest step at which the north row meets the met5 straps, went down a step
with the wider core::

   outline: south row channel nets           63 121 121 121 119 94
   outline: north row channel nets           63 87 117 101 117 172
   outline: core width um                    2357.96
   outline: core height um                   1874.08
   outline: band height um                   467.9
   outline: utilization of free area pct     46.1

The flow's global route after the tree counted 42,386 with 7,370 mm of
wire, against 37,005 for route-07's floorplan on the same netlist (band
495.1 um, 45.0%). What the channels gained, the band lost: 27 um of its
height, about 80 horizontal tracks across it. And the wider channels did not
end up with spare tracks: their measured demand grew with them (south 3,
49.4 um wide before, needs 50.6; now 52.2 wide, needs 55.2; north 5 now
72.4 wide, needs 77.4), since global route laid into them the detours that
the band could not carry. The channels' overflow was the band's. The flow
keeps route-07's floorplan.

Routing therefore stays a missed target after three attempts at the band,
with its best figure 35,625 (attempt 2, synth-03) and 37,005 on the current
netlist (route-07). The causes that the maps name: the pending table's own
nets fill the band's horizontal tracks where it stands, two thirds of the
reported overflow are nets laid across the macros because the channels and
the band around them are full, and under the 46% rule and the locked die
area of 4.53 mm2 the band cannot grow by more than about 30 um (the locked
area allows 1.4% more die). The next change is to the pending table's
netlist, whose egress compare and entry multiplexers make the band's
densest wiring.
