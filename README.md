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

**Not signed off.** Release 1.2 is commit f77fdac: the third revision,
released as the best layout with every miss listed, since global route
still overflows after the rebuilt pending table, the power grid from the
IR budget, the 46.0% outline and the three attempts at named causes that
followed them. Its `make signoff` (run signoff-09, base route-15, ECO
eco-07) gives `SIGNOFF OPEN` for both `tsi` and `tsi_eco` with `record`
passing against runs/signoff.csv: every miss is listed in
`signoff/pending`, and neither revision is signed off. The flow ran from a
clean checkout of 06da316; its sign-off items were then run again in that
checkout at f77fdac, which changes only files that no flow stage reads (the
regenerated feed points of signoff/tsi.sources.toml, the renewed
runs/signoff.csv, signoff/pending and records), so no stage was rebuilt.
`make signoff` from a clean checkout of f77fdac itself (run signoff-10)
then gave the same layout (17,787 overflow, 47,665 violations) and the
same verdicts, with `record` passing for both revisions.

The block has the band floorplan of the Specification: the SRAMs in two
turned rows along the south and north edges and the logic in one band
between them (run congestion-05 chose it over the three-column grid of
release 1.0). The third revision rebuilt the pending table for wiring,
derived the met4 straps from the IR budget and starts the floorplan at
46.0% (Specification, Connection changes, Power grid, Sizes and margins).
Together they take the flow's global route after the tree from 37,333 to
17,787 overflow and detailed route's violations after its two iterations
from 88,105 to 47,665 (release 1.1 against release 1.2). The rest lies over
the macros, where nets spill from a band and channels that are short of
tracks: three attempts at causes read from the overflow map (route-12,
route-13, route-14) each missed and were not kept, and a probe with the
band 84 um taller, over the die limit, still overflowed by 4,032
(outline-01). With met1 to met4 blocked over the macros, which take 64%
of the die, and met5 for power only, the specified outline does not give
the tracks; that is a change for the specification (below, Open).

![routed layout](doc/tsi_routed.png)

The picture, made by `make routed-picture` from the GDS of signoff-09
(release 1.2), shows the top-level wiring (met1 magenta, met2 green, met3
blue, met4 orange) and the cells as frames: the two macro rows, the band
between them, filled with wiring, and the channels. The wires drawn across
the SRAMs are detailed route's detours over blocked area, each a routing
violation.

## Targets and results

Slow corner ss_100C_1v60 and fast corner ff_n40C_1v95, 5% derates, 0.4 ns
setup and 0.05 ns hold uncertainty. The SRAM has a typical-only view, so
every path through it is an estimate. The design is flat, so its flat timing
is the sign-off timing itself. Every figure comes from release 1.2's
`make signoff` (run signoff-09, base route-15, ECO eco-07; flow from a
clean checkout of 06da316, sign-off items at f77fdac) unless the run column
names another; release 1.1's figure (signoff-08, f9992d8) follows in
brackets where it differs. runs/ has each run's record.

