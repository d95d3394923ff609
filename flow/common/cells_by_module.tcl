yosys -import
read_liberty -lib $::env(LIBERTY)
read_verilog -defer $::env(NETLIST)
hierarchy -top $::env(DESIGN_NAME)
tee -q -o $::env(REPORT) stat -liberty $::env(LIBERTY) -top $::env(DESIGN_NAME)
