name,figure,value
caliper_img,bench_cycles_per_sample,18604
caliper_img,cell_area_um2,12501
caliper_img,core_area_um2,65610
caliper_img,die_area_um2,65785
caliper_img,excepted_endpoints,0
caliper_img,exceptions,4
caliper_img,hold_slack_ns,0.009656
caliper_img,period_ns,1
caliper_img,power_mw,48.6327
caliper_img,setup_slack_ns,0.021737
caliper_img,synth_cells,97118
caliper_img,timed_endpoints,28996
caliper_img,wire_length_um,845543
