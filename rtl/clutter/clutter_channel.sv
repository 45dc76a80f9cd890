// One polarization of the clutter filter: sample and coefficient stores, projection and fit subtraction
module clutter_channel
  import rsp_pkg::*;
#(
  parameter int ORDERS = 37
) (
  input  logic               clk,

  input  logic               in_write,
  input  logic [6:0]         in_addr,
  input  iq_t                in_data,

  input  logic [7:0]         store_addr,
  input  logic signed [17:0] basis,
  input  logic               energy_pass,

  input  logic               project_accumulate,
  input  logic               project_clear,
  input  logic               capture,
  input  logic               capture_energy,
  input  logic [5:0]         capture_order,

  input  logic [5:0]         coef_addr,
  input  logic               coef_zero,
  input  logic               fit_accumulate,
  input  logic               fit_clear,

  output logic signed [34:0] coef_i,
  output logic signed [34:0] coef_q,
  output logic [42:0]        energy,
  output iq_t                filtered
);

  // The samples (words 0 to 127) and the I coefficients (from word 128) share
  // one block RAM. A fit reads its sample in the gap cycle after the sample's
  // last product, when no coefficient is read. Coefficients are written only
  // in the projection, when no coefficient read is used, so the stores need
  // no collision logic (no_rw_check).
  (* ram_style = "block", no_rw_check *) logic [35:0] store_mem [256];
  (* ram_style = "block", no_rw_check *) logic [34:0] coef_q_mem [ORDERS];

  logic [35:0]        store_read;
  logic               store_write;
  logic [7:0]         store_write_addr;
  logic [35:0]        store_write_data;
  logic signed [34:0] coef_read_i, coef_read_q;
  iq_t                x;

  always_ff @(posedge clk) begin
    if (store_write) store_mem[store_write_addr] <= store_write_data;
    store_read <= store_mem[store_addr];
    x          <= store_read;
  end

  assign coef_read_i = store_read[34:0];

  // projection onto the basis, or onto the sample itself in the energy pass
  logic signed [42:0] project_i, project_q;

  clutter_mac #(.WIDTH(43)) u_project_i (
    .clk, .a(x.i), .b(energy_pass ? x.i : basis),
    .accumulate(project_accumulate), .clear(project_clear), .sum(project_i)
  );

  clutter_mac #(.WIDTH(43)) u_project_q (
    .clk, .a(x.q), .b(energy_pass ? x.q : basis),
    .accumulate(project_accumulate), .clear(project_clear), .sum(project_q)
  );

  // coefficient rounding and store
  logic signed [42:0] sum_i, sum_q;
  logic signed [34:0] rounded_i, rounded_q;
  logic               write_coef;
  logic [5:0]         write_order;

  assign rounded_i = 35'((sum_i + 43'sd8) >>> 4);
  assign rounded_q = 35'((sum_q + 43'sd8) >>> 4);

  assign store_write      = in_write || write_coef;
  assign store_write_addr = in_write ? {1'b0, in_addr} : {2'b10, write_order};
  assign store_write_data = in_write ? in_data : 36'(rounded_i);

  always_ff @(posedge clk) begin
    sum_i       <= project_i;
    sum_q       <= project_q;
    write_coef  <= capture && !capture_energy;
    write_order <= capture_order;
    if (capture && capture_energy)
      energy <= 43'(project_i) + 43'(project_q);
    if (write_coef)
      coef_q_mem[write_order] <= rounded_q;
    coef_read_q <= coef_q_mem[coef_addr];
  end

  // The squares take the coefficients a cycle later, so that no block RAM
  // output drives their operand multiplexer.
  always_ff @(posedge clk) begin
    coef_i <= coef_read_i;
    coef_q <= coef_read_q;
  end

  // fit of the chosen order, coefficient split in a signed high and an unsigned low part
  logic signed [34:0] term_i, term_q;
  logic signed [40:0] fit_high_i, fit_low_i, fit_high_q, fit_low_q;

  always_ff @(posedge clk) begin
    term_i <= coef_zero ? '0 : coef_read_i;
    term_q <= coef_zero ? '0 : coef_read_q;
  end

  clutter_mac #(.WIDTH(41)) u_fit_high_i (
    .clk, .a(term_i[34:17]), .b(basis),
    .accumulate(fit_accumulate), .clear(fit_clear), .sum(fit_high_i)
  );

  clutter_mac #(.WIDTH(41)) u_fit_low_i (
    .clk, .a({1'b0, term_i[16:0]}), .b(basis),
    .accumulate(fit_accumulate), .clear(fit_clear), .sum(fit_low_i)
  );

  clutter_mac #(.WIDTH(41)) u_fit_high_q (
    .clk, .a(term_q[34:17]), .b(basis),
    .accumulate(fit_accumulate), .clear(fit_clear), .sum(fit_high_q)
  );

  clutter_mac #(.WIDTH(41)) u_fit_low_q (
    .clk, .a({1'b0, term_q[16:0]}), .b(basis),
    .accumulate(fit_accumulate), .clear(fit_clear), .sum(fit_low_q)
  );

  // subtraction, the sample delayed to meet its fit
  iq_t                x_delay [4];
  logic signed [40:0] high_i, high_q;
  logic signed [41:0] low_i, low_q;
  logic signed [27:0] fit_i, fit_q;
  logic signed [28:0] residual_i, residual_q;

  always_ff @(posedge clk) begin
    x_delay[0] <= x;
    for (int stage = 1; stage < 4; stage++)
      x_delay[stage] <= x_delay[stage - 1];

    high_i <= fit_high_i;
    high_q <= fit_high_q;
    low_i  <= 42'(fit_low_i) + 42'sd536870912;
    low_q  <= 42'(fit_low_q) + 42'sd536870912;

    fit_i <= 28'(((58'(high_i) <<< 17) + 58'(low_i)) >>> 30);
    fit_q <= 28'(((58'(high_q) <<< 17) + 58'(low_q)) >>> 30);

    residual_i <= 29'(x_delay[3].i) - 29'(fit_i);
    residual_q <= 29'(x_delay[3].q) - 29'(fit_q);

    filtered.i <= saturate(residual_i);
    filtered.q <= saturate(residual_q);
  end

  function automatic logic signed [17:0] saturate(logic signed [28:0] value);
    if (value > 29'sd131071)       return 18'sd131071;
    else if (value < -29'sd131072) return -18'sd131072;
    else                           return value[17:0];
  endfunction

endmodule
