name,figure,value
bomarea_exu,bench_cycles_per_instruction,16
bomarea_exu,cell_area_um2,3824.41
bomarea_exu,core_area_um2,72429.2
bomarea_exu,die_area_um2,73683.8
bomarea_exu,excepted_endpoints,432
bomarea_exu,exceptions,8
bomarea_exu,hold_slack_ns,0.001847
bomarea_exu,max_delays_ns,1.0667
bomarea_exu,period_ns,1.0667
bomarea_exu,power_mw,171.508
bomarea_exu,setup_slack_ns,0.011152
bomarea_exu,synth_cells,22316
bomarea_exu,timed_endpoints,20959
bomarea_exu,wire_length_um,357176
bomarea_exu-shuffle,bench_cycles_per_instruction,16
bomarea_exu-shuffle,cell_area_um2,3913.29
bomarea_exu-shuffle,core_area_um2,72429.2
bomarea_exu-shuffle,die_area_um2,73683.8
bomarea_exu-shuffle,excepted_endpoints,432
bomarea_exu-shuffle,exceptions,8
bomarea_exu-shuffle,hold_slack_ns,0.008557
bomarea_exu-shuffle,max_delays_ns,1.0667
bomarea_exu-shuffle,period_ns,1.0667
bomarea_exu-shuffle,power_mw,174.477
bomarea_exu-shuffle,setup_slack_ns,0.013749
bomarea_exu-shuffle,synth_cells,22508
bomarea_exu-shuffle,timed_endpoints,21021
bomarea_exu-shuffle,wire_length_um,407193
exu_check,bench_cycles_per_instruction,16
exu_check,cell_area_um2,1653.11
exu_check,core_area_um2,2880.13
exu_check,die_area_um2,3263.3
exu_check,excepted_endpoints,0
exu_check,exceptions,2
exu_check,hold_slack_ns,0.015247
exu_check,period_ns,1.0667
exu_check,power_mw,5.34257
exu_check,setup_slack_ns,0.013154
exu_check,synth_cells,8280
exu_check,timed_endpoints,9422
exu_check,wire_length_um,92820.2
exu_check-shuffle,bench_cycles_per_instruction,16
exu_check-shuffle,cell_area_um2,2130.46
exu_check-shuffle,core_area_um2,2880.13
exu_check-shuffle,die_area_um2,3263.3
exu_check-shuffle,excepted_endpoints,0
exu_check-shuffle,exceptions,2
exu_check-shuffle,hold_slack_ns,0.009435
exu_check-shuffle,period_ns,1.0667
exu_check-shuffle,power_mw,6.71506
exu_check-shuffle,setup_slack_ns,0.007048
exu_check-shuffle,synth_cells,12174
exu_check-shuffle,timed_endpoints,11138
exu_check-shuffle,wire_length_um,116192
exu_lanepair,bench_cycles_per_instruction,16
exu_lanepair,cell_area_um2,5311.38
exu_lanepair,core_area_um2,12331.9
exu_lanepair,die_area_um2,12861
exu_lanepair,excepted_endpoints,0
exu_lanepair,exceptions,2
exu_lanepair,hold_slack_ns,0.003187
exu_lanepair,period_ns,1.0667
exu_lanepair,power_mw,39.0679
exu_lanepair,setup_slack_ns,0.004759
exu_lanepair,synth_cells,31321
exu_lanepair,timed_endpoints,26418
exu_lanepair,wire_length_um,250976
exu_lanepair-shuffle,bench_cycles_per_instruction,16
exu_lanepair-shuffle,cell_area_um2,5392.69
exu_lanepair-shuffle,core_area_um2,12331.9
exu_lanepair-shuffle,die_area_um2,12861
exu_lanepair-shuffle,excepted_endpoints,0
exu_lanepair-shuffle,exceptions,2
exu_lanepair-shuffle,hold_slack_ns,0.002138
exu_lanepair-shuffle,period_ns,1.0667
exu_lanepair-shuffle,power_mw,39.7075
exu_lanepair-shuffle,setup_slack_ns,0.003051
exu_lanepair-shuffle,synth_cells,30627
exu_lanepair-shuffle,timed_endpoints,26434
exu_lanepair-shuffle,wire_length_um,256692
