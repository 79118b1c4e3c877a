run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
top_place_noguide,pme_top,detailed placement,0.065,0.000,,,,5700,top_placement.rst
top_place_guided,pme_top,detailed placement,0.006,0.000,,,,5815,top_placement.rst
top_place_reset709,pme_top,detailed placement,-0.222,-0.388,,,,5743,top_placement.rst
top_place_noadopt,pme_top,detailed placement,-0.188,-3.696,,,,5852,top_placement.rst
slice_synth_gates8,pme_slice,synthesis,,,,,,7725,slice_synthesis.rst
slice_synth,pme_slice,synthesis,0.000,,,,,6808,slice_synthesis.rst
slice_place_reset60,pme_slice,detailed placement,-0.0146,-0.0932,,,,8048,slice_placement.rst
slice_place,pme_slice,detailed placement,0.0167,0.000,0.0069,0,,8003,slice_placement.rst
slice_stitch_free,pme_slice,detailed placement,-0.1651,-515.842,,,,8032,slice_route.rst
slice_stitch,pme_slice,detailed placement,0.0090,0.000,,,,,slice_route.rst
slice_route_clock_m2,pme_slice,global route,-0.0196,-0.0741,0.0081,0,,,slice_route.rst
slice_route_clock_m4,pme_slice,global route,-0.0058,-0.0061,0.0021,0,,,slice_route.rst
slice_route_bufx4,pme_slice,eco,-0.0024,-0.0024,0.0026,0,0,,slice_route.rst
slice_route,pme_slice,eco,0.0123,0.000,0.0049,0,0,8667,slice_route.rst
slice_signoff,pme_slice,sign-off,0.0020,0.000,0.0053,0,0,8667,slice_route.rst
top_route_1,pme_top,final after ECO,-0.083,,,0,0,,top_route.rst
top_route_2,pme_top,final after ECO,0.007,0.000,0.005,0,0,,top_route.rst
top_route_3,pme_top,final after ECO,0.023,0.000,0.005,0,0,,top_route.rst
top_route_4,pme_top,final after ECO,0.036,0.000,0.011,0,0,,top_route.rst
top_line_200,pme_top,final after ECO,,,,,,,top_clock_line.rst
top_line_140,pme_top,final after ECO,0.025,0.000,0.011,,,,top_clock_line.rst
top_line_sdc,pme_top,final after ECO,,,,,,,top_clock_line.rst
top_line_178,pme_top,final after ECO,,,,,,,top_clock_line.rst
top_line_164,pme_top,final after ECO,,,,,,,top_clock_line.rst
top_line_171,pme_top,final after ECO,,,,,,,top_clock_line.rst
top_clock_line,pme_top,final after ECO,0.025,0.000,0.011,0,0,,top_clock_line.rst
slice_signoff_3,pme_slice,sign-off,0.0020,0.000,0.0053,0,0,8667,release_base.rst
top_signoff_3,pme_top,sign-off,0.0245,0.000,0.0105,0,0,7187,release_base.rst
final_slice_1,pme_slice_final,final after ECO,-0.0095,-0.035,0.0064,2,0,,final_layout.rst
final_top_1,pme_top_final,final after ECO,0.0208,0.000,0.0108,2,0,,final_layout.rst
final_slice_2,pme_slice_final,final after clock-gate ECO,0.0015,0.000,0.0064,2,0,,final_layout.rst
final_top_2,pme_top_final,final after port hold ECO,0.0379,0.000,0.0118,1,0,,final_layout.rst
final_top_3,pme_top_final,final after port hold ECO,0.0379,0.000,0.0103,1,0,,final_layout.rst
slice_signoff_4,pme_slice,sign-off,0.0020,0.000,0.0053,0,0,8667,release_1_0.rst
final_slice_signoff_1,pme_slice_final,sign-off,0.0091,0.000,0.0031,0,0,9017,release_1_0.rst
final_top_signoff_1,pme_top_final,sign-off,0.0416,0.000,0.0099,0,0,7401,release_1_0.rst
final_slice_release_1,pme_slice_final,release sign-off,0.0091,0.000,0.0031,0,0,9017,release_1_0.rst
top_release_1,pme_top,release sign-off,0.0245,0.000,0.0105,0,0,,release_1_0.rst
slice_release_1,pme_slice,release sign-off,0.0020,0.000,0.0053,0,0,8667,release_1_0.rst
line_140,pme_top_final,final after ECO (no port ECO),0.0379,0.000,0.0118,,0,,final_top_clock_line.rst
line_140_b,pme_top_final,final after ECO (no port ECO),0.0206,0.000,0.0112,,0,,final_top_clock_line.rst
line_160,pme_top_final,final after ECO (no port ECO),0.0215,0.000,0.0105,,0,,final_top_clock_line.rst
line_150,pme_top_final,final after ECO (no port ECO),0.0236,0.000,0.0109,,0,,final_top_clock_line.rst
final_top_4,pme_top_final,final after flat port hold ECO,0.0236,0.000,0.0109,,0,,final_top_clock_line.rst
slice_release_2,pme_slice,release sign-off,0.0020,0.000,0.0053,0,0,8667,release_1_0_clean.rst
top_release_2,pme_top,release sign-off,0.0245,0.000,0.0105,0,0,7187,release_1_0_clean.rst
final_slice_release_2,pme_slice_final,release sign-off,0.0091,0.000,0.0031,0,0,9017,release_1_0_clean.rst
final_top_release_2,pme_top_final,release sign-off,0.0296,0.000,0.0101,0,0,7390,release_1_0_clean.rst
slice_1500_first,pme_slice_1500,final (60% port shares),-0.0207,,0.0025,,0,,speed_grade_closure.rst
top_1500_first,pme_top_1500,final before the gate ECOs,-0.0170,-0.511,0.0099,,0,,speed_grade_closure.rst
slice_1500_signoff_1,pme_slice_1500,sign-off (gin_data share 0.62),0.0154,0.000,0.0043,0,0,8729,speed_grade_closure.rst
slice_1500_signoff_2,pme_slice_1500,sign-off,0.0001,0.000,0.0041,0,0,8584,speed_grade_closure.rst
top_1500_signoff_1,pme_top_1500,sign-off stopped (clocks port skew failed),,,,,,,speed_grade_closure.rst
top_1500_signoff_2,pme_top_1500,sign-off,0.0155,0.000,0.0009,0,0,7117,speed_grade_closure.rst
slice_1500_release_1,pme_slice_1500,release sign-off,0.0001,0.000,0.0041,0,0,8584,speed_grade_closure.rst
top_1500_port_eco,pme_top_1500,final with port ECO (top's own timing),0.0113,0.000,0.0053,0,0,7119,speed_grade_closure.rst
top_1500_signoff_3,pme_top_1500,sign-off (port ECO),0.0180,0.000,0.0006,0,0,7119,speed_grade_closure.rst
slice_1500_release_2,pme_slice_1500,release sign-off (release 1.1 clean run),0.0001,0.000,0.0041,0,0,8584,release_1_1_clean.rst
top_1500_release_1,pme_top_1500,release sign-off (release 1.1 clean run),0.0180,0.000,0.0006,0,0,7119,release_1_1_clean.rst
final_top_record_1,pme_top_final,sign-off --record (levels failed: the tree's final slice sign-off judged an earlier GDS merge),0.0296,0.000,0.0101,0,0,7390,release_1_1_clean.rst
final_slice_release_3,pme_slice_final,release sign-off (for the top's record run),0.0091,0.000,0.0031,0,0,9017,release_1_1_clean.rst
final_top_signoff_2,pme_top_final,sign-off --record,0.0296,0.000,0.0101,0,0,7390,release_1_1_clean.rst
