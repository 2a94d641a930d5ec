# the cone may add at most 100 ps to the arbiter's next-state paths
create_clock -name cone -period 100
set_input_delay 0 -clock cone [all_inputs]
set_output_delay 0 -clock cone [all_outputs]
