# tsi

`tsi` is a 4,096-channel DS0 time-slot interchange with signaling conversion,
the switch core of a 168-DS1/128-E1 digital access cross-connect. Four ingress
lanes from the framers are written into a two-page data buffer, and four
egress lanes to the mappers are served one output channel per cycle of the
77.76 MHz core clock, with mu-law/A-law conversion and robbed-bit or TS16
signaling debounced at ingress, translated between SF, ESF and CAS and
reinserted at the destination's multiframe phase. It is built on sky130hd
with twelve sky130_sram_2kbyte_1rw1r_32x512_8 macros and
OpenROAD-flow-scripts with the project's own floorplan, grid, scan, clock
tree and routing hooks. It ships in two revisions from one RTL: `tsi`, with
egress lanes 2 and 3 on the east edge and 5.1 ns port budgets, and
`tsi_eco`, an ECO of its routed database with those lanes on the north edge
and budgets of 7.0 ns out and 6.4 ns in.

**Not signed off.** The present design carries the signaling mend: each
channel has a 16-bit signaling word with a debounce candidate, a run status
and the held B, C and D of its destination, in one S macro for each ingress
lane, so the design has twelve macros, and robbed bits carry their
tributary's multiframe parity (RTL at 37fd877; Specification, Memories;
Interface, Ingress and Egress). Its layout is route-32, built again in a
fresh build as route-33 with the same figures: global route without
overflow, detailed route without violations, the clock nets on the guides
of their own route, and one leaf inverter resized for skew ahead of the
final report (Layout of the present design). `make signoff` from a clean
checkout of 063532d (run signoff-13, runs/signoff-13.rst) gives
`SIGNOFF OPEN` for both revisions: `tsi` passes 27 checks and `tsi_eco` 28,
among them routing, DRC, LVS, equivalence, clocks, hold, IR drop and, for
the ECO, its frozen items, and both keep the same three listed misses of
the base's final database (setup and slew at ss, antennas). The repair on
the routed database that would take them is held back, because its route
of the changed nets does not converge.

Release 1.3 (commit 6dd4f2a, ten macros, without the mend) is the last
release; its `make signoff` is run signoff-11.

The twelve macros stand five to a stack with an S macro at each stack's
middle: D0, D1, S1, D2 and D3 on the west edge beside the ingress pins, C0,
C1, S2, C2 and C3 on the east edge beside the egress pins, and S0 and S3
alone at the south and north centres. The logic fills a core region of
874.70 x 1,478.06 um between them, with legs of rows beside S0 and S3
(Specification, Floorplan). The core is 2,281.14 x 2,390.88 um and the die
2,292.18 x 2,401.76 um, 5,505,266 um2 against the limit of 5,510,000 um2,
at 45.7% of the area free of macros and halos (route-31). The limit follows
the 46% rule on the twelve macros (3.683 mm2 with halos) and 0.790 mm2 of
cells after scan replacement, with about 2% for snapping. The ratio, 0.954
against about 1.3:1, is a listed miss: the stacks' gaps set the height
(Specification, Outline).

![placed layout](doc/tsi_placed.png)

The picture, made by `make picture` from route-31's detailed placement,
shows the twelve macros as blue blocks, the standard cells (flip-flops red,
other cells green) in the core region and the legs, and the capture and
lane registers in the gaps and strips. Placement is the same in route-32.
doc/tsi_routed.png is route-32's routed GDS, made by `make routed-picture`.

## Targets and results

Slow corner ss_100C_1v60 and fast corner ff_n40C_1v95, 5% derates, 0.4 ns
setup and 0.05 ns hold uncertainty. The SRAM has a typical-only view, so
every path through it is an estimate. The design is flat, so its flat timing
is the sign-off timing itself. Both columns come from `make signoff` from a
clean checkout of 063532d (run signoff-13, layout route-33 and its ECO
eco-11), unless the run column names another.

