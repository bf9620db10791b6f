# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]

for {set group 0} {$group < $lane_groups} {incr group} {
    create_clock -name rx_strb_$group -period $core_period [get_ports "tsv_rx_strb\[$group\]"]
}

for {set group 0} {$group < $lane_groups} {incr group} {
    create_generated_clock -name tx_fclk_$group -source [get_ports core_clk] -divide_by 1 -invert \
        [get_ports "tsv_tx_fclk\[$group\]"]
}

if {[info exists hclk_period]} {
    create_clock -name hclk -period $hclk_period [get_ports hclk]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Hold scan_en at the mode's value, so that each mode times only its own side of the scan flops' input mux.
set_case_analysis $scan_enable [get_ports scan_en]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVE AND LOAD
# Timing views are written with ::writing_views set, because a driving cell on the clock port would be counted into every arc of the view.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# MEAN CLOCK ARRIVALS
source /opt/signoff/sdc.tcl
array unset mean_arrival
set mean_arrival(core_clk) [at_mean_arrival core_clk]
for {set group 0} {$group < $lane_groups} {incr group} {
    set mean_arrival(rx_strb_$group) [at_mean_arrival rx_strb_$group]
}
if {[info exists hclk_period]} {
    set mean_arrival(hclk) [at_mean_arrival hclk]
}

# PORT BUDGETS
proc port_delays {clock budget inputs outputs} {
    global mean_arrival
    if {[llength $inputs]} {
        set_input_delay {*}$mean_arrival($clock) -max $budget [get_ports $inputs]
        set_input_delay {*}$mean_arrival($clock) -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$mean_arrival($clock) -max $budget [get_ports $outputs]
        set_output_delay {*}$mean_arrival($clock) -min 0 [get_ports $outputs]
    }
}

proc lane_group_ports {bus group} {
    set bits {}
    for {set lane 0} {$lane < 74} {incr lane} {
        lappend bits "$bus\[[expr {74 * $group + $lane}]\]"
    }
    return [get_ports $bits]
}

proc receive_lane_delays {earliest latest against} {
    global lane_groups mean_arrival
    for {set group 0} {$group < $lane_groups} {incr group} {
        set reference [list -clock rx_strb_$group]
        if {$against eq "mean"} {
            set reference $mean_arrival(rx_strb_$group)
        }
        set lanes [lane_group_ports tsv_rx_data $group]
        set_input_delay {*}$reference -max $latest $lanes
        set_input_delay {*}$reference -min $earliest $lanes
    }
}

proc transmit_lane_delays {skew} {
    global lane_groups
    for {set group 0} {$group < $lane_groups} {incr group} {
        set lanes [lane_group_ports tsv_tx_data $group]
        set_output_delay -clock tx_fclk_$group -clock_fall -max [expr {-$skew}] $lanes
        set_output_delay -clock tx_fclk_$group -clock_fall -min $skew $lanes

        # Data and forwarded clock leave on the same core_clk edge, which is the fall of tx_fclk, so setup and hold both compare them on that one edge.
        set_multicycle_path -setup 0 -to $lanes
        set_multicycle_path -hold -1 -to $lanes
    }
}

# SCAN CHAINS
# The top's own chains come first, then six for each channel (four on core_clk and one on each strobe).
proc scan_port_delays {budget} {
    global own_chain_clocks lane_groups
    set clocks $own_chain_clocks
    for {set group 0} {$group < $lane_groups} {incr group 2} {
        lappend clocks core_clk core_clk core_clk core_clk rx_strb_$group rx_strb_[expr {$group + 1}]
    }

    set chain 0
    foreach clock $clocks {
        port_delays $clock $budget "scan_in\[$chain\]" "scan_out\[$chain\]"
        incr chain
    }
}
