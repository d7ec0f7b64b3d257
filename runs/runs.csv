run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
grid-01,2026-12-21,before 9880d09,grid,,,,,,,Metal5 straps over the cell rows stop the grid (PDN-0179)
place-00,2026-12-21,before 9880d09,place,,,,,,,density limits left as blockages through legalization
place-01,2026-12-21,9880d09,place,-1.001,-27.558,-0.466,,,,repair of slew and load only
place-02,2026-12-21,9880d09 + setup repair,place,-1.115,-45.448,-0.435,,,,setup repair before legalization
place-03,2026-12-21,9880d09 + keep-outs,place,-0.536,-1.965,-0.479,,,,keep-outs over macros and halos
place-04,2026-12-21,2726fea,place,+1.030,0.000,-0.480,,,2689049,setup repair after legalization
place-05,2026-12-21,2726fea,place,+1.073,0.000,-0.488,0,,2690315,RTL of badfce5 with the drain in progress; trial global route
place-06,2026-12-21,2726fea without read-register step,place,+1.010,0.000,,,,2690074,read registers left to the placer
place-07,2026-12-21,d5d8d8b,place,+1.095,0.000,-0.500,,,2689729,clean checkout of the committed RTL; eqcheck equivalent; early sign-off partial with sdc constrained exceptions passed; check-floorplan passed
