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

**Release 1.0 is not signed off.** `make signoff` from a clean checkout of
commit 3e1388c (run signoff-05) built both revisions to GDS with their
hand-off views. Global route of the 46% outline still overflows (65,618
after the clock tree, route-06), so the layout has routing violations and
the timing, clock and layout checks fail on them. Routing stands as a
target missed after the attempts of runs congestion-03, route-05 and
congestion-04, with its best figure and cause below; every other miss is
listed in `signoff/pending` with its figure.

![routed layout](doc/tsi_routed.png)

The picture, made by `make routed-picture` from the GDS of route-06 (the
base revision of the release run), shows the top-level wiring (met1
magenta, met2 green, met3 blue, met4 orange) and the cells as frames. The
logic fills the channels and the two centre slots below the signaling
macro; the wires drawn across the SRAMs are detailed route's detours over
blocked area, each a routing violation.

## Targets and results

Slow corner ss_100C_1v60 and fast corner ff_n40C_1v95, 5% derates, 0.4 ns
setup and 0.05 ns hold uncertainty. The SRAM has a typical-only view, so
every path through it is an estimate. The design is flat, so its flat timing
is the sign-off timing itself. Every figure comes from the release run
signoff-05 (`make signoff` from a clean checkout of 3e1388c, with its flow
recorded as route-06) unless the run column names another; runs/ has each
run's record.

| target | specification | `tsi` | `tsi_eco` | run, commit |
|---|---|---|---|---|
| sign-off verdict | `SIGNOFF PASS` | `SIGNOFF FAIL`: 21 checks pass; routing, antenna, drc, lvs, slack, clocks, electrical listed open; gatesim and rtl fail only on their stale pending rows, which are removed since | `SIGNOFF FAIL`: 24 checks pass; every failed check (routing, antenna, drc, lvs, slack, clocks, electrical) is listed | signoff-05, 3e1388c |
| core period 12.86 ns, setup | slack at least 0 at ss | -43.16 ns, 2,435 of 32,219 endpoints, through the profile lookup on the detoured wires of the lower centre slot; -1.34 ns after the tree with placement parasitics | -43.13 ns on the base's profile lookup path; the moved lane 2 and 3 paths +1.05 ns against the ECO budgets (eco-02) | signoff-05, 3e1388c |
| hold, 0.05 ns uncertainty | slack at least 0 at ss and ff | -3.17 ns at ss, -1.07 ns at ff (profile scan paths behind detoured clock-gate leaves); no repair after routing | -3.11 ns at ss, -1.03 ns at ff; the moved paths +0.98 ns at ss | signoff-05, 3e1388c |
| port budgets | `tsi`: 5.1 ns lanes and markers, 9.0 ns configuration; `tsi_eco`: 6.4 ns ingress, 7.0 ns egress out | in the SDC; `sdc` and `constrained` pass | in the SDC; `sdc` and `constrained` pass | signoff-05, 3e1388c |
| channels per frame | 4,096 | 4,096 | 4,096 | bench `+test=workload`, signoff-05 |
| strobe to byte, no contention | at most 6 cycles | 6 | 6 | bench `+test=workload`, signoff-05 |
| insertion delay | at most 3.5 ns at each corner | 7.39 ns at ss after routing (3.525 before), 2.53 ns at ff | the base's tree (`frozen`); 7.03 ns at ss, 2.91 ns at ff on the flow's SPEF in the run; 7.39 and 2.53 ns, the base's figures, on its hand-off SPEF (after the run) | `make clock-report`, signoff-05 |
| skew | at most 0.6 ns at each corner | 4.21 ns at ss, 1.31 ns at ff after routing (0.657 and 0.273 before) | 3.99 ns at ss on the flow's SPEF in the run; 4.21 ns at ss and 1.31 ns at ff on its hand-off SPEF (after the run) | `make clock-report`, signoff-05 |
| clock-path slew (SDC 0.75 ns) | every tree pin | 2.79 ns at ss on 37 pins, 1.15 ns at ff on 2 (0.53 ns before routing) | 2.59 ns at ss on 35 pins, 1.45 ns at ff on 6 | `make clock-report`, signoff-05 |
| SRAM capture hold | margin at least 0 at each corner | -0.337 ns at ss and -0.177 ns at ff on u_d2 and u_d3 port 1; 48 of 64 port checks pass | -0.331 ns at ss on u_d2 and u_d3 port 1 on the flow's SPEF; the base's figures on its hand-off SPEF (after the run) | `make sram-hold`, signoff-05 |
| ECO size | at most 3% of the base's instances added, resized or moved | | 101 instances (25 added, 20 resized, 56 moved), 0.16% against the limit of 1,946 | `make eco-count`, signoff-05 |
| ECO frozen items | clock tree, macros, outline, other pins, logic | | `frozen` passes 7 of 7; `equiv` and `rtl` pass | signoff-05 |
| starting utilization | 46% of the area free of macros and halos | 46.2% at the floorplan | same outline | route-06, 3e1388c |
| outline | about 1.3:1, wider east-west; die under 4,624,000 um2 | core 2,294.02 x 1,933.92 um, 1.19:1, die 4,482,881 um2 | same | route-06, 3e1388c |
| routing on met1 to met4 | no overflow before detailed route | 65,618 at global route after the tree (met2 at 96% of its capacity); 95,607 in route-05; best probe 24,979 (congestion-04) | the base's route, 141 nets routed again | route-06; congestion-04 |
| centre slots | at most about 60% placed density | 79.4% and 61.4% | same placement | `make check-floorplan`, signoff-05 |
| static IR drop | 3% per rail | 0.29% (5.30 mV) from the met5 strap ends | 0.29% (5.30 mV) | signoff-05, 3e1388c |
| power on the sustained workload | (no target) | 148.2 mW at tt, SRAMs at 4 mW each | 148.3 mW at tt | signoff-05, 3e1388c |
| cells | about 38,000 | 57,980 at 8 profiles (56,101 in synth-03) | same netlist | signoff-05, 3e1388c |

