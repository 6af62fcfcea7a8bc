module fpi_memory_model
  import fpi_pkg::*;
  import fpi_tb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     mem_req_valid,
  output logic                     mem_req_ready,
  input  logic [MEM_REQ_BITS-1:0]  mem_req_data,
  output logic                     mem_fill_valid,
  input  logic                     mem_fill_ready,
  output logic [MEM_FILL_BITS-1:0] mem_fill_data
);

  // KNOBS
  int latency = 100;          // request handshake to fill handshake
  int ready_percent = 100;
  int gap_percent = 0;
  bit link_stalled = 1'b0;    // mem_req_ready held low
  bit fills_held = 1'b0;      // no fill is offered
  bit stray_fill = 1'b0;      // offer one fill that no read asked for

  // EVENTS
  longint cycle = 0;
  int reads = 0;
  int writes = 0;
  int fills = 0;
  int outstanding_peak = 0;
  longint last_fill_cycle = -1;
  longint last_request_cycle = -1;

  typedef struct {
    bucket_t bucket;
    longint  due;
    row_t    data;
  } read_t;

  read_t pending [$];
  int reads_of [bucket_t];
  bucket_t read_order [$];
  bucket_t write_order [$];
  bit offering = 1'b0;
  bit offering_stray = 1'b0;

  initial begin
    mem_req_ready = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_data = '0;
  end

  function automatic int outstanding();
    return pending.size();
  endfunction

  function automatic int read_count(bucket_t bucket);
    return reads_of.exists(bucket) ? reads_of[bucket] : 0;
  endfunction

  function automatic bit fill_due();
    return pending.size() > 0 && pending[0].due < cycle;
  endfunction

  always @(posedge clk) begin
    logic [3:0] op;
    bucket_t bucket;
    row_t data;

    cycle++;

    // The fabric's end of the link is reset with the block and drops every read it holds.
    if (!rst_n) begin
      pending.delete();
      offering = 1'b0;
      offering_stray = 1'b0;
      mem_fill_valid <= 1'b0;
    end else begin

      // REQUESTS
      if (mem_req_valid && mem_req_ready) begin
        op = mem_req_data[287:284];
        bucket = mem_req_data[283:256];
        data = mem_req_data[255:0];
        last_request_cycle = cycle;
        if (op == MEM_OP_READ) begin
          if (data != '0) begin
            bench_fail($sformatf("link read of bucket 0x%07h carries nonzero data", bucket));
          end
          pending.push_back('{bucket: bucket, due: cycle + longint'(latency) - 1, data: dram_row(bucket)});
          reads++;
          read_order.push_back(bucket);
          reads_of[bucket] = reads_of.exists(bucket) ? reads_of[bucket] + 1 : 1;
          if (pending.size() > outstanding_peak) begin
            outstanding_peak = pending.size();
          end
          if (pending.size() > LOCK_ENTRIES) begin
            bench_fail($sformatf("%0d link reads outstanding, more than the %0d lock entries", pending.size(),
                                 LOCK_ENTRIES));
          end
        end else if (op == MEM_OP_WRITE) begin
          dram[bucket] = data;
          writes++;
          write_order.push_back(bucket);
        end else begin
          bench_fail($sformatf("link request with operation %0d", op));
        end
      end

      // FILLS
      if (offering && mem_fill_ready) begin
        offering = 1'b0;
        if (offering_stray) begin
          offering_stray = 1'b0;
        end else begin
          void'(pending.pop_front());
          fills++;
        end
        last_fill_cycle = cycle;
      end
      if (!offering && stray_fill && pending.size() == 0) begin
        stray_fill = 1'b0;
        offering = 1'b1;
        offering_stray = 1'b1;
        mem_fill_data <= {8{random_word()}};
      end else if (!offering && pending.size() > 0 && !fills_held && pending[0].due <= cycle &&
                   !chance(gap_percent)) begin
        offering = 1'b1;
        mem_fill_data <= pending[0].data;
      end
      mem_fill_valid <= offering;
    end

    mem_req_ready <= !link_stalled && chance(ready_percent);
  end

endmodule
