# The bank's ports face the top level's crossbar. Each budget is the share of
# the clk period that the top's own logic and wires take outside the bank.

# The downlink requests pass the crossbar's lane multiplexers at the top, which
# take at least 50 ps, so their hold is checked from that bound.
port_budget $clk_outside 420.0 {dl_valid dl_lane dl_flow* dl_length*} 50.0

# The table operation's flag, table, write bit and data and the sweep address
# leave registers at the top with no gate between, and reach the memories'
# pins through one gate here, so their hold is checked from 0. The top only
# wires them, so they take the 320 ps of the uplink requests, which leaves
# the bank room for the hold buffers in front of the memories.
port_budget $clk_outside 320.0 {dl_op dl_op_table* dl_op_write dl_op_data* sweep_address*}

# The bank's number is tied at the top and never switches. It is given 50 ps, so
# that its path through the release descriptor to the outputs, which carry it as
# the flow's upper bits, fits the 450 ps output budget and is timed as any other.
port_budget $clk_outside 50.0 {bank_index*}

# path metrics of both downlink lanes, read in the ingress a cycle ahead
port_budget $clk_outside 220.0 {dl_metrics_0* dl_metrics_1*}

# downlink results
port_budget $clk_outside 450.0 {dl_result_*}

# uplink requests from the access lanes
port_budget $clk_outside 320.0 {ul_valid ul_descriptor* ul_op ul_op_write ul_op_flow* ul_op_data*}
port_budget $clk_outside 450.0 {ul_busy}

# release to the n6 merge; release_valid and release_pop close a loop through the top's member logic
port_budget $clk_outside 450.0 {release_valid release_descriptor*}
port_budget $clk_outside 220.0 {release_pop}

# table read-back
port_budget $clk_outside 450.0 {op_done}
port_budget $clk_outside 320.0 {op_read_data*}

# counters
port_budget $clk_outside 450.0 {count_*}

# reset and the initialization sweep fan out to every register and are buffered inside
port_budget $clk_outside 250.0 {rst sweep_active}

# scan ports at half a clk period
port_budget $clk_outside [expr {0.5 * $clk_period}] [concat $scan_ports scan_en]
