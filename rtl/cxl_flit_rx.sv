// ============================================================================
// cxl_flit_rx.sv  --  flit receive, check, credit pool, slot unpack
// ============================================================================

module cxl_flit_rx (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         port_reset_n,
    input  logic         scan_enable,

    input  logic [543:0] rx_flit,
    input  logic         rx_valid,
    output logic         rx_credit,

    output logic         req_valid,
    input  logic         req_ready,
    output logic         req_write,
    output logic [33:0]  req_line,
    output logic [511:0] req_data,

    output logic [5:0]   rx_ack_seq,
    output logic         rx_retry_send,
    output logic         peer_ack_valid,
    output logic [5:0]   peer_ack_seq,
    output logic         peer_retry_valid,
    output logic         crc_error_pulse
);

    localparam int         RX_CREDITS  = 8;
    localparam int         QUEUE_DEPTH = RX_CREDITS - 1;
    localparam logic [3:0] TYPE_REQ    = 4'h1;
    localparam logic [3:0] TYPE_WDATA  = 4'h2;
    localparam logic [3:0] TYPE_ACK    = 4'h4;
    localparam logic [3:0] TYPE_RETRY  = 4'h5;
    localparam logic [3:0] OP_READ     = 4'h1;
    localparam logic [3:0] OP_WRITE    = 4'h2;

    // ------------------------------------------------------------------------
    // Input register and CRC stages
    // ------------------------------------------------------------------------

    logic [543:0] input_flit;
    logic         input_valid;
    logic [543:0] delay_flit;
    logic [543:0] check_flit;
    logic         check_valid;
    logic [15:0]  check_crc;

    always_ff @(posedge clk) begin
        input_flit <= rx_flit;
        delay_flit <= input_flit;
        check_flit <= delay_flit;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= rx_valid;
        end
    end

    cxl_crc16 u_crc (
        .clk       (clk),
        .in_valid  (input_valid),
        .in_data   (input_flit[543:16]),
        .out_valid (check_valid),
        .out_crc   (check_crc)
    );

    // ------------------------------------------------------------------------
    // Check
    // ------------------------------------------------------------------------

    logic [3:0]   flit_type;
    logic [5:0]   flit_seq;
    logic [5:0]   flit_ack;
    logic [511:0] flit_payload;
    logic         crc_good;
    logic         flit_good;
    logic         flit_bad;
    logic         flit_known;
    logic         sequenced;
    logic         in_order;
    logic         accept;
    logic         accept_request;
    logic         accept_data;
    logic         request_if_good;
    logic         data_if_good;
    logic [5:0]   delay_distance;
    logic         delay_next;
    logic         delay_after_next;
    logic         accepted_last;
    logic         retry_waiting;
    logic [7:0]   retry_timer;
    logic         check_request;
    logic         check_data;
    logic [3:0]   arrived_mask;
    logic [3:0]   arrived_write;
    logic [3:0]   delay_mask;
    logic [33:0]  delay_first_line;
    logic         delay_first_write;
    logic [33:0]  arrived_first_line;
    logic         arrived_first_write;

    assign flit_type    = check_flit[543:540];
    assign flit_seq     = check_flit[539:534];
    assign flit_ack     = check_flit[533:528];
    assign flit_payload = check_flit[527:16];

    assign crc_good  = check_crc == check_flit[15:0];
    assign flit_good = check_valid & crc_good;
    assign flit_bad  = check_valid & ~crc_good;

    assign sequenced  = (flit_type == TYPE_REQ) | (flit_type == TYPE_WDATA);
    assign flit_known = sequenced | (flit_type == TYPE_ACK) | (flit_type == TYPE_RETRY);

    // The order test and type decode are taken one stage early, against both
    // outcomes of the flit ahead, to keep them off the request valid path.
    assign delay_distance = delay_flit[539:534] - rx_ack_seq;

    // First occupied slot of the next flit
    always_comb begin
        delay_first_line  = '0;
        delay_first_write = 1'b0;
        for (int k = 3; k >= 0; k--) begin
            delay_mask[k] = (delay_flit[128*k + 16 +: 4] == OP_READ) | (delay_flit[128*k + 16 +: 4] == OP_WRITE);
            if (delay_mask[k]) begin
                delay_first_line  = delay_flit[128*k + 30 +: 34];
                delay_first_write = delay_flit[128*k + 16 +: 4] == OP_WRITE;
            end
        end
    end

    always_ff @(posedge clk) begin
        delay_next       <= delay_distance == 6'd1;
        delay_after_next <= delay_distance == 6'd2;
        check_request    <= delay_flit[543:540] == TYPE_REQ;
        check_data       <= delay_flit[543:540] == TYPE_WDATA;
        for (int k = 0; k < 4; k++) begin
            arrived_mask[k]  <= delay_mask[k];
            arrived_write[k] <= delay_flit[128*k + 16 +: 4] == OP_WRITE;
        end
        arrived_first_line  <= delay_first_line;
        arrived_first_write <= delay_first_write;
    end

    assign in_order = accepted_last ? delay_after_next : delay_next;

    // The CRC result is the last input to settle, so every decision below is
    // formed for both outcomes and the result only selects between them
    assign request_if_good = check_valid & check_request & in_order;
    assign data_if_good    = check_valid & check_data & in_order;

    assign accept_request = crc_good & request_if_good;
    assign accept_data    = crc_good & data_if_good;
    assign accept         = accept_request | accept_data;

    // ------------------------------------------------------------------------
    // Receive queue
    // ------------------------------------------------------------------------

    logic [511:0]           queue_payload [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] queue_request;
    logic [QUEUE_DEPTH-1:0] queue_tail;
    logic [QUEUE_DEPTH-1:0] queue_head;
    logic [2:0]             queue_count;
    logic                   queue_empty;
    logic [511:0]           head_payload;
    logic                   head_request;

    // The tail entry is written for every checked flit and kept only by a
    // push. It is always free then, because the credit pool counts the flit
    // in the check stage, and a full queue with a flit in that stage leaves no
    // request in service, so the head leaves in the same cycle.
    // Each place is clock gated on its own write
    for (genvar place = 0; place < QUEUE_DEPTH; place++) begin : g_queue_place
        logic         place_clock;
        logic [511:0] place_payload;
        logic         place_request;

        cxl_clock_gate u_gate (
            .clk         (clk),
            .enable      (check_valid & queue_tail[place]),
            .test_enable (scan_enable),
            .clk_gated   (place_clock)
        );

        always_ff @(posedge place_clock) begin
            place_payload <= flit_payload;
            place_request <= check_request;
        end

        assign queue_payload[place] = place_payload;
        assign queue_request[place] = place_request;
    end

    // Head read through a one-hot pointer
    always_comb begin
        head_payload = '0;
        for (int place = 0; place < QUEUE_DEPTH; place++) begin
            head_payload = head_payload | (queue_payload[place] & {512{queue_head[place]}});
        end
    end

    assign head_request = |(queue_request & queue_head);

    // ------------------------------------------------------------------------
    // Slot decode
    // ------------------------------------------------------------------------

    logic [3:0][33:0]  arrived_line;
    logic [3:0]        queued_mask;
    logic [3:0]        queued_write;
    logic [3:0][33:0]  queued_line;
    logic [33:0]       queued_first_line;
    logic              queued_first_write;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            arrived_line[k]  = flit_payload[128*k + 14 +: 34];
            queued_mask[k]   = (head_payload[128*k +: 4] == OP_READ) | (head_payload[128*k +: 4] == OP_WRITE);
            queued_write[k]  = head_payload[128*k +: 4] == OP_WRITE;
            queued_line[k]   = head_payload[128*k + 14 +: 34];
        end
    end

    always_comb begin
        queued_first_line  = '0;
        queued_first_write = 1'b0;
        for (int k = 3; k >= 0; k--) begin
            if (queued_mask[k]) begin
                queued_first_line  = queued_line[k];
                queued_first_write = queued_write[k];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot unpack
    // ------------------------------------------------------------------------

    logic [3:0]       slot_mask;
    logic [3:0]       slot_write;
    logic [3:0][33:0] slot_line;
    logic             serving;
    logic [3:0]       candidate_mask;
    logic [3:0]       candidate_write;
    logic [3:0][33:0] candidate_line;
    logic [3:0]       current;
    logic [3:0]       following;
    logic [33:0]      head_line;
    logic             head_write;
    logic [33:0]      next_line;
    logic             next_write;
    logic             data_from_queue;
    logic             last_slot;
    logic             queued_next;
    logic             drop_orphan;
    logic [3:0]       credit_count;
    logic             credit_held;

    assign serving = |slot_mask;

    assign candidate_mask  = serving ? slot_mask : arrived_mask;
    assign candidate_write = serving ? slot_write : arrived_write;
    assign candidate_line  = serving ? slot_line : arrived_line;
    assign current         = candidate_mask & (~candidate_mask + 4'd1);
    assign following       = (candidate_mask & ~current) & (~(candidate_mask & ~current) + 4'd1);

    always_comb begin
        next_line  = '0;
        next_write = 1'b0;
        for (int k = 0; k < 4; k++) begin
            if (following[k]) begin
                next_line  = next_line | candidate_line[k];
                next_write = next_write | candidate_write[k];
            end
        end
    end

    assign data_from_queue = ~queue_empty & ~head_request;
    assign last_slot       = (candidate_mask & ~current) == 4'b0000;
    assign queued_next     = ~queue_empty & head_request;
    assign credit_held     = credit_count != 4'd0;

    // A data flit at the queue head with no request in service belongs to
    // no write slot, so it is dropped and its credit returned.
    assign drop_orphan = ~serving & ~queue_empty & ~head_request;

    // The offered line and kind come from registers that already hold the
    // first remaining slot, so the tracker sees them early in the cycle.
    assign req_line  = serving ? head_line : arrived_first_line;
    assign req_write = serving ? head_write : arrived_first_write;
    assign req_data  = queue_empty ? flit_payload : head_payload;

    // ------------------------------------------------------------------------
    // Next state for each CRC outcome
    // ------------------------------------------------------------------------

    for (genvar outcome = 0; outcome < 2; outcome++) begin : g_outcome
        logic                   good;
        logic                   take_request;
        logic                   take_flit;
        logic                   lost;
        logic                   bypass;
        logic                   offered;
        logic                   data_from_check;
        logic                   valid;
        logic                   fire;
        logic                   take_data;
        logic [3:0]             remaining;
        logic                   request_done;
        logic                   load_queue;
        logic                   load_check;
        logic                   kept_in_slots;
        logic                   queue_push;
        logic                   queue_pop;
        logic                   free_check;
        logic                   free_queue;
        logic [3:0]             mask_next;
        logic [33:0]            line_next;
        logic                   write_next;
        logic [QUEUE_DEPTH-1:0] tail_next;
        logic [QUEUE_DEPTH-1:0] head_next;
        logic [2:0]             count_next;
        logic                   credit_send;
        logic [3:0]             credit_next;
        logic                   retry_now;
        logic                   waiting_next;

        assign good         = outcome == 1;
        assign take_request = good & request_if_good;
        assign take_flit    = good & (request_if_good | data_if_good);
        assign lost         = ~good & check_valid;

        // An accepted request flit is served straight from the check stage
        // while nothing is queued or in service.
        assign bypass          = ~serving & queue_empty & take_request;
        assign offered         = serving | bypass;
        assign data_from_check = queue_empty & good & data_if_good;

        assign valid        = offered & (|candidate_mask) & (~req_write | data_from_queue | data_from_check);
        assign fire         = valid & req_ready;
        assign take_data    = fire & req_write;
        assign remaining    = offered ? (candidate_mask & ~(fire ? current : 4'b0000)) : 4'b0000;
        assign request_done = serving & last_slot & fire;

        // Next request flit into the slot registers
        assign load_queue = (~serving | request_done) & queued_next;
        assign load_check = request_done & queue_empty & take_request & (|arrived_mask);

        assign kept_in_slots = load_check | (bypass & (|remaining));
        assign queue_push    = (take_request & (|arrived_mask) & ~bypass & ~load_check)
                             | (good & data_if_good & ~(take_data & data_from_check));
        assign queue_pop     = (take_data & data_from_queue) | load_queue | drop_orphan;

        always_comb begin
            if (load_queue) begin
                mask_next = queued_mask;
            end else if (load_check) begin
                mask_next = arrived_mask;
            end else begin
                mask_next = remaining;
            end
        end

        // First remaining slot
        always_comb begin
            if (load_queue) begin
                line_next  = queued_first_line;
                write_next = queued_first_write;
            end else if (load_check) begin
                line_next  = arrived_first_line;
                write_next = arrived_first_write;
            end else if (fire) begin
                line_next  = next_line;
                write_next = next_write;
            end else if (bypass) begin
                line_next  = arrived_first_line;
                write_next = arrived_first_write;
            end else begin
                line_next  = head_line;
                write_next = head_write;
            end
        end

        assign tail_next  = queue_push ? {queue_tail[QUEUE_DEPTH-2:0], queue_tail[QUEUE_DEPTH-1]} : queue_tail;
        assign head_next  = queue_pop ? {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]} : queue_head;
        assign count_next = queue_count + 3'(queue_push) - 3'(queue_pop);

        // Receive credits. A credit freed in this cycle goes straight to
        // the output register rather than through the count, which keeps
        // the loop one cycle shorter.
        assign free_check  = check_valid & ~queue_push & ~kept_in_slots;
        assign free_queue  = (take_data & data_from_queue) | drop_orphan;
        assign credit_send = credit_held | free_check | request_done | free_queue;
        assign credit_next = credit_count + 4'(free_check) + 4'(request_done) + 4'(free_queue) - 4'(credit_send);

        // Only a bad CRC asks for a replay. A good flit out of order is
        // dropped silently, because with 63 of 64 numbers in the window its
        // number alone cannot tell a gap from a duplicate.
        assign retry_now    = (lost & ~retry_waiting) | (retry_waiting & ~take_flit & (retry_timer == 8'hFF));
        assign waiting_next = ~take_flit & (lost | retry_waiting);
    end

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic credit_pulse;

    assign req_valid = crc_good ? g_outcome[1].valid : g_outcome[0].valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accepted_last <= 1'b0;
            slot_mask     <= 4'b0000;
            queue_tail    <= QUEUE_DEPTH'(1);
            queue_head    <= QUEUE_DEPTH'(1);
            queue_count   <= 3'd0;
            queue_empty   <= 1'b1;
            credit_count  <= 4'(RX_CREDITS);
            credit_pulse  <= 1'b0;
            rx_ack_seq    <= 6'd63;
            retry_waiting <= 1'b0;
            retry_timer   <= 8'd0;
            rx_retry_send <= 1'b0;
        end else begin
            accepted_last <= accept;
            if (crc_good) begin
                slot_mask     <= g_outcome[1].mask_next;
                queue_tail    <= g_outcome[1].tail_next;
                queue_head    <= g_outcome[1].head_next;
                queue_count   <= g_outcome[1].count_next;
                queue_empty   <= g_outcome[1].count_next == 3'd0;
                credit_count  <= g_outcome[1].credit_next;
                credit_pulse  <= g_outcome[1].credit_send;
                retry_waiting <= g_outcome[1].waiting_next;
                rx_retry_send <= g_outcome[1].retry_now;
            end else begin
                slot_mask     <= g_outcome[0].mask_next;
                queue_tail    <= g_outcome[0].tail_next;
                queue_head    <= g_outcome[0].head_next;
                queue_count   <= g_outcome[0].count_next;
                queue_empty   <= g_outcome[0].count_next == 3'd0;
                credit_count  <= g_outcome[0].credit_next;
                credit_pulse  <= g_outcome[0].credit_send;
                retry_waiting <= g_outcome[0].waiting_next;
                rx_retry_send <= g_outcome[0].retry_now;
            end

            if (accept) begin
                rx_ack_seq <= flit_seq;
            end

            // The timer runs one cycle past an accept, when no RETRY can
            // start from it, to keep the CRC result off its flops
            if (retry_waiting) begin
                retry_timer <= retry_timer + 8'd1;
            end else begin
                retry_timer <= 8'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (crc_good) begin
            head_line  <= g_outcome[1].line_next;
            head_write <= g_outcome[1].write_next;
        end else begin
            head_line  <= g_outcome[0].line_next;
            head_write <= g_outcome[0].write_next;
        end
    end

    // The remaining slots are dead once the last one is offered, so the
    // slot registers load the next flit's slots whatever the check says
    always_ff @(posedge clk) begin
        if (~serving | last_slot) begin
            slot_write <= queued_next ? queued_write : arrived_write;
            slot_line  <= queued_next ? queued_line : arrived_line;
        end
    end

    // Peer acknowledgements and retry requests
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            peer_ack_valid   <= 1'b0;
            peer_retry_valid <= 1'b0;
            crc_error_pulse  <= 1'b0;
        end else begin
            peer_ack_valid   <= flit_good & flit_known;
            peer_retry_valid <= flit_good & (flit_type == TYPE_RETRY);
            crc_error_pulse  <= flit_bad;
        end
    end

    always_ff @(posedge clk) begin
        peer_ack_seq <= flit_ack;
    end

    // No credit leaves while the link logic is held in reset
    assign rx_credit = credit_pulse & port_reset_n;

endmodule
