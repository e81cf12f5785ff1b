route-10: the stages after global route on release 1.1's route
==============================================================

The stages after global route were rebuilt for a route without overflow
(Closure order): the clock trunk and tap nets are detail-routed alone
before the signal nets, detailed route runs to convergence, antennas are
repaired after global and detailed route, and the repair stage on the
routed database keeps the detailed router's minimum-area patches. One
setting, ``TSI_CONGESTED_ROUTE`` in flow/config.mk, holds all of this back
while global route overflows, and is set to 0 once it does not.

No route without overflow exists yet, so the mechanics of commits 8d96a2b
and e7bb46e were run on a copy of route-09's global route (release 1.1,
37,333 overflow) in a variant of the build folder
(``FLOW_VARIANT=route10``), with the flow's own detailed route and fill
steps called directly, 5 threads for detailed route and 6 for the repair.
Two settings differ from the congested defaults: the clock_trunk rule was
set on the global-routed database by flow/clock_routing.tcl (491 trunk and
tap nets, whose guides come from the route without the rule), and the
repair stage was switched on with its detailed route stopped after
iteration 0 and one antenna round (``TSI_ROUTE_REPAIR=1
TSI_REPAIR_ANTENNA_ROUNDS=1 DETAILED_ROUTE_ARGS="-droute_end_iter 0
-verbose 1"``). The main detailed route kept the congested setting of two
iterations.

Clock trunk first
-----------------

OpenROAD has no command that routes a subset of nets in detail. Global
route can route a subset (``set_nets_to_route``), but only in place of the
full route, and it gives no priority other than to timing-critical nets
(``-critical_nets_percentage``). Detailed route takes only nets that have
guides, and it gives clock nets a higher priority within each region but
routes them in the same pass as the signals. The detailed-route hook
therefore sets the guides of every other net aside (883,284 guides on
65,001 nets), routes the nets on the clock_trunk rule alone, and puts the
guides back. The full route that follows finds those wires as existing
routing, which its first three iterations keep while they add the missing
nets::

   clock trunk route: 491 nets, guides of 65001 other nets set aside
   [INFO DRT-0199]   Number of violations = 2348.
   [INFO DRT-0199]   Number of violations = 122.
   detailed route 1: 65 iterations, 122 violations, 2961 s
   clock trunk route: 491 nets routed, 883284 guides put back
   [INFO DRT-0199]   Number of violations = 148225.
   [INFO DRT-0199]   Number of violations = 86768.
   detailed route 2: 2 iterations, 86768 violations, 5643 s

The trunk and tap nets have 80,895 um of wire and 6,593 vias after their own
route and the same in the routed database, so the full route left them as
they were. Their route did not converge here: all 122 remaining violations
are met1 and met2 shorts with the obstructions of u_c2, u_s1, u_c1 and u_d2
on 7 nets, every one of which has global-route guides inside a macro
outline (21 of the 491 nets have such guides). The congested route lays
nets across the SRAMs, and on a route without overflow their guides are
expected to stay in the channels. The trunk route ran for its full 65
iterations (the router's limit of 64 after iteration 0) and took 49
minutes, 6 of them in pin access, which the full route then repeats.

Iterations and time
-------------------

Detailed route has no ``-droute_end_iter`` once the switch is 0. The router
then stops after the first iteration without a violation or at its limit
of 64 iterations, as the trunk route above did. The hook wraps the command
and prints one line for every call in the stage, the antenna rounds
included (``detailed route N: ... iterations, ... violations, ... s``); the
router's own DRT-0195 and DRT-0199 lines and the flow's ``Took`` line give
each iteration.

Antennas
--------

With the switch at 0, the hook after global route places diodes in five
rounds with a 30% margin, where a reroute is cheap, and the flow's own loop
after detailed route adds diodes for what remains, up to three rounds, each
followed by an incremental detailed route in the same session. The repair
stage checks again after it routes its changed nets and adds diodes in up
to three rounds. On this database the check after detailed route found
1,026 nets (route-09: 1,079). The global-route rounds and the flow's loop
were not run here; the repair stage's round ran (below).

Repair on the routed database
-----------------------------

The stage (flow/route_repair.tcl, ahead of the fill) now extracts in a
process of its own (flow/extract.tcl, also used by the ECO), reads back the
SPEF, and writes its database ``5_3_0_repair.odb`` before that database is
extracted again. Hold, slew and capacitance are repaired at both corners
with the flow's constraints, which leave ``scan_en`` free so that the shift
paths are repaired too. Before and after the repair, each mode is timed at
each corner in a session of its own with sign-off's constraints
(constraints/tsi_func.sdc and constraints/tsi_shift.sdc).

The stage's figures, each mode and corner from its own session (worst
slack with the endpoints below zero), the slew and capacitance counts at
both corners with the flow's constraints::

   route timing routed func slow: setup -4.538 ns (3007 endpoints below 0), hold -0.410 ns (21 endpoints below 0)
   route timing routed shift fast: setup 8.933 ns (0 endpoints below 0), hold -0.578 ns (201 endpoints below 0)
   [INFO RSZ-0039] Resized 1279 instances.
   [INFO RSZ-0038] Inserted 127 buffers in 1489 nets.
   [INFO RSZ-0032] Inserted 229 hold buffers.
   route repair: 1635 cells changed, 4078 nets routed again
   [INFO GRT-0015] Inserted 2283 diodes.
   route timing repaired func slow: setup -3.209 ns (2897 endpoints below 0), hold 0.327 ns (0 endpoints below 0)
   route timing repaired shift fast: setup 8.908 ns (0 endpoints below 0), hold -0.106 ns (5 endpoints below 0)

.. list-table::
   :header-rows: 1

   * - figure
     - routed (5_2_route)
     - repaired (5_3_0_repair)
   * - setup at ss, func
     - -4.538 ns (3,007)
     - -3.209 ns (2,897)
   * - hold at ss, func and shift
     - -0.410 ns (21)
     - +0.327 ns (0)
   * - hold at ff, func and shift
     - -0.578 ns (201)
     - -0.106 ns (5)
   * - pins over the slew limit
     - 5,747
     - 1,491
   * - pins over the capacitance limit
     - 101
     - 71
   * - nets over the antenna ratio
     - 1,026
     - 126 (981 before the diodes)
   * - detailed-route violations
     - 86,768
     - 329,351
   * - patch rectangles in the written database
     - 9,709 on 5,551 nets
     - 11,417 on 6,220 nets

Both modes give the same hold at each corner, and their worst paths are
the same scan paths of the pending table (``u_cm_stage/blocker[68]`` SCD
before, ``u_cm_stage/data[39][12]`` SCD after). The resizer judged hold
with the extracted wires of the routed nets and wire-load estimates for its
own (EST-0027) and ended at +0.050 ns; once its nets were routed, five scan
paths are 0.106 ns short at ff. Setup was not repaired; its gain comes from
the slew repair on the detoured nets.

The patch counts come from separate processes reading each written file
(the extraction's own count, and a count of the filled ``5_3_fillcell.odb``,
also 11,417 on 6,220 nets). The repaired database holds more patches than
the routed one because its rerouted nets got new ones. Extracting that
database in the same session, as the stage did before, leaves none::

   before extraction: 11417 6220
   after extraction in the same session: 0 0

Between the two databases, 6,930 nets have other wires. 2,687 of them are
on no new, resized or diode cell, and were taken up by the incremental
global routes. The detailed-route violations rose because the changed nets
were routed in iteration 0 only, which keeps every existing wire, so
their crossings with the congested wiring stay; the later iterations that
rip up and repair were cut off by the limit. The stage took 4,708 s with 6 threads: 222 s
to the end of the repair, 39 minutes for the changed nets' route, 32 for
the antenna round, and about two minutes for each extraction and its four
timing sessions.

The figures are from the fourth run of the stage, after two starts that
stopped on faults in the new script. In the first, a resized FIRM port
register overlapped its neighbours and legalization stopped (DPL-0033, as
in the ECO), so changed FIRM cells now move in the legalization and are
FIRM again after it. In the second, ``pin_access`` ahead of the incremental
global route gave every instance new access points, and that route then
took every net as changed: a session on the same database counted 516 nets
without wires before it and 63,897 after it. Detailed route therefore
rerouted the whole design in its first iteration (38,230 nets changed their
wires, 33,929 of them on no changed cell). The same call stood in the stage
when route-05's repair started a full pass over every net. It was removed,
and the ECO never had it. In the third, the diodes' own incremental global
route marked congested guides, and the detailed route after it stopped with
``[ERROR DRT-0352] Input route guides are congested``. The antenna repair
now gets ``-allow_congestion`` whenever the stage's global route does.

Not run or not shown
--------------------

- No route without overflow was available, so nothing here shows the
  stages converging: the trunk route, the uncapped detailed route and the
  flow's antenna loop after detailed route wait for it.
- Global route with the switch at 0 (the rule set before it, five antenna
  rounds in its hook, no ``-allow_congestion``) was not run.
- The steps were called in a variant of the build folder, not through
  ``make detail-route route``, and neither GDS nor sign-off was made.
- The stage runs one repair round. The five hold misses at ff that its own
  reroute left would need a second round, which was not tried.
- The ECO now calls flow/extract.tcl in place of its own copy and takes its
  detailed-route limit from the switch; it was not run again.
