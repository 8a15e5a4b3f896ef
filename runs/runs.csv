run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
p1,2026-12-23,e475420,detail_place,-0.69,-72.17,-0.42,4279,,1413565
p2,2026-12-23,213dc90,detail_place,-0.68,-8.33,-0.40,,,1408076
p3,2026-12-23,213dc90,detail_place,-0.82,-1.13,-0.38,0,,1401633
p4,2026-12-23,f7fba10,detail_place,0.02,0.00,-0.36,0,,1409778
p5,2026-12-23,f7fba10,detail_place,0.02,0.00,-0.34,3240,,1411581
c1,2026-12-23,f7fba10,cts,0.03,0.00,0.021,0,,
p7,2026-12-24,0f1478a,detail_place,-0.07,-0.07,,,,
c3,2026-12-24,0f1478a,cts,-0.319,-1.78,0.012,,,
p8,2026-12-24,0f1478a,detail_place,-1.86,-53.15,,,,
p9a,2026-12-24,c3e2b48+,detail_place,,,,,,
p9b,2026-12-24,c3e2b48+,global_place,,,,,,
p9c,2026-12-24,c3e2b48+,global_place,,,,,,
p9d,2026-12-24,c3e2b48+,detail_place,-5.18,-2789.31,,,,
p9e,2026-12-24,c3e2b48+,global_place,,,,,,
p9f,2026-12-24,c3e2b48+,detail_place,-5.20,-1827.41,,,,
p9g,2026-12-24,c3e2b48+,detail_place,-3.13,-1964.47,,,,
p9h,2026-12-24,c3e2b48+,cts,-3.62,-2164.2,,5855,,
p10,2026-12-24,1ce7d9c,spares,-5.797,-312.54,0.033,20419,,1619992
p11,2026-12-24,1ce7d9c+,detail_place,-5.16,-275.70,,,,
p12,2026-12-24,1ce7d9c+,global_place,,,,,,
p13,2026-12-24,b3ffe1a,detail_place,0.02,0.00,,,,
c4,2026-12-24,b3ffe1a,spares,-0.145,-0.23,0.027,,,1575549
g1,2026-12-24,b3ffe1a,global_route,-0.829,-100.88,-0.026,0,,
s1,2026-12-24,c372616,signoff,-2.493,-584.6,-0.038,0,,1605592
e1,2026-12-24,4721862,eco_route,,,,,5102,
p14,2026-12-25,c6f1a44,detail_place,0.04,0.00,,,,1417398
c5,2026-12-25,c6f1a44,cts,0.002,0.00,0.025,,,
g2,2026-12-25,c6f1a44,global_route,-0.425,-6.17,0.035,0,,1609796
d2,2026-12-25,c6f1a44,detail_route,-0.993,-2.83,-0.155,,0,
p15,2026-12-25,c6f1a44+,detail_place,0.01,0.00,,,,
c6,2026-12-25,c6f1a44+,cts,-0.034,-0.03,0.028,,,
g3,2026-12-25,c6f1a44+,global_route,,,,66,,
s2,2026-12-25,c42dd89,signoff,-0.993,-2.83,-0.155,0,0,1611000
e2,2026-12-25,c42dd89,eco_route,-3.449,-68.75,0.037,,0,
e3,2026-12-25,2ebc6ba,eco_route,-1.805,-18.64,-0.564,,2,
e4,2026-12-25,b78bcb7,eco_route,-0.851,-6.01,-0.563,,159,
e5,2026-12-25,67b86c7+,eco_route,-1.999,-17.46,-0.446,,0,
e6,2026-12-25,cf97b70,eco_route,-0.249,-0.73,0.045,,0,
s3,2026-12-25,f6543d9,signoff,-0.249,-0.73,0.045,0,0,1616000
e7,2026-12-25,63b4125,eco_round_2,-0.168,-0.33,0.049,,0,
e8,2026-12-25,63b4125,eco_round_3,-0.136,-0.29,0.049,,1,
e9,2026-12-25,63b4125,eco_round_4,-0.135,-0.28,0.050,,0,
e10,2026-12-26,63b4125,eco_round_5,-0.126,-0.27,0.050,,0,
s4,2026-12-26,6f13fbf,signoff,-0.126,-0.27,0.050,0,0,1617440
e11,2026-12-26,11f8c83,eco_round_6,-0.082,-0.10,0.049,,0,
e12,2026-12-26,11f8c83,eco_round_7,-0.083,-0.10,0.049,,0,
e13,2026-12-26,f18becf,eco_round_6,,,,,94,
e14,2026-12-26,5e693cf,eco_round_6,0.093,0.00,0.049,,0,
e15,2026-12-26,5e693cf,eco_round_7,0.022,0.00,0.047,,0,
s5,2026-12-26,83a2164,signoff,0.022,0.00,0.047,0,0,1618301
e16,2026-12-26,454c9d0,eco_round_8,0.022,0.00,0.047,,0,
e17,2026-12-26,454c9d0,eco_round_9,0.022,0.00,0.047,,0,
e18,2026-12-26,454c9d0,eco_round_10,0.022,0.00,0.047,,0,
e19,2026-12-26,de14495,eco_round_10,0.022,0.00,0.047,,0,
e20,2026-12-26,de14495,eco_round_10,0.022,0.00,0.047,,0,
e21,2026-12-26,de14495,eco_round_8,0.022,0.00,0.047,,0,
s6,2026-12-26,0e91a09,signoff,0.022,0.00,0.047,0,0,1618378
b1,2026-12-26,a6761b1,clean_build_final,0.022,0.00,0.047,0,0,1618378
s7,2026-12-26,a6761b1,signoff,0.022,0.00,0.047,0,0,1618378
s8,2026-12-26,1e76684,signoff_release,0.022,0.00,0.047,0,0,1618378
s9,2026-12-26,a9f25ca,signoff,0.022,0.00,0.047,0,0,1618378
s10,2026-12-27,a9f25ca,signoff_release,0.022,0.00,0.047,0,0,1618378
v1,2026-12-27,dc2d8dd,views_model_example,,,,,,
v2,2026-12-27,e028fcb,views_model_cts,0.002,0.00,0.075,,,
b2g,2026-12-27,06b6181,global_route,-0.425,-6.17,0.035,0,,
b2d,2026-12-27,06b6181,detail_route,-0.993,-2.83,-0.155,,0,
b2e1,2026-12-27,06b6181,eco_route,-0.249,-0.73,0.045,,0,
b3p,2026-12-27,c35ea9a,detail_place,0.03,0.00,,,,
b3c,2026-12-27,c35ea9a,cts,0.008,0.00,0.036,,,
b3g,2026-12-27,c35ea9a,global_route,-0.775,-3.98,0.038,0,,
b4p,2026-12-27,a6d34c0,detail_place,0.03,0.00,,,,
b4c,2026-12-27,a6d34c0,cts,0.008,0.00,0.036,,,
b4g,2026-12-27,a6d34c0,global_route,-0.517,-2.05,0.035,0,,
b4d,2026-12-27,a6d34c0,detail_route,-0.676,-3.78,-0.030,,0,
b4e1,2026-12-27,49e7504,eco_round_1,0.026,0.00,0.014,,0,
b4e2,2026-12-27,49e7504,eco_round_2,-0.189,-1.68,0.041,,0,
b4e3,2026-12-27,49e7504,eco_round_3,-0.197,-1.71,0.041,,0,
b4e4,2026-12-27,49e7504,eco_round_4,0.023,0.00,0.050,,0,
b4e5,2026-12-27,49e7504,eco_round_5,0.081,0.00,0.050,,0,
b4e6,2026-12-27,49e7504,eco_round_6,0.121,0.00,0.050,,1,
b4e7,2026-12-27,49e7504,eco_round_7,0.121,0.00,0.050,,0,
b4e8,2026-12-27,49e7504,eco_round_8,0.121,0.00,0.050,,0,
b4e9,2026-12-28,c13a8b0,eco_round_9,0.121,0.00,0.050,,0,
s11,2026-12-28,7253ef5,signoff,0.121,0.00,0.024,,,
b4e10,2026-12-28,bc457e2,eco_round_10,0.123,0.00,0.050,,0,
b4e11,2026-12-28,bc457e2,eco_round_11,0.095,0.00,0.050,,0,
s12,2026-12-28,eaa0144,signoff,0.086,0.00,0.024,0,0,1696549
s13,2026-12-28,1e7131c,signoff_release,0.086,0.00,0.024,0,0,1696549
b5p,2026-12-28,d420fad,detail_place,0.03,0.00,,,,
b5c,2026-12-28,d420fad,cts,0.008,0.00,0.036,,,
b5m,2026-12-28,2015872,macro_diodes,-0.010,-0.15,0.040,,,
b5g,2026-12-28,2015872,global_route,-0.531,-2.57,0.040,0,,
b5d,2026-12-28,2015872,detail_route,-0.586,-5.24,-0.032,,0,
b5e1,2026-12-29,ddaa16b,eco_round_1,-0.026,-0.13,0.021,,0,
b6p,2026-12-29,8150919,detail_place,0.03,0.00,,,,
b6c,2026-12-29,8150919,cts,0.008,0.00,0.036,,,
b6m,2026-12-29,8150919,macro_diodes,-0.010,-0.15,0.040,,,
b6g,2026-12-29,8150919,global_route,-0.531,-2.57,0.040,0,,
b6d,2026-12-29,8150919,detail_route,-0.586,-5.24,-0.032,,0,
b6e1,2026-12-29,8150919,eco_round_1,-0.026,-0.13,0.021,,0,
b6e2,2026-12-29,8150919,eco_round_2,-0.099,-0.61,0.031,,0,
b6e3,2026-12-29,8150919,eco_round_3,-0.077,-0.57,0.032,,0,
