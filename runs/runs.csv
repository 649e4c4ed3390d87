run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,core_area_um2,cell_area_um2,record
place_fences,global placement failed (GPL-0304),,,,,,3478270,,place_first.rst
place_selector_fence,global placement failed (GPL-0305),,,,,,3478270,,place_first.rst
place_no_fence,global placement,0.487,0.000,,,,3478270,970118,place_first.rst
