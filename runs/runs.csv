run,netlist sha256,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,core um,utilisation at floorplan %,utilisation placed %,cells,record
place-1,6d14e5a1a93c,7_repair,45.5,0.0,not timed,not run,not run,375.30 x 75.06,47.0,52,63328,placed_first.rst
place-2,71bda82c50ac,7_repair,55.0,0.0,not timed,not run,not run,376.65 x 75.33,46.8,52,63254,placed_first.rst
