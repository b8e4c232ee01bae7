// ============================================================================
// host_memory_model.sv  --  AXI4 host memory with late completions
// ============================================================================

module host_memory_model (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [5:0]   awid,
    input  logic [63:0]  awaddr,
    input  logic [7:0]   awlen,
    input  logic         awvalid,
    output logic         awready,
    input  logic [255:0] wdata,
    input  logic         wlast,
    input  logic         wvalid,
    output logic         wready,
    output logic [5:0]   bid,
    output logic [1:0]   bresp,
    output logic         bvalid,
    input  logic         bready,
    input  logic [5:0]   arid,
    input  logic [63:0]  araddr,
    input  logic [7:0]   arlen,
    input  logic         arvalid,
    output logic         arready,
    output logic [5:0]   rid,
    output logic [255:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast,
    output logic         rvalid,
    input  logic         rready,

    output logic         read_seen,
    output logic [33:0]  read_seen_line,
    output logic         write_seen,
    output logic [33:0]  write_seen_line,
    output logic [511:0] write_seen_data
);

    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_EXOKAY = 2'b01;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    // ------------------------------------------------------------------------
    // Settings, written by the testbench
    // ------------------------------------------------------------------------

    logic [63:0] random_state      = 64'h0123_4567_89AB_CDEF;
    logic [63:0] window_base       = 64'h0;
    logic [63:0] window_alternate  = 64'h0;
    logic        alternate_valid   = 1'b0;
    int          ar_ready_percent  = 100;
    int          aw_ready_percent  = 100;
    int          w_ready_percent   = 100;
    int          r_gap_percent     = 0;
    int          b_gap_percent     = 0;
    int          read_latency_min  = 6;
    int          read_latency_max  = 6;
    int          write_latency_min = 4;
    int          write_latency_max = 4;
    logic        hold_wready_low   = 1'b0;
    logic        reorder           = 1'b1;
    logic        interleave        = 1'b0;
    int          exokay_percent    = 0;

    logic [511:0] memory        [logic [33:0]];
    // 1: SLVERR on both beats, 2: DECERR on beat 1, 3: SLVERR on beat 0
    logic [1:0]   error_line    [logic [33:0]];
    int           late_line     [logic [33:0]];
    int           reads_of_line [logic [33:0]];
    int           writes_of_line[logic [33:0]];
    logic [5:0]   write_id_of_line[logic [33:0]];
    logic         cut_by_reset  [logic [33:0]];

    int          errors            = 0;
    longint      cycle             = 0;
    longint      last_handshake    = 0;
    int          reads_accepted    = 0;
    int          writes_accepted   = 0;

    // ------------------------------------------------------------------------
    // Line contents and access tasks
    // ------------------------------------------------------------------------

    function automatic logic [511:0] initial_line(input logic [33:0] line);
        logic [511:0] value;
        logic [63:0]  mix;
        mix = {30'h0, line} * 64'h9E37_79B9_7F4A_7C15;
        for (int i = 0; i < 8; i++) begin
            mix = mix + 64'h6A09_E667_F3BC_C908 + 64'(i);
            mix = mix ^ (mix >> 29);
            mix = mix * 64'hBF58_476D_1CE4_E5B9;
            mix = mix ^ (mix >> 32);
            value[64*i +: 64] = mix;
        end
        return value;
    endfunction

    function automatic logic [511:0] line_value(input logic [33:0] line);
        if (memory.exists(line)) begin
            return memory[line];
        end
        return initial_line(line);
    endfunction

    function automatic logic [31:0] next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[47:16];
    endfunction

    function automatic logic chance(input int percent);
        if (percent >= 100) begin
            return 1'b1;
        end
        if (percent <= 0) begin
            return 1'b0;
        end
        return (next_random() % 100) < percent;
    endfunction

    function automatic int pick(input int low, input int high);
        if (high <= low) begin
            return low;
        end
        return low + int'(next_random() % (high - low + 1));
    endfunction

    function automatic void report(input string message);
        errors = errors + 1;
        $display("ERROR %t host cycle %0d: %s", $realtime, cycle, message);
    endfunction

    // Decode an AXI address against the window base. The alternate base is
    // accepted once after a reset that may or may not have moved the base.
    function automatic logic decode(input logic [63:0] address, output logic [33:0] line);
        logic [63:0] offset;
        offset = address - window_base;
        if (offset[5:0] == 6'd0 && offset[63:40] == 24'd0) begin
            line = offset[39:6];
            return 1'b1;
        end
        if (alternate_valid) begin
            offset = address - window_alternate;
            if (offset[5:0] == 6'd0 && offset[63:40] == 24'd0) begin
                window_base     = window_alternate;
                alternate_valid = 1'b0;
                line            = offset[39:6];
                return 1'b1;
            end
        end
        line = '0;
        return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Outstanding bursts
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [5:0]   id;
        logic [33:0]  line;
        logic [511:0] data;
        logic [1:0]   error;
        logic         beat;
        longint       due;
    } read_t;

    typedef struct packed {
        logic [5:0]  id;
        logic [33:0] line;
    } address_t;

    typedef struct packed {
        logic [5:0]  id;
        logic [33:0] line;
        logic [1:0]  error;
        longint      due;
    } response_t;

    read_t       pending_reads[$];
    address_t    pending_aw[$];
    logic [255:0] pending_w_data[$];
    logic        pending_w_last[$];
    response_t   pending_b[$];
    logic [63:0] id_busy = '0;

    read_t       active_reads[$];
    int          presented      = -1;
    logic [33:0] current_b_line = '0;

    // Previous-edge values for the AXI stability rules
    logic        last_arvalid = 1'b0;
    logic        last_arready = 1'b0;
    logic [77:0] last_ar      = '0;
    logic        last_awvalid = 1'b0;
    logic        last_awready = 1'b0;
    logic [77:0] last_aw      = '0;
    logic        last_wvalid  = 1'b0;
    logic        last_wready  = 1'b0;
    logic [256:0] last_w      = '0;

    function automatic int outstanding();
        return pending_reads.size() + pending_aw.size() + pending_w_data.size()
             + pending_b.size() + active_reads.size() + (bvalid ? 1 : 0);
    endfunction

    // ------------------------------------------------------------------------
    // Reset: a slave in reset drops every burst and drives no VALID or READY
    // ------------------------------------------------------------------------

    always @(negedge rst_n) begin
        foreach (pending_reads[i]) begin
            cut_by_reset[pending_reads[i].line] = 1'b1;
        end
        foreach (pending_aw[i]) begin
            cut_by_reset[pending_aw[i].line] = 1'b1;
        end
        foreach (pending_b[i]) begin
            cut_by_reset[pending_b[i].line] = 1'b1;
        end
        foreach (active_reads[i]) begin
            cut_by_reset[active_reads[i].line] = 1'b1;
        end
        if (bvalid) begin
            cut_by_reset[current_b_line] = 1'b1;
        end
        arready <= 1'b0;
        awready <= 1'b0;
        wready  <= 1'b0;
        rvalid  <= 1'b0;
        bvalid  <= 1'b0;
    end

    initial begin
        arready         = 1'b0;
        awready         = 1'b0;
        wready          = 1'b0;
        rvalid          = 1'b0;
        rid             = '0;
        rdata           = '0;
        rresp           = '0;
        rlast           = 1'b0;
        bvalid          = 1'b0;
        bid             = '0;
        bresp           = '0;
        read_seen       = 1'b0;
        read_seen_line  = '0;
        write_seen      = 1'b0;
        write_seen_line = '0;
        write_seen_data = '0;
    end

    // ------------------------------------------------------------------------
    // Clocked behaviour
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        logic        ar_fire;
        logic        aw_fire;
        logic        w_fire;
        logic        r_fire;
        logic        b_fire;
        logic [33:0] line;
        int          index;
        int          candidates;
        read_t       read;
        response_t   response;

        cycle = cycle + 1;
        read_seen  <= 1'b0;
        write_seen <= 1'b0;

        if (!rst_n) begin
            pending_reads.delete();
            pending_aw.delete();
            pending_w_data.delete();
            pending_w_last.delete();
            pending_b.delete();
            id_busy        = '0;
            active_reads.delete();
            presented      = -1;
            last_arvalid   = 1'b0;
            last_awvalid   = 1'b0;
            last_wvalid    = 1'b0;
            arready <= 1'b0;
            awready <= 1'b0;
            wready  <= 1'b0;
            rvalid  <= 1'b0;
            bvalid  <= 1'b0;
            if (arvalid || awvalid || wvalid || rready || bready) begin
                report("AXI VALID or READY from the port while rst_host_n is asserted");
            end
        end else begin
            ar_fire = arvalid && arready;
            aw_fire = awvalid && awready;
            w_fire  = wvalid && wready;
            r_fire  = rvalid && rready;
            b_fire  = bvalid && bready;

            // VALID held until READY, with a stable payload
            if (last_arvalid && !last_arready && (!arvalid || {arid, araddr, arlen} != last_ar)) begin
                report("AR VALID dropped or its payload changed before READY");
            end
            if (last_awvalid && !last_awready && (!awvalid || {awid, awaddr, awlen} != last_aw)) begin
                report("AW VALID dropped or its payload changed before READY");
            end
            if (last_wvalid && !last_wready && (!wvalid || {wlast, wdata} != last_w)) begin
                report("W VALID dropped or its payload changed before READY");
            end
            last_arvalid = arvalid;
            last_arready = arready;
            last_ar      = {arid, araddr, arlen};
            last_awvalid = awvalid;
            last_awready = awready;
            last_aw      = {awid, awaddr, awlen};
            last_wvalid  = wvalid;
            last_wready  = wready;
            last_w       = {wlast, wdata};

            // Read address
            if (ar_fire) begin
                last_handshake = cycle;
                reads_accepted = reads_accepted + 1;
                if (arlen != 8'd1) begin
                    report($sformatf("ARLEN %0d, a line is two beats", arlen));
                end
                if (id_busy[arid]) begin
                    report($sformatf("AR ID %0d reused while outstanding", arid));
                end
                if (!decode(araddr, line)) begin
                    report($sformatf("AR address %h outside the window at base %h", araddr, window_base));
                end else begin
                    // Never two host reads of one line outstanding together
                    foreach (pending_reads[i]) begin
                        if (pending_reads[i].line == line) begin
                            report($sformatf("AR ID %0d reads line %h while ID %0d still reads it",
                                             arid, line, pending_reads[i].id));
                        end
                    end
                    foreach (active_reads[i]) begin
                        if (active_reads[i].line == line) begin
                            report($sformatf("AR ID %0d reads line %h while ID %0d still reads it",
                                             arid, line, active_reads[i].id));
                        end
                    end
                end
                id_busy[arid] = 1'b1;
                read.id    = arid;
                read.line  = line;
                read.data  = line_value(line);
                read.error = error_line.exists(line) ? error_line[line] : 2'd0;
                read.beat  = 1'b0;
                read.due   = cycle + pick(read_latency_min, read_latency_max);
                if (late_line.exists(line)) begin
                    read.due = cycle + late_line[line];
                end
                pending_reads.push_back(read);
                if (reads_of_line.exists(line)) begin
                    reads_of_line[line] = reads_of_line[line] + 1;
                end else begin
                    reads_of_line[line] = 1;
                end
                read_seen      <= 1'b1;
                read_seen_line <= line;
            end

            // Write address and data
            if (aw_fire) begin
                last_handshake  = cycle;
                writes_accepted = writes_accepted + 1;
                if (awlen != 8'd1) begin
                    report($sformatf("AWLEN %0d, a line is two beats", awlen));
                end
                if (id_busy[awid]) begin
                    report($sformatf("AW ID %0d reused while outstanding", awid));
                end
                if (!decode(awaddr, line)) begin
                    report($sformatf("AW address %h outside the window at base %h", awaddr, window_base));
                end
                id_busy[awid] = 1'b1;
                write_id_of_line[line] = awid;
                pending_aw.push_back('{id: awid, line: line});
            end
            if (w_fire) begin
                last_handshake = cycle;
                pending_w_data.push_back(wdata);
                pending_w_last.push_back(wlast);
            end

            // A burst is complete with its address and both beats
            if (pending_aw.size() > 0 && pending_w_data.size() >= 2) begin
                address_t     address;
                logic [511:0] data;
                address = pending_aw.pop_front();
                data    = {pending_w_data[1], pending_w_data[0]};
                if (pending_w_last[0] || !pending_w_last[1]) begin
                    report($sformatf("WLAST pattern %b%b on the burst to line %h, expected 10",
                                     pending_w_last[1], pending_w_last[0], address.line));
                end
                void'(pending_w_data.pop_front());
                void'(pending_w_data.pop_front());
                void'(pending_w_last.pop_front());
                void'(pending_w_last.pop_front());
                response.id    = address.id;
                response.line  = address.line;
                response.error = error_line.exists(address.line) ? error_line[address.line] : 2'd0;
                response.due   = cycle + pick(write_latency_min, write_latency_max);
                if (response.error == 2'd0) begin
                    memory[address.line] = data;
                end
                if (writes_of_line.exists(address.line)) begin
                    writes_of_line[address.line] = writes_of_line[address.line] + 1;
                end else begin
                    writes_of_line[address.line] = 1;
                end
                pending_b.push_back(response);
                write_seen      <= 1'b1;
                write_seen_line <= address.line;
                write_seen_data <= data;
            end

            // Read data, beats of different IDs interleaved when allowed
            if (r_fire) begin
                last_handshake = cycle;
                if (active_reads[presented].beat) begin
                    id_busy[active_reads[presented].id] = 1'b0;
                    active_reads.delete(presented);
                end else begin
                    active_reads[presented].beat = 1'b1;
                end
                presented = -1;
            end
            if (!rvalid || r_fire) begin
                index = -1;
                if (chance(100 - r_gap_percent)) begin
                    if (active_reads.size() > 0 && (!interleave || chance(50))) begin
                        index = interleave ? pick(0, active_reads.size() - 1) : 0;
                    end else if (active_reads.size() == 0 || interleave) begin
                        candidates = 0;
                        foreach (pending_reads[i]) begin
                            if (pending_reads[i].due <= cycle) begin
                                candidates = candidates + 1;
                                if (index < 0 || (reorder && (next_random() % candidates) == 0)) begin
                                    index = i;
                                end
                            end
                        end
                        if (index >= 0) begin
                            active_reads.push_back(pending_reads[index]);
                            pending_reads.delete(index);
                            index = active_reads.size() - 1;
                        end
                    end
                end
                if (index >= 0) begin
                    read      = active_reads[index];
                    presented = index;
                    rvalid <= 1'b1;
                    rid    <= read.id;
                    rdata  <= read.data[256*read.beat +: 256];
                    rlast  <= read.beat;
                    case (read.error)
                        2'd1:    rresp <= RESP_SLVERR;
                        2'd2:    rresp <= read.beat ? RESP_DECERR : RESP_OKAY;
                        2'd3:    rresp <= read.beat ? RESP_OKAY : RESP_SLVERR;
                        default: rresp <= chance(exokay_percent) ? RESP_EXOKAY : RESP_OKAY;
                    endcase
                end else begin
                    rvalid <= 1'b0;
                end
            end

            // Write responses
            if (b_fire) begin
                last_handshake = cycle;
                id_busy[bid] = 1'b0;
            end
            if (!bvalid || b_fire) begin
                index = -1;
                if (chance(100 - b_gap_percent)) begin
                    candidates = 0;
                    foreach (pending_b[i]) begin
                        if (pending_b[i].due <= cycle) begin
                            candidates = candidates + 1;
                            if (index < 0 || (reorder && (next_random() % candidates) == 0)) begin
                                index = i;
                            end
                        end
                    end
                end
                if (index >= 0) begin
                    response = pending_b[index];
                    pending_b.delete(index);
                    current_b_line = response.line;
                    bvalid <= 1'b1;
                    bid    <= response.id;
                    case (response.error)
                        2'd0:    bresp <= chance(exokay_percent) ? RESP_EXOKAY : RESP_OKAY;
                        2'd2:    bresp <= RESP_DECERR;
                        default: bresp <= RESP_SLVERR;
                    endcase
                end else begin
                    bvalid <= 1'b0;
                end
            end

            // Readiness for the next edge
            arready <= chance(ar_ready_percent);
            awready <= chance(aw_ready_percent);
            wready  <= !hold_wready_low && chance(w_ready_percent);
        end
    end

endmodule
