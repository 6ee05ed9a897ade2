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
