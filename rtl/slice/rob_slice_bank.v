// One descriptor bank: write buffer, arbiter, forwarding search and SRAM.
module rob_slice_bank #(
  parameter ADDRESS_BITS  = 8,   // bank word {segment, psn[3:2]}
  parameter DEPTH         = 8,
  parameter ROOM          = 4,
  parameter POSITION_BITS = 8
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     scan_en,

  // write buffer push
  input  wire                     push,
  input  wire [ADDRESS_BITS-1:0]  push_address,
  input  wire [62:0]              push_code,
  input  wire                     push_ordered,      // an older release read of the slot is queued
  input  wire [POSITION_BITS-1:0] push_release_mark,

  // read progress
  input  wire [POSITION_BITS-1:0] release_issued,
  input  wire                     release_advance,

  // read requests for this bank
  input  wire                     release_request,
  input  wire [ADDRESS_BITS-1:0]  release_address,
  input  wire                     spill_request,
  input  wire [ADDRESS_BITS-1:0]  spill_address,
  output wire                     release_grant,
  output wire                     spill_grant,

  // forwarding
  output wire                     release_forward,   // a buffered write serves the granted release read
  output wire                     spill_forward,
  output reg  [62:0]              forward_code,      // in S6, the buffered word for the read granted in S5

  output wire [62:0]              read_code,         // valid after the edge that follows the request register
  output wire                     room
);

  localparam PAYLOAD_BITS = ADDRESS_BITS + 63;

  // WRITE BUFFER
  wire                          head_ready;
  wire [PAYLOAD_BITS-1:0]       head_payload;
  wire [DEPTH-1:0]              entry_valid;
  wire [DEPTH-1:0]              entry_release_done;
  wire [DEPTH*PAYLOAD_BITS-1:0] entry_payload;
  wire                          urgent;
  wire                          write_grant;

  // A write never waits for a spill read. Spill reads come only from segment
  // spills, which detach their segment, and the segment is not written again
  // before it has been freed, after those reads.
  /* verilator lint_off PINCONNECTEMPTY */
  rob_slice_order_queue #(
    .PAYLOAD_BITS  (PAYLOAD_BITS),
    .DEPTH         (DEPTH),
    .ROOM          (ROOM),
    .POSITION_BITS (POSITION_BITS),
    .SPILL_ORDER   (0)
  ) u_write_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .push               (push),
    .push_payload       ({push_address, push_code}),
    .push_ordered       (push_ordered),
    .push_release_mark  (push_release_mark),
    .push_spill_mark    ({POSITION_BITS{1'b0}}),
    .pop                (write_grant),
    .release_issued     (release_issued),
    .release_advance    (release_advance),
    .spill_issued       ({POSITION_BITS{1'b0}}),
    .spill_advance      (1'b0),
    .head_ready         (head_ready),
    .head_payload       (head_payload),
    .entry_valid        (entry_valid),
    .entry_release_done (entry_release_done),
    .entry_spill_done   (),
    .entry_payload      (entry_payload),
    .room               (room),
    .urgent             (urgent)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ARBITER
  // Release reads go before spill reads. A ready write goes when no read
  // wants the bank, or at once when its buffer is holding arrivals back.
  assign write_grant     = head_ready && (urgent || !(release_request || spill_request));
  assign release_grant   = release_request && !write_grant;
  assign spill_grant     = spill_request && !release_request && !write_grant;

  // FORWARDING SEARCH
  // A buffered write is older than the release read now issuing exactly when
  // every release read queued before the write has issued. Every buffered
  // write of a word is older than a spill read of it. The youngest such
  // write of the word is the one the read must see.
  reg [DEPTH-1:0] release_match;
  reg [DEPTH-1:0] spill_match;
  integer e;

  always @(*) begin
    release_match = {DEPTH{1'b0}};
    spill_match   = {DEPTH{1'b0}};
    for (e = 0; e < DEPTH; e = e + 1) begin
      if (entry_valid[e] && entry_release_done[e] &&
          entry_payload[e*PAYLOAD_BITS + 63 +: ADDRESS_BITS] == release_address)
        release_match = {{(DEPTH-1){1'b0}}, 1'b1} << e;
      if (entry_valid[e] && entry_payload[e*PAYLOAD_BITS + 63 +: ADDRESS_BITS] == spill_address)
        spill_match = {{(DEPTH-1){1'b0}}, 1'b1} << e;
    end
  end

  assign release_forward = (release_match != {DEPTH{1'b0}});
  assign spill_forward   = (spill_match != {DEPTH{1'b0}});

  // The choice is registered with the grant and the word is read out in S6.
  // The entry cannot move meanwhile, because the bank went to the read and
  // so popped nothing at that edge.
  reg [DEPTH-1:0] forward_select;
  integer w;

  always @(posedge clk) begin
    if (!rst_n)
      forward_select <= {DEPTH{1'b0}};
    else if (release_grant)
      forward_select <= release_match;
    else if (spill_grant)
      forward_select <= spill_match;
    else
      forward_select <= {DEPTH{1'b0}};
  end

  always @(*) begin
    forward_code = 63'd0;
    for (w = 0; w < DEPTH; w = w + 1)
      forward_code = forward_code | (entry_payload[w*PAYLOAD_BITS +: 63] & {63{forward_select[w]}});
  end

  // REQUEST REGISTER
  reg                    request_enable;
  reg                    request_write;
  reg [ADDRESS_BITS-1:0] request_address;
  reg [62:0]             request_code;

  always @(posedge clk) begin
    if (!rst_n) begin
      request_enable <= 1'b0;
      request_write  <= 1'b0;
    end else begin
      request_enable <= write_grant || release_grant || spill_grant;
      request_write  <= write_grant;
    end
  end

  always @(posedge clk) begin
    if (write_grant) begin
      request_address <= head_payload[PAYLOAD_BITS-1:63];
      request_code    <= head_payload[62:0];
    end else if (release_grant) begin
      request_address <= release_address;
    end else if (spill_grant) begin
      request_address <= spill_address;
    end
  end

  // SRAM
  // Bit 63 of a slot is written 0 and never read back.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] macro_data;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    if (ADDRESS_BITS == 8) begin : g_one_macro
      rob_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (request_enable),
        .we    (request_write),
        .addr  (request_address),
        .wdata ({1'b0, request_code}),
        .rdata (macro_data)
      );
    end else if (ADDRESS_BITS < 8) begin : g_part_macro
      rob_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (request_enable),
        .we    (request_write),
        .addr  ({{(8-ADDRESS_BITS){1'b0}}, request_address}),
        .wdata ({1'b0, request_code}),
        .rdata (macro_data)
      );
    end else begin : g_macros
      // Above 64 segments a bank spans several macros, chosen by the upper
      // word bits. The choice is registered with the read.
      localparam SELECT_BITS = ADDRESS_BITS - 8;
      localparam MACROS      = 1 << SELECT_BITS;

      wire [SELECT_BITS-1:0] macro_select = request_address[ADDRESS_BITS-1:8];
      wire [64*MACROS-1:0]   macro_read;
      reg  [SELECT_BITS-1:0] read_select;

      genvar m;
      for (m = 0; m < MACROS; m = m + 1) begin : g_macro
        rob_sram_256x64 u_sram (
          .clk   (clk),
          .ce    (request_enable && macro_select == m),
          .we    (request_write),
          .addr  (request_address[7:0]),
          .wdata ({1'b0, request_code}),
          .rdata (macro_read[m*64 +: 64])
        );
      end

      always @(posedge clk) begin
        if (request_enable && !request_write)
          read_select <= macro_select;
      end

      assign macro_data = macro_read[read_select*64 +: 64];
    end
  endgenerate

  assign read_code = macro_data[62:0];

endmodule
