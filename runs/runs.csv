run,commit,stage,lanes,cells,std_area_um2,wns_ps,tns_ns,hold_ps,overflow,drc,utilisation,note
synth-l2-a,319522d,synthesis,2,70385,8622,+3,0,,,,,stock ABC script; LVT RVT SLVT; counting run for LANES
synth-l3-a,319522d,synthesis,3,86427,10401,,,,,,,stock ABC script; LVT RVT SLVT; counting run for LANES
place-a,319522d,detailed placement,2,69661,9016,-202,-26.6,not run,not run,not run,0.527,ripple carries in the image add and lane partial products
synth-b,b8e3892,synthesis,2,95415,10666,+10,0,,,,,ABC delay script; LVT RVT
place-b,4b56591,detailed placement,2,,,-131,-4.1,not run,not run,not run,,single core reset flip-flop; image_acc squarer
place-c,4cb4c5e,detailed placement,2,107165,12017,-150,-1.6,not run,not run,not run,0.507,15 endpoints left in the image add of image_acc
place-d,4647137,detailed placement,2,107231,12003,+22,0,not run,not run,not run,0.507,image add split over two cycles; timing met at placement
