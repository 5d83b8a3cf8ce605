# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_propagated_clock [all_clocks]

# TEST CONTROLS
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORTS
# Every port is timed from or to the ideal clock edge at the block's pin, with
# no driver, uncertainty or derate, as the Liberty views are written.
set_input_delay 0 -clock core_clk [get_ports {west_* scan_in*}]
set_input_delay 0 -clock reg_clk [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay 0 -clock core_clk [get_ports {east_* scan_out*}]
set_output_delay 0 -clock reg_clk [get_ports {reg_ack reg_rdata*}]
set_load 10 [all_outputs]

# RESETS
# Both resets are launched from core_clk. The block bounds each of them to
# 1000 ps, and from a core_clk launch every capture clock is 1000 ps away, so
# the views' arcs and the bounds meet on the same figure.
set_input_delay 0 -clock core_clk [get_ports {rst_core_n rst_reg_n}]
