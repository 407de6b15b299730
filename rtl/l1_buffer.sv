module l1_buffer
    import quagga_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic [11:0] coarse,
    input  logic        hit_valid,
    input  logic [31:0] hit_word,
    output logic        hit_dropped,
    output logic [9:0]  write_ptr,
    input  logic [9:0]  head_ptr,
    input  logic        read_en,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data
);

    // write stage beside the macro
    logic        stage_valid;
    logic [31:0] stage_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_word <= '0;
        end else begin
            stage_valid <= hit_valid;
            stage_word <= hit_word;
        end
    end

    // ring pointer
    logic ring_full;
    logic write;

    assign ring_full = (write_ptr[8:0] == head_ptr[8:0]) & (write_ptr[9] ^ head_ptr[9]);
    assign write = stage_valid & ~ring_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            hit_dropped <= 1'b0;
        end else begin
            write_ptr <= write_ptr + 10'(write);
            hit_dropped <= stage_valid & ring_full;
        end
    end

    sram_2p_512x32 u_sram (
        .a_clk(clk),
        .a_write(write),
        .a_addr(write_ptr[8:0]),
        .a_din(stage_word),
        .b_clk(clk),
        .b_read(read_en),
        .b_addr(read_addr),
        .b_dout(read_data)
    );

    // bounds
    logic [11:0] write_age;
    logic [9:0]  occupancy;
    logic [8:0]  read_distance;

    assign write_age = coarse - stage_word[26:15];
    assign occupancy = write_ptr - head_ptr;
    assign read_distance = read_addr - head_ptr[8:0];

    // write_age counts from the edge before the write, so the bound is one less than D
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!write || write_age < 12'(DISORDER_CYCLES))
                else $error("hit written %0d cycles after its leading edge", write_age + 12'd1);
            assert (!read_en || {1'b0, read_distance} < occupancy)
                else $error("read of address %0d at or beyond the write pointer", read_addr);
        end
    end

endmodule
