# planned and measured figures of each segment on the final database of run release-1.1,
# written by scripts/check_bus_plan.tcl (make measure-bus-plan); the plan is doc/bus_plan.csv
bus,port,segment,bits,length_mean_um_planned,length_mean_um,length_longest_um_planned,length_longest_um,repeaters_planned,repeaters,hold_cells_most,hold_cells,layers
client,0,pins to input register,133,3.63,3.31,3.70,4.97,133,133,399,266,M2 M3 M4 M5 M6
client,0,input register to descrambler,132,20.55,20.74,31.98,36.37,4,4,264,0,M2 M3 M4 M5 M6 M7
entry,0,entry station to column write registers,264,70.74,66.78,139.85,130.07,0,0,528,13,M2 M3 M4 M5 M6 M7
request,0,pin to request register,1,2.75,4.93,2.75,4.93,1,1,3,2,M2 M3 M4
request,0,request register to SRAM enables and addresses,80,133.68,153.09,193.75,200.64,4,22,160,0,M2 M3 M4 M5 M6 M7
read,0,SRAM to read station 1,272,81.85,79.14,150.76,156.06,0,0,0,0,M2 M3 M4 M5 M6 M7
read,0,read station 1 to read station 2,272,28.11,27.54,57.29,54.20,0,0,544,0,M2 M3 M4 M5 M6
read,0,read station 2 to output register,272,4.95,4.84,6.91,7.56,0,0,544,0,M2 M3 M4
read,0,output register to pins,273,3.76,4.15,4.73,6.47,546,546,546,0,M2 M3 M4 M5 M6
level,0,level register to level station,9,132.94,126.96,132.94,133.29,17,17,18,0,M2 M3 M4 M5 M6
level,0,level station to fill engine,18,11.29,26.65,17.49,33.72,10,9,36,0,M2 M3 M4
client,1,pins to input register,133,3.63,3.35,3.70,6.12,133,133,399,266,M2 M3 M4 M5 M6
client,1,input register to descrambler,132,20.54,21.06,31.98,34.45,4,4,264,0,M2 M3 M4 M5 M6 M7
entry,1,entry station to column write registers,264,70.73,67.51,139.85,139.71,0,0,528,0,M2 M3 M4 M5 M6 M7
request,1,pin to request register,1,2.74,4.08,2.74,4.08,1,1,3,1,M2 M3 M4
request,1,request register to SRAM enables and addresses,80,104.73,125.96,165.18,156.84,4,20,160,0,M2 M3 M4 M5 M6 M7
read,1,SRAM to read station 1,272,81.84,79.64,150.74,152.96,0,0,0,0,M2 M3 M4 M5 M6 M7
read,1,read station 1 to read station 2,272,31.17,30.31,65.51,62.30,0,0,544,0,M2 M3 M4 M5 M6
read,1,read station 2 to output register,272,4.96,4.76,6.91,7.86,0,0,544,0,M2 M3 M4 M5
read,1,output register to pins,273,3.76,3.65,4.73,5.54,546,546,546,0,M2 M3 M4 M5 M6
level,1,level register to level station,9,132.94,127.60,132.94,130.71,16,16,18,0,M2 M3 M4 M5 M6
level,1,level station to fill engine,18,11.29,27.10,17.49,39.46,9,8,36,0,M2 M3 M4 M5
