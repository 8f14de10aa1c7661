// Register file and event counters of the clk domain.
// The bridge gives one access at a time as a one-cycle request, and the read
// data or the unmapped error comes back from flops in the next cycle. Each
// event pulse sets its STATUS bit and counts in its saturating counter, and a
// write to the same bit or counter in that cycle wins over the event.
`default_nettype none

module fhgw_regs (
  input  wire         clk,
  input  wire         reset,

  input  wire         reg_request,
  input  wire         reg_write,
  input  wire  [9:0]  reg_address,
  input  wire  [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  wire  [7:0]  event_pulse,
  input  wire         tim_sync,
  input  wire  [3:0]  tim_symbol,
  input  wire  [3:0]  tim_subframe,
  output logic [10:0] ifft_scale
);

  // ID: the block code 0x4648 and the version in [15:0]. The revision field
  // ID[7:0] comes from one tie cell a bit, each net read by the read-back
  // logic alone, so that a metal-only change sets it by moving a bit's net to
  // a spare tie cell of the other kind. It reads 0x01.
  localparam logic [23:0] IDENTIFIER = 24'h4648_00;
  logic [7:0] revision;

  fhgw_tie_high u_revision_0 (.H(revision[0]));
  fhgw_tie_low u_revision_1 (.L(revision[1]));
  fhgw_tie_low u_revision_2 (.L(revision[2]));
  fhgw_tie_low u_revision_3 (.L(revision[3]));
  fhgw_tie_low u_revision_4 (.L(revision[4]));
  fhgw_tie_low u_revision_5 (.L(revision[5]));
  fhgw_tie_low u_revision_6 (.L(revision[6]));
  fhgw_tie_low u_revision_7 (.L(revision[7]));

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_SCRATCH = 10'h001;
  localparam logic [9:0] ADDRESS_IFFT_SCALE = 10'h002;
  localparam logic [9:0] ADDRESS_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_TIMING = 10'h004;
  localparam logic [9:0] ADDRESS_COUNT = 10'h008;

  logic write_access;
  logic read_access;
  logic count_address;
  logic [2:0] count_select;

  assign write_access = reg_request && reg_write;
  assign read_access = reg_request && !reg_write;
  assign count_address = reg_address[9:3] == ADDRESS_COUNT[9:3];
  assign count_select = reg_address[2:0];

  // SCRATCH and IFFT_SCALE
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (reset) begin
      scratch <= 32'd0;
    end else if (write_access && reg_address == ADDRESS_SCRATCH) begin
      scratch <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ifft_scale <= 11'h7FF;
    end else if (write_access && reg_address == ADDRESS_IFFT_SCALE) begin
      ifft_scale <= reg_wdata[10:0];
    end
  end

  // STATUS
  // A write of 0 to a bit leaves it alone, so only a written 1 beats an event.
  logic [7:0] status;
  logic [7:0] status_clear;

  assign status_clear = (write_access && reg_address == ADDRESS_STATUS) ? reg_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 8'd0;
    end else begin
      status <= (status | event_pulse) & ~status_clear;
    end
  end

  // TIMING
  logic [3:0] last_symbol;
  logic [3:0] last_subframe;
  logic       sync_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_symbol <= 4'd0;
      last_subframe <= 4'd0;
      sync_seen <= 1'b0;
    end else if (tim_sync) begin
      last_symbol <= tim_symbol;
      last_subframe <= tim_subframe;
      sync_seen <= 1'b1;
    end
  end

  // Event counters
  logic [15:0] count [8];

  for (genvar e = 0; e < 8; e++) begin : g_count
    logic clear;

    assign clear = write_access && count_address && count_select == 3'(e);

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        count[e] <= 16'd0;
      end else if (event_pulse[e] && count[e] != 16'hFFFF) begin
        count[e] <= count[e] + 16'd1;
      end
    end
  end

  // Read back
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    read_value = 32'd0;
    mapped = 1'b1;
    if (count_address) begin
      read_value = {16'd0, count[count_select]};
    end else begin
      case (reg_address)
        ADDRESS_ID: read_value = {IDENTIFIER, revision};
        ADDRESS_SCRATCH: read_value = scratch;
        ADDRESS_IFFT_SCALE: read_value = {21'd0, ifft_scale};
        ADDRESS_STATUS: read_value = {24'd0, status};
        ADDRESS_TIMING: read_value = {23'd0, sync_seen, last_subframe, last_symbol};
        default: mapped = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
    end else begin
      reg_rdata <= (read_access && mapped) ? read_value : 32'd0;
      reg_error <= reg_request && !mapped;
    end
  end

endmodule

`default_nettype wire
