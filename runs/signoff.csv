name,figure,value
exu_check,bench_cycles_per_instruction,8
exu_check,cell_area_um2,2652.26
exu_check,core_area_um2,5713.54
exu_check,die_area_um2,6155.84
exu_check,excepted_endpoints,0
exu_check,exceptions,2
exu_check,hold_slack_ns,0.015928
exu_check,period_ns,1.0667
exu_check,power_mw,9.1027
exu_check,setup_slack_ns,0.002388
exu_check,synth_cells,12674
exu_check,timed_endpoints,14034
exu_check,wire_length_um,180390
