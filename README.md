# tsi

`tsi` is a 4,096-channel DS0 time-slot interchange with signaling conversion,
the switch core of a 168-DS1/128-E1 digital access cross-connect. Four ingress
lanes from the framers are written into a two-page data buffer, and four
egress lanes to the mappers are served one output channel per cycle of the
77.76 MHz core clock, with mu-law/A-law conversion and robbed-bit or TS16
signaling translated between SF, ESF and CAS and reinserted at the
destination's multiframe phase. It is built on sky130hd with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros and OpenROAD-flow-scripts with the
project's own floorplan, grid, scan, clock tree and routing hooks.

**It is not signed off.** `make signoff` runs from a clean checkout to GDS,
the hand-off views, the sign-off command and the project's checks (run
route-03, 2 hours 35 minutes), but global routing overflows the channels
between the macros, so the layout has routing violations and the timing,
clock and layout checks fail on them. Sign-off of the current flow (run
signoff-03) ends `SIGNOFF OPEN`: every failing item is listed in
`signoff/pending` with its figure.

![routed layout](doc/tsi_routed.png)

The picture, made by `make routed-picture` from the GDS of run route-04,
shows the top-level wiring (met1 magenta, met2 green, met3 blue, met4 orange)
and the cells as frames. The wires drawn across the ten SRAM macros are
detailed route's detours over blocked area, each a routing violation.

## Targets and results

Slow corner ss_100C_1v60 and fast corner ff_n40C_1v95, 5% derates, 0.4 ns
setup and 0.05 ns hold uncertainty. The SRAM has a typical-only view, so
every path through it is an estimate. The design is flat, so its flat timing
is the sign-off timing itself. Figures marked signoff-03 come from the
sign-off run on the routed database of route-04 (flow of commit 7191cb7);
runs/ has each run's record.

| target | specification | measured | run, commit |
|---|---|---|---|
| core period 12.86 ns, setup | slack at least 0 at ss | -3.10 ns, 608 of 31,997 endpoints, TNS -335.1 ns (extracted, after a congested route) | signoff-03, 7191cb7 |
| hold, 0.05 ns uncertainty | slack at least 0 at ss and ff | -0.153 ns at tt, -0.150 ns at ff on 68 endpoints, -0.106 ns at ss (scan paths, no repair after routing) | signoff-03, 7191cb7 |
| port budgets | 5.1 ns lanes and markers, 9.0 ns configuration | in the SDC, `sdc` and `constrained` pass | signoff-03, 7191cb7 |
| channels per frame | 4,096 | 4,096 | bench `+test=workload`, signoff-03 |
| strobe to byte, no contention | at most 6 cycles | 6 | bench `+test=workload`, signoff-03 |
| insertion delay | at most 3.5 ns at each corner | 3.98 ns at ss (3.41 before routing), 1.52 ns at ff | route-04, `make clock-report` |
| skew | at most 0.6 ns at each corner | 1.23 ns at ss (0.58 before routing), 0.44 ns at ff | route-04, `make clock-report` |
| clock-path slew (SDC 0.75 ns) | every tree pin | 0.849 ns at ss, 8 pins over; 0.388 ns at ff | route-04, `make clock-report` |
| SRAM capture hold | margin at least 0 at each corner | -0.008 ns at `u_c2` port 0 (ff), every other port passes | route-04, `make sram-hold` |
| starting utilization | 46% of the area free of macros and halos | 46.0% at the floorplan | route-03, 31f2b2c |
| outline | about 1.3:1, wider east-west | core 2,301.84 x 1,988.32 um, 1.16:1 | synth-02, 7553078 |
| routing on met1 to met4 | no overflow before detailed route | 102,322 overflow at global route; 454,506 violations after two detailed iterations; 87,056 DRC markers | route-04, signoff-03 |
| static IR drop | 3% per rail | 0.31% (5.54 mV) from the met5 strap ends | signoff-03, 7191cb7 |
| power on the sustained workload | (no target) | 147.3 mW at tt, SRAMs at 4 mW each | signoff-03, 7191cb7 |
| cells | about 38,000 | 70,589 (10 profiles) | synth-02, 7553078 |

## Closed and open

Closed: the documents in doc/ (Specification, Interface, Integration notes,
Design review); the reference model and the testbench (twelve runs, 100% of
lines and 99.3% of branches, mutants caught above the bars, coverage in CI);
the full-size RTL, which is frozen (below); constraints for `func` and
`shift`; the flow through every stage to GDS with the project's own hooks
for floorplan (partial blockages over every channel, the core edges
included), grid, scan, placement, the clock tree (root at the die centre, an
inverter trunk to the three macro columns, taps and 20-register leaves
placed by the hooks, balanced by measured arrival, each SRAM clock pin on a
buffer behind its capture registers' leaf) and routing; `make signoff` from
a clean checkout (route-03, commit 31f2b2c); the project's checks (scan
shift through all eight chains on the final netlist, the four-state run,
insertion delay, skew and clock-path slew, SRAM capture hold, the floorplan
and utilization check). In sign-off run signoff-03 these pass: lock, design,
bench, coverage, mutants, gatesim, size, equiv, structure, crossings,
placement, macros, grid, parasitics, corners, constrained, exceptions, sdc,
power, ir, rebuilt, goals (22 checks; verdict SIGNOFF OPEN).