| target | specification | `tsi` | `tsi_eco` | run, commit |
|---|---|---|---|---|
| sign-off verdict | `SIGNOFF PASS` | `SIGNOFF OPEN`: 23 checks pass, `record`, `ir` and `rebuilt` among them; open: routing, antenna, drc, lvs, slack, clocks, electrical, each listed (release 1.1: `SIGNOFF OPEN`, the same seven open) | `SIGNOFF OPEN`: 24 checks pass, `frozen` 7 of 7, `equiv`, `rtl` and `record` among them; open: the same seven, each listed | signoff-09, f77fdac |
| core period 12.86 ns, setup | slack at least 0 at ss | -4.80 ns at ss, 424 of 30,213 endpoints (`u_pipe/s3_d_byte[1]` to `u_pipe/eg_data[0]` on detoured wires); +2.99 ns at tt, +3.91 ns at ff; shift +1.14 ns at ss (-5.37, +2.95, +4.11 ns) | -4.81 ns at ss on the base's path; the moved lanes meet their budgets (the ECO's own timing after its repair: worst +0.341 ns, `eg2_mfp[0]` to `u_arb/req_mfp[2][0]`), and every output passes at ss, worst +1.18 ns (`cfg_out_data[2]`) | signoff-09, f77fdac |
| hold, 0.05 ns uncertainty | slack at least 0 at ss and ff | -0.637 ns at ss, -0.364 ns at ff (signaling queue scan paths); no repair after routing (-0.889, -0.483 ns) | -0.636 ns at ss, -0.364 ns at ff (the base's paths) | signoff-09, f77fdac |
| port budgets | `tsi`: 5.1 ns lanes and markers, 9.0 ns configuration; `tsi_eco`: 6.4 ns ingress, 7.0 ns egress out | in the SDC; `sdc` and `constrained` pass | in the SDC | signoff-09, f77fdac |
| channels per frame | 4,096 | 4,096 | 4,096 | bench `+test=workload`, signoff-09 |
| strobe to byte, no contention | at most 6 cycles | 6 | 6 | bench `+test=workload`, signoff-09 |
| insertion delay | at most 3.5 ns at each corner | clk 5.183 ns at ss after routing (latest `u_d0/u_macro/clk1`), 2.019 ns at ff; mclk 3.862 ns at ss (4.753, 1.838 ns) | the base's tree (`frozen`) | `make clock-report` on the hand-off SPEF, signoff-09 |
| skew | at most 0.6 ns at each corner | clk 1.613 ns at ss, 0.624 ns at ff; mclk 1.643 ns at ss, 0.552 ns at ff (1.757, 0.696 ns) | the base's tree | `make clock-report`, signoff-09 |
| clock-path slew (SDC 0.75 ns) | every tree pin | 2.314 ns at ss on 24 pins (an mclk leaf on a detoured wire), 1.116 ns at ff on 13; clock pins 180.63 ps at tt against 150 (1.358 ns at ss on 9 pins; 126.67 ps) | 2.314 ns at ss on 25 pins | `make clock-report`, signoff-09 |
| SRAM capture hold | margin at least 0 at each corner | all 64 port checks pass at both corners and modes, worst +0.008 ns at ff (`u_d2` port 1) (62 of 64, -0.008 ns) | all 64 pass on its hand-off SPEF | `make sram-hold`, signoff-09 |
| longest full-cycle wires | slack at least 0 at ss with OCV at placement | +1.39 ns (S capture to the egress registers) to +5.25 ns; the S port 0 address +3.27 ns; D capture to the egress registers +1.50 ns (release 1.1: +1.22 to +4.62 ns) | same placement | `make long-paths` on signoff-09's database after the tree |
| ECO size | at most 3% of the base's instances added, resized or moved | | 163 instances, 0.24% against the limit of 2,017 (185, 0.29%) | `make eco-count`, signoff-09 |
| ECO frozen items | clock tree, macros, outline, other pins, logic | | `frozen` passes 7 of 7; `equiv` and `rtl` pass | signoff-09 |
| starting utilization | 46% of the area free of macros and halos | 46.0% at the floorplan (45.0%) | same outline | signoff-09 (route-11) |
| outline | about 1.3:1, wider east-west; die under 4,530,000 um2 | core 2,342.78 x 1,876.80 um, 1.25:1, die 4,443,259 um2 (1,901.28 um tall, 1.23:1, 4,500,880 um2) | same | signoff-09 |
| routing on met1 to met4 | no overflow before detailed route | 17,787 at global route after the tree, met2 at 82.9%, clock trunk rule held back; detailed route stopped after two iterations with 47,665 violations (77,047 after the first, 24 minutes); sign-off reads 28,717 rule violations and 9,875 shorts (37,333 and met2 at 91.9%; 88,105; 34,767 and 18,444) | 29,014 rule violations and 10,267 shorts | signoff-09 (route-15, as route-11) |
| band density | at most about 60% placed | 57.4% after detailed placement | same placement | `make check-floorplan`, signoff-09 |
| static IR drop | 3% per rail | 1.477% (26.6 mV) on VDD and 1.465% on VSS from the 138 met5 strap ends, worst at `u_s1` (1.42% and 1.59%), with the met4 pairs from the IR budget (Specification, Power grid) | 1.477% and 1.465% | signoff-09, f77fdac |
| power on the sustained workload | (no target) | 135.3 mW at tt, SRAMs at 4 mW each (145.7 mW) | 136.1 mW at tt | signoff-09, f77fdac |
| cells | about 38,000 | 60,162 after synthesis (57,262 logic cells), 67,227 placed (57,839 and 64,827) | same netlist; 67,277 placed | signoff-09, f77fdac |

## Floorplan revision

The grid of release 1.0 spent about 0.6 mm2 of the 1.37 mm2 free at 46% on
nine channels that held only capture registers and buffers, so about 49,000
cells stood in two centre slots at 79% and 61% placed density. In the band
the free area is where the cells are: they stand at 56.5% after global
placement (57.5% after detailed placement). Turned, every SRAM has its port
1 control edge toward the band and its data edges on the channels, whose
widths come from the pins along them; the south pins enter through the two
channels that hold a D port 0 edge, and the north row's east channel keeps
room for the 50 pins that the ECO moves north (Specification, Floorplan and
Sizes and margins). Each macro row has its own met5 strap pairs over its
macros' supply bars, tied by a row of vias, and the met4 straps follow from
the IR budget: one pair in each channel and pairs every 470 um across the
band (grid-01).

| placement and route on the release 1.0 netlist | grid (route-06) | band (congestion-05) |
|---|---|---|
| density where the logic stands | 79.4% and 61.4% | 56.5% |
| HPWL after global placement | 2,789 mm | 2,719 mm |
| probe overflow, without pin access | 24,979 | 33,209 |
| flow's global route after the tree, overflow | 65,618 | 35,625 |
| flow's global route, wire | 7,673 mm | 7,333 mm |

Three attempts at the band each changed a named cause (congestion-05): the
placement settings of the grid packed the west band to 93% (probe 44,045);
an even density gave 29,033 to 31,205 and, in the flow, 35,625; channels
widened to their measured demand took 27 um of the band's height and gave
42,386 against 37,005 on the same netlist. The third revision then changed
the pending table's netlist, the grid and the outline (route-11: 17,787),
and three more attempts followed, each at a cause read from the overflow
map, none kept:

| run | named cause, change | global route after the tree |
|---|---|---|
| route-11 | the rebuilt table, the grid from the IR budget, the 46.0% outline | 17,787 (release 1.1: 37,333) |
| route-12 | band cells in the channels: moved to the channel mouths before each legalization | 42,407, reverted |
| route-13 | the same cause: channel blockages at 10% in place of 30% | 18,119 |
| route-14 | repair buffers over the macros legalized into the channels on both sides by turns: moved to the channel or band nearer their nets | 18,284, reverted |
| outline-01 | probe, not a change: the band 84 um taller (40%, die over its limit) | 4,032 |

Each attempt moved the overflow between regions but not its total: the
router spills over the macros wherever the band and channels are full.
Under the 46% rule and the die limit the band can grow by about 37 um at
most, well short of the 84 um that still overflowed in outline-01.

## Closed and open

Closed: the documents in doc/ (Specification with the band floorplan, its
sizes and channels and the SRAM pin table read from the LEF, Interface,
Integration notes, Design review with the findings R1 to R13 and T1 to T5
and the run or test that covers each, R11 left open); the reference model and the
testbench (fourteen runs in twelve entries, among them `mreset_abort` for
a management reset during a waiting command and `boundary_lanes` for all
four lanes strobing around a boundary; 100% of lines and 99.3% of
branches, mutants 28 of 30 and 18 of 20 in control logic, in signoff-09
and in CI); the RTL with the pending table rebuilt for wiring, frozen
again (below); the band floorplan by query (macro turns from the pin
sides, channels from their pins, the south pin groups in the D port 0
channels, the ECO channel, rows with their own met5 strap pairs and vias
over the supply bars, met4 pairs from the IR budget, the outline at
46.0%); placement at an even density with the port registers FIRM beside
their pins; the clock tree rooted at the band's centre with a trunk along
it, inside 3.5 ns and 0.6 ns at both corners before routing; SRAM capture
hold on all 64 ports after routing; the flow through every stage to GDS;
the ECO script on the band's base, with its extraction in a process of its
own so that the router's minimum-area patches stay (eco-04), 163
instances (0.24%), `frozen`, `equiv` and `rtl` passing; `make signoff`
for both revisions; the project's checks (scan shift through all eight
chains, the four-state run, insertion delay, skew and clock-path slew,
SRAM capture hold, the floorplan check with every verdict shown failing on
a bad copy).

