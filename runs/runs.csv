run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
top_place_noguide,pme_top,detailed placement,0.044,0.000,,,,5795,top_placement.rst
top_place_guided,pme_top,detailed placement,0.052,0.000,,,,5894,top_placement.rst
top_place_reset709,pme_top,detailed placement,-0.187,-0.333,,,,5809,top_placement.rst
top_place_noadopt,pme_top,detailed placement,-0.227,-3.241,,,,5894,top_placement.rst
