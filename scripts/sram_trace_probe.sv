// Trace of the SRAM clock and enable pins for the access count.
module sram_trace_probe;
  string trace_file;

  // RAMP PORTS
  wire clk_ramp = tomato_clm_tb.clk_ramp;
  wire seq_chirp_start = tomato_clm_tb.seq_chirp_start;
  wire seq_update_busy = tomato_clm_tb.seq_update_busy;

  // MACRO PINS
  // Each name is the instance path and pin, escaped, so the trace names a pin as INSTANCE.PIN.
  wire \u_update.u_corr_bank0.A_CLK = tomato_clm_tb.dut.u_update.u_corr_bank0.g_256x48.u_macro.A_CLK;
  wire \u_update.u_corr_bank0.A_MEN = tomato_clm_tb.dut.u_update.u_corr_bank0.g_256x48.u_macro.A_MEN;
  wire \u_update.u_corr_bank0.A_WEN = tomato_clm_tb.dut.u_update.u_corr_bank0.g_256x48.u_macro.A_WEN;
  wire \u_update.u_corr_bank1.A_CLK = tomato_clm_tb.dut.u_update.u_corr_bank1.g_256x48.u_macro.A_CLK;
  wire \u_update.u_corr_bank1.A_MEN = tomato_clm_tb.dut.u_update.u_corr_bank1.g_256x48.u_macro.A_MEN;
  wire \u_update.u_corr_bank1.A_WEN = tomato_clm_tb.dut.u_update.u_corr_bank1.g_256x48.u_macro.A_WEN;
  wire \u_update.u_moment_buf.A_CLK = tomato_clm_tb.dut.u_update.u_moment_buf.g_256x64.u_macro.A_CLK;
  wire \u_update.u_moment_buf.A_MEN = tomato_clm_tb.dut.u_update.u_moment_buf.g_256x64.u_macro.A_MEN;
  wire \u_update.u_moment_buf.A_WEN = tomato_clm_tb.dut.u_update.u_moment_buf.g_256x64.u_macro.A_WEN;
  wire \u_limit.u_history.A_CLK = tomato_clm_tb.dut.u_limit.u_history.g_256x64.u_macro.A_CLK;
  wire \u_limit.u_history.A_MEN = tomato_clm_tb.dut.u_limit.u_history.g_256x64.u_macro.A_MEN;
  wire \u_limit.u_history.A_WEN = tomato_clm_tb.dut.u_limit.u_history.g_256x64.u_macro.A_WEN;
  wire \u_limit.u_capture0.A_CLK = tomato_clm_tb.dut.u_limit.u_capture0.g_256x32.u_macro.A_CLK;
  wire \u_limit.u_capture0.A_MEN = tomato_clm_tb.dut.u_limit.u_capture0.g_256x32.u_macro.A_MEN;
  wire \u_limit.u_capture0.A_WEN = tomato_clm_tb.dut.u_limit.u_capture0.g_256x32.u_macro.A_WEN;
  wire \u_limit.u_capture1.A_CLK = tomato_clm_tb.dut.u_limit.u_capture1.g_256x32.u_macro.A_CLK;
  wire \u_limit.u_capture1.A_MEN = tomato_clm_tb.dut.u_limit.u_capture1.g_256x32.u_macro.A_MEN;
  wire \u_limit.u_capture1.A_WEN = tomato_clm_tb.dut.u_limit.u_capture1.g_256x32.u_macro.A_WEN;

  // TRACE
  initial begin
    if (!$value$plusargs("sram_trace=%s", trace_file))
      $fatal(1, "sram_trace_probe: no +sram_trace=FILE");
    $dumpfile(trace_file);
    $dumpvars;
  end
endmodule

bind tomato_clm_tb sram_trace_probe u_sram_trace();
