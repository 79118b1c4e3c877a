run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
top_place_noguide,pme_top,detailed placement,0.044,0.000,,,,5795,top_placement.rst
top_place_guided,pme_top,detailed placement,0.052,0.000,,,,5894,top_placement.rst
top_place_reset709,pme_top,detailed placement,-0.187,-0.333,,,,5809,top_placement.rst
top_place_noadopt,pme_top,detailed placement,-0.227,-3.241,,,,5894,top_placement.rst
slice_synth_gates8,pme_slice,synthesis,,,,,,7725,slice_synthesis.rst
slice_synth,pme_slice,synthesis,0.000,,,,,6808,slice_synthesis.rst
slice_place_reset60,pme_slice,detailed placement,-0.0146,-0.0932,,,,8048,slice_placement.rst
slice_place,pme_slice,detailed placement,0.0167,0.000,0.0069,0,,8003,slice_placement.rst
