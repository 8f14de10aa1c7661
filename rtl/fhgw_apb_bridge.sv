// APB target of this instance and its crossing from pclk to clk.
// The pclk half watches the registered request for a rising penable that
// carries our instance number, owes exactly one answer for it and passes the
// access to the clk half by a four-phase level handshake with held address,
// data and read data. While either domain is in reset the owed answer is a
// pslverr and nothing is passed on.
`default_nettype none

module fhgw_apb_bridge (
  input  wire         pclk,
  input  wire         apb_reset,
  input  wire         apb_reset_early,
  input  wire  [2:0]  inst_id,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  input  wire  [15:2] paddr,
  input  wire  [31:0] pwdata,
  output logic [31:0] answer_rdata,
  output logic        answer_ready,
  output logic        answer_error,

  input  wire         clk,
  input  wire         reset,
  output logic        reg_request,
  output logic        reg_write,
  output logic [9:0]  reg_address,
  output logic [31:0] reg_wdata,
  input  wire  [31:0] reg_rdata,
  input  wire         reg_error
);

  // Instance decode, pclk
  // An instance strapped to 6 or 7 answers nothing of its own, because
  // instance 0 already refuses those numbers.
  logic [3:0] instance_number;
  logic       own_number;
  logic       stray_number;

  assign instance_number = paddr[15:12];
  assign own_number = instance_number == {1'b0, inst_id} && inst_id <= 3'd5;
  assign stray_number = inst_id == 3'd0 && instance_number >= 4'd6;

  // Crossing inputs
  logic core_reset_seen;
  logic acknowledge_seen;
  logic refuse;
  logic acknowledge;

  fhgw_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk(pclk),
    .data_in(reset),
    .data_out(core_reset_seen)
  );

  fhgw_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(pclk),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // The early tap of the pclk reset chain refuses an access two cycles before
  // the reset lands, so that an access still waiting for its acknowledge when
  // presetn falls is answered with pslverr.
  assign refuse = apb_reset || apb_reset_early || core_reset_seen;

  // Owed answer
  // These flops have no reset. An access under way when a reset comes must
  // still get its one answer, and a penable held high through the reset must
  // not look like a new access afterwards.
  logic penable_previous;
  logic access_start;
  logic owed;
  logic owed_stray;
  logic answer_now;
  logic serving;
  logic request;
  logic done;

  assign access_start = psel && penable && !penable_previous && (own_number || stray_number);
  assign done = request && acknowledge_seen;
  assign answer_now = owed && penable && (refuse || owed_stray || (serving && done));

  always_ff @(posedge pclk) begin
    penable_previous <= penable;
  end

  always_ff @(posedge pclk) begin
    if (!penable) begin
      owed <= 1'b0;
    end else if (access_start) begin
      owed <= 1'b1;
    end else if (answer_now) begin
      owed <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (access_start) begin
      owed_stray <= stray_number;
    end
  end

  // Handshake, pclk side
  // A request rises only with the acknowledge seen low, and falls only once
  // the acknowledge is seen high or the core is in reset. The answer comes
  // from the handshake only while its access is still owed (serving), so a
  // completion can never answer a later access.
  logic request_start;
  logic request_end;
  logic held_write;
  logic [9:0] held_address;
  logic [31:0] held_wdata;

  assign request_start = (access_start ? !stray_number : (owed && !owed_stray && !serving))
                         && !request && !acknowledge_seen && !refuse;
  assign request_end = request && (acknowledge_seen || core_reset_seen);

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
    end else if (request_start) begin
      request <= 1'b1;
    end else if (request_end) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      serving <= 1'b0;
    end else if (request_start) begin
      serving <= 1'b1;
    end else if (!penable || answer_now) begin
      serving <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (request_start) begin
      held_write <= pwrite;
      held_address <= paddr[11:2];
      held_wdata <= pwdata;
    end
  end

  // Answer
  // Also unreset, since it must be able to pulse while apb_reset is high. It
  // is 0 outside the pulse, as the OR of the chain needs.
  logic        read_error_held;
  logic [31:0] read_data_held;
  logic        answer_refused;

  assign answer_refused = refuse || owed_stray || read_error_held;

  always_ff @(posedge pclk) begin
    answer_ready <= answer_now;
    answer_error <= answer_now && answer_refused;
    answer_rdata <= (answer_now && !answer_refused) ? read_data_held : 32'd0;
  end

  // Handshake, clk side
  // After its own reset this half acts only on a request that it has seen low
  // first, so a request left high by the pclk half is never replayed.
  logic request_seen;
  logic request_low_seen;
  logic capture;
  logic start;

  fhgw_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .data_in(request),
    .data_out(request_seen)
  );

  assign start = request_seen && request_low_seen && !acknowledge && !reg_request && !capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_low_seen <= 1'b0;
    end else if (!request_seen) begin
      request_low_seen <= 1'b1;
    end
  end

  // Register access
  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= held_write;
      reg_address <= held_address;
      reg_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_request <= 1'b0;
      capture <= 1'b0;
    end else begin
      reg_request <= start;
      capture <= reg_request;
    end
  end

  // Read data held for the pclk half
  always_ff @(posedge clk) begin
    if (capture) begin
      read_data_held <= reg_rdata;
      read_error_held <= reg_error;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule

`default_nettype wire
