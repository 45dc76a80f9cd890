// Field update through the register link, with the device's configuration emulated
`timescale 1ns / 1ps
// Testbench code: widths, initial values and computed delays follow the
// test and never reach synthesis.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off BLKSEQ */

// One board image, set by rsp_top's FACTORY_IMAGE (the contents of
// image_lut) and a short TICKS_PER_SECOND for the confirm timer. power_off holds
// the image as an unconfigured device would, and power_on lets it start as at
// the end of a configuration.
module tb_top_flash_board #(
  parameter bit FACTORY_IMAGE    = 1'b1,
  parameter int TICKS_PER_SECOND = 480
) (
  input  logic       osc_25m,
  input  logic       osc_48m,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  output logic       phy_mdc,
  output logic       phy_mdio_level,
  output logic       phy_rst_n,
  output logic       flash_sclk,
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso,
  output logic       reboot_n
);

  // clock gates, moved only while each clock is low
  logic powered = 1'b0;
  logic gate_25 = 1'b0, gate_48 = 1'b0, gate_rx = 1'b0;

  always @(negedge osc_25m) gate_25 = powered;
  always @(negedge osc_48m) gate_48 = powered;
  always @(negedge rgmii_rxc) gate_rx = powered;

  // The ADC, SRAM and encoder pins are left idle, so the processing domain
  // never gets its clock and only the control and Ethernet domains run.
  wire        adc_sdio, phy_mdio;
  wire [35:0] sram_dq;

  // The flash bounds keep their real length in cycles, because the flash
  // model programs and erases in real time while the second is shortened.
  rsp_top #(
    .FACTORY_IMAGE(FACTORY_IMAGE), .TICKS_PER_SECOND(TICKS_PER_SECOND),
    .FLASH_PROGRAM_WAIT(480_000), .FLASH_ERASE_WAIT(480_000)
  ) chip (
    .adc_h_data(7'd0), .adc_h_dco(1'b0), .adc_v_data(7'd0), .adc_v_dco(1'b0),
    .adc_b_data(7'd0), .adc_b_dco(1'b0),
    .trig_out(), .blank_out(), .adc_sclk(), .adc_sdio, .adc_cs_n(), .adc_pdn(),
    .ssi_clk(), .ssi_data(1'b1), .reboot_n,
    .sram_clk(), .sram_a(), .sram_dq, .sram_bw_n(), .sram_we_n(), .sram_ce_n(),
    .sram_adv_ld_n(), .sram_cke_n(), .sram_oe_n(), .sram_zz(),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rgmii_rxc(rgmii_rxc & gate_rx), .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_rst_n, .phy_int_n(1'b1),
    .osc_25m(osc_25m & gate_25), .osc_48m(osc_48m & gate_48),
    .flash_cs_n, .flash_mosi, .flash_miso,
    .led()
  );

  assign flash_sclk     = chip.flash.mclk_out.MCLK;
  assign phy_mdio_level = phy_mdio;

  // The device clears every flop at configuration. Here the power-on counter
  // and the flash controller's reply toggle (its only flop without a reset)
  // are cleared, and the power-on reset does the rest.
  task automatic power_off();
    powered = 1'b0;
    force chip.power_on_count = '0;
    force chip.flash.reply_toggle = 1'b0;
  endtask

  task automatic power_on();
    release chip.power_on_count;
    release chip.flash.reply_toggle;
    powered = 1'b1;
  endtask

  initial power_off();

endmodule

// The host updates the board through the register link while the testbench
// plays the device's configuration engine on the shared flash model: a
// power-up loads the bitstream at 0, PROGRAMN (reboot_n) loads the one at the
// BOOTADDR of the running bitstream, and a bitstream that fails its checks
// falls back through the jump record at 0xFFFF00. Each case step names the
// image and boot count it expects at every configuration. Built with
// TB_TOP_FIELD, the factory image is release 1.0's RTL and the case is the
// field update of release 1.0 units to release 1.2.
module tb_top_flash;

  // clocks
  logic osc_25m, osc_48m;

  clock_source #(.PERIOD_PS(40000.0), .TOLERANCE_PPM(50.0), .START_PPM(35.0), .SEED(31), .START_PS(3100.0)) oscillator_25 (.clk(osc_25m));
  clock_source #(.PERIOD_PS(20833.333), .TOLERANCE_PPM(50.0), .START_PPM(-41.0), .SEED(41), .START_PS(1700.0)) oscillator_48 (.clk(osc_48m));

  // A confirm-timer second of 480 ctrl_clk cycles is 10 us, so the default
  // 600-second timeout runs out after 6 ms.
  localparam int TICKS_PER_SECOND = 480;
  localparam realtime SECOND_NS   = 1.0e9 * TICKS_PER_SECOND / 48.0e6;

  // images
  typedef enum int {NONE, FACTORY, UPDATE} image_t;

  image_t running = NONE;

  function automatic string image_name(input image_t image);
    if (image == FACTORY) return "factory";
    if (image == UPDATE) return "update";
    return "no";
  endfunction

  logic       rgmii_rxc, rgmii_rx_ctl;
  logic [3:0] rgmii_rxd;
  logic       flash_miso;

  logic       factory_txc, factory_tx_ctl, factory_mdc, factory_mdio, factory_phy_rst_n;
  logic [3:0] factory_txd;
  logic       factory_sclk, factory_cs_n, factory_mosi, factory_reboot_n;
  logic       update_txc, update_tx_ctl, update_mdc, update_mdio, update_phy_rst_n;
  logic [3:0] update_txd;
  logic       update_sclk, update_cs_n, update_mosi, update_reboot_n;

  // VERSION reads release 1.0's value in the factory role of the field case
  // and release 1.2's everywhere else
`ifdef TB_TOP_FIELD
  localparam string CASE_NAME = "field";
  localparam string FACTORY_RELEASE = " (release 1.0)";
  localparam string UPDATE_RELEASE = " (release 1.2)";
  localparam int    FACTORY_VERSION = 8'h10;
  localparam logic [31:0] FACTORY_VERSION_WORD = 32'h0001_0000;

  tb_top_field_board #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) factory_board (