## Closed and open

Closed: the documents in doc/ (Specification, Interface, Integration notes,
Design review with the revision's findings R1 to R4 and their runs); the
reference model and the testbench (twelve runs, 99.8% of lines and 99.2% of
branches, mutants 28 of 30 and 19 of 20 in control logic at the release
commit, coverage in CI); the restructured RTL (below); synthesis that keeps
every register under its own name, so that `rtl` proves all 13,198
registers and `gatesim` passes every run on both netlists of both
revisions; constraints for `func` and `shift` of each revision; the flow
through every stage to GDS with the project's own hooks for floorplan
(channel widths from the nets along each channel, sized together to hold
46%, with partial blockages), grid, scan, placement (capture registers
beside their `dout` pins, port registers at their pins), the clock tree
(root at the die centre, an inverter trunk to the three macro columns, taps
and 20-register leaves placed by the hooks, each SRAM clock pin on a buffer
behind its capture registers' leaf; a trunk routing rule for a route
without overflow), and routing (a repair stage on the routed database is
written but switched off, see below); the ECO revision's script,
constraints, sign-off configuration and 3% count; `make signoff` for both
revisions from a clean checkout; hand-off views of both revisions; the
project's checks (scan shift through all eight chains, the four-state run,
insertion delay, skew and clock-path slew, SRAM capture hold, the floorplan
check with channel widths, centre density, capture and port registers).

Open, each with its figure in `signoff/pending`:

- Routing, a target missed after three kinds of attempt (runs
  congestion-03, route-05, congestion-04). The flow's global route at 46%
  counts 65,618 overflow after the clock tree. Probes before the tree
  (without pin access) gave 24,979 for the flow's placement, 36,675 with an
  even density of 0.70 and 34,986 with 5.5% less flip-flop area; earlier,
  32,679 with the platform's larger layer capacity and 33,190 with a 42%
  outline at the locked die area. The cause is the centre tables' wiring:
  about 49,000 of the 57,980 cells sit in the two centre slots at 79.4% and
  61.4% placed density, placement has no free area left (minimum feasible
  density 0.67, inflated to 0.92), and most of the overflow is wire cut
  across the connection and signaling macros beside the lower centre slot.
  Under the 46% rule the outline follows the cell area, so less area alone
  does not help; the wiring per unit of cell area must fall. Detailed route
  stops after two iterations on the overflowing route, so `routing`, `drc`
  and `lvs` fail, and the timing and electrical figures rest on detoured
  wires.
- Setup: the profile lookup (eight-way profile and three-way destination
  selection into 192 registers) is the worst path, -1.34 ns after the tree
  and -43.16 ns on the routed wires.
- Clock tree after routing, hold after routing, antennas, slew and
  capacitance: the profiles' clock-gate enables and leaves run through the
  overfull lower centre slot and their wires detour. The clock trunk rule is
  held back while global route overflows, since the router strips it net by
  net and restarts its iterations. The repair stage after routing is
  switched off: its detailed route takes every net of a violating route,
  not only the changed ones (route-05).
- Port registers after detailed placement: 186 of 198 within 30 um of their
  pin (worst 42.2 um), moved by repair and legalization in the congested
  east channel.
