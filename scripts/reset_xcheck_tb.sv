`timescale 1ns/1ps

module reset_xcheck_tb;
    logic clk_core = 1'b0;
    logic clk_bx = 1'b0;
    logic clk_ro = 1'b0;
    logic pclk = 1'b0;
    logic rst_core_n = 1'b0;
    logic rst_ro_n = 1'b0;
    logic presetn = 1'b0;

    wire [15:0] ro_data;
    wire        ro_valid;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire [7:0]  scan_out;

    quagga_tdc dut (
        .clk_core(clk_core),
        .clk_bx(clk_bx),
        .clk_ro(clk_ro),
        .pclk(pclk),
        .rst_core_n(rst_core_n),
        .rst_ro_n(rst_ro_n),
        .presetn(presetn),
        .hit_lead(32'd0),
        .hit_lead_fine(160'd0),
        .hit_trail(32'd0),
        .hit_trail_fine(160'd0),
        .ro_data(ro_data),
        .ro_valid(ro_valid),
        .ro_ready(1'b1),
        .trg_l1a(1'b0),
        .trg_bcr(1'b0),
        .trg_ecr(1'b0),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_paddr(12'd0),
        .apb_pwdata(32'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(1'b0),
        .scan_mode(1'b0),
        .scan_in(8'd0),
        .scan_out(scan_out)
    );

    // clocks: clk_bx rises with every third clk_core edge
    always #4.15835 clk_core = ~clk_core;
    initial begin
        forever begin
            #0 clk_bx = 1'b1;
            #12.47505 clk_bx = 1'b0;
            #12.47505;
        end
    end
    always #6.2375 clk_ro = ~clk_ro;
    always #25.0 pclk = ~pclk;

    // control outputs that the chip samples right after reset
    function automatic bit unknown();
        return (^{ro_valid, apb_pready, apb_pslverr, scan_out}) === 1'bx;
    endfunction

    integer errors = 0;

    initial begin
        // resets at the specification's minimum length of 250 ns, clocks running
        #250.0;
        rst_core_n = 1'b1;
        rst_ro_n = 1'b1;
        presetn = 1'b1;

        // every domain out of reset after three cycles of its slowest clock
        #200.0;
        repeat (200) begin
            @(negedge clk_ro);
            if (unknown()) begin
                errors = errors + 1;
            end
            @(negedge pclk);
            if (unknown()) begin
                errors = errors + 1;
            end
        end

        if (errors != 0) begin
            $display("XCHECK FAIL: %0d samples with an unknown control output (ro_valid=%b apb_pready=%b apb_pslverr=%b scan_out=%b)",
                     errors, ro_valid, apb_pready, apb_pslverr, scan_out);
            $fatal(1);
        end
        $display("XCHECK PASS: ro_valid, apb_pready, apb_pslverr and scan_out known in 400 samples after reset");
        $finish;
    end
endmodule
