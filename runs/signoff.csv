name,figure,value
bomarea_exu,bench_cycles_per_instruction,16
bomarea_exu,cell_area_um2,3840.49
bomarea_exu,core_area_um2,72429.2
bomarea_exu,die_area_um2,73683.8
bomarea_exu,excepted_endpoints,432
bomarea_exu,exceptions,8
bomarea_exu,hold_slack_ns,0.005942
bomarea_exu,max_delays_ns,1.0667
bomarea_exu,period_ns,1.0667
bomarea_exu,power_mw,171.581
bomarea_exu,setup_slack_ns,0.015357
bomarea_exu,synth_cells,22204
bomarea_exu,timed_endpoints,20959
bomarea_exu,wire_length_um,353383
bomarea_exu-shuffle,bench_cycles_per_instruction,16
bomarea_exu-shuffle,cell_area_um2,4112.43
bomarea_exu-shuffle,core_area_um2,72429.2
bomarea_exu-shuffle,die_area_um2,73683.8
bomarea_exu-shuffle,excepted_endpoints,432
bomarea_exu-shuffle,exceptions,8
bomarea_exu-shuffle,hold_slack_ns,0.010095
bomarea_exu-shuffle,max_delays_ns,1.0667
bomarea_exu-shuffle,period_ns,1.0667
bomarea_exu-shuffle,power_mw,174.937
bomarea_exu-shuffle,setup_slack_ns,-0.160221
bomarea_exu-shuffle,synth_cells,22407
bomarea_exu-shuffle,timed_endpoints,21021
bomarea_exu-shuffle,wire_length_um,420994
exu_check,bench_cycles_per_instruction,16
exu_check,cell_area_um2,1659.85
exu_check,core_area_um2,2880.13
exu_check,die_area_um2,3263.3
exu_check,excepted_endpoints,0
exu_check,exceptions,2
exu_check,hold_slack_ns,0.017674
exu_check,period_ns,1.0667
exu_check,power_mw,5.35223
exu_check,setup_slack_ns,0.011201
exu_check,synth_cells,8280
exu_check,timed_endpoints,9422
exu_check,wire_length_um,93059.6
exu_check-shuffle,bench_cycles_per_instruction,16
exu_check-shuffle,cell_area_um2,2132.15
exu_check-shuffle,core_area_um2,2880.13
exu_check-shuffle,die_area_um2,3263.3
exu_check-shuffle,excepted_endpoints,0
exu_check-shuffle,exceptions,2
exu_check-shuffle,hold_slack_ns,0.011584
exu_check-shuffle,period_ns,1.0667
exu_check-shuffle,power_mw,6.73265
exu_check-shuffle,setup_slack_ns,0.016224
exu_check-shuffle,synth_cells,12174
exu_check-shuffle,timed_endpoints,11138
exu_check-shuffle,wire_length_um,116326
exu_lanepair,bench_cycles_per_instruction,16
exu_lanepair,cell_area_um2,5321.18
exu_lanepair,core_area_um2,12331.9
exu_lanepair,die_area_um2,12861
exu_lanepair,excepted_endpoints,0
exu_lanepair,exceptions,2
exu_lanepair,hold_slack_ns,0.002467
exu_lanepair,period_ns,1.0667
exu_lanepair,power_mw,39.2176
exu_lanepair,setup_slack_ns,0.010373
exu_lanepair,synth_cells,31321
exu_lanepair,timed_endpoints,26550
exu_lanepair,wire_length_um,250306
exu_lanepair-shuffle,bench_cycles_per_instruction,16
exu_lanepair-shuffle,cell_area_um2,5385.09
exu_lanepair-shuffle,core_area_um2,12331.9
exu_lanepair-shuffle,die_area_um2,12861
exu_lanepair-shuffle,excepted_endpoints,0
exu_lanepair-shuffle,exceptions,2
exu_lanepair-shuffle,hold_slack_ns,0.001567
exu_lanepair-shuffle,period_ns,1.0667
exu_lanepair-shuffle,power_mw,39.5882
exu_lanepair-shuffle,setup_slack_ns,0.003856
exu_lanepair-shuffle,synth_cells,30627
exu_lanepair-shuffle,timed_endpoints,26566
exu_lanepair-shuffle,wire_length_um,257805
