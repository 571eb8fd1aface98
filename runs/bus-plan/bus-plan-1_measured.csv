# planned and measured figures of each segment on the routed database of run bus-plan-1 (commit 01dca80),
# written by scripts/check_bus_plan.tcl (make measure-bus-plan); the plan is doc/bus_plan.csv
bus,port,segment,bits,length_mean_um_planned,length_mean_um,length_longest_um_planned,length_longest_um,repeaters_planned,repeaters,hold_cells_most,hold_cells,layers
client,0,pins to input register,133,3.63,3.47,3.70,5.63,133,133,266,266,M2 M3 M4 M5 M6
client,0,input register to descrambler,132,20.57,20.58,31.97,33.32,4,4,132,0,M2 M3 M4 M5
entry,0,entry station to column write registers,264,64.01,86.69,121.16,247.32,0,0,264,177,M2 M3 M4 M5 M6 M7
request,0,pin to request register,1,2.75,4.86,2.75,4.86,1,1,2,3,M2 M3 M4
request,0,request register to SRAM enables and addresses,80,133.68,146.28,193.75,233.80,4,28,80,0,M2 M3 M4 M5 M6 M7
read,0,SRAM to read station 1,272,70.62,94.17,126.34,246.27,0,0,0,0,M2 M3 M4 M5 M6 M7
read,0,read station 1 to read station 2,272,31.01,30.31,55.59,53.56,0,0,272,0,M2 M3 M4 M5 M6 M7
read,0,read station 2 to output register,272,4.95,4.83,6.91,7.99,0,0,272,0,M2 M3 M4 M5
read,0,output register to pins,273,3.76,4.35,4.73,6.64,546,546,273,0,M2 M3 M4 M5 M6
level,0,level register to level station,9,132.94,135.23,132.94,165.76,17,17,9,0,M2 M3 M4 M5 M6 M7
level,0,level station to fill engine,18,11.29,17.81,17.49,19.95,10,9,18,1,M2 M3 M4
client,1,pins to input register,133,3.63,3.64,3.70,7.63,133,133,266,266,M2 M3 M4 M5 M6
client,1,input register to descrambler,132,20.53,23.71,31.97,39.88,4,4,132,0,M2 M3 M4 M5
entry,1,entry station to column write registers,264,64.18,81.77,121.16,214.39,0,0,264,173,M2 M3 M4 M5 M6 M7
request,1,pin to request register,1,2.74,6.40,2.74,6.40,1,1,2,3,M2 M3 M4
request,1,request register to SRAM enables and addresses,80,104.73,113.14,165.18,183.63,4,27,80,0,M2 M3 M4 M5 M6 M7
read,1,SRAM to read station 1,272,70.47,90.48,126.34,211.43,0,0,0,0,M2 M3 M4 M5 M6 M7
read,1,read station 1 to read station 2,272,31.27,30.41,66.08,62.51,0,0,272,0,M2 M3 M4 M5 M6
read,1,read station 2 to output register,272,4.96,4.73,6.91,7.47,0,0,272,0,M2 M3 M4 M5
read,1,output register to pins,273,3.76,3.92,4.73,5.60,546,546,273,0,M2 M3 M4 M5 M6
level,1,level register to level station,9,132.94,128.17,132.94,132.44,16,16,9,0,M2 M3 M4 M5 M6
level,1,level station to fill engine,18,11.29,16.27,17.49,19.34,9,8,18,1,M2 M3 M4 M5
