module derandomizer (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        clk_ro,
    input  logic        rst_ro_n,
    input  logic        scan_mode,
    input  logic        write,
    input  logic [31:0] write_data,
    output logic        full,
    output logic        hold_core,
    input  logic        read_take,
    output logic        read_avail,
    output logic [31:0] read_data,
    output logic        hold_ro
);

    function automatic logic [10:0] gray(input logic [10:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    // derandomizer reset
    // the raw resets meet only the first stages below and no register here has an asynchronous reset, so a reset
    // of one clock never disturbs the other clock's registers; both sides clear themselves synchronously instead
    logic both_run_n;
    logic run_core;
    logic run_ro;

    assign both_run_n = rst_core_n & rst_ro_n;

    sync_2ff u_run_core (
        .clk(clk_core),
        .rst_n(1'b1),
        .d(both_run_n),
        .q(run_core)
    );

    sync_2ff u_run_ro (
        .clk(clk_ro),
        .rst_n(1'b1),
        .d(both_run_n),
        .q(run_ro)
    );

    assign hold_core = scan_mode ? ~both_run_n : ~run_core;
    assign hold_ro = scan_mode ? ~both_run_n : ~run_ro;

    // hold exchange
    logic ro_hold_sync;
    logic core_hold_sync;
    logic ro_hold_seen;
    logic core_hold_seen;
    logic clear_core;
    logic clear_ro;

    sync_2ff u_hold_to_core (
        .clk(clk_core),
        .rst_n(1'b1),
        .d(hold_ro),
        .q(ro_hold_sync)
    );

    sync_2ff u_hold_to_ro (
        .clk(clk_ro),
        .rst_n(1'b1),
        .d(hold_core),
        .q(core_hold_sync)
    );

    assign ro_hold_seen = scan_mode ? ~both_run_n : ro_hold_sync;
    assign core_hold_seen = scan_mode ? ~both_run_n : core_hold_sync;

    // a side clears its pointer only while the other side holds and so does not read it
    assign clear_core = hold_core & ro_hold_seen;
    assign clear_ro = hold_ro & core_hold_seen;

    // pointer crossings
    logic [10:0] write_pointer;
    logic [10:0] write_gray;
    logic [10:0] read_pointer;
    logic [10:0] read_gray;
    logic [10:0] write_gray_sync;
    logic [10:0] read_gray_sync;

    sync_2ff #(.WIDTH(11)) u_write_to_ro (
        .clk(clk_ro),
        .rst_n(1'b1),
        .d(write_gray),
        .q(write_gray_sync)
    );

    sync_2ff #(.WIDTH(11)) u_read_to_core (
        .clk(clk_core),
        .rst_n(1'b1),
        .d(read_gray),
        .q(read_gray_sync)
    );

    // write side
    // the ring is full when the pointers differ by 1,024, which in Gray code inverts the two upper bits
    logic [10:0] write_next;

    assign write_next = write_pointer + 1'b1;
    assign full = hold_core | (write_gray == {~read_gray_sync[10:9], read_gray_sync[8:0]});

    always_ff @(posedge clk_core) begin
        if (clear_core) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write) begin
            write_pointer <= write_next;
            write_gray <= gray(write_next);
        end
    end

    // read side
    logic [10:0] read_next;
    logic        read_select;

    assign read_next = read_pointer + 1'b1;
    assign read_avail = ~hold_ro & (read_gray != write_gray_sync);

    always_ff @(posedge clk_ro) begin
        if (clear_ro) begin
            read_pointer <= '0;
            read_gray <= '0;
            read_select <= 1'b0;
        end else if (read_take) begin
            read_pointer <= read_next;
            read_gray <= gray(read_next);
            read_select <= read_pointer[9];
        end
    end

    // ring of two banks
    // address bit 9 selects the bank; each bank keeps its last read word on its output, so read_data holds
    // from the cycle after read_take until the next read_take
    logic [31:0] bank0_data;
    logic [31:0] bank1_data;

    sram_2p_512x32 u_sram0 (
        .a_clk(clk_core),
        .a_write(write & ~write_pointer[9]),
        .a_addr(write_pointer[8:0]),
        .a_din(write_data),
        .b_clk(clk_ro),
        .b_read(read_take & ~read_pointer[9]),
        .b_addr(read_pointer[8:0]),
        .b_dout(bank0_data)
    );

    sram_2p_512x32 u_sram1 (
        .a_clk(clk_core),
        .a_write(write & write_pointer[9]),
        .a_addr(write_pointer[8:0]),
        .a_din(write_data),
        .b_clk(clk_ro),
        .b_read(read_take & read_pointer[9]),
        .b_addr(read_pointer[8:0]),
        .b_dout(bank1_data)
    );

    assign read_data = read_select ? bank1_data : bank0_data;

    // checks
    always_ff @(posedge clk_core) begin
        if (write) begin
            assert (!full);
        end
    end

    always_ff @(posedge clk_ro) begin
        if (read_take) begin
            assert (read_avail);
        end
    end

endmodule
