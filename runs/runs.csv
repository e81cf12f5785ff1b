run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,note
synth-01,before 08eae4c,synthesis,,,,,,794432,16 profiles; 91280 cells
place-01,before 08eae4c,global placement,-4.28,-9701.48,,,,794432,16 profiles; detailed placement stopped on DPL-0036
synth-02,7553078,synthesis,,,,,,609413,10 profiles; 70589 cells
place-02,08eae4c,detailed placement,0.46,0,0.20,,,784000,8 profiles; utilization 42.9% failed the floorplan check
place-03,7553078,global placement,-1.15,-5.58,,,,693120,10 profiles; after scan replacement
place-03,7553078,detailed placement,0.40,0,,,,863534,10 profiles; ss_100C_1v60 ideal clocks; area with taps and repair buffers
cts-01,e7ea91f,clock tree,-10.72,-21454.85,0.047,,,,clk insertion 5.20 ns and skew 2.13 ns at ss (limits 3.5 and 0.6); setup set by scan_en in the flow SDC; +0.10 ns with scan_en held
place-04,21c748d,detailed placement,-0.62,-1.24,,,,,flow SDC with a scan_en multicycle; ss_100C_1v60 ideal clocks; worst u_arb/iss_trib to u_pipe/lookup_type
cts-02,75036fb,clock tree,-17.44,,0.048,,,,tree of cts-01 on place-04; scan_en to mclk flops under the crossing bound; clk insertion 4.66 ns and skew 1.60 ns at ss
place-05,7357cf8,detailed placement,-0.62,-1.24,,,,,place-04 again with scan_en bounded by set_max_delay; the database is identical to place-04
cts-03,467d43d,clock tree,0.047,0,0.052,,,,plan's trunk; u_c0/clk0 on an mclk leaf (SRAM hold check: 32 bits reach no capture register)
cts-04,007f634,clock tree,0.047,0,0.052,,,,clk insertion 4.10 ns and skew 1.13 ns at ss (1.84 and 0.57 at ff); clock slew 0.94 ns at u_c0/clk0; SRAM hold least +0.007 ns
route-01,e7ea91f,global route,,,,216784,,,cts-01 database; layer adjustments 0.45/0.35/0.1/0.1; 162064 with 0.2 flat
route-02,caf3f6d,global route,,,,186695,,,cts-04 database; met1 113% met2 111%; antenna repair left out (1738 net violations)
route-02,caf3f6d,detailed route,-1.53,-280.7,0.01,186695,587239,,two iterations; ss setup and worst hold (shift at ff) from signoff-01 with extracted parasitics
signoff-01,caf3f6d,sign-off,-1.53,-280.7,0.01,186695,587239,,SIGNOFF FAIL; 19 checks pass; grid ir antenna routing electrical slack clocks rtl lvs drc open; IR 0.24% with the trunk supplies tied
route-03,31f2b2c,global route,,,,93574,,,make signoff from a clean checkout; edge channel blockages; met1 91% met2 92%; cts-04 tree (0.056 setup and 0.050 hold after its repair)
route-03,31f2b2c,detailed route,-2.70,-304.6,-0.091,93574,373629,,two iterations; timing from signoff-02 with extracted parasitics
signoff-02,31f2b2c,sign-off,-2.70,-304.6,-0.091,93574,75689,,make signoff from a clean checkout; SIGNOFF FAIL; 20 checks pass; grid and ir pass but kept stale pending rows; sram-hold -0.168 ns; clk 4.76/1.34 ns at ss
cts-05,7191cb7,clock tree,-0.064,-0.064,0.037,,,,hooks place every clk buffer; route-03 placement; clk insertion 3.406 ns and skew 0.575 ns at ss (1.440 and 0.250 at ff); 0 clock pins over 150 ps at tt
congestion-02,31f2b2c,global route,,,,73954,,,control at 46%; 40% gives 104037 and 30 um halos 48454 at i10; no outline reaches zero
route-04,7191cb7,global route,,,,102322,,,cts-05 tree on route-03's placement; met1 91% met2 92%
route-04,7191cb7,detailed route,-3.10,-335.1,-0.153,102322,454506,,two iterations; timing from signoff-03 with extracted parasitics
signoff-03,7191cb7,sign-off,-3.10,-335.1,-0.153,102322,87056,,SIGNOFF OPEN; 22 checks pass; clk 3.98/1.23 ns at ss after routing; 128 clock pins over 150 ps at tt; sram-hold -0.008 ns
synth-03,88e71f8,synthesis,,,,,,543619,8 profiles; 56101 cells; tables restructured; registers keep their names
synth-04,1a2723f,synthesis,,,,,,526291,pending table rebuilt (gated storage words, one-cycle search, apply by half, narrow C port 0); 56465 cells; u_cm_stage 15918 cells
route-05,ab2f96f,global route,-2.63,-36.9,-0.014,95607,,,after the tree with placement parasitics; clk 3.675/0.808 ns at ss before routing; met2 at 103%
route-05,ab2f96f,detailed route,-19.49,-1285.1,-3.566,95607,434083,,two iterations; timing extracted in the repair stage before it stopped on GRT-0029
congestion-03,88e71f8,global route,,,,41523,,,probe at 46% without pin access; 32679 with layer adjustment 0.2; 33190 at 42% (die 4.613 mm2)
signoff-04,ab2f96f,sign-off,-21.01,,-3.887,95607,89318,762481,SIGNOFF FAIL (gatesim; ir on stale sources, passes after make power-sources); 20 checks pass; clk 7.97/4.95 ns at ss after routing; power 148.8 mW
eco-01,ab2f96f,ECO,2.305,,0.947,,,,route-05 base; lanes 2 and 3 north; 29 added 23 resized 53 moved = 105 (0.16%) against 1953; slack of the moved paths only
congestion-04,3e1388c,global placement,,,,24979,,632168,probe of the release run's placement (nets over 1000 pins left out); 36675 at density 0.70 without inflation; 34986 with gated storage words (597648 um2 after scan)
route-06,3e1388c,global route,-1.336,-6.03,0.005,65618,,632168,release run; after the tree with placement parasitics; clk 3.525/0.657 ns at ss before routing; met2 at 96%
route-06,3e1388c,detailed route,,,,65618,269087,,two iterations (317836 after the first)
signoff-05,3e1388c,sign-off,-43.16,,-3.175,65618,62384,746046,release run of make signoff from a clean checkout; tsi SIGNOFF FAIL only on stale gatesim/rtl rows (removed); 21 checks pass; clk 7.39/4.21 ns at ss after routing; power 148.2 mW
eco-02,3e1388c,ECO,1.047,,0.981,,66468,746312,release run; 25 added 20 resized 56 moved = 101 (0.16%) against 1946; tsi_eco SIGNOFF FAIL with every miss listed; slack of the moved paths, design -43.13/-3.11 ns
congestion-05,18dd827,global placement,,,,44045,,625031,band attempt 1 on the release 1.0 netlist: routability step packed the west band to 85-93%; probe; HPWL 3079 mm
congestion-05,18dd827,global placement,,,,29033,,625031,band attempt 2: even density 0.58 with layer capacities at placement (probe; 31205 without routability step; 30888 held to 0.62)
congestion-05,2a52f09,global route,0.067,,0.051,35625,,625031,band attempt 2 in the flow after the tree (placement parasitics); grid route-06 65618; wire 7333 mm against 7673; clk 3.296/0.627 ns at ss before routing
congestion-05,61cfdfd + channel table,global route,,,,42386,,622691,band attempt 3: channels from the measured cut demand; band 467.9 um against 495.1; worse than route-07's 37005
route-07,dd2d075,global route,0.097,0.0,0.049,37333,,622691,band floorplan with the RTL of 61cfdfd; after the tree with placement parasitics; clk 3.332/0.590 ns at ss before routing; met2 at 92%
route-07,dd2d075,detailed route,,,,37333,87922,,two iterations (131236 after the first)
signoff-06,dd2d075,sign-off,-5.33,,-0.876,37333,39296,742486,make signoff in route-07's build; tsi SIGNOFF FAIL: 21 pass; ir and rebuilt on the stale feed-point file (ir 1.65% on the regenerated one); clk 4.728/1.745 ns at ss after routing; power 145.7 mW
eco-04,9c9d4f7,eco script,,,,,,,route-07's base: extraction in a process of its own keeps 9875 patch rectangles (eco-03: 0); post-route repair reroutes 47 nets; moved lanes +1.601/+0.502 ns at ss
route-08,a3a6b6a,global route,-3.62,-2141.55,,37333,,622691,band floorplan with straps on the supply bars; global route parasitics (route-07 identical: 37333 overflow and 7364 mm)
route-08,a3a6b6a,detailed route,,,,37333,88018,,two iterations (131167 after the first)
signoff-07,a3a6b6a,sign-off,-5.37,,-0.889,37333,40471,742486,make signoff from a clean checkout with --record; tsi SIGNOFF OPEN 22 pass; 2440 via4 markers of the supply-bar via copies; IR 1.58%; clk 4.753/1.758 ns at ss after routing
eco-05,9c9d4f7,eco,-5.51,,-0.929,,43971,743726,in signoff-07; 186 instances (0.29%); moved lanes +1.46 ns at ss; no minimum-area violation; tsi_eco SIGNOFF OPEN 23 pass
route-09,f9992d8,detailed route,,,,37333,88105,,release 1.1; global route as route-08; two iterations (131124 after the first)
signoff-08,f9992d8,sign-off,-5.37,,-0.889,37333,38031,742486,release 1.1: make signoff from a clean checkout; tsi SIGNOFF OPEN 23 pass with record; no DRC marker on the power grid; IR 1.59%; clk 4.753/1.757 ns at ss after routing
eco-06,f9992d8,eco,-5.54,,-0.934,,40739,743721,in signoff-08; 185 instances (0.29%); moved lanes +1.43 ns at ss; tsi_eco SIGNOFF OPEN 24 pass with record
route-10,e7bb46e,repair after routing,-3.209,-3630.07,-0.106,37333,329351,,route-09 global route with the trunk rule set on it; trunk route 491 nets 65 iterations 122 violations; detailed route two iterations (148225 after the first); repair with its route stopped after iteration 0 and one antenna round; 11417 patch rectangles kept (9709 before)
grid-01,c42fb0c,global route,-3.24,-1610.18,,27684,,622691,met4 pairs from the IR budget (470 um in the band and one in each channel) and the north row's met5 straps at their own offset; 46.0% at the floorplan; global route parasitics; the clock rule held back after GRT-0273 took it off 104 of 548 nets in 8 rounds (stopped after 2 h 8 min); IR 1.48% VDD and 1.47% VSS by analyze_power_grid stand-in; met2 at 88.7%; clk 3.357/0.559 ns at ss before routing
synth-05,5e97b06,synthesis,,,,,,535336,pending table in eight tsi_cm_group modules with two-level picks and gathers; 60162 cells; u_cm_stage 19708 cells and 2859 flip-flops
table-01,e8b7027,global route,,,,85618,,526291,flat rebuilt pending table: u_cm_stage 1166.8 mm placed and 1378 of 1551 nets across the densest cut (release 1.1: 979.2 mm and 1111 of 1359); GRT after the tree with the release 1.1 grid at 45.6%
table-01,2f87b5b,global placement,,,,,,535336,pending table in eight groups: u_cm_stage 881.4 mm placed and 708 of 1116 nets across the densest cut; regions for the groups stop global placement (GPL-0304)
route-11,0f3edbc,global route,,,,17787,,535336,grouped table with the grid and outline of grid-01 at 46.0%; clock rule off (GRT-0273 rounds); 80% of the overflow over the macros from nets leaving the channels
route-12,9c4b819,global route,,,,42407,,535336,band cells moved to the channel mouths before each legalization: placed HPWL 3208 to 3333 mm and legalization put 965 back; reverted
route-13,00ecab8 + channel blockages at 10%,global route,,,,18119,,535336,412 band cells in the channels after global placement (route-11: 1657); overflow 17787 to 18119; not kept
route-14,8fa8c03,global route,,,,18284,,535336,repair buffers and cells over the macros moved to the channel beside or the band above by their nets before each legalization (786 + 281 cells); nets across a macro of their row 248 to 185; overflow 17787 to 18284 (over the macros 14152 to 13864; band 1802 to 2091); reverted
outline-01,06da316 + 40% rule,global route,,,,4032,,,probe: outline rule at 40% (band 554.9 um against 470.6; die 4641733 um2 over the limit); capacity 995936 to 1128140; overflow 17787 to 4032 (over the macros 3128); not a design change
route-15,06da316,detailed route,,,,17787,47665,,release 1.2 base in signoff-09; placement and global route as route-11; two iterations (77047 after the first) in 1407 s
signoff-09,f77fdac,sign-off,-4.80,,-0.637,17787,19247,725827,release 1.2: flow from a clean checkout of 06da316 with --record; sign-off items again at f77fdac after the feed points were regenerated; tsi SIGNOFF OPEN 23 pass with record; IR 1.477% VDD 1.465% VSS; clk 5.183/1.613 ns at ss after routing; SRAM hold 64 of 64
eco-07,f77fdac,eco,-4.81,,-0.636,,20520,726883,in signoff-09; 163 instances (0.24%); moved lanes +0.341 ns in the ECO's timing; tsi_eco SIGNOFF OPEN 24 pass with record
signoff-10,f77fdac,sign-off,-4.80,,-0.637,17787,19247,725827,release 1.2 own make signoff from a clean checkout; same layout and verdicts as signoff-09; tsi SIGNOFF OPEN 23 pass and tsi_eco SIGNOFF OPEN 24 pass with record
route-16,fa16ddd,global route,0.429,,0.040,7005,,,ring floorplan: core 2300.00 x 1912.16 um ratio 1.203 die 4444222 um2; placed wirelength 2846 mm (route-11 3208); overflow 17787 to 7005 with 91% vertical over the C stack; slack after the tree at placement parasitics; trunk rule held back
route-17,fa16ddd + registers locked,global route,,,,8583,,,attempt 1: port and capture registers locked at their pins through global placement; logic drawn into the gaps; overflow 7005 to 8583
route-18,76cecc7,global route,0.043,,0.031,3851,,,attempt 2: gaps blocked but for 1% through global placement and 155 buffers at the gaps' mouths; vertical overflow over the macros 5104 to 1762; release 1.3's flow
route-19,3e5ae1b,global route,-0.006,,0.049,5175,,,attempt 3: arrangement for the fewest die-edge gap nets and bridging cells moved to the gaps' mouths; gap 2 overflows with capture outputs the gap demand does not count; reverted
signoff-11,6dd4f2a,sign-off,-5.34,,-1.763,3851,8165,721640,release 1.3 (ring): flow from a clean checkout of 76cecc7 (route-18's) with --record; ECO fix and records at 6bf3b87 (second pass with --record); third pass at 6dd4f2a; tsi SIGNOFF OPEN 22 pass; IR 0.573% VDD 0.754% VSS; clk 5.376/2.679 ns at ss after routing; SRAM hold 62 of 64; detailed route 2 iterations 26658 in 919 s
eco-08,6bf3b87,eco,-5.35,,-1.764,,9799,,in signoff-11; 190 instances (0.28%); moved pins in the north-east leg 256 to 1266 um from their registers; moved outputs -2.41 ns at ss against their 7.0 ns budget; tsi_eco SIGNOFF OPEN 23 pass
route-20,1747cf5,global route,-0.490,,0.033,6852,,,fifth revision: C port 0 write only and read-back on port 1 (ef4f4f6); gaps counted whole; bus copies at their gaps; clock tree for the ring (clk 3.135/0.530 ns at ss at placement); C0 875 -> 14 gcells but S1 2018 C3 1949 C2 915 from the pending table in the north-east leg; rule held back
route-21,d37b3a3,global route,0.409,,0.038,1109,,,attempt 1: north legs blocked but for 20% through global placement; core region 66.6% after detailed placement; S1 and C3 clear; left: core region 434 gcells and the read data nets over C2 C1 S0; rule held back
route-22,225c4f9,global route,-1.394,,0.028,249,,,attempt 2: S strips from the nets counted between their legs (31 and 5); both strips 26.32 um; core region 65.0%; over macros 68 gcells from seven nets at the gap mouths and S0; D capture to egress -1.369 ns from a bridging nand2_1 moved after the repair; rule held back
route-23,047ff4b,global route,0.028,,0.024,535,,,attempt 3: base nets of each gap on 85% of its tracks (east R180 R180 MY MY; ratio floor; 45.8%) and repair again after the bridging cells move; over macros 68 -> 7 gcells; core column of the pending table 189 gcells; clock-path slew 0.805 ns on the north-east feed; rule held back
route-23f,1a7ecc9,global route,-0.004,,0.028,622,,,route-23 placement with the quadrant feeds of up to four branches: clock-path slew 0.428 ns at ss; no overflow marker over a macro (core region 51 gcells); rule held back
route-23d,047ff4b,detailed route,-3.545,-37.185,-0.421,535,0,,detailed route to convergence on route-23 (no cap, 6 threads): 23 iterations 43609 -> 0 in 3784 s; every violation after iteration 2 in the core region; routed 3886 mm; clk 3.892/1.332 ns at ss, slew 1.346 ns on the north-east feed; SRAM hold 44 of 48 (S1 port 0 -0.196 ns ff); before the repair stage
route-23fd,1a7ecc9,detailed route,-3.995,-165.815,-0.393,622,0,,route-23 placement with feeds of up to four branches; detailed route to convergence 20 iterations 46280 -> 0 in 3653 s; clk 3.979/1.566 ns at ss after routing, slew 1.203 ns on a pending table gate leaf; S1 port 0 capture hold -0.166 ns ss; before the repair stage
route-24,334bda8,global route,-0.538,-2.112,-0.006,0,,,global route at its own layer adjustments 0.30 0.20 0.05 0.05 (the placer and gaps keep 0.45 0.35 0.1 0.1) on route-23f placement: 0 overflow on every layer (622 before); no detoured net (96 before); 5787 diodes in five antenna rounds leave 9 nets; rule held back (with the rule: 0 overflow but GRT-0183 in the antenna reroute)
eco-09,a8cdb8b,eco (global route),,,0.063,,,,on route-25 global route (ECO_DETAIL_ROUTE=none; 1 thread): port registers of lanes 2 and 3 beside their new pins; moved outputs +2.893 ns and inputs +4.322 ns at ss at global-route parasitics; 308 instances (0.43%); moved registers clocked up to 0.46 ns after the mean; no detailed route
route-25,06aae55,detailed route (stopped),-0.538,-2.112,,0,302,,route-24 flow from a clean checkout; detailed route at 14 threads gives the same counts as at 8 through iteration 14 (64683 to 302) and was stopped after 2 h 30 min; late iterations in the core column x 1200-1400 (met1 pin access under the east-west traffic); probe with met1 at 0.45 over the column overflows 2189 at global route
route-26,ddcb476,detailed route,-0.905,,0.045,0,0,,placer routability cap 0.70 -> 0.80 (inflation 17.21% kept; before none); core region 63.8%; global route 0 overflow 4979.8 mm; detailed route converged 23 iterations 62877 -> 0 in 7191 s at 7 threads (signoff-12: 33 iterations 13215 s at 8); routed 3804.9 mm; before the repair stage: setup -0.905 ns ss func (90 endpoints) hold +0.045 ns ff; -routability_use_grt probe stopped on signal 8 in global placement
route-27,b7163e8,repair stage (stopped),-0.905,,0.045,0,6808,,clean clone (b225470 pulled to b7163e8 in synthesis): repeats route-26 to the routed database (GRT 4979812 um 0 overflow; DRT the same 23 counts 62877 -> 0 in 8481 s at 14 threads); routed before repair: clk 3.059/0.686 ns insertion/skew at ss (slew 0.440) and 1.281/0.270 ns at ff; 48 SRAM capture checks pass (least +0.044 ns); repair stage DRT-1231 on net13618 then same-session retry stuck at 6808 violations (6198 shorts) for 60 iterations and stopped; probe with the net removed first converged 10421 -> 0; that probe after one repair round: setup -3.607 ns ss func (520 endpoints; clkbuf_1 wire buffer wire18161 at 7.93 ns slew) hold +0.048 ns ff; fill stopped on DPL-0033 padding check
grid-02,3d19308,floorplan,,,,,,,power grid of the present ring floorplan for the integration notes: met5 71 VDD and 70 VSS straps 1.6 um wide at 27.2 um per rail and 13.6 um between rails; 142 and 140 feed points; met4 pairs in 4 columns and 1 in the core; no IR analysis
route-28,4b0d4cc,global route (stopped on overflow),-0.016,-0.023,0.050,16690,,790253,twelve macros in the pair ring (RTL 2e8415f): die 3016.68 x 1923.04 um 5801196 um2 at 38.3%; legs 96.38 um for 177-194 nets; placed HPWL 5213.6 mm (u_sig* 634.6 mm); core region 53.3% after detailed placement; tree taps 3.889-4.197 ns at placement; slack after the tree at placement parasitics; GRT 16690 overflow 10558283 um (10720 gcells over macros: S3 3933 S1 3059 S0 1959; core region 2832)
route-29,56fd78a,global placement and route probe,,,,0,,790253,five macros to a stack on route-28's netlist (RTL 2e8415f): core 2281.14 x 2390.88 um ratio 0.954 44.6% die 5505266 um2; GP HPWL 3676 mm (route-28 4938); check-floorplan 107 passed 2 failed (ratio 0.954; core region 60.8%); legalized GRT probe at adjustments 0.30 0.20 0.05 0.05 without the tree: 0 overflow 43.9% 6267 mm
route-30,56fd78a,resizing (stopped),,,,,,809471,clean clone of 56fd78a (RTL 37fd877 with the parity mend): cell area after scan 809471 um2 util 45.7% same core and die as route-29; stopped by the end of the session during resizing after global placement; no figures
route-31,8b75a45,repair stage (stopped),-1.638,,-0.542,0,0,,five-macro stacks on the mended netlist (RTL 37fd877) from a clean clone of 8b1b39c with two flow fixes (d6c8fd7 tree hook; 8b75a45 S0 north edge on a gcell line after 45 and 71 overflow at its dout0 pins): core 2281.14 x 2390.88 um 45.7% die 5505266 um2; tree taps 2.731-3.032 ns clock-report 3.306/0.563 ns ss; GRT 0 overflow 48.9% 6956 mm; DRT 15 iterations 83057 -> 0 in 1 h 7 min at 14 threads 5393 mm; routed before repair setup -1.638 ns ss func (418) hold -0.289 ss -0.542 ff; 3458 slew misses; repair round 1 reroute of 1770 nets 53709 -> 14344 violations in 5 iterations and stopped with the session
route-32,9828078,final database and sign-off,-0.829,-33.30,0.031,0,0,,five-macro stacks on the mended netlist (RTL 37fd877) in a fresh build: repair at global route (setup -1.226 -> +0.014 ns; 397 hold buffers); 8235 diodes 610 jumpers 15 antenna nets left; GRT 0 overflow 48.87% 6956 mm; 29 clock nets on the guides of a clock-only global route (clknet_quarter_east_1 2227 -> 662 um); DRT 17 iterations 82670 -> 0 in 6402 s at 14 threads 5396.6 mm; routed func ss setup -0.829 ns (208) hold +0.269 ff hold +0.031; 2239 slew 1 cap; routed clock 3.240 ns insertion 0.605 ns skew 0.455 ns slew at ss; repair stage reroute of 884 nets 24892 -> ~14000 stopped and held back; clock balance ECO clkbuf_leaf_29 to clkinv_4 before the final report
signoff-12,9828078,sign-off,-1.322,-101.3,0.015,0,0,1001863,route-32 final database with --record: tsi SIGNOFF FAIL as run (23 pass; routing drc lvs clocks failed only on stale pending rows with 0 violations 0 markers 0 faults; open antenna 120 nets slack -1.322 ns ss 273 endpoints electrical 2584 slew 1 cap); hold +0.277 ss +0.015 tt +0.042 ff; IR 0.490% VDD 0.463% VSS at ss; clock-report 3.336/0.573 ns ss 1.359/0.266 ff; sram-hold 64 of 64; floorplan 106 pass 3 listed; scan-sim xcheck pass
eco-10,9828078,eco (stopped),,,,,,,in signoff-12 on route-32: 50 pins and their port registers moved north; 313 nets routed (6 iterations to 0); moved lanes -2.185 ns setup and -1.141 ns hold at ss on extraction; post-route repair rerouted 314 nets from 6635 violations and was stopped with the session before its sign-off
route-33,103f82e,final database,-0.829,-33.30,0.031,0,0,,route-32 rebuilt in a fresh build (RTL 37fd877 flow 9828078) at 8 threads and 14 for detailed route: the same tree repair (-0.003/+0.028 ns) diode rounds (4794 1829 719 532 361) detailed route counts (82670 to 0 in 17 iterations; 7106 s) and vias (759567); finish report -0.8294 ns -33.30 ns as route-32
eco-11,063532d,eco,-1.322,-101.5,0.042,,0,1002929,in signoff-13 on route-33 at 8 threads: 50 pins and their port buffers moved north with the port registers left on their clock leaves; 152 nets routed (961 to 0 in 5 iterations) then 2 (12 to 0); moved lanes +2.659 ns setup and +0.752 ns hold at ss in the ECO's own timing; 130 instances (0.14%); global route probe on route-33's global route +2.166 ns and +0.605 ns at global-route parasitics
signoff-13,063532d,sign-off,-1.322,-101.3,0.015,0,0,1001863,make signoff from a clean checkout on route-33 with --record: tsi SIGNOFF OPEN 27 pass (open antenna 120 nets slack -1.322 ns ss 273 endpoints electrical 2584 slew 1 cap); tsi_eco SIGNOFF OPEN 28 pass with frozen and equiv (open antenna 139 slack -1.322 electrical 2605 and 1); eco-count 130 (0.14%); clock-report sram-hold scan-sim xcheck floorplan pass for the base
