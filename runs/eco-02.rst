eco-02: the ECO revision of the release run
===========================================

``make eco`` inside the release run (signoff-05, clean checkout of
3e1388c), on a copy of route-06's final database, with 4 threads. Detailed
route of the changed nets stops after its second iteration, as the base's
does on its overflowing route (the default since 8ee8ccf). 27 minutes, then
the flow's report and GDS steps.

The script's steps::

   eco: 26 s: 50 pins and their buffers moved north
   eco: 27 s: 152 instances and 129 nets free, the rest held
   eco: 43 s: 60 instances legalized
   eco: 720 s: detailed route of 116 nets
   eco: 1541 s: detailed route of 141 nets
   eco: 1616 s: post-route repair: 24 more instances changed
   eco changes: 25 added, 20 resized, 56 moved

The count (``make eco-count`` from sign-off's frozen figures)::

   PASS eco count: 101 instances added, resized or moved (0.16%), limit 1946

The 86 paths of egress lanes 2 and 3 at ss with the ECO's constraints
(7.0 ns out, 6.4 ns in, 5.1 ns for the strobe inputs), worst slack:

.. list-table::
   :header-rows: 1

   * - step
     - setup (ns)
     - hold (ns)
   * - base, before the move
     - 3.922
     - 0.538
   * - pins moved north
     - 3.766
     - 0.657
   * - routed
     - 0.674
     - 0.366
   * - after the post-route repair
     - 1.047
     - 0.981

Sign-off of the revision (signoff-05): ``frozen`` 7 of 7, ``equiv`` and
``rtl`` pass, so the clock tree, macros, outline, other pins and logic are
the base's. Every other miss is the base's (the profile lookup at -43.13 ns
setup, hold -3.11 ns at ss and -1.03 ns at ff, the overflowing route), plus
4,742 met3 minimum-area violations (DRC m3.6: 4,527) that the base does not
have. They lie on nets of the centre slots that the ECO did not change
(``apply_valid``, ``boundary``, ``byp_entry[15]`` among them); the ECO's
detailed route, stopped after two iterations, is the likely source, but the
cause was not diagnosed. The ECO's
clock report read the flow's single SPEF (7.03 ns insertion, 3.99 ns skew
at ss) while the base's read the hand-off SPEF by corner (7.39 and 4.21),
so the two differ although the tree is the same.
Read after the run with the revision's own hand-off SPEF of each corner,
``make clock-report`` gives 7.391 ns insertion and 4.210 ns skew at ss and
2.525 and 1.307 ns at ff, and ``make sram-hold`` -0.337 ns at ss, the
base's figures to the picosecond; ``make signoff`` reads them that way since
the release.
