// ============================================================================
// clock_controller_tb.sv  --  edge counts of both fast clock roots
// ============================================================================

`timescale 1ns/1ps

module clock_controller_tb;

    localparam realtime LINK_HALF  = 0.500;
    localparam realtime HOST_HALF  = 0.501;
    localparam realtime HOST_PHASE = 0.138;
    localparam realtime TEST_HALF  = 5.000;
    localparam int      CAPTURES   = 48;

    // The capture constraints bound scan_enable's fall at three fast periods
    // from the port, so no controller may launch sooner after the fall
    // reaches its synchroniser
    localparam int      LAG_CYCLES = 3;
    localparam int      OFFSETS    = 10;

`ifdef NETLIST
    localparam int      SWEPT      = 0;
`else
    localparam int      SWEPT      = 2 * OFFSETS;
`endif

    logic clk_link          = 1'b0;
    logic clk_host          = 1'b0;
    logic clk_test          = 1'b1;
    logic test_clock_run    = 1'b0;
    logic test_mode         = 1'b0;
    logic scan_enable       = 1'b0;
    logic test_capture_host = 1'b0;
    logic clear             = 1'b0;
    logic link_root;
    logic host_root;

    integer failures = 0;
    integer captures = 0;
    integer seed     = 7;

    realtime shortest_lag [0:1] = '{1.0e6, 1.0e6};

    // The latest scan_enable change before a rising edge of clk_test at the
    // ports, in ps. The RTL takes it up to the edge; the netlist needs the
    // time that scan_enable takes to reach the controllers' latches.
    integer  latest_ps = 1;
    realtime latest;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Host edges fall on odd picoseconds and test edges on even ones, so an
    // edge of the root can always be traced to a single source
    always #(LINK_HALF) clk_link = ~clk_link;

    initial begin
        #(HOST_PHASE);
        forever #(HOST_HALF) clk_host = ~clk_host;
    end

    always #(TEST_HALF) begin
        if (test_clock_run) begin
            clk_test = ~clk_test;
        end
    end

    // ------------------------------------------------------------------------
    // Controllers
    // ------------------------------------------------------------------------

    logic link_fast_side;
    logic link_test_side;
    logic host_fast_side;
    logic host_test_side;
    logic link_test_latch;
    logic host_test_latch;

`ifdef NETLIST

    // Both controllers as cut from the final netlist, each with one branch
    // of its tree down to a flop, with the delays of the routed block
    logic  link_leaf;
    logic  host_leaf;
    string sdf;

    muang_cxl u_controllers (
        .clk_link          (clk_link),
        .clk_host          (clk_host),
        .clk_test          (clk_test),
        .test_mode         (test_mode),
        .scan_enable       (scan_enable),
        .test_capture_host (test_capture_host),
        .link_root         (link_root),
        .host_root         (host_root),
        .link_leaf         (link_leaf),
        .host_leaf         (host_leaf)
    );

    assign link_fast_side = u_controllers.\u_link_clock.fast_gated ;
    assign link_test_side = u_controllers.\u_link_clock.test_gated ;
    assign host_fast_side = u_controllers.\u_host_clock.fast_gated ;
    assign host_test_side = u_controllers.\u_host_clock.test_gated ;

    assign link_test_latch = u_controllers.\u_link_clock.test_latch ;
    assign host_test_latch = u_controllers.\u_host_clock.test_latch ;

    initial begin
        if (!$value$plusargs("sdf=%s", sdf)) begin
            $display("CLOCK CONTROLLER FAIL: no +sdf file");
            $finish;
        end
        $sdf_annotate(sdf, u_controllers);
    end

    clock_leaf_monitor u_link_leaf_monitor (
        .clk_leaf (link_leaf),
        .clear    (clear)
    );

    clock_leaf_monitor u_host_leaf_monitor (
        .clk_leaf (host_leaf),
        .clear    (clear)
    );

`else

    cxl_clock_controller u_link (
        .clk_fast       (clk_link),
        .clk_test       (clk_test),
        .test_mode      (test_mode),
        .scan_enable    (scan_enable),
        .capture_enable (~test_capture_host),
        .clk_out        (link_root)
    );

    cxl_clock_controller u_host (
        .clk_fast       (clk_host),
        .clk_test       (clk_test),
        .test_mode      (test_mode),
        .scan_enable    (scan_enable),
        .capture_enable (test_capture_host),
        .clk_out        (host_root)
    );

    assign link_fast_side = u_link.fast_gated;
    assign link_test_side = u_link.test_gated;
    assign host_fast_side = u_host.fast_gated;
    assign host_test_side = u_host.test_gated;

    assign link_test_latch = u_link.test_latch;
    assign host_test_latch = u_host.test_latch;

