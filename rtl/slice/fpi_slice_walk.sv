// Tag clear after reset and flush walk over the 256 sets.
module fpi_slice_walk
  import fpi_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                flush_start,
  input  logic                idle,
  input  logic                mreq_valid,

  output logic                walk_valid,
  output logic                walk_write,
  output logic [SET_BITS-1:0] walk_set,
  input  logic                walk_fire,

  output logic                clear_busy
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] CLEAR = 3'd1;
  localparam logic [2:0] FLUSH_READ = 3'd2;
  localparam logic [2:0] FLUSH_WRITE = 3'd3;
  localparam logic [2:0] FLUSH_DRAIN = 3'd4;

  logic [2:0] state_q;
  logic       last_set;

  assign last_set = &walk_set;

  // WALK
  // A flush reads a set only while the memory request register is empty, so
  // the read data of a valid dirty bucket can always be taken as a writeback.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= CLEAR;
      walk_set <= '0;
    end else begin
      case (state_q)
        CLEAR: begin
          if (walk_fire) begin
            walk_set <= walk_set + 1'b1;
            if (last_set) begin
              state_q <= IDLE;
            end
          end
        end
        FLUSH_READ: begin
          if (walk_fire) begin
            state_q <= FLUSH_WRITE;
          end
        end
        FLUSH_WRITE: begin
          if (walk_fire) begin
            walk_set <= walk_set + 1'b1;
            state_q <= last_set ? FLUSH_DRAIN : FLUSH_READ;
          end
        end
        FLUSH_DRAIN: begin
          if (!mreq_valid) begin
            state_q <= IDLE;
          end
        end
        default: begin
          if (flush_start & idle) begin
            state_q <= FLUSH_READ;
          end
        end
      endcase
    end
  end

  assign walk_valid = (state_q == CLEAR) | (state_q == FLUSH_WRITE) | ((state_q == FLUSH_READ) & ~mreq_valid);
  assign walk_write = state_q != FLUSH_READ;
  assign clear_busy = state_q != IDLE;

endmodule
