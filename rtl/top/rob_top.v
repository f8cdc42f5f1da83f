// Reorder buffer top: eight slices, arrival fan-out, release and spill merges, AXI4 spill master and ring head.
module rob_top (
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

  // REV A SACK TIE-OFF
  assign sack_valid    = 1'b0;
  assign sack_flow     = 12'd0;
  assign sack_head_psn = 24'd0;
  assign sack_bitmap   = 16'd0;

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
    .sack_credit    (1'b0),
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
    .sack_credit    (1'b0),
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
    .sack_credit    (1'b0),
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
    .sack_credit    (1'b0),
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
    .sack_credit    (1'b0),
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
    .sack_credit    (1'b0),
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
    .sack_credit    (1'b0),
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
    .sack_credit    (1'b0),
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
  wire        east_rel_valid;
  wire [65:0] east_rel_data;
  wire [1:0]  east_rel_index;
  wire [1:0]  rel_half_ready;

  rob_top_merge_half #(
    .WIDTH (66),
    .DEPTH (8)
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
    .out_ready (rel_half_ready[0])
  );

  rob_top_merge_half #(
    .WIDTH (66),
    .DEPTH (8)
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
    .out_ready (rel_half_ready[1])
  );

  wire [31:0] cnt_releases;

  rob_top_release_port u_release_port (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .half_valid   ({east_rel_valid, west_rel_valid}),
    .west_data    ({west_rel_data, 1'b0, west_rel_index}),
    .east_data    ({east_rel_data, 1'b1, east_rel_index}),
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
    .out_ready (spill_half_ready[1])
  );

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

  // RING HEAD
  rob_ring_node_top u_ring_node (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (top_ring_rst_n),
    .ring_in_valid      (ring_in_valid),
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
    .cnt_releases       (cnt_releases),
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
