// Request distribution: one queue per slice behind the lane heads and the hold buffer release.
module fpi_distribution
  import fpi_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // WRITES, BUS 0 AHEAD OF BUS 1
  input  logic [SLICES-1:0]        target_bus0,
  input  logic [SLICES-1:0]        target_bus1,
  input  logic [SLICES-1:0]        commit_bus0,
  input  logic [SLICES-1:0]        commit_bus1,
  input  logic [SLICES-1:0][99:0]  bus0_word,
  input  logic [SLICES-1:0][99:0]  bus1_word,
  output logic [SLICES-1:0]        space_one,
  output logic [SLICES-1:0]        space_two,

  // SLICES
  input  logic [SLICES-1:0]        req_credit,
  output logic [SLICES-1:0]        req_valid,
  output logic [SLICES-1:0][96:0]  req_word
);

  // The slice bits fp[2:0] are implied by the queue.

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_queue
    logic [96:0] bus0_slice_word;
    logic [96:0] bus1_slice_word;

    assign bus0_slice_word = {bus0_word[slice][99:52], bus0_word[slice][51:3]};
    assign bus1_slice_word = {bus1_word[slice][99:52], bus1_word[slice][51:3]};

    fpi_request_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .target_bus0   (target_bus0[slice]),
      .target_bus1   (target_bus1[slice]),
      .commit_bus0   (commit_bus0[slice]),
      .commit_bus1   (commit_bus1[slice]),
      .bus0_word     (bus0_slice_word),
      .bus1_word     (bus1_slice_word),
      .space_one     (space_one[slice]),
      .space_two     (space_two[slice]),
      .req_credit    (req_credit[slice]),
      .req_valid     (req_valid[slice]),
      .req_word      (req_word[slice])
    );
  end

endmodule
