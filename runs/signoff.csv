name,figure,value
bomarea_exu,bench_cycles_per_instruction,16
bomarea_exu,cell_area_um2,3839.63
bomarea_exu,core_area_um2,72429.2
bomarea_exu,die_area_um2,73683.8
bomarea_exu,excepted_endpoints,432
bomarea_exu,exceptions,8
bomarea_exu,hold_slack_ns,0.006798
bomarea_exu,max_delays_ns,1.0667
bomarea_exu,period_ns,1.0667
bomarea_exu,power_mw,171.613
bomarea_exu,setup_slack_ns,0.015791
bomarea_exu,synth_cells,22204
bomarea_exu,timed_endpoints,20959
bomarea_exu,wire_length_um,352373
bomarea_exu-shuffle,bench_cycles_per_instruction,16
bomarea_exu-shuffle,cell_area_um2,3914.42
bomarea_exu-shuffle,core_area_um2,72429.2
bomarea_exu-shuffle,die_area_um2,73683.8
bomarea_exu-shuffle,excepted_endpoints,432
bomarea_exu-shuffle,exceptions,8
bomarea_exu-shuffle,hold_slack_ns,0.011166
bomarea_exu-shuffle,max_delays_ns,1.0667
bomarea_exu-shuffle,period_ns,1.0667
bomarea_exu-shuffle,power_mw,174.087
bomarea_exu-shuffle,setup_slack_ns,0.011633
bomarea_exu-shuffle,synth_cells,22407
bomarea_exu-shuffle,timed_endpoints,21021
bomarea_exu-shuffle,wire_length_um,393272
exu_check,bench_cycles_per_instruction,16
exu_check,cell_area_um2,1659.85
exu_check,core_area_um2,2880.13
exu_check,die_area_um2,3263.3
exu_check,excepted_endpoints,0
exu_check,exceptions,2
exu_check,hold_slack_ns,0.01764
exu_check,period_ns,1.0667
exu_check,power_mw,5.35215
exu_check,setup_slack_ns,0.011256
exu_check,synth_cells,8280
exu_check,timed_endpoints,9422
exu_check,wire_length_um,93064.4
exu_check-shuffle,bench_cycles_per_instruction,16
exu_check-shuffle,cell_area_um2,2134.23
exu_check-shuffle,core_area_um2,2880.13
exu_check-shuffle,die_area_um2,3263.3
exu_check-shuffle,excepted_endpoints,0
exu_check-shuffle,exceptions,2
exu_check-shuffle,hold_slack_ns,0.011278
exu_check-shuffle,period_ns,1.0667
exu_check-shuffle,power_mw,6.71778
exu_check-shuffle,setup_slack_ns,0.00809
exu_check-shuffle,synth_cells,12174
exu_check-shuffle,timed_endpoints,11138
exu_check-shuffle,wire_length_um,116533
exu_lanepair,bench_cycles_per_instruction,16
exu_lanepair,cell_area_um2,5321.61
exu_lanepair,core_area_um2,12331.9
exu_lanepair,die_area_um2,12861
exu_lanepair,excepted_endpoints,0
exu_lanepair,exceptions,2
exu_lanepair,hold_slack_ns,0.003959
exu_lanepair,period_ns,1.0667
exu_lanepair,power_mw,39.218
exu_lanepair,setup_slack_ns,0.009487
exu_lanepair,synth_cells,31321
exu_lanepair,timed_endpoints,26550
exu_lanepair,wire_length_um,250330
exu_lanepair-shuffle,bench_cycles_per_instruction,16
exu_lanepair-shuffle,cell_area_um2,5385.65
exu_lanepair-shuffle,core_area_um2,12331.9
exu_lanepair-shuffle,die_area_um2,12861
exu_lanepair-shuffle,excepted_endpoints,0
exu_lanepair-shuffle,exceptions,2
exu_lanepair-shuffle,hold_slack_ns,0.000528
exu_lanepair-shuffle,period_ns,1.0667
exu_lanepair-shuffle,power_mw,39.5888
exu_lanepair-shuffle,setup_slack_ns,0.001461
exu_lanepair-shuffle,synth_cells,30627
exu_lanepair-shuffle,timed_endpoints,26566
exu_lanepair-shuffle,wire_length_um,257801
