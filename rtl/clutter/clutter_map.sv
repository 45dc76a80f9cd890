// Bypass map: one bit per radial and gate, host-written words, per-gate lookup
//
// A lookup walks every 1-degree row between the dwell's first and last azimuth
// (the short way round) and reports the gate clean only when every row marks it
// so. One row is read every five cycles. A read that meets a host write to the
// same word in the same cycle is issued again, so the lookup sees the new word.
module clutter_map (
  input  logic        clk,
  input  logic        rst,

  input  logic        host_write,
  input  logic [14:0] host_addr,
  input  logic [35:0] host_data,

  input  logic        start,
  input  logic [10:0] gate,
  input  logic [15:0] azimuth_first,
  input  logic [15:0] azimuth_last,
  output logic        busy,
  output logic        clean
);

  localparam int WORDS     = 18720;
  localparam int ROW_WORDS = 52;

  // Map memory as 37 banks of 512 x 36 written out by hand, because the
  // inferred memory is split into 38 blocks of 1,024 x 18 instead. The banks
  // spread over the block RAM rows of the whole device, so each bank's output
  // goes into a flop of its own before two banks are masked and merged, and
  // each pair of banks takes its own copy of the write. The bank outputs are
  // packed arrays, since an unpacked array would not be taken as the block's
  // output register.
  localparam int BANKS  = (WORDS + 511) / 512;
  localparam int GROUPS = (BANKS + 1) / 2;

  logic             write_pending;
  logic [14:0]      write_addr;
  logic [35:0]      write_data;
  logic [14:0]      read_addr;
  logic [2*GROUPS-1:0] bank_hot, bank_hot_held;
  logic [2*GROUPS-1:0][35:0] bank_data, bank_held;
  logic             write_late;
  logic [14:0]      write_late_addr;
  logic [GROUPS-1:0]         pair_write;
  logic [GROUPS-1:0][14:0]   pair_addr;
  logic [GROUPS-1:0][35:0]   pair_data;
  logic [GROUPS-1:0][35:0]   group_data;
  logic [35:0]      word_data;

  always_ff @(posedge clk) begin
    write_pending <= host_write && host_addr < 15'(WORDS);
    write_addr    <= host_addr;
    write_data    <= host_data;
    bank_hot      <= (2 * GROUPS)'(1) << read_addr[14:9];
    bank_hot_held <= bank_hot;
    bank_held     <= bank_data;
    write_late      <= write_pending;
    write_late_addr <= write_addr;
  end

  for (genvar pair = 0; pair < GROUPS; pair++) begin : g_pair
    (* keep *)
    always_ff @(posedge clk) begin
      pair_write[pair] <= write_pending;
      pair_addr[pair]  <= write_addr;
      pair_data[pair]  <= write_data;
    end
  end

  // A read that meets a write to its own word is issued again, so the
  // blocks need no collision logic (no_rw_check).
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    (* no_rw_check *) logic [35:0] bank_mem [512];

    // empty map at configuration
    initial
      for (int word = 0; word < 512; word++) bank_mem[word] = '0;

    always_ff @(posedge clk) begin
      if (pair_write[bank / 2] && pair_addr[bank / 2][14:9] == 6'(bank))
        bank_mem[pair_addr[bank / 2][8:0]] <= pair_data[bank / 2];
      bank_data[bank] <= bank_mem[read_addr[8:0]];
    end
  end

  for (genvar bank = BANKS; bank < 2 * GROUPS; bank++) begin : g_pad
    always_ff @(posedge clk) bank_data[bank] <= '0;
  end

  always_ff @(posedge clk)
    for (int group = 0; group < GROUPS; group++)
      group_data[group] <= (bank_held[2 * group] & {36{bank_hot_held[2 * group]}})
                         | (bank_held[2 * group + 1] & {36{bank_hot_held[2 * group + 1]}});

  always_ff @(posedge clk) begin
    logic [35:0] merged;
    merged = '0;
    for (int group = 0; group < GROUPS; group++)
      merged = merged | group_data[group];
    word_data <= merged;
  end

  // lookup sequence
  typedef enum logic [3:0] {IDLE, SCALE, ROWS, SPAN, ADDRESS, READ, HOLD, GROUP, MERGE, CHECK} lookup_state_t;
  lookup_state_t state;

  logic [24:0] first_part [2], last_part [2];
  logic [21:0] gate_part [3];
  logic [8:0]  row_first, row_last, row, rows_left;
  logic [9:0]  span;
  logic [5:0]  word;
  logic [5:0]  bit_index;
  logic [10:0] gate_held;
  logic [15:0] first_held, last_held;

  function automatic logic [14:0] row_start(logic [8:0] value);
    return (15'(value) << 5) + (15'(value) << 4) + (15'(value) << 2);
  endfunction

  assign busy = state != IDLE;

  always_ff @(posedge clk or posedge rst)
    if (rst) state <= IDLE;
    else case (state)
      IDLE:    if (start) state <= SCALE;
      SCALE:   state <= gate_held < 11'd1840 ? ROWS : IDLE;
      ROWS:    state <= SPAN;
      SPAN:    state <= ADDRESS;
      ADDRESS: state <= READ;
      READ:    if (!(write_late && write_late_addr == read_addr)) state <= HOLD;
      HOLD:    state <= GROUP;
      GROUP:   state <= MERGE;
      MERGE:   state <= CHECK;
      CHECK:   state <= rows_left == 0 || !word_data[bit_index] ? IDLE : READ;
      default: state <= IDLE;
    endcase

  always_ff @(posedge clk) begin
    case (state)
      IDLE: if (start) begin
        gate_held  <= gate;
        first_held <= azimuth_first;
        last_held  <= azimuth_last;
        clean      <= 1'b0;
      end

      // az * 360 and gate * 1821 from shifted copies, summed over two cycles
      SCALE: begin
        first_part[0] <= (25'(first_held) << 8) + (25'(first_held) << 6);
        first_part[1] <= (25'(first_held) << 5) + (25'(first_held) << 3);
        last_part[0]  <= (25'(last_held) << 8) + (25'(last_held) << 6);
        last_part[1]  <= (25'(last_held) << 5) + (25'(last_held) << 3);
        gate_part[0]  <= (22'(gate_held) << 10) + (22'(gate_held) << 9);
        gate_part[1]  <= (22'(gate_held) << 8) + (22'(gate_held) << 4);
        gate_part[2]  <= (22'(gate_held) << 3) + (22'(gate_held) << 2) + 22'(gate_held);
      end

      // gate * 1821 >> 16 equals gate / 36 for every 11-bit gate
      ROWS: begin
        row_first <= 9'((first_part[0] + first_part[1]) >> 16);
        row_last  <= 9'((last_part[0] + last_part[1]) >> 16);
        word      <= 6'((gate_part[0] + gate_part[1] + gate_part[2]) >> 16);
      end

      SPAN: begin
        span      <= row_last >= row_first ? 10'(row_last - row_first) : 10'(row_last) + 10'd360 - 10'(row_first);
        bit_index <= 6'(gate_held - (11'(word) << 5) - (11'(word) << 2));
      end

      ADDRESS: begin
        if (span > 10'd180) begin
          row       <= row_last;
          rows_left <= 9'(10'd360 - span);
          read_addr <= row_start(row_last) + 15'(word);
        end else begin
          row       <= row_first;
          rows_left <= span[8:0];
          read_addr <= row_start(row_first) + 15'(word);
        end
        clean <= 1'b1;
      end

      CHECK: begin
        clean     <= clean && word_data[bit_index];
        rows_left <= rows_left - 9'd1;
        row       <= row == 9'd359 ? '0 : row + 9'd1;
        read_addr <= row == 9'd359 ? 15'(word) : read_addr + 15'(ROW_WORDS);
      end

      default: ;
    endcase
  end

endmodule
