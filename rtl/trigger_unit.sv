module trigger_unit (
    input  logic        clk_bx,
    input  logic        rst_bx_n,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        trg_l1a,
    input  logic        trg_bcr,
    input  logic        trg_ecr,
    input  logic        triggerless,
    input  logic [9:0]  offset,
    input  logic [7:0]  width,
    input  logic [11:0] coarse,
    input  logic        queue_full,
    output logic        acc_valid,
    output logic [11:0] acc_stamp,
    output logic [11:0] acc_start,
    output logic [11:0] acc_end,
    output logic [15:0] acc_event,
    output logic [11:0] acc_bunch,
    output logic        accept_taken,
    output logic        accept_dropped
);

    // clk_bx input registers and message
    // the message is formed at the capturing edge itself, since a second clk_bx stage would cost three clk_core
    // cycles of trigger latency; bunch, message_l1a and message_ecr then hold until the next clk_bx edge
    logic [11:0] bunch;
    logic        message_l1a;
    logic        message_ecr;
    logic        message_toggle;

    always_ff @(posedge clk_bx or negedge rst_bx_n) begin
        if (!rst_bx_n) begin
            bunch <= '0;
            message_l1a <= 1'b0;
            message_ecr <= 1'b0;
            message_toggle <= 1'b0;
        end else begin
            message_l1a <= trg_l1a;
            message_ecr <= trg_ecr;
            if (trg_bcr) begin
                bunch <= '0;
            end else begin
                bunch <= bunch + 1'b1;
            end
            if (trg_l1a | trg_ecr) begin
                message_toggle <= ~message_toggle;
            end
        end
    end

    // toggle detection in clk_core
    // a timed synchronous path from clk_bx with no synchronizer, since clk_bx edges are clk_core edges
    logic toggle_seen;
    logic message_new;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            toggle_seen <= 1'b0;
        end else begin
            toggle_seen <= message_toggle;
        end
    end

    assign message_new = message_toggle ^ toggle_seen;

    // accept sources
    logic        level1_accept;
    logic        slice_accept;
    logic        counter_reset;
    logic        accept;
    logic [11:0] start;
    logic [11:0] window_start;
    logic [11:0] window_end;

    assign level1_accept = message_new & message_l1a & ~triggerless;
    assign slice_accept = triggerless & (coarse[7:0] == 8'd0);
    assign counter_reset = message_new & message_ecr;
    assign accept = level1_accept | slice_accept;

    // coarse is C(m) here for a capture at edge m, and C(n) for a slice edge n
    assign start = coarse - {2'b00, offset};
    assign window_start = triggerless ? {coarse[11:8] - 1'b1, 8'h00} : start;
    assign window_end = triggerless ? {coarse[11:8] - 1'b1, 8'hFF} : start + {4'h0, width};

    // event counter
    // an event counter reset acts before an accept of the same edge, which then gets event ID 0
    logic [15:0] event_count;
    logic [15:0] event_id;

    assign event_id = counter_reset ? 16'd0 : event_count;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            event_count <= '0;
        end else if (accept) begin
            event_count <= event_id + 1'b1;
        end else if (counter_reset) begin
            event_count <= '0;
        end
    end

    // accept register
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            acc_valid <= 1'b0;
            accept_dropped <= 1'b0;
        end else begin
            acc_valid <= accept & ~queue_full;
            accept_dropped <= accept & queue_full;
        end
    end

    assign accept_taken = acc_valid;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            acc_stamp <= '0;
            acc_start <= '0;
            acc_end <= '0;
            acc_event <= '0;
            acc_bunch <= '0;
        end else if (accept) begin
            acc_stamp <= coarse;
            acc_start <= window_start;
            acc_end <= window_end;
            acc_event <= event_id;
            acc_bunch <= bunch;
        end
    end

endmodule