`endif

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    clock_edge_monitor u_link_monitor (
        .clk_fast  (clk_link),
        .clk_test  (clk_test),
        .clk_out   (link_root),
        .fast_side (link_fast_side),
        .test_side (link_test_side),
        .clear     (clear)
    );

    clock_edge_monitor u_host_monitor (
        .clk_fast  (clk_host),
        .clk_test  (clk_test),
        .clk_out   (host_root),
        .fast_side (host_fast_side),
        .test_side (host_test_side),
        .clear     (clear)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    task automatic clear_counts;
        clear = 1'b1;
        #0.001;
        clear = 1'b0;
    endtask

    task automatic expect_value(input string what, input integer got, input integer want);
        if (got != want) begin
            $display("FAIL %s: %0d, expected %0d", what, got, want);
            failures = failures + 1;
        end
    endtask

    task automatic check_functional(input string label);
        clear_counts();
        #50;
        if (u_link_monitor.fast_clocks < 49 || u_host_monitor.fast_clocks < 49) begin
            $display("FAIL %s: fast clocks not running", label);
            failures = failures + 1;
        end
        expect_value({label, ", link root edges"}, u_link_monitor.fast_edges, u_link_monitor.fast_clocks);
        expect_value({label, ", host root edges"}, u_host_monitor.fast_edges, u_host_monitor.fast_clocks);
        expect_value({label, ", link test edges"}, u_link_monitor.test_edges, 0);
        expect_value({label, ", host test edges"}, u_host_monitor.test_edges, 0);
        expect_value({label, ", stray edges"}, u_link_monitor.stray_edges + u_host_monitor.stray_edges, 0);
        expect_value({label, ", short phases"}, u_link_monitor.short_phases + u_host_monitor.short_phases, 0);
`ifdef NETLIST
        if (u_link_leaf_monitor.edges < 49 || u_host_leaf_monitor.edges < 49) begin
            $display("FAIL %s: leaf clocks not running", label);
            failures = failures + 1;
        end
        expect_value({label, ", leaf short phases"}, u_link_leaf_monitor.short_phases + u_host_leaf_monitor.short_phases, 0);
`endif
        $display("%-44s link %0d/%0d host %0d/%0d root/source edges", label,
                 u_link_monitor.fast_edges, u_link_monitor.fast_clocks,
                 u_host_monitor.fast_edges, u_host_monitor.fast_clocks);
    endtask

    task automatic check_shift(input integer cycles);
        #1;
        clear_counts();
        repeat (cycles) @(posedge clk_test);
        #1;
        expect_value("shift, link test edges", u_link_monitor.test_edges, cycles);
        expect_value("shift, host test edges", u_host_monitor.test_edges, cycles);
        expect_value("shift, fast edges", u_link_monitor.fast_edges + u_host_monitor.fast_edges, 0);
        expect_value("shift, stray edges", u_link_monitor.stray_edges + u_host_monitor.stray_edges, 0);
        expect_value("shift, short phases", u_link_monitor.short_phases + u_host_monitor.short_phases, 0);
`ifdef NETLIST
        expect_value("shift, link leaf edges", u_link_leaf_monitor.edges, cycles);
        expect_value("shift, host leaf edges", u_host_leaf_monitor.edges, cycles);
        expect_value("shift, leaf short phases", u_link_leaf_monitor.short_phases + u_host_leaf_monitor.short_phases, 0);
