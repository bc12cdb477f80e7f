run,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,area um2,note
r01,f9cb0e0,mklu_part,synthesis,-264,,,,,7134,trial synthesis; input path lane_in_key to hash stage 1 in plain timing
r02,3fda862,mklu_part,global route,+18.8,0,,5,,12000,placed WNS +22.9 ps at SS with OCV; 63% starting utilization
r03,3fda862,mklu,placement (scratch),-210,,,697000,,119490,top of 176184 cells in a 92.16 um spine; density 87%
r04,2e646c9,mklu,bench,,,,,,,eleven runs pass; 8928 entries per 1000 cycles
r05,2e646c9,mklu,mutants,,,,,,,25 of 30 caught in the main draw (bar 26)
r06,f3f3d5c,mklu_part,global route,+12.8,0,,0,,15108,outline 158.976 x 95.04 um for a 158.4 um spine; 49.7% starting utilization; M1-M5
r07,f3f3d5c,mklu,global route,-281.0,-410035,,8966,,182155,die 522.72 x 348.48 um; spine 41.9% placed; worst paths scheduler mirror push and offset decode
r08,189d387,mklu,mutants,,,,,,,28 of 30 main draw and 17 of 20 control caught; 12 bench runs pass
r09,f3f3d5c,mklu,synthesis,-238,,,,,,179918 cells and 34667 registers; synthesis estimate misses the clock by 238 ps
