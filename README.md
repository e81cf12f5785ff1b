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

**It is not signed off.** The first pass through every stage (run route-02)
reaches a routed database and GDS, but global routing overflows the channels
between the macros, so the layout has routing violations and the sign-off
run fails on them. Every miss is listed in `signoff/pending` with its figure.

![routed layout](doc/tsi_routed.png)

The picture, made by `make routed-picture` from the GDS of run route-02,
shows the top-level wiring (met1 magenta, met2 green, met3 blue, met4 orange)
and the cells as frames. The wires drawn across the ten SRAM macros are
detailed route's detours over blocked area, each a routing violation.

## Targets and results

Slow corner ss_100C_1v60 and fast corner ff_n40C_1v95, 5% derates, 0.4 ns
setup and 0.05 ns hold uncertainty. The SRAM has a typical-only view, so
every path through it is an estimate. The design is flat, so its flat timing
is the sign-off timing itself. Figures marked route-02 come from the
sign-off run signoff-01 on the routed database of commit caf3f6d (runs/).

| target | specification | measured | run, commit |
|---|---|---|---|
| core period 12.86 ns, setup | slack at least 0 at ss | -1.53 ns, 400 of 31,997 endpoints, TNS -280.7 ns (extracted, after a congested route) | signoff-01, caf3f6d |
| hold, 0.05 ns uncertainty | slack at least 0 at ss and ff | met in both modes at every corner, least +0.010 ns (shift, ff) | signoff-01, caf3f6d |
| port budgets | 5.1 ns lanes and markers, 9.0 ns configuration | in the SDC, `sdc` and `constrained` pass | signoff-01, caf3f6d |
| channels per frame | 4,096 | 4,096 | bench `+test=workload`, signoff-01 |
| strobe to byte, no contention | at most 6 cycles | 6 | bench `+test=workload`, signoff-01 |
| insertion delay | at most 3.5 ns at each corner | 4.72 ns at ss, 1.82 ns at ff (routed) | route-02, `make clock-report` |
| skew | at most 0.6 ns at each corner | 1.34 ns at ss, 0.54 ns at ff (routed) | route-02, `make clock-report` |
| clock-path slew (SDC 0.75 ns) | every tree pin | 1.40 ns at `u_c0/clk0` at ss, 59 pins over; 0.65 ns at ff | route-02, `make clock-report` |
| SRAM capture hold | margin at least 0 at each corner | every port of the ten macros passes (routed) | route-02, `make sram-hold` |
| starting utilization | 46% of the area free of macros and halos | 46.0% at the floorplan | place-05, 7357cf8 |
| outline | about 1.3:1, wider east-west | core 2,301.84 x 1,988.32 um, 1.16:1 | synth-02, 7553078 |
| routing on met1 to met4 | no overflow before detailed route | 186,695 overflow at global route; 587,239 violations after two detailed iterations | route-02 |
| static IR drop | 3% per rail | 0.24% (4.36 mV) from the met5 strap ends, on a copy of the routed database with the 14 trunk inverters' supplies tied; sign-off's own run could not count them | signoff-01, caf3f6d |
| power on the sustained workload | (no target) | 139.9 mW at tt, SRAMs at 4 mW each | signoff-01, caf3f6d |
| cells | about 38,000 | 70,589 (10 profiles) | synth-02, 7553078 |

## Closed and open

Closed: the documents in doc/ (Specification, Interface, Integration notes,
Design review); the reference model and the testbench (twelve runs, 100% of
lines and 99.3% of branches, mutants caught above the bars, coverage in CI);
the full-size RTL, which is frozen (below); constraints for `func` and
`shift`; the flow through every stage to GDS with the project's own hooks
for floorplan, grid, scan, placement, the clock tree of the plan (root at
the die centre, a trunk to the three macro columns, subtrees below eleven
taps, SRAM clock pins on leaves chosen against their capture registers) and
routing; the project's checks (scan shift through all eight chains on the
final netlist, the four-state run, insertion delay, skew and clock-path
slew, SRAM capture hold, the floorplan and utilization check). In sign-off
run signoff-01 these pass: lock, design, bench, coverage, mutants, gatesim,
size, equiv, structure, crossings, placement, macros, parasitics, corners,
constrained, exceptions, sdc, power, rebuilt, goals (20 checks; verdict
SIGNOFF FAIL).

Open, each with its figure in `signoff/pending`:

- Routing. The channels between the macros cannot carry the wiring at 46%
  utilization (route-01, congestion-01): global route ends with 186,695
  overflow (met1 113%, met2 111%), and detailed route, stopped after two
  iterations, leaves 587,239 violations, so `routing`, `drc` (160,536
  markers) and `lvs` fail and the timing and electrical figures rest on
  detoured wires. Blockages
  over the edge channels halve the overflow at the same outline
  (`flow/edge_channels.tcl`, measured in congestion-01, not yet in the
  flow); with 20 um halos and 8 profiles it falls to 27,500. The floorplan
  needs a further change before the block can route.
- Antennas: repair was left out of this pass because its reroute on the
  congested route did not end (route-02); 1,436 nets break the rule.
- Clock tree at the slow corner: 4.72 ns insertion and 1.34 ns skew against
  3.5 and 0.6 ns, and 59 pins over the 0.75 ns slew limit; sign-off's own
  clock slew bar (150 ps at the typical corner) is missed on 5,401 of 13,182
  pins. The fast corner meets all three of the project's limits.
- Setup at ss after routing (-1.53 ns), slew and capacitance limits, and the
  `rtl` proof: synthesis replaced three registers (`u_ig1` and `u_ig3`
  `upd_addr[8]` by a constant, `cm_wr_ack` merged with the write state), and
  the random cycles that would stand in for the proof never form a command
  with a valid CRC.
- Supply ties of the 14 clock trunk inverters (`grid`, and through it
  `ir`): the hook that made them left them off the supply nets. It is fixed
  in the flow (commit a08ad07); the routed database predates the fix.
- In `shift`, the reset bound ran to the outputs and left -10.09 ns from
  `mrst_n` to `cfg_in_ready` in signoff-01; a path from a reset to an output
  now gets the shift period, and the timing checks run again on the same
  database pass but for the functional setup miss.
- `make signoff` has run here item by item on the route-02 build, not yet
  in one pass from a clean checkout (about four hours).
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

`make ci` took 12 minutes from a clean clone at bf42e7e, with the function
checks beside synthesis, floorplan and global placement. Build results go to
`build/`. Figures in this file come from the runs named in `runs/`.
