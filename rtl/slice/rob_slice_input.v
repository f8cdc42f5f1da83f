// Slice arrival port register, input FIFO and input credit return.
module rob_slice_input (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        arr_valid,
  input  wire [8:0]  arr_flow,
  input  wire [23:0] arr_psn,
  input  wire [19:0] arr_handle,
  input  wire [11:0] arr_length,
  output reg         arr_credit,

  input  wire        sweep_done,
  input  wire        take,
  output wire        head_valid,
  output wire [8:0]  head_flow,
  output wire [23:0] head_psn,
  output wire [19:0] head_handle,
  output wire [11:0] head_length,
  output wire        accepted
);

  localparam DEPTH = 8;
  localparam WIDTH = 65;
  localparam INITIAL_CREDITS = 4'd8;

  // PORT REGISTER
  reg              port_valid;
  reg [WIDTH-1:0]  port_entry;

  always @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= arr_valid;
  end

  always @(posedge clk) begin
    if (arr_valid)
      port_entry <= {arr_flow, arr_psn, arr_handle, arr_length};
  end

  assign accepted = port_valid;

  // FIFO
  reg [WIDTH-1:0]  fifo_entry [0:DEPTH-1];
  reg [2:0]        read_pointer;
  reg [2:0]        write_pointer;
  reg [3:0]        fifo_count;

  wire fifo_empty = (fifo_count == 4'd0);
  wire pop        = take && !fifo_empty;
  wire push       = port_valid && !(take && fifo_empty);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= 3'd0;
      write_pointer <= 3'd0;
      fifo_count    <= 4'd0;
    end else begin
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (push && !pop)
        fifo_count <= fifo_count + 4'd1;
      else if (pop && !push)
        fifo_count <= fifo_count - 4'd1;
    end
  end

  always @(posedge clk) begin
    if (push)
      fifo_entry[write_pointer] <= port_entry;
  end

  // HEAD SELECT
  // An arrival that finds the FIFO empty is offered straight from the port
  // register, so it reaches S2 one edge after capture.
  wire [WIDTH-1:0] head_entry = fifo_empty ? port_entry : fifo_entry[read_pointer];

  assign head_valid  = port_valid || !fifo_empty;
  assign head_flow   = head_entry[64:56];
  assign head_psn    = head_entry[55:32];
  assign head_handle = head_entry[31:12];
  assign head_length = head_entry[11:0];

  // CREDIT RETURN
  // The eight initial credits are owed from reset and go out after the sweep.
  reg [3:0] credits_owed;

  wire credit_send = sweep_done && (credits_owed != 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= INITIAL_CREDITS;
      arr_credit   <= 1'b0;
    end else begin
      credits_owed <= credits_owed + {3'd0, take} - {3'd0, credit_send};
      arr_credit   <= credit_send;
    end
  end

endmodule
