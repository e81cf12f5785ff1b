# tsi

`tsi` is a 4,096-channel DS0 time-slot interchange with signaling conversion,
the switch core of a 168-DS1/128-E1 digital access cross-connect. Four ingress
lanes from the framers are written into a two-page data buffer, and four
egress lanes to the mappers are served one output channel per cycle of the
77.76 MHz core clock, with mu-law/A-law conversion and robbed-bit or TS16
signaling translated between SF, ESF and CAS and reinserted at the
destination's multiframe phase. It is built on sky130hd with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros and OpenROAD-flow-scripts with the
project's own floorplan, grid, scan and placement hooks.

![placed layout](doc/tsi_placed.png)

The picture, made by `make picture`, is the placed database of run `place-03` (macros blue,
flip-flops and clock gates red, other cells green).

## Targets and results

Slow corner ss_100C_1v60 with 5% derates and 0.4 ns setup uncertainty. Clocks
are ideal until the clock tree is built, and the SRAM figures rest on its
typical-only view, so every timing figure here is an estimate before
sign-off. The design is flat, so its flat timing is the sign-off timing
itself.

| target | specification | measured | run, commit |
|---|---|---|---|
| core period | 12.86 ns | worst setup slack +0.40 ns, TNS 0, after detailed placement | place-03, 7553078 |
| placement bar (5% of the period) | WNS at least -0.64 ns | met, +0.40 ns | place-03, 7553078 |
| channels per frame | 4,096 | 4,096 | bench `+test=workload`, c3e8b83 |
| strobe to byte, no contention | at most 6 cycles | 6 | bench `+test=workload`, c3e8b83 |
| starting utilization | 46% of the area free of macros and halos | 46.0% at the floorplan | synth-02, 7553078 |
| outline | about 1.3:1 | core 2,301.84 x 1,988.32 um, 1.16:1 | synth-02, 7553078 |
| cells | about 38,000 | 70,589 (10 profiles) | synth-02, 7553078 |
| insertion delay, skew | 3.5 ns, 0.6 ns | 5.20 ns and 2.13 ns at ss on the first tree, missed | cts-01, e7ea91f |
| static IR drop | 3% per rail | not run yet | |
| port budgets | 5.1 ns (40%), 9.0 ns (45% of mclk) | in the SDC; `signoff --early` passes on the placed database | place-03, 7553078 |

## Closed and open

Closed: the documents in doc/ (Specification, Interface, Integration notes
and the Design review table); the
reference model and the testbench (twelve runs in about 20 s, 100% of lines
and 99.3% of branches, mutants 27 of 30 and 19 of 20); the full-size RTL;
constraints for the modes `func` and `shift`; the flow through detailed
placement, which meets the period at the slow corner with ideal clocks.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- The clock tree: a first run (cts-01) misses the insertion delay (5.20 ns
  at ss against 3.5) and the skew (2.13 ns against 0.6), since the plan's
  trunk and the buffered subtrees under the clock gates are not built yet.
  The flow SDC also times `scan_en` and `scan_mode` against the functional
  clock, which cts-01 shows as -10.72 ns of setup; with `scan_en` held the
  slow-corner WNS after the tree is +0.10 ns.
- Routing, GDS, and every sign-off check that needs them
  (slack with parasitics, clocks, power, IR drop, DRC, LVS, gate-level
  simulation, equivalence, crossings on the final netlist).
- The cell count is 1.86 times the estimate of about 38,000; see
  the synthesis records synth-01 and synth-02 in runs/. The sign-off limit file plans
  76,000 cells, twice the specification's estimate.
- The debounce rule can take a code that the source sent in only one
  multiframe, and egress can build one robbed-bit code from two states read
  six frames apart (Design review, cases 13 and 14). Both need storage that
  the signaling macros don't have. `make signaling-cases` drives both
  sequences and fails on them, and both stand in `signoff/pending`.
- The SRAM capture hold check (case 12) waits for the clock tree.
- Three mutants survive: a TS16 second read taken through the other port of
  the same macro (same data, one more port-0 cycle), a marker register
  without reset that no output can see, and a CRC shift while
  `cfg_out_valid` is low. The run that catches the pending-table mutants
  (`+test=pending`) relies on the order in which the table takes entries,
  so an RTL change there can leave it passing without catching them.

## Use

`signoff` (the installed sign-off command) is required; only its
`SIGNOFF PASS` is sign-off. The flow needs OpenROAD-flow-scripts in
`$FLOW_HOME`, the sky130A kit in `$PDK_ROOT`, Yosys, OpenROAD, Verilator and
KLayout.

| command | does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants; the flow through global placement with its checks; the floorplan check and its bad input; `signoff --early` |
| `make bench` | lock, design and every bench run |
| `make synth`, `floorplan`, `global-place`, `place` | the flow stages; each reruns when the content of its inputs changes |
| `make place-timing` | slow-corner paths of the placed database |
| `make picture` | the placement picture |
| `make signaling-cases` | the two directed runs of the open signaling cases, which must fail as listed |
| `make scan-sim SCAN_DB=...` | traces the eight scan chains of a database and shifts a pattern through them in Icarus; `scan-sim-bad` shows it failing on a cut chain, a chain across clocks and a stuck enable |
| `make cts`, `make clock-report CLOCK_DB=...` | the clock tree stage, and insertion delay and skew at each corner and mode against 3.5 and 0.6 ns; `clock-report-bad` shows it failing on a database without a tree |
| `make xcheck` | four-state Icarus run of the RTL: no control output unknown after both resets; `xcheck-bad` shows it failing |

`make ci` took 18 minutes from a clean clone at d7f4f22, with the function
checks (6 minutes, mutants included) beside synthesis, floorplan and global
placement. Build results go to `build/`. Figures in this file come from the runs named
in `runs/`.
