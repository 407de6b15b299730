module channel_capture #(
    parameter int DEPTH = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        lead,
    input  logic [4:0]  lead_fine,
    input  logic        trail,
    input  logic [4:0]  trail_fine,
    input  logic [11:0] coarse,
    output logic        rec_valid,
    output logic [24:0] rec_data,
    input  logic        rec_pop,
    output logic [1:0]  edges_lost
);

    localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;

    function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
        if (pointer == POINTER_BITS'(DEPTH - 1)) begin
            return '0;
        end
        return pointer + 1'b1;
    endfunction

    // input registers
    logic       lead_sample;
    logic       trail_sample;
    logic [4:0] lead_fine_sample;
    logic [4:0] trail_fine_sample;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_sample <= 1'b0;
            trail_sample <= 1'b0;
            lead_fine_sample <= '0;
            trail_fine_sample <= '0;
        end else begin
            lead_sample <= lead;
            trail_sample <= trail;
            lead_fine_sample <= lead_fine;
            trail_fine_sample <= trail_fine;
        end
    end

    // record formation
    logic                    record_present;
    logic                    full;
    logic                    push;
    logic                    pop;
    logic                    lost_pending;
    logic [24:0]             record;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;

    assign record_present = enable & (lead_sample | trail_sample);
    assign push = record_present & ~full;
    assign pop = rec_pop & rec_valid;
    assign record = {lead_sample, trail_sample, lost_pending, coarse, lead_fine_sample, trail_fine_sample};

    // a record that finds the FIFO full is dropped, even if a pop frees an entry at the same edge
    assign edges_lost = (record_present & full) ? {lead_sample & trail_sample, lead_sample ^ trail_sample} : 2'b00;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_pending <= 1'b0;
        end else if (push) begin
            lost_pending <= 1'b0;
        end else if (record_present) begin
            lost_pending <= 1'b1;
        end
    end

    // fifo pointers and flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            rec_valid <= 1'b0;
            full <= 1'b0;
        end else begin
            if (push) begin
                write_pointer <= advance(write_pointer);
            end
            if (pop) begin
                read_pointer <= advance(read_pointer);
            end
            if (push & ~pop) begin
                rec_valid <= 1'b1;
                full <= (advance(write_pointer) == read_pointer);
            end else if (pop & ~push) begin
                rec_valid <= (advance(read_pointer) != write_pointer);
                full <= 1'b0;
            end
        end
    end

    // fifo entries
    logic [DEPTH-1:0][24:0] entries;

    for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
        logic        load;
        logic        entry_clk;
        logic [24:0] value;

        assign load = push & (write_pointer == POINTER_BITS'(index));

        clock_gate u_gate (
            .clk(clk),
            .enable(load),
            .scan_en(scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= '0;
            end else begin
                value <= record;
            end
        end

        assign entries[index] = value;
    end

    assign rec_data = entries[read_pointer];

endmodule
