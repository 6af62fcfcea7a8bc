module fpi_scan_enable_check
  import fpi_tb_pkg::*;
(
  input logic clk,
  input logic scan_en,
  input real  period_ns
);

  localparam real INPUT_DELAY_NS = 0.5555;  // scan_en input delay, max

  logic level = 1'b0;
  realtime change_time = 0.0;
  int changes_open = 0;
  int changes_checked = 0;

  // The level at time zero is the power-up state, not a change.
  always @(scan_en) begin
    if ($realtime > 0.0 && scan_en !== level) begin
      change_time = $realtime;
      changes_open++;
    end
    level = scan_en;
  end

  // The scan_en paths have two clk cycles for setup in the functional constraints. The first rising edge
  // after a change therefore must come no sooner than two periods less the input delay.
  always @(posedge clk) begin
    real limit;
    real gap;
    limit = 2.0 * period_ns - INPUT_DELAY_NS;
    gap = $realtime - change_time;
    if (changes_open > 0) begin
      changes_checked += changes_open;
      changes_open = 0;
      if (gap < limit) begin
        bench_fail($sformatf("clk rose %.3f ns after scan_en changed at %.3f ns, limit %.4f ns", gap,
                             change_time, limit));
      end
    end
  end

endmodule
