// Flash controller test: boot count, refused writes, the data port and every boot-record state
`timescale 1ns / 1ps

module flash_ctrl_tb;

  import rsp_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s (at %0t)", what, $time);
    end
  endtask

  // clocks
  logic clk = 1'b0;
  logic eth_tx_clk = 1'b0;
  always #(20.8333 / 2) clk = ~clk;
  always #4 eth_tx_clk = ~eth_tx_clk;

  localparam int TICKS = 48_000;
  localparam int POLL_LOG2 = 8;

  // Both images share one flash. Only the image that is "configured" gets the
  // flash pins, the other is held in reset.
  logic       run_update = 1'b0;
  logic       factory_rst = 1'b1, update_rst = 1'b1;
  logic [1:0] req = '0;
  logic       blk_write = 1'b0;
  logic [7:0] blk_addr = '0;
  logic [31:0] blk_wdata = '0;
  logic [1:0] done;
  logic [31:0] rdata [2];
  logic [1:0] status [2];
  logic [1:0] reboot_req = '0;
  logic       reply_sent = 1'b0;
  logic [1:0] reboot_n;
  logic [1:0] cs_n, mosi;
  logic       miso;
  logic [15:0] boot_count [2];
  logic [1:0] boot_count_valid;

  flash_ctrl #(.TICKS_PER_SECOND(TICKS), .COUNT_POLL_LOG2(POLL_LOG2)) factory (
    .clk, .rst(factory_rst), .factory_image(1'b1),
    .blk_req(req[0]), .blk_write, .blk_addr, .blk_wdata,
    .blk_done(done[0]), .blk_rdata(rdata[0]), .blk_status(status[0]),
    .reboot_req(reboot_req[0]), .eth_tx_clk, .reply_sent, .reboot_n(reboot_n[0]),
    .boot_count(boot_count[0]), .boot_count_valid(boot_count_valid[0]),
    .flash_cs_n(cs_n[0]), .flash_mosi(mosi[0]), .flash_miso(miso)
  );

  flash_ctrl #(.TICKS_PER_SECOND(TICKS), .COUNT_POLL_LOG2(POLL_LOG2)) update (
    .clk, .rst(update_rst), .factory_image(1'b0),
    .blk_req(req[1]), .blk_write, .blk_addr, .blk_wdata,
    .blk_done(done[1]), .blk_rdata(rdata[1]), .blk_status(status[1]),
    .reboot_req(reboot_req[1]), .eth_tx_clk, .reply_sent, .reboot_n(reboot_n[1]),
    .boot_count(boot_count[1]), .boot_count_valid(boot_count_valid[1]),
    .flash_cs_n(cs_n[1]), .flash_mosi(mosi[1]), .flash_miso(miso)
  );

  logic flash_sclk, flash_cs_n, flash_mosi;
  assign flash_sclk = run_update ? update.mclk_out.MCLK : factory.mclk_out.MCLK;
  assign flash_cs_n = run_update ? cs_n[1] : cs_n[0];
  assign flash_mosi = run_update ? mosi[1] : mosi[0];

  flash_model #(.SIZE_LOG2(24)) flash (
    .sclk(flash_sclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso
  );

  // opcode of every SPI frame, logged as chip select rises
  logic [7:0] frame_opcodes [$];
  always @(posedge flash_cs_n) frame_opcodes.push_back(flash.opcode);

  // reboot pulses of the running image
  int      pulses = 0;
  realtime pulse_fell = 0, pulse_width = 0;
  int      frames_at_pulse = 0;
  always @(negedge reboot_n[0])
    if (!run_update) begin
      pulses++;
      pulse_fell = $realtime;
      frames_at_pulse = frame_opcodes.size();
    end
  always @(negedge reboot_n[1])
    if (run_update) begin
      pulses++;
      pulse_fell = $realtime;
      frames_at_pulse = frame_opcodes.size();
    end
  always @(posedge reboot_n[0]) if (!run_update) pulse_width = $realtime - pulse_fell;
  always @(posedge reboot_n[1]) if (run_update) pulse_width = $realtime - pulse_fell;

  function automatic int pulse_cycles();
    return int'(pulse_width / 20.8333);
  endfunction

  // register access to the running image
  int which;
  assign which = run_update ? 1 : 0;

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] value, output logic [1:0] result);
    int cycles;
    @(posedge clk);
    blk_write <= write;
    blk_addr  <= addr;
    blk_wdata <= wdata;
    req[which] <= 1'b1;
    @(posedge clk);
    req[which] <= 1'b0;
    cycles = 0;
    while (!done[which] && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    value  = rdata[which];
    result = status[which];
    if (cycles >= 200000) begin
      failed++;
      $display("FAIL access to 0x%02x never completed", addr);
    end
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] wdata,
                           output logic [1:0] result);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused, result);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] value);
    logic [1:0] unused;
    access(1'b0, addr, 32'd0, value, unused);
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_reg(8'h00, value);
      polls++;
    end while (value[0] && polls < 100000);
  endtask

  // boot count areas
  localparam int EPOCH_BASE  = 24'h40_1000;
  localparam int TALLY_BASE  = 24'h40_2000;
  localparam int TALLY_BYTES = 512;

  // Position of the first erased bit, the same rule as the controller
  function automatic int first_erased(input int base);
    for (int i = 0; i < TALLY_BYTES * 8; i++)
      if (flash.memory[base + i / 8][7 - i % 8]) return i;
    return TALLY_BYTES * 8;
  endfunction

  function automatic int flash_count();
    return first_erased(EPOCH_BASE) * TALLY_BYTES * 8 + first_erased(TALLY_BASE);
  endfunction

  // Fill an area with a run of programmed bits, the rest erased.
  task automatic fill_area(input int base, input int bits);
    for (int i = 0; i < TALLY_BYTES; i++)
      flash.load_byte(base + i, i < bits / 8 ? 8'h00 : i == bits / 8 ? 8'hFF >> (bits % 8) : 8'hFF);
  endtask

  int count_before;
  int programs_at_start;
  int startup_ns;
  bit expect_saturated = 1'b0;

  // A power-up or a reboot: the running image gets a fresh reset. The count
  // must read zero and invalid until the tally in the flash has moved on.
  task automatic power_up(input bit update_image, input bit settle = 1'b1);
    realtime released;
    bit      early;
    int      polls;
    factory_rst = 1'b1;
    update_rst  = 1'b1;
    run_update  = update_image;
    pulses      = 0;
    #500;
    count_before      = flash_count();
    programs_at_start = flash.programs;
    @(posedge clk);
    if (update_image) update_rst = 1'b0;
    else              factory_rst = 1'b0;
    released = $realtime;
    early = 1'b0;
    polls = 0;
    while (!boot_count_valid[update_image] && polls < 2_000_000) begin
      @(posedge clk);
      if (boot_count[update_image] != 0 && !boot_count_valid[update_image]) early = 1'b1;
      polls++;
    end
    startup_ns = int'($realtime - released);
    check(boot_count_valid[update_image], "boot count becomes valid");
    check(!early, "boot count reads zero until valid");
    if (expect_saturated) begin
      check(flash_count() == count_before && flash.programs == programs_at_start,
            "full areas: count held, nothing programmed");
    end else begin
      check(flash_count() == count_before + 1,
            $sformatf("tally in the flash advanced by one before valid (%0d to %0d)",
                      count_before, flash_count()));
    end
    check(boot_count[update_image] == 16'(flash_count()),
          $sformatf("boot count %0d matches the flash", boot_count[update_image]));
    if (settle) #200000;
  endtask

  task automatic send_reply();
    @(posedge eth_tx_clk) reply_sent <= 1'b1;
    @(posedge eth_tx_clk) reply_sent <= 1'b0;
  endtask

  task automatic request_reboot();
    @(posedge clk) reboot_req[which] <= 1'b1;
    @(posedge clk) reboot_req[which] <= 1'b0;
  endtask

  function automatic logic [7:0] record_flags();
    return flash.memory[24'h40_0004];
  endfunction

  function automatic logic [31:0] record_magic();
    return {flash.memory[24'h40_0000], flash.memory[24'h40_0001],
            flash.memory[24'h40_0002], flash.memory[24'h40_0003]};
  endfunction

  localparam logic [31:0] KEY   = 32'h434F_4E46;
  localparam logic [31:0] MAGIC = 32'h5253_5042;

  function automatic logic [39:0] record();
    return {record_magic(), record_flags()};
  endfunction

  task automatic load_record(input logic [31:0] magic, input logic [7:0] flags);
    for (int i = 0; i < 4; i++) flash.load_byte(24'h40_0000 + i, magic[31 - 8 * i -: 8]);
    flash.load_byte(24'h40_0004, flags);
  endtask

  task automatic check_status(input logic [12:0] expected, input string what);
    logic [31:0] value;
    read_reg(8'h00, value);
    check(value[12:0] == expected, $sformatf("%s: STATUS %04x, expected %04x", what, value[12:0], expected));
  endtask

  // The factory image finds the attempt pending and unconfirmed. The failed
  // mark must be in the flash, and the flash idle, once a command is taken.
  task automatic factory_marks_failed();
    logic [31:0] value;
    logic [1:0]  result;
    int          erases_before = flash.erases;
    int          polls = 0;
    power_up(1'b0, 1'b0);
    do begin
      write_reg(8'h08, 32'd3, result);
      polls++;
    end while (result != RB_OK && polls < 10000);
    check(result == RB_OK && record() == {MAGIC, 8'hF4} && !flash.busy,
          "attempt marked failed before the first command is taken");
    wait_idle();
    check(flash.programs == programs_at_start + 2 && flash.last_program_address == 24'h40_0004 &&
          flash.erases == erases_before, "failed mark is one program of the flag byte");
    #200000;
    read_reg(8'h00, value);
    check(pulses == 0 && value[6], "factory stays and reports the failed update");
    check_status(13'h106E, "factory image that marked the attempt failed");
  endtask

  // flash contents and counts before a step, to show what the step wrote
  logic [39:0] saved_record;
  int          saved_programs, saved_erases;

  task automatic save_flash();
    saved_record   = record();
    saved_programs = flash.programs;
    saved_erases   = flash.erases;
  endtask

  // Host reboot of the factory image when there is nothing to mark: armed
  // until the reply, one pulse after it, and nothing written to the flash.
  task automatic factory_reboot(input string what);
    logic [31:0] value;
    logic [1:0]  result;
    realtime     replied;
    save_flash();
    pulses = 0;
    request_reboot();
    #100000;
    check(pulses == 0 && reboot_n[0], {what, ": no reboot before the reply"});
    write_reg(8'h08, 32'd1, result);
    read_reg(8'h00, value);
    check(result == RB_REFUSED && value[0] && value[7] && value[11:10] == 2'd2,
          {what, ": commands refused as busy while the reboot is armed"});
    replied = $realtime;
    send_reply();
    #50000;
    check(pulses == 1 && pulse_fell > replied, {what, ": one pulse after the reply"});
    check(pulse_cycles() == 48, $sformatf("%s: reboot pulse of %0d cycles", what, pulse_cycles()));
    check(record() == saved_record && flash.programs == saved_programs && flash.erases == saved_erases,
          {what, ": host reboot leaves the record alone"});
  endtask

  // An update image with nothing to try reboots once it has read the record,
  // without a request or a reply. Commands are polled from the moment the
  // count is valid, and every one answered before the pulse must be refused.
  task automatic update_hands_back(input string what);
    logic [31:0] value;
    logic [1:0]  result;
    int          frames_at_valid;
    int          answered = 0;
    bit          all_refused = 1'b1, timer_seen = 1'b0;
    realtime     valid_at;
    save_flash();
    power_up(1'b1, 1'b0);
    valid_at = $realtime;
    frames_at_valid = frame_opcodes.size();
    while (pulses == 0 && answered < 1000) begin
      write_reg(8'h14, KEY, result);
      if (pulses == 0) all_refused &= result == RB_REFUSED;
      write_reg(8'h08, 32'd1, result);
      if (pulses == 0) all_refused &= result == RB_REFUSED;
      read_reg(8'h00, value);
      if (pulses == 0) begin
        all_refused &= value[0] && value[11:10] == 2'd2;
        timer_seen |= value[8];
        answered++;
      end
    end
    #5000;
    check(pulses == 1, {what, ": update image reboots at once"});
    if (pulses != 0)
      $display("%s: pulse %0d ns after the count, %0d polls before it", what, int'(pulse_fell - valid_at), answered);
    check(answered > 0 && all_refused, $sformatf("%s: commands refused as busy until the pulse (%0d polls)",
                                                  what, answered));
    check(frames_at_pulse - frames_at_valid == 2 && frame_opcodes[frames_at_valid] == 8'h03 &&
          frame_opcodes[frames_at_valid + 1] == 8'h03,
          $sformatf("%s: %0d frames between the count and the pulse, expected two record reads",
                    what, frames_at_pulse - frames_at_valid));
    check(pulse_cycles() == 48, $sformatf("%s: reboot pulse of %0d cycles", what, pulse_cycles()));
    #(1.5 * TICKS * 20.8333);
    read_reg(8'h1C, value);
    check(!timer_seen && value == 0, {what, ": no confirm timer"});
    check(record() == saved_record && flash.programs == saved_programs + 1 && flash.erases == saved_erases,
          {what, ": update image leaves the record alone"});
    check(pulses == 1, {what, ": one pulse only"});
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0]  result;
    int          programs_before, erases_before, count_start;
    logic [7:0]  tally_bytes [4];

    // boot count, empty tally
    power_up(1'b0);
    check(count_before == 0 && boot_count[0] == 1, "empty tally counts the first boot as 1");
    check(flash.memory[TALLY_BASE] == 8'h7F && flash.memory[EPOCH_BASE] == 8'hFF,
          "first boot programs the top bit of the first tally byte");
    read_reg(8'h20, value);
    check(value == 32'h8000_0001, $sformatf("BOOT_COUNT register %08x", value));
    $display("start-up with an empty tally: %0d ns", startup_ns);

    // partly programmed tally with three epochs behind it
    fill_area(EPOCH_BASE, 3);
    fill_area(TALLY_BASE, 1003);
    power_up(1'b0);
    check(count_before == 3 * 4096 + 1003 && boot_count[0] == 16'(3 * 4096 + 1004),
          "partly programmed tally advances by one");
    check(flash.memory[TALLY_BASE + 125] == 8'h0F && flash.memory[TALLY_BASE + 124] == 8'h00,
          "next bit programmed inside the partial byte");

    // A stray programmed bit above the first erased one is skipped over.
    flash.load_byte(TALLY_BASE + 300, 8'hEF);
    power_up(1'b0);
    check(boot_count[0] == 16'(3 * 4096 + 1005) && flash.memory[TALLY_BASE + 300] == 8'hEF,
          "stray bit above the count is left alone");

    // full tally rolls into the next epoch
    fill_area(TALLY_BASE, 4096);
    erases_before = flash.erases;
    power_up(1'b0);
    check(count_before == 4 * 4096 && boot_count[0] == 16'(4 * 4096 + 1),
          $sformatf("full tally rolls into the next epoch (%0d)", boot_count[0]));
    check(flash.erases == erases_before + 1 && flash.last_erase_address == TALLY_BASE,
          "roll erases the tally sector alone");
    check(flash.memory[EPOCH_BASE] == 8'h0F && flash.memory[TALLY_BASE] == 8'h7F &&
          flash.memory[TALLY_BASE + 1] == 8'hFF && flash.memory[TALLY_BASE + 511] == 8'hFF,
          "epoch bit programmed, tally restarted");
    $display("start-up with a full tally: %0d ns", startup_ns);

    // a roll cut after the epoch bit: the tally is still full
    fill_area(EPOCH_BASE, 5);
    fill_area(TALLY_BASE, 4096);
    power_up(1'b0);
    check(boot_count[0] == 16'(6 * 4096 + 1), "interrupted roll still counts upward");

    // both areas full: the count holds
    fill_area(EPOCH_BASE, 4096);
    fill_area(TALLY_BASE, 4096);
    expect_saturated = 1'b1;
    power_up(1'b0);
    expect_saturated = 1'b0;
    read_reg(8'h20, value);
    check(value == {1'b1, 6'd0, 25'(4097 * 4096)}, $sformatf("saturated BOOT_COUNT %08x", value));

    // reboot through the reboot line
    fill_area(EPOCH_BASE, 0);
    fill_area(TALLY_BASE, 40);
    power_up(1'b0);
    count_start = boot_count[0];
    request_reboot();
    send_reply();
    #50000;
    check(pulses == 1, "reboot line pulsed");
    power_up(1'b0);
    check(boot_count[0] == 16'(count_start + 1), $sformatf("reboot raises the count from %0d to %0d",
                                                          count_start, boot_count[0]));

    // the host cannot program or erase the count areas
    programs_before = flash.programs;
    erases_before   = flash.erases;
    for (int i = 0; i < 4; i++) tally_bytes[i] = flash.memory[TALLY_BASE + i];
    write_reg(8'h10, {8'h00, 24'h40_2000}, result);
    check(result == RB_REFUSED, "program at 402000 refused");
    read_reg(8'h00, value);
    check(value[11:10] == 2'd1, "tally program refused as protected");
    write_reg(8'h10, {8'h00, 24'h40_1000}, result);
    check(result == RB_REFUSED, "program at 401000 refused");
    write_reg(8'h04, 32'h40_2000, result);
    write_reg(8'h08, 32'd2, result);
    check(result == RB_REFUSED, "erase at 402000 refused");
    #1000;
    check(flash.programs == programs_before && flash.erases == erases_before &&
          flash.memory[TALLY_BASE] == tally_bytes[0] && flash.memory[TALLY_BASE + 1] == tally_bytes[1] &&
          flash.memory[TALLY_BASE + 2] == tally_bytes[2] && flash.memory[TALLY_BASE + 3] == tally_bytes[3],
          "count areas untouched by the host");

    // factory image, no record
    power_up(1'b0);
    read_reg(8'h00, value);
    check(value[5] && !value[1] && !value[2], "factory image with no record");
    check(pulses == 0, "no record, no reboot");

    // refused erases and programs
    programs_before = flash.programs;
    erases_before   = flash.erases;
    begin
      static logic [23:0] refused_erase [6] = '{
        24'h00_0000, 24'h3F_0000, 24'h40_0000, 24'h40_FFFF, 24'hFF_0000, 24'hFF_FF00};
      static logic [23:0] refused_program [5] = '{
        24'h00_0100, 24'h3F_FFFF, 24'h40_0004, 24'h40_FFFF, 24'hFF_FF00};
      for (int i = 0; i < 6; i++) begin
        write_reg(8'h04, {8'd0, refused_erase[i]}, result);
        write_reg(8'h08, 32'd2, result);
        check(result == RB_REFUSED, $sformatf("erase at %06x refused", refused_erase[i]));
        read_reg(8'h00, value);
        check(value[11:10] == 2'd1, "refusal reported as protected");
      end
      for (int i = 0; i < 5; i++) begin
        write_reg(8'h10, {8'hA5, refused_program[i]}, result);
        check(result == RB_REFUSED, $sformatf("program at %06x refused", refused_program[i]));
      end
    end
    #1000;
    check(flash.programs == programs_before && flash.erases == erases_before,
          "no refused command reached the flash");

    // the first sector above and the last below the protected ranges are open
    write_reg(8'h04, 32'h41_0000, result);
    write_reg(8'h08, 32'd2, result);
    check(result == RB_OK, "erase at 410000 accepted");
    write_reg(8'h10, {8'h5A, 24'h41_0000}, result);
    check(result == RB_REFUSED, "program refused while the erase runs");
    read_reg(8'h00, value);
    check(value[11:10] == 2'd2, "busy refusal reported as busy");
    wait_idle();
    write_reg(8'h10, {8'h5A, 24'hFE_FFFF}, result);
    check(result == RB_OK && flash.memory[24'hFE_FFFF] == 8'h5A, "program at FEFFFF accepted");
    check(flash.last_erase_address == 24'h41_0000, "erase reached the flash at 410000");

    // update slot through the data port, with one write repeated
    write_reg(8'h04, 32'h80_0000, result);
    write_reg(8'h08, 32'd2, result);
    wait_idle();
    programs_before = flash.programs;
    write_reg(8'h10, {8'h11, 24'h80_0000}, result);
    write_reg(8'h10, {8'h22, 24'h80_0001}, result);
    write_reg(8'h10, {8'h22, 24'h80_0001}, result);
    write_reg(8'h10, {8'h33, 24'h80_0002}, result);
    write_reg(8'h10, {8'h44, 24'h80_0003}, result);
    check(result == RB_OK && flash.programs == programs_before + 5, "five data-port writes programmed");
    write_reg(8'h04, 32'h80_0000, result);
    write_reg(8'h08, 32'd1, result);
    wait_idle();
    read_reg(8'h0C, value);
    check(value == 32'h1122_3344, $sformatf("read back %08x after a repeated write", value));

    // confirm is not for the factory image
    write_reg(8'h14, KEY, result);
    check(result == RB_REFUSED, "factory image refuses confirm");

    // update marked valid
    write_reg(8'h08, 32'd4, result);
    wait_idle();
    read_reg(8'h00, value);
    check(value[1] && value[2] && !value[3] && !value[4], "record valid, not pending, not confirmed");
    check(record_magic() == MAGIC && record_flags() == 8'hFE, "record written to the flash");

    // host reboot in the factory image waits for the reply, then marks the attempt
    request_reboot();
    #100000;
    check(pulses == 0 && reboot_n[0], "no reboot before the reply has left");
    write_reg(8'h08, 32'd1, result);
    check(result == RB_REFUSED, "commands refused while a reboot is armed");
    send_reply();
    #100000;
    check(pulses == 1, "reboot pulse after the reply");
    check(record_flags() == 8'hFC, "attempt marked pending before the reboot");

    // update image, first run: unconfirmed, the timer runs
    power_up(1'b1);
    read_reg(8'h00, value);
    check(!value[5] && value[2] && value[3] && !value[4] && value[8], "update running unconfirmed with the timer");
    write_reg(8'h14, 32'h1234_5678, result);
    check(result == RB_REFUSED, "confirm with a wrong key refused");
    write_reg(8'h14, KEY, result);
    check(result == RB_OK, "confirm accepted");
    wait_idle();
    read_reg(8'h00, value);
    check(value[2] && !value[3] && value[4] && !value[8], "confirmed, attempt cleared, timer stopped");
    check(record_flags() == 8'hFA, "confirmed record in the flash");
    #(3 * TICKS * 20.8333 * 2);
    check(pulses == 0, "no reboot once confirmed");

    // host reboot of the update image goes straight to the pulse
    request_reboot();
    send_reply();
    #50000;
    check(pulses == 1 && record_flags() == 8'hFA, "update reboot leaves the record alone");

    // power-up of the factory image with a valid update enters it once
    power_up(1'b0);
    check(pulses == 1, "factory enters the valid update at power-up without a request");
    check(record_flags() == 8'hF8, "attempt pending, still confirmed");

    // a confirmed update clears the attempt at once
    power_up(1'b1);
    read_reg(8'h00, value);
    check(!value[3] && value[4] && !value[8], "confirmed update clears the attempt, no timer");
    check(record_flags() == 8'hFA, "attempt cleared in the flash");

    // a new update is marked valid from the update image
    write_reg(8'h08, 32'd4, result);
    wait_idle();
    check(record_flags() == 8'hFE, "new update valid, unconfirmed");
    request_reboot();
    send_reply();
    #50000;
    power_up(1'b0);
    check(pulses == 1 && record_flags() == 8'hFC, "factory marks the new attempt and enters it");

    // the new update never gets confirmed (dead Ethernet path)
    power_up(1'b1);
    write_reg(8'h18, 32'd0, result);
    check(result == RB_REFUSED, "zero timeout refused");
    read_reg(8'h1C, value);
    write_reg(8'h18, value + 32'd3, result);
    #(1.5 * TICKS * 20.8333);
    check(pulses == 0, "no reboot before the timeout");
    #(2.5 * TICKS * 20.8333);
    check(pulses == 1, "unconfirmed update reboots at the timeout without a request");
    check(record_flags() == 8'hFC, "attempt left pending");

    // the factory image marks the failed attempt once and stays
    factory_marks_failed();
    power_up(1'b0);
    check(pulses == 0 && flash.programs == programs_at_start + 1 && record() == {MAGIC, 8'hF4},
          "failed mark not programmed again at the next start");
    check_status(13'h106E, "second start with the attempt failed");

    // host reboot with the attempt failed: through the update and back
    factory_reboot("attempt failed");
    update_hands_back("attempt failed");
    power_up(1'b0);
    check(pulses == 0 && flash.programs == programs_at_start + 1 && record() == {MAGIC, 8'hF4},
          "factory image back from the update, nothing written");
    check_status(13'h106E, "factory image back from the update");

    // other records the update image must not try
    load_record(MAGIC, 8'hF0);
    update_hands_back("attempt failed and confirmed");
    load_record(MAGIC, 8'hFF);
    update_hands_back("record not valid");
    load_record(MAGIC, 8'hF9);
    update_hands_back("record not valid, pending and confirmed");
    load_record(32'hFFFF_FFFF, 8'hFE);
    update_hands_back("rewrite cut before the magic");

    // COMMAND 4 clears the mark, so the next reboot is a first attempt
    load_record(MAGIC, 8'hF4);
    power_up(1'b0);
    write_reg(8'h08, 32'd4, result);
    wait_idle();
    check(record() == {MAGIC, 8'hFE}, "COMMAND 4 clears the attempt-failed mark");
    read_reg(8'h00, value);
    check(value[4:1] == 4'b0011 && !value[12], "valid alone after COMMAND 4");
    request_reboot();
    send_reply();
    #50000;
    check(pulses == 1 && record() == {MAGIC, 8'hFC}, "reboot after COMMAND 4 marks a new attempt");
    power_up(1'b1);
    read_reg(8'h00, value);
    check(pulses == 0 && value[8] && value[4:1] == 4'b0111 && !value[12], "new attempt runs with the confirm timer");

    // a confirmed update is unaffected
    load_record(MAGIC, 8'hF8);
    power_up(1'b0);
    check(pulses == 0 && flash.programs == programs_at_start + 1 && record() == {MAGIC, 8'hF8},
          "factory stays with a pending confirmed record and marks nothing");
    check_status(13'h007E, "factory image with a pending confirmed record");
    factory_reboot("pending and confirmed");
    power_up(1'b1);
    check(pulses == 0 && record() == {MAGIC, 8'hFA}, "update clears the attempt of a confirmed record");
    check_status(13'h0016, "confirmed update");
    #(2 * TICKS * 20.8333);
    check(pulses == 0, "confirmed update keeps running");

    // no record: the same round trip, and the record stays erased
    write_reg(8'h08, 32'd5, result);
    wait_idle();
    check(record() == 40'hFF_FFFF_FFFF, "record cleared");
    power_up(1'b0);
    factory_reboot("no record");
    update_hands_back("no record");
    power_up(1'b0);
    check(pulses == 0 && record() == 40'hFF_FFFF_FFFF, "factory image back, record still erased");
    check_status(13'h0020, "factory image back from the update with no record");

    check(flash.protocol_errors == 0, $sformatf("%0d flash protocol errors", flash.protocol_errors));

    // A flash that stays busy: the count write is given up and the start goes
    // on. This case makes protocol errors of its own, so it runs after their check.
    force flash.busy = 1'b1;
    factory_rst = 1'b1;
    update_rst  = 1'b1;
    run_update  = 1'b0;
    #500;
    @(posedge clk) factory_rst = 1'b0;
    #((1 << POLL_LOG2) * 100 * 20.8333 + 100000);
    read_reg(8'h00, value);
    check(value[9] && !value[0] && !boot_count_valid[0] && boot_count[0] == 0,
          "count given up on a stuck flash, start-up goes on");
    release flash.busy;
    flash.busy = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "flash controller test failed");
    $finish;
  end

endmodule
