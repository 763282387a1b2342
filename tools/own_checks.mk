# Simulator and router commands of the own checks

# Simulate the RTL, and netlists with their cells' timing paths and checks off
OWN_SIM_RTL = $(SIM_RUN) --threads 2 $(DESIGN_DEFINES:%=-D%) -f {files} --top {top}
OWN_SIM_NETLIST = $(SIM_RUN) --threads 2 -nospecify -f {files} --top {top}

# Write a stage's database as DEF (set FLOW_INPUT_DB and FLOW_DEF)
OWN_WRITE_DEF = $(PNR_BATCH) flow/write_def.tcl
