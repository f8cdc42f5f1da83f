// S6 and S7 of one output port: slot decode, output register and credits.
module rob_slice_output #(
  parameter TAG_BITS = 9,
  parameter CREDITS  = 8
) (
  input  wire                clk,
  input  wire                rst_n,

  // descriptor issued at S5
  input  wire                issue,
  input  wire                issue_read,
  input  wire [TAG_BITS-1:0] issue_tag,
  input  wire [23:0]         issue_psn,
  input  wire [19:0]         issue_handle,
  input  wire [11:0]         issue_length,
  output wire                credit_available,

  input  wire [62:0]         read_code,      // slot word at S7
  input  wire                credit_return,

  output reg                 out_valid,
  output reg  [TAG_BITS-1:0] out_tag,
  output reg  [23:0]         out_psn,
  output reg  [19:0]         out_handle,
  output reg  [11:0]         out_length,
  output reg                 out_error,
  output reg                 ecc_corrected,
  output reg                 ecc_fatal
);

  localparam CREDIT_BITS = $clog2(CREDITS + 1);
  localparam [CREDIT_BITS-1:0] CREDIT_RESET = CREDITS;
  localparam [CREDIT_BITS-1:0] CREDIT_STEP  = 1;

  // CREDITS
  // A credit is taken when the descriptor issues at S5, so it covers the
  // two pipeline stages as well as the far buffer.
  reg [CREDIT_BITS-1:0] credits;

  always @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_RESET;
    else if (issue && !credit_return)
      credits <= credits - CREDIT_STEP;
    else if (credit_return && !issue)
      credits <= credits + CREDIT_STEP;
  end

  assign credit_available = (credits != {CREDIT_BITS{1'b0}});

  // S6
  reg                s6_valid;
  reg                s6_read;
  reg [TAG_BITS-1:0] s6_tag;
  reg [23:0]         s6_psn;
  reg [19:0]         s6_handle;
  reg [11:0]         s6_length;

  always @(posedge clk) begin
    if (!rst_n)
      s6_valid <= 1'b0;
    else
      s6_valid <= issue;
  end

  always @(posedge clk) begin
    if (issue) begin
      s6_read   <= issue_read;
      s6_tag    <= issue_tag;
      s6_psn    <= issue_psn;
      s6_handle <= issue_handle;
      s6_length <= issue_length;
    end
  end

  // S7
  reg                s7_valid;
  reg                s7_read;
  reg [TAG_BITS-1:0] s7_tag;
  reg [23:0]         s7_psn;
  reg [19:0]         s7_handle;
  reg [11:0]         s7_length;

  always @(posedge clk) begin
    if (!rst_n)
      s7_valid <= 1'b0;
    else
      s7_valid <= s6_valid;
  end

  always @(posedge clk) begin
    if (s6_valid) begin
      s7_read   <= s6_read;
      s7_tag    <= s6_tag;
      s7_psn    <= s6_psn;
      s7_handle <= s6_handle;
      s7_length <= s6_length;
    end
  end

  // SLOT DECODE
  // The PSN of a slot read is the one the engine asked for, not the stored
  // copy, so an uncorrectable error can never reorder the stream.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [55:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        read_corrected;
  wire        read_fatal;

  rob_secded_decode u_decode (
    .code      (read_code),
    .data      (read_data),
    .corrected (read_corrected),
    .fatal     (read_fatal)
  );

  // OUTPUT REGISTER
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_tag       <= {TAG_BITS{1'b0}};
      out_psn       <= 24'd0;
      out_handle    <= 20'd0;
      out_length    <= 12'd0;
      out_error     <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_fatal     <= 1'b0;
    end else begin
      out_valid     <= s7_valid;
      ecc_corrected <= s7_valid && s7_read && read_corrected;
      ecc_fatal     <= s7_valid && s7_read && read_fatal;
      if (s7_valid) begin
        out_tag    <= s7_tag;
        out_psn    <= s7_psn;
        out_handle <= s7_read ? read_data[43:24] : s7_handle;
        out_length <= s7_read ? read_data[55:44] : s7_length;
        out_error  <= s7_read && read_fatal;
      end
    end
  end

endmodule
