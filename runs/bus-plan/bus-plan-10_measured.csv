# planned and measured figures of each segment on the final database of run bus-plan-10,
# written by scripts/check_bus_plan.tcl (make measure-bus-plan); the plan is doc/bus_plan.csv
bus,port,segment,bits,length_mean_um_planned,length_mean_um,length_longest_um_planned,length_longest_um,repeaters_planned,repeaters,hold_cells_most,hold_cells,layers
client,0,pins to input register,133,3.63,3.76,3.70,7.91,133,133,399,265,M2 M3 M4 M5 M6
client,0,input register to descrambler,132,22.88,23.05,40.18,40.13,4,4,264,0,M2 M3 M4 M5 M6
entry,0,entry station to column write registers,264,70.74,67.78,139.85,131.38,0,0,528,80,M2 M3 M4 M5 M6 M7
request,0,pin to request register,1,2.75,4.72,2.75,4.72,1,1,3,2,M2 M3 M4
request,0,request register to SRAM enables and addresses,80,136.75,131.69,199.17,194.48,4,21,160,9,M2 M3 M4 M5 M6 M7
read,0,SRAM to read station 1,272,81.85,78.30,150.76,144.66,0,0,0,0,M2 M3 M4 M5 M6 M7
read,0,read station 1 to read station 2,272,28.11,27.52,57.29,54.21,0,0,544,0,M2 M3 M4 M5 M6
read,0,read station 2 to output register,272,4.95,4.85,6.91,7.40,0,0,544,3,M2 M3 M4 M5
read,0,output register to pins,273,3.76,4.18,4.73,7.03,546,546,546,0,M2 M3 M4 M5 M6
level,0,level register to level station,9,132.94,125.79,132.94,128.70,17,17,18,0,M2 M3 M4 M5 M6
level,0,level station to fill engine,18,22.99,23.37,30.39,31.19,10,10,36,0,M2 M3 M4 M5 M6
client,1,pins to input register,133,3.63,4.18,3.70,8.44,133,133,399,260,M2 M3 M4 M5 M6
client,1,input register to descrambler,132,23.01,23.29,40.16,40.66,4,4,264,0,M2 M3 M4 M5 M6 M7
entry,1,entry station to column write registers,264,70.73,68.03,139.85,129.93,0,0,528,149,M2 M3 M4 M5 M6 M7
request,1,pin to request register,1,2.74,4.15,2.74,4.15,1,1,3,1,M2 M3 M4
request,1,request register to SRAM enables and addresses,80,107.55,104.43,169.35,161.36,4,21,160,9,M2 M3 M4 M5 M6 M7
read,1,SRAM to read station 1,272,81.84,78.26,150.74,140.68,0,0,0,0,M2 M3 M4 M5 M6 M7
read,1,read station 1 to read station 2,272,31.17,30.28,65.51,62.59,0,0,544,0,M2 M3 M4 M5 M6
read,1,read station 2 to output register,272,4.96,4.73,6.91,7.13,0,0,544,0,M2 M3 M4 M5
read,1,output register to pins,273,3.76,3.64,4.73,6.88,546,546,546,0,M2 M3 M4 M5 M6
level,1,level register to level station,9,132.94,126.01,132.94,126.80,16,16,18,0,M2 M3 M4 M5 M6 M7
level,1,level station to fill engine,18,24.38,26.19,34.36,37.98,9,9,36,0,M2 M3 M4 M5 M6 M7