- Scan port buffers: 5 scan ports meet a flop directly in the release run
  (`electrical`, `port_buffers`). The scan stitch buffers every scan port
  since commit 824ea24, shown on a global placement but not yet through the
  flow.
- The debounce and robbed-bit cases 13 and 14 of the Design review, listed
  as before (`make signaling-cases`).
- The cell count is 1.5 times the estimate of about 38,000 at the smallest
  accepted number of profiles (synth-03). The sign-off limit file plans
  76,000 cells, twice the specification's estimate.
- Mutants that survive: the `mframe_q` reset and the `acknowledge_seen`
  term of the crossing change nothing at the ports (shown by proof and by
  the clock ratio); the CRC shift constant changes only `cfg_out_data` while
  `cfg_out_valid` is low, which the Interface leaves free. The bench's timed
  signaling read depends on a measured 10-cycle lead. The pending run's
  test of the blocker index catches an entry that waits for itself, not one
  released early by the drain of another entry.

## Release 1.0

Release 1.0 is commit e787396. Its figures come from `make signoff`
from a clean checkout of 3e1388c (run signoff-05), which built both
revisions to GDS and hand-off views in 3 hours 11 minutes. Between 3e1388c
and the release commit the RTL, constraints, flow settings and every flow
hook but one are unchanged. The commits add the run's records and
documents, two bench
changes (the first reset after a few clock edges, so that every run passes
from random start states; a pending-table sequence that catches two more
mutants), the route probe's handling of very large nets, a floorplan-check
key for the port registers, and the one hook change, the scan port
buffers of commit 824ea24 (flow/scan_stitch.tcl), which the release run did
not have. The function checks were run again at
the release commit (lock, design, bench, mutants, coverage and gatesim on
the release run's netlists): lock, design and bench (16 of 16 items) pass, coverage 99.8% of lines and 99.2% of branches, mutants 28 of 30 and 19 of 20 (survivors 11, 13 and 93), and gatesim passes all 24 runs on both netlists.

After the release, `make signoff` reads the ECO revision's clock report and
SRAM capture hold from its hand-off SPEF of each corner, as the base's are
read, instead of the flow's single SPEF; run that way on the release
database after the run, they equal the base's figures, as the frozen tree
requires.

## RTL freeze

The RTL was frozen at 7553078 for the first routed pass. It was changed
against that freeze because route-04, congestion-01 and congestion-02 put the
overflow in the centre tables (runs synth-03, congestion-03): the tributary
table's read ports and copies, the profile read through the egress lookup,
the pending table's several-cycle search and 8 profiles, then the profile
read from the lookup's registers (commit 8dde30b) and the pending table's
blocker indices as a packed array (commit 47d4010, names only). The RTL is
frozen again at release 1.0: its netlist is the one that both revisions
share and that the ECO is proved against. Routing did not close with it;
the runs name what a later revision would change (a centre netlist with
less wiring per unit of cell area, congestion-04).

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
| `make eco`, `eco-count`, `eco-count-bad`, `eco-signoff-run`, `handoff-eco` | the ECO revision `tsi_eco` on a copy of the base's final database (eco/), its 3% instance count and the count failing on a bad input, its sign-off run and its hand-off views in `build/handoff-eco/` |
| `make clock-report CLOCK_DB=... [CLOCK_SPEF=...]` | insertion delay, skew and clock-path slew at each corner and mode; `clock-report-bad` shows it failing on a database without a tree and on a clkbuf_1 in the tree |
| `make sram-hold CLOCK_DB=... [CLOCK_SPEF=...]` | the SRAM capture hold check of every read port; `sram-hold-bad` shows it failing on a late capture clock |
| `make scan-sim SCAN_DB=...` | traces the eight scan chains of a database and shifts a pattern through them in Icarus; `scan-sim-bad` shows it failing on a cut chain, a chain across clocks and a stuck enable |
| `make xcheck` | four-state Icarus run of the RTL: no control output unknown after both resets; `xcheck-bad` shows it failing |
| `make check-floorplan` | utilization after scan replacement, channel widths against their derived widths, centre slot density, capture and port registers beside their pins, keep-outs, pin sides, macro orientation, chains and routing layers of a placed database; a failing verdict listed in `signoff/pending` prints as a known miss |
| `make signaling-cases` | the two directed runs of the open signaling cases, which must fail as listed |
| `make place-timing`, `picture`, `routed-picture` | slow-corner paths of the placed database, and the placement and routed pictures |

`make ci` took 11 minutes from a clean clone at 8829b88, with the function checks beside synthesis, floorplan
and global placement. Build results go to
`build/`. Figures in this file come from the runs named in `runs/`.