| target | specification | `tsi` | `tsi_eco` | run |
|---|---|---|---|---|
| sign-off verdict | `SIGNOFF PASS` | `SIGNOFF OPEN`: 27 checks pass, `ir`, `equiv` and `rebuilt` among them; open and listed: antenna, slack, electrical | `SIGNOFF OPEN`: 28 checks pass, `frozen` and `equiv` among them; open and listed: antenna, slack, electrical | signoff-13 |
| core period 12.86 ns, setup | slack at least 0 at ss | -1.322 ns at ss, 273 of 42,438 endpoints (`u_s2/p0_rdata[1]` to `u_pipe/eg_data[3]`); +3.13 ns at tt, +4.03 ns at ff; shift +0.519 ns at ss | -1.322 ns at ss, the base's 273 endpoints; +3.13 ns at tt, +4.03 ns at ff; shift +0.470 ns at ss | signoff-13 |
| hold, 0.05 ns uncertainty | slack at least 0 at ss and ff | +0.277 ns at ss, +0.015 ns at tt, +0.042 ns at ff, both modes | +0.277 ns at ss, +0.111 ns at tt, +0.042 ns at ff, both modes | signoff-13 |
| port budgets | `tsi`: 5.1 ns lanes and markers, 9.0 ns configuration; `tsi_eco`: 6.4 ns ingress, 7.0 ns egress out | in the SDC; `sdc` and `constrained` pass | in the SDC; `sdc` and `constrained` pass; the moved lanes meet theirs by at least 2.659 ns (`eg2_data[7]`) in the ECO's own timing at ss | signoff-13, eco-11 |
| channels per frame | 4,096 | 4,096 | 4,096 | bench `+test=workload`, signoff-13 |
| strobe to byte, no contention | at most 6 cycles | 6 | 6 | bench `+test=workload`, signoff-13 |
| insertion delay | at most 3.5 ns at each corner | clk 3.336 ns at ss (latest `u_c3/u_macro/clk1`), 1.359 ns at ff; mclk 1.436 ns at ss | clk 3.350 ns at ss (latest `u_c3/u_macro/clk1`), 1.363 ns at ff; mclk 1.436 ns at ss | `make clock-report` on the hand-off SPEF, signoff-13 |
| skew | at most 0.6 ns at each corner | clk 0.573 ns at ss, 0.266 ns at ff; mclk 0.055 ns at ss | clk 0.587 ns at ss, 0.269 ns at ff; mclk 0.055 ns at ss | `make clock-report`, signoff-13 |
| clock-path slew (SDC 0.75 ns) | every tree pin | 0.493 ns at ss, 0.245 ns at ff; clock pins 131.56 ps at tt against 150 | 0.493 ns at ss, 0.245 ns at ff; clock pins 131.56 ps at tt | `make clock-report`, signoff-13 |
| port skew | 0.5 ns on clk, 0.6 ns on mclk | 0.194 ns at ss on clk (0 of 223 port registers over), 0.034 ns on mclk | 0.194 ns at ss on clk (0 of 223 over), 0.034 ns on mclk | signoff-13 |
| SRAM capture hold | margin at least 0 at each corner | 64 of 64 port checks pass at both corners and modes, least +0.030 ns (C0 port 1 at ff) | 64 of 64 pass, least +0.030 ns (C0 port 1 at ff) | `make sram-hold`, signoff-13 |
| ECO size | at most 3% of the base's instances added, resized or moved | | 130 of the base's instances (0.14%, limit 2,799) | `make eco-count`, signoff-13 |
| ECO frozen items | clock tree, macros, outline, other pins, logic | | `frozen` passes 7 of 7 (ports, logic, clock tree, pins, pin order, outline); equivalence with the frozen netlist passes (17,371 registers, 708 macro inputs) | signoff-13 |
| starting utilization | 46% of the area free of macros and halos | 45.7% at the floorplan | same outline | route-31 |
| outline | about 1.3:1, wider east-west; die under 5,510,000 um2 with twelve macros | core 2,281.14 x 2,390.88 um, 0.954:1 (the stacks' gaps set the height, listed), die 2,292.18 x 2,401.76 um, 5,505,266 um2 | same | signoff-13 |
| routing on met1 to met4 | no overflow before detailed route | 0 overflow at global route (48.9%); detailed route 0 violations; sign-off reads 0 rule violations, 0 shorts, 0 opens | the ECO's routes of 152 and 2 nets to 0 violations; sign-off reads 0 rule violations, 0 shorts, 0 opens of 86,060 nets | route-33, eco-11, signoff-13 |
| DRC and LVS | clean | 0 DRC markers (236 KLayout rules), LVS 0 faults | 0 DRC markers, LVS 0 faults | signoff-13 |
| antennas | no net over the ratio | 120 nets, worst `c_p0_wdata[13]` on met2 at 618.71 against 400 | 139 nets: 119 of the base's and the nets of 19 added buffers and one gap buffer | signoff-13 |
| slew, capacitance | within Liberty's and the SDC's limits | 2,584 pins over the slew limit at ss (worst `u_d3/u_macro/web0`, 7.496 ns), 1 over capacitance | 2,605 pins over the slew limit at ss, 24 of them not over in the base (by 1 to 66 ps), 1 over capacitance | signoff-13 |
| core region density | at most 60% placed | 63.1% after detailed placement, 61.9% after global placement (listed) | same placement | `make check-floorplan`, signoff-13 |
| static IR drop | 3% per rail at ss (48 mV) | 0.490% (7.85 mV) on VDD and 0.463% (7.40 mV) on VSS at ss_100C_1v60, from the met5 strap ends (176 points a net) | 0.475% (7.61 mV) on VDD and 0.463% on VSS | signoff-13 |
| power on the sustained workload | (no target) | 158.9 mW at ss, SRAMs at 4 mW each | 159.4 mW at ss | signoff-13 |
| cells | about 38,000 | 74,483 after synthesis (70,598 logic cells), 93,294 placed with diodes and fill | the same netlist, 93,342 placed | signoff-13 |

## Layout of the present design

Run route-32 is the flow in a fresh build of the checkout, from synthesis
to GDS, with the flow brought from aeba65d to 9828078 on the way and every
earlier stage kept by content (runs/route-32.rst). Its floorplan and
placement are route-31's. Run route-33 built it again in a fresh build of
103f82e, with the same figures at every stage (runs/route-33.rst), and
that database is the one signed off in signoff-13.

| stage | result |
|---|---|
| floorplan | core 2,281.14 x 2,390.88 um, ratio 0.954, 45.7% of the free area, die 5,505,266 um2; south strip raised to 33.42 um so that S0's pin edge stands on a global route cell line |
| placement | `make check-floorplan` (route-31): 107 verdicts pass on the global placement and 106 on the detailed placement, with the listed misses (ratio 0.954; core region 61.9% and 63.1% against 60%; 49 of 198 port registers within 30 um after legalization) |
| clock tree | `make clock-report` at placement parasitics: 3.306 ns insertion and 0.563 ns skew at ss, 1.433 and 0.283 ns at ff; setup -0.003 ns and hold +0.028 ns after its repair |
| global route | repair on its own parasitics (setup -1.226 to +0.014 ns, 192 buffers for slew, 397 for hold); 0 overflow, 48.9% of the resources, 6,956 mm; 8,235 diodes and 610 jumpers, 15 nets left over the antenna rule |
| clock nets | 29 clock nets that global route sent round the stacks take the guides of a route of the clock nets alone and are routed first (`clknet_quarter_east_1` 2,227 um of guides to 662 um) |
| detailed route | 17 iterations to 0 violations, 1 h 47 min at 14 threads, 5,397 mm |
| routed timing | setup -0.829 ns at ss (208 endpoints), hold +0.269 ns at ss and +0.031 ns at ff; 2,239 slew and 1 capacitance misses (worst `u_d3/u_macro/web0`, 7.53 ns) |
| routed clock | 3.240 ns insertion, 0.605 ns skew and 0.455 ns slew at ss (route-31: 4.004, 1.396 and 1.231 ns); the three registers of one light leaf set the early end, so its inverter takes a clkinv_4 ahead of the final report |
| repair | held back: its route of 884 changed nets went from 24,892 to about 14,000 violations in two iterations, as route-31's did |
| finish, ECO, sign-off | route-33, then the ECO eco-11 and the sign-off signoff-13 |

## Closed and open

Closed:

- The documents in doc/: the Specification with the five-macro stacks,
  their gaps, strips and legs derived from the netlist, the clock tree and
  grid for them and the SRAM pin table read from the LEF; the Interface;
  the Integration notes; the Design review with its findings and the run or
  test that covers each, R34 to R40 from a pass over the stacks.
- The signaling mend (Design review, cases 13 and 14, R22 to R33) and the
  parity of robbed bits (R27). The reference model follows both, and the
  bench's regular run holds `debounce_glitch`, `robbed_split`, `held_bits`
  and `skipped_bit` with SF, ESF and CAS variants. Every bench run passes on
  the RTL of 37fd877 (16 of 16 items of `make bench`).
- The twelve-macro floorplan by query (stack orientations and flips from
  the gaps' demand, gap and strip heights from their nets or rows, leg
  widths from their nets, the core height from the east stack, lane pins in
  their gaps, south pins in the south legs, `clk` below the middle of S0,
  the ECO's reserve in the north-east leg), held by the floorplan check,
  which is shown failing on a bad copy for each verdict.
- The layout of the present design to a final database and GDS (route-32,
  rebuilt as route-33): global route without overflow after a repair on its
  own parasitics, the clock nets on the guides of a route of the clock nets
  alone, detailed route to 0 violations, and one leaf inverter resized by
  the clock balance ECO. `make signoff` from a clean checkout of 063532d
  (signoff-13) gives `SIGNOFF OPEN` with every failing check listed: it
  reads 0 routing violations, 0 DRC markers and 0 LVS faults, passes
  equivalence, hold at every corner, port skew and clock pin slew, and
  `make clock-report` (3.336 ns insertion and 0.573 ns skew at ss),
  `make sram-hold` (64 of 64), the scan shift and four-state runs pass.
- The ECO revision on that database (eco-11): the 50 pins of lanes 2 and 3
  and their port buffers move to the north-east leg, the port registers
  stay on their clock leaves, and the repair buffers the port nets north;
  its routes of 152 and 2 nets reach 0 violations. Its sign-off
  (signoff-13) gives `SIGNOFF OPEN` with the base's three misses: it passes
  the frozen items, equivalence with the frozen netlist, routing, DRC,
  LVS, clocks, hold and IR drop, and `make eco-count` (130 instances,
  0.14%), its scan shift, clock report and SRAM capture hold pass.
- Static IR drop at ss: 0.490% on VDD and 0.463% on VSS at ss_100C_1v60
  against 3% (signoff-13).
- The power grid of met5 straps across the macros' supply bars and met4
  pairs in each stack and leg column and in the core, sized for the IR
  limit at ss (Specification, Sizes and margins), and its 176 feed points a
  net in signoff/tsi.sources.toml.
- CI: `.ci/run` passed on the landings of 8b1b39c, aeba65d and 78251fc
  (42, 24 and 35 minutes, against the 20-minute aim). The bench passes 16
  of 16 items. The profiles run strobes one destination with reinsertion
  in every group of eight timeslots of every DS1 tributary, across lanes
  0, 2 and 3, so that the arbiter's tributary decode is checked at every
  group.

Open, each with its figure in `signoff/pending` where a check measures it:

- Setup at ss (`tsi:slack`, `tsi_eco:slack`): -1.322 ns, 273 endpoints,
  the S2 port 0 capture and the other egress paths into `u_pipe/eg_data`;
  slew and capacitance (`tsi:electrical`, `tsi_eco:electrical`): 2,584 and
  1 pins at ss in the base and 2,605 and 1 in the ECO, led by the D macros'
  port 0 write enables at the die edge; antennas (`tsi:antenna`,
  `tsi_eco:antenna`): 120 nets in the base and 139 in the ECO, which
  repairs no antenna. The 24 ECO slew misses that the base does not have
  (1 to 66 ps over) were not traced. The repair on the routed database,
  which would take these, is held back (`TSI_ROUTE_REPAIR = 0`): its route
  of the changed nets does not converge (route-27, route-31, route-32), with thousands of met1 and
  met2 shorts against nets that kept their wires.
- The finishing of the ECO revision runs the base's clock balance script
  again (flow/clock_eco.tcl through the flow's final report), which finds
  the leaf inverter already resized but routes its two clock nets again
  (0 violations). The frozen check passes on it; the script does not yet
  skip that route when no cell changes.
- The outline's ratio (`ratio`): 0.954 against about 1.3:1 (at least 1.2
  in the floorplan check), since the stacks' gaps set the height and a 1.2
  ratio at that height would take a die of about 6.92 mm2 (R34).
- Core region density (`core_density`): 61.9% after global placement and
  63.1% after detailed placement against 60% (R36).
- Debounce across skipped robbed-bit bytes: a gap that brings a
  tributary's multiframe parity back (3 or 4 signaling bytes modulo 4, 7 or
  8 modulo 8 after an ESF D) or a half multiframe without bytes still lets
  two multiframes mix (Specification, Known limitations; R27).
- Review case R11: the trunk rule stays held back (`TSI_CLOCK_RULE = 0`),
  since global route took it off trunk nets (GRT-0273) and a reroute with it
  stopped on GRT-0183.
- The port registers of the lanes (`port_registers`): after detailed
  placement only 49 of 198 stand within 30 um of their pins in route-31,
  because a gap row's taps
  leave room for one register of a row within the limit, and the
  Specification's rows assume two.
- The model's bound on signaling updates (24 cycles, or 256 for 256 cycles
  after a timeslot 16 second read) differs from the RTL's behaviour after a
  run of second reads on one S macro with that lane's strobes at their
  limit, where updates can wait about 150 cycles for most of a frame; no
  bench run drives that case, and R30 (the queue's margin, 53 of 56
  entries at the fastest configuration reads) is covered by no test.
