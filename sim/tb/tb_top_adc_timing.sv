// Equal ADC timing for the top-level testbench (+equal_adc_timing)
`timescale 1ns / 1ps

// Every ADC lane, data clock and DCO gets the same board delay and no
// jitter, so that an ADC edge and its seven lanes take one time slot of the
// simulator instead of up to eight. The lanes still run through DELAYF and
// IDDRX1F and are aligned after every restart.
module tb_top_adc_timing;

  // The rates build has its data clocks and lanes without delays, so it
  // runs with equal timing or not at all.
`ifdef TB_TOP_RATES
  initial if (!$test$plusargs("equal_adc_timing"))
    $fatal(1, "the rates build of tb_top runs with +equal_adc_timing only");
`endif

  initial if ($test$plusargs("equal_adc_timing")) begin
    tb_top.h_clock.skew_ps = 0.0;
    tb_top.v_clock.skew_ps = 0.0;
    tb_top.b_clock.skew_ps = 0.0;
    tb_top.h_clock.jitter_ps = 0.0;
    tb_top.v_clock.jitter_ps = 0.0;
    tb_top.b_clock.jitter_ps = 0.0;

    // after the testbench has set the board skews
    #0.5;
    tb_top.adc_h.skew_ps = '{default: 0};
    tb_top.adc_v.skew_ps = '{default: 0};
    tb_top.adc_b.skew_ps = '{default: 0};
    tb_top.adc_h.dco_delay_ps = 2604;
    tb_top.adc_v.dco_delay_ps = 2604;
    tb_top.adc_b.dco_delay_ps = 2604;
  end

endmodule

bind tb_top tb_top_adc_timing adc_timing ();
