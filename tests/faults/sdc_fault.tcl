# Constraint fault

# Run: FAULT_IN=placed.odb openroad -exit sdc_fault.tcl

read_db $::env(FAULT_IN)

# Name a port that the design does not have
create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 450 -clock clk [get_ports lit_datum]
puts "Fault: constrained lit_datum, which is no port of the design"
