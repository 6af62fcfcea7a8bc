// Reset synchronizers of both clock domains, the reset register stages to the slices and the test enable.
module fpi_reset_test
  import fpi_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              apb_pclk,
  input  logic              apb_presetn,
  input  logic              test_mode,
  input  logic              scan_en,
  output logic              clk_reset_n,       // asserts with rst_n, releases on clk
  output logic              logic_reset_n,     // clk_reset_n one edge later, for the spine's flops
  output logic              apb_reset_n,       // asserts with apb_presetn, releases on apb_pclk
  output logic [SLICES-1:0] slice_reset_n,     // two register stages, two flops per slice
  output logic              test_enable        // opens every clock gate in scan and test mode
);

  fpi_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (clk_reset_n)
  );

  fpi_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // SPINE RESET
  // The spine's flops take their reset one edge after the handshake outputs close, so that no port
  // accepts a transfer at an edge at which the logic behind it is already in reset.
  // This flop and the slice stages share their input, and synthesis would merge them into one flop
  // without the keep attributes.
  (* keep *)
  always_ff @(posedge clk) begin
    logic_reset_n <= clk_reset_n;
  end

  // SLICE RESET STAGES
  // Two flops per slice, the first beside the synchronizer and the second beside its slice, to split
  // the run up the spine. Their names keep them out of scan (*rst_stage*_q*).
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_reset
    logic rst_stage_spine_q;
    logic rst_stage_slice_q;

    (* keep *)
    always_ff @(posedge clk) begin
      rst_stage_spine_q <= clk_reset_n;
      rst_stage_slice_q <= rst_stage_spine_q;
    end

    assign slice_reset_n[slice] = rst_stage_slice_q;
  end

  assign test_enable = scan_en | test_mode;

endmodule