Open, each with its figure in `signoff/pending`:

- Routing. At 46% utilization the channels cannot carry the wiring. The
  edge channel blockages halved the overflow (186,695 in route-02, 93,574 in
  route-03), but no outline change closes it: lower utilization spreads the
  logic and makes it worse, and 20 or 30 um halos stop at about 48,500
  (congestion-01, congestion-02). What remains sits in the centre tables
  (`u_profiles`, `u_cm_stage`, `u_trib_table` at 68 to 75% of their rows),
  so the next change is to their netlist, which the RTL freeze holds until
  a report asks for it. Detailed route stops after two iterations, so
  `routing`, `drc` (87,056 markers) and `lvs` fail, and the timing and
  electrical figures rest on detoured wires.
- Antennas: repair is left out because its reroute on the congested route
  did not end (route-02); 1,202 nets break the rule.
- Clock tree after routing: 3.98 ns insertion and 1.23 ns skew at ss against
  3.5 and 0.6 ns (3.41 and 0.58 ns before routing), 8 tree pins over the
  0.75 ns slew limit, 128 clock pins over sign-off's 150 ps at tt, and the
  SRAM capture hold of `u_c2` port 0 at -0.008 ns. The clock nets take the
  same detours as the signals.
- Setup at ss after routing (-3.10 ns, the profile read-back through the
  congested centre), hold after routing (scan paths, no repair after
  routing), slew and capacitance limits, and the `rtl` proof: synthesis
  replaced three registers (`u_ig1` and `u_ig3` `upd_addr[8]` by a constant,
  `cm_wr_ack` merged with the write state), and the random cycles that would
  stand in for the proof never form a command with a valid CRC.
- The debounce and robbed-bit cases 13 and 14 of the Design review, listed
  as before (`make signaling-cases`).
- The cell count is 1.86 times the estimate of about 38,000 (runs synth-01
  and synth-02). The sign-off limit file plans 76,000 cells, twice the
  specification's estimate.

## RTL freeze

The RTL is frozen at commit 7553078 (its last change), built with 10
translation profiles: 70,589 cells and 13,378 flip-flops after synthesis,
609,413 um2 synthesized and 693,120 um2 of standard cells after scan
replacement; the ten SRAMs with their 10 um halos take 3,069,313 um2; the 46%
rule sets the core at 2,301.84 x 1,988.32 um (die 2,312.88 x 1,999.20 um).
None of this pass's runs called for an RTL change. A later change needs a
reason from a report, a review or a failing test.

## Use

`signoff` (the installed sign-off command) is required; only its
`SIGNOFF PASS` is sign-off. The flow needs OpenROAD-flow-scripts in
`$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, Yosys, OpenROAD, Verilator,
Icarus Verilog and KLayout.

| command | does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage; the flow through global placement with its checks; the floorplan check and its bad input; `signoff --early`; prints `N passed, M failed` |
| `make signoff` | the flow to GDS, the hand-off views, `signoff run signoff/tsi.toml` into `build/signoff/tsi`, and the project's checks (scan shift, four-state run, clock report and SRAM capture hold with the hand-off SPEF, floorplan check, signaling cases), one PASS or FAIL line each; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | GDS, LEF, netlists with and without supplies, SDC of both modes, and Liberty and SPEF at ss, tt and ff into `build/handoff/` |
| `make bench` | lock, design and every bench run |
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route`, `finish` | the flow stages; each reruns when the content of its inputs or of its settings section changes |
| `make clock-report CLOCK_DB=... [CLOCK_SPEF=...]` | insertion delay, skew and clock-path slew at each corner and mode; `clock-report-bad` shows it failing on a database without a tree and on a clkbuf_1 in the tree |
| `make sram-hold CLOCK_DB=... [CLOCK_SPEF=...]` | the SRAM capture hold check of every read port; `sram-hold-bad` shows it failing on a late capture clock |
| `make scan-sim SCAN_DB=...` | traces the eight scan chains of a database and shifts a pattern through them in Icarus; `scan-sim-bad` shows it failing on a cut chain, a chain across clocks and a stuck enable |
| `make xcheck` | four-state Icarus run of the RTL: no control output unknown after both resets; `xcheck-bad` shows it failing |
| `make check-floorplan` | utilization after scan replacement, keep-outs, pin sides, macro orientation, chains and routing layers of a placed database |
| `make signaling-cases` | the two directed runs of the open signaling cases, which must fail as listed |
| `make place-timing`, `picture`, `routed-picture` | slow-corner paths of the placed database, and the placement and routed pictures |

`make ci` took 13 minutes from a clean clone at 3e82f07, with the function checks beside synthesis, floorplan
and global placement. Build results go to
`build/`. Figures in this file come from the runs named in `runs/`.
