run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
001,2026-12-22,8c45470,synthesis,0.000,,,,,39303,113828
