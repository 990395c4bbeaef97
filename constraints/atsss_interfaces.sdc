# classifier lanes, held to the revision-B budget from the start
port_budget $clk_outside 370.0 {cls_*}

# tunnel egress lanes
port_budget $clk_outside 460.0 {tun_*}

# access uplink lanes
port_budget $clk_outside 320.0 {acc_*}

# n6 uplink lanes, held to the revision-B budget from the start
port_budget $clk_outside 355.0 {n6_*}

# probe results
port_budget $clk_outside 320.0 {prb_*}

# ahb-lite at 40% of the bus period; hresetn is a synchronous bus input
port_budget $hclk_outside [expr {0.4 * $hclk_period}] $ahb_ports

# scan ports at half a period of their chain's clock, scan enable with the clk chains
port_budget $clk_outside [expr {0.5 * $clk_period}] [concat $clk_scan_ports scan_en]
port_budget $hclk_outside [expr {0.5 * $hclk_period}] $hclk_scan_ports
