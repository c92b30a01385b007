# CLOCKS
# Both clock ports carry the 100 MHz tester clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tag SRAM has a typical view only, so its arcs get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN
# Shift enable is held high for the whole of this mode, so every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Scan chains, chain 7 in the ring domain
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3000 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 3000 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$ring -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Functional ports, driven and strobed by the tester
set core_inputs [get_ports {snp_req_valid snp_req_id* snp_req_op snp_req_addr* snp_rsp_ready upd*_valid upd*_op* upd*_thread upd*_addr* tx_begin tx_commit}]
set core_outputs [get_ports {snp_req_ready snp_rsp_valid snp_rsp_id* snp_rsp_hit snp_rsp_presence* snp_rsp_aborted* snp_rsp_recall_* upd*_ready tx_abort* tx_committed*}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 3000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# RESETS
# A zero input delay gives the timer an arrival at the reset pins, so that the bound below
# starts there. The bound, not this delay, is what the paths are held to.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# Both resets stay asynchronous at the pins and go only to their two-stage synchronizers.
# Their arrival is bounded as in functional mode, and hold is not checked because the
# synchronizer settles whatever edge the pin shows.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold on the raw resets is meaningless for the same reason.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING TO CORE CROSSING
# The two clock ports have separate trees that are not balanced against each other, and no
# chain crosses between them. The handshake paths keep the functional bound of one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The reverse direction carries the acknowledge and the read data, bounded alike.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The trees are not balanced against each other, so a hold check between them is meaningless.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Same for the reverse direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
