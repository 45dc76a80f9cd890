// Miter of pulse_timer against its reference, every output compared in every
// cycle with free register accesses, resets and encoder input
module timer_equiv
  import rsp_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        cfg_rst,
  input logic        cfg_wr,
  input logic        cfg_rd,
  input logic [7:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic [15:0] encoder_azimuth
);

  typedef struct packed {
    logic [31:0] cfg_rdata;
    logic [7:0]  grid_phase;
    logic        grid_tick;
    logic        pulse_start;
    pulse_info_t pulse_info;
    tick_tag_t   tick_tag;
    logic [7:0]  burst_start;
    logic [5:0]  burst_length;
    logic        trig_out;
    logic        blank_out;
    logic        radial_open;
    logic [15:0] radial;
    logic [15:0] azimuth;
    logic        open_toggle;
    logic [15:0] open_radial;
    logic [15:0] open_azimuth;
  } outputs_t;

  outputs_t reference, revised;

  pulse_timer_reference #(.IO_CELLS(1'b0)) reference_timer (
    .clk, .rst, .cfg_rst, .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata, .encoder_azimuth,
    .cfg_rdata(reference.cfg_rdata), .grid_phase(reference.grid_phase),
    .grid_tick(reference.grid_tick), .pulse_start(reference.pulse_start),
    .pulse_info(reference.pulse_info), .tick_tag(reference.tick_tag),
    .burst_start(reference.burst_start), .burst_length(reference.burst_length),
    .trig_out(reference.trig_out), .blank_out(reference.blank_out),
    .radial_open(reference.radial_open), .radial(reference.radial),
    .azimuth(reference.azimuth), .open_toggle(reference.open_toggle),
    .open_radial(reference.open_radial), .open_azimuth(reference.open_azimuth));

  pulse_timer #(.IO_CELLS(1'b0)) revised_timer (
    .clk, .rst, .cfg_rst, .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata, .encoder_azimuth,
    .cfg_rdata(revised.cfg_rdata), .grid_phase(revised.grid_phase),
    .grid_tick(revised.grid_tick), .pulse_start(revised.pulse_start),
    .pulse_info(revised.pulse_info), .tick_tag(revised.tick_tag),
    .burst_start(revised.burst_start), .burst_length(revised.burst_length),
    .trig_out(revised.trig_out), .blank_out(revised.blank_out),
    .radial_open(revised.radial_open), .radial(revised.radial),
    .azimuth(revised.azimuth), .open_toggle(revised.open_toggle),
    .open_radial(revised.open_radial), .open_azimuth(revised.open_azimuth));

  // both resets in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (rst && cfg_rst);
    assert (revised == reference);
  end

  // The rest makes the outputs' equality inductive. The prepared state
  // differs only in the two cycles between the revised and the reference
  // prepare steps, which k-induction bridges at a depth of 3 or more. The
  // revised pin counters hold the reference counters' next values.
  logic [15:0] trig_ahead, blank_ahead;

  always_ff @(posedge clk) begin
    trig_ahead  <= revised_timer.trig_remaining;
    blank_ahead <= revised_timer.blank_remaining;
  end

  `define SAME(name) (revised_timer.name == reference_timer.name)

  always_comb begin
    // grid
    assert (reference.grid_phase < 8'(GRID_CYCLES));
    assert (reference_timer.decide == (reference.grid_phase == 8'(GRID_CYCLES - 1)));
    assert (!reference_timer.load_active || reference_timer.decide);
    assert (revised_timer.arm_phase == (reference.grid_phase == 8'(GRID_CYCLES - 2)));

    // common state
    assert (`SAME(shadow) && `SAME(prt_addr) && `SAME(snapshot) && `SAME(checks));
    assert (`SAME(snapshot_legal) && `SAME(decide) && `SAME(load_active));
    assert (`SAME(active) && `SAME(running) && `SAME(refused) && `SAME(tick_count));
    assert (`SAME(index) && `SAME(next_pulse) && `SAME(next_radial));
    if (started)
      assert (`SAME(prt_min) && `SAME(blank_plus_gates) && `SAME(window_limit)
              && `SAME(window_end) && `SAME(prt_min_cycles));

    // staggered commit
    assert (`SAME(stagger) && `SAME(commit_step) && `SAME(commit_class) && `SAME(commit_t1));
    assert (`SAME(commit_t2) && `SAME(commit_blank) && `SAME(commit_gates) && `SAME(residue));
    assert (`SAME(quotient_last) && `SAME(quotient_borrow) && `SAME(sum_carry) && `SAME(span_borrow));
    assert (`SAME(t1_nonzero) && `SAME(commit_refused) && `SAME(snapshot_split));

    // prepared state outside the two cycles
    if (reference.grid_phase != 8'(GRID_CYCLES - 3) && reference.grid_phase != 8'(GRID_CYCLES - 2))
      assert (`SAME(pulse_over) && `SAME(dwell_over) && `SAME(gate_continues)
              && `SAME(last_continues) && `SAME(gate_continued) && `SAME(pulse_gates)
              && `SAME(pulse_trig_width) && `SAME(pulse_blank_width));

    // pins
    assert (`SAME(trig_next) && `SAME(blank_next));
    if (started && !rst)
      assert (reference_timer.trig_remaining == trig_ahead
              && reference_timer.blank_remaining == blank_ahead);
  end

  `undef SAME

endmodule
