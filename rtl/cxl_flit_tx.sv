// ============================================================================
// cxl_flit_tx.sv  --  flit transmit, arbiter, CRC, retry and replay
// ============================================================================

module cxl_flit_tx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_reset_n,
    input  logic         scan_enable,

    output logic [543:0] tx_flit,
    output logic         tx_valid,
    input  logic         tx_credit,

    input  logic         rsp_valid,
    input  logic [1:0]   rsp_kind,
    input  logic [511:0] rsp_data,
    output logic         rsp_hold,

    input  logic [5:0]   rx_ack_seq,
    input  logic         rx_retry_send,
    input  logic         peer_ack_valid,
    input  logic [5:0]   peer_ack_seq,
    input  logic         peer_retry_valid,
    output logic         replay_pulse
);

    localparam int         RESPONSE_DEPTH = 4;
    localparam int         RESPONSES_LATE = 3;
    localparam logic [5:0] WINDOW         = 6'd63;
    localparam logic [2:0] ACK_DELAY      = 3'd7;
    localparam logic [3:0] TYPE_ACK       = 4'h4;
    localparam logic [3:0] TYPE_RETRY     = 4'h5;
    localparam logic [1:0] TYPE_RESPONSE  = 2'b10;

    // ------------------------------------------------------------------------
    // Transmit credits
    // ------------------------------------------------------------------------

    logic       credit_in;
    logic [7:0] credit_count;
    logic       credit_full;
    logic       held_one;
    logic       held_two;
    logic       credit_one;
    logic       credit_two;
    logic       credit_gain;
    logic       credit_spend;
    logic       send;

    // The count saturates at 255. A pulse that finds it full is lost.
    // Whether one and two credits are held is kept in flops beside the
    // count, so that the arbiter reads no comparator.
    assign credit_full  = credit_count == 8'hFF;
    assign credit_gain  = credit_in & ~send & ~credit_full;
    assign credit_spend = send & ~credit_in;
    assign credit_one   = credit_in | held_one;
    assign credit_two   = held_two | (credit_in & held_one);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit_in    <= 1'b0;
            credit_count <= 8'd0;
            held_one     <= 1'b0;
            held_two     <= 1'b0;
        end else begin
            credit_in <= tx_credit;

            if (credit_gain) begin
                credit_count <= credit_count + 8'd1;
                held_one     <= 1'b1;
                held_two     <= held_one;
            end else if (credit_spend) begin
                credit_count <= credit_count - 8'd1;
                held_one     <= |credit_count[7:1];
                held_two     <= (|credit_count[7:2]) | (&credit_count[1:0]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Response queue
    // ------------------------------------------------------------------------

    logic [1:0]   queue_write_ptr;
    logic [3:0]   queue_head;
    logic [2:0]   queue_count;
    logic [2:0]   queue_count_next;
    logic         queue_empty;
    logic         queue_push;
    logic         queue_pop;
    logic [513:0] queue_entry [RESPONSE_DEPTH];
    logic [1:0]   head_kind;
    logic [513:0] head_entry;
    logic [511:0] head_data;
    logic         response_present;

    // Every presented response is written to the tail entry. It is always
    // free, because hold rises at one queued response and the tracker may
    // present at most three more after that.
    for (genvar i = 0; i < RESPONSE_DEPTH; i++) begin : g_entry
        logic         entry_clock;
        logic [513:0] entry;

        cxl_clock_gate u_gate (
            .clk         (clk),
            .enable      (rsp_valid & (queue_write_ptr == 2'(i))),
            .test_enable (scan_enable),
            .clk_gated   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry <= {rsp_kind, rsp_data};
        end

        assign queue_entry[i] = entry;
    end

    // Head read through a one-hot pointer
    always_comb begin
        head_entry = '0;
        for (int i = 0; i < RESPONSE_DEPTH; i++) begin
            head_entry = head_entry | (queue_entry[i] & {514{queue_head[i]}});
        end
    end

    assign response_present = rsp_valid | ~queue_empty;
    assign head_kind        = queue_empty ? rsp_kind : head_entry[513:512];
    assign head_data        = queue_empty ? rsp_data : head_entry[511:0];

    assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_write_ptr <= 2'd0;
            queue_head      <= 4'b0001;
            queue_count     <= 3'd0;
            queue_empty     <= 1'b1;
            rsp_hold        <= 1'b0;
        end else begin
            if (queue_push) begin
                queue_write_ptr <= queue_write_ptr + 2'd1;
            end

            if (queue_pop) begin
                queue_head <= {queue_head[2:0], queue_head[3]};
            end

            queue_count <= queue_count_next;
            queue_empty <= queue_count_next == 3'd0;
            rsp_hold    <= queue_count_next >= 3'(RESPONSE_DEPTH - RESPONSES_LATE);
        end
    end

    // ------------------------------------------------------------------------
    // Sequence numbers and window
    // ------------------------------------------------------------------------

    logic [5:0] next_seq;
    logic [5:0] acked_seq;
    logic [5:0] acked_next;
    logic [5:0] outstanding;
    logic [5:0] ack_distance;
    logic       ack_taken;
    logic       window_open;
    logic       select_response;

    // Responses stop at 63 unacknowledged flits, so that a 6-bit
    // acknowledgement never wraps onto the oldest one.
    assign outstanding  = next_seq - acked_seq - 6'd1;
    assign window_open  = outstanding != WINDOW;
    assign ack_distance = peer_ack_seq - acked_seq;
    assign ack_taken    = peer_ack_valid & (ack_distance <= outstanding);
    assign acked_next   = ack_taken ? peer_ack_seq : acked_seq;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_seq  <= 6'd0;
            acked_seq <= 6'd63;
        end else begin
            if (select_response) begin
                next_seq <= next_seq + 6'd1;
            end

            acked_seq <= acked_next;
        end
    end

    // ------------------------------------------------------------------------
    // Replay and retry requests
    // ------------------------------------------------------------------------

    logic       replay_active;
    logic [5:0] replay_seq;
    logic       replay_ready;
    logic       select_replay;
    logic       retry_request;
    logic       select_retry;
    logic       select_ack;
    logic       ack_answer;
    logic [5:0] replay_first;
    logic [5:0] next_seq_after;
    logic [5:0] replay_position;
    logic [5:0] ack_after;
    logic       ack_covers_current;
    logic       ack_covers_following;
    logic       ack_moves_replay;
    logic       stage_a_valid;
    logic       stage_a_write;
    logic       stage_b_write;

    assign replay_first   = acked_next + 6'd1;
    assign next_seq_after = next_seq + 6'(select_response);

    // Replay reads wait until no response write is left in the pipeline,
    // because the payload macros have one port and the newest row may not
    // be written yet.
    assign replay_ready = replay_active & ~stage_a_write & ~stage_b_write;

    // Acknowledgement during a replay. Both outcomes of the replay select
    // are compared, so the select only picks one at the end.
    assign replay_position      = replay_seq - acked_seq - 6'd1;
    assign ack_after            = peer_ack_seq + 6'd1;
    assign ack_covers_current   = replay_position < ack_distance;
    assign ack_covers_following = (replay_seq - acked_seq) < ack_distance;
    assign ack_moves_replay     = ack_taken & (select_replay ? ack_covers_following : ack_covers_current);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            replay_active <= 1'b0;
            replay_seq    <= 6'd0;
            replay_pulse  <= 1'b0;
            retry_request <= 1'b0;
            ack_answer    <= 1'b0;
        end else begin
            if (peer_retry_valid) begin
                replay_active <= replay_first != next_seq_after;
                replay_seq    <= replay_first;
            end else if (replay_active & ack_moves_replay) begin
                replay_active <= ack_after != next_seq;
                replay_seq    <= ack_after;
            end else if (select_replay) begin
                replay_active <= (replay_seq + 6'd1) != next_seq;
                replay_seq    <= replay_seq + 6'd1;
            end

            // A RETRY with nothing to replay is answered by an ACK flit
            // ahead of new responses, because the flit it asks about may
            // have been a lost ACK.
            ack_answer    <= (peer_retry_valid & (replay_first == next_seq_after)) | (ack_answer & ~select_ack);
            replay_pulse  <= peer_retry_valid;
            retry_request <= rx_retry_send | (retry_request & ~select_retry);
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledgement timer
    // ------------------------------------------------------------------------

    logic [5:0] ack_sent;
    logic [2:0] ack_age;
    logic       ack_pending;
    logic       ack_due;

    assign ack_pending = rx_ack_seq != ack_sent;
    assign ack_due     = ack_pending & (ack_age == ACK_DELAY);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ack_sent <= 6'd63;
            ack_age  <= 3'd0;
        end else if (send) begin
            ack_sent <= rx_ack_seq;
            ack_age  <= 3'd0;
        end else if (!ack_pending) begin
            ack_age <= 3'd0;
        end else if (ack_age != ACK_DELAY) begin
            ack_age <= ack_age + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Arbiter
    // ------------------------------------------------------------------------

    // A sequenced flit needs two credits and an ACK or RETRY one. The last
    // credit is kept for the flits that let the other end drain.
    assign select_replay   = credit_two & replay_ready;
    assign select_retry    = credit_one & ~select_replay & retry_request;
    assign select_response = credit_two & ~replay_active & ~retry_request & ~ack_answer & response_present & window_open;
    assign select_ack      = credit_one & ~select_replay & ~retry_request & ~select_response & (ack_due | ack_answer);
    assign send            = select_replay | select_retry | select_response | select_ack;

    assign queue_push = rsp_valid & ~(select_response & queue_empty);
    assign queue_pop  = select_response & ~queue_empty;

    // ------------------------------------------------------------------------
    // Stage A: selected flit, CRC stage 1
    // ------------------------------------------------------------------------

    logic         stage_a_replay;
    logic         stage_a_line;
    logic [15:0]  stage_a_header;
    logic [511:0] stage_a_payload;
    logic [1:0]   replay_kind;
    logic [511:0] replay_payload;
    logic [15:0]  stage_b_header;
    logic [511:0] stage_b_payload;
    logic [3:0]   message_type;
    logic [527:0] message;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_a_valid  <= 1'b0;
            stage_a_replay <= 1'b0;
            stage_a_write  <= 1'b0;
            stage_a_line   <= 1'b0;
        end else begin
            stage_a_valid  <= send;
            stage_a_replay <= select_replay;
            stage_a_write  <= select_response;
            stage_a_line   <= select_response & (head_kind == 2'b00);
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            if (select_replay) begin
                stage_a_header <= {4'h0, replay_seq, rx_ack_seq};
            end else if (select_response) begin
                stage_a_header <= {TYPE_RESPONSE, head_kind, next_seq, rx_ack_seq};
            end else if (select_retry) begin
                stage_a_header <= {TYPE_RETRY, 6'd0, rx_ack_seq};
            end else begin
                stage_a_header <= {TYPE_ACK, 6'd0, rx_ack_seq};
            end
        end
    end

    // The head line is taken every cycle and zeroed after the register for
    // any flit that carries no line, to keep the arbiter off its enable
    always_ff @(posedge clk) begin
        stage_a_payload <= head_data;
    end

    cxl_retry_buffer u_retry_buffer (
        .clk           (clk),
        .write_valid   (stage_b_write),
        .write_seq     (stage_b_header[11:6]),
        .write_kind    (stage_b_header[13:12]),
        .write_payload (stage_b_payload),
        .read_valid    (select_replay),
        .read_seq      (replay_seq),
        .read_kind     (replay_kind),
        .read_payload  (replay_payload)
    );

    // A replayed flit takes its kind and payload from the retry buffer
    // read that the arbiter started, with the current acknowledgement.
    assign message_type = stage_a_replay ? {TYPE_RESPONSE, replay_kind} : stage_a_header[15:12];
    assign message      = {message_type, stage_a_header[11:0],
                           stage_a_replay ? replay_payload : (stage_a_payload & {512{stage_a_line}})};

    logic        crc_valid;

    cxl_crc16 u_crc (
        .clk       (clk),
        .in_valid  (stage_a_valid),
        .in_data   (message),
        .out_valid (crc_valid),
        .out_crc   (tx_flit[15:0])
    );

    // ------------------------------------------------------------------------
    // Stage B: CRC stage 2, retry write
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_b_write <= 1'b0;
        end else begin
            stage_b_write <= stage_a_write;
        end
    end

    always_ff @(posedge clk) begin
        stage_b_header  <= message[527:512];
        stage_b_payload <= message[511:0];
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        tx_flit[543:16] <= {stage_b_header, stage_b_payload};
    end

    assign tx_valid = crc_valid & port_reset_n;

endmodule
