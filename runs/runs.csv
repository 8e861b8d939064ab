run,date,commit,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct
R1,2026-12-22,5e7d1cd,kpt_part (3 lanes),synthesis,0.16,,,,,1604242,
R1,2026-12-22,5e7d1cd,kpt_part (1 lane),synthesis,0.10,,,,,547900,
R1,2026-12-22,5e7d1cd,kpt_top,synthesis,0.02,,,,,327679,
R2,2026-12-22,7ba7080+,kpt_part,placement,0.580,0.000,-0.714,n/r,,667890,62.4
R2,2026-12-22,7ba7080+,kpt_top,placement,-1.824,-11.129,-0.707,n/r,,447553,63.2
R3,2026-12-22,8ca4166,kpt_part,placement,1.037,0.000,n/r,n/r,,665357,62.1
R3,2026-12-22,8ca4166,kpt_top,placement,0.475,0.000,n/r,n/r,,431582,65.9
R4,2026-12-22,1f386f2,kpt_part,placement,1.017,0.000,-0.712,0.100,,662486,61.9
R4,2026-12-22,1f386f2,kpt_top,placement,0.388,0.000,-0.694,0.094,,425716,63.7
R5,2026-12-22,fc0fc4a,kpt_part,placement,0.839,0.000,-0.680,0.096,,665339,62.1
R5,2026-12-22,fc0fc4a,kpt_top,placement,0.670,0.000,-0.694,0.084,,426435,63.8
R6,2026-12-22,a07298a,kpt_part,placement,0.524,0.000,-0.681,0.096,,641508,61.8
R6,2026-12-22,a07298a,kpt_top,placement,0.670,0.000,-0.696,0.101,,423202,63.3
R7,2026-12-22,f1d78dc,kpt_part,placement,0.524,0.000,-0.681,,,641508,61.8
R7,2026-12-22,f1d78dc,kpt_top,placement,0.640,0.000,-0.686,,,422815,63.2
R8,2026-12-22,d2a9f6c+,kpt_part,clock tree,0.703,0.000,0.100,6892,3595,n/r,n/r
R9,2026-12-22,d2a9f6c+,kpt_part,GDS,0.354,0.000,0.071,2022,0,662410,n/r
R10,2026-12-22,d2a9f6c,kpt_part,GDS,0.144,0.000,0.063,3857,0,660020,n/r
R10,2026-12-22,d2a9f6c,kpt_top,GDS,0.070,0.000,0.054,16431,0,n/r,n/r
R11,2026-12-23,b0642f0,kpt_part,GDS,0.738,0.000,0.075,n/r,0,n/r,n/r
R11,2026-12-23,b0642f0,kpt_top,GDS,0.262,0.000,0.051,n/r,0,n/r,n/r
R12,2026-12-23,bc6996d,kpt_top,clock tree,n/r,n/r,n/r,25697,n/r,n/r,n/r
R13,2026-12-23,7fed258,kpt_top,global route,n/r,n/r,n/r,29315,n/r,n/r,n/r
R14,2026-12-23,0de4753,kpt_part,GDS,0.730,0.000,0.075,n/r,0,n/r,n/r
R14,2026-12-23,0de4753,kpt_top,GDS,0.494,0.000,0.067,n/r,0,n/r,n/r
R15,2026-12-23,762b63b,kpt_top,GDS,0.982,0.000,0.069,n/r,0,n/r,n/r
R16,2026-12-23,762b63b+,kpt_part,placement,n/r,n/r,n/r,5777,n/r,n/r,n/r
R17,2026-12-23,efc91f8,kpt_part,GDS,0.983,0.000,0.082,1542,0,n/r,56.7
R17,2026-12-23,efc91f8,kpt_top,GDS,0.956,0.000,0.054,7082,0,n/r,61.6
R18,2026-12-23,345d52d+,kpt_part,placement (failed),n/r,n/r,n/r,n/r,n/r,n/r,n/r
R19,2026-12-23,345d52d+,kpt_part,GDS (power check failed),n/r,n/r,n/r,n/r,0,n/r,n/r
R20,2026-12-23,345d52d+,kpt_part,GDS,0.995,0.000,0.089,94,0,n/r,n/r
R21,2026-12-23,345d52d+,kpt_part,GDS,1.188,0.000,0.055,2,0,n/r,n/r
R22,2026-12-23,345d52d+,kpt_part,GDS,1.308,0.000,0.085,n/r,0,n/r,n/r
R23,2026-12-23,345d52d+,kpt_top,GDS,0.513,0.000,0.056,5426,0,n/r,n/r
R24,2026-12-23,345d52d+,kpt_top,GDS,0.828,0.000,0.050,4687,0,n/r,n/r
R25,2026-12-23,4ce43fe,kpt_part,GDS,0.894,0.000,0.071,5,0,n/r,n/r
R25,2026-12-23,4ce43fe,kpt_top,GDS,0.692,0.000,0.050,5086,0,n/r,n/r
R26,2026-12-23,4ce43fe+,kpt_top,GDS,0.840,0.000,0.054,5964,0,n/r,n/r
R27,2026-12-23,b48fae1,kpt_top,GDS,0.062,0.000,0.081,n/r,0,n/r,n/r
R28,2026-12-23,b48fae1+,kpt_part,GDS,1.162,0.000,0.073,3,0,655661,61.6
R28,2026-12-23,b48fae1+,kpt_top,GDS,1.359,0.000,0.106,4994,0,444787,62.5
R29,2026-12-23,d070fbf (part),kpt_top,GDS,1.339,0.000,0.090,3523,0,n/r,n/r
R30,2026-12-23,d070fbf (part),kpt_top,GDS,0.765,0.000,0.088,3056,0,n/r,n/r
R31,2026-12-23,d070fbf (part),kpt_top,GDS,1.192,0.000,0.096,2997,0,n/r,n/r
R32,2026-12-23,d070fbf,kpt_top,GDS,0.794,0.000,0.083,1526,0,n/r,n/r
R33,2026-12-23,fefc3ec,kpt_top,GDS,1.246,0.000,0.068,1595,0,n/r,n/r
R34,2026-12-23,b71dbf9,kpt_part,GDS,0.880,0.000,0.081,2,0,n/r,n/r
R34,2026-12-23,b71dbf9,kpt_top,GDS,1.113,0.000,0.084,1714,0,n/r,n/r
R35,2026-12-23,912b4c1,kpt_part,GDS,0.880,0.000,0.081,2,0,654835,61.5
R35,2026-12-23,912b4c1,kpt_top,GDS,1.440,0.000,0.077,1783,0,441652,61.8
R36,2026-12-23,dea58e5,kpt_top,GDS,1.440,0.000,0.131,1783,0,443782,62.1
R37,2026-12-23,045bc80,kpt_top,GDS,1.440,0.000,0.131,1783,0,n/r,n/r
R38,2026-12-23,045bc80,kpt_top,GDS,1.396,0.000,0.110,20089,0,n/r,n/r
R39,2026-12-23,045bc80,kpt_top,GDS,1.416,0.000,0.128,222,0,n/r,n/r
R40,2026-12-23,045bc80,kpt_top,GDS,0.742,0.000,0.106,1772,0,n/r,n/r
R41,2026-12-23,adcff35,kpt_top,GDS,1.469,0.000,0.101,202,0,n/r,n/r
R42,2026-12-23,045bc80,kpt_top,GDS,1.237,0.000,0.130,236,0,n/r,n/r
R43,2026-12-23,adcff35,kpt_part,GDS,0.880,0.000,0.081,2,0,654835,61.5
R43,2026-12-23,adcff35,kpt_top,GDS,1.469,0.000,0.101,202,0,441019,61.7
R44,2026-12-23,86b2028+,kpt_part,GDS,0.988,0.000,0.053,3,0,n/r,n/r
R45,2026-12-23,86b2028,kpt_part,GDS,0.898,0.000,0.088,3,0,n/r,n/r
R45,2026-12-23,86b2028,kpt_top,GDS,0.823,0.000,0.151,191,0,n/r,n/r
R46,2026-12-23,b50ac54,kpt_part,GDS,0.898,0.000,0.088,3,0,664431,n/r
R46,2026-12-23,b50ac54,kpt_top,GDS,0.823,0.000,0.151,191,0,444087,n/r
R47,2026-12-23,477d535,kpt_part,GDS,0.771,0.000,0.089,5,0,n/r,n/r
R47,2026-12-23,477d535,kpt_top,GDS,0.829,0.000,0.144,211,0,n/r,n/r
R48,2026-12-23,477d535+,kpt_top,GDS,0.958,0.000,0.175,n/r,0,n/r,n/r
R49,2026-12-23,477d535+,kpt_top,GDS,0.967,0.000,0.087,n/r,0,n/r,n/r
R50,2026-12-23,a4e7e66,kpt_part,GDS,1.080,0.000,0.093,3,0,n/r,n/r
R50,2026-12-23,a4e7e66,kpt_top,GDS,0.843,0.000,0.126,206,0,n/r,n/r
R51,2026-12-23,a4e7e66,kpt_part,GDS,1.080,0.000,0.093,3,0,656330,n/r
R52,2026-12-23,2c6d926+,kpt_top,GDS,0.998,0.000,0.150,n/r,0,n/r,n/r
R53,2026-12-23,2c6d926+,kpt_top,GDS,0.998,0.000,0.150,n/r,0,n/r,n/r
R54,2026-12-23,2c6d926,kpt_part,GDS,1.080,0.000,0.093,3,0,n/r,n/r
R54,2026-12-23,2c6d926,kpt_top,GDS,0.998,0.000,0.151,157,0,n/r,n/r
R55,2026-12-24,2c6d926,kpt_part,GDS,1.080,0.000,0.093,3,0,656328,61.6
R55,2026-12-24,2c6d926,kpt_top,GDS,0.998,0.000,0.151,157,0,449970,n/r
R56,2026-12-24,4945249,kpt_top,GDS,0.998,0.000,0.150,157,0,n/r,n/r
R57,2026-12-24,4945249,kpt_part,GDS,1.080,0.000,0.093,3,0,656328,61.6
R57,2026-12-24,4945249,kpt_top,GDS,0.998,0.000,0.150,157,0,449583,62.9
R58,2026-12-24,7e52d61,kpt_part,GDS,0.385,0.000,0.067,2,0,426894,40.1
R58,2026-12-24,7e52d61,kpt_top,GDS,1.159,0.000,0.126,82,0,444247,62.1
R59,2026-12-24,791e2f2,kpt_part,sign-off,0.347,0.000,0.087,2,0,426894,40.1
R59,2026-12-24,791e2f2,kpt_top,sign-off,1.332,0.000,0.100,82,0,444247,62.1
R60,2026-12-24,791e2f2+,kpt_part,placement,0.736,0.000,-0.660,,,415349,59.9
R60,2026-12-24,791e2f2+,kpt_part,GDS,0.549,0.000,0.065,11,0,,
R60,2026-12-24,791e2f2+,kpt_top,placement,,,,,,417842,59.3
R60,2026-12-24,791e2f2+,kpt_top,GDS,1.291,0.000,0.065,40,0,,
R61,2026-12-24,791e2f2+,kpt_part,placement,,,,,,416608,62.2
R61,2026-12-24,791e2f2+,kpt_part,GDS,0.715,0.000,0.077,8,0,,
R61,2026-12-24,791e2f2+,kpt_top,placement,,,,,,418715,63.0
R61,2026-12-24,791e2f2+,kpt_top,GDS,1.352,0.000,0.072,38,0,,
R62,2026-12-24,d205457+,kpt_part,placement,,,,,,384591,57.4
R62,2026-12-24,d205457+,kpt_part,GDS,0.677,0.000,0.053,4,0,,
R62,2026-12-24,d205457+,kpt_top,placement,,,,,,416545,62.7
R62,2026-12-24,d205457+,kpt_top,GDS,0.757,0.000,0.082,43,0,,
R63,2026-12-24,e72aeb4+,kpt_part,placement,0.849,0.000,-0.680,,,383495,61.8
R63,2026-12-24,e72aeb4+,kpt_part,GDS,0.654,0.000,0.077,5,0,,
R63,2026-12-24,e72aeb4+,kpt_top,placement,,,,,,417359,63.1
R63,2026-12-24,e72aeb4+,kpt_top,GDS,1.125,0.000,0.104,41,0,,
R64,2026-12-24,09b55de,kpt_part,sign-off,0.584,0.000,0.083,5,0,394082,63.5
R64,2026-12-24,09b55de,kpt_top,sign-off,1.037,0.000,0.112,41,0,443419,67.1
R65,2026-12-24,3af120d+,kpt_part,placement,n/r,n/r,n/r,,,383495,61.8
R65,2026-12-24,3af120d+,kpt_part,GDS,0.554,0.000,0.080,2,0,392669,63.3
R65,2026-12-24,3af120d+,kpt_top,placement,n/r,n/r,n/r,,,417248,63.1
R65,2026-12-24,3af120d+,kpt_top,GDS,0.539,0.000,0.089,2,0,434500,65.7
R66,2026-12-24,5ae8970+,kpt_part,placement,n/r,n/r,n/r,,,384638,61.4
R66,2026-12-24,5ae8970+,kpt_part,GDS,0.513,0.000,0.079,2,0,397958,63.6
R66,2026-12-24,5ae8970+,kpt_top,placement,n/r,n/r,n/r,,,417265,62.0
R66,2026-12-24,5ae8970+,kpt_top,GDS,1.454,0.000,0.076,1,0,443029,65.9
R67,2026-12-24,5ae8970+,kpt_part,placement,n/r,n/r,n/r,,,383651,61.3
R67,2026-12-24,5ae8970+,kpt_part,GDS,0.375,0.000,0.084,3,0,394679,63.0
R67,2026-12-24,5ae8970+,kpt_top,placement,n/r,n/r,n/r,,,418493,62.2
R67,2026-12-24,5ae8970+,kpt_top,GDS,0.687,0.000,0.071,2,0,434268,64.6
R68,2026-12-24,5ae8970+,kpt_part,placement,n/r,n/r,n/r,,,384252,61.2
R68,2026-12-24,5ae8970+,kpt_part,GDS,0.311,0.000,0.089,2,0,397169,63.3
R68,2026-12-24,5ae8970+,kpt_top,placement,n/r,n/r,n/r,,,417562,62.2
R68,2026-12-24,5ae8970+,kpt_top,GDS,1.435,0.000,0.091,13,0,436909,65.1
R69,2026-12-24,5ae8970+,kpt_part,placement,0.830,0.000,-0.664,,,383867,61.2
R69,2026-12-24,5ae8970+,kpt_part,GDS,0.385,0.000,0.084,4,0,393485,62.8
R69,2026-12-24,5ae8970+,kpt_top,placement,0.670,0.000,-0.695,,,417501,62.1
R69,2026-12-24,5ae8970+,kpt_top,GDS,1.486,0.000,0.073,3,0,433656,64.5
R70,2026-12-24,9e6b12c,kpt_part,sign-off (stopped),n/r,n/r,n/r,4,0,393485,62.8
R71,2026-12-24,9e6b12c+,kpt_part,placement,0.820,0.000,-0.658,,,383885,61.1
R71,2026-12-24,9e6b12c+,kpt_part,GDS,0.732,0.000,0.078,6,0,394768,62.8
R71,2026-12-24,9e6b12c+,kpt_top,placement,0.671,0.000,-0.683,,,418107,61.6
R71,2026-12-24,9e6b12c+,kpt_top,GDS,1.442,0.000,0.074,6,0,436064,64.3
R72,2026-12-24,18137e1,kpt_part,sign-off,0.646,0.000,0.083,6,0,394768,62.8
R72,2026-12-24,18137e1,kpt_top,sign-off,1.454,0.000,0.068,6,0,436064,64.3
R73,2026-12-24,be6b5a3,kpt_part,release,0.646,0.000,0.083,6,0,394768,62.8
R73,2026-12-24,be6b5a3,kpt_top,release,1.454,0.000,0.068,6,0,436064,64.3
R74,2026-12-24,92f451a,kpt_part,routed,0.000,0.000,0.081,72,0,320615,51.0
R74,2026-12-24,92f451a,kpt_top,routed,1.305,0.000,0.069,2,0,417165,61.5
R75,2026-12-24,eadac78+,kpt_part (2 lanes),global route,0.000,0.000,n/r,157,n/r,591509,60.4
R76,2026-12-24,eadac78+,kpt_part (2 lanes),global route,0.000,0.000,n/r,213,n/r,596377,60.9
R77,2026-12-24,eadac78+,kpt_part (2 lanes),global route,0.000,0.000,n/r,1482,n/r,593028,60.6
R78,2026-12-24,eadac78+,kpt_part (2 lanes),global route (GRT-0116),0.000,0.000,n/r,10821,n/r,n/r,61.0
R79,2026-12-24,eadac78+,kpt_part (2 lanes),global route (GRT-0116),0.000,0.000,n/r,11260,n/r,n/r,61.3
R80,2026-12-25,262c20e+,kpt_part (2 lanes),global route,n/r,n/r,n/r,9770,n/r,n/r,n/r
R81,2026-12-25,262c20e+,kpt_part (2 lanes),global route,0.000,0.000,n/r,197,n/r,n/r,60.7
R82,2026-12-25,262c20e+,kpt_part (2 lanes),routed,0.000,0.000,0.096,72,0,593717,62.20
R82,2026-12-25,262c20e+,kpt_top (2 lanes),placement,0.669,0.000,n/r,n/r,n/r,420972,44.29
R83,2026-12-25,262c20e+,kpt_part (2 lanes),routed,0.000,0.000,0.079,216,0,616580,63.25
R84,2026-12-25,262c20e+,kpt_part (2 lanes),routed,0.000,0.000,0.092,191,0,611406,62.02
R84,2026-12-25,262c20e+,kpt_top (2 lanes),routed,1.102,0.000,0.076,530,0,441999,64.07
R85,2026-12-25,2f4016b,kpt_part,routed,0.000,0.000,0.063,138,0,607594,62.07
R85,2026-12-25,2f4016b,kpt_top,routed,0.710,0.000,0.069,508,0,438328,63.82
R86,2026-12-25,cc7f8f7,kpt_part,routed,0.000,0.000,0.056,11,0,n/r,n/r
R86,2026-12-25,cc7f8f7,kpt_top,routed,1.142,0.000,0.092,488,0,n/r,n/r
R87,2026-12-25,7a075f3,kpt_part,routed,0.000,0.000,0.086,14,0,639964,65.38
R87,2026-12-25,7a075f3,kpt_top,routed,0.592,0.000,0.102,799,0,441017,64.21
R88,2026-12-25,d863753,kpt_part,routed,0.000,0.000,0.091,5,0,639409,62.11
R88,2026-12-25,d863753,kpt_top,routed,1.398,0.000,0.051,517,0,439821,63.60
R89,2026-12-25,bd4897f+,kpt_part,routed,0.000,0.000,0.095,26,0,641869,62.28
R89,2026-12-25,bd4897f+,kpt_top,routed,0.866,0.000,0.056,413,0,438626,64.70