Open, each with its figure in `signoff/pending`:

- Routing: global route after the tree still overflows, by 17,787 in
  release 1.2 (37,333 in release 1.1), 80% of it over the macros. The
  three attempts after the table, the grid and the outline (route-12,
  route-13, route-14) are spent, and the probe outline-01 shows that
  even a band 84 um taller than the die limit allows still overflows
  (4,032). Detailed route is stopped after two iterations, with 47,665
  violations. Everything that rests on the detoured wires follows: DRC
  (19,247 markers), LVS (19,343 SRAM-edge faults, 2,411 shorts), antennas
  (1,038 nets), slew and capacitance (5,333 and 36 pins at ss), setup at
  ss (-4.80 ns), hold (-0.637 ns at ss, -0.364 ns at ff, with no repair
  after routing), the clock tree after routing (5.183 ns insertion, 1.613
  ns skew and 2.314 ns slew at ss), port skew (0.604 ns on clk and 1.076
  ns on mclk at ss) and clock pin slew at tt (180.63 ps). The ECO
  revision carries the base's misses, and its moved `eg2_mfp[0]` input
  has 7.68 ns of slew at ss on a detoured wire from the north edge.
- What would close routing is the specification's to choose: the macros
  and their halos take 3.07 mm2 of the 4.44 mm2 die and block met1 to
  met4, and met5 carries power only, so every signal runs in the band, the
  channels and the strips. A signal layer over the macros, fewer or
  smaller macros or a larger die each change a requirement.
