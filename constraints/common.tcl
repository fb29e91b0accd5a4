# ============================================================================
# common.tcl  Clocks, ports and exceptions shared by every mode
# ============================================================================
# Times in ps, capacitance in fF. The mode file sets mode and clk_period
# before it sources this file.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views exist at the typical corner only, so their arcs and
# checks carry 10% in place of 5% at every corner.
foreach macro {fakeram7_64x256 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Interface budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside  [at_mean_arrival clk]
set apb_side [at_mean_arrival pclk]

# test pins that the mode leaves free
set test_ports [get_ports {test_scan_in[*] test_scan_out[*] test_bist_done test_bist_fail}]
if {$mode eq "shift"} {
    set test_ports [get_ports {test_bist_*}]
}
if {$mode eq "flow"} {
    set test_ports [get_ports {test_mode test_scan_* test_bist_done test_bist_fail}]
}

proc port_budget {side pattern delay} {
    set inputs  [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$side -max $delay $inputs
        set_input_delay {*}$side -min 0      $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$side -max $delay $outputs
        set_output_delay {*}$side -min 0      $outputs
    }
}

if {$mode ne "shift"} {
    # tile store
    port_budget $outside run_* 410

    # attribute cache
    port_budget $outside req_* 365
    port_budget $outside ret_* 410

    # shader
    port_budget $outside pix_*  455
    port_budget $outside attr_* 590

    # APB, on pclk
    port_budget $apb_side apb_* 5000

    # BIST start pin, sampled once in clk (u_bist/pin_level): its rising
    # edge starts the march, so it is timed as a clk input in every mode
    # but shift, and the hand-off models keep its setup and hold arcs.
    port_budget $outside test_bist_en 590
}

# ----------------------------------------------------------------------------
# Scan ports in shift
# ----------------------------------------------------------------------------
# In shift the tester pulses clk and pclk together, at one period. It drives
# test_scan_in from 0 to 4000 ps after the edge and strobes test_scan_out
# 4000 ps ahead of the next one. Each port is timed against the clock of the
# register at its end of the chain: a chain that begins or ends in the APB
# registers does so on pclk, and the 909 ps bound between the asynchronous
# functional clocks (below) must not reach the tester's strobe.

# The register clock pin at the far end of a scan port's buffers and
# inverters, or "" where no register is found (before the chains are
# stitched, the ports are tied).
proc scan_port_register {port} {
    set net [get_nets -quiet [get_full_name $port]]
    for {set step 0} {$step < 16 && $net ne ""} {incr step} {
        if {[get_property $port direction] eq "input"} {
            set next [get_pins -quiet -of_objects $net -filter "direction == input"]
        } else {
            set next [get_pins -quiet -of_objects $net -filter "direction == output"]
        }
        if {[llength $next] != 1} { return "" }
        set inputs [get_pins -quiet -of_objects [get_cells -of_objects $next] -filter "direction == input"]
        foreach pin $inputs {
            if {[get_property $pin is_register_clock]} { return $pin }
        }
        if {[get_property $port direction] eq "input"} {
            set through [get_pins -quiet -of_objects [get_cells -of_objects $next] -filter "direction == output"]
        } else {
            set through $inputs
        }
        if {[llength $through] != 1} { return "" }
        set net [get_nets -quiet -of_objects $through]
    }
    return ""
}

# The budget arguments of a scan port: pclk's where its register is on
# pclk, clk's otherwise.
proc scan_port_side {port outside apb_side} {
    set register [scan_port_register $port]
    if {$register ne ""} {
        foreach clock [get_property $register clocks] {
            if {[get_full_name $clock] eq "pclk"} { return $apb_side }
        }
    }
    return $outside
}

if {$mode eq "shift"} {
    foreach port [get_ports test_scan_in[*]] {
        set side [scan_port_side $port $outside $apb_side]
        set_input_delay  {*}$side -max 4000 $port
        set_input_delay  {*}$side -min 0    $port
    }
    foreach port [get_ports test_scan_out[*]] {
        set side [scan_port_side $port $outside $apb_side]
        set_output_delay {*}$side -max 4000 $port
        set_output_delay {*}$side -min 0    $port
    }
}

# The flow times setup at the functional period, where the scan ports keep
# one period as below, and repairs their hold against the tester's minimum.
if {$mode eq "flow"} {
    set_input_delay  {*}$outside -min 0 [get_ports test_scan_in[*]]
    set_output_delay {*}$outside -min 0 [get_ports test_scan_out[*]]
}

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# The scan pins and the BIST result pins are static in functional use and
# have no budget at the boundary, so they are held to one clk period from
# or to the pin.
set_max_delay 909 -ignore_clock_latency -from [get_ports -quiet $test_ports -filter "direction == input"]
set_max_delay 909 -ignore_clock_latency -to   [get_ports -quiet $test_ports -filter "direction == output"]
# No hold relation at the static test pins, see above.
set static_ports $test_ports
if {$mode eq "flow"} {
    set static_ports [get_ports {test_mode test_scan_en test_bist_done test_bist_fail}]
}
set_false_path -hold -from [get_ports -quiet $static_ports -filter "direction == input"]
set_false_path -hold -to   [get_ports -quiet $static_ports -filter "direction == output"]

if {$mode eq "shift"} {
    set data_inputs  [get_ports {run_* req_* ret_* pix_* attr_* apb_*} -filter "direction == input"]
    set data_outputs [get_ports {run_* req_* ret_* pix_* attr_* apb_*} -filter "direction == output"]
    # Only the chains are timed in shift mode. The interface ports have no
    # budget there and are held to one functional clk period instead.
    set_max_delay 909 -ignore_clock_latency -from $data_inputs
    set_max_delay 909 -ignore_clock_latency -to   $data_outputs
    # No hold relation at the interface ports in shift mode, see above.
    set_false_path -hold -from $data_inputs
    set_false_path -hold -to   $data_outputs
}

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------
# clk and pclk are asynchronous. Each crossing is a request and acknowledge
# handshake whose data is held while the request is up, so it needs only to
# settle within one clk period and has no hold relation.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No hold relation between asynchronous clocks, see above.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

set async_inputs [get_ports {rst_n presetn}]

# rst_n and presetn are asynchronous at the pins and enter two-flop
# synchronizers, so they are bounded to one clk period.
set_max_delay 909 -ignore_clock_latency -from $async_inputs
# No hold relation for the asynchronous resets, see above.
set_false_path -hold -from $async_inputs
