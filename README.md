# tsi

`tsi` is a 4,096-channel DS0 time-slot interchange with signaling conversion,
the switch core of a 168-DS1/128-E1 digital access cross-connect. Four ingress
lanes from the framers are written into a two-page data buffer, and four
egress lanes to the mappers are served one output channel per cycle of the
77.76 MHz core clock, with mu-law/A-law conversion and robbed-bit or TS16
signaling translated between SF, ESF and CAS and reinserted at the
destination's multiframe phase. It is built on sky130hd with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros and OpenROAD-flow-scripts with the
project's own floorplan, grid, scan, clock tree and routing hooks. It ships in
two revisions from one RTL: `tsi`, with egress lanes 2 and 3 on the east
edge and 5.1 ns port budgets, and `tsi_eco`, an ECO of its routed database
with those lanes on the north edge and budgets of 7.0 ns out and 6.4 ns in.

**Not signed off.** Release 1.3 is commit 6dd4f2a: the fourth revision, the
ring floorplan, released as the best layout with every miss listed, since
global route still overflows after the ring and three attempts at named
causes that followed it. Its `make signoff` from a clean checkout (run
signoff-11, base route-18's flow, ECO eco-08) gives `SIGNOFF OPEN` for both
`tsi` and `tsi_eco`: every miss is listed in `signoff/pending`, and neither
revision is signed off. The flow ran from a clean checkout of 76cecc7; the
ECO script stopped there in its hold repair, so its fix and the first pass's
records were committed and `make signoff SIGNOFF_FLAGS=--record` ran again
in that checkout at 6bf3b87, which rebuilt no flow stage and ran the ECO.
`make signoff` then ran a third time at 6dd4f2a, which changes only
signoff/pending, runs/signoff.csv and documents, and gave the verdicts below
with `record` passing for both revisions (runs/signoff-11.rst). The ring is
released rather than the band because on the same netlist its global route
overflows by about a fifth of release 1.2's (3,851 against 17,787), and its
detailed-route violations, DRC markers and SRAM-edge faults are about half;
its timing and clock misses are larger than the band's (setup -5.34 ns
against -4.80 ns, clk skew 2.68 ns against 1.61 ns), and both are listed.

Main has moved on from release 1.3 to a fifth revision that is not yet
released or signed off: C port 0 is write only with a copy of its write bus
at each C macro, the CM read-back uses C port 1 (RTL frozen again at
ef4f4f6), each gap is sized for every net along it, the clock tree is
built for the ring from a `clk` pin below S0, and global route runs at its
own lower layer adjustments, with which it ends without overflow
(route-24), and its placer now spreads the core column that held
detailed route back (route-25, route-26). No `make signoff` has finished
on it, so the tables below stay release 1.3's (Fifth revision, below).

In the ring the macros stand unturned around a square logic region: D0 to D3
stacked on the west edge beside the ingress pins, C0 to C3 on the east edge
beside the egress pins, S0 and S1 at the south and north centres, and the
logic in a core region of 893.8 x 1,006.4 um with four legs beside S0 and
S1 (Specification, Floorplan). The band of release 1.2, 2,342.78 x 470.6 um
with the data flow along it, ran its wiring east-west on met1 and met3 only;
in the ring the horizontal layers nearly clear, and on the same netlist the
flow's global route after the tree falls from 17,787 to 3,851 overflow and
detailed route's violations after its two iterations from 47,665 to 26,658
(release 1.2 against release 1.3). The rest lies over the C stack beside the
die-edge gaps and over S0 and S1 between the legs (Floorplan revision,
below).

![routed layout](doc/tsi_routed.png)

The picture, made by `make routed-picture` from the GDS of signoff-11
(release 1.3), shows the top-level wiring (met1 magenta, met2 green, met3
blue, met4 orange) and the macros as frames: the two stacks, S0 and S1, the
core region and the legs, filled with wiring, and the gaps. The wires drawn
across the C macros are detailed route's detours over blocked area, each a
routing violation. doc/tsi_placed.png shows the fifth revision's
placement in route-23 (`make picture`), with the north legs and the gaps
nearly empty and the logic in the core region and the south legs.

## Targets and results

Slow corner ss_100C_1v60 and fast corner ff_n40C_1v95, 5% derates, 0.4 ns
setup and 0.05 ns hold uncertainty. The SRAM has a typical-only view, so
every path through it is an estimate. The design is flat, so its flat timing
is the sign-off timing itself. Every figure comes from release 1.3's
`make signoff` (run signoff-11, base as route-18, ECO eco-08; flow from a
clean checkout of 76cecc7, sign-off items again at the commits that
runs/signoff-11.rst names) unless the run column names another; release
1.2's figure (signoff-09, f77fdac) follows in brackets where it differs.
runs/ has each run's record.

