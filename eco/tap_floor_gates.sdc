# Timing of the tap floor ECO's gates for their synthesis (times in ps). The gates sit between
# registers of the core clock: an input arrives about 200 ps after the edge (clock-to-output
# and wire), and an output must be at the D pins 150 ps before the next one (setup, uncertainty
# and the wires to registers spread over the die).
create_clock -name clk -period 882
set_input_delay 200 -clock clk [all_inputs]
set_output_delay 150 -clock clk [all_outputs]
