# planned and measured figures of each segment on the final database of run bus-plan-16,
# written by scripts/check_bus_plan.tcl (make measure-bus-plan); the plan is doc/bus_plan.csv
bus,port,segment,bits,length_mean_um_planned,length_mean_um,length_longest_um_planned,length_longest_um,repeaters_planned,repeaters,hold_cells_most,hold_cells,layers
client,0,pins to input register,133,2.93,2.69,3.00,3.14,133,133,399,266,M2 M3 M4 M5 M6
client,0,input register to descrambler,132,22.88,23.02,40.18,40.00,4,4,264,0,M2 M3 M4 M5 M6
entry,0,entry station to column write registers,264,70.74,67.21,139.85,129.75,0,0,528,152,M2 M3 M4 M5 M6 M7
request,0,pin to request register,1,4.22,3.98,4.22,3.98,1,1,3,2,M2 M3 M4
request,0,request register to SRAM enables and addresses,80,136.75,133.28,199.17,198.81,4,21,160,8,M2 M3 M4 M5 M6 M7
read,0,SRAM to read station 1,272,80.42,77.75,148.56,145.71,0,0,0,0,M2 M3 M4 M5 M6 M7
read,0,read station 1 to read station 2,272,28.11,27.59,57.29,54.32,0,0,544,0,M2 M3 M4 M5 M6
read,0,read station 2 to output register,272,4.92,4.82,8.38,8.06,0,0,544,0,M2 M3 M4
read,0,output register to pins,273,3.73,3.42,6.80,6.65,546,546,546,0,M2 M3 M4 M5 M6
level,0,level register to level station,9,132.94,126.62,132.94,128.29,17,17,18,0,M2 M3 M4 M5 M6
level,0,level station to fill engine,18,22.99,23.43,30.39,30.76,10,10,36,0,M2 M3 M4 M5
client,1,pins to input register,133,2.93,2.68,3.00,2.88,133,133,399,266,M2 M3 M4 M5 M6
client,1,input register to descrambler,132,23.01,23.23,40.16,40.24,4,4,264,0,M2 M3 M4 M5 M6 M7
entry,1,entry station to column write registers,264,70.73,66.95,139.85,130.60,0,0,528,131,M2 M3 M4 M5 M6 M7
request,1,pin to request register,1,4.20,4.10,4.20,4.10,1,1,3,2,M2 M3 M4
request,1,request register to SRAM enables and addresses,80,107.55,103.92,169.35,163.39,4,20,160,8,M2 M3 M4 M5 M6 M7
read,1,SRAM to read station 1,272,80.42,77.90,148.54,146.50,0,0,0,0,M2 M3 M4 M5 M6 M7
read,1,read station 1 to read station 2,272,31.17,30.31,65.51,62.18,0,0,544,0,M2 M3 M4 M5 M6
read,1,read station 2 to output register,272,4.81,4.73,7.67,8.01,0,0,544,0,M2 M3 M4 M5
read,1,output register to pins,273,3.74,3.44,7.61,6.91,546,546,546,0,M2 M3 M4 M5 M6
level,1,level register to level station,9,132.94,127.02,132.94,129.62,16,16,18,0,M2 M3 M4 M5 M6
level,1,level station to fill engine,18,24.38,26.12,34.36,37.28,9,9,36,0,M2 M3 M4 M5 M6 M7
