// Reorder buffer slice, serving the flows steered to it by flow[2:0].
module rob_slice #(
  parameter SEGMENTS = 48
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        test_mode,
  input  wire [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [4:0]  scan_out,

  input  wire        arr_valid,
  input  wire [8:0]  arr_flow,
  input  wire [23:0] arr_psn,
  input  wire [19:0] arr_handle,
  input  wire [11:0] arr_length,
  output wire        arr_credit,

  output wire        rel_valid,
  output wire [8:0]  rel_flow,
  output wire [23:0] rel_psn,
  output wire [19:0] rel_handle,
  output wire [11:0] rel_length,
  output wire        rel_error,
  input  wire        rel_credit,

  output wire        spill_valid,
  output wire [8:0]  spill_flow,
  output wire [23:0] spill_psn,
  output wire [19:0] spill_handle,
  output wire [11:0] spill_length,
  output wire [2:0]  spill_reason,
  output wire        spill_error,
  input  wire        spill_credit,

  output wire        sack_valid,
  output wire [8:0]  sack_flow,
  output wire [23:0] sack_head_psn,
  output wire [15:0] sack_bitmap,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        sack_credit,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire        ring_in_valid,
  input  wire        ring_in_write,
  input  wire        ring_in_ack,
  input  wire [3:0]  ring_in_hop,
  input  wire [7:0]  ring_in_addr,
  input  wire [31:0] ring_in_data,
  output wire        ring_out_valid,
  output wire        ring_out_write,
  output wire        ring_out_ack,
  output wire [3:0]  ring_out_hop,
  output wire [7:0]  ring_out_addr,
  output wire [31:0] ring_out_data
);

  localparam SEG_BITS = $clog2(SEGMENTS);

  // RESET STAGES
  // The last stage of each reset pipeline sits in the slice, so the port
  // drives one flop and the reset tree gets a whole cycle.
  reg core_rst_n;
  reg ring_side_rst_n;

  always @(posedge clk)
    core_rst_n <= rst_n;

  always @(posedge ring_clk)
    ring_side_rst_n <= ring_rst_n;

  // REV A TIE-OFFS
  assign scan_out      = 5'd0;
  assign sack_valid    = 1'b0;
  assign sack_flow     = 9'd0;
  assign sack_head_psn = 24'd0;
  assign sack_bitmap   = 16'd0;

  // CONFIGURATION AND COMMANDS
  wire [15:0] cfg_tick_cycles;
  wire [3:0]  cfg_timeout_ticks;
  wire [6:0]  cfg_low_water;
  wire [7:0]  cfg_evict_wait;
  wire        cmd_clear_valid;
  wire [8:0]  cmd_clear_flow;
  wire [23:0] cmd_clear_psn;
  wire        cmd_inject_valid;
  wire [1:0]  cmd_inject_mode;

  // INPUT
  wire        sweep_done;
  wire        arrival_valid;
  wire        arrival_taken;
  wire [8:0]  arrival_flow;
  wire [23:0] arrival_psn;
  wire [19:0] arrival_handle;
  wire [11:0] arrival_length;
  wire        count_arrival;

  rob_slice_input u_input (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .arr_valid   (arr_valid),
    .arr_flow    (arr_flow),
    .arr_psn     (arr_psn),
    .arr_handle  (arr_handle),
    .arr_length  (arr_length),
    .arr_credit  (arr_credit),
    .sweep_done  (sweep_done),
    .take        (arrival_taken),
    .head_valid  (arrival_valid),
    .head_flow   (arrival_flow),
    .head_psn    (arrival_psn),
    .head_handle (arrival_handle),
    .head_length (arrival_length),
    .accepted    (count_arrival)
  );

  // S1
  wire                job_accept_ok;
  wire                evict_valid;
  wire [8:0]          evict_flow;
  wire [SEG_BITS-1:0] evict_segment;
  wire [2:0]          evict_reason;
  wire                evict_taken;

  wire                s1_valid;
  wire [1:0]          s1_kind;
  wire [8:0]          s1_flow;
  wire [23:0]         s1_psn;
  wire [19:0]         s1_handle;
  wire [11:0]         s1_length;
  wire [SEG_BITS-1:0] s1_segment;
  wire [2:0]          s1_reason;

  rob_slice_command #(
    .SEGMENTS (SEGMENTS),
    .SEG_BITS (SEG_BITS)
  ) u_command (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .sweep_done      (sweep_done),
    .job_accept_ok   (job_accept_ok),
    .cfg_evict_wait  (cfg_evict_wait),
    .cmd_clear_valid (cmd_clear_valid),
    .cmd_clear_flow  (cmd_clear_flow),
    .cmd_clear_psn   (cmd_clear_psn),
    .evict_valid     (evict_valid),
    .evict_flow      (evict_flow),
    .evict_segment   (evict_segment),
    .evict_reason    (evict_reason),
    .evict_taken     (evict_taken),
    .arrival_valid   (arrival_valid),
    .arrival_flow    (arrival_flow),
    .arrival_psn     (arrival_psn),
    .arrival_handle  (arrival_handle),
    .arrival_length  (arrival_length),
    .arrival_taken   (arrival_taken),
    .s1_valid        (s1_valid),
    .s1_kind         (s1_kind),
    .s1_flow         (s1_flow),
    .s1_psn          (s1_psn),
    .s1_handle       (s1_handle),
    .s1_length       (s1_length),
    .s1_segment      (s1_segment),
    .s1_reason       (s1_reason)
  );

  // S2 AND S3
  wire                r1_valid;
  wire [8:0]          r1_flow;
  wire [23:0]         r1_head;
  wire                r1_seg_valid;
  wire [SEG_BITS-1:0] r1_seg_ptr;
  wire                r1_init;
  wire                r1_restart;
  wire [15:0]         r1_bitmap;
  wire                r1_stuck;
  wire                r1_allocate;
  wire                r1_age_restart;
  wire                r1_detach;

  wire [SEG_BITS-1:0] pool_read_segment;
  wire [15:0]         pool_read_bitmap;
  wire                pool_read_stuck;

  wire                s3_valid;
  wire [1:0]          s3_kind;
  wire [8:0]          s3_flow;
  wire [23:0]         s3_psn;
  wire [19:0]         s3_psn_high_next;
  wire [19:0]         s3_psn_high_prev;
  wire [19:0]         s3_handle;
  wire [11:0]         s3_length;
  wire [SEG_BITS-1:0] s3_segment;
  wire [2:0]          s3_reason;
  wire [23:0]         s3_head;
  wire                s3_seg_valid;
  wire [SEG_BITS-1:0] s3_seg_ptr;
  wire                s3_init;
  wire                s3_restart;
  wire [15:0]         s3_bitmap;
  wire                s3_stuck;
  wire                s3_match_prev;

  rob_slice_context #(
    .SEGMENTS (SEGMENTS),
    .SEG_BITS (SEG_BITS)
  ) u_context (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .sweep_done        (sweep_done),
    .s1_valid          (s1_valid),
    .s1_kind           (s1_kind),
    .s1_flow           (s1_flow),
    .s1_psn            (s1_psn),
    .s1_handle         (s1_handle),
    .s1_length         (s1_length),
    .s1_segment        (s1_segment),
    .s1_reason         (s1_reason),
    .r1_valid          (r1_valid),
    .r1_flow           (r1_flow),
    .r1_head           (r1_head),
    .r1_seg_valid      (r1_seg_valid),
    .r1_seg_ptr        (r1_seg_ptr),
    .r1_init           (r1_init),
    .r1_restart        (r1_restart),
    .r1_bitmap         (r1_bitmap),
    .r1_stuck          (r1_stuck),
    .pool_read_segment (pool_read_segment),
    .pool_read_bitmap  (pool_read_bitmap),
    .pool_read_stuck   (pool_read_stuck),
    .s3_valid          (s3_valid),
    .s3_kind           (s3_kind),
    .s3_flow           (s3_flow),
    .s3_psn            (s3_psn),
    .s3_psn_high_next  (s3_psn_high_next),
    .s3_psn_high_prev  (s3_psn_high_prev),
    .s3_handle         (s3_handle),
    .s3_length         (s3_length),
    .s3_segment        (s3_segment),
    .s3_reason         (s3_reason),
    .s3_head           (s3_head),
    .s3_seg_valid      (s3_seg_valid),
    .s3_seg_ptr        (s3_seg_ptr),
    .s3_init           (s3_init),
    .s3_restart        (s3_restart),
    .s3_bitmap         (s3_bitmap),
    .s3_stuck          (s3_stuck),
    .s3_match_prev     (s3_match_prev)
  );

  // S4
  wire                free_valid;
  wire [SEG_BITS-1:0] free_segment;
  wire [SEG_BITS:0]   free_count;
  wire                allocate;

  wire                job_valid;
  wire [1:0]          job_kind;
  wire [8:0]          job_flow;
  wire [23:0]         job_psn;
  wire [19:0]         job_handle;
  wire [11:0]         job_length;
  wire [SEG_BITS-1:0] job_segment;
  wire [3:0]          job_run;
  wire [15:0]         job_mask;
  wire [2:0]          job_reason;
  wire [1:0]          job_inject;
  wire                job_detach;

  wire                count_duplicate;
  wire                count_beyond;
  wire                count_stale;
  wire                count_pool_dry;
  wire                count_eviction;

  rob_slice_classify #(
    .SEGMENTS (SEGMENTS),
    .SEG_BITS (SEG_BITS)
  ) u_classify (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .s3_valid         (s3_valid),
    .s3_kind          (s3_kind),
    .s3_flow          (s3_flow),
    .s3_psn           (s3_psn),
    .s3_psn_high_next (s3_psn_high_next),
    .s3_psn_high_prev (s3_psn_high_prev),
    .s3_handle        (s3_handle),
    .s3_length        (s3_length),
    .s3_segment       (s3_segment),
    .s3_reason        (s3_reason),
    .s3_head          (s3_head),
    .s3_seg_valid     (s3_seg_valid),
    .s3_seg_ptr       (s3_seg_ptr),
    .s3_init          (s3_init),
    .s3_restart       (s3_restart),
    .s3_bitmap        (s3_bitmap),
    .s3_stuck         (s3_stuck),
    .s3_match_prev    (s3_match_prev),
    .free_valid       (free_valid),
    .free_segment     (free_segment),
    .allocate         (allocate),
    .cmd_inject_valid (cmd_inject_valid),
    .cmd_inject_mode  (cmd_inject_mode),
    .r1_valid         (r1_valid),
    .r1_flow          (r1_flow),
    .r1_head          (r1_head),
    .r1_seg_valid     (r1_seg_valid),
    .r1_seg_ptr       (r1_seg_ptr),
    .r1_init          (r1_init),
    .r1_restart       (r1_restart),
    .r1_bitmap        (r1_bitmap),
    .r1_stuck         (r1_stuck),
    .r1_allocate      (r1_allocate),
    .r1_age_restart   (r1_age_restart),
    .r1_detach        (r1_detach),
    .job_valid        (job_valid),
    .job_kind         (job_kind),
    .job_flow         (job_flow),
    .job_psn          (job_psn),
    .job_handle       (job_handle),
    .job_length       (job_length),
    .job_segment      (job_segment),
    .job_run          (job_run),
    .job_mask         (job_mask),
    .job_reason       (job_reason),
    .job_inject       (job_inject),
    .job_detach       (job_detach),
    .count_duplicate  (count_duplicate),
    .count_beyond     (count_beyond),
    .count_stale      (count_stale),
    .count_pool_dry   (count_pool_dry),
    .count_eviction   (count_eviction)
  );

  // SEGMENT POOL
  wire                   seg_free_valid;
  wire [SEG_BITS-1:0]    seg_free_id;
  wire [SEGMENTS-1:0]    attached;
  wire [9*SEGMENTS-1:0]  owner;

  rob_slice_pool #(
    .SEGMENTS (SEGMENTS),
    .SEG_BITS (SEG_BITS)
  ) u_pool (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .allocate         (allocate),
    .free_valid       (free_valid),
    .free_segment     (free_segment),
    .free_count       (free_count),
    .seg_free_valid   (seg_free_valid),
    .seg_free_id      (seg_free_id),
    .update_valid     (r1_valid),
    .update_flow      (r1_flow),
    .update_seg_valid (r1_seg_valid),
    .update_segment   (r1_seg_ptr),
    .update_bitmap    (r1_bitmap),
    .update_stuck     (r1_stuck),
    .update_allocate  (r1_allocate),
    .update_detach    (r1_detach),
    .read_segment     (pool_read_segment),
    .read_bitmap      (pool_read_bitmap),
    .read_stuck       (pool_read_stuck),
    .attached         (attached),
    .owner            (owner)
  );

  // TIMER WHEEL
  rob_slice_timer #(
    .SEGMENTS (SEGMENTS),
    .SEG_BITS (SEG_BITS)
  ) u_timer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cfg_tick_cycles    (cfg_tick_cycles),
    .cfg_timeout_ticks  (cfg_timeout_ticks),
    .cfg_low_water      (cfg_low_water),
    .free_count         (free_count),
    .attached           (attached),
    .owner              (owner),
    .update_valid       (r1_valid),
    .update_segment     (r1_seg_ptr),
    .update_age_restart (r1_age_restart),
    .update_detach      (r1_detach),
    .seg_free_valid     (seg_free_valid),
    .seg_free_id        (seg_free_id),
    .evict_valid        (evict_valid),
    .evict_flow         (evict_flow),
    .evict_segment      (evict_segment),
    .evict_reason       (evict_reason),
    .evict_taken        (evict_taken)
  );

  // COUNTERS
  wire [31:0]  cnt_arrivals;
  wire [31:0]  cnt_spill_duplicate;
  wire [31:0]  cnt_spill_beyond;
  wire [31:0]  cnt_spill_stale;
  wire [31:0]  cnt_spill_pool_dry;
  wire [31:0]  cnt_evictions;
  wire [31:0]  cnt_releases;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [223:0] cnt_spill_back;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [31:0]  cnt_ecc_corrected;
  wire [31:0]  cnt_ecc_fatal;

  rob_slice_counters u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .count_arrival   (count_arrival),
    .count_duplicate (count_duplicate),
    .count_beyond    (count_beyond),
    .count_stale     (count_stale),
    .count_pool_dry  (count_pool_dry),
    .count_eviction  (count_eviction),
    .arrivals        (cnt_arrivals),
    .spill_duplicate (cnt_spill_duplicate),
    .spill_beyond    (cnt_spill_beyond),
    .spill_stale     (cnt_spill_stale),
    .spill_pool_dry  (cnt_spill_pool_dry),
    .evictions       (cnt_evictions)
  );

  // Reasons 0 to 3 are decided and counted in S4. The back end counts the
  // eviction and clear spills (reasons 4 to 6) per descriptor as they leave.
  wire [223:0] cnt_spill = {cnt_spill_back[223:128],
                            cnt_spill_pool_dry, cnt_spill_stale,
                            cnt_spill_beyond, cnt_spill_duplicate};

  // BACK END
  rob_slice_back #(
    .SEGMENTS (SEGMENTS)
  ) u_back (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .job_valid         (job_valid),
    .job_kind          (job_kind),
    .job_flow          (job_flow),
    .job_psn           (job_psn),
    .job_handle        (job_handle),
    .job_length        (job_length),
    .job_segment       (job_segment),
    .job_run           (job_run),
    .job_mask          (job_mask),
    .job_reason        (job_reason),
    .job_inject        (job_inject),
    .job_detach        (job_detach),
    .job_accept_ok     (job_accept_ok),
    .seg_free_valid    (seg_free_valid),
    .seg_free_id       (seg_free_id),
    .rel_valid         (rel_valid),
    .rel_flow          (rel_flow),
    .rel_psn           (rel_psn),
    .rel_handle        (rel_handle),
    .rel_length        (rel_length),
    .rel_error         (rel_error),
    .rel_credit        (rel_credit),
    .spill_valid       (spill_valid),
    .spill_flow        (spill_flow),
    .spill_psn         (spill_psn),
    .spill_handle      (spill_handle),
    .spill_length      (spill_length),
    .spill_reason      (spill_reason),
    .spill_error       (spill_error),
    .spill_credit      (spill_credit),
    .cnt_releases      (cnt_releases),
    .cnt_spill         (cnt_spill_back),
    .cnt_ecc_corrected (cnt_ecc_corrected),
    .cnt_ecc_fatal     (cnt_ecc_fatal)
  );

  // RING NODE
  rob_ring_node_slice u_ring_node (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_side_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_write     (ring_in_write),
    .ring_in_ack       (ring_in_ack),
    .ring_in_hop       (ring_in_hop),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_write    (ring_out_write),
    .ring_out_ack      (ring_out_ack),
    .ring_out_hop      (ring_out_hop),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .cfg_tick_cycles   (cfg_tick_cycles),
    .cfg_timeout_ticks (cfg_timeout_ticks),
    .cfg_low_water     (cfg_low_water),
    .cfg_evict_wait    (cfg_evict_wait),
    .cmd_clear_valid   (cmd_clear_valid),
    .cmd_clear_flow    (cmd_clear_flow),
    .cmd_clear_psn     (cmd_clear_psn),
    .cmd_inject_valid  (cmd_inject_valid),
    .cmd_inject_mode   (cmd_inject_mode),
    .cnt_arrivals      (cnt_arrivals),
    .cnt_releases      (cnt_releases),
    .cnt_spill         (cnt_spill),
    .cnt_evictions     (cnt_evictions),
    .cnt_ecc_corrected (cnt_ecc_corrected),
    .cnt_ecc_fatal     (cnt_ecc_fatal),
    .free_segments     (free_count[6:0])
  );

endmodule
