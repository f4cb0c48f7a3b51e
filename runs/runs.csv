run,commit,stage,lanes,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
r01,0c7f0ab,synthesis,4,,,,,,354475,35560 cells; 3 lanes 29651; 5 lanes 42798
r02,7436edb,bench,4,,,,,,,11 of 11 bench runs pass; beam_cycles 1024
