# PORT ELECTRICALS
set_load 10 [all_outputs]
set_load 10 [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they carry twice the cell derate.
foreach macro {fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# CLOCK TREE
# Before the tree, each macro clock pin carries the lead that the tree will give it, since the pin is driven early by the
# macro's internal latency. Placement repair then sees the paths into and out of the macros as they will be timed.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    foreach {macro lead} {fakeregfile_64x64 50 fakeregfile_128x64 60 fakeram7_128x64 70 fakeram7_256x32 80} {
        set macro_clock_pins {}
        foreach cell [get_cells -hierarchical -filter "ref_name == $macro"] {
            lappend macro_clock_pins {*}[get_pins -quiet [get_full_name $cell]/*clk]
        }
        if {[llength $macro_clock_pins] == 0} {
            error "no clock pin found on $macro"
        }
        set_clock_latency [expr {-$lead}] $macro_clock_pins
    }
}

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# COMMAND INPUT
set command_inputs [get_ports {cmd_valid cmd_type[*] cmd_data[*]}]
set_input_delay {*}$core_outside -max 590 $command_inputs
set_input_delay {*}$core_outside -min 0 $command_inputs
set_output_delay {*}$core_outside -max 590 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# BATCH PORTS
set batch_outputs [get_ports {bat*_valid bat*_data[*] bat*_tag[*]}]
set_output_delay {*}$core_outside -max 530 $batch_outputs
set_output_delay {*}$core_outside -min 0 $batch_outputs
set_input_delay {*}$core_outside -max 530 [get_ports bat*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports bat*_ready]

# COMPLETION RETURNS
set completion_inputs [get_ports {cpl*_valid cpl*_tag[*]}]
set_input_delay {*}$core_outside -max 470 $completion_inputs
set_input_delay {*}$core_outside -min 0 $completion_inputs

# RETIRE OUTPUT
set retire_outputs [get_ports {ret_valid ret_data[*]}]
set_output_delay {*}$core_outside -max 470 $retire_outputs
set_output_delay {*}$core_outside -min 0 $retire_outputs
set_input_delay {*}$core_outside -max 470 [get_ports ret_ready]
set_input_delay {*}$core_outside -min 0 [get_ports ret_ready]

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 2000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 2000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# SCAN PORTS
# The limits give the scan ports no budget, so their delays sit at the clock edge and each path between a scan pin
# and its chain end is bounded within one core_clk period, latency aside, in both modes. Hold stays checked.
# Chains 0 to 14 shift on core_clk and chain 15 on cfg_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside 0 $core_scan_inputs
set_output_delay {*}$core_outside 0 $core_scan_outputs
set_input_delay {*}$cfg_outside 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside 0 [get_ports {scan_out[15]}]
# Scan paths have no budget of their own in the limits; bound them to one core_clk period.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {scan_in[*]}]
# Scan outputs likewise.
set_max_delay -ignore_clock_latency 1176 -to [get_ports {scan_out[*]}]

# RESETS
# Each reset arrives with no relation to either clock and is sampled by a two-flop synchroniser in its own domain.
# Bound the port to the first stage within one core_clk period, latency aside, and drop hold, which has no meaning for an edge with no clock.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]

# CLOCK CROSSINGS
# Register accesses cross by a four-phase handshake through two-flop synchronisers, with the address and data held stable while the request is up.
# Bound every path from cfg_clk to core_clk within one core_clk period, latency aside, so the held bundle settles before the request is seen, and drop hold between the unrelated clocks.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# The acknowledge and the read data return the same way, with the read data held until the request falls.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