- Review case R11: the clock trunk's rule is held back on a congested
  route, since global route takes it off the congested clock nets round
  by round for hours (GRT-0273, grid-01), so the overflow is read without
  the rule's width.
- The routing stages for a route without overflow are written behind one
  switch (TSI_CONGESTED_ROUTE in flow/config.mk): the trunk and taps
  routed first, detailed route to convergence, antenna repair after global
  and detailed route, and a repair stage on the routed database that
  extracts in its own process so that the router's patches stay. They
  were tried on a copy of release 1.1's congested route (route-10) and
  are held back while the route overflows, so none of them has run on a
  route without overflow.
- The pending table in eight groups costs 3,800 cells more than the flat
  rebuild (each group's gathers map to two-input NAND trees), and the
  strips that the Specification first gave the groups are not set, since
  global placement with regions diverges on the installed OpenROAD
  (GPL-0304, run table-01).
- The debounce and robbed-bit cases 13 and 14 of the Design review, listed
  as before (`make signaling-cases`).
- The cell count is 1.6 times the estimate of about 38,000 at the smallest
  accepted number of profiles. The sign-off limit file plans 76,000 cells.
- Mutants that survive (28 of 30 and 18 of 20 in control logic): the
  `mframe_q` reset and the `acknowledge_seen` term of the crossing change
  nothing at the ports (shown by proof and by the clock ratio); the CRC
  shift constant changes only `cfg_out_data` while `cfg_out_valid` is
  low, which the Interface leaves free; the clear of a group's forced flag
  on a write of a free entry (survivor 111) is not seen at the ports by
  reasoning, because every way into the applied state writes the flag
  again, and no test catches it. The bench's timed signaling read depends
  on a measured 10-cycle lead.
- The bench runs took 41 to 49 s in all when timed alone on this machine
  (design.json declares 49 s), over the 40 s guideline; signoff-09 read
  33.8 s of RTL simulation.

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
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `detail-route`, `route`, `finish` | the flow stages; each reruns when the content of its inputs or of its settings section changes; `route` is the repair on the routed database (flow/route_repair.tcl) and the fill |
| `make route-probe [PROBE_DB=...]` | global route of a placed database before the tree, without nets of over 1,000 pins, with the nets along each channel (the demand that sizes the channels) |
| `make sram-pins` | the SRAM pin table of the Specification (doc/sram_pins.rst), every pin's side and offset read from the LEF by query |
| `make eco`, `eco-count`, `eco-count-bad`, `eco-signoff-run`, `handoff-eco` | the ECO revision `tsi_eco` on a copy of the base's final database (eco/), its 3% instance count and the count failing on a bad input, its sign-off run and its hand-off views in `build/handoff-eco/` |
| `make clock-report CLOCK_DB=... [CLOCK_SPEF=...]` | insertion delay, skew and clock-path slew at each corner and mode; `clock-report-bad` shows it failing on a database without a tree and on a clkbuf_1 in the tree |
| `make sram-hold CLOCK_DB=... [CLOCK_SPEF=...]` | the SRAM capture hold check of every read port; `sram-hold-bad` shows it failing on a late capture clock |
| `make scan-sim SCAN_DB=...` | traces the eight scan chains of a database and shifts a pattern through them in Icarus; `scan-sim-bad` shows it failing on a cut chain, a chain across clocks and a stuck enable |
| `make xcheck` | four-state Icarus run of the RTL: no control output unknown after both resets; `xcheck-bad` shows it failing |
| `make check-floorplan` | utilization after scan replacement, macro rows and turns, pin sides by query, channel widths against their derived widths, the ECO channel's reserve, band density, capture and port registers beside their pins, keep-outs, pin groups, chains and routing layers of a placed database; a failing verdict listed in `signoff/pending` prints as a known miss; `check-floorplan-bad` shows each verdict failing on a bad copy |
| `make signaling-cases` | the two directed runs of the open signaling cases, which must fail as listed |
| `make place-timing`, `picture`, `routed-picture` | slow-corner paths of the placed database, and the placement and routed pictures |

`make ci` took 9 minutes from a clean clone of 6b7d07f with an empty HOME
(4 passed, 0 failed); the commits after it change the README, the
records and the Specification's IR paragraph only. Build results go to
`build/`. Figures in this file come from the runs named in `runs/`.
