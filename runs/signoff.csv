name,figure,value
imber_ecr,bench_lanes,64
imber_ecr,bench_stripe_cycles,640
imber_ecr,cell_area_um2,8672.29
imber_ecr,core_area_um2,103241
imber_ecr,die_area_um2,104654
imber_ecr,excepted_endpoints,0
imber_ecr,exceptions,2
imber_ecr,hold_slack_ns,0.001851
imber_ecr,period_ns,0.943
imber_ecr,power_mw,732.733
imber_ecr,setup_slack_ns,0.001364
imber_ecr,stripe_cycles_at_64_lanes,640
imber_ecr,synth_cells,44224
imber_ecr,timed_endpoints,54814
imber_ecr,wire_length_um,741990
rebuild_partition,bench_lanes,64
rebuild_partition,bench_stripe_cycles,640
rebuild_partition,cell_area_um2,4508.7
rebuild_partition,core_area_um2,15096.7
rebuild_partition,die_area_um2,15286.8
rebuild_partition,excepted_endpoints,0
rebuild_partition,exceptions,2
rebuild_partition,hold_slack_ns,0.004328
rebuild_partition,period_ns,0.943
rebuild_partition,power_mw,171.377
rebuild_partition,setup_slack_ns,0.011798
rebuild_partition,synth_cells,25511
rebuild_partition,timed_endpoints,20016
rebuild_partition,wire_length_um,271037
