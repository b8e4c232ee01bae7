// ============================================================================
// cxl_tracker.sv  --  request tracker, ordering and release
// ============================================================================

module cxl_tracker #(
    parameter int TRACKER_ENTRIES = 32
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         req_valid,
    output logic         req_ready,
    input  logic         req_write,
    input  logic [33:0]  req_line,
    input  logic [511:0] req_data,

    output logic         rsp_valid,
    output logic [1:0]   rsp_kind,
    output logic [511:0] rsp_data,
    input  logic         rsp_hold,

    output logic         rd_req_valid,
    input  logic         rd_req_ready,
    output logic [5:0]   rd_req_id,
    output logic [33:0]  rd_req_line,

    output logic         wr_req_valid,
    input  logic         wr_req_ready,
    output logic [5:0]   wr_req_id,
    output logic [33:0]  wr_req_line,
    output logic [511:0] wr_req_data,

    input  logic         rd_rsp_valid,
    output logic         rd_rsp_ready,
    input  logic [5:0]   rd_rsp_id,
    input  logic         rd_rsp_beat,
    input  logic         rd_rsp_error,
    input  logic [255:0] rd_rsp_data,

    input  logic         wr_rsp_valid,
    output logic         wr_rsp_ready,
    input  logic [5:0]   wr_rsp_id,
    input  logic         wr_rsp_error,

    input  logic         host_down,
    input  logic         cache_flush
);

    localparam int N  = TRACKER_ENTRIES;
    localparam int IW = $clog2(N);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------

    localparam logic [3:0] PH_WAIT        = 4'd0;
    localparam logic [3:0] PH_LOOKUP      = 4'd1;
    localparam logic [3:0] PH_PROBE       = 4'd2;
    localparam logic [3:0] PH_HIT         = 4'd3;
    localparam logic [3:0] PH_READ_HOST   = 4'd4;
    localparam logic [3:0] PH_FILL        = 4'd5;
    localparam logic [3:0] PH_FILLING     = 4'd6;
    localparam logic [3:0] PH_WRITE_ISSUE = 4'd7;
    localparam logic [3:0] PH_WRITING     = 4'd8;
    localparam logic [3:0] PH_WRITE_HOST  = 4'd9;
    localparam logic [3:0] PH_DONE        = 4'd10;
    localparam logic [3:0] PH_RELEASED    = 4'd11;

    localparam logic [1:0] SRC_NONE       = 2'd0;
    localparam logic [1:0] SRC_CACHE      = 2'd1;
    localparam logic [1:0] SRC_STORE      = 2'd2;

    localparam logic [1:0] ENG_IDLE       = 2'd0;
    localparam logic [1:0] ENG_TAG        = 2'd1;
    localparam logic [1:0] ENG_UPDATE     = 2'd2;
    localparam logic [1:0] ENG_HANDOFF    = 2'd3;

    typedef logic [IW-1:0] index_t;

    // ------------------------------------------------------------------------
    // Entry queries
    // ------------------------------------------------------------------------

    function automatic index_t step(input index_t index);
        index_t result;
        if (index == index_t'(N - 1)) begin
            result = '0;
        end else begin
            result = index + index_t'(1);
        end
        return result;
    endfunction

    function automatic index_t encode(input logic [N-1:0] onehot);
        index_t result;
        result = '0;
        for (int i = 0; i < N; i++) begin
            if (onehot[i]) begin
                result = result | index_t'(i);
            end
        end
        return result;
    endfunction

    function automatic index_t select(input logic [N-1:0] onehot, input logic [N-1:0][IW-1:0] values);
        index_t result;
        result = '0;
        for (int i = 0; i < N; i++) begin
            if (onehot[i]) begin
                result = result | values[i];
            end
        end
        return result;
    endfunction

    // Lowest set bit at or after base, else lowest overall, as a one-hot
    // vector. Each bit looks at all lower bits at once to keep the depth low.
    function automatic logic [N-1:0] oldest_first(input logic [N-1:0] candidates,
                                                  input index_t base);
        logic [N-1:0] upper;
        logic [N-1:0] pool;
        logic [N-1:0] earlier;
        logic [N-1:0] first;
        for (int i = 0; i < N; i++) begin
            upper[i] = candidates[i] & (index_t'(i) >= base);
        end
        pool = (|upper) ? upper : candidates;
        for (int i = 0; i < N; i++) begin
            earlier = '0;
            for (int j = 0; j < i; j++) begin
                earlier[j] = pool[j];
            end
            first[i] = pool[i] & ~(|earlier);
        end
        return first;
    endfunction

    // Entries at or after an index, as a mask
    function automatic logic [N-1:0] at_or_after(input index_t base);
        logic [N-1:0] mask;
        for (int i = 0; i < N; i++) begin
            mask[i] = index_t'(i) >= base;
        end
        return mask;
    endfunction

    // Same, as {found, index}
    function automatic logic [IW:0] oldest(input logic [N-1:0] candidates, input index_t base);
        return {|candidates, encode(oldest_first(candidates, base))};
    endfunction

    // ------------------------------------------------------------------------
    // Entry table
    // ------------------------------------------------------------------------

    logic [N-1:0]  entry_valid_q;
    logic [N-1:0]  entry_write_q;
    logic [33:0]   entry_line_q [N];
    logic [N-1:0]  entry_youngest_q;
    logic [3:0]    entry_phase_q [N];
    // Packed, so that synthesis keeps each bit's name: as unpacked arrays
    // these two were merged into memories of three 40-bit words, whose
    // register names no longer matched the RTL's bits.
    logic [N-1:0][IW-1:0] entry_prev_q;
    logic [N-1:0]  entry_prev_live_q;
    logic [N-1:0][IW-1:0] entry_older_write_q;
    logic [N-1:0]  entry_write_wait_q;
    logic [N-1:0]  entry_error_q;
    logic [N-1:0]  entry_root_q;
    logic [N-1:0]  entry_joined_q;
    index_t        entry_root_index_q [N];
    index_t        entry_last_join_q [N];
    logic [N-1:0]  entry_has_join_q;
    logic [N-1:0]  entry_way_q;
    logic [N-1:0]  entry_write_hit_q;
    logic [N-1:0]  entry_lost_q;

    logic          release_seen_q;
    index_t        release_seen_index_q;
    logic          write_end_seen_q;
    index_t        write_end_seen_index_q;

    // The entries a new request depends on are written one cycle after its
    // allocation, from the registered match. Until then they are read
    // through these views.
    logic          late_valid_q;
    index_t        late_index_q;
    logic [N-1:0]  late_hit_q;
    logic          late_write_q;
    index_t        late_prev;
    index_t        late_older_write;
    index_t        prev_view [N];
    index_t        older_write_view [N];
    logic [N-1:0][IW-1:0] older_write_table;

    for (genvar i = 0; i < N; i++) begin : g_older_write
        assign older_write_table[i] = entry_older_write_q[i];
    end

    assign late_prev        = encode(late_hit_q);
    assign late_older_write = late_write_q ? late_prev : select(late_hit_q, older_write_table);

    always_comb begin
        for (int i = 0; i < N; i++) begin
            if (late_valid_q && (late_index_q == index_t'(i))) begin
                prev_view[i]        = late_prev;
                older_write_view[i] = late_older_write;
            end else begin
                prev_view[i]        = entry_prev_q[i];
                older_write_view[i] = entry_older_write_q[i];
            end
        end
    end

    logic [N-1:0]  wait_vec;
    logic [N-1:0]  lookup_vec;
    logic [N-1:0]  engine_work_vec;
    logic [N-1:0]  released_vec;
    logic [N-1:0]  write_done_vec;
    logic [N-1:0]  hold_vec;
    logic [N-1:0]  lost_vec;
    logic [N-1:0]  write_wait_vec;

    always_comb begin
        for (int i = 0; i < N; i++) begin
            wait_vec[i]        = entry_valid_q[i] & (entry_phase_q[i] == PH_WAIT);
            lookup_vec[i]      = entry_valid_q[i] & (entry_phase_q[i] == PH_LOOKUP);
            engine_work_vec[i] = entry_valid_q[i] & ((entry_phase_q[i] == PH_FILL)
                                                   | (entry_phase_q[i] == PH_WRITE_ISSUE));
            released_vec[i]    = entry_phase_q[i] == PH_RELEASED;
            write_done_vec[i]  = entry_write_q[i] & ((entry_phase_q[i] == PH_DONE)
                                                   | (entry_phase_q[i] == PH_RELEASED));
            hold_vec[i]        = entry_valid_q[i] & ((entry_phase_q[i] == PH_HIT)
                                                   | ((entry_phase_q[i] == PH_WRITE_HOST)
                                                      & entry_write_hit_q[i]));
            lost_vec[i]        = entry_valid_q[i] & (entry_phase_q[i] == PH_WRITE_HOST)
                                 & entry_lost_q[i];
        end
    end

    // Wait ends reach the entries a cycle late, so a new request looks
    // through the one that is being applied now.
    always_comb begin
        for (int i = 0; i < N; i++) begin
            write_wait_vec[i] = entry_write_wait_q[i]
                              & ~(write_end_seen_q
                                  & (write_end_seen_index_q == older_write_view[i]));
        end
    end

    // ------------------------------------------------------------------------
    // Ring pointers
    // ------------------------------------------------------------------------

    index_t        tail_q;
    index_t        release_q;
    // at_or_after(release_q), kept as a register: the pick's age order then
    // starts at flops and not at a comparison with release_q (setup at SS in
    // run 18's sign-off report, u_tracker.release_q to pick_line_q)
    logic [N-1:0]  release_upper_q;

    // ------------------------------------------------------------------------
    // Request register
    // ------------------------------------------------------------------------

    logic          in_valid_q;
    logic          in_write_q;
    logic [33:0]   in_line_q;
    logic [511:0]  in_data_q;
    logic          tail_free_q;
    logic          in_load;

    // The tail entry is seen free one cycle late after it is freed, so the
    // stall comes from flops alone. This costs a cycle only when the ring is
    // full.
    assign req_ready = ~in_valid_q | tail_free_q;
    assign in_load   = req_valid & req_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
        end else if (in_load) begin
            in_valid_q <= 1'b1;
        end else if (tail_free_q) begin
            in_valid_q <= 1'b0;
        end
    end

    // The data load on ready alone, which keeps the late req_valid off the
    // enables of the wide registers; in_valid_q qualifies what they hold.
    always_ff @(posedge clk) begin
        if (req_ready) begin
            in_write_q <= req_write;
            in_line_q  <= req_line;
            in_data_q  <= req_data;
        end
    end

    // ------------------------------------------------------------------------
    // Host response registers
    // ------------------------------------------------------------------------

    logic          rd_in_valid_q;
    logic [5:0]    rd_in_id_q;
    logic          rd_in_beat_q;
    logic          rd_in_error_q;
    logic [255:0]  rd_in_data_q;
    logic          rd_in_taken;
    logic          rd_in_load;
    logic          wr_in_valid_q;
    logic [5:0]    wr_in_id_q;
    logic          wr_in_error_q;

    assign rd_rsp_ready = ~rd_in_valid_q | rd_in_taken;
    assign rd_in_load   = rd_rsp_valid & rd_rsp_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_in_valid_q <= 1'b0;
            wr_in_valid_q <= 1'b0;
        end else begin
            if (rd_in_load) begin
                rd_in_valid_q <= 1'b1;
            end else if (rd_in_taken) begin
                rd_in_valid_q <= 1'b0;
            end
            wr_in_valid_q <= wr_rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (rd_rsp_ready) begin
            rd_in_id_q    <= rd_rsp_id;
            rd_in_beat_q  <= rd_rsp_beat;
            rd_in_error_q <= rd_rsp_error;
            rd_in_data_q  <= rd_rsp_data;
        end
        if (wr_rsp_valid) begin
            wr_in_id_q    <= wr_rsp_id;
            wr_in_error_q <= wr_rsp_error;
        end
    end

    // A write response is always taken in the cycle it is registered
    assign wr_rsp_ready = 1'b1;

    // ------------------------------------------------------------------------
    // Forward declarations of cross-stage signals
    // ------------------------------------------------------------------------

    logic          alloc;
    logic          release_event;
    index_t        release_index;
    logic          write_end_valid;
    index_t        write_end_index;
    logic          write_end_error;
    logic          commit;
    logic          direct_go;

    // ------------------------------------------------------------------------
    // Match and allocate
    // ------------------------------------------------------------------------

    logic [N-1:0]  match;
    logic [N-1:0]  youngest_hit;
    logic          young_found;
    logic          young_write;
    logic          young_released;
    logic          young_write_done;
    logic          young_write_wait;
    logic          young_waiting;
    logic          new_wait_raw;
    logic          new_prev_live;
    logic [3:0]    new_phase;

    assign alloc = in_valid_q & tail_free_q;

    // The line compare is taken one cycle ahead, against the line that the
    // request register holds next, so that the match leaves a flop. Entry
    // lines change only at allocation: an entry allocated in that cycle is
    // compared with the request register's line, which it takes.
    logic [33:0]   next_line;
    logic          next_same_line;
    logic [N-1:0]  line_match_q;

    assign next_line      = req_ready ? req_line : in_line_q;
    assign next_same_line = in_line_q == next_line;

    always_ff @(posedge clk) begin
        for (int i = 0; i < N; i++) begin
            if (alloc & (tail_q == index_t'(i))) begin
                line_match_q[i] <= next_same_line;
            end
            else begin
                line_match_q[i] <= entry_line_q[i] == next_line;
            end
        end
    end

    always_comb begin
        for (int i = 0; i < N; i++) begin
            match[i] = entry_valid_q[i] & line_match_q[i];
        end
    end

`ifndef SYNTHESIS
    // The registered compare equals the direct one for every valid entry
    always_ff @(posedge clk) begin
        for (int i = 0; i < N; i++) begin
            if (rst_n && entry_valid_q[i]) begin
                assert (line_match_q[i] == (entry_line_q[i] == in_line_q))
                    else $error("tracker: registered line match of entry %0d differs", i);
            end
        end
    end
`endif

    assign youngest_hit     = match & entry_youngest_q;
    assign young_found      = |youngest_hit;
    assign young_write      = |(youngest_hit & entry_write_q);
    assign young_released   = |(youngest_hit & released_vec);
    assign young_write_done = |(youngest_hit & write_done_vec);
    assign young_write_wait = |(youngest_hit & write_wait_vec);
    assign young_waiting    = |(youngest_hit & wait_vec);

    // A read waits on the youngest older write of its line until that
    // write has ended. An older read that still waits names the same write.
    assign new_wait_raw    = young_found & (young_write ? ~young_write_done : young_write_wait);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            late_valid_q <= 1'b0;
        end else begin
            late_valid_q <= alloc;
        end
    end

    always_ff @(posedge clk) begin
        late_index_q <= tail_q;
        late_hit_q   <= youngest_hit;
        late_write_q <= young_write;
    end

    // A write waits on the youngest older entry of its line until it releases.
    // A release in this cycle reaches the new entry in the next one.
    assign new_prev_live   = young_found & ~young_released;

    // ------------------------------------------------------------------------
    // Pick register: repeated lookup or cache update, oldest first
    // ------------------------------------------------------------------------

    logic          pick_valid_q;
    logic          pick_engine_q;
    index_t        pick_index_q;
    logic [33:0]   pick_line_q;
    index_t        pick_prev_q;
    logic          pick_write_q;

    // ------------------------------------------------------------------------
    // Cache update engine state
    // ------------------------------------------------------------------------

    logic [1:0]    engine_state_q;
    logic          engine_fill_q;
    index_t        engine_index_q;
    logic [33:0]   engine_line_q;
    logic          engine_hit_q;
    logic          engine_way_q;
    logic [1:0]    engine_held_q;

    logic          fill_reserved;
    logic          data_reserved;
    logic          store_blocked;
    logic          engine_want;
    logic          engine_start;
    logic          engine_finish;
    logic          store_issue_ready;

    assign fill_reserved = engine_fill_q & ((engine_state_q == ENG_TAG)
                                          | (engine_state_q == ENG_UPDATE));
    assign data_reserved = engine_state_q == ENG_UPDATE;

    // A write holds the store read register until the host port takes it
    assign store_blocked = ~engine_fill_q & (engine_state_q != ENG_IDLE);

    assign engine_want   = pick_valid_q & pick_engine_q & (engine_state_q == ENG_IDLE);
    assign engine_start  = engine_want & store_issue_ready;
    assign engine_finish = ((engine_state_q == ENG_UPDATE)
                            & (engine_fill_q | host_down | wr_req_ready))
                         | ((engine_state_q == ENG_HANDOFF) & (host_down | wr_req_ready));

    // ------------------------------------------------------------------------
    // Tag port
    // ------------------------------------------------------------------------

    logic          pick_probe;
    logic          new_probe_ok;
    logic          new_probe;
    logic          new_read_probe;
    logic          probe_valid;
    logic [33:0]   probe_line;
    logic          probe_hit;
    logic          probe_way;

    // Fills own the tag port from their tag read to their tag write, so no
    // compare ever sees a set while its row is being replaced.
    assign pick_probe     = pick_valid_q & ~pick_engine_q & ~fill_reserved;
    assign new_probe_ok   = ~fill_reserved & ~engine_start & ~(|lookup_vec);
    assign new_probe      = alloc & ~in_write_q & new_probe_ok;

    // A read does not take its match-cycle lookup while the youngest older
    // entry of its line is in WAIT, even when that wait ends in this cycle
    // and so no longer holds the read. The read goes to LOOKUP instead, and
    // its lookup follows the older entry's, as lookups go oldest first.
    // Its tag read is then unused, as is a waiting read's.
    assign new_read_probe = new_probe & ~new_wait_raw & ~young_waiting;

    assign probe_valid    = engine_start | pick_probe | new_probe;
    assign probe_line     = (pick_probe | engine_start) ? pick_line_q : in_line_q;

    always_comb begin
        if (in_write_q) begin
            new_phase = new_prev_live ? PH_WAIT : PH_WRITE_ISSUE;
        end else if (new_wait_raw) begin
            new_phase = PH_WAIT;
        end else if (new_read_probe) begin
            new_phase = PH_PROBE;
        end else begin
            new_phase = PH_LOOKUP;
        end
    end

    // ------------------------------------------------------------------------
    // Release candidate
    // ------------------------------------------------------------------------

    logic          cand_valid_q;
    index_t        cand_index_q;
    logic [1:0]    cand_source_q;
    logic [7:0]    cand_set_q;
    logic          cand_way_q;
    index_t        cand_row_q;
    logic [1:0]    cand_kind_q;
    logic          cand_root_q;
    logic          cand_joined_q;

    logic          release_cache_go;
    logic          release_store_valid;
    logic          release_store_ready;
    logic          release_store_go;
    logic          release_none_go;

    assign release_cache_go    = cand_valid_q & (cand_source_q == SRC_CACHE)
                               & ~rsp_hold & ~data_reserved;
    assign release_store_valid = cand_valid_q & (cand_source_q == SRC_STORE)
                               & ~rsp_hold & ~store_blocked;
    assign release_store_go    = release_store_valid & release_store_ready;
    assign release_none_go     = cand_valid_q & (cand_source_q == SRC_NONE) & ~rsp_hold;
    assign commit              = release_cache_go | release_store_go | release_none_go;

    // ------------------------------------------------------------------------
    // Direct hit: nothing older unreleased
    // ------------------------------------------------------------------------

    logic          s1_valid_q;
    index_t        s1_index_q;
    logic [33:0]   s1_line_q;
    index_t        s1_prev_q;
    logic          s1_new_q;
    index_t        s1_prev;
    index_t        prev_root_index;
    logic [N-1:0][IW-1:0] root_index_table;

    for (genvar i = 0; i < N; i++) begin : g_root_index
        assign root_index_table[i] = entry_root_index_q[i];
    end
    logic          s1_direct_q;
    logic          nothing_older;
    logic          direct_cand;

    assign nothing_older = (release_q == tail_q)
                         | (s1_direct_q & (release_q == s1_index_q));
    assign direct_cand   = new_probe & nothing_older & ~rsp_hold & ~data_reserved;

    // ------------------------------------------------------------------------
    // Compare stage
    // ------------------------------------------------------------------------

    logic          rd_req_valid_q;
    index_t        rd_req_index_q;
    logic [33:0]   rd_req_line_q;

    logic          s1_root;
    logic          s1_prev_live;
    logic          prev_root;
    logic          prev_joined;
    index_t        join_root;
    logic          s1_hit;
    logic          s1_miss;
    logic          s1_join;
    logic          join_ok;
    logic [N-1:0]  join_here;
    logic          s1_error;
    logic          s1_issue;
    logic          read_issue_go;

    assign s1_root       = entry_root_q[s1_index_q];
    assign s1_prev_live  = entry_prev_live_q[s1_index_q]
                         & ~(release_seen_q & (release_seen_index_q == s1_prev));
    assign prev_root     = s1_new_q ? |(late_hit_q & entry_root_q) : entry_root_q[s1_prev_q];
    assign prev_joined   = s1_new_q ? |(late_hit_q & entry_joined_q) : entry_joined_q[s1_prev_q];
    assign prev_root_index = s1_new_q ? select(late_hit_q, root_index_table)
                                      : entry_root_index_q[s1_prev_q];
    assign join_root     = prev_root ? s1_prev : prev_root_index;

    // A read behind a live miss of its line takes that miss's row. The
    // previous request's result is already in the table, so back-to-back
    // reads of one line see it here.
    assign s1_hit        = s1_valid_q & probe_hit & ~s1_root;
    assign direct_go     = s1_hit & s1_direct_q & (release_q == s1_index_q);
    assign s1_miss       = s1_valid_q & ~s1_hit;
    assign join_ok       = ~s1_root & s1_prev_live & (prev_root | prev_joined);
    assign s1_join       = s1_miss & join_ok;
    assign s1_error      = s1_miss & ~s1_join & host_down;
    assign s1_issue      = s1_miss & ~s1_join & ~host_down;
    assign read_issue_go = s1_issue & (~rd_req_valid_q | rd_req_ready);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid_q  <= 1'b0;
            s1_direct_q <= 1'b0;
        end else begin
            s1_valid_q  <= new_read_probe | pick_probe;
            s1_direct_q <= direct_cand & ~new_wait_raw;
        end
    end

    // A request probed in its match cycle takes its previous entry from the
    // registered match, as a one-hot vector to keep the compare shallow.
    always_ff @(posedge clk) begin
        if (new_probe | pick_probe) begin
            s1_new_q <= new_probe;
        end
    end

    assign s1_prev = s1_new_q ? late_prev : s1_prev_q;

    always_ff @(posedge clk) begin
        if (new_probe) begin
            s1_index_q <= tail_q;
            s1_line_q  <= in_line_q;
        end else if (pick_probe) begin
            s1_index_q <= pick_index_q;
            s1_line_q  <= pick_line_q;
            s1_prev_q  <= pick_prev_q;
        end
    end

    // ------------------------------------------------------------------------
    // Host read requests
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rd_req_valid_q <= 1'b0;
        end else if (host_down) begin
            rd_req_valid_q <= 1'b0;
        end else if (read_issue_go) begin
            rd_req_valid_q <= 1'b1;
        end else if (rd_req_ready) begin
            rd_req_valid_q <= 1'b0;
        end
    end

    // Loaded whenever the channel is free, as the valid alone marks a request
    always_ff @(posedge clk) begin
        if (~rd_req_valid_q | rd_req_ready) begin
            rd_req_index_q <= s1_index_q;
            rd_req_line_q  <= s1_line_q;
        end
    end

`ifndef SYNTHESIS
    // One host read per line at a time
    always_ff @(posedge clk) begin
        for (int i = 0; i < N; i++) begin
            if (rst_n && read_issue_go && entry_valid_q[i] && (entry_phase_q[i] == PH_READ_HOST)) begin
                assert (entry_line_q[i] != s1_line_q)
                    else $error("tracker: entry %0d reads line %h from the host while entry %0d does",
                                s1_index_q, s1_line_q, i);
            end
        end
    end
`endif

    assign rd_req_valid = rd_req_valid_q;
    assign rd_req_id    = 6'(rd_req_index_q);
    assign rd_req_line  = rd_req_line_q;

    // ------------------------------------------------------------------------
    // Host read beats
    // ------------------------------------------------------------------------

    index_t        beat_entry;
    logic          beat_expected;
    logic          beat_store_ready;
    logic          beat_go;

    // Beats for an entry that no longer waits on the host are dropped
    assign beat_entry    = rd_in_id_q[IW-1:0];
    assign beat_expected = (int'(rd_in_id_q) < N) & entry_valid_q[beat_entry]
                         & (entry_phase_q[beat_entry] == PH_READ_HOST) & ~host_down;
    assign rd_in_taken   = rd_in_valid_q & (~beat_expected | beat_store_ready);
    assign beat_go       = rd_in_valid_q & beat_expected & beat_store_ready;

    // ------------------------------------------------------------------------
    // Host write responses
    // ------------------------------------------------------------------------

    index_t        b_entry;
    logic          b_expected;
    logic [N-1:0]  lost_left;
    logic [IW:0]   sweep;
    logic          sweep_valid_q;
    index_t        sweep_index_q;
    logic          sweep_live;

    // Writes cut off by host_down end one a cycle, through the same path as
    // a write response, so waiting reads see every end. The sweep choice is
    // registered and checked again when it is used.
    assign b_entry         = wr_in_id_q[IW-1:0];
    assign b_expected      = wr_in_valid_q & (int'(wr_in_id_q) < N) & entry_valid_q[b_entry]
                           & (entry_phase_q[b_entry] == PH_WRITE_HOST);
    assign sweep_live      = sweep_valid_q & lost_vec[sweep_index_q];
    assign write_end_valid = b_expected | (~wr_in_valid_q & sweep_live);
    assign write_end_index = b_expected ? b_entry : sweep_index_q;
    assign write_end_error = b_expected ? (wr_in_error_q | entry_lost_q[b_entry]) : 1'b1;

    always_comb begin
        for (int i = 0; i < N; i++) begin
            lost_left[i] = lost_vec[i] & ~(write_end_valid & (write_end_index == index_t'(i)));
        end
    end

    assign sweep = oldest(lost_left, '0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sweep_valid_q <= 1'b0;
        end else begin
            sweep_valid_q <= sweep[IW];
        end
    end

    always_ff @(posedge clk) begin
        sweep_index_q <= sweep[IW-1:0];
    end

    // Wait ends, applied to the waiting entries in the next cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_seen_q   <= 1'b0;
            write_end_seen_q <= 1'b0;
        end else begin
            release_seen_q   <= release_event;
            write_end_seen_q <= write_end_valid;
        end
    end

    always_ff @(posedge clk) begin
        release_seen_index_q   <= release_index;
        write_end_seen_index_q <= write_end_index;
    end

    // ------------------------------------------------------------------------
    // Release
    // ------------------------------------------------------------------------

    logic          retain;
    logic          free_root;

    assign release_event = commit | direct_go;
    assign release_index = commit ? cand_index_q : s1_index_q;

    // A miss keeps its row while reads joined to it remain, including one
    // joining in this very cycle.
    // The join target is decoded from registered state, and the late miss
    // result gates it last.
    always_comb begin
        for (int i = 0; i < N; i++) begin
            join_here[i] = join_ok & (join_root == index_t'(i));
        end
    end

    assign retain    = cand_root_q & (entry_has_join_q[cand_index_q]
                                      | (s1_miss & join_here[cand_index_q]));
    assign free_root = commit & cand_joined_q
                     & (entry_last_join_q[cand_row_q] == cand_index_q)
                     & ~(s1_miss & join_here[cand_row_q]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail_q          <= '0;
            release_q       <= '0;
            release_upper_q <= '1;
            tail_free_q     <= 1'b1;
        end else begin
            tail_free_q <= ~entry_valid_q[alloc ? step(tail_q) : tail_q];
            if (alloc) begin
                tail_q <= step(tail_q);
            end
            if (release_event) begin
                release_q       <= step(release_q);
                release_upper_q <= at_or_after(step(release_q));
            end
        end
    end

`ifndef SYNTHESIS
    // The registered mask equals the comparison with release_q that it
    // replaces, in every cycle out of reset
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (release_upper_q == at_or_after(release_q))
                else $error("tracker: release mask %h differs from release index %0d",
                            release_upper_q, release_q);
        end
    end
`endif

    // Look one entry ahead so that the release cycle only gates. Both the
    // current entry and the one after it are read out, and the release of
    // this cycle picks between them at the register.
    index_t        view_index  [2];
    logic          view_valid  [2];
    logic [3:0]    view_phase  [2];
    logic          view_joined [2];
    index_t        view_root_index [2];
    logic          view_error  [2];
    logic          view_write  [2];
    logic          view_root   [2];
    logic [1:0]    view_source [2];
    logic [7:0]    view_set    [2];
    logic          view_way    [2];

    assign view_index[0] = release_q;
    assign view_index[1] = step(release_q);

    always_comb begin
        for (int v = 0; v < 2; v++) begin
            view_phase[v]      = entry_phase_q[view_index[v]];
            view_joined[v]     = entry_joined_q[view_index[v]];
            view_root_index[v] = entry_root_index_q[view_index[v]];
            view_error[v]      = view_joined[v] ? entry_error_q[view_root_index[v]]
                                                : entry_error_q[view_index[v]];
            view_write[v]      = entry_write_q[view_index[v]];
            view_set[v]        = entry_line_q[view_index[v]][7:0];
            view_way[v]        = entry_way_q[view_index[v]];
            view_root[v]       = entry_root_q[view_index[v]] & ~view_joined[v];
            view_valid[v]      = entry_valid_q[view_index[v]]
                               & ((view_phase[v] == PH_HIT) | (view_phase[v] == PH_DONE));
            if (view_phase[v] == PH_HIT) begin
                view_source[v] = SRC_CACHE;
            end else if (~view_write[v] & ~view_error[v] & (view_root[v] | view_joined[v])) begin
                view_source[v] = SRC_STORE;
            end else begin
                view_source[v] = SRC_NONE;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cand_valid_q <= 1'b0;
        end else begin
            cand_valid_q <= view_valid[commit];
        end
    end

    always_ff @(posedge clk) begin
        cand_index_q  <= view_index[commit];
        cand_source_q <= view_source[commit];
        cand_set_q    <= view_set[commit];
        cand_way_q    <= view_way[commit];
        cand_row_q    <= view_joined[commit] ? view_root_index[commit] : view_index[commit];
        cand_kind_q   <= {view_error[commit], view_write[commit]};
        cand_root_q   <= view_root[commit];
        cand_joined_q <= view_joined[commit];
    end

    // ------------------------------------------------------------------------
    // Response pipeline
    // ------------------------------------------------------------------------

    logic          r1_valid_q;
    logic [1:0]    r1_source_q;
    logic [1:0]    r1_kind_q;
    logic          r2_valid_q;
    logic [1:0]    r2_source_q;
    logic [1:0]    r2_kind_q;
    logic          rsp_valid_q;
    logic [1:0]    rsp_kind_q;
    logic [511:0]  rsp_data_q;
    logic [511:0]  cache_data;
    logic [511:0]  store_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            r1_valid_q  <= 1'b0;
            r2_valid_q  <= 1'b0;
            rsp_valid_q <= 1'b0;
            rsp_kind_q  <= 2'b00;
        end else begin
            r1_valid_q  <= commit;
            r2_valid_q  <= r1_valid_q | direct_go;
            rsp_valid_q <= r2_valid_q;
            if (r2_valid_q) begin
                rsp_kind_q <= r2_kind_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (commit) begin
            r1_source_q <= cand_source_q;
            r1_kind_q   <= cand_kind_q;
        end
        if (direct_go) begin
            r2_source_q <= SRC_CACHE;
            r2_kind_q   <= 2'b00;
        end else if (r1_valid_q) begin
            r2_source_q <= r1_source_q;
            r2_kind_q   <= r1_kind_q;
        end
        rsp_data_q <= ({512{r2_valid_q & (r2_source_q == SRC_CACHE)}} & cache_data)
                    | ({512{r2_valid_q & (r2_source_q == SRC_STORE)}} & store_data);
    end

    assign rsp_valid = rsp_valid_q;
    assign rsp_kind  = rsp_kind_q;
    assign rsp_data  = rsp_data_q;

    // ------------------------------------------------------------------------
    // Cache update engine: fill or write issue, one at a time
    // ------------------------------------------------------------------------

    logic [N-1:0]  held_vec;
    logic [1:0]    held_next;

    always_comb begin
        for (int i = 0; i < N; i++) begin
            held_vec[i] = hold_vec[i] & (entry_line_q[i][7:0] == engine_line_q[7:0]);
        end
    end

    assign held_next[0] = |(held_vec & ~entry_way_q);
    assign held_next[1] = |(held_vec & entry_way_q);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            engine_state_q <= ENG_IDLE;
        end else begin
            case (engine_state_q)
                ENG_IDLE: begin
                    if (engine_start) begin
                        engine_state_q <= ENG_TAG;
                    end
                end
                ENG_TAG: begin
                    engine_state_q <= ENG_UPDATE;
                end
                ENG_UPDATE: begin
                    engine_state_q <= engine_finish ? ENG_IDLE : ENG_HANDOFF;
                end
                default: begin
                    if (engine_finish) begin
                        engine_state_q <= ENG_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (engine_start) begin
            engine_fill_q  <= ~pick_write_q;
            engine_index_q <= pick_index_q;
            engine_line_q  <= pick_line_q;
        end
        if (engine_state_q == ENG_TAG) begin
            engine_hit_q  <= probe_hit;
            engine_way_q  <= probe_way;
            engine_held_q <= held_next;
        end
    end

    assign wr_req_valid = ~engine_fill_q & ~host_down
                        & ((engine_state_q == ENG_UPDATE) | (engine_state_q == ENG_HANDOFF));
    assign wr_req_id    = 6'(engine_index_q);
    assign wr_req_line  = engine_line_q;
    assign wr_req_data  = store_data;

    // ------------------------------------------------------------------------
    // Pick for the next cycle
    // ------------------------------------------------------------------------

    // engine_start is the latest input of the pick: it waits for the
    // store's issue_ready, which follows a new request's allocation in the
    // same cycle. The pick is worked out for both of its values side by
    // side, and engine_start chooses between them just ahead of the pick
    // registers. The result is the same function as one pick that reads
    // engine_start at its start.
    //
    // The oldest candidate is found by trees of two-way choices
    // (first_pick) that carry each entry's line, previous index and
    // write flag up with the choice, level by level. A one-hot pick followed
    // by a 32-way AND-OR select of the same data missed setup at SS (run
    // 18's sign-off report, u_tracker.release_q to pick_line_q, -0.063 ns on
    // 217 endpoints; -0.148 ns on run 24's global-route parasitics, of which
    // the select after the one-hot pick took about 390 ps). The lookup pick
    // and the engine pick for each value of engine_start are worked out side
    // by side, and whether the engine or a lookup goes chooses between them
    // after the trees: chosen ahead of the trees, on the candidate vectors,
    // that choice lay in series with them (setup slack at synthesis, no
    // wires: 318 ps into pick_line_q, against 387 ps so).
    localparam int PW = 34 + IW + 1;

    // Allowed sizes
    if (N < 24 || N > 48) begin : g_size
        $error("tracker: TRACKER_ENTRIES must be 24 to 48, not %0d", N);
    end

    // The oldest-first pick: the lowest-index candidate at or after the
    // base (given as a mask), else the lowest-index candidate; its index
    // and data, or zeros when there is no candidate. Each pick is a tree
    // of two-way choices (pick_pair): a node takes its lower half's pick
    // when that half holds a candidate, else its upper half's, and carries
    // the data and the index up with the choice.
    // A node of a pick tree: {valid, index, data}
    typedef logic [IW+PW:0] pick_t;

    function automatic pick_t pick_pair(input pick_t lower, input pick_t upper, input int level);
        logic          lower_valid;
        logic          upper_valid;
        index_t        index;
        logic [PW-1:0] data;
        lower_valid = lower[IW+PW];
        upper_valid = upper[IW+PW];
        index = lower_valid ? lower[IW+PW-1:PW] : (upper[IW+PW-1:PW] | index_t'(1 << level));
        data  = lower_valid ? lower[PW-1:0] : upper[PW-1:0];
        return {lower_valid | upper_valid, index, data};
    endfunction

    // The tree has 2**IW leaves and IW levels, and the leaves past the last
    // entry are never candidates. Node j has the children 2j and 2j+1, and
    // entry i is the leaf LEAVES+i.
    localparam int LEAVES = 1 << IW;

    function automatic pick_t first_pick(input logic [N-1:0] valid, input logic [N-1:0][PW-1:0] data);
        pick_t [2*LEAVES-1:1] node;
        node = '0;
        for (int i = 0; i < N; i++) begin
            node[LEAVES+i] = {valid[i], index_t'(0), data[i]};
        end
        for (int level = 0; level < IW; level++) begin
            for (int j = LEAVES >> (level + 1); j < (LEAVES >> level); j++) begin
                node[j] = pick_pair(node[2*j], node[2*j+1], level);
            end
        end
        return node[1];
    endfunction

    function automatic logic [IW+PW-1:0] oldest_pick(input logic [N-1:0] candidates,
                                                    input logic [N-1:0] at_or_after_base,
                                                    input logic [N-1:0][PW-1:0] data);
        pick_t upper;
        pick_t all;
        upper = first_pick(candidates & at_or_after_base, data);
        all   = first_pick(candidates, data);
        if (upper[IW+PW]) begin
            return upper[IW+PW-1:0];
        end else if (all[IW+PW]) begin
            return all[IW+PW-1:0];
        end
        return '0;
    endfunction

    logic [N-1:0][PW-1:0] pick_data;
    logic [N-1:0]         lookup_left;
    logic [1:0]           take_engine_by;
    logic [1:0]           take_lookup_by;
    logic [1:0][IW-1:0]   pick_index_by;
    logic [1:0][PW-1:0]   pick_data_by;
    logic                 take_engine;
    logic                 take_lookup;

    for (genvar i = 0; i < N; i++) begin : g_pick_data
        assign pick_data[i] = {entry_write_q[i], prev_view[i], entry_line_q[i]};
    end

    always_comb begin
        for (int i = 0; i < N; i++) begin
            lookup_left[i] = lookup_vec[i] & ~(pick_probe & (pick_index_q == index_t'(i)));
        end
    end

    logic [IW+PW-1:0] lookup_pick;
    assign lookup_pick = oldest_pick(lookup_left, release_upper_q, pick_data);

    for (genvar s = 0; s < 2; s++) begin : g_start
        // s stands for engine_start
        logic [N-1:0] engine_left;
        logic         engine_idle_next;
        logic         engine_skipped;
        logic         take_engine_s;
        logic [IW+PW-1:0] engine_pick_s;

        always_comb begin
            for (int i = 0; i < N; i++) begin
                engine_left[i] = engine_work_vec[i] & ~((s != 0) & (pick_index_q == index_t'(i)));
            end
        end

        // After an update start is refused by the store, one lookup goes first
        assign engine_idle_next = ((engine_state_q == ENG_IDLE) & (s == 0)) | engine_finish;
        assign engine_skipped   = engine_want & (s == 0);
        assign take_engine_s    = engine_idle_next & (|engine_left)
                                & ~(engine_skipped & (|lookup_left));
        assign engine_pick_s    = oldest_pick(engine_left, release_upper_q, pick_data);

        assign {pick_index_by[s], pick_data_by[s]} = take_engine_s ? engine_pick_s : lookup_pick;

        assign take_engine_by[s] = take_engine_s;
        assign take_lookup_by[s] = ~take_engine_s & (|lookup_left);
    end

    assign take_engine = take_engine_by[engine_start];
    assign take_lookup = take_lookup_by[engine_start];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pick_valid_q <= 1'b0;
        end else begin
            pick_valid_q <= take_engine | take_lookup;
        end
    end

    always_ff @(posedge clk) begin
        pick_engine_q <= take_engine;
        pick_index_q  <= pick_index_by[engine_start];
        {pick_write_q, pick_prev_q, pick_line_q} <= pick_data_by[engine_start];
    end

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < N; i++) begin : g_entry
        logic alloc_here;
        logic probe_here;
        logic compare_here;
        logic engine_start_here;
        logic engine_update_here;
        logic engine_finish_here;
        logic beat_here;
        logic write_end_here;
        logic commit_here;
        logic free_here;
        logic prev_event;
        logic wait_event;

        assign alloc_here         = alloc & (tail_q == index_t'(i));
        assign probe_here         = pick_probe & (pick_index_q == index_t'(i));
        assign compare_here       = s1_valid_q & (s1_index_q == index_t'(i));
        assign engine_start_here  = engine_start & (pick_index_q == index_t'(i));
        assign engine_update_here = (engine_state_q == ENG_UPDATE)
                                  & (engine_index_q == index_t'(i));
        assign engine_finish_here = engine_finish & (engine_index_q == index_t'(i));
        assign beat_here          = beat_go & (beat_entry == index_t'(i));
        assign write_end_here     = write_end_valid & (write_end_index == index_t'(i));
        assign commit_here        = commit & (cand_index_q == index_t'(i));
        assign free_here          = (commit_here & ~retain)
                                  | (free_root & (cand_row_q == index_t'(i)))
                                  | (direct_go & compare_here);
        assign prev_event         = release_seen_q & (release_seen_index_q == prev_view[i]);
        assign wait_event         = write_end_seen_q
                                  & (write_end_seen_index_q == older_write_view[i]);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                entry_valid_q[i]      <= 1'b0;
                entry_youngest_q[i]   <= 1'b0;
                entry_phase_q[i]      <= PH_RELEASED;
                entry_prev_live_q[i]  <= 1'b0;
                entry_write_wait_q[i] <= 1'b0;
                entry_error_q[i]      <= 1'b0;
                entry_root_q[i]       <= 1'b0;
                entry_joined_q[i]     <= 1'b0;
                entry_has_join_q[i]   <= 1'b0;
                entry_write_hit_q[i]  <= 1'b0;
                entry_lost_q[i]       <= 1'b0;
            end else if (alloc_here) begin
                entry_valid_q[i]      <= 1'b1;
                entry_youngest_q[i]   <= 1'b1;
                entry_phase_q[i]      <= new_phase;
                entry_prev_live_q[i]  <= new_prev_live;
                entry_write_wait_q[i] <= new_wait_raw & ~in_write_q;
                entry_error_q[i]      <= 1'b0;
                entry_root_q[i]       <= 1'b0;
                entry_joined_q[i]     <= 1'b0;
                entry_has_join_q[i]   <= 1'b0;
                entry_write_hit_q[i]  <= 1'b0;
                entry_lost_q[i]       <= 1'b0;
            end else begin
                if (alloc & youngest_hit[i]) begin
                    entry_youngest_q[i] <= 1'b0;
                end
                if (prev_event) begin
                    entry_prev_live_q[i] <= 1'b0;
                end
                if (wait_event) begin
                    entry_write_wait_q[i] <= 1'b0;
                end
                if (free_here) begin
                    entry_valid_q[i] <= 1'b0;
                end
                if (s1_miss & join_here[i]) begin
                    entry_has_join_q[i] <= 1'b1;
                end

                case (entry_phase_q[i])
                    PH_WAIT: begin
                        if (entry_write_q[i]) begin
                            if (!entry_prev_live_q[i] || prev_event) begin
                                entry_phase_q[i] <= PH_WRITE_ISSUE;
                            end
                        end else begin
                            if (!entry_write_wait_q[i] || wait_event) begin
                                entry_phase_q[i] <= PH_LOOKUP;
                            end
                        end
                    end
                    PH_LOOKUP: begin
                        if (probe_here) begin
                            entry_phase_q[i] <= PH_PROBE;
                        end
                    end
                    PH_PROBE: begin
                        if (compare_here) begin
                            if (s1_hit) begin
                                entry_phase_q[i] <= direct_go ? PH_RELEASED : PH_HIT;
                            end else if (s1_join) begin
                                entry_joined_q[i] <= 1'b1;
                                entry_phase_q[i]  <= PH_DONE;
                            end else if (s1_error) begin
                                entry_error_q[i] <= 1'b1;
                                entry_phase_q[i] <= PH_DONE;
                            end else begin
                                entry_root_q[i]  <= 1'b1;
                                entry_phase_q[i] <= read_issue_go ? PH_READ_HOST : PH_LOOKUP;
                            end
                        end
                    end
                    PH_READ_HOST: begin
                        if (host_down) begin
                            entry_error_q[i] <= 1'b1;
                            entry_phase_q[i] <= PH_DONE;
                        end else if (beat_here) begin
                            if (rd_in_error_q) begin
                                entry_error_q[i] <= 1'b1;
                            end
                            if (rd_in_beat_q) begin
                                entry_phase_q[i] <= (entry_error_q[i] | rd_in_error_q) ? PH_DONE : PH_FILL;
                            end
                        end
                    end
                    PH_FILL: begin
                        if (engine_start_here) begin
                            entry_phase_q[i] <= PH_FILLING;
                        end
                    end
                    PH_FILLING: begin
                        if (engine_finish_here) begin
                            entry_phase_q[i] <= PH_DONE;
                        end
                    end
                    PH_WRITE_ISSUE: begin
                        if (engine_start_here) begin
                            entry_phase_q[i] <= PH_WRITING;
                        end
                    end
                    PH_WRITING: begin
                        if (engine_update_here) begin
                            entry_write_hit_q[i] <= engine_hit_q & ~host_down;
                        end
                        if (engine_finish_here) begin
                            entry_lost_q[i]  <= host_down;
                            entry_phase_q[i] <= PH_WRITE_HOST;
                        end
                    end
                    PH_WRITE_HOST: begin
                        if (write_end_here) begin
                            entry_error_q[i] <= write_end_error;
                            entry_phase_q[i] <= PH_DONE;
                        end else if (host_down) begin
                            entry_lost_q[i] <= 1'b1;
                        end
                    end
                    PH_HIT, PH_DONE: begin
                        if (commit_here) begin
                            entry_phase_q[i] <= PH_RELEASED;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end

        // Entry fields that are read only while the entry is valid
        always_ff @(posedge clk) begin
            if (alloc_here) begin
                entry_write_q[i]       <= in_write_q;
                entry_line_q[i]        <= in_line_q;
            end
            if (late_valid_q && (late_index_q == index_t'(i))) begin
                entry_prev_q[i]        <= late_prev;
                entry_older_write_q[i] <= late_older_write;
            end
            if (compare_here & s1_hit) begin
                entry_way_q[i] <= probe_way;
            end
            if (engine_update_here) begin
                entry_way_q[i] <= engine_way_q;
            end
            if (compare_here & s1_join) begin
                entry_root_index_q[i] <= join_root;
            end
            if (s1_miss & join_here[i]) begin
                entry_last_join_q[i] <= s1_index_q;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line cache
    // ------------------------------------------------------------------------

    logic          cache_read_valid;
    logic [7:0]    cache_read_set;
    logic [1:0]    cache_read_ways;
    logic          update_valid;
    logic          invalidate_valid;

    assign cache_read_valid = release_cache_go | direct_cand;
    // A direct read and a release read never meet, so the address and way
    // follow the release, which is known early in the cycle.
    assign cache_read_set   = release_cache_go ? cand_set_q : in_line_q[7:0];
    assign cache_read_ways  = release_cache_go ? {cand_way_q, ~cand_way_q} : 2'b11;
    assign update_valid     = (engine_state_q == ENG_UPDATE)
                            & (engine_fill_q | (engine_hit_q & ~host_down));
    assign invalidate_valid = write_end_valid & write_end_error
                            & entry_write_hit_q[write_end_index];

    cxl_line_cache u_line_cache (
        .clk              (clk),
        .rst_n            (rst_n),
        .probe_valid      (probe_valid),
        .probe_line       (probe_line),
        .probe_hit        (probe_hit),
        .probe_way        (probe_way),
        .read_valid       (cache_read_valid),
        .read_set         (cache_read_set),
        .read_ways        (cache_read_ways),
        .read_by_probe    (direct_cand),
        .read_way         (cand_way_q),
        .read_data        (cache_data),
        .update_valid     (update_valid),
        .update_fill      (engine_fill_q),
        .update_line      (engine_line_q),
        .update_way       (engine_way_q),
        .update_held      (engine_held_q),
        .update_data      (store_data),
        .invalidate_valid (invalidate_valid),
        .invalidate_set   (entry_line_q[write_end_index][7:0]),
        .invalidate_way   (entry_way_q[write_end_index]),
        .flush            (cache_flush)
    );

    // ------------------------------------------------------------------------
    // Completion store
    // ------------------------------------------------------------------------

    cxl_completion_store u_completion_store (
        .clk           (clk),
        .rst_n         (rst_n),
        .write_valid   (alloc & in_write_q),
        .write_row     (6'(tail_q)),
        .write_data    (in_data_q),
        .release_valid (release_store_valid),
        .release_ready (release_store_ready),
        .release_row   (6'(cand_row_q)),
        .issue_valid   (engine_want),
        .issue_ready   (store_issue_ready),
        .issue_row     (6'(pick_index_q)),
        .beat_valid    (rd_in_valid_q & beat_expected),
        .beat_ready    (beat_store_ready),
        .beat_row      (rd_in_id_q),
        .beat_index    (rd_in_beat_q),
        .beat_data     (rd_in_data_q),
        .read_data     (store_data)
    );

endmodule
