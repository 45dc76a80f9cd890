// Nets of the flat netlist that tb_top probes, included at the end of its module

// tb_top reads four nets as structures, so the script retypes their
// declarations. The crossing valid flops lost their names in synthesis and
// are rebuilt from the nets that feed them, as the RTL writes them. A wrong
// copy would move the record and fail the comparison.

// crossing valid, set one cycle after running and cleared by read_rst
logic adc_h_valid, adc_v_valid, adc_b_valid;

always @(posedge proc_clk or posedge \capture_h.core.crossing.read_rst )
  if (\capture_h.core.crossing.read_rst )     adc_h_valid <= 1'b0;
  else if (\capture_h.core.crossing.running ) adc_h_valid <= 1'b1;

always @(posedge proc_clk or posedge \capture_v.core.crossing.read_rst )
  if (\capture_v.core.crossing.read_rst )     adc_v_valid <= 1'b0;
  else if (\capture_v.core.crossing.running ) adc_v_valid <= 1'b1;

always @(posedge proc_clk or posedge \capture_b.core.crossing.read_rst )
  if (\capture_b.core.crossing.read_rst )     adc_b_valid <= 1'b0;
  else if (\capture_b.core.crossing.running ) adc_b_valid <= 1'b1;

// instance paths
gate_probe_ethernet ethernet (.queue_ready(\ethernet.queue_ready ), .eth_rx_clk(\ethernet.eth_rx_clk ),
                              .eth_rx_rst(\ethernet.eth_rx_rst ));
gate_probe_flash flash (.clock(\flash.mclk_out .MCLK));

// Only the cut case uses these two, and the netlist has no net for either.
logic vec_valid = 1'b0;
logic vec_ready = 1'b0;
