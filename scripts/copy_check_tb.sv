`timescale 1ns/1ps

module copy_check_tb;
    logic        pclk = 1'b0;
    logic        clk_core = 1'b0;
    logic        presetn = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = 12'd0;
    logic [31:0] apb_pwdata = 32'd0;
    logic        accept_taken = 1'b0;
    logic        accept_dropped = 1'b0;
    logic [6:0]  edges_lost = 7'd0;
    logic [2:0]  hits_dropped = 3'd0;
    logic        event_timed_out = 1'b0;
    logic        frame_dropped = 1'b0;

    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        triggerless;
    wire [9:0]  offset;
    wire [7:0]  width;
    wire [31:0] channel_mask;

    apb_regs dut (
        .pclk(pclk),
        .presetn(presetn),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .scan_en(1'b0),
        .triggerless(triggerless),
        .offset(offset),
        .width(width),
        .channel_mask(channel_mask),
        .accept_taken(accept_taken),
        .accept_dropped(accept_dropped),
        .edges_lost(edges_lost),
        .hits_dropped(hits_dropped),
        .event_timed_out(event_timed_out),
        .frame_dropped(frame_dropped)
    );

    // unrelated clocks, so that the phase between them drifts from trial to trial
    always #25.0 pclk = ~pclk;
    initial begin
        #3.1;
        forever #4.15835 clk_core = ~clk_core;
    end

    // a reset that falls this close to an edge can leave a register that samples at that edge with any bits
    localparam real APERTURE_NS = 0.5;
    localparam real RESET_NS = 270.0;
    localparam real SETTLE_NS = 2000.0;

    // programmed and reset configuration, {triggerless, offset, width, mask}
    localparam logic [50:0] PROGRAMMED = {1'b1, 10'h0FF, 8'h2A, 32'h0F0F_1234};
    localparam logic [50:0] RESET_CONFIG = {1'b0, 10'h12C, 8'h3C, 32'hFFFF_FFFF};
    localparam logic [50:0] CONFIG_PICK = {13{4'b0101}};
    localparam logic [95:0] STATUS_PICK = {24{4'b0101}};
    localparam logic [50:0] CONFIG_MIXED = (PROGRAMMED & CONFIG_PICK) | (RESET_CONFIG & ~CONFIG_PICK);

    integer errors = 0;
    integer trials = 0;
    integer mixed_injected = 0;
    integer runts_injected = 0;
    real reset_time = 0.0;
    string reset_case = "the first release";

    // what the receiving side holds
    logic [50:0] core_config;
    logic [95:0] pclk_status;
    logic [95:0] status_word;
    logic [95:0] status_mixed;
    bit          status_watch = 0;

    assign core_config = {triggerless, offset, width, channel_mask};
    assign pclk_status = {dut.accepts, dut.accepts_dropped, dut.edges_lost_count,
                          dut.hits_dropped_count, dut.events_timed_out, dut.frames_dropped};

    integer failed_trials = 0;
    integer failed_trial = -1;

    function automatic string since_reset();
        return $sformatf("%0.2f ns after %s", $realtime - reset_time, reset_case);
    endfunction

    // one line for the first wrong sample of each reset
    function automatic bit first_in_trial();
        errors = errors + 1;
        if (failed_trial == trials) return 0;
        failed_trial = trials;
        failed_trials = failed_trials + 1;
        return 1;
    endfunction

    // every word that the bank has held outside presetn, one register written at a time
    logic [50:0] bank_word;
    logic [50:0] written[$];
    assign bank_word = {dut.control_triggerless, dut.window_offset, dut.window_width, dut.mask};

    function automatic bit complete(input logic [50:0] word);
        if (word === RESET_CONFIG) return 1;
        foreach (written[i]) if (written[i] === word) return 1;
        return 0;
    endfunction

    always @(posedge pclk) begin
        #0.01;
        if (presetn && !complete(bank_word)) written.push_back(bank_word);
    end

    always @(posedge clk_core) begin
        #0.02;
        if (!complete(core_config)) begin
            if (first_in_trial()) begin
                $display("COPY CHECK FAIL: clk_core holds the mixed word 0x%013h as its configuration (programmed 0x%013h, reset 0x%013h), %s",
                         core_config, PROGRAMMED, RESET_CONFIG, since_reset());
            end
        end
    end

    always @(posedge pclk) begin
        #0.02;
        if (status_watch && pclk_status !== status_word && pclk_status !== 96'd0) begin
            if (first_in_trial()) begin
                $display("COPY CHECK FAIL: pclk holds the mixed word 0x%024h as its counter copy (counters 0x%024h, reset 0), %s",
                         pclk_status, status_word, since_reset());
            end
        end
    end

    // copy edges seen
    real config_send_edge = -1.0;
    real status_send_edge = -1.0;
    always @(posedge dut.u_gate_config_send.gated_clk) config_send_edge = $realtime;
    always @(posedge dut.u_gate_status_send.gated_clk) status_send_edge = $realtime;

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        @(posedge pclk);
        #1.0;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge pclk);
        #1.0;
        apb_penable = 1'b1;
        @(posedge pclk);
        #1.0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic program_config();
        apb_write(12'h004, {31'd0, PROGRAMMED[50]});
        apb_write(12'h008, {8'd0, PROGRAMMED[39:32], 6'd0, PROGRAMMED[49:40]});
        apb_write(12'h00C, PROGRAMMED[31:0]);
        #(SETTLE_NS);
        if (core_config !== PROGRAMMED) begin
            errors = errors + 1;
            $display("COPY CHECK FAIL: the programmed configuration never reached clk_core (0x%013h)", core_config);
        end
    endtask

    // counter increments for 45 clk_core cycles, then a copy of the counters that stay
    task automatic count_events();
        status_watch = 0;
        @(negedge clk_core);
        repeat (45) begin
            accept_taken = 1'b1;
            accept_dropped = ~accept_dropped;
            edges_lost = 7'h7F;
            hits_dropped = 3'h5;
            event_timed_out = 1'b1;
            frame_dropped = 1'b1;
            @(negedge clk_core);
        end
        {accept_taken, accept_dropped, edges_lost, hits_dropped, event_timed_out, frame_dropped} = '0;
        #(SETTLE_NS);
        status_word = pclk_status;
        status_mixed = status_word & STATUS_PICK;
        if (status_word == 96'd0 || status_mixed == status_word || status_mixed == 96'd0) begin
            errors = errors + 1;
            $display("COPY CHECK FAIL: the counters reached pclk as 0x%024h, which gives no mixed word", status_word);
        end
        status_watch = 1;
    endtask

    // A reset at an edge where a reset-free copy register samples cleared bits: that register takes the mixed word.
    // A request that rose at the edge and is cleared within the aperture: the receiving first stage takes it.
    task automatic config_trial(input bit at_request, input int phase, input real offset_ns);
        real edge_time;
        bit enabled_before;
        bit request_before;
        bit request_after;
        trials = trials + 1;
        if (at_request) begin
            @(posedge dut.config_request);
            edge_time = $realtime;
            request_before = 1'b0;
        end else begin
            repeat (phase) begin
                do @(negedge pclk); while (dut.u_gate_config_send.enable !== 1'b1);
            end
            request_before = dut.config_request;
            edge_time = $realtime + 25.0;
        end
        if (offset_ns < 0.0) begin
            #(edge_time + offset_ns - $realtime);
            enabled_before = dut.u_gate_config_send.enable;
        end else begin
            if ($realtime < edge_time) @(posedge pclk);
            #(0.005);
            request_after = dut.config_request;
            #(offset_ns - 0.005);
        end
        reset_time = $realtime;
        reset_case = $sformatf("presetn fell %+0.2f ns from a %s edge", offset_ns, at_request ? "request" : "capture");
        presetn = 1'b0;
        if (offset_ns < 0.0) begin
            @(posedge pclk);
            #(0.01);
            if (enabled_before) begin
                force dut.config_send = CONFIG_MIXED;
                mixed_injected = mixed_injected + 1;
            end
        end else begin
            #(0.01);
            if (config_send_edge == edge_time) begin
                force dut.config_send = CONFIG_MIXED;
                mixed_injected = mixed_injected + 1;
            end
            if (!request_before && request_after) begin
                @(posedge clk_core);
                #(0.01);
                force dut.u_config_request.first_stage = 1'b1;
                runts_injected = runts_injected + 1;
                #(0.01);
                release dut.u_config_request.first_stage;
            end
        end
        #(0.01);
        release dut.config_send;
        #(RESET_NS - ($realtime - reset_time));
        @(posedge pclk);
        #0.1;
        presetn = 1'b1;
        #(SETTLE_NS);
        program_config();
    endtask

    task automatic status_trial(input bit at_request, input int phase, input real offset_ns);
        real edge_time;
        bit enabled_before;
        bit request_before;
        bit request_after;
        trials = trials + 1;
        if (at_request) begin
            @(posedge dut.status_request);
            edge_time = $realtime;
            request_before = 1'b0;
        end else begin
            repeat (phase) begin
                do @(negedge clk_core); while (dut.u_gate_status_send.enable !== 1'b1);
            end
            request_before = dut.status_request;
            edge_time = $realtime + 4.15835;
        end
        if (offset_ns < 0.0) begin
            #(edge_time + offset_ns - $realtime);
            enabled_before = dut.u_gate_status_send.enable;
        end else begin
            if ($realtime < edge_time) @(posedge clk_core);
            #(0.005);
            request_after = dut.status_request;
            #(offset_ns - 0.005);
        end
        reset_time = $realtime;
        reset_case = $sformatf("rst_core_n fell %+0.2f ns from a %s edge", offset_ns, at_request ? "request" : "capture");
        rst_core_n = 1'b0;
        if (offset_ns < 0.0) begin
            @(posedge clk_core);
            #(0.01);
            if (enabled_before) begin
                force dut.status_send = status_mixed;
                mixed_injected = mixed_injected + 1;
            end
        end else begin
            #(0.01);
            if (status_send_edge == edge_time) begin
                force dut.status_send = status_mixed;
                mixed_injected = mixed_injected + 1;
            end
            if (!request_before && request_after) begin
                @(posedge pclk);
                #(0.01);
                force dut.u_status_request.first_stage = 1'b1;
                runts_injected = runts_injected + 1;
                #(0.01);
                release dut.u_status_request.first_stage;
            end
        end
        #(0.01);
        release dut.status_send;
        #(RESET_NS - ($realtime - reset_time));
        @(posedge clk_core);
        #0.1;
        rst_core_n = 1'b1;
        #(SETTLE_NS);
        count_events();
    endtask

    real capture_offsets[7] = '{-0.40, -0.25, -0.10, 0.05, 0.15, 0.30, 0.45};
    real request_offsets[4] = '{0.05, 0.15, 0.30, 0.45};

    initial begin
        #(300.0);
        @(posedge pclk);
        #0.1;
        presetn = 1'b1;
        @(posedge clk_core);
        #0.1;
        rst_core_n = 1'b1;
        program_config();
        if (CONFIG_MIXED === PROGRAMMED || CONFIG_MIXED === RESET_CONFIG) begin
            errors = errors + 1;
            $display("COPY CHECK FAIL: the mixed configuration equals a complete one");
        end

        foreach (capture_offsets[i]) begin
            for (int phase = 1; phase <= 2; phase++) config_trial(1'b0, phase, capture_offsets[i]);
        end
        foreach (request_offsets[i]) config_trial(1'b1, 1, request_offsets[i]);

        count_events();
        foreach (capture_offsets[i]) begin
            for (int phase = 1; phase <= 2; phase++) status_trial(1'b0, phase, capture_offsets[i]);
        end
        foreach (request_offsets[i]) status_trial(1'b1, 1, request_offsets[i]);

        if (mixed_injected == 0) begin
            errors = errors + 1;
            $display("COPY CHECK FAIL: no reset met a copy register at its edge, so nothing was injected");
        end
        if (errors != 0) begin
            $display("COPY CHECK FAIL: %0d samples wrong, in %0d of %0d resets", errors, failed_trials, trials);
            $fatal(1);
        end
        $display("COPY CHECK PASS: %0d resets within %0.2f ns of a copy edge, %0d mixed words and %0d cut requests injected, none reached the other clock",
                 trials, APERTURE_NS, mixed_injected, runts_injected);
        $finish;
    end

    initial begin
        #(400000.0);
        $display("COPY CHECK FAIL: watchdog after 400 us");
        $fatal(1);
    end
endmodule
