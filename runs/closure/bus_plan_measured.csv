# planned and measured figures of each segment on the final database of run closure-1
# written by scripts/check_bus_plan.tcl (make measure-bus-plan); the plan is doc/bus_plan.csv
bus,port,segment,from_region,to_region,repeaters_planned,repeaters,upper_um_planned,upper_um,span_um_planned,span_um,length_um_planned,length_um,layers
client,0,pins to input register,PIN_WEST0,INPUT0,399,397,0.0,0.7,13.6,2.6,96.9,7.6,M1 M2 M3 M4 M5 M6
client,0,input register to descrambler,INPUT0,WEST,33,17,0.0,3.4,51.9,24.3,224.0,21.0,M1 M2 M3 M4 M5 M6
client,0,descrambler to compare arrays,WEST,MOUTH,528,399,0.0,29.8,7.6,71.8,242.9,210.4,M1 M2 M3 M4 M5 M6 M7
client,1,pins to input register,PIN_WEST1,INPUT1,399,395,0.0,1.1,13.6,3.4,96.9,7.8,M1 M2 M3 M4 M5 M6
client,1,input register to descrambler,INPUT1,WEST,33,10,0.0,6.0,51.9,15.2,224.0,20.7,M1 M2 M3 M4 M5 M6 M7
client,1,descrambler to compare arrays,WEST,MOUTH,528,371,0.0,19.4,7.6,76.0,242.9,199.5,M1 M2 M3 M4 M5 M6 M7
table,both,table to compare arrays and read data,WEST,MOUTH,1824,1142,0.0,2.5,7.6,48.4,242.9,20.4,M1 M2 M3 M4 M5 M6 M7
entry,0,entry to column write registers,BAND0,SLOT0,264,168,0.0,4.0,0.0,16.7,221.7,14.4,M1 M2 M3 M4 M5 M6
entry,1,entry to column write registers,BAND1,SLOT1,264,129,0.0,4.0,0.0,24.2,221.7,18.2,M1 M2 M3 M4 M5 M6 M7
request,0,request to address selects,CORE,BAND0,18,15,0.0,5.3,49.1,69.8,375.3,14.9,M1 M2 M3 M4 M5 M6
request,1,request to address selects,CORE,BAND1,18,11,0.0,12.3,49.1,75.0,375.3,24.5,M1 M2 M3 M4 M5 M6
read,0,SRAM to read station 1,BAND0,EAST0,0,0,36.2,60.1,65.8,68.3,252.6,63.5,M1 M2 M3 M4 M5 M6 M7
read,0,read station 1 to read station 2,EAST0,EAST0,68,12,0.0,3.6,0.0,16.9,118.9,17.4,M1 M2 M3 M4 M5 M6 M7
read,0,read station 2 to output register,EAST0,EAST0,136,108,0.0,0.0,0.0,6.2,118.9,5.0,M1 M2 M3 M4
read,0,output register to pins,EAST0,PIN_EAST0,680,617,0.0,0.5,23.5,7.5,121.6,9.8,M1 M2 M3 M4 M5 M6
read,1,SRAM to read station 1,BAND1,EAST1,0,0,36.2,53.6,65.8,66.5,252.6,60.2,M1 M2 M3 M4 M5 M6 M7
read,1,read station 1 to read station 2,EAST1,EAST1,68,13,0.0,2.5,0.0,15.7,118.9,15.1,M1 M2 M3 M4 M5 M6 M7
read,1,read station 2 to output register,EAST1,EAST1,136,101,0.0,0.0,0.0,5.4,118.9,5.0,M1 M2 M3 M4
read,1,output register to pins,EAST1,PIN_EAST1,680,631,0.0,0.5,23.5,7.1,121.6,10.0,M1 M2 M3 M4 M5 M6
level,0,level to level station,CORE,WEST,18,2,0.0,0.0,72.9,3.1,406.1,8.4,M1 M2 M3 M4
level,0,level station to fill engine,WEST,CORE,18,11,0.0,0.3,72.9,6.4,406.1,18.9,M1 M2 M3 M4 M5
level,1,level to level station,CORE,WEST,18,0,0.0,0.0,72.9,4.8,406.1,16.9,M1 M2 M3 M4
level,1,level station to fill engine,WEST,CORE,18,10,0.0,0.0,72.9,41.8,406.1,7.5,M1 M2 M3 M4
readback,both,counters to core read register,NORTH,NORTH,576,350,0.0,0.0,0.0,10.1,148.2,6.8,M1 M2 M3 M4 M5
readback,both,core read register to AXI read data,NORTH,NORTH,32,9,0.0,21.0,0.0,9.6,148.2,33.7,M1 M2 M3 M4 M5 M6
