// Four descriptor banks interleaved by PSN, with slot encoding and read data select.
module rob_slice_banks #(
  parameter SEG_BITS      = 6,
  parameter DEPTH         = 8,
  parameter ROOM          = 4,
  parameter POSITION_BITS = 8
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     scan_en,

  // held descriptor from the job bus
  input  wire                     hold_push,
  input  wire [SEG_BITS-1:0]      hold_segment,
  input  wire [23:0]              hold_psn,
  input  wire [19:0]              hold_handle,
  input  wire [11:0]              hold_length,
  input  wire [1:0]               hold_inject,
  input  wire                     hold_ordered,      // an older release read of the slot is queued
  input  wire [POSITION_BITS-1:0] hold_release_mark,

  // read progress
  input  wire [POSITION_BITS-1:0] release_issued,
  input  wire                     release_advance,

  // slot reads at S5
  input  wire                     release_request,
  input  wire [SEG_BITS-1:0]      release_segment,
  input  wire [3:0]               release_slot,
  output wire                     release_grant,
  input  wire                     spill_request,
  input  wire [SEG_BITS-1:0]      spill_segment,
  input  wire [3:0]               spill_slot,
  output wire                     spill_grant,

  // slot words at S7
  output wire [62:0]              release_code,
  output wire [62:0]              spill_code,

  output wire                     write_room
);

  localparam ADDRESS_BITS = SEG_BITS + 2;

  // SLOT ENCODING
  // Injection flips data bits 0 and 1 after encoding, so every later read
  // of the slot, from the bank or forwarded, sees the error.
  wire [55:0] hold_data = {hold_length, hold_handle, hold_psn};
  wire [6:0]  hold_check;

  rob_secded_encode u_encode (
    .data  (hold_data),
    .check (hold_check)
  );

  wire [62:0] hold_flip = {61'd0, hold_inject[1], hold_inject != 2'd0};
  wire [62:0] hold_code = {hold_check, hold_data} ^ hold_flip;

  wire [ADDRESS_BITS-1:0] hold_address    = {hold_segment, hold_psn[3:2]};
  wire [ADDRESS_BITS-1:0] release_address = {release_segment, release_slot[3:2]};
  wire [ADDRESS_BITS-1:0] spill_address   = {spill_segment, spill_slot[3:2]};

  // BANKS
  wire [3:0]      bank_release_grant;
  wire [3:0]      bank_spill_grant;
  wire [3:0]      bank_release_forward;
  wire [3:0]      bank_spill_forward;
  wire [4*63-1:0] bank_forward_code;
  wire [4*63-1:0] bank_read_code;
  wire [3:0]      bank_room;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank
      rob_slice_bank #(
        .ADDRESS_BITS  (ADDRESS_BITS),
        .DEPTH         (DEPTH),
        .ROOM          (ROOM),
        .POSITION_BITS (POSITION_BITS)
      ) u_bank (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .push              (hold_push && hold_psn[1:0] == b),
        .push_address      (hold_address),
        .push_code         (hold_code),
        .push_ordered      (hold_ordered),
        .push_release_mark (hold_release_mark),
        .release_issued    (release_issued),
        .release_advance   (release_advance),
        .release_request   (release_request && release_slot[1:0] == b),
        .release_address   (release_address),
        .spill_request     (spill_request && spill_slot[1:0] == b),
        .spill_address     (spill_address),
        .release_grant     (bank_release_grant[b]),
        .spill_grant       (bank_spill_grant[b]),
        .release_forward   (bank_release_forward[b]),
        .spill_forward     (bank_spill_forward[b]),
        .forward_code      (bank_forward_code[b*63 +: 63]),
        .read_code         (bank_read_code[b*63 +: 63]),
        .room              (bank_room[b])
      );
    end
  endgenerate

  assign release_grant = |bank_release_grant;
  assign spill_grant   = |bank_spill_grant;
  assign write_room    = &bank_room;

  // FORWARD SELECT
  reg [1:0] release_bank_s6;
  reg [1:0] spill_bank_s6;
  reg       release_forward_s6;
  reg       spill_forward_s6;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_forward_s6 <= 1'b0;
      spill_forward_s6   <= 1'b0;
    end else begin
      release_forward_s6 <= release_grant && bank_release_forward[release_slot[1:0]];
      spill_forward_s6   <= spill_grant && bank_spill_forward[spill_slot[1:0]];
    end
  end

  always @(posedge clk) begin
    if (release_grant)
      release_bank_s6 <= release_slot[1:0];
    if (spill_grant)
      spill_bank_s6 <= spill_slot[1:0];
  end

  // S7 WORD SELECT
  reg        release_forward_s7;
  reg        spill_forward_s7;
  reg [1:0]  release_bank_s7;
  reg [1:0]  spill_bank_s7;
  reg [62:0] release_forward_code;
  reg [62:0] spill_forward_code;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_forward_s7 <= 1'b0;
      spill_forward_s7   <= 1'b0;
    end else begin
      release_forward_s7 <= release_forward_s6;
      spill_forward_s7   <= spill_forward_s6;
    end
  end

  always @(posedge clk) begin
    release_bank_s7      <= release_bank_s6;
    spill_bank_s7        <= spill_bank_s6;
    release_forward_code <= bank_forward_code[release_bank_s6*63 +: 63];
    spill_forward_code   <= bank_forward_code[spill_bank_s6*63 +: 63];
  end

  assign release_code = release_forward_s7 ? release_forward_code : bank_read_code[release_bank_s7*63 +: 63];
  assign spill_code   = spill_forward_s7 ? spill_forward_code : bank_read_code[spill_bank_s7*63 +: 63];

endmodule
