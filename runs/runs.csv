run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
001,2026-12-22,8c45470,synthesis,0.000,,,,,39303,113828
002,2026-12-22,58c7ce7,detailed route,-0.082,-125.7,,157,0,,
003,2026-12-22,39eaf2c,detailed route,-0.055,,0.004,44,0,,
004,2026-12-22,8a9470c,detailed route,-0.035,-1.48,,53,0,41198,
005,2026-12-22,4a4364d,GDS,0.000,0.000,-0.238,88,0,41015,95527
006,2026-12-22,f0ab1b9,GDS,0.000,0.000,,40,0,41708,97191
007,2026-12-22,3c9093c,GDS,0.000,0.000,,46,0,41733,97191
008,2026-12-22,3c9093c,sign-off,0.018,0.000,-0.052,,57,41733,97175
009,2026-12-22,be8a6db,GDS,0.000,0.000,,22,0,41722,97864
010,2026-12-22,be8a6db,sign-off,0.022,0.000,-0.001,,0,,97848
011,2026-12-22,be8a6db,global route,0.000,0.000,,20,,,97864
012,2026-12-22,be8a6db,global route,0.000,0.000,,14,,,97864
013,2026-12-22,6c5dfb6,GDS,0.000,0.000,,13,0,,97864
014,2026-12-22,d32fdcc,GDS,0.000,0.000,,7,0,41692,97864
015,2026-12-22,d32fdcc,sign-off,0.019,0.000,0.007,,0,41692,97848
016,2026-12-22,0e4c3b2+T1,global route,0.000,0.000,,2,,,97864
017,2026-12-22,0e4c3b2+T2,global route,0.000,0.000,,4,,,97864
018,2026-12-22,0e4c3b2+T3,global route,0.000,0.000,,4,,,97864
019,2026-12-22,0e4c3b2+T4,global route,0.000,0.000,,10,,,97864
020,2026-12-22,0e4c3b2+T5,global route,0.000,0.000,,3,,,97864
021,2026-12-22,f363f98,GDS,0.000,0.000,,0,0,,97864
022,2026-12-22,0e4c3b2+T7,global route,0.000,0.000,,5,,,97864
023,2026-12-22,97ea2e5+T9,global route,0.000,0.000,,3,,,97864
024,2026-12-22,97ea2e5+T10,global route,0.000,0.000,,4,,,97864
025,2026-12-22,97ea2e5+T11,global route,0.000,0.000,,6,,,97864
026,2026-12-22,c79e297,sign-off,,,-0.0013,,,,97848
027,2026-12-22,7281303,GDS,0.000,0.000,,1,0,41665,97864
028,2026-12-22,7281303,sign-off,0.0148,0.000,0.0092,,0,41665,97848
029,2026-12-23,bca5937,ECO 1 route,0.0172,0.000,0.0054,1,0,,112542
030,2026-12-23,bca5937,ECO 1 sign-off,0.0207,0.000,0.0050,,0,,97669
031,2026-12-23,bca5937,sign-off (release 1.0),0.0148,0.000,0.0092,,0,,97848
032,2026-12-23,d725ec7,release 1.1 at 645 ps (analysis),-0.0124,-0.330,0.0050,,,,112542
033,2026-12-23,fad413a,grade route (router's timing),0.0050,0.000,0.0054,,0,,112542
034,2026-12-23,fad413a,sign-off (release 1.0),0.0148,0.000,0.0092,,0,,97848
035,2026-12-23,fad413a,sign-off (release 1.1),0.0207,0.000,0.0050,,0,,97669
036,2026-12-23,fad413a,grade sign-off (release 1.2),0.0063,0.000,0.0050,,0,,97669
037,2026-12-23,a2d208e,ECO 2 route (router's timing),0.0173,0.000,0.0097,531,0,,113830
038,2026-12-23,a2d208e,sign-off (release 1.0),0.0148,0.000,0.0092,,0,,97848
039,2026-12-23,a2d208e,sign-off (release 1.1),0.0207,0.000,0.0050,,0,,97669
040,2026-12-23,a2d208e,grade sign-off (release 1.2),0.0063,0.000,0.0050,,0,,97669
041,2026-12-23,a2d208e,ECO 2 sign-off (release 1.3),0.0206,0.000,0.0094,,0,,97669
042,2026-12-24,3ba9d17,ECO 3 route (router's timing),0.0173,0.000,,,0,,113830
043,2026-12-24,3ba9d17,ECO 3 sign-off (release 1.4) FAIL: no reference netlist and timing audit time-out,0.0206,0.000,0.0094,,0,,113830
044,2026-12-24,3ba9d17,grade sign-off (release 1.2) FAIL: timing audit time-out,0.0063,0.000,0.0050,,0,,112542
045,2026-12-24,93a2b3a,ECO 3 sign-off (release 1.4),0.0206,0.000,0.0094,,0,,113830
046,2026-12-24,93a2b3a,grade sign-off (release 1.2),0.0063,0.000,0.0050,,0,,112542
047,2026-12-24,7a5a02c,release 1.4 at 645 ps on sign-off's parasitics (analysis),-0.0125,-0.334,0.0094,,,,113830
048,2026-12-25,cbd0ed9,ECO 4 route (release 1.4.1; router's timing),0.0173,0.000,0.0097,,0,,113830
049,2026-12-25,cbd0ed9,ECO 4 route (release 1.2.1; router's timing),0.0050,0.000,0.0054,,0,,112542
050,2026-12-25,cbd0ed9,ECO 4 sign-off (release 1.4.1),0.0206,0.000,0.0094,,0,,113830
051,2026-12-25,cbd0ed9,ECO 4 grade sign-off (release 1.2.1) killed for memory after 2085 s,,,,,,,112542
052,2026-12-25,cbd0ed9,ECO 4 grade sign-off (release 1.2.1) run again alone,0.0063,0.000,0.0050,,0,,112542
