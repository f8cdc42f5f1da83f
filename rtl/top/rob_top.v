// Reorder buffer top: eight slices, arrival fan-out, release and spill merges, AXI4 spill master and ring head.
`ifndef ROB_SACK_EXPORT
`define ROB_SACK_EXPORT 0
`endif
module rob_top #(
  parameter SACK_EXPORT = `ROB_SACK_EXPORT   // 1 for rev B
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [4:0]   scan_in,
  output wire [4:0]   scan_out,

  // ARRIVAL
  input  wire         arr_valid,
  output wire         arr_ready,
  input  wire [11:0]  arr_flow,
  input  wire [23:0]  arr_psn,
  input  wire [19:0]  arr_handle,
  input  wire [11:0]  arr_length,

  // RELEASE
  output wire         rel_valid,
  input  wire         rel_ready,
  output wire [11:0]  rel_flow,
  output wire [23:0]  rel_psn,
  output wire [19:0]  rel_handle,
  output wire [11:0]  rel_length,
  output wire         rel_error,

  // SACK
  output wire         sack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         sack_ready,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [11:0]  sack_flow,
  output wire [23:0]  sack_head_psn,
  output wire [15:0]  sack_bitmap,

  // AXI4 SPILL MASTER
  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [63:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [255:0] axi_wdata,
  output wire [31:0]  axi_wstrb,
  output wire         axi_wlast,
  input  wire         axi_bvalid,
  output wire         axi_bready,
  input  wire [1:0]   axi_bresp,

  // RING
  input  wire         ring_in_valid,
  input  wire         ring_in_write,
  input  wire         ring_in_ack,
  input  wire [3:0]   ring_in_hop,
  input  wire [7:0]   ring_in_addr,
  input  wire [31:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire         ring_out_write,
  output wire         ring_out_ack,
  output wire [3:0]   ring_out_hop,
  output wire [7:0]   ring_out_addr,
  output wire [31:0]  ring_out_data
);

  // RESETS
  // Copies 0 to 7 go to the slices and copy 8 to the top's own logic, all
  // through three stages after the synchroniser.
  wire       core_port_n;
  wire       ring_port_n;
  wire [8:0] core_rst_n;
  wire [8:0] ring_rst_pipe_n;

  rob_top_reset #(.COPIES(9)) u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_port_n),
    .rst_n       (core_rst_n)
  );

  rob_top_reset #(.COPIES(9)) u_ring_reset (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_port_n),
    .rst_n       (ring_rst_pipe_n)
  );

  // PORT HANDSHAKES IN RESET
  // The logic behind the ports enters reset three cycles after the pin. The
  // synchroniser output asserts with the pin, so these gates take every
  // valid and ready low at once and no transfer starts into a reset.
  wire arrival_ready;
  wire release_valid;
  wire address_valid;
  wire write_valid;
  wire response_ready;
  wire ring_word_valid;

  assign arr_ready      = arrival_ready && core_port_n;
  assign rel_valid      = release_valid && core_port_n;
  assign axi_awvalid    = address_valid && core_port_n;
  assign axi_wvalid     = write_valid && core_port_n;
  assign axi_bready     = response_ready && core_port_n;
  assign ring_out_valid = ring_word_valid && ring_port_n;

  wire top_rst_n      = core_rst_n[8];
  wire top_ring_rst_n = ring_rst_pipe_n[8];

  // ARRIVAL PORT AND FAN-OUT
  wire [7:0]  slice_arr_valid;
  wire [8:0]  slice_arr_flow;
  wire [23:0] slice_arr_psn;
  wire [19:0] slice_arr_handle;
  wire [11:0] slice_arr_length;
  wire [7:0]  slice_arr_credit;

  rob_top_arrival u_arrival (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .arr_valid    (arr_valid && core_port_n),
    .arr_ready    (arrival_ready),
    .arr_flow     (arr_flow),
    .arr_psn      (arr_psn),
    .arr_handle   (arr_handle),
    .arr_length   (arr_length),
    .slice_valid  (slice_arr_valid),
    .slice_flow   (slice_arr_flow),
    .slice_psn    (slice_arr_psn),
    .slice_handle (slice_arr_handle),
    .slice_length (slice_arr_length),
    .slice_credit (slice_arr_credit)
  );

  // SLICE OUTPUTS
  // Release streams are {error, length, handle, psn, local flow}, spill
  // streams {error, reason, length, handle, psn, local flow}.
  wire [7:0]   slice_rel_valid;
  wire [527:0] slice_rel_data;
  wire [7:0]   slice_rel_credit;
  wire [7:0]   slice_spill_valid;
  wire [551:0] slice_spill_data;
  wire [7:0]   slice_spill_credit;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0]   slice_sack_valid;
  wire [71:0]  slice_sack_flow;
  wire [191:0] slice_sack_head_psn;
  wire [127:0] slice_sack_bitmap;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]   slice_sack_credit;

  // RING AND SCAN CHAINS
  // Ring word k enters slice k; word 8 leaves slice 7 for the return path.
  // Scan chain word k enters slice k in the same way.
  wire [8:0]   ring_valid;
  wire [8:0]   ring_write;
  wire [8:0]   ring_ack;
  wire [35:0]  ring_hop;
  wire [71:0]  ring_addr;
  wire [287:0] ring_data;
  wire [44:0]  scan_chain;

  assign scan_chain[4:0] = scan_in;
  assign scan_out        = scan_chain[44:40];

  // SLICES
  // Slices 0 to 3 form the west half and 4 to 7 the east half.

  rob_slice u_slice0 (
    .clk            (clk),
    .rst_n          (core_rst_n[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_pipe_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[4:0]),
    .scan_out       (scan_chain[9:5]),
    .arr_valid      (slice_arr_valid[0]),
    .arr_flow       (slice_arr_flow),
    .arr_psn        (slice_arr_psn),
    .arr_handle     (slice_arr_handle),
    .arr_length     (slice_arr_length),
    .arr_credit     (slice_arr_credit[0]),
    .rel_valid      (slice_rel_valid[0]),
    .rel_flow       (slice_rel_data[8:0]),
    .rel_psn        (slice_rel_data[32:9]),
    .rel_handle     (slice_rel_data[52:33]),
    .rel_length     (slice_rel_data[64:53]),
    .rel_error      (slice_rel_data[65]),
    .rel_credit     (slice_rel_credit[0]),
    .spill_valid    (slice_spill_valid[0]),
    .spill_flow     (slice_spill_data[8:0]),
    .spill_psn      (slice_spill_data[32:9]),
    .spill_handle   (slice_spill_data[52:33]),
    .spill_length   (slice_spill_data[64:53]),
    .spill_reason   (slice_spill_data[67:65]),
    .spill_error    (slice_spill_data[68]),
    .spill_credit   (slice_spill_credit[0]),
    .sack_valid     (slice_sack_valid[0]),
    .sack_flow      (slice_sack_flow[8:0]),
    .sack_head_psn  (slice_sack_head_psn[23:0]),
    .sack_bitmap    (slice_sack_bitmap[15:0]),
    .sack_credit    (slice_sack_credit[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_write  (ring_write[0]),
    .ring_in_ack    (ring_ack[0]),
    .ring_in_hop    (ring_hop[3:0]),
    .ring_in_addr   (ring_addr[7:0]),
    .ring_in_data   (ring_data[31:0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_write (ring_write[1]),
    .ring_out_ack   (ring_ack[1]),
    .ring_out_hop   (ring_hop[7:4]),
    .ring_out_addr  (ring_addr[15:8]),
    .ring_out_data  (ring_data[63:32])
  );

  rob_slice u_slice1 (
    .clk            (clk),
    .rst_n          (core_rst_n[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_pipe_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[9:5]),
    .scan_out       (scan_chain[14:10]),
    .arr_valid      (slice_arr_valid[1]),
    .arr_flow       (slice_arr_flow),
    .arr_psn        (slice_arr_psn),
    .arr_handle     (slice_arr_handle),
    .arr_length     (slice_arr_length),
    .arr_credit     (slice_arr_credit[1]),
    .rel_valid      (slice_rel_valid[1]),
    .rel_flow       (slice_rel_data[74:66]),
    .rel_psn        (slice_rel_data[98:75]),
    .rel_handle     (slice_rel_data[118:99]),
    .rel_length     (slice_rel_data[130:119]),
    .rel_error      (slice_rel_data[131]),
    .rel_credit     (slice_rel_credit[1]),
    .spill_valid    (slice_spill_valid[1]),
    .spill_flow     (slice_spill_data[77:69]),
    .spill_psn      (slice_spill_data[101:78]),
    .spill_handle   (slice_spill_data[121:102]),
    .spill_length   (slice_spill_data[133:122]),
    .spill_reason   (slice_spill_data[136:134]),
    .spill_error    (slice_spill_data[137]),
    .spill_credit   (slice_spill_credit[1]),
    .sack_valid     (slice_sack_valid[1]),
    .sack_flow      (slice_sack_flow[17:9]),
    .sack_head_psn  (slice_sack_head_psn[47:24]),
    .sack_bitmap    (slice_sack_bitmap[31:16]),
    .sack_credit    (slice_sack_credit[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_write  (ring_write[1]),
    .ring_in_ack    (ring_ack[1]),
    .ring_in_hop    (ring_hop[7:4]),
    .ring_in_addr   (ring_addr[15:8]),
    .ring_in_data   (ring_data[63:32]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_write (ring_write[2]),
    .ring_out_ack   (ring_ack[2]),
    .ring_out_hop   (ring_hop[11:8]),
    .ring_out_addr  (ring_addr[23:16]),
    .ring_out_data  (ring_data[95:64])
  );

  rob_slice u_slice2 (
    .clk            (clk),
    .rst_n          (core_rst_n[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_pipe_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[14:10]),
    .scan_out       (scan_chain[19:15]),
    .arr_valid      (slice_arr_valid[2]),
    .arr_flow       (slice_arr_flow),
    .arr_psn        (slice_arr_psn),
    .arr_handle     (slice_arr_handle),
    .arr_length     (slice_arr_length),
    .arr_credit     (slice_arr_credit[2]),
    .rel_valid      (slice_rel_valid[2]),
    .rel_flow       (slice_rel_data[140:132]),
    .rel_psn        (slice_rel_data[164:141]),
    .rel_handle     (slice_rel_data[184:165]),
    .rel_length     (slice_rel_data[196:185]),
    .rel_error      (slice_rel_data[197]),
    .rel_credit     (slice_rel_credit[2]),
    .spill_valid    (slice_spill_valid[2]),
    .spill_flow     (slice_spill_data[146:138]),
    .spill_psn      (slice_spill_data[170:147]),
    .spill_handle   (slice_spill_data[190:171]),
    .spill_length   (slice_spill_data[202:191]),
    .spill_reason   (slice_spill_data[205:203]),
    .spill_error    (slice_spill_data[206]),
    .spill_credit   (slice_spill_credit[2]),
    .sack_valid     (slice_sack_valid[2]),
    .sack_flow      (slice_sack_flow[26:18]),
    .sack_head_psn  (slice_sack_head_psn[71:48]),
    .sack_bitmap    (slice_sack_bitmap[47:32]),
    .sack_credit    (slice_sack_credit[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_write  (ring_write[2]),
    .ring_in_ack    (ring_ack[2]),
    .ring_in_hop    (ring_hop[11:8]),
    .ring_in_addr   (ring_addr[23:16]),
    .ring_in_data   (ring_data[95:64]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_write (ring_write[3]),
    .ring_out_ack   (ring_ack[3]),
    .ring_out_hop   (ring_hop[15:12]),
    .ring_out_addr  (ring_addr[31:24]),
    .ring_out_data  (ring_data[127:96])
  );

  rob_slice u_slice3 (
    .clk            (clk),
    .rst_n          (core_rst_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_pipe_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[19:15]),
    .scan_out       (scan_chain[24:20]),
    .arr_valid      (slice_arr_valid[3]),
    .arr_flow       (slice_arr_flow),
    .arr_psn        (slice_arr_psn),
    .arr_handle     (slice_arr_handle),
    .arr_length     (slice_arr_length),
    .arr_credit     (slice_arr_credit[3]),
    .rel_valid      (slice_rel_valid[3]),
    .rel_flow       (slice_rel_data[206:198]),
    .rel_psn        (slice_rel_data[230:207]),
    .rel_handle     (slice_rel_data[250:231]),
    .rel_length     (slice_rel_data[262:251]),
    .rel_error      (slice_rel_data[263]),
    .rel_credit     (slice_rel_credit[3]),
    .spill_valid    (slice_spill_valid[3]),
    .spill_flow     (slice_spill_data[215:207]),
    .spill_psn      (slice_spill_data[239:216]),
    .spill_handle   (slice_spill_data[259:240]),
    .spill_length   (slice_spill_data[271:260]),
    .spill_reason   (slice_spill_data[274:272]),
    .spill_error    (slice_spill_data[275]),
    .spill_credit   (slice_spill_credit[3]),
    .sack_valid     (slice_sack_valid[3]),
    .sack_flow      (slice_sack_flow[35:27]),
    .sack_head_psn  (slice_sack_head_psn[95:72]),
    .sack_bitmap    (slice_sack_bitmap[63:48]),
    .sack_credit    (slice_sack_credit[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_write  (ring_write[3]),
    .ring_in_ack    (ring_ack[3]),
    .ring_in_hop    (ring_hop[15:12]),
    .ring_in_addr   (ring_addr[31:24]),
    .ring_in_data   (ring_data[127:96]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_write (ring_write[4]),
    .ring_out_ack   (ring_ack[4]),
    .ring_out_hop   (ring_hop[19:16]),
    .ring_out_addr  (ring_addr[39:32]),
    .ring_out_data  (ring_data[159:128])
  );

  rob_slice u_slice4 (
    .clk            (clk),
    .rst_n          (core_rst_n[4]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_pipe_n[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[24:20]),
    .scan_out       (scan_chain[29:25]),
    .arr_valid      (slice_arr_valid[4]),
    .arr_flow       (slice_arr_flow),
    .arr_psn        (slice_arr_psn),
    .arr_handle     (slice_arr_handle),
    .arr_length     (slice_arr_length),
    .arr_credit     (slice_arr_credit[4]),
    .rel_valid      (slice_rel_valid[4]),
    .rel_flow       (slice_rel_data[272:264]),
    .rel_psn        (slice_rel_data[296:273]),
    .rel_handle     (slice_rel_data[316:297]),
    .rel_length     (slice_rel_data[328:317]),
    .rel_error      (slice_rel_data[329]),
    .rel_credit     (slice_rel_credit[4]),
    .spill_valid    (slice_spill_valid[4]),
    .spill_flow     (slice_spill_data[284:276]),
    .spill_psn      (slice_spill_data[308:285]),
    .spill_handle   (slice_spill_data[328:309]),
    .spill_length   (slice_spill_data[340:329]),
    .spill_reason   (slice_spill_data[343:341]),
    .spill_error    (slice_spill_data[344]),
    .spill_credit   (slice_spill_credit[4]),
    .sack_valid     (slice_sack_valid[4]),
    .sack_flow      (slice_sack_flow[44:36]),
    .sack_head_psn  (slice_sack_head_psn[119:96]),
    .sack_bitmap    (slice_sack_bitmap[79:64]),
    .sack_credit    (slice_sack_credit[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_write  (ring_write[4]),
    .ring_in_ack    (ring_ack[4]),
    .ring_in_hop    (ring_hop[19:16]),
    .ring_in_addr   (ring_addr[39:32]),
    .ring_in_data   (ring_data[159:128]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_write (ring_write[5]),
    .ring_out_ack   (ring_ack[5]),
    .ring_out_hop   (ring_hop[23:20]),
    .ring_out_addr  (ring_addr[47:40]),
    .ring_out_data  (ring_data[191:160])
  );

  rob_slice u_slice5 (
    .clk            (clk),
    .rst_n          (core_rst_n[5]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_pipe_n[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[29:25]),
    .scan_out       (scan_chain[34:30]),
    .arr_valid      (slice_arr_valid[5]),
    .arr_flow       (slice_arr_flow),
    .arr_psn        (slice_arr_psn),
    .arr_handle     (slice_arr_handle),
    .arr_length     (slice_arr_length),
    .arr_credit     (slice_arr_credit[5]),
    .rel_valid      (slice_rel_valid[5]),
    .rel_flow       (slice_rel_data[338:330]),
    .rel_psn        (slice_rel_data[362:339]),
    .rel_handle     (slice_rel_data[382:363]),
    .rel_length     (slice_rel_data[394:383]),
    .rel_error      (slice_rel_data[395]),
    .rel_credit     (slice_rel_credit[5]),
    .spill_valid    (slice_spill_valid[5]),
    .spill_flow     (slice_spill_data[353:345]),
    .spill_psn      (slice_spill_data[377:354]),
    .spill_handle   (slice_spill_data[397:378]),
    .spill_length   (slice_spill_data[409:398]),
    .spill_reason   (slice_spill_data[412:410]),
    .spill_error    (slice_spill_data[413]),
    .spill_credit   (slice_spill_credit[5]),
    .sack_valid     (slice_sack_valid[5]),
    .sack_flow      (slice_sack_flow[53:45]),
    .sack_head_psn  (slice_sack_head_psn[143:120]),
    .sack_bitmap    (slice_sack_bitmap[95:80]),
    .sack_credit    (slice_sack_credit[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_write  (ring_write[5]),
    .ring_in_ack    (ring_ack[5]),
    .ring_in_hop    (ring_hop[23:20]),
    .ring_in_addr   (ring_addr[47:40]),
    .ring_in_data   (ring_data[191:160]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_write (ring_write[6]),
    .ring_out_ack   (ring_ack[6]),
    .ring_out_hop   (ring_hop[27:24]),
    .ring_out_addr  (ring_addr[55:48]),
    .ring_out_data  (ring_data[223:192])
  );

  rob_slice u_slice6 (
    .clk            (clk),
    .rst_n          (core_rst_n[6]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_pipe_n[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[34:30]),
    .scan_out       (scan_chain[39:35]),
    .arr_valid      (slice_arr_valid[6]),
    .arr_flow       (slice_arr_flow),
    .arr_psn        (slice_arr_psn),
    .arr_handle     (slice_arr_handle),
    .arr_length     (slice_arr_length),
    .arr_credit     (slice_arr_credit[6]),
    .rel_valid      (slice_rel_valid[6]),
    .rel_flow       (slice_rel_data[404:396]),
    .rel_psn        (slice_rel_data[428:405]),
    .rel_handle     (slice_rel_data[448:429]),
    .rel_length     (slice_rel_data[460:449]),
    .rel_error      (slice_rel_data[461]),
    .rel_credit     (slice_rel_credit[6]),
    .spill_valid    (slice_spill_valid[6]),
    .spill_flow     (slice_spill_data[422:414]),
    .spill_psn      (slice_spill_data[446:423]),
    .spill_handle   (slice_spill_data[466:447]),
    .spill_length   (slice_spill_data[478:467]),
    .spill_reason   (slice_spill_data[481:479]),
    .spill_error    (slice_spill_data[482]),
    .spill_credit   (slice_spill_credit[6]),
    .sack_valid     (slice_sack_valid[6]),
    .sack_flow      (slice_sack_flow[62:54]),
    .sack_head_psn  (slice_sack_head_psn[167:144]),
    .sack_bitmap    (slice_sack_bitmap[111:96]),
    .sack_credit    (slice_sack_credit[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_write  (ring_write[6]),
    .ring_in_ack    (ring_ack[6]),
    .ring_in_hop    (ring_hop[27:24]),
    .ring_in_addr   (ring_addr[55:48]),
    .ring_in_data   (ring_data[223:192]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_write (ring_write[7]),
    .ring_out_ack   (ring_ack[7]),
    .ring_out_hop   (ring_hop[31:28]),
    .ring_out_addr  (ring_addr[63:56]),
    .ring_out_data  (ring_data[255:224])
  );

  rob_slice u_slice7 (
    .clk            (clk),
    .rst_n          (core_rst_n[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_pipe_n[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_chain[39:35]),
    .scan_out       (scan_chain[44:40]),
    .arr_valid      (slice_arr_valid[7]),
    .arr_flow       (slice_arr_flow),
    .arr_psn        (slice_arr_psn),
    .arr_handle     (slice_arr_handle),
    .arr_length     (slice_arr_length),
    .arr_credit     (slice_arr_credit[7]),
    .rel_valid      (slice_rel_valid[7]),
    .rel_flow       (slice_rel_data[470:462]),
    .rel_psn        (slice_rel_data[494:471]),
    .rel_handle     (slice_rel_data[514:495]),
    .rel_length     (slice_rel_data[526:515]),
    .rel_error      (slice_rel_data[527]),
    .rel_credit     (slice_rel_credit[7]),
    .spill_valid    (slice_spill_valid[7]),
    .spill_flow     (slice_spill_data[491:483]),
    .spill_psn      (slice_spill_data[515:492]),
    .spill_handle   (slice_spill_data[535:516]),
    .spill_length   (slice_spill_data[547:536]),
    .spill_reason   (slice_spill_data[550:548]),
    .spill_error    (slice_spill_data[551]),
    .spill_credit   (slice_spill_credit[7]),
    .sack_valid     (slice_sack_valid[7]),
    .sack_flow      (slice_sack_flow[71:63]),
    .sack_head_psn  (slice_sack_head_psn[191:168]),
    .sack_bitmap    (slice_sack_bitmap[127:112]),
    .sack_credit    (slice_sack_credit[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_write  (ring_write[7]),
    .ring_in_ack    (ring_ack[7]),
    .ring_in_hop    (ring_hop[31:28]),
    .ring_in_addr   (ring_addr[63:56]),
    .ring_in_data   (ring_data[255:224]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_write (ring_write[8]),
    .ring_out_ack   (ring_ack[8]),
    .ring_out_hop   (ring_hop[35:32]),
    .ring_out_addr  (ring_addr[71:64]),
    .ring_out_data  (ring_data[287:256])
  );

  // RELEASE MERGE
  wire        west_rel_valid;
  wire [65:0] west_rel_data;
  wire [1:0]  west_rel_index;
  wire [3:0]  west_rel_level;
  wire        east_rel_valid;
  wire [65:0] east_rel_data;
  wire [1:0]  east_rel_index;
  wire [3:0]  east_rel_level;
  wire [1:0]  rel_half_ready;

  rob_top_merge_half #(
    .WIDTH         (66),
    .DEPTH         (8),
    .LONGEST_FIRST (1)
  ) u_release_west (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_rel_valid[3:0]),
    .in_data   (slice_rel_data[263:0]),
    .credit    (slice_rel_credit[3:0]),
    .out_valid (west_rel_valid),
    .out_data  (west_rel_data),
    .out_index (west_rel_index),
    .out_level (west_rel_level),
    .out_ready (rel_half_ready[0])
  );

  rob_top_merge_half #(
    .WIDTH         (66),
    .DEPTH         (8),
    .LONGEST_FIRST (1)
  ) u_release_east (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_rel_valid[7:4]),
    .in_data   (slice_rel_data[527:264]),
    .credit    (slice_rel_credit[7:4]),
    .out_valid (east_rel_valid),
    .out_data  (east_rel_data),
    .out_index (east_rel_index),
    .out_level (east_rel_level),
    .out_ready (rel_half_ready[1])
  );

  wire [31:0] cnt_releases;

  rob_top_release_port u_release_port (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .half_valid   ({east_rel_valid, west_rel_valid}),
    .west_data    ({west_rel_data, 1'b0, west_rel_index}),
    .east_data    ({east_rel_data, 1'b1, east_rel_index}),
    .west_level   (west_rel_level),
    .east_level   (east_rel_level),
    .half_ready   (rel_half_ready),
    .rel_valid    (release_valid),
    .rel_ready    (rel_ready && core_port_n),
    .rel_flow     (rel_flow),
    .rel_psn      (rel_psn),
    .rel_handle   (rel_handle),
    .rel_length   (rel_length),
    .rel_error    (rel_error),
    .cnt_releases (cnt_releases)
  );

  // SPILL MERGE
  wire        west_spill_valid;
  wire [68:0] west_spill_data;
  wire [1:0]  west_spill_index;
  wire        east_spill_valid;
  wire [68:0] east_spill_data;
  wire [1:0]  east_spill_index;
  wire [1:0]  spill_half_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  rob_top_merge_half #(
    .WIDTH (69),
    .DEPTH (4)
  ) u_spill_west (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_spill_valid[3:0]),
    .in_data   (slice_spill_data[275:0]),
    .credit    (slice_spill_credit[3:0]),
    .out_valid (west_spill_valid),
    .out_data  (west_spill_data),
    .out_index (west_spill_index),
    .out_level (),
    .out_ready (spill_half_ready[0])
  );

  rob_top_merge_half #(
    .WIDTH (69),
    .DEPTH (4)
  ) u_spill_east (
    .clk       (clk),
    .rst_n     (top_rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_spill_valid[7:4]),
    .in_data   (slice_spill_data[551:276]),
    .credit    (slice_spill_credit[7:4]),
    .out_valid (east_spill_valid),
    .out_data  (east_spill_data),
    .out_index (east_spill_index),
    .out_level (),
    .out_ready (spill_half_ready[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SPILL PACKER
  wire [7:0]  flush_cycles;
  wire [5:0]  spill_waiting;
  wire        flush_due;
  wire [71:0] head_first;
  wire [71:0] head_second;
  wire        assign_valid;
  wire [4:0]  assign_count;
  wire [1:0]  pop_count;

  rob_top_spill_packer #(.STORE_DEPTH(16)) u_spill_packer (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .half_valid   ({east_spill_valid, west_spill_valid}),
    .west_data    ({west_spill_data, 1'b0, west_spill_index}),
    .east_data    ({east_spill_data, 1'b1, east_spill_index}),
    .half_ready   (spill_half_ready),
    .flush_cycles (flush_cycles),
    .waiting      (spill_waiting),
    .flush_due    (flush_due),
    .head_first   (head_first),
    .head_second  (head_second),
    .assign_valid (assign_valid),
    .assign_count (assign_count),
    .pop_count    (pop_count)
  );

  // AXI4 WRITE MASTER
  wire [55:0] spill_base;
  wire [4:0]  spill_size_log2;
  wire [20:0] spill_consumer;
  wire        spill_enable;
  wire        spill_load;
  wire [20:0] spill_producer;
  wire [31:0] cnt_records;
  wire [31:0] cnt_bursts;
  wire [31:0] cnt_write_errors;
  wire        bursts_outstanding;

  rob_top_axi_master u_axi_master (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .spill_base         (spill_base),
    .spill_size_log2    (spill_size_log2),
    .spill_consumer     (spill_consumer),
    .spill_enable       (spill_enable),
    .spill_load         (spill_load),
    .waiting            (spill_waiting),
    .flush_due          (flush_due),
    .head_first         (head_first),
    .head_second        (head_second),
    .assign_valid       (assign_valid),
    .assign_count       (assign_count),
    .pop_count          (pop_count),
    .axi_awvalid        (address_valid),
    .axi_awready        (axi_awready && core_port_n),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_wvalid         (write_valid),
    .axi_wready         (axi_wready && core_port_n),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid && core_port_n),
    .axi_bready         (response_ready),
    .axi_bresp          (axi_bresp),
    .producer           (spill_producer),
    .cnt_records        (cnt_records),
    .cnt_bursts         (cnt_bursts),
    .cnt_write_errors   (cnt_write_errors),
    .bursts_outstanding (bursts_outstanding)
  );

  // SACK MERGE
  // Rev B only. The streams are merged like the spill records, in two halves
  // and a root, and arrival records go first at every level, so tick records
  // fill the free cycles.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] cnt_sack_records;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    if (SACK_EXPORT) begin : g_sack
      // Slice records are {bitmap, head, local flow}, and bitmap[0] is set
      // for a tick record.
      localparam TICK_BIT = 33;

      wire [1:0]  half_valid;
      wire [97:0] half_data;
      wire [3:0]  half_index;
      wire [1:0]  half_ready;

      genvar h;
      genvar k;
      genvar e;
      for (h = 0; h < 2; h = h + 1) begin : g_half
        wire [3:0]   head_valid;
        wire [195:0] head_data;
        wire [3:0]   holds_arrival;
        wire [3:0]   pop;

        // Slice buffers of 6 entries, one for each SACK credit. Each counts
        // its arrival records, so the merge can rank a slice whose arrival
        // records wait behind a tick record.
        for (k = 0; k < 4; k = k + 1) begin : g_buffer
          localparam SLICE = 4 * h + k;

          wire [48:0] in_record = {slice_sack_bitmap[16*SLICE +: 16], slice_sack_head_psn[24*SLICE +: 24],
                                   slice_sack_flow[9*SLICE +: 9]};
          wire        in_valid  = slice_sack_valid[SLICE];

          reg  [2:0]   write_pointer;
          reg  [2:0]   read_pointer;
          reg  [2:0]   count;
          reg  [2:0]   arrivals;
          reg          credit;
          wire [293:0] entries;

          for (e = 0; e < 6; e = e + 1) begin : g_entry
            wire        entry_clk;
            reg  [48:0] data;

            rob_clock_gate u_gate (
              .clk       (clk),
              .enable    (in_valid && write_pointer == e),
              .scan_en   (scan_en),
              .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
              data <= in_record;
            end

            assign entries[49*e +: 49] = data;
          end

          reg [48:0] head_record;

          always @(*) begin
            case (read_pointer)
              3'd0:    head_record = entries[0 +: 49];
              3'd1:    head_record = entries[49 +: 49];
              3'd2:    head_record = entries[98 +: 49];
              3'd3:    head_record = entries[147 +: 49];
              3'd4:    head_record = entries[196 +: 49];
              default: head_record = entries[245 +: 49];
            endcase
          end

          wire        in_arrival  = in_valid && !in_record[TICK_BIT];
          wire        out_arrival = pop[k] && !head_record[TICK_BIT];

          always @(posedge clk) begin
            if (!top_rst_n) begin
              write_pointer <= 3'd0;
              read_pointer  <= 3'd0;
              count         <= 3'd0;
              arrivals      <= 3'd0;
              credit        <= 1'b0;
            end else begin
              if (in_valid) begin
                write_pointer <= (write_pointer == 3'd5) ? 3'd0 : write_pointer + 3'd1;
              end
              if (pop[k]) begin
                read_pointer <= (read_pointer == 3'd5) ? 3'd0 : read_pointer + 3'd1;
              end
              count    <= count + {2'd0, in_valid} - {2'd0, pop[k]};
              arrivals <= arrivals + {2'd0, in_arrival} - {2'd0, out_arrival};
              credit   <= pop[k];
            end
          end

          assign head_valid[k]           = (count != 3'd0);
          assign head_data[49*k +: 49]   = head_record;
          assign holds_arrival[k]        = (arrivals != 3'd0);
          assign slice_sack_credit[SLICE] = credit;
        end

        // Round robin among the slices whose buffer holds an arrival record
        // while there is one, else among all.
        wire [3:0] candidates = (holds_arrival != 4'd0) ? holds_arrival : head_valid;

        reg  [1:0] last;
        wire [1:0] after1 = last + 2'd1;
        wire [1:0] after2 = last + 2'd2;
        wire [1:0] after3 = last + 2'd3;

        wire       found = (candidates != 4'd0);
        wire [1:0] pick  = candidates[after1] ? after1 :
                           candidates[after2] ? after2 :
                           candidates[after3] ? after3 : last;

        // Half output register, beside the release and spill merges
        reg        out_valid;
        reg [48:0] out_data;
        reg [1:0]  out_index;

        wire load  = !out_valid || half_ready[h];
        wire grant = load && found;

        assign pop = grant ? (4'b0001 << pick) : 4'b0000;

        always @(posedge clk) begin
          if (!top_rst_n) begin
            out_valid <= 1'b0;
            last      <= 2'd3;
          end else if (load) begin
            out_valid <= found;
            if (found) begin
              last <= pick;
            end
          end
        end

        always @(posedge clk) begin
          if (grant) begin
            out_data  <= head_data[49*pick +: 49];
            out_index <= pick;
          end
        end

        assign half_valid[h]         = out_valid;
        assign half_data[49*h +: 49] = out_data;
        assign half_index[2*h +: 2]  = out_index;
      end

      // Root at the foot of the stem, each half through an elastic stage.
      // Root records are {bitmap, head, local flow, half, slice in the half}.
      wire        west_valid;
      wire        east_valid;
      wire [51:0] west_head;
      wire [51:0] east_head;
      wire        west_take;
      wire        east_take;

      rob_top_skid #(.WIDTH(52)) u_sack_west (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .in_valid  (half_valid[0]),
        .in_data   ({half_data[48:0], 1'b0, half_index[1:0]}),
        .in_ready  (half_ready[0]),
        .out_valid (west_valid),
        .out_data  (west_head),
        .out_take  (west_take)
      );

      rob_top_skid #(.WIDTH(52)) u_sack_east (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .in_valid  (half_valid[1]),
        .in_data   ({half_data[97:49], 1'b1, half_index[3:2]}),
        .in_ready  (half_ready[1]),
        .out_valid (east_valid),
        .out_data  (east_head),
        .out_take  (east_take)
      );

      // The root prefers a stage that holds an arrival record, or takes one
      // in, and the halves alternate when both rank alike. The stages'
      // counts of arrival records are kept here.
      reg  [1:0] west_arrivals;
      reg  [1:0] east_arrivals;
      reg        last_east;
      wire       port_ready;

      wire west_in_arrival  = half_valid[0] && half_ready[0] && !half_data[TICK_BIT];
      wire east_in_arrival  = half_valid[1] && half_ready[1] && !half_data[49+TICK_BIT];
      wire west_out_arrival = west_take && !west_head[TICK_BIT+3];
      wire east_out_arrival = east_take && !east_head[TICK_BIT+3];

      wire west_rank = (west_arrivals != 2'd0) || west_in_arrival;
      wire east_rank = (east_arrivals != 2'd0) || east_in_arrival;

      wire pick_east = east_valid && (!west_valid || (east_rank && !west_rank) ||
                                      ((east_rank == west_rank) && !last_east));
      wire take      = port_ready && (west_valid || east_valid);

      assign west_take = take && !pick_east;
      assign east_take = take && pick_east;

      always @(posedge clk) begin
        if (!top_rst_n) begin
          west_arrivals <= 2'd0;
          east_arrivals <= 2'd0;
          last_east     <= 1'b1;
        end else begin
          west_arrivals <= west_arrivals + {1'b0, west_in_arrival} - {1'b0, west_out_arrival};
          east_arrivals <= east_arrivals + {1'b0, east_in_arrival} - {1'b0, east_out_arrival};
          if (take) begin
            last_east <= pick_east;
          end
        end
      end

      // Port stage at the north pins. The flow leaves as {local flow, slice
      // index} and bitmap[0] as 0.
      wire [50:0] west_record = {west_head[51:37], west_head[35:0]};
      wire [50:0] east_record = {east_head[51:37], east_head[35:0]};
      wire        port_valid;
      wire [50:0] port_data;

      rob_top_port_stage #(
        .WIDTH         (51),
        .CONTROL_WIDTH (1)
      ) u_sack_port (
        .clk       (clk),
        .rst_n     (top_rst_n),
        .up_valid  (west_valid || east_valid),
        .up_data   (pick_east ? east_record : west_record),
        .up_ready  (port_ready),
        .out_valid (port_valid),
        .out_data  (port_data),
        .out_ready (sack_ready && core_port_n)
      );

      assign sack_valid    = port_valid && core_port_n;
      assign sack_flow     = port_data[11:0];
      assign sack_head_psn = port_data[35:12];
      assign sack_bitmap   = {port_data[50:36], 1'b0};

      // Records moved on the port
      reg        moved;
      reg [31:0] records_total;

      always @(posedge clk) begin
        if (!top_rst_n) begin
          moved         <= 1'b0;
          records_total <= 32'd0;
        end else begin
          moved <= port_valid && sack_ready && core_port_n;
          if (moved) begin
            records_total <= records_total + 32'd1;
          end
        end
      end

      assign cnt_sack_records = records_total;
    end else begin : g_sack_tie_off
      assign sack_valid        = 1'b0;
      assign sack_flow         = 12'd0;
      assign sack_head_psn     = 24'd0;
      assign sack_bitmap       = 16'd0;
      assign slice_sack_credit = 8'd0;
      assign cnt_sack_records  = 32'd0;
    end
  endgenerate

  // RING HEAD
  // Rev B widens the node's release counter input by the SACK record count,
  // because an added port, even tied off, changed rev A's synthesised netlist.
  rob_ring_node_top #(
    .SACK_EXPORT (SACK_EXPORT)
  ) u_ring_node (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (top_ring_rst_n),
    .ring_in_valid      (ring_in_valid && ring_port_n),
    .ring_in_write      (ring_in_write),
    .ring_in_ack        (ring_in_ack),
    .ring_in_hop        (ring_in_hop),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_valid[0]),
    .ring_out_write     (ring_write[0]),
    .ring_out_ack       (ring_ack[0]),
    .ring_out_hop       (ring_hop[3:0]),
    .ring_out_addr      (ring_addr[7:0]),
    .ring_out_data      (ring_data[31:0]),
    .spill_base         (spill_base),
    .spill_size_log2    (spill_size_log2),
    .spill_consumer     (spill_consumer),
    .spill_enable       (spill_enable),
    .spill_load         (spill_load),
    .flush_cycles       (flush_cycles),
    .cnt_producer       (spill_producer),
    .cnt_records        (cnt_records),
    .cnt_bursts         (cnt_bursts),
    .cnt_write_errors   (cnt_write_errors),
    .cnt_releases       ({{SACK_EXPORT{cnt_sack_records}}, cnt_releases}),
    .bursts_outstanding (bursts_outstanding)
  );

  // RING RETURN
  rob_top_ring_return u_ring_return (
    .ring_clk   (ring_clk),
    .ring_rst_n (top_ring_rst_n),
    .in_valid   (ring_valid[8]),
    .in_write   (ring_write[8]),
    .in_ack     (ring_ack[8]),
    .in_hop     (ring_hop[35:32]),
    .in_addr    (ring_addr[71:64]),
    .in_data    (ring_data[287:256]),
    .out_valid  (ring_word_valid),
    .out_write  (ring_out_write),
    .out_ack    (ring_out_ack),
    .out_hop    (ring_out_hop),
    .out_addr   (ring_out_addr),
    .out_data   (ring_out_data)
  );

endmodule