- eco/eco.tcl still passes `-allow_congestion` to its own incremental global
  routes.
- The cell count, about 78,000 placed, is twice the estimate of about
  38,000.
- Mutants that survive the draw (26 of 30 caught, and 17 of 20 in control
  logic, in `make ci-function` at a659dbe, the same draw and survivors as
  at 78251fc). The `mframe_q` reset and the `acknowledge_seen` term of the
  crossing change nothing at the ports (shown by proof and by the clock
  ratio). The CRC shift constant changes only `cfg_out_data` while
  `cfg_out_valid` is low, which the Interface leaves free. Bit 3 of the
  tributary index 63 that `trib_of` gives a spare DS1 timeslot (55 in
  place of 63) should change nothing at the ports, since every use of the
  index in the ingress lane treats all values from 42 up alike. This rests
  on a reading of the RTL, not on a proof. Three survivors in lane 0's
  store of the robbed-bit parity (the `store_index == t` compare inverted,
  its bit 3 inverted, or the store condition stuck at 1) pass every bench
  run and have no test yet.
- The bench check takes 66 to 88 s of runs (`make bench` and `make
  ci-function` at 78251fc and a659dbe; design.json declares 65 s), over
  the 40 s guideline.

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

The signaling mend changed it once more, for function: a channel's
signaling word grew from 8 to 16 bits, with a debounce candidate and run
status and the held B, C and D of the destination, the S macros from two to
four, one for each ingress lane, and the update engines from two to four
(Specification, Memories, Ingress and signaling, Egress pipeline). The
description was reviewed before the RTL (R22 to R33). Robbed bits then
took their tributary's multiframe parity (37fd877), where the RTL stands
(700,785 um2 of cells after synthesis, 17,371 flip-flops with a scan
twin).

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
| `make signoff` | the base flow to GDS; then, side by side, the base's hand-off views, `signoff run signoff/tsi.toml` into `build/signoff/tsi` and the project's checks (scan shift, four-state run, clock report and SRAM capture hold with the hand-off SPEF, floorplan check), and the ECO revision with its sign-off run, 3% count, scan shift, clock report, SRAM capture hold and hand-off views; one PASS or FAIL line each; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS, LEF, netlists with and without supplies, SDC of both modes, and Liberty and SPEF at ss, tt and ff into `build/handoff/` |
| `make bench` | lock, design and every bench run |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `detail-route`, `route`, `finish` | the flow stages; each reruns when the content of its inputs or of its settings section changes; `route` is the repair on the routed database (flow/route_repair.tcl, held back by `TSI_ROUTE_REPAIR = 0`) and the fill; `finish` runs the clock balance ECO (flow/clock_eco.tcl) ahead of the final report |
| `make overflow-map [OVERFLOW_DB=...]` | global route overflow by region of the ring (over the macros, core region, legs, gaps, strips, columns) from the congestion report |
| `make unit-stats [UNIT_DB=...]` | cells, flip-flops and wirelength by unit, and the densest vertical and horizontal cuts with their tracks |
| `make long-paths [LONG_PATHS_DB=...]` | the longest full-cycle wire classes at the slow corner with OCV, after the tree |
| `make sram-pins` | the SRAM pin table of the Specification (doc/sram_pins.rst), every pin's side and offset read from the LEF by query |
| `make eco`, `eco-count`, `eco-count-bad`, `eco-signoff-run`, `handoff-eco` | the ECO revision `tsi_eco` on a copy of the base's final database (eco/), its 3% instance count and the count failing on a bad input, its sign-off run and its hand-off views in `build/handoff-eco/` |
| `make clock-report CLOCK_DB=... [CLOCK_SPEF=...]` | insertion delay, skew and clock-path slew at each corner and mode; `clock-report-bad` shows it failing on a database without a tree and on a clkbuf_1 in the tree |
| `make sram-hold CLOCK_DB=... [CLOCK_SPEF=...]` | the SRAM capture hold check of every read port; `sram-hold-bad` shows it failing on a late capture clock |
| `make scan-sim SCAN_DB=...` | traces the eight scan chains of a database and shifts a pattern through them in Icarus; `scan-sim-bad` shows it failing on a cut chain, a chain across clocks and a stuck enable |
| `make xcheck` | four-state Icarus run of the RTL: no control output unknown after both resets; `xcheck-bad` shows it failing |
| `make check-floorplan` | utilization and ratio, each macro's place, orientation and pin sides by query, gap and strip heights and rows and leg widths against their derived values, the ECO reserve in the north-east leg, core region density, capture and port registers beside their pins, keep-outs, lane and south pins, chains and routing layers of a placed database; a failing verdict listed in `signoff/pending` prints as a known miss; `check-floorplan-bad` shows each verdict failing on a bad copy |
| `make place-timing`, `picture`, `routed-picture` | slow-corner paths of the placed database, and the placement and routed pictures |

The band floorplan's route probe (`make route-probe` and its channel
demand script) was removed when the ring's gaps came to be derived from
every net along them (c45a4ce); that derivation is in the Specification
and `make check-floorplan` holds the placed gaps to it.

`make ci` took 38 minutes from a clean clone of cb983d5 with an empty HOME
(4 passed, 0 failed). Build
results go to `build/`. Figures in this file come from the runs named in
`runs/`.
