name,figure,value
kamacite_dnr,bench_cycles,16737
kamacite_dnr,bench_sustained_blocks,256
kamacite_dnr,bench_sustained_cycles,6144
kamacite_dnr,cell_area_um2,18425.5
kamacite_dnr,core_area_um2,44761.8
kamacite_dnr,cycles_per_block,24
kamacite_dnr,die_area_um2,45699.2
kamacite_dnr,excepted_endpoints,420
kamacite_dnr,exceptions,15
kamacite_dnr,hold_slack_ns,0.003565
kamacite_dnr,max_delays_ns,5.5
kamacite_dnr,period_ns,1
kamacite_dnr,power_mw,61.5029
kamacite_dnr,setup_slack_ns,0.044766
kamacite_dnr,synth_cells,90850
kamacite_dnr,timed_endpoints,118852
kamacite_dnr,wire_length_um,633108
kamacite_dnr_1g2,bench_cycles,17324
kamacite_dnr_1g2,bench_sustained_blocks,256
kamacite_dnr_1g2,bench_sustained_cycles,6144
kamacite_dnr_1g2,cell_area_um2,18928.8
kamacite_dnr_1g2,core_area_um2,44761.8
kamacite_dnr_1g2,cycles_per_block,24
kamacite_dnr_1g2,die_area_um2,45699.2
kamacite_dnr_1g2,excepted_endpoints,350
kamacite_dnr_1g2,exceptions,15
kamacite_dnr_1g2,hold_slack_ns,0.003638
kamacite_dnr_1g2,max_delays_ns,5.333
kamacite_dnr_1g2,period_ns,0.833
kamacite_dnr_1g2,power_mw,68.0946
kamacite_dnr_1g2,setup_slack_ns,0.032647
kamacite_dnr_1g2,synth_cells,91841
kamacite_dnr_1g2,timed_endpoints,119200
kamacite_dnr_1g2,wire_length_um,658713
kamacite_dnr_eco1,bench_cycles,16737
kamacite_dnr_eco1,bench_sustained_blocks,256
kamacite_dnr_eco1,bench_sustained_cycles,6144
kamacite_dnr_eco1,cell_area_um2,18432.8
kamacite_dnr_eco1,core_area_um2,44761.8
kamacite_dnr_eco1,cycles_per_block,24
kamacite_dnr_eco1,die_area_um2,45699.2
kamacite_dnr_eco1,excepted_endpoints,424
kamacite_dnr_eco1,exceptions,15
kamacite_dnr_eco1,hold_slack_ns,0.004585
kamacite_dnr_eco1,max_delays_ns,5.5
kamacite_dnr_eco1,period_ns,1
kamacite_dnr_eco1,power_mw,61.5062
kamacite_dnr_eco1,setup_slack_ns,0.044754
kamacite_dnr_eco1,synth_cells,90873
kamacite_dnr_eco1,timed_endpoints,118876
kamacite_dnr_eco1,wire_length_um,634292