`else
  localparam string CASE_NAME = "flash";
  localparam string FACTORY_RELEASE = "";
  localparam string UPDATE_RELEASE = "";
  localparam int    FACTORY_VERSION = 0;
  localparam logic [31:0] FACTORY_VERSION_WORD = 32'h0001_0002;

  tb_top_flash_board #(.FACTORY_IMAGE(1'b1), .TICKS_PER_SECOND(TICKS_PER_SECOND)) factory_board (
`endif
    .osc_25m, .osc_48m, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .rgmii_txc(factory_txc), .rgmii_tx_ctl(factory_tx_ctl), .rgmii_txd(factory_txd),
    .phy_mdc(factory_mdc), .phy_mdio_level(factory_mdio), .phy_rst_n(factory_phy_rst_n),
    .flash_sclk(factory_sclk), .flash_cs_n(factory_cs_n), .flash_mosi(factory_mosi), .flash_miso,
    .reboot_n(factory_reboot_n)
  );

  tb_top_flash_board #(.FACTORY_IMAGE(1'b0), .TICKS_PER_SECOND(TICKS_PER_SECOND)) update_board (
    .osc_25m, .osc_48m, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .rgmii_txc(update_txc), .rgmii_tx_ctl(update_tx_ctl), .rgmii_txd(update_txd),
    .phy_mdc(update_mdc), .phy_mdio_level(update_mdio), .phy_rst_n(update_phy_rst_n),
    .flash_sclk(update_sclk), .flash_cs_n(update_cs_n), .flash_mosi(update_mosi), .flash_miso,
    .reboot_n(update_reboot_n)
  );

  // board pins of the configured image
  logic       rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_mdio, phy_rst_n;
  logic [3:0] rgmii_txd;
  logic       flash_sclk, flash_cs_n, flash_mosi;

  // A planted SPI master of the testbench, used only by +plant=leak.
  logic       leak_drive = 1'b0, leak_sclk = 1'b0, leak_cs_n = 1'b1, leak_mosi = 1'b0;

  always_comb begin
    rgmii_txc = 1'b0;
    rgmii_tx_ctl = 1'b0;
    rgmii_txd = 4'h0;
    phy_mdc = 1'b0;
    phy_mdio = 1'b1;
    phy_rst_n = 1'b0;
    flash_sclk = 1'b0;
    flash_cs_n = 1'b1;
    flash_mosi = 1'b0;
    if (running == FACTORY) begin
      {rgmii_txc, rgmii_tx_ctl, rgmii_txd} = {factory_txc, factory_tx_ctl, factory_txd};
      {phy_mdc, phy_mdio, phy_rst_n} = {factory_mdc, factory_mdio, factory_phy_rst_n};
      {flash_sclk, flash_cs_n, flash_mosi} = {factory_sclk, factory_cs_n, factory_mosi};
    end else if (running == UPDATE) begin
      {rgmii_txc, rgmii_tx_ctl, rgmii_txd} = {update_txc, update_tx_ctl, update_txd};
      {phy_mdc, phy_mdio, phy_rst_n} = {update_mdc, update_mdio, update_phy_rst_n};
      {flash_sclk, flash_cs_n, flash_mosi} = {update_sclk, update_cs_n, update_mosi};
    end
    if (leak_drive) {flash_sclk, flash_cs_n, flash_mosi} = {leak_sclk, leak_cs_n, leak_mosi};
  end

  tb_top_host host (.rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
                    .phy_mdc, .phy_mdio, .phy_rst_n);

  flash_model flash (.sclk(flash_sclk), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso));

  // result
  int    failures = 0;
  int    checks = 0;
  string plant = "";

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) $display("%t FAIL %s", $realtime, message);
  endtask

  task automatic check(input bit ok, input string message);
    checks++;
    if (!ok) fail(message);
  endtask

  // flash layout
  localparam int SLOT_PAD       = 256;
  localparam int FACTORY_BASE   = 24'h00_0000;
  localparam int RECORD_BASE    = 24'h40_0000;
  localparam int EPOCH_BASE     = 24'h40_1000;
  localparam int TALLY_BASE     = 24'h40_2000;
  localparam int UPDATE_BASE    = 24'h80_0000;
  localparam int JUMP_SECTOR    = 24'hFF_0000;
  localparam int JUMP_RECORD    = 24'hFF_FF00;
  localparam int SLOT_BYTES     = 24'h40_0000;
  localparam int TALLY_BYTES    = 512;

  // Stand-in bitstream with the ECP5's command structure: preamble,
  // LSC_RESET_CRC, VERIFY_ID, LSC_PROG_CNTRL0, LSC_INIT_ADDRESS,
  // LSC_PROG_INCR_RTI with a CRC-16 after every frame, ISC_PROGRAM_DONE.
  // Two frames of the LFE5U-85's 142 bytes stand in for its 13,294, and the
  // first frame carries the image kind and BOOTADDR, which the device keeps
  // in a configuration word.
  localparam logic [31:0] IDCODE      = 32'h4111_3043;
  localparam int          FRAMES      = 2;
  localparam int          FRAME_BYTES = 142;
  localparam int          HEADER_BYTES = 36;

  // CRC-16 with polynomial 0x8005, no reflection, zero start
  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic [7:0] data);
    crc ^= {data, 8'h00};
    for (int k = 0; k < 8; k++) crc = crc[15] ? (crc << 1) ^ 16'h8005 : crc << 1;
    return crc;
  endfunction

  function automatic logic [7:0] frame_byte(input image_t kind, input int boot_address, input int version,
                                            input int frame, input int index);
    case (frame == 0 ? index : -1)
      0: return "R";
      1: return "S";
      2: return "P";
      3: return kind == FACTORY ? "F" : "U";
      4: return boot_address[23:16];
      5: return boot_address[15:8];
      6: return boot_address[7:0];
      7: return version[7:0];
      default: return 8'(frame * 37 + index * 11 + version * 5);
    endcase
  endfunction

  typedef logic [7:0] bytes_t [$];

  function automatic bytes_t bitstream(input image_t kind, input int boot_address, input int version);
    bytes_t      out;
    logic [15:0] crc = '0;
    logic [7:0]  command [$];
    out = {8'hFF, 8'hFF, 8'hBD, 8'hB3, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h3B, 8'h00, 8'h00, 8'h00};
    command = {8'hE2, 8'h00, 8'h00, 8'h00, IDCODE[31:24], IDCODE[23:16], IDCODE[15:8], IDCODE[7:0],
               8'h22, 8'h00, 8'h00, 8'h00, 8'h40, 8'h00, 8'h00, 8'h00,
               8'h46, 8'h00, 8'h00, 8'h00,
               8'h82, 8'h81, 8'h00, 8'(FRAMES)};
    foreach (command[k]) begin
      out.push_back(command[k]);
      crc = crc_step(crc, command[k]);
    end
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int index = 0; index < FRAME_BYTES; index++) begin
        automatic logic [7:0] value = frame_byte(kind, boot_address, version, frame, index);
        out.push_back(value);
        crc = crc_step(crc, value);
      end
      out.push_back(crc[15:8]);
      out.push_back(crc[7:0]);
      out.push_back(8'hFF);
      crc = '0;
    end
    out = {out, 8'h5E, 8'h00, 8'h00, 8'h00, 8'hFF, 8'hFF, 8'hFF, 8'hFF};
    return out;
  endfunction

  // dual-boot jump record as the flash image script writes it
  function automatic bytes_t jump_record(input int golden);
    bytes_t out;
    for (int k = 0; k < 16; k++) out.push_back(8'hFF);
    out = {out, 8'hFF, 8'hFF, 8'hBD, 8'hB3, 8'hFF, 8'hFF, 8'hFF, 8'hFF,
           8'h22, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
           8'h7E, 8'h00, 8'h00, 8'h00, 8'h03, golden[23:16], golden[15:8], golden[7:0]};
    while (out.size() < 256) out.push_back(8'hFF);
    return out;
  endfunction

  function automatic logic [7:0] flash_byte(input int address);
    return flash.memory[address & 24'hFF_FFFF];
  endfunction

  // configuration engine
  // The commands and the CRC follow Project Trellis's bitstream format notes
  // (Basic Structure, Control Commands, Configuration Data). The preamble
  // must come within the slot's first 4 KiB, VERIFY_ID must name the device
  // and every frame's CRC must match, or the bitstream is rejected.
  task automatic load_bitstream(input int address, output bit ok, output image_t kind, output int boot_address,
                                output string reason);
    int          at = address;
    int          slot_end = address + SLOT_BYTES;
    logic [15:0] crc = '0;
    ok = 1'b0;
    kind = NONE;
    boot_address = 0;
    reason = "no preamble";
    while (at < address + 4096 && !(flash_byte(at) == 8'hFF && flash_byte(at + 1) == 8'hFF
                                      && flash_byte(at + 2) == 8'hBD && flash_byte(at + 3) == 8'hB3))
      at++;
    if (at >= address + 4096) return;
    at += 4;
    while (at < slot_end) begin
      automatic logic [7:0] opcode = flash_byte(at);
      case (opcode)
        8'hFF: at++;
        8'h3B: begin
          crc = '0;
          at += 4;
        end
        8'hE2: begin
          automatic logic [31:0] id = {flash_byte(at + 4), flash_byte(at + 5), flash_byte(at + 6), flash_byte(at + 7)};
          for (int k = 0; k < 8; k++) crc = crc_step(crc, flash_byte(at + k));
          if (id != IDCODE) begin
            reason = $sformatf("VERIFY_ID %08h", id);
            return;
          end
          at += 8;
        end
        8'h22: begin
          for (int k = 0; k < 8; k++) crc = crc_step(crc, flash_byte(at + k));
          at += 8;
        end
        8'h46: begin
          for (int k = 0; k < 4; k++) crc = crc_step(crc, flash_byte(at + k));
          at += 4;
        end
        8'h82: begin
          automatic int frames = {flash_byte(at + 2), flash_byte(at + 3)};
          automatic int dummy = flash_byte(at + 1) & 8'h0F;
          for (int k = 0; k < 4; k++) crc = crc_step(crc, flash_byte(at + k));
          at += 4;
          for (int frame = 0; frame < frames; frame++) begin
            automatic logic [15:0] stored;
            for (int k = 0; k < FRAME_BYTES; k++) crc = crc_step(crc, flash_byte(at + k));
            if (frame == 0) begin
              if ({flash_byte(at), flash_byte(at + 1), flash_byte(at + 2)} == "RSP")
                kind = flash_byte(at + 3) == "F" ? FACTORY : flash_byte(at + 3) == "U" ? UPDATE : NONE;
              boot_address = {flash_byte(at + 4), flash_byte(at + 5), flash_byte(at + 6)};
            end
            at += FRAME_BYTES;
            stored = {flash_byte(at), flash_byte(at + 1)};
            if (stored != crc && plant != "crc") begin
              reason = $sformatf("CRC of frame %0d is %04h, computed %04h", frame, stored, crc);
              return;
            end
            crc = '0;
            at += 2 + dummy;
          end
        end
        8'h5E: begin
          ok = kind != NONE;
          reason = ok ? "" : "frame 0 names no image";
          return;
        end
        default: begin
          reason = $sformatf("command %02h at %06h", opcode, at);
          return;
        end
      endcase
    end
    reason = "no ISC_PROGRAM_DONE in the slot";
  endtask

  task automatic read_jump(output bit ok, output int golden);
    int at = JUMP_RECORD;
    ok = 1'b0;
    golden = 0;
    while (at < JUMP_RECORD + 64 && !(flash_byte(at) == 8'hBD && flash_byte(at + 1) == 8'hB3)) at++;
    at += 2;
    while (at < JUMP_RECORD + 256) begin
      case (flash_byte(at))
        8'hFF: at++;
        8'h22: at += 8;
        8'h7E: begin
          golden = {flash_byte(at + 5), flash_byte(at + 6), flash_byte(at + 7)};
          ok = flash_byte(at + 4) == 8'h03;
          return;
        end
        default: return;
      endcase
    end
  endtask

  // configurations, in order
  localparam realtime LOAD_NS = 20_000.0;

  int frames_at_count = 0, opcodes_at_count = 0;

  image_t  boot_image [$];
  realtime boot_time [$];
  int      boot_count_seen [int];
  int      running_boot_address = 0;
  int      fallbacks = 0;
  int      programn_pulses = 0;
  realtime programn_time = 0;

  task automatic configure(input int address, input string cause);
    bit     ok;
    image_t kind;
    int     boot_address, golden;
    string  reason;
    load_bitstream(address, ok, kind, boot_address, reason);
    if (!ok) begin
      $display("%t configuration: bitstream at %06h rejected (%s), falling back through the jump record",
               $realtime, address, reason);
      fallbacks++;
      read_jump(ok, golden);
      if (ok) load_bitstream(golden, ok, kind, boot_address, reason);
      if (!ok) begin
        fail($sformatf("no bitstream loads after %s (%s), the device stays unconfigured", cause, reason));
        return;
      end
    end
    #(LOAD_NS);
    running_boot_address = boot_address;
    if (kind == FACTORY) begin
      factory_board.power_on();
      wait (factory_board.chip.ctrl_rst);
    end else begin
      update_board.power_on();
      wait (update_board.chip.ctrl_rst);
    end
    running = kind;
    boot_image.push_back(kind);
    boot_time.push_back($realtime);
    $display("%t configuration %0d after %s: %s image%s, BOOTADDR %06h", $realtime, boot_image.size(), cause,
             image_name(kind), kind == FACTORY ? FACTORY_RELEASE : UPDATE_RELEASE, boot_address);
  endtask

  task automatic unconfigure();
    if (rgmii_tx_ctl) host.bad_frames_allowed++;
    if (running == FACTORY) factory_board.power_off();
    if (running == UPDATE) update_board.power_off();
    running = NONE;
  endtask

  task automatic power_cycle();
    unconfigure();
    #(100_000);
    configure(FACTORY_BASE, "power-up");
  endtask

  // PROGRAMN acts at its falling edge, which also ends the image driving it
  int frames_at_programn = 0;

  task automatic programn();
    programn_pulses++;
    programn_time = $realtime;
    frames_at_programn = spi_frames;
    unconfigure();
    configure(running_boot_address, "PROGRAMN");
  endtask

  always @(negedge factory_reboot_n) if (running == FACTORY) programn();
  always @(negedge update_reboot_n) if (running == UPDATE) programn();

  always @(posedge factory_board.chip.boot_count_valid)
    if (running == FACTORY) boot_count_seen[boot_image.size() - 1] = factory_board.chip.boot_count;
  always @(posedge update_board.chip.boot_count_valid)
    if (running == UPDATE) begin
      boot_count_seen[boot_image.size() - 1] = update_board.chip.boot_count;
      frames_at_count = spi_frames;
      opcodes_at_count = frame_opcodes.size();
    end

  // Position of the first erased bit of a tally, as the controller reads it
  function automatic int first_erased(input int base);
    for (int k = 0; k < TALLY_BYTES * 8; k++)
      if (flash.memory[base + k / 8][7 - k % 8]) return k;
    return TALLY_BYTES * 8;
  endfunction

  function automatic int flash_count();
    return first_erased(EPOCH_BASE) * TALLY_BYTES * 8 + first_erased(TALLY_BASE);
  endfunction

  // Waits for the next configuration and checks its image and boot count.
  int boots_checked = 0;

  task automatic expect_boot(input image_t image, input int count, input realtime limit);
    automatic realtime deadline = $realtime + limit;
    automatic string   name = image_name(image);
    while (boot_image.size() <= boots_checked && $realtime < deadline) #(1000);
    if (boot_image.size() <= boots_checked) begin
      fail($sformatf("configuration %0d (%s, count %0d) did not happen", boots_checked + 1, name, count));
      return;
    end
    check(boot_image[boots_checked] == image,
          $sformatf("configuration %0d loaded the %s image, expected the %s image", boots_checked + 1,
                    image_name(boot_image[boots_checked]), name));
    while (!boot_count_seen.exists(boots_checked) && $realtime < deadline) #(1000);
    check(boot_count_seen.exists(boots_checked) && boot_count_seen[boots_checked] == count,
          $sformatf("configuration %0d: boot count %0d, expected %0d", boots_checked + 1,
                    boot_count_seen.exists(boots_checked) ? boot_count_seen[boots_checked] : -1, count));
    boots_checked++;
  endtask

  // Every program and erase that reaches the flash, and the opcode of every frame
  int         program_log [$], erase_log [$];
  int         spi_frames = 0;
  logic [7:0] frame_opcodes [$];

  always @(flash.programs) if (flash.programs > 0) program_log.push_back(flash.last_program_address);
  always @(flash.erases) if (flash.erases > 0) erase_log.push_back(flash.last_erase_address);
  always @(negedge flash_cs_n) spi_frames++;
  always @(posedge flash_cs_n) frame_opcodes.push_back(flash.opcode);

  function automatic bit protected_range(input int address);
    return address < RECORD_BASE || address >= JUMP_SECTOR;
  endfunction

  // register link
  localparam logic [15:0] SYS_VERSION    = 16'h0004;
  localparam logic [15:0] SYS_BOOT_COUNT = 16'h0008;
  localparam logic [15:0] SYS_REBOOT     = 16'h001C;
  localparam logic [15:0] FLASH_STATUS   = 16'h0200;
  localparam logic [15:0] FLASH_ADDRESS  = 16'h0204;
  localparam logic [15:0] FLASH_COMMAND  = 16'h0208;
  localparam logic [15:0] FLASH_READ     = 16'h020C;
  localparam logic [15:0] FLASH_DATA     = 16'h0210;
  localparam logic [15:0] FLASH_CONFIRM  = 16'h0214;
  localparam logic [15:0] FLASH_TIMEOUT  = 16'h0218;
  localparam logic [15:0] FLASH_ELAPSED  = 16'h021C;
  localparam logic [15:0] FLASH_COUNT    = 16'h0220;

  localparam logic [7:0] LINK_OK      = 8'd0;
  localparam logic [7:0] LINK_REFUSED = 8'd3;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] value);
    host.access(0, write, address, data, status, value);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [7:0] expected);
    logic [7:0]  status;
    logic [31:0] value;
    access(1'b1, address, data, status, value);
    check(status == expected, $sformatf("write of %08h to %04h: status %0d, expected %0d", data, address,
                                        status, expected));
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    access(1'b0, address, 32'h0, status, value);
    check(status == LINK_OK, $sformatf("read of %04h: status %0d", address, status));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] value;
    read_value(address, value);
    check((value & mask) == (expected & mask), $sformatf("%s: %04h reads %h, expected %h under %h", what,
                                                         address, value, expected, mask));
  endtask

  task automatic wait_idle(input realtime limit);
    logic [31:0] value;
    automatic realtime deadline = $realtime + limit;
    do read_value(FLASH_STATUS, value);
    while (value[0] && $realtime < deadline);
    check(!value[0], $sformatf("flash controller still busy after %.0f us (STATUS %h)", limit / 1000.0, value));
  endtask

  task automatic flash_command(input logic [2:0] command, input int address);
    write_expect(FLASH_ADDRESS, address, LINK_OK);
    write_expect(FLASH_COMMAND, command, LINK_OK);
    wait_idle(2_000_000.0);
  endtask

  // A new session at every configuration. Its number carries the low byte
  // of the boot count, which the link reads from the system block.
  int nonce = 32'h4655_0001;

  task automatic connect(input image_t image, input int count);
    #(200_000);
    host.replies.delete();
    host.arp(0);
    nonce++;
    host.open_session(0, nonce);
    check(host.session[0][15:8] == count[7:0],
          $sformatf("session %04h does not carry boot count %0d", host.session[0], count));
    read_expect(SYS_VERSION, image == FACTORY ? FACTORY_VERSION_WORD : 32'h0001_0002, 32'hFFFF_FFFF,
                {"VERSION of the ", image_name(image), " image"});
    read_expect(SYS_BOOT_COUNT, count, 32'hFFFF, "system BOOT_COUNT");
    read_expect(FLASH_COUNT, 32'h8000_0000 | count, 32'hFFFF_FFFF, "flash BOOT_COUNT");
    read_expect(FLASH_STATUS, image == FACTORY ? 32'h20 : 32'h0, 32'h20, "STATUS image bit");
    wait_idle(1_000_000.0);
  endtask

  function automatic logic [39:0] boot_record();
    return {flash_byte(RECORD_BASE), flash_byte(RECORD_BASE + 1), flash_byte(RECORD_BASE + 2),
            flash_byte(RECORD_BASE + 3), flash_byte(RECORD_BASE + 4)};
  endfunction

  task automatic check_record(input logic [7:0] flags, input string when);
    check(boot_record() == {32'h5253_5042, flags},
          $sformatf("boot record %h %s, expected 52535042%02h", boot_record(), when, flags));
  endtask

  // update procedure
  bytes_t factory_bitstream;

  task automatic erase_slot(input int sectors);
    for (int sector = 0; sector < sectors; sector++) begin
      automatic int erases_before = erase_log.size();
      flash_command(3'd2, UPDATE_BASE + sector * 24'h1_0000);
      check(erase_log.size() == erases_before + 1 && erase_log[$] == UPDATE_BASE + sector * 24'h1_0000,
            $sformatf("erase of %06h did not reach the flash", UPDATE_BASE + sector * 24'h1_0000));
    end
  endtask

  task automatic write_slot(input bytes_t image);
    foreach (image[k]) write_expect(FLASH_DATA, {image[k], 24'(UPDATE_BASE + SLOT_PAD + k)}, LINK_OK);
  endtask

  task automatic read_back_slot(input bytes_t image);
    int mismatches = 0;
    for (int at = 0; at < SLOT_PAD + image.size(); at += 4) begin
      logic [31:0] word, expected;
      for (int k = 0; k < 4; k++)
        expected[31 - 8 * k -: 8] = at + k < SLOT_PAD ? 8'hFF
                                    : at + k - SLOT_PAD < image.size() ? image[at + k - SLOT_PAD] : 8'hFF;
      flash_command(3'd1, UPDATE_BASE + at);
      read_value(FLASH_READ, word);
      if (word != expected) begin
        mismatches++;
        if (mismatches <= 3) fail($sformatf("read back %06h: %h, written %h", UPDATE_BASE + at, word, expected));
      end
    end
    checks++;
    $display("%t read back %0d bytes of the update slot, %0d words differ", $realtime, SLOT_PAD + image.size(),
             mismatches);
  endtask

  task automatic write_update(input bytes_t image, input int sectors);
    erase_slot(sectors);
    write_slot(image);
    read_back_slot(image);
    flash_command(3'd4, 0);
    check_record(8'hFE, "after COMMAND 4");
  endtask

  task automatic request_reboot();
    write_expect(SYS_REBOOT, 32'h5245_4254, LINK_OK);
  endtask

  // Each refused erase or program must complete with the refused status,
  // say why in STATUS bits 11:10, and send not one frame to the flash.
  task automatic refused(input bit erase, input int address);
    automatic int frames_before = spi_frames;
    automatic int programs_before = flash.programs;
    automatic int erases_before = flash.erases;
    if (erase) begin
      write_expect(FLASH_ADDRESS, address, LINK_OK);
      write_expect(FLASH_COMMAND, 32'h2, LINK_REFUSED);
    end else begin
      write_expect(FLASH_DATA, {8'hA5, 24'(address)}, LINK_REFUSED);
      if (plant == "leak" && address == 24'h00_0100) leak_program(address);
    end
    read_expect(FLASH_STATUS, 32'h400, 32'hC00, $sformatf("%s at %06h", erase ? "erase" : "program", address));
    check(spi_frames == frames_before && flash.programs == programs_before && flash.erases == erases_before,
          $sformatf("refused %s at %06h reached the flash: %0d frames, %0d programs, %0d erases",
                    erase ? "erase" : "program", address, spi_frames - frames_before,
                    flash.programs - programs_before, flash.erases - erases_before));
  endtask

  // +plant=leak: a write enable and a program frame that the testbench
  // itself sends to the flash, to show that the refusal check sees it
  task automatic leak_byte(input logic [7:0] value);
    for (int k = 7; k >= 0; k--) begin
      leak_mosi = value[k];
      #(40);
      leak_sclk = 1'b1;
      #(40);
      leak_sclk = 1'b0;
    end
  endtask

  task automatic leak_program(input int address);
    leak_drive = 1'b1;
    #(100);
    leak_cs_n = 1'b0;
    leak_byte(8'h06);
    leak_cs_n = 1'b1;
    #(200);
    leak_cs_n = 1'b0;
    leak_byte(8'h02);
    leak_byte(address[23:16]);
    leak_byte(address[15:8]);
    leak_byte(address[7:0]);
    leak_byte(8'h00);
    leak_cs_n = 1'b1;
    #(100);
    leak_drive = 1'b0;
  endtask

  task automatic refuse_protected(input bit full);
    int erase_at [6] = '{24'h00_0000, 24'h3F_0000, 24'h40_0000, 24'h40_F000, 24'hFF_0000, 24'hFF_FF00};
    int program_at [6] = '{24'h00_0100, 24'h3F_FFFF, 24'h40_0004, 24'h40_FFFF, 24'hFF_FF00, 24'hFF_FFFF};
    for (int k = 0; k < (full ? 6 : 2); k++) begin
      refused(1'b1, erase_at[k * (full ? 1 : 5)]);
      refused(1'b0, program_at[k * (full ? 1 : 4)]);
    end
  endtask

  // A host reboot of the factory image with nothing for the update to try.
  // The update image must hand back as soon as it has read the record: its
  // only frames after the count are the two record reads, and it is gone
  // within the specification's start-up bound, long before the confirm
  // timeout. The count moves by two and the record is left as it was.
  localparam realtime STARTUP_NS = 4.5e6 + 2 * 5.6e3 + 1.0e3;

  task automatic reboot_through_update(input int count, input logic [31:0] status, input logic [39:0] record,
                                       input string what);
    automatic int pulses_before    = programn_pulses;
    automatic int fallbacks_before = fallbacks;
    automatic int programs_before  = flash.programs;
    automatic int erases_before    = flash.erases;
    realtime update_loaded, update_life;
    int      frames;
    request_reboot();
    expect_boot(UPDATE, count + 1, 2_000_000.0);
    update_loaded = boot_time[$];

    // The wait runs past the confirm timeout, so an update image that hands
    // back through its timer fails the start-up bound below, not this wait.
    expect_boot(FACTORY, count + 2, 8_000_000.0);
    update_life = programn_time - update_loaded;
    frames = frames_at_programn - frames_at_count;
    check(programn_pulses == pulses_before + 2 && fallbacks == fallbacks_before,
          $sformatf("%s: %0d PROGRAMN pulses and %0d fallbacks, expected 2 and 0", what,
                    programn_pulses - pulses_before, fallbacks - fallbacks_before));
    check(update_life > 0 && update_life < STARTUP_NS,
          $sformatf("%s: update image ran %.1f us, expected its start-up alone", what, update_life / 1000.0));
    check(frames == 2 && frame_opcodes[opcodes_at_count] == 8'h03 && frame_opcodes[opcodes_at_count + 1] == 8'h03,
          $sformatf("%s: update image sent %0d frames after its count, expected two record reads", what, frames));
    $display("%t %s: update image handed back %.1f us after it loaded, %0d frames after its count", $realtime,
             what, update_life / 1000.0, frames);
    connect(FACTORY, count + 2);
    read_expect(FLASH_STATUS, status, 32'h1FFF, {what, ": factory image back from the update"});
    check(boot_record() == record, $sformatf("%s: boot record %h after the round trip, expected %h", what,
                                             boot_record(), record));
    check(flash.programs == programs_before + 2 && flash.erases == erases_before,
          $sformatf("%s: %0d programs and %0d erases, expected the two count bits alone", what,
                    flash.programs - programs_before, flash.erases - erases_before));
  endtask

  // the case
  task automatic run_case();
    bytes_t      update_good, update_bad, update_late;
    logic [31:0] value;
    realtime     started;

    // first power-up of a fresh board
    configure(FACTORY_BASE, "power-up");
    expect_boot(FACTORY, 1, 1_000_000.0);
    connect(FACTORY, 1);
    read_expect(FLASH_STATUS, 32'h020, 32'h1FFF, "fresh board");
    refuse_protected(1'b1);

    // update written from the factory image and confirmed
    update_good = bitstream(UPDATE, 24'h00_0000, 1);
    write_update(update_good, 64);
    read_expect(FLASH_STATUS, 32'h026, 32'h1FFF, "update marked valid");
    request_reboot();
    expect_boot(UPDATE, 2, 2_000_000.0);
    check(programn_pulses == 1, $sformatf("%0d PROGRAMN pulses, expected 1", programn_pulses));
    check_record(8'hFC, "after the factory image entered the update");
    connect(UPDATE, 2);
    read_expect(FLASH_STATUS, 32'h10E, 32'h1FFF, "update running unconfirmed");
    read_value(FLASH_ELAPSED, value);
    check(value > 0 && value < 600, $sformatf("CONFIRM_ELAPSED %0d before the confirm", value));
    write_expect(FLASH_CONFIRM, 32'h434F_4E47, LINK_REFUSED);
    read_expect(FLASH_STATUS, 32'hD0E, 32'h1FFF, "wrong confirm key");
    if (plant != "confirm") begin
      write_expect(FLASH_CONFIRM, 32'h434F_4E46, LINK_OK);
      wait_idle(2_000_000.0);
      read_expect(FLASH_STATUS, 32'h016, 32'h1FFF, "update confirmed");
      check_record(8'hFA, "after the confirm");
    end
    refuse_protected(1'b0);

    // every later power-up enters the confirmed update
    for (int cycle = 0; cycle < 2; cycle++) begin
      power_cycle();
      expect_boot(FACTORY, 3 + 2 * cycle, 2_000_000.0);
      expect_boot(UPDATE, 4 + 2 * cycle, 2_000_000.0);
      connect(UPDATE, 4 + 2 * cycle);
      read_expect(FLASH_STATUS, 32'h016, 32'h1FFF, "confirmed update after a power-up");
      check_record(8'hFA, "after a power-up into the confirmed update");
    end

    // A newer update with a corrupt frame, written from the running update.
    // The bitstream only takes the first sector, so only that is erased.
    update_bad = bitstream(UPDATE, 24'h00_0000, 2);
    update_bad[HEADER_BYTES + FRAME_BYTES + 3 + 20] ^= 8'h10;
    write_update(update_bad, 1);
    read_expect(FLASH_STATUS, 32'h006, 32'h1FFF, "newer update marked valid");
    request_reboot();
    expect_boot(FACTORY, 7, 2_000_000.0);
    expect_boot(FACTORY, 8, 2_000_000.0);
    check(fallbacks == 1, $sformatf("%0d fallbacks through the jump record, expected 1", fallbacks));
    connect(FACTORY, 8);
    read_expect(FLASH_STATUS, 32'h106E, 32'h1FFF, "factory image after the corrupt update");
    check_record(8'hF4, "after the corrupt update");
    power_cycle();
    expect_boot(FACTORY, 9, 2_000_000.0);
    connect(FACTORY, 9);
    read_expect(FLASH_STATUS, 32'h106E, 32'h1FFF, "power-up after the corrupt update");

    // an update that loads but is never confirmed
    update_late = bitstream(UPDATE, 24'h00_0000, 3);
    write_update(update_late, 1);
    read_expect(FLASH_STATUS, 32'h066, 32'h1FFF, "third update marked valid");
    request_reboot();
    expect_boot(UPDATE, 10, 2_000_000.0);
    started = boot_time[$];
    connect(UPDATE, 10);
    read_expect(FLASH_STATUS, 32'h10E, 32'h1FFF, "third update running unconfirmed");
    if (plant == "timeout") write_expect(FLASH_TIMEOUT, 32'd300, LINK_OK);
    expect_boot(FACTORY, 11, 8_000_000.0);
    check(programn_time - started >= 600 * SECOND_NS && programn_time - started < 600 * SECOND_NS + 200_000.0,
          $sformatf("unconfirmed update left %.3f ms after it loaded, expected 600 seconds of %.1f us",
                    (programn_time - started) / 1.0e6, SECOND_NS / 1000.0));
    $display("%t unconfirmed update left %.3f ms after it loaded", $realtime, (programn_time - started) / 1.0e6);
    connect(FACTORY, 11);
    check_record(8'hF4, "after the confirm timeout");
    read_expect(FLASH_STATUS, 32'h106E, 32'h1FFF, "factory image after the timeout");
    power_cycle();
    expect_boot(FACTORY, 12, 2_000_000.0);
    connect(FACTORY, 12);
    read_expect(FLASH_STATUS, 32'h106E, 32'h1FFF, "power-up after the timeout");

    // host reboots after the failed update and with no record
    reboot_through_update(12, 32'h106E, {32'h5253_5042, 8'hF4}, "reboot with the attempt failed");
    flash_command(3'd5, 0);
    read_expect(FLASH_STATUS, 32'h0020, 32'h1FBF, "record cleared");
    reboot_through_update(14, 32'h0020, 40'hFF_FFFF_FFFF, "reboot with no record");
    #(500_000);
  endtask

  // Field update of a unit that runs release 1.0 as its factory image. Every
  // image is written by release 1.0's flash registers: first release 1.2
  // with a corrupt frame, then intact but never confirmed, then confirmed.
  task automatic run_field_case();
    bytes_t      update, update_corrupt;
    logic [31:0] value;
    realtime     started;

    update = bitstream(UPDATE, 24'h00_0000, 8'h12);
    update_corrupt = update;
    update_corrupt[HEADER_BYTES + FRAME_BYTES + 3 + 20] ^= 8'h10;

    // unit as shipped
    configure(FACTORY_BASE, "power-up");
    expect_boot(FACTORY, 1, 1_000_000.0);
    connect(FACTORY, 1);
    read_expect(FLASH_STATUS, 32'h020, 32'h1FFF, "release 1.0 as shipped");
    refuse_protected(1'b0);

    // corrupt release 1.2
    write_update(update_corrupt, 64);
    read_expect(FLASH_STATUS, 32'h026, 32'h1FFF, "corrupt release 1.2 marked valid");
    request_reboot();
    expect_boot(FACTORY, 2, 2_000_000.0);
    check(programn_pulses == 1 && fallbacks == 1,
          $sformatf("%0d PROGRAMN pulses and %0d fallbacks after the corrupt update, expected 1 and 1",
                    programn_pulses, fallbacks));
    connect(FACTORY, 2);
    read_expect(FLASH_STATUS, 32'h106E, 32'h1FFF, "release 1.0 after the corrupt update");
    check_record(8'hF4, "after the corrupt update");
    power_cycle();
    expect_boot(FACTORY, 3, 2_000_000.0);
    connect(FACTORY, 3);
    read_expect(FLASH_STATUS, 32'h106E, 32'h1FFF, "power-up after the corrupt update");

    // release 1.2 intact, never confirmed
    write_update(update, 1);
    read_expect(FLASH_STATUS, 32'h066, 32'h1FFF, "release 1.2 marked valid");
    request_reboot();
    expect_boot(UPDATE, 4, 2_000_000.0);
    started = boot_time[$];
    check_record(8'hFC, "after release 1.0 entered the update");
    connect(UPDATE, 4);
    read_expect(FLASH_STATUS, 32'h10E, 32'h1FFF, "release 1.2 running unconfirmed");
    if (plant == "timeout") write_expect(FLASH_TIMEOUT, 32'd300, LINK_OK);
    expect_boot(FACTORY, 5, 8_000_000.0);
    check(programn_time - started >= 600 * SECOND_NS && programn_time - started < 600 * SECOND_NS + 200_000.0,
          $sformatf("unconfirmed update left %.3f ms after it loaded, expected 600 seconds of %.1f us",
                    (programn_time - started) / 1.0e6, SECOND_NS / 1000.0));
    $display("%t unconfirmed update left %.3f ms after it loaded", $realtime, (programn_time - started) / 1.0e6);
    connect(FACTORY, 5);
    check_record(8'hF4, "after the confirm timeout");
    read_expect(FLASH_STATUS, 32'h106E, 32'h1FFF, "release 1.0 after the timeout");

    // host reboot of release 1.0 with the attempt failed
    reboot_through_update(5, 32'h106E, {32'h5253_5042, 8'hF4}, "reboot with the attempt failed");

    // release 1.2 written again and confirmed
    write_update(update, 1);
    read_expect(FLASH_STATUS, 32'h066, 32'h1FFF, "release 1.2 marked valid again");
    request_reboot();
    expect_boot(UPDATE, 8, 2_000_000.0);
    check_record(8'hFC, "after release 1.0 entered the update again");
    connect(UPDATE, 8);
    read_expect(FLASH_STATUS, 32'h10E, 32'h1FFF, "release 1.2 running unconfirmed");
    read_value(FLASH_ELAPSED, value);
    check(value > 0 && value < 600, $sformatf("CONFIRM_ELAPSED %0d before the confirm", value));
    write_expect(FLASH_CONFIRM, 32'h434F_4E47, LINK_REFUSED);
    read_expect(FLASH_STATUS, 32'hD0E, 32'h1FFF, "wrong confirm key");
    if (plant != "confirm") begin
      write_expect(FLASH_CONFIRM, 32'h434F_4E46, LINK_OK);
      wait_idle(2_000_000.0);
      read_expect(FLASH_STATUS, 32'h016, 32'h1FFF, "release 1.2 confirmed");
      check_record(8'hFA, "after the confirm");
    end

    // every later power-up enters release 1.2
    for (int cycle = 0; cycle < 2; cycle++) begin
      power_cycle();
      expect_boot(FACTORY, 9 + 2 * cycle, 2_000_000.0);
      expect_boot(UPDATE, 10 + 2 * cycle, 2_000_000.0);
      connect(UPDATE, 10 + 2 * cycle);
      read_expect(FLASH_STATUS, 32'h016, 32'h1FFF, "release 1.2 after a power-up");
      check_record(8'hFA, "after a power-up into release 1.2");
    end

    // A host reboot of release 1.2 loads release 1.0 at BOOTADDR 0, which
    // enters the update again.
    request_reboot();
    expect_boot(FACTORY, 13, 2_000_000.0);
    expect_boot(UPDATE, 14, 2_000_000.0);
    connect(UPDATE, 14);
    read_expect(FLASH_STATUS, 32'h016, 32'h1FFF, "release 1.2 after a host reboot");
    check_record(8'hFA, "after a host reboot of release 1.2");
    #(500_000);
  endtask

  // Programs and erases reach only the record sector and the update slot,
  // and the factory image and jump-table sector are as manufactured.
  task automatic final_checks();
    bytes_t jump = jump_record(plant == "jump" ? UPDATE_BASE : FACTORY_BASE);
    int     changed = 0;
    foreach (program_log[k])
      check(!protected_range(program_log[k]), $sformatf("a program reached protected address %06h", program_log[k]));
    foreach (erase_log[k])
      check(!protected_range(erase_log[k]), $sformatf("an erase reached protected address %06h", erase_log[k]));
    for (int at = 0; at < 24'h40_0000; at++) begin
      automatic int offset = at - FACTORY_BASE - SLOT_PAD;
      automatic logic [7:0] expected = offset >= 0 && offset < factory_bitstream.size() ? factory_bitstream[offset] : 8'hFF;
      if (flash_byte(at) != expected) changed++;
    end
    for (int at = JUMP_SECTOR; at < 32'h100_0000; at++)
      if (flash_byte(at) != (at >= JUMP_RECORD ? jump[at - JUMP_RECORD] : 8'hFF)) changed++;
    check(changed == 0, $sformatf("%0d bytes of the factory image and jump-table sector changed", changed));
    check(flash_count() == boot_image.size(), $sformatf("the tally in the flash counts %0d boots for %0d configurations",
                                                        flash_count(), boot_image.size()));
    check(flash.protocol_errors == 0, $sformatf("%0d flash protocol errors", flash.protocol_errors));
    check(host.errors == 0, $sformatf("%0d host errors", host.errors));
    check(boots_checked == boot_image.size(), $sformatf("%0d configurations, %0d expected", boot_image.size(),
                                                         boots_checked));
    $display("configurations %0d (update %0d), fallbacks %0d, PROGRAMN pulses %0d, flash programs %0d erases %0d",
             boot_image.size(), count_update(), fallbacks, programn_pulses, flash.programs, flash.erases);
  endtask

  function automatic int count_update();
    int total = 0;
    foreach (boot_image[k]) if (boot_image[k] == UPDATE) total++;
    return total;
  endfunction

  realtime limit_ms = 120.0;
  bit      finishing = 1'b0;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1'b1;
    final_checks();
    $display("%s case: %0d checks", CASE_NAME, checks);
    $display("case %s: %s", CASE_NAME, failures == 0 ? "PASS" : "FAIL");
`ifdef LINE_COVERAGE
    // $fatal exits before the coverage file is written, so a failed case ends with $finish here
    if (failures != 0) $display("case %s failed", CASE_NAME);
`else
    if (failures != 0) $fatal(1, "case %s failed", CASE_NAME);
`endif
    $finish;
  endtask

  // manufacture: factory bitstream at 0 with the update slot as BOOTADDR,
  // and the jump record with golden address 0
  initial begin
    bytes_t jump;
    void'($value$plusargs("limit_ms=%f", limit_ms));
    void'($value$plusargs("plant=%s", plant));
    if (plant != "") $display("planted: %s", plant);
    #1;
    factory_bitstream = bitstream(FACTORY, UPDATE_BASE, FACTORY_VERSION);
    foreach (factory_bitstream[k]) flash.load_byte(FACTORY_BASE + SLOT_PAD + k, factory_bitstream[k]);
    jump = jump_record(plant == "jump" ? UPDATE_BASE : FACTORY_BASE);
    foreach (jump[k]) flash.load_byte(JUMP_RECORD + k, jump[k]);
    #(1000);
`ifdef TB_TOP_FIELD
    run_field_case();
`else
    run_case();
`endif
    finish_run();
  end

  initial begin
    #1;
    #(limit_ms * 1.0e6);
    fail($sformatf("time limit of %.1f ms reached", limit_ms));
    finish_run();
  end

endmodule
/* verilator lint_on BLKSEQ */
