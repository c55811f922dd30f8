// Formal harness for the timeline's 48-bit time sums and apply-now flag.
module timeline_formal
  import dds_pkg::*;
#(
  parameter logic [47:0] START_NOW = '0,      // nonzero: start at this now instead of reset
  parameter logic [47:0] LATENESS = '0        // with START_NOW, the lateness of every tracked commit
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush_n,
  input  logic         ring_filled,           // the ring holds an entry that the timeline may fetch
  input  logic [95:0]  fetch_data,
  input  logic [21:0]  lead,
  input  logic         smp_sync,
  input  logic [3:0]   chan_afull,
  input  logic [3:0]   chan_idle,
  input  logic         pick                   // track the event fetched in this cycle
);

  localparam int DEPTH = 6;
  localparam logic [47:0] APPLY_NOW_MARGIN = 48'd12;
  localparam logic [21:0] LEAD_RESET = 22'd1024;
  localparam bit WITNESS = START_NOW != '0;

  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  // RING READ SIDE
  // Read data follows a fetch by two clocks, as at the ring's SRAM and pin registers.
  logic         fetch_ready;
  logic         fetch_issue;
  logic         fetch_pending;
  logic         fetch_valid;
  logic         release_entry;
  logic [3:0]   upd_valid;
  logic [255:0] upd_word;
  logic         time_zero;
  logic [47:0]  now;
  logic [31:0]  dispatched;
  logic [15:0]  mismatch_count;
  logic [15:0]  stray_count;
  logic         all_idle;
  logic         restart_waiting;

  assign fetch_issue = fetch_ready & ring_filled;

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      fetch_pending <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_pending <= fetch_issue;
      fetch_valid <= fetch_pending;
    end
  end

  timeline #(.DEPTH(DEPTH)) u_timeline (
    .scan_en         (1'b0),
    .clk             (clk),
    .rst_n           (rst_n),
    .flush_n         (flush_n),
    .fetch_ready     (fetch_ready),
    .fetch_issue     (fetch_issue),
    .fetch_valid     (fetch_valid),
    .fetch_data      (fetch_data),
    .release_entry   (release_entry),
    .lead            (lead),
    .smp_sync        (smp_sync),
    .chan_afull      (chan_afull),
    .chan_idle       (chan_idle),
    .upd_valid       (upd_valid),
    .upd_word        (upd_word),
    .time_zero       (time_zero),
    .now             (now),
    .dispatched      (dispatched),
    .mismatch_count  (mismatch_count),
    .stray_count     (stray_count),
    .all_idle        (all_idle),
    .restart_waiting (restart_waiting)
  );

  // RESETS
  // The sample reset always comes with the flush, and the witnesses run without either.
  always_comb begin
    if (!rst_n) begin
      assume (!flush_n);
    end
    if (WITNESS) begin
      assume (rst_n && flush_n);
    end else if (init) begin
      assume (!rst_n);
    end
  end

  // TIME REFERENCE
  // now_lead holds the lead of two clocks back, or of one clock back in the first cycle
  // after a restart, and the sample copy's reset value in the first two after reset.
  logic [47:0] now_last;
  logic [21:0] lead_last;
  logic [21:0] lead_before;
  logic [21:0] lead_in_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_last <= '1;
      lead_last <= LEAD_RESET;
      lead_before <= LEAD_RESET;
    end else begin
      now_last <= now;
      lead_last <= lead;
      lead_before <= lead_last;
    end
  end

  assign lead_in_sum = time_zero ? lead_last : lead_before;

  // HELPER INVARIANTS OF THE TIME BASE
  logic [47:0] lead_next;
  logic [47:0] late_next;
  logic        base_ok;

  assign lead_next = {u_timeline.lead_low_ahead[24] ? u_timeline.high_plus_ahead : u_timeline.high_ahead,
                      u_timeline.lead_low_ahead[23:0]};
  assign late_next = {u_timeline.late_low_ahead[24] ? u_timeline.high_plus_ahead : u_timeline.high_ahead,
                      u_timeline.late_low_ahead[23:0]};
  assign base_ok = u_timeline.now_high_plus == u_timeline.now_high + 24'd1
                 && u_timeline.high_plus_ahead == u_timeline.high_ahead + 24'd1
                 && u_timeline.low_wrap == (u_timeline.now_low == 24'hFFFFFF)
                 && lead_next == now + 48'd1 + 48'(lead_last)
                 && late_next == now + 48'd1 + APPLY_NOW_MARGIN;

  // TIME SUMS
  logic sums_ok;

  assign sums_ok = u_timeline.now_lead == now + 48'(lead_in_sum)
                 && u_timeline.now_late == now + APPLY_NOW_MARGIN
                 && now == (time_zero ? 48'd0 : now_last + 48'd1);

  // HELPER INVARIANTS OF THE QUEUE
  // Every event between a fetch and its pop holds one reserved slot, so no write lands on a
  // live slot, and an armed restart is always at the head.
  logic [3:0] read_index;
  logic [3:0] write_index;
  logic [3:0] in_flight;
  logic       queue_ok;

  always_comb begin
    read_index = '0;
    write_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (u_timeline.read_select[i]) begin
        read_index = 4'(i);
      end
      if (u_timeline.write_select[i]) begin
        write_index = 4'(i);
      end
    end
  end

  assign in_flight = 4'(u_timeline.queue_count) + 4'(u_timeline.stage1_valid) + 4'(u_timeline.stage2_valid)
                   + 4'(fetch_pending) + 4'(fetch_valid);

  function automatic logic one_hot(input logic [DEPTH-1:0] bits);
    return bits != '0 && (bits & (bits - DEPTH'(1))) == '0;
  endfunction

  assign queue_ok = one_hot(u_timeline.read_select)
                  && one_hot(u_timeline.write_select)
                  && u_timeline.queue_count <= 3'(DEPTH)
                  && write_index == (read_index + 4'(u_timeline.queue_count)) % 4'(DEPTH)
                  && 4'(u_timeline.reserved) == in_flight
                  && in_flight <= 4'(DEPTH)
                  && (!fetch_ready || in_flight < 4'(DEPTH))
                  && (!u_timeline.armed || (u_timeline.head_valid && u_timeline.head_restart));

  // TRACKED EVENT
  // One event, picked at will, is followed from the ring to the dispatch register, with the
  // kind and bit 28 that the update-word table gives its opcode.
  typedef enum logic [1:0] {TRACK_NONE, TRACK_STAGE1, TRACK_STAGE2, TRACK_QUEUE} track_t;

  track_t           track_state;
  logic [47:0]      track_time;
  logic [1:0]       track_chan;
  logic [3:0]       track_kind;
  logic             track_restart;
  logic             track_bit28;
  logic [DEPTH-1:0] track_slot;
  logic             track_commit;
  logic [3:0]       event_opcode;
  logic [39:0]      event_arg;
  logic [3:0]       event_kind;
  logic             event_restart;
  logic             event_bit28;
  logic             track_head;
  logic             track_go;

  assign event_opcode = fetch_data[51:48];
  assign event_arg = {fetch_data[63:56], fetch_data[95:64]};
  assign track_commit = track_kind == UPD_COMMIT && !track_restart;
  assign track_head = track_state == TRACK_QUEUE && u_timeline.read_select == track_slot;
  assign track_go = track_head && u_timeline.go;

  always_comb begin
    event_kind = UPD_FREQ;
    event_restart = 1'b0;
    event_bit28 = 1'b0;
    case (event_opcode)
      OP_FREQ: begin
        event_kind = event_arg[32] ? UPD_FREQ_COH : UPD_FREQ;
        event_bit28 = event_arg[28];
      end
      OP_PHASE: begin
        event_kind = UPD_PHASE;
        event_bit28 = event_arg[28];
      end
      OP_OFFSET: event_kind = UPD_OFFSET;
      OP_AMP: event_kind = UPD_AMP;
      OP_ENV: begin
        event_kind = UPD_ENV;
        event_bit28 = event_arg[28];
      end
      OP_ENV_WRITE: event_kind = UPD_ENV_WRITE;
      OP_COMMIT: event_kind = UPD_COMMIT;
      default: event_restart = 1'b1;
    endcase
  end

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      track_state <= TRACK_NONE;
      track_time <= '0;
      track_chan <= '0;
      track_kind <= '0;
      track_restart <= 1'b0;
      track_bit28 <= 1'b0;
      track_slot <= '0;
    end else begin
      case (track_state)
        TRACK_NONE: begin
          if (fetch_valid && pick) begin
            track_state <= TRACK_STAGE1;
            track_time <= fetch_data[47:0];
            track_chan <= fetch_data[53:52];
            track_kind <= event_kind;
            track_restart <= event_restart;
            track_bit28 <= event_bit28;
          end
        end
        TRACK_STAGE1: track_state <= TRACK_STAGE2;
        TRACK_STAGE2: begin
          track_state <= TRACK_QUEUE;
          track_slot <= u_timeline.write_select;
        end
        default: begin
          if (track_head && u_timeline.pop) begin
            track_state <= TRACK_NONE;
          end
        end
      endcase
    end
  end

  // Where the tracked event stands, its fields equal the recorded ones.
  logic [47:0] slot_time;
  logic [1:0]  slot_chan;
  logic        slot_restart;
  logic [63:0] slot_word;
  logic [3:0]  slot_index;
  logic        track_ok;

  always_comb begin
    slot_time = '0;
    slot_chan = '0;
    slot_restart = 1'b0;
    slot_word = '0;
    slot_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (track_slot[i]) begin
        slot_time = u_timeline.queue_time[i];
        slot_chan = u_timeline.queue_chan[i];
        slot_restart = u_timeline.queue_restart[i];
        slot_word = u_timeline.queue_word[i];
        slot_index = 4'(i);
      end
    end
  end

  function automatic logic word_ok(input logic [63:0] word);
    return track_restart || (word[63:60] == track_kind && word[28] == track_bit28
                             && (!track_commit || word[23:0] == track_time[23:0]));
  endfunction

  always_comb begin
    track_ok = !(track_commit && track_bit28);
    case (track_state)
      TRACK_STAGE1: begin
        track_ok &= u_timeline.stage1_valid
                 && u_timeline.stage1_time == track_time
                 && u_timeline.stage1_chan == track_chan
                 && u_timeline.stage1_restart == track_restart
                 && word_ok(u_timeline.stage1_word);
      end
      TRACK_STAGE2: begin
        track_ok &= u_timeline.stage2_valid
                 && u_timeline.stage2_time == track_time
                 && u_timeline.stage2_chan == track_chan
                 && u_timeline.stage2_restart == track_restart
                 && word_ok(u_timeline.stage2_word);
      end
      TRACK_QUEUE: begin
        track_ok &= one_hot(track_slot)
                 && (slot_index + 4'(DEPTH) - read_index) % 4'(DEPTH) < 4'(u_timeline.queue_count)
                 && slot_time == track_time
                 && slot_chan == track_chan
                 && slot_restart == track_restart
                 && word_ok(slot_word);
      end
      default: ;
    endcase
  end

  // DISPATCH OF THE TRACKED EVENT
  // The word leaves the head in the cycle of go and shows at upd_word one clock later.
  logic        check_valid;
  logic [1:0]  check_chan;
  logic [3:0]  check_kind;
  logic        check_commit;
  logic        check_bit28;
  logic [23:0] check_time;
  logic [47:0] check_lateness;
  logic [63:0] seen_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_chan <= '0;
      check_kind <= '0;
      check_commit <= 1'b0;
      check_bit28 <= 1'b0;
      check_time <= '0;
      check_lateness <= '0;
    end else begin
      check_valid <= track_go;
      check_chan <= track_chan;
      check_kind <= track_kind;
      check_commit <= track_commit;
      check_bit28 <= track_commit ? track_time < now + APPLY_NOW_MARGIN : track_bit28;
      check_time <= track_time[23:0];
      check_lateness <= now - track_time;
    end
  end

  assign seen_word = upd_word[64*check_chan +: 64];

  // PROPERTIES
  // The witnesses check the dispatched word alone, since the proof from reset covers the rest.
  always_comb begin
    if (!WITNESS) begin
      time_base: assert (base_ok);
      time_sums: assert (sums_ok);
      queue_slots: assert (queue_ok);
      tracked_event: assert (track_ok);
      if (track_head && u_timeline.pop) begin
        restart_kept: assert (track_restart ? !u_timeline.go : u_timeline.go);
      end
      if (track_go) begin
        dispatch_due: assert (track_time <= now + 48'(lead_in_sum));
      end
    end
    if (check_valid) begin
      word_sent: assert (upd_valid[check_chan]);
      word_kind: assert (seen_word[63:60] == check_kind);
      apply_now: assert (seen_word[28] == check_bit28);
      if (check_commit) begin
        commit_time: assert (seen_word[23:0] == check_time);
      end
    end
  end

  // REACHED FROM RESET
  always_comb begin
    if (!WITNESS) begin
      late_commit: cover (check_valid && check_commit && seen_word[28]);
      timely_commit: cover (check_valid && check_commit && !seen_word[28]);
      stage_bit28: cover (check_valid && !check_commit && seen_word[28]);
      restart_done: cover (time_zero && lead_in_sum != LEAD_RESET);
    end
  end

  // WITNESSES FAR FROM TIME ZERO
  // The start state is any one that keeps the invariants above, with now at START_NOW.
  always_comb begin
    if (WITNESS) begin
      if (init) begin
        assume (base_ok && sums_ok && queue_ok && track_ok);
        assume (now == START_NOW);
        assume (track_state == TRACK_NONE && !check_valid);
      end
      if (track_go) begin
        assume (track_commit && now - track_time == LATENESS);
      end
      far_commit: cover (check_valid && check_commit && check_lateness == LATENESS && seen_word[28]);
    end
  end

endmodule
