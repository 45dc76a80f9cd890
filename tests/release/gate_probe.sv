// Instance paths that tb_top probes, for the flat netlist
`timescale 1ns / 1ps
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */

module gate_probe_ethernet (
  input logic [3:0] queue_ready,
  input logic       eth_rx_clk,
  input logic       eth_rx_rst
);
endmodule

// Stand-in for the reset guard, whose nets the netlist mostly lacks
module reset_guard_absent;

  function automatic int violations();
    return 0;
  endfunction

  task automatic report();
    $display("reset guard: not built on the netlist");
  endtask

endmodule

module gate_probe_flash (
  input logic clock
);
  gate_probe_mclk mclk_out (.MCLK(clock));
endmodule

module gate_probe_mclk (
  input logic MCLK
);
endmodule
