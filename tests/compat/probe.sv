// Frames both ways at the host's RGMII port, bound into each tree's testbench
/* verilator lint_off DECLFILENAME */
module compat_probe;

  // Every line is flushed at once, because the testbench's call of the chain
  // model writes to the same log and would land inside a buffered line.

  // every frame the board sends, as the PHY model captured it
  always @(phy.frames_seen) if (phy.frames_seen > 0) begin
    automatic string text = "";
    for (int k = 0; k < phy.frame_length; k++) text = {text, $sformatf("%02x", phy.frame[k])};
    $display("compat frame %0t %0d %0d %s", $realtime, phy.frame_good, phy.frame_length, text == "" ? "-" : text);
    $fflush();
  end

  // every frame the host sends, from the PHY model's buffer as RX_CTL rises
  // We log frames rather than the host's access handshake, which ends one
  // access and starts the next in the same time step, so a probe on it
  // misses every access that another follows at once. RX_CTL is low for
  // 12 byte times after each frame, so each frame gives exactly one rise.
  always @(posedge phy.rgmii_rx_ctl) begin
    automatic string text = "";
    for (int k = 0; k < phy.send_length; k++) text = {text, $sformatf("%02x", phy.send_buffer[k])};
    $display("compat sent %0t %0d %0d %s", $realtime, phy.send_bad_fcs, phy.send_length, text == "" ? "-" : text);
    $fflush();
  end

endmodule

bind tb_top_host compat_probe compat_probe ();
