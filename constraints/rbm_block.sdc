# Block constraints of rbm

# Core clock
# The uncertainty is an assumed pre-layout figure for jitter and for the skew of the
# twelve gated clock trees. The block has no divided clock, so there is no generated clock.
create_clock -name core_clk -period 20.0 [get_ports clk]
set_clock_uncertainty -setup 1.0 [get_clocks core_clk]
set_clock_uncertainty -hold 0.1 [get_clocks core_clk]

# Clock gates
# The cell_clock_gate instances in the engines and banks pass core_clk on, so their
# outputs need no clock of their own. Time each enable against the rising edge that
# closes the gate's latch.
set_clock_gating_check -setup 0.2 -hold 0.0 [get_clocks core_clk]

# Port delays
# Each -min figure takes the neighbour as a flip-flop on core_clk with no logic and no
# wire between it and the port, the fastest case it can present. Raise one only when
# the neighbour guarantees more.

# Reset
# rst_n asserts asynchronously and is released on core_clk by the synchronizer in front
# of the block. The maximum leaves half the cycle for the reset tree (recovery), and the
# minimum is the synchronizer's own clock to output (removal). rst_n also holds every
# clock gate open during reset, so it is a data path to the gate enables as well.
set_input_delay -clock core_clk -max 10.0 [get_ports rst_n]
set_input_delay -clock core_clk -min 0.1 [get_ports rst_n]

# Scan
# test_mode only forces the clock gates open. Tie it low for functional timing.
set_case_analysis 0 [get_ports test_mode]
set_input_delay -clock core_clk -max 18.5 [get_ports test_mode]
set_input_delay -clock core_clk -min 0.1 [get_ports test_mode]

# APB slave
set_input_delay -clock core_clk -max 16.0 [get_ports {apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay -clock core_clk -max 13.5 [get_ports {apb_paddr[*]}]
set_output_delay -clock core_clk -max 18.5 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay -clock core_clk -min 0.1 \
    [get_ports {apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_paddr[*]}]
set_output_delay -clock core_clk -min -0.1 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Segment requests and responses
set_input_delay -clock core_clk -max 17.5 [get_ports {segment_valid[*]}]
set_input_delay -clock core_clk -max 18.5 [get_ports {segment[*]}]
set_output_delay -clock core_clk -max 18.0 [get_ports {segment_ready[*]}]
set_output_delay -clock core_clk -max 18.5 [get_ports {response_valid[*] response[*]}]
set_input_delay -clock core_clk -min 0.1 [get_ports {segment_valid[*] segment[*]}]
set_output_delay -clock core_clk -min -0.1 \
    [get_ports {segment_ready[*] response_valid[*] response[*]}]

# Completion descriptors
# completion reaches completion_ready through logic, so both delays share that path.
set_input_delay -clock core_clk -max 17.5 [get_ports {completion_valid[*]}]
set_input_delay -clock core_clk -max 8.5 [get_ports {completion[*]}]
set_output_delay -clock core_clk -max 8.5 [get_ports {completion_ready[*]}]
set_input_delay -clock core_clk -min 0.1 [get_ports {completion_valid[*] completion[*]}]
set_output_delay -clock core_clk -min -0.1 [get_ports {completion_ready[*]}]

# Credit updates
set_input_delay -clock core_clk -max 18.0 [get_ports {credit_ready[*]}]
set_output_delay -clock core_clk -max 18.5 \
    [get_ports {credit_valid[*] credit_connection[*] credit_limit[*]}]
set_input_delay -clock core_clk -min 0.1 [get_ports {credit_ready[*]}]
set_output_delay -clock core_clk -min -0.1 \
    [get_ports {credit_valid[*] credit_connection[*] credit_limit[*]}]

# Port down
set_input_delay -clock core_clk -max 18.0 [get_ports {port_down[*]}]
set_output_delay -clock core_clk -max 18.0 [get_ports {abort_done[*]}]
set_input_delay -clock core_clk -min 0.1 [get_ports {port_down[*]}]
set_output_delay -clock core_clk -min -0.1 [get_ports {abort_done[*]}]

# Arbiter port
set_input_delay -clock core_clk -max 11.5 [get_ports memory_cmd_ready]
set_input_delay -clock core_clk -max 13.0 [get_ports {memory_write_ready memory_read_valid}]
set_input_delay -clock core_clk -max 18.0 [get_ports memory_read_error]
set_input_delay -clock core_clk -max 18.5 [get_ports {memory_read_data[*]}]
set_output_delay -clock core_clk -max 18.5 [get_ports {memory_cmd_valid memory_cmd_write}]
set_output_delay -clock core_clk -max 18.0 [get_ports {memory_cmd_address[*] memory_cmd_length[*]}]
set_output_delay -clock core_clk -max 18.0 [get_ports {memory_write_valid memory_write_data[*]}]
set_input_delay -clock core_clk -min 0.1 \
    [get_ports {memory_cmd_ready memory_write_ready memory_read_valid memory_read_error memory_read_data[*]}]
set_output_delay -clock core_clk -min -0.1 [get_ports {memory_cmd_valid memory_cmd_write \
    memory_cmd_address[*] memory_cmd_length[*] memory_write_valid memory_write_data[*]}]

# Ring indexes
set_input_delay -clock core_clk -max 18.0 [get_ports {cq_consumer_write[*] cq_consumer[*]}]
set_input_delay -clock core_clk -max 18.0 [get_ports {rr_producer_write[*] rr_producer[*]}]
set_output_delay -clock core_clk -max 18.5 [get_ports {cq_producer[*] cq_size_log2[*]}]
set_output_delay -clock core_clk -max 17.5 [get_ports {cq_ready[*]}]
set_output_delay -clock core_clk -max 18.5 [get_ports {rr_size_log2[*] rr_enable[*] rr_consumer[*]}]
set_input_delay -clock core_clk -min 0.1 \
    [get_ports {cq_consumer_write[*] cq_consumer[*] rr_producer_write[*] rr_producer[*]}]
set_output_delay -clock core_clk -min -0.1 \
    [get_ports {cq_producer[*] cq_size_log2[*] cq_ready[*] rr_size_log2[*] rr_enable[*] rr_consumer[*]}]

# Status and events
set_output_delay -clock core_clk -max 18.5 \
    [get_ports {ready reject_valid reject_reason[*] reject_handle[*]}]
set_output_delay -clock core_clk -max 18.5 \
    [get_ports {refused_valid refused_connection[*] refused_window[*]}]
set_output_delay -clock core_clk -min -0.1 [get_ports {ready reject_valid reject_reason[*] reject_handle[*] \
    refused_valid refused_connection[*] refused_window[*]}]
