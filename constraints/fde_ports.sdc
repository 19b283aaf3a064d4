# fde ports, derates and crossings, common to every mode

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its own delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# drivers
# A timing view for the top leaves the driver out, because the top times its own drivers and
# the clock port's would otherwise sit in every arc of the view.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# loads, west
set_load 4 [get_ports fr_ready]
set_load 10 [get_ports cir_ready]

# loads, east, north and south
set_load 10 [get_ports {sym_valid sym_first sym_chan* sym_i* sym_q*}]
set_load 10 [get_ports {hrdata* hreadyout hresp}]
set_load 10 [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the registers, so the sign-off procedures
# are read after the clocks, case analysis and loads.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# frame input, west
set frame_in [get_ports {fr_valid fr_first fr_last fr_chan* fr_pn* fr_seq* fr_i0* fr_q0* fr_i1* fr_q1*}]
set_input_delay {*}$core -max 310 $frame_in
set_input_delay {*}$core -min 0 $frame_in
set_output_delay {*}$core -max 310 [get_ports fr_ready]
set_output_delay {*}$core -min 0 [get_ports fr_ready]

# impulse response input, west
set cir_in [get_ports {cir_valid cir_first cir_last cir_seq* cir_i* cir_q*}]
set_input_delay {*}$core -max 440 $cir_in
set_input_delay {*}$core -min 0 $cir_in
set_output_delay {*}$core -max 440 [get_ports cir_ready]
set_output_delay {*}$core -min 0 [get_ports cir_ready]

# symbol output, east
set sym_out [get_ports {sym_valid sym_first sym_chan* sym_i* sym_q*}]
set_output_delay {*}$core -max 350 $sym_out
set_output_delay {*}$core -min 0 $sym_out

# AHB-Lite, north
set ahb_in [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_out [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$fabric -max 1100 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max 1100 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# scan, south
# Chains 0 to 14 shift on clk and chain 15 on hclk. Each chain is gated by scan_en at both
# ends, so in functional mode, with scan_en held low, these ports time nothing.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
# scan_en comes from the tester with the core clock, which also times it into chain 15's
# registers on hclk; a second reference on hclk, whose tree is 150 ps shorter, would ask
# for hold buffers on the whole scan_en tree.
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# resets
# rst_n reaches only the D pin of its two-flop synchronizer's first stage, which a pin
# without a clock would leave unconstrained, so it gets a zero input delay on clk. hresetn is
# asserted without a clock and released through fde_rstsync. We bound both to one period of
# their own clock and drop the hold check, which has no clock edge to refer to.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 882 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# clock crossings
# The bridge's request and acknowledge pass two-flop synchronizers, and its holding
# registers are stable while they are read. A crossing path must stay within one core
# period so that the data settle before the request is seen; hold has no relation to check.
# Only register-to-register paths are bounded here, since scan_en is timed against both
# clocks and must keep its own budget.
set core_registers [all_registers -clock clk]
set fabric_registers [all_registers -clock hclk]
set_max_delay 882 -ignore_clock_latency -from $core_registers -to $fabric_registers
set_false_path -hold -from $core_registers -to $fabric_registers
set_max_delay 882 -ignore_clock_latency -from $fabric_registers -to $core_registers
set_false_path -hold -from $fabric_registers -to $core_registers