`endif
    endtask

    // scan_enable falls fall_lead before a rising edge of clk_test, or with
    // fast_offset at 0 or more, that long before a rising edge of the
    // domain's fast clock. It rises rise_lead before the next clk_test edge,
    // or 4 ns into a high phase.
    task automatic capture(input logic host, input realtime fall_lead, input realtime rise_lead,
                           input logic rise_while_high, input realtime fast_offset);
        realtime link_spacing;
        realtime host_spacing;
        integer  link_want;
        integer  host_want;
        realtime low_start;
        realtime fall_time;
        realtime period;
        realtime lag;
        string   lag_text;

        test_capture_host = host;
        period = host ? 2.0 * HOST_HALF : 2.0 * LINK_HALF;
        @(negedge clk_test);
        low_start = $realtime;
        if (fast_offset >= 0.0) begin
            #1.0;
            if (host) begin
                @(posedge clk_host);
            end
            else begin
                @(posedge clk_link);
            end
            #(period - fast_offset);
            fall_lead = TEST_HALF - ($realtime - low_start);
        end
        else begin
            #(TEST_HALF - fall_lead);
        end
        scan_enable = 1'b0;
        fall_time   = $realtime;
        clear_counts();
        @(posedge clk_test);
        if (rise_while_high) begin
            @(posedge clk_test);
            #4.0;
            scan_enable = 1'b1;
        end
        else begin
            @(negedge clk_test);
            #(TEST_HALF - rise_lead);
            scan_enable = 1'b1;
        end
        @(posedge clk_test);
        #1;

        link_want    = host ? 0 : 2;
        host_want    = host ? 2 : 0;
        link_spacing = u_link_monitor.fast_time[1] - u_link_monitor.fast_time[0];
        host_spacing = u_host_monitor.fast_time[1] - u_host_monitor.fast_time[0];
        expect_value("capture, link pulses", u_link_monitor.fast_edges, link_want);
        expect_value("capture, host pulses", u_host_monitor.fast_edges, host_want);
        expect_value("capture, link test edges", u_link_monitor.test_edges, 1);
        expect_value("capture, host test edges", u_host_monitor.test_edges, 1);
        expect_value("capture, stray edges", u_link_monitor.stray_edges + u_host_monitor.stray_edges, 0);
        expect_value("capture, short phases", u_link_monitor.short_phases + u_host_monitor.short_phases, 0);
        if (!host && u_link_monitor.fast_edges == 2 && (link_spacing < 0.9995 || link_spacing > 1.0005)) begin
            $display("FAIL capture, link pulse spacing %0.3f ns", link_spacing);
            failures = failures + 1;
        end
        if (host && u_host_monitor.fast_edges == 2 && (host_spacing < 1.0015 || host_spacing > 1.0025)) begin
            $display("FAIL capture, host pulse spacing %0.3f ns", host_spacing);
            failures = failures + 1;
        end
        lag_text = "";
`ifndef NETLIST
        // The RTL has no delays, so the first pulse at the root is the fast
        // edge that launches it, and the port is the synchroniser's input
        lag = (host ? u_host_monitor.fast_time[0] : u_link_monitor.fast_time[0]) - fall_time;
        lag_text = $sformatf("  lag %5.3f ns", lag);
        if ((host ? u_host_monitor.fast_edges : u_link_monitor.fast_edges) > 0) begin
            if (lag < LAG_CYCLES * period - 0.0005 || lag > (LAG_CYCLES + 1) * period + 0.0005) begin
                $display("FAIL capture, %s lag %5.3f ns, outside %0d to %0d fast periods",
                         host ? "host" : "link", lag, LAG_CYCLES, LAG_CYCLES + 1);
                failures = failures + 1;
            end
            if (fast_offset >= 0.0 && (lag < LAG_CYCLES * period + fast_offset - 0.0005
                                       || lag > LAG_CYCLES * period + fast_offset + 0.0005)) begin
                $display("FAIL capture, %s lag %5.3f ns with the fall %5.3f ns before an edge, expected %5.3f ns",
                         host ? "host" : "link", lag, fast_offset, LAG_CYCLES * period + fast_offset);
                failures = failures + 1;
            end
            if (lag < shortest_lag[host]) begin
                shortest_lag[host] = lag;
            end
        end
`endif
        $display("capture %2d %s  fall %5.3f rise %5.3f%s  link %0d host %0d pulses  spacing %5.3f ns%s",
                 captures, host ? "host" : "link", fall_lead, rise_lead, rise_while_high ? " (high)" : "       ",
                 u_link_monitor.fast_edges, u_host_monitor.fast_edges, host ? host_spacing : link_spacing, lag_text);
`ifdef NETLIST
        // At the flops every edge arrives, the last test edge included
        link_spacing = u_link_leaf_monitor.edge_time[1] - u_link_leaf_monitor.edge_time[0];
        host_spacing = u_host_leaf_monitor.edge_time[1] - u_host_leaf_monitor.edge_time[0];
        expect_value("capture, link leaf edges", u_link_leaf_monitor.edges, link_want + 1);
        expect_value("capture, host leaf edges", u_host_leaf_monitor.edges, host_want + 1);
        expect_value("capture, leaf short phases", u_link_leaf_monitor.short_phases + u_host_leaf_monitor.short_phases, 0);
        if (!host && u_link_leaf_monitor.edges == 3 && (link_spacing < 0.9995 || link_spacing > 1.0005)) begin
            $display("FAIL capture, link leaf pulse spacing %0.3f ns", link_spacing);
            failures = failures + 1;
        end
        if (host && u_host_leaf_monitor.edges == 3 && (host_spacing < 1.0015 || host_spacing > 1.0025)) begin
            $display("FAIL capture, host leaf pulse spacing %0.3f ns", host_spacing);
            failures = failures + 1;
        end
        $display("           at the flops                    link %0d host %0d edges   spacing %5.3f ns",
                 u_link_leaf_monitor.edges, u_host_leaf_monitor.edges, host ? host_spacing : link_spacing);
