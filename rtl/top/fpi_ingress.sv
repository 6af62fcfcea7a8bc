// Request port of one lane: a two-entry skid buffer whose ready comes from a register.
module fpi_ingress
  import fpi_pkg::*;
#(
  parameter logic LANE = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reset_sync_n,     // closes the port as soon as reset asserts
  input  logic                   test_enable,
  input  logic                   open,             // tag clear done, DRAIN = 0, no flush

  // PORT
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [REQ_BITS-1:0]    req_data,

  // AGE AGAINST THE OTHER LANE
  input  logic [1:0]             other_count,
  input  logic                   other_accept,
  input  logic                   other_pop,
  output logic [1:0]             count,
  output logic                   accept,

  // HEAD AND SECOND ENTRY
  output logic                   head_valid,
  output logic [99:0]            head_word,        // {lane, insert, tag, stream, epoch, location, fp[51:0]}
  output logic [1:0]             head_older,       // entries of the other lane older than the head
  output logic [BUCKET_BITS-1:0] second_bucket,
  input  logic                   pop,

  // NEXT HEAD, FOR THE CHECKS ONE CYCLE AHEAD
  output logic                   head_stays,
  output logic                   second_valid,     // the head loads the second entry, else the port
  output logic [BUCKET_BITS-1:0] port_bucket,

  // EVENTS
  output logic                   probe_event,
  output logic                   insert_event
);

  localparam int STORED_BITS = 99;

  logic                   main_valid_q;
  logic                   skid_valid_q;
  logic                   ready_q;
  logic [STORED_BITS-1:0] main_q;
  logic [STORED_BITS-1:0] skid_q;
  logic [1:0]             main_older_q;
  logic [1:0]             skid_older_q;
  logic [STORED_BITS-1:0] incoming;
  logic [1:0][1:0]        incoming_older_if;     // by the other lane's pop
  logic [1:0][1:0]        main_aged_if;
  logic [1:0][1:0]        skid_aged_if;
  logic [1:0][1:0][1:0]   main_older_if;         // by this lane's pop, then the other's
  logic [1:0][1:0][1:0]   skid_older_if;
  logic                   main_free;
  logic                   main_load;
  logic                   skid_load;
  logic                   skid_valid_next;
  logic                   main_from_skid;
  logic                   main_from_port;
  logic                   main_clk;
  logic                   skid_clk;

  // PORT
  assign req_ready = ready_q & open & reset_sync_n;
  assign accept = req_valid & ready_q & open;   // before the reset gate, which also clears this unit
  assign incoming = {req_data[110], req_data[109:64], req_data[51:0]};

  // AGE
  // Lane 1 counts a lane 0 accept of the same cycle as older, because lane 0 goes first within a cycle.
  // The next counts are formed for every outcome of the two pops, which come late, and picked last.
  always_comb begin
    for (int other = 0; other < 2; other++) begin
      incoming_older_if[other] = other_count - 2'(other) + {1'b0, LANE & other_accept};
      main_aged_if[other] = main_older_q - 2'((other == 1) & (main_older_q != 2'd0));
      skid_aged_if[other] = skid_older_q - 2'((other == 1) & (skid_older_q != 2'd0));
      for (int own = 0; own < 2; own++) begin
        if (!main_valid_q | (own == 1)) begin
          main_older_if[own][other] = skid_valid_q ? skid_aged_if[other] : incoming_older_if[other];
          skid_older_if[own][other] = skid_aged_if[other];
        end else begin
          main_older_if[own][other] = main_aged_if[other];
          skid_older_if[own][other] = (accept & !skid_valid_q) ? incoming_older_if[other] : skid_aged_if[other];
        end
      end
    end
  end

  // SKID BUFFER
  assign main_free = !main_valid_q | pop;
  assign main_load = main_free & (skid_valid_q | accept);
  assign skid_load = accept & !main_free;
  assign skid_valid_next = skid_valid_q ? !pop : skid_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
      main_older_q <= 2'd0;
      skid_older_q <= 2'd0;
    end else begin
      main_valid_q <= !main_free | skid_valid_q | accept;
      skid_valid_q <= skid_valid_next;
      ready_q <= !skid_valid_next;
      main_older_q <= main_older_if[pop][other_pop];
      skid_older_q <= skid_older_if[pop][other_pop];
    end
  end

  // PAYLOAD
  fpi_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (test_enable),
    .gated_clk   (main_clk)
  );

  fpi_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  // The data select comes from a register alone; only the clock gate waits for pop.
  assign main_from_skid = skid_valid_q;
  assign main_from_port = !skid_valid_q;

  always_ff @(posedge main_clk) begin
    main_q <= ({STORED_BITS{main_from_skid}} & skid_q) | ({STORED_BITS{main_from_port}} & incoming);
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= incoming;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_event <= 1'b0;
      insert_event <= 1'b0;
    end else begin
      probe_event <= accept & !req_data[110];
      insert_event <= accept & req_data[110];
    end
  end

  assign count = {1'b0, main_valid_q} + {1'b0, skid_valid_q};
  assign head_valid = main_valid_q;
  assign head_word = {LANE, main_q};
  assign head_older = main_older_q;
  assign second_bucket = skid_q[BUCKET_BITS-1:0];

  // NEXT HEAD
  assign head_stays = !main_free;
  assign second_valid = skid_valid_q;
  assign port_bucket = incoming[BUCKET_BITS-1:0];

endmodule
