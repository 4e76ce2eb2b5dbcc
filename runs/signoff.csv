name,figure,value
engine,cell_area_um2,4340.1
engine,core_area_um2,375567
engine,die_area_um2,376969
head,cell_area_um2,9621.95
head,core_area_um2,38635.8
head,die_area_um2,39061.6
