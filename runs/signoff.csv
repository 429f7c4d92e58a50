name,figure,value
ogallala_evm,bench_symbol_cycles,5292
ogallala_evm,cell_area_um2,1.33389e+06
ogallala_evm,core_area_um2,6.83614e+06
ogallala_evm,die_area_um2,6.95556e+06
ogallala_evm,excepted_endpoints,12806
ogallala_evm,exceptions,16
ogallala_evm,hold_slack_ns,0.075131
ogallala_evm,max_delays_ns,53.02
ogallala_evm,period_ns,13.02
ogallala_evm,power_mw,185.499
ogallala_evm,setup_slack_ns,0.030532
ogallala_evm,synth_cells,113732
ogallala_evm,timed_endpoints,71256
ogallala_evm,wire_length_um,6.40247e+06
ogallala_evm_eco1,bench_symbol_cycles,5292
ogallala_evm_eco1,cell_area_um2,1.20518e+06
ogallala_evm_eco1,core_area_um2,6.83614e+06
ogallala_evm_eco1,die_area_um2,6.95556e+06
ogallala_evm_eco1,excepted_endpoints,8750
ogallala_evm_eco1,exceptions,16
ogallala_evm_eco1,hold_slack_ns,0.053116
ogallala_evm_eco1,max_delays_ns,53.02
ogallala_evm_eco1,period_ns,13.02
ogallala_evm_eco1,power_mw,167.246
ogallala_evm_eco1,setup_slack_ns,0.132474
ogallala_evm_eco1,synth_cells,112763
ogallala_evm_eco1,timed_endpoints,65169
ogallala_evm_eco1,wire_length_um,5.12755e+06