`endif
        captures = captures + 1;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        realtime fall_lead;
        realtime rise_lead;

        void'($value$plusargs("scan_enable_lead_ps=%d", latest_ps));
        latest = 0.001 * latest_ps;
        $display("scan_enable moves %0d ps before a rising edge of clk_test at the latest", latest_ps);

        // Power-up in functional mode with clk_test stopped high. Each root's
        // delay from its fast clock is learnt here, with clk_test stopped.
        #20;
        u_link_monitor.learn_fast = 1'b1;
        u_host_monitor.learn_fast = 1'b1;
        check_functional("power-up, clk_test stopped high");
        u_link_monitor.learn_fast = 1'b0;
        u_host_monitor.learn_fast = 1'b0;

        // Leave 1 in the test select latches, then stop clk_test high
        test_mode      = 1'b1;
        scan_enable    = 1'b1;
        test_clock_run = 1'b1;
        #30;
        @(posedge clk_test);
        test_clock_run = 1'b0;
        expect_value("link test latch holds 1", link_test_latch, 1);
        expect_value("host test latch holds 1", host_test_latch, 1);
        #7;
        test_mode = 1'b0;
        #20;
        check_functional("select storage 1, clk_test stopped high");
        expect_value("link test latch still 1", link_test_latch, 1);
        expect_value("host test latch still 1", host_test_latch, 1);

        // Shift and capture
        test_mode      = 1'b1;
        scan_enable    = 1'b1;
        test_clock_run = 1'b1;
        repeat (4) @(posedge clk_test);
        u_link_monitor.learn_test = 1'b1;
        u_host_monitor.learn_test = 1'b1;
        check_shift(3);
        u_link_monitor.learn_test = 1'b0;
        u_host_monitor.learn_test = 1'b0;
        $display("root delays: link from clk_link %6.4f ns, from clk_test %6.4f ns; host from clk_host %6.4f ns, from clk_test %6.4f ns",
                 u_link_monitor.fast_delay, u_link_monitor.test_delay, u_host_monitor.fast_delay, u_host_monitor.test_delay);
        for (int i = 0; i < CAPTURES; i++) begin
            fall_lead = latest;
            rise_lead = latest;
            if (i % 4 == 2) begin
                fall_lead = latest + 0.001 * ($urandom(seed) % (4900 - latest_ps + 1));
                rise_lead = latest + 0.001 * ($urandom(seed) % (4900 - latest_ps + 1));
                seed      = seed + 1;
            end
            capture(i % 2 == 1, fall_lead, rise_lead, i % 8 == 5, -1.0);
            check_shift(2);
        end

`ifndef NETLIST
        // Shortest lag: the fall 1 ps to 901 ps before an edge of the fast
        // clock under test
        for (int i = 0; i < 2 * OFFSETS; i++) begin
            capture(i / OFFSETS, 0.0, latest, 1'b0, 0.001 + 0.1 * (i % OFFSETS));
            check_shift(2);
        end
        $display("shortest lag: link %5.3f ns, host %5.3f ns, from the fall at the synchroniser to the first pulse",
                 shortest_lag[0], shortest_lag[1]);
        if (shortest_lag[0] > LAG_CYCLES * 2.0 * LINK_HALF + 0.0015
                || shortest_lag[1] > LAG_CYCLES * 2.0 * HOST_HALF + 0.0015) begin
            $display("FAIL shortest lag not reached");
            failures = failures + 1;
        end
`endif

        // Back to functional mode
        test_mode = 1'b0;
        scan_enable = 1'b0;
        #20;
        test_clock_run = 1'b0;
        check_functional("functional after test");

        if (failures == 0 && captures == CAPTURES + SWEPT) begin
            $display("CLOCK CONTROLLER PASS (%0d captures)", captures);
        end
        else begin
            $display("CLOCK CONTROLLER FAIL (%0d failures, %0d captures)", failures, captures);
        end
        $finish;
    end

    initial begin
        #8000;
        $display("CLOCK CONTROLLER FAIL (watchdog)");
        $finish;
    end

endmodule
