// deliberate test bug: ro_valid keeps no reset value, for the four-state reset check
module readout (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        read_avail,
    output logic        read_take,
    input  logic [31:0] read_data,
    input  logic        hold,
    output logic [15:0] ro_data,
    output logic        ro_valid,
    input  logic        ro_ready
);

    // read-ahead word
    // the word read ahead waits on the derandomizer's read data, which holds until the next read_take; the slot is
    // refilled only once empty, which still keeps up with two halves per word and keeps ro_ready off the SRAM inputs
    logic ahead_valid;
    logic second_half;
    logic load;
    logic upper_sent;
    logic lower_sent;

    assign upper_sent = ro_valid & ro_ready & ~second_half;
    assign lower_sent = ro_valid & ro_ready & second_half;
    assign load = ahead_valid & ~hold & (~ro_valid | lower_sent);
    assign read_take = read_avail & ~ahead_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_valid <= 1'b0;
        end else if (hold) begin
            ahead_valid <= 1'b0;
        end else if (read_take) begin
            ahead_valid <= 1'b1;
        end else if (load) begin
            ahead_valid <= 1'b0;
        end
    end

    // output halves
    logic [15:0] lower_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_half <= 1'b0;
            ro_data <= '0;
            lower_half <= '0;
        end else if (load) begin
            ro_valid <= 1'b1;
            second_half <= 1'b0;
            ro_data <= read_data[31:16];
            lower_half <= read_data[15:0];
        end else if (upper_sent) begin
            second_half <= 1'b1;
            ro_data <= lower_half;
        end else if (lower_sent) begin
            ro_valid <= 1'b0;
            second_half <= 1'b0;
        end
    end

endmodule
