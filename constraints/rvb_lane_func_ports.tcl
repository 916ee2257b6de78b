# func mode port budgets, written by scripts/lane_budgets.py from signoff/rvb_lane.budgets.toml

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {frame_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {bus_*}]
set_load 10 [get_ports -filter "direction == output" {bus_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {in_*}]
set_load 10 [get_ports -filter "direction == output" {out_word}]
set_load 10 [get_ports -filter "direction == output" {out_valid}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {out_pop}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {ext_rd_*}]
set_load 10 [get_ports -filter "direction == output" {ext_rd_*}]
set_load 10 [get_ports -filter "direction == output" {ext_wr_*}]
set_load 10 [get_ports -filter "direction == output" {run_ready}]
set_load 10 [get_ports -filter "direction == output" {clear_busy}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {rst}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {scan_*}]
set_load 10 [get_ports -filter "direction == output" {scan_*}]

set lane_clock [at_mean_arrival clk_core]

# frame_*
set inputs [get_ports -filter "direction == input" {frame_*}]
set_input_delay {*}$lane_clock -max 420 $inputs
set_input_delay {*}$lane_clock -min 0 $inputs

# bus_*
set inputs [get_ports -filter "direction == input" {bus_*}]
set_input_delay {*}$lane_clock -max 360 $inputs
set_input_delay {*}$lane_clock -min 0 $inputs
set outputs [get_ports -filter "direction == output" {bus_*}]
set_output_delay {*}$lane_clock -max 420 $outputs
set_output_delay {*}$lane_clock -min 0 $outputs

# in_*
set inputs [get_ports -filter "direction == input" {in_*}]
set_input_delay {*}$lane_clock -max 440 $inputs
set_input_delay {*}$lane_clock -min 0 $inputs

# out_word
set outputs [get_ports -filter "direction == output" {out_word}]
set_output_delay {*}$lane_clock -max 550 $outputs
set_output_delay {*}$lane_clock -min 0 $outputs

# out_valid
set outputs [get_ports -filter "direction == output" {out_valid}]
set_output_delay {*}$lane_clock -max 380 $outputs
set_output_delay {*}$lane_clock -min 0 $outputs

# out_pop
set inputs [get_ports -filter "direction == input" {out_pop}]
set_input_delay {*}$lane_clock -max 430 $inputs
set_input_delay {*}$lane_clock -min 0 $inputs

# ext_rd_*
set inputs [get_ports -filter "direction == input" {ext_rd_*}]
set_input_delay {*}$lane_clock -max 460 $inputs
set_input_delay {*}$lane_clock -min 0 $inputs
set outputs [get_ports -filter "direction == output" {ext_rd_*}]
set_output_delay {*}$lane_clock -max 390 $outputs
set_output_delay {*}$lane_clock -min 0 $outputs

# ext_wr_*
set outputs [get_ports -filter "direction == output" {ext_wr_*}]
set_output_delay {*}$lane_clock -max 380 $outputs
set_output_delay {*}$lane_clock -min 0 $outputs

# run_ready
set outputs [get_ports -filter "direction == output" {run_ready}]
set_output_delay {*}$lane_clock -max 380 $outputs
set_output_delay {*}$lane_clock -min 0 $outputs

# clear_busy
set outputs [get_ports -filter "direction == output" {clear_busy}]
set_output_delay {*}$lane_clock -max 460 $outputs
set_output_delay {*}$lane_clock -min 0 $outputs

# rst
set inputs [get_ports -filter "direction == input" {rst}]
set_input_delay {*}$lane_clock -max 260 $inputs
set_input_delay {*}$lane_clock -min 0 $inputs
