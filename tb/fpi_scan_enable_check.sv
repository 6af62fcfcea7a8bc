module fpi_scan_enable_check
  import fpi_tb_pkg::*;
(
  input logic clk,
  input logic apb_pclk,
  input logic scan_en,
  input real  period_ns
);

  localparam real INPUT_DELAY_NS = 0.5555;  // scan_en input delay, max

  logic level = 1'b0;
  realtime change_time = 0.0;
  int changes_open = 0;
  int apb_changes_open = 0;
  int changes_checked = 0;
  int apb_changes_checked = 0;

  // The level at time zero is the power-up state, not a change.
  always @(scan_en) begin
    if ($realtime > 0.0 && scan_en !== level) begin
      change_time = $realtime;
      changes_open++;
      apb_changes_open++;
    end
    level = scan_en;
  end

  // The scan enable tree is timed to settle within two clk periods less its input delay, towards the
  // SE pins of both clock domains. The first rising edge of either clock after a change therefore must
  // come no sooner than that.
  function automatic void check_gap(string clock_name);
    real limit;
    real gap;
    limit = 2.0 * period_ns - INPUT_DELAY_NS;
    gap = $realtime - change_time;
    if (gap < limit) begin
      bench_fail($sformatf("%s rose %.3f ns after scan_en changed at %.3f ns, limit %.4f ns", clock_name, gap,
                           change_time, limit));
    end
  endfunction

  always @(posedge clk) begin
    if (changes_open > 0) begin
      changes_checked += changes_open;
      changes_open = 0;
      check_gap("clk");
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_changes_open > 0) begin
      apb_changes_checked += apb_changes_open;
      apb_changes_open = 0;
      check_gap("apb_pclk");
    end
  end

endmodule
