banks,cells,logic,buffers,ties,flops,macros,cell_area_um2
3,45353,42371,2980,2,11931,10,902681
4,52294,49347,2945,2,14262,12,1063761
5,60015,55718,4295,2,16593,14,1233719
6,67384,62938,4444,2,18924,16,1397703
