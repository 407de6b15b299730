module pairing_unit
    import quagga_pkg::*;
#(
    parameter int GROUP = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [11:0]  coarse,
    input  logic [7:0]   rec_valid,
    input  logic [199:0] rec_data,
    output logic [7:0]   rec_pop,
    output logic         hit_valid,
    output logic [31:0]  hit_word
);

    localparam logic [1:0] CODE_NONE = 2'd0;
    localparam logic [1:0] CODE_LOST = 2'd1;
    localparam logic [1:0] CODE_NO_TRAIL = 2'd3;
    localparam logic [2:0] CODE_OVERFLOW = 3'd2;

    function automatic logic [7:0] round_robin(input logic [7:0] request, input logic [2:0] start);
        logic [7:0] upper;
        upper = request & (8'hFF << start);
        if (upper != 8'd0) begin
            return upper & (~upper + 8'd1);
        end
        return request & (~request + 8'd1);
    endfunction

    function automatic logic [2:0] encode(input logic [7:0] onehot);
        encode = '0;
        for (int index = 0; index < 8; index++) begin
            encode |= onehot[index] ? 3'(index) : 3'd0;
        end
    endfunction

    logic [7:0]       pending_valid;
    logic [7:0][16:0] pending_time;
    logic [7:0]       grant_close;
    logic [7:0]       grant_open;
    logic [7:0]       pending_load;

    // record decode and requests
    logic [7:0]       has_lead;
    logic [7:0]       lost;
    logic [7:0]       lead_first;
    logic [7:0]       lead_then_trail;
    logic [7:0]       timeout;
    logic [7:0]       close_request;
    logic [7:0]       open_request;
    logic [7:0]       retake;
    logic [7:0][1:0]  code;
    logic [7:0][16:0] record_lead_time;
    logic [7:0][4:0]  record_trail_fine;

    for (genvar channel = 0; channel < 8; channel++) begin : gen_decode
        logic [24:0] record;
        logic        has_trail;
        logic        trail_not_earlier;
        logic [11:0] age;
        logic        aged;

        assign record = rec_data[25*channel +: 25];
        assign has_lead[channel] = record[24];
        assign has_trail = record[23];
        assign lost[channel] = record[22];
        assign record_lead_time[channel] = {record[21:10], record[9:5]};
        assign record_trail_fine[channel] = record[4:0];

        assign trail_not_earlier = (record[4:0] >= record[9:5]);
        assign lead_first[channel] = has_lead[channel] & (~has_trail | trail_not_earlier);
        assign lead_then_trail[channel] = has_lead[channel] & has_trail & trail_not_earlier;

        // the age compare is registered a cycle early on a count that runs a cycle ahead of the FIFO, so a trailing
        // edge sampled within the limit always closes its lead first. A reloaded pending edge is young, so aged clears.
        assign age = coarse - pending_time[channel][16:5];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                aged <= 1'b0;
            end else begin
                aged <= ~pending_load[channel] & (age >= 12'(PAIR_TIMEOUT_CYCLES));
            end
        end

        assign timeout[channel] = pending_valid[channel] & ~rec_valid[channel] & aged;

        assign close_request[channel] = (rec_valid[channel] & (pending_valid[channel] | lead_then_trail[channel])) | timeout[channel];
        assign open_request[channel] = rec_valid[channel] & ~pending_valid[channel] & ~lead_then_trail[channel];
        assign retake[channel] = pending_valid[channel] & lead_then_trail[channel];

        always_comb begin
            if (!pending_valid[channel]) begin
                code[channel] = CODE_NONE;
            end else if (!rec_valid[channel]) begin
                code[channel] = CODE_NO_TRAIL;
            end else if (lost[channel]) begin
                code[channel] = CODE_LOST;
            end else if (lead_first[channel]) begin
                code[channel] = CODE_NO_TRAIL;
            end else begin
                code[channel] = CODE_NONE;
            end
        end

        // a record that gives two words stays in its FIFO for a re-take
        assign rec_pop[channel] = rec_valid[channel] & (grant_open[channel] | (grant_close[channel] & ~retake[channel]));
        assign pending_load[channel] = grant_close[channel] | grant_open[channel];
    end

    // round-robin slots
    logic [2:0] close_start;
    logic [2:0] open_start;

    assign grant_close = round_robin(close_request, close_start);
    assign grant_open = round_robin(open_request, open_start);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_start <= '0;
            open_start <= '0;
        end else begin
            if (close_request != 8'd0) begin
                close_start <= encode(grant_close) + 3'd1;
            end
            if (open_request != 8'd0) begin
                open_start <= encode(grant_open) + 3'd1;
            end
        end
    end

    // pending leading edges
    for (genvar channel = 0; channel < 8; channel++) begin : gen_pending
        logic        pending_clk;
        logic        valid;
        logic [16:0] time_value;

        // open while in reset, so that a reset already low at power-up still clears the pending edge in simulation
        clock_gate u_gate (
            .clk(clk),
            .enable(pending_load[channel] | ~rst_n),
            .scan_en(scan_en),
            .gated_clk(pending_clk)
        );

        always_ff @(posedge pending_clk or negedge rst_n) begin
            if (!rst_n) begin
                valid <= 1'b0;
                time_value <= '0;
            end else begin
                valid <= rec_valid[channel] & has_lead[channel] & ~lead_then_trail[channel];
                time_value <= record_lead_time[channel];
            end
        end

        assign pending_valid[channel] = valid;
        assign pending_time[channel] = time_value;
    end

    // closing slot selection
    logic        select_valid;
    logic [2:0]  select_channel;
    logic [1:0]  select_code;
    logic        select_from_pending;
    logic [16:0] select_pending_time;
    logic [16:0] select_lead_time;
    logic [11:0] select_coarse;
    logic [4:0]  select_lead_fine;
    logic [4:0]  select_trail_fine;

    always_comb begin
        select_code = '0;
        select_from_pending = 1'b0;
        select_pending_time = '0;
        select_lead_time = '0;
        select_trail_fine = '0;
        for (int channel = 0; channel < 8; channel++) begin
            select_code |= code[channel] & {2{grant_close[channel]}};
            select_from_pending |= pending_valid[channel] & grant_close[channel];
            select_pending_time |= pending_time[channel] & {17{grant_close[channel]}};
            select_lead_time |= record_lead_time[channel] & {17{grant_close[channel]}};
            select_trail_fine |= record_trail_fine[channel] & {5{grant_close[channel]}};
        end
    end

    assign select_coarse = select_lead_time[16:5];
    assign select_lead_fine = select_lead_time[4:0];
    assign select_valid = (close_request != 8'd0);
    assign select_channel = encode(grant_close);

    // arbitration register
    logic        close_valid;
    logic [2:0]  close_channel;
    logic [1:0]  close_code;
    logic        close_from_pending;
    logic [16:0] close_pending_time;
    logic [11:0] close_coarse;
    logic [4:0]  close_lead_fine;
    logic [4:0]  close_trail_fine;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_valid <= 1'b0;
            close_channel <= '0;
            close_code <= '0;
            close_from_pending <= 1'b0;
            close_pending_time <= '0;
            close_coarse <= '0;
            close_lead_fine <= '0;
            close_trail_fine <= '0;
        end else begin
            close_valid <= select_valid;
            close_channel <= select_channel;
            close_code <= select_code;
            close_from_pending <= select_from_pending;
            close_pending_time <= select_pending_time;
            close_coarse <= select_coarse;
            close_lead_fine <= select_lead_fine;
            close_trail_fine <= select_trail_fine;
        end
    end

    // width and hit word
    logic [16:0] lead_time;
    logic [16:0] width;
    logic        overflow;
    logic [9:0]  low_field;

    assign lead_time = close_from_pending ? close_pending_time : {close_coarse, close_lead_fine};
    assign width = {close_coarse, close_trail_fine} - lead_time;
    assign overflow = (width[16:9] != 8'd0);

    always_comb begin
        if (close_code != CODE_NONE) begin
            low_field = {6'd0, 1'b0, close_code, 1'b1};
        end else if (overflow) begin
            low_field = {6'd0, CODE_OVERFLOW, 1'b1};
        end else begin
            low_field = {width[8:0], 1'b0};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid <= 1'b0;
            hit_word <= '0;
        end else begin
            hit_valid <= close_valid;
            hit_word <= {2'(GROUP), close_channel, lead_time, low_field};
        end
    end

endmodule
