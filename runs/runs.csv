run,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC,area um2,cells,record
r01,tile,synthesis,,,,,,1889,14329,r01_first_synthesis.rst
r01,top,synthesis,,,,,,,8613,r01_first_synthesis.rst
r02,tile,final,0.069,0,0.0095,0,0,2237,15934,r02_tile_utilization.rst
r03,tile,final,0.060,0,0.0099,0,0,2239,16048,r02_tile_utilization.rst
r04,top,place,-0.193,,,1148,,,,r04_top_band_and_hop.rst
r05,top,final,0.055,0,0.013,0,0,,,r05_top_route.rst
r06,top,final,0.008,0,0.013,3958,0,2035,18002,r06_top_closure.rst
r07,tile,sign-off,0.0759,0,0.0098,0,0,2217,16048,r07_tile_signoff.rst
r08,top,final,-0.005,0,0.010,,0,2052,18155,r08_clamp_nets.rst
r09,top,sign-off,0.0022,0,0.0086,,0,2052,18155,r09_top_signoff.rst
r10,top,sign-off (ir only),,,,,,2052,18155,r10_bump_feed.rst
r11,top,sign-off,0.0368,0,0.0143,,0,2098,18604,r11_clamp_bypass_eco.rst
r12,top,sign-off,0.0370,0,0.0140,,0,2098,18605,r12_top_signoff.rst
r13,tile,sign-off (clean build),0.0759,0,0.0098,,0,2217,16048,r13_clean_signoff.rst
r13,top,sign-off (clean build),0.0370,0,0.0140,,0,2098,18605,r13_clean_signoff.rst
r15,top (trial: grant count as full adders),sign-off slack and rtl only,0.0207,0,0.0147,,,,,r15_grant_count_equivalence.rst
r14,tile and top,mutant survivors side by side,,,,,,,,r14_release_mutants.rst
r16,tile,release 1.0 (clean build and release bars),0.0759,0,0.0098,,0,2217,16048,r16_release.rst
r16,top,release 1.0 (clean build and release bars),0.0370,0,0.0140,,0,2098,18605,r16_release.rst
r17,tile,final (93 clock gates; sign-off slack and power only),0.1008,0,0.0104,0,,2129,14139,r17_clock_gating.rst
r17,top,final on the r17 tile (sign-off slack and clocks only),0.0312,0,0.0105,,,,,r17_clock_gating.rst
r18,tile,final (leaf slew aim 60 ps; the flow's slack and sign-off power),0.0583,0,0.0102,0,,2132,14324,r17_clock_gating.rst
r18,top,final on the r18 tile (sign-off slack and clocks only),0.0433,0,0.0149,,,,,r17_clock_gating.rst
r19,tile,sign-off (gates of x4 or less),0.0949,0,0.0101,0,0,2101,14205,r17_clock_gating.rst
r19,top,sign-off on the r19 tile,0.0401,0,0.0108,0,0,2016,17762,r17_clock_gating.rst
r20,tile,release 1.1 (clean build and release bars),0.0949,0,0.0101,,0,2101,14205,r20_release.rst
r20,top,release 1.1 (clean build and release bars),0.0401,0,0.0108,,0,2016,17762,r20_release.rst
r21,top,ECO 1 stage and sign-off in the working build,0.0410,0,0.0100,0,0,2102,18396,r21_eco1.rst
r22,tile,release 1.2 (clean build and release bars),0.0949,0,0.0101,,0,2101,14205,r22_release.rst
r22,top,release 1.2: the 1.1 top rebuilt (clean build and release bars),0.0401,0,0.0108,,0,2016,17762,r22_release.rst
r22,top,release 1.2: the top with ECO 1 (clean build and release bars),0.0410,0,0.0100,,0,2102,18396,r22_release.rst
r23,tile,final at 1.111 ns in the working build (slack and power checks),0.0524,0,0.0091,,0,2113,14368,r23_speed_grade.rst
r23,top,final at 1.111 ns in the working build (slack and power checks),0.0180,0,0.0129,,0,,19603,r23_speed_grade.rst
r24,tile,release 2.0 at 900 MHz (clean build and release bars),0.0524,0,0.0091,,0,2092,14368,r24_release.rst
r24,tile,release 2.0 at 800 MHz (clean build and release bars),0.0841,0,0.0091,,0,2092,14368,r24_release.rst
r24,top,release 2.0 at 900 MHz (clean build and release bars),0.0180,0,0.0129,,0,2232,19603,r24_release.rst
r24,top,release 2.0 at 800 MHz (clean build and release bars),0.1570,0,0.0129,,0,2232,19603,r24_release.rst
r25,tile,attempt 1: first pool at 900 MHz (full sign-off),0.0410,0,0.0096,,0,2120,14717,r25_spares.rst
r25,top,attempt 1: final (flow's timing; flat -20.4 ps on req_first),-0.0210,-0.2,0.0140,,,,,r25_spares.rst
r25,tile,attempt 2: link inputs at 660 ps (sign-off timing),0.0376,0,0.0075,,,,,r25_spares.rst
r25,top,attempt 2: final (flow's timing),-0.0640,-2.4,0.0110,,,,,r25_spares.rst
r25,tile,attempt 3: reviewed pool (sign-off timing),0.0233,0,0.0093,,,,,r25_spares.rst
r25,top,attempt 3: final (flow's timing),0.0084,0,0.0110,,,,,r25_spares.rst
r25,tile,attempt 4: fixed shares with 30 ps in hand (full sign-off at 900 MHz),0.0442,0,0.0088,,0,2115,14761,r25_spares.rst
r25,top,attempt 4: full sign-off at 900 MHz in the working build,0.0358,0,0.0105,,0,2216,19098,r25_spares.rst
r26,top,trial metal-only change on the attempt 4 top (frozen; equiv; slack),0.0358,0,0.0105,,0,2216,19098,r26_metal_only_trial.rst
r28,top,ECO 2 metal-only change on the 2.1 top: full sign-off at 900 MHz in the working build,0.0358,0,0.0105,,0,2216,19098,r28_eco2.rst
r28,top,ECO 2 metal-only change on the 2.1 top: full sign-off at 800 MHz in the working build,0.1748,0,0.0105,,0,2216,19098,r28_eco2.rst
r29,tile,trial metal-only req_ready qualifier on the 2.1 tile (frozen; equiv; rtl; slack at 900 MHz),0.0147,0,0.0088,,0,2115,14761,r29_tile_trial.rst
r30,tile,release 2.2: release 2.1's tile (clean build; release runs of r27),0.0442,0,0.0088,,0,2115,14761,r30_release.rst
r30,top,release 2.2: ECO 2 on release 2.1's top (clean build and release bars at 900 MHz),0.0358,0,0.0105,,0,2216,19098,r30_release.rst
r30,top,release 2.2: ECO 2 on release 2.1's top (clean build and release bars at 800 MHz),0.1748,0,0.0105,,0,2216,19098,r30_release.rst
r31,tile,release 2.3 working build: release 2.1's tile again (release bars at 900 MHz),0.0442,0,0.0088,,0,2115,14761,r31_link_repairs.rst
r31,top,release 2.3 working build: new top with the link repairs (release bars at 900 MHz),0.0161,0,0.0124,,0,2255,20068,r31_link_repairs.rst
r31,top,release 2.3 working build: new top with the link repairs (release bars at 800 MHz),0.1551,0,0.0124,,0,2255,20068,r31_link_repairs.rst
r32,tile,release 2.3: clean build of bbfb6e1 (release bars at 900 MHz),0.0442,0,0.0088,,0,2115,14761,r32_release.rst
r32,top,release 2.3: clean build of bbfb6e1 (release bars at 900 MHz),0.0161,0,0.0124,,0,2255,20068,r32_release.rst
r32,top,release 2.3: clean build of bbfb6e1 (release bars at 800 MHz),0.1551,0,0.0124,,0,2255,20068,r32_release.rst
r33,top,DRC draws of release 2.3's top GDS rebuilt from 4d0b507 (29 full draws; 648 of 648 windows with the earlier draws),,,,,0,,,drc_draws.rst
