module apb_regs (
    input  logic        pclk,
    input  logic        presetn,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        scan_en,
    output logic        triggerless,
    output logic [9:0]  offset,
    output logic [7:0]  width,
    output logic [31:0] channel_mask,
    input  logic        accept_taken,
    input  logic        accept_dropped,
    input  logic [6:0]  edges_lost,
    input  logic [2:0]  hits_dropped,
    input  logic        event_timed_out,
    input  logic        frame_dropped
);

    localparam logic [31:0] ID_VALUE = 32'h5154_4443;
    localparam logic [9:0]  OFFSET_RESET = 10'd300;
    localparam logic [7:0]  WIDTH_RESET = 8'd60;
    localparam logic [31:0] MASK_RESET = 32'hFFFF_FFFF;

    localparam logic [9:0] INDEX_ID = 10'd0;
    localparam logic [9:0] INDEX_CONTROL = 10'd1;
    localparam logic [9:0] INDEX_WINDOW = 10'd2;
    localparam logic [9:0] INDEX_MASK = 10'd3;
    localparam logic [9:0] INDEX_ACCEPTS = 10'd4;
    localparam logic [9:0] INDEX_ACCEPTS_DROPPED = 10'd5;
    localparam logic [9:0] INDEX_EDGES_LOST = 10'd6;
    localparam logic [9:0] INDEX_HITS_DROPPED = 10'd7;
    localparam logic [9:0] INDEX_EVENTS_TIMED_OUT = 10'd8;
    localparam logic [9:0] INDEX_FRAMES_DROPPED = 10'd9;

    function automatic logic [15:0] saturate(input logic [15:0] count, input logic [6:0] increment);
        logic [16:0] sum;
        sum = {1'b0, count} + {10'd0, increment};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // access decode
    logic [9:0] index;
    logic       mapped;
    logic       writable;
    logic       error;
    logic       setup;
    logic       write_access;

    assign index = apb_paddr[11:2];
    assign mapped = (index <= INDEX_FRAMES_DROPPED);
    assign writable = (index == INDEX_CONTROL) | (index == INDEX_WINDOW) | (index == INDEX_MASK);
    assign error = ~mapped | (apb_pwrite & ~writable);

    // the response is registered in the setup phase, because the port budgets leave no time for a decode in the
    // access phase
    assign setup = apb_psel & ~(apb_penable & apb_pready);
    assign write_access = apb_psel & apb_penable & apb_pready & apb_pwrite & writable;

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            apb_pready <= 1'b0;
        end else begin
            apb_pready <= 1'b1;
        end
    end

    // configuration bank
    // the gates stay open while the synchronized reset is low, so that the registers see clock edges during reset
    // and a simulator applies the reset values even when the reset was already low at time zero
    logic        control_clk;
    logic        window_clk;
    logic        mask_clk;
    logic        control_triggerless;
    logic [9:0]  window_offset;
    logic [7:0]  window_width;
    logic [31:0] mask;

    clock_gate u_gate_control (
        .clk(pclk),
        .enable((write_access & (index == INDEX_CONTROL)) | ~presetn),
        .scan_en(scan_en),
        .gated_clk(control_clk)
    );

    clock_gate u_gate_window (
        .clk(pclk),
        .enable((write_access & (index == INDEX_WINDOW)) | ~presetn),
        .scan_en(scan_en),
        .gated_clk(window_clk)
    );

    clock_gate u_gate_mask (
        .clk(pclk),
        .enable((write_access & (index == INDEX_MASK)) | ~presetn),
        .scan_en(scan_en),
        .gated_clk(mask_clk)
    );

    always_ff @(posedge control_clk or negedge presetn) begin
        if (!presetn) begin
            control_triggerless <= 1'b0;
        end else begin
            control_triggerless <= apb_pwdata[0];
        end
    end

    always_ff @(posedge window_clk or negedge presetn) begin
        if (!presetn) begin
            window_offset <= OFFSET_RESET;
            window_width <= WIDTH_RESET;
        end else begin
            window_offset <= apb_pwdata[9:0];
            window_width <= apb_pwdata[23:16];
        end
    end

    always_ff @(posedge mask_clk or negedge presetn) begin
        if (!presetn) begin
            mask <= MASK_RESET;
        end else begin
            mask <= apb_pwdata;
        end
    end

    // status copy on pclk
    logic [15:0] accepts;
    logic [15:0] accepts_dropped;
    logic [15:0] edges_lost_count;
    logic [15:0] hits_dropped_count;
    logic [15:0] events_timed_out;
    logic [15:0] frames_dropped;

    // read data
    logic [31:0] read_value;

    always_comb begin
        case (index)
            INDEX_ID: read_value = ID_VALUE;
            INDEX_CONTROL: read_value = {31'd0, control_triggerless};
            INDEX_WINDOW: read_value = {8'd0, window_width, 6'd0, window_offset};
            INDEX_MASK: read_value = mask;
            INDEX_ACCEPTS: read_value = {16'd0, accepts};
            INDEX_ACCEPTS_DROPPED: read_value = {16'd0, accepts_dropped};
            INDEX_EDGES_LOST: read_value = {16'd0, edges_lost_count};
            INDEX_HITS_DROPPED: read_value = {16'd0, hits_dropped_count};
            INDEX_EVENTS_TIMED_OUT: read_value = {16'd0, events_timed_out};
            INDEX_FRAMES_DROPPED: read_value = {16'd0, frames_dropped};
            default: read_value = '0;
        endcase
    end

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            apb_prdata <= '0;
            apb_pslverr <= 1'b0;
        end else if (setup) begin
            apb_prdata <= (error | apb_pwrite) ? 32'd0 : read_value;
            apb_pslverr <= error;
        end
    end

    // configuration handshake, pclk side
    // the word is taken one cycle before the request rises, and presetn clears the taken flag, so a word that may
    // have been sampled while the bank was being cleared is never requested
    logic        config_capture;
    logic        config_taken;
    logic        config_request;
    logic        config_acknowledge;
    logic        config_acknowledge_sync;
    logic        config_send_clk;
    logic [50:0] config_send;

    sync_2ff u_config_acknowledge (
        .clk(pclk),
        .rst_n(presetn),
        .d(config_acknowledge),
        .q(config_acknowledge_sync)
    );

    always_ff @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            config_capture <= 1'b0;
            config_taken <= 1'b0;
            config_request <= 1'b0;
        end else begin
            config_capture <= ~config_capture & ~config_taken & ~config_request & ~config_acknowledge_sync;
            config_taken <= config_capture | (config_taken & ~config_acknowledge_sync);
            config_request <= config_taken & ~config_acknowledge_sync;
        end
    end

    clock_gate u_gate_config_send (
        .clk(pclk),
        .enable(config_capture),
        .scan_en(scan_en),
        .gated_clk(config_send_clk)
    );

    always_ff @(posedge config_send_clk) begin
        config_send <= {control_triggerless, window_offset, window_width, mask};
    end

    // configuration handshake, clk_core side
    logic config_request_sync;
    logic config_load;
    logic config_core_clk;

    sync_2ff u_config_request (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(config_request),
        .q(config_request_sync)
    );

    assign config_load = config_request_sync & ~config_acknowledge;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            config_acknowledge <= 1'b0;
        end else begin
            config_acknowledge <= config_request_sync;
        end
    end

    // open during reset for the same reason as the bank
    clock_gate u_gate_config_core (
        .clk(clk_core),
        .enable(config_load | ~rst_core_n),
        .scan_en(scan_en),
        .gated_clk(config_core_clk)
    );

    always_ff @(posedge config_core_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
            triggerless <= 1'b0;
            offset <= OFFSET_RESET;
            width <= WIDTH_RESET;
            channel_mask <= MASK_RESET;
        end else begin
            {triggerless, offset, width, channel_mask} <= config_send;
        end
    end

    // counters
    logic        accept_taken_pulse;
    logic        accept_dropped_pulse;
    logic [6:0]  edges_lost_pulse;
    logic [2:0]  hits_dropped_pulse;
    logic        event_timed_out_pulse;
    logic        frame_dropped_pulse;
    logic [15:0] accepts_core;
    logic [15:0] accepts_dropped_core;
    logic [15:0] edges_lost_core;
    logic [15:0] hits_dropped_core;
    logic [15:0] events_timed_out_core;
    logic [15:0] frames_dropped_core;

    // the increments are registered first, since the edge sum comes from the whole south band
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            accept_taken_pulse <= 1'b0;
            accept_dropped_pulse <= 1'b0;
            edges_lost_pulse <= '0;
            hits_dropped_pulse <= '0;
            event_timed_out_pulse <= 1'b0;
            frame_dropped_pulse <= 1'b0;
        end else begin
            accept_taken_pulse <= accept_taken;
            accept_dropped_pulse <= accept_dropped;
            edges_lost_pulse <= edges_lost;
            hits_dropped_pulse <= hits_dropped;
            event_timed_out_pulse <= event_timed_out;
            frame_dropped_pulse <= frame_dropped;
        end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            accepts_core <= '0;
            accepts_dropped_core <= '0;
            edges_lost_core <= '0;
            hits_dropped_core <= '0;
            events_timed_out_core <= '0;
            frames_dropped_core <= '0;
        end else begin
            accepts_core <= saturate(accepts_core, {6'd0, accept_taken_pulse});
            accepts_dropped_core <= saturate(accepts_dropped_core, {6'd0, accept_dropped_pulse});
            edges_lost_core <= saturate(edges_lost_core, edges_lost_pulse);
            hits_dropped_core <= saturate(hits_dropped_core, {4'd0, hits_dropped_pulse});
            events_timed_out_core <= saturate(events_timed_out_core, {6'd0, event_timed_out_pulse});
            frames_dropped_core <= saturate(frames_dropped_core, {6'd0, frame_dropped_pulse});
        end
    end

    // status handshake, clk_core side
    // taken and requested in two steps, as the configuration word is
    logic        status_capture;
    logic        status_taken;
    logic        status_request;
    logic        status_acknowledge;
    logic        status_acknowledge_sync;
    logic        status_send_clk;
    logic [95:0] status_send;

    sync_2ff u_status_acknowledge (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .d(status_acknowledge),
        .q(status_acknowledge_sync)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            status_capture <= 1'b0;
            status_taken <= 1'b0;
            status_request <= 1'b0;
        end else begin
            status_capture <= ~status_capture & ~status_taken & ~status_request & ~status_acknowledge_sync;
            status_taken <= status_capture | (status_taken & ~status_acknowledge_sync);
            status_request <= status_taken & ~status_acknowledge_sync;
        end
    end

    clock_gate u_gate_status_send (
        .clk(clk_core),
        .enable(status_capture),
        .scan_en(scan_en),
        .gated_clk(status_send_clk)
    );

    always_ff @(posedge status_send_clk) begin
        status_send <= {accepts_core, accepts_dropped_core, edges_lost_core,
                        hits_dropped_core, events_timed_out_core, frames_dropped_core};
    end

    // status handshake, pclk side
    // this side follows rst_core_n, synchronized into pclk, and has no asynchronous reset: presetn leaves the
    // counters readable, and a reset edge can never cut a load of the copy short
    logic core_running;
    logic status_request_sync;
    logic status_load;
    logic status_copy_clk;

    sync_2ff u_core_running (
        .clk(pclk),
        .rst_n(1'b1),
        .d(rst_core_n),
        .q(core_running)
    );

    sync_2ff u_status_request (
        .clk(pclk),
        .rst_n(1'b1),
        .d(status_request),
        .q(status_request_sync)
    );

    assign status_load = status_request_sync & ~status_acknowledge;

    always_ff @(posedge pclk) begin
        if (!core_running) begin
            status_acknowledge <= 1'b0;
        end else begin
            status_acknowledge <= status_request_sync;
        end
    end

    // open while clk_core is in reset, so that the clear below sees clock edges
    clock_gate u_gate_status_copy (
        .clk(pclk),
        .enable(status_load | ~core_running),
        .scan_en(scan_en),
        .gated_clk(status_copy_clk)
    );

    always_ff @(posedge status_copy_clk) begin
        if (!core_running) begin
            accepts <= '0;
            accepts_dropped <= '0;
            edges_lost_count <= '0;
            hits_dropped_count <= '0;
            events_timed_out <= '0;
            frames_dropped <= '0;
        end else begin
            {accepts, accepts_dropped, edges_lost_count,
             hits_dropped_count, events_timed_out, frames_dropped} <= status_send;
        end
    end

endmodule
