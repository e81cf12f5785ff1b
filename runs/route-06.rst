route-06: the release run's flow
================================

``make signoff`` from a clean checkout of commit 3e1388c (run signoff-05)
built the base revision from an empty build folder with 8 threads. The
netlist differs from route-05's in the profile register read, which now
takes its word from the lookup's registers (commit 8dde30b), and in the
pending table's blocker indices, now a packed array so that synthesis keeps
their entry names (commit 47d4010). Settings are route-05's: the 46%
outline with channels from measured demand, routability- and timing-driven
placement at a requested density of 0.60, the hooks' clock tree, thirty
congestion iterations of global route, detailed route stopped after two
iterations, no repair after routing.

Floorplan (``outline.txt``)::

   synthesized cell area um2        549587
   cell area after scan um2         632168
   channel share of demand          0.9383
   row channels um                  51.7 56.5 52.7 50.4 47.9
   column channels um               60.5 65.2 57.7 60.5
   core width um                    2294.02
   core height um                   1933.92
   utilization of free area pct     46.2

Stage times: synthesis 1 minute, floorplan 1, global placement 8, timing
repair 22 (single-threaded), detailed placement 2, clock tree 4, global
route 18, detailed route 60, finishing 4.

Clock tree before routing (``make clock-report`` on ``4_cts.odb``, placement
parasitics)::

   FAIL slow func clk insertion 3.525 ns, limit 3.50, 12858 pins, latest u_profiles/g_profile[5].g_word[8].word_q[1]$_DFF_P_/CLK
   FAIL slow func clk skew 0.657 ns, limit 0.60, earliest u_sig1/queue[10][19]$_DFFE_PP_/CLK at 2.868
   PASS fast func clk insertion 1.449 ns, limit 3.50, 12858 pins, latest u_c1/u_macro/clk0

Setup after the tree and the hook's repair, placement parasitics: -1.336 ns
(route-05: -2.63 ns on the profile read, which is gone). The worst path now
ends at the profile lookup's registers
(``u_profiles/lookup_tables[10]``), through the eight-way profile and
three-way destination selection that fills the lower centre slot.

Global route after the tree, with pin access::

   met1            224190        192021           85.65%            12 /  1 / 18764
   met2            257362        248246           96.46%             1 / 11 / 26765
   met3            285506        221048           77.42%            12 /  1 / 12147
   met4            175789        121302           69.00%             2 /  7 / 7942
   Total           942847        782617           83.01%            27 / 20 / 65618

65,618 against route-05's 95,607 (-31%). The two changes to the netlist are
small in cells, so most of the gain is taken to come from placement: the
profile read path of -2.63 ns no longer drives timing-driven placement and
repair in the lower centre slot. The run does not separate the two. Of the
30,532 overflow that the congestion report lists, 56% lies over the SRAMs
(wires that cross a macro), 33% in the two centre slots and 12% in the
channels.

Detailed route, two iterations::

   [INFO DRT-0199]   Number of violations = 317836.
   [INFO DRT-0199]   Number of violations = 269087.

(route-05: 556,711 and 434,083.) The flow's own final report, on its
extracted parasitics, gives a worst setup slack of -40.42 ns, from the
pipeline's registered multiframe position (``u_pipe/s1_mfp[1]``) through
the free-cycle decision and the profile selection to
``u_profiles/lookup_tables[4]``, on the detoured wires of the lower centre
slot; sign-off's figures are in signoff-05.

Not run: repair after routing (switched off), antenna repair. The layout
picture in the README is this run's GDS.
