// Acknowledgement collector and mask merge
module collector (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Completions in and drain counts
  input  logic          cpl_in_valid,
  output logic          cpl_in_ready,
  // The map update buffer is nearly full: the issue unit waits
  output logic          map_hold,
  input  logic [255:0]  cpl_in_data,
  input  logic [383:0]  pd_count,

  // Initial words of new tags
  input  logic          init_valid,
  input  logic [7:0]    init_tag,
  input  logic [31:0]   init_mask,
  input  logic [15:0]   init_requester_id,
  input  logic [4:0]    init_host_itag,
  output logic          init_ready,

  // ITAG state and map writes of the issue unit
  input  logic [1023:0] itag_busy,
  output logic [4:0]    check_port,
  output logic [4:0]    check_itag,
  input  logic          check_quarantined,
  output logic          quarantine_reserve,
  input  logic          quarantine_room,
  input  logic          map_write_valid,
  input  logic [4:0]    map_write_port,
  input  logic [4:0]    map_write_itag,
  input  logic [7:0]    map_write_tag,

  // ITAG releases
  output logic          release0_valid,
  output logic [4:0]    release0_port,
  output logic [4:0]    release0_itag,
  output logic          release0_quarantine,
  output logic          release1_valid,
  output logic [4:0]    release1_port,
  output logic [4:0]    release1_itag,
  output logic          release1_quarantine,

  // Reissues
  output logic          reissue_valid,
  output logic [7:0]    reissue_tag,
  output logic [4:0]    reissue_port,
  output logic [4:0]    reissue_itag,
  input  logic          reissue_ready,

  // Finished tags, primary lane and replay lane
  output logic          done0_valid,
  output logic [7:0]    done0_tag,
  output logic [15:0]   done0_requester_id,
  output logic [4:0]    done0_host_itag,
  output logic          done0_timed_out,
  output logic          done1_valid,
  output logic [7:0]    done1_tag,
  output logic [15:0]   done1_requester_id,
  output logic [4:0]    done1_host_itag,
  output logic          done1_timed_out,
  input  logic          cpl_stop,

  // Timeout unit access
  input  logic          timeout_mask_read_valid,
  input  logic [7:0]    timeout_mask_read_tag,
  output logic          timeout_mask_read_grant,
  output logic [31:0]   timeout_mask_read_pending,
  output logic [2:0]    timeout_mask_read_interval,
  input  logic          timeout_mask_write_valid,
  input  logic [7:0]    timeout_mask_write_tag,
  input  logic [2:0]    timeout_mask_write_interval,
  output logic          timeout_mask_write_grant,
  input  logic          timeout_map_read_valid,
  input  logic [4:0]    timeout_map_read_port,
  input  logic [3:0]    timeout_map_read_word,
  output logic          timeout_map_read_grant,
  output logic [15:0]   timeout_map_read_tags,
  input  logic          timeout_op_valid,
  input  logic          timeout_op_drop,
  input  logic [7:0]    timeout_op_tag,
  input  logic [4:0]    timeout_op_port,
  input  logic [4:0]    timeout_op_itag,
  input  logic [1:0]    timeout_op_count,
  output logic          timeout_op_accept,
  output logic          timeout_result_valid,
  output logic          timeout_result_effect,
  output logic          timeout_result_retry,
  output logic          timeout_result_parked,

  // Counter events
  output logic          event_ack,
  output logic          event_ack_dropped,
  output logic          event_cpl_malformed
);

  localparam logic [1:0] KIND_ACK     = 2'd0;
  localparam logic [1:0] KIND_REISSUE = 2'd1;
  localparam logic [1:0] KIND_DROP    = 2'd2;

  // Memory ports
  logic [3:0]              map_rd_en;
  logic [3:0][6:0]         map_rd_addr;
  logic [3:0][63:0]        map_rd_data;
  logic [3:0]              map_wr_en;
  logic [3:0][6:0]         map_wr_addr;
  logic [3:0][63:0]        map_wr_data;
  logic [3:0][63:0]        map_wr_mask;
  logic [3:0]              mask_rd_en;
  logic [3:0][5:0]         mask_rd_addr;
  logic [3:0][63:0]        mask_rd_data;
  logic [3:0]              mask_wr_en;
  logic [3:0][5:0]         mask_wr_addr;
  logic [3:0][63:0]        mask_wr_data;
  logic [3:0][63:0]        mask_wr_mask;
  logic [3:0][63:0]        retry_rd_data;
  logic [3:0]              retry_wr_en;
  logic [3:0][5:0]         retry_wr_addr;
  logic [3:0][63:0]        retry_wr_data;
  logic [3:0][63:0]        retry_wr_mask;

  // Drain counts, registered at the port
  logic [383:0] drain_count;

  always_ff @(posedge clk)
    drain_count <= pd_count;

  // Intake and unroll
  logic        ack_valid;
  logic [4:0]  ack_port;
  logic [4:0]  ack_itag;
  logic [2:0]  ack_cc;
  logic [11:0] ack_stamp;
  logic        ack_drained;
  logic        ack_take;

  collector_intake u_intake (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cpl_in_valid    (cpl_in_valid),
    .cpl_in_ready    (cpl_in_ready),
    .cpl_in_data     (cpl_in_data),
    .drain_count     (drain_count),
    .cpl_stop        (cpl_stop),
    .take            (ack_take),
    .ack_valid       (ack_valid),
    .ack_port        (ack_port),
    .ack_itag        (ack_itag),
    .ack_cc          (ack_cc),
    .ack_stamp       (ack_stamp),
    .ack_drained     (ack_drained),
    .event_malformed (event_cpl_malformed)
  );

  function automatic logic [1:0] map_bank(input logic [4:0] port, input logic [4:0] itag);
    return itag[2:1] ^ port[1:0];
  endfunction

  // The timeout search reads word w of a port: ITAGs {w, 0} and {w, 1}
  logic [1:0] timeout_search_bank;

  assign timeout_search_bank = map_bank(timeout_map_read_port, {timeout_map_read_word, 1'b0});

  // Stage 1: choose an operation and read the ITAG map
  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [4:0]  s1_port;
  logic [4:0]  s1_itag;
  logic [9:0]  s1_key;
  logic        s1_outstanding;
  logic        s1_drained;
  logic        s1_kill;
  logic        entry_buffered;
  logic [14:0] entry_buffered_data;
  logic        map_buffer_full;

  // Registered operations further down, used for forwarding
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [4:0]  s2_port;
  logic [4:0]  s2_itag;
  logic [2:0]  s2_cc;
  logic [11:0] s2_stamp;
  logic        s2_drained;
  logic [7:0]  s2_op_tag;
  logic [1:0]  s2_op_count;
  logic        s2_outstanding;
  logic        s2_kill;
  logic        s2_buffered;
  logic [14:0] s2_buffered_entry;
  logic        s3_valid;
  logic        s3_merge;
  logic [1:0]  s3_kind;
  logic [4:0]  s3_port;
  logic [4:0]  s3_itag;
  logic [7:0]  s3_tag;
  logic [1:0]  s3_count;
  logic        s3_ack_dropped;
  logic        s3_parked;
  logic        s3_forward0;
  logic        s3_forward1;
  logic [31:0] s3_held_clear;
  logic        s3_held_timed_out;
  logic        s3_held_retry;
  logic        replay_merge_valid;
  logic [4:0]  replay_merge_port;
  logic [4:0]  replay_merge_itag;
  logic [7:0]  replay_merge_tag;
  logic        replay_merge_forward0;
  logic        replay_merge_forward1;
  logic [31:0] replay_merge_held_clear;
  logic        replay_merge_held_timed_out;
  logic        replay_merge_held_retry;

  // Timeout operations go ahead of new acknowledgements
  // A reader refused for four cycles takes stage 1 away for one cycle; a
  // timeout step refused for four cycles stops acknowledgements, replays and
  // new tags until it goes through
  logic        starve_yield;
  logic        timeout_urgent;
  logic        pending_room;

  assign init_ready        = pending_room && !timeout_urgent;
  assign timeout_op_accept = timeout_op_valid && !cpl_stop && pending_room && !starve_yield &&
                             (timeout_op_drop || reissue_ready);
  assign map_hold          = map_buffer_full;
  assign ack_take          = ack_valid && !timeout_op_accept && !cpl_stop && !map_buffer_full && !starve_yield &&
                             !timeout_urgent;
  assign s1_valid          = timeout_op_accept || ack_take;
  assign s1_kind           = timeout_op_accept ? (timeout_op_drop ? KIND_DROP : KIND_REISSUE) : KIND_ACK;
  assign s1_port           = timeout_op_accept ? timeout_op_port : ack_port;
  assign s1_itag           = timeout_op_accept ? timeout_op_itag : ack_itag;
  assign s1_key            = {s1_port, s1_itag};
  assign check_port        = s1_port;
  assign check_itag        = s1_itag;
  assign s1_outstanding    = itag_busy[s1_key] && !check_quarantined;

  // Drain state kept by the intake since the transfer
  assign s1_drained = ack_drained;

  // An ITAG released in this cycle or the last is not yet seen in the state
  assign s1_kill = (map_write_valid && ({map_write_port, map_write_itag} == s1_key)) ||
                   (release0_valid && ({release0_port, release0_itag} == s1_key)) ||
                   (release1_valid && ({release1_port, release1_itag} == s1_key)) ||
                   (s3_merge && (s3_kind != KIND_REISSUE) && ({s3_port, s3_itag} == s1_key)) ||
                   (replay_merge_valid && ({replay_merge_port, replay_merge_itag} == s1_key));

  // Parked queues and replay selection
  logic       replay_valid;
  logic [4:0] replay_port;
  logic [4:0] replay_slot;
  logic       replay_enable;
  logic [1:0] replay_candidate;
  logic [1:0][4:0] candidate_port;
  logic [1:0][4:0] candidate_slot;
  logic [1:0][1:0] candidate_bank;
  logic [1:0] replay_fire;
  logic [1:0] replay_map_bank;
  logic [1:0] s1_map_bank;
  logic       park_valid;
  logic [4:0] park_slot;

  // The older candidate fires when its map bank is free of stage 1, else the
  // other one when its bank is
  assign s1_map_bank       = map_bank(s1_port, s1_itag);
  assign candidate_bank[0] = map_bank(candidate_port[0], candidate_slot[0]);
  assign candidate_bank[1] = map_bank(candidate_port[1], candidate_slot[1]);
  assign replay_fire[0]    = replay_candidate[0] && replay_enable && !(s1_valid && (s1_map_bank == candidate_bank[0]));
  assign replay_fire[1]    = replay_candidate[1] && replay_enable && !(s1_valid && (s1_map_bank == candidate_bank[1])) &&
                             !replay_fire[0];
  assign replay_valid      = replay_fire[0] || replay_fire[1];
  assign replay_port       = replay_fire[0] ? candidate_port[0] : candidate_port[1];
  assign replay_slot       = replay_fire[0] ? candidate_slot[0] : candidate_slot[1];
  assign replay_map_bank   = replay_fire[0] ? candidate_bank[0] : candidate_bank[1];

  collector_park u_park (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .drain_count        (drain_count),
    .park_valid         (park_valid),
    .park_port          (s2_port),
    .park_stamp         (s2_stamp),
    .park_slot          (park_slot),
    .replay_candidate   (replay_candidate),
    .replay_port        (candidate_port),
    .replay_slot        (candidate_slot),
    .replay_fire        (replay_fire)
  );

  // Count, park and slot updates waiting for a map write port
  logic             count_write;
  logic             entry_write;
  logic [14:0]      entry_write_data;
  logic [3:0]       map_drain_valid;
  logic [3:0]       map_drain_slot;
  logic [3:0][9:0]  map_drain_address;
  logic [3:0][14:0] map_drain_data;
  logic [1:0]       slot_hit;
  logic [1:0][12:0] slot_entry;
  logic [12:0]      slot_record;

  collector_map_buffer u_map_buffer (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .entry_valid       (entry_write),
    .entry_port        (s2_port),
    .entry_itag        (s2_itag),
    .entry_data        (entry_write_data),
    .slot_valid        (park_valid),
    .slot_port         (s2_port),
    .slot_index        (park_slot),
    .slot_data         (slot_record),
    .entry_lookup_port (s1_port),
    .entry_lookup_itag (s1_itag),
    .entry_lookup_hit  (entry_buffered),
    .entry_lookup_data (entry_buffered_data),
    .slot_lookup_port  (candidate_port),
    .slot_lookup_index (candidate_slot),
    .slot_lookup_hit   (slot_hit),
    .slot_lookup_data  (slot_entry),
    .issue_valid       (map_write_valid),
    .issue_port        (map_write_port),
    .issue_itag        (map_write_itag),
    .drain_valid       (map_drain_valid),
    .drain_slot        (map_drain_slot),
    .drain_address     (map_drain_address),
    .drain_data        (map_drain_data),
    .almost_full       (map_buffer_full)
  );

  // ITAG map: four banks by ITAG bits, so that each port's ITAGs and park
  // slots spread over all banks. ITAG i of port p (and park slot i of port p)
  // lives in bank i[2:1] ^ p[1:0], word {p, i[4:3]}, half word i[0]. The port
  // bits in the bank keep the issue unit's writes, which draw ITAGs round
  // robin on every port alike, from staying in one bank.
  // Map read ports: primary lane, then replay lookup, then the timeout search
  always_comb begin
    timeout_map_read_grant = timeout_map_read_valid &&
                             !(s1_valid && (s1_map_bank == timeout_search_bank)) &&
                             !(replay_valid && (replay_map_bank == timeout_search_bank));
    for (int q = 0; q < 4; q++) begin
      map_rd_en[q]   = 1'b0;
      map_rd_addr[q] = {timeout_map_read_port, timeout_map_read_word[3:2]};
      if (s1_valid && (s1_map_bank == 2'(q))) begin
        map_rd_en[q]   = 1'b1;
        map_rd_addr[q] = {s1_port, s1_itag[4:3]};
      end else if (replay_valid && (replay_map_bank == 2'(q))) begin
        map_rd_en[q]   = 1'b1;
        map_rd_addr[q] = {replay_port, replay_slot[4:3]};
      end else if (timeout_map_read_grant && (timeout_search_bank == 2'(q))) begin
        map_rd_en[q]   = 1'b1;
      end
    end
  end

  // Map write ports: the issue unit first, then the bank's buffered update;
  // an entry takes bits 14:0 of its half word and a park slot bits 27:15
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      map_wr_en[q]   = map_drain_valid[q];
      map_wr_addr[q] = {map_drain_address[q][9:5], map_drain_address[q][4:3]};
      map_wr_data[q] = {2{4'd0, map_drain_data[q][12:0], map_drain_data[q]}};
      map_wr_mask[q] = 64'(map_drain_slot[q] ? 32'h0fff_8000 : 32'h0000_7fff) << (map_drain_address[q][0] ? 32 : 0);
      if (map_write_valid && (map_bank(map_write_port, map_write_itag) == 2'(q))) begin
        map_wr_en[q]   = 1'b1;
        map_wr_addr[q] = {map_write_port, map_write_itag[4:3]};
        map_wr_data[q] = {2{24'd0, map_write_tag}};
        map_wr_mask[q] = 64'(32'h0000_7fff) << (map_write_itag[0] ? 32 : 0);
      end
    end
  end

  // Timeout search data, from the bank granted in the last cycle
  logic [1:0] timeout_map_bank;

  always_ff @(posedge clk)
    timeout_map_bank <= timeout_search_bank;

  assign timeout_map_read_tags = {map_rd_data[timeout_map_bank][39:32], map_rd_data[timeout_map_bank][7:0]};

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_kind           <= s1_kind;
    s2_port           <= s1_port;
    s2_itag           <= s1_itag;
    s2_cc             <= ack_cc;
    s2_stamp          <= ack_stamp;
    s2_drained        <= s1_drained;
    s2_op_tag         <= timeout_op_tag;
    s2_op_count       <= timeout_op_count;
    s2_outstanding    <= s1_outstanding;
    s2_kill           <= s1_kill;
    s2_buffered       <= entry_buffered;
    s2_buffered_entry <= entry_buffered_data;
  end

  // Stage 2: check the ITAG entry, count, park or read the mask bank
  logic        entry_last_valid;
  logic [9:0]  entry_last_key;
  logic [14:0] entry_last_data;

  logic        replay_lookup_valid;
  logic [4:0]  replay_lookup_port;
  logic [4:0]  replay_lookup_itag;
  logic [2:0][4:0] hold_port;
  logic [2:0][4:0] hold_itag;
  logic [2:0][7:0] hold_tag;
  logic [1:0]      hold_count;

  logic [9:0]  s2_key;
  logic [14:0] s2_map_half;
  logic [1:0]  s2_map_bank;
  logic [14:0] s2_entry;
  logic        s2_entry_parked;
  logic [7:0]  s2_entry_tag;
  logic [2:0]  s2_entry_expected;
  logic [2:0]  s2_entry_received;
  logic [2:0]  s2_expected;
  logic [3:0]  s2_expected_count;
  logic [3:0]  s2_received_next;
  logic        s2_last;
  logic        s2_kill_now;
  logic        s2_parked_itag;
  logic        s2_live;
  logic        s2_itag_ok;
  logic        s2_tag_match;
  logic        s2_ack;
  logic        s2_ack_merge;
  logic        s2_ack_park;
  logic        s2_op_merge;
  logic        s2_op_parked;
  logic        s2_merge;
  logic [7:0]  s2_tag;
  logic [1:0]  s2_bank;
  logic        replay_read;
  logic        s2_mask_read;
  logic [1:0]  replay_bank;
  logic [1:0]  timeout_mask_bank;

  assign s2_key      = {s2_port, s2_itag};
  assign s2_map_bank = map_bank(s2_port, s2_itag);
  assign s2_map_half = s2_itag[0] ? map_rd_data[s2_map_bank][46:32] : map_rd_data[s2_map_bank][14:0];

  // Newest entry: last cycle's count, then the buffer, then the map
  always_comb begin
    if (entry_last_valid && (entry_last_key == s2_key))
      s2_entry = entry_last_data;
    else if (s2_buffered)
      s2_entry = s2_buffered_entry;
    else
      s2_entry = s2_map_half;
  end

  assign s2_entry_tag      = s2_entry[7:0];
  assign s2_entry_expected = s2_entry[10:8];
  assign s2_entry_received = s2_entry[13:11];
  assign s2_entry_parked   = s2_entry[14];

  assign s2_kill_now    = s2_kill ||
                          (s3_merge && (s3_kind != KIND_REISSUE) && ({s3_port, s3_itag} == s2_key)) ||
                          (replay_merge_valid && ({replay_merge_port, replay_merge_itag} == s2_key));
  assign s2_parked_itag = s2_entry_parked;
  assign s2_live        = s2_valid && s2_outstanding && !s2_kill_now;
  assign s2_itag_ok     = s2_live && !s2_parked_itag;
  assign s2_tag_match   = (s2_entry_tag == s2_op_tag);

  // The first acknowledgement sets the expected count, 0 meaning 8
  assign s2_expected       = (s2_entry_received == 3'd0) ? s2_cc : s2_entry_expected;
  assign s2_expected_count = (s2_expected == 3'd0) ? 4'd8 : {1'b0, s2_expected};
  assign s2_received_next  = {1'b0, s2_entry_received} + 4'd1;
  assign s2_last           = (s2_received_next == s2_expected_count);

  // Acknowledgements: count, merge when drained, park when not
  assign s2_ack            = s2_valid && (s2_kind == KIND_ACK);
  assign count_write       = s2_ack && s2_itag_ok && !s2_last;
  assign s2_ack_merge      = s2_ack && s2_itag_ok && s2_last && s2_drained;
  assign s2_ack_park       = s2_ack && s2_itag_ok && s2_last && !s2_drained;
  assign park_valid        = s2_ack_park;

  // Counts and parks are written back to the map entry, and a park also
  // records the ITAG and tag in the next slot of the port's queue
  assign slot_record      = {s2_entry_tag, s2_itag};
  assign entry_write      = count_write || park_valid;
  assign entry_write_data = park_valid ? {1'b1, s2_entry_received, s2_entry_expected, s2_entry_tag} :
                                         {1'b0, s2_received_next[2:0], s2_expected, s2_entry_tag};

  // Timeout operations: only a silent target is reissued, a parked one never dropped
  assign s2_op_merge  = s2_valid && s2_itag_ok && s2_tag_match &&
                        ((s2_kind == KIND_DROP) || ((s2_kind == KIND_REISSUE) && (s2_entry_received == 3'd0)));
  assign s2_op_parked = s2_valid && (s2_kind != KIND_ACK) && s2_live && s2_parked_itag && s2_tag_match;

  // Mask bank reads: primary lane, then the replay lane, then the timeout unit.
  // Every valid operation that may merge reads its tag's word, whether it
  // merges or not, so that the merge decision never reaches a bank enable in
  // the same cycle; an acknowledgement whose port has not drained (registered
  // at stage 1) can only count or park, and reads nothing.
  assign s2_merge    = s2_ack_merge || s2_op_merge;
  assign s2_tag      = (s2_kind == KIND_ACK) ? s2_entry_tag : s2_op_tag;
  assign s2_bank     = s2_tag[1:0];
  assign replay_bank = hold_tag[0][1:0];
  assign s2_mask_read = s2_valid && ((s2_kind != KIND_ACK) || s2_drained);
  assign replay_read = (hold_count != 2'd0) && !cpl_stop && !timeout_urgent && !(s2_mask_read && (s2_bank == replay_bank));
  assign timeout_mask_bank       = timeout_mask_read_tag[1:0];
  assign timeout_mask_read_grant = timeout_mask_read_valid &&
                                   !(s2_mask_read && (s2_bank == timeout_mask_bank)) &&
                                   !(replay_read && (replay_bank == timeout_mask_bank));

  // Age rule: the replay candidate, the replay hold queue and the timeout
  // unit's reads lose their bank to stage 1 or 2 at most four cycles in a row
  logic       starve_refused;
  logic [1:0] starve_count;

  assign starve_refused = (replay_candidate[0] && replay_enable && !replay_valid) ||
                          ((hold_count != 2'd0) && !replay_read) ||
                          (timeout_map_read_valid && !timeout_map_read_grant) ||
                          (timeout_mask_read_valid && !timeout_mask_read_grant);

  // Timeout steps: operation, mask read and write, map search read. An
  // operation waiting for the issue unit or for cpl_stop does not count.
  logic       timeout_refused;
  logic [1:0] timeout_wait;

  assign timeout_refused = (timeout_op_valid && !timeout_op_accept && !cpl_stop && (timeout_op_drop || reissue_ready)) ||
                           (timeout_mask_write_valid && !timeout_mask_write_grant) ||
                           (timeout_mask_read_valid && !timeout_mask_read_grant) ||
                           (timeout_map_read_valid && !timeout_map_read_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      timeout_wait   <= 2'd0;
      timeout_urgent <= 1'b0;
    end else begin
      timeout_urgent <= timeout_refused && (timeout_urgent || (timeout_wait == 2'd3));
      if (!timeout_refused)
        timeout_wait <= 2'd0;
      else if (timeout_wait != 2'd3)
        timeout_wait <= timeout_wait + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      starve_count <= 2'd0;
      starve_yield <= 1'b0;
    end else begin
      starve_yield <= starve_refused && !starve_yield && (starve_count == 2'd3);
      if (!starve_refused || starve_yield)
        starve_count <= 2'd0;
      else
        starve_count <= starve_count + 2'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mask_rd_en[b]   = 1'b0;
      mask_rd_addr[b] = timeout_mask_read_tag[7:2];
      if (s2_mask_read && (s2_bank == 2'(b))) begin
        mask_rd_en[b]   = 1'b1;
        mask_rd_addr[b] = s2_tag[7:2];
      end else if (replay_read && (replay_bank == 2'(b))) begin
        mask_rd_en[b]   = 1'b1;
        mask_rd_addr[b] = hold_tag[0][7:2];
      end else if (timeout_mask_read_grant && (timeout_mask_bank == 2'(b))) begin
        mask_rd_en[b]   = 1'b1;
      end
    end
  end

  // Timeout mask data, from the bank granted in the last cycle
  logic [1:0] timeout_mask_data_bank;

  always_ff @(posedge clk)
    timeout_mask_data_bank <= timeout_mask_bank;

  assign timeout_mask_read_pending  = mask_rd_data[timeout_mask_data_bank][31:0];
  assign timeout_mask_read_interval = mask_rd_data[timeout_mask_data_bank][56:54];

  // Initial word of a new tag, written in the next cycle ahead of every other writer
  logic        init_write;
  logic [7:0]  init_write_tag;
  logic [53:0] init_write_word;

  always_ff @(posedge clk) begin
    if (rst)
      init_write <= 1'b0;
    else
      init_write <= init_valid;
  end

  always_ff @(posedge clk) begin
    init_write_tag  <= init_tag;
    init_write_word <= {1'b0, init_host_itag, init_requester_id, init_mask};
  end

  // Merge writes that lose their bank to an initial word wait here
  logic [1:0]       held_valid;
  logic [1:0]       held_bound;
  logic [1:0][7:0]  held_tag;
  logic [1:0][4:0]  held_port;
  logic [1:0]       held_retry;
  logic [1:0]       held_timed_out;
  logic [1:0][1:0]  held_count;
  logic [1:0][7:0]  held_lookup_tag;
  logic [1:0][4:0]  held_lookup_port;
  logic [1:0][31:0] held_clear;
  logic [1:0]       held_lookup_timed_out;
  logic [1:0]       held_lookup_retry;
  logic [3:0]       mask_busy;
  logic [3:0]       retry_busy;
  logic             held_drain_valid;
  logic [7:0]       held_drain_tag;
  logic [4:0]       held_drain_port;
  logic             held_drain_retry;
  logic             held_drain_timed_out;
  logic [1:0]       held_drain_count;

  assign held_lookup_tag[0]  = s2_tag;
  assign held_lookup_port[0] = s2_port;
  assign held_lookup_tag[1]  = hold_tag[0];
  assign held_lookup_port[1] = hold_port[0];

  collector_pending u_pending (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .hold_valid       (held_valid),
    .hold_tag         (held_tag),
    .hold_port        (held_port),
    .hold_retry       (held_retry),
    .hold_timed_out   (held_timed_out),
    .hold_count       (held_count),
    .hold_bound       (held_bound),
    .init_valid       (init_write),
    .init_tag         (init_write_tag),
    .lookup_tag       (held_lookup_tag),
    .lookup_port      (held_lookup_port),
    .lookup_clear     (held_clear),
    .lookup_timed_out (held_lookup_timed_out),
    .lookup_retry     (held_lookup_retry),
    .mask_busy        (mask_busy),
    .retry_busy       (retry_busy),
    .drain_valid      (held_drain_valid),
    .drain_tag        (held_drain_tag),
    .drain_port       (held_drain_port),
    .drain_retry      (held_drain_retry),
    .drain_timed_out  (held_drain_timed_out),
    .drain_count      (held_drain_count),
    .room             (pending_room)
  );

  // Remember this cycle's entry update for the next operation
  always_ff @(posedge clk) begin
    if (rst)
      entry_last_valid <= 1'b0;
    else
      entry_last_valid <= entry_write;
  end

  always_ff @(posedge clk) begin
    entry_last_key  <= s2_key;
    entry_last_data <= entry_write_data;
  end

  // Replay lookup: the slot at the head of the port's queue holds the ITAG and tag
  logic [7:0]  replay_lookup_tag;
  logic        replay_lookup_half;
  logic [1:0]  replay_lookup_bank;
  logic        replay_lookup_hit;
  logic [12:0] replay_lookup_entry;
  logic [12:0] replay_slot_data;
  logic        hold_push;
  logic        hold_pop;

  assign replay_enable      = !cpl_stop && !timeout_urgent && ((2'(replay_lookup_valid) + hold_count) <= 2'd2);
  assign replay_slot_data   = replay_lookup_hit ? replay_lookup_entry :
                              (replay_lookup_half ? map_rd_data[replay_lookup_bank][59:47] :
                                                       map_rd_data[replay_lookup_bank][27:15]);
  assign replay_lookup_itag = replay_slot_data[4:0];
  assign replay_lookup_tag  = replay_slot_data[12:5];
  assign hold_push          = replay_lookup_valid;
  assign hold_pop           = replay_read;

  always_ff @(posedge clk) begin
    if (rst)
      replay_lookup_valid <= 1'b0;
    else
      replay_lookup_valid <= replay_valid;
  end

  always_ff @(posedge clk) begin
    replay_lookup_port  <= replay_port;
    replay_lookup_half  <= replay_slot[0];
    replay_lookup_bank  <= replay_map_bank;
    replay_lookup_hit   <= replay_fire[0] ? slot_hit[0] : slot_hit[1];
    replay_lookup_entry <= replay_fire[0] ? slot_entry[0] : slot_entry[1];
  end

  // Hold queue of looked-up replays, waiting for a free mask bank
  logic [1:0] hold_kept;

  assign hold_kept = hold_count - 2'(hold_pop);

  always_ff @(posedge clk) begin
    if (rst)
      hold_count <= 2'd0;
    else
      hold_count <= hold_kept + 2'(hold_push);
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 3; h++) begin
      if (hold_push && (2'(h) == hold_kept)) begin
        hold_port[h] <= replay_lookup_port;
        hold_itag[h] <= replay_lookup_itag;
        hold_tag[h]  <= replay_lookup_tag;
      end else if (hold_pop && (h < 2)) begin
        hold_port[h] <= hold_port[(h < 2) ? h + 1 : 2];
        hold_itag[h] <= hold_itag[(h < 2) ? h + 1 : 2];
        hold_tag[h]  <= hold_tag[(h < 2) ? h + 1 : 2];
      end
    end
  end

  // Stage 3 registers of both lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid           <= 1'b0;
      s3_merge           <= 1'b0;
      replay_merge_valid <= 1'b0;
    end else begin
      s3_valid           <= s2_valid;
      s3_merge           <= s2_merge;
      replay_merge_valid <= replay_read;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind                 <= s2_kind;
    s3_port                 <= s2_port;
    s3_itag                 <= s2_itag;
    s3_tag                  <= s2_tag;
    s3_count                <= s2_op_count;
    s3_ack_dropped          <= s2_ack && !s2_itag_ok;
    s3_parked               <= s2_op_parked;
    s3_forward0             <= s3_merge && (s3_tag == s2_tag);
    s3_forward1             <= replay_merge_valid && (replay_merge_tag == s2_tag);
    s3_held_clear           <= held_clear[0];
    s3_held_timed_out       <= held_lookup_timed_out[0];
    s3_held_retry           <= held_lookup_retry[0];
    replay_merge_port       <= hold_port[0];
    replay_merge_itag       <= hold_itag[0];
    replay_merge_tag        <= hold_tag[0];
    replay_merge_forward0   <= s3_merge && (s3_tag == hold_tag[0]);
    replay_merge_forward1   <= replay_merge_valid && (replay_merge_tag == hold_tag[0]);
    replay_merge_held_clear       <= held_clear[1];
    replay_merge_held_timed_out   <= held_lookup_timed_out[1];
    replay_merge_held_retry       <= held_lookup_retry[1];
  end

  // Stage 3: merge into the mask word and detect the finished tag

  // Effects of last cycle's merges, for words read before they were written
  logic        effect0_clear;
  logic [4:0]  effect0_port;
  logic        effect0_timed_out;
  logic        effect0_reissue;
  logic        effect1_clear;
  logic [4:0]  effect1_port;

  // Primary lane
  logic [53:0] s3_word;
  logic [63:0] s3_retry_word;
  logic [31:0] s3_clear_forward;
  logic [31:0] s3_pending;
  logic [31:0] s3_remaining;
  logic        s3_timed_out;
  logic        s3_bit;
  logic [1:0]  s3_retry_field;
  logic        s3_reissued;
  logic        s3_answer;
  logic        s3_drop;
  logic        s3_reissue;
  logic        s3_turned_back;
  logic        s3_done;

  assign s3_word          = mask_rd_data[s3_tag[1:0]][53:0];
  assign s3_retry_word    = retry_rd_data[s3_tag[1:0]];
  assign s3_clear_forward = ((s3_forward0 && effect0_clear) ? (32'd1 << effect0_port) : 32'd0) |
                            ((s3_forward1 && effect1_clear) ? (32'd1 << effect1_port) : 32'd0) |
                            s3_held_clear;
  assign s3_pending       = s3_word[31:0] & ~s3_clear_forward;
  assign s3_timed_out     = s3_word[53] || (s3_forward0 && effect0_timed_out) || s3_held_timed_out;
  assign s3_bit           = s3_pending[s3_port];
  assign s3_remaining     = s3_pending & ~(32'd1 << s3_port);
  assign s3_retry_field   = s3_retry_word[2 * s3_port +: 2];
  assign s3_reissued      = (s3_retry_field != 2'd0) || s3_held_retry ||
                            (s3_forward0 && effect0_reissue && (effect0_port == s3_port));
  assign s3_answer        = s3_merge && (s3_kind == KIND_ACK) && s3_bit;
  // A reissue or drop that would take a new quarantine slot waits for room;
  // a target that already holds its slot always goes on
  assign s3_turned_back   = s3_merge && (s3_kind != KIND_ACK) && s3_bit && !s3_reissued && !quarantine_room;
  assign s3_drop          = s3_merge && (s3_kind == KIND_DROP) && s3_bit && !s3_turned_back;
  assign s3_reissue       = s3_merge && (s3_kind == KIND_REISSUE) && s3_bit && !s3_turned_back;
  assign s3_done          = (s3_answer || s3_drop) && (s3_remaining == 32'd0);

  // Replay lane
  logic [53:0] replay_word;
  logic [63:0] replay_retry_word;
  logic [31:0] replay_clear_forward;
  logic [31:0] replay_pending;
  logic [31:0] replay_remaining;
  logic        replay_timed_out;
  logic        replay_bit;
  logic [1:0]  replay_retry_field;
  logic        replay_reissued;
  logic        replay_answer;
  logic        replay_done;

  assign replay_word          = mask_rd_data[replay_merge_tag[1:0]][53:0];
  assign replay_retry_word    = retry_rd_data[replay_merge_tag[1:0]];
  assign replay_clear_forward = ((replay_merge_forward0 && effect0_clear) ? (32'd1 << effect0_port) : 32'd0) |
                                ((replay_merge_forward1 && effect1_clear) ? (32'd1 << effect1_port) : 32'd0) |
                                replay_merge_held_clear;
  assign replay_pending       = replay_word[31:0] & ~replay_clear_forward;
  assign replay_timed_out     = replay_word[53] || (replay_merge_forward0 && effect0_timed_out) || replay_merge_held_timed_out;
  assign replay_bit           = replay_pending[replay_merge_port];
  assign replay_remaining     = replay_pending & ~(32'd1 << replay_merge_port);
  assign replay_retry_field   = replay_retry_word[2 * replay_merge_port +: 2];
  assign replay_reissued      = (replay_retry_field != 2'd0) || replay_merge_held_retry ||
                                (replay_merge_forward0 && effect0_reissue && (effect0_port == replay_merge_port));
  assign replay_answer        = replay_merge_valid && replay_bit;
  assign replay_done          = replay_answer && (replay_remaining == 32'd0);

  always_ff @(posedge clk) begin
    effect0_clear     <= (s3_merge && (s3_kind == KIND_ACK)) || s3_drop;
    effect0_port      <= s3_port;
    effect0_timed_out <= s3_drop;
    effect0_reissue   <= s3_reissue;
    effect1_clear     <= replay_merge_valid;
    effect1_port      <= replay_merge_port;
  end

  // Mask and retry bank writes: the initial word, then the merges, then held
  // merge writes, then the timeout unit; a merge that meets the initial word
  // in its bank is held
  logic       lane0_mask;
  logic [1:0] lane0_bank;
  logic [1:0] lane1_bank;
  logic [1:0] init_bank;

  assign lane0_mask  = s3_merge && (s3_kind == KIND_ACK);
  assign lane0_bank  = s3_tag[1:0];
  assign lane1_bank  = replay_merge_tag[1:0];
  assign init_bank   = init_write_tag[1:0];

  // Reissues and drops write through the held writes, one cycle late,
  // because whether they act depends on the words read in this cycle
  assign held_valid[0]     = (lane0_mask && init_write && (init_bank == lane0_bank)) || s3_reissue || s3_drop;
  assign held_tag[0]       = s3_tag;
  assign held_port[0]      = s3_port;
  assign held_retry[0]     = (s3_kind == KIND_REISSUE);
  assign held_timed_out[0] = s3_drop;
  assign held_count[0]     = s3_count;
  assign held_valid[1]     = replay_merge_valid && init_write && (init_bank == lane1_bank);
  assign held_bound[0]     = s3_merge && ((s3_kind != KIND_ACK) || (init_write && (init_bank == lane0_bank)));
  assign held_bound[1]     = held_valid[1];
  assign held_tag[1]       = replay_merge_tag;
  assign held_port[1]      = replay_merge_port;
  assign held_retry[1]     = 1'b0;
  assign held_timed_out[1] = 1'b0;
  assign held_count[1]     = 2'd0;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      mask_busy[b]  = (init_write && (init_bank == 2'(b))) ||
                      (lane0_mask && (lane0_bank == 2'(b))) ||
                      (replay_merge_valid && (lane1_bank == 2'(b)));
      retry_busy[b] = init_write && (init_bank == 2'(b));
    end
  end

  always_comb begin
    timeout_mask_write_grant = 1'b0;
    for (int b = 0; b < 4; b++) begin
      mask_wr_en[b]    = 1'b0;
      mask_wr_addr[b]  = timeout_mask_write_tag[7:2];
      mask_wr_data[b]  = {7'd0, timeout_mask_write_interval, 54'd0};
      mask_wr_mask[b]  = {7'd0, 3'b111, 54'd0};
      retry_wr_en[b]   = 1'b0;
      retry_wr_addr[b] = held_drain_tag[7:2];
      retry_wr_data[b] = {32{held_drain_count}};
      retry_wr_mask[b] = 64'd3 << (2 * held_drain_port);
      if (init_write && (init_bank == 2'(b))) begin
        mask_wr_en[b]    = 1'b1;
        mask_wr_addr[b]  = init_write_tag[7:2];
        mask_wr_data[b]  = {10'd0, init_write_word};
        mask_wr_mask[b]  = {64{1'b1}};
        retry_wr_en[b]   = 1'b1;
        retry_wr_addr[b] = init_write_tag[7:2];
        retry_wr_data[b] = 64'd0;
        retry_wr_mask[b] = {64{1'b1}};
      end else begin
        if (held_drain_valid && held_drain_retry && (held_drain_tag[1:0] == 2'(b))) begin
          retry_wr_en[b] = 1'b1;
        end
        if (lane0_mask && (lane0_bank == 2'(b))) begin
          mask_wr_en[b]   = 1'b1;
          mask_wr_addr[b] = s3_tag[7:2];
          mask_wr_data[b] = 64'd0;
          mask_wr_mask[b] = 64'd1 << s3_port;
        end else if (replay_merge_valid && (lane1_bank == 2'(b))) begin
          mask_wr_en[b]   = 1'b1;
          mask_wr_addr[b] = replay_merge_tag[7:2];
          mask_wr_data[b] = 64'd0;
          mask_wr_mask[b] = 64'd1 << replay_merge_port;
        end else if (held_drain_valid && !held_drain_retry && (held_drain_tag[1:0] == 2'(b))) begin
          mask_wr_en[b]   = 1'b1;
          mask_wr_addr[b] = held_drain_tag[7:2];
          mask_wr_data[b] = 64'd1 << 53;
          mask_wr_mask[b] = (64'd1 << held_drain_port) | (64'(held_drain_timed_out) << 53);
        end else if (timeout_mask_write_valid && (timeout_mask_write_tag[1:0] == 2'(b))) begin
          mask_wr_en[b]            = 1'b1;
          timeout_mask_write_grant = 1'b1;
        end
      end
    end
  end

  // Registered results
  always_ff @(posedge clk) begin
    if (rst) begin
      release0_valid        <= 1'b0;
      release1_valid        <= 1'b0;
      reissue_valid         <= 1'b0;
      done0_valid           <= 1'b0;
      done1_valid           <= 1'b0;
      timeout_result_valid  <= 1'b0;
      timeout_result_retry  <= 1'b0;
      quarantine_reserve    <= 1'b0;
      event_ack             <= 1'b0;
      event_ack_dropped     <= 1'b0;
    end else begin
      release0_valid        <= s3_answer || s3_drop;
      release1_valid        <= replay_answer;
      reissue_valid         <= s3_reissue;
      done0_valid           <= s3_done;
      done1_valid           <= replay_done;
      timeout_result_valid  <= s3_valid && (s3_kind != KIND_ACK);
      timeout_result_retry  <= s3_turned_back;
      quarantine_reserve    <= (s3_reissue || s3_drop) && !s3_reissued;
      event_ack             <= ack_take;
      event_ack_dropped     <= s3_valid && (s3_kind == KIND_ACK) && (s3_ack_dropped || (s3_merge && !s3_bit));
    end
  end

  always_ff @(posedge clk) begin
    release0_port         <= s3_port;
    release0_itag         <= s3_itag;
    release0_quarantine   <= s3_drop || s3_reissued;
    release1_port         <= replay_merge_port;
    release1_itag         <= replay_merge_itag;
    release1_quarantine   <= replay_reissued;
    reissue_tag           <= s3_tag;
    reissue_port          <= s3_port;
    reissue_itag          <= s3_itag;
    done0_tag             <= s3_tag;
    done0_requester_id    <= s3_word[47:32];
    done0_host_itag       <= s3_word[52:48];
    done0_timed_out       <= s3_timed_out || s3_drop;
    done1_tag             <= replay_merge_tag;
    done1_requester_id    <= replay_word[47:32];
    done1_host_itag       <= replay_word[52:48];
    done1_timed_out       <= replay_timed_out;
    timeout_result_effect <= s3_drop || s3_reissue;
    timeout_result_parked <= s3_parked;
  end

  // Memories
  inv_sram_rf128x64 u_itag_map0 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (map_rd_en[0]), .rd_addr (map_rd_addr[0]), .rd_data (map_rd_data[0]),
    .wr_en (map_wr_en[0]), .wr_addr (map_wr_addr[0]), .wr_data (map_wr_data[0]), .wr_mask (map_wr_mask[0])
  );

  inv_sram_rf128x64 u_itag_map1 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (map_rd_en[1]), .rd_addr (map_rd_addr[1]), .rd_data (map_rd_data[1]),
    .wr_en (map_wr_en[1]), .wr_addr (map_wr_addr[1]), .wr_data (map_wr_data[1]), .wr_mask (map_wr_mask[1])
  );

  inv_sram_rf128x64 u_itag_map2 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (map_rd_en[2]), .rd_addr (map_rd_addr[2]), .rd_data (map_rd_data[2]),
    .wr_en (map_wr_en[2]), .wr_addr (map_wr_addr[2]), .wr_data (map_wr_data[2]), .wr_mask (map_wr_mask[2])
  );

  inv_sram_rf128x64 u_itag_map3 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (map_rd_en[3]), .rd_addr (map_rd_addr[3]), .rd_data (map_rd_data[3]),
    .wr_en (map_wr_en[3]), .wr_addr (map_wr_addr[3]), .wr_data (map_wr_data[3]), .wr_mask (map_wr_mask[3])
  );

  inv_sram_rf64x64 u_mask_bank0 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (mask_rd_en[0]), .rd_addr (mask_rd_addr[0]), .rd_data (mask_rd_data[0]),
    .wr_en (mask_wr_en[0]), .wr_addr (mask_wr_addr[0]), .wr_data (mask_wr_data[0]), .wr_mask (mask_wr_mask[0])
  );

  inv_sram_rf64x64 u_mask_bank1 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (mask_rd_en[1]), .rd_addr (mask_rd_addr[1]), .rd_data (mask_rd_data[1]),
    .wr_en (mask_wr_en[1]), .wr_addr (mask_wr_addr[1]), .wr_data (mask_wr_data[1]), .wr_mask (mask_wr_mask[1])
  );

  inv_sram_rf64x64 u_mask_bank2 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (mask_rd_en[2]), .rd_addr (mask_rd_addr[2]), .rd_data (mask_rd_data[2]),
    .wr_en (mask_wr_en[2]), .wr_addr (mask_wr_addr[2]), .wr_data (mask_wr_data[2]), .wr_mask (mask_wr_mask[2])
  );

  inv_sram_rf64x64 u_mask_bank3 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (mask_rd_en[3]), .rd_addr (mask_rd_addr[3]), .rd_data (mask_rd_data[3]),
    .wr_en (mask_wr_en[3]), .wr_addr (mask_wr_addr[3]), .wr_data (mask_wr_data[3]), .wr_mask (mask_wr_mask[3])
  );

  // Retry banks are read beside the mask banks, at the same word
  inv_sram_rf64x64 u_retry_bank0 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (mask_rd_en[0]), .rd_addr (mask_rd_addr[0]), .rd_data (retry_rd_data[0]),
    .wr_en (retry_wr_en[0]), .wr_addr (retry_wr_addr[0]), .wr_data (retry_wr_data[0]), .wr_mask (retry_wr_mask[0])
  );

  inv_sram_rf64x64 u_retry_bank1 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (mask_rd_en[1]), .rd_addr (mask_rd_addr[1]), .rd_data (retry_rd_data[1]),
    .wr_en (retry_wr_en[1]), .wr_addr (retry_wr_addr[1]), .wr_data (retry_wr_data[1]), .wr_mask (retry_wr_mask[1])
  );

  inv_sram_rf64x64 u_retry_bank2 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (mask_rd_en[2]), .rd_addr (mask_rd_addr[2]), .rd_data (retry_rd_data[2]),
    .wr_en (retry_wr_en[2]), .wr_addr (retry_wr_addr[2]), .wr_data (retry_wr_data[2]), .wr_mask (retry_wr_mask[2])
  );

  inv_sram_rf64x64 u_retry_bank3 (
    .clk (clk), .scan_en (scan_en),
    .rd_en (mask_rd_en[3]), .rd_addr (mask_rd_addr[3]), .rd_data (retry_rd_data[3]),
    .wr_en (retry_wr_en[3]), .wr_addr (retry_wr_addr[3]), .wr_data (retry_wr_data[3]), .wr_mask (retry_wr_mask[3])
  );

`ifndef SYNTHESIS
  // Simulation checks. They start once reset has acted, since the state
  // may start at any value and the reset comes through a synchronizer.
  logic reset_seen;

  initial
    reset_seen = 1'b0;

  always @(posedge clk)
    if (rst)
      reset_seen <= 1'b1;

  // Loop invariants
  // A parked ITAG is answered only by its replay
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(replay_merge_valid) || (replay_bit));

  // The two lanes never share a mask bank
  assert property (@(posedge clk) disable iff (rst || !reset_seen) !(s2_merge && replay_read) || (s2_bank != replay_bank));
`endif

endmodule