| target | specification | `tsi` | `tsi_eco` | run |
|---|---|---|---|---|
| sign-off verdict | `SIGNOFF PASS` | `SIGNOFF OPEN`: 23 checks pass, `ir`, `rebuilt` and `record` among them; open: routing, antenna, drc, lvs, slack, clocks, electrical, each listed (release 1.2: `SIGNOFF OPEN`, the same seven open) | `SIGNOFF OPEN`: 24 checks pass, `frozen` 7 of 7, `equiv`, `rtl`, `ir` and `record` among them; open: the same seven, each listed | signoff-11 |
| core period 12.86 ns, setup | slack at least 0 at ss | -5.34 ns at ss, 850 of 30,213 endpoints (`u_arb/req_ts[0][7]` to `u_c0/u_macro/addr1[3]` on detoured wires); +2.28 ns at tt, +3.47 ns at ff; shift +0.67 ns at ss (-4.80, +2.99, +3.91 ns) | -5.35 ns at ss on the base's path; the moved lanes' outputs miss their 7.0 ns budget by up to 2.41 ns at ss (`u_pipe/eg_valid[3]` to `eg3_valid`, 2 of 54 outputs; -1.23 ns in the ECO's own timing after its repair) (release 1.2: met, +0.341 ns) | signoff-11 |
| hold, 0.05 ns uncertainty | slack at least 0 at ss and ff | -1.763 ns at ss, -0.860 ns at ff (egress lane 0 inputs to their port registers, whose clock arrives at 5.14 ns against a mean of 2.99 ns at ss); no repair after routing (-0.637, -0.364 ns) | -1.764 ns at ss, -0.860 ns at ff (the base's paths); recovery in shift -1.02 ns (`rst_n` to `u_pipe/eg_data[30]`) | signoff-11 |
| port budgets | `tsi`: 5.1 ns lanes and markers, 9.0 ns configuration; `tsi_eco`: 6.4 ns ingress, 7.0 ns egress out | in the SDC; `sdc` and `constrained` pass | in the SDC | signoff-11 |
| channels per frame | 4,096 | 4,096 | 4,096 | bench `+test=workload`, signoff-11 |
| strobe to byte, no contention | at most 6 cycles | 6 | 6 | bench `+test=workload`, signoff-11 |
| insertion delay | at most 3.5 ns at each corner | clk 5.376 ns at ss after routing (latest `u_c0/u_macro/clk0` at the die edge), 2.022 ns at ff; mclk 1.477 ns at ss (5.183, 2.019 ns; mclk 3.862 ns) | the base's tree (`frozen`) | `make clock-report` on the hand-off SPEF, signoff-11 |
| skew | at most 0.6 ns at each corner | clk 2.679 ns at ss, 0.984 ns at ff; mclk 0.078 ns at ss (1.613, 0.624 ns; mclk 1.643 ns) | the base's tree | `make clock-report`, signoff-11 |
| clock-path slew (SDC 0.75 ns) | every tree pin | 2.366 ns at ss on 23 pins (the trunk to the south-east on a detoured wire), 1.036 ns at ff on 1; clock pins 165.27 ps at tt against 150 (2.314 ns at ss; 180.63 ps) | 2.367 ns at ss on 23 pins (the base's tree); clock pins 165.98 ps at tt | `make clock-report`, signoff-11 |
| port skew | 0.5 ns on clk, 0.6 ns on mclk | 2.153 ns at ss on clk (64 of 222 port registers, egress lane 0 late), 0.892 ns at ff; mclk passes (0.604 ns on clk, 1.076 ns on mclk) | the base's tree | signoff-11 |
| SRAM capture hold | margin at least 0 at each corner | 62 of 64 port checks pass at both corners and modes; S0 port 0 -0.179 ns at ss and -0.119 ns at ff (all 64) | the base's S0 port 0 miss, -0.179 ns at ss, on its hand-off SPEF | `make sram-hold`, signoff-11 |
| longest full-cycle wires | slack at least 0 at ss with OCV at placement | +0.043 ns (D capture to the egress registers) to +7.01 ns; S capture to the egress registers +0.096 ns; the S port 0 address +3.11 ns (+1.39 to +5.25 ns) | same placement | `make long-paths` on route-18's database after the tree |
| ECO size | at most 3% of the base's instances added, resized or moved | | 190 instances, 0.28% against the limit of 2,016 (163, 0.24%) | `make eco-count`, signoff-11 |
| ECO frozen items | clock tree, macros, outline, other pins, logic | | `frozen` passes 7 of 7; `equiv` and `rtl` pass | signoff-11 |
| starting utilization | 46% of the area free of macros and halos | 46.0% at the floorplan | same outline | signoff-11 (route-16) |
| outline | about 1.3:1, wider east-west; die under 4,530,000 um2 | core 2,300.00 x 1,912.16 um, 1.20:1 (the east stack's gaps set the height), die 4,444,222 um2 (2,342.78 x 1,876.80 um, 1.25:1, 4,443,259 um2) | same | signoff-11 |
| routing on met1 to met4 | no overflow before detailed route | 3,851 at global route after the tree, met2 at 63.3%, clock trunk rule held back; detailed route stopped after two iterations with 26,658 violations (46,913 after the first, 15 minutes); sign-off reads 15,844 rule violations, 8,862 of them shorts (17,787 and met2 at 82.9%; 47,665; 28,717 and 9,875) | 16,703 rule violations, the base's route and the ECO's (29,014) | signoff-11 (base as route-18) |
| core region density | at most 60% placed | 61.1% after detailed placement, 60.3% after global placement (listed) | same placement | `make check-floorplan`, signoff-11 |
| static IR drop | 3% per rail | 0.573% (10.3 mV) on VDD and 0.754% (13.6 mV) on VSS from the met5 strap ends, 142 and 140 points (1.477% and 1.465%) | 0.573% and 0.754% | signoff-11 |
| power on the sustained workload | (no target) | 130.5 mW at tt, SRAMs at 4 mW each (135.3 mW) | 131.2 mW at tt | signoff-11 |
| cells | about 38,000 | 60,162 after synthesis (57,262 logic cells), 67,208 placed (67,227) | same netlist | signoff-11 |

## Floorplan revision

Release 1.2's band held the logic in one strip 2,342.78 um long and 470.6 um
tall between two rows of turned macros, so its wiring ran east-west on met1
and met3 alone, and its global route still overflowed by 17,787 (route-11)
after three attempts at named causes. The fourth revision keeps the
netlist, the 46% rule, the pins' edges and the clocks, and changes the
topology (Specification, Floorplan). The macros stand unturned in a ring:
D0 to D3 stacked on the west edge, C0 to C3 on the east edge, S0 and S1 at
the south and north centres, and the logic in a core region of 893.8 x
1,006.4 um between them, with four legs of rows beside S0 and S1. Each
stack's five gaps are as tall as their nets or their rows need, whichever
is more (a lane's first registers within 30 um of its pins, the ECO's moved
nets counted in the gaps of lanes 2 and 3), the east stack sets the core
height and the 46% rule the width: core 2,300.00 x 1,912.16 um, ratio
1.203, die 4,444,222 um2. The met5 straps cross the unturned macros' met4
supply bars, and met4 pairs stand in each stack and leg column and in the
core at most 470 um apart.

| run, on the netlist of d898374 | change | global route after the tree |
|---|---|---|
| route-11 (release 1.2) | the band | 17,787 (met1 9,019, met2 4,990) |
| route-16 | the ring | 7,005, 91% of it vertical over the C stack from nets that join two or more gaps |
| route-17, attempt 1 | port and capture registers locked at their pins through global placement | 8,583: the locked registers drew logic into the gaps |
| route-18, attempt 2 | gaps blocked but for 1% through global placement, a buffer at each gap's mouth for nets with pins in two or more gaps | 3,851, vertical over the macros 5,104 to 1,762; kept, release 1.3 |
| route-19, attempt 3 | each stack's flips and lane gaps chosen for the fewest nets in its die-edge gaps, cells that bridge two gaps moved to their mouths | 5,175: the capture registers' output nets, which the gap demand does not count, overflow east gap 2; reverted |

After global placement the ring's wire is 2,846 mm against the band's
3,208 mm (route-16; route-18 2,910 mm with its gap buffers), and its
horizontal layers nearly clear (met1 9,019 to 902). What is left at route-18 lies over C3 and C0 beside the die-edge
gaps (979 and 875 gcells of markers), over S1 and S0 between the legs of a
side, and in east gaps 1 and 3. The runs' records (runs/route-16.rst to
runs/route-19.rst) give each attempt's map by region and its nets.

## Fifth revision (in progress)

The ring's remaining overflow lay over the C stack, where the C port 0
write bus joined four gaps, and in the east gaps, whose derivation left out
the capture registers' outputs; its clock tree reached the die-edge gaps
last. The fifth revision changes the RTL once (C port 0 write only, a copy
of the write bus's last register stage at each C macro's port 0 gap, the
CM read-back on C port 1 in a cycle without lane requests, C's forwarding
in the core after the capture; `CM_READ` answered within one frame), counts
every net along each gap, and builds the clock tree from the pin below S0
with every gap at the same depth (Specification, Clocking). The nets with
macro pins in two gaps of a stack fall from 30 to 1 (`clk`), and each C
macro's connected port 0 pins from 80 to 48.

| run | change | global route after the tree (rule held back) | setup after the tree |
|---|---|---|---|
| route-18 (release 1.3) | | 3,851 | +0.043 ns |
| route-20 | the revision (1747cf5) | 6,852: C0 clears (875 -> 14 gcells), the pending table in the north-east leg sends its nets over S1 and C3 | -0.490 ns |
| route-21, attempt 1 | the north legs blocked but for 20% through global placement (d37b3a3) | 1,109: S1 and C3 clear; the core region at 66.6% | +0.409 ns |
| route-22, attempt 2 | the S strips sized from the nets counted between their legs (225c4f9) | 249: 68 gcells over the macros from seven nets at the gap mouths and S0 | -1.394 ns (a bridging cell moved after the repair) |
| route-23, attempt 3 | each gap's base nets on 85% of its tracks; repair again after the bridging cells move (047ff4b) | 535: 7 gcells over the macros, 189 in one column of the core region where the pending table's groups meet | +0.028 ns |
| route-24 | global route at its own layer adjustments, 0.30, 0.20, 0.05 and 0.05 on met1 to met4, on route-23f's placement (334bda8) | 0 on every layer; no net detoured round the ring (96 nets, 214 mm of extra wire before) | -0.538 ns at global-route parasitics (-3.342 ns on route-23f's global route) |
| route-26 | the placer's routability cap 0.70 -> 0.80, so that its inflation acts (159ac3c) | 0 on every layer; the core column's met1 guides 7% shorter | -0.58 ns at global-route parasitics |

At placement parasitics the ring's tree gives clk insertion 3.05 to 3.23 ns
and skew 0.51 to 0.54 ns at ss, and all 48 SRAM capture checks pass (C port 0 has no
reader now); with up to four branches a feed (1a7ecc9) the clock-path slew
on route-23's placement is 0.428 ns at ss, and global route on that tree
ends at 622 with no marker over a macro (51 gcells in the core region).

Detailed route, run once with no iteration cap on route-23's global route
(route-23d), converges: 43,609 violations after the first iteration, 0
after the 23rd, in 63 minutes, every violation after the second iteration
in the core region. On that routed database, before the repair stage, clk
insertion is 3.892 ns and skew 1.332 ns at ss (clock-path slew 1.346 ns on
the north-east quadrant's one feed, which 1a7ecc9 splits), setup -3.545 ns
on lane 3's output register, and 44 of 48 SRAM capture checks pass (S1
port 0 -0.196 ns at ff). On route-23f's global route, the flow at 1a7ecc9,
detailed route converges too (20 iterations, route-23fd), and the routed
clock is 3.979 ns of insertion and 1.566 ns of skew at ss, with the trunk
rule held back.

Those routed setup misses came from global route (route-24): at the layer
adjustments that the placer and the gaps are planned with, it ran short of
east-west tracks in one column of the core region and, allowed to
overflow, sent about 90 nets round the macro ring at up to 21 times their
half-perimeter, and detailed route followed the guides (the worst nets
carried 1.5 to 5.4 ns of wire delay). Global route now takes its own
adjustments and ends at zero overflow on the same placement, so the
antenna repair after global route, detailed route to convergence and the
repair stage (now with setup repair) run in the flow (TSI_MACRO_OVERFLOW).
With the trunk rule on, that route also reaches zero overflow, but the
reroute after its antenna diodes stops with GRT-0183 on a clock leaf with
the rule, so the rule stays held back and R11 open. The bench's new runs assert the
one-frame bound on every `CM_READ`; a `CM_READ` during a full-rate frame
across a boundary waits 8,206 cycles.

## Closed and open

Closed: the documents in doc/ (Specification with the ring floorplan, its
gaps, strips and legs derived from the netlist and the SRAM pin table read
from the LEF, Interface, Integration notes, Design review with the findings
R1 to R21, T1 to T5 and V1 to V5 and the run or test that covers each); the
reference model and the testbench (100% of lines and 99.67% of branches,
mutants 28 of 30 and 19 of 20 in control logic in CI at fb99844, the same
with a second draw of seed 2; the read-back runs of the fifth revision and
a timeslot 16 strobe swept across a drain of its C word pass on its RTL,
and the bench passes on the synthesized netlist and on route-23fd's routed
one); the RTL, frozen at ef4f4f6 (below); the ring floorplan by query (stack orientations and
flips from the gaps' demand, gap heights from their nets or their register
rows, the core height from the east stack and the width from the 46% rule,
lane pins in their gaps, south pins in the south legs, the ECO's reserve in
the north-east leg), with the floorplan check holding each of these (90 of
its 92 verdicts pass on release 1.3's placement, the two misses listed); a
power grid of met5 pairs across the unturned macros' supply bars and met4
pairs in each stack and leg column and in the core, with static IR drop of
0.57% and 0.75%; placement with the port and capture registers locked at
their pins, the gaps blocked through global placement and buffers at the
gaps' mouths; the flow through every stage to GDS; the ECO script on the
ring's base, its moved pins in the north-east leg (eco-08); `make signoff`
for both revisions; the project's checks (scan shift through all eight
chains, the four-state run, insertion delay, skew and clock-path slew, SRAM
capture hold, the floorplan check with every verdict shown failing on a bad
copy). CI passed from a clean clone of fb99844 with an empty HOME in 12
minutes (4 passed, 0 failed), from a clean clone of 159ac3c in 17
minutes and of 86f1f82 in 22 minutes, both while other runs shared the
machine (4 passed, 0 failed).

Open, each with its figure in `signoff/pending`:

- Routing: global route after the tree still overflows, by 3,851 in release
  1.3 (17,787 in release 1.2). The ring (route-16, 7,005) and the three
  attempts after it are spent: registers locked at their pins (route-17,
  8,583), gaps blocked with buffers at their mouths (route-18, 3,851, kept),
  an arrangement for the die-edge gaps with bridging cells moved out
  (route-19, 5,175, reverted). Detailed route is stopped after two
  iterations, with 26,658 violations. Everything that rests on the detoured
  wires follows: DRC (8,165 markers), LVS (8,048 SRAM-edge faults, 2,262
  shorts), antennas (713 nets), slew and capacitance (2,103 and 103 pins at
  ss), setup at ss (-5.34 ns), hold (-1.763 ns at ss, -0.860 ns at ff, with
  no repair after routing), and the clock tree after routing (5.376 ns
  insertion, 2.679 ns skew and 2.366 ns slew at ss). The ECO revision carries the base's misses, and its moved outputs miss their 7.0 ns budget by up to 2.41 ns at ss (`eg3_valid`), with 8.24 ns of slew at the moved lanes' output buffer on a detoured wire from the north-east leg.
- The fifth revision on main (Fifth revision, above): after the revision
  and three attempts global route still overflowed (route-23: 535, in the
  core region's column where the pending table's groups meet), and with
  it detailed route converged but the routed setup missed by 3.5 to 4.0 ns
  on detoured nets (route-23d, route-23fd). At its own layer adjustments
  global route ends without overflow (route-24), a change made after the
  three attempts for the routed setup miss. The flow's first `make
  signoff` on it from a clean checkout (run signoff-12) routed to
  convergence: 33 iterations, 0 violations, 3 h 40 min at 8 threads, the
  late iterations slow in that same column (met1 pin access in the pending
  table). Routed setup before the repair stage was -0.968 ns at ss in func
  and hold -0.077 ns at ff. The repair stage was running when the session
  that ran it ended, and its machine was replaced, so no repair stage,
  sign-off or ECO has finished on the fifth revision and release 1.3 stays
  the released layout. With detailed route alone at 3 h 40 min, the full
  `make signoff` of both revisions does not fit in one working session.
  Run route-25 repeated that route from a clean checkout: detailed route
  at 14 threads gives the same count after every iteration as at 8 (it
  now runs at 14, TSI_ROUTE_THREADS) and was stopped after iteration 14
  (302 violations, 2 h 30 min), since its late iterations work on a few
  workers in that column at 11 to 18 minutes each. The column carries the
  die's heaviest horizontal load (met3 1.7 and met1 1.3 times that of the
  core region's column at x 800 um); holding met1 back there at global route
  overflows by 2,189, so the load has to leave the column at placement.
  The placer's routability step had never acted (it reverts when it wants
  a density over 0.70). With the cap at 0.80 (route-26, now the flow's
  setting) it inflates 17% of the cell area, global route still ends
  without overflow (4,979.8 mm, -0.58 ns at ss), and detailed route has a
  half to a ninth of route-25's violations from iteration 4 on (101
  against 585 after iteration 11). It converged in 23 iterations and
  2 h 0 min at 7 threads beside other runs (33 and 3 h 40 min before);
  routed setup before the repair stage is -0.905 ns at ss in func (90
  endpoints), and hold +0.045 ns at ff with no endpoint below zero. Its
  repair stage stopped in the incremental detailed route on a pin without
  an access point (DRT-1231) on a net it had not changed, at -0.087 ns by
  its own estimate. Run route-27, meant as release 1.4's `make signoff`
  from a clean checkout, repeated route-26 to the same routed database
  (the same count at every one of 23 iterations, 2 h 21 min at 14
  threads). Its repair stage met the same DRT-1231, and its route run
  again in the same session after removing that net's wires kept 6,808
  violations (6,198 shorts over 3,237 nets) through 60 iterations, so the
  run was stopped. With the net's wires removed before the stage's first
  route, the changed nets converge to none (10,421 to 0 in 10
  iterations). The stage and the ECO script now name such a net and stop,
  and make runs them again without its wires. After that probe's one
  repair round, setup at ss is -3.607 ns (520 endpoints), worse than
  before it, through a `clkbuf_1` wire buffer that the repair put on a
  net it could only estimate (7.93 ns of slew), and the fill then stops on
  a padding check (DPL-0033). The second repair round (b7163e8), a fix for
  the fill, the finish, the ECO and sign-off have not run on the fifth
  revision, so release 1.3 stays the released layout.
- The clock tree in release 1.3 reaches the die-edge gaps of the C stack
  late (`u_c0/u_macro/clk0` at 5.38 ns at ss), so port skew at the egress
  lane 0 registers is 2.15 ns and their input hold -1.76 ns. The fifth
  revision's tree after routing (route-27, before the repair stage, one
  extraction read at both corners) gives clk insertion 3.059 ns, clock-path
  slew 0.440 ns and skew 0.686 ns at ss against 0.6 (0.270 ns at ff).
  Port skew and clock-pin slew at tt were not measured on it.
- S0's port 0 capture hold misses by 0.179 ns at ss and 0.119 ns at ff in
  release 1.3; on route-27's routed database all 48 checks pass (least
  +0.044 ns at ff, S1 port 0 in shift).
- The port registers of the lanes stand within 30 um of their pins after
  global placement, but only 40 of 198 after detailed placement in release
  1.3 (45 in route-27, worst 86.1 um). The cause (route-27): a gap row's
  taps stand 27.6 um apart, the first 33.1 um from the core edge, so only
  one register of a row fits within the limit, and the Specification's
  rows assume two.
- The core region stands at 61.1% after detailed placement against the
  floorplan check's 60% (fifth revision: 64.3% in route-23, with the gaps
  and the north legs blocked through global placement; at 46% utilization
  the rows left open hold about 63% on average, so the limit is not met by
  placement alone).
- Review case R11: the trunk rule is held back on a congested route. With
  the rule on route-18's 406 trunk and tap nets, global route took it off
  28 of them in 18 rounds over 80 minutes (GRT-0273) and was stopped
  (route-18r in runs/route-18.rst), so overflow is read without the rule's
  width. R16 (the ECO's tracks in its gaps) and R17 (IR drop of the legs'
  pairs) are covered by the ECO's route and signoff-11's IR drop; R16's
  zero overflow in the ECO's gaps is not met while the base overflows.
- The routing stages after global route (antenna repair with diodes,
  detailed route to convergence, the repair stage on the routed database)
  now run whenever no overflow lies over a macro (TSI_MACRO_OVERFLOW); the
  trunk rule stays held back by TSI_CLOCK_RULE (R11), and global route
  stops on any overflow (TSI_CONGESTED_ROUTE = 0). The repair stage and
  the stages after it have not finished on the fifth revision.
- The ECO on the fifth revision: eco/eco.tcl now moves the 50 port
  registers of lanes 2 and 3 beside their new pins (eco-09). Tried on
  route-25's global route only, at global-route parasitics, the moved
  outputs meet 7.0 ns by 2.893 ns and the inputs 5.1 ns by 4.322 ns at ss
  (308 instances, 0.43%), but the registers, on their frozen clock leaves,
  are clocked up to 0.46 ns after the mean arrival (port skew limit 0.5
  ns) with up to 0.516 ns of clock slew at ss, and `u_pipe/eg_data[27]`
  loses 0.156 ns of setup. Its detailed route, the frozen and equivalence
  checks and its sign-off have not run on the fifth revision. Before this
  change the script stopped on the fifth revision's base, whose port nets
  carry antenna diodes.
- The debounce and robbed-bit cases 13 and 14 of the Design review, listed
  as before (`make signaling-cases`). Their mend is planned and reviewed
  (Specification, Known limitations, Planned mend; Design review, R22 to
  R33) but not built: a 16-bit signaling word for each channel needs one S
  macro for each lane, twelve macros in all, and no outline at the 46%
  utilization target holds them at a ratio near 1.3. The ring with a pair
  of S macros in each centre row would be about 5.79 mm2 of die at 34%,
  against the 4.434 mm2 limit, so the RTL stays as it is until an outline
  is chosen.
- The cell count is 1.6 times the estimate of about 38,000 at the smallest
  accepted number of profiles. The sign-off limit file plans 76,000 cells.
- Mutants that survive the default draw (28 of 30 and 19 of 20 in control
  logic; the survivors of the seed 2 draw that the ports can see are now
  killed by parts of the changes, contention, profiles, config and pending
  runs, and its three others are not observable: a gate's clock edge with
  steady data, a term implied by its partner, a read register loaded a
  cycle early). Those of the default draw listed before: the
  `mframe_q` reset and the `acknowledge_seen` term of the crossing change
  nothing at the ports (shown by proof and by the clock ratio); the CRC
  shift constant changes only `cfg_out_data` while `cfg_out_valid` is
  low, which the Interface leaves free; the clear of a group's forced flag
  on a write of a free entry (survivor 111) is not seen at the ports by
  reasoning, because every way into the applied state writes the flag
  again, and no test catches it. The bench's timed signaling read depends
  on a measured 10-cycle lead.
- The bench check takes 63 s (design.json declares it; 38 s before the
  seed 2 and timeslot 16 additions), over the 40 s guideline, mostly in
  compiling; 27.0 s of it is simulation. CI read 69 s at fb99844.

## RTL freeze

The RTL was frozen at release 1.0 (its netlist, synth-03, is the one the
floorplans were compared on). It was changed once more, on the chosen
floorplan: route-06's worst path after the tree ran from the egress
pipeline's stage-1 fields (`u_pipe/s1_mfp`) through the register read's
free-cycle decision into the profile lookup's eight-way select (-1.34 ns
with placement parasitics). The decision is now made a cycle earlier from
the issued request, and the lookup's profile number and destination code
are registered in `tsi_profiles`, so the select starts at flip-flops, at the
cost of one `clk` cycle on profile register reads (Specification, Profiles).
The free-cycle rule is stricter than before, so the one-frame bound on a
read still holds. The pending run now also catches an entry released early
by another entry's drain. Strobe-to-byte latency stays 6 cycles. The RTL is
frozen again at commit 61cfdfd (57,839 cells and the ten macros at 8 profiles); both revisions
share its netlist, and the ECO is proved against it.

The third revision changed the RTL once more, for wiring: release 1.1's
global route overflowed in the band where the pending table stood, whose
own nets were 1,111 of the 1,359 that crossed the band at its densest cut
(table-01, route-07). The table now compares beside every stored word,
keeps its storage words behind clock gates, finds a `CONNECT`'s entry in one
cycle, applies by the egress half, and drives C port 0 through one narrow
path (Specification, Connection changes, Table structure). Built flat, that
table was worse (1,378 of 1,551 nets across the densest cut, 85,618
overflow), because its 64-entry priority picks became chains across the
table. Built as eight `tsi_cm_group` modules with two-level picks and
gathers, its nets across the densest cut fell to 708 of 1,116 (640 of
1,076 on the final outline) and its placed wirelength from 979 to 881 mm.
The review of the rebuilt table's description found five faults (T1 to
T5 in doc/design_review.rst), fixed before its RTL, and each has bench
coverage. The RTL is frozen again at commit d898374 (60,162 cells after
synthesis); the netlist of release 1.1 stays buildable from f9992d8.

The fifth revision changed it once more, for the ring's wiring: C port 0
is write only, each C macro's port 0 pins are driven by its own copy of
the write bus's last register stage, the CM read-back uses C port 1 in a
cycle in which no lane holds a request, and C's same-word forwarding is
made in the core after the capture (Specification, Memories, Egress
pipeline, Connection changes). The description was reviewed before the
RTL (cases V1 to V5), and `CM_READ` is now answered within one frame, as
the profile reads are (Interface, Registers). The RTL is frozen again at
ef4f4f6 (59,614 cells after synthesis, 12,938 flip-flops with a scan twin
against 13,061).

## Releases

Release 1.0 is commit e787396, built from a clean checkout of 3e1388c (run
signoff-05) on the three-column grid; it stays buildable from its commit.
Release 1.1 is commit f9992d8, the band floorplan with every miss listed;
its own `make signoff` from a clean checkout is run signoff-08, and it
stays buildable from its commit.
Release 1.2 is commit f77fdac, the third revision with every miss listed.
Its flow ran in `make signoff` from a clean checkout of 06da316 with
`SIGNOFF_FLAGS=--record` (run signoff-09), whose sign-off runs renewed
runs/signoff.csv; the committed feed points of signoff/tsi.sources.toml
were found stale there (sign-off's `ir` found no wire under release 1.1's
north-row strap ends, and `rebuilt` failed), so they were regenerated and
committed, and `make signoff` ran again in that checkout at f77fdac, which
rebuilt no stage and gave the verdicts and `record` above. The tables
above come from it. Release 1.2's own `make signoff` from a clean checkout
of f77fdac is run signoff-10: the same 13 passed and 4 failed items, both
revisions `SIGNOFF OPEN` with `record` passing.
Release 1.3 is commit 6dd4f2a, the fourth revision, the ring floorplan, with
every miss listed. Its flow ran in `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of 76cecc7 (run signoff-11); the ECO stopped there in
its hold repair, so the script's fix and the first pass's records were
committed and `make signoff SIGNOFF_FLAGS=--record` ran again in that
checkout at 6bf3b87, which rebuilt no flow stage and ran the ECO and every
sign-off item; `make signoff` ran once more at 6dd4f2a with the renewed
records (runs/signoff-11.rst). The tables above come from it. The band
floorplan stays release 1.2's.

## Use

`signoff` (the installed sign-off command) is required; only its
`SIGNOFF PASS` is sign-off. The flow needs OpenROAD-flow-scripts in
`$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, Yosys, OpenROAD, Verilator,
Icarus Verilog and KLayout.

| command | does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage; the flow through global placement with its checks; the floorplan check and its bad input; `signoff --early`; prints `N passed, M failed` |
| `make signoff` | the base flow to GDS; then, side by side, the base's hand-off views, `signoff run signoff/tsi.toml` into `build/signoff/tsi` and the project's checks (scan shift, four-state run, clock report and SRAM capture hold with the hand-off SPEF, floorplan check, signaling cases), and the ECO revision with its sign-off run, 3% count, scan shift, clock report, SRAM capture hold and hand-off views; one PASS or FAIL line each; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS, LEF, netlists with and without supplies, SDC of both modes, and Liberty and SPEF at ss, tt and ff into `build/handoff/` |
| `make bench` | lock, design and every bench run |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `detail-route`, `route`, `finish` | the flow stages; each reruns when the content of its inputs or of its settings section changes; `route` is the repair on the routed database in up to two rounds (flow/route_repair.tcl) and the fill |
| `make overflow-map [OVERFLOW_DB=...]` | global route overflow by region of the ring (over the macros, core region, legs, gaps, strips, columns) from the congestion report |
| `make unit-stats [UNIT_DB=...]` | cells, flip-flops and wirelength by unit, and the densest vertical and horizontal cuts with their tracks |
| `make long-paths [LONG_PATHS_DB=...]` | the longest full-cycle wire classes at the slow corner with OCV, after the tree |
| `make sram-pins` | the SRAM pin table of the Specification (doc/sram_pins.rst), every pin's side and offset read from the LEF by query |
| `make eco`, `eco-count`, `eco-count-bad`, `eco-signoff-run`, `handoff-eco` | the ECO revision `tsi_eco` on a copy of the base's final database (eco/), its 3% instance count and the count failing on a bad input, its sign-off run and its hand-off views in `build/handoff-eco/` |
| `make clock-report CLOCK_DB=... [CLOCK_SPEF=...]` | insertion delay, skew and clock-path slew at each corner and mode; `clock-report-bad` shows it failing on a database without a tree and on a clkbuf_1 in the tree |
| `make sram-hold CLOCK_DB=... [CLOCK_SPEF=...]` | the SRAM capture hold check of every read port; `sram-hold-bad` shows it failing on a late capture clock |
| `make scan-sim SCAN_DB=...` | traces the eight scan chains of a database and shifts a pattern through them in Icarus; `scan-sim-bad` shows it failing on a cut chain, a chain across clocks and a stuck enable |
| `make xcheck` | four-state Icarus run of the RTL: no control output unknown after both resets; `xcheck-bad` shows it failing |
| `make check-floorplan` | utilization and ratio, each macro's place, orientation and pin sides by query, gap and strip heights and rows against their derived values, the ECO reserve in the north-east leg, core region density, capture and port registers beside their pins, keep-outs, lane and south pins, chains and routing layers of a placed database; a failing verdict listed in `signoff/pending` prints as a known miss; `check-floorplan-bad` shows each verdict failing on a bad copy |
| `make signaling-cases` | the two directed runs of the open signaling cases, which must fail as listed |
| `make place-timing`, `picture`, `routed-picture` | slow-corner paths of the placed database, and the placement and routed pictures |

The band floorplan's route probe (`make route-probe` and its channel
demand script) was removed when the ring's gaps came to be derived from
every net along them (c45a4ce); that derivation is in the Specification
and `make check-floorplan` holds the placed gaps to it.

`make ci` took 12 minutes from a clean clone of fb99844 with an empty HOME
(4 passed, 0 failed). Build
results go to `build/`. Figures in this file come from the runs named in
`runs/`.
