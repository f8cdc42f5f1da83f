// Reorder buffer slice, serving the flows steered to it by flow[2:0].
`ifndef ROB_SACK_EXPORT
`define ROB_SACK_EXPORT 0
`endif
module rob_slice #(
  parameter SEGMENTS    = 48,
  parameter SACK_EXPORT = `ROB_SACK_EXPORT   // 1 for rev B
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

  // SCAN
  assign scan_out = 5'd0;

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
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16*SEGMENTS-1:0] pool_bitmaps;
  /* verilator lint_on UNUSEDSIGNAL */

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
    .owner            (owner),
    .bitmaps          (pool_bitmaps)
  );

  // TIMER WHEEL
  /* verilator lint_off UNUSEDSIGNAL */
  wire wheel_tick;
  /* verilator lint_on UNUSEDSIGNAL */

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
    .evict_taken        (evict_taken),
    .tick_out           (wheel_tick)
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

  // SACK SOURCE
  // Rev B only. An arrival record is made for each hold at S4, and a tick
  // marks every attached segment, whose state is read from the pool flops
  // and the head copies when the mark is served.
  wire [31:0] cnt_sack_dropped;
  wire [31:0] cnt_sack_merged;

  generate
    if (SACK_EXPORT) begin : g_sack
      localparam JOB_HOLD     = 2'd1;
      localparam SACK_CREDITS = 3'd6;
      localparam GROUPS       = (SEGMENTS + 7) / 8;

      localparam [SEG_BITS-1:0] SEGMENT_LAST = SEGMENTS - 1;

      wire [SEGMENTS-1:0] update_onehot = {{(SEGMENTS-1){1'b0}}, 1'b1} << r1_seg_ptr;

      // Head copies, written with the pool's bitmap from the same S4 result,
      // so a tick record pairs a head with the bitmap of the same step. Each
      // copy has its own clock gate in place of a load enable on every bit.
      wire [24*SEGMENTS-1:0] heads;

      genvar s;
      for (s = 0; s < SEGMENTS; s = s + 1) begin : segment
        wire       head_clk;
        reg [23:0] head_copy;

        rob_clock_gate u_gate (
          .clk       (clk),
          .enable    (r1_valid && r1_seg_valid && update_onehot[s]),
          .scan_en   (scan_en),
          .gated_clk (head_clk)
        );

        always @(posedge head_clk) begin
          head_copy <= r1_head;
        end

        assign heads[24*s +: 24] = head_copy;
      end

      // Arrival records enter the queue on the edge on which the pool flops
      // take the same S4 result. With all 8 entries taken a record is dropped
      // and marks its segment instead. Bitmaps are rotated so that bit i is
      // the slot of head + i, and bit 0, the head's own slot, is never held.
      wire        hold         = job_valid && (job_kind == JOB_HOLD);
      /* verilator lint_off UNUSEDSIGNAL */
      wire [31:0] hold_doubled = {r1_bitmap, r1_bitmap} >> r1_head[3:0];
      /* verilator lint_on UNUSEDSIGNAL */
      wire [47:0] hold_record  = {hold_doubled[15:1], r1_head, r1_flow};

      reg         queue_room;   // fewer than 8 records queued
      wire        queue_room_next;
      wire        queue_empty;
      wire [47:0] queue_head;
      wire        serve_queue;

      wire push = hold && queue_room;
      wire drop = hold && !queue_room;

      /* verilator lint_off PINCONNECTEMPTY */
      rob_slice_job_queue #(
        .WIDTH (48),
        .DEPTH (8),
        .ROOM  (1)
      ) u_sack_queue (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .push        (push),
        .push_entry  (hold_record),
        .pop         (serve_queue),
        .empty       (queue_empty),
        .head_entry  (queue_head),
        .room        (queue_room_next),
        .entry_valid (),
        .entries     ()
      );
      /* verilator lint_on PINCONNECTEMPTY */

      always @(posedge clk) begin
        if (!core_rst_n)
          queue_room <= 1'b1;
        else
          queue_room <= queue_room_next;
      end

      // Tick marks. A tick marks every segment attached after its edge, so
      // one allocated on that edge is marked. A detach wins over a set on the
      // same edge, and a set wins over a serve or a queued arrival record.
      reg  [SEGMENTS-1:0] marks;
      reg  [SEG_BITS-1:0] last_served;
      wire                serve_mark;
      wire [SEGMENTS-1:0] serve_onehot;

      wire [SEGMENTS-1:0] allocate_set = (r1_valid && r1_allocate) ? update_onehot : {SEGMENTS{1'b0}};
      wire [SEGMENTS-1:0] detach_clear = (r1_valid && r1_detach) ? update_onehot : {SEGMENTS{1'b0}};
      wire [SEGMENTS-1:0] push_clear   = push ? update_onehot : {SEGMENTS{1'b0}};
      wire [SEGMENTS-1:0] drop_set     = drop ? update_onehot : {SEGMENTS{1'b0}};
      wire [SEGMENTS-1:0] tick_set     = wheel_tick ? ((attached | allocate_set) & ~detach_clear) : {SEGMENTS{1'b0}};
      wire [SEGMENTS-1:0] serve_clear  = serve_mark ? serve_onehot : {SEGMENTS{1'b0}};

      wire [SEGMENTS-1:0] marks_kept = marks & ~push_clear & ~serve_clear;
      wire [SEGMENTS-1:0] merged     = tick_set & marks;

      always @(posedge clk) begin
        if (!core_rst_n)
          marks <= {SEGMENTS{1'b0}};
        else
          marks <= (marks_kept | tick_set | drop_set) & ~detach_clear;
      end

      // Marks are served round robin: the lowest mark above the segment
      // served last, or else the lowest of all.
      wire [SEGMENTS-1:0] served_onehot = {{(SEGMENTS-1){1'b0}}, 1'b1} << last_served;
      wire [SEGMENTS-1:0] after_last    = ~((served_onehot << 1) - {{(SEGMENTS-1){1'b0}}, 1'b1});

      wire                next_found;
      wire [SEGMENTS-1:0] next_onehot;
      wire [SEG_BITS-1:0] next_index;
      wire                first_found;
      wire [SEGMENTS-1:0] first_onehot;
      wire [SEG_BITS-1:0] first_index;

      rob_slice_lowest #(
        .WIDTH      (SEGMENTS),
        .INDEX_BITS (SEG_BITS)
      ) u_next_mark (
        .request (marks & after_last),
        .found   (next_found),
        .onehot  (next_onehot),
        .index   (next_index)
      );

      rob_slice_lowest #(
        .WIDTH      (SEGMENTS),
        .INDEX_BITS (SEG_BITS)
      ) u_first_mark (
        .request (marks),
        .found   (first_found),
        .onehot  (first_onehot),
        .index   (first_index)
      );

      wire [SEG_BITS-1:0] serve_index = next_found ? next_index : first_index;

      assign serve_onehot = next_found ? next_onehot : first_onehot;

      // The marked segment's flops are read through its one-hot select, which
      // maps to far fewer cells than an indexed part-select.
      wire [49*(SEGMENTS+1)-1:0] mark_reads;

      assign mark_reads[48:0] = 49'd0;

      for (s = 0; s < SEGMENTS; s = s + 1) begin : read
        assign mark_reads[49*(s+1) +: 49] = mark_reads[49*s +: 49] |
          ({49{serve_onehot[s]}} & {owner[9*s +: 9], heads[24*s +: 24], pool_bitmaps[16*s +: 16]});
      end

      wire [8:0]  mark_flow   = mark_reads[49*SEGMENTS+40 +: 9];
      wire [23:0] mark_head   = mark_reads[49*SEGMENTS+16 +: 24];
      wire [15:0] mark_bitmap = mark_reads[49*SEGMENTS +: 16];
      /* verilator lint_off UNUSEDSIGNAL */
      wire [31:0] mark_doubled = {mark_bitmap, mark_bitmap} >> mark_head[3:0];
      /* verilator lint_on UNUSEDSIGNAL */

      // Output register. Queued arrival records go first, and a mark is
      // served only in a cycle in which the queue is empty and no arrival
      // record enters it. A mark also waits for all 6 credits, so at most one
      // tick record stands ahead of the slice's arrival records in the top.
      reg  [2:0]  credits;
      reg         credit_return;
      reg         record_valid;
      reg  [8:0]  record_flow;
      reg  [23:0] record_head;
      reg  [15:0] record_bitmap;   // [0] set for a tick record

      assign serve_queue = (credits != 3'd0) && !queue_empty;
      assign serve_mark  = (credits == SACK_CREDITS) && queue_empty && !push && first_found;

      wire load = serve_queue || serve_mark;

      always @(posedge clk) begin
        if (!core_rst_n) begin
          record_valid  <= 1'b0;
          credit_return <= 1'b0;
          credits       <= SACK_CREDITS;
          last_served   <= SEGMENT_LAST;
        end else begin
          record_valid  <= load;
          credit_return <= sack_credit;
          if (load && !credit_return)
            credits <= credits - 3'd1;
          else if (credit_return && !load)
            credits <= credits + 3'd1;
          if (serve_mark)
            last_served <= serve_index;
        end
      end

      always @(posedge clk) begin
        if (serve_queue) begin
          record_flow   <= queue_head[8:0];
          record_head   <= queue_head[32:9];
          record_bitmap <= {queue_head[47:33], 1'b0};
        end else if (serve_mark) begin
          record_flow   <= mark_flow;
          record_head   <= mark_head;
          record_bitmap <= {mark_doubled[15:1], 1'b1};
        end
      end

      assign sack_valid    = record_valid;
      assign sack_flow     = record_flow;
      assign sack_head_psn = record_head;
      assign sack_bitmap   = record_bitmap;

      // Counters. Merged marks are summed in groups of eight, which keeps the
      // adder shallow, and reach the counter a cycle later.
      wire [8*GROUPS-1:0]                merged_wide = merged;
      wire [(SEG_BITS+1)*(GROUPS+1)-1:0] merged_sums;
      reg  [SEG_BITS:0]                  merged_count;
      reg  [31:0]                        dropped_total;
      reg  [31:0]                        merged_total;

      assign merged_sums[SEG_BITS:0] = {(SEG_BITS+1){1'b0}};

      genvar g;
      for (g = 0; g < GROUPS; g = g + 1) begin : group
        wire [7:0] bits = merged_wide[8*g +: 8];
        wire [3:0] ones = ({3'd0, bits[0]} + {3'd0, bits[1]}) + ({3'd0, bits[2]} + {3'd0, bits[3]}) +
                          ({3'd0, bits[4]} + {3'd0, bits[5]}) + ({3'd0, bits[6]} + {3'd0, bits[7]});

        assign merged_sums[(SEG_BITS+1)*(g+1) +: SEG_BITS+1] =
          merged_sums[(SEG_BITS+1)*g +: SEG_BITS+1] + {{(SEG_BITS-3){1'b0}}, ones};
      end

      always @(posedge clk) begin
        if (!core_rst_n) begin
          merged_count  <= {(SEG_BITS+1){1'b0}};
          dropped_total <= 32'd0;
          merged_total  <= 32'd0;
        end else begin
          merged_count <= merged_sums[(SEG_BITS+1)*GROUPS +: SEG_BITS+1];
          if (drop)
            dropped_total <= dropped_total + 32'd1;
          merged_total <= merged_total + {{(31-SEG_BITS){1'b0}}, merged_count};
        end
      end

      assign cnt_sack_dropped = dropped_total;
      assign cnt_sack_merged  = merged_total;
    end else begin : g_sack_tie_off
      assign sack_valid       = 1'b0;
      assign sack_flow        = 9'd0;
      assign sack_head_psn    = 24'd0;
      assign sack_bitmap      = 16'd0;
      assign cnt_sack_dropped = 32'd0;
      assign cnt_sack_merged  = 32'd0;
    end
  endgenerate

  // RING NODE
  rob_ring_node_slice #(
    .SACK_EXPORT (SACK_EXPORT)
  ) u_ring_node (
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
    .cnt_sack_dropped  (cnt_sack_dropped),
    .cnt_sack_merged   (cnt_sack_merged),
    .free_segments     (free_count[6:0])
  );

endmodule
